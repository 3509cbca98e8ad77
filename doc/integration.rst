Integration notes
=================

``goldenrod_cfr`` is one flat hard block, and the modulator chip carries eight
identical instances of it, one per carrier. Every instance is the same layout
with the same views, so the figures below hold for each of them. These notes
give what the chip must provide around an instance and the figures of the block
that the chip's own timing, power and test plans need. Ports and behaviour are
in ``interface.rst``, the arithmetic, pipeline and floorplan in ``spec.rst``.

Figures that change from run to run are quoted with the run that gave them.
Unless stated otherwise they come from run 13, the release 2.3 run
(``runs/13_hold_buffers.rst``), and are taken again from the records of
each later run. Figures that rest on the SRAM macros' Liberty views, which are
typical only and carry no characterized power, are marked as estimates.

Placement
---------

Each instance is placed in R0 with its die origin 25 um west and 25 um south of
a VDD site of the chip's 50 um bump grid. The bump sites then fall where the
block's power sign-off expects them (see *Supplies and feed points*). The die is
198.990 x 159.300 um, so instances side by side at a pitch of 200 um, or one
above the other at 200 um, keep the VDD and VSS checkerboard of the grid. Only
R0 has been signed off. Another orientation moves the sites over the block's
straps and needs its own feed points and IR run.

Ports and budgets
-----------------

Each budget counts from the mean clock arrival at the block's port registers
(see *Port budgets* in ``spec.rst``), so the chip times its side of a path
against its own arrival at the block's clock pin plus the block's mean
insertion delay from *Clocks* below. Every minimum delay is 0 ps, so the
block holds each output until the reference edge and accepts an input that
changes at it. The same budgets hold in the shift mode at its 10 ns period.
The scan ports keep their 400 ps in mission mode as well, because the scan
inputs stay timed through the scan flops' SI arcs and the scan outputs come
from functional flops.

.. list-table::
   :header-rows: 1
   :widths: 8 36 6 10 10 10 6 14

   * - edge
     - ports
     - pins
     - clock
     - input max (ps)
     - output max (ps)
     - layer
     - position (um)
   * - west
     - ``clk_frm``
     - 1
     - --
     - --
     - --
     - M4
     - y 37.164
   * - west
     - ``frm_tdata[63:0]``, ``frm_tvalid``, ``frm_tlast``, ``frm_tuser[3:0]``
     - 70
     - clk_frm
     - 720
     - --
     - M4
     - y 37.2 to 44.0
   * - west
     - ``frm_tready``
     - 1
     - clk_frm
     - --
     - 720
     - M4
     - y 43.404
   * - east
     - ``sym_strobe``
     - 1
     - clk_mod
     - 650
     - --
     - M4
     - y 92.748
   * - east
     - ``smp_i[15:0]``, ``smp_q[15:0]``, ``smp_valid``
     - 33
     - clk_mod
     - --
     - 650
     - M4
     - y 91.2 to 94.4
   * - north
     - ``clk_mod``
     - 1
     - --
     - --
     - --
     - M5
     - x 108.780
   * - north
     - ``rst_mod_n``
     - 1
     - clk_mod
     - 400
     - --
     - M5
     - x 110.9 to 130.8
   * - north
     - ``sts_underflow``, ``sts_block_swap``, ``sts_fold_overrun``
     - 3
     - clk_mod
     - --
     - 400
     - M5
     - x 110.9 to 130.8
   * - north
     - ``scan_in_mod[7:0]``, ``scan_out_mod[7:0]``
     - 16
     - clk_mod
     - 400
     - 400
     - M5
     - x 110.9 to 130.8
   * - north
     - ``scan_en``
     - 1
     - both
     - not timed
     - --
     - M5
     - x 110.9 to 130.8
   * - north
     - ``rst_frm_n``
     - 1
     - clk_frm
     - 400
     - --
     - M5
     - x 26.9 to 27.4
   * - north
     - ``sts_cfg_error``
     - 1
     - clk_frm
     - --
     - 400
     - M5
     - x 26.9 to 27.4
   * - north
     - ``scan_in_frm[1:0]``, ``scan_out_frm[1:0]``
     - 4
     - clk_frm
     - 400
     - 400
     - M5
     - x 26.9 to 27.4

