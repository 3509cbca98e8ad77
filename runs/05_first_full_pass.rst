05: first whole pass to GDS and sign-off
========================================

The frozen RTL (bebf5a8) taken from a clean checkout through the whole flow by
``make signoff NUM_CORES=8 RECORD=--record``: synthesis, scan, floorplan,
placement, clock tree, global and detailed route, the ECO stage, final views,
GDS, the whole sign-off run and the own checks. The checkout was made at
2b9ffd4 with an empty ``build/``. Later commits were pulled into it and
``make signoff`` run again; by the content keys only the stages whose inputs
changed were redone:

.. list-table::
   :header-rows: 1

   * - pass
     - commit
     - redone
     - why
   * - 05a
     - 404b34a
     - everything
     - placement's scan-enable tree without a fanout limit
   * - 05b
     - 249c7c1
     - ECO, final views, GDS, sign-off
     - scan port buffer names; crossings by final names; twelve IR feed points
   * - 05c
     - ba22b8a
     - ECO, final views, GDS, sign-off, own checks
     - ECO in two sessions with hold swaps; its swap list read as text

The checkout sits outside the project folder, so its ``lock`` check found no
locked limits to compare and said N/A; ``lock`` passes in the project folder.

Flow
----

.. code-block:: text

   synthesis      76,166 cells, 72,140 without buffers and ties, 9,345 flops, 43 clock gates
   floorplan      die 198.990 x 159.300 um, core 196.830 x 157.140 um, 53.9%
   placement      slow setup WNS -15.3 ps, TNS -1014.5 ps; 82,975 cells, SLVT 17.0%
   clock tree     setup -32.6 ps after repair (clip_q[15]), 6,398 hold buffers, hold +9.5 ps
   global route   no overflow (16.3% used); setup -26.4 ps after repair, hold +5.2 ps
   detailed route 0 violations after 64 iterations at most, 40 minutes at 8 threads
   sign-off       setup +13.5 ps at SS (func), before the ECO

Global route overestimates setup here: sign-off's extraction found +13.5 ps
on the same paths that read -26.4 ps after global route.

What each pass found
--------------------

05a, the first whole sign-off run, verdict FAIL. Everything that failed
outright was a pending row with nothing left under it; the checks that
judged the layout failed on:

.. code-block:: text

   OPEN  crossings    5 of 11: 708 crossings with no [[crossing]] entry: packet_acknowledge_reg (clk_mod) to ...
   OPEN  parasitics   40 of 92582 loaded nets have no or partial parasitics: scan_in_mod[7]_buffered, ...
   OPEN  slack        hold/func/SS: -0.03671 ns, scan_in_mod[7] to cor_wr_data[61]_reg/SI
   OPEN  power, ir    error run: the parasitics do not fit the layout (instance scan_out_frm\[1\]_port_buffer:A not found)
   OPEN  drc          rule/M6.W.2: 252 of 'Max. vertical width of M6 : 640nm'
   OPEN  clocks       slew/func/TT: 76.693 ps (at most 60), u_clip.s4_pass[12]_reg/CLK; 3 of 9345 pins over

* The scan port buffers were named after their ports, brackets included, and
  the SPEF reader matched none of them. The ECO stage renames them.
* Synthesis names a unit's output register after the net at the top, so the
  crossing entries named ``u_cfg_check.packet_request*`` matched nothing.
* M6.W.2: the M5-to-M8 via stacks under the 1.6 um M8 straps leave M6 pads as
  tall as the strap.

05b passed crossings, parasitics, power, electrical and corners, and showed
what the first ECO did wrong: it wrote the database after
``extract_parasitics``, which drops the router's patches.

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.006414 ns, u_mapper.points_store.write_q_reg/QN to u_mapper.points_store.macro/we_in
   FAIL  lvs          gds/wires: 13 wires, vias or pins of the database are missing from the GDS
   FAIL  routing      rules/Min_Area/M2: 22509 ... (router patches lost)
   FAIL  ir           drop/VDD: 4.9269 % (at most 3), 34.5 mV at u_tap_loader.tap_store.macro (99.495, 155.328)
                      drop/VSS: 4.4104 % (at most 3), 30.9 mV at u_frame_store.upper.macro (5.26, 96.192)
   PASS  power        74.0 mW, of which 44.8 mW in the macros, 7.8 mW clock, 1.5 mW leakage

05c
---

The ECO, now reading its own extraction in one session and making the swaps
on a fresh copy of the routed database in another, took 403 cells to another
flavour: 84 to SLVT on paths under the 30 ps routing margin, which moved
setup by 0.1 ps only, and 319 to RVT on hold paths, launching registers
included, which took hold from -5.8 to +6.3 ps in its own session.

