from cfr_model import (CONTROL, CORRECTIONS, POINTS, TAPS, Core, Framer, ModelError)

# STREAM TIMING
FRM_PERIOD = 1.6              # clk_frm period in clk_mod cycles
AVAILABLE_AFTER = 72          # beat accepted to label usable, 64 plus margin
ACCEPT_TO_TAKE = 30           # packet accepted to taken by the clk_mod side
CONTROL_READY = 200           # packet accepted to bank copy finished
WRITE_PAUSE = 40              # store writes of one packet
BANK_CHANGE_CYCLES = 45       # last symbol of a bank change to its end in the final filter
FRM_RESET_GUARD = 24          # clk_frm reset at the port to the read side dropped
RESET_NEAR = 40               # resets closer than this count as one event
FINAL_IDLE = 100
PULSE_WINDOW = 30
PACKET_OVERHEAD = 16          # clk_frm cycles of handshake per packet, for the estimate only

NO, UNKNOWN, YES = 0, 1, 2


class Item:
    __slots__ = ("kind", "word", "packet", "segment", "record", "offset", "next_label",
                 "taken", "lost", "passed", "pass_time", "sweep", "beats_follow", "rejected")

    def __init__(self, kind, segment, record, offset):
        self.kind = kind
        self.segment = segment
        self.record = record
        self.offset = offset
        self.word = None
        self.packet = None
        self.next_label = 0
        self.taken = False
        self.lost = False
        self.passed = False
        self.pass_time = None
        self.sweep = False
        self.beats_follow = False
        self.rejected = False

    @property
    def done(self):
        return self.taken or self.lost or self.passed


class FrmReset:
    __slots__ = ("segment", "offset", "item_position", "record", "length", "beats_before", "start", "applied")

    def __init__(self, segment, offset, item_position, record, length, beats_before):
        self.segment = segment
        self.offset = offset
        self.item_position = item_position
        self.record = record
        self.length = length
        self.beats_before = beats_before
        self.start = None
        self.applied = False


class Result:
    def __init__(self, entries, counts, stats):
        self.entries = entries
        self.counts = counts
        self.stats = stats


