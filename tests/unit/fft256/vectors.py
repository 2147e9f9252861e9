#!/usr/bin/env python3
"""FFT unit vectors"""

import math
import random
import sys
from pathlib import Path

import numpy as np

POINTS = 256
FRAME_WORDS = 512
SEED = 2580


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


# build the twiddle table from its definition
TWIDDLES = [(round_half_away(32767 * math.cos(2 * math.pi * e / POINTS)),
             round_half_away(-32767 * math.sin(2 * math.pi * e / POINTS)))
            for e in range(POINTS)]


class Clip:
    """Remembers whether any saturation of a frame clipped."""

    def __init__(self):
        self.seen = False

    def sat(self, value, bits=16):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        if value < low:
            self.seen = True
            return low
        if value > high:
            self.seen = True
            return high
        return value


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def scale(clip, value, bit):
    # A scaled difference of 65535 rounds to 32768, which is clipped like any other overflow.
    if bit:
        return clip.sat(rshift_round(value, 1))
    return clip.sat(value)


def scale_pair(clip, pair, bit):
    return (scale(clip, pair[0], bit), scale(clip, pair[1], bit))


def twiddle(clip, pair, entry):
    a, b = pair
    c, d = TWIDDLES[entry]
    return (clip.sat(rshift_round(a * c - b * d, 15)),
            clip.sat(rshift_round(a * d + b * c, 15)))


def fft_frame(values, schedule):
    """Transform 256 (re, im) channels; return bins in output order and the clip flag."""
    clip = Clip()
    z = list(values)
    for stage in range(4):
        length = POINTS >> (2 * stage)
        half = length // 2
        quarter = length // 4
        first_bit = (schedule >> (2 * stage)) & 1
        second_bit = (schedule >> (2 * stage + 1)) & 1
        result = []
        for base in range(0, POINTS, length):
            block = z[base:base + length]

            # first radix-2 step and the -j of the last quarter
            u = [None] * length
            for i in range(half):
                a, b = block[i], block[i + half]
                u[i] = scale_pair(clip, (a[0] + b[0], a[1] + b[1]), first_bit)
                u[i + half] = scale_pair(clip, (a[0] - b[0], a[1] - b[1]), first_bit)
            for i in range(3 * quarter, length):
                re, im = u[i]
                u[i] = (im, clip.sat(-re))

            # second radix-2 step
            y = [None] * length
            for h in (0, half):
                for i in range(quarter):
                    a, b = u[h + i], u[h + i + quarter]
                    y[h + i] = scale_pair(clip, (a[0] + b[0], a[1] + b[1]), second_bit)
                    y[h + i + quarter] = scale_pair(clip, (a[0] - b[0], a[1] - b[1]), second_bit)

            # twiddles between stages
            if stage < 3:
                for h in (0, 1):
                    for g in (0, 1):
                        for i in range(quarter):
                            index = h * half + g * quarter + i
                            y[index] = twiddle(clip, y[index], i * (h + 2 * g) * 4 ** stage)
            result.extend(y)
        z = result
    return z, clip.seen


def bitreverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def check_against_numpy(rng):
    """Compare the fixed-point transform with a floating-point one."""
    worst = 0.0
    cases = [(0xFF, 30000), (0xFF, 2000), (0x0F, 1000), (0x00, 100), (0x55, 3000), (0xF0, 200)]
    for schedule, amplitude in cases:
        for _ in range(4):
            values = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                      for _ in range(POINTS)]
            bins, clipped = fft_frame(values, schedule)
            if clipped:
                continue
            reference = np.fft.fft(np.array([complex(re, im) for re, im in values]))
            reference /= 2 ** bin(schedule).count("1")
            measured = np.array([complex(*bins[q]) for q in range(POINTS)])
            order = np.array([bitreverse8(q) for q in range(POINTS)])
            error = np.max(np.abs(measured - reference[order]))
            rms = math.sqrt(np.mean(np.abs(reference) ** 2))
            print(f"model check: schedule {schedule:02x}, amplitude {amplitude}: "
                  f"max error {error:.2f} LSB, rms bin {rms:.0f}")
            # rounding noise grows by two in every unscaled step after it
            unscaled = 8 - bin(schedule).count("1")
            limit = 4.0 * 2 ** unscaled + 2e-3 * rms
            if error > limit:
                raise SystemExit(f"model check failed: error {error:.2f} over {limit:.2f}")
            worst = max(worst, error)
    print(f"model check: worst error {worst:.2f} LSB")


