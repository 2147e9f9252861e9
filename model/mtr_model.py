#!/usr/bin/env python3
"""Receiver core reference model"""

import sys
from pathlib import Path

from mtr_dsp import (POINTS, UNITY, Clip, Tracker, accumulate, coefficient_taps,
                     correction_pair, derotate, fft256, filter_bank, ratio_beat,
                     to_signed)

# Register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
FAULT = 0x00C
REFSEL = 0x010
FRAMES = 0x014
GAIN = 0x018
FFT_SCALE = 0x01C
SETTLE = 0x020
IRQ_ENABLE = 0x024
IRQ_STATUS = 0x028
MEAS_COUNT = 0x02C
FRAME_COUNT = 0x030
STAGING = 0x034
COEF_BASE = 0x1000
CORR0_BASE = 0x2000
CORR1_BASE = 0x3000

ID_VALUE = 0x4D545201
RESET_VALUES = {CTRL: 0x0, REFSEL: 0x0, FRAMES: 0x1, GAIN: 0x0401, FFT_SCALE: 0xFF,
                SETTLE: 0x0, IRQ_ENABLE: 0x0, STAGING: 0x0}
WRITE_MASKS = {CTRL: 0x6, REFSEL: 0x1, FRAMES: 0xFFFF, GAIN: 0x0F0F, FFT_SCALE: 0xFF,
               SETTLE: 0xF, IRQ_ENABLE: 0x3, STAGING: 0xFFFFFFFF}
SETTING_REGISTERS = (CTRL, REFSEL, FRAMES, GAIN, FFT_SCALE, SETTLE)

GAP = 1
STROBE = 2
STEP = 4

FRAME_WORDS = 512

# Readout timing envelope, in core cycles after the first word of the last
# accumulated frame or in cycles with res_tready high. A frame-level model
# cannot see the pipeline, so it raises ModelError for any event that falls
# inside one of these windows instead of guessing its outcome.
WRITE_LATENCY = 200
READ_MARGIN = 8
RESET_SYNC = 3
READOUT_START_MIN = 1024 + 20
READOUT_START_MAX = 1024 + 128
LAST_READ_AFTER_START = 1278
LAST_READ_READY_CYCLES = 1295
END_AFTER_START = 1280
END_READY_CYCLES = 1456


class ModelError(Exception):
    """The scenario asks for an outcome that the documents leave open."""


class ReadySchedule:
    def __init__(self, changes):
        self.changes = sorted(changes)

    def value(self, cycle):
        level = 1
        for when, new in self.changes:
            if when > cycle:
                break
            level = new
        return level

    def advance(self, start, count):
        """Cycle of the count-th cycle with res_tready high at or after start."""
        cycle = start
        level = self.value(start)
        for when, new in self.changes:
            if when <= start:
                continue
            if level:
                if count <= when - cycle:
                    return cycle + count - 1
                count -= when - cycle
            cycle, level = when, new
        if not level:
            raise ModelError("res_tready stays low to the end")
        return cycle + count - 1


class Settings:
    def __init__(self, registers):
        self.refsel = registers[REFSEL] & 1
        self.frames = registers[FRAMES] & 0xFFFF
        self.averaged = self.frames or 1
        self.gain_phase = registers[GAIN] & 0xF
        self.gain_rate = (registers[GAIN] >> 8) & 0xF
        self.scale = registers[FFT_SCALE] & 0xFF
        self.settle = registers[SETTLE] & 0xF
        self.correct = (registers[CTRL] >> 2) & 1


class Measurement:
    def __init__(self, start_cycle):
        self.start_cycle = start_cycle
        self.settings = None
        self.phase = "starting"
        self.acquired = True
        self.restarted = False
        self.refsel_changed = False
        self.read_faulted = False
        self.first_index = None
        self.packet = None
        self.clear()

    def clear(self):
        self.acquire_frame = None
        self.settle_frames = []
        self.accumulated = []
        self.left = 0
        self.sums = None
        self.fft_sat = False

    def restart(self):
        # A restarted measurement always acquires, so its header has
        # ACQUIRED as well as RESTARTED.
        self.clear()
        self.restarted = True
        self.acquired = True
        self.phase = "warmup"

    def after_acquire(self):
        if self.settings.settle:
            self.phase = "settle"
            self.left = self.settings.settle
        else:
            self.enter_accumulate()

    def enter_accumulate(self):
        self.phase = "accum"
        self.left = self.settings.averaged


