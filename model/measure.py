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
                                  parity=(event.word >> 20) & 1, decisions=[], bearing=None,
                                  time=event.time, end=None)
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
    plain, rotated = saturated_steps(run, case.scenario.beacons[0].carrier)
    print("%s: services with a saturated step: s %d, s_ff %d" % (label, plain, rotated))
    for line in format_rows(case, burst_report(case, run), run):
        print("%s: %s" % (label, line))
    return adapting


def command_stability(args):
    apply_overrides(args.set)
    for mu in (0x20, 0x60, 0xC0, 0xFF):
        make_cases.OVERRIDES["mu"] = mu
        label = "mu 0x%02X" % mu
        adapting = weak_run_summary(label)
        print("%s: span power %d..%d, P = span power + power_floor + %d" % (
            label, min(s.span_power for s in adapting), max(s.span_power for s in adapting),
            model.FLOOR_POWER))


def saturated_steps(run, carrier):
    """Services whose step s or s_ff reached the 16-bit limit"""
    limits = (-32768, 32767)
    trace = run.carriers[0][carrier].trace
    plain = sum(1 for t in trace if t.step[0] in limits or t.step[1] in limits)
    rotated = sum(1 for t in trace if t.step_ff[0] in limits or t.step_ff[1] in limits)
    return plain, rotated


def command_levels(args):
    apply_overrides(args.set)
    print("weak case at other levels: detector count, payload errors, error rms late in training")
    print("and over the payload, services with a saturated step s and s_ff")
    runs = [(level, -50.0) for level in (-6, -12, -18, -21, -24, -27, -30, -33, -36, -38, -42)]
    runs += [(level, -70.0) for level in (-33, -36, -38)]
    for level, noise in runs:
        case = make_cases.CASES["weak"]()
        beacon = case.scenario.beacons[0]
        beacon.level = float(level)
        case.scenario.noise = noise
        carrier = beacon.carrier
        sets, run = make_cases.simulate(case, trace=True, every_burst=False)
        count, _ = burst_counts(case, beacon, beacon.bursts[0], sets)
        rows = [row for row in burst_report(case, run) if row["beacon"] is not None]
        label = "%4d dBFS, noise %d dBFS: count %2d" % (level, noise, count)
        if not rows:
            print("%s, burst not found" % label, flush=True)
            continue
        for row in rows:
            train = service_errors_for(run, row, "train")
            payload = service_errors_for(run, row, "payload")
            wrong, total = row["ser"] if row["ser"] else (0, 0)
            plain, rotated = saturated_steps(run, carrier)
            lane = run.carriers[0][carrier]
            taps = int(np.max(np.abs(np.concatenate([lane.taps_i, lane.taps_q]))))
            print("%s, SER %2d/%d, training error %.2f, payload error %.2f, "
                  "saturated s %d, s_ff %d, largest tap part %d" % (
                      label, wrong, total, float(np.sqrt(np.mean(np.square(train[-16:])))),
                      float(np.sqrt(np.mean(np.square(payload)))), plain, rotated, taps), flush=True)


def burst_counts(case, beacon, burst, sets):
    """Peak detector counts of a burst: at the end of its sync on its own lane, and over the
    whole burst on the idle lanes

    Idle lanes are the enabled lanes whose carrier has no beacon in the case
    (None if there is none).
    """
    busy = {b.carrier for b in case.scenario.beacons}
    arrival = burst.arrival + 2
    first, last = case.start_frame, case.reset_frame or 1 << 30
    if case.restart_frame and arrival >= case.restart_frame:
        first, last = case.restart_frame, 1 << 30
    sync_end = arrival + 32 * model.FRAMES_PER_SYMBOL
    end = min(arrival + (len(burst.symbols) + 2) * model.FRAMES_PER_SYMBOL, last)
    own, other = 0, None
    for c in range(case.regs.num_lanes):
        if not (case.regs.lane_enable >> c) & 1 or (c in busy and c != beacon.carrier):
            continue
        timing = model.lane_timing(case.regs.num_lanes, c)
        dump_i, dump_q = model.down_convert(sets, first, int(end) - first, case.regs.freq[c], timing)
        detections = model.detect_bursts(dump_i, dump_q, timing.parity_offset, 0, c)
        if c != beacon.carrier:
            other = other or 0
        for k, (count, _) in detections.items():
            frame = first + timing.dump_frame + 9 * k
            if c == beacon.carrier and sync_end - 18 <= frame <= sync_end + 45:
                own = max(own, count)
            elif c != beacon.carrier and frame >= arrival:
                other = max(other, count)
    return own, other


