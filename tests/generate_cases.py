#!/usr/bin/env python3
"""Builds the bench runs in tests/cases/ and their expectations from the reference model."""

import argparse
import bisect
import math
import random
import shutil
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import ephraim_trig_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
LANES = 4
TCK = 176                  # 5 ns in fine units, DDR2-400 and LPDDR-400
LOW, HIGH, TRI = 40, 216, 128
CK, CKE, CS0_N, CS1_N, RAS_N, CAS_N, WE_N = 36, 37, 38, 39, 40, 41, 42
BANK, A10, ODT = (43, 44, 45), 46, 47


def clock_of(time):
    return math.floor(time / 256)


# Register values

def thresholds(high, low):
    return (high & 0xFF) | ((low & 0xFF) << 8)


def window(setup, hold):
    return (setup & 0xFF) | ((hold & 0xFF) << 8)


def latency(cas, write):
    return (cas & 15) | ((write & 15) << 4)


def burst_register(code, cs0=True, cs1=False):
    return code | (cs0 << 2) | (cs1 << 3)


def lane_address(lane, number):
    return 0x10 + 16 * lane + number


BROADCAST = 0x50
CONTROL, COMMAND_DESKEW, LATENCY, CK_PERIOD, BURST, STATUS_REQUEST = range(6)
THRESHOLD, STROBE_DESKEW, DATA_DESKEW, WRITE_WINDOW, READ_WINDOW, PREAMBLE, LANE_CONTROL, LANE_CK_PERIOD = range(8)


def ddr2_setup(code=1, cas=3, write=2, extra=()):
    writes = [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 8),
        (BROADCAST + LANE_CK_PERIOD, TCK),
        (LATENCY, latency(cas, write)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(code)),
    ]
    writes += list(extra)
    writes += [(CONTROL, 3), (BROADCAST + LANE_CONTROL, 1)]
    return writes


# Stimulus builder