class Frame:
    def __init__(self, number, index, cycle, warm, settings):
        self.number = number
        self.index = index
        self.cycle = cycle
        self.warm = warm
        self.settings = settings
        self.acquire = False
        self.accumulate = False
        self.last = False
        self.measurement = None
        self.words = ([], [])


class Packet:
    def __init__(self, epoch, count, last_cycle, ready):
        self.epoch = epoch
        self.count = count
        self.last_cycle = last_cycle
        self.complete_cycle = last_cycle + FRAME_WORDS - 1
        self.start_min = last_cycle + READOUT_START_MIN
        self.start_max = last_cycle + READOUT_START_MAX
        self.last_read_min = self.start_min + LAST_READ_AFTER_START
        self.last_read_max = ready.advance(self.start_max, LAST_READ_READY_CYCLES)
        self.end_min = max(self.start_min + END_AFTER_START,
                           ready.advance(self.start_min, 1 + 2 * POINTS))
        self.end_max = ready.advance(self.start_max, END_READY_CYCLES)
        self.dropped = False
        self.last_number = None
        self.beats = []
        self.summary = ""


def decode_lane(words):
    """Split one lane's 512 words into (re, im) of receivers A and B."""
    receivers = []
    for receiver in (0, 1):
        re = [to_signed(word, 16) for word in words[receiver::2]]
        im = [to_signed(word >> 16, 16) for word in words[receiver::2]]
        receivers.append((re, im))
    return receivers


