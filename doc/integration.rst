Integration notes
=================

``goldenrod_cfr`` is one flat hard block. The modulator chip carries eight of
them, one per carrier. These notes list what the chip must provide around each
copy. Ports and behaviour are in ``interface.rst``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - period
     - pin
     - notes
   * - ``clk_mod``
     - 1.000 ns
     - north, middle
     - one tree inside the block, SRAM clock pins included
   * - ``clk_frm``
     - 1.600 ns
     - west
     - asynchronous to ``clk_mod``, drives only the west region

In scan shift mode both clocks run at 100 MHz with ``scan_en`` high. The block
holds its own clock trees, so the chip delivers each clock to its pin with the
slew given in the block's Liberty view.

Resets
------

Both resets are active low and synchronous to their own clock. Each must be held
low for at least 16 cycles of its clock. The chip may reset one domain alone,
with the effects stated in ``interface.rst``.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's port registers,
so the chip times its side of every path with the budgets below and the block's
clock insertion delay taken out.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 16 28

   * - ports
     - clock
     - input delay
     - output delay
     - edge
   * - ``frm_*``
     - clk_frm
     - 720 ps
     - 720 ps
     - west
   * - ``smp_*``
     - clk_mod
     - --
     - 650 ps
     - east
   * - ``sym_strobe``
     - clk_mod
     - 650 ps
     - --
     - east
   * - ``sts_cfg_error``
     - clk_frm
     - --
     - 400 ps
     - north
   * - other ``sts_*``
     - clk_mod
     - --
     - 400 ps
     - north
   * - ``rst_*``
     - own clock
     - 400 ps
     - --
     - north
   * - ``scan_*`` (shift)
     - own domain
     - 400 ps
     - 400 ps
     - north

Supplies
--------

The block's VDD and VSS are on an M8 and M9 mesh over the whole block. The chip
must feed them at M9 points at its bump pitch. The static IR-drop figure of the
block is computed with feed points on a 50 um grid over the die, one VDD and one
VSS point per bump site, so the chip's bumps must be at most that far apart over
the block. The 3% limit per rail is shared with the chip's own grid, since the
two drops add.

The bump sites lie at (25 + 50 i, 25 + 50 j) um from the die origin, twelve of
them over the 199 x 159 um die; each feed point sits on the centre of the M9
strap of its net nearest the site (``power.sources`` in
``signoff/goldenrod_cfr.toml``). With these points run 05 dropped 4.93% on VDD
(34.5 mV, worst at the tap store on the north edge) and 4.41% on VSS (30.9 mV,
at the upper frame-store register file on the west edge) at 74.0 mW. Both
worst points are at macros, which the grid reaches only through their M4 pins
and the M5 straps above them; the miss is open (``signoff/pending``).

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
On run 05 both written SDCs held the same commands and reference pins as the
SDC sign-off reported using at SS, with times in ps where sign-off writes ns.
The reference register is chosen at each corner, and the FF sessions chose
other ones (264 lines differ in each mode). Read at FF, the SS-written func SDC
gave setup 215.0 ps against the FF session's 213.6 ps, and the same hold.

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
  in their date line. On run 05 they equalled the flow's ``6_final.spef`` and
  sign-off's own extraction, headers aside.

Each view is read back once by the tool that takes it, and the make target
fails on a failed read or an error line. ``make views-fail`` runs seven bad
inputs, each of which must fail for its own reason: a feed-point table that is
not a list of points, a feed point off its strap, a LEF short of one VSS pin, a LEF obstruction short of the die, a
truncated model, slacks that don't match the writing session, and a session
that exits cleanly but prints an error line.

On a copy of run 05's database, ``make views`` took 9 min 42 s and 10 min 41 s
in two fresh runs at four threads (about a minute a session, the machine
shared), and gave:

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
