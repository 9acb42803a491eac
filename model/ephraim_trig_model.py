#!/usr/bin/env python3
"""Clock-record reference model of ephraim-trig, from the design specification and the interface."""

import argparse
import bisect
import sys
from dataclasses import dataclass, field, replace

ENGINES = 3
SAMPLES = 16
KEY = 0x5AC3
BLANK_CLOCKS = 48
LANES = 4
DESCRIPTOR_LIST = 8

# Pipeline offsets, in clocks from the word of a strobe record's time
LANE_RESULT_LAG = 19
TRIGGER_LAG = 22
STATUS_LAG = 17

# The documents allow a register write to take effect up to 4 clocks after its
# packet. The model takes the latest: the write reaches the lanes and the top in
# the fourth cycle after the packet and is in use from the fifth.
CONFIG_REACH = 4

# A deskew write is applied, and every lane blanks, 20 cycles after its packet. The matcher time
# follows the new largest lateness 13 cycles after the apply.
APPLY_LAG = 20
STEP_LAG = 13

# Expected-file conventions
EITHER_BEFORE_WRITE = 32
EITHER_AFTER_WRITE = 24
IGNORE_BEFORE_WRITE = 40
IGNORE_AFTER_WRITE = 48
IGNORE_AFTER_RESET = 48
OPTIONAL_BEFORE_RESET = 16
OPTIONAL_BEFORE_STALL = 40
OPTIONAL_AT_END = 40
HOLD_CYCLES = 64

CK, CKE, CS0_N, CS1_N, RAS_N, CAS_N, WE_N = 36, 37, 38, 39, 40, 41, 42


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, limit):
    return max(-limit, min(limit, value))


# Stimulus

@dataclass
class Cycle:
    rst_n: int = 0
    valid: int = 0
    cfg: int = 0
    stall: int = 0
    controller_reset: int = 0
    ana: tuple = ((0,) * SAMPLES,) * LANES
    dig: tuple = (0,) * 48


def pack_cycle(cycle):
    value = (cycle.stall << 1284) | (cycle.rst_n << 1283) | (cycle.valid << 1282)
    value |= (cycle.cfg << 1281) | (cycle.controller_reset << 1280)
    ana = 0
    for channel in range(LANES):
        for j, sample in enumerate(cycle.ana[channel]):
            ana |= sample << (128 * channel + 8 * j)
    dig = 0
    for channel, word in enumerate(cycle.dig):
        dig |= word << (16 * channel)
    return format(value | (ana << 768) | dig, "0322x")


def unpack_cycle(text):
    value = int(text, 16)
    ana = value >> 768
    dig = value & ((1 << 768) - 1)
    return Cycle(
        rst_n=(value >> 1283) & 1,
        valid=(value >> 1282) & 1,
        cfg=(value >> 1281) & 1,
        stall=(value >> 1284) & 1,
        controller_reset=(value >> 1280) & 1,
        ana=tuple(tuple((ana >> (128 * c + 8 * j)) & 0xFF for j in range(SAMPLES)) for c in range(LANES)),
        dig=tuple((dig >> (16 * c)) & 0xFFFF for c in range(48)),
    )


def packet_word(address, data, key=KEY):
    return (key << 32) | ((address & 0xFF) << 24) | (data & 0xFFFFFF)


def packet_fields(cycle):
    word = 0
    for j in range(6):
        word |= cycle.ana[0][j] << (8 * j)
    return (word >> 32) & 0xFFFF, (word >> 24) & 0xFF, word & 0xFFFFFF


# Register file

@dataclass
class LaneRegisters:
    high: int = 0
    low: int = 0
    strobe_deskew: int = 0
    data_deskew: int = 0
    write_setup: int = 0
    write_hold: int = 0
    read_setup: int = 0
    read_hold: int = 0
    preamble: int = 0
    enable: int = 0
    ck_period: int = 0

    def strobe_samples(self):
        return self.strobe_deskew >> 4

    def strobe_fraction(self):
        return self.strobe_deskew & 15


@dataclass
class Registers:
    control: int = 0
    command_deskew: int = 0
    cas_latency: int = 0
    write_latency: int = 0
    ck_period: int = 0
    burst_code: int = 0
    cs_enable: int = 0
    lanes: tuple = field(default_factory=lambda: tuple(LaneRegisters() for _ in range(LANES)))

    def lateness(self):
        return deskew_lateness(deskew_values(self))


def deskew_values(registers):
    """The deskew of every stream: command, strobe of each lane (fine units), data of each lane."""
    return (registers.command_deskew, tuple(lane.strobe_deskew for lane in registers.lanes),
            tuple(lane.data_deskew for lane in registers.lanes))


def deskew_lateness(values):
    command, strobes, datas = values
    clocks = [command >> 4] + [(fine >> 4) >> 4 for fine in strobes] + [samples >> 4 for samples in datas]
    return max(0, max(clocks))


def with_deskew(registers, values):
    command, strobes, datas = values
    lanes = tuple(replace(lane, strobe_deskew=strobe, data_deskew=data)
                  for lane, strobe, data in zip(registers.lanes, strobes, datas))
    return replace(registers, command_deskew=command, lanes=lanes)


