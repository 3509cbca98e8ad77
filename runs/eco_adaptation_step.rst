ECO 1: adaptation step on release 2.1
=====================================

The adaptation step (``eco/adaptation_step.patch``, 61 RTL lines added and 3
removed in six files) was made on the routed database of run 11b, the release
2.1 layout. The release's results (``6_final.odb``, ``6_final.v``,
``1_2_yosys.v``, ``scan_chains.txt`` and the SPEF) were copied into a build
folder of their own, and ``make eco-synth`` and the two sessions of ``make
eco-step`` were run there at four threads, on a machine shared with another
place-and-route run.

Patch
-----

``make eco-synth`` took the patched RTL through the release's own synthesis
(about three minutes). ``flow/eco_cones.py`` then compared the two netlists
endpoint by endpoint. A first version hashed each cone's gates, and it found
4,867 endpoints changed, because ABC maps unchanged logic differently from one
run to the next. It now compares the values of each cone under 1,024 random
words at its named sources (registers, ports, macro outputs), so a re-mapped
but equal cone is left alone, and it pairs the 144 registers of ``u_final``
that the patched synthesis had named after another of their equal wires:

.. code-block:: text

   eco_cones: 144 registers renamed by synthesis paired
   eco_cones: 128 changed endpoints, 14 new registers, 3553 cells, 3553 nets, constants none

The 128 changed endpoints are exactly the D pins of ``fold_cor_data``, and the
14 new registers are the step's path from ``adapt_step`` to ``fold_step``
(synthesis merged ``next_step`` with ``u_cfg_apply.base_address``, which latches the same header bits, so ``adapt_step`` reads ``base_address[4]_reg``). 990 inputs
of the new gates reuse a released net of the same function, so only gates
whose function is new were added.

Layout
------

``flow/eco_step.tcl`` on the released database:

.. code-block:: text

   [INFO FLW-0960] eco_step: 128 changed endpoints, 14 new registers, 3553 new cells
   [INFO FLW-0962] eco_step: 575 released cells removed
   [INFO FLW-0971] eco_step: 629 released nets joined through isolation buffers
   [INFO FLW-0973] eco_step: 3916 new cells on SLVT

The 14 new flops went into their neighbour's scan chain, one place ahead of the
released register with the same clock gate whose name is nearest
(``fold_busy_reg`` for ``fold_step``, ``adapt_en_reg`` for ``adapt_step``), so
no chain changed its ends. Legalisation with every released cell locked placed
the 4,196 cells with a mean move of 11.8 um and a largest of 25.1 um, and the
design's wire length estimate rose 18%. The region around the fold has few
free sites.

The corrected patch (see *Early sign-off* below) gave, from the same database:

.. list-table::
   :header-rows: 1

   * - figure
     - first patch
     - corrected patch
   * - changed endpoints, new flops
     - 128, 14
     - 132, 14
   * - gates copied from the patched netlist
     - 3,553
     - 3,577
   * - released cells removed
     - 575
     - 588
   * - isolation buffers
     - 629
     - 649
   * - cells after repair and hold buffers
     - 4,492
     - 4,454
   * - worst setup after repair (placement estimate)
     - -412.5 ps
     - -416.7 ps

Two first attempts stopped in repair. With the released cells held and the
released nets that the patch loads left free, ``repair_design`` could not
buffer a released net whose loads were held (RSZ-3006), and ``repair_timing``
then cloned a new gate onto a held net (ODB-0373). Each released net that a new
gate reads now reaches the new gates through one isolation buffer, every
released net is held, and setup repair runs without buffer removal and gate
cloning.

Timing
------

Setup at the changed endpoints, slow corner, worst of the 128:

.. list-table::
   :header-rows: 1

   * - state
     - parasitics
     - setup (ps)
   * - release (run 11b)
     - extracted
     - +294.1
   * - patch placed, SLVT, ``repair_design``
     - placement estimate
     - -831.2
   * - after ``repair_timing`` (999 resized, 229 buffers, 423 pin swaps)
     - placement estimate
     - -412.5 (116 endpoints under the margin)

With the first patch, the worst path after repair starts at a fold register that synthesis left
without a name (``_142754_``) and needs 1,706 ps against 1,293 ps required:

