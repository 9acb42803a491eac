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
        self.idle = set()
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
            if n in self.idle:
                cycles.append(self.cycle(n, 0, 0, ((0,) * 16,) * LANES, (0,) * 48))
                continue
            ana = []
            for lane in range(LANES):
                start = 256 * n - self.delay(("strobe", lane), n)
                amplitude = memory.noise_at(lane, start)
                samples = []
                for j in range(16):
                    if start + 16 * j in memory.samples[lane]:
                        samples.append(memory.samples[lane][start + 16 * j])
                        continue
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
    ramp: float = 16.0
    high: float = HIGH
    lead: object = None  # ramp of the first edge when it starts a train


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
        self.samples = [{} for _ in range(LANES)]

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
              spread=None, preamble=None, lead=None):
        high = duty * self.period
        edges = []
        for i in range(bl // 2):
            edges.append(t0 + i * self.period)
            edges.append(t0 + i * self.period + high)
        burst = Burst(kind, lane, edges, preamble or self.period, self.period / 2, self.ramp[lane], self.high[lane],
                      lead)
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
                    changes.append((tri_until, TRI, ramp, False))
                changes.append((start, LOW, first.ramp, False))
            for burst in train:
                for i, t in enumerate(burst.edges):
                    ramp = first.lead if burst is first and i == 0 and first.lead else burst.ramp
                    changes.append((t, burst.high if i % 2 == 0 else LOW, ramp, False))
            tri_until = last.edges[-1] + last.postamble
            ramp = last.ramp
        if tri_until is not None:
            changes.append((tri_until, TRI, ramp, False))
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
    kind: str            # violation, possible, unresolved, clean, unchecked, quiet, busy, blanked
    lane: int
    time: float          # bus time of the strobe edge concerned, fine units from cycle 0
    note: str
    offset: object = None
    lines_known: object = None
    carried: bool = False
    last: float = 0.0    # end of a busy range
    lines: object = None
    edge: object = None  # exact bus time of the edge as the model interpolates it
    edges: object = None  # count of violating edges in the record
    after_only: bool = False  # a blanked range whose record before may be unreported too


class Run:
    def __init__(self, name, cycles, seed, loss_allowed=False, figure_window=False):
        self.name = name
        self.stimulus = Stimulus(cycles, seed)
        self.memory = Memory(seed + 1)
        self.loss_allowed = loss_allowed
        self.figure_window = figure_window
        self.either = []
        self.exact = []
        self.expectations = []
        self.expected = None

    def violation(self, lane, time, note, offset=None, lines_known=None, carried=False, lines=None, edge=None,
                  edges=None):
        self.expectations.append(Expectation("violation", lane, time, note, offset, lines_known, carried,
                                             lines=lines, edge=edge, edges=edges))

    def unresolved(self, lane, time, note):
        self.expectations.append(Expectation("unresolved", lane, time, note))

    def possible(self, lane, time, note):
        """A violation that may be reported or lost, as near a reset."""
        self.expectations.append(Expectation("possible", lane, time, note))

    def clean(self, lane, time, note):
        """The edge at this time is checked and has no violation."""
        self.expectations.append(Expectation("clean", lane, time, note))

    def unchecked(self, lane, time, note):
        """The record of this edge's clock is reported with no edge checked."""
        self.expectations.append(Expectation("unchecked", lane, time, note))

    def quiet(self, lane, time, note):
        """The record of this edge's clock is reported without a violation, whatever else it checks."""
        self.expectations.append(Expectation("quiet", lane, time, note))

    def busy(self, lane, first, last, note):
        """Violations are expected in every record of a range."""
        self.expectations.append(Expectation("busy", lane, first, note, last=last))

    def allowed(self, lane, first, last, note):
        """Violations and unresolved records of a range may be reported, as the model finds them."""
        self.expectations.append(Expectation("busy", lane, first, note, last=last))

    def either_write(self, cycle, address, data):
        """A register write in use whose nearby strobe records are listed with the old and the new value."""
        self.stimulus.packet(cycle, address, data)
        self.either.append(cycle)

    def exact_write(self, cycle, address, data):
        """A deskew write whose nearby records are all checked, with no ignored interval around it."""
        self.stimulus.packet(cycle, address, data)
        self.exact.append(cycle)

    def blanked(self, lane, first, last, note, after_only=False):
        """Strobe records of the cycles first to last are not reported, and those just outside are (with
        after_only, the one just after)."""
        self.expectations.append(Expectation("blanked", lane, 256 * first, note, last=256 * last,
                                             after_only=after_only))

    def build(self):
        cycles = self.stimulus.render(self.memory)
        self.expected = model.run_model(cycles, self.loss_allowed, self.figure_window, self.either, self.exact)
        self.verify()
        if self.either:
            self.verify_either(cycles)
        return cycles

    def verify_either(self, cycles):
        """The two outcomes listed for each record time near a write must hold whichever record is the first
        with the new value. The model is run with each possible first record, and every record time must then
        give exactly the records and trigger of one outcome, and every other time those of the expectation."""
        def outcome(outputs, clock):
            return sorted(model.output_key(o) for o in outputs if o.lane_stream and o.clock == clock)

        expected = self.expected
        listed = {}
        for output in expected.outputs:
            if output.alternative:
                listed.setdefault((output.clock, output.alternative), []).append(output)
        plain = sorted(model.output_key(o) for o in expected.outputs if o.lane_stream and not o.alternative)
        extended = list(cycles) + [cycles[-1]] * model.HOLD_CYCLES
        ignore = expected.ignore
        problems = []
        latest, earliest = expected.switch
        for offset in range(earliest, latest + 1):
            _, outputs = model.epoch_outputs(extended, len(cycles), model.switch_delays(self.either, offset))
            outputs = [o for o in outputs if not any(a <= model.signed(o.time >> 8, 24) <= b for a, b in ignore)]
            near = lambda o: any(a <= o.clock <= b for a, b in expected.either)
            rest = sorted(model.output_key(o) for o in outputs if o.lane_stream and not near(o))
            if rest != plain:
                problems.append(f"first new record at P{offset:+d}: records away from the writes differ")
            for first, last in expected.either:
                for clock in range(first, last + 1):
                    got = outcome(outputs, clock)
                    if got not in (outcome(listed.get((clock, "A"), []), clock),
                                   outcome(listed.get((clock, "B"), []), clock)):
                        problems.append(f"first new record at P{offset:+d}: record time {clock} fits neither "
                                        f"outcome: {got}")
        values = {}
        for output in expected.outputs:
            if output.alternative and output.kind == "R":
                values.setdefault((output.stream, output.value), set()).add(output.clock)
        problems += [f"record {value:016x} of stream {stream} listed at several record times {sorted(clocks)}"
                     for (stream, value), clocks in values.items() if len(clocks) > 1]
        if problems:
            for problem in problems[:20]:
                print(f"{self.name}: {problem}", file=sys.stderr)
            raise SystemExit(f"{self.name}: {len(problems)} either-value checks failed")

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
                if item.lines is not None:
                    hits = [(n, r) for n, r in hits if r.lines_known and r.lines == item.lines]
                if item.edge is not None:
                    hits = [(n, r) for n, r in hits if 256 * n + r.edge == item.edge]
                if item.edges is not None:
                    hits = [(n, r) for n, r in hits if r.edges == item.edges]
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
            elif item.kind == "unchecked":
                entry = table.get((item.lane, centre))
                if entry is None or entry[1].checked or entry[1].violation:
                    problems.append(f"edge of {item.note} checked or not reported "
                                    f"(lane {item.lane}, cycle {centre}): {entry}")
            elif item.kind == "blanked":
                first, last = clock_of(item.time), clock_of(item.last)
                shown = [n for n in range(first, last + 1) if (item.lane, n) in table]
                around = (last + 1,) if item.after_only else (first - 1, last + 1)
                outside = [n for n in around if (item.lane, n) not in table]
                if shown or outside:
                    problems.append(f"{item.note}: records {shown} reported inside, {outside} missing outside "
                                    f"(lane {item.lane}, cycles {first} to {last})")
            elif item.kind == "quiet":
                entry = table.get((item.lane, centre))
                if entry is None or entry[1].violation:
                    problems.append(f"edge of {item.note} has a violation or is not reported "
                                    f"(lane {item.lane}, cycle {centre}): {entry}")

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


# Strobe edges with crafted samples

# A ramp of 16 fine units passes either threshold this long after its centre
CROSSING_LAG = 16 * (176 - LOW) / (HIGH - LOW) - 8


def interpolation_pairs():
    """Samples (previous, crossing) of each direction, with a mask of the set bits whose loss changes the fraction."""
    pairs = {}
    for rising in (True, False):
        crossing = range(176, 256) if rising else range(LOW, 81)
        previous = range(LOW, 176) if rising else range(81, HIGH + 1)
        table = []
        for s in crossing:
            for p in previous:
                f = model.interpolate(p, s, rising, 176, 80)
                mask = 0
                for bit in range(8):
                    if s >> bit & 1 and model.interpolate(p, s & ~(1 << bit), rising, 176, 80) != f:
                        mask |= 1 << bit
                    if p >> bit & 1 and model.interpolate(p & ~(1 << bit), s, rising, 176, 80) != f:
                        mask |= 1 << (8 + bit)
                table.append((bin(mask).count("1"), p, s, mask))
        table.sort(reverse=True)
        pairs[rising] = table
    return pairs


class Coverage:
    """Which situations the planted violations of a sweep have shown, to pick the next one."""

    def __init__(self, seed):
        self.items = set()
        self.bits = {}
        self.random = random.Random(seed)
        self.pairs = interpolation_pairs()

    def pair(self, key, rising, previous_limit=255):
        """The sample pair that shows the most bit losses not yet shown for this lane, slot and sample."""
        covered = self.bits.get(key, 0)
        best, choices = -1, []
        for count, p, s, mask in self.pairs[rising]:
            if count < best:
                break
            if p > previous_limit:
                continue
            gain = bin(mask & ~covered).count("1")
            if gain > best:
                best, choices = gain, [(p, s, mask)]
            elif gain == best and len(choices) < 64:
                choices.append((p, s, mask))
        return best, self.random.choice(choices)

    def take_pair(self, key, mask):
        self.bits[key] = self.bits.get(key, 0) | mask

    def gain(self, items):
        return len(set(items) - self.items)


def invert(word):
    return ~word & 0x1FF


def set_lines(memory, lane, time, word):
    for line in range(9):
        bit = (word >> line) & 1
        if bit != memory.level[lane][line]:
            memory.events[9 * lane + line].append((time, bit))
            memory.level[lane][line] = bit


def lane_word(memory, lane):
    return sum(bit << line for line, bit in enumerate(memory.level[lane]))


def event_sweep(run, first, last, kind, coverage, spacing=2, patterns=False):
    """Bursts of one direction on every lane between two cycles, one every spacing CK, with planted
    violations: in seamless bursts one a clock on the lanes in turn, in isolated bursts one a burst on every
    lane. The violating transition is a chosen named event of its data record with every line changing,
    and its edge has crafted samples, so that its fraction changes with most sample bits. With patterns,
    the transition changes alternate lines instead, both ways round, at each named event of each record."""
    memory = run.memory
    rng = coverage.random
    setup, hold = (20, 20) if kind == "write" else (-32, 72)
    for lane in range(LANES):
        memory.set_noise(lane, 256 * (first - 8), 0)
        memory.set_noise(lane, 256 * (last + 8), 2)
        memory.ramp[lane] = 16.0
        memory.high[lane] = HIGH
    k = memory.edge(256 * first)
    crossings = [[] for _ in range(LANES)]
    groups = []
    while memory.ck[k] + (memory.cas + 4) * memory.period < 256 * last:
        per_lane = {lane: {"beats": hold_data(memory, lane)} for lane in range(LANES)}
        bursts = memory.access(k, kind, 4, per_lane=per_lane, shift=rng.uniform(-2, 2))
        for lane, burst in bursts.items():
            group = [(math.ceil((t + CROSSING_LAG) / 16), index % 2 == 0) for index, t in enumerate(burst.edges)]
            crossings[lane] += group
            groups.append((lane, group))
        k += spacing

    # A ramp value that rounds up to a threshold can move a crossing one sample earlier
    def safe(lane, sample):
        x = 16 * sample - 8
        for m, _ in crossings[lane]:
            if 16 * m - 31 - setup - 2 < x < 16 * m + hold + 2:
                return False
        return True

    def slot_of(lane, m):
        return sum(1 for n, _ in crossings[lane] if n // 16 == m // 16 and n < m)

    last_event = [0] * LANES
    planted = [0] * LANES
    start_clock = min(m for lane in range(LANES) for m, _ in crossings[lane][:1]) // 16 + 2
    stop_clock = max(m for lane in range(LANES) for m, _ in crossings[lane][-1:]) // 16 - 2
    if spacing == 2:
        chances = [(clock % LANES, [(m, rising) for m, rising in crossings[clock % LANES] if m // 16 == clock])
                   for clock in range(start_clock, stop_clock)]
    else:
        chances = groups
    for lane, own in chances:
        polarity = 0x1FF if planted[lane] % 2 else 0
        single = 1 << (planted[lane] % 8)
        best = None
        for m, rising in own:
            key = (lane, slot_of(lane, m), m % 16, rising)
            gain, (p, s, mask) = coverage.pair(key, rising)
            f = model.interpolate(p, s, rising, 176, 80)
            edge = 16 * m - f
            for sample in range(m - 8, m + 8):
                if not edge - setup + 2 < 16 * sample - 8 < edge + hold - 2:
                    continue
                record = sample // 16
                position = sample % 16
                earlier = [n for n in range(16 * record, sample) if n > last_event[lane] and safe(lane, n)]
                before = [n for n in range(16 * (record - 1), 16 * record) if n > last_event[lane] and safe(lane, n)]
                after = [n for n in range(sample + 1, 16 * record + 16) if safe(lane, n)]
                if patterns:
                    options = (0x155, 0x0AA)
                else:
                    options = (0x1FF, 0x100, single) if kind == "write" else (0x1FF, single)
                for lines in options:
                    for count in range(0, min(3, len(earlier)) + 1):
                        for previous in (earlier[count - 1:] if count else [None]):
                            samples = earlier[:count - 1] + [previous] if count else []
                            if count <= 1 and not before:
                                continue
                            for later in range(min(2, len(after)) + 1):
                                offset = record - m // 16 + 2
                                if patterns:
                                    items = [("pattern", lane, offset, count, lines)]
                                elif lines == 0x100:
                                    items = [("dm", lane, position)]
                                elif lines == single:
                                    items = [("single", lane, offset, position == 0, count + 1 + later)]
                                else:
                                    items = [("event", lane, count, position, polarity),
                                             ("record", lane, offset, count, polarity),
                                             ("named", lane, offset, count, count + 1 + later)]
                                    if count:
                                        items.append(("event", lane, count - 1, previous % 16, invert(polarity)))
                                score = coverage.gain(items) * 4 + gain + rng.random()
                                if best is None or score > best[0]:
                                    best = (score, key, p, s, mask, m, edge, sample, samples, items, lines,
                                            before[-1] if count <= 1 else None, after[:later])
        if best is None:
            continue
        _, key, p, s, mask, m, edge, sample, samples, items, lines, start, following = best
        coverage.take_pair(key, mask)
        coverage.items |= set(items)
        memory.samples[lane][16 * (m - 1)] = p
        memory.samples[lane][16 * m] = s

        # Words: the violating one, the one before it, and any earlier events of the record
        word = polarity
        before_word = word ^ lines
        if start is not None:
            set_lines(memory, lane, 16 * start - 8, before_word if not samples else word)
        current = lane_word(memory, lane)
        for n in samples:
            value = before_word if n == samples[-1] else rng.randrange(512)
            if value == current:
                value ^= 0x0FF
            set_lines(memory, lane, 16 * n - 8, value)
            current = value
        set_lines(memory, lane, 16 * sample - 8, word)
        for n in following:
            set_lines(memory, lane, 16 * n - 8, word ^ rng.randrange(1, 512))
        last_event[lane] = max([sample] + following)
        planted[lane] += 1
        expected = lines if kind == "write" else lines & 0xFF
        run.violation(lane, edge, f"{kind} sweep, event {len(samples)} at sample {sample % 16}", lines=expected,
                      edge=edge)
    return clock_of(memory.ck[k]) + 8


def unowned_trains(run, clock):
    """Write bursts with no command on every lane across the clocks clock - 1 to clock + 3."""
    memory = run.memory
    for lane in range(LANES):
        t0 = 256 * (clock - 1) + 40 + memory.strobe_offset[lane]
        for number in range(2):
            burst = memory.burst("write", lane, t0 + number * 4 * memory.period, 8)
            for t in burst.edges:
                run.unchecked(lane, t, "edge of a burst with no command")


def crowded_edge(edges):
    """An edge of a write burst with two one-sample pulses fitting between windows before it in its clock,
    and the samples at which those pulses start."""
    def safe(sample):
        x = 16 * sample - 8
        return all(x <= t - 26 or x >= t + 26 for t in edges)
    best = None
    for late in edges[1:]:
        sample = math.ceil((late + 2) / 16)
        starts = []
        for n in range(16 * (sample // 16), sample - 1):
            if safe(n) and safe(n + 1) and (not starts or n > starts[-1] + 1):
                starts.append(n)
        if best is None or len(starts) > len(best[1]):
            best = (late, starts[-2:])
    assert len(best[1]) == 2, edges
    return best


def windows():
    run = Run("windows", 2660, seed=21)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))

    # The command probe is one clock late, so the whole run has a lateness of one clock, which puts the
    # queues' writes in the other phase against their reads than in the runs without deskew
    stimulus.set_delay(("command",), 0, 256)

    # No command for 256 clocks after reset: the reset contents of the descriptor list alias to the
    # clocks around 256, and with a lane CK period of 1023 they would own every edge there
    stimulus.configure(n0, ddr2_setup(code=1, extra=[(COMMAND_DESKEW, 16), (BROADCAST + LANE_CK_PERIOD, 1023)]))
    unowned_trains(run, n0 + 256)
    stimulus.packet(n0 + 304, BROADCAST + LANE_CK_PERIOD, TCK)

    # Named events and crafted edge samples, writes and then reads
    coverage = Coverage(22)
    stop = event_sweep(run, n0 + 356, n0 + 596, "write", coverage)
    stop = event_sweep(run, stop, stop + 120, "write", coverage, spacing=7)
    stop = event_sweep(run, stop, stop + 160, "read", coverage)
    stop = event_sweep(run, stop, stop + 80, "read", coverage, spacing=7)
    stop = event_sweep(run, stop, stop + 100, "write", coverage, patterns=True)

    # Window bounds, DM, line spread and glitches, with the lanes taking the four roles in turn. The
    # bound lane has noise-free edges halfway between samples (fraction 8), the spread lane 2 fine units
    # after a sample (fraction 14).
    role_windows = {0: (window(32, 32), window(-16, 64)), 2: (window(10, 6), window(-40, 72))}
    random_skews = (memory.read_skew, memory.write_skew)
    bound_cases = [("write", -32, False), ("write", -16, True), ("write", 32, False), ("write", 16, True),
                   ("write", -48, False), ("read", 16, False), ("read", 32, True), ("read", 64, False),
                   ("read", 48, True), ("read", 80, False)]
    packet = stop + 46
    for phase in range(LANES):
        lane_of = [(role + phase) % LANES for role in range(LANES)]
        writes = []
        for role, lane in enumerate(lane_of):
            write_window, read_window = role_windows.get(role, (window(20, 20), window(-32, 72)))
            writes += [(lane_address(lane, WRITE_WINDOW), write_window),
                       (lane_address(lane, READ_WINDOW), read_window)]
        stimulus.configure(packet, writes)
        memory.read_skew = [list(skews) for skews in random_skews[0]]
        memory.write_skew = [list(skews) for skews in random_skews[1]]
        for role, lane in enumerate(lane_of):
            quiet = role in (0, 2)
            memory.set_noise(lane, 256 * (packet + 20), 0 if quiet else 2)
            memory.phase[lane] = {0: 8, 2: 1}.get(role)
            memory.ramp[lane] = 8.0 if role == 0 else 16.0
            if quiet:
                memory.read_skew[lane] = [0.0] * 9
                memory.write_skew[lane] = [0.0] * 9

        bound, dm, spread, glitch = lane_of
        k = memory.edge(256 * (packet + 52))
        for number, (kind, distance, violates) in enumerate(bound_cases):
            line = (number + 3 * phase) % 8
            per_lane = {bound: {"duty": 96 / TCK, "moves": {(2, line): distance + 4}},
                        spread: {"duty": 96 / TCK, "spread": 74.0 if kind == "write" else 28.0}}
            if kind == "read":
                per_lane[dm] = {"dm_toggle": True}
            elif number in (1, 3):
                per_lane[dm] = {"moves": {(2, 8): -6 if number == 1 else 4}}
            if kind == "write" and number == 1:
                per_lane[glitch] = {"pulses": [(5, 0, 2, 16)]}
            if kind == "write" and number == 3:
                per_lane[glitch] = {"dm_toggle": True}
            bursts = memory.access(k, kind, 4, per_lane=per_lane)
            edge = bursts[bound].edges[2]
            side = "setup" if distance < 0 or (kind == "read" and distance < 40) else "hold"
            note = f"{kind} transition {distance:+d} from the edge ({side} side)"
            if violates:
                run.violation(bound, edge, note, offset=distance)
            else:
                run.clean(bound, edge, note)
            if kind == "read":
                run.clean(dm, bursts[dm].edges[2], "DM toggling in a read")
            elif number in (1, 3):
                run.violation(dm, bursts[dm].edges[2], "DM change inside a write window", lines=0x100)
            run.clean(spread, bursts[spread].edges[2], f"{kind} lines at the full spread")
            if kind == "write" and number == 1:
                run.violation(glitch, bursts[glitch].edges[0], "glitch inside a write window", lines_known=True)
            if kind == "write" and number == 3:
                late, starts = crowded_edge(bursts[glitch].edges)
                for n in starts:
                    memory.pulse(glitch, 7, 16 * n - 8, 16)
                memory.pulse(glitch, 6, late + 2, 16)
                run.violation(glitch, late, "glitch after more than four changes", lines_known=False)
            k += 16
        packet = clock_of(memory.ck[k]) + 44
    memory.read_skew, memory.write_skew = random_skews

    # A ringing strobe with four crossings in the first samples of a clock carries the fourth into the
    # next record, and a write setup limit of 127 fine units makes that edge's window reach back into
    # data record C - 2 of the next record
    stimulus.configure(packet, [(BROADCAST + WRITE_WINDOW, window(127, 20))])
    stop = oldest_record_cases(run, packet + 52)
    stop = single_change_cases(run, stop)
    stop = oldest_pattern_cases(run, stop + 24)

    # Windows wholly after a write edge and wholly before a read edge reach the far ends of the data
    # records: named events of record C + 1, and record C - 1 from an edge early in its clock
    packet = stop + 44
    stimulus.configure(packet, [(BROADCAST + WRITE_WINDOW, window(-100, 127)),
                                (BROADCAST + READ_WINDOW, window(127, -60))])
    stop = newest_record_cases(run, packet + 52)
    stop = newest_pattern_cases(run, stop)
    stop = early_slot_cases(run, stop + 4)
    assert stop < stimulus.length - 40, stop
    return run


def oldest_record_cases(run, first):
    """Per lane, a violation at named event 0 to 3 of the oldest data record a strobe record uses."""
    memory = run.memory
    for lane in range(LANES):
        memory.set_noise(lane, 256 * (first - 8), 0)
    k = memory.edge(256 * first)
    for number in range(8):
        while (memory.first_edge(k, "write", 0, 0) + 40) % 256 >= 64:
            k += 1
        ring = clock_of(memory.first_edge(k, "write", 0, 0) + 40)
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        memory.access(k, "write", 2, per_lane=per_lane)
        count = number % 4
        word = 0x1FF if number >= 4 else 0
        for lane in range(LANES):
            for j in range(12, 16):
                memory.samples[lane][256 * (ring - 1) + 16 * j] = LOW
            for j in range(16):
                memory.samples[lane][256 * ring + 16 * j] = HIGH if j in (0, 2) else LOW
            earlier = [2 + 2 * n for n in range(count)]
            if count <= 1:
                set_lines(memory, lane, 256 * (ring - 2) + 16 * 15 - 8, invert(word) if count == 0 else word)
            for n, sample in enumerate(earlier):
                value = invert(word) if n == count - 1 else (0x0AA if n % 2 else 0x155)
                set_lines(memory, lane, 256 * (ring - 1) + 16 * sample - 8, value)
            set_lines(memory, lane, 256 * (ring - 1) + 16 * (12 + number % 4) - 8, word)
            run.violation(lane, 256 * ring + 40, f"event {count} of data record C - 2 at a carried edge",
                          lines=0x1FF, edge=256 * ring + 40)
            run.violation(lane, 256 * ring - 8, f"event {count} of data record C - 1", lines=0x1FF,
                          edge=256 * ring - 8)
        k += 8
    return clock_of(memory.ck[k])


def crafted_clock(memory, lane, clock, levels, preamble=8):
    """Sets every sample of a clock from a table by sample, low elsewhere, after a run of low samples."""
    for j in range(16 - preamble, 16):
        memory.samples[lane][256 * (clock - 1) + 16 * j] = LOW
    for j in range(16):
        memory.samples[lane][256 * clock + 16 * j] = levels.get(j, LOW)


def single_change_cases(run, first):
    """Per lane, the ringing strobe of the oldest record cases with one data change alone, at sample 0 of the
    ringing clock. The carried edge of the next record sees it as the only event of data record C - 1, and
    lines that stayed high must not show in its record."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(2):
        while (memory.first_edge(k, "write", 0, 0) + 40) % 256 >= 64:
            k += 1
        ring = clock_of(memory.first_edge(k, "write", 0, 0) + 40)
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            crafted_clock(memory, lane, ring, {0: HIGH, 2: HIGH}, preamble=4)
            start = 0x0F0 | 1 << (number + lane) % 4
            lines = 0x10F if number else 0x00F
            set_lines(memory, lane, 256 * (ring - 1) + 16 * 2 - 8, start)
            set_lines(memory, lane, 256 * ring - 8, start ^ lines)
            run.violation(lane, 256 * ring - 8, "single change in data record C", lines=lines, edge=256 * ring - 8)
            run.violation(lane, 256 * ring + 40, "single change in data record C - 1 at a carried edge",
                          lines=lines, edge=256 * ring + 40)
        k += 8
    return clock_of(memory.ck[k])


def newest_record_cases(run, first):
    """Per lane, a violation at named event 0 to 3 of data record C + 1, the newest that a strobe record
    uses. The write window runs from 100 to 127 fine units after the falling edge at 200, so only sample 4
    of record C + 1 lies inside it, and the earlier events of that record lie before it."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(8):
        while not 104 <= memory.first_edge(k, "write", 0, 0) % 256 < 136:
            k += 1
        clock = clock_of(memory.first_edge(k, "write", 0, 0))
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        memory.access(k, "write", 2, per_lane=per_lane)
        word = 0x1FF if number >= 4 else 0
        for lane in range(LANES):
            count = (number + lane) % 4
            crafted_clock(memory, lane, clock, {j: HIGH for j in range(8, 13)})
            values = [0x155, 0x0AA][:count - 1] + [invert(word)] if count else []
            start = {0: invert(word), 1: word}.get(count, 0x0F0)
            set_lines(memory, lane, 256 * clock + 16 * 13 - 8, start)
            for value, sample in zip(values, range(4 - count, 4)):
                set_lines(memory, lane, 256 * (clock + 1) + 16 * sample - 8, value)
            set_lines(memory, lane, 256 * (clock + 1) + 16 * 4 - 8, word)
            run.violation(lane, 256 * clock + 200, f"event {count} of data record C + 1", lines=0x1FF,
                          edge=256 * clock + 200)
        k += 8
    return clock_of(memory.ck[k])


def distinct_values(count, avoid):
    """Words for earlier events, each different from its neighbours and from the words to avoid."""
    values = []
    for value in (0x155, 0x0AA, 0x1F0, 0x00F, 0x133, 0x0CC):
        if len(values) == count:
            break
        if value not in avoid and (not values or value != values[-1]):
            values.append(value)
    return values


def oldest_pattern_cases(run, first):
    """Per lane, the ringing strobe of the oldest record cases with alternate lines changing at named event
    0 to 3 of data record C - 2. Then ringing that carries its fourth crossing from sample 6, 7 or 8, whose
    window reaches back to samples 6 to 8 of data record C - 1 and no earlier. The cases are spaced so that
    their eight records a case do not outrun the link."""
    memory = run.memory
    k = memory.edge(256 * first)
    late = [(6, 6), (7, 6), (7, 7), (8, 6), (8, 7), (8, 8)]
    for number in range(4 + len(late)):
        while (memory.first_edge(k, "write", 0, 0) + 40) % 256 >= 64:
            k += 1
        ring = clock_of(memory.first_edge(k, "write", 0, 0) + 40)
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            lines = (0x155, 0x0AA)[(number + lane) % 2]
            word = 0x1FF if number % 4 >= 2 else 0
            if number < 4:
                count = (number + lane) % 4
                crafted_clock(memory, lane, ring, {0: HIGH, 2: HIGH}, preamble=4)
                values = distinct_values(count - 1, (word, word ^ lines)) + [word ^ lines] if count else []
                if count <= 1:
                    set_lines(memory, lane, 256 * (ring - 2) + 16 * 15 - 8, word ^ lines if count == 0 else word)
                for value, sample in zip(values, range(2, 8, 2)):
                    set_lines(memory, lane, 256 * (ring - 1) + 16 * sample - 8, value)
                sample = 12 + (number + lane) % 4
                set_lines(memory, lane, 256 * (ring - 1) + 16 * sample - 8, word)
                carried = 256 * ring + 40
                run.violation(lane, carried, f"alternate lines at event {count} of data record C - 2",
                              lines=lines, edge=carried)
                run.violation(lane, 256 * ring - 8, f"alternate lines at event {count} of data record C - 1",
                              lines=lines, edge=256 * ring - 8)
            else:
                fourth, sample = late[number - 4]
                crafted_clock(memory, lane, ring, {j: HIGH for j in [0, 1] + list(range(4, fourth))}, preamble=4)
                set_lines(memory, lane, 256 * ring + 16 * sample - 8, lane_word(memory, lane) ^ lines)
                carried = 256 * ring + 16 * fourth - 8
                run.violation(lane, carried, f"sample {sample} of data record C - 1 at a carried edge from "
                              f"sample {fourth}", lines=lines, edge=carried)
        k += 12
    return clock_of(memory.ck[k])


def newest_pattern_cases(run, first):
    """Per lane, the cases of data record C + 1 with alternate lines changing at named event 0 to 3, and a
    falling edge at 200, 216, 232 or 234 fine units, so that the window after it starts at sample 4, 5, 6
    or 7 of that record. The falling edge is the second edge of its clock, and in the last eight cases the
    first, with its rising edge at sample 14 of the clock before."""
    memory = run.memory
    k = memory.edge(256 * first)
    falls = [(13, HIGH, 4), (14, HIGH, 5), (15, HIGH, 6), (15, 255, 7)]
    for number in range(16):
        fall, before, sample = falls[number % 4]
        long = number >= 8
        if long:
            while not 16 * 13 <= memory.first_edge(k, "write", 0, 0) % 256 < 16 * 15:
                k += 1
            clock = clock_of(memory.first_edge(k, "write", 0, 0)) + 1
        else:
            while not 16 * (fall - 5) <= memory.first_edge(k, "write", 0, 0) % 256 < 16 * (fall - 3):
                k += 1
            clock = clock_of(memory.first_edge(k, "write", 0, 0))
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            count = (number + lane) % 4
            lines = (0x155, 0x0AA)[number // 4 % 2]
            word = 0x1FF if lane % 2 else 0
            levels = {j: HIGH for j in range(0 if long else fall - 5, fall)}
            levels[fall - 1] = before
            crafted_clock(memory, lane, clock, levels, preamble=2 if long else 8)
            if long:
                crafted_clock(memory, lane, clock - 1, {14: HIGH, 15: HIGH})
            edge = 256 * clock + 16 * fall - model.interpolate(before, LOW, False, 176, 80)
            values = distinct_values(count - 1, (word, word ^ lines)) + [word ^ lines] if count else []
            start = {0: word ^ lines, 1: word}.get(count, 0x0F0)
            set_lines(memory, lane, 256 * clock + 16 * (fall - 3) - 8, start)
            gap = 1 if sample == 7 else 0
            for value, position in zip(values, range(sample - gap - count, sample - gap)):
                set_lines(memory, lane, 256 * (clock + 1) + 16 * position - 8, value)
            set_lines(memory, lane, 256 * (clock + 1) + 16 * sample - 8, word)
            run.violation(lane, edge, f"alternate lines at event {count}, sample {sample} of data record C + 1",
                          lines=lines, edge=edge)
        k += 8
    return clock_of(memory.ck[k])


def early_slot_cases(run, first):
    """Per lane, a read strobe that rings in the first samples of its clock, so that the third slot holds an
    edge at 21 fine units. With a read window from 127 to 60 fine units before the edge, a transition in
    data record C - 1 lies in the windows of all three slots."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(4):
        while not 4 <= memory.first_edge(k, "read", 0, 0) % 256 < 24:
            k += 1
        clock = clock_of(memory.first_edge(k, "read", 0, 0))
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        memory.access(k, "read", 2, per_lane=per_lane)
        for lane in range(LANES):
            crafted_clock(memory, lane, clock, {0: HIGH, 1: 80, 2: 255}, preamble=12)
            sample = 10 + number % 2 * 2
            lines = 0x0FF if number < 2 else 1 << (number + lane) % 8
            set_lines(memory, lane, 256 * (clock - 1) + 16 * sample - 8, lane_word(memory, lane) ^ lines)
            run.violation(lane, 256 * clock, f"read transition at sample {sample} of record C - 1", edges=3)
        k += 8
    return clock_of(memory.ck[k])


def split_crossing_cases(run, first):
    """Per lane, a write strobe with a glitch low just before its falling edge, so that its clock holds one
    crossing in samples 8 to 11 and three in samples 12 to 15, the last of them carried. A transition in
    the window of the carried edge alone shows that the fourth crossing was counted."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(4):
        rise = 8 + number
        while not 16 * rise - 16 <= memory.first_edge(k, "write", 0, 0) % 256 < 16 * rise:
            k += 1
        clock = clock_of(memory.first_edge(k, "write", 0, 0))
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            levels = {j: HIGH for j in range(rise, 12)}
            levels[13] = HIGH
            crafted_clock(memory, lane, clock, levels)
            lines = 0x1FF if number % 2 else 1 << (number + lane) % 9
            set_lines(memory, lane, 256 * clock + 16 * 14 - 8, lane_word(memory, lane) ^ lines)
            run.violation(lane, 256 * clock + 216, "transition at the carried edge of a split clock",
                          carried=True, edge=256 * clock + 216)
        k += 8
    return clock_of(memory.ck[k])


def train_start_cases(run, first):
    """Per lane, write trains that start at the edge of what the preamble tracker accepts, with a violation
    later in the burst: a first rising crossing at sample 15 after three samples between the thresholds,
    and a preamble of exactly PREAMBLE low samples that ends at sample 13."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(6):
        slow = number < 4
        low, high = (228, 244) if slow else (200, 224)
        while not low <= memory.first_edge(k, "write", 0, 0) % 256 < high:
            k += 1
        clock = clock_of(memory.first_edge(k, "write", 0, 0))
        beats = {lane: 1 + (number + lane) % 3 for lane in range(LANES)}
        per_lane = {lane: {"moves": {(beats[lane], (number + lane) % 8): 4}} for lane in range(LANES)}
        bursts = memory.access(k, "write", 4, per_lane=per_lane)
        for lane in range(LANES):
            if slow:
                crafted_clock(memory, lane, clock, {12: 100, 13: 128, 14: 160, 15: HIGH})
                note = "write train started after a slow rise"
            else:
                levels = {j: TRI for j in range(6)}
                levels.update({14: HIGH, 15: HIGH})
                crafted_clock(memory, lane, clock, levels, preamble=0)
                note = "write train after a preamble of exactly PREAMBLE samples"
            run.violation(lane, bursts[lane].edges[beats[lane]], note)
        k += 8
    return clock_of(memory.ck[k])


def falling_mid_cases(run, first):
    """Per lane, write bursts whose falling edge has one or two samples between the thresholds just before
    its crossing, at several sample phases, with a transition inside that edge's window. The level must
    hold over the middle samples and fall at the first low one."""
    memory = run.memory
    k = memory.edge(256 * first)
    for target, middle in ((14, 2), (13, 1), (6, 2), (9, 1)):
        while round((memory.first_edge(k, "write", 0, 0) + TCK / 2) / 16) % 16 != target:
            k += 1
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            m = round(bursts[lane].edges[1] / 16)
            levels = (HIGH, 150, 100, LOW) if middle == 2 else (HIGH, 100, LOW, LOW)
            for j, level in zip(range(m - 1 - middle, m + 3 - middle), levels):
                memory.samples[lane][16 * j] = level
            set_lines(memory, lane, 16 * m - 8, lane_word(memory, lane) ^ (1 << (target + lane) % 9))
            run.violation(lane, 16 * m - 15, f"falling edge after {middle} middle samples at sample {m % 16}",
                          edge=16 * m - 15)
        k += 6
    return clock_of(memory.ck[k])


def carried_edges(run):
    """Bus times of the strobe edges that the model carries into the next clock. The noise generator is
    put back afterwards, so that the final rendering draws the same noise up to the first later change."""
    state = run.stimulus.random.getstate()
    cycles = run.stimulus.render(run.memory)
    run.stimulus.random.setstate(state)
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
    run = Run("strobe", 2370, seed=31)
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
    for lane in range(LANES):
        for index, edge in enumerate(edge for number, edge in carried if number == lane):
            if index % 2 == 0:
                memory.pulse(lane, (index + lane) % 8, edge + 2, 20)
                run.violation(lane, edge, "transition at a carried edge", carried=True)

    # Strobe glitches: three crossings and a glitch in one clock leave a crossing with no slot. Every
    # lane has a glitch to a low level and one to a high level.
    k += 6
    for number in range(8):
        lane = number % LANES
        while (memory.first_edge(k, "write", lane, 0) % 256) > 60:
            k += 1
        per_lane = {lane: {"beats": hold_data(memory, lane)}}
        bursts = memory.access(k, "write", 4, per_lane=per_lane)
        edges = bursts[lane].edges
        clocks = [clock_of(t) for t in edges]
        first = next(i for i in range(len(edges) - 2) if clocks[i] == clocks[i + 2])
        if (number // LANES + lane) % 2 == 0:
            memory.strobe_glitch(lane, edges[first] + 34, 60, 24)
        else:
            memory.strobe_glitch(lane, edges[first + 1] + 34, 200, 24)
        run.unresolved(lane, edges[first], "strobe glitch")
        k += 12

    # Seamless reads, seamless writes, and a read train that runs into a write, with violations in the
    # later bursts of every lane
    k += 6
    for kind in ("read", "write"):
        offset = 50 if kind == "read" else 4
        for number in range(4):
            beats = {lane: (number + lane) % 4 for lane in range(LANES)}
            planted = range(LANES) if number else []
            per_lane = {lane: {"moves": {(beats[lane], (3 + lane) % 8): offset}} for lane in planted}
            bursts = memory.access(k, kind, 4, per_lane=per_lane)
            for lane in planted:
                run.violation(lane, bursts[lane].edges[beats[lane]], f"seamless {kind} {number + 1}")
            k += 2
        k += 12
    for number, kind in enumerate(("read", "read", "write", "write")):
        offset = 50 if kind == "read" else 4
        beats = {lane: 1 + (number + lane) % 3 for lane in range(LANES)}
        bursts = memory.access(k, kind, 4, per_lane={lane: {"moves": {(beats[lane], (5 + lane) % 8): offset}}
                                                     for lane in range(LANES)})
        for lane in range(LANES):
            run.violation(lane, bursts[lane].edges[beats[lane]], f"{kind} in a read-to-write train")
        k += 2 if number != 1 else 4

    # A glitch just after a rising edge, so that its rising crossing is the second or third of its clock
    # at every sample, with crafted samples and a transition at it
    stop = glitch_sweep(run, clock_of(memory.ck[k]) + 12, 24, Coverage(32))

    # A clock whose crossings split one to three across its halves, falling edges over middle samples,
    # and trains that start at the limits of the preamble tracker
    stop = split_crossing_cases(run, stop + 4)
    stop = falling_mid_cases(run, stop + 4)
    stop = train_start_cases(run, stop + 4)

    # Train ends at every sample, a preamble with an idle word in it, an armed start held over mid-level
    # samples, and crossing samples on the thresholds
    stop = tristate_split_cases(run, stop + 4)
    stop = idle_preamble_cases(run, stop + 4)
    stop = armed_gap_cases(run, stop + 4)
    stop = threshold_cases(run, stop + 4)

    # Preambles of each lane a little shorter and a little longer than its own PREAMBLE setting, then
    # exactly as long and one sample short, and long settings with runs over several clocks
    stop = preamble_sweep(run, stop + 44, (18, 10, 21, 13), 24)
    stop = preamble_bound_cases(run, stop + 44, (8, 11, 9, 10))
    stop = preamble_bound_cases(run, stop + 44, (63, 60, 52, 48), long=True)
    stimulus.packet(stop + 40, STATUS_REQUEST, 0)
    assert stop < stimulus.length - 90, stop
    return run


def glitch_sweep(run, first, count, coverage):
    """Isolated BL2 writes on every lane, each with a glitch to a low level just after its rising edge. The
    glitch's rising crossing has crafted samples and a transition inside its window. Returns the cycle
    after the last burst."""
    memory = run.memory
    for lane in range(LANES):
        memory.set_noise(lane, 256 * (first - 8), 0)
        memory.ramp[lane] = 16.0
    k = memory.edge(256 * first)
    for number in range(count):
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        for lane, burst in bursts.items():
            rise = burst.edges[0]
            own = [math.ceil((rise + CROSSING_LAG) / 16)]
            start, width = rise + 20, 36
            m = math.ceil((start + width - 2 + 4 * (176 - LOW) / (HIGH - LOW)) / 16)
            own.append(math.ceil((start - 2 + 4 * (HIGH - 80) / (HIGH - LOW)) / 16))
            slot = sum(1 for n in own if n // 16 == m // 16 and n < m)
            key = (lane, slot, m % 16, True)
            _, (p, s, mask) = coverage.pair(key, True, previous_limit=80)
            coverage.take_pair(key, mask)
            memory.strobe_glitch(lane, start, p, width)
            memory.samples[lane][16 * (m - 1)] = p
            memory.samples[lane][16 * m] = s
            edge = 16 * m - model.interpolate(p, s, True, 176, 80)
            sample = math.ceil((edge + 4) / 16)
            set_lines(memory, lane, 16 * sample - 8, invert(lane_word(memory, lane)))
            run.violation(lane, edge, f"transition at a glitch crossing, slot {slot} at sample {m % 16}",
                          lines=0x1FF, edge=edge)
        k += 7
    for lane in range(LANES):
        memory.set_noise(lane, memory.ck[k] + 1024, 2)
    return clock_of(memory.ck[k]) + 4


def preamble_sweep(run, packet, lengths, count):
    """Per-lane PREAMBLE settings and isolated writes whose preambles are two samples shorter, at every
    sample phase, and then two samples longer. Only the longer ones start a train and are checked. The
    first rising edge takes one to eight samples, so the preamble must hold over mid-level samples."""
    stimulus, memory = run.stimulus, run.memory
    stimulus.configure(packet, [(lane_address(lane, PREAMBLE), length) for lane, length in enumerate(lengths)])
    k = memory.edge(256 * (packet + 52))
    for number in range(count):
        longer = number >= 16
        beats = {lane: 1 + (number + lane) % 3 for lane in range(LANES)}
        lead = 16.0 * (1 + (number + 3) % 8)
        extra = (lead - 16) * (0.5 - (80 - LOW) / (HIGH - LOW))
        per_lane = {lane: {"preamble": 16 * (length + (2 if longer else -2)) + 5 + extra, "lead": lead,
                           "moves": {(beats[lane], (number + lane) % 8): 4}} for lane, length in enumerate(lengths)}
        bursts = memory.access(k, "write", 4, per_lane=per_lane)
        for lane in range(LANES):
            edge = bursts[lane].edges[beats[lane]]
            if longer:
                run.violation(lane, edge, f"write after a preamble of {lengths[lane] + 2} samples")
            else:
                run.unchecked(lane, edge, f"write after a preamble of {lengths[lane] - 2} samples")
        k += 7
    return clock_of(memory.ck[k])


def crossing_sample(time):
    """First sample past the far threshold on a ramp of either direction centred at a time."""
    return math.ceil((time + CROSSING_LAG) / 16)


def crossing_samples(burst):
    """Bus time of the sample at which each edge of a burst crosses, which places it in its clock."""
    return [16 * crossing_sample(t) for t in burst.edges]


def tristate_split_cases(run, first):
    """Per lane, write bursts whose postamble turns to mid level for three or four samples and then rises
    again for a short pulse with transitions at both of its edges. Four mid samples end the train at
    whichever sample the fourth falls, and wherever the clock boundary splits them, so the pulse is not
    checked. After three the train goes on, and the pulse's rising edge lies in its burst's extent and is
    checked."""
    memory = run.memory
    k = memory.edge(256 * first)
    cases = [(4, last) for last in range(16)] + [(3, 0), (3, 1), (3, 2), (3, 9)]
    for number, (middle, last) in enumerate(cases):
        while (last - middle + 1 - crossing_sample(memory.first_edge(k, "write", 0, 0) + TCK / 2)) % 16 not in (1, 2):
            k += 1
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        fall = crossing_sample(bursts[0].edges[1])
        stop = fall + (last - middle + 1 - fall) % 16 + middle - 1
        levels = [HIGH] * 3 + [LOW] * (stop - middle + 1 - fall) + [TRI] * middle + [HIGH] * 4 + [LOW] * 2
        rise, drop = 16 * (stop + 1) - 15, 16 * (stop + 5) - 8
        for lane in range(LANES):
            for j, level in enumerate(levels + [TRI] * 6):
                memory.samples[lane][16 * (fall - 3 + j)] = level
            set_lines(memory, lane, rise + 7, lane_word(memory, lane) ^ (1 << (number + lane) % 8))
            set_lines(memory, lane, drop, lane_word(memory, lane) ^ 0x1FF)
            if middle == 4:
                run.quiet(lane, 16 * (stop + 1), f"pulse after four mid samples ending at sample {last}")
                run.quiet(lane, 16 * (stop + 5), f"pulse after four mid samples ending at sample {last}")
            else:
                run.violation(lane, rise, f"pulse after three mid samples ending at sample {last}", edge=rise)
        k += 8
    return clock_of(memory.ck[k])

def threshold_cases(run, first):
    """Per lane, isolated writes whose rising crossing sample equals the high threshold and whose falling
    crossing sample equals the low threshold, at every sample phase, each with a transition at one of the
    two edges. A sample on a threshold is past it, so each edge lies at its own sample."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(32):
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2]} for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            rise, fall = (crossing_sample(t) for t in bursts[lane].edges)
            for j in range(rise - 3, fall + 3):
                memory.samples[lane][16 * j] = HIGH if rise < j < fall else LOW
            memory.samples[lane][16 * rise] = 176
            memory.samples[lane][16 * fall] = 80
            m = rise if number < 16 else fall
            edge = 16 * m - model.interpolate(LOW if m == rise else HIGH, 176 if m == rise else 80, m == rise, 176, 80)
            set_lines(memory, lane, 16 * m - 8, lane_word(memory, lane) ^ (1 << (number + lane) % 9))
            run.violation(lane, edge, f"{'rising' if m == rise else 'falling'} crossing on the threshold at "
                          f"sample {m % 16}", edge=edge)
        k += 7
    return clock_of(memory.ck[k])


def idle_preamble_cases(run, first):
    """Per lane, a run of low samples interrupted by an idle word, followed by a write. The idle word adds
    nothing to the run, so a run of PREAMBLE - 1 valid samples starts no train and one of PREAMBLE does."""
    stimulus, memory = run.stimulus, run.memory
    k = memory.edge(256 * first)
    for number in range(8):
        target = 1 + number // 2
        exact = number % 2 == 1
        while crossing_sample(memory.first_edge(k, "write", 0, 0)) % 16 != target:
            k += 1
        beats = {lane: (number + lane) % 8 for lane in range(LANES)}
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2], "moves": {(1, beats[lane]): 4}}
                    for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        idle = clock_of(16 * crossing_sample(bursts[0].edges[0])) - 1
        stimulus.idle.add(idle)
        for lane in range(LANES):
            m = crossing_sample(bursts[lane].edges[0])
            assert clock_of(16 * m) == idle + 1, (lane, m, idle)
            before = 8 - (0 if exact else 1) - m % 16
            for j in range(16 * (idle - 1) - 12, 16 * (idle + 1) + m % 16):
                if j >= 16 * idle:
                    level = LOW
                else:
                    level = LOW if j >= 16 * idle - before else TRI
                memory.samples[lane][16 * j] = level
            memory.samples[lane][16 * m] = HIGH
            if exact:
                run.violation(lane, bursts[lane].edges[1], "write after a preamble that spans an idle word")
            else:
                for time in crossing_samples(bursts[lane]):
                    run.unchecked(lane, time, "write after a preamble one sample short with an idle word in it")
        k += 8
    return clock_of(memory.ck[k])


def preamble_bound_cases(run, packet, lengths, long=False):
    """Per-lane PREAMBLE settings and isolated writes after a run of exactly PREAMBLE low samples, which
    starts a train, or PREAMBLE - 1, which does not. The run ends at every sample phase, right before the
    rising crossing or one mid-level sample before it, so that the sample before the run falls in every
    position of its clock or of the clock before. Steps of 7 CK move the rising crossing through all 16
    sample phases. With long settings the run spans four clocks or more, so that the run counter holds 32
    or more when the crossing's clock starts, and steps of 13 CK move the crossing back by one sample a
    case. The last cases have runs of over 64 samples, which fill the run counter."""
    stimulus, memory = run.stimulus, run.memory
    stimulus.configure(packet, [(lane_address(lane, PREAMBLE), length) for lane, length in enumerate(lengths)])
    k = memory.edge(256 * (packet + 52))
    for number in range(24 if long else 48):
        if long:
            kind = 1 if number < 16 else (0, 2)[number % 2]
            ramp = number in (19, 20)
        else:
            kind = 1 - number // 16 if number < 32 else number % 2
            ramp = number >= 32
        beats = {lane: (number + lane) % 8 for lane in range(LANES)}
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2], "moves": {(1, beats[lane]): 4}}
                    for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            m = crossing_sample(bursts[lane].edges[0])
            length = {0: lengths[lane] - 1, 1: lengths[lane], 2: 70 + number}[kind]
            last = m - 1 - ramp
            for j in range(last - length - 12, m):
                memory.samples[lane][16 * j] = LOW if j > last - length else TRI
            if ramp:
                memory.samples[lane][16 * (m - 1)] = 150
            memory.samples[lane][16 * m] = HIGH
            note = f"write after {length} low samples against a PREAMBLE of {lengths[lane]}"
            if kind:
                run.violation(lane, bursts[lane].edges[1], note)
            else:
                for time in crossing_samples(bursts[lane]):
                    run.unchecked(lane, time, note)
        k += 13 if long else 7
    return clock_of(memory.ck[k])


