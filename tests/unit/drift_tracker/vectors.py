#!/usr/bin/env python3
"""Drift tracker vectors: frames through warm-up, acquire, tracking and a fault."""

import importlib.util
import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
FRAME_WORDS = 512
BINS = 256
LATENCY = 20
READ_CHECK = 6
WRITE_CHECK = 11
WRITE_CYCLE = 12
PHASE_MASK = (1 << 24) - 1


def load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


cordic = load("cordic_vectors", HERE.parent / "cordic_vector" / "vectors.py").cordic
sincos = load("sincos_vectors", HERE.parent / "lsq_sincos" / "vectors.py").sincos


def bit_reverse8(value):
    return int(f"{value:08b}"[::-1], 2)


def signed24(value):
    value &= PHASE_MASK
    return value - (1 << 24) if value & (1 << 23) else value


def make_tag(number, epoch=0, warm=1, acquire=0, ref_lane=0, gain_phase=2, gain_rate=6,
             accumulate=0, first=0, last=0, fft_scale=0x55):
    return dict(epoch=epoch, warm=warm, acquire=acquire, accumulate=accumulate, first=first,
                last=last, ref_lane=ref_lane, gain_phase=gain_phase, gain_rate=gain_rate,
                fft_scale=fft_scale, number=number)


def pack_tag(tag):
    value = tag["epoch"]
    for field in ("warm", "acquire", "accumulate", "first", "last", "ref_lane"):
        value = (value << 1) | tag[field]
    value = (value << 4) | tag["gain_phase"]
    value = (value << 4) | tag["gain_rate"]
    value = (value << 8) | tag["fft_scale"]
    value = (value << 16) | tag["number"]
    return value


def pack_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def tracked(tag, epoch):
    return tag["warm"] == 1 and tag["epoch"] == epoch


