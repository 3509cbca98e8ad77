Design review
=============

The plan was read against the requirements before the RTL, working concrete
cases through it: areas and pin counts against the floorplan, budgets across the
port boundaries and corners, the clock and power plans, and the block's own
hazards. Each fault below was shown with a failing case. The table gives the fix
now in the specification and the test or run that covers it. A second set of
cases, found later by reading the plan, follows in its own table. The result
column names the run that showed the outcome; "open" means that the covering run
has not been made or has not passed yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 30 21 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - A block swap taken as one event while about 21 symbols are in flight
       puts the last symbols of block k into block k+1's pair, or corrects the
       first symbols of k+1 from the old copy. A bypass keyed on context alone
       forwards block k's sum into the new pair when the symbols on both sides
       of the boundary share a context.
     - high
     - A block-start bit and the boundary decision travel with each symbol.
       Copies swap when it reads the corrections store, pairs when it reaches
       the centroid unit. The bypass compares pair and context. The fold starts
       after the old pair's last write.
     - bench runs ``boundaries`` (spacings 2 to 5, equal contexts across the
       boundary) and ``workload``, against the model's sums and corrections
     - passes, bench runs ``boundaries`` and ``workload`` (42468e3)
   * - R2
     - After reset the pair SRAMs hold old sums, and the first fold writes them
       into the shadow copy. A flag 100 symbols after reset swaps back a
       half-cleared pair. A flag that extends a block past 1,440 symbols
       overflows the 11-bit count.
     - high
     - All four pair macros are cleared after ``rst_mod_n``. A flag only ends a
       block early. A boundary during the fold is refused: nothing swaps and the
       overrun status pulses.
     - bench runs ``boundaries`` (reset mid-block from a random SRAM state,
       first fold against the model), ``fold_flag``, ``one_context``
     - passes, bench runs ``boundaries``, ``fold_flag`` and ``one_context`` (42468e3)
   * - R3
     - A configuration write to the corrections store is lost to the fold or
       the swap, because the macro has no write mask and the fold rewrites every
       shadow word.
     - high
     - Corrections are written only while adaptation is stopped, to both
       copies, as whole words. A corrections packet while adaptation runs is
       dropped with the error pulse.
     - bench runs ``fold_flag`` and ``config``
     - passes, bench runs ``fold_flag`` and ``config`` (42468e3)
   * - R4
     - Writing lane 2 of a points word also writes lanes 0, 1 and 3 while they
       carry traffic.
     - medium
     - Points are written as whole 128-bit words carrying all four slots of a
       label, two beats a word.
     - bench run ``slot_reload``
     - passes, bench run ``slot_reload`` (42468e3)
   * - R5
     - Counted from the clock port, 200 ps of insertion and 120 ps of clock to
       output miss the 350 ps that the 650 ps output delay leaves. The locked
       budgets count from the mean arrival at the port registers, so insertion
       is not charged, but the port flops must sit within 30 ps of the mean.
     - high as stated, partly holds
     - Port flops on leaf branches balanced to the mean, the fastest flop type
       on ``smp_``, one buffer to the pin, about 180 ps left for that path at
       SS.
     - sign-off timing (port budgets, clocks at port registers) at SS and FF
       after the clock tree
     - port budgets met at every corner and sign-off's port-register bar
       passes (port skew 34.8 ps, run 05, ba22b8a); the 30 ps of this review
       is missed: clk_mod port registers reach 36.4 ps from the mean at SS
       after the tree (``scripts/clock_report.tcl``), open
   * - R6
     - The register file's pins do not split into a write group and a read
       group, so mirroring one way keeps the domains interleaved.
     - medium
     - Lower register file in R180, upper in MY, read-data groups meeting at
       mid-height with the read head there.
     - floorplan script and the CI floorplan check (orientations), the placed
       picture
     - orientations hold in run 03 (f35b206); timing on the register-file pins after the clock tree is open
   * - R7
     - A packet's length is never checked: a one-beat packet with a zero CRC
       checks good, and a nine-beat packet overflows the 8x64 buffer.
     - medium
     - Packets of 2 to 8 beats only. Others are dropped with the error pulse and
       consumed up to ``frm_tlast``. The CRC starts from 0xFFFFFFFF, so an empty
       packet cannot check good either.
     - bench run ``config`` (1, 2, 8 and 9 beats, good and bad CRC)
     - passes, bench run ``config`` (42468e3)
   * - R8
     - Valid bits clear during ``rst_mod_n``, so the symbol-stage clock gates
       stay closed and a pending centroid write survives the reset.
     - medium
     - The domain's reset is ORed into every gate's enable (the packet buffer's
       aside, see the second review, case 5).
     - bench runs ``reset_mod`` and ``reset_both``, the four-state simulation
     - bench runs pass (42468e3); the four-state simulation is not written yet
   * - R9
     - Loading eight tap words over eight cycles shapes about four symbols with
       half-old taps, and three filters switching together shape about 16
       symbols with different roll-offs in the trial and final filters.
     - medium
     - Two tap banks. Every filter output uses the bank of the symbol at its
       centre.
     - bench run ``rolloff``
     - passes, bench run ``rolloff`` (42468e3)
   * - R10
     - The latency table left out a cycle per macro read, and its start event
       was loose.
     - medium
     - Recounted to 3S + 36 with the clip's eight stages, 4 cycles of reserve.
       The start event is the strobe at the port that takes the label. The
       carry-save stages added after RTL freeze make it 3S + 39, with 1 cycle
       of reserve.
     - bench figure ``latency_cycles`` in run ``workload``
     - passes, 52 cycles at S = 6 against 58 (42468e3); 57 cycles after the
       carry-save stages (bench of the merged RTL)
   * - R11
     - The outline was sized before scan substitution, which adds a quarter to
       every flop.
     - medium
     - The flow sizes the outline from the netlist after scan substitution plus
       macros at 54%.
     - CI floorplan check (utilization at the placed stage)
     - passes, 54.4% at the floorplan of run 03 (f35b206), judged by the CI floorplan check
   * - R12
     - ``SPAN`` used to reach a cell count.
     - medium
     - No change. The requirements name the span as the size's main lever, with
       6 to 10 accepted. It stays in that range and adds no logic beyond the
       filter's function. The chosen value and its cell count are in
       ``runs/``.
     - first synthesis, run record
     - SPAN 6, 83,125 cells (runs 01 and 02)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 26 32 25 12

   * - case
     - failing case
     - fix or reason
     - covered by
     - result
   * - 1
     - Configuration took effect tens of cycles after the packet arrived, while
       up to 2,048 labels sent before it were still queued, so they were shaped
       with the new roll-off or mapped with new points. With an empty store a
       label behind the packet could be read before the writes finished.
     - Each packet is ordered in the label stream by a fence: the frame-store
       write pointer at its last beat. The clk_mod side applies it when every
       label ahead has been taken, and no label behind is taken before it is
       applied. Control packets pass without a fill symbol.
     - bench runs ``config``, ``rolloff``, ``slot_reload``
     - passes, bench runs ``config``, ``rolloff``, ``slot_reload`` (42468e3)
   * - 2
     - After a refused copy swap the pairs still swapped when the flagged symbol
       reached the centroid, so the next fold corrected the same shadow copy
       twice, or, with the pairs kept, one count covered 2,140 symbols.
     - The decision is taken once, at the boundary symbol's corrections read,
       and travels with it. A refused boundary swaps neither copies nor pairs,
       and no symbol accumulates until the next accepted boundary.
     - bench run ``fold_flag``
     - passes, bench run ``fold_flag`` (42468e3)
   * - 3
     - A second roll-off change copied into the bank that the matched and final
       filters still used.
     - A copy starts only when the final filter has reported an output computed
       with the newest bank, so all three filters have left the old one.
     - bench run ``rolloff``
     - passes, bench run ``rolloff`` (42468e3)
   * - 4
     - Stopping adaptation did not stop a running fold, which then added an old
       mean to newly configured corrections.
     - Stopping abandons the fold, stops the copy swaps and clears all four
       pairs. A corrections packet waits until that has finished, and
       accumulation restarts at the next accepted boundary.
     - bench run ``fold_flag``
     - passes, bench run ``fold_flag`` (42468e3)
   * - 5
     - A reset of ``clk_frm`` alone cleared the packet buffer while the
       ``clk_mod`` side was writing it into the stores.
     - The buffer's data flops have no reset and their clock gate does not open
       on reset. The ``clk_frm`` side stays busy while the synchronized
       acknowledge is high, so the buffer is not written again until the
       ``clk_mod`` side has finished.
     - bench run ``reset_frm``: ``rst_frm_n`` alone at 16 offsets across a
       points packet that rewrites words in use with their own values, so a
       damaged word shows in later samples. A copy of the RTL whose buffer
       flops take the reset fails this run.
     - passes, bench run ``reset_frm``
   * - 6
     - A strobe that found the frame store empty had no defined result at the
       sample link.
     - Such a strobe makes a fill symbol: value zero, ring 0, two valid samples,
       no correction, left out of the centroid sums and the block count, with
       one ``sts_underflow`` pulse.
     - bench run ``underflow_full``
     - passes, bench run ``underflow_full`` (42468e3)