def armed_gap_cases(run, first):
    """Per lane, a run of PREAMBLE low samples that ends with its clock, then mid-level samples up to a
    rising crossing at every sample of the next clock, or a whole clock of them and a crossing at sample 0
    of the clock after. The run keeps the start armed over the mid-level samples, however many, and the
    write is checked."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(16):
        beats = {lane: (number + lane) % 8 for lane in range(LANES)}
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2], "moves": {(1, beats[lane]): 4}}
                    for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            m = crossing_sample(bursts[lane].edges[0])
            middle = m % 16 or 16
            for j in range(m - middle - 20, m):
                memory.samples[lane][16 * j] = TRI if j >= m - middle or j < m - middle - 8 else LOW
            memory.samples[lane][16 * m] = HIGH
            run.violation(lane, bursts[lane].edges[1], f"write after {middle} mid samples from an armed start")
        k += 7
    return clock_of(memory.ck[k])


def restarted_run_cases(run, first):
    """Per lane, a run of 12 low samples, then 6 mid-level samples, a new run of one or two low samples that
    ends at every sample of its clock, and 11 to 26 mid-level samples up to the rising crossing of a write.
    The new run replaces the long one, so the write starts no train against a PREAMBLE of 8. The same
    shape without the new run keeps the long one over all the mid-level samples, and that write is
    checked."""
    memory = run.memory
    k = memory.edge(256 * first)
    for number in range(48):
        short, target = (0, 1, 2)[number % 3], number // 3
        beats = {lane: (number + lane) % 8 for lane in range(LANES)}
        per_lane = {lane: {"beats": hold_data(memory, lane)[:2], "moves": {(1, beats[lane]): 4}}
                    for lane in range(LANES)}
        bursts = memory.access(k, "write", 2, per_lane=per_lane)
        for lane in range(LANES):
            m = crossing_sample(bursts[lane].edges[0])
            end = m - 12 - (m - 12 - target) % 16
            long_end = end - short - 6 if short else end
            levels = {j: TRI for j in range(long_end - 24, m)}
            levels.update({j: LOW for j in range(long_end - 11, long_end + 1)})
            levels.update({j: LOW for j in range(end - short + 1, end + 1)})
            for j, level in levels.items():
                memory.samples[lane][16 * j] = level
            memory.samples[lane][16 * m] = HIGH
            if short:
                note = f"write after a new run of {short} ending at sample {target}, {m - 1 - end} mid samples"
                for time in crossing_samples(bursts[lane]):
                    run.unchecked(lane, time, note)
            else:
                note = f"write after 12 low samples ending at sample {target}, {m - 1 - end} mid samples"
                run.violation(lane, bursts[lane].edges[1], note)
        k += 8
    return clock_of(memory.ck[k])


def preamble_hold():
    """Runs of low samples restarted after mid-level samples, ahead of isolated writes."""
    run = Run("preamble_hold", 420, seed=191)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=1, extra=[(BROADCAST + WRITE_WINDOW, window(12, 12))]))
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    stop = restarted_run_cases(run, n0 + 64)
    assert stop < stimulus.length - 60, stop
    return run


def lpddr():
    run = Run("lpddr", 1690, seed=41)
    stimulus, memory = run.stimulus, run.memory
    memory.cas, memory.write_latency = 3, 1
    n0 = stimulus.reset(0, 4)
    stimulus.configure(n0, ddr2_setup(code=0, cas=3, write=1))
    quiet = 256 * (n0 + 420)
    resume = memory.run_clock(37.0, quiet)
    # Three CK edges two to four samples apart in every second clock, for three READs with the third at
    # samples 4 to 15
    first_three = clock_of(resume) + 2
    for number in range(24):
        third = 4 + number % 12
        step = 2 if third < 8 else 4
        for sample in (third - 2 * step, third - step, third):
            memory.ck.append(256 * (first_three + 2 * number) + 16 * sample - 2)
            memory.ck_half.append(8 * step)
    resume = memory.run_clock(256 * (first_three + 50), 256 * (first_three + 110))
    second_fast = resume
    resume = memory.run_clock(resume, resume + 116 * 256, 86)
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

    # CAS latency 6 with a read on every CK edge, so that a burst's own descriptor is the sixth or
    # seventh newest when its edges are checked
    change = clock_of(memory.ck[k]) + 48
    stimulus.packet(change, LATENCY, latency(6, 1))
    memory.cas = 6
    k = memory.edge(256 * (change + 52))
    for number in range(60):
        per_lane = {}
        if number % 2:
            lane = (number // 2) % LANES
            per_lane[lane] = {"moves": {(1, number % 8): 50}}
        bursts = memory.access(k, "read", 2, per_lane=per_lane)
        if per_lane:
            run.violation(lane, bursts[lane].edges[1], f"read {number} with CL 6, descriptor deep in the list")
        k += 1
    memory.cas = 3
    change = clock_of(memory.ck[k]) + 50
    stimulus.packet(change, LATENCY, latency(3, 1))
    assert 256 * (change + 40) < quiet, change

    # Three READs in each of 24 clocks, and later a READ on every CK edge while CK runs at 86 fine
    # units, which puts three in almost every clock for 116 clocks, so that the top status shows more
    # than 16 and then more than 128 commands dropped
    for start, clocks, request in ((256 * first_three - 16, 48, first_three + 76),
                                   (second_fast, 116, clock_of(second_fast) + 146)):
        k = memory.edge(start)
        while memory.ck[k] < start + 256 * clocks - 128:
            memory.command(k, "read")
            k += 1
        stimulus.packet(request, STATUS_REQUEST, 0)
    k -= 1

    # A write 258 clocks after those reads, with no command between: the reads are still among the
    # eight most recent descriptors, and a matcher that keeps only 8 bits of their clock would take
    # them for commands of two clocks before and check the write's edges with the read window
    decode = 16 * math.ceil(memory.ck[k] / 16)
    k = memory.edge(decode + 256 * 258 + 60 - TCK - TCK // 2)
    bursts = memory.access(k, "write", 2)
    for lane in range(LANES):
        memory.pulse(lane, 3, bursts[lane].edges[0] + 34, 16)
        run.clean(lane, bursts[lane].edges[0], "write 258 clocks after the last descriptors")

    # Edges on the bounds of a burst's extent, with up to seven newer descriptors in the list
    change = clock_of(bursts[0].edges[-1]) + 50
    stimulus.configure(change, [(LATENCY, latency(9, 9)), (BROADCAST + LANE_CK_PERIOD, TCK)])
    memory.cas, memory.write_latency = 9, 9
    stop = extent_bound_cases(run, change + 52)
    for code in (2, 3):
        stimulus.packet(stop + 44, BURST, burst_register(code))
        stop = long_extent_cases(run, stop + 96, code)
    assert stop < stimulus.length - 60, stop
    return run


def long_extent_cases(run, first, code):
    """Per lane, writes of the burst length that BURST sets, BL8 or BL16, whose last edge lies one fine unit
    before the end of their descriptor's extent or on it, with a transition at that edge, and one whose
    last edge is a sample earlier."""
    memory = run.memory
    quarter = TCK >> 2
    k = memory.edge(256 * first)
    for number in range(3):
        start = 16 * (math.ceil(memory.ck[k] / 16) + ((memory.write_latency * TCK + 8) >> 4))
        memory.command(k, "write")
        target = start + (TCK << code) - quarter - (1, 0, 16)[number]
        m = math.ceil(target / 16)
        previous, level = crossing_pair(False, 16 * m - target)
        for lane in range(LANES):
            memory.burst("write", lane, target - (TCK << code) + TCK // 2, 2 << code,
                         beats=[lane_word(memory, lane)] * (2 << code))
            memory.samples[lane][16 * (m - 1)] = previous
            memory.samples[lane][16 * m] = level
            set_lines(memory, lane, 16 * m - 8, lane_word(memory, lane) ^ (1 << (number + lane) % 9))
            note = f"last edge of a BL{2 << code} write {start + (TCK << code) - quarter - target} fine units " \
                   f"before the end of its extent"
            if number == 1:
                run.quiet(lane, 16 * m, note)
            else:
                run.violation(lane, target, note, edge=target)
        k += (1 << code) + 12
    return clock_of(memory.ck[k])


def crossing_pair(rising, fraction):
    """Sample before a crossing to a full high or low level that interpolates to a fraction."""
    level = HIGH if rising else LOW
    for previous in range(81, 176):
        if model.interpolate(previous, level, rising, 176, 80) == fraction:
            return previous, level
    raise ValueError(fraction)


def extent_bound_cases(run, first):
    """Per lane, BL2 writes whose first edge lies exactly on the start of their descriptor's extent, S - Q,
    or one fine unit before it, or whose last edge lies one fine unit before its end, S + D - Q, or on it.
    A transition at the edge violates only where the edge is owned. Between 0 and 7 READ commands without
    bursts follow each write, so its descriptor sits at every depth of the list when the edge is checked.
    Their extents start after the write's edges."""
    memory = run.memory
    quarter = TCK >> 2
    k = memory.edge(256 * first)
    for number in range(32):
        newer = number % 8
        lower = number // 8 % 2 == 0
        inside = number < 16
        start = 16 * (math.ceil(memory.ck[k] / 16) + ((memory.write_latency * TCK + 8) >> 4))
        memory.command(k, "write")
        for i in range(newer):
            memory.command(k + i + (1 if lower else 2), "read")
        if lower:
            target = start - quarter - (0 if inside else 1)
            first_edge = target
        else:
            target = start + TCK - quarter - (1 if inside else 0)
            first_edge = target - TCK // 2
        m = math.ceil(target / 16)
        previous, level = crossing_pair(lower, 16 * m - target)
        for lane in range(LANES):
            memory.burst("write", lane, first_edge, 2, beats=hold_data(memory, lane)[:2])
            memory.samples[lane][16 * (m - 1)] = previous
            memory.samples[lane][16 * m] = level
            set_lines(memory, lane, 16 * m - 8, lane_word(memory, lane) ^ (1 << (number + lane) % 9))
            bound = "start" if lower else "end"
            note = f"write {'inside' if inside else 'outside'} the {bound} of its extent, {newer} newer descriptors"
            if inside:
                run.violation(lane, target, note, edge=target)
            else:
                run.quiet(lane, 16 * m, note)
        k += 12 + newer
    return clock_of(memory.ck[k])


