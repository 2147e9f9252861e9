#!/usr/bin/env python3
"""Model self-check against floating point"""

import argparse
import cmath
import math
import sys

import numpy as np

import mtr_dsp as dsp
from mtr_model import Core, ModelError, simulate

TURN = 2.0 * math.pi
results = []


def check(name, passed, detail=""):
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'} {name}" + (f" ({detail})" if detail else ""))


def random_vector(rng, amplitude, size=256):
    return ([int(v) for v in rng.randint(-amplitude, amplitude + 1, size)],
            [int(v) for v in rng.randint(-amplitude, amplitude + 1, size)])


# Arithmetic

def check_arithmetic():
    check("rshift_round rounds half up",
          [dsp.rshift_round(v, 1) for v in (-3, -2, -1, 1, 3)] == [-1, -1, 0, 1, 2])
    check("trunc_div rounds toward zero",
          [dsp.trunc_div(a, b) for a, b in ((7, 2), (-7, 2), (7, -2), (-7, -2))] == [3, -3, -3, 3])
    check("sat clips to 16 bits", dsp.sat(40000, 16) == (32767, True) and dsp.sat(-40000, 16) == (-32768, True))
    check("CORDIC angles", dsp.CORDIC_ANGLES[0] == 2097152 and dsp.CORDIC_ANGLES[1] == 1238021)
    check("twiddle entry 0", dsp.TWIDDLE[0] == (32767, 0))
    fits = all(-(1 << 17) <= k < (1 << 17) for k in dsp.SIN_K + dsp.COS_K)
    check("sine and cosine coefficients fit 18 bits", fits)


# FFT

def check_fft(rng, inject):
    worst = 0.0
    for trial in range(16):
        re, im = random_vector(rng, 8000)
        clip = dsp.Clip()
        out = dsp.fft256(re, im, 0xFF, clip)
        reference = np.array(re, dtype=float) + 1j * np.array(im, dtype=float)
        if inject and trial == 0:
            print("     injecting a wrong sample into the reference input")
            reference[17] = -reference[17] + 5000
        expected = np.fft.fft(reference) / 256.0
        error = np.max(np.abs(np.array(out[0]) + 1j * np.array(out[1]) - expected))
        worst = max(worst, error)
    check("FFT with every step scaled against numpy", worst <= 6.0, f"max error {worst:.2f} LSB")

    # Twiddle rounding of about 0.4 LSB grows by up to 8 times through the
    # later unscaled stages, so allow four standard deviations of that.
    worst = 0.0
    for _ in range(8):
        re, im = random_vector(rng, 80)
        out = dsp.fft256(re, im, 0x00, dsp.Clip())
        expected = np.fft.fft(np.array(re) + 1j * np.array(im))
        worst = max(worst, np.max(np.abs(np.array(out[0]) + 1j * np.array(out[1]) - expected)))
    check("FFT with no step scaled against numpy", worst <= 16.0, f"max error {worst:.2f} LSB")

    # Rounding half up is biased, and the bias of a halving step adds up in
    # the low bins when later steps are unscaled, so only schedules that
    # halve the later steps are held to a tight bound.
    worst = 0.0
    for schedule in (0xF0, 0xFC, 0xC0, 0xFE):
        re, im = random_vector(rng, 400)
        out = dsp.fft256(re, im, schedule, dsp.Clip())
        divisor = 2 ** bin(schedule).count("1")
        expected = np.fft.fft(np.array(re) + 1j * np.array(im)) / divisor
        worst = max(worst, np.max(np.abs(np.array(out[0]) + 1j * np.array(out[1]) - expected)))
    check("FFT with the first steps unscaled against numpy", worst <= 8.0, f"max error {worst:.2f} LSB")

    n = np.arange(256)
    tone = 10000 * np.exp(1j * TURN * 37 * n / 256)
    out = dsp.fft256([int(v) for v in np.rint(tone.real)], [int(v) for v in np.rint(tone.imag)], 0xFF, dsp.Clip())
    leak = max(abs(out[0][k]) + abs(out[1][k]) for k in range(256) if k != 37)
    check("FFT places a tone in its bin", abs(out[0][37] - 10000) <= 2 and abs(out[1][37]) <= 2 and leak <= 3,
          f"bin 37 = ({out[0][37]}, {out[1][37]}), largest leak {leak}")

    clip = dsp.Clip()
    dsp.fft256(*random_vector(rng, 30000), 0x00, clip)
    quiet = dsp.Clip()
    dsp.fft256(*random_vector(rng, 8000), 0xFF, quiet)
    check("FFT saturation flag", clip.hit and not quiet.hit)


# Filter bank

def check_filter(rng):
    taps = [[int(v) for v in rng.randint(-16000, 16000, 256)] for _ in range(4)]
    history = [random_vector(rng, 8000) for _ in range(4)]
    out = dsp.filter_bank(history, taps, dsp.Clip())
    worst = 0.0
    for k in range(256):
        for part in (0, 1):
            exact = sum(taps[t][k] * history[t][part][k] for t in range(4)) / 32768.0
            if abs(exact) < 32767:
                worst = max(worst, abs(out[part][k] - exact))
    check("filter bank against floating point", worst <= 0.5, f"max error {worst:.3f} LSB")


