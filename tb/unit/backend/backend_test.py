#!/usr/bin/env python3
"""Back-end unit bench: tb/unit/backend/backend_test.py [--width W] [--seed N] [CASE ...]"""

import argparse
import math
import os
import random
import re
import subprocess
import sys
import types
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, os.pardir, os.pardir, os.pardir))
BUILD = os.path.join(ROOT, "build", "unit_backend")
sys.path.insert(0, HERE)

import backend_reference as ref  # noqa: E402

SOURCES = ["rtl/xsm_product.sv", "rtl/xsm_product_multiplier.sv", "rtl/xsm_accumulator.sv", "rtl/xsm_cfar.sv", "rtl/xsm_record_buffer.sv",
           "rtl/xsm_sram_256x128.sv", "rtl/xsm_sram_256x32.sv", "rtl/xsm_clock_gate.sv",
           "tb/models/ICGx1_ASAP7_75t_R.sv", "tb/unit/backend/strict_sram.sv", "tb/unit/backend/backend_tb.sv"]


# cases

@dataclass
class Case:
    name: str
    pairs: list
    guard: int = 2
    scale: int = 64
    floor: int = 0
    settings: list = field(default_factory=list)   # (pair, "before" or "during", scale, guard, floor)
    gap: float = 0.2
    gap_max: int = 3
    between: tuple = (0, 40)
    early_tags: bool = False
    drain: str = "always"                           # always, random, or stall
    stall: tuple = None                             # (first pair, last pair) whose span holds the drain off
    exact: bool = True
    missing_scans: bool = False


def clamp(value, width):
    return max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))


def tone(rng, amplitude, width):
    angle = rng.uniform(0, 2 * math.pi)
    return (clamp(round(amplitude * math.cos(angle)), width), clamp(round(amplitude * math.sin(angle)), width))


def spectrum(rng, width, noise, carriers):
    bins = [(rng.randint(-noise, noise), rng.randint(-noise, noise)) for _ in range(ref.POINTS)]
    for bin, amplitude in carriers.items():
        bins[bin] = amplitude if isinstance(amplitude, tuple) else tone(rng, amplitude, width)
    return bins


def make_pairs(rng, width, marks, carriers, noise=40):
    """marks: (restart, discard, count_minus_1) per pair; carriers: bin -> amplitude, or a list per pair."""
    pairs = []
    for index, (restart, discard, count_minus_1) in enumerate(marks):
        chosen = carriers[index % len(carriers)] if isinstance(carriers, list) else carriers
        pairs.append(ref.Pair(spectrum(rng, width, noise, chosen), spectrum(rng, width, noise, chosen),
                              restart, discard, count_minus_1, rng.getrandbits(48)))
    return pairs


def scaled_amplitude(width, value):
    return value >> max(0, 16 - width) if width < 16 else value << (width - 16)