def write_lane_register(lane, number, data):
    if number == 0:
        return replace(lane, high=data & 0xFF, low=(data >> 8) & 0xFF)
    if number == 1:
        return replace(lane, strobe_deskew=clamp(signed(data, 13), 3520))
    if number == 2:
        return replace(lane, data_deskew=clamp(signed(data, 9), 220))
    if number == 3:
        return replace(lane, write_setup=signed(data, 8), write_hold=signed(data >> 8, 8))
    if number == 4:
        return replace(lane, read_setup=signed(data, 8), read_hold=signed(data >> 8, 8))
    if number == 5:
        return replace(lane, preamble=data & 0x3F)
    if number == 6:
        return replace(lane, enable=data & 1)
    if number == 7:
        return replace(lane, ck_period=data & 0x3FF)
    return lane


def write_register(registers, address, data):
    """Returns the new register set and the kind of write (deskew, status, other)."""
    if address == 0x00:
        return replace(registers, control=data & 3), "other"
    if address == 0x01:
        return replace(registers, command_deskew=clamp(signed(data, 9), 220)), "deskew"
    if address == 0x02:
        return replace(registers, cas_latency=data & 15, write_latency=(data >> 4) & 15), "other"
    if address == 0x03:
        return replace(registers, ck_period=data & 0x3FF), "other"
    if address == 0x04:
        return replace(registers, burst_code=data & 3, cs_enable=(data >> 2) & 3), "other"
    if address == 0x05:
        return registers, "status"
    if 0x10 <= address < 0x58 and (address & 15) < 8:
        number = address & 7
        targets = range(LANES) if address >= 0x50 else [(address >> 4) - 1]
        lanes = list(registers.lanes)
        for lane in targets:
            lanes[lane] = write_lane_register(lanes[lane], number, data)
        kind = "deskew" if number in (1, 2) else "other"
        return replace(registers, lanes=tuple(lanes)), kind
    return registers, "other"


class RegisterTimeline:
    """Register values by cycle, each write in use from CONFIG_REACH + 1 cycles after its packet."""

    def __init__(self):
        self.cycles = [-1 << 40]
        self.values = [Registers()]

    def write(self, cycle, address, data, delay=CONFIG_REACH + 1):
        registers, kind = write_register(self.values[-1], address, data)
        if cycle + delay < self.cycles[-1]:
            raise ValueError(f"write of cycle {cycle} would take effect before the write before it")
        self.cycles.append(cycle + delay)
        self.values.append(registers)
        return kind

    def at(self, cycle):
        return self.values[bisect.bisect_right(self.cycles, cycle) - 1]


# Pin registers and the time base

@dataclass
class Packet:
    cycle: int
    time: int
    address: int
    data: int
    good: bool
    kind: str = ""


@dataclass
class Epoch:
    release: int
    n0: int
    last_cycle: int
    reset_assert: object
    cycles: list
    registers: RegisterTimeline = None
    packets: list = field(default_factory=list)
    deskew: object = None

    def words(self):
        return self.last_cycle - self.n0 + 1

    def word(self, time):
        if time < 0 or time >= self.words():
            return None
        cycle = self.cycles[self.n0 + time]
        return cycle if cycle.valid else None


def fe_rx(cycles):
    """Splits the stimulus into reset epochs. Time 0 is the word two cycles after rst_n rises."""
    epochs = []
    previous = 0
    release = None
    for n, cycle in enumerate(cycles):
        if cycle.rst_n and not previous:
            release = n
        if not cycle.rst_n and previous and release is not None:
            epochs.append(Epoch(release, release + 2, n + 1, n, cycles))
            release = None
        previous = cycle.rst_n
    if release is not None and release + 2 < len(cycles):
        epochs.append(Epoch(release, release + 2, len(cycles) - 1, None, cycles))
    return epochs


def cfg_parser(epoch, delays=None):
    """Configuration packets of an epoch, applied to the register timeline.

    delays moves the cycle from which a packet's write is in use, by the packet's cycle, so that the
    records near a write can be built with the old or the new value."""
    delays = delays or {}
    epoch.registers = RegisterTimeline()
    for n in range(epoch.n0, epoch.last_cycle + 1):
        cycle = epoch.cycles[n]
        if cycle.valid or not cycle.cfg:
            continue
        key, address, data = packet_fields(cycle)
        packet = Packet(n, n - epoch.n0, address, data, key == KEY)
        if packet.good:
            packet.kind = epoch.registers.write(n, address, data, delays.get(n, CONFIG_REACH + 1))
        epoch.packets.append(packet)
    epoch.deskew = DeskewTimeline(epoch)


@dataclass
class Apply:
    cycle: int            # W, the cycle in which the top raises dsc_blank_i
    time: int             # P of the packet whose apply this is
    before: tuple
    after: tuple


