#!/usr/bin/env python3
# Conversano-USBL model self-test

import math
import os
import sys
import tempfile
import traceback

import numpy as np

import conversano_model as model
import gen_tables
import make_cases
import measure
import scenario as sc

BEARING_TOLERANCE = 2.5

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def test_sine_table():
    assert model.BASE[0] == 101
    assert model.BASE[255] == 32767
    assert model.SIN10[0] == 101 and model.SIN10[255] == 32767
    assert model.SIN10[256] == 32767 and model.SIN10[511] == 101
    assert model.SIN10[512] == -101 and model.SIN10[768] == -32767
    assert model.COS10[0] == 32767 and model.COS10[256] == -101
    assert model.COS10[512] == -32767 and model.COS10[768] == 101


def test_cordic_table():
    assert model.ATAN[0] == 8192
    assert model.ATAN[1] == 4836
    assert model.ATAN[15] == 0


def test_sync_pattern():
    # LFSR from all ones: ten ones, then 0
    assert gen_tables.lfsr_bits(12, 0) == [1] * 10 + [0, 0]
    assert model.burst_symbols(0, 1, 6) == [(-1, -1)] * 5 + [(1, 1)]
    assert model.SYNC_DELTAS[0][1:6] == [0, 0, 0, 0, 2]


def test_lfsr_period():
    state, seen = 0x3FF, set()
    while state not in seen:
        seen.add(state)
        _, state = gen_tables.lfsr_step(state)
    assert state == 0x3FF and len(seen) == 1023


def quadrant_steps(symbols):
    quadrants = [gen_tables.quadrant(int(a_i < 0), int(a_q < 0)) for a_i, a_q in symbols]
    return [(quadrants[j] - quadrants[j - 1]) % 4 for j in range(1, len(quadrants))]


def test_carrier_sequences():
    for c in range(gen_tables.MAX_CARRIERS):
        assert gen_tables.sync_seed(c) == gen_tables.lfsr_advance(0x3FF, 400 * c)
        symbols = model.burst_symbols(c, 95)
        assert quadrant_steps(symbols[:32]) == model.SYNC_DELTAS[c][1:]
        lfsr = model.Lfsr(gen_tables.training_seed(c))
        assert [lfsr.symbol() for _ in range(95)] == symbols[32:]
        # the next carrier's sync begins 200 symbols on
        if c + 1 < gen_tables.MAX_CARRIERS:
            assert model.burst_symbols(c, 1, 232)[200:] == model.burst_symbols(c + 1, 1, 32)


def test_cross_match():
    # every 31-step window of a sync and training section, against every carrier's pattern
    for c in range(gen_tables.MAX_CARRIERS):
        steps = quadrant_steps(model.burst_symbols(c, 95))
        for other in range(gen_tables.MAX_CARRIERS):
            pattern = model.SYNC_DELTAS[other][1:]
            for first in range(len(steps) - 30):
                count = sum(1 for a, b in zip(steps[first:first + 31], pattern) if a == b)
                if other == c and first == 0:
                    assert count == 31
                else:
                    assert count <= 17, (c, other, first, count)

            # windows that begin in the silence before a burst, whose steps are 0
            if other != c:
                for silent in range(1, 31):
                    window = [0] * silent + steps[:31 - silent]
                    count = sum(1 for a, b in zip(window, pattern) if a == b)
                    assert count <= 18, (c, other, silent, count)


def test_package_matches_generator():
    path = os.path.join(ROOT, "rtl", "conversano_pkg.sv")
    with tempfile.TemporaryDirectory() as folder:
        fresh = os.path.join(folder, "conversano_pkg.sv")
        gen_tables.write_package(fresh)
        with open(fresh) as handle, open(path) as committed:
            assert handle.read() == committed.read(), "rtl/conversano_pkg.sv is stale"


def test_lane_timing():
    slots = [model.lane_timing(4, c).slot for c in range(4)]
    assert slots == [0, 160, 64, 224]
    for lanes in (3, 4, 5):
        for c in range(lanes):
            timing = model.lane_timing(lanes, c)
            # dumps lie 1288 + 32 c and 3592 + 32 c cycles after the pass start
            after = (timing.dump_phase - timing.start) % model.HALF_SYMBOL
            assert after == (1288 + 32 * c) % model.HALF_SYMBOL
    assert model.lane_timing(4, 0).newest_offset == -1
    assert model.lane_timing(4, 3).newest_offset == 1


