Goldenrod-CFR specification
===========================

Goldenrod-CFR is the APSK pre-clipper and constellation predistorter of a
DVB-S2X gateway modulator. It takes 8-bit APSK labels from the framer, maps each
to an ideal constellation point, adds a correction chosen by the rings of the
symbol and its two neighbours, shapes a trial root-raised-cosine waveform at two
samples per symbol, clips its peaks, projects the clip error back onto the
symbol instants with a matched filter, subtracts it, and shapes the result into
one complex sample per cycle. Per-context error sums, folded once per
1,440-symbol block, keep the corrections tracking the clipper while it clips
only the peaks.

The block is one flat level, ``goldenrod_cfr``, on ASAP7 at 1.0 GHz
(``clk_mod``) with a 625 MHz framer clock (``clk_frm``). It holds nine SRAM
macros and about 50,000 cells. The ports, packets, resets and ordering rules are
in ``interface.rst``. This document gives the arithmetic, the pipeline, the
memories, the clocks and the floorplan.

Data flow
---------

Data runs west to east.

1. ``cfr_frm_ingress`` accepts framer beats and splits label beats from
   configuration beats. ``cfr_cfg_check`` collects a packet in an 8x64 buffer,
   checks its length, type and CRC-32, and hands a good packet to the clk_mod
   side.
2. ``cfr_frame_store`` is a two-clock FIFO of 256 words over two 128x64
   register files, with slot and block flag per word and a prefetched head word.
3. ``cfr_strobe`` captures ``sym_strobe`` at the east edge and carries it west.
   ``cfr_symbol_source`` takes one label per strobe, or makes a fill symbol.
   ``cfr_block_timer`` marks block boundaries.
4. ``cfr_mapper`` reads the ideal point and ring from the points store.
   ``cfr_context`` forms the context from three rings, reads the active
   correction copy and adds it.
5. ``cfr_interp`` (trial) shapes the corrected symbols, ``cfr_clip`` produces
   the clip error of each trial sample, ``cfr_matched`` projects it onto the
   symbol instants, and ``cfr_correct`` subtracts it from each symbol.
6. ``cfr_interp`` (final) shapes the result onto the ``smp_`` pins.
7. ``cfr_centroid`` adds each symbol's projected error to its context's sums,
   ``cfr_fold`` turns the idle pair's sums into the shadow corrections, and
   ``cfr_cfg_apply`` and ``cfr_tap_loader`` apply configuration in label order.

Parameters
----------

``SPAN`` (package ``cfr_pkg``) is the shaping-filter span in symbols. It is even,
from 6 to 10, and was set after the first synthesis (see ``runs/``). Each filter
has 2 *S* + 1 taps at two samples per symbol, symmetric about its centre, and
uses the distinct taps t[0] (centre) to t[*S*] of the loaded roll-off set.

Datapath arithmetic
-------------------

All values are two's complement unless called unsigned. ``sat16(x)`` limits x to
[-32768, 32767]. ``rnd(x, k)`` is (x + 2^(k-1)) shifted right arithmetically by
k. Symbols are numbered n in the order they are taken, fill symbols included.

**Mapping.** A label symbol with label L and slot s reads lane s of points word L:
I and Q (14 bits each) and ring r (3 bits). A fill symbol has I = Q = 0 and
r = 0.

**Context and correction.** The context of symbol n is
c(n) = 64 r(n-1) + 8 r(n) + r(n+1), with r = 0 before the first symbol after
reset. A label symbol reads lane c[1:0] of corrections word {copy, c[8:2]}
from the active copy and forms

    a(n) = sat16(I + corr_I),  sat16(Q + corr_Q)

with I and Q sign-extended to 16 bits. A fill symbol has a(n) = 0 and reads no
correction.

**Taps.** The set loaded into a bank gives t[0] to t[15] (14 bits, scale 2^13).
The filter coefficient at offset j from the centre, -S <= j <= S, is
h(j) = t[\|j\|]. Each output of each filter is computed with the bank of the
symbol at its centre (see *Order of configuration* in ``interface.rst``).

**Trial filter.** Its input is a(n). Its two outputs at symbol instant m are

    y(2m)   = sat16(rnd(sum over even j of h(j) a(m - j/2), 13))
    y(2m+1) = sat16(rnd(sum over odd j of h(j) a(m + (1 - j)/2), 13))

with j from -S to S, so y(2m) uses a(m - S/2) to a(m + S/2) and y(2m+1) uses
a(m - S/2 + 1) to a(m + S/2). Symbols before the first one after reset count as
zero. The outputs of instant m are computed when symbol m + S/2 enters.

**Clip.** Each trial sample x = (x_I, x_Q) gives a clip error e = (e_I, e_Q)
with the threshold T of its centre symbol's bank:

1. a = \|x_I\|, b = \|x_Q\| (17 bits unsigned); u = max(a, b), v = min(a, b);
   m = u + (v >> 2) + (v >> 3).
2. If m <= T, e = 0.
3. Otherwise let k be the position of the leading one of m (m has at most 18
   bits), idx = bits k-1 to k-7 of m (the seven bits below the leading one,
   zeros below bit 0),
   R = floor(2^23 / (128 + idx)), g = (T R) >> (k + 1), limited to 32767, and
   f = 32768 - g.
4. e_I = rnd(x_I f, 15) and e_Q = rnd(x_Q f, 15).

f approximates 1 - T/\|x\| in units of 2^-15, with the magnitude taken as
max + 3/8 min.

**Matched filter.** Its input is the clip error sequence e(k) at two samples per
symbol. Its output at symbol instant m is

    z(m) = sat16(rnd(sum for j = -S to S of h(j) e(2m - j), 13))

computed when e(2m + S) enters, with the bank of instant m.

**Subtract.** For a label symbol, a'(m) = sat16(a(m) - z(m)) per component. For a
fill symbol, a'(m) = 0.

**Final filter.** The same as the trial filter with a' in place of a. Its
outputs are the ``smp_`` samples, phase 0 (y(2m)) first.

**Centroid sums.** A symbol that accumulates adds z(m) to the sums of its context
in the active pair: sum_I and sum_Q (25 bits, saturating at the 25-bit limits)
and count (11 bits, incremented). A block holds at most 1,440 accumulating
symbols, so the count cannot wrap.

**Fold.** For each context of the idle pair, in word order W = 0 to 127 (contexts
4W to 4W+3, which lie at addresses {W[5:0], l} of pair macro W[6]), the fold
reads the four pair words, clears them, reads shadow word {shadow copy, W},
replaces each lane whose count n is not zero with the mean, and writes the word
back. The mean of a sum s with count n is

    e  = position of the leading one of n (0 to 10)
    fn = n << (10 - e)                 (1024 to 2047)
    j  = bits 9:3 of fn                 (0 to 127)
    r  = floor(2^21 / (1024 + 8 j))
    mean = sat16(rnd(s r, 11 + e))

so mean approximates s / n with a relative error under 1/128. The shadow copy is
the one that was active while the idle pair collected, and corrections change
only while adaptation is stopped, so writing the mean of z equals adding the
mean residual error to the correction that was in force.