def deskew():
    run = Run("deskew", 2550, seed=51)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))

    # Probe delays at the ends of the range on different streams at once, and small ones that are not
    # whole clocks on the others, each configured to match
    settings = [(("strobe", 0), lane_address(0, STROBE_DESKEW), 3500, 3500),
                (("strobe", 1), lane_address(1, STROBE_DESKEW), -3520, -3520),
                (("data", 2), lane_address(2, DATA_DESKEW), 220, 3520),
                (("data", 3), lane_address(3, DATA_DESKEW), -220, -3520),
                (("command",), COMMAND_DESKEW, 100, 1600),
                (("strobe", 2), lane_address(2, STROBE_DESKEW), 40, 40),
                (("strobe", 3), lane_address(3, STROBE_DESKEW), -72, -72),
                (("data", 0), lane_address(0, DATA_DESKEW), 3, 48),
                (("data", 1), lane_address(1, DATA_DESKEW), -5, -80)]
    for group, address, value, delay in settings:
        stimulus.set_delay(group, 0, delay)
    stimulus.configure(n0, ddr2_setup(code=1, extra=[(address, value) for _, address, value, _ in settings]))
    ddr2_traffic(run, 256 * (n0 + 70), 256 * (n0 + 720), 4, seed=52, plants=range(10, 200, 20))

    # Idle words without a packet in mid-traffic, single and in pairs, while every stream has a
    # fractional deskew and later while none has. A line that changes during the gap shows as a
    # transition at the first sample after it, which can violate.
    for time in (203, 204, 331, 462, 590, 1300, 1301, 1452):
        stimulus.idle.add(n0 + time)
        for lane in range(LANES):
            run.allowed(lane, 256 * (n0 + time - 18), 256 * (n0 + time + 18), "records next to an idle word")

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

    # The command group alone sets the largest lateness, at the odd values 3 and 9 clocks
    for number, samples in enumerate((56, 152)):
        change = n0 + 2050 + 250 * number
        stimulus.set_delay(("command",), change, 16 * samples)
        stimulus.set_delay(("strobe", 2), change, 0)
        stimulus.packet(change, COMMAND_DESKEW, samples)
        if number == 0:
            stimulus.packet(change + 1, lane_address(2, STROBE_DESKEW), 0)
        ddr2_traffic(run, 256 * (change + 24), 256 * (change + 196), 4, seed=56 + number, plants=range(24, 110, 9))
    return run


