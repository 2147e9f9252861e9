#!/usr/bin/env python3
"""CORDIC phase vectors for random and edge inputs."""

import math
import random
import sys
from pathlib import Path

ITERATIONS = 16
WORD_BITS = 21
RANDOM_COUNT = 60000

ANGLES = [int(math.floor(math.atan(2.0 ** -n) / (2.0 * math.pi) * (1 << 24) + 0.5))
          for n in range(ITERATIONS)]


def cordic(i, q, bounds=None):
    """Return theta of the bin (i, q), bit for bit as specified."""
    if i < 0:
        x, y, z = -4 * i, -4 * q, 1 << 23
    else:
        x, y, z = 4 * i, 4 * q, 0
    for n in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + ANGLES[n]
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - ANGLES[n]
        if bounds is not None:
            bounds[0] = max(bounds[0], abs(x), abs(y))
    return z % (1 << 24)


def edge_inputs():
    """Zero, the extremes, the axes, the diagonals and every small vector."""
    extremes = [-32768, -32767, -1, 0, 1, 32767]
    points = [(i, q) for i in extremes for q in extremes]
    for magnitude in [1 << n for n in range(16)] + [3, 100, 12345, 32767, 32768]:
        for sign_i in (1, -1):
            for sign_q in (1, -1):
                a = max(min(sign_i * magnitude, 32767), -32768)
                b = max(min(sign_q * magnitude, 32767), -32768)
                points += [(a, 0), (0, b), (a, b)]
    points += [(i, q) for i in range(-8, 9) for q in range(-8, 9)]
    generator = random.Random(11)
    for _ in range(200):
        points.append((-32768, generator.randint(-32768, 32767)))
        points.append((generator.randint(-32768, 32767), -32768))
    return points


def random_inputs(count):
    generator = random.Random(7)
    points = []
    for index in range(count):
        kind = index % 3
        if kind == 0:
            points.append((generator.randint(-32768, 32767), generator.randint(-32768, 32767)))
        elif kind == 1:
            scale = 1 << generator.randint(0, 15)
            points.append((generator.randint(-scale, scale - 1), generator.randint(-scale, scale - 1)))
        else:
            angle = generator.uniform(0.0, 2.0 * math.pi)
            points.append((max(min(round(32767.5 * math.cos(angle)), 32767), -32768),
                           max(min(round(32767.5 * math.sin(angle)), 32767), -32768)))
    return points


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # compute the phases
    points = edge_inputs() + random_inputs(RANDOM_COUNT)
    bounds = [0]
    lines = []
    for i, q in points:
        theta = cordic(i, q, bounds)
        lines.append(f"{i & 0xFFFF:04x}{q & 0xFFFF:04x}{theta:06x}")
    (out / "vectors.hex").write_text("\n".join(lines) + "\n")
    (out / "count.txt").write_text(f"{len(lines)}\n")

    # check the word width the datapath has
    if bounds[0] >= 1 << (WORD_BITS - 1):
        print(f"cordic_vector: x or y reached {bounds[0]}, beyond {WORD_BITS} bits")
        return 1
    print(f"cordic_vector: largest |x| or |y| is {bounds[0]}, within {WORD_BITS} bits")
    print(f"cordic_vector: angles {ANGLES[:4]} ... {ANGLES[-1]}, (0, 0) gives {cordic(0, 0)}")
    print(f"cordic_vector: wrote {len(lines)} vectors to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