**Adaptation step (ECO release).** The ECO release adds the adaptation step k
(0 to 3) of the control packet (``interface.rst``). The released design behaves
as k = 0. Let f be the mean above and c the lane's value in the shadow word,
which is the correction in force while the pair collected. Each lane whose
count n is not zero is written with

    k = 0:       f
    k = 1 to 3:  c + rnd(f - c, k)

A lane with n = 0 keeps c. For k = 0 the fold writes f without rounding, since
rnd(x, 0) would need a shift of -1. The difference f - c needs 17 bits. The
result always lies between c and f, so it needs no saturation.

The RTL computes the same value as rnd(f + (2^k - 1) c, k), which is exactly
equal because c is an integer. Its sum (19 bits before the shift) needs one
carry chain, where the literal form needs three. The literal form was estimated
at about 32 gate levels in the fold's merge stage, about 170 ps over the
1.0 ns period, so the RTL uses the form with one carry chain, in a cycle of its
own after the merge. *Adaptation* describes how the RTL builds that sum and
gives its timing.

Three consequences follow from the formula:

* The two copies alternate, so each copy moves by 1/2^k of its own residual
  every second block. The time constant is about 2^(k+1) blocks. This holds
  while a change of a correction moves its context's mean error by less than
  the change, as when only the peaks clip. Where most trial samples clip, the
  loop runs away toward saturation at every k.
* rnd leaves a dead zone. A lane stops moving once rnd(f - c, k) = 0, that is
  once c - f lies in [-(2^(k-1) - 1), 2^(k-1)]. At k = 3, c settles within -3
  to +4 of f.
* Every corrections word in use must be written before adaptation starts. At
  k = 3 an unwritten word takes about 150 blocks to leave its power-up value,
  where at k = 0 one fold replaces it.

Pipeline and latency
--------------------

