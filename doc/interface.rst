Goldenrod-CFR interface
=======================

This is what an integrator and a testbench see of ``goldenrod_cfr``: its
ports, the configuration packets that set it up, the status pulses, the
resets, and the outcome wherever two requests meet on one address or
resource. The datapath arithmetic that fixes each output sample is in
``spec.rst`` under *Datapath arithmetic*.

Ports
-----

Every output is driven by a flop at its edge, and every input goes first to a
flop at its edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 8 56

   * - port
     - dir
     - clock
     - edge
     - meaning
   * - ``clk_mod``
     - in
     - --
     - north
     - core clock, 1.0 GHz
   * - ``clk_frm``
     - in
     - --
     - west
     - framer clock, 625 MHz, asynchronous to ``clk_mod``
   * - ``rst_mod_n``
     - in
     - clk_mod
     - north
     - active-low reset of the clk_mod domain
   * - ``rst_frm_n``
     - in
     - clk_frm
     - north
     - active-low reset of the clk_frm domain
   * - ``frm_tdata[63:0]``
     - in
     - clk_frm
     - west
     - AXI4-Stream data: eight labels (label beat) or packet data
   * - ``frm_tvalid``
     - in
     - clk_frm
     - west
     - AXI4-Stream valid
   * - ``frm_tready``
     - out
     - clk_frm
     - west
     - AXI4-Stream ready
   * - ``frm_tlast``
     - in
     - clk_frm
     - west
     - last beat of a configuration packet (ignored on label beats)
   * - ``frm_tuser[3:0]``
     - in
     - clk_frm
     - west
     - bit 0: configuration beat. On a label beat, bits 2:1 give the
       constellation slot of its eight labels and bit 3 marks that the
       beat's first label starts a block
   * - ``sym_strobe``
     - in
     - clk_mod
     - east
     - one-cycle symbol strobe; each one takes one symbol
   * - ``smp_i[15:0]``, ``smp_q[15:0]``
     - out
     - clk_mod
     - east
     - output sample, two's complement
   * - ``smp_valid``
     - out
     - clk_mod
     - east
     - ``smp_i`` and ``smp_q`` carry a sample in this cycle
   * - ``sts_cfg_error``
     - out
     - clk_frm
     - north
     - one-cycle pulse for each dropped configuration packet
   * - ``sts_underflow``
     - out
     - clk_mod
     - north
     - one-cycle pulse for each fill symbol
   * - ``sts_block_swap``
     - out
     - clk_mod
     - north
     - one-cycle pulse for each accepted block boundary (copies swap)
   * - ``sts_fold_overrun``
     - out
     - clk_mod
     - north
     - one-cycle pulse for each refused block boundary
   * - ``scan_en``
     - in
     - both
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in_mod[7:0]``, ``scan_out_mod[7:0]``
     - in, out
     - clk_mod
     - north
     - clk_mod scan chains
   * - ``scan_in_frm[1:0]``, ``scan_out_frm[1:0]``
     - in, out
     - clk_frm
     - north
     - clk_frm scan chains

The scan outputs are tied low in the RTL and connected when the chains are
stitched after placement. ``scan_en`` and the scan inputs are not read by the
RTL except at the clock-gate test pins.

Framer stream
-------------

A beat is transferred in a ``clk_frm`` cycle in which ``frm_tvalid`` and
``frm_tready`` are both high. Each beat is classified by its own
``frm_tuser[0]``:

* **Label beat** (``frm_tuser[0]`` = 0). ``frm_tdata`` holds eight 8-bit
  labels, the first in bits 7:0 and the last in bits 63:56. All eight use the
  constellation slot ``frm_tuser[2:1]``. If ``frm_tuser[3]`` is 1, the first
  label starts a block. ``frm_tlast`` is ignored. The beat is written to the
  frame store as one word.
* **Configuration beat** (``frm_tuser[0]`` = 1). The beat belongs to the open
  configuration packet, which ends with the configuration beat that has
  ``frm_tlast`` high. ``frm_tuser[3:1]`` is ignored.

A label beat that arrives while a packet is open is stored as an ordinary
label and counts as ahead of that packet. ``frm_tready`` is registered. It is
low while the frame store is full, while the packet buffer holds a packet that
the clk_mod side has not finished with (a control packet once it is taken, any
other once its last word is read), and around a reset (*Resets*). The buffer's
request and acknowledge each cross a two-stage synchronizer, so after a packet
``frm_tready`` rises within 17 ns of the clk_mod side taking it or within 8 ns
of that side finishing with it, whichever is later. It does not depend on the
beat's type, so a full frame store also holds back configuration beats. The frame store holds 256 words (2,048 labels).

