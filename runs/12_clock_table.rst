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