def build_cases(width, seed):
    rng = random.Random(seed)
    full = (1 << (width - 1)) - 1
    edge = -(1 << (width - 1))
    big = scaled_amplitude(width, 9000)
    cases = {}

    boundaries = {0: big, 1: big // 2, 1023: big, 255: big, 256: big // 3, 511: big, 512: big,
                  767: big // 2, 768: big, 300: big // 4, 700: big // 8}
    cases["count1"] = Case(
        "count1", make_pairs(rng, width, [(0, 0, 0)] * 10, boundaries),
        settings=[(4, "during", 64, 2, 200000), (7, "during", 32, 1, 0)])

    cases["count3"] = Case(
        "count3", make_pairs(rng, width, [(0, 0, 2)] * 15, boundaries),
        guard=1, early_tags=True, gap=0.3, between=(0, 4))

    marks = [(0, 0, 2), (0, 0, 2), (0, 0, 2),          # interval of 3, scanned
             (1, 0, 1), (0, 0, 1),                     # restart, count 2, scanned
             (0, 0, 2), (0, 1, 2),                     # discard drops an interval of one pair
             (0, 0, 2), (1, 0, 2), (0, 0, 2), (0, 0, 2),   # restart drops one pair, then 3 scanned
             (0, 1, 2),                                # discard with no interval open
             (1, 1, 0),                                # restart and discard together
             (0, 0, 0),                                # count 1, scanned
             (1, 0, 0),                                # restart, count 1, scanned
             (0, 0, 3), (0, 0, 3), (0, 0, 3), (1, 0, 0),   # restart on the last pair drops 3 pairs
             (0, 1, 0), (0, 0, 0)]                     # discard, then count 1
    cases["marks"] = Case("marks", make_pairs(rng, width, marks, boundaries), early_tags=True)

    extreme = {5: (edge, edge), 6: (full, full), 7: (edge, full), 8: (full, edge), 600: (edge, 0),
               0: big, 512: big}
    counts = [1, 2, 3, 4, 5, 8, 9, 16, 17]
    marks = [(1 if pair == 0 else 0, 0, count - 1) for count in counts for pair in range(count)]
    cases["shifts"] = Case("shifts", make_pairs(rng, width, marks, extreme), gap=0.05, between=(0, 10))

    marks = [(0, 0, 255)] * 256 + [(1, 0, 0), (0, 0, 0)]
    cases["count256"] = Case("count256", make_pairs(rng, width, marks, extreme), gap=0.02, between=(0, 3))

    marks = [(0, 0, 0)] * 12
    cases["guard"] = Case(
        "guard", make_pairs(rng, width, marks, boundaries), guard=0,
        settings=[(3, "before", 64, 1, 0), (6, "before", 48, 2, 100), (8, "during", 80, 3, 0),
                  (9, "before", 64, 3, 0)])

    wide = {}
    for word in range(40, 44):
        for lane in range(4):
            wide[word + 256 * lane] = big
    for bin in range(120, 1020, 17):
        wide[bin] = big // 2
    cases["many"] = Case(
        "many", make_pairs(rng, width, [(0, 0, 0)] * 6, wide),
        settings=[(1, "during", 0, 2, 0), (2, "during", 64, 2, 0xFFFFFFFF), (3, "during", 64, 2, 0)])

    single = {word + 256 * (word % 4): big for word in range(100, 132)}
    blocks = {word + 256 * lane: big for word in range(60, 68) for lane in range(4)}
    cases["stalls"] = Case(
        "stalls", make_pairs(rng, width, [(0, 0, 0)] * 6, [single, blocks]), guard=3, scale=16,
        floor=scaled_amplitude(width, 1000) ** 2)

    some = {bin: big for bin in range(30, 1000, 83)}
    cases["credits"] = Case(
        "credits", make_pairs(rng, width, [(0, 0, 0)] * 14, some),
        drain="stall", stall=(0, 8), exact=False, missing_scans=True)

    # flat spectra put x 256 and S scale exactly level, and the bumped bins exactly at the floor
    level = scaled_amplitude(width, 1000)
    bumps = [0, 300, 555, 1023]
    flat = [(level, 0)] * ref.POINTS
    bumped = [(level + 1, 0) if bin in bumps else (level, 0) for bin in range(ref.POINTS)]
    shift = ref.shift_for(width, 1)
    peak = ref.scale((level + 1) ** 2, shift)
    marks = [flat, bumped, bumped, bumped]
    cases["equal"] = Case(
        "equal", [ref.Pair(bins, bins, False, False, 0, rng.getrandbits(48)) for bins in marks], scale=16,
        settings=[(2, "before", 16, 2, peak), (3, "before", 16, 2, peak - 1)])

    cases["random_drain"] = Case(
        "random_drain", make_pairs(rng, width, [(0, 0, 0)] * 8, some), drain="random", gap=0.4)
    return cases


# stimulus

def schedule(case, width, rng):
    mask = (1 << width) - 1
    events = []
    cycle = 10
    b_start = []
    b_end = []
    for pair in case.pairs:
        for polarization, bins in ((0, pair.a_bins), (1, pair.b_bins)):
            cycle += rng.randint(*case.between)
            for position in range(ref.POINTS):
                cycle += 1
                while rng.random() < case.gap:
                    cycle += rng.randint(1, case.gap_max)
                if polarization == 1 and position == 0:
                    b_start.append(cycle)
                real, imag = bins[ref.bitrev(position, 10)]
                events.append((cycle, "F", (polarization << 10) | position, real & mask, imag & mask, 0))
        b_end.append(cycle)

    # a tag arrives by the cycle of its b frame's first output, and while at most two older tags wait
    last = 0
    for index, pair in enumerate(case.pairs):
        low = max(last + 1, b_start[index - 3] + 2 if index >= 3 else 1)
        high = b_start[index]
        when = low + rng.randint(0, 5) if case.early_tags else high - rng.randint(0, 30)
        when = min(high, max(low, when))
        assert low <= when <= high
        events.append((when, "T", int(pair.restart), int(pair.discard), pair.count_minus_1, pair.timestamp))
        last = when

    # settings change during a b frame, or during the scan that follows it
    changes = [(0, case.scale, case.guard, case.floor)]
    for pair, when, scale, guard, floor in case.settings:
        at = b_start[pair] + 10 if when == "before" else b_end[pair] + 40
        changes.append((at, scale, guard, floor))
    for at, scale, guard, floor in changes:
        events.append((at, "C", scale, guard, floor, 0))

    end = cycle + 4000
    if case.drain == "always":
        events.append((0, "R", 1, 0, 0, 0))
    elif case.drain == "stall":
        events.append((0, "R", 0, 0, 0, 0))
        events.append((b_end[case.stall[1]] + 100, "R", 1, 0, 0, 0))
    else:
        at = 0
        level = 1
        while at < end:
            events.append((at, "R", level, 0, 0, 0))
            at += rng.randint(1, 20) if level else rng.randint(1, 60)
            level ^= 1
    events.append((end, "E", 0, 0, 0, 0))
    events.sort(key=lambda event: event[0])
    return events, b_start, b_end, changes


def settings_at(changes, cycle):
    chosen = None
    for at, scale, guard, floor in sorted(changes, key=lambda change: change[0]):
        if at < cycle:
            chosen = (scale, guard, floor)
    return chosen


# run

def build(width):
    folder = os.path.join(BUILD, f"obj_w{width}" if width else "obj")
    os.makedirs(folder, exist_ok=True)
    package = os.path.join(ROOT, "rtl", "xsm_pkg.sv")
    if width is not None:
        text = open(package).read()
        text = re.sub(r"(WORD_WIDTH\s*=\s*)\d+", rf"\g<1>{width}", text)
        package = os.path.join(folder, "xsm_pkg.sv")
        with open(package, "w") as out:
            out.write(text)
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "--assert",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale-override", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "backend_tb", "-Mdir", folder, package]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, cwd=folder, stdout=subprocess.DEVNULL,
                   env=dict(os.environ, MAKEFLAGS="-j2"))
    return os.path.join(folder, "Vbackend_tb")