Symbols and samples
-------------------

Each ``sym_strobe`` takes one symbol. Strobes must be at least two cycles
apart. A strobe that comes one cycle after a strobe that took a symbol is
ignored. A strobe
takes the next label in order from the frame store. If no label can be taken,
because the store is empty or because the next label lies behind a
configuration packet that has not been applied yet, the strobe makes a fill
symbol instead and ``sts_underflow`` pulses once. For a strobe that is high in
cycle c, that pulse is high in cycle c + 4. A label beat's word reaches the
symbol source through two ``clk_frm`` stages, a two-stage synchronizer and five
``clk_mod`` stages, so a strobe sampled 11 ns or more after the beat's transfer
can take its labels. An earlier one may make a fill symbol instead. A fill
symbol has the value zero and ring 0, produces two output samples like any other
symbol, and is left out of the centroid sums and of the block count.

Every symbol produces two samples on the ``smp_`` pins: phase 0, at the symbol's
own instant, then phase 1 in the next cycle, each with ``smp_valid`` high. At
the full rate (a strobe every second cycle) the output is one sample in every
cycle. The pipeline advances with the symbols: the samples of symbol *n* appear
only after symbol *n* + 3 *S* / 2 + 1 has been taken (``S`` is the filter span,
see ``spec.rst``). At the full rate the latency from the strobe that takes a
label to its phase-0 sample is fixed. Its value is given in the README and
measured by the testbench.

Configuration packets
---------------------

A packet has 2 to 8 configuration beats. Beat 0 is the header, the last beat
carries the CRC in bits 31:0 (bits 63:32 are ignored), and the beats between
them are the payload (*P* beats, 0 to 6).

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no
reflection and no final XOR. It covers every beat but the last, header
included, fed most significant bit first, bit 63 of each beat first. A packet
checks good when the computed value equals bits 31:0 of the last beat, as
in *Open Logic olo_base_crc_check*, section *Details about DROP mode*.

The header's bits 3:0 give the type:

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - type
     - name
     - header fields and payload
   * - 0
     - control
     - bit 8: adaptation enable. Bits 11:9: roll-off set. Bits 13:12:
       adaptation step *k* (ECO release; the released design ignores them).
       Bits 15:14 are ignored. Bits 31:16: clip threshold. The payload is
       ignored. Every control packet writes all of these registers and loads
       the named roll-off set from the tap store
   * - 1
     - points
     - bits 15:8: first label address *A*. *P* must be 2, 4 or 6. Payload beats
       2k+1 and 2k+2 give bits 63:0 and 127:64 of the points word for label
       *A* + k (modulo 256)
   * - 2
     - corrections
     - bits 14:8: first word *W*. *P* must be 2, 4 or 6. Payload beats 2k+1
       and 2k+2 give bits 63:0 and 127:64 of corrections word *W* + k (modulo
       128), which is written to both copies
   * - 3
     - taps
     - bits 13:8: first tap-store word *A*. *P* must be at least 1. Beat
       k + 1 gives word *A* + 2k in bits 27:0 and word *A* + 2k + 1 in bits
       59:32 (modulo 64)

Bits that no field names are ignored, in the header and in the payload.

A packet is dropped whole, with one ``sts_cfg_error`` pulse, when it has fewer
than 2 or more than 8 beats, when its CRC does not check, when its type is 4 to
15, or when its payload count does not fit its type. A packet of more than eight
beats is consumed up to its ``frm_tlast`` beat. A corrections packet is also
dropped with the pulse when the adaptation enable register is set at its turn
(*Order of configuration and labels*). Only a packet that passes every check
writes anything. The pulse comes when the check reaches the packet's last beat,
which for a packet behind a held one is when the buffer is free. A ``rst_frm_n``
before then drops the packet without a pulse, and a ``rst_mod_n`` may drop the
pulse of a rejected corrections packet.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - register
     - bits
     - reset
     - meaning
   * - adaptation enable
     - 1
     - 0
     - 1: sums are collected, folded and the correction copies swap at block
       boundaries
   * - roll-off set
     - 3
     - 0
     - tap-store words 8r to 8r + 7 hold the set's taps
   * - clip threshold
     - 16
     - 0xFFFF
     - magnitude above which a trial sample is clipped; 0xFFFF never clips
   * - adaptation step (ECO release)
     - 2
     - 0
     - a fold writes each lane with a count as c + rnd(f - c, k), or f for
       k = 0 (``spec.rst``, *Fold*); the released design always folds as
       k = 0

