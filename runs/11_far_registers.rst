11: far registers and launch registers (release 2.1)
====================================================

Run 11 takes the two fixes of ``10_layer_fit.rst`` through the whole flow on
flow release 1.1: far registers get a buffer of their own in the clock step
(ca06cb4), and the ECO slows the launching registers of hold paths that have no
data cell left to slow (6abb0ec).

Run 11a
-------

A clean checkout of 6abb0ec beside the project folder, taken through ``make
grt NUM_CORES=12`` and then ``make signoff NUM_CORES=12 RECORD=--record``.
Synthesis and placement had the same inputs and thread count as run 10's, and
the own checks of placement read the same figures (+85.1 ps setup, +13.4 ps
hold). The clock step
buffered the two registers of run 10 and the balancing then moved both:

.. code-block:: text

   far_register: far_clock_1 on clknet_4_5__leaf_u_clip.g_stage_gate\[4\].gate.gated_clk drives u_clip.s4_pass\[58\]_reg (85.4 um)
   far_register: far_clock_2 on clknet_4_7__leaf_u_clip.g_stage_gate\[6\].gate.gated_clk drives u_clip.s6_pass\[60\]_reg (86.1 um)
   port_balance: u_clip.s4_pass\[58\]_reg from +50.2 ps to about +5.8 ps of the clk_mod mean, on clknet_4_8__leaf_... through its own buffer
   port_balance: u_clip.s6_pass\[60\]_reg from +72.6 ps to about -4.7 ps of the clk_mod mean, on clknet_3_4_0_... through its own buffer
   far_register: far_clock_1 drives nothing after the balancing, removed
   far_register: far_clock_2 drives nothing after the balancing, removed

Own checks of the tree: setup +60.1 ps, hold +15.0 ps, clk_mod skew 38.3 ps at
SS (insertion 299.0 to 337.4 ps, mean 318.5 ps), port registers -14.8 to
+11.2 ps. Global route: no overflow, setup +40.4 ps, hold +15.0 ps. The ECO:

.. code-block:: text

   eco: before the swaps setup WNS 32.0 ps, hold WNS 7.3 ps
   eco: setup round 1, 303 cells to SLVT, setup 41.9 ps, hold 7.3 ps
   eco: hold round 1, 55 cells to RVT, setup 41.9 ps, hold 9.6 ps
   eco: launch register round 1 took back 331 swaps (setup 41.9 ps, hold 9.6 ps, before 41.9 and 9.6 ps)
   eco: SRAM clock round, 11 buffers to SLVT, setup 42.0 ps, hold 9.6 ps
   eco: worst register clock-pin slew 59.4 ps after the swaps

Sign-off read SIGNOFF OPEN, 28 checks passed, ``rtl`` open as a tool row
(479 and 263 registers without a partner, as on run 10). Clock-pin slew was
53.7 ps at TT (``cor_wr_data[7]_reg``), against 60.2 ps in run 10. Hold was
+9.7 ps at FF on the scan hop from ``u_matched.taps[0][20]_reg`` to the points
store's ``read_data[106]_reg/SI``, under the project's 10 ps margin: the launch
register round had been taken back because the worst hold of the ECO's session
did not rise, though run 10's accepted round had put that very register on
RVT. The own checks were stopped once sign-off had shown that miss.

The ECO was changed (a900454): a launch register round stands unless hold gets
worse, since it slows the launch of every path it touches; a round that gains
under 0.1 ps ends the rounds.

Run 11b
-------

The checkout brought to a900454 and ``make signoff NUM_CORES=12
RECORD=--record`` again: only the ECO's key changed, so the ECO, final stage,
views, sign-off and own checks were redone on the same routed database.

.. code-block:: text

   eco: before the swaps setup WNS 32.0 ps, hold WNS 7.3 ps
   eco: setup round 1, 303 cells to SLVT, setup 41.9 ps, hold 7.3 ps
   eco: hold round 1, 55 cells to RVT, setup 41.9 ps, hold 9.6 ps
   eco: launch register round 1, 331 registers to RVT, setup 41.9 ps, hold 9.6 ps
   eco: SRAM clock round, 7 buffers to SLVT, setup 42.0 ps, hold 9.6 ps
   eco: worst register clock-pin slew 59.4 ps after the swaps
   eco: 703 cells swapped; setup WNS 42.0 ps, hold WNS 9.6 ps

