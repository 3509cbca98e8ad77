02: SPAN 6 with the area mapping script
=======================================

With SPAN 6 and ABC_AREA = 1 (commit 42468e3), synthesis gave:

.. code-block:: text

   standard cells          83125
   without buffers, ties   78904
   flops                   9220
   clock gates             43
   macros                  9
   SLVT share              12.0%

That is 66% above the planned 50,000 cells and under the locked 100,000. The
outline from the area after scan substitution (11,216.6 um2 of cells, 6,267.5
um2 of macros) at 54% is:

.. code-block:: text

   core                        201.474 x 160.920 um
   die                         203.634 x 163.080 um
   die aspect                   1.2487
   utilization                  0.5393

After global placement, repair and detailed placement:

.. code-block:: text

   slow  setup WNS     -1.6 ps  TNS       -3.2 ps
   fast  setup WNS    228.5 ps  TNS        0.0 ps
   core 32421.2 um2, cells 12150.3 um2, macros 6267.5 um2, utilization 56.8%
   standard cells 91928, SLVT 15759 (17.1%)

Three endpoints fail, all multiplier products (u_final.m_product_i,
u_matched.m_product_i, u_final.m_product_q), by at most 1.6 ps. The placed
design is within the 5% target (-50 ps). It does not meet the placement
margin of 80 ps, which repair tried and could not reach (RSZ-0062).

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - span
     - 8
     - 6
   * - cells after synthesis
     - 100,353
     - 83,125
   * - WNS at placement
     - -261 ps
     - -1.6 ps
   * - failing endpoints
     - 1,028
     - 3
   * - SLVT share at placement
     - not kept
     - 17.1%

Not checked in this run: hold (no clock tree), the scan chains (the project's
floorplan check found five clk_mod chains and one clk_frm chain broken at a port
flop, and the utilization after placement repair 1.7 points above the 53 to 55%
band), and the south macro row, whose westmost macro lies just west of the
die's middle.

Run by ``make place NUM_CORES=6`` from the working tree of commit 42468e3 with
the flow scripts as they stood before their first commit.
