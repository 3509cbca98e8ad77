Release 2.2
===========

Release 2.2 of ``goldenrod_cfr`` is the layout of run 12: a clean checkout of
a996022 placed beside the project folder, taken through ``make grt
NUM_CORES=12`` and ``make signoff NUM_CORES=12 RECORD=--record``
(``runs/12_clock_table.rst``). It ships with flow release 1.1
(``doc/flow_release.rst``). Its sign-off verdict is SIGNOFF PASS: 29 checks
pass, and frozen, antenna, rebuilt, levels and record have nothing to judge.

Against release 2.1 (run 11b) it closes the two faults that kept 2.1 from a
hand-off:

* ``rtl`` passes. Its failure on runs 09 to 11 came from the RTL's register
  names, which the check's reading and the synthesis flattened differently,
  not from the command. The RTL now declares packed vectors in place of
  multi-dimensional unpacked register arrays, keeps no register that copies
  another, and drops the carry bits that are always zero (spec, *RTL change
  after run 11*). Function is unchanged: the bench, coverage, mutants,
  ``equiv`` and ``rtl`` pass.
* The clock tree meets the specification's clock table, which the clock
  report now judges: insertion at the latest register, skew, and slew at every
  pin of the tree, each corner and mode. The tree's buffers are SLVT and the
  clock step repairs every tree net to 45 ps at SS on its estimate. Both modes'
  SDC limit every tree pin to 60 ps.

What the release holds
----------------------

* The RTL of the spec's *RTL change after run 11*, synthesized to 77,281 cells.
* The routed layout, and the views that ``make views`` writes from it: GDS,
  LEF abstract with the supply pins at the 91 feed points, Liberty models at
  SS and FF for both modes, netlists with and without supplies, SPEF per corner
  and SDC per mode (``doc/integration.rst``, *Hand-off views*).
* Flow release 1.1 with the clock step of this release.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - run 12
     - limit
   * - setup slack, func, SS
     - +40.7 ps (shift +460.7 ps)
     - 0 ps, at 1.0 GHz with 30 ps uncertainty
   * - hold slack, FF
     - +8.7 ps
     - 0 ps, 8 ps uncertainty
   * - stage margins, setup
     - +86.1 / +59.8 / +40.7 ps
     - 80 / 50 / 30 ps
   * - stage margins, hold
     - +13.2 / +15.0 / +8.7 ps (placement with ideal clocks, tree, routing)
     - 10 ps (the project's); open after routing
   * - clk_mod insertion at SS, latest register
     - 304.1 ps (min 253.6, mean 282.7)
     - 320 ps
   * - clk_frm insertion at SS, latest register
     - 197.1 ps (min 176.4, mean 182.4)
     - 220 ps
   * - clk_mod skew at SS
     - 50.5 ps
     - 80 ps
   * - slew at every tree pin, SS / FF (own clock report)
     - 51.8 / 43.2 ps
     - 60 ps
   * - clock-pin slew at TT (sign-off)
     - 44.9 ps
     - 60 ps
   * - port skew
     - 17.5 ps (clk_mod, SS)
     - 50 ps, review R5 30 ps
   * - max slew at SS
     - 310.0 ps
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
     - 77,281, 81,106
     - 100,000 (locked)
   * - die
     - 198.990 x 159.300 um, 57.2% at the end
     - fixed at RTL freeze
   * - SLVT share
     - 4.68%
     - 32%
   * - RC correlation, arrival / data path
     - mean 1.99% / 1.47%, worst 4.32% / 4.60%
     - mean 5%, worst 10%
   * - layer fit
     - every judged layer and wire class within 3.7% (M6 capacitance +3.7%)
     - 10% a layer
   * - mutants, coverage
     - 93.3% and 95%; 99.7% of lines, 98.8% of branches
     - 85% and 70%; 90%

Open items
----------

* Hold after routing is +8.7 ps at FF against the project's 10 ps margin, on
  the path from the ``scan_in_frm[1]`` port to the first flop of a ``clk_frm``
  chain. Sign-off's limit is met. It needs a hold buffer added on the routed
  database, which the ECO stage does not do yet (``signoff/pending``).

The README lists the weak points with the rest of the open items.