Clock tree against its table
----------------------------

Two faults were found by reading the clock report and the tree of run 11 and of
the release check against the specification's clock table (*Clock trees*).

.. list-table::
   :header-rows: 1
   :widths: 5 26 32 25 12

   * - case
     - failing case
     - fix or reason
     - covered by
     - result
   * - C1
     - clk_mod's latest register arrived at 335.1 ps at SS after routing (run
       11) against 320 ps, and clk_frm's at 221.9 ps against 220 ps. The
       clock report printed insertion without judging it. The rise since run
       09 came from one more delay buffer that the tree builder put at the
       root of the register tree, and the gated groups were balanced up to it.
     - The clock report judges insertion at the latest register and skew at
       SS against the table after the tree and after routing. The tree's
       buffers are SLVT.
     - clock report (``make own-checks``), release run
     - passes, run 12: 304.1 ps (clk_mod) and 197.1 ps (clk_frm) at the latest
       register, skew 50.5 ps, after routing
   * - C2
     - Inside the tree nothing limited slew: 105.8 ps at SS at a leaf
       buffer's input after routing (run 11), with the register clock pins
       under 60 ps.
     - One limit for every pin of the tree, 60 ps at every corner, in both
       modes' SDC (``set_max_transition -clock_path``). The clock step repairs
       the tree to 45 ps at SS on its estimate, and the clock report judges
       every tree pin at each corner and mode.
     - clock report (``make own-checks``), release run
     - passes, run 12: 51.8 ps at SS and 43.2 ps at FF, worst tree pin after
       routing