class Core:
    def __init__(self, coefficients, corrections0=None, corrections1=None, ready=()):
        self.coefficients = list(coefficients)
        self.taps = coefficient_taps(self.coefficients)
        self.corrections = [list(corrections0 or [0] * 512), list(corrections1 or [0] * 512)]
        self.ready = ReadySchedule(ready)
        self.tracker = Tracker()
        self.packets = []
        self.read_results = []
        self.frame_log = []
        self.frame_index = 0
        self.epoch = 0
        self.reset_until = -1
        self.reset_window = None
        self.setting_writes = []
        self.open_reads = []
        self.irq_packet_clear = -1
        self._reset_state()

    # Reset

    def _reset_state(self):
        self.registers = dict(RESET_VALUES)
        self.fault_bits = 0
        self.irq_fault = False
        self.packets_since_reset = 0
        self.frame_counter = 0
        self.aligned = False
        self.since_align = 0
        self.word = 0
        self.frame = None
        self.history = []
        self.meas = None
        self.latched = Settings(self.registers)

    def core_reset(self, cycle, length):
        internal = cycle + RESET_SYNC
        for packet in self._live_packets():
            if internal < packet.start_min:
                packet.dropped = True
            elif cycle <= packet.end_max:
                raise ModelError(f"core reset at {cycle} meets the readout of packet {packet.count}")
        for read in self.open_reads:
            raise ModelError(f"core reset at {cycle} meets the read at {read['cycle']}")
        for write in self.setting_writes:
            if write + WRITE_LATENCY > cycle:
                raise ModelError(f"core reset at {cycle} meets the write at {write}")
        self.epoch += 1
        self.irq_packet_clear = cycle
        self._reset_state()
        self.reset_until = cycle + length + RESET_SYNC
        self.reset_window = (cycle - 1, cycle + length + 6)

    # Register access

    def write(self, cycle, address, data):
        if cycle <= self.reset_until + 16:
            raise ModelError(f"write at {cycle} comes while the core is in reset")
        if address in SETTING_REGISTERS:
            self._check_setting_write(cycle, address)
            self.setting_writes.append(cycle)
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
            if address == CTRL and data & 1:
                self._start(cycle)
        elif address == FAULT:
            self.fault_bits &= ~data
        elif address == IRQ_STATUS:
            if data & 1:
                self.irq_packet_clear = cycle
            if data & 2:
                self.irq_fault = False
        elif COEF_BASE <= address < COEF_BASE + 0x800:
            if self.aligned:
                raise ModelError("coefficient write while frames are filtered")
            self._memory_write(self.coefficients, address - COEF_BASE, data)
            self.taps = coefficient_taps(self.coefficients)
        elif CORR0_BASE <= address < CORR1_BASE + 0x1000:
            for packet in self._live_packets():
                if packet.complete_cycle <= cycle + WRITE_LATENCY and cycle <= packet.end_max:
                    raise ModelError("correction write while a packet is read out")
            lane = 0 if address < CORR1_BASE else 1
            base = CORR0_BASE if lane == 0 else CORR1_BASE
            self._memory_write(self.corrections[lane], address - base, data)

    def _memory_write(self, memory, offset, data):
        if offset & 4:
            memory[offset >> 3] = (data << 32) | self.registers[STAGING]
        else:
            self.registers[STAGING] = data

    def _check_setting_write(self, cycle, address):
        meas = self.meas
        if meas and meas.phase == "starting" and meas.start_cycle is not None:
            raise ModelError(f"setting write at {cycle} follows a start before its first frame")
        if meas and meas.phase == "pending":
            packet = meas.packet
            if cycle <= packet.last_read_max and cycle + WRITE_LATENCY >= packet.last_read_min:
                raise ModelError(f"setting write at {cycle} may land after the last sums are read")

    def _start(self, cycle):
        states = {self._busy(time) for time in (cycle, cycle + WRITE_LATENCY)}
        if None in states or len(states) > 1:
            raise ModelError(f"start at {cycle} may land before or after the last packet ends")
        if states == {0}:
            self.meas = Measurement(cycle)

    def _busy(self, cycle):
        meas = self.meas
        if meas and meas.phase == "starting" and meas.start_cycle is not None:
            if cycle < meas.start_cycle + WRITE_LATENCY:
                return None
        if meas and meas.phase != "pending":
            return 1
        if meas and meas.phase == "pending" and self.registers[CTRL] & 2:
            return 1
        state = 0
        for packet in self._live_packets():
            if cycle < packet.end_min:
                return 1
            if cycle < packet.end_max:
                state = None
        return state

    def _live_packets(self):
        return [p for p in self.packets if p.epoch == self.epoch and not p.dropped]

    def read_value(self, cycle, address):
        """Return (value, uncertain bits) of a register as seen at a cycle."""
        if address == ID:
            return ID_VALUE, 0
        if address == CTRL:
            return self.registers[CTRL] & 0x6, 0
        if address == STATUS:
            return self._status(cycle)
        if address == FAULT:
            return self.fault_bits, 0
        if address in WRITE_MASKS:
            return self.registers[address], 0
        if address == IRQ_STATUS:
            packet, unsure = self._irq_packet(cycle)
            return packet | (int(self.irq_fault) << 1), unsure
        if address == MEAS_COUNT:
            count = 0
            for packet in self._live_packets():
                if packet.end_min <= cycle < packet.end_max:
                    return 0, 0xFFFF
                count += packet.end_max <= cycle
            return count & 0xFFFF, 0
        if address == FRAME_COUNT:
            return self.frame_counter, 0
        for base, memory in ((COEF_BASE, self.coefficients), (CORR0_BASE, self.corrections[0]),
                             (CORR1_BASE, self.corrections[1])):
            size = 0x800 if base == COEF_BASE else 0x1000
            if base <= address < base + size:
                word = memory[(address - base) >> 3]
                return (word >> 32 if address & 4 else word) & 0xFFFFFFFF, 0
        raise ModelError(f"read of unmapped address {address:#x}")

    def _irq_packet(self, cycle):
        state = 0
        for packet in self._live_packets():
            if packet.end_max <= cycle and packet.end_min > self.irq_packet_clear:
                return 1, 0
            if packet.end_min <= cycle and packet.end_max > self.irq_packet_clear:
                state = None
        return (0, 1) if state is None else (0, 0)

    def _status(self, cycle):
        value = 0
        unsure = 0
        busy = self._busy(cycle)
        if busy is None:
            unsure |= 1
        else:
            value |= busy
        value |= int(self.aligned) << 1

        # WARM is only certain away from the first warm frame
        if self.aligned and self.since_align == 4:
            unsure |= 4
        elif self.aligned and self.since_align > 4:
            value |= 4
        for packet in self._live_packets():
            if packet.start_max <= cycle < packet.end_min:
                value |= 8
            elif packet.start_min <= cycle < packet.end_max:
                unsure |= 8
        if value & 8:
            unsure &= ~8
        return value, unsure

    # Sample stream

    def cycle(self, cycle, record):
        if cycle <= self.reset_until:
            bits = record[0]
            if self.reset_window and self.reset_window[0] <= cycle and bits & 0xF == 0xF:
                raise ModelError(f"strobe pair at {cycle} comes within a core reset")
            return
        if self.reset_window and cycle <= self.reset_window[1] and record[0] & 0xF == 0xF:
            raise ModelError(f"strobe pair at {cycle} comes as a core reset ends")
        bits, data1, data0 = record
        valid1, strobe1 = (bits >> 3) & 1, ((bits >> 2) & 1) & ((bits >> 3) & 1)
        valid0, strobe0 = (bits >> 1) & 1, (bits & 1) & ((bits >> 1) & 1)
        pair = strobe0 and strobe1

        # wait for a strobe pair while unaligned
        if not self.aligned:
            if pair:
                self.aligned = True
                self.since_align = 0
                self.word = 0
                self._begin_frame(cycle)
                self._capture(data0, data1, cycle)
            return

        # check the word
        # Each fault bit is its own condition, so one word can set
        # several (a lone strobe on word 0 sets STROBE and STEP, valid on one
        # bus sets GAP and STEP). A strobe without valid is no strobe.
        faults = 0
        if not (valid0 and valid1):
            faults |= GAP
        if (self.word == 0) != bool(pair):
            faults |= STROBE
        if valid0 != valid1 or strobe0 != strobe1:
            faults |= STEP
        if faults:
            self._fault(cycle, faults)
            return
        if self.word == 0:
            self._begin_frame(cycle)
        self._capture(data0, data1, cycle)

    def _capture(self, data0, data1, cycle):
        if self.frame is not None:
            self.frame.words[0].append(data0)
            self.frame.words[1].append(data1)
        self.word += 1
        if self.word == FRAME_WORDS:
            self.word = 0
            self._complete_frame(cycle)

    def _fault(self, cycle, bits):
        for packet in self._live_packets():
            if packet.complete_cycle <= cycle <= packet.start_max:
                raise ModelError(f"fault at {cycle} while frame {packet.last_number} is in the pipeline")
        meas = self.meas
        if meas and meas.phase == "pending" and self.registers[CTRL] & 2:
            packet = meas.packet
            if packet.last_read_min <= cycle <= packet.last_read_max:
                raise ModelError(f"fault at {cycle} while the last sums are read")
        if meas and meas.phase == "starting" and cycle <= meas.start_cycle + WRITE_LATENCY:
            raise ModelError(f"fault at {cycle} while a start is in flight")
        # Open point: only the frame being captured is discarded. A frame whose
        # 512 words are in goes on through the pipeline, which no scenario can
        # observe because a restart drops its sums and the tracker reacquires.
        self.fault_bits |= bits
        self.irq_fault = True
        self.aligned = False
        self.since_align = 0
        self.word = 0
        self.frame = None
        self.history = []

        # A fault after the start and before the readout, warm-up
        # included, restarts the measurement and sets RESTARTED.
        if meas and meas.phase in ("warmup", "settle", "accum", "closing", "next"):
            meas.restart()
        elif meas and meas.phase == "starting":
            meas.restarted = True
        elif meas and meas.phase == "pending":
            meas.read_faulted = True

    # Frames

    def _begin_frame(self, cycle):
        for write in self.setting_writes:
            if write < cycle <= write + WRITE_LATENCY:
                raise ModelError(f"setting write at {write} lands within {WRITE_LATENCY} cycles of a frame")
        self.setting_writes = [w for w in self.setting_writes if w + WRITE_LATENCY >= cycle]
        meas = self.meas
        if meas and meas.phase == "pending" and self.registers[CTRL] & 2:
            if meas.packet.last_read_min <= cycle <= meas.packet.last_read_max:
                raise ModelError(f"frame at {cycle} begins while the last sums are read")

        number = self.frame_counter
        self.frame_counter = (self.frame_counter + 1) & 0xFFFF
        index = self.frame_index
        self.frame_index += 1
        self.since_align += 1
        warm = self.since_align >= 4
        first_warm = self.since_align == 4
        meas = self.meas

        # start a measurement
        if meas and meas.phase == "starting":
            meas.settings = Settings(self.registers)
            self.latched = meas.settings
            meas.phase = "warmup"
        elif meas and meas.phase == "next" and index >= meas.first_index:
            # A continuous measurement acquires and settles when REFSEL
            # changed or a fault came during the readout of the packet
            # before it; one whose first frame is not warm waits for
            # warm-up and acquires, as after a fault.
            if meas.refsel_changed or meas.read_faulted or not warm:
                meas.phase = "warmup"
            else:
                meas.acquired = False
                meas.enter_accumulate()

        # Frames outside a measurement use the settings latched by the last
        # start, or the reset values.
        frame = Frame(number, index, cycle, warm, self.latched)
        frame.acquire = first_warm

        # step of the running measurement
        if meas and warm and meas.phase in ("warmup", "settle", "accum"):
            frame.measurement = meas
            if meas.phase == "warmup":
                frame.acquire = True
                meas.acquire_frame = number
                meas.after_acquire()
            elif meas.phase == "settle":
                meas.settle_frames.append(number)
                meas.left -= 1
                if meas.left == 0:
                    meas.enter_accumulate()
            else:
                frame.accumulate = True
                meas.accumulated.append(number)
                meas.left -= 1
                if meas.left == 0:
                    frame.last = True
                    meas.phase = "closing"
        elif meas and meas.phase in ("settle", "accum"):
            raise AssertionError("cold frame inside a measurement")
        self.frame = frame

    def _complete_frame(self, cycle):
        frame = self.frame
        self.frame = None
        samples = [decode_lane(frame.words[0]), decode_lane(frame.words[1])]
        self.history = ([samples] + self.history)[:4]
        self.frame_log.append((frame.number, frame.cycle, frame.warm, frame.acquire, frame.accumulate))
        if not frame.warm:
            return
        settings = frame.settings

        # transform what the frame needs
        clip = Clip()
        wanted = [(lane, receiver) for lane in (0, 1) for receiver in (0, 1)]
        if not frame.accumulate:
            wanted = [(settings.refsel, 0)]
        bins = {}
        for lane, receiver in wanted:
            history = [entry[lane][receiver] for entry in self.history]
            channels = filter_bank(history, self.taps, clip)
            bins[lane, receiver] = fft256(channels[0], channels[1], settings.scale, clip)

        # track the reference
        reference = bins[settings.refsel, 0]
        cosines, sines = self.tracker.update(reference[0], reference[1], frame.acquire,
                                             settings.gain_phase, settings.gain_rate)
        if not frame.accumulate:
            return

        # derotate and sum
        meas = frame.measurement
        first = meas.sums is None
        if first:
            meas.sums = {}
        for key, (re, im) in bins.items():
            values = derotate(re, im, cosines, sines, clip)
            if first:
                meas.sums[key] = [list(values[0]), list(values[1])]
            else:
                accumulate(meas.sums[key], values)
        meas.fft_sat |= clip.hit
        if frame.last:
            self._close(meas, frame)

    def _close(self, meas, frame):
        packet = Packet(self.epoch, self.packets_since_reset, frame.cycle, self.ready)
        packet.last_number = frame.number
        self.packets_since_reset += 1
        packet.beats = self._packet_beats(meas, packet.count)
        packet.summary = self._summary(meas, packet)
        self.packets.append(packet)
        meas.packet = packet
        meas.last_index = frame.index
        meas.phase = "pending"

    def _packet_beats(self, meas, count):
        settings = meas.settings
        header = ((count & 0xFFFF) << 48 | (settings.averaged & 0xFFFF) << 32
                  | (meas.accumulated[0] & 0xFFFF) << 16 | int(meas.acquired) << 11
                  | int(meas.restarted) << 10 | int(meas.fft_sat) << 8
                  | settings.correct << 1 | settings.refsel)
        beats = [header]

        def value(key, k):
            sums = meas.sums[key]
            return sums[0][k], sums[1][k]

        def correction(lane, word):
            if not settings.correct:
                return UNITY
            return correction_pair(self.corrections[lane][word])

        for k in range(POINTS):
            reference = value((settings.refsel, 0), k)
            reference_correction = correction(settings.refsel, 2 * k)
            for lane in (0, 1):
                beats.append(ratio_beat(value((lane, 1), k), reference,
                                        correction(lane, 2 * k + 1), reference_correction))
        return beats

    def _summary(self, meas, packet):
        settings = meas.settings
        flags = [name for name, on in (("ACQUIRED", meas.acquired), ("RESTARTED", meas.restarted),
                                       ("FFT_SAT", meas.fft_sat),
                                       ("CORRECT", settings.correct)) if on]
        parts = [f"packet {packet.count}: reference R{settings.refsel + 1}",
                 f"N {settings.averaged}",
                 f"acquire {meas.acquire_frame if meas.acquire_frame is not None else '-'}",
                 f"settle {' '.join(map(str, meas.settle_frames)) or '-'}",
                 f"accumulate {' '.join(map(str, meas.accumulated))}",
                 f"scale {settings.scale:02x}",
                 f"gain {settings.gain_phase}/{settings.gain_rate}",
                 "flags " + (" ".join(flags) or "-")]
        return ", ".join(parts)

    def resolve(self, cycle):
        """Start the next continuous measurement once the last sums are read."""
        # The settings are latched four cycles after the last sums are read,
        # which falls in frame L + 4, so frames up to L + 4 keep the old ones.
        meas = self.meas
        if not meas or meas.phase != "pending" or cycle < meas.packet.last_read_max:
            return
        if not self.registers[CTRL] & 2:
            self.meas = None
            return
        following = Measurement(None)
        following.settings = Settings(self.registers)
        following.refsel_changed = following.settings.refsel != self.latched.refsel
        following.read_faulted = meas.read_faulted
        following.first_index = meas.last_index + 5
        following.phase = "next"
        self.latched = following.settings
        self.meas = following

    # Reads

    def open_read(self, cycle, address, mask, close):
        if cycle <= self.reset_until + 16:
            raise ModelError(f"read at {cycle} comes while the core is in reset")
        self.open_reads.append({"cycle": cycle, "address": address, "mask": mask, "value": None,
                                "close": close})

    def sample_reads(self, cycle):
        still_open = []
        for read in self.open_reads:
            value, unsure = self.read_value(cycle, read["address"])
            if unsure & read["mask"]:
                raise ModelError(f"read of {read['address']:#x} at {read['cycle']} is not certain at {cycle}")
            value &= read["mask"]
            if read["value"] is None:
                read["value"] = value
            elif read["value"] != value:
                raise ModelError(f"read of {read['address']:#x} at {read['cycle']} changes at {cycle}")
            if cycle >= read["close"]:
                self.read_results.append(read)
            else:
                still_open.append(read)
        self.open_reads = still_open


