06: closure runs
================

Two whole runs from clean checkouts placed beside the project folder, built
with ``make picture`` and then signed off. Run 06a kept the frozen RTL and took
every layout fix of run 05's misses. Run 06b is run 06a plus the carry-save
pipeline stages of the RTL and is the release candidate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - threads
     - what is new
   * - 06a
     - d5de491
     - 8
     - power grid and feed points, fitted layer RC, scan order by clock leaf,
       port registers on balanced leaves, leaf clusters of 20 sinks within
       30 um, scan port buffers without brackets
   * - 06b
     - 5a86a86
     - 7
     - run 06a and the carry-save RTL (57 cycles), the outline fixed in the
       floorplan script, placement density 0.62

Power grid before the runs
--------------------------

The grid of ``doc/spec.rst`` (*Power*) was judged before either run spent an
hour on it:

* IR: on run 05's routed database, with run 05's sign-off power and the grid
  replaced, the flow's own solver (``analyze_power_grid``, the kit's sheet and
  via resistances, the checkerboard feed points) gave 12.0 mV (1.71%) on VDD
  at the tap store and 9.4 mV (1.35%) on VSS. The same set-up with run 05's
  grid and feed points gave 34.5 mV, as sign-off did, so the set-up was
  trusted.
* DRC: run 06a's floorplan database, streamed to GDS and checked by
  ``signoff run --only drc`` with a scratch configuration, showed no marker
  outside the five rule classes that stock blocks break, on 64 of the 320
  windows. The cell check of that item failed, as it must on a floorplan
  with unplaced cells.

Flow
----

.. code-block:: text

                  run 05              run 06a             run 06b
   synthesis      76,166 cells        76,166              78,054, 10,925 flops
   placement      -15.3 ps            -0.4 ps             +77.0 ps (margin 80)
   clock tree     -32.6 ps, +9.5 hold -17.5 ps, +9.9 hold  +35.2 ps, +9.8 hold (margin 50)
   hold buffers   6,398 at the tree   4,308               4,562
   shift hops     (not measured)      5,413 to 937        6,381 to 1,087 between leaves
   global route   -26.4 ps, +5.2 hold -11.1 ps, +6.3 hold  +30.1 ps, +9.4 hold (margin 30)
   overflow       0                   0                   0

The fitted layer RC removed most of the gap between placement and sign-off:
run 06a's placement read -0.4 ps on the same netlist that read -15.3 ps in run
05. The carry-save stages then moved placement by another 77 ps.

Hold buffers by what they protect, counted at the head of each buffer chain
on the tree's database:

.. code-block:: text

                        run 05 (final)   run 06a (tree)
   shift hop, SI        2,260            409
   SRAM input pins      1,489            1,505
   data, through logic  1,023            968
   data, D              161              247

Run 06b's first tree hung each SRAM clock pin one buffer ahead of its leaf, to
give the macros' 50 ps input hold some of the tree's delay. The macro pins
loaded the level-3 trunk nets (87 fF on one), every leaf below them arrived up
to 180 ps late, and the tree needed 6,232 hold buffers. That change was taken
back (2f32b90). The second tree ran the scan reorder a second time on the same
placement; it read the chain record that its first run had rewritten, and left
the scan-in ports unconnected. The reorder now traces each chain in the
database (5a86a86), and the third tree is the one above.

Run 06a sign-off
----------------