class Stimulus:
    """Per-cycle control bits, packets, and the probed waveforms in fine units from cycle 0."""

    def __init__(self, cycles, seed):
        self.length = cycles
        self.rst_n = [1] * cycles
        self.stall = [0] * cycles
        self.controller_reset = [0] * cycles
        self.packets = {}
        self.delays = {}
        self.random = random.Random(seed)

    def reset(self, cycle, length):
        """rst_n low for a number of cycles; returns the cycle of the word of time 0 after it."""
        for n in range(cycle, cycle + length):
            self.rst_n[n] = 0
        return cycle + length + 2

    def packet(self, cycle, address, data, key=model.KEY):
        assert cycle not in self.packets, cycle
        self.packets[cycle] = model.packet_word(address, data, key)

    def configure(self, cycle, writes):
        for address, data in writes:
            self.packet(cycle, address, data)
            cycle += 1
        return cycle

    def hold_stall(self, first, last):
        for n in range(first, last + 1):
            self.stall[n] = 1

    def hold_controller_reset(self, first, last):
        assert last - first + 1 >= 8
        for n in range(first, last + 1):
            self.controller_reset[n] = 1

    def set_delay(self, group, cycle, fine):
        """Probe delay of a channel group from a cycle on: ("strobe", L), ("data", L) or ("command",)."""
        self.delays.setdefault(group, [(-1 << 30, 0)]).append((cycle, fine))

    def delay(self, group, cycle):
        steps = self.delays.get(group)
        if not steps:
            return 0
        index = bisect.bisect_right([c for c, _ in steps], cycle) - 1
        return steps[index][1]

    def render(self, memory):
        strobe = [memory.strobe_function(lane) for lane in range(LANES)]
        lines = [memory.line_function(channel) for channel in range(48)]
        noise = self.random
        cycles = []
        for n in range(self.length):
            if n in self.packets:
                word = self.packets[n]
                ana = [tuple((word >> (8 * j)) & 0xFF for j in range(16))] + [(0,) * 16] * 3
                cycles.append(self.cycle(n, 0, 1, tuple(ana), (0,) * 48))
                continue
            ana = []
            for lane in range(LANES):
                start = 256 * n - self.delay(("strobe", lane), n)
                amplitude = memory.noise_at(lane, start)
                samples = []
                for j in range(16):
                    value = strobe[lane](start + 16 * j)
                    if amplitude:
                        value += noise.randint(-amplitude, amplitude)
                    samples.append(max(0, min(255, int(round(value)))))
                ana.append(tuple(samples))
            dig = []
            for channel in range(48):
                group = ("command",) if channel >= 36 else ("data", channel // 9)
                dig.append(lines[channel](256 * n - self.delay(group, n)))
            cycles.append(self.cycle(n, 1, 0, tuple(ana), tuple(dig)))
        return cycles

    def cycle(self, n, valid, cfg, ana, dig):
        return model.Cycle(rst_n=self.rst_n[n], valid=valid, cfg=cfg, stall=self.stall[n],
                           controller_reset=self.controller_reset[n], ana=ana, dig=dig)


# Memory bus at the probes

@dataclass
class Burst:
    kind: str
    lane: int
    edges: list
    preamble: float
    postamble: float


class Memory:
    """Memory controller and DRAM as the probes see them: CK, commands, and each lane's DQS, DQ and DM."""

    def __init__(self, seed, cas=3, write=2, period=TCK):
        self.random = random.Random(seed)
        self.cas = cas
        self.write_latency = write
        self.period = period
        self.ck = []
        self.ck_half = []
        self.commands = []
        self.bursts = [[] for _ in range(LANES)]
        self.strobe_changes = [[] for _ in range(LANES)]
        self.events = [[] for _ in range(48)]
        self.pulses = [[] for _ in range(48)]
        self.level = [[0] * 9 for _ in range(LANES)]
        self.ramp = [16.0] * LANES
        self.high = [HIGH] * LANES
        self.noise = [[(-1e18, 2)] for _ in range(LANES)]
        self.strobe_offset = [self.random.uniform(-8, 8) for _ in range(LANES)]
        self.read_skew = [[self.random.uniform(0, 12) for _ in range(9)] for _ in range(LANES)]
        self.write_skew = [[self.random.uniform(-6, 6) for _ in range(9)] for _ in range(LANES)]
        self.phase = [None] * LANES

    # clock and commands

    def run_clock(self, start, stop, period=None):
        period = period or self.period
        t = start
        while t < stop:
            self.ck.append(t)
            self.ck_half.append(period / 2)
            t += period
        return t

    def edge(self, time):
        """Index of the first CK rising edge at or after a time."""
        return bisect.bisect_left(self.ck, time)

    def command(self, k, kind, cs=0):
        self.commands.append((self.ck[k], self.ck_half[k], kind, cs))

    # bursts

    def first_edge(self, k, kind, lane, shift):
        delay = (self.cas if kind == "read" else self.write_latency) * self.period
        t = self.ck[k] + delay + self.strobe_offset[lane] + shift
        if self.phase[lane] is not None:
            t = round((t - self.phase[lane]) / 16) * 16 + self.phase[lane]
        return t

    def access(self, k, kind, bl=4, cs=0, lanes=range(LANES), shift=0, duty=0.5, per_lane=None):
        """A READ or WRITE at CK edge k and its burst on each given lane; per_lane holds burst options by lane."""
        self.command(k, kind, cs)
        bursts = {}
        for lane in lanes:
            options = dict((per_lane or {}).get(lane, {}))
            lane_shift = options.pop("shift", shift)
            t0 = self.first_edge(k, kind, lane, lane_shift)
            bursts[lane] = self.burst(kind, lane, t0, bl, duty=options.pop("duty", duty), **options)
        return bursts

    def burst(self, kind, lane, t0, bl, duty=0.5, beats=None, moves=None, pulses=None, dm_toggle=False,
              spread=None):
        high = duty * self.period
        edges = []
        for i in range(bl // 2):
            edges.append(t0 + i * self.period)
            edges.append(t0 + i * self.period + high)
        burst = Burst(kind, lane, edges, self.period, self.period / 2)
        self.bursts[lane].append(burst)
        if beats is None:
            beats = [self.random.getrandbits(8) for _ in range(bl)]
        moves = moves or {}
        skew = self.line_skews(kind, lane, spread)
        for i, word in enumerate(beats):
            if kind == "write":
                if i == 0:
                    boundary = edges[0] - (edges[1] - edges[0]) / 2
                else:
                    boundary = (edges[i - 1] + edges[i]) / 2
            else:
                boundary = edges[i]
            for line in range(9):
                bit = (word >> line) & 1
                if (i, line) in moves:
                    bit = 1 - self.level[lane][line]
                    when = edges[i] + moves[(i, line)]
                elif line == 8 and kind == "read":
                    continue
                else:
                    when = boundary + skew[line]
                if bit != self.level[lane][line]:
                    self.events[9 * lane + line].append((when, bit))
                    self.level[lane][line] = bit
        if dm_toggle:
            for i in range(bl):
                when = edges[i] + (edges[1] - edges[0]) / 2
                self.level[lane][8] ^= 1
                self.events[9 * lane + 8].append((when, self.level[lane][8]))
        for line, index, offset, width in pulses or []:
            start = edges[index] + offset
            self.pulses[9 * lane + line].append((start, start + width))
        return burst

    def pulse(self, lane, line, start, width):
        self.pulses[9 * lane + line].append((start, start + width))

    def toggle(self, lane, line, start, stop):
        """A line that changes at every sample, as with a crosstalk fault."""
        value = 0
        t = math.floor(start / 16) * 16 + 8
        while t < stop:
            value ^= 1
            self.events[9 * lane + line].append((t, value))
            t += 16

    def line_skews(self, kind, lane, spread):
        if spread is None:
            return self.read_skew[lane] if kind == "read" else self.write_skew[lane]
        if kind == "read":
            return [spread * line / 8 for line in range(9)]
        return [spread * (line / 8 - 0.5) for line in range(9)]

    def strobe_glitch(self, lane, start, level, width):
        """A short excursion of the strobe to a level and back."""
        self.strobe_changes[lane].append((start, level, 4.0, True))
        self.strobe_changes[lane].append((start + width, None, 4.0, True))

    def set_noise(self, lane, time, amplitude):
        steps = [step for step in self.noise[lane] if step[0] != time]
        self.noise[lane] = sorted(steps + [(time, amplitude)])

    def noise_at(self, lane, time):
        steps = self.noise[lane]
        index = bisect.bisect_right([t for t, _ in steps], time) - 1
        return steps[index][1]

    # waveforms

    def strobe_function(self, lane):
        changes = []
        trains = []
        for burst in sorted(self.bursts[lane], key=lambda b: b.edges[0]):
            gap_limit = 0.7 * self.period
            if trains and burst.edges[0] - trains[-1][-1].edges[-1] <= gap_limit:
                trains[-1].append(burst)
            else:
                trains.append([burst])
        tri_until = None
        for train in trains:
            first = train[0]
            last = train[-1]
            start = first.edges[0] - first.preamble
            if tri_until is None or start > tri_until + 64:
                if tri_until is not None:
                    changes.append((tri_until, TRI, self.ramp[lane], False))
                changes.append((start, LOW, self.ramp[lane], False))
            for burst in train:
                for i, t in enumerate(burst.edges):
                    changes.append((t, self.high[lane] if i % 2 == 0 else LOW, self.ramp[lane], False))
            tri_until = last.edges[-1] + last.postamble
        if tri_until is not None:
            changes.append((tri_until, TRI, self.ramp[lane], False))
        changes += self.strobe_changes[lane]
        changes.sort(key=lambda c: c[0])
        times = [-1e18]
        values = [float(TRI)]
        current = float(TRI)
        glitch_return = []
        for t, level, width, glitch in changes:
            if glitch and level is None:
                level = glitch_return.pop()
            elif glitch:
                glitch_return.append(current)
            assert t - width / 2 >= times[-1] - 1e-9, f"strobe ramps overlap on lane {lane} at {t}"
            times.append(t - width / 2)
            values.append(current)
            times.append(t + width / 2)
            values.append(float(level))
            current = float(level)

        def value(t):
            index = bisect.bisect_right(times, t) - 1
            if index + 1 >= len(times):
                return values[-1]
            t0, t1 = times[index], times[index + 1]
            v0, v1 = values[index], values[index + 1]
            if t1 <= t0 or v0 == v1:
                return v1 if t >= t1 else v0
            return v0 + (v1 - v0) * (t - t0) / (t1 - t0)
        return value

    def line_function(self, channel):
        if channel == CK:
            events = []
            for t, half in zip(self.ck, self.ck_half):
                events += [(t, 0, 1), (t + half, 0, 0)]
        elif channel == CKE:
            events = [(-1e18, 0, 1)]
        elif channel >= 36:
            events = self.command_events(channel)
        else:
            events = [(t, 0, v) for t, v in self.events[channel]]
        events.sort(key=lambda e: (e[0], e[1]))
        times = [e[0] for e in events]
        values = [e[2] for e in events]
        pulses = sorted(self.pulses[channel])

        def level(t):
            index = bisect.bisect_right(times, t) - 1
            v = values[index] if index >= 0 else 0
            for a, b in pulses:
                if a <= t < b:
                    v ^= 1
            return v

        def word(start):
            changes = bisect.bisect_right(times, start + 240) - bisect.bisect_right(times, start)
            if changes == 0 and not pulses:
                return 0xFFFF if level(start) else 0
            result = 0
            for j in range(16):
                result |= level(start + 16 * j) << j
            return result
        return word

    def command_events(self, channel):
        idle = {CS0_N: 1, CS1_N: 1, RAS_N: 1, CAS_N: 1, WE_N: 1, BANK[0]: 0, BANK[1]: 0, BANK[2]: 0, A10: 0, ODT: 0}
        events = [(-1e18, 0, idle[channel])]
        rng = random.Random(channel)
        for t, half, kind, cs in sorted(self.commands):
            active = {CS0_N: int(cs != 0), CS1_N: int(cs != 1), RAS_N: 1, CAS_N: 0, WE_N: int(kind == "read"),
                      BANK[0]: rng.getrandbits(1), BANK[1]: rng.getrandbits(1), BANK[2]: rng.getrandbits(1),
                      A10: 0, ODT: int(kind == "write")}
            events.append((t - half, 1, active[channel]))
            events.append((t + half, 0, idle[channel]))
        return events


# Runs and their checks

@dataclass
class Expectation:
    kind: str            # violation, possible, unresolved, clean, busy
    lane: int
    time: float          # bus time of the strobe edge concerned, fine units from cycle 0
    note: str
    offset: object = None
    lines_known: object = None
    carried: bool = False
    last: float = 0.0    # end of a busy range


class Run:
    def __init__(self, name, cycles, seed, loss_allowed=False, figure_window=False):
        self.name = name
        self.stimulus = Stimulus(cycles, seed)
        self.memory = Memory(seed + 1)
        self.loss_allowed = loss_allowed
        self.figure_window = figure_window
        self.expectations = []
        self.expected = None

    def violation(self, lane, time, note, offset=None, lines_known=None, carried=False):
        self.expectations.append(Expectation("violation", lane, time, note, offset, lines_known, carried))

    def unresolved(self, lane, time, note):
        self.expectations.append(Expectation("unresolved", lane, time, note))

    def possible(self, lane, time, note):
        """A violation that may be reported or lost, as near a reset."""
        self.expectations.append(Expectation("possible", lane, time, note))

    def clean(self, lane, time, note):
        """The edge at this time is checked and has no violation."""
        self.expectations.append(Expectation("clean", lane, time, note))

    def busy(self, lane, first, last, note):
        """Violations are expected in every record of a range."""
        self.expectations.append(Expectation("busy", lane, first, note, last=last))

    def build(self):
        cycles = self.stimulus.render(self.memory)
        self.expected = model.run_model(cycles, self.loss_allowed, self.figure_window)
        self.verify()
        return cycles

    def reported(self):
        """Every lane result that the model reports, by lane and absolute cycle of its strobe clock."""
        table = {}
        for result in self.expected.epochs:
            for (lane, clock), lane_result in result.results.items():
                table[(lane, result.epoch.n0 + clock)] = (result.epoch.n0, lane_result)
        return table

    def verify(self):
        table = self.reported()
        required = [o for o in self.expected.outputs if not o.optional and o.lane_stream]
        required_clocks = {(o.kind, o.lane if o.kind == "R" else None, o.n0 + o.clock) for o in required}
        required_clocks |= {("T", None, o.n0 + o.clock) for o in required if o.kind == "T"}
        problems = []
        for item in self.expectations:
            if item.kind in ("busy", "possible"):
                continue
            centre = clock_of(item.time)
            near = [(n, table.get((item.lane, n))) for n in range(centre - 1, centre + 2)]
            near = [(n, entry) for n, entry in near if entry is not None]
            if item.kind == "violation":
                hits = [(n, r) for n, (n0, r) in near if r.violation]
                if item.offset is not None:
                    hits = [(n, r) for n, r in hits if r.offset - r.edge == item.offset
                            and abs(256 * n + r.edge - item.time) <= 16]
                if item.lines_known is not None:
                    hits = [(n, r) for n, r in hits if r.lines_known == item.lines_known]
                if item.carried:
                    hits = [(n, r) for n, r in hits if r.edge < 0]
                hits = [(n, r) for n, r in hits
                        if ("R", item.lane, n) in required_clocks or ("T", None, n) in required_clocks]
                if not hits:
                    problems.append(f"no required violation for {item.note} (lane {item.lane}, cycle {centre}): "
                                    f"{[(n, r) for n, r in near]}")
            elif item.kind == "unresolved":
                if not any(r.unresolved for n, (n0, r) in near):
                    problems.append(f"no unresolved record for {item.note} (lane {item.lane}, cycle {centre})")
            elif item.kind == "clean":
                entry = table.get((item.lane, centre))
                if entry is None or entry[1].checked == 0 or entry[1].violation:
                    problems.append(f"edge of {item.note} not checked cleanly (lane {item.lane}, cycle {centre}): {entry}")

        def explained(kind, lane, cycle):
            for item in self.expectations:
                if item.kind == "busy" and (lane is None or item.lane == lane) and \
                        clock_of(item.time) - 2 <= cycle <= clock_of(item.last) + 2:
                    return True
                same = item.kind == kind or (item.kind == "possible" and kind == "violation")
                if same and (lane is None or item.lane == lane) and abs(clock_of(item.time) - cycle) <= 2:
                    return True
            return False

        for output in required:
            cycle = output.n0 + output.clock
            if output.kind == "T" and not explained("violation", None, cycle):
                problems.append(f"unplanned trigger at cycle {output.cycle} (strobe clock at cycle {cycle})")
            if output.kind == "R":
                kind = "violation" if output.value >> 61 == 0 else "unresolved"
                if not explained(kind, output.lane, cycle):
                    problems.append(f"unplanned {kind} record in lane {output.lane} at cycle {cycle}")
        if problems:
            for problem in problems[:20]:
                print(f"{self.name}: {problem}", file=sys.stderr)
            raise SystemExit(f"{self.name}: {len(problems)} scenario checks failed")

    def write(self, cycles):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "stimulus.hex", "w") as handle:
            for cycle in cycles:
                handle.write(model.pack_cycle(cycle) + "\n")
        with open(folder / "expected.txt", "w") as handle:
            handle.write(self.expected.text())

    def summary(self):
        outputs = self.expected.outputs
        triggers = sum(1 for o in outputs if o.kind == "T")
        records = sum(1 for o in outputs if o.kind == "R" and o.lane_stream)
        top = sum(1 for o in outputs if o.kind == "R" and not o.lane_stream)
        optional = sum(1 for o in outputs if o.optional)
        return (f"{self.name:9s} cycles {self.stimulus.length:5d}  triggers {triggers:4d}  lane records {records:4d}  "
                f"top records {top:3d}  optional {optional:3d}  ignore windows {len(self.expected.ignore)}")


# Traffic

def ddr2_traffic(run, start, stop, bl, seed, plants=(), lanes=range(LANES), kinds=("read", "write"), idle=6,
                 group=6, idle_chance=0.3):
    """Reads and writes as a DDR2 controller issues them, with its turnaround rules, between two bus times.

    plants lists the accesses (by number) that carry one late data transition in one lane, or is a
    function of the access number, its kind and the time that returns the burst options by lane and
    a function to call with the bursts. Returns the number of accesses and the time at which the bus
    is quiet again."""
    memory = run.memory
    rng = random.Random(seed)
    if not callable(plants):
        plants = late_transition(run, set(plants), lanes, bl, rng)
    k = memory.edge(start)
    half = bl // 2
    previous = None
    count = 0
    quiet = start
    shift = rng.uniform(-10, 10)
    while True:
        kind = rng.choice(kinds)
        if previous == "read" and kind == "write":
            k += 2
        elif previous == "write" and kind == "read":
            k += memory.write_latency + 2
        if kind != previous:
            shift = rng.uniform(-10, 10)
        for _ in range(rng.randint(1, group)):
            if memory.ck[k] + (memory.cas + half + 2) * memory.period > stop:
                return count, quiet
            per_lane, after = plants(count, kind, memory.ck[k])
            bursts = memory.access(k, kind, bl, lanes=lanes, per_lane=per_lane, shift=shift)
            if after:
                after(bursts)
            quiet = max(b.edges[-1] for b in bursts.values()) + memory.period
            count += 1
            previous = kind
            k += half
        if rng.random() < idle_chance:
            k += rng.randint(1, idle)
            shift = rng.uniform(-10, 10)


def late_transition(run, numbers, lanes, bl, rng):
    """Plants one data transition well inside the window of one edge in the numbered accesses."""
    def plant(count, kind, time):
        if count not in numbers:
            return {}, None
        lane = lanes[count % len(lanes)]
        beat = 1 + count % (bl - 1)
        line = rng.randrange(8)
        offset = 6 if kind == "write" else 50

        def after(bursts):
            run.violation(lane, bursts[lane].edges[beat], f"{kind} access {count}, line {line} late")
        return {lane: {"moves": {(beat, line): offset}}}, after
    return plant


# Scenarios

def workload():
    run = Run("workload", 2866, seed=11, figure_window=True)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=1))
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    stimulus.packet(n0 + 70, STATUS_REQUEST, 0)

    plants = [40, 97, 150, 211, 270, 329, 392, 450]
    ddr2_traffic(run, 256 * (n0 + 100), 256 * (n0 + 1400), 4, seed=12, plants=plants, idle=3, idle_chance=0.1,
                 group=8)
    stimulus.packet(n0 + 1420, BURST, burst_register(2))
    ddr2_traffic(run, 256 * (n0 + 1436), 256 * (n0 + 2780), 8, seed=13, plants=[p // 2 for p in plants], idle=3,
                 idle_chance=0.1, group=8)
    stimulus.packet(n0 + 2800, STATUS_REQUEST, 0)
    return run


def windows():
    run = Run("windows", 700, seed=21)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    lane_windows = [
        (lane_address(0, WRITE_WINDOW), window(32, 32)),
        (lane_address(0, READ_WINDOW), window(-16, 64)),
        (lane_address(2, WRITE_WINDOW), window(10, 6)),
        (lane_address(2, READ_WINDOW), window(-40, 72)),
    ]
    stimulus.configure(n0, ddr2_setup(code=1, extra=lane_windows))
    memory.run_clock(37.0, 256 * (stimulus.length + 80))

    # Lanes 0 and 2 have clean strobes with a fixed sub-sample phase: lane 0 puts every edge halfway
    # between samples (fraction 8), lane 2 puts it 2 fine units after a sample (fraction 14).
    for lane, phase, ramp in ((0, 8, 8.0), (2, 1, 16.0)):
        memory.set_noise(lane, -1e18, 0)
        memory.phase[lane] = phase
        memory.ramp[lane] = ramp
        memory.read_skew[lane] = [0.0] * 9
        memory.write_skew[lane] = [0.0] * 9

    bound_cases = [("write", -32, False), ("write", -16, True), ("write", 32, False), ("write", 16, True),
                   ("write", -48, False), ("read", 16, False), ("read", 32, True), ("read", 64, False),
                   ("read", 48, True), ("read", 80, False)]
    k = memory.edge(256 * (n0 + 64))
    for number, (kind, distance, violates) in enumerate(bound_cases * 2):
        per_lane = {0: {"duty": 96 / TCK, "moves": {(2, number % 8): distance + 4}},
                    2: {"duty": 96 / TCK, "spread": 74.0 if kind == "write" else 28.0}}
        if kind == "read":
            per_lane[1] = {"dm_toggle": True}
        elif number == 3:
            per_lane[1] = {"moves": {(2, 8): 4}}
        if kind == "write" and number in (1, 13):
            per_lane[3] = {"pulses": [(5, 0, 2, 14)]}
        if kind == "write" and number in (3, 11):
            per_lane[3] = {"dm_toggle": True}
        bursts = memory.access(k, kind, 4, per_lane=per_lane)
        edge = bursts[0].edges[2]
        side = "setup" if distance < 0 or (kind == "read" and distance < 40) else "hold"
        note = f"{kind} transition {distance:+d} from the edge ({side} side)"
        if violates:
            run.violation(0, edge, note, offset=distance)
        else:
            run.clean(0, edge, note)
        if kind == "read":
            run.clean(1, bursts[1].edges[2], "DM toggling in a read")
        elif number == 3:
            run.violation(1, bursts[1].edges[2], "DM change inside a write window", offset=None)
        run.clean(2, bursts[2].edges[2], f"{kind} lines at the full spread")
        if kind == "write" and number in (1, 13):
            run.violation(3, bursts[3].edges[0], "glitch inside a write window", lines_known=True)
        if kind == "write" and number in (3, 11):
            edges = bursts[3].edges
            late = max(edges[1:], key=lambda t: t % 256)
            for t in edges:
                if t < late:
                    memory.pulse(3, 7, t + 32, 24)
            memory.pulse(3, 6, late + 2, 14)
            run.violation(3, late, "glitch after more than four changes", lines_known=False)
        k += 24
    return run


def carried_edges(run):
    """Bus times of the strobe edges that the model carries into the next clock."""
    cycles = run.stimulus.render(run.memory)
    edges = []
    for epoch in model.fe_rx(cycles + [cycles[-1]] * model.HOLD_CYCLES):
        model.cfg_parser(epoch)
        strobe = model.stream_records(epoch, epoch.words())[0]
        for lane in range(LANES):
            for clock, record in enumerate(strobe[lane]):
                if record.carried:
                    edge = model.edge_times(record, 0)[0][1]
                    edges.append((lane, 256 * (epoch.n0 + clock) + edge))
    return edges


def hold_data(memory, lane):
    return [sum(bit << line for line, bit in enumerate(memory.level[lane]))] * 4


def strobe():
    run = Run("strobe", 1150, seed=31)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=1, extra=[(BROADCAST + WRITE_WINDOW, window(12, 12))]))
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    memory.write_skew = [[memory.random.uniform(-3, 3) for _ in range(9)] for _ in range(LANES)]
    duty = 0.35

    # Phase sweep of a 35/65 write strobe: four crossings fall in one clock for some phases
    k = memory.edge(256 * (n0 + 64))
    carried = []
    for number in range(48):
        shift = (number * 2.3) % 16
        memory.access(k, "write", 4, shift=shift, duty=duty)
        k += 11
    carried = carried_edges(run)
    for index, (lane, edge) in enumerate(carried):
        if index % 2 == 0:
            memory.pulse(lane, index % 8, edge + 2, 20)
            run.violation(lane, edge, "transition at a carried edge", carried=True)

    # Strobe glitches: three crossings and a glitch in one clock leave a crossing with no slot
    k += 6
    glitches = []
    for number in range(4):
        lane = number
        while (memory.first_edge(k, "write", lane, 0) % 256) > 60:
            k += 1
        per_lane = {lane: {"beats": hold_data(memory, lane)}}
        bursts = memory.access(k, "write", 4, per_lane=per_lane)
        edges = bursts[lane].edges
        clocks = [clock_of(t) for t in edges]
        first = next(i for i in range(len(edges) - 2) if clocks[i] == clocks[i + 2])
        if number % 2 == 0:
            memory.strobe_glitch(lane, edges[first] + 34, 60, 24)
        else:
            memory.strobe_glitch(lane, edges[first + 1] + 34, 200, 24)
        glitches.append((lane, edges[first]))
        run.unresolved(lane, edges[first], "strobe glitch")
        k += 12

    # Seamless reads, seamless writes, and a read train that runs into a write
    k += 6
    for kind in ("read", "write"):
        for number in range(4):
            per_lane = {}
            if number:
                lane = (number + (kind == "write")) % LANES
                offset = 50 if kind == "read" else 4
                per_lane[lane] = {"moves": {(number % 4, 3): offset}}
            bursts = memory.access(k, kind, 4, per_lane=per_lane)
            if number:
                run.violation(lane, bursts[lane].edges[number % 4], f"seamless {kind} {number + 1}")
            k += 2
        k += 12
    for number, kind in enumerate(("read", "read", "write", "write")):
        lane = number
        offset = 50 if kind == "read" else 4
        bursts = memory.access(k, kind, 4, per_lane={lane: {"moves": {(1, 5): offset}}})
        run.violation(lane, bursts[lane].edges[1], f"{kind} in a read-to-write train")
        k += 2 if number != 1 else 4
    stimulus.packet(n0 + 1100, STATUS_REQUEST, 0)
    assert memory.ck[k] < 256 * (n0 + 1060)
    return run


