#!/usr/bin/env python3
"""Derotator and accumulator vectors: bin stream, phasors, readout and pulses."""

import math
import random
import sys
from pathlib import Path

WORDS = 512
TRACK_LATENCY = 20
DEROTATOR_LATENCY = 3
READ_LATENCY = 2
ACCUMULATE = TRACK_LATENCY + DEROTATOR_LATENCY
RESET_CYCLES = 4
READ_START = 32


def rshift_round(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high), value < low or value > high


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def bitreverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def address(word):
    return 2 * bitreverse8(word >> 1) + (word & 1)


def derotate(a, b, pc, ps):
    re, clip_re = sat(rshift_round(a * pc + b * ps, 15), 16)
    im, clip_im = sat(rshift_round(b * pc - a * ps, 15), 16)
    return re, im, clip_re or clip_im


def pack_tag(epoch=0, warm=1, accumulate=1, first=0, last=0, number=0):
    return ((epoch << 38) | (warm << 37) | (accumulate << 35) | (first << 34)
            | (last << 33) | (0x5 << 28) | (0x3 << 24) | (0xA5 << 16) | number)


class Plan:
    """Cycle-by-cycle stimulus, starting with the reset cycles."""

    def __init__(self, rng):
        self.rng = rng
        self.lines = [self.idle_line() for _ in range(RESET_CYCLES)]
        self.frames = []
        self.epoch = 0
        self.number = 0
        self.readouts = []

    def idle_line(self):
        return {"sop": 0, "data": 0, "sat": 0, "tag": 0, "cos": 0, "sin": 0,
                "rd_en": 0, "rd_addr": 0, "epoch": None}

    def frame(self, kind, sat_last=0, reads=False, epoch_change=None, **tag):
        """One frame of 512 bins, optionally with a readout of every sum during it."""
        tag.setdefault("epoch", self.epoch)
        start = len(self.lines)
        for word in range(WORDS):
            line = self.idle_line()
            line["sop"] = int(word == 0)
            line["data"] = self.bin_word(kind)
            line["sat"] = sat_last if word == WORDS - 1 else self.rng.getrandbits(1)
            if word == 0:
                line["tag"] = pack_tag(number=self.number, **tag)
            self.lines.append(line)
        if epoch_change is not None:
            self.epoch = (self.epoch + 1) % 4
            for line in self.lines[start + epoch_change:]:
                line["epoch"] = self.epoch
        self.frames.append((start, tag))
        self.number += 1
        if reads:
            self.readouts.append(start + READ_START)

    def gap(self, count, reads=0):
        for index in range(count):
            line = self.idle_line()
            if index < reads:
                line["rd_en"] = 1
                line["rd_addr"] = self.rng.randrange(WORDS)
            self.lines.append(line)

    def finish(self):
        """Read every sum in order, from READ_START cycles into each reading frame."""
        for start in self.readouts:
            for addr in range(WORDS):
                line = self.lines[start + addr]
                line["rd_en"] = 1
                line["rd_addr"] = addr

    def bin_word(self, kind):
        if kind == "large":
            re, im = self.rng.choice((-32768, 32767)), self.rng.choice((-32768, 32767))
        elif kind == "gentle":
            re, im = self.rng.randint(-23000, 23000), self.rng.randint(-23000, 23000)
        else:
            re, im = self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767)
        return (unsigned(im, 16) << 16) | unsigned(re, 16)


def add_phasors(plan, rng, unit_frames):
    """Phasor of the bin reaching the derotator in each cycle, as the tracker gives it."""
    unit = {}
    for index in unit_frames:
        start, _ = plan.frames[index]
        for word in range(0, WORDS, 2):
            angle = rng.random() * 2 * math.pi
            phasor = (round(32767 * math.cos(angle)), round(32767 * math.sin(angle)))
            unit[start + TRACK_LATENCY + word] = phasor
            unit[start + TRACK_LATENCY + word + 1] = phasor
    for cycle in range(TRACK_LATENCY, len(plan.lines)):
        if cycle in unit:
            pc, ps = unit[cycle]
        else:
            pc = rng.choice((-32768, 32767, rng.randint(-32768, 32767)))
            ps = rng.choice((-32768, 32767, rng.randint(-32768, 32767)))
        plan.lines[cycle]["cos"] = unsigned(pc, 16)
        plan.lines[cycle]["sin"] = unsigned(ps, 16)