Positions are pin centres from the die origin on the final layout of run 13,
the same as on run 05's.
``flow/pins.tcl`` places the pins relative to the macros, and the outline and
macro placement are fixed since RTL freeze, so the pins stay in these windows:

* west pins between 2 um above the die's south edge and 2 um below the lower
  frame-store register file
* east pins in a 20 um window centred halfway between the top of the centroid
  row and the die's north edge
* ``clk_mod`` 1 to 2 um east of the tap store, and the other clk_mod pins on
  the north edge 4 to 24 um east of it
* ``rst_frm_n``, ``sts_cfg_error`` and the clk_frm scan pins on the north
  edge between 2 um from the die's west edge and 2 um short of the points
  store

Sign-off drove every input through a ``BUFx4_ASAP7_75t_L`` and loaded every
output with 5 fF. A weaker driver or a heavier load at the chip is outside what
was signed off. ``scan_en`` is set by case analysis in both modes (0 in
mission mode, 1 in shift), so no path from it is timed and the chip changes it
only while both clocks are stopped.

Clocks
------

``clk_mod`` (1.0 GHz) has one tree inside the block that reaches its 9,497
registers, the clock pins of the seven SRAMs and the read clocks of the two
register files. ``clk_frm`` (625 MHz, asynchronous to ``clk_mod``) drives the
1,429 registers of the west region and the register files' write clocks. In
the shift mode both clocks run at 100 MHz with ``scan_en`` high through the same
trees.

For the chip's clock tree, each clock pin of an instance has the insertion
delays below. The mean is the reference of the port budgets, so it is the
figure that the chip balances against its own registers on the interface
paths. The figures are the sign-off's clock arrivals at every register clock
pin of run 13's routed layout (the ``sink`` rows of
``build/signoff/goldenrod_cfr/timing/func/<corner>/sta.tsv``), with propagated
clocks and extracted parasitics, in the functional mode. The shift mode gives
the same figures, since the trees are the same.

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 14 14 14

   * - clock
     - corner
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - ``clk_mod``
     - SS
     - 253.5
     - 282.6
     - 303.2
     - 49.7
   * - ``clk_mod``
     - TT
     - 199.4
     - 218.4
     - 237.4
     - 38.0
   * - ``clk_mod``
     - FF
     - 168.8
     - 183.1
     - 204.0
     - 35.2
   * - ``clk_frm``
     - SS
     - 176.9
     - 182.7
     - 197.3
     - 20.4
   * - ``clk_frm``
     - TT
     - 133.0
     - 138.5
     - 152.2
     - 19.2
   * - ``clk_frm``
     - FF
     - 108.7
     - 114.2
     - 128.1
     - 19.3

The SRAM clock pins load the tree with their typical-view capacitance at every
corner, so these figures are estimates.

In run 13 every port register is clocked within 17.8 ps of its clock's mean
arrival at every corner, inside the sign-off's 50 ps on ``clk_mod`` and 80 ps
on ``clk_frm`` and the 30 ps of *Clock trees* in ``spec.rst``. The furthest is
``smp_i[4]_reg`` on ``clk_mod``, 17.7 ps before the mean at SS (at FF,
``sts_block_swap_reg``, 13.9 ps after it).
The block's own timing already includes these offsets, so the chip does not
add them.

Resets
------

Both resets are active low and synchronous to their own clock. The chip drives
each from a register on that clock within the 400 ps budget. Both clocks must
run while either reset is low, because every flop is reset synchronously and
each domain learns of the other's reset through a synchronizer. Either domain
can be reset alone. The full effects are under *Resets* in ``interface.rst``,
and the table gives what the chip has to plan for.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - minimum low
     - alone, it
     - the chip afterwards
   * - ``rst_mod_n``
     - 16 cycles of ``clk_mod`` (16 ns)
     - loses the samples in flight, empties the frame store and resets the
       control registers, then clears the four centroid macros in 256 cycles
       while symbols flow without adaptation
     - loads the taps again with a control packet before it relies on the
       output, and resends the labels that were in the store and any packet
       taken and not yet applied, also one that waited for its labels ahead
   * - ``rst_frm_n``
     - 16 cycles of ``clk_frm`` (25.6 ns)
     - drops the packet being received and any held packet not yet taken,
       empties the frame store, and strobes make fill symbols meanwhile
     - resends the dropped packets and the labels that were in the store
   * - both
     - 16 cycles of each clock
     - both of the above
     - configures from the start (taps, a control packet, then points and
       corrections with adaptation stopped)