IDLE_RECORD = (0, 0, 0)


def simulate(records, coefficients, corrections0, corrections1, events):
    """Run a case; events are (cycle, command, args) in cycle order."""
    ready = [(cycle, int(args[0])) for cycle, command, args in events if command == "ready"]
    core = Core(coefficients, corrections0, corrections1, ready)
    schedule = {}
    reads = {}
    end = None
    for cycle, command, args in events:
        if command == "read":
            reads.setdefault(cycle - READ_MARGIN, []).append(args)
        elif command == "end":
            end = cycle
        else:
            schedule.setdefault(cycle, []).append((command, args))
    last_event = max([c for c, _, _ in events] + [0])

    # A read is sampled before the next bus command starts, because the bench
    # issues one transfer at a time.
    bus = sorted(c for c, command, _ in events if command in ("write", "read"))
    closes = {}
    for position, cycle in enumerate(bus):
        limit = cycle + WRITE_LATENCY + READ_MARGIN
        if position + 1 < len(bus):
            limit = min(limit, bus[position + 1] - 1)
        closes[cycle] = limit
    fabric_resets = [(c, int(a[0])) for c, command, a in events if command == "fabric_reset"]
    for reset, length in fabric_resets:
        quiet_end = reset + int(length * 2.5) + 250
        for cycle, command, _ in events:
            if command in ("write", "read") and reset - WRITE_LATENCY - 50 <= cycle <= quiet_end:
                raise ModelError(f"register access at {cycle} meets the fabric reset at {reset}")

    cycle = 0
    while True:
        if end is not None and cycle > end:
            break
        if end is None and cycle > max(len(records) + 2, last_event + 220):
            busy = [p for p in core._live_packets() if p.end_max >= cycle]
            if not busy and not core.open_reads and not (core.meas and core.meas.phase == "pending"):
                break
        core.resolve(cycle)
        for command, args in schedule.get(cycle, []):
            if command == "core_reset":
                core.core_reset(cycle, int(args[0]))
            elif command == "write":
                core.write(cycle, int(args[0], 16), int(args[1], 16))
        for args in reads.get(cycle, []):
            core.open_read(cycle + READ_MARGIN, int(args[0], 16), int(args[2], 16),
                           closes[cycle + READ_MARGIN])
        core.cycle(cycle, records[cycle] if cycle < len(records) else IDLE_RECORD)
        core.sample_reads(cycle)
        cycle += 1
    if core.open_reads:
        raise ModelError("a read window runs past the end of the case")
    packets = [p for p in core.packets if not p.dropped]
    if end is not None:
        for packet in packets:
            if packet.end_max > end:
                raise ModelError(f"packet {packet.count} may still be sent after the end at {end}")
    return core, packets


