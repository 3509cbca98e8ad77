Flow release 1.1
================

The technology set-up of ``goldenrod_cfr`` is generated from the installed
ASAP7 platform by ``flow/tech_setup.tcl`` on every make run, and is replaced in
``build/tech`` only when its content changes. It holds the cells the flow may
not use, the per-layer R and C that the flow's estimates use, and the setup and
hold margins of each stage. Release 1.1 is that set-up as it stands, bundled
with its generator so that the next block starts from the same cell choice,
parasitics and margins.

The generator takes the platform folder, an output folder and the Vt flavours::

    tclsh flow/tech_setup.tcl /opt/orfs/flow/platforms/asap7 OUTPUT LVT RVT SLVT

It writes three files:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - contents
   * - ``tech.mk``
     - ``TECH_DONT_USE_CELLS`` and the four margins, read by the Makefile
   * - ``rc.tcl``
     - ``set_layer_rc`` and ``set_wire_rc`` lines, passed to ORFS as
       ``LAYER_PARASITICS_FILE``
   * - ``kit_files.txt``
     - every kit file the generator read, one path a line

Dont-use list
-------------

The list is the platform's ``DONT_USE_CELLS`` from its ``config.mk``, with four
patterns of our own. The generator stops if the platform's list is not found,
or if one of our patterns matches no Liberty cell of the chosen flavours, so a
renamed flop in a new kit can't silently drop out of the list.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - pattern
     - from
     - reason
   * - ``*x1p*_ASAP7*``
     - platform
     - ``NAND2x1p5`` and ``NOR2x1p5``, barred by the platform to ease
       congestion
   * - ``*xp*_ASAP7*``
     - platform
     - every drive below x1 (xp2 to xp75: most AOI and OAI gates, small
       NAND, NOR and inverters, ``HAxp5``, ``MAJIxp5``), barred for the same
       reason. The ``HB`` delay cells are among them, so hold repair uses
       buffers
   * - ``SDF*``
     - platform
     - scan flops are not mapped by synthesis. Our floorplan hook swaps each
       ``DFFHQN`` for its ``SDFH`` twin (``flow/scan_replace.tcl``)
   * - ``ICG*``
     - platform
     - clock gates are not inferred. The RTL instantiates ``ICGx1`` in
       ``cfr_clock_gate``
   * - ``DFFHQx4_ASAP7_75t_*``
     - ours
     - Yosys maps every flop to it otherwise, and it has a Q output while
       ``SDFH`` has only QN, so it has no scan twin
   * - ``DFFASRHQNx1_ASAP7_75t_*``
     - ours
     - asynchronous set and reset, and no scan flop of the kit has either
   * - ``DFFLQNx*_ASAP7_75t_*``
     - ours
     - falling-edge flop. The scan swap only handles ``DFFHQN``
   * - ``DFFLQx4_ASAP7_75t_*``
     - ours
     - falling-edge flop with Q, no twin either

The platform overwrites ``DONT_USE_CELLS`` in its own ``config.mk``, so the
Makefile passes the list on the command line of every ORFS call, and the
floorplan hook sets it again because the stock floorplan repair doesn't read it.

SLVT cap
--------

At most 32% of the standard-cell instances may be SLVT (the specification's
cell lists). The flow maps with ``ASAP7_USE_VT = LVT RVT SLVT``, so flops and
clock buffers come out LVT, and SLVT enters only where synthesis and repair
need its speed. No step steers toward the cap, so it is held by measurement:

* synthesis and placement print the SLVT share in their stage reports
  (``flow/synth_report.tcl``, ``flow/place_report.tcl``)
* the ECO stage swaps to SLVT only cells on paths under the routing margin
  (84 cells in run 05)
* ``scripts/slvt_share.tcl`` (``make slvt-share``, part of ``make
  own-checks``) fails the final database above 32%. It counts standard cells
  with logic, ties included, and leaves out macros, taps, fillers and decaps.
  Its bad input is a copy of the clock-tree database with cells swapped to
  SLVT (``make own-checks-fail``)

