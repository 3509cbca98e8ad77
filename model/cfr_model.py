import re
from pathlib import Path

# LIMITS
SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1
SUM_MIN = -(1 << 24)
SUM_MAX = (1 << 24) - 1
COUNT_LIMIT = (1 << 11) - 1
BLOCK_SYMBOLS = 1440
NEVER_CLIP = 0xFFFF
CONTEXTS = 512

# PACKET TYPES
CONTROL = 0
POINTS = 1
CORRECTIONS = 2
TAPS = 3
TYPE_NAMES = {CONTROL: "control", POINTS: "points", CORRECTIONS: "corrections", TAPS: "taps"}

# CRC-32
CRC_POLYNOMIAL = 0x04C11DB7
CRC_INITIAL = 0xFFFFFFFF

# EXPECTED OUTPUT RECORDS
MOD_RESET_MARKER = 1 << 44
FRM_RESET_MARKER = 2 << 44
END_RECORD = 15 << 44

# ADAPTATION TIMING
FOLD_BLOCK_CYCLES = 2 * BLOCK_SYMBOLS     # one block at the full rate
REFUSE_SYMBOLS = 100
REFUSE_CYCLES = 250                       # a fold cannot finish sooner
PAIR_CLEAR_CYCLES = 300                   # 256-cycle clear with margin
EMERGE_CYCLES = 70                        # last needed symbol to its samples on the pins


class ModelError(Exception):
    pass


def read_span(package):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+SPAN\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"no SPAN in {package}")
    span = int(match.group(1))
    if span % 2 or not 6 <= span <= 10:
        raise ModelError(f"SPAN {span} is not even and within 6 to 10")
    return span


# ARITHMETIC

def sat16(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def sat_sum(value):
    return max(SUM_MIN, min(SUM_MAX, value))


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLYNOMIAL) if crc & 0x80000000 else crc << 1
            crc &= 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32_bytes(data, crc=CRC_INITIAL):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc


def crc32_beats(beats, crc=CRC_INITIAL):
    for beat in beats:
        crc = crc32_bytes(beat.to_bytes(8, "big"), crc)
    return crc