.. code-block:: text

   [INFO FLW-0941] eco: hold round 1, 319 cells to RVT, setup 13.5 ps, hold 6.3 ps
   [INFO FLW-0940] eco: hold round 2 took back 208 swaps
   [INFO FLW-0942] eco: 403 cells swapped; setup WNS 13.5 ps, hold WNS 6.3 ps

Sign-off verdict, with the pending list as it stood at 249c7c1:

.. code-block:: text

   SIGNOFF FAIL goldenrod_cfr (not signed off): 25 passed; failed: ir; open: drc, clocks;
     not applicable: lock, frozen, antenna, rebuilt, levels, record
   FAIL  ir     drop/VDD: 4.9267 % (at most 3), 34.5 mV at u_tap_loader.tap_store.macro (99.495, 155.328)
                drop/VSS: 4.4099 % (at most 3), 30.9 mV at u_frame_store.upper.macro (5.26, 96.192)
   OPEN  drc    rule/M6.W.2: 252 of 'Max. vertical width of M6 : 640nm'
   OPEN  clocks slew/func/TT: 76.684 ps (at most 60), u_clip.s4_pass[12]_reg/CLK; 3 of 9345 pins over
   PASS  slack 36 of 36, routing 6 of 6, lvs 7 of 7, power 4 of 4, crossings 11 of 11, gatesim 24 of 24,
         equiv, rtl, structure, parasitics, electrical, corners, sdc, constrained, exceptions,
         placement, grid, macros, size, goals, faults, design, bench, coverage, mutants

The IR row has since joined ``signoff/pending``. Figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +13.5
     - +175.4
     - +213.6
   * - hold slack, func and shift (ps)
     - +17.0
     - +13.8
     - +5.7

.. code-block:: text

   clock latency 309 ps, skew 86 ps (SS), port skew 34.8 ps
   power 74.0 mW: macros 44.8, clock 7.8, leakage 1.5
   placed cells 92,563, utilization 59.6%, wire 372,027 um, router markers 0
   coverage 99.3% lines, 97.6% branches; mutants 96.7% (29 of 30), control 95%

``runs/signoff.csv`` holds the 20 recorded figures of this pass.

Own checks
----------

``make own-checks`` in the same pass, with the pending list of 249c7c1 (so
misses since listed printed FAIL there):

.. code-block:: text

   FOUR-STATE PASS: reset_both fold_flag
   PASS: scan shift, 0 problems, 84 s            (ten chains: 8 x 989-990 on clk_mod, 2 x 714 on clk_frm)
   FAIL  place func fast hold: worst slack -14.5 ps, margin 10 ps   (ideal clocks)
   OPEN  cts func slow setup: worst slack -32.6 ps, margin 50 ps, difference -82.6 ps
   FAIL  cts shift fast hold: worst slack +7.2 ps, margin 10 ps, difference -2.8 ps
   FAIL  route func slow setup: worst slack +13.5 ps, margin 30 ps, difference -16.5 ps (clip_i[15]_reg/D)
   FAIL  route func fast hold: worst slack +5.7 ps, margin 10 ps, difference -4.3 ps
   FAIL  func clk_mod slow port registers -23.2 to +34.8 ps from the mean 308.7 ps, at most 30.0 ps
   pass  final SLVT share 25.51% (23612 of 92563 standard cells), at most 32%
   FAIL  mean arrival error 6.63% over 500 paths (at most 5%)
   FAIL  worst arrival error 29.94%, 6 paths beyond 10%

``make own-checks-fail`` in the same pass saw every own check fail on its bad
input for its own reason, scan shift included (``--break swap`` on this
netlist).

Clock tree after routing (``scripts/clock_report.tcl``, func mode):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion min / mean / max (ps)
     - skew (ps)
     - worst tree-pin slew (ps)
   * - clk_mod SS
     - 272 / 309 / 358
     - 85.9
     - 139.6 (leaf buffer input)
   * - clk_mod FF
     - 157 / 182 / 225
     - 67.4
     - 134.6
   * - clk_frm SS
     - 184 / 202 / 215
     - 30.4
     - 56.8
   * - clk_frm FF
     - 109 / 119 / 130
     - 21.5
     - 41.0

Utilization: 49.3% of the core less macros, 59.6% with macros.

The per-layer fit of the set-up's R and C to OpenRCX on this pass is in
``runs/05_rc_fit.txt`` (generated by ``scripts/rc_fit.py``). The set-up
overstates M2 capacitance by 65.5% and M5 by 32.9%, which is why global route
read setup 40 ps worse than sign-off. The fit is not applied yet: it changes
the technology set-up, and with it every stage from synthesis.

Not done in this run
--------------------

* The M6.W.2 markers and the IR drop need a new power grid, which needs a new
  floorplan run.
* The three clock pins over 60 ps of slew need the tree rebuilt there.
* The scan port buffer names should be fixed where they are made
  (``flow/scan_stitch.tcl``); that changes global placement, so it waits for
  the next whole run, and the ECO stage renames them until then.