The pipeline advances with the symbols. A symbol-rate stage (the context's
look-ahead, the filters' delay lines) moves when the next symbol arrives. A
cycle-rate stage (address flops, store reads, multipliers, adder trees, the
clip) moves one step per cycle, with a valid bit that also opens its clock gate.
The sample-rate stages put out phase 0 in one cycle and phase 1 in the next.
Strobes are at least two cycles apart, so no cycle-rate stage ever holds two
symbols' phase-0 samples.

The latency at the full rate counts from the strobe at the port that takes a
label to that symbol's phase-0 sample on the pins:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - cycles
   * - strobe capture and trunk
     - 2
   * - label select, address flop, points read into its output flop
     - 3
   * - look-ahead for the next symbol's ring
     - 2
   * - context, address flop, corrections read, add
     - 4
   * - trial filter: S to its centre, 5 pipeline
     - S + 5
   * - clip (abs, magnitude, normalize, reciprocal, T R, its sum, f, x f, its
       sum and round)
     - 9
   * - matched filter: S to its centre, 7 pipeline over its two beats
     - S + 7
   * - subtract
     - 1
   * - final filter: S to its centre, 5 pipeline
     - S + 5
   * - output flop
     - 1
   * - total
     - 3S + 39

The limit is 64 + 3(S - 8) cycles, which leaves 1 cycle of reserve at every
span. The testbench measures the figure from its sustained workload (57 cycles
at S = 6).

Every multiply ends its stage in carry-save form, as a sum row and a carry row
from radix-4 Booth rows and full adders, and the carry chain runs in a later
stage. In each filter the stages are the pre-add, the lane products, the tree
over the lanes and the rounding sum, then the saturation into the output flops
(the matched filter merges its two beats in carry-save form before its rounding
sum). The clip keeps T R and x f in carry-save form for a stage each. Wide sums
split their carry chain, by carry select within the stage in the trial and
final filters and the clip, and over two stages in the matched filter. A
rounding constant rides in the correction row of one product.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - macro
     - count
     - wrapper
     - use
   * - fakeregfile_128x64
     - 2
     - cfr_regfile_128x64
     - frame store, written on clk_frm, read on clk_mod; words 0 to 127 in the
       lower macro, 128 to 255 in the upper
   * - fakeram_256x128
     - 1
     - cfr_sram_256x128
     - points, address = label
   * - fakeram_256x128
     - 1
     - cfr_sram_256x128
     - corrections, address = {copy, context[8:2]}
   * - fakeram7_64x28
     - 1
     - cfr_sram_64x28
     - taps, eight words per roll-off set
   * - fakeram_256x64
     - 4
     - cfr_sram_256x64
     - centroid pairs A and B, one context per word, context[8] selects the
       macro of a pair

Each wrapper registers the request (enable, write enable, address, data) in flops
beside the macro's pins and captures the read data in flops beside its output
pins, so a read presented to the wrapper in cycle t is in the wrapper's output
register after the edge that ends cycle t + 2. The macros have no write mask and
a read in a write cycle returns the old word. Their Liberty views are typical
only (218 ps clock to output, 50 ps setup and hold), so they carry 10% derate in
timing, and every figure that rests on them is an estimate.

Adaptation
----------

A symbol *accumulates* when it is a label symbol, adaptation was enabled when it
was taken, and the last boundary before it was accepted. The boundary decision
is taken once, when the boundary symbol reads the corrections store, and
travels with it. The fold counts as unfinished from the moment an accepted
boundary symbol reads the corrections store until the fold's last shadow write.
About 23 symbols lie between that read and the centroid unit, so the decision,
the block-start bit and the accumulate bit travel with each symbol.

The centroid unit reads and writes one pair word per accumulating symbol. At the
full rate that uses every cycle of the pair macro, so consecutive symbols in one
context are served by a bypass, and a write buffer holds a write that meets a
read when the strobe spacing is above two. The bypass compares pair and context.

The fold starts when the boundary symbol has reached the centroid unit and the
old pair's last write has left the write buffer. It reads 512 pair words,
clears them and writes 128 shadow words in the corrections store's free cycles.
At the full rate every second corrections cycle is free, and the fold takes
about 1,300 cycles, against 2,880 for a full block.

In the ECO release a fold uses the adaptation step that was in force when its
boundary symbol was taken. The step travels with each symbol, like the
adaptation enable, and is latched beside the accept decision (``fold_step`` in
``cfr_context``) when the boundary symbol is accepted. It then holds until the
next accepted boundary, which cannot come before the fold's last write. A
control packet behind the boundary symbol therefore changes only the next fold,
although the fold starts about 23 symbols after the accept. The step travels
with the symbol because a boundary is normally the first label of a frame-store
word, but after a ``rst_frm_n`` that drops part of a word the label count is
offset, and a boundary can then be a word's last label with a packet right
behind it.

The blend of c and f has a cycle of its own after the merge. In the merge
cycle ``out_data`` takes f or c for each lane exactly as in the release, and a
new register ``old_data`` takes the shadow word c. In the next cycle, marked by
``blend_pending``, the blend of ``out_data`` and ``old_data`` is written back
into ``out_data``. The blend therefore starts from flops, and the slot select
with its buffer tree on ``merge_word[0]`` stays in the merge cycle, where the
release has it. The new logic reads only ``out_data``, ``old_data`` and
``fold_step``, and nothing of it feeds the slot select.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - loaded
     - holds
   * - ``old_data``
     - 128
     - in the merge cycle
     - the shadow word c of the merged word
   * - ``blend_pending``
     - 1
     - every cycle, reset by ``restart``
     - high in the cycle after a merge

The cost is 129 flops, each a scan flop in the ECO layout, and no cycle of the
fold. The form is safe for these reasons:

* ``out_valid`` still rises with the merge, and the write command is
  registered from it, so the corrections store can take ``out_data`` in the
  second cycle after the merge at the earliest. By then the blend is in
  ``out_data``. The next merge waits for ``out_valid`` to fall, which happens
  only when the write is taken, so a merge never meets a pending blend.
* A lane with n = 0 holds c in ``out_data``, and rnd(c + (2^k - 1) c, k) = c
  for every k, so the blend leaves it as it is and needs no keep bit. At k = 0
  the blend passes ``out_data`` through.
* ``fold_step`` holds for the whole fold (above), so the merge and the blend
  of a word use the same k.
* The mean and shadow slots, their bookkeeping and the command sequence are
  the release's, so every released register of the fold keeps its name and
  its cycle behaviour, and the fold takes as many cycles as before.

Registering f and c both in new flops would cost 128 more, and delaying
``out_valid`` by the blend's cycle would change a released register for
nothing. Reading c from the shadow slot in the blend's cycle, through a slot
flop of its own, would save 127 flops, but it puts a slot select in series with
the blend again and relies on the slot not being reloaded in that cycle.

We measured the fold with ``eco/fold_length/run.sh`` (``make
eco-fold-length``), which binds a probe into the bench's build of the patched
design and runs ``workload``, ``one_context`` and ``fold_flag``. The probe
also fails a run in which the store takes a shadow write while its blend is
pending. With and without the blend's cycle, the longest fold takes 1,035
cycles from ``fold_start`` and 1,085 from the block swap, and the next swap
comes at least 1,807 cycles after the fold's last write.

The RTL builds the sum once for each k from 1 to 3, with constant shifts, and
``fold_step`` selects among f and the three shifted sums after the adders. Each
sum takes f, c shifted left by k with the rounding bit 2^(k-1) in its empty low
bits, and the complement of c through one carry-save row. The +1 of -c enters
as the row's carry into bit 0, so a single two-operand add remains for each k.
The first version shifted by ``fold_step`` and added four terms in one
expression (the one-chain form below). That put the shifters in series with
the carry, and synthesis mapped the sum as a ripple chain. In the ECO layout
that stage missed setup by 412.5 ps after placement and repair.

We compared the forms at SS with no wires and an ideal clock, in two ways:

* ``eco/merge_timing/run.sh`` maps one half-lane alone with the flow's
  synthesis settings (synth options and Kogge-Stone adder map, dont-use list,
  ABC area script) on LVT cells and on SLVT cells. It first proves with SAT
  that every form keeps c when f = c, that the three forms give the same
  output for every input, and that its carry-save form is the patch's text.
  Its stage model is the two-cycle merge above: the slot select into
  ``out_data`` and its copy of c, then the blend from those flops.
* ``eco/merge_timing/netlist.sh`` reads the whole patched design as
  ``flow/synth.tcl`` maps it (three Vts) and reports the worst path into the
  128 ``fold_cor_data`` registers under the SDC, which takes 30 ps of
  uncertainty from the 1.0 ns period. It also reports the worst of those paths
  from the slot select (``merge_word``) and from the blend's flops.

The half-lane figures, with the blend in the merge cycle (as first patched)
and in its own cycle:

.. list-table::
   :header-rows: 1

   * - form
     - one cycle, LVT
     - one cycle, SLVT
     - own cycle, LVT
     - own cycle, SLVT
   * - carry-save for each k (the RTL)
     - 499 ps, 20 gates
     - 398 ps, 20 gates
     - 391 ps, 14 gates
     - 320 ps, 16 gates
   * - rnd(f + (2^k - 1) c, k) in one expression
     - 551 ps, 20 gates
     - 446 ps, 21 gates
     - 507 ps, 20 gates
     - 430 ps, 21 gates
   * - c + rnd(f - c, k), literal
     - 646 ps, 28 gates
     - 546 ps, 24 gates
     - 593 ps, 25 gates
     - 492 ps, 24 gates

The whole design, carry-save form unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - merge
     - worst path into ``fold_cor_data``
     - from the slot select
     - from the blend's flops
     - cells in the design
   * - one cycle
     - 962 ps, 26 gates, slack +0.3 ps
     - the worst path
     - none
     - 81,582
   * - one cycle, one-chain form
     - 994 ps, 29 gates, slack -32.2 ps
     - the worst path
     - none
     - 80,285
   * - blend in its own cycle (the RTL)
     - 936 ps, 28 gates, slack +25.0 ps
     - 445 ps, 12 gates
     - 936 ps, 28 gates
     - 81,719

Gates are counted from the launching flop to the capturing one.

The half-lane alone fits with room in every form, but the whole design does
not keep that depth. The ABC area script runs ``map`` without a delay target,
because Yosys passes ``-D`` only into its own scripts. Without a target, area
recovery can slow every path up to the longest path of the whole network in
ABC's delay model, and that is what the whole-design figures show: the merge
stage comes out near 1.0 ns in any form, with the blend's carry again a chain
of AO21 and MAJ gates. In the one-cycle merge the carry-save form gains 32 ps
and 3 gates for 1,297 more cells. We also tried keeping every prefix level of
the adder as a net (``keep``), which reached 913 ps for 4,336 more cells, and
did not adopt it.

The same holds with the blend in its own cycle. The slot select now ends at
445 ps, but the blend alone is mapped to 28 gates and 936 ps, so the whole
design gains only 25 ps before wires. In the ECO layout on release 2.2 the
worst path took 486 ps in the released select tree and 901 ps in new gates
after repair, and only the first part leaves the stage. The ECO layout has not
been rebuilt with the two-cycle merge. If the new gates keep that delay, a
flop's clock to output (about 50 ps) and 901 ps come to about the 950 ps that
the path had from clock pin to required time, so the stage would sit near zero
slack at placement and short of the project's 80 ps margin there. The
remaining lever is a delay target for the new logic in the ECO's synthesis.
This is open in the design review (S5).

Clocks and resets
-----------------

``clk_mod`` runs the whole datapath. ``clk_frm`` runs only the ingress, the CRC
check, the packet buffer and the write side of the frame store, in the west
region. They cross only at:

* the frame store: register-file data, Gray-coded pointers through ``cfr_sync``,
  and per-word sideband flops qualified by the write pointer
* the configuration handshake: the held packet and its fence pointer, qualified
  by a request and acknowledge through ``cfr_sync``, and the reject bit,
  qualified by the acknowledge
* each domain's reset state, through ``cfr_sync``

Every crossing is bounded at 1.0 ns (set_max_delay -ignore_clock_latency) with
its hold check removed. Every flop has a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset. Each reset is captured by a flop at
the north edge and fanned out through two more register stages. The data flops
of the packet buffer have no reset and their clock gate does not open on reset,
so a packet that the clk_mod side is applying is never disturbed by
``rst_frm_n``.

Clock gates are ``cfr_clock_gate`` wrappers over ICGx1 with the test enable on
``scan_en``. There is one for each symbol-stage group, the tap registers, the
packet buffer, the fold unit and the centroid pipeline. The domain's reset is
ORed into every gate's enable but the packet buffer's, so reset reaches the
flops behind a closed gate. The enables take their own copy of the last reset
stage (``gate_rst``), a second register beside ``rst`` that drives only the
gates. ``rst`` reaches about 10,000 loads through six buffer levels, and on that
tree the centroid gate's enable missed the routing margin by 24.6 ps (run 06b),
since a gate is clocked near the root, some 220 ps before the registers that
launch its enable. The copy's register holds the inverse of ``rst``, so that
synthesis cannot merge the two.

Scan is added after synthesis: every flop becomes SDFH, and chains are stitched
by location, eight in clk_mod and two in clk_frm, about equal in length and
shifted at 100 MHz. No chain ends on a synchronizer's first stage. Once the
clock tree exists, each chain keeps its flops but is walked leaf net by leaf
net, so that almost every shift hop joins two flops on one leaf buffer and sees
no skew. On run 05's tree that cut the hops between leaf nets from 5,787 to
1,193, and those hops had taken 2,260 of the hold-buffer chains.

Clock trees
~~~~~~~~~~~

Each clock has one tree from its port, built by TritonCTS in the flow's clock
step, with these settings and targets:

.. list-table::
   :header-rows: 1

   * - item
     - setting or target
   * - insertion delay at SS, at the latest register
     - at most 320 ps on clk_mod, 220 ps on clk_frm
   * - skew at SS, over all registers of a clock
     - at most 80 ps
   * - slew at every pin of the tree, every corner
     - at most 60 ps (``set_max_transition -clock_path`` in both modes)
   * - port registers
     - within 30 ps of the mean arrival (review R5)
   * - buffers
     - BUFx12, BUFx8 and BUFx4, SLVT; drivers up to BUFx24 where a net is slow
       (see below); gate delay chains and own register buffers BUFx4, LVT
   * - leaf clusters
     - at most 20 sinks within 30 um
   * - clock wires
     - M4 and above, estimated as M5 before routing
   * - SRAM clock pins
     - each through a BUFx12 of its own, fed from the nearest net one level
       above the register leaves
   * - clock gates
     - each ICGx1 is placed with its enable logic and heads a sub-tree of its
       own flops, delayed by a buffer chain on its clock pin until the mean
       arrival of its flops is within 10 ps of the clock's own tree
   * - moved port registers
     - on a leaf within 30 um, through a BUFx4 of their own beyond 12 um
   * - far registers
     - more than 75 um from their leaf driver: a BUFx4 of their own beside
       them, before the balancing

One slew limit holds for every pin of the tree: buffers, clock gates, delay
buffers, SRAM clock buffers and the register and macro clock pins. The clock
pins need 60 ps at every corner, and a slower edge inside the tree makes each
stage's delay depend more on supply noise and on variation than the flat 5%
derate allows, so the trunk is held to the same figure. The SDC states it with
``set_max_transition -clock_path``, which OpenSTA stores but does not check on
clock pins, so the clock report judges it at every tree pin, each corner and
mode, and ``make signoff`` fails where one is over. The tree builder left the
nets one level above the leaves at up to 89 ps at SS on run 11's estimate
(106 ps after routing), so the clock step repairs the tree to 45 ps at SS on
its estimate, which read up to 19% under the routed slew on those nets. A net
over that gets the next larger driver, up to BUFx24. A net still over at BUFx24
owes its slew to a long wire, and its loads are split between two BUFx16f at
the centres of their halves. A net driven from the port gets one buffer beside
the port. The repair runs before the gates are balanced and once more on the
final tree.

Insertion delay is stated at the latest register, since a top-level tree is
balanced against each block's earliest and latest sinks. In run 10 the mean at
SS rose from 298.7 ps (run 09) to 315.9 ps. The tree builder had put three
delay buffers at the root of clk_mod's register tree where it put two in run
09, to match its estimate of the gated sub-trees' latency on the new
placement, and the gate balancing then raised every gated group to that free
tree (319.3 ps in run 09, 337.9 ps in run 10, late arrival at SS on the
clock step's estimate). The floor is set by the slowest gated sub-trees, the
fold's 1,191 registers and the trial filter's 527 product registers behind
three levels of gate tree: without any of the tree builder's delay buffers
they still arrived at 342 ps on run 11's placement, so removing those buffers
gained nothing. The tree's buffers are therefore SLVT. On run 11's placement,
with the slew repair above, that lowered clk_mod's insertion after the tree
from 337.4 to 313.6 ps at the latest register (mean 318.5 to 280.0 ps) and
clk_frm's from 223.2 to 193.9 ps, with the worst tree pin at 44.6 ps (clock
report on trials of the clock step alone, recorded in run 12's record).

The leaf size is set by slew. In run 05 the tree builder chose leaves of up to
30 sinks over 50 um, and one of them gave 76.7 ps at three clock pins at TT.
The figures that each run reached are in its record in ``runs/``.
The SRAM clock pins are taken off the clock nets before the tree is built and
join the register tree after it. Left to the tree builder, the macros got a
tree of their own, clocked apart from the flops beside their pins, and every
macro input needed hold buffers. An SRAM clock pin loads 25 fF, as much as a
whole leaf of 20 flops, so a pin hung on a leaf net slowed the edge at that
leaf's flops past the slew limit (run 06a, 72.3 ps at TT). Each pin therefore
has a BUFx12 beside it, fed from the nearest net one level above the leaves,
which clocks it about as late as the flops around it.

The tree builder balances a gated sub-tree against the free tree only coarsely.
In run 06b the flops behind 42 of the 46 clk_mod gates were clocked 10 to 57 ps
before the 1,520 flops on the clock's own tree (mean 339 ps at SS after the tree), which
cost every path into a gated group that much setup and put hold buffers on every
path out of one. After the tree, each gate whose flops arrive more than 10 ps
early gets BUFx4 cells in series on its clock pin, one for about 20 ps, and the
chain is measured and lengthened in up to three rounds.

Before that, far leaves are brought in. The tree builder can hang a leaf buffer
on a branch whose driver is far away: on run 08's placement with hold repair at
placement, one clk_mod branch ran 127 um north through a wire buffer to a leaf
of 17 registers, clocked 60 ps after the mean, and the skew rose from 42 to
91 ps at SS. A leaf buffer of a clock's own tree whose input is clocked more than
20 ps after the median of the leaf inputs moves to the nearest pin, within
40 um, of another net one level above the leaves whose arrival there is nearer
that median. Buffers left driving nothing are removed.

Far registers come next. The tree builder puts a register in the nearest
cluster of its own gate, however far that is: in run 10 two clip-stage
registers hung 86 um from their leaf buffers, whose other registers lay within
20 um, and one read 60.2 ps of clock-pin slew at TT after routing. A register
more than 75 um from its leaf driver gets a BUFx4 of its own beside it, fed from
the same net (registers of one net within 15 um of each other share one). The
buffer makes it later, so the balancing below may move it onto a nearer net;
a far buffer that is then left driving nothing is removed.

Port registers are then balanced. A port register more than 20 ps from the mean
moves to a leaf behind the same gate whose arrival is nearer the mean. Beyond
12 um from the leaf's driver it gets a BUFx4 of its own beside it, because the
long branch alone gave 70.3 ps of slew at TT in run 06b. A net one level above
the leaves is timed at its pin nearest the register. Any other register more
than 35 ps from the mean is moved the same way, since the tree builder can hang a
register on a net above the leaves (56 ps early on the same placement).

The port budgets count from the register nearest the mean arrival, chosen when
the SDC is read, so the clock step reads the SDC only after this balancing and
before its timing repair, as sign-off chooses on the final layout. Read before
the balancing, the chosen register moved 6.6 ps off the final mean at FF and the
repair saw an input's hold 3.6 ps better than sign-off did.

Unit interfaces
---------------

Internal signals between units, all on ``clk_mod`` unless stated. A valid
signal is high for one cycle per symbol or sample.

.. list-table:: symbol source to mapper and block timer
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - bits
     - meaning
   * - ``sym_valid``
     - 1
     - a symbol is taken
   * - ``sym_fill``
     - 1
     - it is a fill symbol
   * - ``sym_label``, ``sym_slot``
     - 8, 2
     - label and slot
   * - ``sym_flag``
     - 1
     - label 0 of a word whose beat had ``frm_tuser[3]`` set
   * - ``sym_bank``
     - 1
     - tap bank of this symbol
   * - ``sym_adapt``
     - 1
     - adaptation enable in force for this symbol

.. list-table:: context to trial filter (corrected symbol and its side bits)
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - bits
     - meaning
   * - ``cs_valid``
     - 1
     - a corrected symbol a(n)
   * - ``cs_i``, ``cs_q``
     - 16, 16
     - a(n)
   * - ``cs_side``
     - 14
     - {fill, bank, accept, start, acc, context[8:0]}: fill symbol, tap bank,
       boundary accepted, boundary symbol, accumulates, context

.. list-table:: correct to centroid
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - bits
     - meaning
   * - ``pe_valid``
     - 1
     - the projected error z(m) of one symbol, in symbol order
   * - ``pe_i``, ``pe_q``
     - 16, 16
     - z(m)
   * - ``pe_side``
     - 14
     - the symbol's ``cs_side``

.. list-table:: tap loader to filters and clip
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - bits
     - meaning
   * - ``tap_load_valid``
     - 1
     - write one entry of a bank
   * - ``tap_load_bank``
     - 1
     - bank written
   * - ``tap_load_index``
     - 5
     - 0 to 15: tap t[index] in bits 13:0 of the data; 16: clip threshold
   * - ``tap_load_data``
     - 16
     - tap or threshold
   * - ``final_bank_valid``, ``final_bank``
     - 1, 1
     - from the final filter: an output was computed with this bank

.. list-table:: configuration apply to the stores and adaptation
   :header-rows: 1
   :widths: 24 10 66

   * - signal
     - bits
     - meaning
   * - ``pts_wr_valid``, ``pts_wr_addr``, ``pts_wr_data``
     - 1, 8, 128
     - points word write request, held until ``pts_wr_ready``
   * - ``pts_wr_ready``
     - 1
     - the mapper wrote the word in this cycle
   * - ``cor_wr_valid``, ``cor_wr_addr``, ``cor_wr_data``
     - 1, 7, 128
     - corrections word W for both copies, held until ``cor_wr_ready``
   * - ``cor_wr_ready``
     - 1
     - the context unit wrote both copies; one cycle
   * - ``pts_idle``, ``cor_idle``
     - 1, 1
     - no label symbol is between its take and its points (corrections) read
   * - ``adapt_en``
     - 1
     - adaptation enable register; its fall abandons the fold and clears the
       pairs
   * - ``adapt_stopped``
     - 1
     - adaptation is disabled, no fold runs and the pairs are clear
   * - ``fence_hold``
     - 1
     - to the symbol source: the head word is behind a packet not yet applied
   * - ``adapt_step``
     - 2
     - ECO release: adaptation step register, written by every control packet
       from ``base_high[5:4]``, which holds header bits 13:12 for every packet
       type, so no second flop repeats them; taken with each symbol as
       ``sym_step``, ``map_step``, ``held_step``
   * - ``fold_step``
     - 2
     - ECO release: from ``cfr_context`` to ``cfr_fold``, the step of the last
       accepted boundary, held for the whole fold

Floorplan
---------

The outline is a rectangle of aspect 1.25:1, long side east-west, sized from
the area after scan substitution plus the macros at 54% utilization and fixed
at RTL freeze. Signals use M1 to M7, supplies M5 to M9 above the M1/M2 rails
(see *Power*).

**RTL freeze.** The RTL is frozen at commit bebf5a8 (the fold's split product,
the last change). From the frozen netlist (run 05) we get:

* 76,166 cells after synthesis, 72,140 without buffers and ties, 9,345 flops;
* 10,415.5 um2 of cells after scan substitution and 6,267.5 um2 of macros;
* at 54% and 1.25:1, a core of 196.830 x 157.140 um and a die of
  198.990 x 159.300 um (31,699 um2, aspect 1.249, 53.9% at the floorplan).

The floorplan script sets this core from then on. Any RTL change from here on
needs a reason from a report, a review or a failing test, written in its
commit.

Run 05 missed the placement setup margin by up to 95.3 ps in the filter,
clip and fold arithmetic, so those stages were rebuilt on carry-save products
after the freeze (see *Pipeline and latency*). Synthesis of the changed RTL
gives 78,054 cells and 10,925 flops. The outline stays as frozen, so the
starting utilization rises to about 55.7%.

* Frame store: both register files on the west edge, stacked near mid-height,
  pins facing east. The lower one is in R180 and the upper one in MY, so both
  read-data groups meet at mid-height where the read head sits. The pin order
  interleaves the domains, so small clk_mod groups sit at each macro's read
  address and control pins. The ``frm_`` pins are on the west edge beside them,
  with the rest of the clk_frm logic north and south of the pair.
* Points and corrections stores side by side against the north edge in the west
  half. The points pins face west toward the label source, the corrections pins
  east toward the context logic.
* Tap store: north edge near the middle, between the trial and matched filters.
* Centroid pairs: a row of four against the south edge, flush with the east core
  edge, in two back-to-back pairs whose pins face a shared channel. The row
  reaches as far west as the four macros and their two 14 um tap-row channels
  need (97.3 um from the core's west edge, 2.2 um past the middle), and stays
  clear of the north macros in x.
* Logic runs west to east through the middle band: mapper and context, trial
  filter, clip, matched filter and subtract, then the final filter at the east
  edge with the ``smp_`` pins and ``sym_strobe``. ``clk_mod``, the resets, the
  status and the scan pins are on the north edge.
* Macros sit flush with the core edge, because rows under 14 um beside a macro
  get no taps. Every macro pin edge has room for hold buffers.

The macros cover 6,270 um2 (2 x 281, 2 x 1,404, 4 x 702 and 88). The die size at
54% is derived in ``runs/`` from the first netlist after scan substitution.

**RTL change after run 11.** The RTL changed once more, so that its register
names agree with the netlist's. The RTL-to-layout check pairs registers by
name, and on the layouts of runs 09 to 11 it could not pair a few hundred of
them, so it reported the registers and macro inputs behind them as different.
We changed the RTL, not its function:

* Unpacked register arrays are packed vectors now (tap banks, symbol and error
  lines, filter products and adder-tree rows, clip products and errors, the
  fold's partial products and mean slots, clip thresholds, frame-store
  sideband). The RTL reader and the memory passes of synthesis flattened
  them into different names, and one fold memory read gained a flop without a
  name.
* A register that only repeated another one is gone, and its readers take the
  kept register. This covers the symbol source's taken flag (``sym_valid``),
  the centroid's first-stage pair and context (``last_pair``,
  ``last_context``), the low bits of the configuration word address
  (``next_adapt``, ``copy_roll_off``), the context's delayed swap pulse (the
  ``sts_block_swap`` port flop), bit 0 of the clip magnitudes (in ``s1_pass``),
  the upper register file's address and data flops (one set in the frame
  store now) and the tap store's write-data flops (the points store's).
