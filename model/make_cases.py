#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

from gen_twiddles import round_half_away
from mtr_dsp import corrected, correction_pair, normalize, trunc_div
from mtr_model import (CORR0_BASE, CORR1_BASE, COEF_BASE, CTRL, FAULT, FFT_SCALE, FRAME_COUNT,
                       FRAMES, GAIN, ID, IRQ_ENABLE, IRQ_STATUS, MEAS_COUNT, READOUT_START_MAX,
                       REFSEL, SETTLE, STAGING, STATUS, END_READY_CYCLES, Core, ReadySchedule,
                       check_case, expected_lines, load_samples, simulate)

FRAME_WORDS = 512
SAMPLES = 256
LEAD = 8
AHB_SPACING = 40
TURN = 2.0 * math.pi

START = 0x1
CONTINUOUS = 0x2
CORRECT = 0x4


# Coefficients and corrections

def prototype_words():
    """Blackman-windowed sinc of 1,024 taps, one channel wide, in 16 bits."""
    position = np.arange(4 * SAMPLES) + 0.5
    window = (0.42 - 0.5 * np.cos(TURN * position / (4 * SAMPLES))
              + 0.08 * np.cos(2 * TURN * position / (4 * SAMPLES)))
    taps = np.sinc((position - 2 * SAMPLES) / SAMPLES) * window
    taps *= 32767.0 / np.max(np.abs(taps))
    quantized = [round_half_away(float(value)) for value in taps]

    # tap t of channel k is prototype entry (3 - t) * 256 + k
    words = []
    for k in range(SAMPLES):
        word = 0
        for tap in range(4):
            word |= (quantized[(3 - tap) * SAMPLES + k] & 0xFFFF) << (16 * tap)
        words.append(word)
    return words


def correction_words(seed):
    rng = np.random.RandomState(seed)
    memories = []
    for _ in range(2):
        gain = 1.0 + 0.05 * rng.uniform(-1.0, 1.0, 2 * SAMPLES)
        angle = 0.1 * rng.uniform(-1.0, 1.0, 2 * SAMPLES)
        words = []
        for magnitude, phase in zip(gain, angle):
            re = round_half_away(magnitude * math.cos(phase) * (1 << 30))
            im = round_half_away(magnitude * math.sin(phase) * (1 << 30))
            words.append(((im & 0xFFFFFFFF) << 32) | (re & 0xFFFFFFFF))
        memories.append(words)
    return memories


# Divider operands

QUOTIENT_BITS = 24
DIVIDER_STEP = 14
REMAINDER_ERROR = 8


def divider_quotient(numerator, denominator, step=None, error=0):
    """Quotient of the readout's restoring divider, one quotient bit per step.

    The remainder after the given step is XORed with error, as a stuck or
    inverted remainder bit of that stage would leave it.
    """
    magnitude = abs(numerator)
    remainder = magnitude >> 2
    quotient = 0
    for index in range(QUOTIENT_BITS):
        feed = (magnitude >> (1 - index)) & 1 if index < 2 else 0
        shifted = (remainder << 1) | feed
        difference = (shifted - denominator) & ((1 << 37) - 1)
        if difference >> 36:
            remainder = shifted & ((1 << 36) - 1)
            quotient <<= 1
        else:
            remainder = difference
            quotient = (quotient << 1) | 1
        if index + 1 == step:
            remainder ^= error
    quotient &= (1 << QUOTIENT_BITS) - 1
    return -quotient if numerator < 0 else quotient


def remainder_sensitive(test, reference):
    """Tell whether a remainder error after DIVIDER_STEP changes the T/R quotient."""
    (t_re, t_im), _ = normalize(test)
    (r_re, r_im), _ = normalize(reference)
    den = r_re * r_re + r_im * r_im
    margin = REMAINDER_ERROR << (QUOTIENT_BITS - DIVIDER_STEP)
    for num in (t_re * r_re + t_im * r_im, t_im * r_re - t_re * r_im):
        # the error moves the final remainder by margin at most
        if margin <= (abs(num) << 22) % den < den - margin:
            continue
        exact = divider_quotient(num, den)
        if exact != trunc_div(num << 22, den):
            raise SystemExit("the divider steps disagree with the quotient of the specification")
        if divider_quotient(num, den, DIVIDER_STEP, REMAINDER_ERROR) != exact:
            return True
    return False