def crc32_bitwise(beats, crc=CRC_INITIAL):
    for beat in beats:
        for bit in range(63, -1, -1):
            feedback = ((crc >> 31) ^ (beat >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= CRC_POLYNOMIAL
    return crc


def clip_reciprocal(index):
    return (1 << 23) // (128 + index)


def clip_magnitude(x_i, x_q):
    a = abs(x_i)
    b = abs(x_q)
    u = max(a, b)
    v = min(a, b)
    return u + (v >> 2) + (v >> 3)


def clip_error(x_i, x_q, threshold):
    magnitude = clip_magnitude(x_i, x_q)
    if magnitude <= threshold:
        return 0, 0, False
    lead = magnitude.bit_length() - 1
    index = ((magnitude << 7) >> lead) & 127
    gain = min((threshold * clip_reciprocal(index)) >> (lead + 1), 32767)
    factor = 32768 - gain
    return rnd(x_i * factor, 15), rnd(x_q * factor, 15), True


def fold_reciprocal(index):
    return (1 << 21) // (1024 + 8 * index)


def fold_mean(total, count):
    lead = count.bit_length() - 1
    normalized = count << (10 - lead)
    index = (normalized >> 3) & 127
    return sat16(rnd(total * fold_reciprocal(index), 11 + lead))


# STORE WORDS

def points_lane(i, q, ring):
    return (i & 0x3FFF) | ((q & 0x3FFF) << 14) | ((ring & 7) << 28)


def decode_points_lane(word, slot):
    if word is None:
        return None
    lane = (word >> (32 * slot)) & 0xFFFFFFFF
    return signed(lane, 14), signed(lane >> 14, 14), (lane >> 28) & 7


def corrections_lane(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def taps_word(even, odd):
    return (even & 0x3FFF) | ((odd & 0x3FFF) << 14)


def join_lanes(lanes, width=32):
    word = 0
    for position, lane in enumerate(lanes):
        word |= lane << (width * position)
    return word


# PACKETS

def build_packet(header, payload, tail=0):
    beats = [header] + list(payload)
    return beats + [(tail << 32) | crc32_beats(beats)]


def control_header(adapt, rolloff, threshold):
    return CONTROL | (adapt << 8) | (rolloff << 9) | (threshold << 16)


def control_packet(adapt, rolloff, threshold, payload=(), tail=0):
    return build_packet(control_header(adapt, rolloff, threshold), payload, tail)


def word_pairs(words):
    payload = []
    for word in words:
        payload.append(word & 0xFFFFFFFFFFFFFFFF)
        payload.append(word >> 64)
    return payload


def points_packet(address, words, tail=0):
    return build_packet(POINTS | (address << 8), word_pairs(words), tail)


def corrections_packet(first, words, tail=0):
    return build_packet(CORRECTIONS | (first << 8), word_pairs(words), tail)


def taps_packet(address, words, tail=0):
    payload = []
    for position in range(0, len(words), 2):
        upper = words[position + 1] if position + 1 < len(words) else 0
        payload.append(words[position] | (upper << 32))
    return build_packet(TAPS | (address << 8), payload, tail)


class Packet:
    def __init__(self, beats):
        self.beats = list(beats)
        self.header = beats[0]
        self.kind = beats[0] & 0xF
        self.payload = beats[1:-1]

    @property
    def name(self):
        return TYPE_NAMES[self.kind]

    def control_fields(self):
        return (self.header >> 8) & 1, (self.header >> 9) & 7, (self.header >> 16) & 0xFFFF

    def store_words(self):
        pairs = zip(self.payload[0::2], self.payload[1::2])
        return [low | (high << 64) for low, high in pairs]

    def tap_words(self):
        words = []
        for beat in self.payload:
            words.append(beat & 0xFFFFFFF)
            words.append((beat >> 32) & 0xFFFFFFF)
        return words


def check_packet(beats):
    count = len(beats)
    if count < 2 or count > 8:
        return None, f"{count} beats"
    if crc32_beats(beats[:-1]) != beats[-1] & 0xFFFFFFFF:
        return None, "CRC"
    kind = beats[0] & 0xF
    payload = count - 2
    if kind == CONTROL:
        fits = True
    elif kind in (POINTS, CORRECTIONS):
        fits = payload in (2, 4, 6)
    elif kind == TAPS:
        fits = payload >= 1
    else:
        return None, f"type {kind}"
    if not fits:
        return None, f"{TYPE_NAMES[kind]} with {payload} payload beats"
    return Packet(beats), ""


class Word:
    __slots__ = ("labels", "slot", "flag")

    def __init__(self, labels, slot, flag):
        self.labels = list(labels)
        self.slot = slot
        self.flag = flag


def label_beat_data(labels):
    return join_lanes(labels, 8)


class Framer:
    def __init__(self):
        self.open = []

    def reset(self):
        self.open = []

    def beat(self, tuser, tlast, data):
        if not tuser & 1:
            labels = [(data >> (8 * position)) & 0xFF for position in range(8)]
            return "word", Word(labels, (tuser >> 1) & 3, bool(tuser & 8))
        self.open.append(data)
        if not tlast:
            return None
        beats = self.open
        self.open = []
        packet, reason = check_packet(beats)
        if packet is None:
            return "error", reason
        return "packet", packet


# SYMBOL-LEVEL CORE

class Bank:
    __slots__ = ("taps", "threshold")

    def __init__(self, taps, threshold):
        self.taps = taps
        self.threshold = threshold


class Symbol:
    __slots__ = ("index", "fill", "ring", "point", "bank", "adapt", "acc", "copy", "sums",
                 "late", "context", "a", "z", "corrected", "outputs", "time")

    def __init__(self, time):
        self.time = time
        self.fill = True
        self.ring = 0
        self.point = (0, 0)
        self.bank = None
        self.adapt = 0
        self.acc = False
        self.copy = None
        self.sums = None
        self.late = False
        self.context = None
        self.a = None
        self.z = None
        self.corrected = None
        self.outputs = None


class FoldJob:
    __slots__ = ("sums", "target", "boundary", "label_count", "time", "done", "abandoned", "writes")

    def __init__(self, sums, target, boundary, label_count, time):
        self.sums = sums
        self.target = target
        self.boundary = boundary
        self.label_count = label_count
        self.time = time
        self.done = False
        self.abandoned = False
        self.writes = []


def sample_record(value, check):
    if value is None:
        return 0
    return (int(check) << 40) | ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


class Core:
    """Times are (cycles, segment): clk_mod cycles of the mod stream and the barrier count."""

    def __init__(self, span):
        self.span = span
        self.half = span // 2
        self.delay = 3 * span // 2 + 1
        self.points = [None] * 256
        self.active_copy = [None] * CONTEXTS
        self.shadow_copy = [None] * CONTEXTS
        self.tap_store = [None] * 64
        self.entries = []
        self.counts = {"cfg_error": 0, "underflow": 0, "block_swap": 0, "fold_overrun": 0}
        self.decisions = []
        self.trial_samples = 0
        self.clipped = 0
        self.symbols_total = 0
        self.labels_total = 0
        self._clear((0, 0), 0)

    def _clear(self, time, length):
        self.bank = None
        self.adapt = 0
        self.symbols = []
        self.errors = {}
        self.labels_since = 0
        self.first_label = True
        self.accepting = False
        self.fold_possible = False
        self.last_accept = None
        self.jobs = []
        self.active_sums = {}
        self.clear_done = time[0] + length + PAIR_CLEAR_CYCLES
        self.label_count = 0
        self.emitted = 0
        self.last_label = -1
        self.marker_pending = False
        self.omit_from = 0
        self.omissions = {}

    # CONFIGURATION

    def apply_packet(self, packet, time, uncertain=False):
        kind = packet.kind
        if kind == CONTROL:
            if uncertain:
                raise ModelError("a control packet cut by a reset has no defined outcome")
            self._apply_control(packet, time)
        elif kind == POINTS:
            address = (packet.header >> 8) & 0xFF
            for offset, word in enumerate(packet.store_words()):
                # A word equal to the one held is the same whether the packet is applied or not.
                held = self.points[(address + offset) % 256]
                self.points[(address + offset) % 256] = None if uncertain and held != word else word
        elif kind == CORRECTIONS:
            first = (packet.header >> 8) & 0x7F
            for offset, word in enumerate(packet.store_words()):
                base = 4 * ((first + offset) % 128)
                for lane in range(4):
                    bits = (word >> (32 * lane)) & 0xFFFFFFFF
                    value = None if uncertain else (signed(bits, 16), signed(bits >> 16, 16))
                    self.active_copy[base + lane] = value
                    self.shadow_copy[base + lane] = value
        elif kind == TAPS:
            address = (packet.header >> 8) & 0x3F
            for offset, word in enumerate(packet.tap_words()):
                self.tap_store[(address + offset) % 64] = None if uncertain else word

    def reject_packet(self):
        self.counts["cfg_error"] += 1

    def _apply_control(self, packet, time):
        adapt, rolloff, threshold = packet.control_fields()
        words = self.tap_store[8 * rolloff:8 * rolloff + 8]
        if any(words[position] is None for position in range(self.half + 1)):
            self.bank = None
        else:
            taps = tuple(signed(words[tap // 2] >> (14 * (tap % 2)), 14) for tap in range(self.span + 1))
            self.bank = Bank(taps, threshold)
        if self.adapt and not adapt:
            self._disable(time)
        self.adapt = adapt

    def _disable(self, time):
        self._abandon(time)
        fresh = {}
        for symbol in self.symbols:
            if symbol.acc and symbol.z is None:
                symbol.sums = fresh
                symbol.late = True
        self.active_sums = fresh
        self.accepting = False
        self.fold_possible = False
        self.clear_done = time[0] + PAIR_CLEAR_CYCLES

    def _abandon(self, time):
        for job in self.jobs:
            if job.abandoned:
                continue
            finished = (self.label_count - job.label_count >= BLOCK_SYMBOLS
                        and time[0] - job.time[0] >= FOLD_BLOCK_CYCLES)
            if finished:
                continue
            job.abandoned = True
            for copy, context, old, new in job.writes:
                if old != new:
                    copy[context] = None

    # SYMBOLS

    def take_fill(self, time, bank_known=True):
        symbol = Symbol(time)
        symbol.bank = self.bank if bank_known else None
        symbol.adapt = self.adapt
        self.counts["underflow"] += 1
        self._append(symbol)

    def take_label(self, word, position, time):
        symbol = Symbol(time)
        symbol.fill = False
        symbol.bank = self.bank
        symbol.adapt = self.adapt
        lane = decode_points_lane(self.points[word.labels[position]], word.slot)
        if lane is None:
            symbol.ring = None
            symbol.point = None
        else:
            symbol.point = lane[:2]
            symbol.ring = lane[2]
        flag = word.flag and position == 0
        if self.first_label or flag or self.labels_since == BLOCK_SYMBOLS:
            self.labels_since = 1
            self.first_label = False
            self._boundary(symbol)
        else:
            self.labels_since += 1
        symbol.acc = self.accepting and self.adapt == 1
        symbol.copy = self.active_copy
        symbol.sums = self.active_sums if symbol.acc else None
        self.label_count += 1
        self.labels_total += 1
        index = len(self.symbols)
        if self.marker_pending:
            fills = index - self.omit_from
            if fills < self.delay:
                raise ModelError(f"only {fills} fill symbols before the first label after a clk_frm reset")
            self.omissions[index] = self.omit_from
            self.marker_pending = False
        self.last_label = index
        self._append(symbol)

    def _boundary(self, symbol):
        if self.adapt != 1:
            self.accepting = False
            return
        if self.fold_possible:
            symbols_since = self.label_count - self.last_accept[0]
            cycles = symbol.time[0] - self.last_accept[1][0]
            exact = symbol.time[1] == self.last_accept[1][1]
            if symbols_since >= BLOCK_SYMBOLS and cycles >= FOLD_BLOCK_CYCLES:
                accepted = True
            elif symbols_since <= REFUSE_SYMBOLS and exact and cycles <= REFUSE_CYCLES:
                accepted = False
            else:
                raise ModelError(f"block boundary {symbols_since} symbols and at least {cycles} cycles "
                                 "after the last accepted one: the fold may or may not have finished")
        else:
            if symbol.time[0] < self.clear_done:
                raise ModelError("block boundary before the pair clear has surely finished")
            accepted = True
        self.decisions.append(symbol.time)
        if not accepted:
            self.counts["fold_overrun"] += 1
            self.accepting = False
            return
        self.counts["block_swap"] += 1
        self.active_copy, self.shadow_copy = self.shadow_copy, self.active_copy
        job = FoldJob(self.active_sums, self.shadow_copy, len(self.symbols), self.label_count, symbol.time)
        self.jobs.append(job)
        self.active_sums = {}
        self.accepting = True
        self.fold_possible = True
        self.last_accept = (self.label_count, symbol.time)

    def _append(self, symbol):
        index = len(self.symbols)
        symbol.index = index
        self.symbols.append(symbol)
        self.symbols_total += 1
        if index >= 1:
            self._correct(index - 1)
        self._advance(index)

    def _correct(self, index):
        symbol = self.symbols[index]
        if symbol.fill:
            symbol.a = (0, 0)
            return
        previous = self.symbols[index - 1].ring if index >= 1 else 0
        following = self.symbols[index + 1].ring
        if previous is None or symbol.ring is None or following is None:
            return
        symbol.context = 64 * previous + 8 * symbol.ring + following
        correction = symbol.copy[symbol.context]
        if correction is None:
            return
        symbol.a = (sat16(symbol.point[0] + correction[0]), sat16(symbol.point[1] + correction[1]))

    # FILTERS

    def _symbol_value(self, index):
        return (0, 0) if index < 0 else self.symbols[index].a

    def _corrected_value(self, index):
        return (0, 0) if index < 0 else self.symbols[index].corrected

    def _error_value(self, index):
        return (0, 0) if index < -self.span else self.errors[index]

    def _shape(self, bank, value, centre):
        if bank is None:
            return None, None
        outputs = []
        for phase in (0, 1):
            total_i = 0
            total_q = 0
            for offset in range(-self.span + phase, self.span + 1, 2):
                sample = value(centre - offset // 2) if phase == 0 else value(centre + (1 - offset) // 2)
                if sample is None:
                    return None, None
                tap = bank.taps[abs(offset)]
                total_i += tap * sample[0]
                total_q += tap * sample[1]
            outputs.append((sat16(rnd(total_i, 13)), sat16(rnd(total_q, 13))))
        return outputs[0], outputs[1]

    def _advance(self, index):
        half = self.half
        instant = index - 1 - half
        if instant >= -half:
            self._trial(instant)
        instant = index - 1 - self.span
        if instant >= 0:
            self._matched(instant)
        instant = index - 1 - 3 * half
        if instant >= 0:
            self._final(instant)

    def _trial(self, instant):
        if instant < 0:
            window = [self._symbol_value(index) for index in range(instant - self.half, instant + self.half + 1)]
            error = (0, 0) if all(sample == (0, 0) for sample in window) else None
            self.errors[2 * instant] = error
            self.errors[2 * instant + 1] = error
            return
        bank = self.symbols[instant].bank
        samples = self._shape(bank, self._symbol_value, instant)
        for phase, sample in enumerate(samples):
            error = None
            if sample is not None:
                error_i, error_q, clipped = clip_error(sample[0], sample[1], bank.threshold)
                error = (error_i, error_q)
                self.trial_samples += 1
                self.clipped += clipped
            self.errors[2 * instant + phase] = error

    def _matched(self, instant):
        symbol = self.symbols[instant]
        bank = symbol.bank
        projected = None
        if bank is not None:
            total_i = 0
            total_q = 0
            for offset in range(-self.span, self.span + 1):
                error = self._error_value(2 * instant - offset)
                if error is None:
                    break
                tap = bank.taps[abs(offset)]
                total_i += tap * error[0]
                total_q += tap * error[1]
            else:
                projected = (sat16(rnd(total_i, 13)), sat16(rnd(total_q, 13)))
        symbol.z = projected
        if symbol.fill:
            symbol.corrected = (0, 0)
        elif symbol.a is not None and projected is not None:
            symbol.corrected = (sat16(symbol.a[0] - projected[0]), sat16(symbol.a[1] - projected[1]))
        if symbol.acc:
            self._accumulate(symbol)
        for job in self.jobs:
            if not job.done and job.boundary == instant + 1:
                self._fold(job)

    def _final(self, instant):
        symbol = self.symbols[instant]
        samples = self._shape(symbol.bank, self._corrected_value, instant)
        symbol.outputs = None if samples[0] is None else samples

    # ADAPTATION

    def _accumulate(self, symbol):
        sums = symbol.sums
        context = symbol.context
        if context is None:
            sums[-1] = True
            return
        entry = sums.get(context, (0, 0, 0))
        if symbol.late or entry is None or symbol.z is None:
            sums[context] = None
            return
        count = entry[2] + 1
        if count > COUNT_LIMIT:
            raise ModelError("centroid count overflow")
        sums[context] = (sat_sum(entry[0] + symbol.z[0]), sat_sum(entry[1] + symbol.z[1]), count)

    def _fold(self, job):
        job.done = True
        if job.sums.get(-1):
            contexts = range(CONTEXTS)
        else:
            contexts = sorted(context for context in job.sums if context >= 0)
        for context in contexts:
            entry = None if job.sums.get(-1) else job.sums[context]
            if entry is not None and entry[2] == 0:
                continue
            mean = None
            if entry is not None:
                mean = (fold_mean(entry[0], entry[2]), fold_mean(entry[1], entry[2]))
            copy = job.target
            old = copy[context]
            if job.abandoned:
                copy[context] = old if old is not None and old == mean else None
            else:
                copy[context] = mean
            job.writes.append((copy, context, old, mean))

    # RESETS AND OUTPUT

    def frm_reset_notice(self):
        self.marker_pending = True
        self.omit_from = self.last_label + 1

    def mod_reset(self, time, length):
        count = len(self.symbols)

        def certain(index):
            follower = index + self.delay
            return follower < count and time[0] - self.symbols[follower].time[0] >= EMERGE_CYCLES

        self._emit(count, certain)
        self.entries.append(MOD_RESET_MARKER)
        self._abandon(time)
        for context in range(CONTEXTS):
            if self.active_copy[context] != self.shadow_copy[context]:
                self.active_copy[context] = None
                self.shadow_copy[context] = None
        self._clear(time, length)

    def finish(self):
        self._emit(max(0, len(self.symbols) - self.delay), lambda index: True)
        self.entries.append(END_RECORD)

    def _emit(self, limit, certain):
        skipped = set()
        for end, start in self.omissions.items():
            skipped.update(range(start, end))
        for index in range(self.emitted, limit):
            if index in skipped:
                continue
            if index in self.omissions:
                self.entries.append(FRM_RESET_MARKER)
            outputs = self.symbols[index].outputs
            sure = certain(index)
            for phase in (0, 1):
                value = None if outputs is None else outputs[phase]
                self.entries.append(sample_record(value, sure and value is not None))
        self.emitted = max(self.emitted, limit)