class DeskewTimeline:
    """Deskew values in effect, the matcher's lateness and the strobe records that deskew writes blank.

    Every deskew packet has an apply cycle W = n + 20, in which the top raises dsc_blank_i. All deskew
    values written before W take effect from W + 1. The matcher time follows the largest lateness of
    the applied values from S = W + 13, where an apply inside a pending step joins that step."""

    def __init__(self, epoch):
        self.n0 = epoch.n0
        values = deskew_values(Registers())
        self.applies = []
        for packet in epoch.packets:
            if not packet.good or packet.kind != "deskew":
                continue
            cycle = packet.cycle + APPLY_LAG
            after = deskew_values(epoch.registers.at(cycle))
            self.applies.append(Apply(cycle, packet.time, values, after))
            values = after
        self.apply_cycles = [a.cycle + 1 for a in self.applies]

        # matcher time steps
        step_cycles = []
        for apply in self.applies:
            if not step_cycles or apply.cycle >= step_cycles[-1]:
                step_cycles.append(apply.cycle + STEP_LAG)
        self.steps = []
        for step in step_cycles:
            latest = [a for a in self.applies if a.cycle < step][-1]
            self.steps.append((step, deskew_lateness(latest.after)))
        self.step_cycles = [step for step, _ in self.steps]

        # blanked strobe records: from dsc_time - 2 to smp_time + 15 of each apply cycle, to
        # smp_time + 11 of a step cycle in which the matcher time moves by an even amount
        ranges = []
        for apply in self.applies:
            smp_time = apply.cycle - self.n0 - 2
            ranges.append([smp_time - 13 - self.matcher_lateness(apply.cycle), smp_time + 15, apply.cycle])
        for step, lateness in self.steps:
            if (self.matcher_lateness(step - 1) - lateness) % 2:
                latest = [r for r in ranges if r[2] <= step][-1]
                latest[1] = max(latest[1], step - self.n0 - 2 + 11)
        self.blanked = merge((first, last) for first, last, _ in ranges)

        # descriptor records that drop the older entries of a lane's descriptor list
        self.flags = [a.time + 19 - (a.after[0] >> 4) for a in self.applies if a.after[0] != a.before[0]]

    def values_at(self, cycle):
        index = bisect.bisect_right(self.apply_cycles, cycle) - 1
        return self.applies[index].after if index >= 0 else deskew_values(Registers())

    def matcher_lateness(self, cycle):
        """Lateness by which dsc_time_i trails the record time in a cycle."""
        index = bisect.bisect_right(self.step_cycles, cycle) - 1
        return self.steps[index][1] if index >= 0 else 0

    def is_blanked(self, clock):
        return any(first <= clock <= last for first, last in self.blanked)

    def oldest_descriptor(self, clock):
        """Command clock of the oldest descriptor that strobe record clock may be checked against."""
        flags = [flag for flag in self.flags if flag <= clock]
        return flags[-1] if flags else None

    def plan(self, select, first_offset, last_offset, last_clock):
        """Corrected records of one stream in the order formed, as (first, last, deskew) segments.

        Up to record P + last_offset - dc_old with the old deskew, from P + first_offset - dc_new with the
        new one, where dc is the deskew in whole clocks. Records of neither are never formed."""
        value = select(deskew_values(Registers()))
        segments = []
        start = 0
        for apply in self.applies:
            new = select(apply.after)
            if new == value:
                continue
            segments.append((start, apply.time + last_offset - (value >> 4), value))
            start = apply.time + first_offset - (new >> 4)
            value = new
        segments.append((start, last_clock, value))
        return segments


# Deskew shift

def deskew_shift(word_at, corrected, deskew):
    """Corrected word: samples dm..15 of word C+dc, then 0..dm-1 of word C+dc+1."""
    clocks, offset = deskew >> 4, deskew & 15
    first = word_at(corrected + clocks)
    if first is None:
        return None
    if offset == 0:
        return first
    second = word_at(corrected + clocks + 1)
    if second is None:
        return None
    return first[offset:] + second[:offset]


# Strobe path

def interpolate(previous, current, rising, high, low):
    """Fraction of a sample by which the crossing of the mid level precedes sample j."""
    middle = (high + low + 1) >> 1
    if rising:
        a, b = current - middle, current - previous
    else:
        a, b = middle - current, previous - current
    if a < 0:
        return 0
    if a < b:
        return (16 * a) // b
    return 15


@dataclass
class StrobeRecord:
    slots: list
    carried: bool
    unresolved: bool
    level: int


class EdgeFinder:
    """Hysteresis edge finder, preamble tracker and engine slots with the carry."""

    def __init__(self):
        self.level = 0
        self.last = 0
        self.low_run = 0
        self.run_broken = False
        self.mid_run = 0
        self.in_train = False
        self.carry = None

    def preamble(self, sample, crossing, rising, high, low, length):
        if crossing and rising and not self.in_train and self.low_run >= length:
            self.in_train = True
        if sample <= low:
            self.low_run = 1 if self.run_broken else min(self.low_run + 1, 64)
            self.run_broken = False
            self.mid_run = 0
        elif sample >= high:
            self.low_run = 0
            self.run_broken = False
            self.mid_run = 0
        else:
            self.run_broken = True
            self.mid_run = min(self.mid_run + 1, 4)
            if self.mid_run == 4:
                self.in_train = False

    def word(self, samples, high, low, length):
        start_level = self.level
        slots = []
        carried = self.carry is not None
        if carried:
            slots.append(self.carry)
            self.carry = None
        crossings = []
        if samples is not None:
            for j, sample in enumerate(samples):
                previous = samples[j - 1] if j else self.last
                if sample >= high:
                    level = 1
                elif sample <= low:
                    level = 0
                else:
                    level = self.level
                crossing = level != self.level
                rising = level == 1
                self.preamble(sample, crossing, rising, high, low, length)
                if crossing:
                    fraction = interpolate(previous, sample, rising, high, low)
                    crossings.append((j, fraction, self.in_train))
                self.level = level
            self.last = samples[-1]
        free = ENGINES - len(slots)
        slots.extend(crossings[:free])
        if len(crossings) > free:
            self.carry = crossings[free]
        unresolved = len(crossings) > free + 1
        return StrobeRecord(slots, carried, unresolved, start_level)