def false_starts(args, phases):
    """Model runs of every case with all its bursts at one carrier phase: starts that belong to
    no burst, and bursts missed"""
    print("model runs with every burst of a case at one of %d carrier phases:" % phases)
    total_runs = total_false = total_starts = total_missed = total_bursts = 0
    for name in args.cases or make_cases.CASES:
        runs = starts = missed = bursts = 0
        carriers = set()
        for step in range(phases):
            case = make_cases.CASES[name]()
            for beacon in case.scenario.beacons:
                for burst in beacon.bursts:
                    burst.phase = step * 360.0 / phases
            _, run = make_cases.simulate(case, trace=False, every_burst=False)
            matched, others = make_cases.match_starts(case, run)
            runs += 1 if others else 0
            starts += len(others)
            carriers.update(e.carrier for e in others)
            missed += sum(1 for m in matched if m[2] is None)
            bursts += len(matched)
        lanes = " on " + " ".join("c%d" % c for c in sorted(carriers)) if carriers else ""
        print("  %-12s %2d of %d runs with a start on no burst (%d starts%s), %d of %d bursts missed"
              % (name, runs, phases, starts, lanes, missed, bursts), flush=True)
        total_runs += phases
        total_false += runs
        total_starts += starts
        total_missed += missed
        total_bursts += bursts
    print("all cases at detect_level %d: %d of %d runs with a start on no burst (%.1f%%, %d starts), "
          "%d of %d bursts missed" % (make_cases.registers().detect_level, total_false, total_runs,
                                      100.0 * total_false / total_runs, total_starts, total_missed,
                                      total_bursts))


