12: clock tree to its table, register names (release 2.2)
=========================================================

Run 12 takes three changes through the whole flow: the RTL's register names now
agree with the synthesized netlist's (so signoff's ``rtl`` check can pair every
register), the clock report judges insertion, skew and the slew at every pin of
the tree against the specification's clock table, and the clock step builds a
tree that meets that table.

Clock step trials
-----------------

The clock step alone was tried on run 11's placement (``3_place.odb`` of run
11), with timing repair left out of the step and four threads. Figures are the
clock report's at SS after the tree (placement parasitics, clock wires on M5):
insertion min, mean and max over the register clock pins, skew, and the worst
pin of the tree. Trial B, with run 11's settings, reproduced run 11's tree
exactly.

.. list-table::
   :header-rows: 1
   :widths: 6 34 22 10 12 16

   * - trial
     - change from run 11
     - clk_mod insertion (ps)
     - skew (ps)
     - tree slew (ps)
     - clk_frm max (ps)
   * - B
     - none (``configure_cts_characterization -max_slew 50e-12`` had no
       effect)
     - 299.0 / 318.5 / 337.4
     - 38.3
     - 88.8
     - 223.2
   * - C
     - the tree builder's 37 delay buffers removed, every group balanced to
       the latest one
     - latest group 341.9 (late arrival), no gain
     - --
     - --
     - stopped
   * - D
     - C, and drivers over 48 ps upsized up to BUFx24
     - 301.5 / 319.0 / 339.3
     - 37.7
     - 81.0
     - 231.5
   * - F
     - SLVT tree buffers, drivers over 45 ps upsized
     - 254.4 / 273.1 / 297.0
     - 42.6
     - 80.2
     - 193.9
   * - G
     - F, and a net still over at BUFx24 split between two buffers, a port
       net given a buffer beside the port
     - 259.5 / 280.0 / 313.6
     - 54.0
     - 44.6
     - 193.9
   * - E2
     - G with C's balancing
     - 268.8 / 285.4 / 320.6
     - 51.8
     - 44.6
     - 217.9
   * - H
     - G with the repair ahead of the far-leaf step
     - 259.5 / 279.0 / 315.2
     - 55.7
     - 44.6
     - 193.9

Trial A, with BUFx24 and BUFx16f added to the tree builder's list, put the
free tree at 341.2 ps (late arrival) against 337.9 and stopped in the port
balancing on an SRAM (the step now leaves SRAM clock pins to their own
buffers). The cause of run 10's rise, and why removing the tree builder's
delay buffers gains nothing, are in the specification (*Clock trees*). The
flow takes G (73429d9).

Run 12
------

A clean checkout of a996022 beside the project folder, taken through ``make
grt NUM_CORES=12`` and then ``make signoff NUM_CORES=12 RECORD=--record``.
Synthesis gave 77,281 standard cells (run 11: 77,653) and 10,926 flops. The
own checks were read at placement and after the tree, before routing:

.. code-block:: text

   pass  place func slow setup: worst slack +86.1 ps, margin 80 ps
   pass  place func fast hold: worst slack +13.2 ps, margin 10 ps
   pass  cts func slow setup: worst slack +59.8 ps, margin 50 ps
   pass  cts func fast hold: worst slack +15.0 ps, margin 10 ps
   pass  func clk_mod slow insertion 304.2 ps at the latest register u_trial.m_carry[12]_reg/CLK, at most 320.0 ps
   pass  func clk_mod slow skew 48.7 ps over 9497 register clock pins, at most 80.0 ps
   pass  func clk_mod slow tree slew worst 44.9 ps at clkbuf_leaf_49_clk_mod_regs/A (tree buffers and inverters), 0 of 12255 tree pins over 60 ps
   pass  func clk_frm slow insertion 195.8 ps at the latest register packet_payload[236]_reg/CLK, at most 220.0 ps

The clock step made 23 driver upsizes, split seven nets at BUFx24 and put one
buffer beside the ``clk_mod`` port; after the balancing no tree net was over
45 ps. Global route: no overflow, setup +40.4 ps, hold +15.0 ps. The ECO:

.. code-block:: text

   eco: before the swaps setup WNS 29.0 ps, hold WNS 5.7 ps
   eco: setup round 1, 65 cells to SLVT, setup 40.7 ps, hold 5.7 ps
   eco: hold round 1, 23 cells to RVT, setup 40.7 ps, hold 5.7 ps
   eco: launch register round 1, 314 registers to RVT, setup 40.7 ps, hold 5.7 ps
   eco: worst register clock-pin slew 49.4 ps after the swaps

The worst hold path after routing runs from the ``scan_in_frm[1]`` port to
the first flop of a ``clk_frm`` chain, ``packet_payload[222]_reg/SI``, through
the port buffer and two RVT hold buffers: +8.7 ps at FF on the final
database's own extraction. Its input delay counts from the reference register
``u_frame_store.sideband[324]_reg`` (105.8 ps at FF), and the capturing
register is clocked 22.1 ps later (127.9 ps), within the port registers' 30 ps
but late enough to take the hold margin. Every cell of the path is already
RVT, so the ECO's swaps cannot slow it; a hold buffer needs new cells and an
incremental route of the routed database, which the ECO does not yet do.

Sign-off read SIGNOFF PASS, 29 checks passed, with ``rtl`` 6 of 6:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 524 s
   PASS  slack        36 of 36 items passed, 222 s
   PASS  clocks       16 of 16 items passed, 465 s
   SIGNOFF PASS goldenrod_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +40.7 ps at SS (shift +460.7 ps), hold +8.7 ps at FF on the path above,
clock-pin slew 44.9 ps at TT, port skew 17.5 ps, max slew 310.0 ps, IR drop
1.72% and 1.41%, 74.1 mW on the workload. The own clock report after routing:

.. code-block:: text

   pass  func clk_mod slow insertion 304.1 ps at the latest register u_trial.m_carry[24]_reg/CLK, at most 320.0 ps
   pass  func clk_mod slow skew 50.5 ps over 9497 register clock pins, at most 80.0 ps
   pass  func clk_mod slow tree slew worst 51.8 ps at clkbuf_leaf_6_u_trial.line_clk/A (tree buffers and inverters), 0 of 12255 tree pins over 60 ps
   pass  func clk_frm slow insertion 197.1 ps at the latest register packet_payload[236]_reg/CLK, at most 220.0 ps

The other own checks: SLVT share 4.68% (3.51% in run 11b, the tree now SLVT),
RC correlation 1.99% mean and 4.32% worst on the arrival and 1.47% and 4.60%
on the data path, every judged layer within 3.7% of the fit, scan shift on
all 10 chains. The stage margin after routing failed on hold, +8.7 ps against
10 ps, as the ECO had read; it stands in ``signoff/pending``, and ``make
stage-margins-route`` with that row read it as OPEN, no failure (run again on
the same database once the row was committed).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11b
     - run 12
   * - clk_mod insertion at SS, min / mean / latest (ps)
     - 292.6 / 315.3 / 335.1
     - 253.6 / 282.7 / 304.1
   * - clk_frm insertion at SS, latest (ps)
     - 221.9
     - 197.1
   * - clk_mod skew at SS (ps)
     - 42.5
     - 50.5
   * - worst tree pin at SS (ps)
     - 105.8
     - 51.8
   * - setup at SS, hold at FF (ps)
     - +42.0, +12.7
     - +40.7, +8.7
   * - ``rtl``
     - fail (2,903 registers)
     - pass

Left unchecked: the ECO (adaptation step) was not made on this database.