def model(plan, preload):
    """Expected pulses and readout data in every cycle."""
    lines = plan.lines
    total = len(lines) + ACCUMULATE + 8
    epochs = []
    current = 0
    for cycle in range(total):
        if cycle < len(lines) and lines[cycle]["epoch"] is not None:
            current = lines[cycle]["epoch"]
        epochs.append(current)
    for cycle, line in enumerate(lines):
        line["epoch"] = epochs[cycle]

    sums_i = [signed(v, 32) for v in preload[0]]
    sums_q = [signed(v, 32) for v in preload[1]]
    writes = {}
    pulses = [[0, 0] for _ in range(total)]
    wraps = 0

    # derotate each frame and plan its read-modify-writes
    rmw = {}
    for start, tag in plan.frames:
        clipped = False
        for word in range(WORDS):
            cycle = start + word
            data = lines[cycle]["data"]
            pc = signed(lines[cycle + TRACK_LATENCY]["cos"], 16)
            ps = signed(lines[cycle + TRACK_LATENCY]["sin"], 16)
            re, im, clip = derotate(signed(data, 16), signed(data >> 16, 16), pc, ps)
            clipped |= clip
            arrival = cycle + ACCUMULATE
            valid = (tag.get("accumulate", 1) and tag.get("warm", 1)
                     and tag["epoch"] == epochs[arrival] and tag["epoch"] == epochs[arrival + 3])
            if valid:
                frame_sat = clipped or lines[cycle]["sat"]
                rmw[arrival] = (address(word), re, im, tag.get("first", 0),
                                word == WORDS - 1 and tag.get("last", 0),
                                word == WORDS - 1 and frame_sat)

    # run the cycles: read at arrival + 1, write at arrival + 4, pulse at arrival + 5
    expected = []
    for cycle in range(total):
        for addr, value_i, value_q in writes.pop(cycle - 1, []):
            sums_i[addr] = value_i
            sums_q[addr] = value_q
        if cycle - 1 in rmw:
            addr, re, im, first, done, frame_sat = rmw[cycle - 1]
            old_i = 0 if first else sums_i[addr]
            old_q = 0 if first else sums_q[addr]
            new_i = signed(old_i + re, 32)
            new_q = signed(old_q + im, 32)
            wraps += (new_i != old_i + re) + (new_q != old_q + im)
            writes.setdefault(cycle + 3, []).append((addr, new_i, new_q))
            pulses[cycle + 4] = [int(done), int(frame_sat)]
        if cycle < len(lines) and lines[cycle]["rd_en"]:
            addr = lines[cycle]["rd_addr"]
            expected.append((cycle + READ_LATENCY, sums_i[addr], sums_q[addr]))
    reads = {cycle: (i, q) for cycle, i, q in expected}

    rows = []
    for cycle in range(total):
        check = cycle in reads
        value_i, value_q = reads.get(cycle, (0, 0))
        done, frame_sat = pulses[cycle]
        rows.append((check << 66) | (done << 65) | (frame_sat << 64)
                    | (unsigned(value_i, 32) << 32) | unsigned(value_q, 32))
    return rows, wraps


def build(rng):
    plan = Plan(rng)

    # sums near the limits wrap around, continued without a first frame
    plan.gap(8)
    plan.frame("full", warm=0)
    plan.frame("full", accumulate=0)
    plan.frame("large")
    plan.frame("large", sat_last=1, last=1)
    plan.frame("full", accumulate=0, reads=True)
    plan.gap(40)

    # a measurement that starts with a first frame
    plan.frame("gentle", first=1)
    plan.frame("gentle", epoch=3)
    plan.frame("gentle")
    plan.frame("full")
    plan.frame("gentle", sat_last=1)
    plan.frame("gentle", last=1)
    plan.frame("gentle", accumulate=0, reads=True)
    plan.gap(80, reads=80)

    # a fault during the last frame stops its writes and its pulse
    plan.frame("full", first=1)
    plan.frame("full", last=1, epoch_change=300)
    plan.frame("gentle", accumulate=0, reads=True)
    plan.gap(40)
    plan.frame("full", first=1)
    plan.frame("gentle", last=1)
    plan.frame("gentle", accumulate=0, reads=True)
    plan.gap(40)
    plan.finish()
    return plan


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(777)
    plan = build(rng)
    add_phasors(plan, rng, unit_frames=[5, 6, 7, 9, 10, 11])

    near = [(1 << 31) - 1 - rng.randrange(40000) for _ in range(WORDS // 2)]
    near += [-(1 << 31) + rng.randrange(40000) for _ in range(WORDS // 2)]
    rng.shuffle(near)
    preload_i = [unsigned(v, 32) for v in near]
    preload_q = [unsigned(rng.choice((v, -v - 1)), 32) for v in near]
    rows, wraps = model(plan, (preload_i, preload_q))

    with open(out / "stimulus.hex", "w") as f:
        for line in plan.lines:
            value = ((line["sop"] << 119) | (line["sat"] << 118) | (line["epoch"] << 116)
                     | (line["rd_en"] << 115) | (line["rd_addr"] << 106) | (line["tag"] << 64)
                     | (line["cos"] << 48) | (line["sin"] << 32) | line["data"])
            f.write(f"{value:030x}\n")
    with open(out / "expected.hex", "w") as f:
        f.writelines(f"{row:017x}\n" for row in rows)
    with open(out / "preload.hex", "w") as f:
        f.writelines(f"{i:08x}{q:08x}\n" for i, q in zip(preload_i, preload_q))
    (out / "counts.txt").write_text(f"{len(plan.lines)} {len(rows)} {RESET_CYCLES}\n")

    done = sum((row >> 65) & 1 for row in rows)
    frame_sat = sum((row >> 64) & 1 for row in rows)
    reads = sum((row >> 66) & 1 for row in rows)
    print(f"accumulator vectors: {len(plan.frames)} frames, {len(rows)} cycles, {reads} reads, "
          f"frame_done {done}, frame_sat {frame_sat}, {wraps} wrapped sums")


if __name__ == "__main__":
    main()