* Bits that are always zero are not registered. In a product14 carry row these
  are bits 0, 1, 3 and 5, so the trial and final filters' ``m_product`` and the
  fold's ``partial`` keep the carry row apart from the sum row without them,
  and the adder-tree carry row ``t_tree_carry`` starts at bit 2.

No register-to-register path gained logic. Synthesis gives 77,281 standard
cells (run 11: 77,653) and 10,926 flops. Every flop but 26 ``cfr_sync`` stages
has a register of the same name in the RTL. Those keep the ``stage`` array,
whose first-stage names the scan scripts look for: a one-bit stage is
``stage[0]`` in the RTL and ``stage[0][0]`` after synthesis, and a last stage
takes the name of the net it drives. The check pairs them all the same.

On the floorplan database of that netlist, signoff's rtl check passes
(11,001 of 11,001 registers and 907 of 907 macro inputs proved equal to the
RTL) and so does equiv. Seven low-order bits of ``u_clip.s5_product`` and
``s8_error`` have no partner there, because synthesis drops them, and the
check proves them instead. The matched filter's products and tree, and the
clip's products and errors, still register constant bits that synthesis
removes.

The bench, coverage and mutants checks, ``make model-check`` and
``make four-state`` pass on the changed RTL. The mutant check draws from the
new RTL and leaves other survivors than run 11's (``u_clip.s5_over`` stuck at 1
and one bit of ``u_matched.p_tap`` stuck at 1, besides ``config_ready``), at the
same scores. Two bench stretches now catch those two (*Mutants* below). Placement, routing and the layout checks were not run on
the changed RTL.

