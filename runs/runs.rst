Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) in the functional mode, against the 1.0 ns ``clk_mod`` period
with 30 ps of uncertainty and 5% derates, placement parasitics and ideal clocks.
From run 04 on, the clock-tree rows have propagated clocks and the SDC read
again with the tree built; run 05's row is sign-off's, on extracted parasitics
after routing. Cells are standard-cell instances without fill.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 10 10 10 10 10 20

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - 01
     - placement
     - -261
     - not kept
     - not run
     - --
     - --
     - 100,353 (synthesis)
     - die 216.4 x 173.3
   * - 02
     - placement
     - -1.6
     - -3.2
     - not run
     - --
     - --
     - 91,928
     - die 203.6 x 163.1, cells 12,150, utilization 56.8%
   * - 03
     - placement
     - -8.6
     - -192.0
     - not run
     - --
     - --
     - 79,251
     - die 197.5 x 158.2, cells 10,806, utilization 56.0%
   * - 04
     - clock tree
     - -27.6
     - -370
     - +6.3 at FF
     - 0 (global route)
     - --
     - 88,118
     - die 197.5 x 158.2, utilization 58.9%
   * - 05
     - sign-off
     - +13.5
     - 0
     - +5.7 at FF
     - 0 (global route)
     - 252 (M6.W.2)
     - 92,563
     - die 199.0 x 159.3, utilization 59.6%
   * - 06a
     - sign-off
     - +3.5
     - 0
     - +6.1 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 87,948
     - die 199.0 x 159.3, utilization 58.2%
   * - 06b
     - sign-off
     - +5.4
     - 0
     - +9.7 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 81,685
     - die 199.0 x 159.3, utilization 57.3%
   * - 07
     - sign-off
     - +40.4
     - 0
     - +11.2 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 82,143
     - die 199.0 x 159.3, utilization 57.3%
   * - 08
     - sign-off (PASS)
     - +40.0
     - 0
     - +10.3 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 82,076
     - die 199.0 x 159.3, utilization 57.3%

   * - 09
     - sign-off (OPEN, tool row)
     - +40.8
     - 0
     - +10.9 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 82,258
     - die 199.0 x 159.3, utilization 57.4%
   * - 10
     - sign-off (FAIL: clock-pin slew 60.2 ps)
     - +40.8
     - 0
     - +8.1 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 82,034
     - die 199.0 x 159.3, utilization 57.3%
   * - 11a
     - sign-off (OPEN, tool row; own route hold 9.7 ps)
     - +42.0
     - 0
     - +9.7 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 82,000
     - die 199.0 x 159.3, utilization 57.3%
   * - 11b
     - sign-off (OPEN, tool row)
     - +42.0
     - 0
     - +12.7 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 82,000
     - die 199.0 x 159.3, utilization 57.3%
   * - 12
     - sign-off (PASS; own route hold 8.7 ps, pending)
     - +40.7
     - 0
     - +8.7 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 81,106
     - die 199.0 x 159.3, utilization 57.2%
   * - 13
     - sign-off (PASS; every own check passes)
     - +40.4
     - 0
     - +12.2 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 81,186
     - die 199.0 x 159.3, utilization 57.2%
   * - ECO 1
     - ECO placement on 11b (placement estimates; equiv PASS)
     - -416.7
     - not kept
     - not judged
     - not reached
     - not reached
     - 85,866
     - die 199.0 x 159.3
   * - 14
     - sign-off of release 2.3 rebuilt from an empty build folder (PASS)
     - +40.4
     - 0
     - +12.2 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 81,186
     - die 199.0 x 159.3, utilization 57.2%
   * - ECO 1 (14)
     - ECO global route on 14 (placement estimates; not routed)
     - +40.1
     - not kept
     - not judged
     - 27,555 (global route, total)
     - not reached
     - 86,303
     - die 199.0 x 159.3
   * - 15
     - sign-off of release 2.3 rebuilt from an empty build folder on another machine (PASS)
     - +39.8
     - 0
     - +13.5 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 81,186
     - die 199.0 x 159.3, utilization 57.2%
   * - ECO 1 (15)
     - ECO global route on 15 (placement estimates; not routed)
     - +40.1
     - not kept
     - not judged
     - 25,795 (global route, total)
     - not reached
     - not counted
     - die 199.0 x 159.3
   * - 16
     - ``make signoff`` as one command from an empty build folder, on the machine of 15 (PASS)
     - +35.4
     - 0
     - +13.4 at FF
     - 0 (global route)
     - 0 beyond stock classes
     - 81,187
     - die 199.0 x 159.3, utilization 57.2%
   * - ECO 1 (16)
     - ECO global route on 16 (placement estimates; not routed)
     - +34.8
     - not kept
     - not judged
     - 27,872 (global route, total)
     - not reached
     - not counted
     - die 199.0 x 159.3

Records: ``01_first_synthesis.rst``, ``02_span6_area_mapping.rst``,
``03_booth_and_channels.rst``, ``04_first_clock_tree.rst``,
``05_first_full_pass.rst``, ``06_closure.rst``, ``07_clock_tree.rst``,
``09_hold_at_placement.rst``, ``10_layer_fit.rst``, ``11_far_registers.rst``,
``12_clock_table.rst``, ``13_hold_buffers.rst``, ``eco_adaptation_step.rst``.