.. code-block:: text

   344.3 ps  clock network delay
   108.4 ps  _142754_/QN
   251.7 ps  three released buffers (fan-out 29, 39, 40) and a released AND2
    21.7 ps  eco_isolation_395
   883.5 ps  22 new gates on SLVT, XOR and AO21 chains of the blend's carry
    52.8 ps  slew at fold_cor_data[127]_reg/D

The specification's estimate for the one-chain form was 800 ps on LVT with no
wires and an ideal clock, for one half-lane from the mean and shadow flops.
In the layout the blend itself takes about 880 ps on SLVT with wires, and the
slot select and its released buffer tree come on top. Sizing and Vt cannot
recover 412 ps, so the merge stage does not fit 1.0 GHz as a single cycle.
The specification notes that the fold's schedule has room for one more cycle a
word. That change is in the RTL, and this ECO stage runs unchanged on it.

Hold repair found 574 endpoints under the 15 ps target at placement estimates,
all on released paths whose nets are held, and added 6 buffers. The release
met hold on extracted parasitics, so these are estimates of held nets, not new
misses.

Early sign-off on the placed database
------------------------------------

With ``ECO_PLACED_ONLY=1`` the ECO session writes its placed and repaired
database before global routing. That database, copied to the step variant's
``6_final.odb`` for the purpose (and removed afterwards), was given to
``signoff run signoff/goldenrod_cfr_step.toml --only frozen,equiv``:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 243 s
           fail placement: 575 changes: _093665_ (removed), _093666_ (removed), _093668_ (removed), _093669_ (removed), _093674_ (removed) and 570 more
   FAIL  equiv        5 of 6 items passed, 306 s
           fail registers: 358 of 10942 registers' next states differ from the synthesised netlist: fold_step[0]_reg, fold_step[1]_reg, u_final.m_product_q[1][100]_reg, u_final.m_product_q[1][101]_reg, u_final.m_product_q[1][102]_reg and 353 more
           note: 17 registers of the final netlist have no partner: u_final.p_tap[0][14]_reg, u_final.p_tap[0][15]_reg, u_final.p_tap[0][16]_reg, u_final.p_tap[0][17]_reg, u_final.p_tap[0][18]_reg and 12 more

Ports, pins and outline were kept, and no released cell moved: the 575
changes are exactly the dead gates that the ECO removed (fill is not counted).
The check's figures were cells_added 4,492, cells_removed 575, cells_resized 0,
cells_moved 0 and nets_rerouted 575 (before any rerouting).
They need ``[frozen] except`` entries with their reason, and their names are
those of the release's database, so the list must be made again for each
release that the ECO is run on.

``fold_step`` differed because of the cone comparison: the fold's accept
condition is an AND of eight register terms of both polarities, true for
almost no random word, so the new enable term ``(!accept | held_step) & reset``
took the same values as an unrelated released net and was reused in its place.
The comparison now uses words biased towards 1 and towards 0 as well and
requires the same sources (a union of per-source masks), and the new cone
reads no released net whose sources differ. It then finds 132 changed
endpoints: the 128 of ``fold_cor_data`` and four (``u_cfg_check.crc[19]``,
``crc[22]``, ``u_matched.m_product_i[2][31]`` and ``[63]``) whose function is
unchanged but whose cone lost a redundant source in one synthesis, so their
cones are copied again (24 more gates).

The other 356 listed registers were all in ``u_final``: 70 whose next state
differed and 286 (``m_product``) that equiv left unmatched, beside 17 ``p_tap``
registers of the final netlist without a partner. ``u_final`` holds the 144
registers that the patched synthesis named after another of their equal wires,
and the ECO keeps the release's names.

The corrected patch was made again to the placed database (``ECO_PLACED_ONLY``)
and judged the same way:

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 162 s
           fail placement: 588 changes: _083154_ (removed), _083155_ (removed), _083157_ (removed), _083175_ (removed), _083177_ (removed) and 583 more
   PASS  equiv        6 of 6 items passed, 184 s
           note: compared only with scan_en = 0

So the ECO netlist is proved equal, register by register, to the synthesis of
the patched RTL, the renamed ``u_final`` registers included. Frozen figures:
cells_added 4,454, cells_removed 588, cells_resized 0, cells_moved 0. The 588
removed gates are now listed under ``[frozen] except`` in the ECO's
configuration, with their reason, from ``make eco-frozen-except``. With the list, frozen passes on the same database:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 172 s
           note: placement: frozen.except allows 588 changes