def config():
    run = Run("config", 1630, seed=61)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    slow = memory.run_clock(37.0, 256 * (n0 + 1330))
    memory.run_clock(slow, 256 * (stimulus.length + 80), 1000)

    # A packet in the first cycle after rst_n rises is not taken (the word of time 0 comes two cycles
    # later); it has a bad key, so the top status shows whether it was counted.
    stimulus.packet(n0 - 1, CONTROL, 0, key=0x5AC2)
    stimulus.configure(n0, [(CONTROL, 3)] + ddr2_setup(code=1))
    stimulus.packet(n0 + 30, CONTROL, 0, key=0xA5C3)
    stimulus.packet(n0 + 75, STATUS_REQUEST, 0)

    # Every lane's strobe reaches only 160, below its high threshold, until the threshold is lowered. Then
    # every read window is narrowed, and the lanes are disabled and enabled again in two pairs.
    every = range(LANES)
    changes = {
        200: [(lane_address(lane, THRESHOLD), thresholds(150, 80)) for lane in every],
        420: [(lane_address(lane, READ_WINDOW), window(-60, 72)) for lane in every],
        550: [(lane_address(lane, LANE_CONTROL), 0) for lane in (0, 2)],
        650: [(lane_address(lane, LANE_CONTROL), lane in (0, 2)) for lane in every],
        750: [(lane_address(lane, LANE_CONTROL), 1) for lane in (1, 3)],
        880: [(CONTROL, 2)],
        1010: [(CONTROL, 1)],
        1140: [(CONTROL, 3)],
    }
    for time, writes in changes.items():
        stimulus.configure(n0 + time, writes)
    disabled = {0: (550, 650), 2: (550, 650), 1: (650, 750), 3: (650, 750)}

    def quiet(time):
        now = clock_of(time) - n0
        return any(change - 48 <= now <= change + len(writes) + 48 for change, writes in changes.items()) or now < 130

    def plant(count, kind, time):
        lane = count % LANES
        if count % 3 or quiet(time):
            return {}, None
        now = clock_of(time) - n0
        offset = 46 if kind == "read" else 6
        beat = 1 + count % 3

        def after(bursts):
            edge = bursts[lane].edges[beat]
            first, last = disabled[lane]
            if now < 200:
                pass
            elif kind == "read" and now > 420:
                run.clean(lane, edge, "read transition before the new setup limit")
            elif first - 40 <= now <= last + 48:
                pass
            else:
                run.violation(lane, edge, f"{kind} access {count} in lane {lane}")
        return {lane: {"moves": {(beat, count % 8): offset}}}, after

    for lane in every:
        memory.high[lane] = 160
    _, quiet_time = ddr2_traffic(run, 256 * (n0 + 100), 256 * (n0 + 196), 4, seed=62, plants=plant)
    for lane in every:
        memory.high[lane] = HIGH
    ddr2_traffic(run, quiet_time + 2 * TCK, 256 * (n0 + 1290), 4, seed=63, plants=plant)

    # A slow bus, CK at 1000 fine units (28.4 ns) with the largest CAS latency of 15 CK, so that a read
    # burst starts 938 samples (59 clocks) after its command
    stimulus.configure(n0 + 1335, [(CK_PERIOD, 1000), (BROADCAST + LANE_CK_PERIOD, 1000), (LATENCY, latency(15, 5)),
                                   (BROADCAST + READ_WINDOW, window(-32, 72))])
    memory.period, memory.cas = 1000, 15
    k = memory.edge(256 * (n0 + 1390))
    for number in range(8):
        beats = {lane: 1 + (number + lane) % 3 for lane in range(LANES)}
        bursts = memory.access(k, "read", 4, per_lane={lane: {"moves": {(beats[lane], (number + lane) % 8): 50}}
                                                       for lane in range(LANES)})
        for lane in range(LANES):
            run.violation(lane, bursts[lane].edges[beats[lane]], "read starting 59 clocks after its command")
        k += 3 + number % 2
    assert memory.ck[k] + 16 * 1000 < 256 * (stimulus.length - 40)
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


