07: clock tree, repair guards and the gate reset
=================================================

Run 06b left two sign-off checks open (``clocks`` and ``electrical``) and
missed every stage margin by a few ps. We read the paths and the tree of its
databases before changing anything:

* The centroid gate's enable (routing margin, +5.4 ps) ran from
  ``rst_mod_reg`` through six levels of the reset's buffer tree into an ICG
  clocked near the root, about 220 ps before the registers that launch it.
* The flops behind 42 of the 46 clk_mod gates were clocked 10 to 57 ps
  before the 1,520 flops on the clock's own tree (mean 339 ps at SS). The
  clock-tree margin's worst path (``u_final.p_sum_i``) launched on the free
  tree and was captured 100 ps earlier behind ``u_final.p_gate``.
* An SRAM clock pin loads 25 fF. Hung on a leaf net, it slowed the edge at
  that leaf's flops (run 06a, 72.3 ps at TT). The port registers moved to far
  leaves had the same problem (run 06b, 70.3 ps).
* Every repair step aimed at the stage margin itself and ended a few ps short
  of it after legalisation.
* The eight paths beyond 10% in the RC correlation were not parasitics: the
  ECO had swapped 439 cells to other Vt flavours after global route, so the
  two sides timed different netlists.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 6f4ea43, 5d83776
     - ``gate_rst``: a second last-stage reset register that drives only the
       clock-gate enables (RTL)
   * - 9e0b9b1, 1a29111
     - repair 10 ps beyond each setup margin and 5 ps beyond hold;
       ``repair_design`` with 15% slew and 10% capacitance margins
   * - dda4635
     - gates balanced to the free tree by buffer chains on their clock pins;
       a BUFx12 for each SRAM clock pin from the net above the leaves; own
       BUFx4 for moved port registers
   * - 7077ea3
     - RC correlation: the global-route side makes the ECO's swaps
   * - 6214a05
     - bench stretches for mutants 7 and 34, proof for mutant 32 (``tests/formal``)
   * - 6d10d6c
     - ECO: the leaf driver of a clock pin over 58 ps at SS goes to SLVT

The first ``gate_rst`` had a kit buffer (BUFx2) on its input to keep synthesis
from merging it with ``rst``. Sign-off's mutant analysis cuts instances out,
so ``gate_rst`` became a free input there and four mutants that it had set
aside before (the frame store's head load, two memory constants, a gate
enable) stayed survivors: 23 and then, with the new bench stretches, 24 of 30
caught. The register now holds the inverse of ``rst`` and needs no instance,
and the same check caught 28 of 30 and 19 of 20 (5d83776).

Clock tree on run 06b's placement
---------------------------------

Scratch runs of the clock-tree step alone, on a copy of run 06b's placed
database. The second and third rows are the steps of ``cts_post.tcl`` as
they were written; the stock ``-balance_levels`` option was tried first and is
obsolete in this OpenROAD (CTS-0132).

.. code-block:: text

                             run 06b     gates balanced     and SRAM BUFx12
                                         (trials 2, 3)      (trial 4)
   gated group means (SS)    281-339     328-358            (as trial 3)
   worst clock-pin slew SS   --          82.2 (SRAM leaf)   55.8
   port registers (SS)       +63.4       +20                +22
   setup after repair        +35.2       +50.0, +49.8       +50.1
   hold buffers              4,562       4,346, 4,451       3,325

Run 07
------

A clean checkout of 9e0b9b1 (the first ``gate_rst``) beside the project
folder, which took 1a29111 by ``git pull`` before its placement and dda4635
before its tree, built by ``make grt`` and then ``make signoff NUM_CORES=7
RECORD=--record``. It was the flow's trial; its RTL and
bench are not the release's.

.. code-block:: text

   SIGNOFF FAIL goldenrod_cfr (not signed off): 26 passed; failed: mutants, electrical; open: clocks
   FAIL  electrical   nothing fails under the pending row goldenrod_cfr:electrical: remove the row
   OPEN  clocks       fail slew/func/TT: 61.029 ps (at most 60), u_clip.s5_pass[76]_reg/CLK; 1 of 10927 pins over
   FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught

* ``electrical`` passes: the slew margin of ``repair_design`` took the
  58-load net apart at placement.
* ``clocks``: port skew 18 ps at SS (06b: 63.4), skew 80 ps (99.6),
  insertion 316 ps, and one far pin of a clip-stage leaf at 61.0 ps at TT
  (66.5 ps at SS). The ECO round of 6d10d6c, run on this database, put that
  leaf's driver on SLVT and brought the pin to 63.8 ps at SS.
* Own checks: setup at placement +86.2 ps (margin 80), after the tree
  +59.6 ps (50), after routing +40.4 ps (30); hold +11.2 ps at FF after
  routing and +9.9 ps after the tree, 0.1 ps short, at an SRAM enable pin.
  Port registers within -10.1 and +15.1 ps of the mean at SS.
* Sign-off slack: setup +40.4 ps at SS, hold +11.2 ps at FF (06b: +5.4 and
  +9.7).
* Hold buffers at the tree: 5,193, with the 15 ps repair target (the scratch
  run above, at 10 ps, needed 3,325).

Run 08: sign-off
----------------

