#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cfr_model import (Core, ModelError, check_packet, clip_error, clip_reciprocal, control_packet,
                       corrections_packet, crc32_beats, crc32_bitwise, crc32_bytes, fold_mean,
                       fold_reciprocal, join_lanes, points_lane, points_packet, rnd, taps_packet, Word)
from cfr_schedule import Scheduler

SPAN = 8
TAPS = [6348, 3521, -491, -783, 331, 148, -147, 55, 12, 0, 0, 0, 0, 0, 0, 0]


def tap_words(taps):
    return [(taps[2 * word] & 0x3FFF) | ((taps[2 * word + 1] & 0x3FFF) << 14) for word in range(8)]


# CRC

def test_crc_check_value():
    # CRC-32 with this polynomial, initial value, no reflection and no final XOR is CRC-32/MPEG-2.
    assert crc32_bytes(b"123456789") == 0x0376E6E7


def test_crc_beats_match_bitwise():
    generator = random.Random(1)
    beats = [generator.getrandbits(64) for _ in range(7)]
    assert crc32_beats(beats) == crc32_bitwise(beats)
    assert crc32_beats([int.from_bytes(b"12345678", "big")]) == crc32_bytes(b"12345678")


def test_crc_of_no_data():
    assert crc32_beats([]) == 0xFFFFFFFF


# RECIPROCALS AND MEAN

def test_clip_reciprocal_corners():
    assert clip_reciprocal(0) == 65536
    assert clip_reciprocal(127) == 32896


def test_fold_reciprocal_corners():
    assert fold_reciprocal(0) == 2048
    assert fold_reciprocal(127) == 1028


def test_fold_mean_values():
    for total in (0, 1, -1, 12345, -32768, 32767):
        assert fold_mean(total, 1) == total
    assert fold_mean(1440000, 1440) == 1000
    assert fold_mean((1 << 24) - 1, 1440) == 11648
    assert fold_mean(-(1 << 24), 1) == -32768
    assert fold_mean(300, 3) == 100


def test_round_is_arithmetic():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -1
    assert rnd(-5, 2) == -1


# CLIP

def test_clip_known_points():
    assert clip_error(20000, 0, 10000) == (9984, 0, True)
    assert clip_error(-12000, 9000, 8000) == (-5750, 4313, True)


def test_clip_threshold_edge():
    assert clip_error(3000, 4000, 0xFFFF) == (0, 0, False)
    assert clip_error(4000, 0, 4000) == (0, 0, False)
    assert clip_error(4001, 0, 4000)[2]
    assert clip_error(-32768, -32768, 0xFFFF) == (0, 0, False)


# FILTER

def impulse_core(value, threshold=0xFFFF):
    core = Core(SPAN)
    core.apply_packet(check_packet(taps_packet(0, tap_words(TAPS)))[0], (0, 0))
    core.apply_packet(check_packet(control_packet(0, 0, threshold))[0], (0, 0))
    word = join_lanes([points_lane(value[0], value[1], 0)] * 4)
    core.apply_packet(check_packet(points_packet(7, [word]))[0], (0, 0))
    core.apply_packet(check_packet(corrections_packet(0, [0] * 3))[0], (0, 0))
    for first in range(3, 128, 3):
        core.apply_packet(check_packet(corrections_packet(first, [0] * min(3, 128 - first)))[0], (0, 0))
    for cycle in range(0, 40, 2):
        core.take_fill((cycle, 0))
    core.take_label(Word([7] * 8, 0, False), 0, (40, 0))
    for cycle in range(42, 120, 2):
        core.take_fill((cycle, 0))
    return core


def test_final_filter_impulse_response():
    value = (1000, -500)
    core = impulse_core(value)
    centre = 20
    samples = []
    for symbol in core.symbols[:len(core.symbols) - core.delay]:
        samples.extend(symbol.outputs)
    for index, sample in enumerate(samples):
        offset = index - 2 * centre
        if abs(offset) <= SPAN:
            tap = TAPS[abs(offset)]
            assert sample == (rnd(tap * value[0], 13), rnd(tap * value[1], 13)), (offset, sample)
        else:
            assert sample == (0, 0), (offset, sample)


def test_clipping_changes_the_symbol():
    plain = impulse_core((8000, 0))
    clipped = impulse_core((8000, 0), threshold=3000)
    assert plain.symbols[20].z == (0, 0)
    assert clipped.symbols[20].z[0] > 0
    assert clipped.symbols[20].corrected[0] < 8000


# CORRUPTED INPUT

def test_good_packet_checks_good():
    packet, reason = check_packet(control_packet(1, 2, 5000))
    assert packet is not None and reason == ""


def test_flipped_bits_are_dropped():
    beats = points_packet(3, [0x0123456789ABCDEF0011223344556677] * 3)
    generator = random.Random(2)
    for _ in range(200):
        corrupted = list(beats)
        position = generator.randrange(len(corrupted))
        bit = generator.randrange(32 if position == len(corrupted) - 1 else 64)
        corrupted[position] ^= 1 << bit
        packet, reason = check_packet(corrupted)
        assert packet is None and reason == "CRC", (position, bit)


def test_length_and_type_rules():
    assert check_packet([0xFFFFFFFF])[0] is None
    eight = taps_packet(0, list(range(12)))
    assert len(eight) == 8 and check_packet(eight)[0] is not None
    body = eight[:-1] + [5]
    assert check_packet(body + [crc32_beats(body)])[1] == "9 beats"
    assert check_packet(taps_packet(0, list(range(14))))[1] == "9 beats"
    assert check_packet([5, crc32_beats([5])])[0] is None
    assert check_packet([1, 2, 3, 4, crc32_beats([1, 2, 3, 4])])[1] == "points with 3 payload beats"
    assert check_packet([1, 2, 3, crc32_beats([1, 2, 3])])[0] is not None


def small_streams(idle_before_strobe):
    setup = [(1, 0, beat) for beat in taps_packet(0, tap_words(TAPS))]
    setup[-1] = (1, 1, setup[-1][2])
    control = [(1, 0, beat) for beat in control_packet(0, 0, 0xFFFF)]
    control[-1] = (1, 1, control[-1][2])
    frm = [("reset", 16)] + [("beat",) + beat for beat in setup + control]
    frm += [("barrier", 1), ("beat", 0, 0, 0x0706050403020100), ("barrier", 2), ("end",)]
    mod = [("reset", 16), ("barrier", 1), ("idle", 300), ("barrier", 2), ("idle", idle_before_strobe),
           ("strobes", 1, 2), ("idle", 120), ("end",)]
    return frm, mod


def test_rule_breaking_case_fails():
    frm, mod = small_streams(idle_before_strobe=80)
    Scheduler(SPAN, frm, mod).run()
    frm, mod = small_streams(idle_before_strobe=10)
    try:
        Scheduler(SPAN, frm, mod).run()
    except ModelError:
        return
    raise AssertionError("a strobe 10 cycles after its label's barrier was accepted")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