# Disabled lane

def slow_bus(name, cycles, seed):
    """A run on a slow bus, CK at 1000 fine units (28.4 ns) with CL 15 and WL 5, so that a read burst
    starts 59 clocks after its command, past the blanking of a lane enable written a few clocks later."""
    run = Run(name, cycles, seed=seed)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.period, memory.cas, memory.write_latency = 1000, 15, 5
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    stimulus.configure(n0, ddr2_setup(code=1, cas=15, write=5,
                                      extra=[(CK_PERIOD, 1000), (BROADCAST + LANE_CK_PERIOD, 1000)]))
    return run, n0


def planted_access(run, n0, clock, kind, offset, note):
    """A BL4 access at the first CK edge from a clock, with one transition moved into a window in every lane."""
    memory = run.memory
    k = memory.edge(256 * (n0 + clock))
    beats = {lane: 1 + lane % 3 for lane in range(LANES)}
    bursts = memory.access(k, kind, 4, per_lane={lane: {"moves": {(beats[lane], lane): offset}}
                                                 for lane in range(LANES)})
    for lane in range(LANES):
        run.violation(lane, bursts[lane].edges[beats[lane]], f"{note}, lane {lane}")
    assert memory.ck[k] + 16 * 1000 < 256 * (run.stimulus.length - 40)
    return k


def enable_after_read(name, delay):
    """Lane 0 is disabled before the second of three READs and enabled again a number of clocks after its
    command. The burst lies past the blanking of the enable, so it is checked against that command's
    descriptor, which reached the lane while it was disabled."""
    run, n0 = slow_bus(name, 460, seed=101)
    stimulus, memory = run.stimulus, run.memory
    planted_access(run, n0, 60, "read", 50, "read before the disable")
    stimulus.packet(n0 + 180, lane_address(0, LANE_CONTROL), 0)
    k = planted_access(run, n0, 200, "read", 50, "read whose command comes while lane 0 is disabled")
    stimulus.packet(clock_of(memory.ck[k]) + delay, lane_address(0, LANE_CONTROL), 1)
    planted_access(run, n0, 300, "read", 50, "read after the enable")
    return run


def lane_enable():
    return enable_after_read("lane_enable", 9)


# The enable comes 11 clocks after the command, the latest that keeps the burst, 59 clocks after
# the command, outside the 48 clocks that the expectation ignores after a packet
def lane_enable_late():
    return enable_after_read("lane_enable_late", 11)


def lane_enable_long():
    """Lane 0 is disabled for about 160 clocks while the entry of a READ is still in its descriptor list,
    and enabled again 268 clocks after that command. A WRITE burst then starts where the READ's burst
    would lie 256 clocks later, with one transition 15 fine units after an edge, inside the write window
    (20, 20) and outside the read window (-32, 72). It must be checked as a write."""
    run, n0 = slow_bus("lane_enable_long", 620, seed=103)
    stimulus, memory = run.stimulus, run.memory
    k = planted_access(run, n0, 60, "read", 50, "read before the disable")
    read_start = memory.first_edge(k, "read", 0, 0)
    stimulus.packet(n0 + 170, lane_address(0, LANE_CONTROL), 0)
    stimulus.packet(n0 + 60 + 256 + 12, lane_address(0, LANE_CONTROL), 1)
    write_k = memory.edge(read_start + 256 * 256 - memory.write_latency * memory.period)
    planted_access(run, n0, clock_of(memory.ck[write_k]) - n0, "write", 15, "write after the long disable")
    return run


# Register writes in traffic

def quiet_strobes(memory):
    for lane in range(LANES):
        memory.set_noise(lane, -1e18, 0)


def set_strobe_clock(memory, lane, clock, levels):
    """Sets every sample of a clock, from a list of sixteen values or a table by sample over the tri-state level."""
    for j in range(16):
        value = levels[j] if isinstance(levels, (list, tuple)) else levels.get(j, TRI)
        memory.samples[lane][256 * clock + 16 * j] = value


def preamble_write():
    """A PREAMBLE write between a run of low samples and the rising crossing after it, with mid-level samples
    in between. The crossing is judged against the PREAMBLE in force when it comes: a run of 2 after a raise
    from 0 to 3 starts no train, and a run of 3 after a fall from 8 to 3 starts one. Lane 1 has runs of 4 and
    10 samples, which start a train with either value."""
    run = Run("preamble_write", 900, seed=111)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(170, 90)),
        (BROADCAST + WRITE_WINDOW, window(60, 60)),
        (BROADCAST + READ_WINDOW, window(60, 60)),
        (BROADCAST + PREAMBLE, 0),
        (BROADCAST + LANE_CK_PERIOD, TCK),
        (LATENCY, latency(3, 2)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(2)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    rise = {7: 220, 8: 220, 9: 220, 10: LOW, 11: LOW}

    def case(start, runs, before, after, note):
        if before is not None:
            stimulus.packet(start - 100, BROADCAST + PREAMBLE, before)
        for lane, length in enumerate(runs):
            set_strobe_clock(memory, lane, start, {j: LOW for j in range(1, 1 + length)})
        stimulus.packet(start + 50, BROADCAST + PREAMBLE, after)
        crossing = start + 200
        edge = 256 * crossing + 16 * 7 - 15
        memory.command(memory.edge(edge - 16 * 33 - 200), "read")
        for lane, length in enumerate(runs):
            set_strobe_clock(memory, lane, crossing, rise)
            memory.toggle(lane, 0, edge - 256, edge + 512)
            if length >= after:
                run.violation(lane, edge, f"{note}, run of {length} against PREAMBLE {after}", edge=edge)
            else:
                run.unchecked(lane, edge, f"{note}, run of {length} against PREAMBLE {after}")

    case(n0 + 100, (2, 4), None, 3, "PREAMBLE raised from 0")
    case(n0 + 500, (3, 10), 8, 3, "PREAMBLE lowered from 8")
    return run


def threshold_write():
    """Lane 0's THRESHOLD alternates between (150, 100) and (200, 60) in traffic. Every strobe word has a rising
    crossing at sample 8 with the first (edge at 117, violated by the data changes at 120 and 136) and none
    with the second. Each record near a write must give the edge of one value or no crossing."""
    run = Run("threshold_write", 1800, seed=121)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(150, 100)),
        (BROADCAST + WRITE_WINDOW, window(60, 60)),
        (BROADCAST + READ_WINDOW, window(60, 60)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(3, 2)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(3)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])

    # BL16 READs every 8 clocks, whose bursts of 32 clocks at a lane CK_PERIOD of 1023 own every edge
    for clock in range(n0 + 20, stimulus.length, 8):
        memory.command(memory.edge(256 * clock), "read")
    word = [LOW] * 7 + [110, 160] + [175] * 7
    first, last = n0 + 30, stimulus.length + 80
    for clock in range(first, last):
        set_strobe_clock(memory, 0, clock, word)
        memory.events[0].append((256 * clock + 120, 1))
        memory.events[0].append((256 * clock + 136, 0))
    run.allowed(0, 256 * first, 256 * last, "edge at 117 in every clock with (150, 100)")

    time = n0 + 100
    gaps = (60, 140, 75, 121, 90, 105, 67, 130, 83, 110, 96, 72, 61, 139, 88, 101)
    for number, gap in enumerate(gaps):
        value = thresholds(200, 60) if number % 2 == 0 else thresholds(150, 100)
        run.either_write(time, lane_address(0, THRESHOLD), value)
        if number % 2 == 1:
            middle = time + gap // 2
            run.violation(0, 256 * middle + 117, "rising edge of (150, 100) between writes", edge=256 * middle + 117)
        time += gap
    assert time + 60 < stimulus.length
    return run


