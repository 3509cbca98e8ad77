Release 2.3
===========

Release 2.3 of ``goldenrod_cfr`` is the layout of run 13 (``runs/13_hold_buffers.rst``).
It ships with flow release 1.1 (``doc/flow_release.rst``). Its sign-off
verdict is SIGNOFF PASS: 29 checks pass, and frozen, antenna, rebuilt, levels
and record have nothing to judge. Every own check passes, and
``signoff/pending`` is empty.

Against release 2.2 (run 12) it closes the last open item: hold after routing
now meets the project's 10 ps margin. The ECO stage gives every endpoint still
under the hold target after its Vt swaps a delay buffer (``BUFx2``, RVT) in
front of the pin, places the buffers with every other cell locked, and routes
the design again from its guides. Run 13 added 80 buffers on 78 endpoints, and
the worst hold after routing went from +8.7 ps to +12.2 ps at FF.

The RTL, the netlist, the placement and the clock tree are release 2.2's. Run
13 reused run 12's stages up to detailed routing, whose inputs had not changed
(the stage keys matched), and redid the ECO stage, the final stage, the views,
sign-off and the own checks.

What the release holds
----------------------

* The RTL of release 2.2, synthesized to 77,281 cells.
* The routed layout, and the views that ``make views`` writes from it: GDS,
  LEF abstract with the supply pins at the 91 feed points, Liberty models at
  SS and FF for both modes, netlists with and without supplies, SPEF per corner
  and SDC per mode (``doc/integration.rst``, *Hand-off views*).
* Flow release 1.1 with the ECO stage of this release.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - run 13
     - limit
   * - setup slack, func, SS
     - +40.4 ps (shift +463.4 ps)
     - 0 ps, at 1.0 GHz with 30 ps uncertainty
   * - hold slack, FF
     - +12.2 ps
     - 0 ps, 8 ps uncertainty
   * - stage margins, setup
     - +86.1 / +59.8 / +40.4 ps
     - 80 / 50 / 30 ps
   * - stage margins, hold
     - +13.2 / +15.0 / +12.2 ps (placement with ideal clocks, tree, routing)
     - 10 ps (the project's)
   * - clk_mod insertion at SS, latest register
     - 303.2 ps (min 253.5, mean 282.6)
     - 320 ps
   * - clk_frm insertion at SS, latest register
     - 197.3 ps (min 176.9, mean 182.7)
     - 220 ps
   * - clk_mod skew at SS
     - 49.7 ps
     - 80 ps
   * - slew at every tree pin, SS / FF (own clock report)
     - 51.2 / 42.9 ps
     - 60 ps
   * - clock-pin slew at TT (sign-off)
     - 44.8 ps
     - 60 ps
   * - port skew
     - 17.8 ps (clk_mod, SS)
     - 50 ps, review R5 30 ps
   * - max slew at SS
     - 309.4 ps
     - 320 ps
   * - static IR drop, VDD / VSS
     - 1.72% / 1.41%
     - 3% per rail
   * - DRC
     - no class beyond a stock block's
     - the same
   * - LVS, routing
     - 7 of 7, 6 of 6
     - clean
   * - workload power at TT (estimate)
     - 74.1 mW, 44.8 mW in the macros
     - --
   * - cells after synthesis, placed
     - 77,281, 81,186
     - 100,000 (locked)
   * - die
     - 198.990 x 159.300 um, 57.2% at the end
     - fixed at RTL freeze
   * - SLVT share
     - 4.68%
     - 32%
   * - RC correlation, arrival / data path
     - mean 2.00% / 1.51%, worst 4.61% / 5.02%
     - mean 5%, worst 10%
   * - layer fit
     - every judged layer and wire class within 3.3% (M4 resistance -3.3%)
     - 10% a layer
   * - mutants, coverage
     - 100% and 95%; 99.7% of lines, 98.8% of branches
     - 85% and 70%; 90%

Open items
----------

None of the release. The README lists the weak points, and the open items of
the adaptation-step ECO, which is made on this release's layout.