# Data path

@dataclass
class DataRecord:
    dq_mask: int
    dm_mask: int
    start: int
    events: list
    count: int


class DataEncoder:
    def __init__(self):
        self.last = 0

    def word(self, words):
        start = self.last
        if words is None:
            return DataRecord(0, 0, start, [], 0)
        dq_mask = dm_mask = 0
        events = []
        changes = 0
        previous = start
        for j, word in enumerate(words):
            change = word ^ previous
            if change & 0xFF:
                dq_mask |= 1 << j
            if change & 0x100:
                dm_mask |= 1 << j
            if change:
                changes += 1
                if len(events) < 4:
                    events.append((word, j))
            previous = word
        self.last = words[-1]
        return DataRecord(dq_mask, dm_mask, start, events, min(changes, 5))


# Command path

@dataclass
class Descriptor:
    clock: int
    write: bool
    chip_select: int
    code: int
    start: int


class CommandDecoder:
    def __init__(self):
        self.last_ck = 0

    def word(self, clock, samples, registers):
        """samples holds for each sample the levels (ck, cke, cs0_n, cs1_n, ras_n, cas_n, we_n)."""
        kept = []
        dropped = 0
        if samples is None:
            return kept, dropped
        for j, (ck, cke, cs0_n, cs1_n, ras_n, cas_n, we_n) in enumerate(samples):
            rising = ck and not (samples[j - 1][0] if j else self.last_ck)
            if not rising:
                continue
            if not cke or not ras_n or cas_n:
                continue
            if not cs0_n and registers.cs_enable & 1:
                chip_select = 0
            elif not cs1_n and registers.cs_enable & 2:
                chip_select = 1
            else:
                continue
            write = not we_n
            latency = registers.write_latency if write else registers.cas_latency
            start = min(j + ((latency * registers.ck_period + 8) >> 4), 1023)
            if len(kept) == 2:
                dropped += 1
                continue
            kept.append(Descriptor(clock, write, chip_select, registers.burst_code, start))
        self.last_ck = samples[-1][0]
        return kept, dropped


# Matcher

@dataclass
class LaneResult:
    clock: int
    violation: bool = False
    unresolved: bool = False
    checked: int = 0
    edges: int = 0
    write: bool = False
    offset: int = 0
    edge: int = 0
    lines: int = 0
    lines_known: bool = False


def edge_times(record, strobe_fraction):
    times = []
    for slot, (sample, fraction, in_train) in enumerate(record.slots):
        if not in_train:
            continue
        time = 16 * sample - fraction - strobe_fraction
        if slot == 0 and record.carried:
            time -= 256
        times.append((slot, time))
    return times


def owner(edge, clock, descriptors, ck_period):
    quarter = ck_period >> 2
    for descriptor in descriptors:
        start = 256 * (descriptor.clock - clock) + 16 * descriptor.start
        length = ck_period << descriptor.code
        if start - quarter <= edge < start + length - quarter:
            return descriptor
    return None


def transition_lines(record, sample, write):
    previous = record.start
    for word, event_sample in record.events:
        if event_sample == sample:
            lines = word ^ previous
            return (lines if write else lines & 0xFF), True
        previous = word
    return 0, False


def match(clock, strobe, data, descriptors, lane):
    """Window check of strobe record C against data records C-2 to C+1 (data[0] to data[3])."""
    result = LaneResult(clock, unresolved=strobe.unresolved)
    best = None
    for slot, edge in edge_times(strobe, lane.strobe_fraction()):
        burst = owner(edge, clock, descriptors, lane.ck_period)
        if burst is None:
            continue
        result.checked += 1
        setup, hold = (lane.write_setup, lane.write_hold) if burst.write else (lane.read_setup, lane.read_hold)
        violated = False
        for index, record in enumerate(data):
            mask = record.dq_mask | (record.dm_mask if burst.write else 0)
            if not mask:
                continue
            for j in range(SAMPLES):
                if not (mask >> j) & 1:
                    continue
                x = 256 * (index - 2) + 16 * j - 8
                if edge - setup < x < edge + hold:
                    violated = True
                    candidate = (x, slot, edge, burst.write, index, j)
                    if best is None or candidate[:2] < best[:2]:
                        best = candidate
        result.edges += violated
    if best is not None:
        x, slot, edge, write, index, j = best
        lines, known = transition_lines(data[index], j, write)
        result.violation = True
        result.write = write
        result.offset = x
        result.edge = edge
        result.lines = lines
        result.lines_known = known
    return result