def lpddr():
    run = Run("lpddr", 900, seed=41)
    stimulus, memory = run.stimulus, run.memory
    memory.cas, memory.write_latency = 3, 1
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=0, cas=3, write=1))
    quiet = 256 * (n0 + 420)
    resume = memory.run_clock(37.0, quiet)
    resume = memory.run_clock(resume, resume + 8 * 96, 96)
    memory.run_clock(resume, 256 * (stimulus.length + 80))

    # BL2 reads on every CK edge; some clocks hold two commands
    k = memory.edge(256 * (n0 + 64))
    planted = 0
    for number in range(60):
        second = clock_of(memory.ck[k]) == clock_of(memory.ck[k - 1])
        per_lane = {}
        if second and number % 3 == 0:
            lane = planted % LANES
            per_lane[lane] = {"moves": {(1, planted % 8): 50}}
        bursts = memory.access(k, "read", 2, per_lane=per_lane)
        if per_lane:
            run.violation(lane, bursts[lane].edges[1], f"read {number}, second command of its clock")
            planted += 1
        k += 1

    # Reads and writes alternating at tCCD of one CK: the bursts of R(k) and W(k+1) take turns on the bus.
    # Data lines hold still except for planted transitions, which tell the two directions apart.
    k += 12
    own_clock_edges = 0
    for number in range(40):
        kind = "read" if number % 2 == 0 else "write"
        lane = number % LANES
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        bursts = memory.access(k, kind, 2, per_lane=per_lane)
        edge = bursts[lane].edges[0]
        # A write with WL of one often starts in its command's own clock, and
        # its first edge is checked all the same
        command_clock = clock_of(16 * math.ceil(memory.ck[k] / 16))
        if number % 4 in (0, 1):
            inside = 50 if kind == "read" else 4
            memory.pulse(lane, 2, edge + inside - 2, 40)
            where = "its command's clock" if clock_of(edge - 44) <= command_clock else "a later clock"
            run.violation(lane, edge, f"{kind} {number} of the mixed sequence, first edge in {where}")
            own_clock_edges += where == "its command's clock"
        elif number % 4 in (2, 3) and clock_of(edge - 44) > command_clock:
            outside = 4 if kind == "read" else 50
            memory.pulse(lane, 2, edge + outside, 12)
            run.clean(lane, edge, f"{kind} {number} of the mixed sequence, other direction's window")
        k += 1

    assert own_clock_edges >= 2, own_clock_edges

    # Three commands in one clock while CK runs at 96 fine units for eight cycles
    k = memory.edge(quiet)
    while memory.ck[k] % 256 > 48:
        k += 1
    assert memory.ck[k + 2] - memory.ck[k] == 192
    for index in range(k, k + 3):
        memory.command(index, "read")
    stimulus.packet(n0 + 470, STATUS_REQUEST, 0)

    # A write 258 clocks after those reads, with no command between: the reads are still among the
    # eight most recent descriptors, and a matcher that keeps only 8 bits of their clock would take
    # them for commands of two clocks before and check the write's edges with the read window
    decode = 16 * math.ceil(memory.ck[k] / 16)
    k = memory.edge(decode + 256 * 258 + 60 - TCK - TCK // 2)
    bursts = memory.access(k, "write", 2, lanes=[0])
    memory.pulse(0, 3, bursts[0].edges[0] + 48, 20)
    run.clean(0, bursts[0].edges[0], "write 258 clocks after the last descriptors")
    return run


def deskew():
    run = Run("deskew", 2050, seed=51)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))

    # Probe delays at the ends of the range on different streams at once, each configured to match
    settings = [(("strobe", 0), lane_address(0, STROBE_DESKEW), 3500, 3500),
                (("strobe", 1), lane_address(1, STROBE_DESKEW), -3520, -3520),
                (("data", 2), lane_address(2, DATA_DESKEW), 220, 3520),
                (("data", 3), lane_address(3, DATA_DESKEW), -220, -3520),
                (("command",), COMMAND_DESKEW, 100, 1600)]
    for group, address, value, delay in settings:
        stimulus.set_delay(group, 0, delay)
    stimulus.configure(n0, ddr2_setup(code=1, extra=[(address, value) for _, address, value, _ in settings]))
    ddr2_traffic(run, 256 * (n0 + 70), 256 * (n0 + 720), 4, seed=52, plants=range(10, 200, 20))

    # Lane 0's strobe probe is corrected to zero delay in mid-traffic
    change = n0 + 760
    stimulus.set_delay(("strobe", 0), change, 0)
    stimulus.packet(change, lane_address(0, STROBE_DESKEW), 0)
    ddr2_traffic(run, 256 * (change + 20), 256 * (change + 420), 4, seed=53, plants=range(25, 140, 15))

    # Every stream back to zero, so the largest lateness falls from 13 clocks to none
    change = n0 + 1220
    for offset, (group, address, value, delay) in enumerate(settings[1:]):
        stimulus.set_delay(group, change, 0)
        stimulus.packet(change + offset, address, 0)
    ddr2_traffic(run, 256 * (change + 24), 256 * (change + 420), 4, seed=54, plants=range(25, 140, 15))

    # Command group early by 100 samples and lane 2's strobe late by 1000 fine units (lateness 3)
    change = n0 + 1680
    stimulus.set_delay(("command",), change, -1600)
    stimulus.set_delay(("strobe", 2), change, 1000)
    stimulus.packet(change, COMMAND_DESKEW, -100)
    stimulus.packet(change + 1, lane_address(2, STROBE_DESKEW), 1000)
    ddr2_traffic(run, 256 * (change + 24), 256 * (change + 330), 4, seed=55, plants=range(25, 110, 12))
    return run