def correction_for(target, value):
    """Correction word whose corrected value is exactly target."""
    s_re, s_im = value
    power = s_re * s_re + s_im * s_im
    c_re = ((target[0] * s_re + target[1] * s_im) << 30) // power
    c_im = ((target[1] * s_re - target[0] * s_im) << 30) // power
    for d_re in range(-2, 3):
        for d_im in range(-2, 3):
            pair = (c_re + d_re, c_im + d_im)
            if corrected(pair, value) == target and all(-(1 << 31) <= c < (1 << 31) for c in pair):
                return ((pair[1] & 0xFFFFFFFF) << 32) | (pair[0] & 0xFFFFFFFF)
    return None


def divider_probe(sums, corrections, refsel, radius=100):
    """Move one T1 correction so that the tone's quotient depends on a low remainder bit.

    Most quotients hide an error of a few units in a late partial remainder,
    because the final remainder lies far from 0 and from the divisor. Search the
    corrected T1 values near each tone's own for one whose division ends within
    REMAINDER_ERROR * 2^(24 - DIVIDER_STEP) of a quotient step, and return the
    tone and the correction word that gives it.
    """
    for k in range(0, 256, 16):
        test_sum = (sums[0, 1][0][k], sums[0, 1][1][k])
        reference = corrected(correction_pair(corrections[refsel][2 * k]),
                              (sums[refsel, 0][0][k], sums[refsel, 0][1][k]))
        if reference == (0, 0) or test_sum == (0, 0):
            continue
        centre = corrected(correction_pair(corrections[0][2 * k + 1]), test_sum)
        offsets = sorted(((a, b) for a in range(-radius, radius + 1) for b in range(-radius, radius + 1)),
                         key=lambda offset: (offset[0] ** 2 + offset[1] ** 2, offset))
        for a, b in offsets:
            target = (centre[0] + a, centre[1] + b)
            if remainder_sensitive(target, reference):
                word = correction_for(target, test_sum)
                if word is not None:
                    return k, word
    raise SystemExit("no tone gives a division that shows a remainder error")


def packet_sums(run, root, coefficients):
    """Write the run once and return the sums behind its packets, which the model does not keep."""
    recorded = []
    build = Core._packet_beats

    def record(core, meas, count):
        recorded.append({key: (list(parts[0]), list(parts[1])) for key, parts in meas.sums.items()})
        return build(core, meas, count)

    Core._packet_beats = record
    try:
        make(run, root, coefficients)
    finally:
        Core._packet_beats = build
    return recorded


# Stimulus

class Stimulus:
    """Tone on every bin for the four receivers, with a common phase drift."""

    RECEIVERS = ("R1", "T1", "R2", "T2")

    def __init__(self, seed, amplitude=1000.0, noise=4.0):
        rng = np.random.RandomState(seed)
        self.rng = rng
        self.noise = noise
        bins = np.arange(SAMPLES)
        newman = np.pi * bins ** 2 / SAMPLES
        offset = (bins - SAMPLES / 2) / 70.0

        # receiver responses: two couplers, a transmission and a reflection
        phases = rng.uniform(-math.pi, math.pi, 4)
        delays = rng.uniform(1.0, 12.0, 4)
        magnitude = {
            "R1": 0.82 * np.ones(SAMPLES),
            "T1": 0.7 / np.sqrt(1.0 + offset ** 4),
            "R2": 0.74 * np.ones(SAMPLES),
            "T2": 0.2 + 0.12 * np.cos(TURN * bins * 3 / SAMPLES + 0.5),
        }
        self.base = {}
        for number, name in enumerate(self.RECEIVERS):
            spectrum = (amplitude * magnitude[name]
                        * np.exp(1j * (newman + phases[number] - TURN * bins * delays[number] / SAMPLES)))
            self.base[name] = SAMPLES * np.fft.ifft(spectrum)
        self.drift_rate = 0.0035
        self.wander = (0.01, 23.0, rng.uniform(0.0, TURN))
        self.phase_steps = []
        self.rate_steps = []
        self.scale = {}
        self.silent = {}
        self.clipped = 0

    def drift(self, time):
        """Common phase in radians at sample times (256 per frame)."""
        frames = time / SAMPLES
        depth, period, start = self.wander
        turns = self.drift_rate * frames + depth * np.sin(TURN * frames / period + start)
        for frame, size in self.phase_steps:
            turns = turns + np.where(frames >= frame, size, 0.0)
        for frame, rate in self.rate_steps:
            turns = turns + np.where(frames >= frame, rate * (frames - frame), 0.0)
        return TURN * turns

    def frame(self, index):
        """Return {receiver: (re, im)} of one frame as 16-bit integer lists."""
        time = SAMPLES * index + np.arange(SAMPLES)
        rotation = np.exp(1j * self.drift(time))
        result = {}
        for name in self.RECEIVERS:
            if index >= self.silent.get(name, 1 << 30):
                result[name] = ([0] * SAMPLES, [0] * SAMPLES)
                continue
            signal = self.base[name] * rotation * self.scale.get((index, name), self.scale.get(index, 1.0))
            signal = signal + self.noise * (self.rng.standard_normal(SAMPLES)
                                            + 1j * self.rng.standard_normal(SAMPLES))
            re = np.rint(signal.real)
            im = np.rint(signal.imag)
            self.clipped += int(np.sum(np.abs(re) > 32767) + np.sum(np.abs(im) > 32767))
            re = np.clip(re, -32768, 32767).astype(int)
            im = np.clip(im, -32768, 32767).astype(int)
            result[name] = (re.tolist(), im.tolist())
        return result


