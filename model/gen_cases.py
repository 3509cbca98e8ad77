#!/usr/bin/env python3
import argparse
import collections
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cfr_model import (CONTROL, CORRECTIONS, POINTS, TAPS, BLOCK_SYMBOLS, Framer, ModelError,
                       clip_error, clip_magnitude, control_packet, corrections_lane, corrections_packet,
                       join_lanes, label_beat_data, points_lane, points_packet, read_span, rnd, sat16,
                       build_packet, taps_packet, taps_word)
from cfr_schedule import (BANK_CHANGE_CYCLES, FRM_PERIOD, NO, UNKNOWN, YES, Scheduler,
                          frm_line, mod_line)

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "cfr_pkg.sv"

# ENGINE MARGINS
# Each is a few cycles above the figure the scheduler checks, so a case built here passes there.
AVAILABLE_AFTER = 76
CONTROL_READY = 210
BANK_READY = 100                  # follower of a bank change to a control packet behind it passing
TAPS_READY = 40
WRITE_PAUSE = 50
STORE_WORDS = 232
FEED_WORDS = 64
LEAD_LABELS = 200
BEAT_CYCLES = 2 * FRM_PERIOD      # a clk_frm segment is taken as done only after this per beat
PACKET_CYCLES = 40 * FRM_PERIOD   # and this per packet handshake
RESET_CYCLES = 16
FINAL_IDLE = 120

# CONSTELLATIONS
# Rings of points as in DVB-S2X APSK, outer radius 6,600 of the 14-bit range.
OUTER_RADIUS = 6600
CONSTELLATIONS = {
    0: ([4, 12], [1.0, 2.85]),                                        # 16APSK 4+12
    1: ([4, 12, 16], [1.0, 2.84, 5.27]),                              # 32APSK 4+12+16
    2: ([16, 16, 16, 16], [1.0, 1.88, 2.72, 3.5]),                    # 64APSK 4x16
    3: ([32] * 8, [1.0, 1.6, 2.2, 2.8, 3.4, 4.0, 4.7, 5.4]),          # 256APSK 8x32
}
RELOADED_SLOT = 1
RELOADED_RATIOS = [1.0, 2.64, 4.64]

# ROLL-OFF SETS (tap-store set index and roll-off)
ROLLOFFS = {0: 0.35, 1: 0.25, 2: 0.20, 3: 0.15, 4: 0.10, 5: 0.05, 6: 0.30}
CLIP_PERCENTILE = 96.0

# Set 7 is set 0 with taps 4 and 5 in the lowest eighth of the tap range. Their multiplier bits
# 13:11 are then 100, so the top Booth digit of filter lane 2 is -2, which no roll-off set reaches.
EDGE_SET = 7
EDGE_TAPS = {4: -7000, 5: -6500}
OUTER_SET = 4                     # not loaded before in the rolloff run
OUTER_TAP = 147

# Corrections of word 0 (contexts 0 to 3) that take each lane past one end of the range in i and q.
SATURATING = [(32000, -32000), (-32000, 32000), (32000, 32000), (-32000, -32000)]


class CaseError(Exception):
    pass


# BANK COPY WAIT
# The copy of a control packet starts only once the final filter has put out a sample of the
# bank in force, so a packet right behind another is certain to wait until the follower of the
# first bank change has been taken and the copy has had time to run.
COPY_CYCLES = 20
COPY_MARGIN = 20


class CaseScheduler(Scheduler):
    def check_control_spacing(self, item, time):
        pass

    def packet_status(self, item, time):
        status = super().packet_status(item, time)
        if item.packet.kind != CONTROL or status == NO:
            return status
        return min(status, self.bank_status(item, time))

    def bank_status(self, item, time):
        for earlier in self.items[self.head:]:
            if earlier is item:
                break
            if earlier.kind == "packet" and not earlier.done and earlier.packet.kind == CONTROL:
                return NO
        if self.control_fence is None:
            return YES
        follower = self.control_fence[1] + 3 * self.span // 2 + 1
        symbols = self.core.symbols
        if follower >= len(symbols) or time[0] < symbols[follower].time[0] + COPY_CYCLES:
            return NO
        if time[0] >= symbols[follower].time[0] + BANK_CHANGE_CYCLES + COPY_CYCLES + COPY_MARGIN:
            return YES
        return UNKNOWN


# SIGNAL SETS

def apsk(sizes, ratios, radius=OUTER_RADIUS):
    points = []
    scale = radius / ratios[-1]
    for ring, (size, ratio) in enumerate(zip(sizes, ratios)):
        offset = math.pi / size if ring % 2 else 0.0
        for position in range(size):
            angle = 2 * math.pi * position / size + offset + math.pi / 4
            points.append((round(scale * ratio * math.cos(angle)), round(scale * ratio * math.sin(angle)), ring))
    return points


def rrc(time, rolloff):
    if time == 0:
        return 1 - rolloff + 4 * rolloff / math.pi
    if abs(abs(4 * rolloff * time) - 1) < 1e-9:
        return rolloff / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * rolloff))
                                         + (1 - 2 / math.pi) * math.cos(math.pi / (4 * rolloff)))
    numerator = math.sin(math.pi * time * (1 - rolloff)) + 4 * rolloff * time * math.cos(math.pi * time * (1 + rolloff))
    return numerator / (math.pi * time * (1 - (4 * rolloff * time) ** 2))


def rrc_taps(rolloff, span):
    values = [rrc(offset / 2, rolloff) for offset in range(16)]
    energy = values[0] ** 2 + 2 * sum(value ** 2 for value in values[1:span + 1])
    scale = 8192 / math.sqrt(energy)
    return [max(-8192, min(8191, round(scale * value))) for value in values]


def tap_store_words(taps):
    return [taps_word(taps[2 * word], taps[2 * word + 1]) for word in range(8)]