Run 05 ended at 25.51% (23,612 of 92,563 standard cells), after 17.0% at
placement.

Layer R and C
-------------

The flow's parasitic estimates, from placement to global route, use per-layer
values in kohm/um and fF/um. The kit's ``setRC.tcl`` overstated capacitance
against OpenRCX by 37% in sum on run 05, which is why global route read setup
about 40 ps worse than sign-off. ``scripts/rc_fit.py`` (``make rc-fit``) fits
each layer's R and C to the extraction of the final database, on global-route
lengths, and judges the set-up in use against the fit: every layer with at
least 2% of the routed length, and both wire classes, within 10%.

Release 1.0 took the fit of run 05 (``runs/05_rc_fit.txt``). Runs 06 to 09
were made with it. On run 09 every layer and wire class stayed within 5.8% of
a new fit but M6, whose capacitance the set-up put 10.1% under the fit (run 08:
10.2%). M6 carries 4.9% of run 09's wire, against 3.9% in run 05. Release 1.1
takes the whole fit of run 09 (``runs/09_rc_fit.txt``), so that every value
comes from one regression:

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 14 14 14

   * - layer
     - share (run 09)
     - R kit
     - R release 1.0 (run 05)
     - R release 1.1 (run 09)
     - C release 1.0 (run 05)
     - C release 1.1 (run 09)
   * - M2
     - 48.2%
     - 4.6231e-02
     - 3.6683e-02
     - 3.8600e-02
     - 1.1153e-01
     - 1.1841e-01
   * - M3
     - 33.1%
     - 3.6325e-02
     - 3.8877e-02
     - 3.8580e-02
     - 1.6342e-01
     - 1.5960e-01
   * - M4
     - 10.1%
     - 2.0308e-02
     - 1.8571e-02
     - 1.9116e-02
     - 1.5835e-01
     - 1.6215e-01
   * - M5
     - 3.5%
     - 1.9301e-02
     - 1.9073e-02
     - 1.8738e-02
     - 1.2910e-01
     - 1.2557e-01
   * - M6
     - 4.9%
     - 1.1862e-02
     - 1.1553e-02
     - 1.1776e-02
     - 1.5411e-01
     - 1.7145e-01
   * - M7
     - 0.2%
     - 1.2531e-02
     - 9.1861e-03
     - 1.2904e-02
     - 1.4213e-01
     - 1.9702e-01
   * - signal wires
     - --
     - 3.2315e-02
     - 4.1994e-02
     - 4.3792e-02
     - 1.4093e-01
     - 1.4372e-01
   * - clock wires
     - --
     - 5.1397e-02
     - 3.8720e-02
     - 4.0409e-02
     - 1.2863e-01
     - 1.3481e-01

The kit's capacitance of M2 to M7 was 1.8454e-01, 1.5396e-01, 1.8943e-01,
1.7159e-01, 1.7615e-01 and 1.4703e-01 fF/um, and 1.7332e-01 and 1.4455e-01
for the two wire classes. Run 09's fit explains the extraction with R^2 of
0.939 for resistance and 0.953 for capacitance over 82,672 nets. M7 carries
too little wire to be judged, and its value moves most between fits. M8 and
M9 have no resistance in the kit's ``setRC.tcl``, which stops the flow's
power-grid analysis (PSM-0021), so the generator takes their sheet values
from the kit's ``rcx_patterns.rules``.

``flow/rc_fit.tcl`` holds the fitted values, and ``tech_setup.tcl`` puts them
in place of the kit's for M2 to M7 and both wire classes, keeping the kit's
vias and M1. Release 1.0's fit was accepted on run 06a (d5de491), the first
run that used it from synthesis on: its ``make rc-correlation`` record gave a
mean arrival error of 2.44% (at most 5%) and a worst of 9.93% on the 500 worst
setup paths, against 6.63% and 29.94% for run 05 on the kit's values
(``runs/06_closure.rst``).