def test_down_converter_dump():
    sets = np.full((200, 16), 1000, dtype=np.int64)
    timing = model.lane_timing(4, 0)
    dump_i, dump_q = model.down_convert(sets, 36, 40, 0, timing)
    # first dump: frames 0..5 with weights 5..0; mix_i = 1000 * 32767 >> 16 = 499, mix_q = -101000 >> 16 = -2
    assert (dump_i[0, 0], dump_q[0, 0]) == ((15 * 499) >> 7, (15 * -2) >> 7) == (58, -1)
    # second dump: frames 0..5 with weights 4..9, then 8..0
    assert (dump_i[1, 0], dump_q[1, 0]) == ((75 * 499) >> 7, (75 * -2) >> 7) == (292, -2)
    # later dumps take every weight, 81 in all
    assert (dump_i[2, 5], dump_q[2, 5]) == ((81 * 499) >> 7, (81 * -2) >> 7) == (315, -2)


def test_detector():
    for c in range(gen_tables.MAX_CARRIERS):
        dump_i = np.zeros((80, 16), dtype=np.int64)
        dump_q = np.zeros((80, 16), dtype=np.int64)
        for j, (a_i, a_q) in enumerate(model.burst_symbols(c, 1, 32)):
            dump_i[10 + 2 * j, 0] = 500 * a_i
            dump_q[10 + 2 * j, 0] = 500 * a_q
        for lane in range(gen_tables.MAX_CARRIERS):
            detections = model.detect_bursts(dump_i, dump_q, 0, 22, lane)
            if lane == c:
                assert detections == {10 + 2 * 31: (31, 0)}, (c, detections)
            else:
                assert detections == {}, (c, lane, detections)


def test_phase_step():
    # 0, 90, 180 and 270 degrees from the previous dump
    assert model.phase_step((6400, 0), (6400, 0)) == 0
    assert model.phase_step((0, 6400), (6400, 0)) == 1
    assert model.phase_step((-6400, 0), (6400, 0)) == 2
    assert model.phase_step((0, -6400), (6400, 0)) == 3
    # the first dump of a parity steps from 0
    assert model.phase_step((-6400, -6400), (0, 0)) == 0
    # 44 degrees rounds to 0, 46 degrees to 1
    assert model.phase_step((6400, 6180), (6400, 0)) == 0
    assert model.phase_step((6180, 6400), (6400, 0)) == 1
    # sat8 of 30000 >>> 6 is 127, so a large dump steps like a small one
    assert model.phase_step((30000, -30000), (-30000, -30000)) == 1


def test_detector_any_phase():
    symbols = model.burst_symbols(3, 1, 32)
    for degrees in range(0, 360, 15):
        turn = complex(math.cos(math.radians(degrees)), math.sin(math.radians(degrees)))
        dump_i = np.zeros((80, 16), dtype=np.int64)
        dump_q = np.zeros((80, 16), dtype=np.int64)
        for j, (a_i, a_q) in enumerate(symbols):
            value = 2000 * complex(a_i, a_q) * turn
            dump_i[11 + 2 * j, 0] = int(round(value.real))
            dump_q[11 + 2 * j, 0] = int(round(value.imag))
        detections = model.detect_bursts(dump_i, dump_q, 1, 22, 3)
        assert detections == {11 + 2 * 31: (31, 0)}, (degrees, detections)


def test_detector_all_elements():
    # sync on elements 1 to 15 at their own steering phases, element 0 silent
    symbols = model.burst_symbols(2, 1, 32)
    dump_i = np.zeros((80, 16), dtype=np.int64)
    dump_q = np.zeros((80, 16), dtype=np.int64)
    for e in range(1, 16):
        steer = complex(math.cos(0.7 * e), math.sin(0.7 * e))
        for j, (a_i, a_q) in enumerate(symbols):
            value = 600 * complex(a_i, a_q) * steer
            dump_i[10 + 2 * j, e] = int(round(value.real))
            dump_q[10 + 2 * j, e] = int(round(value.imag))
    assert model.detect_bursts(dump_i, dump_q, 0, 22, 2) == {10 + 2 * 31: (31, 0)}

    # a stronger element outweighs a weaker one that steps the other way
    assert model.phase_step(([6400, 0], [0, 640]), ([6400, 640], [0, 0])) == 0
    assert model.phase_step(([640, 0], [0, 6400]), ([640, 6400], [0, 0])) == 1

    # the largest sums fit the width
    full = np.full(16, -32768, dtype=np.int64)
    assert model.phase_step((full, full), (full, full)) == 0


def test_rotate():
    assert model.rotate((4096, 0), 0) == (4096, -13)
    assert model.rotate_back((4096, 0), 0) == (4096, 13)


def test_nlms_step():
    # P = 100512, L = 16, R = 21365, m = 18694
    assert model.nlms_step((4096, -4096), 100000, 256, 224) == (2337, -2337)


def test_step_saturation():
    # near 45 degrees the back-rotated step would reach 46,339
    assert model.rotate_back((32767, 32767), 128) == (-142, 32767)
    assert model.rotate_back((-32768, -32768), 128) == (142, -32768)