class SignalSet:
    def __init__(self, span):
        self.span = span
        self.constellations = {slot: apsk(sizes, ratios) for slot, (sizes, ratios) in CONSTELLATIONS.items()}
        sizes, _ = CONSTELLATIONS[RELOADED_SLOT]
        self.reloaded = apsk(sizes, RELOADED_RATIOS)
        self.taps = {index: rrc_taps(rolloff, span) for index, rolloff in ROLLOFFS.items()}
        self.taps[EDGE_SET] = [EDGE_TAPS.get(tap, value) for tap, value in enumerate(self.taps[0])]
        self.thresholds = {index: self.calibrate(taps) for index, taps in self.taps.items()}

    def point(self, slot, label, reloaded=False):
        points = self.reloaded if reloaded else self.constellations[slot]
        return points[label % len(points)]

    def points_words(self, reloaded=False):
        words = []
        for label in range(256):
            lanes = []
            for slot in range(4):
                i, q, ring = self.point(slot, label, reloaded and slot == RELOADED_SLOT)
                lanes.append(points_lane(i, q, ring))
            words.append(join_lanes(lanes))
        return words

    def points_word(self, label, turn=0.0):
        lanes = []
        for slot in range(4):
            i, q, ring = self.point(slot, label)
            turned_i = round(i * math.cos(turn) - q * math.sin(turn))
            turned_q = round(i * math.sin(turn) + q * math.cos(turn))
            lanes.append(points_lane(turned_i, turned_q, ring))
        return join_lanes(lanes)

    def calibrate(self, taps):
        generator = random.Random(7)
        symbols = []
        for _ in range(3000):
            slot = generator.randrange(4)
            points = self.constellations[slot]
            symbols.append(points[generator.randrange(len(points))][:2])
        span = self.span
        magnitudes = []
        for centre in range(span, len(symbols) - span):
            for phase in (0, 1):
                total = [0, 0]
                for offset in range(-span + phase, span + 1, 2):
                    index = centre - offset // 2 if phase == 0 else centre + (1 - offset) // 2
                    for component in (0, 1):
                        total[component] += taps[abs(offset)] * symbols[index][component]
                magnitudes.append(clip_magnitude(sat16(rnd(total[0], 13)), sat16(rnd(total[1], 13))))
        magnitudes.sort()
        return magnitudes[int(len(magnitudes) * CLIP_PERCENTILE / 100)]

    def labels_with_ring(self, slot, ring, limit=256):
        points = self.constellations[slot]
        return [label for label in range(min(limit, len(points))) if points[label][2] == ring]


def corrections_table(generator, spread=150):
    return [(generator.randint(-spread, spread), generator.randint(-spread, spread)) for _ in range(512)]


def corrections_words(table):
    return [join_lanes([corrections_lane(*table[4 * word + lane]) for lane in range(4)]) for word in range(128)]


def steady_projection(taps, threshold, value):
    span = len(taps) - 1
    trial = []
    for phase in (0, 1):
        gain = sum(taps[abs(offset)] for offset in range(-span + phase, span + 1, 2))
        trial.append((sat16(rnd(gain * value[0], 13)), sat16(rnd(gain * value[1], 13))))
    errors = [clip_error(sample[0], sample[1], threshold)[:2] for sample in trial]
    total = [0, 0]
    for offset in range(-span, span + 1):
        for component in (0, 1):
            total[component] += taps[abs(offset)] * errors[offset % 2][component]
    return sat16(rnd(total[0], 13)), sat16(rnd(total[1], 13))