def burst_write():
    """BURST switches between BL2 on CS0 (0x4) and BL16 on CS1 alone (0xB) while READs on CS0 come every third
    clock at CL 2. Lane 0's strobe toggles every 88 fine units and its DQ0 changes at every sample, so every
    owned edge violates. A descriptor built from one BURST value owns one CK of edges (old) or none (new)."""
    run = Run("burst_write", 720, seed=131)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(60, 60)),
        (BROADCAST + READ_WINDOW, window(60, 60)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, TCK),
        (LATENCY, latency(2, 2)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(0)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])

    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    for t in range(first, last, 16):
        memory.samples[0][t] = HIGH if ((t - first) // 88) % 2 else LOW
    memory.toggle(0, 0, first, last)
    for clock in range(n0 + 36, stimulus.length, 3):
        memory.command(memory.edge(256 * clock - 88), "read")
    run.allowed(0, first, last, "violations at the edges of BL2 reads on CS0")

    # The writes fall at each of the three phases of the READs, in both directions
    for number in range(6):
        time = n0 + 100 + 80 * number
        value = burst_register(3, cs0=False, cs1=True) if number % 2 == 0 else burst_register(0)
        run.either_write(time, BURST, value)
    return run


def blanking_loss():
    """More deskew writes than the top's blanking queue and the link buffer hold: 16 while the controller is in
    reset, then 24 two clocks apart while it frees one slot every 40 clocks. Every blanking record must arrive
    in order, or be counted in a loss record of the top."""
    run = Run("blanking_loss", 1000, seed=141, loss_allowed=True)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    stimulus.configure(n0, ddr2_setup(code=1))
    rng = random.Random(142)

    stimulus.hold_controller_reset(n0 + 150, n0 + 399)
    for number in range(16):
        stimulus.packet(n0 + 200 + 3 * number, BROADCAST + STROBE_DESKEW, rng.randint(-100, 100) & 0x1FFF)

    stall = n0 + 480
    for n in range(stall, n0 + 800):
        stimulus.stall[n] = int((n - stall) % 40 != 39)
    for number in range(24):
        stimulus.packet(n0 + 500 + 2 * number, BROADCAST + DATA_DESKEW, rng.randint(0, 15))
    return run


def deskew_blanking(cycle, before, after):
    """First and last strobe record, by cycle, that a deskew write in a cycle blanks, for the largest
    lateness before and after it."""
    return cycle + 5 - before, cycle + (42 if (before - after) % 2 else 33)


def command_window(cycle, before, after):
    """Command clocks next to the matcher time's step after a deskew write, whose descriptors may be lost,
    with a margin of two clocks."""
    return cycle + 20 - max(before, after) - 2, cycle + 24 - min(before, after) + 2


def toggling_strobe(memory, lane, first, last):
    """A strobe that toggles every 88 fine units, with DQ0 changing at every sample."""
    for t in range(first, last, 16):
        memory.samples[lane][t] = HIGH if ((t - first) // 88) % 2 else LOW
    memory.toggle(lane, 0, first, last)


def deskew_write():
    """Lane 0 violates in every clock, with every edge owned by BL16 READs. Deskew writes that change
    nothing lane 0 depends on come at a lateness of 0 and 13 clocks, and lane 2's strobe deskew moves the
    lateness up and down by odd and even steps. The records from 5 - L_old clocks after each packet to
    33 clocks after it (42 for an odd change of the lateness) are blanked, and every record before and
    after that range is checked. Then lane 1 violates in every clock too and its own strobe and data deskew
    change, so that its records after the range are checked with the new alignment and fraction. A status
    request at the end counts no blanked record."""
    run = Run("deskew_write", 1440, seed=151)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(60, 60)),
        (BROADCAST + READ_WINDOW, window(60, 60)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(3, 2)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(3)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    # Lane 0 until lane 1 takes over, since the link carries one record a clock
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    lane_first = 256 * (n0 + 150 + 115 * 8 - 60)
    toggling_strobe(memory, 0, first, lane_first)
    run.allowed(0, first, lane_first, "violations in every clock")

    # Address, value and the largest lateness after the write
    writes = [(lane_address(2, DATA_DESKEW), 0, 0),
              (lane_address(2, STROBE_DESKEW), 3400, 13),
              (lane_address(2, DATA_DESKEW), 0, 13),
              (lane_address(3, DATA_DESKEW), 0, 13),
              (lane_address(2, STROBE_DESKEW), 800, 3),
              (lane_address(2, STROBE_DESKEW), 0, 0),
              (lane_address(2, STROBE_DESKEW), 600, 2),
              (BROADCAST + DATA_DESKEW, 0, 2),
              (lane_address(1, STROBE_DESKEW), 40, 2),
              (lane_address(1, DATA_DESKEW), 25, 2)]
    lateness = 0
    avoid = []
    for number, (address, value, after) in enumerate(writes):
        cycle = n0 + 150 + 115 * number
        run.exact_write(cycle, address, value & 0x1FFF)
        a, b = deskew_blanking(cycle, lateness, after)
        for lane in (0, 1) if number >= 8 else (0,):
            run.blanked(lane, a, b, f"write {number} of {address:#04x}, lateness {lateness} to {after}")
        avoid.append(command_window(cycle, lateness, after))
        lateness = after

    # Lane 1 from before its own deskew writes: a strobe edge every 88 fine units and DQ every 48
    for t in range(lane_first, last, 16):
        memory.samples[1][t] = HIGH if ((t - lane_first) // 88) % 2 else LOW
    value = 0
    for t in range(lane_first + 8, last, 48):
        value ^= 1
        memory.events[9].append((t, value))
    run.allowed(1, lane_first, last, "violations in every clock")
    stimulus.packet(cycle + 110, STATUS_REQUEST, 0)
    assert cycle + 210 < stimulus.length

    # BL16 READs about every 8 clocks, whose bursts of 32 clocks own every edge, none in the command
    # clocks next to a step of the matcher time
    clock = n0 + 20
    while clock < stimulus.length:
        window_hit = [w for w in avoid if w[0] <= clock <= w[1]]
        if window_hit:
            clock = window_hit[0][1] + 1
            continue
        memory.command(memory.edge(256 * clock), "read")
        clock += 8
    return run


def command_deskew_write():
    """A READ at CL 15 on a CK of 1023 fine units, whose burst starts 60 clocks after its command, comes 20
    clocks before a COMMAND_DESKEW write of 208 samples, and another 10 clocks before the write back to 0.
    Lane 3's data deskew of 208 samples holds the lateness at 13. Each burst lies past the blanked records
    at its old alignment and before them at its new one, so no record may check its edges. READs well
    before and after each write are checked."""
    run = Run("command_deskew_write", 900, seed=161)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.period, memory.cas, memory.write_latency = 1023, 15, 5
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(120, 120)),
        (BROADCAST + READ_WINDOW, window(120, 120)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(15, 5)),
        (CK_PERIOD, 1023),
        (BURST, burst_register(0)),
        (lane_address(3, DATA_DESKEW), 208),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at the edges of owned bursts")
    start = (15 * 1023 + 8) >> 4 << 4

    def read(clock, deskew, note, checked):
        """A READ at the first CK edge from a clock, with the burst where a command clock decoded with the
        given command deskew (in clocks) puts it."""
        k = memory.edge(256 * clock)
        memory.command(k, "read")
        burst = memory.ck[k] - 256 * deskew + start
        for edge in range(first + 88 * math.ceil((burst - first) / 88), int(burst + 1023 - 256), 88):
            if checked:
                run.violation(0, edge, note)
            else:
                run.unchecked(0, edge, note)
        return burst

    for number, (value, before) in enumerate(((208, 0), (0, 13))):
        packet = n0 + 200 + 350 * number
        after = value >> 4
        read(packet - 150, before, f"READ before write {number}", True)
        run.exact_write(packet, COMMAND_DESKEW, value)
        a, b = deskew_blanking(packet, 13, 13)
        run.blanked(0, a, b, f"COMMAND_DESKEW write {number}")
        late = 20 if number == 0 else 10
        burst = read(packet - late, before, f"READ {late} clocks before write {number}, old alignment", False)
        assert clock_of(burst) > b + 1 and clock_of(burst) - packet < 48
        read(packet + 60, after, f"READ after write {number}", True)
    return run


def command_deskew_list():
    """Eight BL2 READs at consecutive CK edges before each COMMAND_DESKEW write fill the lane's descriptor
    list. At their old alignment every burst lies past the blanked records, and the new alignment places
    every command at a clock already passed, so no record may check them, whichever entry of the list a
    READ holds when the first record of the new alignment arrives. The writes go from 0 to 16 samples and
    back, with lane 3's data deskew of 208 samples holding the lateness at 13. READs well before and after
    each write are checked."""
    run = Run("command_deskew_list", 900, seed=171)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.period, memory.cas, memory.write_latency = 1023, 15, 5
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(120, 120)),
        (BROADCAST + READ_WINDOW, window(120, 120)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(15, 5)),
        (CK_PERIOD, 1023),
        (BURST, burst_register(0)),
        (lane_address(3, DATA_DESKEW), 208),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at the edges of owned bursts")
    start = (15 * 1023 + 8) >> 4 << 4

    def read(k, deskew, note, checked):
        """A READ at CK edge k, with the burst where a command clock decoded with the given command deskew
        (in clocks) puts it."""
        memory.command(k, "read")
        burst = memory.ck[k] - 256 * deskew + start
        for edge in range(first + 88 * math.ceil((burst - first) / 88), int(burst + 1023 - 256), 88):
            if checked:
                run.violation(0, edge, note)
            else:
                run.unchecked(0, edge, note)
        return burst

    for number, (value, before) in enumerate(((16, 0), (0, 1))):
        packet = n0 + 200 + 350 * number
        after = value >> 4
        read(memory.edge(256 * (packet - 150)), before, f"READ before write {number}", True)
        run.exact_write(packet, COMMAND_DESKEW, value)
        a, b = deskew_blanking(packet, 13, 13)
        run.blanked(0, a, b, f"COMMAND_DESKEW write {number}")
        k = memory.edge(256 * (packet - 22))
        for entry in range(8):
            note = f"READ {entry + 1} of 8 before write {number}, old alignment"
            burst = read(k + entry, before, note, False)
            assert clock_of(burst) > b + 1 and clock_of(memory.ck[k + entry]) - before <= packet + 16 - after
        read(memory.edge(256 * (packet + 60)), after, f"READ after write {number}", True)
    return run


def restart_writes(run, n0):
    """Three DATA_DESKEW writes of lane 3 that step the lateness between 13 and 12. Lane 0 is disabled about
    240 clocks before each and enabled in the cycle in which the write is put in use, and the records of
    the range after the enable's blanking are not reported. Returns each write's cycle, the lateness before
    and after it, and the last record of its range."""
    stimulus = run.stimulus
    lateness = 13
    writes = []
    for number, (value, after) in enumerate(((192, 12), (208, 13), (192, 12))):
        cycle = n0 + 330 + 330 * number
        stimulus.packet(cycle - 239 + 14 * number, lane_address(0, LANE_CONTROL), 0)
        run.exact_write(cycle, lane_address(3, DATA_DESKEW), value)
        run.exact_write(cycle + 15, lane_address(0, LANE_CONTROL), 1)
        a, b = deskew_blanking(cycle, lateness, after)
        enable_last = cycle + 15 + 53 - 19 - after
        assert a < enable_last < b - 3
        run.blanked(0, enable_last + 1, b, f"write {number}, lateness {lateness} to {after}, past the enable's "
                    f"blanking", after_only=True)
        writes.append((cycle, lateness, after, b))
        lateness = after
    return writes


def deskew_restart():
    """Lane 0 violates in every clock, with every edge owned by BL16 READs, and is disabled for about 240
    clocks before each of three deskew writes that step the lateness between 13 and 12. Its enable reaches
    it in the cycle in which the deskew write is put in use, so that the blanking of the enable ends a few
    records before the deskew write's odd step ends its blanked range. Those last records of the range
    are not reported, and the records after it are checked. The disable comes 8, 22 and 36 clocks later in
    the three writes."""
    run = Run("deskew_restart", 1300, seed=181)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(60, 60)),
        (BROADCAST + READ_WINDOW, window(60, 60)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(3, 2)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(3)),
        (lane_address(3, DATA_DESKEW), 208),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations in every clock")
    avoid = [command_window(cycle, before, after) for cycle, before, after, _ in restart_writes(run, n0)]

    # BL16 READs about every 8 clocks, none in the command clocks next to a step of the matcher time
    clock = n0 + 20
    while clock < stimulus.length:
        window_hit = [w for w in avoid if w[0] <= clock <= w[1]]
        if window_hit:
            clock = window_hit[0][1] + 1
            continue
        memory.command(memory.edge(256 * clock), "read")
        clock += 8
    return run


def restart_commands():
    """As deskew_restart, with lane 0 disabled before each of the three writes and enabled as the write is put
    in use, but with a READ or a WRITE on CS0 or CS1 at every second edge of a CK of 1023 fine units, also in
    the command clocks next to each step of the matcher time. At CL and WL of 12 and BL4 each burst starts 48
    clocks after its command and lasts 8 clocks, and the next follows at once, so every edge of lane 0's
    strobe is owned by exactly one burst, whose descriptor is at most the seventh newest. DQ0 changes at every
    sample, and the read and write windows differ. The records after each range that open inside the burst
    of a command next to the step must be checked at their first edge."""
    run = Run("restart_commands", 1300, seed=241)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.period, memory.cas, memory.write_latency = 1023, 12, 12
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(12, 12)),
        (CK_PERIOD, 1023),
        (BURST, burst_register(1, cs1=True)),
        (lane_address(3, DATA_DESKEW), 208),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")
    writes = restart_writes(run, n0)

    rng = random.Random(242)
    start = (12 * 1023 + 8) >> 4
    for k in range(memory.edge(256 * (n0 + 20)), len(memory.ck), 2):
        memory.command(k, rng.choice(("read", "write")), rng.randrange(2))
        sample = math.ceil(memory.ck[k] / 16)
        begin = 16 * (sample + start) - 255
        for cycle, before, after, b in writes:
            low, high = command_window(cycle, before, after)
            if not low <= sample // 16 <= high:
                continue
            for clock in range(max(b + 1, clock_of(begin + 8)), b + 23):
                edge = first_edge(first, clock)
                if begin <= edge < begin + 2046:
                    run.violation(0, edge, f"record {clock - b} after write at cycle {cycle}, burst of the command "
                                  f"in clock {sample // 16 - cycle:+d}", edge=edge)
    return run