The points, corrections and tap stores are SRAM and hold unknown data after
power-up. They keep their contents across either reset, except for words that a
packet cut by ``rst_mod_n`` was writing. The two tap banks of each filter start
unknown and must be loaded again by a control packet after ``rst_mod_n``. The
configuration order at start-up is: taps, a control packet (which loads them),
then points and corrections while adaptation is stopped.

In the ECO release every corrections word that labels will use must be written
before adaptation starts, because at k > 0 a fold moves a word only part of the
way from its power-up value (``spec.rst``, *Fold*).

Store words
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - store
     - address
     - word
   * - points (256x128)
     - label
     - lane *s* (bits 32s+31 to 32s) is slot *s*: bits 13:0 I, 27:14 Q,
       30:28 ring, 31 unused. All signed values are two's complement
   * - corrections (256x128)
     - {copy, context[8:2]}
     - lane *l* (bits 32l+31 to 32l) is context 4W+l: bits 15:0 I, 31:16 Q
   * - taps (64x28)
     - 8r + w
     - bits 13:0 tap t[2w], bits 27:14 tap t[2w+1] of set r
   * - centroid pairs (4 of 256x64)
     - context[7:0], macro context[8]
     - bits 24:0 sum I, 49:25 sum Q, 60:50 count, 63:61 zero

Order of configuration and labels
---------------------------------

A packet is placed in the label stream at its last beat: labels of beats
accepted before that beat are *ahead* of it and use the old settings, labels
accepted after it are *behind* it and use the new ones. Packets are applied one
at a time in the order they arrived. The clk_mod side takes each packet as soon
as it has finished the one before, without waiting for the labels ahead of it.
A packet whose predecessor is finished is taken within 6 ns of its last beat's
transfer (one ``clk_frm`` stage, a two-stage synchronizer and one ``clk_mod``
stage).

* Control packets. The named roll-off set is copied from the tap store into
  each filter's idle tap bank, with the new threshold, as soon as the clk_mod
  side takes the packet. The first symbol taken behind the packet is the first
  one shaped and clipped with the new bank in every filter. The adaptation
  enable takes effect at the same symbol. A control packet cannot start its copy
  until 3 *S* / 2 + 2 symbols have been taken behind the previous bank change,
  counting the first one that uses it, and about 60 cycles more have passed
  (about 3 *S* + 60 cycles at the full rate). Until then it waits, and so do the
  packets behind it. Strobes make fill symbols, and with no strobes they all
  wait.
* Taps packets are written to the tap store as soon as they are taken. They
  change no filter until a later control packet loads the set.
* Points and corrections packets are written after the last label ahead of them
  has read the store, and before the first label behind them reads it. The
  strobes in between make fill symbols. At the full rate, with labels behind it
  in the store, a points packet costs two fill symbols (three for three words).
  A corrections packet costs four more than its words, because its writes wait
  until the last label ahead has read its correction. A pause of 20 cycles after
  a corrections packet's first fill symbol leaves only that one.
* A corrections packet waits until adaptation has stopped (see below). If the
  adaptation enable register, which every control packet ahead of it has
  already written, is set when its turn comes, it is dropped with the error
  pulse.

A packet whose labels ahead have all been taken does not wait for more labels,
so a packet sent to an empty frame store is applied at once, unless it waits for
a bank change as above. A control packet whose bank copy has finished, and a
corrections packet that is rejected, pass at the first strobe behind them
without a fill symbol: that strobe takes its label with the new settings. The
fill symbols of a points or corrections packet can be avoided only by pausing
the strobes, since the writes need the store's free cycles. After the last label
ahead of a points packet has been taken, a pause of 40 cycles lets the writes
finish with no fill symbol. A corrections packet always costs at least one fill
symbol, because the last label ahead reads its correction only when the next
symbol arrives.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - resource
     - outcome
   * - points store
     - Symbol reads and configuration writes. A read in the same cycle as a
       write cannot happen: writes are placed between the last read ahead of the
       packet and the first read behind it, so every label reads the value that
       its order gives.
   * - corrections store
     - Symbol reads, fold reads and writes, configuration writes. Fixed
       priority: symbol read first, then configuration, then fold. Configuration
       writes only happen while adaptation is stopped, when no fold runs.
       A fold writes only the shadow copy, which no symbol reads.
   * - centroid pair, one context
     - Every symbol that accumulates adds its error exactly once, in symbol
       order, whatever the strobe spacing. Consecutive symbols in one context
       see each other's sums (the result equals adding them one after another).
   * - centroid pairs at a boundary
     - A boundary symbol and every later symbol accumulate into the new active
       pair; every earlier symbol into the old one, even when it reaches the
       centroid unit after the boundary has been decided. The fold of the old
       pair starts after its last write.
   * - correction copies at a boundary
     - The boundary symbol and every later symbol read the new active copy.
   * - tap banks during a roll-off change
     - Each filter computes every output with the bank of the symbol at its
       centre, so the trial, matched and final filters change at the same
       symbol instant.
   * - packet buffer and clk_mod application
     - The buffer is not written again until the clk_mod side has finished the
       packet, also across a ``rst_frm_n``.