``frm_tready`` can stay high for up to 4 ``clk_frm`` cycles after
``rst_frm_n`` falls and up to 6 after ``rst_mod_n`` falls, and a label beat
accepted then is lost. The first strobe that can take a symbol is the one
sampled in the second cycle after ``rst_mod_n`` rises. The SRAM contents are
unknown after power-up and survive either reset.

Scan
----

Every flop is a scan flop, and the chains are stitched by location after
placement (``flow/scan_stitch.tcl``), eight on ``clk_mod`` and two on
``clk_frm``. Once the clock tree exists, each chain is walked again leaf net by
leaf net (``flow/scan_reorder.tcl``). Each run writes the order to
``scan_chains.txt`` in its results folder, so the lengths and order below are
those of run 12 (and run 13, which kept its placement) and change with each
placement. The run's scan shift
simulation (``scripts/scan_shift_sim.py``) shifts every chain through its
length with its parity on the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 12 12 24

   * - scan in
     - scan out
     - clock
     - flops
     - parity
     - one load at 100 MHz (us)
   * - ``scan_in_mod[0]``
     - ``scan_out_mod[0]``
     - clk_mod
     - 1,187
     - inverted
     - 11.87
   * - ``scan_in_mod[1]``
     - ``scan_out_mod[1]``
     - clk_mod
     - 1,187
     - inverted
     - 11.87
   * - ``scan_in_mod[2]``
     - ``scan_out_mod[2]``
     - clk_mod
     - 1,187
     - inverted
     - 11.87
   * - ``scan_in_mod[3]``
     - ``scan_out_mod[3]``
     - clk_mod
     - 1,187
     - inverted
     - 11.87
   * - ``scan_in_mod[4]``
     - ``scan_out_mod[4]``
     - clk_mod
     - 1,187
     - inverted
     - 11.87
   * - ``scan_in_mod[5]``
     - ``scan_out_mod[5]``
     - clk_mod
     - 1,187
     - inverted
     - 11.87
   * - ``scan_in_mod[6]``
     - ``scan_out_mod[6]``
     - clk_mod
     - 1,187
     - inverted
     - 11.87
   * - ``scan_in_mod[7]``
     - ``scan_out_mod[7]``
     - clk_mod
     - 1,188
     - true
     - 11.88
   * - ``scan_in_frm[0]``
     - ``scan_out_frm[0]``
     - clk_frm
     - 714
     - true
     - 7.14
   * - ``scan_in_frm[1]``
     - ``scan_out_frm[1]``
     - clk_frm
     - 715
     - inverted
     - 7.15

Each scan flop shifts its scan input inverted to its QN output, so a chain of
odd length inverts the data from scan in to scan out. A chip that joins chains
adds their lengths and their inversions. The eight instances together have 64
clk_mod and 16 clk_frm chains. No chain ends on the first stage of a
synchronizer. Only the shift mode and mission mode are signed off. Capture with
``scan_en`` low runs on the mission mode's timing.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V. The block's figure is
from the sign-off's power check on the testbench's sustained workload at TT,
with ``clk_mod`` at 1.0 GHz and ``clk_frm`` at 625 MHz. Its activity comes from
a simulation without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - one instance
     - eight instances
     - source
   * - workload power at TT (estimate)
     - 74.1 mW
     - 593 mW
     - sign-off, run 13
   * - of which in the SRAM macros (estimate)
     - 44.8 mW
     - 358 mW
     - sign-off, run 13
   * - of which in cells, clock 8.7 mW and leakage 1.3 mW included
     - 29.3 mW
     - 234 mW
     - sign-off, run 13
   * - VDD current at 0.70 V (estimate)
     - 105.8 mA
     - 846 mA
     - from the workload power
   * - planning total, macros and logic
     - about 51 mW
     - about 410 mW
     - *Power* in ``spec.rst``

