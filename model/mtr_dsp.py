"""Receiver datapath arithmetic"""

import math

from gen_sincos import fit as sincos_fit
from gen_twiddles import round_half_away, twiddles

POINTS = 256
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1

TWIDDLE = twiddles()
SINCOS = sincos_fit()
SIN_K = SINCOS["sin"]
COS_K = SINCOS["cos"]
CORDIC_ANGLES = [round_half_away(math.atan(2.0 ** -n) / (2.0 * math.pi) * (1 << PHASE_BITS))
                 for n in range(16)]
BIT_REVERSE = [int(f"{q:08b}"[::-1], 2) for q in range(POINTS)]


def rshift_round(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Clip:
    """Sticky record of whether any saturation clipped."""

    def __init__(self):
        self.hit = False

    def sat16(self, value):
        if value > 32767:
            self.hit = True
            return 32767
        if value < -32768:
            self.hit = True
            return -32768
        return value


# Filter bank

def coefficient_taps(words):
    """Split 64-bit coefficient words into taps[t][k]."""
    return [[to_signed(word >> (16 * tap), 16) for word in words] for tap in range(4)]


def filter_bank(history, taps, clip):
    """history[t] = (re, im) of the frame t frames old, 256 samples each."""
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    (re0, im0), (re1, im1), (re2, im2), (re3, im3) = history
    c0, c1, c2, c3 = taps
    for k in range(POINTS):
        acc_re = c0[k] * re0[k] + c1[k] * re1[k] + c2[k] * re2[k] + c3[k] * re3[k]
        acc_im = c0[k] * im0[k] + c1[k] * im1[k] + c2[k] * im2[k] + c3[k] * im3[k]
        out_re[k] = clip.sat16((acc_re + 16384) >> 15)
        out_im[k] = clip.sat16((acc_im + 16384) >> 15)
    return out_re, out_im


# FFT

def fft256(in_re, in_im, schedule, clip):
    """Radix-2^2 decimation in frequency; returns bins in natural order."""
    re = list(in_re)
    im = list(in_im)
    sat16 = clip.sat16

    def butterflies(first, second, halve):
        ar, ai, br, bi = re[first], im[first], re[second], im[second]
        if halve:
            re[first] = sat16((ar + br + 1) >> 1)
            im[first] = sat16((ai + bi + 1) >> 1)
            re[second] = sat16((ar - br + 1) >> 1)
            im[second] = sat16((ai - bi + 1) >> 1)
        else:
            re[first] = sat16(ar + br)
            im[first] = sat16(ai + bi)
            re[second] = sat16(ar - br)
            im[second] = sat16(ai - bi)

    for stage in range(4):
        length = POINTS >> (2 * stage)
        half = length // 2
        quarter = length // 4
        halve_first = (schedule >> (2 * stage)) & 1
        halve_second = (schedule >> (2 * stage + 1)) & 1
        stride = 4 ** stage
        for base in range(0, POINTS, length):

            # first radix-2 step
            for i in range(base, base + half):
                butterflies(i, i + half, halve_first)

            # multiply the last quarter by -j
            for i in range(base + 3 * quarter, base + length):
                re[i], im[i] = im[i], sat16(-re[i])

            # second radix-2 step
            for offset in (base, base + half):
                for i in range(offset, offset + quarter):
                    butterflies(i, i + quarter, halve_second)

            # twiddle products
            if stage == 3:
                continue
            for h in (0, 1):
                for g in (0, 1):
                    step = (h + 2 * g) * stride
                    start = base + h * half + g * quarter
                    for i in range(quarter):
                        c, d = TWIDDLE[i * step]
                        a, b = re[start + i], im[start + i]
                        re[start + i] = sat16((a * c - b * d + 16384) >> 15)
                        im[start + i] = sat16((a * d + b * c + 16384) >> 15)

    # undo the bit-reversed output order
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for q in range(POINTS):
        out_re[BIT_REVERSE[q]] = re[q]
        out_im[BIT_REVERSE[q]] = im[q]
    return out_re, out_im


# Phase measurement and phasor

def cordic_phase(i, q):
    if i < 0:
        x, y, z = -4 * i, -4 * q, 1 << 23
    else:
        x, y, z = 4 * i, 4 * q, 0
    for n, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> n), y - (x >> n), z + angle
        else:
            x, y, z = x - (y >> n), y + (x >> n), z - angle
    return z & PHASE_MASK


def _polynomial(k, p1, p2, p3, p4):
    total = (k[0] << 18) + k[1] * p1 + k[2] * p2 + k[3] * p3 + k[4] * p4 + (1 << 19)
    return min(max(total >> 20, 0), 32767)