# Combiner and link records

def trigger_choice(results):
    best = None
    for lane, result in enumerate(results):
        if result is None or not result.violation:
            continue
        time = 256 * result.clock + result.offset
        if best is None or time < best[0]:
            best = (time, lane)
    return best


def violation_record(lane, result):
    time = (256 * result.clock + result.offset) & 0xFFFFFFFF
    value = (0 << 61) | (lane << 59) | (time << 27)
    value |= result.write << 26
    value |= (result.offset >= result.edge) << 25
    value |= result.lines << 16
    value |= result.lines_known << 15
    value |= ((result.edge - result.offset) & 0x3FF) << 5
    value |= result.edges << 3
    value |= result.unresolved << 2
    return value


def unresolved_record(lane, result):
    return (1 << 61) | (lane << 59) | (((256 * result.clock) & 0xFFFFFFFF) << 27)


def blanking_record(time):
    return (2 << 61) | (((time << 8) & 0xFFFFFFFF) << 27) | (BLANK_CLOCKS << 19)


def lane_status_record(lane, counters):
    records, edges, violations, unresolved = counters
    value = (4 << 61) | (lane << 59)
    value |= (records & 0xFFFFFF) << 35
    value |= (edges & 0xFFFF) << 19
    value |= (violations & 0xFF) << 11
    value |= (unresolved & 0xFF) << 3
    return value


def top_status_record(bad_packets, dropped):
    return (5 << 61) | ((bad_packets & 0xFFFF) << 43) | ((dropped & 0xFF) << 35)


# One epoch through the lanes and the top

@dataclass
class Output:
    cycle: int
    kind: str             # "T" or "R"
    stream: int = 0
    value: int = 0
    time: int = 0         # fine time used for IGNORE
    clock: int = 0
    lane_stream: bool = True
    optional: bool = False
    lane: int = 0
    n0: int = 0
    alternative: str = ""  # "A" with the old value, "B" with the new one, inside an either interval


@dataclass
class EpochResult:
    epoch: Epoch
    results: dict         # (lane, C) -> LaneResult, reported records only
    outputs: list
    descriptors: list
    dropped: list         # command clocks with a dropped command
    strobe: list
    data: list


def command_samples(cycle):
    channels = [cycle.dig[c] for c in (CK, CKE, CS0_N, CS1_N, RAS_N, CAS_N, WE_N)]
    return tuple(tuple((word >> j) & 1 for word in channels) for j in range(SAMPLES))


def data_samples(cycle, lane):
    lines = cycle.dig[9 * lane:9 * lane + 9]
    words = []
    for j in range(SAMPLES):
        word = 0
        for k, line in enumerate(lines):
            word |= ((line >> j) & 1) << k
        words.append(word)
    return tuple(words)


def stream_records(epoch, last_clock):
    """Strobe, data and descriptor records of every corrected clock of the epoch.

    Each stream is formed in record order with the deskew in effect, and a deskew change moves it
    from the last record of the old alignment straight to the first of the new one, carrying its
    state. A command clock decoded again keeps the new descriptors."""
    registers_for = lambda clock: epoch.registers.at(epoch.n0 + clock + CONFIG_REACH + 1)
    deskew = epoch.deskew
    empty_strobe = StrobeRecord([], False, False, 0)
    empty_data = DataRecord(0, 0, 0, [], 0)
    strobe = [[empty_strobe] * (last_clock + 1) for _ in range(LANES)]
    data = [[empty_data] * (last_clock + 1) for _ in range(LANES)]
    cache = {}

    def source(kind, lane):
        def at(time):
            key = (kind, lane, time)
            if key not in cache:
                cycle = epoch.word(time)
                if cycle is None:
                    cache[key] = None
                elif kind == "strobe":
                    cache[key] = cycle.ana[lane]
                elif kind == "data":
                    cache[key] = data_samples(cycle, lane)
                else:
                    cache[key] = command_samples(cycle)
            return cache[key]
        return at

    def segments(select, first_offset, last_offset):
        for first, last, value in deskew.plan(select, first_offset, last_offset, last_clock):
            for clock in range(max(first, 0), min(last, last_clock) + 1):
                yield clock, value

    for lane in range(LANES):
        finder = EdgeFinder()
        strobe_source = source("strobe", lane)
        for clock, samples_deskew in segments(lambda v: v[1][lane] >> 4, 18, 17):
            lane_registers = registers_for(clock).lanes[lane]
            samples = deskew_shift(strobe_source, clock, samples_deskew)
            strobe[lane][clock] = finder.word(samples, lane_registers.high, lane_registers.low,
                                              lane_registers.preamble)
        encoder = DataEncoder()
        data_source = source("data", lane)
        for clock, samples_deskew in segments(lambda v: v[2][lane], 18, 17):
            data[lane][clock] = encoder.word(deskew_shift(data_source, clock, samples_deskew))

    decoder = CommandDecoder()
    command_source = source("command", 0)
    by_clock = {}
    lost = {}
    for clock, samples_deskew in segments(lambda v: v[0], 19, 18):
        samples = deskew_shift(command_source, clock, samples_deskew)
        by_clock[clock], lost[clock] = decoder.word(clock, samples, registers_for(clock))
    descriptors = [d for clock in sorted(by_clock) for d in by_clock[clock]]
    dropped = [clock for clock in sorted(lost) if lost[clock]]
    return strobe, data, descriptors, dropped