Power
-----

We plan on the requirements' macro figures, about 16 mW (2 x 3.0, 4 x 1.8,
2 x 1.2 and 0.4), and roughly 35 mW of logic at TT, about 2.2 W/mm2 over the
planned die. The IR-drop limit is 3% per rail, 21 mV at 0.70 V, counted from the
block's M9 feed points to the cells' rails. The chip's drop from the package to
the bumps is the chip's own budget and adds to it.

Current by region
~~~~~~~~~~~~~~~~~

The grid is sized on the sign-off power of run 05 (74.0 mW at TT on the
workload, 105.8 mA per rail), in which each macro carries its Liberty power plus
its planning figure:

.. list-table::
   :header-rows: 1

   * - region
     - power (mW)
     - current (mA)
     - area (um2)
     - density (uA/um2)
   * - logic, over the core outside the macros
     - 29.2
     - 41.7
     - 24,660
     - 1.7
   * - tap store (64x28)
     - 3.2
     - 4.6
     - 88
     - 52
   * - each frame-store register file (128x64)
     - 5.7
     - 8.1
     - 281
     - 29
   * - each centroid pair macro (256x64)
     - 4.6
     - 6.6
     - 702
     - 9.4
   * - points and corrections stores (256x128)
     - 5.8
     - 8.3
     - 1,404
     - 5.9