# Runs

class Run:
    def __init__(self, name, frames, seed, purpose):
        self.name = name
        self.frames = frames
        self.purpose = purpose
        self.stimulus = Stimulus(seed)
        self.commands = []
        self.gaps = {}
        self.extra_strobes = {}
        self.ready_changes = []
        self.corrections = None
        self.divider_probe = False

    # stream layout

    def cycle(self, frame, word):
        cycle = LEAD + frame * FRAME_WORDS + word
        for (gap_frame, gap_word), length in self.gaps.items():
            if (gap_frame, gap_word) <= (frame, word):
                cycle += length
        return cycle

    def gap(self, frame, word, length):
        self.gaps[frame, word] = length

    def strobe(self, frame, word, buses):
        """Add a strobe on word (bit 0 for bus 0, bit 1 for bus 1)."""
        self.extra_strobes[frame, word] = buses

    # scenario

    def write(self, frame, word, address, data, note=""):
        self.commands.append((self.cycle(frame, word), "write", [f"{address:04x}", f"{data:08x}"], note))

    def read(self, frame, word, address, mask=0xFFFFFFFF, note=""):
        self.commands.append((self.cycle(frame, word), "read", [f"{address:04x}", None, f"{mask:08x}"], note))

    def ready(self, cycle, level, note=""):
        self.ready_changes.append((cycle, level))
        self.commands.append((cycle, "ready", [str(level)], note))

    def core_reset(self, frame, word, cycles, note=""):
        self.commands.append((self.cycle(frame, word), "core_reset", [str(cycles)], note))

    def fabric_reset(self, frame, word, cycles, note=""):
        self.commands.append((self.cycle(frame, word), "fabric_reset", [str(cycles)], note))

    def readout_end_bound(self, last_frame):
        """Latest cycle at which the packet of last accumulated frame ends."""
        start = self.cycle(last_frame, 0) + READOUT_START_MAX
        return ReadySchedule(self.ready_changes).advance(start, END_READY_CYCLES)

    # files

    def records(self):
        lines = ["0" * 17] * LEAD
        for frame in range(self.frames):
            content = self.stimulus.frame(frame)
            lanes = (("R1", "T1"), ("R2", "T2"))
            for word in range(FRAME_WORDS):
                for _ in range(self.gaps.get((frame, word), 0)):
                    lines.append("0" * 17)
                sample = word // 2
                data = []
                for lane in lanes:
                    re, im = content[lane[word % 2]]
                    data.append(((im[sample] & 0xFFFF) << 16) | (re[sample] & 0xFFFF))
                strobes = 3 if word == 0 else 0
                strobes |= self.extra_strobes.get((frame, word), 0)
                flags = 0b1010 | (strobes & 1) | ((strobes >> 1) << 2)
                lines.append(f"{flags:x}{data[1]:08x}{data[0]:08x}")
        return lines