Adaptation
----------

With adaptation enabled, a block boundary is *accepted* when the fold of the
previous block has finished by the time the boundary symbol reads the
corrections store. The copies then swap at that symbol, the pairs swap when it
reaches the centroid unit, the fold of the idle pair starts, and
``sts_block_swap`` pulses. A boundary that finds the fold unfinished, or the
clear of the pairs after ``rst_mod_n`` or a disable still running, is
*refused*: nothing swaps, ``sts_fold_overrun`` pulses, and no symbol
accumulates until the next accepted boundary. A boundary comes at a label whose
beat has ``frm_tuser[3]`` set on its first label, or after 1,440 label symbols
since the previous boundary, whichever is first. After ``rst_mod_n`` the first
label symbol is a boundary. Fill symbols are not counted, and a refused boundary
restarts the count like an accepted one. ``rst_mod_n`` makes copy 0 the active
correction copy and pair A the active pair.

In the ECO release a fold uses the adaptation step that was in force when its
boundary symbol was taken, latched when that boundary is accepted. A control
packet behind the boundary symbol changes only the next fold, even though the
fold starts about 23 symbols later. The loop's time constant and dead zone at
each step are given in ``spec.rst``, *Fold*.

When adaptation is disabled by a control packet, any fold is abandoned, the
copies stop swapping, and all four pair macros are cleared (256 cycles).
Symbols ahead of the disabling packet that reach the centroid unit after it add
nothing, so the pairs end empty. A corrections packet waits for the end of that
clear. When adaptation is enabled again, accumulation starts at the next accepted boundary. While adaptation is
disabled, boundaries cause no swap and no pulse.

Resets
------

Each reset is synchronous to its own clock, active low, and must be held low
for at least 16 cycles of its own clock. Inside each domain the reset passes
through the port flop and two more register stages, so the domain's logic leaves
reset on the third rising edge after the first one at which the port is sampled
high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_mod_n``
     - Resets the clk_mod domain: all pipelines (samples in flight are lost),
       control registers, the block counter, status and the read side of the
       frame store. The frame store is emptied: the clk_frm side sees the reset
       and drops its write pointer to zero, and ``frm_tready`` is low meanwhile.
       A packet held in the packet buffer and not yet taken stays and is applied
       after the reset, placed at the start of the emptied store. A packet that
       has been taken and is not yet applied is cut, also one that still waits
       for its labels ahead. The stores it was writing may hold none, part or
       all of it, and no error pulse is given. After the reset the four pair
       macros are cleared (256 cycles) while symbols flow without adaptation.
   * - ``rst_frm_n``
     - Resets the clk_frm domain: ingress, packet state, CRC and the write side
       of the frame store. The frame store is emptied: the clk_mod side sees the
       reset and drops its read side, and strobes meanwhile make fill symbols.
       The reset passes three ``clk_frm`` stages and a two-stage synchronizer,
       so a strobe sampled up to 6 ns after ``rst_frm_n`` falls may still take a
       label of the dropped words, and no later one does. A bank change whose
       labels ahead the reset drops lands on any fill symbol up to the first
       label written after the reset. A packet that is being received is dropped
       without an error pulse. A packet that is held and not yet taken by the
       clk_mod side is dropped. A packet that the clk_mod side has already taken
       is applied whole, and the buffer is not written again until that is done.
   * - both
     - Both domains reset as above.

No port accepts a transfer while the logic behind it is in reset.
``frm_tready`` is low from at most 4 ``clk_frm`` cycles after ``rst_frm_n``
falls and at most 6 after ``rst_mod_n`` falls, and it stays low until the
clk_frm logic has left reset and the clk_mod side is out of reset. A label beat
accepted in that time is lost with the rest of the store. A strobe reaches the
symbol source two cycles after it is sampled. The strobe sampled at the first
edge that samples ``rst_mod_n`` low is therefore the last one that takes a
label, the strobe sampled at the first edge that samples it high is ignored,
and the one sampled at the next edge is the first that can take a symbol. All
status outputs and ``smp_valid`` are low during reset and known from the first
cycle after the domain has left reset.