# Phase and phasor

def check_sincos():
    worst = 0.0
    for phase in range(1 << 18):
        cosine, sine = dsp.lsq_sincos(phase)
        angle = TURN * (phase + 0.5) / (1 << 18)
        worst = max(worst, abs(cosine - 32767 * math.cos(angle)), abs(sine - 32767 * math.sin(angle)))
    check("lsq_sincos over every phase against math", worst <= 2.0, f"max error {worst:.2f} LSB")


def check_cordic(rng):
    # Each of the 16 steps floors y, and x is about 6.6 times the magnitude,
    # so the error is about 2.4 / |v| radians plus the last angle.
    worst = 0.0
    for _ in range(3000):
        magnitude = 10 ** rng.uniform(1.0, 4.6)
        angle = rng.uniform(-math.pi, math.pi)
        i = int(round(magnitude * math.cos(angle)))
        q = int(round(magnitude * math.sin(angle)))
        if max(abs(i), abs(q)) > 32767 or (i, q) == (0, 0):
            continue
        exact = (math.atan2(q, i) / TURN) % 1.0 * (1 << 24)
        error = (dsp.cordic_phase(i, q) - exact + (1 << 23)) % (1 << 24) - (1 << 23)
        radians = abs(error) / (1 << 24) * TURN
        worst = max(worst, radians / (2.5 / math.hypot(i, q) + 5e-5))
    check("CORDIC against atan2", worst <= 1.0, f"worst error {worst:.2f} of the bound")
    edges = [dsp.cordic_phase(*v) for v in ((30000, 0), (0, 30000), (-30000, 0), (0, -30000))]
    expected = [0, 1 << 22, 1 << 23, 3 << 22]
    error = max(abs((e - x + (1 << 23)) % (1 << 24) - (1 << 23)) for e, x in zip(edges, expected))
    check("CORDIC on the axes", error <= 360, f"max error {error} of 2^24 per turn")
    check("CORDIC of (0, 0)", dsp.cordic_phase(0, 0) == sum(dsp.CORDIC_ANGLES) % (1 << 24))


def check_derotator(rng):
    bins = random_vector(rng, 20000)
    phases = rng.randint(0, 1 << 18, 256)
    phasors = [dsp.lsq_sincos(int(p)) for p in phases]
    cosines = [p[0] for p in phasors]
    sines = [p[1] for p in phasors]
    out = dsp.derotate(bins[0], bins[1], cosines, sines, dsp.Clip())
    worst = 0.0
    for k in range(256):
        exact = complex(bins[0][k], bins[1][k]) * complex(cosines[k], -sines[k]) / 32768.0
        if max(abs(exact.real), abs(exact.imag)) < 32767:
            worst = max(worst, abs(complex(out[0][k], out[1][k]) - exact))
    check("derotator against complex multiply", worst <= 0.75, f"max error {worst:.3f} LSB")


def check_tracker():
    tracker = dsp.Tracker()
    rate = 0.0123
    worst_phase = 0.0
    for frame in range(80):
        angle = TURN * (0.3 + rate * frame)
        i = [int(round(12000 * math.cos(angle)))] * 256
        q = [int(round(12000 * math.sin(angle)))] * 256
        cosines, sines = tracker.update(i, q, frame == 0, 1, 4)
        if frame > 60:
            error = cmath.phase(complex(cosines[0], sines[0]) * cmath.exp(-1j * angle))
            worst_phase = max(worst_phase, abs(error))
    measured = tracker.rate[0] / float(1 << 24)
    check("tracker follows a frequency offset",
          abs(measured - rate) < 1e-4 and worst_phase < 1e-3,
          f"rate {measured:.5f} turn per frame, phase error {worst_phase:.1e} rad")


# Accumulator and ratios

def check_accumulator():
    sums = [[0x7FFF0000] + [0] * 255, [-0x7FFF0000] + [0] * 255]
    dsp.accumulate(sums, ([1000] + [0] * 255, [-1000] + [0] * 255))
    check("sums add without clipping", sums[0][0] == 0x7FFF03E8 and sums[1][0] == -0x7FFF03E8)
    worst = [[0] * 256, [0] * 256]
    for _ in range(65535):
        worst[0][0] += 32767
        worst[1][0] -= 32768
    check("the largest sums stay within 32 bits",
          worst[0][0] < (1 << 31) and worst[1][0] >= -(1 << 31))


