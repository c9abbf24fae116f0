#!/usr/bin/env python3
"""Write the FFT unit testbench vectors from the reference model.

Files in the output folder, read with $readmemh:
  input.hex     frames of 1024 samples, {re, im} of W bits each per line
  expected.hex  the model's results in output order, same layout
  runs.hex      one run per line: first frame [63:48], input samples [47:16],
                pause pattern [15:0], closed by a line of zeros
"""

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), *[os.pardir] * 3))
sys.path.insert(0, os.path.join(ROOT, "model"))

import xsm_model  # noqa: E402

POINTS = 1024

# pause patterns of the testbench
STEADY, HALF, DENSE, SPARSE, BURSTS, MIXED = range(6)


def frames_for(width, generator):
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    n = np.arange(POINTS)
    frames = []

    def add(re, im):
        re = np.clip(np.asarray(re, dtype=np.int64), low, high)
        im = np.clip(np.asarray(im, dtype=np.int64), low, high)
        frames.append((re, im))

    def tone(bin_, amplitude, phase=0.0):
        angle = 2 * np.pi * bin_ * n / POINTS + phase
        return np.round(amplitude * np.cos(angle)), np.round(amplitude * np.sin(angle))

    def pick(values):
        return generator.choice(np.array(values, dtype=np.int64), POINTS)

    extremes = [low, high]
    corners = [low, high, 0, -1, 1, low + 1]

    add(generator.integers(low, high + 1, POINTS), generator.integers(low, high + 1, POINTS))
    add(*tone(5, high))
    add(np.full(POINTS, low), np.full(POINTS, low))
    add(pick(extremes), pick(extremes))
    add(generator.integers(-8, 9, POINTS), generator.integers(-8, 9, POINTS))
    re, im = tone(100, high / 2)
    re2, im2 = tone(-333, high / 3, 1.0)
    add(re + re2 + generator.integers(-64, 65, POINTS), im + im2 + generator.integers(-64, 65, POINTS))
    add(*tone(511, high * 1.5, np.pi / 4))
    add(pick(corners), pick(corners))
    impulse = np.zeros(POINTS, dtype=np.int64)
    impulse[0] = low
    add(impulse, np.full(POINTS, high))
    chirp = np.pi * n * n / POINTS
    add(np.round(high * np.cos(chirp)), np.round(high * np.sin(chirp)))
    add(np.full(POINTS, high), np.full(POINTS, low))
    add(np.where(n % 2, low, high), np.where(n % 4 < 2, low, high))
    add(*tone(257, high * 1.4142, np.pi / 4))
    add(np.where((n >> 8) & 1, low, high), np.where((n >> 9) & 1, low, high))
    # signs alternate on each address bit in turn, to drive every stage to its limits
    for bit in range(10):
        add(np.where((n >> bit) & 1, low, high), np.where(((n >> bit) + 1) & 2, low, high))
    frames += saturating_frames(width, generator)
    while len(frames) < 48:
        kind = len(frames) % 4
        if kind == 0:
            add(generator.integers(low, high + 1, POINTS), generator.integers(low, high + 1, POINTS))
        elif kind == 1:
            add(pick(corners), pick(extremes))
        elif kind == 2:
            add(*tone(int(generator.integers(0, POINTS)), high * generator.uniform(0.5, 1.5), generator.uniform(0, 6.3)))
        else:
            scale = 1 << int(generator.integers(1, width))
            add(generator.integers(-scale, scale, POINTS), generator.integers(-scale, scale, POINTS))
    return frames


def saturation_counts(re, im, width):
    """Saturation events per level (rotation, twiddle) and the result, from a
    pass written apart from the model."""
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    rotations, twiddles = [0] * 5, [0] * 4
    for level in range(5):
        points = POINTS >> (2 * level)
        quarter = points // 4
        re = re.reshape(-1, 4, quarter).copy()
        im = im.reshape(-1, 4, quarter).copy()
        for first, second in ((0, 2), (1, 3)):
            u, v = (re[:, first].copy(), im[:, first].copy()), (re[:, second].copy(), im[:, second].copy())
            re[:, first], im[:, first] = (u[0] + v[0]) >> 1, (u[1] + v[1]) >> 1
            re[:, second], im[:, second] = (u[0] - v[0]) >> 1, (u[1] - v[1]) >> 1
        rotations[level] += int(np.count_nonzero(re[:, 3] == low))
        re[:, 3], im[:, 3] = im[:, 3].copy(), np.minimum(high, -re[:, 3])
        for first, second in ((0, 1), (2, 3)):
            u, v = (re[:, first].copy(), im[:, first].copy()), (re[:, second].copy(), im[:, second].copy())
            re[:, first], im[:, first] = (u[0] + v[0]) >> 1, (u[1] + v[1]) >> 1
            re[:, second], im[:, second] = (u[0] - v[0]) >> 1, (u[1] - v[1]) >> 1
        if level < 4:
            # row q = 2a + b of the block takes W_points^(c * (a + 2b))
            wr = np.zeros((4, quarter), dtype=np.int64)
            wi = np.zeros((4, quarter), dtype=np.int64)
            for q in range(4):
                step = (q >> 1) + 2 * (q & 1)
                for c in range(quarter):
                    angle = 2.0 * math.pi * c * step / points
                    wr[q, c] = math.floor(math.cos(angle) * (1 << (width - 1)) + 0.5)
                    wi[q, c] = math.floor(-math.sin(angle) * (1 << (width - 1)) + 0.5)
            rounding = 1 << (width - 2)
            product_re = (re * wr - im * wi + rounding) >> (width - 1)
            product_im = (re * wi + im * wr + rounding) >> (width - 1)
            outside = (product_re < low) | (product_re > high) | (product_im < low) | (product_im > high)
            twiddles[level] += int(np.count_nonzero(outside))
            re, im = np.clip(product_re, low, high), np.clip(product_im, low, high)
        re, im = re.reshape(-1), im.reshape(-1)
    return rotations, twiddles, list(zip(re.tolist(), im.tolist()))


