#!/usr/bin/env python3
# Conversano-USBL model figures

import argparse
import math

import numpy as np

import conversano_model as model
import make_cases
import scenario as sc


def decode_payload(word):
    codes = [(word >> (26 - 2 * i)) & 3 for i in range(14)]
    return [(-1 if code & 2 else 1, -1 if code & 1 else 1) for code in codes]


def decode_bearing(word):
    azimuth = ((word >> 15) & 1023) * 360.0 / 1024
    elevation = ((word >> 7) & 255) * 90.0 / 256
    return azimuth, elevation, (word >> 25) & 1, word & 127


def angle_error(measured, true):
    return (measured - true + 180.0) % 360.0 - 180.0


def burst_report(case, run):
    """One row per burst start word: carrier, symbol, owner, payload errors, bearing"""
    matched, _ = make_cases.match_starts(case, run)
    owners = {id(event): (beacon, burst) for beacon, burst, event in matched if event is not None}
    rows = []
    open_bursts = {}
    for event in run.events:
        c = event.carrier
        if event.kind == "start":
            beacon, burst = owners.get(id(event), (None, None))
            open_bursts[c] = dict(carrier=c, symbol=event.symbol, beacon=beacon, burst=burst,
                                  decisions=[], bearing=None, time=event.time, end=None)
            rows.append(open_bursts[c])
        elif event.kind == "payload" and c in open_bursts:
            open_bursts[c]["decisions"].extend(decode_payload(event.word))
        elif event.kind == "bearing" and c in open_bursts:
            open_bursts[c]["bearing"] = decode_bearing(event.word)
            open_bursts[c]["end"] = event.time
            del open_bursts[c]
    for row in rows:
        burst = row["burst"]
        decisions = row["decisions"]
        if burst is not None and decisions:
            wrong = sum(1 for got, sent in zip(decisions, burst.payload) if got != sent)
            row["ser"] = (wrong, len(decisions))
        else:
            row["ser"] = None
    return rows


def format_rows(case, rows, run):
    lines = []
    for row in rows:
        beacon = row["beacon"]
        text = "%-12s c%d n=%-4d" % (case.name, row["carrier"], row["symbol"])
        if row["ser"] is not None:
            wrong, total = row["ser"]
            text += " SER %2d/%-3d" % (wrong, total)
        else:
            text += " SER    -  "
        # error late in training and over the payload
        train = service_errors_for(run, row, "train")
        payload = service_errors_for(run, row, "payload")
        if train:
            text += " err train %.3f" % float(np.sqrt(np.mean(np.square(train[-16:]))))
        if payload:
            text += " payload %.3f" % float(np.sqrt(np.mean(np.square(payload))))
        if row["bearing"] is not None:
            azimuth, elevation, valid, magnitude = row["bearing"]
            text += " bearing %.1f/%.1f v%d m%d" % (azimuth, elevation, valid, magnitude)
            if beacon is not None:
                text += " (true %.1f/%.1f, error %+.1f/%+.1f)" % (
                    beacon.azimuth, beacon.elevation,
                    angle_error(azimuth, beacon.azimuth), elevation - beacon.elevation)
        if beacon is None:
            text += " (no burst on this carrier)"
        lines.append(text)
    return lines


def service_errors_for(run, row, state):
    """Error magnitudes (in units of A) of one burst's services in a state"""
    errors = []
    end = row["end"] if row["end"] is not None else 1 << 62
    for carriers in run.carriers:
        carrier = carriers.get(row["carrier"])
        if carrier is None or carrier.trace is None:
            continue
        for service in carrier.trace:
            time = carrier.run_start_cycle + service.symbol * model.SYMBOL_CYCLES + carrier.timing.start
            if service.state == state and row["time"] <= time + model.SERVICE_DELAY <= end:
                errors.append(math.hypot(*service.error) / model.AMPLITUDE)
    return errors


def apply_overrides(overrides):
    for item in overrides:
        key, value = item.split("=")
        make_cases.OVERRIDES[key] = int(value, 0)