def check_ratios(rng):
    worst_ratio = 0.0
    worst_correction = 0.0
    for _ in range(3000):
        values = []
        for _ in range(2):
            magnitude = 2 ** rng.uniform(6.0, 31.0)
            angle = rng.uniform(-math.pi, math.pi)
            values.append((int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))))
        corrections = []
        for _ in range(2):
            c = (1.0 + 0.1 * rng.uniform(-1, 1)) * cmath.exp(1j * rng.uniform(-0.3, 0.3))
            corrections.append((int(round(c.real * (1 << 30))), int(round(c.imag * (1 << 30)))))
        beat = dsp.ratio_beat(values[0], values[1], corrections[0], corrections[1])
        measured, _ = dsp.decode_beat(beat)
        corrected = [dsp.corrected(c, v) for c, v in zip(corrections, values)]
        for c, v, result in zip(corrections, values, corrected):
            exact = complex(*c) * complex(*v) / (1 << 30)
            worst_correction = max(worst_correction, abs(complex(*result) - exact))
        exact = complex(*corrected[0]) / complex(*corrected[1])
        worst_ratio = max(worst_ratio, abs(measured - exact) / abs(exact))
    check("corrections against complex multiply", worst_correction <= 0.71,
          f"max error {worst_correction:.3f} LSB")
    check("ratios against complex division", worst_ratio <= 2 ** -14, f"max relative error {worst_ratio:.1e}")

    beat = dsp.ratio_beat((1234, -99), (0, 0), dsp.UNITY, dsp.UNITY)
    check("zero reference beat", beat == 1)
    full = dsp.ratio_beat((0x7FFFFFFF, 5), (1000, 0), dsp.UNITY, dsp.UNITY)
    check("bits 5:1 of a ratio beat stay zero", full & 0x3E == 0)
    check("unity correction leaves the sum", dsp.corrected(dsp.UNITY, (-123457, 98765)) == (-123457, 98765))


# Block

def stream_records(frames, gain, faults=()):
    """Words of a tone comb with T1, R2 and T2 as fixed multiples of R1."""
    n = np.arange(256)
    rng = np.random.RandomState(5)
    spectrum = 900 * np.exp(1j * (np.pi * n ** 2 / 256 + rng.uniform(0, 0.1, 256)))
    reference = 256 * np.fft.ifft(spectrum)
    receivers = [reference * g for g in gain]
    records = [(0, 0, 0)] * 4
    for frame in range(frames):
        rotation = np.exp(1j * TURN * 0.002 * (frame * 256 + n) / 256)
        words = []
        for signal in receivers:
            values = signal * rotation
            words.append([((int(round(v.imag)) & 0xFFFF) << 16) | (int(round(v.real)) & 0xFFFF)
                          for v in values])
        for word in range(512):
            if (frame, word) in faults:
                records.extend([(0, 0, 0)] * faults[frame, word])
            sample = word // 2
            lane0 = words[word % 2][sample]
            lane1 = words[2 + word % 2][sample]
            flags = 0xF if word == 0 else 0xA
            records.append((flags, lane1, lane0))
    return records


def check_block():
    gain = [1.0, 0.5 * cmath.exp(0.3j), 0.8 * cmath.exp(-1j), 0.25 * cmath.exp(2j)]
    coefficients = [0x4000 << 32 | 0x4000 << 16] * 256
    records = stream_records(9, gain)
    events = [(4 + 64, "write", ["0004", "00000001"])]
    try:
        core, packets = simulate(records, coefficients, None, None, events)
    except ModelError as error:
        check("single measurement runs", False, str(error))
        return
    check("single measurement gives one packet", len(packets) == 1)
    if not packets:
        return
    header = packets[0].beats[0]
    check("header of the first packet", header == (1 << 32) | (4 << 16) | (1 << 11), f"{header:016x}")
    # Bins of R1 are about 900, and the eight halving steps leave an error of
    # a few LSB in each bin, so a ratio is good to about 4 / 900.
    worst = 0.0
    for k in range(256):
        for lane in (0, 1):
            measured, _ = dsp.decode_beat(packets[0].beats[1 + 2 * k + lane])
            worst = max(worst, abs(measured - gain[1 + 2 * lane]))
    check("ratios of a known stimulus", worst <= 4.0 / 900, f"max error {worst:.1e}")

    records = stream_records(8, gain, faults={(2, 100): 3})
    core = Core(coefficients)
    for cycle, record in enumerate(records):
        core.cycle(cycle, record)
    log = [(number, warm, acquire) for number, _, warm, acquire, _ in core.frame_log]
    numbers = [entry[0] for entry in log]
    warm = [entry[0] for entry in log if entry[1]]
    acquired = [entry[0] for entry in log if entry[2]]
    check("gap discards the frame and realigns", numbers == [0, 1, 3, 4, 5, 6, 7] and core.fault_bits == 1,
          f"completed frames {numbers}, FAULT {core.fault_bits}")
    check("warm frames follow three clean frames", warm == [6, 7] and acquired == [6],
          f"warm {warm}, acquired {acquired}")


def main():
    parser = argparse.ArgumentParser(description="Check the model against floating-point references.")
    parser.add_argument("--inject-fault", action="store_true",
                        help="corrupt one reference input to show that a check can fail")
    options = parser.parse_args()
    rng = np.random.RandomState(2024)
    check_arithmetic()
    check_fft(rng, options.inject_fault)
    check_filter(rng)
    check_sincos()
    check_cordic(rng)
    check_derotator(rng)
    check_tracker()
    check_accumulator()
    check_ratios(rng)
    check_block()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