def saturating_frames(width, generator, wanted=4, tries=4000):
    """Periodic frames of extreme values, kept while they add saturations at
    a level that has few so far."""
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    rotation_seen, twiddle_seen = [0] * 5, [0] * 4
    found = []
    for _ in range(tries):
        if min(rotation_seen + twiddle_seen) >= wanted:
            break
        period = 4 ** int(generator.integers(1, 6))
        choices = np.array([low, high, 0], dtype=np.int64)
        re = np.tile(generator.choice(choices, period), POINTS // period)
        im = np.tile(generator.choice(choices, period), POINTS // period)
        rotations, twiddles, _ = saturation_counts(re, im, width)
        short = [r and s < wanted for r, s in zip(rotations + twiddles, rotation_seen + twiddle_seen)]
        if any(short):
            found.append((re, im))
            rotation_seen = [x + y for x, y in zip(rotation_seen, rotations)]
            twiddle_seen = [x + y for x, y in zip(twiddle_seen, twiddles)]
    return found


def write_words(path, pairs, width):
    mask = (1 << width) - 1
    digits = (2 * width + 3) // 4
    with open(path, "w") as output:
        for re, im in pairs:
            output.write(f"{((int(re) & mask) << width) | (int(im) & mask):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--width", type=int, default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    width = arguments.width or xsm_model.word_width()
    generator = np.random.default_rng(arguments.seed)
    frames = frames_for(width, generator)
    os.makedirs(arguments.out, exist_ok=True)

    inputs, expected = [], []
    rotation_total, twiddle_total = [0] * 5, [0] * 4
    worst = 0
    float_checked = 0
    for number, (re, im) in enumerate(frames):
        result = xsm_model.fft_frame(re.tolist(), im.tolist(), width)
        inputs += list(zip(re.tolist(), im.tolist()))
        expected += result
        rotations, twiddles, own = saturation_counts(re, im, width)
        if own != result:
            sys.exit(f"frame {number}: the independent pass differs from the model")
        rotation_total = [x + y for x, y in zip(rotation_total, rotations)]
        twiddle_total = [x + y for x, y in zip(twiddle_total, twiddles)]
        # against a float transform, for frames that stay clear of saturation
        if not any(rotations + twiddles):
            spectrum = np.fft.fft(re + 1j * im) / POINTS
            natural = xsm_model.natural_order(result)
            error = max(abs(complex(*natural[k]) - spectrum[k]) for k in range(POINTS))
            worst = max(worst, error)
            float_checked += 1
    if worst > 8:
        sys.exit(f"model differs from a float FFT by {worst:.1f} LSB")

    write_words(os.path.join(arguments.out, "input.hex"), inputs, width)
    write_words(os.path.join(arguments.out, "expected.hex"), expected, width)

    count = len(frames)
    runs = [
        (0, 6 * POINTS + POINTS - 1, STEADY),
        (6, 6 * POINTS + POINTS - 1, HALF),
        (12, 6 * POINTS + POINTS - 1, BURSTS),
        (18, 5 * POINTS + POINTS - 1, SPARSE),
        (0, 3 * POINTS + 500, DENSE),
        (3, 6 * POINTS + POINTS - 1, MIXED),
        (23, (count - 24) * POINTS + POINTS - 1, MIXED),
    ]
    with open(os.path.join(arguments.out, "runs.hex"), "w") as output:
        for first, samples, pattern in runs:
            assert first * POINTS + samples <= count * POINTS
            output.write(f"{(first << 48) | (samples << 16) | pattern:016x}\n")
        output.write(f"{0:016x}\n")

    print(f"vectors: W={width}, {count} frames, {len(runs)} runs, "
          f"{float_checked} frames within {worst:.2f} LSB of a float FFT")
    print(f"saturations per level: rotation {rotation_total}, twiddle {twiddle_total}")


if __name__ == "__main__":
    main()