def command_detection(args):
    apply_overrides(args.set)
    levels = (20, 22, 24, 26)
    phases = 36
    print("detector peaks over %d carrier phases of each burst (element 0, steps of %d degrees)" % (
        phases, 360 // phases))
    print("own: share of phases detected on the burst's carrier; idle lanes: share of phases")
    print("with a count at the level during the burst on a lane whose carrier has no beacon")
    print("%-26s %-27s %s" % ("case, carrier, burst", "own " + " ".join("%5d" % v for v in levels),
                             "idle lanes " + " ".join("%5d" % v for v in levels)))
    totals = {"own": [0] * len(levels), "other": [0] * len(levels), "trials": 0, "idle": 0}
    for name in args.cases or make_cases.CASES:
        template = make_cases.CASES[name]()
        for b, beacon in enumerate(template.scenario.beacons):
            for index in range(len(beacon.bursts)):
                owns, others = [], []
                for step in range(phases):
                    case = make_cases.CASES[name]()
                    burst = case.scenario.beacons[b].bursts[index]
                    burst.phase = step * 360.0 / phases
                    sets = sc.generate(case.scenario)
                    own, other = burst_counts(case, case.scenario.beacons[b], burst, sets)
                    owns.append(own)
                    others.append(other)
                share_own = [sum(v >= level for v in owns) for level in levels]
                totals["trials"] += phases
                for i in range(len(levels)):
                    totals["own"][i] += share_own[i]
                text = "%-26s own %s  lowest %2d" % (
                    "%s, c%d, %d" % (name, beacon.carrier, index),
                    " ".join("%4.0f%%" % (100.0 * v / phases) for v in share_own), min(owns))
                if others[0] is not None:
                    share_other = [sum(v >= level for v in others) for level in levels]
                    totals["idle"] += phases
                    for i in range(len(levels)):
                        totals["other"][i] += share_other[i]
                    text += "   idle %s  highest %2d" % (
                        " ".join("%4.0f%%" % (100.0 * v / phases) for v in share_other), max(others))
                print(text, flush=True)
    trials, idle = totals["trials"], totals["idle"]
    for i, level in enumerate(levels):
        print("detect_level %d: %d of %d burst phases detected (%.1f%%), an idle lane at the level"
              " in %d of %d (%.1f%%)" % (level, totals["own"][i], trials,
                                         100.0 * totals["own"][i] / trials, totals["other"][i],
                                         idle, 100.0 * totals["other"][i] / max(idle, 1)))
    # a strong echo one symbol late changes the phase steps themselves
    echo_phases = 24
    owns = []
    for step in range(echo_phases):
        case = make_cases.CASES["echo_bearing"]()
        beacon = case.scenario.beacons[0]
        beacon.echoes[0].phase = step * 360.0 / echo_phases
        own, _ = burst_counts(case, beacon, beacon.bursts[0], sc.generate(case.scenario))
        owns.append(own)
    print("echo_bearing with the echo's phase in %d steps: counts %s" % (
        echo_phases, " ".join("%d" % v for v in owns)))
    print("  detected at %s" % ", ".join("%d: %d of %d" % (level, sum(v >= level for v in owns),
                                                           echo_phases) for level in levels))
    print("false detections on random data, per dump and per second of one carrier:")
    for level in levels:
        chance = sum(math.comb(31, k) * 0.25 ** k * 0.75 ** (31 - k) for k in range(level, 32))
        print("  detect_level %d: %.1e per dump, %.1e per second" % (level, chance, chance * 50000))
    false_starts(args, phases)


def parity_class(parity, cursor):
    return "even" if (parity + cursor) % 2 == 0 else "odd"


def moved_case(name, args):
    """A case with every burst moved by --shift and the end by --extend"""
    case = make_cases.CASES[name]()
    case.scenario.set_count += int(args.extend * sc.SETS_PER_SYMBOL)
    for beacon in case.scenario.beacons:
        for burst in beacon.bursts:
            burst.arrival += args.shift * sc.SETS_PER_SYMBOL
    return case


def command_bearing(args):
    apply_overrides(args.set)
    phases = 12
    print("bearing error against truth over %d carrier phases of every burst, in degrees" % phases)
    print("(azimuth is not given at an elevation of 85 degrees or more)")
    if args.shift:
        print("every burst arrives %+.2f symbols from its case's time" % args.shift)
    worst = {}
    for name in args.cases or make_cases.CASES:
        errors = {}
        for step in range(phases):
            case = moved_case(name, args)
            for beacon in case.scenario.beacons:
                for burst in beacon.bursts:
                    burst.phase = step * 360.0 / phases
            _, run = make_cases.simulate(case, trace=False, every_burst=False)
            for row in burst_report(case, run):
                beacon = row["beacon"]
                if beacon is None or row["bearing"] is None:
                    continue
                azimuth, elevation, _, _ = row["bearing"]
                klass = parity_class(row["parity"], case.regs.cursor_used)
                key = (beacon.carrier, beacon.azimuth, beacon.elevation, klass)
                azimuth_error = None if beacon.elevation >= 85.0 else angle_error(azimuth, beacon.azimuth)
                errors.setdefault(key, []).append((azimuth_error, elevation - beacon.elevation))
        for (carrier, azimuth, elevation, klass), values in sorted(errors.items()):
            azimuths = [a for a, _ in values if a is not None]
            elevations = [e for _, e in values]
            text = "%-16s c%d true %5.1f/%4.1f, %-4s %2d bursts: " % (name, carrier, azimuth, elevation,
                                                                      klass, len(values))
            if azimuths:
                text += "azimuth %+5.1f..%+5.1f, " % (min(azimuths), max(azimuths))
            text += "elevation %+5.1f..%+5.1f" % (min(elevations), max(elevations))
            print(text, flush=True)

            # keep the worst of each case and class
            count, worst_azimuth, worst_elevation = worst.get((name, klass), (0, None, 0.0))
            if azimuths:
                worst_azimuth = max([worst_azimuth or 0.0] + [abs(a) for a in azimuths])
            worst_elevation = max([worst_elevation] + [abs(e) for e in elevations])
            worst[(name, klass)] = (count + len(values), worst_azimuth, worst_elevation)

    print("worst error by case and start parity class (start parity plus cursor even or odd):")
    print("  %-16s %-5s %6s %8s %9s" % ("case", "class", "bursts", "azimuth", "elevation"))
    for (name, klass), (count, worst_azimuth, worst_elevation) in worst.items():
        print("  %-16s %-5s %6d %8s %9.1f" % (name, klass, count,
                                             "-" if worst_azimuth is None else "%.1f" % worst_azimuth,
                                             worst_elevation), flush=True)

    # the echo's phase against the direct path moves the bearing
    print("echo_bearing with the echo's phase in steps of 30 degrees:")
    for step in range(12):
        case = moved_case("echo_bearing", args)
        beacon = case.scenario.beacons[0]
        beacon.echoes[0].phase = 30.0 * step
        _, run = make_cases.simulate(case, trace=False, every_burst=False)
        rows = [row for row in burst_report(case, run) if row["beacon"] is not None]
        if not rows or rows[0]["bearing"] is None:
            print("  echo phase %3d: burst not found" % (30 * step), flush=True)
            continue
        azimuth, elevation, _, _ = rows[0]["bearing"]
        print("  echo phase %3d: azimuth %+5.1f, elevation %+5.1f" % (
            30 * step, angle_error(azimuth, beacon.azimuth), elevation - beacon.elevation), flush=True)

    lanes3_first_burst(36, args)


def lanes3_first_burst(phases, args):
    """Bearing of the 50 kHz burst of lanes3 in steps of carrier phase, the other bursts at the
    phases of the case"""
    template = moved_case("lanes3", args)
    sc.generate(template.scenario)
    fixed = [beacon.bursts[0].carrier_phase for beacon in template.scenario.beacons]
    print("lanes3 with the 50 kHz burst's phase in %d steps, the other bursts at the case's phases:"
          % phases)
    low = 0
    for step in range(phases):
        case = moved_case("lanes3", args)
        for beacon, phase in zip(case.scenario.beacons, fixed):
            beacon.bursts[0].phase = phase
        beacon = case.scenario.beacons[0]
        beacon.bursts[0].phase = step * 360.0 / phases
        _, run = make_cases.simulate(case, trace=False, every_burst=False)
        start = [e for e in run.events if e.kind == "start" and e.carrier == beacon.carrier][0]
        row = [row for row in burst_report(case, run) if row["beacon"] is beacon][0]
        azimuth, elevation, _, magnitude = row["bearing"]
        low += 1 if magnitude < 20 else 0
        print("  phase %3d: start parity %d count %2d, azimuth %+5.1f, elevation %+5.1f, "
              "magnitude %d" % (step * 360 // phases, (start.word >> 20) & 1, (start.word >> 21) & 31,
                                angle_error(azimuth, beacon.azimuth), elevation - beacon.elevation,
                                magnitude), flush=True)
    print("  %d of %d bearings with a magnitude below 20" % (low, phases))


OVERLAP_LOOKS = ("one", "random", "workload")


def overlap_looks(draw, looks):
    """Directions of the four beacons: within 5 degrees of one drawn direction, drawn over the
    sky, or those of the workload case"""
    if looks == "one":
        azimuth = float(draw.uniform(0.0, 360.0))
        elevation = float(draw.uniform(20.0, 55.0))
        return [(azimuth + float(draw.uniform(-2.5, 2.5)), elevation + float(draw.uniform(-2.5, 2.5)))
                for _ in range(4)]
    if looks == "random":
        return [(float(draw.uniform(0.0, 360.0)), math.degrees(math.asin(float(draw.uniform(0.0, 1.0)))))
                for _ in range(4)]
    return list(make_cases.WORKLOAD_LOOKS)


def overlap_scene(job):
    """Result of every beacon in one scene of beacons on the first four carriers of the lanes,
    whose bursts arrive within a symbol

    With corner set, one beacon (carrier scene mod the beacon count) lies exactly the spread
    below the others, which stay at -12 dBFS.
    """
    looks, spread, scene, corner, lanes = job
    draw = np.random.default_rng([OVERLAP_LOOKS.index(looks), int(spread * 10), scene] + ([1] if corner else []))
    regs = make_cases.registers(lanes, payload_words=1)
    first = float(draw.uniform(2.0, 3.0))
    beacons = []
    for carrier, (azimuth, elevation) in enumerate(overlap_looks(draw, looks)):
        if corner:
            level = -12.0 - (spread if carrier == scene % min(lanes, 4) else 0.0)
        else:
            level = -12.0 - float(draw.uniform(0.0, spread))
        arrival = make_cases.at_symbol(first + float(draw.uniform(0.0, 1.0)))
        phase = float(draw.uniform(0.0, 360.0))
        if carrier < lanes:
            beacons.append(sc.Beacon(carrier=carrier, level=level, azimuth=azimuth, elevation=elevation,
                                     bursts=[sc.Burst(arrival, phase=phase)]))
    length = first + 1.0 + make_cases.burst_symbols(regs) + make_cases.TAIL_SYMBOLS
    case = make_cases.Case("overlap", "", make_cases.scenario_for(regs, beacons, length, -50.0, 1000 + scene),
                           regs)
    _, run = make_cases.simulate(case, every_burst=False)
    rows = burst_report(case, run)
    results = []
    for beacon in case.scenario.beacons:
        found = [row for row in rows if row["beacon"] is beacon]
        if not found:
            results.append(("lost", 14, None))
            continue
        row = found[0]
        wrong = row["ser"][0] if row["ser"] else 14
        if row["bearing"] is None or not row["bearing"][2]:
            results.append(("no bearing", wrong, None))
            continue
        azimuth, elevation, _, _ = row["bearing"]
        error = abs(elevation - beacon.elevation)
        if beacon.elevation < 85.0:
            error = max(error, abs(angle_error(azimuth, beacon.azimuth)))
        results.append(("found", wrong, error))
    return looks, spread, results, scene


def command_overlap(args):
    from multiprocessing import Pool
    apply_overrides(args.set)
    print("%d lanes, a beacon on each of the first %d reset carriers, one payload word each, arrivals drawn "
          "within one symbol," % (args.lanes, min(args.lanes, 4)))
    if args.corner:
        print("phases drawn, noise -50 dBFS; one beacon in turn the spread below the others at -12 dBFS;")
    else:
        print("phases drawn, noise -50 dBFS; levels drawn from -12 dBFS down by up to the spread;")
    print("%d scenes for each set of directions and spread" % args.scenes)
    print("%-9s %7s %7s %12s %18s %22s %14s" % ("looks", "spread", "scenes", "burst lost",
                                                 "no valid bearing", "payload symbol wrong", "worst bearing"))
    jobs = [(looks, spread, scene, args.corner, args.lanes) for looks in args.looks for spread in args.spreads
            for scene in range(args.scenes)]
    with Pool(args.jobs) as pool:
        results = pool.map(overlap_scene, jobs)
    for looks in args.looks:
        for spread in args.spreads:
            scenes = [r[2] for r in results if r[0] == looks and r[1] == spread]
            lost = sum(1 for beacons in scenes if any(b[0] == "lost" for b in beacons))
            unreported = sum(1 for beacons in scenes if any(b[0] == "no bearing" for b in beacons))
            wrong_scenes = sum(1 for beacons in scenes if any(b[1] for b in beacons if b[0] != "lost"))
            wrong = sum(b[1] for beacons in scenes for b in beacons if b[0] != "lost")
            errors = [b[2] for beacons in scenes for b in beacons if b[2] is not None]
            print("%-9s %4.0f dB %7d %12d %18d %12d (%d symbols) %10.1f deg" % (
                looks, spread, len(scenes), lost, unreported, wrong_scenes, wrong,
                max(errors) if errors else float("nan")), flush=True)
    if args.list:
        list_overlap_scenes(results)


def list_overlap_scenes(results):
    print("scenes with a lost burst, no valid bearing or a wrong payload symbol:")
    for looks, spread, beacons, scene in results:
        faults = ["%d kHz %s" % (sc.CARRIERS[c] / 1000, status if status != "found" else "%d wrong" % wrong)
                  for c, (status, wrong, _) in enumerate(beacons) if status != "found" or wrong]
        if faults:
            print("  %-9s %4.0f dB scene %5d: %s" % (looks, spread, scene, ", ".join(faults)), flush=True)


def moving_draw(job):
    """Result of one beacon moving at a speed, opening or closing, on carrier draw mod 4"""
    speed, draw_index = job
    draw = np.random.default_rng([draw_index, int(round(speed * 100))])
    regs = make_cases.registers(payload_words=2)
    carrier = draw_index % 4
    azimuth = float(draw.uniform(0.0, 360.0))
    elevation = float(draw.uniform(20.0, 70.0))
    arrival = make_cases.at_symbol(float(draw.uniform(1.0, 2.0)))
    phase = float(draw.uniform(0.0, 360.0))
    velocity = speed if draw.random() < 0.5 else -speed
    beacon = sc.Beacon(carrier=carrier, level=-12.0, azimuth=azimuth, elevation=elevation,
                       bursts=[sc.Burst(arrival, phase=phase)], velocity=velocity)
    length = 1.8 + make_cases.burst_symbols(regs) + make_cases.TAIL_SYMBOLS
    case = make_cases.Case("moving", "", make_cases.scenario_for(regs, [beacon], length, -50.0,
                                                                 5000 + draw_index), regs)
    _, run = make_cases.simulate(case, every_burst=False)
    sent = 14 * regs.payload_words
    found = [row for row in burst_report(case, run) if row["beacon"] is beacon]
    if not found:
        return speed, draw_index, carrier, velocity, "lost", sent, None
    row = found[0]
    wrong = row["ser"][0] + sent - row["ser"][1] if row["ser"] else sent
    if row["bearing"] is None or not row["bearing"][2]:
        return speed, draw_index, carrier, velocity, "no bearing", wrong, None
    measured_azimuth, measured_elevation, _, _ = row["bearing"]
    error = max(abs(measured_elevation - elevation), abs(angle_error(measured_azimuth, azimuth)))
    return speed, draw_index, carrier, velocity, "found", wrong, error


def command_moving(args):
    from multiprocessing import Pool
    apply_overrides(args.set)
    print("one beacon at -12 dBFS moving at each speed, opening or closing, two payload words, no echo,")
    print("noise -50 dBFS; draw n on carrier n mod 4 with its direction, arrival and phase drawn;")
    print("%d draws for each speed" % args.draws)
    print("%-9s %-8s %6s %11s %17s %27s %14s" % ("speed", "carrier", "draws", "burst lost", "no valid bearing",
                                                 "bursts with a wrong symbol", "worst bearing"))
    jobs = [(speed, n) for speed in args.speeds for n in range(args.draws)]
    with Pool(args.jobs) as pool:
        results = pool.map(moving_draw, jobs)
    for speed in args.speeds:
        for carrier in range(4):
            draws = [r for r in results if r[0] == speed and r[2] == carrier]
            lost = sum(1 for r in draws if r[4] == "lost")
            unreported = sum(1 for r in draws if r[4] == "no bearing")
            wrong_bursts = sum(1 for r in draws if r[4] != "lost" and r[5])
            wrong = sum(r[5] for r in draws if r[4] != "lost")
            errors = [r[6] for r in draws if r[6] is not None]
            print("%5.1f m/s %4d kHz %6d %11d %17d %15d (%d symbols) %10.1f deg" % (
                speed, sc.CARRIERS[carrier] / 1000, len(draws), lost, unreported, wrong_bursts, wrong,
                max(errors) if errors else float("nan")), flush=True)
    if args.list:
        print("draws with a lost burst, no valid bearing or a wrong payload symbol:")
        for speed, n, carrier, velocity, status, wrong, _ in results:
            if status != "found" or wrong:
                print("  %5.1f m/s draw %4d: %d kHz %+.1f m/s, %s" % (
                    speed, n, sc.CARRIERS[carrier] / 1000, velocity,
                    status if status != "found" else "%d of 28 wrong" % wrong), flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["ser", "bearing", "rejection", "stability", "detection",
                                            "levels", "overlap", "moving"])
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--set", action="append", default=[], help="register override, name=value")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="bearing: move every burst's arrival by this many symbols")
    parser.add_argument("--extend", type=float, default=0.0,
                        help="bearing: lengthen every case by this many symbols, for a late cursor")
    parser.add_argument("--jobs", type=int, default=4, help="overlap, moving: processes")
    parser.add_argument("--looks", nargs="+", choices=OVERLAP_LOOKS, default=list(OVERLAP_LOOKS),
                        help="overlap: directions of the beacons")
    parser.add_argument("--spreads", nargs="+", type=float, default=[0.0, 2.0, 4.0],
                        help="overlap: level spreads in dB")
    parser.add_argument("--scenes", type=int, default=1600, help="overlap: scenes for each looks and spread")
    parser.add_argument("--lanes", type=int, default=4, choices=[3, 4, 5],
                        help="overlap: lanes of the chip, with a beacon on each of the first four carriers")
    parser.add_argument("--corner", action="store_true",
                        help="overlap: one beacon exactly the spread below the other three")
    parser.add_argument("--speeds", nargs="+", type=float, default=[2.5, 3.0], help="moving: speeds in m/s")
    parser.add_argument("--draws", type=int, default=400, help="moving: draws for each speed")
    parser.add_argument("--list", action="store_true",
                        help="overlap, moving: list the scenes or draws with a lost burst or a wrong symbol")
    args = parser.parse_args()
    commands = {"ser": command_ser, "rejection": command_rejection,
                "stability": command_stability, "detection": command_detection,
                "levels": command_levels, "bearing": command_bearing,
                "overlap": command_overlap, "moving": command_moving}
    commands[args.command](args)


if __name__ == "__main__":
    main()
