#!/usr/bin/env python3
"""Sine and cosine vectors for every 18-bit phase."""

import importlib.util
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
PACKAGE = ROOT / "rtl" / "lsq_sincos_pkg.sv"
GENERATOR = ROOT / "model" / "gen_sincos.py"

PHASE_BITS = 18
AMPLITUDE = 32767


def read_coefficients(path=PACKAGE):
    """Return the sine and cosine coefficients K0..K4 of the package."""
    pattern = re.compile(r"(SIN|COS)_K(\d)\s*=\s*(-?)18'sd(\d+)")
    found = {"sin": [0] * 5, "cos": [0] * 5}
    for name, index, sign, value in pattern.findall(path.read_text()):
        found[name.lower()][int(index)] = -int(value) if sign else int(value)
    return found


COEFFICIENTS = read_coefficients()


def octant_value(coefficients, powers):
    total = coefficients[0] * (1 << 18) + (1 << 19)
    for index in range(1, 5):
        total += coefficients[index] * powers[index]
    return min(max(total >> 20, 0), AMPLITUDE)


def sincos(phase):
    """Return (cos, sin) of an 18-bit phase, bit for bit as specified."""
    octant = phase >> 15
    folded = phase & 0x7FFF
    if octant & 1:
        folded ^= 0x7FFF
    point = 2 * folded + 1
    square = (point * point) >> 14
    powers = [0, point << 2, square, (square * point) >> 16, (square * square) >> 18]
    s = octant_value(COEFFICIENTS["sin"], powers)
    c = octant_value(COEFFICIENTS["cos"], powers)
    unfold = {
        0: (c, s), 1: (s, c), 2: (-s, c), 3: (-c, s),
        4: (-c, -s), 5: (-s, -c), 6: (s, -c), 7: (c, -s),
    }
    return unfold[octant]


def check_generator():
    """Fit the coefficients again and compare them with the package."""
    spec = importlib.util.spec_from_file_location("gen_sincos", GENERATOR)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator.fit() == COEFFICIENTS


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # confirm the package against its generator
    if not check_generator():
        print("lsq_sincos: package coefficients differ from a fresh fit")
        return 1
    print("lsq_sincos: package coefficients match the fit")

    # tabulate every phase and measure the error
    worst_cos = 0.0
    worst_sin = 0.0
    worst_vector = 0.0
    worst_phase = 0
    lines = []
    for phase in range(1 << PHASE_BITS):
        cos_value, sin_value = sincos(phase)
        lines.append(f"{cos_value & 0xFFFF:04x}{sin_value & 0xFFFF:04x}")
        angle = 2.0 * math.pi * (phase + 0.5) / (1 << PHASE_BITS)
        cos_error = abs(cos_value - AMPLITUDE * math.cos(angle))
        sin_error = abs(sin_value - AMPLITUDE * math.sin(angle))
        vector_error = math.hypot(cos_value - AMPLITUDE * math.cos(angle),
                                  sin_value - AMPLITUDE * math.sin(angle))
        worst_cos = max(worst_cos, cos_error)
        worst_sin = max(worst_sin, sin_error)
        if vector_error > worst_vector:
            worst_vector = vector_error
            worst_phase = phase
    (out / "expected.hex").write_text("\n".join(lines) + "\n")

    summary = (
        f"worst error against 32767 exp(j 2 pi (p + 1/2) / 2^18) over {1 << PHASE_BITS} phases: "
        f"cos {worst_cos:.3f} LSB, sin {worst_sin:.3f} LSB, "
        f"vector {worst_vector:.3f} LSB at phase {worst_phase}"
    )
    (out / "error.txt").write_text(summary + "\n")
    print(f"lsq_sincos: {summary}")
    print(f"lsq_sincos: wrote {len(lines)} vectors to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
