03: Booth multipliers and narrower centroid channels
====================================================

Two changes went into this run (inputs as committed in f35b206):

* Synthesis maps multipliers as Booth multipliers with carry-save adder trees
  (Yosys ``synth -booth -arith_tree``), still with the ORFS area script.
* The centroid channels shrank from 18 to 16.85 um, with the rows stopping
  1.4 um from each macro (MACRO_ROWS_HALO_X), to bring the four pair macros
  into the east half of the core.

Synthesis and the outline:

.. code-block:: text

   standard cells          73870
   without buffers, ties   69871
   flops                   9220
   clock gates             43
   SLVT share              10.7%
   cell area after scan        10172.0 um2
   core                        195.372 x 156.060 um
   die                         197.532 x 158.220 um
   die aspect                   1.2485

After placement:

.. code-block:: text

   slow  setup WNS     -8.6 ps  TNS     -192.0 ps
   fast  setup WNS    217.5 ps  TNS        0.0 ps
   core 30489.8 um2, cells 10805.5 um2, macros 6267.5 um2, utilization 56.0%
   standard cells 79251, SLVT 13871 (17.5%)

The worst clk_mod endpoint, from our own OpenSTA query of 3_place.odb:

.. code-block:: text

   clip_i[15]_reg/D (SDFHx1_ASAP7_75t_L)   947   955    -9 (VIOLATED)

63 endpoints fail by at most 8.6 ps, spread over the clip's output rounding,
the multiplier products of the three filters and the fold, and the context add.
The clk_frm group has 230 ps of slack and the crossing bounds 365 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - cells after synthesis
     - 83,125
     - 73,870
   * - die
     - 203.6 x 163.1 um
     - 197.5 x 158.2 um
   * - WNS at placement
     - -1.6 ps
     - -8.6 ps
   * - failing endpoints
     - 3
     - 63
   * - SLVT share at placement
     - 17.1%
     - 17.5%

We keep the Booth mapping: both runs are inside the -50 ps target and this one
is 11% smaller. A run of the same netlist with the earlier 18 um channels, made
in a separate build folder, placed at +1.1 ps, so the narrower channels cost
about 10 ps without reaching their aim. The smaller die undid the channel change: the row of four pair
macros needs 100.6 um with 14 um tap rows in both channels, and the east half of
the 195.4 um core is 97.7 um wide, so the westmost macro starts 2.9 um west of
the middle. That miss stands in ``signoff/pending`` as
``floorplan_centroid_row``. The floorplan check passes otherwise: starting
utilization 54.4% on the floorplan database, macros flush and in their planned
orientations, pins on their edges, eight clk_mod chains of 974 flops and two
clk_frm chains of 714 with none ending on a synchronizer's first stage.

Not checked: hold (no clock tree), routing.

Run by ``make place NUM_CORES=8``.