def make_receiver(rng, kind, schedule):
    # keep "uniform" and "tone" mostly inside the range that the schedule leaves
    headroom = 32767 >> (8 - bin(schedule).count("1"))
    if kind == "quiet":
        amplitude = headroom // 4
        return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                for _ in range(POINTS)]
    if kind == "uniform":
        amplitude = rng.choice([headroom // 2, headroom, 16000, 32767])
        return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                for _ in range(POINTS)]
    if kind == "extreme":
        return [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(POINTS)]
    if kind == "tone":
        amplitude = rng.choice([headroom // 2, 20000, 32000])
        tone = rng.randrange(POINTS) + rng.random() * 0.2
        phase = rng.random() * 2 * math.pi
        return [(max(-32768, min(32767, round(amplitude * math.cos(2 * math.pi * tone * n / POINTS + phase)))),
                 max(-32768, min(32767, round(amplitude * math.sin(2 * math.pi * tone * n / POINTS + phase)))))
                for n in range(POINTS)]
    if kind == "constant":
        value = (rng.choice([-32768, 32767, 12345]), rng.choice([-32768, 32767, -777]))
        return [value] * POINTS
    if kind == "impulse":
        values = [(0, 0)] * POINTS
        values[rng.randrange(POINTS)] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
        return values
    raise ValueError(kind)


def make_tag(rng, number, schedule):
    tag = rng.getrandbits(24) << 16
    tag &= ~(0xFF << 16)
    tag |= schedule << 16
    return tag | number


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else SEED)

    # check the model before trusting it
    check_against_numpy(rng)

    # choose frames
    plan = []
    kinds = ["uniform", "extreme", "tone", "constant", "impulse"]
    for schedule, kind in [(0xFF, "uniform"), (0xFF, "extreme"), (0x00, "uniform"),
                           (0xFF, "tone"), (0x00, "constant"), (0xFF, "impulse"),
                           (0x0F, "uniform"), (0xAA, "extreme")]:
        plan.append((schedule, kind, kind, FRAME_WORDS, 0))
    for _ in range(24):
        if rng.random() < 0.5:
            plan.append((rng.getrandbits(8), "quiet", "quiet", FRAME_WORDS, 0))
        else:
            plan.append((rng.getrandbits(8), rng.choice(kinds), rng.choice(kinds), FRAME_WORDS, 0))

    # Cut two frames short, as a realignment does; after the second the lane
    # clock stops for a while, as it does once the lanes have lost alignment.
    cut = 14
    plan.insert(cut, (0xFF, "uniform", "uniform", rng.randrange(40, 500), 0))
    plan.insert(cut + 8, (0x33, "tone", "uniform", rng.randrange(3, 30), 4 + rng.randrange(100)))

    frame_lines = []
    input_words = []
    expected_words = []
    clipped_frames = 0
    for number, (schedule, kind_a, kind_b, length, stall) in enumerate(plan):
        receivers = [make_receiver(rng, kind_a, schedule), make_receiver(rng, kind_b, schedule)]
        in_sat = 1 if rng.random() < 0.25 else 0
        clipped = False
        bins = []
        for values in receivers:
            result, seen = fft_frame(values, schedule)
            bins.append(result)
            clipped = clipped or seen

        # a short frame and the frame before it are lost in the realignment
        checked = 1
        if length < FRAME_WORDS or (number + 1 < len(plan) and plan[number + 1][3] < FRAME_WORDS):
            checked = 0
        out_sat = 1 if (in_sat or clipped) else 0
        clipped_frames += 1 if (checked and clipped) else 0
        tag = make_tag(rng, number, schedule)
        frame_lines.append(f"{length} {tag:010x} {in_sat} {checked} {out_sat} {stall}")

        for word in range(length):
            re, im = receivers[word % 2][word // 2]
            input_words.append(((im & 0xFFFF) << 16) | (re & 0xFFFF))
        for word in range(FRAME_WORDS):
            re, im = bins[word % 2][word // 2]
            expected_words.append(((im & 0xFFFF) << 16) | (re & 0xFFFF))

    # write the files the testbench reads
    (out / "frames.txt").write_text(f"{len(plan)} {len(input_words)}\n" + "\n".join(frame_lines) + "\n")
    (out / "input.hex").write_text("".join(f"{word:08x}\n" for word in input_words))
    (out / "expected.hex").write_text("".join(f"{word:08x}\n" for word in expected_words))
    checked_frames = sum(1 for line in frame_lines if line.split()[3] == "1")
    print(f"vectors: {len(plan)} frames, {checked_frames} checked, {clipped_frames} of them clip, "
          f"{len(input_words)} input words in {out}")


if __name__ == "__main__":
    main()