class Scene:
    """Tones drifting in phase on both lanes, and the cycles that carry them."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cycles = []
        self.frame = 0
        self.tones = []
        for lane in range(2):
            lane_tones = []
            for bin_index in range(BINS):
                amplitude = self.random.choice([0, 3, 40, 900, 12000, 30000, 32767])
                start = self.random.uniform(0.0, 2.0 * math.pi)
                drift = self.random.uniform(-0.3, 0.3)
                lane_tones.append((amplitude, start, drift))
            self.tones.append(lane_tones)

    def reference_word(self, lane, bin_index):
        amplitude, start, drift = self.tones[lane][bin_index]
        special = {5: (-32768, -32768), 6: (-32768, 0), 7: (0, 0), 8: (0, -32768), 9: (32767, -32768)}
        if lane == 0 and bin_index in special:
            return special[bin_index]
        if bin_index % 17 == 3:
            return (self.random.randint(-32768, 32767), self.random.randint(-32768, 32767))
        angle = start + drift * self.frame + self.random.gauss(0.0, 0.02)
        i = max(min(round(amplitude * math.cos(angle)), 32767), -32768)
        q = max(min(round(amplitude * math.sin(angle)), 32767), -32768)
        return (i, q)

    def cycle(self, rst_n, epoch, sop, tag, words):
        packed = pack_tag(tag)
        self.cycles.append(dict(rst_n=rst_n, epoch=epoch, sop=sop, tag=tag,
                                control=(rst_n << 4) | (epoch << 2) | (sop << 1) | sop,
                                tags=(packed, packed), words=words))

    def idle(self, count, epoch, rst_n=1):
        tag = make_tag(0, warm=0)
        for _ in range(count):
            words = tuple(self.random.getrandbits(32) for _ in range(2))
            self.cycle(rst_n, epoch, 0, tag, words)

    def frame_words(self, tag, epoch, length=FRAME_WORDS, epoch_change=None):
        """Send one frame, cut after length words; epoch_change is (word, new epoch)."""
        for word in range(length):
            if epoch_change is not None and word == epoch_change[0]:
                epoch = epoch_change[1]
            position = word // 2
            bin_index = bit_reverse8(position)
            if word % 2 == 0:
                words = tuple(pack_word(*self.reference_word(lane, bin_index)) for lane in range(2))
            else:
                words = tuple(self.random.getrandbits(32) for _ in range(2))
            self.cycle(1, epoch, 1 if word == 0 else 0, tag, words)
        self.frame += 1
        return epoch

    def freeze(self, count, epoch):
        """Hold the FFT outputs still, as a gated lane clock does."""
        last = self.cycles[-1]
        for _ in range(count):
            self.cycles.append(dict(last, epoch=epoch,
                                    control=(1 << 4) | (epoch << 2) | (last["sop"] << 1) | last["sop"]))


def build_scene():
    scene = Scene(2024)
    settings = random.Random(5)

    # reset, then idle words with no frame
    scene.idle(4, 0, rst_n=0)
    scene.idle(37, 0)

    # warm-up, an acquire that is not warm, then the acquire
    number = 100
    scene.frame_words(make_tag(number, warm=0), 0)
    scene.frame_words(make_tag(number + 1, warm=0, acquire=1), 0)
    scene.frame_words(make_tag(number + 2, acquire=1), 0)
    number += 3

    # track lane 0 with the usual gains and with extremes
    for gain_phase, gain_rate in [(2, 6), (0, 0), (15, 15), (1, 4), (3, 9), (0, 15), (15, 0)]:
        scene.frame_words(make_tag(number, gain_phase=gain_phase, gain_rate=gain_rate,
                                   accumulate=settings.randint(0, 1), fft_scale=settings.getrandbits(8)), 0)
        number += 1

    # a frame of another epoch leaves the state alone
    scene.frame_words(make_tag(number, epoch=1, acquire=1), 0)
    number += 1

    # move the reference to lane 1 and track it
    scene.frame_words(make_tag(number, ref_lane=1, acquire=1), 0)
    number += 1
    for _ in range(5):
        scene.frame_words(make_tag(number, ref_lane=1, gain_phase=settings.randint(0, 15),
                                   gain_rate=settings.randint(0, 15)), 0)
        number += 1

    # a fault in the middle of a frame, the lanes stopped, stale words, then warm-up again
    epoch = scene.frame_words(make_tag(number, ref_lane=1, gain_phase=1, gain_rate=5), 0,
                              epoch_change=(301, 1))
    number += 1
    scene.freeze(23, epoch)
    epoch = scene.frame_words(make_tag(number, epoch=0, ref_lane=1), epoch, length=200)
    scene.freeze(40, epoch)
    scene.frame_words(make_tag(number + 1, epoch=0, ref_lane=1), epoch, length=1)
    scene.freeze(30, epoch)
    number += 2
    scene.frame_words(make_tag(number, epoch=1, warm=0), epoch)
    scene.frame_words(make_tag(number + 1, epoch=1, acquire=1), epoch)
    number += 2
    for _ in range(4):
        scene.frame_words(make_tag(number, epoch=1, gain_phase=settings.randint(0, 6),
                                   gain_rate=settings.randint(3, 12)), epoch)
        number += 1

    # a fault just after the last word of a frame drops that frame's last bins
    scene.frame_words(make_tag(number, epoch=1, gain_phase=2, gain_rate=7), epoch,
                      epoch_change=(FRAME_WORDS - 1, 2))
    number += 1
    scene.frame_words(make_tag(number, epoch=1), 2, length=8)

    # end on a frame that is not warm
    scene.frame_words(make_tag(number + 1, epoch=2, warm=0), 2, length=LATENCY + 16)
    return scene


def expect(scene):
    """Run the tracker over every cycle as the hardware counts words."""
    cycles = scene.cycles
    total = len(cycles)
    epochs = [cycle["epoch"] for cycle in cycles]

    def epoch_at(index):
        return epochs[min(index, total - 1)]

    state = {}
    writes = []
    phasors = {}
    word = 0
    tag = make_tag(0, warm=0)
    counts = dict(acquired=0, tracked=0, skipped=0)
    for index, cycle in enumerate(cycles):
        if cycle["rst_n"] == 0:
            word = 0
            tag = make_tag(0, warm=0)
            continue
        if cycle["sop"]:
            word = 0
            tag = cycle["tag"]
        else:
            word = (word + 1) % FRAME_WORDS
        if word % 2:
            continue

        bin_index = bit_reverse8(word // 2)
        if not tracked(tag, epoch_at(index + WRITE_CHECK)):
            counts["skipped"] += 1
            continue
        assert tracked(tag, epoch_at(index + READ_CHECK))
        word_value = cycle["words"][tag["ref_lane"]]
        i = word_value & 0xFFFF
        q = word_value >> 16
        i -= (i & 0x8000) << 1
        q -= (q & 0x8000) << 1
        theta = cordic(i, q)
        if tag["acquire"]:
            phase, rate = theta, 0
            counts["acquired"] += 1
        else:
            phase_old, rate_old = state[bin_index]
            prediction = (phase_old + rate_old) & PHASE_MASK
            error = signed24(theta - prediction)
            phase = (prediction + (error >> tag["gain_phase"])) & PHASE_MASK
            rate = (rate_old + (error >> tag["gain_rate"])) & PHASE_MASK
            counts["tracked"] += 1
        state[bin_index] = (phase, rate)
        writes.append((index + WRITE_CYCLE, bin_index, (rate << 24) | phase))
        phasor = sincos(phase >> 6)
        phasors[index + LATENCY] = phasor
        phasors[index + LATENCY + 1] = phasor
    return state, writes, phasors, counts


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    # build the frames and the expected results
    scene = build_scene()
    state, writes, phasors, counts = expect(scene)
    total = len(scene.cycles)
    print(f"drift_tracker: {total} cycles, {counts['acquired']} bins acquired, "
          f"{counts['tracked']} tracked, {counts['skipped']} not tracked")

    # write the stimulus, one cycle a line
    lines = []
    for cycle in scene.cycles:
        value = cycle["control"]
        for lane in range(2):
            value = (value << 40) | cycle["tags"][lane]
            value = (value << 32) | cycle["words"][lane]
        lines.append(f"{value:038x}")
    (out / "stimulus.hex").write_text("\n".join(lines) + "\n")

    # write the phasor expected in each cycle
    lines = []
    for index in range(total):
        if index in phasors:
            cos_value, sin_value = phasors[index]
            lines.append(f"1{cos_value & 0xFFFF:04x}{sin_value & 0xFFFF:04x}")
        else:
            lines.append("000000000")
    (out / "phasors.hex").write_text("\n".join(lines) + "\n")

    # write the state writes in order, and the final state
    writes = [write for write in writes if write[0] < total]
    lines = [f"{when:08x}{address:02x}{data:012x}" for when, address, data in writes]
    (out / "writes.hex").write_text("\n".join(lines) + "\n")
    lines = []
    for bin_index in range(BINS):
        if bin_index in state:
            phase, rate = state[bin_index]
            lines.append(f"1{(rate << 24) | phase:012x}")
        else:
            lines.append("0000000000000")
    (out / "state.hex").write_text("\n".join(lines) + "\n")
    (out / "counts.txt").write_text(f"{total} {len(writes)}\n")
    print(f"drift_tracker: {len(writes)} state writes, {len(phasors)} phasor cycles checked, "
          f"{len(state)} bins in the final state")
    print(f"drift_tracker: wrote vectors to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