def test_feedback_step():
    assert model.feedback_step((4096, -4096), 96) == (48, -48)


def test_loop_update():
    assert model.loop_update(0, 0, 1000, 3, 8) == (8448000, 256000)
    assert model.loop_update(0, 0, -1000, 3, 8) == (4286519296, -256000)


def test_tap_correction():
    corr_i, corr_q = model.tap_correction((100, -50), np.array([1000]), np.array([2000]))
    assert (int(corr_i[0]), int(corr_q[0])) == (0, -4)


def test_span_power():
    assert model.span_power_of(np.array([8191]), np.array([-8193])) == 127 ** 2 + 128 ** 2


def test_feedback_section():
    fb = np.zeros(32, dtype=np.int64)
    fb_i, fb_q, y_fb = model.feedback_section(fb, fb, (16, 0), [(1, 1)] * 33)
    assert list(fb_i) == [1] * 32 and list(fb_q) == [-1] * 32
    assert y_fb == (64, 0)


def test_train_window():
    assert model.train_window(12) == (10, 17)
    assert model.train_window(0) == (0, 5)
    assert model.train_window(29) == (27, 31)


def test_cross_section():
    inputs = [(1, -1), (0, 0), (-1, -1)]
    x_i, x_q = model.cross_update(np.zeros(3, dtype=np.int64), np.zeros(3, dtype=np.int64),
                                  (100, -31), inputs)
    assert list(x_i) == [66, 0, -34] and list(x_q) == [35, 0, 66]
    assert model.cross_output(x_i, x_q, inputs) == (201, -63)
    saturated_i, _ = model.cross_update(np.array([32767]), np.array([0]), (32767, 0), [(1, 1)])
    assert list(saturated_i) == [32767]


def test_cordic():
    angle, magnitude = model.cordic_vector(16384, 16384)
    assert abs(angle - 8192) <= 2
    assert abs(magnitude - 16384 * math.sqrt(2) * 1.64676) < 8
    angle, _ = model.cordic_vector(-16384, 0)
    assert abs(angle - 32768) <= 2


def test_bearing_of_silence():
    azimuth, elevation, magnitude = model.bearing_fields([(0, 0)] * 16, 128)
    assert abs((azimuth >> 6) - 128) <= 1 and magnitude == 0
    word = model.bearing_word(3, azimuth, elevation, magnitude, 8)
    assert word >> 25 & 1 == 0 and word >> 26 & 3 == 1 and word >> 28 == 3