A clean checkout of 5d83776 (the inverted ``gate_rst`` register and the new
bench stretches) beside the project folder, built by ``make grt
NUM_CORES=7`` and then ``make signoff NUM_CORES=7 RECORD=--record`` after it
took the ECO round 6d10d6c by ``git pull`` ahead of its ECO stage. The first
sign-off in that make passed every check but two, ``clocks`` and
``electrical``, each only because the pending list still held its row
("nothing fails under the pending row"). That run was stopped, the rows were
dropped (619db12) and ``signoff run signoff/goldenrod_cfr.toml -j 7 --record``
was run again on the same layout; the make went on with the own checks.

.. code-block:: text

   SIGNOFF PASS goldenrod_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  clocks       16 of 16 items passed
           slew/func/TT 55.618 ps (at most 60), u_clip.s2_i_major[8]_reg/CLK; 0 of 10927 pins over
           port_skew/func/SS/clk_mod 0.019967 ns (at most 0.05), u_matched.total_i[0][6]_reg/CLK
   PASS  electrical   13 of 13 items passed
           slew/func/SS 0 pins over; worst _078217_/A2 0.2767 ns (at most 0.32)
   PASS  mutants      2 of 2 items passed
           all 93.333 % (at least 85), 28 of 30 caught; control 95 %, 19 of 20

Own checks: every one passes but hold at placement and the layer fit's M6
capacitance (10.2% under the fit against 10%), both open under their pending
rows. The M6 row (key ``rc_correlation``) was then dropped with the other
closed rows by mistake; run 09 found the miss again (``09_hold_at_placement.rst``).

.. code-block:: text

   pass  place func slow setup: worst slack +85.3 ps, margin 80 ps
   OPEN  place func fast hold: worst slack -14.6 ps, margin 10 ps (u_mapper.points_store.macro/wd_in[16])
   pass  cts func slow setup: worst slack +59.4 ps, margin 50 ps
   pass  cts func fast hold: worst slack +13.6 ps, margin 10 ps
   pass  route func slow setup: worst slack +40.0 ps, margin 30 ps
   pass  route func fast hold: worst slack +10.3 ps, margin 10 ps
   pass  mean arrival error 1.75% over 500 paths (at most 5%)
   pass  worst arrival error 3.76%, 0 paths beyond 10%
   pass  final SLVT share 3.67%
   PASS: scan shift, 0 problems (10 chains, 10,927 scan flops)

.. list-table::
   :header-rows: 1

   * - figure
     - run 06b
     - run 07
     - run 08
   * - setup, func, SS (ps)
     - +5.4
     - +40.4
     - +40.0
   * - hold, FF (ps)
     - +9.7
     - +11.2
     - +10.3
   * - clock-pin slew at TT (ps)
     - 70.3
     - 61.0
     - 55.6
   * - port skew at SS (ps)
     - 63.4
     - 18
     - 20.0
   * - clk_mod skew at SS (ps)
     - 99.6
     - 80
     - 47.1
   * - worst max slew, SS (ps)
     - 326.2
     - 276.6
     - 276.7
   * - setup margins place / tree / route (ps)
     - -3.0 / -14.9 / -24.6
     - +6.2 / +9.6 / +10.4
     - +5.3 / +9.4 / +10.0
   * - hold margin tree / route (ps)
     - -0.5 / -0.3
     - -0.1 / +1.2
     - +3.6 / +0.3
   * - RC correlation mean / worst
     - 2.13% / 12.59%
     - 1.97% / 4.17%
     - 1.75% / 3.76%
   * - hold buffers at the tree
     - 4,562
     - 5,193
     - 5,194
   * - IR drop VDD
     - 1.71%
     - 1.71%
     - 1.72%
   * - power (mW)
     - 72.8
     - 72.8
     - 73.0
   * - placed cells, utilization
     - 81,685, 57.3%
     - 82,143, 57.3%
     - 82,076, 57.3%
   * - mutants all / control
     - 86.7% / 95%
     - 76.7% / 90%
     - 93.3% / 95%

Hold repair at placement
------------------------

A scratch trial on a copy of run 08's global placement added ``repair_timing
-hold -hold_margin 15`` after the setup repair of ``place_repair.tcl`` and ran
placement and the tree again (not committed):

.. code-block:: text

                               run 08         trial
   place, fast hold            -14.6 ps       +14.1 ps (SRAM wdata_in)
   place, slow setup           +85.3 ps       +85.4 ps
   hold buffers, placement     0              1,816 (763 endpoints)
   hold buffers, tree          5,194          3,449
   tree, slow setup            +59.4 ps       +59.5 ps
   tree, fast hold             +13.6 ps       +9.7 ps (u_reset_mod.capture_n_reg/D)

The SRAM inputs' hold then moves to placement at no cost in buffers, but the
tree's hold repair, which reached 15 ps, left the reset capture flop at
9.7 ps after legalisation. The change waits for a whole run that signs it off,
so hold at placement stays open.

Open and weak points:

* Hold at placement, with ideal clocks, is -14.6 ps at an SRAM input in run
  08, since the flow repairs hold only once the tree exists (trial above).
* The hold margin after routing is met by 0.3 ps, and the 15 ps repair
  target cost about 1,900 more hold buffers than 10 ps did on the same
  placement.
* The clock report's own figure shows 91.2 ps at SS at the input of one leaf
  buffer (``clkbuf_leaf_26_clk_mod_regs``), a trunk net, which no limit
  judges but which slows that leaf.
* Run 08's groups ended 10 ps early to 24 ps late against the free tree, since
  one BUFx4 adds about 25 ps.