The macro figures are estimates, because the macros have typical-only views and
no characterized power.

Drop budget and grid
~~~~~~~~~~~~~~~~~~~~

We split the 21 mV per rail into 1 mV for the M1/M2 rails, 5 mV for the M5 to M7
straps and the macro joins, 10 mV for the M8/M9 mesh around the feed points, and
5 mV of reserve. The resistances are the kit's sheet values (0.40 ohm/sq on M7
to M9, 0.38 on M6, 0.46 on M5) and per-cut via values (6.3 ohm on V8, 8.2 on V6
and V7, 11.8 on V4 and V5).

* Feed points. The chip's bump grid has a 50 um pitch and one net per bump, so
  VDD and VSS take alternate sites (a checkerboard) and each net has six sites
  over the block, 17.6 mA each. Each bump lands on a pad of about 16 um that
  joins every M9 strap of its net beneath it (``integration.rst``).
* M8/M9 mesh. The drop that spreads from a feed of current I into a mesh of
  sheet resistance Rs is I Rs / (2 pi) ln(R / r0), from the pad radius r0 to the
  radius R that the feed serves. With 2.0 um straps (the widest that M8 and M9
  allow) at a 6.0 um pitch per net, Rs = 0.40 x 6.0 / 2.0 = 1.2 ohm/sq. Each
  site serves about 5,000 um2 (R = 40 um), so for r0 = 8 um the drop is
  5.4 mV, and the sites at the die's corners serve about half as much area
  again, which brings the estimate to about 8 mV. The old mesh (1.6 um straps
  at 10.8 um, twelve feeds per net, each one 1.6 um point) gives 13 mV by the
  same formula, close to the 11.1 mV mean drop that run 05 measured.