def value_for_projection(taps, threshold, target):
    value = [2 * target[0], 2 * target[1]]
    for _ in range(400):
        projected = steady_projection(taps, threshold, value)
        step = [target[component] - projected[component] for component in (0, 1)]
        if max(abs(step[0]), abs(step[1])) <= 20:
            return tuple(value)
        value = [sat16(value[component] + step[component] // 2 + (1 if step[component] > 0 else -1))
                 for component in (0, 1)]
    raise CaseError("no symbol value reaches the wanted projected error")


# LABEL WORDS

class Traffic:
    def __init__(self, signals, generator, slots=(0, 1, 2, 3), label_limit=256):
        self.signals = signals
        self.random = generator
        self.slots = slots
        self.label_limit = label_limit

    def words(self, count):
        words = []
        for _ in range(count):
            slot = self.random.choice(self.slots)
            size = min(self.label_limit, len(self.signals.constellations[slot]))
            words.append({"labels": [self.random.randrange(size) for _ in range(8)], "slot": slot, "flag": False})
        return words

    def set_ring(self, words, index, ring):
        word = words[index // 8]
        choices = self.signals.labels_with_ring(word["slot"], ring, self.label_limit)
        word["labels"][index % 8] = self.random.choice(choices)

    def equal_contexts(self, words, boundary):
        # Rings 1 from two symbols before the boundary to two after give equal contexts across it.
        for index in range(boundary - 3, boundary + 3):
            self.set_ring(words, index, 1)

    @staticmethod
    def flag(words, index):
        if index % 8:
            raise CaseError("a block flag marks the first label of a word")
        words[index // 8]["flag"] = True


def label_beat(word):
    tuser = (int(word["flag"]) << 3) | (word["slot"] << 1)
    return (tuser, 0, label_beat_data(word["labels"]))


def config_beats(beats):
    return [(1, int(position == len(beats) - 1), beat) for position, beat in enumerate(beats)]


# STREAM ENGINE

class Send:
    __slots__ = ("kind", "beats", "inner")

    def __init__(self, kind, beats):
        self.kind = kind
        self.beats = beats
        self.inner = any(not tuser & 1 for tuser, _, _ in beats)


class Case:
    def __init__(self, name, span, seed):
        self.name = name
        self.span = span
        self.half = span // 2
        self.random = random.Random(seed)
        self.frm = []
        self.mod = []
        self.cycle = 0
        self.segment = 0
        self.barrier_time = {0: 0}
        self.framer = Framer()
        self.store = collections.deque()
        self.word_labels = {}
        self.next_word = 0
        self.queue = collections.deque()
        self.segment_words = 0
        self.segment_sent = False
        self.segment_ready = 0
        self.fence_open = False
        self.fence_inner = False
        self.adapt = 0
        self.clear_done = 0
        self.last_label = None
        self.after_label = None
        self.control_fence = None
        self.control_fence_pending = False
        self.taken_times = []
        self.last_taken = None
        self.labels_taken = 0
        self.spacing = 2
        self.reset_end = None
        self.window_open = False
        self.hold = False
        self.sweep_records = []
        self.fed = True

    # CLK_FRM SIDE

    def send(self, beats):
        packets = []
        for tuser, tlast, data in beats:
            self.frm.append(["beat", tuser, tlast, data])
            self.segment_sent = True
            outcome = self.framer.beat(tuser, tlast, data)
            if outcome is None or outcome[0] == "error":
                continue
            if outcome[0] == "word":
                word = self.next_word
                self.next_word += 1
                self.word_labels[word] = 8
                self.segment_words += 1
                for _ in range(8):
                    self.store.append(("label", self.segment, word))
            else:
                self.store.append(("packet", self.segment, outcome[1]))
                packets.append(len(self.frm) - 1)
        return packets

    def gap(self, cycles):
        self.frm.append(["gap", cycles])

    def words_in_store(self):
        return len(self.word_labels)

    def enqueue_words(self, words):
        for word in words:
            self.queue.append(Send("word", [label_beat(word)]))

    def enqueue_packet(self, kind, beats):
        self.queue.append(Send(kind, beats))

    def packet_pending(self):
        # The packet buffer holds one packet until the clk_mod side has taken it, and packets
        # are taken one at a time, so a second packet behind a pending one holds the stream.
        return any(entry[0] == "packet" and entry[2].kind != TAPS for entry in self.store)

    def buffer_held(self):
        # A points or corrections packet keeps the buffer, and frm_tready low, until its writes.
        return any(entry[0] == "packet" and entry[2].kind in (POINTS, CORRECTIONS) for entry in self.store)

    def control_pending(self):
        return any(entry[0] == "packet" and entry[2].kind == CONTROL for entry in self.store)

    def control_allowed(self):
        if self.control_pending() or self.control_fence_pending:
            return False
        if self.control_fence is None:
            return True
        fence_cycle, fence_index = self.control_fence
        follower = fence_index + 3 * self.span // 2 + 1
        return (self.cycle >= fence_cycle + 3 * self.span + 80 and follower < len(self.taken_times)
                and self.taken_times[follower] <= self.cycle - 60)

    def adaptation_settled(self):
        if self.control_pending() or self.control_fence_pending:
            return False
        return self.control_fence is None or self.cycle >= self.control_fence[0] + 60

    def control_group(self):
        words = 0
        for item in self.queue:
            if item.kind == "control":
                return words
            if item.kind != "word" or words >= 16:
                return None
            words += 1
        return None

    def feed(self):
        sent_beats = 0
        sent_packets = 0
        while self.queue and not self.fence_inner and not self.buffer_held():
            item = self.queue[0]
            if item.kind == "word":
                group = self.control_group()
                if group is not None and self.control_allowed() and not self.packet_pending():
                    if self.words_in_store() + group > STORE_WORDS or sent_beats + group > FEED_WORDS:
                        break
                    for _ in range(group + 1):
                        sent = self.queue.popleft()
                        self.send(sent.beats)
                        sent_beats += len(sent.beats)
                    sent_packets += 1
                    continue
                if self.words_in_store() >= STORE_WORDS or sent_beats >= FEED_WORDS:
                    break
            elif item.kind == "control":
                if not self.control_allowed() or self.packet_pending():
                    break
            elif item.kind == "fence":
                if self.segment_words or not self.adaptation_settled() or self.packet_pending():
                    break
            elif item.kind == "raw":
                if self.words_in_store() + len(item.beats) > STORE_WORDS or self.packet_pending():
                    break
            elif item.kind == "taps":
                if self.packet_pending():
                    break
            self.queue.popleft()
            self.send(item.beats)
            sent_beats += len(item.beats)
            if item.kind != "word":
                sent_packets += 1
            if item.kind == "fence":
                self.fence_open = True
                self.fence_inner = item.inner
        self.segment_ready = self.cycle + int(BEAT_CYCLES * sent_beats + PACKET_CYCLES * sent_packets) + 40
        self.fed = sent_beats > 0

    def barrier(self, feed=True, forced=False):
        if forced and self.window_open and self.cycle < self.segment_ready:
            raise CaseError(f"{self.name}: barrier inside the window before the clk_frm stream is ready")
        self.segment += 1
        self.barrier_time[self.segment] = self.cycle
        self.frm.append(["barrier", self.segment])
        self.mod.append(["barrier", self.segment])
        self.segment_words = 0
        self.segment_sent = False
        self.fence_open = False
        self.fence_inner = False
        self.segment_ready = self.cycle
        if feed:
            self.feed()

    def closing(self, segment):
        return self.barrier_time.get(segment + 1)

    # CLK_MOD SIDE

    def idle(self, cycles):
        if cycles <= 0:
            return
        if self.window_open:
            raise CaseError(f"{self.name}: pause of {cycles} cycles inside the throughput window")
        if self.mod and self.mod[-1][0] == "idle":
            self.mod[-1][1] += cycles
        else:
            self.mod.append(["idle", cycles])
        self.cycle += cycles

    def wait_until(self, cycle):
        self.idle(cycle - self.cycle)

    def strobe(self, spacing, taken=True, label=False):
        if taken and (self.cycle == self.reset_end or (self.last_taken is not None and self.cycle == self.last_taken + 1)):
            raise CaseError(f"{self.name}: strobe at cycle {self.cycle} would be ignored")
        if self.mod and self.mod[-1][0] == "strobes" and self.mod[-1][2] == spacing:
            self.mod[-1][1] += 1
        else:
            self.mod.append(["strobes", 1, spacing])
        if taken:
            self.last_taken = self.cycle
            self.taken_times.append(self.cycle)
            if label:
                self.last_label = self.cycle
                self.after_label = None
                self.labels_taken += 1
            elif self.last_label is not None and self.after_label is None:
                self.after_label = self.cycle
            if self.control_fence_pending:
                self.control_fence = (self.cycle, len(self.taken_times) - 1)
                self.control_fence_pending = False
        self.cycle += spacing

    def pass_head(self):
        while self.store and self.store[0][0] == "packet":
            _, segment, packet = self.store[0]
            applied_corrections = packet.kind == CORRECTIONS and not self.adapt
            if applied_corrections and self.last_label is not None and self.after_label is None:
                # The last label ahead reads its correction only when the next symbol arrives.
                self.strobe(2)
            closing = self.closing(segment)
            if closing is None:
                self.barrier(forced=True)
                closing = self.cycle
            if packet.kind == CONTROL:
                self.bank_wait()
                self.wait_until(closing + CONTROL_READY)
            elif packet.kind == TAPS:
                self.wait_until(closing + TAPS_READY)
            elif packet.kind == POINTS:
                ready = closing + 30 if self.last_label is None else max(closing + 30, self.last_label)
                self.wait_until(ready + WRITE_PAUSE)
            elif self.adapt:
                self.wait_until(closing + TAPS_READY)
            else:
                ready = max(closing + 30, self.clear_done, self.after_label or 0)
                self.wait_until(ready + WRITE_PAUSE)
            self.store.popleft()
            if packet.kind == CONTROL:
                adapt = packet.control_fields()[0]
                if self.adapt and not adapt:
                    self.clear_done = self.cycle + 320
                self.adapt = adapt
                self.control_fence_pending = True

    def bank_wait(self):
        # A control packet right behind another: fill strobes carry the first bank change to
        # the final filter, then a pause lets the second copy run.
        if self.control_fence_pending:
            self.strobe(self.spacing)
        if self.control_fence is None:
            return
        follower = self.control_fence[1] + 3 * self.span // 2 + 1
        while len(self.taken_times) <= follower:
            self.strobe(self.spacing)
        self.wait_until(self.taken_times[follower] + BANK_READY)

    def take(self, spacing):
        self.spacing = spacing
        attempts = 0
        while True:
            self.pass_head()
            if self.store and self.store[0][0] == "label":
                break
            if self.store or not self.queue or attempts > 40:
                raise CaseError(f"{self.name}: no label to take at cycle {self.cycle}")
            if attempts:
                self.idle(20)
            attempts += 1
            self.barrier(forced=True)
        _, segment, word = self.store[0]
        closing = self.closing(segment)
        if closing is None:
            self.barrier(forced=True)
            closing = self.cycle
        self.wait_until(closing + AVAILABLE_AFTER)
        self.strobe(spacing, label=True)
        self.store.popleft()
        self.word_labels[word] -= 1
        if not self.word_labels[word]:
            del self.word_labels[word]
        self.proactive()

    def proactive(self):
        if self.hold or self.fence_open or not self.queue or self.cycle < self.segment_ready:
            return
        lead = 0
        for entry in self.store:
            if entry[0] != "label" or entry[1] >= self.segment:
                break
            lead += 1
        # After a barrier that could send nothing (a control packet waiting its turn) the next one
        # waits until the lead is short, so the window does not fill up with empty segments.
        if lead >= LEAD_LABELS or (not self.fed and lead >= LEAD_LABELS // 2):
            return
        self.barrier()

    def play(self, count, spacing=2):
        for _ in range(count):
            self.take(spacing)

    def play_spacings(self, spacings):
        for spacing in spacings:
            self.take(spacing)

    def play_pairs(self, count):
        for _ in range(count):
            self.take(1)
            self.strobe(1, taken=False)

    def prepare(self, count):
        ready = 0
        for entry in self.store:
            if entry[0] != "label":
                break
            ready += 1
        while ready < count and self.queue:
            self.barrier()
            ready = 0
            for entry in self.store:
                if entry[0] != "label":
                    break
                ready += 1
        if ready < count:
            raise CaseError(f"{self.name}: only {ready} labels can be made ready")
        segments = [entry[1] for entry, _ in zip(self.store, range(count))]
        if max(segments) >= self.segment:
            self.barrier(feed=False)
        self.wait_until(self.closing(max(segments)) + AVAILABLE_AFTER)

    def quiet(self, labels):
        # The clk_frm stream stays idle from here, so the next reset finds no beat in flight.
        self.prepare(labels)
        self.barrier(feed=False)
        self.hold = True

    def play_held(self, spacings):
        self.prepare(len(spacings))
        self.hold = True
        self.play_spacings(spacings)
        self.hold = False

    def fills(self, count, spacing=2):
        if any(entry[0] == "label" for entry in self.store):
            raise CaseError(f"{self.name}: fill strobes while labels are in the store")
        for _ in range(count):
            self.strobe(spacing)

    def ignored_strobe(self):
        if self.cycle != self.reset_end:
            raise CaseError(f"{self.name}: the ignored strobe belongs to the first cycle after a reset")
        self.strobe(2, taken=False)

    def window_start(self):
        self.mod.append(["window_start"])
        self.window_open = True

    def window_end(self):
        self.mod.append(["window_end"])
        self.window_open = False

    # RESETS

    def clear_mod_state(self):
        self.store.clear()
        self.word_labels.clear()
        self.adapt = 0
        self.clear_done = self.cycle + 320
        self.last_label = None
        self.after_label = None
        self.control_fence = None
        self.control_fence_pending = False
        self.taken_times = []
        self.last_taken = None
        self.labels_taken = 0
        self.reset_end = self.cycle

    def mod_reset(self, with_frm=False, sweep=False):
        if self.segment_sent and not (with_frm or sweep):
            raise CaseError(f"{self.name}: clk_frm stream not idle around a clk_mod reset")
        self.hold = False
        self.mod.append(["reset", RESET_CYCLES])
        self.cycle += RESET_CYCLES
        self.clear_mod_state()

    def start(self):
        self.frm.append(["reset", RESET_CYCLES])
        self.mod.append(["reset", RESET_CYCLES])
        self.cycle += RESET_CYCLES
        self.clear_mod_state()

    def finish(self):
        self.barrier(feed=False)
        self.idle(FINAL_IDLE)
        self.frm.append(["end"])
        self.mod.append(["end"])

    def records(self):
        return [tuple(record) for record in self.frm], [tuple(record) for record in self.mod]


# CONFIGURATION

class Setup:
    def __init__(self, signals, generator, sets, rolloff, adapt, corrections=None):
        self.signals = signals
        self.sets = sets
        self.rolloff = rolloff
        self.adapt = adapt
        self.threshold = signals.thresholds[rolloff]
        self.corrections = corrections or corrections_table(generator)


def configure(case, setup):
    signals = setup.signals
    case.start()
    for index in setup.sets:
        case.send(config_beats(taps_packet(8 * index, tap_store_words(signals.taps[index]))))
    words = signals.points_words()
    for first in range(0, 256, 3):
        case.send(config_beats(points_packet(first, words[first:first + 3])))
    words = corrections_words(setup.corrections)
    for first in range(0, 128, 3):
        case.send(config_beats(corrections_packet(first, words[first:first + 3])))
    case.send(config_beats(control_packet(setup.adapt, setup.rolloff, setup.threshold)))
    case.barrier(feed=False)
    case.pass_head()
    case.fills(case.half + 2)


def control(setup, adapt, rolloff, threshold=None):
    threshold = setup.signals.thresholds[rolloff] if threshold is None else threshold
    return config_beats(control_packet(adapt, rolloff, threshold))


# RUNS

def run_workload(signals, span):
    case = Case("workload", span, 101)
    setup = Setup(signals, case.random, sets=(0, 1, 6), rolloff=0, adapt=1)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    words = traffic.words(950)
    for block in range(1, 6):
        traffic.equal_contexts(words, block * BLOCK_SYMBOLS)
    # The frame store keeps the clk_frm side about 240 words ahead, and a packet behind one
    # that has not passed holds the stream, so the taps packet waits until the first control
    # packet of the window has passed.
    case.enqueue_words(words[:125])
    case.enqueue_packet("control", control(setup, 1, 1))
    case.enqueue_words(words[125:375])
    case.enqueue_packet("taps", config_beats(taps_packet(0, tap_store_words(signals.taps[6]))))
    case.enqueue_words(words[375:400])
    case.enqueue_packet("control", control(setup, 1, 0, signals.thresholds[6]))
    case.enqueue_words(words[400:])
    case.play(200)
    case.window_start()
    case.play(3300)
    case.window_end()
    taken = 3500
    for boundary, spacing in ((3 * BLOCK_SYMBOLS, 3), (4 * BLOCK_SYMBOLS, 4), (5 * BLOCK_SYMBOLS, 5)):
        case.play(boundary - 20 - taken)
        case.play(40, spacing)
        taken = boundary + 20
    case.play(7400 - taken)
    case.finish()
    return case


def bad_packets():
    # Each one would change state that later symbols show: tap set 0 is loaded again further on,
    # and label words 3 to 8 are in use.
    garbage_taps = [taps_word(1000 + word, -1000 - word) for word in range(14)]
    nine = taps_packet(0, garbage_taps)
    nine = build_packet(nine[0], nine[1:-1] + [0x0123456789ABCDEF])
    garbage_points = [join_lanes([points_lane(4000, -4000, 5)] * 4)] * 3
    bad_crc = points_packet(3, garbage_points)
    bad_crc[-1] ^= 1 << 7
    wrong_type = build_packet(5 | (3 << 8), [0x1111, 0x2222])
    short_points = build_packet(POINTS | (6 << 8), word_pairs_of(garbage_points[0]) + [3])
    short_corrections = build_packet(CORRECTIONS | (4 << 8), [7])
    empty_taps = build_packet(TAPS, [])
    return [
        [(1, 1, 0xFFFFFFFF)],
        [(1, 1, 0)],
        config_beats(nine),
        config_beats(bad_crc),
        config_beats(wrong_type),
        config_beats(short_points),
        config_beats(short_corrections),
        config_beats(empty_taps),
    ]


def word_pairs_of(word):
    return [word & ((1 << 64) - 1), word >> 64]


def with_inner_label(beats, word):
    return beats[:1] + [label_beat(word)] + beats[1:]


def run_config(signals, span):
    case = Case("config", span, 102)
    setup = Setup(signals, case.random, sets=(0, 2), rolloff=0, adapt=1)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    words = traffic.words(140)
    case.enqueue_words(words[:20])
    for position, beats in enumerate(bad_packets()):
        if position == 2:
            beats = with_inner_label(beats, words[20])
        case.enqueue_packet("raw", beats)
        case.enqueue_words(words[21 + 2 * position:23 + 2 * position])
    case.enqueue_words(words[37:44])
    case.enqueue_packet("taps", config_beats(taps_packet(16, tap_store_words(signals.taps[2]))))
    case.enqueue_packet("control", control(setup, 1, 2))
    case.enqueue_words(words[44:64])
    dropped = corrections_words(corrections_table(case.random, 2000))[10:13]
    case.enqueue_packet("fence", config_beats(corrections_packet(10, dropped)))
    case.enqueue_words(words[64:80])
    junk = [0x5A5A5A5A5A5A5A5A + position for position in range(6)]
    case.enqueue_packet("control", config_beats(control_packet(0, 0, signals.thresholds[0], junk, tail=0xDEAD)))
    case.enqueue_words(words[80:100])
    applied = corrections_words(corrections_table(case.random, 600))[20:23]
    case.enqueue_packet("fence", with_inner_label(config_beats(corrections_packet(20, applied, tail=0xBEEF)),
                                                  words[100]))
    case.enqueue_words(words[101:115])
    turned = [signals.points_word(label, turn=math.radians(6)) for label in (0, 1, 2)]
    case.enqueue_packet("fence", with_inner_label(config_beats(points_packet(0, turned)), words[115]))
    case.enqueue_words(words[116:])
    case.play(140 * 8)
    case.finish()
    return case


def run_strobes(signals, span):
    case = Case("strobes", span, 103)
    setup = Setup(signals, case.random, sets=(0,), rolloff=0, adapt=0)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    case.enqueue_words(traffic.words(90))
    case.play(160, 2)
    case.play(150, 3)
    case.play_spacings([case.random.randint(2, 9) for _ in range(150)])
    case.play_pairs(80)
    case.play(140, 2)
    case.finish()
    return case


def run_underflow_full(signals, span):
    case = Case("underflow_full", span, 104)
    setup = Setup(signals, case.random, sets=(0,), rolloff=0, adapt=0)
    configure(case, setup)
    traffic = Traffic(signals, case.random)

    # EMPTY STORE
    case.fills(40, 2)
    case.fills(10, 5)
    case.enqueue_words(traffic.words(25))
    case.play(200)
    case.fills(30, 2)

    # FULL STORE
    case.barrier(feed=False)
    full = traffic.words(276)
    for word in full[:256]:
        case.send([label_beat(word)])
    case.idle(300)
    case.barrier(feed=False)
    for word in full[256:]:
        case.send([label_beat(word)])
    case.play(240)
    case.barrier(feed=False)
    case.play(276 * 8 - 240)
    case.finish()
    return case


def run_reset_mod(signals, span):
    case = Case("reset_mod", span, 105)
    setup = Setup(signals, case.random, sets=(0, 3), rolloff=0, adapt=0)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    case.enqueue_words(traffic.words(60))
    case.play(300)
    for spacing, rolloff in ((2, 3), (3, 0)):
        case.quiet(40)
        case.play(30, spacing)
        case.mod_reset()
        case.ignored_strobe()
        case.fills(case.half + 8, spacing)
        case.queue.clear()
        case.enqueue_packet("control", control(setup, 0, rolloff))
        case.enqueue_words(traffic.words(50))
        case.play(200, spacing)

    # STROBE IN THE SECOND CYCLE
    # The strobe of the first cycle after the reset is ignored, so one in the second cycle is the
    # first that takes a symbol.
    case.quiet(40)
    case.play(40)
    case.mod_reset()
    case.idle(1)
    case.fills(case.half + 8)
    case.idle(20)

    # BEATS IN THE FIRST CYCLE
    # The barrier right behind the reset lets the clk_frm stream offer a control packet and
    # labels in the first clk_frm cycle after rst_mod_n rises. frm_tready holds them off until
    # the clk_mod side is out of reset, and every one of them must then be kept.
    case.queue.clear()
    case.mod_reset()
    case.barrier(feed=False)
    case.send(control(setup, 0, 3))
    for word in traffic.words(30):
        case.send([label_beat(word)])
    case.play(30 * 8)

    # SWEEP ACROSS ONE PACKET HANDSHAKE
    # The reset starts in each clk_mod cycle from 10 to 49 after the last beat of a points packet,
    # which the model cannot place any closer. Each packet writes the words that the store
    # already holds, so a packet cut, applied or applied after the reset leaves the same store,
    # and a damaged word shows in the labels that follow.
    case.idle(100)
    case.hold = True
    for offset in range(40):
        case.queue.clear()
        case.barrier(feed=False)
        labels = [3 * (offset % 20) + word for word in range(3)]
        words = [signals.points_word(label) for label in labels]
        beats = config_beats(points_packet(labels[0], words))
        case.sweep_records.extend(case.send(beats))
        case.idle(math.ceil(FRM_PERIOD * len(beats)) + 10 + offset)
        case.mod_reset(sweep=True)
        case.idle(100)

    # SWEEP ACROSS THE READ POINTER
    # The reset starts in each cycle from 1 to 16 after the strobe that takes the last label of
    # a word, while the read pointer is on its way to the clk_frm side.
    case.hold = False
    case.queue.clear()
    for offset in range(1, 17):
        case.enqueue_words(traffic.words(1))
        case.quiet(8)
        case.play(7)
        case.take(offset)
        case.mod_reset()
        case.idle(60)
        case.hold = False
        case.queue.clear()

    case.enqueue_packet("control", control(setup, 0, 3))
    case.enqueue_words(traffic.words(50))
    case.play(400)
    case.finish()
    return case


def frm_reset_in_traffic(case, spacing, words, after, lead_gap=40):
    """Reset clk_frm while label beats flow and strobes run, then present a packet at once."""
    case.quiet(80)
    case.queue.clear()
    start = case.cycle + FRM_PERIOD * (lead_gap + len(words))
    case.gap(lead_gap)
    for word in words:
        case.send([label_beat(word)])
    case.frm.append(["reset", RESET_CYCLES])
    case.send(after)
    while case.cycle <= start - 4:
        case.take(spacing)
    return start


def drop_labels(case):
    case.store = collections.deque(entry for entry in case.store if entry[0] == "packet")
    case.word_labels.clear()


def run_reset_frm(signals, span):
    case = Case("reset_frm", span, 106)
    setup = Setup(signals, case.random, sets=(0, 5), rolloff=0, adapt=0)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    case.enqueue_words(traffic.words(60))
    case.play(300)
    for spacing in (2, 3):
        after = config_beats(taps_packet(40, tap_store_words(signals.taps[5])))
        start = frm_reset_in_traffic(case, spacing, traffic.words(8), after)
        case.wait_until(math.ceil(start) + 28)
        drop_labels(case)
        case.fills(3 * span // 2 + 6, spacing)
        case.hold = False
        case.enqueue_words(traffic.words(50))
        case.play(200, spacing)

    # SWEEP ACROSS ONE PACKET APPLICATION
    # Each packet writes the points words that the store already holds, so a packet applied
    # whole and a packet dropped leave the same store, and only a damaged word shows later.
    remaining = sum(1 for entry in case.store if entry[0] == "label")
    remaining += 8 * sum(1 for item in case.queue if item.kind == "word")
    case.play(remaining)
    case.idle(100)
    case.hold = True
    for offset in range(16):
        case.queue.clear()
        case.barrier(feed=False)
        labels = [3 * offset + word for word in range(3)]
        words = [signals.points_word(label) for label in labels]
        case.sweep_records.extend(case.send(config_beats(points_packet(labels[0], words))))
        case.gap(offset)
        case.frm.append(["reset", RESET_CYCLES])
        case.gap(40)
        case.wait_until(case.cycle + round(FRM_PERIOD * (8 + offset)) + 60)
        case.store.clear()
        case.word_labels.clear()
    case.fills(3 * span // 2 + 6)
    case.hold = False
    case.enqueue_words(traffic.words(60))
    case.play(400)

    # BEATS IN THE FIRST CYCLE
    # A control packet and labels are offered from the first clk_frm cycle after rst_frm_n rises.
    # The fill symbols before the reset stand for the ones the alignment needs after it.
    remaining = sum(1 for entry in case.store if entry[0] == "label")
    remaining += 8 * sum(1 for item in case.queue if item.kind == "word")
    case.play(remaining)
    case.queue.clear()
    case.fills(3 * span // 2 + 6)
    case.barrier(feed=False)
    case.gap(10)
    case.frm.append(["reset", RESET_CYCLES])
    case.send(control(setup, 0, 5))
    for word in traffic.words(30):
        case.send([label_beat(word)])
    case.play(30 * 8)

    # ADAPTATION ENABLED BEHIND A BOUNDARY
    # The reset drops the rest of a partly read word, which puts the next counted boundary on the
    # last label ahead of the enabling packet. It was taken with adaptation off, so it must swap
    # nothing, though the enable is in force when the next strobe sends it to the corrections store.
    boundary = BLOCK_SYMBOLS * (math.ceil((case.labels_taken + 64) / BLOCK_SYMBOLS))
    before_reset = boundary - 15
    stored = sum(1 for entry in case.store if entry[0] == "label")
    stored += 8 * sum(1 for item in case.queue if item.kind == "word")
    case.enqueue_words(traffic.words(max(0, math.ceil((before_reset - case.labels_taken + 24 - stored) / 8))))
    case.play(before_reset - case.labels_taken - 24)
    case.quiet(40)
    case.play(24)
    if case.labels_taken != before_reset:
        raise CaseError(f"{case.name}: {case.labels_taken} labels taken before the reset, {before_reset} planned")
    case.idle(20)
    case.queue.clear()
    case.barrier(feed=False)
    case.frm.append(["reset", RESET_CYCLES])
    case.gap(40)
    case.wait_until(case.cycle + 100)
    drop_labels(case)
    case.fills(3 * span // 2 + 6)
    case.hold = False
    case.enqueue_words(traffic.words(2))
    case.enqueue_packet("control", control(setup, 1, 0))
    behind = traffic.words(90)
    traffic.flag(behind, 8 * 80)
    case.enqueue_words(behind)
    case.play(16 + 8 * 90)
    case.finish()
    return case


def run_reset_both(signals, span):
    case = Case("reset_both", span, 107)
    setup = Setup(signals, case.random, sets=(0,), rolloff=0, adapt=0)
    configure(case, setup)
    traffic = Traffic(signals, case.random, label_limit=200)
    case.enqueue_words(traffic.words(60))
    case.play(300)

    # MID-TRAFFIC
    start = frm_reset_in_traffic(case, 2, traffic.words(8), [])
    case.wait_until(round(start))
    case.mod_reset(with_frm=True)
    case.ignored_strobe()
    case.fills(12)
    case.enqueue_packet("control", control(setup, 0, 0))
    case.enqueue_words(traffic.words(50))
    case.play(300)

    # SWEEP ACROSS ONE PACKET HANDSHAKE
    for offset in range(16):
        case.queue.clear()
        case.barrier(feed=False)
        lanes = [points_lane(100 * offset, -100 * offset, 7) for _ in range(4)]
        case.sweep_records.extend(case.send(config_beats(points_packet(200 + offset, [join_lanes(lanes)]))))
        case.gap(offset)
        case.frm.append(["reset", RESET_CYCLES])
        case.gap(40)
        case.wait_until(case.cycle + round(FRM_PERIOD * (4 + offset)))
        case.mod_reset(with_frm=True)
        case.ignored_strobe()
        case.idle(60)
    case.enqueue_packet("control", control(setup, 0, 0))
    case.enqueue_words(traffic.words(40))
    case.play(300)
    case.finish()
    return case


def run_rolloff(signals, span):
    case = Case("rolloff", span, 108)
    setup = Setup(signals, case.random, sets=(0, 3, 5), rolloff=0, adapt=0)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    words = traffic.words(115)
    case.enqueue_words(words[:30])
    case.enqueue_packet("control", control(setup, 0, 3))
    case.enqueue_words(words[30:33])
    case.enqueue_packet("control", control(setup, 0, 5))
    case.enqueue_words(words[33:70])
    case.enqueue_packet("control", control(setup, 0, 0))
    case.enqueue_words(words[70:])
    case.play(500, 2)
    case.play(420, 3)

    # BANK CHANGES BACK TO BACK
    # The second packet of each pair is taken while the first bank change is still on its way
    # to the final filter, so its copy waits and the strobes behind the first packet make fill
    # symbols until its follower has been taken.
    for spacing, between, first, second in ((2, 0, 3, 5), (3, 1, 0, 3)):
        case.barrier(feed=False)
        for word in traffic.words(4):
            case.send([label_beat(word)])
        case.send(control(setup, 0, first))
        for word in traffic.words(between):
            case.send([label_beat(word)])
        case.send(control(setup, 0, second))
        case.barrier(feed=False)
        for word in traffic.words(12):
            case.send([label_beat(word)])
        case.play(32, spacing)
        case.barrier(feed=False)
        case.play(8 * (12 + between), spacing)

    # TOP BOOTH DIGIT
    case.enqueue_packet("taps", config_beats(taps_packet(8 * EDGE_SET, tap_store_words(signals.taps[EDGE_SET]))))
    case.enqueue_words(traffic.words(4))
    case.enqueue_packet("control", control(setup, 0, EDGE_SET))
    case.enqueue_words(traffic.words(30))
    case.play(34 * 8)

    # POSITIVE OUTER TAP
    # Every calibrated set has a small negative outer tap, whose bits 13:9 are all set, so a
    # positive one is loaded to give the outer lane of the matched filter a clear high bit.
    taps = list(signals.taps[0])
    taps[span] = OUTER_TAP
    case.enqueue_packet("taps", config_beats(taps_packet(8 * OUTER_SET, tap_store_words(taps))))
    case.enqueue_words(traffic.words(4))
    case.enqueue_packet("control", control(setup, 0, OUTER_SET, signals.thresholds[0]))
    case.enqueue_words(traffic.words(30))
    case.play(34 * 8)
    case.finish()
    return case


def run_slot_reload(signals, span):
    case = Case("slot_reload", span, 109)
    setup = Setup(signals, case.random, sets=(0,), rolloff=0, adapt=0)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    case.enqueue_words(traffic.words(40))
    reloaded = signals.points_words(reloaded=True)
    labels = len(signals.constellations[RELOADED_SLOT])
    for first in range(0, labels, 3):
        case.enqueue_packet("fence", config_beats(points_packet(first, reloaded[first:min(first + 3, labels)])))
    case.enqueue_words(traffic.words(45))
    case.play(85 * 8)

    # SATURATED CORRECTIONS
    # Rings 0, 0, k repeated put every third symbol of slot 2 in context k, a ring-0 symbol
    # between a ring-0 and a ring-k neighbour.
    word = corrections_words(SATURATING + setup.corrections[4:])[0]
    case.enqueue_packet("fence", config_beats(corrections_packet(0, [word])))
    ringed = Traffic(signals, case.random, slots=(2,))
    words = ringed.words(30)
    for index in range(30 * 8):
        ringed.set_ring(words, index, 0 if index % 3 < 2 else index // 3 % 4)
    case.enqueue_words(words)
    case.play(30 * 8)

    # CLIPPING OFF
    # The same saturated contexts under a threshold of 0xFFFF put trial samples above 16384 on
    # the clip stage, which must pass them with a zero error. A clip stage that took them as
    # clipped would return the rounded x / 32768, one LSB, and the projection would show it.
    case.enqueue_packet("control", control(setup, 0, 0, threshold=0xFFFF))
    words = ringed.words(30)
    for index in range(30 * 8):
        ringed.set_ring(words, index, 0 if index % 3 < 2 else index // 3 % 4)
    case.enqueue_words(words)
    case.play(30 * 8)
    case.finish()
    return case


def run_fold_flag(signals, span):
    case = Case("fold_flag", span, 110)
    setup = Setup(signals, case.random, sets=(0,), rolloff=0, adapt=1)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    words = traffic.words(250)
    second = BLOCK_SYMBOLS
    traffic.equal_contexts(words, second)
    traffic.flag(words, second + 48)
    traffic.flag(words, 1904)
    case.enqueue_words(words[:88])
    dropped = corrections_words(corrections_table(case.random, 3000))[40:42]
    case.enqueue_packet("fence", config_beats(corrections_packet(40, dropped)))
    case.enqueue_words(words[88:195])
    case.enqueue_packet("control", control(setup, 0, 0))
    case.enqueue_words(words[195:225])
    applied = corrections_words(corrections_table(case.random, 900))[60:63]
    case.enqueue_packet("fence", config_beats(corrections_packet(60, applied)))
    case.enqueue_words(words[225:])
    case.play(second - 40)
    case.play_held([4] * 40 + [2] * 60)
    case.play(250 * 8 - second - 60)
    case.finish()
    return case


def run_one_context(signals, span):
    case = Case("one_context", span, 111)
    table = corrections_table(random.Random(211))
    label = signals.labels_with_ring(0, 0)[0]
    point = signals.point(0, label)
    value = value_for_projection(signals.taps[0], signals.thresholds[0], (12000, 10500))
    table[0] = (value[0] - point[0], value[1] - point[1])
    setup = Setup(signals, case.random, sets=(0,), rolloff=0, adapt=1, corrections=table)
    configure(case, setup)
    traffic = Traffic(signals, case.random, slots=(0, 1, 2))
    words = traffic.words(380)
    repeated = list(range(BLOCK_SYMBOLS + 40)) + list(range(2 * BLOCK_SYMBOLS + 24, 2 * BLOCK_SYMBOLS + 104))
    for index in repeated:
        words[index // 8]["slot"] = 0
        words[index // 8]["labels"][index % 8] = label
    traffic.equal_contexts(words, 2 * BLOCK_SYMBOLS)
    case.enqueue_words(words)
    case.play(BLOCK_SYMBOLS - 20)
    case.play(40, 3)
    case.play(BLOCK_SYMBOLS - 40)
    case.play(40, 4)
    case.play(380 * 8 - 2 * BLOCK_SYMBOLS - 20)
    case.finish()
    return case


def run_boundaries(signals, span):
    case = Case("boundaries", span, 112)
    setup = Setup(signals, case.random, sets=(0,), rolloff=0, adapt=1)
    configure(case, setup)
    traffic = Traffic(signals, case.random)
    case.enqueue_words(traffic.words(80))
    case.play(420)

    # RESET MID-BLOCK, STROBES PAUSED
    case.queue.clear()
    case.barrier(feed=False)
    case.idle(150)
    case.mod_reset()
    case.ignored_strobe()
    case.fills(case.half + 4)
    case.idle(200)
    words = traffic.words(385)
    traffic.equal_contexts(words, BLOCK_SYMBOLS)
    traffic.equal_contexts(words, 2 * BLOCK_SYMBOLS)
    case.enqueue_packet("control", control(setup, 1, 0))
    case.enqueue_words(words)
    case.play(BLOCK_SYMBOLS - 20)
    case.play(40, 5)
    case.play(BLOCK_SYMBOLS - 40)
    case.play(40, 2)
    case.play(385 * 8 - 2 * BLOCK_SYMBOLS - 20)
    case.finish()
    return case


RUNS = [run_workload, run_config, run_strobes, run_underflow_full, run_reset_mod, run_reset_frm,
        run_reset_both, run_rolloff, run_slot_reload, run_fold_flag, run_one_context, run_boundaries]


# OUTPUT

def render(case):
    frm, mod = case.records()
    scheduler = CaseScheduler(case.span, frm, mod, case.sweep_records)
    result = scheduler.run()
    files = {
        "frm.hex": "".join(frm_line(record) + "\n" for record in frm),
        "mod.hex": "".join(mod_line(record) + "\n" for record in mod),
        "exp.hex": "".join(f"{entry:012x}\n" for entry in result.entries),
        "counts.hex": "".join(("ffffffff" if count is None else f"{count:08x}") + "\n" for count in result.counts),
    }
    return files, result


def main():
    global BANK_READY
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    parser.add_argument("--bank-ready", type=int, default=BANK_READY,
                        help="pause from the follower of a bank change to the control packet behind it; "
                             "below 80 the scheduler refuses the case")
    arguments = parser.parse_args()
    BANK_READY = arguments.bank_ready
    span = read_span(PACKAGE)
    signals = SignalSet(span)
    out = Path(arguments.out)
    different = []
    print(f"SPAN {span}")
    print(f"{'run':16} {'symbols':>8} {'labels':>7} {'fills':>6} {'checked':>8} {'clip%':>6} "
          f"{'mod cycles':>10} {'estimate':>9}  counts")
    totals = [0, 0]
    for build in RUNS:
        case = build(signals, span)
        if arguments.only and case.name not in arguments.only:
            continue
        try:
            files, result = render(case)
        except ModelError as error:
            raise SystemExit(f"{case.name}: {error}")
        stats = result.stats
        counts = " ".join("-" if count is None else str(count) for count in result.counts)
        print(f"{case.name:16} {stats['symbols']:8} {stats['labels']:7} {stats['fills']:6} {stats['checked']:8} "
              f"{stats['clip_percent']:6.1f} {stats['mod_cycles']:10} {stats['estimated_cycles']:9}  {counts}")
        totals[0] += stats["mod_cycles"]
        totals[1] += stats["estimated_cycles"]
        folder = out / case.name
        for name, text in files.items():
            path = folder / name
            if arguments.check:
                if not path.exists() or path.read_text() != text:
                    different.append(str(path))
            else:
                folder.mkdir(parents=True, exist_ok=True)
                path.write_text(text)
    print(f"{'total':16} {'':8} {'':7} {'':6} {'':8} {'':6} {totals[0]:10} {totals[1]:9}")
    if different:
        raise SystemExit("differs from the generated text: " + ", ".join(different))


if __name__ == "__main__":
    main()