def workload():
    run = Run("workload", 23, 11, "continuous measurements for the throughput figures, "
              "with a new FFT scaling taken up by the third measurement")
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 128, CTRL, START | CONTINUOUS, "start, continuous")
    run.write(10, 64, FFT_SCALE, 0x7F, "last step unscaled from the next measurement")
    run.write(16, 64, CTRL, 0, "stop after this measurement")
    return run


def swapped_ref():
    run = Run("swapped_ref", 25, 12, "reference changed during accumulation and during a readout")
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 128, CTRL, START | CONTINUOUS, "start, continuous")
    run.write(4, 64, REFSEL, 1, "R2 from the next measurement")
    run.write(15, 64, REFSEL, 0, "R1 again, written during the readout")
    run.write(18, 64, CTRL, 0, "stop after this measurement")
    return run


def core_reset():
    run = Run("core_reset", 26, 13, "core resets during accumulation, a long one and one of three cycles")
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 128, CTRL, START | CONTINUOUS, "start, continuous")
    run.core_reset(4, 200, 20, "during the first accumulated frame")
    run.read(4, 400, FRAMES, note="back to its reset value")
    run.read(4, 450, CTRL)
    run.write(5, 64, FRAMES, 2, "settings again after the reset")
    run.write(5, 128, CTRL, START | CONTINUOUS, "start, continuous")
    run.core_reset(15, 200, 3, "shortest reset, during accumulation")
    run.read(15, 300, FRAME_COUNT, note="no frame since the reset")
    run.read(15, 350, MEAS_COUNT, note="cleared by the reset")
    run.write(16, 64, CTRL, START, "single measurement with reset settings")
    return run


def fabric_reset():
    run = Run("fabric_reset", 17, 14, "fabric reset during a readout of continuous measurements")
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 128, CTRL, START | CONTINUOUS, "start, continuous")
    run.fabric_reset(8, 100, 8, "slave only")
    run.read(9, 64, FRAMES, note="setting survives")
    run.write(10, 64, CTRL, 0, "stop after this measurement")
    return run


def registers():
    run = Run("registers", 21, 15, "corrections applied, settings written during a measurement, "
              "register and memory reads")
    run.corrections = correction_words(151)
    run.divider_probe = True
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 112, GAIN, 0xF3F2, "GAIN_PHASE 2, GAIN_RATE 3, stray bits")
    run.write(0, 160, SETTLE, 1, "one settle frame")
    run.write(0, 208, REFSEL, 1, "reference R2")
    run.read(1, 64, ID)
    run.read(1, 112, GAIN, note="stray bits read 0")
    run.write(1, 160, CTRL, START | CORRECT, "start with corrections")
    run.read(1, 400, STATUS, 0xF, "busy and aligned, not yet warm")
    run.write(4, 64, FRAMES, 3, "for the next start")
    run.write(4, 112, REFSEL, 0, "for the next start")
    run.write(4, 160, GAIN, 0x0502, "for the next start")
    run.write(4, 208, SETTLE, 0, "for the next start")
    run.write(5, 64, CTRL, START, "ignored while busy, corrections off from the next start")
    run.write(5, 112, FFT_SCALE, 0x7F, "for the next start")
    run.read(5, 160, FRAMES)
    run.read(5, 208, CTRL)
    run.read(5, 256, STATUS, 0xF, "accumulating")
    run.read(5, 304, MEAS_COUNT)
    run.read(9, 64, STATUS, 0xF, "reading out")
    run.read(9, 112, FAULT)
    run.write(11, 64, CTRL, START, "second measurement")
    run.read(11, 112, MEAS_COUNT)
    run.read(11, 160, IRQ_STATUS)
    run.write(11, 208, IRQ_STATUS, 1, "clear PACKET")
    run.read(11, 256, IRQ_STATUS)
    run.read(12, 64, FRAME_COUNT)
    run.write(12, 112, IRQ_ENABLE, 3)
    run.read(12, 160, IRQ_ENABLE)
    run.write(12, 208, STAGING, 0x89ABCDEF)
    run.read(12, 256, STAGING)
    run.read(13, 64, COEF_BASE + 8 * 5, note="coefficient word 5, low half")
    run.read(13, 112, COEF_BASE + 8 * 5 + 4, note="coefficient word 5, high half")
    run.read(13, 160, CORR0_BASE + 8 * 7, note="lane 0 correction word 7, low half")
    run.read(13, 208, CORR1_BASE + 8 * 300 + 4, note="lane 1 correction word 300, high half")
    run.read(13, 256, FFT_SCALE)
    run.read(14, 64, SETTLE)
    run.read(14, 112, REFSEL)
    return run