# Case files

def load_samples(path):
    records = []
    for line in Path(path).read_text().split():
        records.append((int(line[0], 16), int(line[1:9], 16), int(line[9:17], 16)))
    return records


def load_words(path):
    file = Path(path)
    if not file.exists():
        return None
    return [int(line, 16) for line in file.read_text().split()]


def load_scenario(path):
    events = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].split()
        if line:
            events.append((int(line[0]), line[1], line[2:]))
    return events


def expected_lines(packets):
    lines = []
    for packet in packets:
        for position, beat in enumerate(packet.beats):
            last = position == len(packet.beats) - 1
            lines.append(f"{int(last)}{beat:016x}")
    return lines


def check_case(folder):
    folder = Path(folder)
    records = load_samples(folder / "samples.hex")
    events = load_scenario(folder / "scenario.txt")
    core, packets = simulate(records, load_words(folder / "coef.hex"),
                             load_words(folder / "corr0.hex"), load_words(folder / "corr1.hex"),
                             events)
    failures = []
    expected = (folder / "expected.hex").read_text().split()
    if expected != expected_lines(packets):
        failures.append("packet beats differ from expected.hex")
    wanted = {(c, a[0]): a for c, command, a in events if command == "read"}
    for read in core.read_results:
        args = wanted[(read["cycle"], f"{read['address']:04x}")]
        if int(args[1], 16) != read["value"]:
            failures.append(f"read at {read['cycle']} gives {read['value']:08x}, scenario has {args[1]}")
    return len(packets), failures


def main(argv):
    if not argv:
        print("usage: mtr_model.py CASE_FOLDER...")
        return 2
    failed = 0
    for folder in argv:
        if not Path(folder).is_dir():
            continue
        print(f"{folder}: simulating")
        try:
            count, failures = check_case(folder)
        except ModelError as error:
            count, failures = 0, [f"model cannot decide: {error}"]
        for failure in failures:
            print(f"{folder}: {failure}")
        print(f"{folder}: {count} packets, {'FAIL' if failures else 'ok'}")
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
