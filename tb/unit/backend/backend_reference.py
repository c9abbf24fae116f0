"""Reference for the partition back end: product, accumulator, CFAR and record port.

Written from the plan's sections "Product", "Accumulator", "Averaging
intervals", "CFAR" and "Record buffer" and the interface's "Record port",
with Python integers only.
"""

from dataclasses import dataclass, field

POINTS = 1024
WORDS = 256
LANES = 4
TRAINING = 8
STORE_DEPTH = 32
MASK32 = (1 << 32) - 1


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def products(a, b):
    ar, ai = a
    br, bi = b
    return (ar * ar + ai * ai, br * br + bi * bi, ar * br + ai * bi, ai * br - ar * bi)


def shift_for(width, count):
    n = 0
    while (1 << n) < count:
        n += 1
    return max(0, 2 * width + n - 31)


def scale(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


@dataclass
class Pair:
    a_bins: list
    b_bins: list
    restart: bool = False
    discard: bool = False
    count_minus_1: int = 0
    timestamp: int = 0


@dataclass
class Interval:
    count_minus_1: int
    shift: int
    timestamp: int
    sums: list = None
    pairs: list = field(default_factory=list)


@dataclass(frozen=True)
class Record:
    bin: int
    noise: int
    pxx: int
    pyy: int
    re: int
    im: int


def run_pairs(pairs, width):
    """Finished intervals in order, and the number of intervals dropped."""
    finished = []
    dropped = 0
    interval = None
    for index, pair in enumerate(pairs):
        if pair.discard or pair.restart:
            if interval is not None:
                dropped += 1
                interval = None
        if pair.discard:
            continue
        if interval is None:
            count = pair.count_minus_1 + 1
            interval = Interval(pair.count_minus_1, shift_for(width, count), pair.timestamp)
        terms = [[0] * POINTS for _ in range(4)]
        for bin in range(POINTS):
            for quantity, value in enumerate(products(pair.a_bins[bin], pair.b_bins[bin])):
                terms[quantity][bin] = scale(value, interval.shift)
        if not interval.pairs:
            interval.sums = terms
        else:
            interval.sums = [[s + t for s, t in zip(sums, term)] for sums, term in zip(interval.sums, terms)]
        for sums in interval.sums:
            assert all(-(1 << 31) <= value < (1 << 31) for value in sums)
        interval.pairs.append(index)
        if len(interval.pairs) == interval.count_minus_1 + 1:
            finished.append(interval)
            interval = None
    return finished, dropped


def cfar(sums, guard, scale_value, floor):
    """Every flagged bin of a finished average, in scan order (word, then lane)."""
    pxx, pyy, re, im = [[value & MASK32 for value in quantity] for quantity in sums]
    statistic = [(pxx[bin] + pyy[bin]) >> 1 for bin in range(POINTS)]
    records = []
    for word in range(WORDS):
        for lane in range(LANES):
            bin = word + WORDS * lane
            noise = 0
            for k in range(guard + 1, guard + TRAINING + 1):
                noise += statistic[(bin - k) % POINTS] + statistic[(bin + k) % POINTS]
            if statistic[bin] * 256 > noise * scale_value and statistic[bin] > floor:
                records.append(Record(bin, noise >> 4, pxx[bin], pyy[bin], re[bin], im[bin]))
    return records


def read_order(guard):
    """Main read addresses of a scan."""
    return [(word - guard - TRAINING) % WORDS for word in range(WORDS + 2 * (guard + TRAINING))]


def record_beats(record):
    return [(record.bin << 32) | record.noise,
            (record.pxx << 32) | record.pyy,
            (record.re << 32) | record.im]


def scan_beats(interval, records, dropped):
    beats = [(1 << 64) | (interval.timestamp & ((1 << 48) - 1)),
             (interval.count_minus_1 << 56) | (interval.shift << 51) | (len(records) << 45)
             | (min(dropped, 63) << 39)]
    for record in records:
        beats += record_beats(record)
    return beats


def decode_scan(beats):
    """Fields of one scan as seen on the record port, with format checks."""
    assert beats[0] >> 64 == 1 and (beats[0] >> 48) & 0xFFFF == 0, "timestamp beat"
    assert all(beat >> 64 == 0 for beat in beats[1:]), "bit 64 after the first beat"
    summary = beats[1]
    assert summary & ((1 << 39) - 1) == 0, "summary low bits"
    scan = {"timestamp": beats[0] & ((1 << 48) - 1),
            "count_minus_1": summary >> 56 & 0xFF,
            "shift": summary >> 51 & 0x1F,
            "records": summary >> 45 & 0x3F,
            "dropped": summary >> 39 & 0x3F}
    assert len(beats) == 2 + 3 * scan["records"], "beat count against N"
    records = []
    for r in range(scan["records"]):
        first, power, cross = beats[2 + 3 * r: 5 + 3 * r]
        assert first >> 42 == 0, "record first beat high bits"
        records.append(Record(first >> 32 & 0x3FF, first & MASK32, power >> 32, power & MASK32,
                              cross >> 32, cross & MASK32))
    scan["list"] = records
    return scan