def toggling_lines(memory, lane, first, last):
    """A strobe that toggles every 88 fine units, with all eight DQ lines changing at every sample."""
    for t in range(first, last, 16):
        memory.samples[lane][t] = HIGH if ((t - first) // 88) % 2 else LOW
    for line in range(8):
        memory.toggle(lane, line, first, last)


def first_edge(first, clock):
    """Bus time of the first edge in a clock of a strobe from toggling_strobe, as the model places it with
    thresholds of 176 and 80. A crossing at the first sample of a new level lies half a sample before it."""
    t = max(256 * clock, first + 16)
    level = lambda time: ((time - first) // 88) % 2
    while level(t) == level(t - 16):
        t += 16
    return t - 8


def blanking_chain():
    """Six DATA_DESKEW writes of lane 2, 21 clocks apart, keep its present value of 0, so the alignment and
    the lateness stay as they are. Each is put in use while the range of the one before is open, so one
    range runs from record P1 + 5 to P6 + 33, 134 records. Lane 0 violates in every clock, with every edge
    owned by BL16 READs, and every record after the range is checked for the rest of the run."""
    run = Run("blanking_chain", 1400, seed=191)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(170, 90)),
        (BROADCAST + WRITE_WINDOW, window(60, 60)),
        (BROADCAST + READ_WINDOW, window(60, 60)),
        (BROADCAST + PREAMBLE, 2),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(3, 2)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(3, cs1=True)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_lines(memory, 0, first, last)
    run.allowed(0, first, last, "violations in every clock")

    # BL16 READs every 8 clocks, whose bursts of 32 clocks at a lane CK_PERIOD of 1023 own every edge
    for clock in range(n0 + 20, stimulus.length, 8):
        memory.command(memory.edge(256 * clock), "read")

    packets = [n0 + 150 + 21 * number for number in range(6)]
    for packet in packets:
        run.exact_write(packet, lane_address(2, DATA_DESKEW), 0)
    a, b = deskew_blanking(packets[0], 0, 0)[0], deskew_blanking(packets[-1], 0, 0)[1]
    assert b - a + 1 == 134
    run.blanked(0, a, b, "six DATA_DESKEW writes of lane 2, one range of 134 records")

    # The records after the range, beyond the 128 that an 8-bit distance can tell apart
    for clock in range(b + 1, stimulus.length - 60, 16):
        run.violation(0, 256 * clock + 128, f"record {clock - packets[-1]} after the last write")
    return run


def deskew_descriptors():
    """READs on CS0 at every CK edge of a 1023 fine unit CK, with CL 7 and BL2, so that each burst starts 28
    clocks after its command, lasts one CK and is followed at once by the next. Lane 0's strobe toggles every
    88 fine units and DQ0 changes at every sample, so every record has a violation. Lane 3's DATA_DESKEW
    takes the lateness from 13 to 0 and about 260 clocks later back to 13. The commands of the clocks next to
    each step of the matcher time own the first records after the blanked range, and those records must be
    checked against them. Then CL and WL become 6 and CK 960 fine units, where a burst starts 22.5 clocks
    after its command and lasts 3.75, and the lateness falls from 13 to 3."""
    run = Run("deskew_descriptors", 1150, seed=201)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.period, memory.cas, memory.write_latency = 1023, 7, 7
    change = n0 + 700
    resume = memory.run_clock(37.0, 256 * change)
    memory.run_clock(resume, 256 * (stimulus.length + 80), period=960)
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(120, 120)),
        (BROADCAST + READ_WINDOW, window(120, 120)),
        (BROADCAST + PREAMBLE, 0),
        (BROADCAST + LANE_CK_PERIOD, 1023),
        (LATENCY, latency(7, 7)),
        (CK_PERIOD, 1023),
        (BURST, burst_register(0, cs1=True)),
        (lane_address(3, DATA_DESKEW), 208),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at the edges of owned bursts")

    # READs on every CK edge from after the command clocks next to the step of the configuration's deskew
    for k in range(memory.edge(256 * (n0 + 40)), len(memory.ck)):
        memory.command(k, "read")

    # Lateness 13 to 0 and back at CL 7, then 13 to 3 at CL 6, each with the first 12 records after the
    # blanked range checked against the bursts of the commands next to the step
    stimulus.configure(change - 30, [(LATENCY, latency(6, 6)), (CK_PERIOD, 960), (BROADCAST + LANE_CK_PERIOD, 960)])
    for packet, value, before, after in ((n0 + 200, 0, 13, 0), (n0 + 460, 208, 0, 13), (change + 120, 48, 13, 3)):
        run.exact_write(packet, lane_address(3, DATA_DESKEW), value)
        a, b = deskew_blanking(packet, before, after)
        run.blanked(0, a, b, f"DATA_DESKEW write of lane 3, lateness {before} to {after}")
        for clock in range(b + 1, b + 13):
            edge = first_edge(first, clock)
            run.violation(0, edge, f"record {clock - packet} after the write, lateness {before} to {after}",
                          edge=edge)
    assert change + 300 < stimulus.length
    return run


# Descriptors across steps of the matcher time

DESKEW_STREAMS = {"data": lane_address(3, DATA_DESKEW), "command": COMMAND_DESKEW,
                  "strobe": lane_address(2, STROBE_DESKEW)}


def stress_lateness(state):
    """Largest lateness of lane 3's data deskew and the command deskew in samples and lane 2's strobe deskew
    in fine units, the only streams that the descriptor runs move."""
    return max(0, state["data"] >> 4, state["command"] >> 4, state["strobe"] >> 8)


def deskew_group(run, packet, writes, state):
    """Deskew writes from a packet cycle on, each (offset, stream, value). Writes within 15 clocks of the
    first are put in use by its apply, and writes from 17 clocks on by a second apply with its own step
    of the matcher time. The command probe moves with COMMAND_DESKEW from the first word of the new
    alignment. Returns the first and last blanked record by cycle, the records that start a new command
    alignment and the bus clocks that no alignment decodes."""
    before = stress_lateness(state)
    lateness = before
    ranges = []
    flags = []
    skipped = set()
    for part in ([w for w in writes if w[0] <= 15], [w for w in writes if w[0] >= 17]):
        if not part:
            continue
        apply = part[0][0]
        command = state["command"]
        for offset, stream, value in part:
            run.exact_write(packet + offset, DESKEW_STREAMS[stream], value & 0x1FFF)
            state[stream] = value
        if state["command"] != command:
            run.stimulus.set_delay(("command",), packet + apply + 19, 16 * state["command"])
            flags.append(packet + apply + 19 - (state["command"] >> 4))
            skipped |= set(range(packet + apply + 19 - (command >> 4), packet + apply + 19 - (state["command"] >> 4)))
        after = stress_lateness(state)
        last = max(packet + max(w[0] for w in part) + 33, packet + apply + (42 if (lateness - after) % 2 else 33))
        ranges.append((packet + apply + 5 - lateness, last))
        lateness = after
    assert len(ranges) == 1 or ranges[1][0] <= ranges[0][1] + 1, ranges
    assert len(writes) == sum(1 for w in writes if w[0] <= 15 or w[0] >= 17)
    return ranges[0][0], max(last for _, last in ranges), flags, skipped