``signoff run`` on run 06a's layout, with the sign-off configuration of b0c83f3
(the checkerboard feed points), verdict FAIL with 25 checks passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 365 s
           fail slew/func/SS: 2 pins over; worst scan_out_frm_0__port_buffer/A 0.343 ns (at most 0.32), place20076/A 0.3202 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed, 747 s
           fail slew/func/TT: 72.255 ps (at most 60), u_frame_store.lower.read_q_reg/CLK; 3 of 9345 pins over
   FAIL  ir           2 of 3 items passed, 1166 s
           fail pending/*: nothing fails under the pending row goldenrod_cfr:ir: remove the row
   FAIL  drc          3 of 4 items passed, 1568 s
           fail pending/*: nothing fails under the pending row goldenrod_cfr:drc: remove the row
   FAIL  record       20 of 22 items passed, 0 s
           fail cell_area_um2: 11611, recorded as 12047 (within 241)
           fail power_mw: 71.579, recorded as 74.037 (within 1.48)

* IR and DRC pass. The drop is 11.8 mV (1.69%) on VDD and 8.6 mV (1.23%) on
  VSS, against 34.5 and 30.9 mV in run 05. The deck found markers only in
  the fifteen rule classes that stock blocks break too, on 64 of the 320
  windows. Both pending rows were dropped.
* Slew: the scan reorder joins the last flop of each chain to its scan-out
  port buffer wherever the walk ends, and removes the repair buffers of the old
  hops, so a few hops are long wires on an x1 flop. The ECO stage now puts the
  driver of every pin over 300 ps on SLVT (175aecf); on run 06a's routed
  database that swapped two drivers and left hold where it was.
* Clock-pin slew: the lower register file's read clock hangs on a leaf whose
  driver is 28.9 um away, and the macro's clock pin loads that leaf, so its
  three flops see 72 ps at TT. The fix is a buffer of its own for each SRAM
  clock pin, which takes a new clock tree.
* Record: the figures moved as planned; the release run renews them.

``make rc-correlation`` on run 06a, the first run on the fitted layer RC:

.. code-block:: text

   pass  500 of 500 endpoints matched (100.0%, at least 95%)
   note  worst slack -11.1 ps global route, 3.5 ps extracted (matched endpoints)
   pass  mean arrival error 2.44% over 500 paths (at most 5%)
   pass  worst arrival error 9.93%, 0 paths beyond 10%

Run 05 had 6.63% and 29.94% on the kit's values.

Run 06b sign-off: release 1.0
-----------------------------

The clean checkout of run 06b took later commits by ``git pull`` while it ran:
the ECO's slew round (175aecf) before its ECO stage, and the pending list and
documents before its sign-off (9d41a6b). No input of a finished stage changed.
``make signoff`` was first started with ``NUM_CORES=8`` against the 7 of the
flow run. The thread count is one of the keyed settings, so every key changed
and synthesis began again; that run was stopped after a minute, the keys were
written back with ``NUM_CORES=7``, and ``make final`` then found every stage up
to date before ``make signoff NUM_CORES=7 RECORD=--record`` ran.

.. code-block:: text

   SIGNOFF OPEN goldenrod_cfr (not signed off): 27 passed; open: clocks, electrical
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _085189_/A 0.3262 ns (at most 0.32)
   OPEN  clocks       12 of 16 items passed
           fail port_skew/func/SS/clk_mod: 0.063356 ns (at most 0.05), u_reset_mod.capture_n_reg/CLK
           fail slew/func/TT: 70.298 ps (at most 60), sts_underflow_reg/CLK; 8 of 10925 pins over
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06a
     - run 06b
   * - setup, func, SS (ps)
     - +13.5
     - +3.5
     - +5.4
   * - hold, FF (ps)
     - +5.7
     - +6.1
     - +9.7
   * - IR drop VDD / VSS
     - 4.93% / 4.41%
     - 1.69% / 1.23%
     - 1.71% / 1.35%
   * - DRC markers beyond stock
     - 252
     - 0
     - 0
   * - clock-pin slew at TT (ps)
     - 76.7
     - 72.3
     - 70.3
   * - port skew at SS (ps)
     - 34.8
     - 28.2
     - 63.4
   * - clk_mod skew at SS (ps)
     - 85.9
     - 79.2
     - 99.6
   * - power (mW)
     - 74.0
     - 71.6
     - 72.8
   * - placed cells
     - 92,563
     - 87,948
     - 81,685
   * - SLVT share
     - 25.5%
     - --
     - 3.3%

* The carry-save stages left the datapath so much slack that the flow needed
  SLVT on 3.3% of the cells, against 25.5% in run 05, and 6,900 fewer cells
  after placement.
* Max slew: one net of 58 OR3 gates, buffered by placement repair with a
  BUFx6f, reads 326 ps at its far loads once extracted, after the ECO put the
  buffer on SLVT. Placement repair aims at the kit's 320 ps itself; with a
  slew margin it would have split the net.
* Clock tree: the reset capture flop sits at the north edge, and no leaf within
  30 um of it arrives near the mean, so port balancing left it at +63 ps. The
  flops it moved sit up to 30 um from their new leaf's buffer, and eight clock
  pins of those leaves see up to 70.3 ps at TT.
* Mutants: 26 of 30 caught (86.7%, at least 85%). The new survivors are a
  Booth recoding term in ``cfr_pkg``, a saturation constant of the context
  add and a memory clear value of the matched filter; they want tests that
  reach those values.

Own checks
----------

.. code-block:: text

   four-state     FOUR-STATE PASS: reset_both fold_flag
   scan shift     10 of 10 chains PASS (8 x 1,187-1,188 on clk_mod, 2 x 714 on clk_frm)
   stage margins  place -3.0 (setup) and -24.7 (hold at FF, ideal clocks); cts -14.9 and -0.5;
                  route -24.6 and -0.3 ps against 80 / 50 / 30 and 10 ps (all OPEN, pending)
   clock report   every register reached in both modes (9,497 clk_mod, 1,428 clk_frm);
                  clk_mod port registers -26.6 to +63.4 ps at SS after routing (OPEN)
   SLVT share     3.34% (2,731 of 81,685), at most 32%
   RC correlation mean 2.13% (pass), worst 12.59%, 8 paths beyond 10% (OPEN)
   RC fit         every layer and wire class within 10% of the set-up (pass)

The bad inputs of ``make own-checks-fail`` first ran against the run's own
pending list, where the stage rows now stand, so the impossible-margin input
printed OPEN and did not fail. They now read an empty pending list (6701a6f)
and were run again on run 06b's layout; see the end of this record.

``make own-checks-fail`` on run 06b's layout at 6701a6f: every bad input
failed for its own reason (impossible margins, an unreadable margin, an SLVT-
heavy copy, a 20 ps clock-slew SDC, the placed database with no tree, and a
swapped scan chain, whose ``scan_in_frm[0]`` failed), exit 0 in about 8
minutes.

Not checked in this record: a rerun of the whole flow with ``NUM_CORES=8``,
and the flow with the ECO's slew round on run 06a's layout beyond the one
scratch ECO session described above.
