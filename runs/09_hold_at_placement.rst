09: hold at placement, port budgets after the balancing, far leaves
===================================================================

Run 08 signed off with one own check open: hold at placement, -14.6 ps at FF
with ideal clocks at an SRAM input (``wd_in[16]`` of the points store), against
the project's 10 ps hold margin. The SRAM inputs need 50 ps of hold at every
corner, which ideal clocks show already, and the flow repaired hold only once
the tree existed.

Trials on run 08's placement
----------------------------

All trials ran on a scratch copy of run 08's global placement with the
placement stage and then the clock step alone (not committed).

Trial 1, ``repair_timing -hold`` at the placement margin plus its 5 ps guard
after the setup repair of ``flow/place_repair.tcl``: placement hold +14.1 ps
with 1,816 buffers on 763 endpoints, and 3,449 more at the tree (5,265 in all
against run 08's 5,194). The tree's own hold check then read +9.7 ps at the
reset capture flop, while the flow's repair had ended at +13.3 ps.

The 3.6 ps between the two came from the port budgets. The SDC counts them from
the register nearest the mean clock arrival (``at_mean_arrival``), chosen when
the SDC is read, and the clock step read it before the gate and port balancing.
The register it chose, ``clip_i[5]_reg``, was 13.4 ps (SS) and 6.6 ps (FF) later
than the one that a fresh session chose on the final tree, so the repair saw
every input path's hold that much better than sign-off does.

Trial 2, the SDC read after the balancing, and one more hold round after the
legalisation: hold after the tree +15.0 ps in the own check, with 3,440 and 47
buffers. The clock report of the same tree, though, failed the port registers
(+33.9 ps at the reset capture flop against 30 ps) and showed 91.0 ps of skew at
SS against the 80 ps target of the specification (run 08: 42.3 ps). Reading
the tree:

* One clk_mod branch buffer in the south drove, through a wire buffer that the
  tree builder had added, a leaf 127 um north with 17 registers (the reset
  registers and ``tap_load_data``), clocked about 60 ps after the mean.
* The port balancing had moved the reset capture flop onto that branch's net,
  timed at the input of its first leaf near the driver, so it expected
  +13.3 ps and got +33.9 ps.
* One register, ``fold_read_word[26]``, hung on a net above the leaves behind
  the context gate, 56 ps early.

Run 08's tree, built with the same settings on the placement without hold
buffers, had no such branch: the tree builder's clusters change with the
placement, so the clock step now mends such branches itself.

Trial 3 added three steps to ``flow/cts_post.tcl`` (b5d0e3f):

* a leaf buffer of a clock's own tree whose input is clocked more than 20 ps
  after the median of the leaf inputs moves to the nearest pin, within 40 um, of
  another net above the leaves that is nearer the median (4 leaves moved,
  +38.0 ps to about +6.3 ps for the far one);
* a net above the leaves is timed at its pin nearest the register that the
  balancing moves;
* any register more than 35 ps off the mean is balanced like a port register
  (one moved, ``fold_read_word[26]`` from -59.8 ps to about +3.2 ps).

.. code-block:: text

                               run 08      trial 1     trial 2     trial 3
   place, fast hold            -14.6       +14.1       +14.1       +14.1 ps
   tree, slow setup            +59.4       +59.5       +59.5       +59.5 ps
   tree, fast hold (own)       +13.6        +9.7       +15.0       +15.0 ps
   clk_mod skew, SS            42.3        91.0        91.0        54.3 ps
   port registers, SS          -14.3..+17.4  --       -11.6..+33.9 -14.8..+16.4 ps
   hold buffers, place + tree  0 + 5,194   1,816 + 3,449  1,816 + 3,487  1,816 + 3,543

Run 09 is a clean checkout of these changes, taken through the whole flow.

Run 09
------

A clean checkout of 7096931 beside the project folder, taken through ``make
grt NUM_CORES=7``. Its tree then showed trial 2's faults, so the checkout was
brought to b5d0e3f and ``make grt`` redid the clock step and global routing;
the placement and the tree equal trial 3's. Global routing ended with no
overflow, setup +40.1 ps and hold +15.0 ps. The checkout was then brought to
c85dc8b (the placement hold row dropped) and taken through ``make signoff
NUM_CORES=7 RECORD=--record``. The stage keys of synthesis to global routing did
not change on the way.

Its first sign-off (run 09a, ECO of c85dc8b) read SIGNOFF FAIL with 28 checks
passed and one failed, ``rtl``. The own check of the routing stage failed too:

.. code-block:: text

   FAIL  route func fast hold: worst slack +7.6 ps, margin 10 ps, difference -2.4 ps
         (u_context.corrections_store.macro/ce_in)

Three SRAM enables were under the margin (the corrections store's ``ce_in``
at 7.6 ps, the upper register file's ``ren_in`` and ``wen_in`` at 8.4 and
8.9 ps), each on a path of two cells from its enable register, with setup
slack over 690 ps. The SRAMs were clocked up to 39 ps after those registers.
The ECO had one hold round of 424 cells, and it was taken back whole.

ECO changes (8969be5): hold rounds leave registers alone, since a slower flop
can need more hold at its own pins, and leave any cell that carries a path
within 30 ps of the setup target; an SRAM with an input under the hold margin
gets its own clock buffer in SLVT. On run 09's routed database:

.. code-block:: text

   eco: setup round 1, 345 cells to SLVT, setup 40.8 ps, hold 6.2 ps
   eco: hold round 1, 60 cells to RVT, setup 40.8 ps, hold 10.5 ps
   eco: SRAM clock round, 7 buffers to SLVT, setup 40.8 ps, hold 10.6 ps

(the ECO's own session, with both corners loaded, reads hold 1.4 to 2.4 ps
lower than the own check and sign-off). The ECO, final stage, views and sign-off
were then run again on the same routed database (run 09b).

Run 09b: sign-off and own checks
--------------------------------

The ECO of 8969be5 on the same routed database, then the final stage, views,
sign-off and own checks (``make signoff``). Sign-off read SIGNOFF FAIL with
28 checks passed and ``rtl`` failed exactly as in run 09a:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed
           fail registers: 2907 of 10758 registers' next states differ from the RTL:
                u_final.m_product_i[0][10], ...
           fail macros: 106 of 907 macro inputs differ from the RTL:
                u_tap_loader.tap_store.macro/wd_in[0], ...
           note: 475 registers of the RTL have no partner: u_trial.m_product_q[3][4], ...
           note: 259 registers of the final netlist have no partner: _142754_, sym_slot[0], ...

The logic of run 09 is run 08's. ``equiv`` proves all 10,927 registers and
every macro input of the layout equal to the synthesized netlist, and that
netlist equals run 08's once the source attributes, which name the checkout's
folder, are removed (the same SHA-256). On run 08's layout the same check
passed, 6 of 6, both in run 08 and when run again with ``--only rtl`` here. With
a scratch copy of the configuration that names other databases, it failed with
the same 475 and 259 unpartnered registers on run 08's placed database and on
run 09's placed, tree and global-route databases. Its verdict therefore follows
the database and not the logic. It stands in ``signoff/pending`` as a tool row
(e0df850), and ``scripts/synth_identity.py`` stands in for it: the run's
synthesized netlist must be the one in ``runs/rtl_proved_synth.txt``, written
from run 08's. ``signoff run`` on the same layout with the row then read:

.. code-block:: text

   SIGNOFF OPEN goldenrod_cfr (not signed off): 28 passed; open: rtl;
     not applicable: frozen, antenna, rebuilt, levels, record

.. code-block:: text

                               run 08         run 09
   setup, SS (sign-off)        +40.0 ps       +40.8 ps
   hold, FF (sign-off)         +10.3 ps       +10.9 ps
   stage hold, place/tree      -14.6 / +13.6  +14.1 / +15.0 ps
   clock-pin slew, TT          55.6 ps        58.6 ps
   port skew (sign-off)        20.0 ps        23.0 ps (FF)
   clk_mod skew, SS            47 ps          50.2 ps
   max slew, SS                276.7 ps       271.7 ps
   IR drop, VDD                1.72%          1.72%
   power, TT                   73.0 mW        72.9 mW
   RC correlation              1.75% / 3.76%  1.90% / 4.26%
   SLVT share                  3.67%          3.50%
   placed cells                82,076         82,258

Own checks: all pass but the layer fit, whose M6 capacitance is 10.1% under the
fit to OpenRCX against 10% (run 08: 10.2%, then open under the
``rc_correlation`` row, which was dropped by mistake after run 08). It is
listed again; a refit changes the technology set-up and every stage, and was
not run in this session. The own check of hold after routing reads +10.9 ps
(``u_final.m_product_i[2][15]_reg/SI``) and scan shift passes on all 10 chains.

Open and weak points:

* ``rtl``, a tool row, with ``make synth-identity`` standing in.
* The layer fit's M6 capacitance (10.1%).
* Clock-pin slew 58.6 ps at TT against 60 ps, and hold after routing 0.9 ps
  over its margin.
* The latest clk_mod register at 322.7 ps at SS (mean 298.7 ps), against the
  320 ps insertion target if that is read at the latest register.
* The trunk net above the corrections store's clock buffer shows 129.6 ps of
  slew at SS at that buffer's input; no limit judges it.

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