The measured total is above the planning figures because the macros took
44.8 mW against about 16 mW planned. Both macro figures are estimates, since
the macros have no characterized power. We suggest that the chip plans on the
measured 74.1 mW per instance until characterized SRAM views exist.

Supplies and feed points
------------------------

The block's supply pins are its M9 straps: 2.0 um wide, running north to south
over the core at 6.0 um per net, each VSS strap 3.0 um west of a VDD strap
(VDD straps centred at x = 5.08 + 6 k um, VSS at 2.08 + 6 k um). The M8 straps
below them, east to west at the same pitch, belong to the block's mesh.

The chip's bump grid has a 50 um pitch, and with the placement above the bump
sites fall at (25 + 50 i, 25 + 50 j) um from the die origin, for i = 0 to 3
and j = 0 to 2. That gives 12 sites over the die. A bump site carries one net,
so VDD and VSS take alternate sites in a checkerboard, VDD where i + j is even
and VSS where i + j is odd, six sites each. Each net is fed only from its own
sites. Each bump lands on a pad of about 16 um square over the block's M9
straps and must join every M9 strap of its net under that pad. The block's
sign-off models each site as the points where those straps cross the M8 straps
of the same net inside the 16 um square, 46 points for VDD and 45 for VSS
(``[power.sources]`` in ``signoff/goldenrod_cfr.toml``, from
``make feed-points``).

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - site (i, j)
     - centre (um)
     - net
     - M9 straps of its net under the pad, x (um)
   * - (0, 0)
     - (25, 25)
     - VDD
     - 17.08, 23.08, 29.08
   * - (1, 0)
     - (75, 25)
     - VSS
     - 68.08, 74.08, 80.08
   * - (2, 0)
     - (125, 25)
     - VDD
     - 119.08, 125.08, 131.08
   * - (3, 0)
     - (175, 25)
     - VSS
     - 170.08, 176.08, 182.08
   * - (0, 1)
     - (25, 75)
     - VSS
     - 20.08, 26.08, 32.08
   * - (1, 1)
     - (75, 75)
     - VDD
     - 71.08, 77.08
   * - (2, 1)
     - (125, 75)
     - VSS
     - 122.08, 128.08
   * - (3, 1)
     - (175, 75)
     - VDD
     - 167.08, 173.08, 179.08
   * - (0, 2)
     - (25, 125)
     - VDD
     - 17.08, 23.08, 29.08
   * - (1, 2)
     - (75, 125)
     - VSS
     - 68.08, 74.08, 80.08
   * - (2, 2)
     - (125, 125)
     - VDD
     - 119.08, 125.08, 131.08
   * - (3, 2)
     - (175, 125)
     - VSS
     - 170.08, 176.08, 182.08

The block's 3% (21 mV at 0.70 V) covers the drop from those M9 points down to
the cells' rails and the macros' supply pins. The chip's own drop from the
package to the bump is the chip's budget and comes on top. The two drops add,
so the chip's IR-drop limit is shared out between the chip and the block, and
the block's share is this 3%.

Sign-off measured 12.1 mV (1.72%) on VDD and 9.9 mV (1.41%) on VSS for this
scheme in run 13, at its workload power of 74.1 mW (run 06b, release 1.0:
1.71% and 1.35%). Any IR figure of the block is an estimate, because it rests
on the macros' power.

Abstract and routing over the block
-----------------------------------

The block routes its signals on M1 to M7 (run 13 put 576 um of signal wire on
M7 and none above). Its signal pins are on M4 on the west and east edges and on
M5 on the north edge. The abstract obstructs M1 to M7 over the whole die and
carries the supply pins on M9. M8 and M9 hold the block's supply mesh, so
the chip puts no wiring over the block on either layer other than the pads'
joins to the M9 straps.

Latency
-------