def config():
    run = Run("config", 1150, seed=61)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))

    # A packet in the first cycle after rst_n rises is not taken (the word of time 0 comes two cycles
    # later); it has a bad key, so the top status shows whether it was counted.
    stimulus.packet(n0 - 1, CONTROL, 0, key=0x5AC2)
    stimulus.configure(n0, [(CONTROL, 3)] + ddr2_setup(code=1))
    stimulus.packet(n0 + 30, CONTROL, 0, key=0xA5C3)
    stimulus.packet(n0 + 75, STATUS_REQUEST, 0)

    # Lane 2's strobe reaches only 160, below its high threshold, until the threshold is lowered
    memory.high[2] = 160
    changes = {
        200: [(lane_address(1, READ_WINDOW), window(-60, 72))],
        330: [(lane_address(2, THRESHOLD), thresholds(150, 80))],
        460: [(lane_address(3, LANE_CONTROL), 0)],
        600: [(lane_address(3, LANE_CONTROL), 1)],
        720: [(CONTROL, 2)],
        850: [(CONTROL, 1)],
        980: [(CONTROL, 3)],
    }
    for time, writes in changes.items():
        stimulus.configure(n0 + time, writes)

    def quiet(time):
        now = clock_of(time) - n0
        return any(change - 48 <= now <= change + 48 for change in changes) or now < 130

    def plant(count, kind, time):
        lane = count % LANES
        if count % 3 or quiet(time):
            return {}, None
        now = clock_of(time) - n0
        if lane == 1 and kind == "read":
            offset = 46
        else:
            offset = 6 if kind == "write" else 50
        beat = 1 + count % 3

        def after(bursts):
            edge = bursts[lane].edges[beat]
            if lane == 1 and kind == "read" and now > 200:
                run.clean(lane, edge, "read transition before the new setup limit")
            elif lane == 2 and now < 330:
                pass
            elif lane == 3 and 460 - 40 <= now <= 600 + 48:
                pass
            else:
                run.violation(lane, edge, f"{kind} access {count} in lane {lane}")
        return {lane: {"moves": {(beat, count % 8): offset}}}, after

    ddr2_traffic(run, 256 * (n0 + 100), 256 * (n0 + 1100), 4, seed=62, plants=plant)
    return run