class Scheduler:
    def __init__(self, span, frm_records, mod_records, sweep_records=()):
        self.span = span
        self.frm_records = frm_records
        self.mod_records = mod_records
        self.sweep_records = set(sweep_records)
        self.core = Core(span)
        self.uncertain = set()

    def fail(self, message, time=None):
        where = "" if time is None else f" at clk_mod cycle {time[0]} (segment {time[1]})"
        raise ModelError(message + where)

    # FRAMER STREAM

    def scan_frm(self):
        framer = Framer()
        self.items = []
        self.frm_resets = []
        self.frm_errors = []
        self.frm_barriers = []
        self.segment_beats = {}
        segment = 0
        offset = 0.0
        exact = True
        held = False
        after_reset = False
        beats_in_segment = 0
        segment_packets = []
        for index, record in enumerate(self.frm_records):
            operation = record[0]
            if operation == "barrier":
                segment += 1
                self.frm_barriers.append(record[1])
                offset = 0.0
                exact = True
                held = False
                after_reset = False
                beats_in_segment = 0
                segment_packets = []
            elif operation == "gap":
                offset += record[1]
            elif operation == "reset":
                self.frm_resets.append(FrmReset(segment, offset if exact else None, len(self.items),
                                                index, record[1], beats_in_segment))
                framer.reset()
                offset += record[1]
                after_reset = True
            elif operation == "beat":
                if held or after_reset:
                    exact = False
                for item in segment_packets:
                    item.beats_follow = True
                segment_packets = []
                beats_in_segment += 1
                self.segment_beats[segment] = True
                outcome = framer.beat(record[1], record[2], record[3])
                if outcome is not None:
                    kind, value = outcome
                    if kind == "error":
                        self.frm_errors.append((index, segment, offset if exact else None, value))
                    else:
                        item = Item(kind, segment, index, offset if exact else None)
                        if kind == "word":
                            item.word = value
                        else:
                            item.packet = value
                            item.sweep = index in self.sweep_records
                            segment_packets.append(item)
                            held = True
                        self.items.append(item)
                offset += 1
            elif operation == "end":
                if self.segment_beats.get(segment):
                    self.fail("beats after the last barrier of the clk_frm stream")
            else:
                self.fail(f"unknown clk_frm record {record}")

    # SYMBOL STREAM

    def scan_mod(self):
        self.events = []
        self.barrier_time = {0: 0}
        self.mod_barriers = []
        cycle = 0
        segment = 0
        self.window = []
        for record in self.mod_records:
            operation = record[0]
            if operation == "strobes":
                count, spacing = record[1], record[2]
                if spacing < 1:
                    self.fail("strobe spacing below one cycle")
                for _ in range(count):
                    self.events.append(("strobe", cycle, segment))
                    cycle += spacing
            elif operation == "idle":
                cycle += record[1]
            elif operation == "barrier":
                segment += 1
                self.mod_barriers.append(record[1])
                self.barrier_time[segment] = cycle
                self.events.append(("barrier", cycle, segment))
            elif operation == "reset":
                self.events.append(("reset", cycle, segment, record[1]))
                cycle += record[1]
            elif operation in ("window_start", "window_end"):
                self.window.append((operation, cycle))
            elif operation == "end":
                self.events.append(("end", cycle, segment))
            else:
                self.fail(f"unknown clk_mod record {record}")
        if self.mod_barriers != self.frm_barriers:
            self.fail("the two streams do not have the same barriers")
        if self.mod_barriers != list(range(1, len(self.mod_barriers) + 1)):
            self.fail("barriers are not numbered 1, 2, 3 and so on")
        self.mod_resets = [event[1] for event in self.events if event[0] == "reset"]

    # RUN

    def run(self):
        self.scan_frm()
        self.scan_mod()
        self.head = 0
        self.flowing = {}
        self.last_taken = None
        self.reset_end = None
        self.last_label_time = None
        self.after_label_time = None
        self.control_fence = None
        self.adapt_changes = []
        self.strobe_times = []
        self.fill_times = []
        self.core.counts["cfg_error"] += len(self.frm_errors)
        self.rejected_times = []
        for reset in self.frm_resets:
            if reset.segment == 0:
                if reset.offset is None:
                    self.fail("clk_frm reset whose time is not known")
                reset.start = FRM_PERIOD * reset.offset
        for event in self.events:
            time = (event[1], event[2])
            self.apply_due_frm_resets(time)
            if event[0] == "barrier":
                self.at_barrier(event[2])
            elif event[0] == "strobe":
                self.strobe(time)
            elif event[0] == "reset":
                self.mod_reset(time, event[3])
            elif event[0] == "end":
                self.finish(time)
        return Result(self.core.entries, self.counts(), self.stats())

    def apply_due_frm_resets(self, time):
        for reset in self.frm_resets:
            if reset.applied or reset.start is None:
                continue
            if time[1] > reset.segment or time[0] >= reset.start + FRM_RESET_GUARD:
                self.apply_frm_reset(reset)

    def frm_reset_window(self, time):
        for reset in self.frm_resets:
            if not reset.applied and reset.start is not None and reset.segment == time[1]:
                if time[0] >= reset.start - 3:
                    return reset
        return None

    # BARRIERS

    def at_barrier(self, segment):
        time = (self.barrier_time[segment], segment)
        self.check_progress(segment, time)
        self.flowing[segment] = self.frm_flows(segment, time)
        for reset in self.frm_resets:
            if reset.segment != segment:
                continue
            if reset.offset is None:
                self.fail("clk_frm reset whose time is not known (a packet or a reset before it in its segment)")
            reset.start = time[0] + FRM_PERIOD * reset.offset
            if reset.beats_before and not self.flowing[segment]:
                self.fail("clk_frm stream may stall before its reset", time)

    def check_progress(self, segment, time):
        occupancy = 0
        for position, item in enumerate(self.items):
            if item.segment >= segment:
                break
            if item.kind == "word" and not item.done:
                occupancy += 1
            if item.kind == "packet" and not item.passed and not item.sweep and item.beats_follow \
                    and item.segment == segment - 1:
                self.check_unblocked(position, item, time)
        if occupancy > 256:
            self.fail(f"{occupancy} words in the frame store at a barrier", time)

    def check_unblocked(self, position, item, time):
        kind = item.packet.kind
        # A packet is taken only once every earlier packet has passed, and holds the buffer,
        # and so the clk_frm stream, until then. A taps packet passes as soon as it is taken.
        # One whose labels ahead are all taken passes without waiting for another strobe.
        earlier_pending = False
        labels_ahead = False
        for earlier in self.items[self.head:position]:
            if earlier.kind == "word" and not earlier.done:
                labels_ahead = True
            if earlier.kind != "packet" or earlier.passed or not labels_ahead:
                continue
            if earlier.packet.kind == TAPS and not earlier_pending:
                continue
            earlier_pending = True
        if kind in (CONTROL, TAPS) and not earlier_pending:
            return
        for earlier in self.items[self.head:position]:
            if earlier.kind == "word" and not earlier.done:
                self.fail(f"{item.packet.name} packet holds the clk_frm stream while labels ahead of it "
                          "are not taken before the next barrier", time)
        if kind == CORRECTIONS and not self.core.adapt and self.last_label_time is not None \
                and self.after_label_time is None:
            self.fail("corrections packet needs one more strobe before the next barrier", time)

    def frm_flows(self, segment, time):
        # Beats of this segment are accepted one per clk_frm cycle only if no packet holds the
        # buffer and the frame store cannot fill up, so their times are exact only then.
        words = 0
        for item in self.items:
            if item.segment > segment:
                break
            if item.kind == "packet" and not item.sweep and item.segment < segment:
                if not item.passed or item.pass_time[0] > time[0] - 50:
                    return False
            if item.kind == "word" and not item.done:
                words += 1
        return words <= 240

    # PACKETS AND LABELS

    def closing_time(self, segment, now):
        if now[1] >= segment + 1:
            return self.barrier_time[segment + 1]
        return None

    def strobes_since(self, start):
        return sum(1 for stamp in self.strobe_times if stamp > start)

    def available(self, item, time):
        if time[1] < item.segment:
            return NO
        closing = self.closing_time(item.segment, time)
        if closing is not None and time[0] - closing >= AVAILABLE_AFTER:
            return YES
        return UNKNOWN

    def packet_status(self, item, time):
        if time[1] < item.segment:
            return NO
        closing = self.closing_time(item.segment, time)
        kind = item.packet.kind
        if kind == TAPS:
            return YES if closing is not None and time[0] - closing >= ACCEPT_TO_TAKE else UNKNOWN
        if kind == CONTROL:
            if closing is None:
                return UNKNOWN
            self.check_control_spacing(item, time)
            return YES if time[0] - closing >= CONTROL_READY else UNKNOWN
        if kind == POINTS:
            if closing is None:
                return UNKNOWN
            ready = closing + ACCEPT_TO_TAKE
            if self.last_label_time is not None:
                ready = max(ready, self.last_label_time)
            pause = WRITE_PAUSE + 2 * self.strobes_since(ready)
            return YES if time[0] - ready >= pause else UNKNOWN
        rejected = self.corrections_rejected(item, time)
        if rejected:
            return YES if closing is not None and time[0] - closing >= ACCEPT_TO_TAKE else UNKNOWN
        if self.last_label_time is not None and self.after_label_time is None:
            return NO
        if closing is None:
            return UNKNOWN
        ready = max(closing + ACCEPT_TO_TAKE, self.core.clear_done)
        if self.after_label_time is not None:
            ready = max(ready, self.after_label_time)
        pause = WRITE_PAUSE + 2 * self.strobes_since(ready)
        return YES if time[0] - ready >= pause else UNKNOWN

    def corrections_rejected(self, item, time):
        start = self.barrier_time.get(item.segment, 0)
        for stamp in self.adapt_changes:
            if stamp >= start - 50:
                self.fail("adaptation enable changes while a corrections packet waits for its turn", time)
        return bool(self.core.adapt)

    def check_control_spacing(self, item, time):
        if self.control_fence is None:
            return
        fence_time, fence_index = self.control_fence
        earliest = self.barrier_time.get(item.segment, 0)
        symbols = self.core.symbols
        follower = fence_index + 3 * self.span // 2 + 1
        if earliest < fence_time + 3 * self.span + 60 or follower >= len(symbols) \
                or symbols[follower].time[0] > earliest - BANK_CHANGE_CYCLES:
            self.fail("control packet too soon after the previous bank change", time)

    # STROBES

    def strobe(self, time):
        cycle = time[0]
        if self.reset_end is not None and cycle == self.reset_end:
            return
        if self.last_taken is not None and cycle == self.last_taken + 1:
            return
        self.last_taken = cycle
        while self.head < len(self.items) and self.items[self.head].done:
            self.head += 1
        packets = []
        position = self.head
        while position < len(self.items) and self.items[position].kind == "packet":
            if not self.items[position].done:
                packets.append(self.items[position])
            position += 1
        word = self.items[position] if position < len(self.items) else None
        window = self.frm_reset_window(time)
        availability = NO if word is None else self.available(word, time)
        statuses = [self.packet_status(item, time) for item in packets]
        passing = 0
        while passing < len(statuses) and statuses[passing] == YES:
            passing += 1
        take = passing == len(statuses) and availability == YES
        fill = availability == NO or NO in statuses
        if not take and not fill:
            self.fail("strobe may take a label or make a fill symbol", time)
        for item in packets[:passing]:
            self.pass_packet(item, time)
        bank_known = True
        if passing < len(packets) and packets[passing].packet.kind == CONTROL and statuses[passing] == UNKNOWN:
            bank_known = False
        self.strobe_times.append(cycle)
        if take:
            if window is not None and position < window.item_position:
                self.fail("strobe close to a clk_frm reset may take a label", time)
            self.core.take_label(word.word, word.next_label, time)
            word.next_label += 1
            if word.next_label == 8:
                word.taken = True
            self.last_label_time = cycle
            self.after_label_time = None
        else:
            self.core.take_fill(time, bank_known)
            self.fill_times.append(cycle)
            if self.last_label_time is not None and self.after_label_time is None:
                self.after_label_time = cycle
        if self.control_fence is not None and self.control_fence[1] is None:
            self.control_fence = (cycle, len(self.core.symbols) - 1)

    def pass_packet(self, item, time):
        packet = item.packet
        item.passed = True
        item.pass_time = time
        if packet.kind == CORRECTIONS and self.core.adapt:
            item.rejected = True
            self.core.reject_packet()
            self.rejected_times.append(time[0])
            return
        before = self.core.adapt
        self.core.apply_packet(packet, time)
        if packet.kind == CONTROL:
            self.control_fence = (time[0], None)
            if self.core.adapt != before:
                self.adapt_changes.append(time[0])

    # RESETS

    def apply_frm_reset(self, reset):
        reset.applied = True
        for item in self.items[:reset.item_position]:
            if item.done:
                continue
            if item.kind == "word":
                item.lost = True
            elif item.sweep:
                self.core.apply_packet(item.packet, (reset.start, reset.segment), uncertain=True)
                item.passed = True
                item.pass_time = (reset.start, reset.segment)
            else:
                self.fail("clk_frm reset while a packet is pending")
        if not any(abs(start - reset.start) <= RESET_NEAR for start in self.mod_resets):
            self.core.frm_reset_notice()

    def mod_reset(self, time, length):
        cycle, segment = time
        later = len(self.items)
        for reset in self.frm_resets:
            # Beats after a clk_frm reset that starts with this one and lasts longer are accepted
            # only once both domains have left reset, so they stay in the store.
            if reset.segment == segment and reset.start is not None and abs(reset.start - cycle) <= RESET_NEAR \
                    and reset.start + FRM_PERIOD * reset.length >= cycle + length - 5:
                later = min(later, reset.item_position)
        for position in range(self.head, len(self.items)):
            item = self.items[position]
            if item.done:
                continue
            if item.segment > segment or position >= later:
                break
            before = item.segment < segment
            if not before and item.offset is not None and self.flowing.get(segment):
                before = self.barrier_time[segment] + FRM_PERIOD * item.offset < cycle - 10
            if not before:
                for reset in self.frm_resets:
                    if reset.segment == segment and position < reset.item_position and reset.start is not None \
                            and abs(reset.start - cycle) <= RESET_NEAR:
                        before = True
            if not before:
                self.fail("beat may be accepted before or after a clk_mod reset", time)
            if item.kind == "word":
                item.lost = True
            elif item.sweep:
                self.core.apply_packet(item.packet, time, uncertain=True)
                item.passed = True
                item.pass_time = time
            else:
                self.fail(f"clk_mod reset while a {item.packet.name} packet is pending", time)
        if any(cycle - stamp <= 8 for stamp in self.fill_times[-4:]):
            self.uncertain.add("underflow")
        if any(cycle - stamp[0] <= PULSE_WINDOW for stamp in self.core.decisions[-2:]):
            self.uncertain.update(("block_swap", "fold_overrun"))
        if any(cycle - stamp <= PULSE_WINDOW for stamp in self.rejected_times[-2:]):
            self.uncertain.add("cfg_error")
        self.core.mod_reset(time, length)
        self.reset_end = cycle + length
        self.last_taken = None
        self.last_label_time = None
        self.after_label_time = None
        self.control_fence = None
        self.adapt_changes = []

    def finish(self, time):
        self.check_progress(len(self.mod_barriers) + 1, time)
        if self.strobe_times and time[0] - self.strobe_times[-1] < FINAL_IDLE:
            self.fail("the clk_mod stream must end with an idle of at least 100 cycles", time)
        for reset in self.frm_resets:
            if not reset.applied:
                self.apply_frm_reset(reset)
        for index, segment, offset, reason in self.frm_errors:
            for reset in self.frm_resets:
                if reset.segment == segment and reset.record > index:
                    if offset is None or reset.offset is None or reset.offset - offset < 10:
                        self.uncertain.add("cfg_error")
        self.end_time = time[0]
        self.core.finish()

    # RESULTS

    def counts(self):
        names = ("cfg_error", "underflow", "block_swap", "fold_overrun")
        return [None if name in self.uncertain else self.core.counts[name] for name in names]

    def stats(self):
        core = self.core
        return {
            "symbols": core.symbols_total,
            "labels": core.labels_total,
            "fills": core.counts["underflow"],
            "samples": sum(1 for entry in core.entries if entry >> 44 == 0),
            "checked": sum(1 for entry in core.entries if entry >> 44 == 0 and entry >> 40 & 1),
            "clip_percent": 100.0 * core.clipped / max(1, core.trial_samples),
            "mod_cycles": self.end_time,
            "estimated_cycles": self.estimate_cycles(),
            "barriers": len(self.mod_barriers),
            "window": self.window,
        }

    def estimate_cycles(self):
        finish_of = {}
        for item in self.items:
            if item.kind == "packet" and item.pass_time is not None:
                finish_of[item.record] = item.pass_time
        durations = {}
        segment = 0
        clock = 0.0
        blocked = 0.0
        framer = Framer()
        for index, record in enumerate(self.frm_records):
            operation = record[0]
            if operation == "barrier":
                durations[segment] = clock
                segment += 1
                clock = 0.0
                blocked = 0.0
            elif operation == "gap":
                clock += FRM_PERIOD * record[1]
            elif operation == "reset":
                framer.reset()
                clock += FRM_PERIOD * (record[1] + 3)
            elif operation == "beat":
                clock = max(clock, blocked) + FRM_PERIOD
                outcome = framer.beat(record[1], record[2], record[3])
                if outcome is not None and outcome[0] == "packet":
                    blocked = clock + FRM_PERIOD * PACKET_OVERHEAD
                    passed = finish_of.get(index)
                    if passed is not None and passed[1] == segment and outcome[1].kind in (POINTS, CORRECTIONS):
                        blocked = max(blocked, passed[0] - self.barrier_time[segment] + WRITE_PAUSE)
            elif operation == "end":
                durations[segment] = clock
        released = {0: 0.0}
        for segment in range(1, len(self.mod_barriers) + 1):
            mod_arrival = released[segment - 1] + self.barrier_time[segment] - self.barrier_time[segment - 1]
            frm_arrival = released[segment - 1] + durations.get(segment - 1, 0.0)
            released[segment] = max(mod_arrival, frm_arrival)
        last = len(self.mod_barriers)
        return int(released[last] + self.end_time - self.barrier_time[last])


# RECORD FILES

FRM_OPCODES = {"beat": 0x01, "gap": 0x02, "barrier": 0x03, "reset": 0x04, "end": 0xFF}
MOD_OPCODES = {"strobes": 0x11, "idle": 0x12, "barrier": 0x13, "reset": 0x14,
               "window_start": 0x15, "window_end": 0x16, "end": 0xFF}


def frm_line(record):
    operation = record[0]
    value = FRM_OPCODES[operation] << 88
    if operation == "beat":
        value |= (record[1] & 0xF) << 84 | (record[2] & 1) << 80 | record[3]
    elif operation in ("gap", "barrier", "reset"):
        value |= record[1]
    return f"{value:024x}"


def mod_line(record):
    operation = record[0]
    value = MOD_OPCODES[operation] << 88
    if operation == "strobes":
        value |= record[1] << 32 | record[2]
    elif operation in ("idle", "barrier", "reset"):
        value |= record[1]
    return f"{value:024x}"