def blank_intervals(epoch):
    """Output cycles in which each lane blanks after reset and after a lane enable."""
    intervals = [[(epoch.n0, epoch.n0 + BLANK_CLOCKS - 1)] for _ in range(LANES)]
    previous = epoch.registers.at(epoch.n0)
    for packet in epoch.packets:
        if not packet.good:
            continue
        reach = packet.cycle + CONFIG_REACH
        current = epoch.registers.at(reach + 1)
        for lane in range(LANES):
            enabled = current.lanes[lane].enable and not previous.lanes[lane].enable
            if enabled:
                intervals[lane].append((reach + 2, reach + 1 + BLANK_CLOCKS))
        previous = current
    return intervals


def run_epoch(epoch, delays=None):
    cfg_parser(epoch, delays)
    last_clock = epoch.words() + 2
    strobe, data, descriptors, dropped = stream_records(epoch, last_clock)
    descriptor_clocks = [d.clock for d in descriptors]
    deskew = epoch.deskew
    blanks = blank_intervals(epoch)
    empty = DataRecord(0, 0, 0, [], 0)

    def blanking(lane, cycle):
        return any(first <= cycle <= last for first, last in blanks[lane])

    results = {}
    reported = []                      # (output cycle, lane, result)
    outputs = []
    for q in range(epoch.n0, epoch.last_cycle + 1):
        clock = q - epoch.n0 - LANE_RESULT_LAG - deskew.matcher_lateness(q - 4)
        if clock < 0 or clock > last_clock - 1:
            continue
        used = with_deskew(epoch.registers.at(q - 3), deskew.values_at(q - 3))
        enable = epoch.registers.at(q - 1)
        count = bisect.bisect_right(descriptor_clocks, clock)
        oldest = deskew.oldest_descriptor(clock)
        first = bisect.bisect_left(descriptor_clocks, oldest) if oldest is not None else 0
        recent = descriptors[max(first, count - DESCRIPTOR_LIST):count]
        lane_results = [None] * LANES
        for lane in range(LANES):
            if not enable.lanes[lane].enable or blanking(lane, q) or deskew.is_blanked(clock):
                continue
            records = [data[lane][c] if 0 <= c <= last_clock else empty for c in range(clock - 2, clock + 2)]
            result = match(clock, strobe[lane][clock], records, recent, used.lanes[lane])
            lane_results[lane] = result
            results[(lane, clock)] = result
            reported.append((q, lane, result))

        # combiner and record staging, three cycles later
        p = q + TRIGGER_LAG - LANE_RESULT_LAG
        control = epoch.registers.at(p - 1).control
        choice = trigger_choice(lane_results)
        if choice is not None and control & 1:
            outputs.append(Output(p, "T", value=choice[0] & 0xFFFFFFFF, time=choice[0], clock=clock, lane=choice[1]))
        if control & 2:
            for lane, result in enumerate(lane_results):
                if result is None:
                    continue
                if result.violation:
                    value = violation_record(lane, result)
                    time = 256 * clock + result.offset
                elif result.unresolved:
                    value = unresolved_record(lane, result)
                    time = 256 * clock
                else:
                    continue
                outputs.append(Output(p, "R", stream=lane, value=value, time=time, clock=clock, lane=lane))

    # the top's own records
    status_queued_until = -1
    for packet in epoch.packets:
        if not packet.good:
            continue
        if packet.kind == "deskew":
            outputs.append(Output(packet.cycle + APPLY_LAG, "R", stream=4,
                                  value=blanking_record(packet.time), lane_stream=False))
        if packet.kind == "status":
            if packet.cycle <= status_queued_until:
                raise ValueError(f"status request at cycle {packet.cycle} while status records may be queued")
            status_queued_until = packet.cycle + 32
            limit = packet.cycle + LANE_RESULT_LAG - STATUS_LAG
            for lane in range(LANES):
                counters = [0, 0, 0, 0]
                for q, result_lane, result in reported:
                    if result_lane != lane or q > limit:
                        continue
                    counters[0] += 1
                    counters[1] += result.checked
                    counters[2] += result.violation
                    counters[3] += result.unresolved
                outputs.append(Output(packet.cycle + CONFIG_REACH + 1, "R", stream=4,
                                      value=lane_status_record(lane, counters), lane_stream=False))
            bad = sum(1 for p in epoch.packets if not p.good and p.cycle < packet.cycle)
            lost = sum(1 for clock in dropped if epoch.n0 + clock < packet.cycle)
            near = [clock for clock in dropped if abs(epoch.n0 + clock - packet.cycle) < 24]
            if near:
                raise ValueError(f"dropped command at clock {near[0]} too close to the status request at {packet.cycle}")
            outputs.append(Output(packet.cycle + CONFIG_REACH + 1, "R", stream=4,
                                  value=top_status_record(bad, lost), lane_stream=False))
    return EpochResult(epoch, results, outputs, descriptors, dropped, strobe, data)


# Expected file