def simulate(binary, folder, seed):
    log = os.path.join(folder, "bench.log")
    result = subprocess.run([binary, f"+stimulus={os.path.join(folder, 'stimulus.txt')}", f"+log={log}",
                             "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "bench.out"), "w") as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise AssertionError(f"simulation failed:\n{(result.stdout + result.stderr)[-2000:]}")
    return log


def parse_log(path):
    seen = {"B": [], "D": [], "S": [], "X": [], "A": [], "Z": [], "M": [], "tags": 0}
    ended = False
    for line in open(path):
        parts = line.split()
        if parts[0] == "END":
            ended = True
            seen["tags"] = int(parts[5])
        elif parts[0] == "B":
            seen["B"].append((int(parts[1]), int(parts[2], 16)))
        elif parts[0] == "M":
            seen["M"].append((int(parts[1]), int(parts[2]), int(parts[3])))
        else:
            seen[parts[0]].append(int(parts[1]))
    assert ended, "log ends early"
    return seen


# checks

def load_model():
    path = os.path.join(ROOT, "model")
    if not os.path.exists(os.path.join(path, "xsm_model.py")):
        return None
    sys.path.insert(0, path)
    import xsm_model
    return xsm_model


def model_check(model, case, finished, width, settings, expected_records):
    """The project's model, from its own functions, against the reference."""
    for interval, (scale, guard, floor), records in zip(finished, settings, expected_records):
        count = interval.count_minus_1 + 1
        shift = model.scale_shift(width, count)
        assert shift == interval.shift, f"model shift {shift}, reference {interval.shift}"
        sums = None
        for position, index in enumerate(interval.pairs):
            pair = case.pairs[index]
            terms = [[], [], [], []]
            for bin in range(ref.POINTS):
                for quantity, value in enumerate(model.products(pair.a_bins[bin], pair.b_bins[bin], width)):
                    terms[quantity].append(model.scale(value, shift))
            sums = model.accumulate(sums, terms, clear=position == 0)
        flagged = model.cfar(sums[0], sums[1], guard, scale, floor, sums[2], sums[3])
        mine = [(r.bin, r.noise, r.pxx, r.pyy, r.re, r.im) for r in records]
        theirs = [(r.bin, r.noise, r.pxx & ref.MASK32, r.pyy & ref.MASK32, r.re & ref.MASK32, r.im & ref.MASK32)
                  for r in flagged]
        assert mine == theirs, "model and reference flag different records"
        scan = types.SimpleNamespace(timestamp=interval.timestamp, count=count, shift=shift,
                                     records=flagged[:ref.STORE_DEPTH],
                                     dropped=len(flagged) - min(len(flagged), ref.STORE_DEPTH))
        kept = records[:ref.STORE_DEPTH]
        assert model.scan_beats(scan) == ref.scan_beats(interval, kept, len(records) - len(kept)), \
            "model and reference beats differ"


def is_subsequence(part, whole):
    items = iter(whole)
    return all(any(item == candidate for candidate in items) for item in part)


def check(case, width, seen, b_end, changes, model):
    finished, dropped_intervals = ref.run_pairs(case.pairs, width)
    settings = [settings_at(changes, b_end[interval.pairs[-1]]) for interval in finished]
    expected = [ref.cfar(interval.sums, guard, scale, floor)
                for interval, (scale, guard, floor) in zip(finished, settings)]
    if model is not None:
        model_check(model, case, finished, width, settings, expected)

    # scans on the record port
    scans = []
    for cycle, beat in seen["B"]:
        if beat >> 64:
            scans.append([])
        scans[-1].append(beat)
    observed = [ref.decode_scan(beats) for beats in scans]

    matched = []
    position = 0
    for scan in observed:
        while position < len(finished):
            interval = finished[position]
            if (scan["timestamp"], scan["count_minus_1"], scan["shift"]) == \
               (interval.timestamp, interval.count_minus_1, interval.shift):
                break
            assert case.missing_scans, f"scan {position} missing from the record port"
            position += 1
        assert position < len(finished), "scan on the record port that the reference does not have"
        matched.append(position)
        position += 1
    if not case.missing_scans:
        assert len(observed) == len(finished), f"{len(observed)} scans sent, {len(finished)} expected"

    drops = 0
    for number, (scan, index) in enumerate(zip(observed, matched)):
        flagged = expected[index]
        records = scan["list"]
        if case.exact:
            assert records == flagged[:ref.STORE_DEPTH], \
                f"scan {index}: records differ, first sent {records[:3]}, expected {flagged[:3]}"
            beats = ref.scan_beats(finished[index], records, len(flagged) - len(records))
            assert beats == scans[number], f"scan {index}: beats differ"
        else:
            assert is_subsequence(records, flagged), f"scan {index}: records not from the reference"
        assert scan["dropped"] == min(63, len(flagged) - len(records)), f"scan {index}: dropped field"
        drops += len(flagged) - len(records)
    for index in range(len(finished)):
        if index not in matched:
            drops += len(expected[index])

    assert len(seen["D"]) == drops, f"{len(seen['D'])} dropped-record pulses, {drops} expected"
    assert len(seen["S"]) == len(finished), f"{len(seen['S'])} scan pulses, {len(finished)} expected"
    assert len(seen["X"]) == dropped_intervals, f"{len(seen['X'])} discard pulses, {dropped_intervals} expected"
    assert len(seen["A"]) == len(finished) and len(seen["Z"]) == len(finished), "scan starts and ends"
    if case.early_tags:
        assert seen["tags"] == 3, f"at most {seen['tags']} tags waited"

    # read order and length of every scan
    durations = []
    stalls = []
    for index, (start, end) in enumerate(zip(seen["A"], seen["Z"])):
        guard = settings[index][1]
        reads = [read for read in seen["M"] if start <= read[0] <= end]
        main = [address for _, address, record in reads if record == 0]
        again = [address for _, address, record in reads if record == 1]
        assert main == ref.read_order(guard), f"scan {index}: main read order"
        if index in matched:
            kept = observed[matched.index(index)]["list"]
            words = []
            for record in kept:
                if not words or words[-1] != record.bin % ref.WORDS:
                    words.append(record.bin % ref.WORDS)
            assert again == words, f"scan {index}: re-read words"
            extra = sum(1 + sum(1 for r in kept if r.bin % ref.WORDS == word) for word in words)
        else:
            assert not again, f"scan {index}: re-read in a dropped scan"
            extra = 0
        durations.append(end - (start - 1))
        stalls.append(extra)
        bound = len(ref.read_order(guard)) + 10 + extra
        assert end - (start - 1) <= bound, f"scan {index}: {end - start + 1} cycles, bound {bound}"
    return finished, observed, durations, stalls, settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--width", type=int, default=None)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    model = load_model()
    width = arguments.width or (model.word_width() if model else 16)
    cases = build_cases(width, arguments.seed)
    names = arguments.cases or list(cases)
    binary = build(arguments.width)

    failures = 0
    for name in names:
        case = cases[name]
        folder = os.path.join(BUILD, f"w{width}", name)
        os.makedirs(folder, exist_ok=True)
        rng = random.Random(f"{arguments.seed}-{name}")
        events, b_start, b_end, changes = schedule(case, width, rng)
        with open(os.path.join(folder, "stimulus.txt"), "w") as out:
            for cycle, kind, a, b, c, d in events:
                out.write(f"{cycle} {kind} {a:x} {b:x} {c:x} {d:x}\n")
        try:
            seen = parse_log(simulate(binary, folder, arguments.seed))
            finished, observed, durations, stalls, settings = check(case, width, seen, b_end, changes, model)
            records = sum(scan["records"] for scan in observed)
            longest = max(durations) if durations else 0
            print(f"PASS {name:13s} W={width} pairs={len(case.pairs)} scans={len(observed)}/{len(finished)} "
                  f"records={records} dropped={len(seen['D'])} discards={len(seen['X'])} "
                  f"longest scan={longest} cycles (re-read cost {stalls[durations.index(longest)] if durations else 0})"
                  f"{'' if model else ' (no model)'}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name} W={width}: {error}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