def faults():
    run = Run("faults", 29, 16, "gap during accumulation, misplaced strobe during a readout, "
              "strobe on one bus during accumulation")
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 128, CTRL, START | CONTINUOUS, "start, continuous")
    run.gap(4, 300, 40)
    fault = run.cycle(4, 300) - 40
    run.commands.append((fault + 12, "read", [f"{STATUS:04x}", None, "0000000f"], "unaligned after the gap"))
    run.read(5, 100, FAULT, 0x7, "GAP")
    run.write(6, 64, FAULT, 0x7, "clear")
    run.read(6, 112, FAULT, 0x7)
    run.strobe(12, 300, 3)
    run.read(13, 100, FAULT, 0x7, "STROBE")
    run.write(13, 150, FAULT, 0x2, "clear STROBE")
    run.strobe(17, 200, 2)
    run.read(18, 64, FAULT, 0x7, "STEP")
    run.read(18, 112, IRQ_STATUS, 0x2)
    run.write(19, 64, CTRL, 0, "stop after this measurement")
    return run


def backpressure():
    run = Run("backpressure", 18, 17, "single measurements with res_tready low in long and short stretches")
    rng = np.random.RandomState(171)
    run.write(0, 64, CTRL, START, "single measurement")
    run.ready(run.cycle(5, 0), 0, "long stall before the first header")
    cycle = run.cycle(7, 400)
    stop = cycle + 1500
    while cycle < stop:
        run.ready(cycle, 1)
        cycle += int(rng.randint(1, 7))
        run.ready(cycle, 0)
        cycle += int(rng.randint(1, 7))
    run.ready(cycle, 1, "short stalls end")
    run.read(6, 400, STATUS, 0x8, "readout stalled")
    run.read(7, 64, MEAS_COUNT)

    # second measurement once the first packet has surely ended
    end = run.readout_end_bound(4)
    frame = next(f for f in range(run.frames) if run.cycle(f, 64) > end)
    run.write(frame, 64, CTRL, START, "second single measurement")
    last = frame + 2
    cycle = run.cycle(last + 1, 0)
    stop = run.cycle(last + 6, 0)
    while cycle < stop:
        run.ready(cycle, 0)
        cycle += int(rng.randint(1, 4))
        run.ready(cycle, 1)
        cycle += int(rng.randint(1, 9))
    run.frames = last + 6
    return run


LANE0_SCALE = 0.5
LANE1_SCALE = 1.4


def saturation():
    run = Run("saturation", 17, 18, "saturating FFT, then a zero reference")
    # overdrive lane 1 alone, so that only its frames saturate
    for frame in range(6):
        for name in ("R1", "T1"):
            run.stimulus.scale[frame, name] = LANE0_SCALE
        for name in ("R2", "T2"):
            run.stimulus.scale[frame, name] = LANE1_SCALE
    run.stimulus.silent["R1"] = 6
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 112, FFT_SCALE, 0xFC, "first two steps unscaled")
    run.write(0, 160, CTRL, START | CONTINUOUS, "start, continuous")
    run.write(4, 64, FFT_SCALE, 0xFF, "every step scaled from the next measurement")
    run.write(10, 64, CTRL, 0, "stop after this measurement")
    return run


def tracking():
    run = Run("tracking", 23, 19, "phase step and frequency step between measurements")
    run.stimulus.phase_steps.append((7, 0.15))
    run.stimulus.rate_steps.append((13, 0.012))
    run.write(0, 64, FRAMES, 2, "two frames averaged")
    run.write(0, 112, GAIN, 0x0302, "GAIN_PHASE 2, GAIN_RATE 3")
    run.write(0, 160, CTRL, START | CONTINUOUS, "start, continuous")
    run.write(16, 64, CTRL, 0, "stop after this measurement")
    return run


RUNS = (workload, swapped_ref, core_reset, fabric_reset, registers, faults, backpressure,
        saturation, tracking)