@dataclass
class Expected:
    cycles: int
    loss_allowed: bool
    ignore: list
    figure_window: object
    outputs: list
    epochs: list
    either: list = field(default_factory=list)
    switch: list = field(default_factory=list)   # latest and earliest first record with the new value

    def text(self):
        lines = [f"CYCLES {self.cycles}", f"LOSS_ALLOWED {int(self.loss_allowed)}"]
        lines += [f"IGNORE {a} {b}" for a, b in self.ignore]
        lines += [f"EITHER {a} {b}" for a, b in self.either]
        if self.figure_window:
            lines.append(f"FIGURE_WINDOW {self.figure_window[0]} {self.figure_window[1]}")
        plain = [o for o in self.outputs if not o.alternative]
        for output in sorted((o for o in plain if o.kind == "T"), key=lambda o: o.cycle):
            flag = "O" if output.optional else "R"
            lines.append(f"T {output.cycle} {output.value:08x} {output.clock} {flag}")
        for stream in range(LANES + 1):
            for output in sorted(plain, key=lambda o: o.cycle):
                if output.kind == "R" and output.stream == stream:
                    flag = "O" if output.optional else "R"
                    lines.append(f"R {stream} {output.value:016x} {flag}")
        for output in sorted((o for o in self.outputs if o.alternative), key=lambda o: (o.clock, o.alternative)):
            if output.kind == "T":
                lines.append(f"T{output.alternative} {output.clock} {output.cycle} {output.value:08x}")
            else:
                lines.append(f"{output.alternative} {output.clock} {output.stream} {output.value:016x}")
        return "\n".join(lines) + "\n"


def merge(windows):
    merged = []
    for a, b in sorted(windows):
        if merged and a <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], b))
        else:
            merged.append((a, b))
    return merged


def optional_from(cycles, reset_assert):
    """First output cycle whose records may be lost by the reset asserted in reset_assert.

    Records wait in the link's buffers while the controller is stalled or in reset, so a stall
    that lasts until shortly before the reset makes everything since its start optional."""
    first = reset_assert - OPTIONAL_BEFORE_RESET
    blocked = lambda n: cycles[n].stall or cycles[n].controller_reset
    recent = [n for n in range(max(0, reset_assert - OPTIONAL_BEFORE_RESET), reset_assert + 1) if blocked(n)]
    if recent:
        start = recent[0]
        while start > 0 and blocked(start - 1):
            start -= 1
        first = min(first, start - OPTIONAL_BEFORE_STALL)
    return first


def epoch_outputs(extended, count, delays=None):
    """Epochs of the stimulus with their results and the outputs that the bench sees."""
    epochs = fe_rx(extended)
    outputs = []
    results = []
    for epoch in epochs:
        result = run_epoch(epoch, delays)
        results.append(result)
        first_optional = optional_from(extended, epoch.reset_assert) if epoch.reset_assert is not None else None
        for output in result.outputs:
            output.n0 = epoch.n0
            if output.cycle >= count + HOLD_CYCLES:
                continue
            if epoch.reset_assert is not None:
                if output.cycle > epoch.reset_assert + 2:
                    continue
                if output.cycle >= first_optional:
                    output.optional = True
            if output.kind == "R" and output.cycle >= count + HOLD_CYCLES - OPTIONAL_AT_END:
                output.optional = True
            outputs.append(output)
    return results, outputs


def switch_delays(either, offset):
    """Delays for the writes of the either packets, so that strobe record P + offset is the first with the
    new value."""
    return {cycle: CONFIG_REACH + 1 + offset for cycle in either}


def either_intervals(results, either):
    """Strobe clocks, by epoch time, that may take the old or the new value of each either packet."""
    intervals = []
    for result in results:
        for packet in result.epoch.packets:
            if packet.good and packet.cycle in either:
                intervals.append((packet.time - EITHER_BEFORE_WRITE, packet.time + EITHER_AFTER_WRITE))
    return intervals


def output_key(output):
    return output.kind, output.stream, output.value, output.cycle if output.kind == "T" else 0


def switch_bounds(extended, count, either, away):
    """Latest and earliest first records with the new value that leave every record outside the either
    intervals as it is. A write that reaches the lanes through a descriptor changes records some clocks
    after the command, so its bounds lie inside the intervals."""
    bounds = []
    for offsets in (range(EITHER_AFTER_WRITE + 1, 0, -1), range(-EITHER_BEFORE_WRITE, 1)):
        for offset in offsets:
            _, outputs = epoch_outputs(extended, count, switch_delays(either, offset))
            if away(outputs) == away(None):
                bounds.append((offset, outputs))
                break
        else:
            raise ValueError("no first record with the new value keeps the records outside the intervals")
    return bounds