def lsq_sincos(phase):
    """Return (cos, sin) for an 18-bit phase."""
    octant = phase >> 15
    folded = phase & 0x7FFF
    if octant & 1:
        folded ^= 0x7FFF
    u = 2 * folded + 1
    p1 = u << 2
    p2 = (u * u) >> 14
    p3 = (p2 * u) >> 16
    p4 = (p2 * p2) >> 18
    s = _polynomial(SIN_K, p1, p2, p3, p4)
    c = _polynomial(COS_K, p1, p2, p3, p4)

    # unfold the octant
    sine, cosine = (
        (s, c), (c, s), (c, -s), (s, -c),
        (-s, -c), (-c, -s), (-c, s), (-s, c),
    )[octant]
    return cosine, sine


# Drift tracker

class Tracker:
    """Phase and rate per bin, as held in the tracker's state macro."""

    def __init__(self):
        self.phase = [0] * POINTS
        self.rate = [0] * POINTS

    def update(self, bins_re, bins_im, acquire, gain_phase, gain_rate):
        cosines = [0] * POINTS
        sines = [0] * POINTS
        for k in range(POINTS):
            theta = cordic_phase(bins_re[k], bins_im[k])
            if acquire:
                phase, rate = theta, 0
            else:
                predicted = (self.phase[k] + self.rate[k]) & PHASE_MASK
                error = to_signed(theta - predicted, PHASE_BITS)
                phase = (predicted + (error >> gain_phase)) & PHASE_MASK
                rate = (self.rate[k] + (error >> gain_rate)) & PHASE_MASK
            self.phase[k] = phase
            self.rate[k] = rate
            cosines[k], sines[k] = lsq_sincos(phase >> 6)
        return cosines, sines


# Derotator and sums

def derotate(bins_re, bins_im, cosines, sines, clip):
    out_re = [0] * POINTS
    out_im = [0] * POINTS
    for k in range(POINTS):
        a, b, pc, ps = bins_re[k], bins_im[k], cosines[k], sines[k]
        out_re[k] = clip.sat16((a * pc + b * ps + 16384) >> 15)
        out_im[k] = clip.sat16((b * pc - a * ps + 16384) >> 15)
    return out_re, out_im


def accumulate(sums, values):
    """Add values to the 32-bit sums in place.

    At most 65,535 frames of 16-bit values are summed, so a sum never leaves
    the 32-bit range and needs no clipping.
    """
    for part in (0, 1):
        target = sums[part]
        source = values[part]
        for k in range(POINTS):
            target[k] += source[k]
            if not -(1 << 31) <= target[k] < (1 << 31):
                raise ValueError("a sum left the 32-bit range")


# Readout ratios

UNITY = (1 << 30, 0)


def correction_pair(word):
    return to_signed(word, 32), to_signed(word >> 32, 32)


def corrected(correction, value):
    c_re, c_im = correction
    s_re, s_im = value
    return ((c_re * s_re - c_im * s_im + (1 << 29)) >> 30,
            (c_re * s_im + c_im * s_re + (1 << 29)) >> 30)


def normalize(value):
    re, im = value
    exponent = max(abs(re), abs(im)).bit_length() - 17
    if exponent > 0:
        return (re >> exponent, im >> exponent), exponent
    return (re << -exponent, im << -exponent), exponent


def ratio(test, reference):
    """Return (q_re, q_im, exp, zero_ref) for the corrected sums test / reference."""
    if reference == (0, 0):
        return 0, 0, 0, True
    (t_re, t_im), t_exp = normalize(test)
    (r_re, r_im), r_exp = normalize(reference)
    num_re = t_re * r_re + t_im * r_im
    num_im = t_im * r_re - t_re * r_im
    den = r_re * r_re + r_im * r_im
    return (trunc_div(num_re << 22, den), trunc_div(num_im << 22, den),
            t_exp - r_exp, False)


def ratio_beat(test_sum, reference_sum, test_correction, reference_correction):
    q_re, q_im, exponent, zero_ref = ratio(corrected(test_correction, test_sum),
                                           corrected(reference_correction, reference_sum))
    if not (-(1 << 24) <= q_re < (1 << 24) and -(1 << 24) <= q_im < (1 << 24)):
        raise ValueError("ratio quotient exceeds 25 bits")
    if not -128 <= exponent < 128:
        raise ValueError("ratio exponent exceeds 8 bits")
    return (((q_re & 0x1FFFFFF) << 39) | ((q_im & 0x1FFFFFF) << 14)
            | ((exponent & 0xFF) << 6) | int(zero_ref))


def decode_beat(beat):
    """Return (ratio as complex, zero_ref) of a ratio beat."""
    q_re = to_signed(beat >> 39, 25)
    q_im = to_signed(beat >> 14, 25)
    exponent = to_signed(beat >> 6, 8)
    scale = 2.0 ** (exponent - 22)
    return complex(q_re * scale, q_im * scale), bool(beat & 1)
