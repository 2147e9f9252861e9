#!/usr/bin/env python3
"""Frame alignment vectors: bus stimulus and the expected frame_sync outputs."""

import random
import sys
from pathlib import Path

WORDS = 512
HOLD = 4
DEPOSIT = 0xFFFD


class Stream:
    """Cycle-by-cycle sample bus stimulus for both lanes."""

    def __init__(self, rng):
        self.rng = rng
        self.cycles = []

    def add(self, v0, f0, v1, f1, rst=1, deposit=0):
        data0 = self.rng.getrandbits(32)
        data1 = self.rng.getrandbits(32)
        self.cycles.append((rst, v0, f0, v1, f1, deposit, data0, data1))

    def idle(self, count, junk=True):
        for _ in range(count):
            if junk:
                v0 = self.rng.getrandbits(1)
                v1 = self.rng.getrandbits(1)
                lone = self.rng.randrange(8)
                f0 = int(lone == 0)
                f1 = int(lone == 1)
                self.add(v0, f0, v1, f1)
            else:
                self.add(0, 0, 0, 0)

    def frame(self, words=WORDS, changes=None, deposit_word=None):
        changes = changes or {}
        for word in range(words):
            strobe = int(word == 0)
            self.add(*changes.get(word, (1, strobe, 1, strobe)), deposit=int(word == deposit_word))

    def words(self, count):
        for _ in range(count):
            self.add(1, 0, 1, 0)

    def reset(self, count):
        for _ in range(count):
            self.add(0, 0, 0, 0, rst=0)


def build(rng):
    s = Stream(rng)
    s.reset(4)
    s.idle(20)

    # align, then clean frames until warm
    for _ in range(5):
        s.frame()

    # gap on both buses, the source runs on and realigns at its next frame
    s.frame(changes={100: (0, 0, 0, 0)})
    for _ in range(5):
        s.frame()

    # gap on one bus, which is also a step
    s.frame(words=20, changes={7: (1, 0, 0, 0)})
    s.idle(50)

    # extra strobe pair in a frame: it starts nothing
    s.frame()
    s.frame(words=300)
    s.frame(words=212)
    s.frame()

    # missing strobe pair on word 0, the pair comes 10 words late
    s.words(10)
    s.frame()
    s.frame()

    # strobe on one bus only at word 0
    s.frame(changes={0: (1, 0, 1, 1)})
    s.idle(30)

    # strobe on one bus only within a frame, then valid on one bus only
    s.frame()
    s.frame(changes={200: (1, 1, 1, 0)})
    s.frame()
    s.frame(changes={50: (1, 0, 0, 0)})
    s.frame()
    s.frame(changes={50: (0, 0, 1, 0)})

    # stray frame line on one bus with valid low on both, mid-frame and on word 0
    for stray in ((0, 1, 0, 0), (0, 0, 0, 1)):
        s.frame()
        s.frame(changes={300: stray})
        s.frame()
        s.frame(changes={0: stray})

    # a pair with valid low on one bus does not align
    s.idle(10, junk=False)
    s.add(1, 1, 0, 1)
    s.idle(10, junk=False)

    # wrap the frame number
    s.frame()
    s.frame(deposit_word=100)
    for _ in range(5):
        s.frame()

    # core reset within a frame, then the stream runs on
    s.frame(words=250)
    s.reset(3)
    s.words(259)
    for _ in range(5):
        s.frame()
    s.frame(words=40)
    s.idle(20)
    return s.cycles


def classify(locked, expect, v0, f0, v1, f1):
    """The three sample faults of the specification's table, while aligned."""
    if not locked:
        return 0, 0, 0
    pair = v0 and f0 and v1 and f1
    gap = int(not v0 or not v1)
    strobe = int((pair and expect != 0) or (not pair and expect == 0))
    step = int((v0 and f0) != (v1 and f1) or v0 != v1)
    return gap, strobe, step


def model(cycles):
    """Expected outputs in every cycle, from the inputs one register later."""
    captured = (0, 0, 0, 0)
    locked = False
    expect = 0
    number = 0
    epoch = 0
    pulses = (0, 0, 0)
    starts = []
    faults = []
    aligned_history = []
    rows = []
    for cycle, (rst, v0, f0, v1, f1, deposit, _, _) in enumerate(cycles):
        if deposit:
            number = DEPOSIT
        c0, g0, c1, g1 = captured
        pair = bool(c0 and g0 and c1 and g1)
        gap, strobe, step = classify(locked, expect, c0, g0, c1, g1)
        fault = bool(gap or strobe or step)
        sop = pair and (not locked or expect == 0)
        aligned = (locked and not fault) or (not locked and pair)

        # warm: the three frames before began 512 words apart with no fault since
        warm = False
        if sop and locked and len(starts) >= 3:
            first = starts[-3]
            spaced = all(starts[-k] == cycle - WORDS * k for k in (1, 2, 3))
            warm = spaced and not any(first <= f < cycle for f in faults)

        held = any(aligned_history[-HOLD:]) if aligned_history else False
        clock_en = (not rst) or aligned or held
        rows.append((int(aligned), int(sop), expect if locked else 0, number, int(warm),
                     epoch, *pulses, int(clock_en)))

        # advance the registers
        if not rst:
            captured = (0, 0, 0, 0)
            locked = False
            expect = 0
            number = 0
            epoch = 0
            pulses = (0, 0, 0)
            starts = []
            faults = []
            aligned_history = []
            continue
        captured = (v0, f0, v1, f1)
        if fault:
            faults.append(cycle)
            epoch = (epoch + 1) % 4
        if sop:
            if not locked:
                starts = []
            starts.append(cycle)
            number = (number + 1) % 65536
            expect = 1
        else:
            expect = (expect + 1) % WORDS
        locked = aligned
        pulses = (gap, strobe, step)
        aligned_history.append(aligned)
    return rows


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(4242)
    cycles = build(rng)
    rows = model(cycles)

    with open(out / "stimulus.hex", "w") as f:
        for rst, v0, f0, v1, f1, deposit, data0, data1 in cycles:
            flags = (rst << 5) | (deposit << 4) | (v0 << 3) | (f0 << 2) | (v1 << 1) | f1
            f.write(f"{flags:02x}{data0:08x}{data1:08x}\n")
    with open(out / "expected.hex", "w") as f:
        for aligned, sop, word, number, warm, epoch, gap, strobe, step, clock_en in rows:
            value = ((aligned << 35) | (sop << 34) | (word << 25) | (number << 9) | (warm << 8)
                     | (epoch << 6) | (gap << 5) | (strobe << 4) | (step << 3) | (clock_en << 2))
            f.write(f"{value:010x}\n")
    (out / "counts.txt").write_text(f"{len(cycles)}\n")

    columns = list(zip(*rows))
    print(f"frame_sync vectors: {len(cycles)} cycles, {sum(columns[1])} frames begun, "
          f"{sum(columns[4])} warm, faults gap {sum(columns[6])} strobe {sum(columns[7])} "
          f"step {sum(columns[8])}")


if __name__ == "__main__":
    main()