# Output

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def scenario_lines(run, commands):
    lines = ["# Generated by model/make_cases.py; edit the generator, not this file.",
             f"# Scenario of run {run.name}: {run.purpose}"]
    for cycle, command, args, note in commands:
        text = f"{cycle} {command} {' '.join(args)}".rstrip()
        lines.append(f"{text:<40s}# {note}" if note else text)
    return lines


def check_spacing(run):
    bus = sorted(c for c, command, _, _ in run.commands if command in ("write", "read"))
    for first, second in zip(bus, bus[1:]):
        if second - first < AHB_SPACING:
            raise SystemExit(f"{run.name}: bus commands at {first} and {second} are too close")


def make(run, root, coefficients):
    folder = root / run.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.iterdir():
        stale.unlink()
    check_spacing(run)
    commands = sorted(run.commands, key=lambda item: item[0])

    # stimulus and memories
    samples = run.records()
    if run.stimulus.clipped and run.name != "saturation":
        raise SystemExit(f"{run.name}: {run.stimulus.clipped} stimulus values clipped")
    write_lines(folder / "samples.hex", samples)
    write_lines(folder / "coef.hex", [f"{word:016x}" for word in coefficients])
    corrections = run.corrections or (None, None)
    if run.corrections:
        write_lines(folder / "corr0.hex", [f"{word:016x}" for word in corrections[0]])
        write_lines(folder / "corr1.hex", [f"{word:016x}" for word in corrections[1]])

    # model, then cut the stream once the last packet has surely ended
    events = [(cycle, command, [a if a is not None else "0" for a in args])
              for cycle, command, args, _ in commands]
    records = load_samples(folder / "samples.hex")
    core, packets = simulate(records, coefficients, corrections[0], corrections[1], events)
    cut = max(p.end_max for p in packets) + 16
    if cut < len(samples):
        samples = samples[:cut]
        write_lines(folder / "samples.hex", samples)
        records = load_samples(folder / "samples.hex")
        count = len(packets)
        core, packets = simulate(records, coefficients, corrections[0], corrections[1], events)
        if len(packets) != count:
            raise SystemExit(f"{run.name}: cutting the stream changes the packets")
    values = {(read["cycle"], read["address"]): read["value"] for read in core.read_results}
    finished = []
    for cycle, command, args, note in commands:
        if command == "read":
            args = [args[0], f"{values[cycle, int(args[0], 16)]:08x}", args[2]]
        finished.append((cycle, command, args, note))
    end = max([p.end_max for p in packets] + [len(samples)] + [c for c, _, _, _ in finished]) + 64
    finished.append((end, "end", [], "every packet has been sent"))

    write_lines(folder / "scenario.txt", scenario_lines(run, finished))
    write_lines(folder / "expected.hex", expected_lines(packets))
    write_lines(folder / "expected.txt", ["# Generated by model/make_cases.py; edit the generator, not this file.",
                                          f"# Packets of run {run.name}, frame numbers as in the headers"]
                + [p.summary for p in packets])
    write_lines(folder / "README", ["Generated by model/make_cases.py; edit the generator, not these files.",
                                    f"Run {run.name}: {run.purpose}."])
    return len(samples), packets


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--verify", action="store_true", help="rerun the model on the written files")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    options = parser.parse_args()
    root = Path(options.out)
    coefficients = prototype_words()
    began = time.time()
    failed = False
    for factory in RUNS:
        if options.runs and factory.__name__ not in options.runs:
            continue
        run = factory()
        if run.divider_probe:
            # Probe with a copy of the run, because writing a run draws its noise. The first packet
            # applies the corrections, with REFSEL 1.
            tone, word = divider_probe(packet_sums(factory(), root, coefficients)[0], run.corrections, 1)
            run.corrections[0][2 * tone + 1] = word
            print(f"{run.name}: lane 0 correction word {2 * tone + 1} set to {word:016x} for the divider")
        cycles, packets = make(run, root, coefficients)
        print(f"{run.name}: {cycles / FRAME_WORDS:.1f} frames, {cycles} cycles, {len(packets)} packets")
        for packet in packets:
            print(f"    {packet.summary}")
        if options.verify:
            count, failures = check_case(root / run.name)
            for failure in failures:
                print(f"{run.name}: {failure}")
            failed |= bool(failures)
    print(f"done in {time.time() - began:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