Adaptation step (ECO)
---------------------

The adaptation step of the ECO release (``spec.rst``, *Fold* and
*Adaptation*) was read against the specification, the model and the RTL
before the patch was written. Each case below was worked through with concrete
values. The ECO's tests run on the patched sources that ``make eco-sources``
writes to ``build/eco/src``; ``make eco-model``, ``make eco-faults`` and
``make eco-test`` run them.

.. list-table::
   :header-rows: 1
   :widths: 5 26 27 28 14

   * - case
     - failing case
     - fix or reason
     - covered by
     - result
   * - S1
     - Under the specification's rnd, k = 0 needs a shift of -1: the model
       raises on it, and a 2-bit RTL shift count of k - 1 wraps to 3.
     - k = 0 bypasses rnd and writes f, in the model (``fold_value``) and in
       the RTL (the step-0 arm of the merge select).
     - model test ``test_step_zero_writes_the_mean``; every committed case
       reproduced bit for bit by the patched model and passed by the patched
       RTL; fault ``step_zero_rounds`` must fail ``workload``
     - passes; the fault fails 4 of 12 runs
   * - S2
     - The moment a fold takes k was undefined. The RTL's fold starts about
       23 symbols after the boundary is accepted and the model folds at the
       boundary, so a control packet between them gives 100 in the model and
       13 in the RTL for c = 0, f = 100 and k from 0 to 3.
     - k travels with each symbol and is latched beside the accept decision
       (``fold_step`` in ``cfr_context``); the model stores it with the fold
       job at the boundary. A packet behind the boundary symbol changes only
       the next fold.
     - bench run ``one_context``: packets setting k = 2 and k = 3 two words
       behind an accepted boundary; the generator requires later reads of
       those folds' writes; fault ``step_at_fold`` (the fold reads the live
       register) must fail ``one_context``
     - passes; the fault fails ``one_context``. A packet right behind a
       boundary that ends a frame-store word, which only a ``rst_frm_n``
       dropping part of a word makes possible, has no case, open
   * - S3
     - sat16 can never act, since the result lies between c and f, and a
       16-bit difference breaks at c = -20,000, f = +20,000.
     - The difference is 17 bits and nothing saturates. The RTL's sums are
       19 bits before the shift.
     - model test ``test_step_one_chain_form_is_exact`` (corners and 20,000
       random pairs for k = 1 to 3: equal forms, result between c and f,
       widths); bench run ``fold_flag``: c = -32,768, f = +32,767 at k = 0
       and k = 3, read back on the pins; fault ``literal_16bit`` must fail
       ``fold_flag``
     - passes; the fault fails ``fold_flag``
   * - S4
     - The bench is at its cap of twelve runs, and a change of k shows only in
       the third block after it (collect, fold, swap).
     - The k stretches are appended to ``one_context`` and ``fold_flag``, as
       ``rolloff`` and ``slot_reload`` were extended, with their earlier part
       unchanged, and every run stays inside the bench's 40 s.
     - ``eco/case_prefix.py`` in ``make eco-model`` (the committed part of
       every case stands); the generator's list of cases that a later symbol
       must read (k = 1 to 3 moves, negative differences that round, dead
       zones, lanes with n = 0)
     - passes; signoff's bench on the patched design passes all 12 runs,
       ``one_context`` in 0.36 s and ``fold_flag`` in 0.27 s of simulation
       (2.1 s for all 12)
   * - S5
     - The literal form c + rnd(f - c, k) needs three carry chains and does
       not fit the fold's merge stage at 1.0 GHz. The one-chain form, with a
       shift by ``fold_step`` in series with a four-term sum, missed setup by
       412.5 ps after the ECO's placement and repair, and the carry-save form
       in the merge cycle missed by 453.0 ps on release 2.2, behind 486 ps of
       the released slot select.
     - The RTL computes rnd(f + (2^k - 1) c, k) for each k with constant
       shifts, one carry-save row and one two-operand add, and selects by
       ``fold_step`` after the adders. The blend has a cycle of its own: the
       merge loads f or c into ``out_data`` as released and c into
       ``old_data``, and the next cycle blends the two flops into
       ``out_data``. 129 new flops, no extra cycle in the fold
       (``spec.rst``, *Adaptation*).
     - ``eco/merge_timing/run.sh`` (SAT proofs that every form keeps c when
       f = c and that the forms are equal; one half-lane at SS);
       ``eco/merge_timing/netlist.sh`` (whole patched design from the
       project's synthesis, at SS, no wires); ``eco/fold_length/run.sh``
       (fold length, and no shadow write taken while its blend is pending;
       bad input ``write_early`` must fail); fault ``blend_repeats`` must
       fail ``one_context``; the ECO layout's sign-off timing
     - blend stage of a half-lane 391 ps on LVT and 320 ps on SLVT (499 and
       398 ps with the select in the same cycle); whole design 936 ps, 28
       gates, slack +25.0 ps from the blend's flops and 445 ps from the slot
       select (962 ps, +0.3 ps in one cycle), since the ABC area script slows
       the blend towards the design's longest path; fold 1,035 cycles from
       ``fold_start`` before and after. Open: the ECO layout has not been
       rebuilt with the two-cycle merge

On the patched RTL, ``make eco-test`` passes coverage and mutants. The figures
are for the patch on the RTL after the register-name change (``spec.rst``,
*RTL change after run 11*), and the release column is signoff's bench and
coverage on that RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - ECO release
   * - lines covered
     - 1,345 of 1,349
     - 1,372 of 1,374
   * - branches covered
     - 476 of 482
     - 489 of 491
   * - mutants caught, all
     - not run here
     - 30 of 30 (100%)
   * - mutants caught, control
     - not run here
     - 19 of 20 (95%)

The ``fold_flag`` stretch reaches the centroid's sum saturation and the
subtract's saturation, which the release's bench left out. Two points are not
reached in either column:

* the release's ``cfg_check`` fence reset;
* the stage-1 compare of ``old_pair_busy`` in ``cfr_centroid`` (two lines, one
  branch). The bench counted it before the register-name change, when the
  compare read ``stage1_pair``, but only once: at the first clock edge of
  ``reset_both`` (1 ns), where the registers still hold their random power-up
  values and ``stage1_pair`` differed from ``last_pair``. A probe in that
  centroid, run on every bench run of the patched sources, saw the compare
  true at no other edge, so no run reaches the branch in operation, before or
  after the change.

The ECO column is for the carry-save blend in its own cycle (S5). Its draw
caught 30 of 30 over all modules, with two more proved equivalent and four (5,
7, 18 and 23) set aside by signoff's rule for RAM pins and scan mode, and 19 of
20 in control logic. The one survivor is the release's ``config_ready`` (proof
in ``spec.rst``, *Mutants*). Bit 51 of ``u_matched.p_tap`` stuck at 1 is
caught by ``rolloff`` in this draw. One control mutant of the draw lies in the new
logic, ``blend_pending`` inverted as the blend's load condition, and
``one_context`` catches it. No mutant lies in the blend's arithmetic, so ``make
eco-faults`` carries faults for it: ``blend_carry_in`` drops the +1 of -c from
the carry-save row, and ``blend_repeats`` blends ``out_data`` again in every
cycle after the merge. Each must fail ``one_context``.

With the blend in the merge cycle the draw gave the same counts, with 1,364 of
1,366 lines and 486 of 488 branches, and no mutant in the new logic.

The earlier one-chain blend caught 28 of 30 and 19 of 20, with 1,359 of 1,361
lines and 484 of 486 branches. Of its three survivors, two are the release's:
``config_ready`` and bit 51 of ``u_matched.p_tap`` stuck at 1, which has
neither a proof nor a test. The third (mutant 5) takes a taps packet for a
corrections packet in the ``base_high`` select, so a taps packet's base
address takes header bit 14 as its bit 6. The tap store takes address bits 5:0
only, and the points and corrections stores use this address only with their
own write valid, so the mutant changes no port and no test can catch it. It has
no formal proof. The step's bits ``base_high[5:4]`` are the same in both arms. No
mutant of the draw lies in the new logic, so the faults of ``make eco-faults``
stand for it. A second draw (``--seed 2``) caught 28 of 30 and 20 of 20, again
none in the new logic. Its two survivors, in ``cfr_sync`` and
``cfr_tap_loader``, are in released logic and have no case yet.