def command_ser(args):
    apply_overrides(args.set)
    total_wrong = total = found = bursts = others = 0
    for name in args.cases or make_cases.CASES:
        case = make_cases.CASES[name]()
        _, run = make_cases.simulate(case, trace=True, every_burst=False)
        rows = burst_report(case, run)
        for line in format_rows(case, rows, run):
            print(line, flush=True)
        matched, extra = make_cases.match_starts(case, run)
        for beacon, burst, event in matched:
            bursts += 1
            if event is None:
                print("%-12s c%d burst at set %.0f not found" % (name, beacon.carrier, burst.arrival))
            else:
                found += 1
        others += len(extra)
        for row in rows:
            if row["ser"] and row["beacon"] is not None:
                total_wrong += row["ser"][0]
                total += row["ser"][1]
    print("all cases: %d of %d bursts found, %d starts on a carrier without a burst" % (
        found, bursts, others))
    if total:
        print("all cases: %d of %d payload symbols wrong (%.2f%%) in bursts found on their carrier" % (
            total_wrong, total, 100.0 * total_wrong / total))


def tone(frequency, count, amplitude, phase=0.0):
    times = np.arange(count) / sc.SAMPLE_RATE
    wave = amplitude * np.cos(2 * math.pi * frequency * times + phase)
    return np.round(wave).astype(np.int64)


