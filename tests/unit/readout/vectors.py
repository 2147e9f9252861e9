#!/usr/bin/env python3
"""Readout unit vectors"""

import os
import random
import sys

BINS = 256
WORDS = 2 * BINS
UNITY = (1 << 30, 0)
FULL = 1 << 31


# Ratio arithmetic

def corrected(c, s):
    c_re, c_im = c
    s_re, s_im = s
    re = (c_re * s_re - c_im * s_im + (1 << 29)) >> 30
    im = (c_re * s_im + c_im * s_re + (1 << 29)) >> 30
    return re, im


def normalized(v):
    magnitude = max(abs(v[0]), abs(v[1]))
    exponent = magnitude.bit_length() - 17
    if exponent > 0:
        scaled = (v[0] >> exponent, v[1] >> exponent)
    else:
        scaled = (v[0] << -exponent, v[1] << -exponent)
    for part in scaled:
        assert -(1 << 17) <= part < (1 << 17)
    return scaled, exponent


def trunc_div(a, b):
    quotient = abs(a) // abs(b)
    return quotient if (a < 0) == (b < 0) else -quotient


def ratio(t_sum, t_corr, r_sum, r_corr):
    v_t = corrected(t_corr, t_sum)
    v_r = corrected(r_corr, r_sum)
    if v_r == (0, 0):
        return 0, 0, 0, True
    (t_re, t_im), e_t = normalized(v_t)
    (r_re, r_im), e_r = normalized(v_r)
    num_re = t_re * r_re + t_im * r_im
    num_im = t_im * r_re - t_re * r_im
    den = r_re * r_re + r_im * r_im
    q_re = trunc_div(num_re << 22, den)
    q_im = trunc_div(num_im << 22, den)
    exp = e_t - e_r
    assert -(1 << 24) <= q_re < (1 << 24) and -(1 << 24) <= q_im < (1 << 24)
    assert -35 <= exp <= 35
    return q_re, q_im, exp, False


def ratio_beat(q_re, q_im, exp, zero):
    return ((q_re & 0x1FFFFFF) << 39) | ((q_im & 0x1FFFFFF) << 14) \
        | ((exp & 0xFF) << 6) | int(zero)


def header_beat(header):
    return (header["count"] << 48) | (header["frames"] << 32) \
        | (header["first"] << 16) | (header["flags"] << 8) \
        | (header["correct"] << 1) | header["ref"]


# Stimulus

def word(value, bits):
    return value & ((1 << bits) - 1)


def log_uniform(rng, top_bits):
    bits = rng.randint(0, top_bits)
    value = rng.getrandbits(bits) if bits else 0
    return -value if rng.random() < 0.5 else value


def random_sum(rng):
    return log_uniform(rng, 31), log_uniform(rng, 31)


def near_unity(rng):
    return ((1 << 30) + rng.randint(-(1 << 27), 1 << 27),
            rng.randint(-(1 << 27), 1 << 27))


def any_correction(rng):
    return rng.randint(-FULL, FULL - 1), rng.randint(-FULL, FULL - 1)


def extreme(rng):
    return rng.choice([FULL - 1, -FULL, -FULL + 1, 0, 1, -1])


class Packet:
    def __init__(self, rng, index):
        self.index = index
        self.sums = [[(0, 0)] * WORDS for _ in range(2)]
        self.corr = [[UNITY] * WORDS for _ in range(2)]
        self.header = {
            "count": rng.getrandbits(16),
            "frames": rng.getrandbits(16),
            "first": rng.getrandbits(16),
            "flags": rng.getrandbits(4),
            "correct": 1,
            "ref": 0,
        }
        self.ready_mode = 0
        self.reset_beat = 0
        self.bus_mode = 0
        self.follow = 0
        self.writes = []

    def fill(self, rng, sum_maker, corr_maker):
        for lane in range(2):
            for address in range(WORDS):
                self.sums[lane][address] = sum_maker(rng)
                self.corr[lane][address] = corr_maker(rng)

    def expected(self):
        correct = self.header["correct"]
        ref_lane = self.header["ref"]
        beats = [header_beat(self.header)]
        for tone in range(BINS):
            a, b = 2 * tone, 2 * tone + 1
            r_sum = self.sums[ref_lane][a]
            r_corr = self.corr[ref_lane][a] if correct else UNITY
            for lane in range(2):
                t_corr = self.corr[lane][b] if correct else UNITY
                beats.append(ratio_beat(*ratio(self.sums[lane][b], t_corr, r_sum, r_corr)))
        return beats


