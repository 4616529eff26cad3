#!/usr/bin/env python3
"""Golden of the Transform section for the fft256 unit test.

Usage: fft256_ref.py tests/cases/fft256 (writes the cases for W = 12, 14 and 16)
"""

import math
import random
import sys
from pathlib import Path

import numpy as np

ROTATIONS = (0, 2, 1, 3)
WIDTHS = (12, 14, 16)


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def twiddle_table(width):
    scale = 1 << (width - 2)
    table = []
    for k in range(256):
        angle = 2.0 * math.pi * k / 256.0
        table.append((math.floor(math.cos(angle) * scale + 0.5),
                      math.floor(-math.sin(angle) * scale + 0.5)))
    return table


def check_range(values, width, label):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    for re, im in values:
        if not (low <= re <= high and low <= im <= high):
            raise OverflowError(f"{label}: ({re}, {im}) outside {width} bits")


def halve(a, b):
    return (rnd(a[0] + b[0], 1), rnd(a[1] + b[1], 1)), (rnd(a[0] - b[0], 1), rnd(a[1] - b[1], 1))


def multiply(a, t, width):
    re = rnd(a[0] * t[0] - a[1] * t[1], width - 2)
    im = rnd(a[0] * t[1] + a[1] * t[0], width - 2)
    return re, im


def transform(frame, width):
    table = twiddle_table(width)
    x = list(frame)
    check_range(x, width, "input")
    for stage in range(4):
        size = 256 >> (2 * stage)
        half = size // 2
        quarter = size // 4
        result = []
        for base in range(0, 256, size):
            block = x[base:base + size]

            # first butterfly
            u = [None] * size
            for j in range(half):
                u[j], u[j + half] = halve(block[j], block[j + half])

            # exact -j
            for j in range(3 * quarter, size):
                re, im = u[j]
                u[j] = (im, -re)

            # second butterfly
            v = [None] * size
            for h in range(2):
                b = h * half
                for j in range(quarter):
                    v[b + j], v[b + j + quarter] = halve(u[b + j], u[b + j + quarter])
            check_range(v, width, f"pair {stage} butterfly")

            # twiddles
            if stage < 3:
                for g in range(4):
                    for n in range(quarter):
                        k = (n * ROTATIONS[g] * 4 ** stage) % 256
                        v[g * quarter + n] = multiply(v[g * quarter + n], table[k], width)
                check_range(v, width, f"pair {stage} twiddle")
            result.extend(v)
        x = result
    return x


def bit_reverse(p):
    return int(f"{p:08b}"[::-1], 2)


def check_against_dft(frame, output, width):
    spectrum = np.fft.fft(np.array([complex(re, im) for re, im in frame])) / 256.0
    got = np.array([complex(*output[p]) for p in range(256)])
    want = np.array([spectrum[bit_reverse(p)] for p in range(256)])
    error = np.max(np.abs(got - want))
    if error > 6.0:
        raise AssertionError(f"golden strays {error:.2f} LSB from the scaled DFT at W={width}")


def limits(width):
    clamp = 5 * (1 << (width - 4))
    return clamp


def random_frame(generator, width, bound):
    return [(generator.randint(-bound, bound), generator.randint(-bound, bound)) for _ in range(256)]


def mixer_frame(generator, width):
    table = twiddle_table(width)
    step = generator.randrange(256)
    frame = []
    for n in range(256):
        i = generator.randint(-128, 127)
        q = generator.randint(-128, 127)
        c = table[(step * n) % 256]
        frame.append((rnd(i * c[0] - q * c[1], 7), rnd(i * c[1] + q * c[0], 7)))
    return frame


def impulse_frame(position, value):
    frame = [(0, 0)] * 256
    frame[position] = value
    return frame


def tone_frame(width, bin_index, amplitude):
    frame = []
    for n in range(256):
        angle = 2.0 * math.pi * bin_index * n / 256.0
        frame.append((math.floor(amplitude * math.cos(angle) + 0.5),
                      math.floor(amplitude * math.sin(angle) + 0.5)))
    return frame


def corner_frames(width):
    c = limits(width)
    constant = [(c, c)] * 256
    rotating = [((c, c), (c, -c), (-c, -c), (-c, c))[n % 4] for n in range(256)]
    alternating = [(c, -c) if n % 2 == 0 else (-c, c) for n in range(256)]
    return [constant, rotating, alternating]


def garbage(generator, width, length):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return [(0, generator.randint(low, high), generator.randint(low, high)) for _ in range(length)]


def build_case(width, seed):
    generator = random.Random(seed)
    clamp = limits(width)
    frames = []

    # tracker schedule: forward frame, gap, eight inverse frames back to back
    frames.append(mixer_frame(generator, width))
    frames.append(random_frame(generator, width, clamp))
    frames.append(random_frame(generator, width, 8))
    frames.append(impulse_frame(0, (clamp, -clamp)))
    frames.append(impulse_frame(77, (-clamp, 3)))
    frames.append(tone_frame(width, 13, 0.6 * clamp))
    frames.extend(corner_frames(width))
    frames.append(random_frame(generator, width, 1))

    # frames after gaps of several lengths
    gaps = [1000, 1, 2, 3, 5, 31, 33, 63, 64, 65, 127, 128, 129, 255, 257, 640]
    for _ in gaps:
        frames.append(random_frame(generator, width, generator.choice((clamp, clamp, 100, 3))))

    schedule = [20, 320] + [0] * 8 + gaps
    assert len(schedule) == len(frames)
    stream = []
    for gap, frame in zip(schedule, frames):
        stream.extend(garbage(generator, width, gap))
        stream.append((1,) + frame[0])
        stream.extend((0,) + element for element in frame[1:])
    stream.extend(garbage(generator, width, 600))

    expected = []
    for frame in frames:
        output = transform(frame, width)
        check_against_dft(frame, output, width)
        expected.extend(output)
    return stream, expected, len(frames)


def word(value, bits):
    return value & ((1 << bits) - 1)


def write_case(folder, width, seed):
    stream, expected, frame_count = build_case(width, seed)
    with open(folder / f"w{width}_stimulus.hex", "w") as handle:
        for start, re, im in stream:
            handle.write(f"{start:01x}{word(re, 16):04x}{word(im, 16):04x}\n")
    with open(folder / f"w{width}_expected.hex", "w") as handle:
        for re, im in expected:
            handle.write(f"{word(re, 16):04x}{word(im, 16):04x}\n")
    with open(folder / f"w{width}_size.hex", "w") as handle:
        handle.write(f"{len(stream):08x}\n{frame_count:08x}\n")
    print(f"W={width}: {len(stream)} cycles, {frame_count} frames")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: fft256_ref.py OUTPUT_FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    for width in WIDTHS:
        write_case(folder, width, 1000 + width)


if __name__ == "__main__":
    main()
