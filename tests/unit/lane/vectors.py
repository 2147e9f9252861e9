#!/usr/bin/env python3
"""Lane vectors: samples through the filter bank, FFT, derotator and sums."""

import math
import random
import sys
from pathlib import Path

WORDS = 512
CHANNELS = 256
TAPS = 4
FRAMES = 9
ACCUMULATED = (4, 5, 6, 7)
TAIL = 1400
BROKEN = 300
HOLD = 4
STOPPED = 60
LEAD = 1


def rshift_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high), value < low or value > high


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack(re, im):
    return (unsigned(im, 16) << 16) | unsigned(re, 16)


def bitreverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


TWIDDLES = [(round_half_away(32767 * math.cos(2 * math.pi * e / 256)),
             round_half_away(-32767 * math.sin(2 * math.pi * e / 256))) for e in range(256)]


class Clips:
    def __init__(self):
        self.any = False

    def sat(self, value, bits):
        result, clipped = sat(value, bits)
        self.any |= clipped
        return result


def filter_frame(coefs, history, clips):
    """Filter bank channels of the newest frame, as 512 interleaved words."""
    words = []
    for word in range(WORDS):
        parts = []
        for component in (0, 1):
            acc = sum(coefs[word // 2][t] * history[t][word][component] for t in range(TAPS))
            parts.append(clips.sat(rshift_round(acc, 15), 16))
        words.append(tuple(parts))
    return words


def fft(values, schedule, clips):
    """The four radix-2^2 stages of the specification, output in bit-reversed order."""
    def scale(value, step):
        if (schedule >> step) & 1:
            return rshift_round(value, 1)
        return clips.sat(value, 16)

    def add(a, b, step):
        return (scale(a[0] + b[0], step), scale(a[1] + b[1], step))

    def sub(a, b, step):
        return (scale(a[0] - b[0], step), scale(a[1] - b[1], step))

    def twiddle(value, e):
        a, b = value
        c, d = TWIDDLES[e]
        return (clips.sat(rshift_round(a * c - b * d, 15), 16),
                clips.sat(rshift_round(a * d + b * c, 15), 16))

    z = list(values)
    for p in range(4):
        size = 256 >> (2 * p)
        quarter = size // 4
        result = []
        for base in range(0, 256, size):
            block = z[base:base + size]
            u = [None] * size
            for i in range(size // 2):
                u[i] = add(block[i], block[i + size // 2], 2 * p)
                u[i + size // 2] = sub(block[i], block[i + size // 2], 2 * p)
            for i in range(3 * size // 4, size):
                u[i] = (u[i][1], clips.sat(-u[i][0], 16))
            y = [None] * size
            for h in (0, size // 2):
                for i in range(quarter):
                    y[h + i] = add(u[h + i], u[h + i + quarter], 2 * p + 1)
                    y[h + i + quarter] = sub(u[h + i], u[h + i + quarter], 2 * p + 1)
            if p < 3:
                for h in (0, 1):
                    for g in (0, 1):
                        for i in range(quarter):
                            index = h * size // 2 + g * quarter + i
                            y[index] = twiddle(y[index], i * (h + 2 * g) * 4 ** p)
            result += y
        z = result
    return z


def derotate(value, phasor, clips):
    a, b = value
    pc, ps = phasor
    return (clips.sat(rshift_round(a * pc + b * ps, 15), 16),
            clips.sat(rshift_round(b * pc - a * ps, 15), 16))


def make_tag(frame, schedule):
    warm = int(frame >= TAPS - 1)
    accumulate = int(frame in ACCUMULATED)
    first = int(frame == ACCUMULATED[0])
    last = int(frame == ACCUMULATED[-1])
    return ((warm << 37) | (accumulate << 35) | (first << 34) | (last << 33)
            | (0x2 << 28) | (0x1 << 24) | (schedule << 16) | (frame + 100))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(31337)

    coefs = [[rng.randint(-20000, 20000) for _ in range(TAPS)] for _ in range(CHANNELS)]
    frames = []
    for index in range(FRAMES):
        amplitude = 32767 if index == 6 else 9000
        frames.append([(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
                       for _ in range(WORDS)])
    schedules = [0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0x00, 0xFF, 0x7F, 0xFF]
    phasors = []
    for _ in range(CHANNELS):
        angle = rng.random() * 2 * math.pi
        phasors.append((round(32767 * math.cos(angle)), round(32767 * math.sin(angle))))

    # transform every frame whose history is full
    spectra = {}
    saturated = {}
    for index in range(TAPS - 1, FRAMES):
        clips = Clips()
        history = [frames[index - t] for t in range(TAPS)]
        channels = filter_frame(coefs, history, clips)
        spectrum = [None] * WORDS
        for receiver in (0, 1):
            transformed = fft([channels[2 * n + receiver] for n in range(CHANNELS)],
                              schedules[index], clips)
            for q in range(CHANNELS):
                spectrum[2 * q + receiver] = transformed[q]
        spectra[index] = spectrum
        saturated[index] = clips.any

    # derotate and sum the accumulated frames
    sums = [[0, 0] for _ in range(WORDS)]
    frame_sat = 0
    for index in ACCUMULATED:
        clips = Clips()
        for word, value in enumerate(spectra[index]):
            d = derotate(value, phasors[bitreverse8(word // 2)], clips)
            addr = 2 * bitreverse8(word // 2) + (word & 1)
            for part in (0, 1):
                if index == ACCUMULATED[0]:
                    sums[addr][part] = d[part]
                else:
                    sums[addr][part] = signed(sums[addr][part] + d[part], 32)
        frame_sat += int(saturated[index] or clips.any)

    # A broken frame leads, then the lane clock holds and stops as it does
    # when alignment is lost, and the frames follow the realignment.
    running = 1 << 42
    lines = []
    for word in range(BROKEN):
        lines.append(running | (int(word == 0) << 41) | (word << 32) | rng.getrandbits(32))
    lines += [running | rng.getrandbits(32) for _ in range(HOLD)]
    lines += [rng.getrandbits(32) for _ in range(STOPPED)]
    for frame in frames:
        for word, (re, im) in enumerate(frame):
            lines.append(running | (int(word == 0) << 41) | (word << 32) | pack(re, im))
    lines += [running] * TAIL

    def write(name, values, digits):
        (out / name).write_text("".join(f"{value:0{digits}x}\n" for value in values))

    write("coef.hex", [sum(unsigned(c, 16) << (16 * t) for t, c in enumerate(taps)) for taps in coefs], 16)
    write("stimulus.hex", lines, 11)
    write("tags.hex", [make_tag(index, schedules[index]) for index in range(-LEAD, FRAMES)], 10)
    write("phasors.hex", [(unsigned(pc, 16) << 16) | unsigned(ps, 16) for pc, ps in phasors], 8)
    write("fft_expect.hex", [pack(*spectra[index][word]) if index in spectra else 0
                             for index in range(-LEAD, FRAMES) for word in range(WORDS)], 8)
    write("fft_flags.hex", [int(index in spectra) | (int(saturated.get(index, False)) << 1)
                            for index in range(-LEAD, FRAMES)], 1)
    write("sums.hex", [(unsigned(i, 32) << 32) | unsigned(q, 32) for i, q in sums], 16)
    (out / "counts.txt").write_text(f"{len(lines)} {LEAD + FRAMES} {frame_sat} {LEAD} "
                                    f"{LEAD + ACCUMULATED[-1]}\n")

    print(f"lane vectors: {BROKEN}-word broken frame, lane clock stopped for {STOPPED} cycles, "
          f"{FRAMES} frames, {len(ACCUMULATED)} summed, "
          f"saturated frames {[i for i in spectra if saturated[i]]}, frame_sat {frame_sat}")


if __name__ == "__main__":
    main()