def modulated(frequency, count, amplitude, seed, timing=0.0):
    rng = np.random.default_rng(seed)
    symbols = rng.choice([-1.0, 1.0], size=(count // 18 + 2, 2))
    baseband = (symbols[:, 0] + 1j * symbols[:, 1]) / math.sqrt(2)
    times = np.arange(count) / sc.SAMPLE_RATE
    index = np.floor(times * sc.SYMBOL_RATE + timing).astype(np.int64)
    wave = amplitude * np.real(baseband[index] * np.exp(2j * math.pi * frequency * times))
    return np.round(wave).astype(np.int64)


def dump_power(signal, carrier, num_lanes=4):
    regs = make_cases.registers(num_lanes)
    sets = np.repeat(signal[:, None], 16, axis=1)
    timing = model.lane_timing(num_lanes, carrier)
    dump_i, dump_q = model.down_convert(sets, 36, len(signal) - 40, regs.freq[carrier], timing)
    dump_i, dump_q = dump_i[2:, 0].astype(float), dump_q[2:, 0].astype(float)
    return float(np.mean(dump_i ** 2 + dump_q ** 2))


def command_rejection(args):
    count = 18 * 400
    amplitude = 32768 * 10 ** (-6 / 20.0)
    timings = [k / 18.0 for k in range(18)]
    print("down-converter rejection of a -6 dBFS source on another carrier, in dB")
    print("QPSK figures are the mean and the worst over 18 symbol timings")
    print("%-9s %-9s %8s %10s %10s" % ("lane", "source", "CW", "QPSK mean", "QPSK worst"))
    for carrier in range(4):
        own_cw = dump_power(tone(sc.CARRIERS[carrier], count, amplitude), carrier)
        own_qpsk = [dump_power(modulated(sc.CARRIERS[carrier], count, amplitude, 7, t), carrier)
                    for t in timings]
        for other in range(4):
            if other == carrier:
                continue
            cw = dump_power(tone(sc.CARRIERS[other], count, amplitude, 0.3), carrier)
            leak = [dump_power(modulated(sc.CARRIERS[other], count, amplitude, 11, t), carrier)
                    for t in timings]
            print("%-9s %-9s %8.1f %10.1f %10.1f" % (
                "%d kHz" % (sc.CARRIERS[carrier] / 1000), "%d kHz" % (sc.CARRIERS[other] / 1000),
                10 * math.log10(own_cw / max(cw, 1e-3)),
                10 * math.log10(np.mean(own_qpsk) / np.mean(leak)),
                10 * math.log10(np.mean(own_qpsk) / max(leak))))

    # fifth carrier of five lanes, off the 50 kHz grid
    own_cw = dump_power(tone(sc.CARRIERS[4], count, amplitude), 4, 5)
    own_qpsk = [dump_power(modulated(sc.CARRIERS[4], count, amplitude, 7, t), 4, 5) for t in timings]
    for other in range(4):
        cw = dump_power(tone(sc.CARRIERS[other], count, amplitude, 0.3), 4, 5)
        leak = [dump_power(modulated(sc.CARRIERS[other], count, amplitude, 11, t), 4, 5)
                for t in timings]
        print("%-9s %-9s %8.1f %10.1f %10.1f" % (
            "25 kHz", "%d kHz" % (sc.CARRIERS[other] / 1000),
            10 * math.log10(own_cw / max(cw, 1e-3)),
            10 * math.log10(np.mean(own_qpsk) / np.mean(leak)),
            10 * math.log10(np.mean(own_qpsk) / max(leak))))


def weak_run_summary(label):
    case = make_cases.CASES["weak"]()
    _, run = make_cases.simulate(case, trace=True, every_burst=False)
    carrier = run.carriers[0][case.scenario.beacons[0].carrier]
    adapting = [s for s in carrier.trace if s.state in ("train", "payload")]
    errors = [math.hypot(*s.error) / model.AMPLITUDE for s in adapting]
    blocks = ["%.2f" % float(np.sqrt(np.mean(np.square(errors[first:first + 32]))))
              for first in range(0, len(errors), 32)]
    steps = max(max(abs(s.step[0]), abs(s.step[1])) for s in carrier.trace)
    print("%s: error rms per 32 services %s" % (label, " ".join(blocks)))
    print("%s: largest step part %d, feed-forward tap part %d, feedback tap part %d" % (
        label, steps, int(np.max(np.abs(np.concatenate([carrier.taps_i, carrier.taps_q])))),
        int(np.max(np.abs(np.concatenate([carrier.fb_i, carrier.fb_q]))))))
    for line in format_rows(case, burst_report(case, run), run):
        print("%s: %s" % (label, line))
    return adapting


def command_stability(args):
    apply_overrides(args.set)
    for mu in (0x20, 0x60, 0xC0, 0xFF):
        make_cases.OVERRIDES["mu"] = mu
        label = "mu 0x%02X" % mu
        try:
            adapting = weak_run_summary(label)
        except model.WidthError as error:
            print("%s: %s" % (label, error))
            continue
        print("%s: span power %d..%d, P = span power + power_floor + %d" % (
            label, min(s.span_power for s in adapting), max(s.span_power for s in adapting),
            model.FLOOR_POWER))


def command_levels(args):
    apply_overrides(args.set)
    print("weak case at other levels: payload errors and error rms late in training")
    for level in (-6, -12, -18, -21, -24, -27, -30):
        case = make_cases.CASES["weak"]()
        case.scenario.beacons[0].level = float(level)
        try:
            _, run = make_cases.simulate(case, trace=True, every_burst=False)
        except model.WidthError as error:
            print("%4d dBFS: %s" % (level, error), flush=True)
            continue
        for row in burst_report(case, run):
            train = service_errors_for(run, row, "train")
            wrong, total = row["ser"] if row["ser"] else (0, 0)
            print("%4d dBFS: SER %2d/%d, training error %.2f" % (
                level, wrong, total, float(np.sqrt(np.mean(np.square(train[-16:]))))), flush=True)


def peak_count(case, beacon_index):
    """Largest detector count on the beacon's carrier up to a few symbols after its first sync"""
    beacon = case.scenario.beacons[beacon_index]
    sets = sc.generate(case.scenario)
    timing = model.lane_timing(case.regs.num_lanes, beacon.carrier)
    frames = int(beacon.bursts[0].arrival + 2 - case.start_frame) + 36 * model.FRAMES_PER_SYMBOL
    dump_i, dump_q = model.down_convert(sets, case.start_frame, frames,
                                        case.regs.freq[beacon.carrier], timing)
    detections = model.detect_bursts(dump_i, dump_q, timing.parity_offset, 0)
    return max(count for count, _ in detections.values())


def command_detection(args):
    levels = (20, 22, 24, 26)
    print("share of 36 sync phases (element 0, steps of 10 degrees) detected at each detect_level")
    print("%-26s %s" % ("case, carrier", " ".join("%6d" % level for level in levels)))
    for name, beacon_index in (("echo_bearing", 0), ("doppler", 0), ("weak", 0), ("workload", 2)):
        peaks = []
        for step in range(36):
            case = make_cases.CASES[name]()
            case.scenario.beacons[beacon_index].bursts[0].phase = 10.0 * step
            peaks.append(peak_count(case, beacon_index))
        carrier = make_cases.CASES[name]().scenario.beacons[beacon_index].carrier
        print("%-26s %s" % ("%s, c%d" % (name, carrier),
                            " ".join("%5.0f%%" % (100.0 * sum(p >= level for p in peaks) / len(peaks))
                                     for level in levels)), flush=True)
    print("false detections on random data, per dump and per second of one carrier:")
    for level in levels:
        chance = sum(math.comb(31, k) * 0.25 ** k * 0.75 ** (31 - k) for k in range(level, 32))
        print("  detect_level %d: %.1e per dump, %.1e per second" % (level, chance, chance * 50000))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["ser", "rejection", "stability", "detection", "levels"])
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--set", action="append", default=[], help="register override, name=value")
    args = parser.parse_args()
    commands = {"ser": command_ser, "rejection": command_rejection,
                "stability": command_stability, "detection": command_detection,
                "levels": command_levels}
    commands[args.command](args)


if __name__ == "__main__":
    main()