Release 1.1's fit was accepted on run 10 (e6162a8), the first run that used it
from synthesis on: a new fit on run 10's own extraction
(``runs/10_rc_fit.txt``) puts every judged layer and both wire classes within
3.1% of the set-up (M6 +0.9%), and the path correlation reads a mean of 1.91%
and a worst of 3.95% (``runs/10_layer_fit.rst``).

Margin ladder
-------------

Each stage repairs setup to a margin above zero that shrinks as the
parasitics get closer to the extracted ones. Hold is repaired to one margin
throughout. The values are in ps, the unit of the kit's Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - name
     - ps
     - applied at
   * - ``PLACE_SETUP_MARGIN``
     - 80
     - floorplan and placement: ``SETUP_SLACK_MARGIN`` of their ORFS calls,
       and ``repair_timing -setup_margin`` in ``flow/place_repair.tcl``
   * - ``CTS_SETUP_MARGIN``
     - 50
     - clock tree: ``SETUP_SLACK_MARGIN`` of the CTS call, used by the repair
       in ``flow/cts_post.tcl``
   * - ``ROUTE_SETUP_MARGIN``
     - 30
     - global and detailed route (``SETUP_SLACK_MARGIN``), and the ECO's
       setup target (``ECO_SETUP_TARGET``)
   * - ``HOLD_MARGIN``
     - 10
     - every hold repair: placement (``PLACE_HOLD_MARGIN`` in
       ``flow/place_repair.tcl``), the clock tree and global route (ORFS's
       ``HOLD_SLACK_MARGIN``), and the ECO's hold swaps and hold buffers
       (release 2.3 on)

The repairs aim beyond these margins by a guard that the Makefile adds
(``SETUP_GUARD`` 10 ps, ``HOLD_GUARD`` 5 ps), since legalisation, the tree and
routing move the worst slack after each repair: run 06b, repaired to the
margins themselves, ended 3.0, 14.9 and 24.6 ps short of the setup margins.
The ECO's targets carry the same guards. ``scripts/stage_margins.tcl``
(``make stage-margins-place``, ``-cts``, ``-route``) judges each stage's slack
against its margin, without the guard.

Bundle
------

``make flow-release`` writes ``build/flow_release/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``setup/``
     - ``tech.mk``, ``rc.tcl`` and ``kit_files.txt``, generated afresh from the
       installed kit
   * - ``tech_setup.tcl``
     - the generator
   * - ``rc_fit.tcl``
     - the fitted layer R and C, which the generator reads beside itself
   * - ``flow_release.rst``
     - this note
   * - ``kit.sha256``
     - SHA-256 of every file in ``kit_files.txt``
   * - ``release.txt``
     - release number, platform folder and Vt flavours used

The target fails if the generated set-up differs from the one the flow is
using in ``build/tech``, if the generator read no kit file, or if the
manifest doesn't verify at once. The kit itself is never copied.
``make flow-release-fail`` checks a manifest with one changed checksum
(``tests/cases/flow_release/moved_kit.sha256``), which must fail on that file.

Taking the release
------------------

A new block copies the bundle into its own tree and runs the generator from
there with its own arguments, for example a different Vt list::

    sha256sum --check --strict --quiet flow_release/kit.sha256
    tclsh flow_release/tech_setup.tcl /opt/orfs/flow/platforms/asap7 build/tech LVT RVT

The first line says whether the installed kit has moved since the release: it
fails on every kit file that changed or went missing. The manifest names the
files by absolute path, so it checks the kit at the same install path. A file
added to the kit is not seen there. The new block's own ``kit_files.txt``,
compared with the bundle's, shows any file the generator now reads that the
release did not, such as a new Liberty file of a chosen flavour. The new
block includes the generated ``tech.mk`` and
passes ``rc.tcl`` as its ``LAYER_PARASITICS_FILE``, as our Makefile does.
Nothing in this block's tree needs editing. A block on another floorplan
should fit its own R and C with ``make rc-fit`` after its first routed run.