def reset():
    run = Run("reset", 1450, seed=71)
    stimulus, memory = run.stimulus, run.memory
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=1))
    start = 256 * (n0 + 40)

    # Each reset asserts a few cycles around the output of a planted violation, so the record is
    # somewhere between the combiner and the controller; traffic never stops.
    def planter(planted, base):
        def plant(count, kind, time):
            if count % 5 != 4 or clock_of(time) - base < 70:
                return {}, None
            lane = (count // 5) % LANES
            beat = 1 + count % 3
            offset = 6 if kind == "write" else 50

            def after(bursts):
                planted.append((lane, bursts[lane].edges[beat], kind, count))
            return {lane: {"moves": {(beat, count % 8): offset}}}, after
        return plant

    plan = [(3, 0), (3, 2), (4, 5), (8, -3), (3, 8), (5, None)]
    for number, (length, phase) in enumerate(plan):
        planted = []
        stop = 256 * (n0 + (200 + 10 * number if phase is not None else 130))
        count, quiet = ddr2_traffic(run, start, stop, 4, seed=72 + number, plants=planter(planted, n0))
        if phase is None:
            for lane, edge, kind, count in planted:
                run.violation(lane, edge, f"{kind} access {count} of epoch {number}")
            break
        assert_cycle = clock_of(planted[-1][1]) + model.TRIGGER_LAG + phase
        for lane, edge, kind, count in planted:
            if clock_of(edge) + model.TRIGGER_LAG + 20 >= assert_cycle:
                run.possible(lane, edge, f"{kind} access {count}, output near the reset")
            else:
                run.violation(lane, edge, f"{kind} access {count} of epoch {number}")
        n0 = stimulus.reset(assert_cycle, length)
        stimulus.configure(n0, [(CONTROL, 3)] + ddr2_setup(code=1))
        start = quiet + 2 * TCK
    return run


def seamless_writes(run, start, stop, seed):
    """Back-to-back BL4 writes on every lane between two bus times; returns the first and last edge."""
    memory = run.memory
    rng = random.Random(seed)
    k = memory.edge(start)
    first = None
    while memory.ck[k] + 6 * TCK < stop:
        bursts = memory.access(k, "write", 4, shift=rng.uniform(-2, 2))
        first = first or min(b.edges[0] for b in bursts.values())
        last = max(b.edges[-1] for b in bursts.values())
        k += 2
    return first, last


def link():
    run = Run("link", 1300, seed=81)
    stimulus, memory = run.stimulus, run.memory
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=1))

    def every(gap, lanes, first_time):
        def plant(count, kind, time):
            if count % gap or clock_of(time) < first_time:
                return {}, None
            lane = lanes[(count // gap) % len(lanes)]
            beat = 1 + count % 3
            offset = 6 if kind == "write" else 50

            def after(bursts):
                run.violation(lane, bursts[lane].edges[beat], f"{kind} access {count}")
            return {lane: {"moves": {(beat, count % 8): offset}}}, after
        return plant

    # Controller reset alone in mid-traffic: records wait in the staging buffers
    stimulus.hold_controller_reset(n0 + 150, n0 + 161)
    _, quiet = ddr2_traffic(run, 256 * (n0 + 64), 256 * (n0 + 230), 4, seed=82, plants=every(3, range(LANES), n0 + 70))

    # Controller full and stalled while this block resets, then held for a while after
    stall = n0 + 300
    stimulus.hold_stall(stall, stall + 90)
    _, quiet = ddr2_traffic(run, quiet + 2 * TCK, 256 * (stall + 60), 4, seed=83,
                            plants=every(2, [0], n0 + 250), group=3)
    for item in run.expectations:
        if item.kind == "violation" and clock_of(item.time) + model.TRIGGER_LAG >= stall - 40:
            item.kind = "possible"
    n0 = stimulus.reset(stall + 60, 3)
    stimulus.configure(n0, ddr2_setup(code=1))

    # Credits in flight: the controller drains just before this block resets
    stall = n0 + 120
    stimulus.hold_stall(stall, stall + 30)
    _, quiet = ddr2_traffic(run, 256 * (n0 + 64), 256 * (stall + 25), 4, seed=84, plants=every(2, [1, 2], n0 + 70))
    for item in run.expectations:
        if item.kind == "violation" and clock_of(item.time) + model.TRIGGER_LAG >= stall - 40:
            item.kind = "possible"
    n0 = stimulus.reset(stall + 33, 3)
    stimulus.configure(n0, ddr2_setup(code=1))

    # Both resets together
    _, quiet = ddr2_traffic(run, 256 * (n0 + 64), 256 * (n0 + 140), 4, seed=85, plants=every(3, [2, 3], n0 + 70))
    assert_cycle = n0 + 150
    stimulus.hold_controller_reset(assert_cycle, assert_cycle + 9)
    for item in run.expectations:
        if item.kind == "violation" and clock_of(item.time) + model.TRIGGER_LAG >= assert_cycle - 45:
            item.kind = "possible"
    n0 = stimulus.reset(assert_cycle, 3)
    stimulus.configure(n0, ddr2_setup(code=1))

    # One record every clock from lane 0 with the controller at its minimum of 8 slots
    first, last = seamless_writes(run, 256 * (n0 + 70), 256 * (n0 + 260), seed=86)
    memory.toggle(0, 7, first - 64, last + 64)
    run.busy(0, first, last, "one violation record a clock")
    return run


def loss():
    run = Run("loss", 650, seed=91, loss_allowed=True)
    stimulus, memory = run.stimulus, run.memory
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=1))

    # Violations in every clock of every lane, four records a clock against one sent, and the
    # controller stalled for 100 cycles in the middle
    first, last = seamless_writes(run, 256 * (n0 + 70), 256 * (n0 + 260), seed=92)
    for lane in range(LANES):
        memory.toggle(lane, lane + 2, first - 64, last + 64)
        run.busy(lane, first, last, "violations in every clock")
    stimulus.hold_stall(n0 + 150, n0 + 249)

    # Isolated violations once the link has recovered
    ddr2_traffic(run, last + 10 * TCK, 256 * (n0 + 560), 4, seed=93, plants=range(50, 300, 9))
    return run


SCENARIOS = {
    "workload": workload,
    "windows": windows,
    "strobe": strobe,
    "lpddr": lpddr,
    "deskew": deskew,
    "config": config,
    "reset": reset,
    "link": link,
    "loss": loss,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to build (default: all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(SCENARIOS)
    for name in names:
        run = SCENARIOS[name]()
        cycles = run.build()
        shutil.rmtree(CASES / name, ignore_errors=True)
        run.write(cycles)
        print(run.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
