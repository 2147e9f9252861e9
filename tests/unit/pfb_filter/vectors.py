#!/usr/bin/env python3
"""Filter bank vectors: coefficients, lane stimulus and expected channels."""

import random
import sys
from pathlib import Path

WORDS = 512
CHANNELS = 256
TAPS = 4
HOLD = 4


def rshift_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high), value < low or value > high


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack(re, im):
    return (to_unsigned(im, 16) << 16) | to_unsigned(re, 16)


def filter_frame(coefs, history):
    """Channels of the newest frame in history (history[t] is t frames old)."""
    words = []
    clipped = False
    for word in range(WORDS):
        channel = word // 2
        parts = []
        for component in (0, 1):
            acc = 0
            for tap in range(TAPS):
                acc += coefs[channel][tap] * history[tap][word][component]
            value, clip = sat(rshift_round(acc, 15), 16)
            clipped |= clip
            parts.append(value)
        words.append(pack(parts[0], parts[1]))
    return words, clipped


def make_coefs(rng, extremes):
    coefs = [[rng.randint(-32768, 32767) for _ in range(TAPS)] for _ in range(CHANNELS)]
    for channel, value in extremes.items():
        coefs[channel] = [value] * TAPS
    return coefs


def make_frame(rng, kind):
    if kind == "full":
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(WORDS)]
    if kind == "extreme":
        return [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(WORDS)]
    frame = [(rng.randint(-1500, 1500), rng.randint(-1500, 1500)) for _ in range(WORDS)]
    if kind == "spike":
        frame[301] = (-32768, 32767)
    return frame


def segment(rng, kinds, partial):
    """Per-cycle stimulus for back-to-back frames, a broken frame and the hold."""
    frames = [make_frame(rng, kind) for kind in kinds]
    cycles = []
    for frame in frames:
        for word, (re, im) in enumerate(frame):
            cycles.append((1, int(word == 0), word, pack(re, im)))
    broken = make_frame(rng, "full")
    for word in range(partial):
        cycles.append((1, int(word == 0), word, pack(*broken[word])))
    for _ in range(HOLD):
        cycles.append((1, 0, 0, rng.getrandbits(32)))
    return frames, cycles


def expected(coefs, frames):
    results = []
    for index, frame in enumerate(frames):
        if index < TAPS - 1:
            results.append((False, [0] * WORDS, False))
            continue
        history = [frames[index - tap] for tap in range(TAPS)]
        words, clipped = filter_frame(coefs, history)
        results.append((True, words, clipped))
    return results


def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20251)

    # build two coefficient sets, with extreme channels
    coefs_a = make_coefs(rng, {7: -32768, 200: 32767})
    coefs_b = make_coefs(rng, {0: -32768, 255: 32767, 128: 0})

    # build two segments of back-to-back frames, each ending in a broken frame
    kinds_a = ["full", "small", "small", "small", "small", "spike", "small", "small", "small", "extreme"]
    kinds_b = ["full", "full", "small", "full", "small", "small", "small", "small", "extreme"]
    frames_a, cycles_a = segment(rng, kinds_a, 300)
    frames_b, cycles_b = segment(rng, kinds_b, 40)

    # number the output frames in order, broken ones unchecked
    results = expected(coefs_a, frames_a) + [(False, [0] * WORDS, False)]
    results += expected(coefs_b, frames_b) + [(False, [0] * WORDS, False)]

    for name, coefs in (("coef_a.hex", coefs_a), ("coef_b.hex", coefs_b)):
        words = []
        for taps in coefs:
            word = 0
            for tap, value in enumerate(taps):
                word |= to_unsigned(value, 16) << (16 * tap)
            words.append(word)
        write_lines(out / name, words, 16)

    for name, cycles in (("stim_a.hex", cycles_a), ("stim_b.hex", cycles_b)):
        write_lines(out / name, [(en << 42) | (sop << 41) | (word << 32) | data
                                 for en, sop, word, data in cycles], 11)

    write_lines(out / "expect_data.hex", [word for _, words, _ in results for word in words], 8)
    write_lines(out / "expect_flags.hex", [int(checked) | (int(clipped) << 1)
                                           for checked, _, clipped in results], 1)
    (out / "counts.txt").write_text(f"{len(cycles_a)} {len(cycles_b)} {len(results)}\n")

    checked = [(index, clipped) for index, (ok, _, clipped) in enumerate(results) if ok]
    print(f"pfb_filter vectors: {len(results)} frames, {len(checked)} checked, "
          f"clipped {sum(c for _, c in checked)} of them")


if __name__ == "__main__":
    main()