def run_model(cycles, loss_allowed=False, figure_window=False, either=(), exact=()):
    """Runs the stimulus (without the bench's trailing hold) and returns the expectation.

    either holds the cycles of packets whose strobe records near the write are listed with both values
    instead of ignored. Each of those records is given as the model finds it with the write in use from
    the latest record that the interval allows (old value, "A") and from the earliest (new value, "B").
    exact holds the cycles of deskew packets whose nearby records are checked as the model finds them."""
    count = len(cycles)
    extended = list(cycles) + [cycles[-1]] * HOLD_CYCLES
    either = set(either)
    results, outputs = epoch_outputs(extended, count)
    if either and len(results) != 1:
        raise ValueError("either packets need a run with one reset")
    ignore = []
    for result in results:
        ignore.append((0, IGNORE_AFTER_RESET))
        for packet in result.epoch.packets:
            if packet.cycle not in either and packet.cycle not in exact:
                ignore.append((packet.time - IGNORE_BEFORE_WRITE, packet.time + IGNORE_AFTER_WRITE))
    ignore = merge(ignore)
    intervals = either_intervals(results, either)

    def ignored(output):
        if output.kind == "R" and not output.lane_stream:
            return False
        coarse = signed(output.time >> 8, 24)
        return any(a <= coarse <= b for a, b in ignore)

    def near_write(output):
        return output.lane_stream and any(a <= output.clock <= b for a, b in intervals)

    outputs = [o for o in outputs if not ignored(o) and not near_write(o)]
    plain = sorted(output_key(o) for o in outputs if o.lane_stream)

    def away(others):
        if others is None:
            return plain
        return sorted(output_key(o) for o in others if o.lane_stream and not ignored(o) and not near_write(o))

    bounds = switch_bounds(extended, count, either, away) if either else []
    for alternative, (offset, alternatives) in zip("AB", bounds):
        for output in alternatives:
            if near_write(output) and not ignored(output):
                output.alternative = alternative
                outputs.append(output)
    window = None
    if figure_window:
        requests = [p.time for r in results for p in r.epoch.packets if p.good and p.kind == "status"]
        window = (requests[0], requests[1])
    return Expected(count, loss_allowed, ignore, window, outputs, results, merge(intervals),
                    [offset for offset, _ in bounds])


def read_stimulus(path):
    with open(path) as handle:
        return [unpack_cycle(line.strip()) for line in handle if line.strip()]


# Self-test

def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    # interpolation at high 176, low 80, mid 128
    check("rising fraction", interpolate(40, 200, True, 176, 80), 7)
    check("falling fraction", interpolate(216, 60, False, 176, 80), 6)
    check("fraction at a full step", interpolate(130, 180, True, 176, 80), 15)

    # four crossings in one clock: the fourth is carried with its own sample and fraction
    finder = EdgeFinder()
    low, high, tri = 40, 216, 128
    quiet = [tri] * 16
    preamble = [low] * 16
    finder.word(quiet, 176, 80, 8)
    finder.word(preamble, 176, 80, 8)
    word = [high, high, high, low, low, low, low, high, high, high, low, low, low, low, low, low]
    record = finder.word(word, 176, 80, 8)
    check("slots of a full clock", [s[:2] for s in record.slots], [(0, 8), (3, 8), (7, 8)])
    check("carry out", finder.carry, (10, 8, True))
    record = finder.word([high, high, tri] + [low] * 13, 176, 80, 8)
    check("carried slot", record.carried, True)
    check("slots after a carry", [s[:2] for s in record.slots], [(10, 8), (0, 8), (3, 15)])
    check("edge times after a carry", edge_times(record, 3), [(0, -107), (1, -11), (2, 30)])
    check("not unresolved", record.unresolved, False)

    # window bounds of a write edge at e = 72 with setup 32 and hold 32
    lane = LaneRegisters(write_setup=32, write_hold=32, ck_period=176)
    strobe = StrobeRecord([(5, 8, True)], False, False, 0)
    burst = [Descriptor(-1, True, 0, 1, 16)]
    empty = DataRecord(0, 0, 0, [], 0)

    def with_transition(sample):
        return [empty, empty, DataRecord(1 << sample, 0, 0, [(1, sample)], 1), empty]

    check("transition on the setup bound", match(0, strobe, with_transition(3), burst, lane).violation, False)
    result = match(0, strobe, with_transition(4), burst, lane)
    check("transition one sample inside", (result.violation, result.offset, result.edge), (True, 56, 72))
    check("transition on the hold bound", match(0, strobe, with_transition(7), burst, lane).violation, False)
    check("descriptor start", CommandDecoder().word(0, [(0,) * 7] * 2 + [(1, 1, 0, 1, 1, 0, 1)] * 14,
                                                    Registers(cas_latency=3, ck_period=176, cs_enable=1))[0][0].start, 35)

    for failure in failures:
        print("SELFTEST FAIL", failure)
    print("SELFTEST", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stimulus", nargs="?")
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--loss-allowed", action="store_true")
    parser.add_argument("--figure-window", action="store_true")
    parser.add_argument("--either", type=int, nargs="*", default=[], metavar="CYCLE",
                        help="cycles of packets whose nearby strobe records may take either value")
    parser.add_argument("--exact", type=int, nargs="*", default=[], metavar="CYCLE",
                        help="cycles of deskew packets whose nearby records are checked without an ignored interval")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    if not arguments.stimulus:
        parser.error("a stimulus file is needed")
    expected = run_model(read_stimulus(arguments.stimulus), arguments.loss_allowed, arguments.figure_window,
                         arguments.either, arguments.exact)
    sys.stdout.write(expected.text())
    return 0


if __name__ == "__main__":
    sys.exit(main())