def build(rng):
    packets = []

    def add():
        packet = Packet(rng, len(packets))
        packets.append(packet)
        return packet

    # typical sums and corrections, no back-pressure
    packet = add()
    packet.fill(rng, random_sum, near_unity)

    # other reference, random back-pressure, bus traffic
    packet = add()
    packet.fill(rng, random_sum, near_unity)
    packet.header["ref"] = 1
    packet.ready_mode = 1
    packet.bus_mode = 1

    # corrections off while the table holds other values
    packet = add()
    packet.fill(rng, random_sum, any_correction)
    packet.header["correct"] = 0
    packet.ready_mode = 2
    packet.bus_mode = 1

    # unity stored in the table, which must match corrections off
    packet = add()
    packet.fill(rng, random_sum, lambda r: UNITY)
    packet.header["ref"] = 1
    packet.ready_mode = 1

    # zero references, from zero sums, zero corrections and rounding
    packet = add()
    packet.fill(rng, random_sum, near_unity)
    for tone in range(BINS):
        kind = tone % 8
        for lane in range(2):
            if kind == 0:
                packet.sums[lane][2 * tone] = (0, 0)
            elif kind == 1:
                packet.corr[lane][2 * tone] = (0, 0)
            elif kind == 2:
                packet.sums[lane][2 * tone] = (rng.choice([1, -1, 0]), rng.choice([1, -1, 0]))
                packet.corr[lane][2 * tone] = (rng.randint(-(1 << 28), 1 << 28), rng.randint(-(1 << 28), 1 << 28))
            elif kind == 3:
                packet.sums[lane][2 * tone + 1] = (0, 0)
            elif kind == 4:
                packet.corr[lane][2 * tone + 1] = (0, 0)
                packet.sums[lane][2 * tone] = (0, 0)
    packet.ready_mode = 3
    packet.bus_mode = 1

    # full-scale sums, on the reference not in use too
    packet = add()
    packet.fill(rng, random_sum, near_unity)
    for tone in range(BINS):
        for lane in range(2):
            for address in (2 * tone, 2 * tone + 1):
                if rng.random() < 0.3:
                    packet.sums[lane][address] = (extreme(rng), extreme(rng))
    packet.header["ref"] = 1
    packet.ready_mode = 1

    # tiny and huge ratios at the ends of the exponent range
    packet = add()
    for tone in range(BINS):
        for lane in range(2):
            big = (rng.choice([-FULL, FULL - 1]), rng.choice([-FULL, FULL - 1]))
            big_corr = (rng.choice([-FULL, FULL - 1]), rng.choice([-FULL, FULL - 1]))
            small = (rng.choice([1, -1, 2, -3]), rng.choice([0, 1, -1]))
            small_corr = (rng.choice([1 << 29, 1 << 30, -(1 << 30)]), 0)
            if tone % 2 == 0:
                packet.sums[lane][2 * tone + 1], packet.corr[lane][2 * tone + 1] = big, big_corr
                packet.sums[lane][2 * tone], packet.corr[lane][2 * tone] = small, small_corr
            else:
                packet.sums[lane][2 * tone + 1], packet.corr[lane][2 * tone + 1] = small, small_corr
                packet.sums[lane][2 * tone], packet.corr[lane][2 * tone] = big, big_corr
    packet.ready_mode = 2

    # uniform random words everywhere
    packet = add()
    packet.fill(rng, lambda r: (r.randint(-FULL, FULL - 1), r.randint(-FULL, FULL - 1)), any_correction)
    packet.header["ref"] = 1
    packet.ready_mode = 1
    packet.bus_mode = 1

    # core reset in the middle of a packet
    packet = add()
    packet.fill(rng, random_sum, any_correction)
    packet.reset_beat = rng.randint(100, 400)
    packet.ready_mode = 1

    # random sums after the reset, long stalls
    packet = add()
    packet.fill(rng, random_sum, any_correction)
    packet.ready_mode = 3
    packet.bus_mode = 1

    # corrections off, no back-pressure
    packet = add()
    packet.fill(rng, random_sum, near_unity)
    packet.header["correct"] = 0
    packet.header["ref"] = 1

    # full-scale references with small tests
    packet = add()
    packet.fill(rng, random_sum, any_correction)
    for tone in range(BINS):
        for lane in range(2):
            packet.sums[lane][2 * tone] = (extreme(rng), extreme(rng))
    packet.ready_mode = 2
    packet.bus_mode = 1

    # writes during a readout go to tones already read, for the next packet
    for packet, after in zip(packets, packets[1:] + [None]):
        packet.writes = []
        if not packet.bus_mode or after is None:
            continue
        for address in rng.sample(range(WORDS), 24):
            lane = rng.randint(0, 1)
            if rng.random() < 0.5:
                packet.writes.append((lane, address, after.corr[lane][address], address // 2 + 1))
            else:
                packet.writes.append((lane, address, packet.corr[lane][address], 0))

    # stall cases on their own generator, so the packets above keep their words
    rng = random.Random(20251221)

    # stream stalled for 100 cycles from the readout start
    packet = add()
    packet.fill(rng, random_sum, near_unity)
    packet.ready_mode = 4

    # stall from the last read to past the end, then at the start of the next
    packet = add()
    packet.fill(rng, random_sum, near_unity)
    packet.ready_mode = 5
    packet.follow = 1

    # the following packet keeps the corrections in force
    follower = add()
    follower.fill(rng, random_sum, near_unity)
    follower.corr = [list(words) for words in packet.corr]
    follower.header["ref"] = 1
    follower.ready_mode = 5
    return packets


def write_outputs(folder, packets):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "packets.txt"), "w") as plan:
        plan.write(f"{len(packets)}\n")
        for packet in packets:
            h = packet.header
            plan.write(f"{packet.index} {h['ref']} {h['correct']} {h['count']} {h['frames']} {h['first']} "
                       f"{h['flags']} {packet.ready_mode} {packet.reset_beat} {len(packet.writes)} "
                       f"{packet.follow}\n")
        for packet in packets:
            for lane, address, value, after_tone in packet.writes:
                plan.write(f"{packet.index} {lane} {address} "
                           f"{word(value[1], 32) << 32 | word(value[0], 32):016x} {after_tone}\n")

    for packet in packets:
        with open(os.path.join(folder, f"sums_{packet.index}.hex"), "w") as out:
            for address in range(WORDS):
                parts = []
                for lane in range(2):
                    re, im = packet.sums[lane][address]
                    parts.append(f"{word(im, 32):08x}{word(re, 32):08x}")
                out.write(parts[1] + parts[0] + "\n")
        with open(os.path.join(folder, f"corr_{packet.index}.hex"), "w") as out:
            for address in range(WORDS):
                parts = []
                for lane in range(2):
                    re, im = packet.corr[lane][address]
                    parts.append(f"{word(im, 32):08x}{word(re, 32):08x}")
                out.write(parts[1] + parts[0] + "\n")
        with open(os.path.join(folder, f"expect_{packet.index}.hex"), "w") as out:
            for beat in packet.expected():
                out.write(f"{beat:016x}\n")


def self_check():
    # spot values worked by hand
    assert corrected(UNITY, (5, -7)) == (5, -7)
    assert corrected(UNITY, (-FULL, FULL - 1)) == (-FULL, FULL - 1)
    assert normalized((0, 0)) == ((0, 0), -17)
    assert normalized((1, 0)) == ((1 << 16, 0), -16)
    assert normalized((-(1 << 16), 3)) == ((-(1 << 16), 3), 0)
    assert normalized((-(1 << 18) + 1, 0)) == ((-(1 << 17), 0), 1)
    assert trunc_div(-7, 2) == -3 and trunc_div(7, 2) == 3 and trunc_div(0, 5) == 0
    assert ratio((3, 4), UNITY, (3, 4), UNITY)[:3] == (1 << 22, 0, 0)
    assert ratio((5, 5), UNITY, (0, 0), UNITY) == (0, 0, 0, True)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    self_check()
    rng = random.Random(20240601)
    packets = build(rng)
    write_outputs(folder, packets)
    ratios = sum(len(p.expected()) - 1 for p in packets)
    print(f"vectors: {len(packets)} packets, {ratios} ratio beats in {folder}")


if __name__ == "__main__":
    main()