* M5 to M7. M7 straps of 0.544 um at 5.4 um join the M8 mesh to the M6 straps
  (0.288 um at 5.4 um), and those reach the M5 straps (0.12 um at 5.4 um). No
  strap carries current further than half an M8 pitch, and M6 to M8 has no via
  stack, so no M6 or M7 shape is wider than the 0.64 um that those layers allow
  (run 05's M5-to-M8 stacks left 252 M6.W.2 markers).
* Rails. A 5.4 um run of the 0.018 um M1 and M2 rails carries about 5 uA, and
  drops under 0.1 mV between two M5 straps.
* Macros. Their supplies are M4 strips across the full width, 0.77 um apart for
  each net. M5 straps of 0.12 um at 1.08 um over every macro join each strip
  seven times on the register files, 13 times on the tap store and 15 times on
  the 256-word macros, so a macro's
  current reaches M6 over its whole width. The tap store, with the highest
  density, is the worst point of the block: only one M6 strap of each net
  crosses its 6 um height.

On run 05's placement and power, with the checkerboard feed points, the grid
gives a worst drop of 12.0 mV (1.71%) on VDD at the tap store and 9.4 mV
(1.35%) on VSS, and mean drops of 3.0 and 2.8 mV. The sign-off figures of the
current run are in ``runs/``.

Port budgets
------------

The budgets count from the mean clock arrival at the registers. On the east
edge the output delay is 650 ps of the 1,000 ps period, which leaves 350 ps for
clock-to-output, 30 ps of uncertainty and 5% derate on the path, so about
180 ps for the wire from the flop to the pin at SS. The ``smp_`` flops are
therefore placed at the east edge, of the fastest flop type, and drive their
pins through one buffer. The strobe arrives with 350 ps left and goes into one
flop at the edge. Port flops are clocked within 30 ps of the mean arrival, on
leaf branches balanced with the rest of the tree.

Verification
------------

The testbench ``tb/goldenrod_cfr_tb.sv`` drives both clocks from the case files
in ``tests/cases/``, which ``model/gen_cases.py`` writes from the reference
model, and compares every sample that the model fixes. It also counts the
status pulses and holds the handshakes to ``interface.rst`` in every cycle:
``frm_tready`` and ``sts_cfg_error`` low while the clk_frm logic is in reset,
``frm_tready`` low from the fifth ``clk_frm`` cycle after ``rst_mod_n`` falls
until the clk_mod logic has left reset, ``smp_valid`` and the clk_mod status
low in reset and known after it, the ``sts_underflow`` pulse four cycles after
each strobe that makes a fill symbol, and one latency for every symbol taken
at the full rate. The latency is measured, never held to a figure, so a deeper
pipeline needs no change in the bench. Sign-off runs the bench as twelve runs,
the most it accepts, so new cases go into the existing runs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it covers
   * - ``workload``
     - 7,400 symbols with adaptation, roll-off and threshold changes, a taps
       packet, boundaries at strobe spacings 3, 4 and 5; throughput and latency
   * - ``config``
     - eight bad packets (length, CRC, type, payload count), a dropped and an
       applied corrections packet, labels inside packets
   * - ``strobes``
     - spacings 2, 3, random 2 to 9, and strobes one cycle apart
   * - ``underflow_full``
     - fill symbols from an empty store, back-pressure from a full one
   * - ``reset_mod``
     - ``rst_mod_n`` alone, see below; random start (seed 11)
   * - ``reset_frm``
     - ``rst_frm_n`` alone, see below; random start (seed 12)
   * - ``reset_both``
     - both resets, see below; random start (seed 5)
   * - ``rolloff``
     - roll-off changes, two control packets back to back, then set 7 and a
       positive outer tap (below)
   * - ``slot_reload``
     - points packets fenced between labels of one slot, then saturating
       corrections, clipped and unclipped (below)
   * - ``fold_flag``
     - boundaries forced by ``frm_tuser[3]``, adaptation stopped and started,
       corrections packets dropped and applied
   * - ``one_context``
     - one context across two boundaries, bypass at spacings 3 and 4
   * - ``boundaries``
     - ``rst_mod_n`` mid-block, boundaries at spacings 5 and 2; random start
       (seed 13)

A random start sets every flop and memory bit of the Verilator model from its
seed (``+verilator+rand+reset+2``). The other runs start from zeros.

Two runs end with stretches added for arithmetic corners that no roll-off set
or corrections table reaches. Each stretch was appended behind the ones before
it, and the earlier part of each run is unchanged.

* ``rolloff`` loads tap set 7, which is set 0 with taps 4 and 5 set to -7,000
  and -6,500, and plays 240 symbols on it. Their multiplier bits 13 to 11 are
  100, so the top Booth digit of lane 2 is -2 in every filter that uses them.
* ``rolloff`` then loads set 4 as set 0 with the outer tap (tap 6) at +147
  and plays 272 symbols on it at set 0's threshold. Every calibrated set has
  an outer tap between -512 and -1, whose bits 13 to 9 are all set, so this
  is the only stretch in which the matched filter's outer lane multiplies by
  a tap with bit 9 clear.
* ``slot_reload`` writes corrections word 0 (contexts 0 to 3) with +/-32,000
  in each lane, signs chosen so that every lane saturates one way in ``i``
  and in ``q``, and plays 240 symbols of slot 2 whose rings repeat 0, 0, k.
  Every third symbol then falls in context k.
* ``slot_reload`` then sets the threshold to 0xFFFF and plays 240 more
  symbols of the same pattern. The clip stage must return a zero error for
  178 trial samples that have a component of magnitude 16,384 or more, where
  a sample taken as clipped with its gain limited would give the rounded
  x / 32,768, which is one LSB. No other stretch passes such a sample
  unclipped.

The ECO release's bench (``eco/adaptation_step.patch``) appends two more
stretches for the adaptation step, again with the earlier part unchanged:

* ``one_context`` goes on for 6,000 random labels with adaptation at steps 1,
  2 and 3. The packets that set 2 and 3 come two words behind an accepted
  boundary, before its fold starts, so that fold must keep the step before.
* ``fold_flag`` goes on with adaptation stopped, loads a tap set with every
  tap at 8,191, writes contexts 0, 1 and 64 with +32,767 and context 8 with
  -32,768, and plays slot 2 with 128 isolated ring-1 symbols a block at a
  clip threshold of 0. Each trial sample beside such a symbol saturates high,
  so z is +32,767 in context 8 and its fold value is f = +32,767 against
  c = -32,768. The fold at k = 0 writes +32,767 into one copy, the fold at
  k = 3 writes -24,576 into the other. The last block plays on set 0 without
  clipping, with ring-2 symbols that read context 2, which had n = 0 in the
  k = 3 fold.

The generator records each fold write of note (a move at each step, a
negative difference that rounds, the dead zone, a lane with n = 0, the
extreme pair, a step kept while a packet changes it) and fails when a later
symbol does not read one that the run is meant to show.

Resets
~~~~~~

Every reset in every case is held low for exactly the specified minimum of 16
cycles of its own clock, and the bench refuses a case with a shorter one. The
first reset of every run applies both at once.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - requirement
     - bench run
     - what it checks
   * - a reset of one domain alone
     - ``reset_mod``, ``reset_frm``
     - samples against the model after each reset: pipelines and store
       emptied, tap banks loaded again by a control packet, and a packet caught
       by the reset applied whole, cut or dropped without harm to the words
       that later labels read
   * - no port accepts a transfer in reset
     - every run
     - the ``frm_tready`` and status windows above, a strobe in the first
       cycle after ``rst_mod_n`` ignored
   * - each reset alone in mid-traffic
     - ``reset_mod``, ``reset_frm``
     - ``rst_mod_n`` while strobes at spacings 2 and 3 take labels;
       ``rst_frm_n`` while label beats flow and strobes at spacings 2 and 3
       run
   * - an access in the first cycle after the reset
     - ``reset_mod``, ``reset_frm``, ``reset_both``, ``boundaries``
     - after ``rst_mod_n``: a strobe in the first cycle (ignored), a strobe in
       the second cycle (taken), a control packet and labels offered in the
       first ``clk_frm`` cycle; after ``rst_frm_n``: a taps packet, and a
       control packet and labels, offered in the first cycle. The control
       packets change the roll-off of the samples that follow, so a lost or
       early beat shows.
   * - minimum length, alone and together
     - every run
     - 16 cycles throughout; both together at the start of each run and in
       ``reset_both``
   * - random start state
     - ``reset_mod``, ``reset_frm``, ``reset_both``, ``boundaries``
     - four seeds, each run from reset to its end
   * - each cycle of a transfer between clocks
     - ``reset_frm``, ``reset_both``, ``reset_mod``
     - ``rst_frm_n`` at 16 offsets across a points packet's application;
       both resets at 16 offsets across a packet handshake; ``rst_mod_n`` at
       each clk_mod cycle from 10 to 49 after a points packet's last beat, and
       from 1 to 16 after the strobe that takes a word's last label (the read
       pointer's crossing). Each swept packet rewrites words that the store
       holds, so a cut or repeated write is harmless and a damaged word shows.

Known gaps:

* ``rst_mod_n`` never starts within 10 cycles of a beat. The model cannot
  tell whether such a beat lands before or after the reset, so the write
  pointer's crossing to clk_mod is not swept under ``rst_mod_n`` alone, and the
  packet sweep starts 10 cycles after the last beat.
* No beat is offered while ``rst_mod_n`` is low, and apart from the packet
  sweep the clk_frm stream is idle around every ``rst_mod_n`` alone.
* The sweeps step in whole clk_mod cycles from a barrier, and the two streams
  meet a barrier up to a cycle or two apart, so an offset is not tied to one
  phase of ``clk_frm``.

The bench's own checks have bad inputs in ``tests/bench_faults/``: each patch
breaks one rule of ``interface.rst`` or one result of the arithmetic in a copy
of the RTL, and ``tests/bench_faults/run.sh PATCH +test=NAME`` passes only when
the bench fails on it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - patch
     - run
     - what fails
   * - ``slow_ready_fall.patch``
     - ``reset_mod``
     - one more synchronizer stage on the clk_mod reset state keeps
       ``frm_tready`` high past the window after ``rst_mod_n`` falls (the
       window before this bench allowed it)
   * - ``late_first_strobe.patch``
     - ``reset_mod``
     - the symbol source ignores the strobe sampled in the second cycle after
       ``rst_mod_n``; one ``sts_underflow`` pulse is missing
   * - ``ready_in_frm_reset.patch``
     - ``reset_frm``
     - ``frm_tready`` follows the ingress in reset unless a beat waits
   * - ``clip_over_stuck.patch``
     - ``slot_reload``
     - the clip stage takes every sample as over its threshold from stage 6
       on (mutant 13 of *Mutants*)
   * - ``outer_tap_bit.patch``
     - ``rolloff``
     - bit 9 of the matched filter's outer-lane tap reads 1 (mutant 27)

Mutants
~~~~~~~

Sign-off's mutant check draws from the RTL as it stands after the
register-name change. We ran it as ``signoff run signoff/goldenrod_cfr.toml
--only lock,design,bench,coverage,mutants -j 4`` (signoff 1.6d), first on
commit 0e029e7 and then with the two stretches of 315b3ef:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - 0e029e7
     - 315b3ef
   * - all modules (26 of 30 needed)
     - 28 of 30, survivors 13 and 27
     - 30 of 30
   * - control logic (14 of 20 needed)
     - 19 of 20, survivor 102
     - 19 of 20, survivor 102

Both draws set aside mutants 5, 7, 18 and 23 by rule (RAM idle pins, unused
reads, word order or scan mode) and drew others in their place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - outcome
   * - 13: ``u_clip.s5_over`` stuck at 1 (``cfr_clip.sv``, stage 5)
     - Caught by ``slot_reload``. Every later stage then takes the sample as
       over its threshold. For a sample at or under the threshold the gain is
       limited, so the factor is 0 and only the extra row's x is left, and the
       error is the rounded x / 32,768. That is zero unless a component has a
       magnitude of at least 16,384, and at the calibrated thresholds (about
       5,600) every such sample is clipped anyway. The new stretch plays
       saturated contexts at threshold 0xFFFF, and the mutant gives 245
       sample mismatches there. ``clip_over_stuck.patch`` is the same fault
       in the source.
   * - 27: ``u_matched.p_tap`` bit 51 stuck at 1, which is bit 9 of the
       outer lane's tap (``cfr_matched.sv``, pre-add flops)
     - Caught by ``rolloff``. The outer lane multiplies by tap 6, which is
       -78 to -219 in every calibrated set, so bit 9 was always 1. The new
       stretch loads a set with tap 6 at +147, where the mutant adds 512 to
       the tap, and it gives 87 sample mismatches. ``outer_tap_bit.patch``
       is the same fault in the source.
   * - 102: ``~rst`` stuck at 1 in ``u_cfg_check.config_ready``
     - Proved to change no output of the packet check, so no port can show
       it. In the first cycle of a reset the mutant takes a configuration beat
       that still sits in the port flops and writes it into the packet buffer
       when no packet is held. The reset drops the packet it belongs to, and
       the next good packet writes every word that it uses before it raises
       its request. The proof ``ready_reset`` runs the ingress and the packet
       check twice, original and mutant, from any state through a 16-cycle
       reset, with every input free but changing only at a ``clk_frm`` edge
       and the reset held for its minimum: ``frm_tready``, the label words,
       the request, the error pulse
       and the buffer state are equal in every cycle, the held packet is equal
       while its request is up, and the mutant never changes a held packet.
       It is a k-induction (depth 8, Yices) with invariants that relate the
       two copies. Its bad variant, whose ready also ignores a held buffer,
       fails on ``frm_tready``. On 315b3ef the proof passes and the bad
       variant fails, 149 s together.

The proofs are in ``tests/formal/`` and run with SymbiYosys under
``tests/formal/run.sh``. A proof builds the mutant from the RTL as sign-off
draws it, runs it beside the original unit on the same inputs, and has a bad
variant that must fail. The proofs are on the unit alone. That the clk_mod
side reads the held packet only during its handshake follows from *Requests on
one resource* in ``interface.rst`` and the handshake in ``cfr_cfg_apply``, and
is not part of the proof.

Run 11's draw, on the RTL before the register-name change, left two more
survivors that the current draw no longer picks. Their proofs stay in
``tests/formal/``, and ``run.sh`` still finds each mutated line once in the
current RTL. They were not run again for the stretches above:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor of run 11
     - outcome
   * - ``cfr_centroid``: ``active_pair`` stuck at 0 in the stage-1 compare of
       ``old_pair_busy``
     - Kept as a survivor. The mutant sees the unit busy while stage 1 holds a
       symbol of pair B. When a boundary into pair B finds the old pair
       already drained (strobe spacing 4 or more before it), the fold starts
       one cycle late. The proof ``fold_start`` shows that the mutant starts
       every fold in the same cycle as the design or one cycle later, never
       earlier, and that ``pair_busy`` differs only in that cycle, so no fold
       reads a sum before its last write (ABC PDR, read data of the pair
       macros free, symbols two cycles apart). Its bad variant forgets stage 3 of
       the drain, starts early and fails. The delay can reach a port only
       through a boundary that reads the corrections store in the very cycle
       that the fold ends. The fold's length is left open here (about 1,300
       cycles), so the model cannot place such a boundary and no case can
       catch the mutant.
   * - ``cfr_matched``: bit 2 of the reset value of ``error_i[7]`` inverted
     - Proved to change no output with ``scan_en`` low. The stale value
       leaves the 12-entry error line after five shifts, while the first beat
       after a reset needs three instants, each followed by its phase-1
       error, so at least six shifts come first. The error line is read only
       into the pre-add flops, which load only on a beat. The proof
       ``reset_line`` runs both units from any state through a 16-cycle
       reset, with a phase-1 error in the cycle after each phase-0 error
       outside reset (the clip stage is a fixed pipeline behind the trial
       filter's two beats) and every other input free. The pre-add flops
       (``p_valid``, ``p_group``, ``p_sum_i``, ``p_sum_q``) are equal in
       every cycle (ABC PDR, about 5 minutes). The rest of the unit is the
       same logic in both copies behind those flops, and the tap banks,
       which have no reset, are left out of the comparison because the error
       line never reaches them. The bad variant marks three instants present
       in reset and fails. Yosys leaves the read-mux leaves for the unused
       addresses 12 to 15 of the line undriven and treats them as free
       inputs, which no constant-index read selects. With ``scan_en`` high
       every clock gate opens and the value can reach the pre-add flops, but
       that is scan mode, where the netlist's scan flops take over.
