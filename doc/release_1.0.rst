Release 1.0
===========

Release 1.0 of ``goldenrod_cfr`` is the layout of run 06b, a clean checkout of
commit 9d41a6b placed beside the project folder and taken through ``make
signoff NUM_CORES=7 RECORD=--record`` (``runs/06_closure.rst``). It ships with
flow release 1.0 (``doc/flow_release.rst``). The block is not signed off:
its sign-off verdict is SIGNOFF OPEN, with 27 checks passed and two
open, ``clocks`` and ``electrical``, both listed in ``signoff/pending``.

What the release holds
----------------------

* RTL at span 6 with the carry-save pipeline stages, 57 cycles of latency at
  the full rate against the specification's 58.
* The routed layout, and the views that ``make views`` writes from it: GDS,
  LEF abstract with the supply pins at the 91 feed points, Liberty models at
  SS and FF for both modes, netlists with and without supplies, SPEF per corner
  and SDC per mode (``doc/integration.rst``, *Hand-off views*).
* Flow release 1.0: the technology set-up with its dont-use list, the SLVT
  cap, the per-layer R and C fitted on run 05 and accepted by run 06a's
  correlation, and the 80 / 50 / 30 ps margin ladder.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - run 06b
     - limit
   * - setup slack, func, SS
     - +5.4 ps
     - 0 ps, at 1.0 GHz with 30 ps uncertainty
   * - hold slack, FF
     - +9.7 ps
     - 0 ps, 8 ps uncertainty
   * - latency at the full rate, S = 6
     - 57 cycles
     - 58 cycles
   * - static IR drop, VDD / VSS
     - 1.71% / 1.35%
     - 3% per rail
   * - DRC
     - no class beyond a stock block's
     - the same
   * - LVS, routing
     - 7 of 7, 6 of 6
     - clean
   * - workload power at TT (estimate)
     - 72.8 mW, 44.8 mW in the macros
     - --
   * - cells after synthesis
     - 78,054
     - 100,000 (locked)
   * - die
     - 198.990 x 159.300 um, 57.3% at the end
     - fixed at RTL freeze
   * - SLVT share
     - 3.3%
     - 32%
   * - RC correlation
     - mean 2.13%, worst 12.59% (open); 2.44% and 9.93% in run 06a
     - mean 5%, worst 10%
   * - clock-pin slew at TT
     - 70.3 ps on 8 pins (open)
     - 60 ps
   * - port skew at SS
     - 63.4 ps at the reset capture flop (open)
     - 50 ps, review R5 30 ps
   * - max slew at SS
     - 326 ps on one net's loads (open)
     - 320 ps
   * - stage margins, setup
     - +77.0 / +35.1 / +5.4 ps (open)
     - 80 / 50 / 30 ps

Open items
----------

* Clock-pin slew and port skew, from flops and SRAM clock pins hung on leaves
  up to 30 um away; each needs a clock buffer of its own.
* Max slew on one net of 58 gates that placement repair buffered to the limit.
* Stage margins after placement, the clock tree and routing, and hold 0.5 ps
  short of the project's 10 ps margin after the tree.
* Three mutant survivors of the carry-save RTL that want better tests.

Every one stands in ``signoff/pending`` with its figure and cause, and the
README lists them with what would close each.