The gateway's network clock reference timestamps assume the block's latency,
counted in ``clk_mod`` cycles from the strobe at the ``sym_strobe`` port that
takes a label to that symbol's phase-0 sample on the ``smp_`` pins, at the
full rate (a strobe every second cycle). The count is defined under *Pipeline
and latency* in ``spec.rst``. Below the full rate the latency is not fixed,
because the pipeline advances with the symbols.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure, SPAN = 6
     - cycles
     - source
   * - measured latency
     - 57
     - testbench ``workload``, sign-off of run 13 (57 for every symbol at the
       full rate; 52 before the carry-save stages, run 05)
   * - limit, 64 + 3(S - 8)
     - 58
     - the specification's limit, held by sign-off's ``goals``

The measured figure changes whenever pipeline stages are added, so the
timestamps take it from the run that is handed off, and it stays at or below
58 in every run that signs off. The figure is a cycle count of the logic and
does not rest on the SRAM models.

Adaptation-step ECO
-------------------

The adaptation step (``spec.rst``, *Adaptation*) is a late change of function
made on this layout as an ECO. It adds no port and changes none: the step k
arrives in bits 13:12 of a control packet's header on ``frm_tdata``, which the
block already takes, and the pin positions, outline and supply pins of the
abstract stay as they are, since the ECO moves no released cell. Its GDS,
netlists, SPEF and Liberty models would differ from this release's, and its
interface paths keep the release's budgets. The ECO's layout does not route
yet (``runs/eco_adaptation_step.rst``), so its views have not been written and
the views of this section are the release's.

Hand-off views
--------------

``make views`` writes the block's views for the chip into ``build/views/``
from the final database (``6_final.odb``) and GDS, and ``make signoff`` makes
them before it runs the checks. Nothing of it is committed. Each corner and
mode is an OpenROAD session of its own, because with several corners loaded a
fast view takes the slow corner's clock-to-output and hides hold misses at
the top.