Not run
-------

The first incremental global route ran for 38 minutes without ending, in the
maze stage of the dirty nets, and was stopped. The session had not set the
flow's routing layers and adjustments, which a loaded database does not keep,
and it now sources the platform's global-route settings first. A second
attempt with those settings was still in the maze stage after 20 minutes and
was stopped once the equiv result had shown the patch itself to be wrong.
The corrected patch has been placed and repaired but not routed. Detailed
routing, fill, extraction, the views, the full sign-off and the own checks of
the step layout (scan shift, stage margins, clock report, SLVT share, layer
fit) have not been run, and the timing before and after at the patch's
endpoints (``make eco-record``) has its release side only: worst setup
+294.1 ps and hold +40.7 ps at the 128 ``fold_cor_data`` D pins. Goals on the
frozen figures are not yet in the configuration. From the patch's size we
would set cells_added at most 5,000 (3,577 gates, 14 flops, one isolation
buffer for each of about 650 released nets, and about 5% for repair) and
cells_moved 0; nets_rerouted follows from the nets of those cells and waits
for a routed run.

On release 2.2
--------------

Once run 12 had signed off, the ECO stage was run on its routed database up to
the placed and repaired patch (``ECO_PLACED_ONLY=1 make eco-step
NUM_CORES=12`` in run 12's checkout brought to 2a644b9), with the blend in its
carry-save form (one carry-save row and one two-operand add for each step):

.. code-block:: text

   eco_cones: 130 changed endpoints, 14 new registers, 4834 cells, 4834 nets, constants none
   eco_step: 721 released cells removed
   eco_step: 583 released nets joined through isolation buffers
   eco_step: 4889 new cells on SLVT

Setup at the worst ``fold_cor_data`` D pin read -836.7 ps after placement and
-453.0 ps after ``repair_timing`` (109 endpoints under the margin), at
placement estimates. The worst path starts at the slot select
``u_fold.merge_word[0]_reg``, crosses five released buffers and an inverter
of the select tree (fan-outs 29, 13, 7, 18 and 25; 486 ps from the flop's
clock pin to the select's AO21 output), and then 901 ps of new gates, one
isolation buffer and the blend's carry chain. ABC maps the new logic with the flow's area script and no
delay target, so the carry-save form is no faster in the layout than the
single expression was. The merge stage does not fit one 1.0 ns cycle at SS on
either release. The next step is the extra cycle that the fold's schedule has
room for: register the selected mean and shadow words ahead of the blend. The
step was not routed, and its ``except`` list still names release 2.1's
removed cells.

Two-cycle merge
---------------

The blend now has a cycle of its own after the merge (``spec.rst``,
*Adaptation*). In the merge cycle ``out_data`` takes f or c as in the release
and a new 128-bit ``old_data`` takes the shadow word. In the next cycle,
marked by the new flag ``blend_pending``, the blend of those two flops is
written into ``out_data``. The released select tree on ``merge_word[0]`` now
ends at ``out_data`` and feeds no blend gate. The fold gains 129 flops and no
cycle, because the write command already follows ``out_valid`` by a cycle. A
lane with n = 0 needs no keep bit, since the blend of c with itself is c. The
patch's RTL part grew from 93 added and 9 removed lines to 110 and 8, and the
change is all in ``cfr_fold.sv``. The bench faults that touch ``cfr_fold.sv`` were remade at
the new lines, ``blend_empty_lanes`` now gives an empty lane its mean in the
merge cycle, and ``blend_repeats`` (the blend runs again in every cycle after
the merge) was added.

Merge-stage timing at SS with no wires, from ``make eco-merge-timing
NUM_CORES=4`` (carry-save form; the one-cycle figures are the same command on
the patch before this change):

.. list-table::
   :header-rows: 1

   * - path
     - one cycle
     - blend in its own cycle
   * - half-lane alone, LVT
     - 499.3 ps, 20 gates
     - 391.2 ps, 14 gates
   * - half-lane alone, SLVT
     - 397.9 ps, 20 gates
     - 319.8 ps, 16 gates
   * - whole design, worst into ``fold_cor_data``
     - 961.5 ps, 26 gates, slack +0.3 ps
     - 936.3 ps, 28 gates, slack +25.0 ps
   * - whole design, from the slot select
     - 961.5 ps (the worst path)
     - 445.0 ps, 12 gates
   * - cells in the design
     - 81,582
     - 81,719

.. code-block:: text

   every form keeps c when f = c
   form 0 equals the one-chain form for every input
   form 2 equals the one-chain form for every input
   eco_blend: worst arrival 936.3 ps, slack 25.0 ps, 28 gates from the launching flop, 81719 cells in the design
   eco_blend: slot select arrival 445.0 ps, slack 516.3 ps, 12 gates from the launching flop
   eco_blend: blend stage arrival 936.3 ps, slack 25.0 ps, 28 gates from the launching flop

In the whole design the worst path starts at ``u_fold.old_data[35]_reg``, and
ABC's area recovery again maps the blend towards the design's longest path, so
the stage gains only 25 ps before wires. What the layout gains is the 486 ps
of released select tree that release 2.2's worst path had ahead of 901 ps of
new gates. A flop's clock to output and those 901 ps come to about the
950 ps between the launching clock pin and the required time, so we expect
the stage near zero slack at placement, short of the 80 ps placement margin.
This is an estimate, made before ``make eco-synth`` and ``make eco-step`` had
run on this patch; *On release 2.3* below gives the layout's figures.

Checks run on this patch, at four threads:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make eco-model``
     - passes, the 12 cases keep their committed part
     - 11 s
   * - ``make eco-test NUM_CORES=4``
     - design, bench (12 runs), coverage and mutants pass: 1,372 of 1,374
       lines, 489 of 491 branches, 30 of 30 and 19 of 20 mutants. The
       survivor is the release's ``config_ready``, and the one mutant in the
       new logic (``blend_pending`` inverted as the load condition) fails
       ``one_context``
     - 471 s
   * - ``make eco-faults NUM_CORES=4``
     - all six faults fail their runs, ``blend_repeats`` in ``one_context``
       and ``fold_flag``
     - 152 s
   * - ``make eco-merge-timing NUM_CORES=4``
     - the figures above
     - 236 s
   * - ``make eco-merge-timing-fail``
     - the four bad inputs fail, among them the new ``rounding_bit`` (a
       one-chain form whose rounding bit moves c when f = c)
     - 13 s
   * - ``make eco-fold-length NUM_CORES=4``
     - longest fold 1,035 cycles from ``fold_start`` and 1,085 from the
       swap, at least 1,807 cycles from the last write to the next swap, no
       write taken while a blend is pending
     - 20 s
   * - ``make eco-fold-length-fail NUM_CORES=4``
     - the bad input (``blend_held``) fails ``one_context``
     - 20 s

The fold-length probe gives the same figures on the patch before this change
(``ONE_CYCLE_MERGE=1`` on a tree made from it). A first bad input for the
probe sent the shadow write in the merge cycle. The bench caught it, but the
probe did not, because in these runs the store never took that write in the
blend's cycle, so it was replaced by ``blend_held``. The probe's order check
therefore sees the hazard only when the store takes a write in that cycle.

On release 2.3
--------------

The two-cycle patch was made on release 2.3's routed database (run 13) by
``make eco-step`` in a checkout of its own, beside the release run, whose
build folder reads the release's results (at 8 threads, and at 12 for the
last try below). Two trials on release 2.2's
database (``ECO_PLACED_ONLY=1``) came first. The first placed all 128 copies
of the shadow word beside ``u_fold.out_valid_reg``, the released register
whose name shares the longest start with theirs, on that register's clock
leaf: the worst path launched from ``u_fold.old_data[50]_reg`` at 402.8 ps of
clock arrival (140.3 ps of slew at its clock pin) into a ``fold_cor_data``
register clocked at 296.8 ps, and missed by 117.1 ps after repair. Two changes
followed, and the second trial took both:

* each new flop takes the clock net of a released register that its output
  reaches through logic, spread over those registers (``flow/eco_cones.py``),
  so the 129 new flops of the fold sit on the leaves of the ``fold_cor_data``
  registers that they feed, at most two for each;
* the ECO step estimates the released clock wires on M5, as the clock step's
  own checks do, in place of the platform's default clock RC.

.. code-block:: text

   eco_cones: 130 changed endpoints, 143 new registers, 4836 cells
   eco_step: 576 released cells removed
   eco_step: 557 released nets joined through isolation buffers
   eco_step: 5114 new cells on SLVT
   eco_step: 6359 released cells beside new ones
   eco_step: 13785 nets to route again

After repair, at placement estimates, the worst path is the blend's and
meets setup: +36.1 ps in the second trial on release 2.2 (from
``u_fold.old_data[84]_reg``) and +40.1 ps on release 2.3, against the step's
40 ps target (the routing margin and its guard). On release 2.3 it starts at
``fold_cor_data[17]_reg`` (``out_data``, holding f), crosses a released
inverter, an isolation buffer and 26 new gates, and ends at
``fold_cor_data[31]_reg``. Hold repair left 12.4 ps, under the 15 ps target
and above the 10 ps margin. The detailed placer placed the 5,693 new cells
with every released cell locked (11,438 um of moves in all, about 2 um a
cell, 21.1 um at most). No released cell moved, and 576 were removed, all of
them gates left driving nothing once the old cones were cut.

Goals
-----

The ECO's sign-off configuration carries goals on the frozen figures, derived
from the second trial on release 2.2 before any routed run: cells added at
most 5,877 (the patch's 4,836 cells, one isolation buffer for each of the 557
joined released nets, and repair of up to a tenth of the patch; the trial
added 5,694), cells moved 0, and nets rerouted at most 15,132 (the 13,756 nets
that the step strips of their wires in that trial, a tenth more for the
router's repairs around them). The ``except`` list of 576 removed cells was
made by ``make eco-frozen-except`` from the same trial; the step on release
2.3 removed the same 576 names.

Routing
-------

The ECO layout has not been routed. Global routing is where it stops:

* An incremental global route, opened before the patch and closed once the
  reroute set (the new cells' nets, the joined released nets and the nets of
  the 6,359 released cells beside new ones, 13,785 nets) had lost its wires,
  had not finished after 11 minutes on release 2.3 (38 minutes on release
  2.1).
* A global route of the whole design with the other wires kept was stopped
  after about 5 minutes, once a backtrace had shown the maze router asking the
  timer for a net's slack and the timer recomputing every required time for
  each query. The step's route is no longer timing-driven.
* The same route, not timing-driven, had not finished after 16 minutes.
* With every wire stripped, the route was still in the maze router's
  congestion passes after 70 minutes (at 12 threads), when this record was
  written.

.. image:: ../doc/images/goldenrod_cfr_eco_placed.png

The picture is the second trial's placed patch on release 2.2, written by
``flow/eco_picture.tcl`` with the 5,694 cells that release 2.2's database
does not hold highlighted (their names compared from the two databases). The
new cells fill a wedge along the east edge of the corrections store, where
its write-data pins and the ``fold_cor_data`` registers are, and a few sit
further south.

A trial on release 2.2's placed patch shows why routing stops there. Two congestion passes of a
global route with every wire stripped (81 s) left a total overflow of 33,886
(29 at the worst horizontal edge) and 736,885 um of wire, against none and
501,498 um in the release's own global route: the patch adds 7% of the cells
and 47% of the wire, and the demand on M2 and M3 rises to 41% and 36% of the
derated capacity. The new gates start at the mean place of the released pins
they join, which for most of the blend lies among the ``fold_cor_data``
registers at the store's edge, so the patch piles up in that one wedge. Kept wires made it worse: with
them in the database the same route saw 22% less capacity.

The step strips every wire and routes from new guides. Its global route may end
congested: the step then records the route's figures and stops before detailed
routing, which is worth starting only with no overflow (*Run 14* below). The
detailed route strips the cell of any pin that stops the router with DRT-1231
and starts again, up to three times (tried on a stand-in router call only); it
has not run on the patch.

What comes next is a smaller and more compact patch: one adder for each
half-lane with the k-dependent operand chosen ahead of it, in place of one
adder for each step, now that the blend has a cycle of its own, and placement
of the new gates in a region of free sites next to the ``fold_cor_data``
registers.
Until the layout routes, the ECO's sign-off, its own checks and its frozen
figures after routing are not known, and the goal on nets rerouted (15,132)
cannot be met by a route from new guides, which rewires every net.

Run 14: a congested global route ends the step
----------------------------------------------

The step's global route may end congested (``-allow_congestion``). It writes
the route's figures to ``build/eco/step/global_route.txt``, read by
``flow/grt_figures.tcl`` from the final congestion report (a report that
cannot be read stops the step), and starts detailed routing only with no
overflow. ``make eco-signoff`` then runs the ECO's sign-off and own checks,
which fail for want of a routed layout; each such failure is listed in
``signoff/pending`` with the overflow. The new route block of the step was
tried, cut out into a session of its own, on the flow's ``gcd`` example on
ASAP7 after its clock tree, once with the layers squeezed (a total overflow
of 356, and the stop) and once as shipped (none); ``make
eco-route-figures-cases`` reads hand-written reports.

Run 14 rebuilt release 2.3 from an empty build folder (``make final
NUM_CORES=12``, 2 h 0 min) and ran ``make eco-step-route NUM_CORES=12`` on it
with the change (9ccd314), and again from a copy of the release's results
with the labelled timing reports (0b24a4c). The release repeated run 13's
figures exactly (*Sign-off* in the README). The step repeated its earlier
figures on release 2.3: 130 changed endpoints, 143 new registers, 4,836 new
cells, 576 released cells removed, 557 nets joined through isolation buffers,
and a worst setup path of -1,605.0 ps before repair, with the new nets not yet
buffered, and +40.1 ps after repair, at placement estimates. The first figure
is the ``slack (VIOLATED)`` line that the step prints; it is not the step's
figure, and the two reports now say which is which.

The step's own global route (30 congestion passes, every wire stripped) took
2 h 45 min at 12 threads in the first run. After each round of 30 passes that
left overflow, the router dropped the non-default rule of a clock net in the
congested region (GRT-0273) and started the passes again, seven rounds in all
with six rules dropped. It then ended, and the step stopped as it should:

.. code-block:: text

   Total          3836964       1106619           28.84%            42 / 30 / 27555
   [INFO GRT-0018] Total wirelength: 818890 um
   [WARNING FLW-0977] eco_step: global route left a total overflow of 27555 (worst edge 42 horizontal, 30 vertical, 818890 um of wire), so the step stops before detailed routing
   eco-step: global route left a total overflow of 27555; no detailed route

That is the figure that ``signoff/pending`` gives for the ECO (row
``eco_route``, and one row for each check of signoff that fails for want of a
routed layout): a total overflow of 27,555, the sum over the routing grid's
edges of demand above capacity, and 818,890 um of wire against none and
501,498 um in the release's own global route. The second run of the step was
still in its route, in its fifth round, when this record was written.

Beside it, the placed and repaired patch of the same release was written
with ``ECO_PLACED_ONLY=1`` (576 released cells removed, 86,303 standard cells
in all, +40.1 ps after repair, and 13,785 nets to route again, as in the two
runs of the step) and routed from stripped wires with two congestion passes,
in a session of its own (66 s):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              633185        260547           41.15%            10 /  1 / 8451
   M3              874977        312791           35.75%             1 /  7 / 4308
   M4              672594        164479           24.45%             8 /  1 / 7179
   M5              682993        113367           16.60%             1 / 10 / 4817
   M6              516090        107380           20.81%             7 /  1 / 5714
   M7              457125         59080           12.92%             1 /  6 / 2984
   Total          3836964       1017644           26.52%            28 / 26 / 33453
   [INFO GRT-0018] Total wirelength: 736254 um

That is a total overflow of 33,453 and 736,254 um of wire after two passes,
close to release 2.2's trial (33,886 and 736,885 um).

With that list, ``make eco-signoff NUM_CORES=12`` ran on the first run's
results (the step's key matched, so the step was not redone) and exited 0:

.. code-block:: text

   eco-signoff: the ECO layout is not routed: its global route left a total overflow of 27555 (.../build/eco/step/global_route.txt); no record, picture or views
   SIGNOFF OPEN goldenrod_cfr_step (not signed off): 5 passed; open: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record; not applicable: lock, rebuilt, levels, faults
   own check scan-shift on step: OPEN no routed ECO layout (listed in signoff/pending as eco_route)
   own check stage-margins-route on step: OPEN no routed ECO layout (listed in signoff/pending as eco_route)
   own check clock-report-route on step: OPEN no routed ECO layout (listed in signoff/pending as eco_route)
   own check slvt-share on step: OPEN no routed ECO layout (listed in signoff/pending as eco_route)
   own check rc-fit on step: OPEN no routed ECO layout (listed in signoff/pending as eco_route)
   own check eco-floorplan on step: OPEN no routed ECO layout (listed in signoff/pending as eco_route)

Design, bench, coverage, mutants and size passed, and the bench figures of
``goals`` too; ``lock`` had nothing to compare in that checkout. Without the
``eco_route`` row the own checks fail, and with it but a routed layout
``make eco-own-checks`` fails on the row itself (both tried on an empty build
folder, the second with a stand-in empty ``5_5_eco_step.odb``). Run 14
ran ``make signoff``'s release part and ECO part as the separate steps named
here; run 16 ran it as one command (below).

Run 15: the same step on another machine
----------------------------------------

Run 15 rebuilt release 2.3 from an empty build folder on another machine
(``make final NUM_CORES=12``, 1 h 47 min) and made the step on it with ``make
eco-step-route NUM_CORES=12`` (which now makes the ECO's synthesis first),
while ``make picture views``, ``signoff run signoff/goldenrod_cfr.toml`` and
``make own-checks`` ran beside it; ``make eco-signoff NUM_CORES=12`` followed
once the step had ended. The release's global route repeated run 13's wire
(501,498 um) but its detailed route did not (*Sign-off* in the README), so the
step started from a slightly different layout: the same 130 changed
endpoints, 143 new registers, 4,836 new cells and 576 released cells removed,
a worst setup path of -1,637.0 ps before repair (run 14: -1,605.0 ps) and
+40.1 ps after it, at placement estimates, and 13,760 nets to route again
(run 14: 13,785).

The step's global route took 2 h 27 min at 12 threads, with the non-default
rule of the same six clock nets dropped in turn, and ended:

.. code-block:: text

   Total          3836966       1103792           28.77%            46 / 22 / 25795
   [INFO GRT-0018] Total wirelength: 817435 um
   [WARNING FLW-0977] eco_step: global route left a total overflow of 25795 (worst edge 46 horizontal, 22 vertical, 817435 um of wire), so the step stops before detailed routing
   eco-step: global route left a total overflow of 25795; no detailed route

``make eco-signoff`` then exited 0 in 4 minutes, with the step up to date:

.. code-block:: text

   eco-signoff: the ECO layout is not routed: its global route left a total overflow of 25795 (.../build/eco/step/global_route.txt); no record, picture or views
   SIGNOFF OPEN goldenrod_cfr_step (not signed off): 5 passed; open: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals, record; not applicable: lock, rebuilt, levels, faults

and each of its six own checks read ``OPEN no routed ECO layout (listed in
signoff/pending as eco_route)``, as in run 14. ``signoff/pending`` gives run
15's figure, 25,795, with run 14's beside it. ``make signoff`` was again run
as its separate steps, not as one command.

Run 16: ``make signoff`` as one command
---------------------------------------

Run 16 was ``make signoff NUM_CORES=12`` as one command on a clean checkout
with an empty build folder, on the machine of run 15, and exited 0 after 5 h
42 min. The release read SIGNOFF PASS (*Sign-off* in the README); its detailed
route differed from run 15's, so the step started from another layout: the
same 130 changed endpoints, 143 new registers, 4,836 new cells and 576
released cells removed, a worst setup path of -1,690.1 ps before repair and
+34.8 ps after it at placement estimates (short of the 40 ps target), and
13,781 nets to route again. The step's global route took about 2 h 50 min and
ended:

.. code-block:: text

   [WARNING FLW-0977] eco_step: global route left a total overflow of 27872 (worst edge 42 horizontal, 24 vertical, 820037 um of wire), so the step stops before detailed routing
   eco-step: global route left a total overflow of 27872; no detailed route

The ECO's sign-off then read SIGNOFF OPEN (5 passed), and each of its six own
checks read ``OPEN no routed ECO layout (listed in signoff/pending as
eco_route)``.
