Release 2.0
===========

Release 2.0 of ``goldenrod_cfr`` is the layout of run 09, a clean checkout
placed beside the project folder and taken through ``make signoff NUM_CORES=7
RECORD=--record``, with the ECO of 8969be5 and the pending list of e0df850
(``runs/09_hold_at_placement.rst``). It ships with flow release 1.0
(``doc/flow_release.rst``). Its sign-off verdict is SIGNOFF OPEN: 28 checks
pass, and the one open check, ``rtl``, stands in ``signoff/pending`` as a tool
row with an own check in its place. Run 08 (commit 5d83776) is the last layout
that read SIGNOFF PASS; release 2.0 adds hold repair at placement and the
clock-step and ECO fixes that came with it.

What the release holds
----------------------

* The RTL of release 1.0 with the clock-gate enables on a reset register of
  their own (``gate_rst``). Synthesis gives the netlist of run 08, source
  attributes aside.
* The routed layout, and the views that ``make views`` writes from it: GDS,
  LEF abstract with the supply pins at the 91 feed points, Liberty models at
  SS and FF for both modes, netlists with and without supplies, SPEF per corner
  and SDC per mode (``doc/integration.rst``, *Hand-off views*).
* Flow release 1.0 with its repair guards, hold repair at placement, the clock
  step's balancing (gate chains, SRAM clock buffers, far leaves, port and
  outlying registers) and the ECO's Vt rounds.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - figure
     - run 09
     - limit
   * - setup slack, func, SS
     - +40.8 ps
     - 0 ps, at 1.0 GHz with 30 ps uncertainty
   * - hold slack, FF
     - +10.9 ps
     - 0 ps, 8 ps uncertainty
   * - stage margins, setup
     - +85.4 / +59.5 / +40.8 ps
     - 80 / 50 / 30 ps
   * - stage margins, hold
     - +14.1 / +15.0 / +10.9 ps
     - 10 ps
   * - latency at the full rate, S = 6
     - 57 cycles
     - 58 cycles
   * - clock-pin slew at TT
     - 58.6 ps
     - 60 ps
   * - port skew
     - 23.0 ps (clk_mod, FF)
     - 50 ps, review R5 30 ps
   * - clk_mod skew and insertion at SS
     - 50.2 ps, 298.7 ps mean
     - 80 ps, 320 ps
   * - max slew at SS
     - 271.7 ps
     - 320 ps
   * - static IR drop, VDD / VSS
     - 1.72% / 1.28%
     - 3% per rail
   * - DRC
     - no class beyond a stock block's
     - the same
   * - LVS, routing
     - 7 of 7, 6 of 6
     - clean
   * - workload power at TT (estimate)
     - 72.9 mW, 44.8 mW in the macros
     - --
   * - cells after synthesis, placed
     - 77,653, 82,258
     - 100,000 (locked)
   * - die
     - 198.990 x 159.300 um, 57.4% at the end
     - fixed at RTL freeze
   * - SLVT share
     - 3.5%
     - 32%
   * - RC correlation
     - mean 1.90%, worst 4.26%
     - mean 5%, worst 10%
   * - mutants, coverage
     - 93.3% and 95%; 99.9% of lines, 99.0% of branches
     - 85% and 70%; 90%

Open items
----------

* ``rtl``: signoff's check of the layout against the RTL fails on this layout
  while ``equiv`` proves the layout equal to a synthesized netlist that is run
  08's, and the same check proved run 08's layout equal to the RTL. Its verdict
  follows the database, not the logic, so it is a tool row; ``make
  synth-identity`` stands in.
* The layer fit's M6 capacitance, 10.1% under the fit to OpenRCX against 10%.
  A refit changes the technology set-up and every stage.

Both stand in ``signoff/pending`` with their figures, and the README lists
them with the weak points of the release.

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