def toggle_edges(first, last):
    """Bus times of the edges of a strobe from toggling_strobe, as the model places them."""
    return [first + 16 * math.ceil(88 * m / 16) - 8 for m in range(1, (last - first) // 88)]


def descriptor_stress():
    """LPDDR-400 BL2 traffic with a READ or a WRITE on CS0 or CS1 at every CK edge, so that almost half the
    command clocks hold two descriptors and the descriptor list is always full. CL and WL are equal, so the
    burst of each command follows the one before on the bus, and every edge of lane 0's strobe is owned by
    exactly one burst. DQ0 changes at every sample, so each record reports its first owned edge, with the
    window of that burst's direction, and the count of owned edges. Deskew writes of lane 3's data, lane
    2's strobe and the command group move the lateness up and down by 1 to 13 clocks, with the command
    probe moved to match. Some raise the command lateness above the old largest lateness, some come while
    an earlier write's step is still to come or its range is open, some change the command deskew by
    samples alone, and some take it to -220 samples, where the new alignment starts at the end of the
    range. The first twelve records after each range are checked at their first edge. Then CL and WL
    become 6, where a burst's own descriptor is the seventh or eighth newest, and the steps repeat with
    even falls of the lateness whose catch-up ends a few records before the range's end."""
    run = Run("descriptor_stress", 3130, seed=211)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, TCK),
        (LATENCY, latency(3, 3)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(0, cs1=True)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])

    # One strobe edge lies 8 fine units before the start of each burst and one 88 after it, since the CK
    # edges and the strobe both repeat every 176 fine units
    first = 48 + 176 * math.ceil((256 * (n0 + 30) - 48) / 176)
    last = 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")
    rng = random.Random(212)
    for k in range(memory.edge(256 * (n0 + 20)), len(memory.ck)):
        memory.command(k, rng.choice(("read", "write")), rng.randrange(2))

    phases = [
        [[(0, "data", 208)],
         [(0, "data", 192)],
         [(0, "data", 0)],
         [(0, "data", 160)],
         [(0, "command", 208)],
         [(0, "command", 80)],
         [(0, "data", 0), (1, "command", -220)],
         [(0, "command", 16)],
         [(0, "data", 208), (1, "command", 32)],
         [(0, "data", 0)],
         [(0, "command", 0)],
         [(0, "data", 32)],
         [(0, "strobe", 1900)],
         [(0, "strobe", 800)],
         [(0, "data", 208), (12, "command", 64)],
         [(0, "data", 16), (13, "command", 48)],
         [(0, "data", 208), (1, "command", 0), (2, "strobe", 0)],
         [(0, "data", 0), (18, "command", 160)],
         [(0, "data", 208), (25, "data", 0), (26, "command", 32)]],
        [[(0, "data", 192)],
         [(0, "data", 0), (1, "command", 0)],
         [(0, "data", 208), (1, "command", 16)],
         [(0, "data", 0)],
         [(0, "command", 0), (1, "data", 176)],
         [(0, "data", 16)],
         [(0, "data", 192)],
         [(0, "data", 32)],
         [(0, "data", 128)],
         [(0, "data", 0)],
         [(0, "command", 20)],
         [(0, "command", 28)],
         [(0, "command", -100)],
         [(0, "command", -220)],
         [(0, "command", 208)],
         [(0, "data", 192)],
         [(0, "data", 0), (1, "command", 96)],
         [(0, "command", 0)],
         [(0, "command", -32), (17, "command", 160)],
         [(0, "command", 0), (17, "command", -220)]],
    ]
    state = {"data": 0, "command": 0, "strobe": 0}
    packet = n0 + 120
    for phase, groups in enumerate(phases):
        cas = 3 * (phase + 1)
        if phase:
            stimulus.packet(packet + 50, LATENCY, latency(cas, cas))
            packet += 150
        for writes in groups:
            before = stress_lateness(state)
            a, b, flags, _ = deskew_group(run, packet, writes, state)
            after = stress_lateness(state)
            note = f"deskew writes at cycle {packet}, lateness {before} to {after}"
            run.blanked(0, a, b, note)

            # Records owned by commands from before the new alignment's first record are not checked
            owned = max([b + 1] + [flag + cas * TCK // 256 + 2 for flag in flags])
            for clock in range(owned, b + 13):
                edge = first_edge(first, clock)
                run.violation(0, edge, f"record {clock - packet} after the {note}", edge=edge)
            packet = b + 25 + after
    assert packet + 40 < stimulus.length, packet
    return run


def catch_up():
    """LPDDR-400 BL2 WRITEs on CS0 or CS1 at every CK edge with WL 1, so that sixteen descriptors arrive in
    every eleven clocks and each burst owns the edges of one CK. Lane 0's strobe toggles every 88 fine units
    and all eight DQ lines change at every sample, so every record has a violation. Lane 3's DATA_DESKEW
    takes the lateness from 12 to 0 and 71 clocks later back to 12, six times, with the packets at a
    different phase of the CK pattern each time. After each fall the matcher time steps by 13 clocks, and
    the top must catch up on the descriptors of the skipped clocks before the first record after the range.
    The first twelve records after every range are checked at their first edge."""
    run = Run("catch_up", 1100, seed=221)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.period, memory.cas, memory.write_latency = TCK, 3, 1
    memory.run_clock(37.0, 256 * (stimulus.length + 80))
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(170, 90)),
        (BROADCAST + WRITE_WINDOW, window(120, 120)),
        (BROADCAST + READ_WINDOW, window(120, 120)),
        (BROADCAST + PREAMBLE, 0),
        (BROADCAST + LANE_CK_PERIOD, TCK),
        (LATENCY, latency(3, 1)),
        (CK_PERIOD, TCK),
        (BURST, burst_register(0, cs1=True)),
        (lane_address(3, DATA_DESKEW), 192),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])

    # Each burst starts 11 samples after its command, one CK after the CK edge, so one strobe edge lies 8
    # fine units before its start and one 88 after it
    first = 48 + 176 * math.ceil((256 * (n0 + 30) - 48) / 176)
    last = 256 * (stimulus.length + 80)
    toggling_lines(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")
    rng = random.Random(222)
    for k in range(memory.edge(256 * (n0 + 40)), len(memory.ck)):
        memory.command(k, "write", rng.randrange(2))

    # At thresholds of 170 and 90 a rising edge interpolates one fine unit later than first_edge places it
    def edge_of(clock):
        edge = first_edge(first, clock)
        return edge + ((edge + 8 - first) // 88) % 2

    # Falls 141 clocks apart move the packet by 9 clocks against the CK pattern of 11 clocks. A packet's
    # word holds no samples and no command, so the records of its clock and the next may have no owned
    # edge, and the strobe edges after it may be carried for a few clocks.
    phases = set()
    packet = n0 + 150
    for _ in range(6):
        phases.add(packet % 11)
        for value, before, after in ((0, 12, 0), (192, 0, 12)):
            run.exact_write(packet, lane_address(3, DATA_DESKEW), value)
            a, b = deskew_blanking(packet, before, after)
            note = f"DATA_DESKEW write of lane 3 at cycle {packet}, lateness {before} to {after}"
            run.blanked(0, a, b, note)
            for clock in range(max(a - 4, packet + 2), a):
                run.violation(0, 256 * clock + 128, f"record {clock - packet} before the range of the {note}")
            for clock in range(b + 1, b + 13):
                edge = edge_of(clock)
                run.violation(0, edge, f"record {clock - packet} after the {note}", edge=edge)
            packet += 71 if value == 0 else 70
    assert len(phases) == 6
    assert packet + 40 < stimulus.length, packet
    return run


def command_word(stimulus, time):
    """Cycle of the word that holds a bus time on the command probe."""
    cycle = math.floor(time / 256)
    for _ in range(3):
        cycle = math.floor((time + stimulus.delay(("command",), cycle)) / 256)
    return cycle


def descriptor_latency():
    """Bursts that start long after their commands, across the same kinds of steps of the matcher time as
    descriptor_stress, with CL and WL of 15 throughout. First CK is 512 fine units with BL2, so bursts start
    30 clocks after their commands, and READs and WRITEs on CS0 and CS1 come in groups of one to four on
    consecutive CK edges with gaps of one to five. Then CK is 1023 fine units with BL4, bursts start 60 clocks
    after their commands, and a command comes every 4 to 11 CK edges. Last CK is 176 fine units with BL4,
    bursts start 10 clocks after their commands, which come every 4 to 9 CK edges, and the lateness falls by
    12 and 13 clocks, so that the descriptors of the clocks just before each range's end reach the lanes
    while they catch up. Commands are placed without regard to the writes, also next to each step and
    before each packet.
    Lane 0's strobe toggles every 88 fine units and DQ0 changes at every sample, so every owned edge
    violates. Where a burst's first edge opens a record after a range with no other burst before it, that
    edge must be checked, or must not be when a COMMAND_DESKEW change has dropped its descriptor."""
    run = Run("descriptor_latency", 2830, seed=231)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.cas, memory.write_latency = 15, 15
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, 512),
        (LATENCY, latency(15, 15)),
        (CK_PERIOD, 512),
        (BURST, burst_register(0, cs1=True)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")

    # CK period, burst length code, commands in a group, CK edges between groups, and the deskew writes
    phases = [
        (512, 0, (1, 4), (1, 5),
         [[(0, "data", 208)],
          [(0, "data", 16)],
          [(0, "command", 176)],
          [(0, "command", 0)],
          [(0, "data", 208), (12, "command", 32)],
          [(0, "data", 0), (18, "command", 208)],
          [(0, "command", -220)],
          [(0, "command", 0), (1, "data", 80)],
          [(0, "data", 64)]]),
        (1023, 1, (1, 1), (3, 10),
         [[(0, "data", 208)],
          [(0, "command", -32), (17, "command", 160)],
          [(0, "data", 0), (1, "command", 0)],
          [(0, "command", 160)],
          [(0, "command", 0), (22, "data", 208)],
          [(0, "data", 176)],
          [(0, "data", 0), (1, "command", -220)],
          [(0, "command", 160), (17, "command", -220)],
          [(0, "command", 48), (13, "strobe", 3400)]]),
        (TCK, 1, (1, 1), (3, 8),
         [[(0, "strobe", 3072)],
          [(0, "strobe", 0), (1, "command", 0)],
          [(0, "data", 208)],
          [(0, "data", 16)],
          [(0, "data", 0), (1, "command", 160)],
          [(0, "command", 0)]]),
    ]
    state = {"data": 0, "command": 0, "strobe": 0}
    packet = n0 + 130
    ranges = []
    flags = []
    skipped = set()
    changes = [n0]
    for number, (period, code, _, _, groups) in enumerate(phases):
        if number:
            changes.append(packet)
            stimulus.configure(packet, [(CK_PERIOD, period), (BROADCAST + LANE_CK_PERIOD, period),
                                        (BURST, burst_register(code, cs1=True))])
            packet += 110
        for writes in groups:
            before = stress_lateness(state)
            a, b, group_flags, group_skipped = deskew_group(run, packet, writes, state)
            after = stress_lateness(state)
            run.blanked(0, a, b, f"deskew writes at cycle {packet}, lateness {before} to {after}")
            ranges.append((a, b, packet))
            flags += group_flags
            skipped |= group_skipped
            packet = b + (70 if period == 1023 else 40) + after
    assert packet < stimulus.length - 40, packet
    changes.append(stimulus.length + 80)
    resume = 37.0
    for (period, _, _, _, _), stop in zip(phases, changes[1:]):
        resume = memory.run_clock(resume, 256 * stop, period=period)

    # The decoder's CK level carries over from another bus time next to a new alignment
    skipped |= {flag + d for flag in flags for d in (-1, 0, 1)}

    # Commands, none in a packet's word or the word after it, and none in the last clocks of a phase
    rng = random.Random(232)
    extents = []
    for (period, code, group, gap, _), begin, stop in zip(phases, changes, changes[1:]):
        k = memory.edge(256 * (begin + 20))
        while memory.ck[k] < 256 * (stop - 75):
            for _ in range(rng.randint(*group)):
                word = command_word(stimulus, memory.ck[k])
                if word not in stimulus.packets and word - 1 not in stimulus.packets:
                    memory.command(k, rng.choice(("read", "write")), rng.randrange(2))
                    sample = math.ceil(memory.ck[k] / 16)
                    start = 16 * (sample + ((15 * period + 8) >> 4))
                    extents.append((sample // 16, start - (period >> 2), start + (period << code) - (period >> 2)))
                k += 1
            k += rng.randint(*gap)

    # Bursts that open a record after a range, with the command deskew matched to the probe
    edges = toggle_edges(first, last)
    decoded = sorted(clock for clock, _, _ in extents if clock not in skipped)
    for number, (clock, begin, end) in enumerate(extents):
        edge = edges[bisect.bisect_left(edges, begin)]
        record = (edge + 8) // 256
        after = [r for r in ranges if r[1] < record]
        if clock in skipped or not after or edge >= end:
            continue
        a, b, packet = after[-1]
        following = [r[0] for r in ranges if r[0] > b] + [c - 40 for c in changes if c > b]
        if record > b + 40 or record >= min(following) - 2:
            continue
        if any(cycle in stimulus.packets for cycle in range(record - 2, record + 2)):
            continue
        if any(other_begin < edge and other_end > 256 * record - 16
               for _, other_begin, other_end in extents[max(0, number - 12):number]):
            continue
        newer = bisect.bisect_right(decoded, record) - bisect.bisect_right(decoded, clock)
        dropped = any(clock < flag <= record for flag in flags)
        note = f"burst of the command in clock {clock - packet:+d} of the write at cycle {packet}"
        if dropped:
            run.unchecked(0, edge, note + ", old command alignment")
        elif newer <= 6:
            run.violation(0, edge, note, edge=edge)
    return run


def ahead_descriptors():
    """Descriptors that a backward step of the matcher time leaves ahead of the records it repeats. Lane 3's
    DATA_DESKEW takes the lateness from 1 to 13 and back, eight times. Before each rise, a group of one to
    eight READs on consecutive edges of a 464 fine unit CK falls in command clocks P + 6 to P + 18, the
    newest late in P + 18. They reach the lanes before the step takes the matcher time from P + 18 back to
    P + 7, where the lanes repeat records from P + 4, so the oldest READ of the group is entry 0 to 7 of the
    descriptor list while it is ahead. No command follows before the next group. At CL 15 and BL2 each
    burst starts 27.19 clocks after its command, so the oldest READ's burst reaches past the blanked range,
    which ends at P + 33, and its first edge in each record there must be checked against it. Lane 0's
    strobe toggles every 88 fine units and DQ0 changes at every sample, so every owned edge violates."""
    run = Run("ahead_descriptors", 1000, seed=241)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    period = 464
    memory.cas, memory.write_latency = 15, 15
    memory.run_clock(37.0, 256 * (stimulus.length + 80), period=period)
    quiet_strobes(memory)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, period),
        (LATENCY, latency(15, 15)),
        (CK_PERIOD, period),
        (BURST, burst_register(0)),
        (lane_address(3, DATA_DESKEW), 16),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")
    edges = toggle_edges(first, last)

    earliest = n0 + 80
    for count in range(1, 9):
        # The newest READ lies late in clock P + 18, so eight of them start in clock P + 6
        newest = memory.edge(256 * (earliest + 18))
        while not 176 <= memory.ck[newest] % 256 < 240:
            newest += 1
        packet = clock_of(memory.ck[newest]) - 18
        run.exact_write(packet, lane_address(3, DATA_DESKEW), 208)
        a, b = deskew_blanking(packet, 1, 13)
        run.blanked(0, a, b, f"DATA_DESKEW write of lane 3 at cycle {packet}, lateness 1 to 13")

        oldest = newest - count + 1
        for k in range(oldest, newest + 1):
            memory.command(k, "read")
        assert clock_of(memory.ck[oldest]) >= packet + 6

        # The oldest READ's burst, from its first edge in each record after the range
        start = 16 * (math.ceil(memory.ck[oldest] / 16) + ((15 * period + 8) >> 4))
        begin, end = start - (period >> 2), start + period - (period >> 2)
        owned = [edge for edge in edges if begin <= edge < end and (edge + 8) // 256 > b]
        assert owned
        for record in sorted({(edge + 8) // 256 for edge in owned}):
            edge = min(edge for edge in owned if (edge + 8) // 256 == record)
            run.violation(0, edge, f"oldest of {count} READs ahead of the step at cycle {packet}, "
                          f"record {record - packet} after it", edge=edge)

        # Lateness back to 1 once the group's bursts have passed
        lower = packet + 60
        run.exact_write(lower, lane_address(3, DATA_DESKEW), 16)
        a, b = deskew_blanking(lower, 13, 1)
        run.blanked(0, a, b, f"DATA_DESKEW write of lane 3 at cycle {lower}, lateness 13 to 1")
        earliest = lower + 40
    assert earliest + 20 < stimulus.length, earliest
    return run


def burst_first_edge(run, memory, edges, k, period, after, note):
    """Requires the first edge after a record that the BL2 burst of the command at CK edge k owns, at CL 15."""
    start = 16 * (math.ceil(memory.ck[k] / 16) + ((15 * period + 8) >> 4))
    begin, end = start - (period >> 2), start + period - (period >> 2)
    edge = edges[bisect.bisect_left(edges, max(begin, 256 * (after + 1)))]
    assert edge < end, (edge, after)
    run.violation(0, edge, note, edge=edge)


def kept_records():
    """Few commands with long bursts around deskew writes, where the top may not leave out a descriptor that
    fewer than eight newer ones follow up to the range's end, and must not pass a record before it has read
    it. CK runs at 512 fine units with CL and WL of 15 and BL2, so each burst starts 30 clocks after its
    command. First the command deskew is -220 samples and lane 3's DATA_DESKEW holds the lateness at 13, so
    the decoder forms records 34 clocks ahead of the matcher time. Writes that keep every value blank the
    records from P - 8 to P + 33, and a group of eight commands on consecutive CK edges, the oldest in
    command clock P + 8 to P + 12, has bursts past the range. The oldest burst must own its first edge
    there, since only seven descriptors follow it. Then the lateness is 0, and COMMAND_DESKEW writes of 4
    to 7 clocks raise the command lateness above it, so that the descriptor time steps back behind the
    matcher time until its step. Commands in the first and fifth record after the new alignment's first
    record have bursts past the range, and each must own its first edge. Lane 0's strobe toggles every 88
    fine units and DQ0 changes at every sample, so every owned edge violates."""
    run = Run("kept_records", 1200, seed=251)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    period = 512
    memory.cas, memory.write_latency = 15, 15
    memory.run_clock(37.0, 256 * (stimulus.length + 80), period=period)
    quiet_strobes(memory)
    stimulus.set_delay(("command",), 0, 16 * -220)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, period),
        (LATENCY, latency(15, 15)),
        (CK_PERIOD, period),
        (BURST, burst_register(0, cs1=True)),
        (lane_address(3, DATA_DESKEW), 208),
        (COMMAND_DESKEW, -220 & 0x1FFF),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")
    edges = toggle_edges(first, last)
    state = {"data": 208, "command": -220, "strobe": 0}

    # A packet's word holds no command, and it voids the corrected words on either side of it at a
    # deskew of -220 samples
    def free_edges(k, count, spacing):
        found = []
        while len(found) < count:
            word = command_word(stimulus, memory.ck[k])
            if not any(word + d in stimulus.packets for d in (-1, 0, 1)):
                found.append(k)
                k += spacing - 1
            k += 1
        return found

    # Lateness 13 and command deskew -220 samples. Each group of eight commands begins in clock P + 8 to
    # P + 12, and its oldest burst owns the first edge of its records after the range.
    rng = random.Random(252)
    earliest = n0 + 90
    for offset in range(8, 13):
        k = memory.edge(256 * (earliest + offset))
        packet = clock_of(memory.ck[k]) - offset
        a, b, _, _ = deskew_group(run, packet, [(0, "data", 208)], state)
        note = f"deskew write at cycle {packet}, lateness 13 kept"
        run.blanked(0, a, b, note)
        group = free_edges(k, 8, 1)
        assert group[0] == k and clock_of(memory.ck[group[-1]]) <= b
        for edge in group:
            memory.command(edge, rng.choice(("read", "write")), rng.randrange(2))
        burst_first_edge(run, memory, edges, k, period, b,
                         f"oldest of eight commands from clock {offset:+d} of the {note}")
        earliest = packet + 75

    # Lateness 0, then the command lateness raised above it, with commands after the new alignment's first
    # record
    packet = earliest
    deskew_group(run, packet, [(0, "data", 0), (1, "command", 0)], state)
    earliest = packet + 60
    for clocks in (4, 5, 6, 7):
        k = memory.edge(256 * (earliest + 20 - clocks))
        packet = clock_of(memory.ck[k]) - 20 + clocks
        a, b, flags, _ = deskew_group(run, packet, [(0, "command", 16 * clocks)], state)
        note = f"COMMAND_DESKEW write at cycle {packet}, lateness 0 to {clocks}"
        run.blanked(0, a, b, note)
        assert clock_of(memory.ck[k]) == flags[0] + 1
        assert free_edges(k, 2, 2) == [k, k + 2]
        for number in range(2):
            memory.command(k + 2 * number, rng.choice(("read", "write")), rng.randrange(2))
            burst_first_edge(run, memory, edges, k + 2 * number, period, b,
                             f"command in record {4 * number + 1} after the new alignment, {note}")
        lower = packet + 70
        a, b, _, _ = deskew_group(run, lower, [(0, "command", 0)], state)
        run.blanked(0, a, b, f"COMMAND_DESKEW write at cycle {lower}, lateness {clocks} to 0")
        earliest = lower + 60
    assert earliest + 20 < stimulus.length, earliest
    return run


def kept_boundary():
    """Groups of eight commands with long bursts, whose oldest record lies at the boundary of the top's
    displacement count while the lanes blank, and lane 1's STROBE_DESKEW alone holds the lateness at 13. The writes of 3840 and 3584 are clamped to 3520, the probe's
    delay, so every write keeps the value in use and blanks the records from P - 8 to P + 33. CK runs at 512
    fine units with CL and WL of 15 and BL2, and COMMAND_DESKEW is -220 samples, so the decoder forms records
    34 clocks ahead of the matcher time. The oldest command of each group lies in command clock P + 4 to
    P + 9, and the seven after it lie within 28 clocks, at most three of them 9 to 16 clocks after it. When
    the decoder has formed the record 28 clocks after the oldest, the top must keep it, and its burst must own
    its first edge after the range. Lane 0's strobe toggles every 88 fine units and DQ0 changes at every
    sample, so every owned edge violates."""
    run = Run("kept_boundary", 760, seed=261)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    period = 512
    memory.cas, memory.write_latency = 15, 15
    memory.run_clock(37.0, 256 * (stimulus.length + 80), period=period)
    quiet_strobes(memory)
    stimulus.set_delay(("command",), 0, 16 * -220)
    stimulus.set_delay(("strobe", 1), 0, 3520)
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, period),
        (LATENCY, latency(15, 15)),
        (CK_PERIOD, period),
        (BURST, burst_register(0, cs1=True)),
        (lane_address(1, STROBE_DESKEW), 0xF00),
        (COMMAND_DESKEW, -220 & 0x1FFF),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (stimulus.length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")
    edges = toggle_edges(first, last)

    # A packet's word holds no command, and it voids the corrected words on either side of it
    def free(k):
        word = command_word(stimulus, memory.ck[k])
        return not any(word + d in stimulus.packets for d in (-1, 0, 1))

    rng = random.Random(262)
    earliest = n0 + 90
    for number, offset in enumerate(range(4, 10)):
        k = memory.edge(256 * (earliest + offset))
        packet = clock_of(memory.ck[k]) - offset
        value = (0xE00, 0xF00)[number % 2]
        run.exact_write(packet, lane_address(1, STROBE_DESKEW), value)
        a, b = deskew_blanking(packet, 13, 13)
        note = f"STROBE_DESKEW write of {value} to lane 1 at cycle {packet}, lateness 13 kept"
        run.blanked(0, a, b, note)

        # Seven newer commands within 28 clocks, at most three of them 9 to 16 clocks after the oldest
        oldest = clock_of(memory.ck[k])
        group = [k]
        middle = 0
        j = k + 1
        while len(group) < 8:
            distance = clock_of(memory.ck[j]) - oldest
            assert distance <= 28
            if free(j) and (not 9 <= distance <= 16 or middle < 3):
                group.append(j)
                middle += 9 <= distance <= 16
            j += 1
        assert free(k) and clock_of(memory.ck[group[-1]]) <= b
        for edge in group:
            memory.command(edge, rng.choice(("read", "write")), rng.randrange(2))
        burst_first_edge(run, memory, edges, k, period, b,
                         f"oldest of eight commands from clock {offset:+d} of the {note}")
        earliest = packet + 75
    assert earliest + 20 < stimulus.length, earliest
    return run


SCENARIOS = {
    "workload": workload,
    "windows": windows,
    "strobe": strobe,
    "lpddr": lpddr,
    "preamble_hold": preamble_hold,
    "deskew": deskew,
    "config": config,
    "reset": reset,
    "link": link,
    "loss": loss,
    "lane_enable": lane_enable,
    "lane_enable_late": lane_enable_late,
    "lane_enable_long": lane_enable_long,
    "preamble_write": preamble_write,
    "threshold_write": threshold_write,
    "burst_write": burst_write,
    "blanking_loss": blanking_loss,
    "deskew_write": deskew_write,
    "command_deskew_write": command_deskew_write,
    "command_deskew_list": command_deskew_list,
    "deskew_restart": deskew_restart,
    "blanking_chain": blanking_chain,
    "deskew_descriptors": deskew_descriptors,
    "descriptor_stress": descriptor_stress,
    "catch_up": catch_up,
    "descriptor_latency": descriptor_latency,
    "restart_commands": restart_commands,
    "ahead_descriptors": ahead_descriptors,
    "kept_records": kept_records,
    "kept_boundary": kept_boundary,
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