Sign-off:

.. code-block:: text

   SIGNOFF OPEN goldenrod_cfr (not signed off): 28 passed; open: rtl;
     not applicable: frozen, antenna, rebuilt, levels, record

``rtl`` lists the same 479 and 263 registers without a partner as on runs 10
and 11a. Hold at FF is +12.7 ps (``u_strobe.strobe_capture_reg`` to
``u_matched.m_product_q[1][37]_reg/SI``); the scan hop of run 11a no longer
leads.

.. code-block:: text

                               run 09         run 10         run 11b
   setup, SS (sign-off)        +40.8 ps       +40.8 ps       +42.0 ps
   hold, FF (sign-off)         +10.9 ps       +8.1 ps        +12.7 ps
   stage setup, place/tree/route  +85.4/+59.5/+40.8  +85.1/+60.1/+40.8  +85.1/+60.1/+42.0 ps
   stage hold, place/tree/route   +14.1/+15.0/+10.9  +13.4/+15.0/+8.1   +13.4/+15.0/+12.7 ps
   clock-pin slew, TT          58.6 ps        60.2 ps        53.7 ps
   port skew, SS (sign-off)    17.2 ps        20.3 ps        19.7 ps
   clk_mod skew, SS            50.2 ps        43.7 ps        42.5 ps
   clk_mod insertion, SS       298.7 / 322.7  315.9 / 339.3  315.3 / 335.1 ps (mean / latest)
   max slew, SS                271.7 ps       295.3 ps       303.3 ps
   IR drop, VDD / VSS          1.72 / 1.28%   1.72 / 1.28%   1.72 / 1.28%
   power, TT                   72.9 mW        72.9 mW        72.9 mW
   RC correlation              1.90% / 4.26%  1.91% / 3.95%  1.90% / 4.23%
   layer fit, worst judged     M6 C 10.1%     M5 C 3.1%      M5 C 2.1%
   SLVT share                  3.50%          3.43%          3.51%
   placed cells                82,258         82,034         82,000

(clk_mod skew and insertion are sign-off's clock arrivals at the register
clock pins, after routing.)

Own checks (``make own-checks``, run by ``make signoff``): every one passes.
Stage margins as in the table; the clock report after routing puts clk_mod's
port registers at -19.7 to +17.5 ps from the mean at SS; scan shift passes on
all 10 chains; the synthesized netlist is run 08's; the layer fit on run 11b's
extraction puts every judged layer and wire class within 2.1% (M6 capacitance
+0.8%); and each own check fails on its bad input (``own-checks-fail``). With
the layer fit passing on runs 10 and 11b, the ``rc_correlation`` row left
``signoff/pending``.

Open and weak points:

* ``rtl``, a tool row, with ``make synth-identity`` standing in.
* clk_mod's insertion at SS: 315.3 ps on the mean and 335.1 ps at the latest
  register, against the 320 ps target if that is read at the latest register.
  The mean was 298.7 ps in run 09 and 315.9 ps in run 10, whose only flow
  change was the layer values; the cause has not been traced.
* Hold after routing clears its margin by 2.7 ps; max slew is 303.3 ps against
  320 ps.

Correction (release 2.2)
------------------------

The ``rtl`` failure described here was not a fault of the command. Its cause
was the project's register names: multi-dimensional unpacked register arrays
that the check's reading of the RTL and the synthesis flattened differently
(``u_final.m_product_q[1][5]`` named a different bit on each side), register
bits that were copies of other registers, and one flop without a name. With
the RTL's names made to agree with the netlist's (spec, *RTL change after run
11*), the check proves a floorplan database of the new netlist equal to the
RTL (11,001 of 11,001 registers, 907 of 907 macro inputs), and run 12 is the
layout it judges (``runs/12_clock_table.rst``). The tool rows and ``make
synth-identity`` are gone.