def test_bearing_of_plane_wave():
    azimuth, elevation = 30.0, 40.0
    ux = math.cos(math.radians(elevation)) * math.cos(math.radians(azimuth))
    uy = math.cos(math.radians(elevation)) * math.sin(math.radians(azimuth))
    correlation = []
    for e in range(16):
        phase = math.pi * (ux * (e % 4) + uy * (e // 4))
        correlation.append((int(round(1e6 * math.cos(phase))), int(round(1e6 * math.sin(phase)))))
    az, el, magnitude = model.bearing_fields(correlation, 128)
    assert abs((az >> 6) * 360 / 1024 - azimuth) < 1.0
    assert abs(el * 90 / 256 - elevation) < 1.0
    assert magnitude > 20


def test_words():
    assert model.burst_start_word(2, 31, 1, 33) == 0x23F00021
    assert model.payload_word(1, [(1, 1)] * 14) == 0x90000000
    assert model.payload_word(0, [(-1, 1)] + [(1, 1)] * 13) == 0x88000000
    assert model.payload_word(0, [(1, 1)] * 13 + [(1, -1)]) == 0x80000001


def test_train_len_limit():
    assert model.Registers(train_len=0).train_len_used == 1
    assert model.Registers(train_len=95).train_len_used == 95
    assert model.Registers(train_len=0xC8).train_len_used == 95
    assert len(model.burst_symbols(0, 0xFF)) == 32 + 95


def test_reset_values():
    regs = model.Registers(num_lanes=5)
    assert regs.eq_ctrl == 0x83010060
    assert regs.burst_ctrl == 0x045F0C16
    assert regs.bearing_level == 8
    assert regs.freq == [0x1C71C71C, 0x38E38E39, 0x55555555, 0x71C71C72, 0x0E38E38E]
    assert regs.freq == [model.freq_word(f) for f in sc.CARRIERS]
    assert regs.spacing == [0x20, 0x40, 0x60, 0x80, 0x10]
    assert regs.spacing == [sc.spacing_register(f) for f in sc.CARRIERS]
    assert model.Registers(num_lanes=3).freq == regs.freq[:3]


def test_start_index():
    for cursor, parity, index in ((12, 0, 25), (12, 1, 25), (16, 0, 23), (16, 1, 23), (29, 0, 17)):
        assert 31 + (1 - parity - cursor) // 2 == index


def test_bearing_tap():
    # the tap moves where parity plus cursor is even, up to tap 31
    for cursor, parity, tap in ((12, 0, 15), (12, 1, 14), (13, 1, 16), (13, 0, 15), (28, 0, 31), (28, 1, 30),
                                (29, 1, 31), (29, 0, 31)):
        assert model.bearing_tap(cursor, parity) == tap, (cursor, parity)


def test_width_check_fails():
    try:
        model.check_width(1 << 15, 16, "probe")
    except model.WidthError:
        return
    raise AssertionError("check_width let an overflow through")


def test_determinism():
    case = make_cases.CASES["doppler"]()
    first_sets, first = make_cases.simulate(case)
    case = make_cases.CASES["doppler"]()
    second_sets, second = make_cases.simulate(case)
    assert np.array_equal(first_sets, second_sets)
    assert first.words == second.words and len(first.words) == 4


def other_generator(folder):
    """A case folder that the single-lane generator wrote, as its first line says"""
    path = os.path.join(folder, "adc.hex")
    with open(path) as handle:
        first = handle.readline()
    return "generated by tb/make_lane_cases.py" in first


def test_committed_cases_current():
    names = sorted(make_cases.CASES)
    # The bench's own cases stand apart in bench/, checked by tb/make_cases.py --check, and the
    # single-lane cases carry their own generator, checked by tb/make_lane_cases.py --check
    assert sorted(name for name in os.listdir(make_cases.CASES_DIR)
                  if os.path.isdir(os.path.join(make_cases.CASES_DIR, name)) and name != "bench"
                  and not other_generator(os.path.join(make_cases.CASES_DIR, name))) == names
    with tempfile.TemporaryDirectory() as folder:
        for name in names:
            case = make_cases.CASES[name]()
            sets, run = make_cases.simulate(case)
            make_cases.write_case(case, sets, run, os.path.join(folder, name))
            files = ["adc.hex", "regs.hex", "expected.hex", "params.hex"]
            for file_name in files + (["truth.hex"] if case.truth else []):
                path = os.path.join(make_cases.CASES_DIR, name, file_name)
                with open(os.path.join(folder, name, file_name)) as fresh, open(path) as committed:
                    assert fresh.read() == committed.read(), "%s differs from the generator" % path


def starts_without_beacon(case, words):
    """Burst start words on a carrier that has no beacon in the case"""
    beacons = {beacon.carrier for beacon in case.scenario.beacons}
    return [word for word in words
            if not word >> 31 and (word >> 26) & 3 == 0 and (word >> 28) & 7 not in beacons]


def test_no_start_without_beacon():
    # check the check on a made-up start word on the idle 50 kHz lane of echo_bearing
    case = make_cases.CASES["echo_bearing"]()
    assert starts_without_beacon(case, [model.burst_start_word(0, 25, 1, 34)]) == [0x03300022]
    assert starts_without_beacon(case, [model.burst_start_word(3, 31, 1, 34)]) == []
    found = []
    for name in sorted(make_cases.CASES):
        case = make_cases.CASES[name]()
        path = os.path.join(make_cases.CASES_DIR, name, "expected.hex")
        with open(path) as handle:
            words = [int(line, 16) for line in handle if not line.startswith("//")]
        assert words, path
        found += ["%s %08x" % (name, word) for word in starts_without_beacon(case, words)]
    assert not found, "burst start on a carrier without a beacon: %s" % ", ".join(found)


def test_echo_bearings():
    # azimuth has no meaning at broadside, so echo_far checks the elevation alone
    for name in ("echo_bearing", "echo_far", "doppler"):
        case = make_cases.CASES[name]()
        _, run = make_cases.simulate(case)
        rows = [row for row in measure.burst_report(case, run) if row["beacon"] is not None]
        assert len(rows) == 1 and rows[0]["bearing"] is not None, name
        beacon = rows[0]["beacon"]
        azimuth, elevation, valid, _ = rows[0]["bearing"]
        assert valid == 1, name
        assert abs(elevation - beacon.elevation) <= BEARING_TOLERANCE, (name, elevation)
        if beacon.elevation < 85.0:
            assert abs(measure.angle_error(azimuth, beacon.azimuth)) <= BEARING_TOLERANCE, \
                (name, azimuth)


def test_case_lengths():
    for name in sorted(make_cases.CASES):
        case = make_cases.CASES[name]()
        symbols = case.scenario.set_count / sc.SETS_PER_SYMBOL
        assert symbols <= 215, "%s: %.0f symbols" % (name, symbols)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print("pass %s" % name, flush=True)
        except Exception:
            failed += 1
            print("FAIL %s" % name, flush=True)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