.. list-table::
   :header-rows: 1
   :widths: 16 26 44 14

   * - view
     - file
     - how it is made
     - corner, mode
   * - layout
     - ``goldenrod_cfr.gds``
     - copy of ``6_final.gds``, the GDS that sign-off judges
     - --
   * - abstract
     - ``goldenrod_cfr.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` for the signal pins,
       the whole die obstructed on M1 to M7, and one VDD or VSS pin on M9 at
       each feed point of ``power.sources`` (a square of the strap's width)
     - --
   * - timing model
     - ``goldenrod_cfr_SS_func.lib``, ``_SS_shift``, ``_FF_func``,
       ``_FF_shift``
     - ``write_timing_model`` on the routed database with the corner's SPEF
       and the written SDC of the mode, its ``set_driving_cell`` lines left
       out
     - SS and FF, func and shift
   * - netlist
     - ``goldenrod_cfr.v``
     - ``write_verilog`` without taps, fillers and decaps
     - --
   * - netlist with supplies
     - ``goldenrod_cfr.pg.v``
     - ``write_verilog -include_pwr_gnd``, same cells left out
     - --
   * - parasitics
     - ``goldenrod_cfr_SS.spef``, ``goldenrod_cfr_FF.spef``
     - OpenRCX with the platform's ``rcx_patterns.rules`` (model 0), as the
       ECO stage extracts
     - SS, FF
   * - constraints
     - ``goldenrod_cfr_func.sdc``, ``goldenrod_cfr_shift.sdc``
     - ``constraints/func.sdc`` and ``shift.sdc`` read with the tree built,
       then ``write_sdc``
     - func, shift (SS)

The written SDC is the mode's constraint file as sign-off resolves it. Each
``at_mean_arrival`` port budget becomes a plain ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin`` on the clock pin of the register
nearest the mean arrival, the clocks are propagated, and times are in ps and
loads in fF. It needs neither the sign-off helper nor the tree-built flag.
The reference register is chosen at each corner, so the FF sessions choose
other ones and their SDCs differ from the SS sessions' in those lines. When the
views were developed on run 05, both written SDCs held the same commands and
reference pins as the SDC that sign-off reported using at SS, with times in ps
where sign-off writes ns. Read at FF, the SS-written func SDC gave setup
215.0 ps there against the FF session's 213.6 ps, and the same hold.

Notes for the chip:

* The timing models carry no driving cell on any port, the clocks included,
  since ``write_timing_model`` would count the driver into every arc. The
  chip's own drivers and loads apply.
* The kit's ICG cells pass the clock only ``when`` ENA or SE is high, so
  OpenSTA leaves the registers behind every clock gate untimed once SE is held
  at 1, as in shift mode. The views are made, like sign-off's timing, from a
  copy of the SEQ Liberty files without that condition on the gated-clock
  arcs. A chip that times the netlist in shift mode needs the same copy.
* The LEF has no obstruction on M8 and M9. The block's supply mesh is there
  (straps 1.6 um wide), and only the feed points are pins, so the chip must
  keep its signal routing off M8 and M9 over the block.
* The kit has one extraction model, so the SS and FF SPEF files differ only
  in their date line. When the views were developed on run 05, both equalled
  the flow's ``6_final.spef`` and sign-off's own extraction, headers aside.

Each view is read back once by the tool that takes it, and the make target
fails on a failed read or an error line. ``make views-fail`` runs seven bad
inputs, each of which must fail for its own reason: a feed-point table that is
not a list of points, a feed point off its strap, a LEF short of one VSS pin, a
LEF obstruction short of the die, a truncated model, slacks that don't match
the writing session, and a session that exits cleanly but prints an error line.

In run 13's ``make signoff`` the views were written from the release layout
and read back as follows:

* the LEF with 136 pins and 91 supply pin shapes at the 91 feed points,
  obstructions on M1 to M7
* each of the four models with the 134 ports and 218 arc sets
* the netlist with SPEF and SDC in OpenSTA with 81,195 cells, setup +40.4 ps
  and hold +32.4 ps (func, SS), +463.4 and +32.4 ps (shift, SS), +216.9 and
  +12.2 ps (func, FF, netlist with supplies), equal to the sign-off's slack

The FF sessions' SDCs differed from the SS sessions' in 262 lines in each mode.

ECO release: adaptation step
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The adaptation step has been placed as an ECO on the layouts of releases 2.1,
2.2 and 2.3 and routed on none: on release 2.3 its merge stage meets setup at
placement estimates, but the step's global route leaves overflow, so detailed
routing is not started (``runs/eco_adaptation_step.rst``). Nothing changes at the ports: the step is
read from header bits that the block already takes, and the ECO's sign-off
configuration (``signoff/goldenrod_cfr_step.toml``) holds its ports, pins and
outline to the release's database. The chip's pin plan, feed points,
placement and clock figures above therefore stand.

The ECO layout is the ``step`` variant of the flow. ``make eco-signoff`` writes
its views with the same scripts into ``build/views_step/``, from
``results/.../step/6_final.odb`` and its GDS, and reads them back as above. The
abstract keeps the release's pins and obstructions. The timing models and
netlists change inside the block only (the fold's merge and blend stages, and
143 more scan flops in existing chains, whose lengths each grow by the flops
they take in). These views have not been written, since the ECO layout has
not been routed, so the release 2.3 views remain the ones to use.

Development on run 05
~~~~~~~~~~~~~~~~~~~~~

The views were first developed on a copy of run 05's database, before release
1.0 and before the feed points took their present form. There, ``make views``
took 9 min 42 s and 10 min 41 s in two fresh runs at four threads (about a
minute a session, the machine shared), and the read-back gave:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - read-back
     - result
   * - LEF (OpenROAD, fresh database with the technology LEF)
     - 198.99 x 159.30 um, 136 pins (134 ports, VDD, VSS), 24 M9 supply
       pin shapes at the 24 feed points, the die obstructed on M1 to M7
   * - Liberty (OpenROAD)
     - each of the four models: the 134 ports with VDD and VSS, 218 arc sets
       (48 clock-to-output, 83 setup, 83 hold, 4 clock-tree paths)
   * - netlist, SPEF and SDC (OpenSTA)
     - 92,572 cells. Setup and hold +13.5 and +17.0 ps (func, SS), +461.0
       and +17.0 ps (shift, SS), +213.6 and +5.7 ps (func, FF, netlist with
       supplies), each equal to the writing session's and to sign-off's
       figures for run 05
