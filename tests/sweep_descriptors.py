#!/usr/bin/env python3
"""Random cases of deskew writes in dense command traffic, built in the build tree and run on the top bench."""

import argparse
import bisect
import math
import os
import random
import subprocess
import sys
import time
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import generate_cases as cases  # noqa: E402
from generate_cases import (BROADCAST, BURST, CK_PERIOD, CONTROL, DESKEW_STREAMS, LANE_CK_PERIOD,  # noqa: E402
                            LANE_CONTROL, LATENCY, PREAMBLE, READ_WINDOW, THRESHOLD, WRITE_WINDOW, Run,
                            burst_register, command_word, deskew_group, latency, quiet_strobes,
                            stress_lateness, thresholds, toggle_edges, toggling_strobe, window)

ROOT = cases.ROOT
NAME = "descriptors"
LIMITS = {"data": 220, "command": 220, "strobe": 3520}
UNIT = {"data": 16, "command": 16, "strobe": 256}
CHECKED = 12


# Settings

def draw_settings(seed):
    rng = random.Random(seed)

    # Two cases in three run near LPDDR-400, the densest traffic the block is rated for. Short write
    # latencies are favoured, since their bursts need the newest descriptors first.
    settings = {
        "period": rng.randint(176, rng.choice((183, 183, 256))),
        "cas": rng.randint(3, 5),
        "write_latency": rng.choice((1, 1, 1, 1, 2, 3, 4, 5)),
        "code": rng.choice((0, 0, 1)),
        "chip_selects": rng.choice(((0,), (1,), (0, 1))),
        "kinds": rng.choice(("write", "write", "write", "mix", "read")),
        "pattern": rng.choice(("every", "every", "dense")),
    }
    settings["groups"] = deskew_plan(rng, rng.randint(16, 20))
    return settings


def reach(rng, stream, lateness):
    """A deskew value whose whole clocks are exactly the lateness."""
    base = UNIT[stream] * lateness
    return rng.randint(base, min(base + UNIT[stream] - 1, LIMITS[stream]))


def below(rng, stream, lateness):
    """A deskew value of at most the lateness in whole clocks, often negative."""
    top = min(UNIT[stream] * (lateness + 1) - 1, LIMITS[stream])
    if rng.random() < 0.2:
        return -LIMITS[stream]
    return rng.randint(-LIMITS[stream], top)


def next_lateness(rng, before):
    """Mostly large falls to a lateness of 0 to 2 and rises back, since a fall leaves the most clocks
    to catch up on."""
    if rng.random() < 0.3:
        return rng.randrange(14)
    return rng.randint(0, 2) if before >= 7 else rng.randint(10, 13)


def apply_writes(rng, state, first, spread, room):
    """At most room writes from an offset that take the largest lateness to a new value in one apply."""
    for _ in range(100):
        target = next_lateness(rng, stress_lateness(state))
        carrier = rng.choice(("data", "data", "strobe", "command"))
        values = {carrier: reach(rng, carrier, target)}
        for stream in DESKEW_STREAMS:
            if stream != carrier and state[stream] // UNIT[stream] > target:
                values[stream] = below(rng, stream, target)
        if "command" not in values and len(values) < room and rng.random() < 0.3:
            values["command"] = below(rng, "command", target)
        if len(values) <= room:
            break
    else:
        return []

    streams = list(values)
    rng.shuffle(streams)
    offsets = [first] + sorted(first + offset for offset in rng.sample(range(1, spread + 1), len(streams) - 1))
    for stream in streams:
        state[stream] = values[stream]
    return [(offset, stream, values[stream]) for offset, stream in zip(offsets, streams)]


def deskew_plan(rng, count):
    """Groups of deskew writes, some with a second apply while the first range is open.

    Every write of the first apply comes early enough to join its step of the matcher time (offset 12 at
    most), and the second apply comes more than 15 clocks after the first apply's last write, so that
    no write of the first apply is put in use with the second's values. A group has three packets at
    most. Their blanking records reach the link while lane 0 still sends a record every clock, and each
    one holds a lane record back in the lane's staging buffer of four, so a fourth would lose a record."""
    state = {"data": 0, "command": 0, "strobe": 0}
    groups = []
    for _ in range(count):
        second = rng.randint(19, 26) if rng.random() < 0.3 else None
        spread = second - 16 if second else rng.choice((3, 12))
        writes = apply_writes(rng, state, 0, spread, 2 if second else 3)
        if second:
            writes += apply_writes(rng, state, second, 3, 3 - len(writes))
        groups.append(writes)
    return groups


# Case

def schedule(run, groups, first_packet):
    """Places every group of writes and returns each group's packet, range, marks and lateness."""
    state = {"data": 0, "command": 0, "strobe": 0}
    placed = []
    packet = first_packet
    for writes in groups:
        before = stress_lateness(state)
        alignments = []
        command = state["command"]
        for part in ([w for w in writes if w[0] <= 15], [w for w in writes if w[0] >= 17]):
            values = [value for _, stream, value in part if stream == "command"]
            if values and values[-1] != command:
                alignments.append((packet + part[0][0], command, values[-1]))
                command = values[-1]
        first, last, flags, skipped = deskew_group(run, packet, writes, state)
        after = stress_lateness(state)
        placed.append({"packet": packet, "writes": writes, "first": first, "last": last, "flags": flags,
                       "skipped": skipped, "before": before, "after": after, "alignments": alignments})
        packet = last + 25 + after
    return placed, packet


def build_case(seed):
    settings = draw_settings(seed)
    period, cas, write_latency, code = (settings[key] for key in ("period", "cas", "write_latency", "code"))

    # Length from a first placement of the writes
    probe = Run(NAME, 8000, seed=seed)
    n0 = probe.stimulus.reset(0, 4)
    _, end = schedule(probe, settings["groups"], n0 + 120)
    length = end + 80

    run = Run(NAME, length, seed=seed)
    stimulus, memory = run.stimulus, run.memory
    n0 = stimulus.reset(0, 4)
    memory.period, memory.cas, memory.write_latency = period, cas, write_latency
    memory.run_clock(37.0, 256 * (length + 80))
    quiet_strobes(memory)
    chip_selects = settings["chip_selects"]
    stimulus.configure(n0, [
        (BROADCAST + THRESHOLD, thresholds(176, 80)),
        (BROADCAST + WRITE_WINDOW, window(20, 20)),
        (BROADCAST + READ_WINDOW, window(-32, 72)),
        (BROADCAST + PREAMBLE, 4),
        (BROADCAST + LANE_CK_PERIOD, period),
        (LATENCY, latency(cas, write_latency)),
        (CK_PERIOD, period),
        (BURST, burst_register(code, cs0=0 in chip_selects, cs1=1 in chip_selects)),
        (CONTROL, 3),
        (BROADCAST + LANE_CONTROL, 1),
    ])
    first, last = 256 * (n0 + 30), 256 * (length + 80)
    toggling_strobe(memory, 0, first, last)
    run.allowed(0, first, last, "violations at every owned edge")

    placed, _ = schedule(run, settings["groups"], n0 + 120)
    for group in placed:
        run.blanked(0, group["first"], group["last"], group_note(group))

    # Commands at every CK edge, or in groups of consecutive edges with short gaps. None is placed where
    # a packet word would lose it or carry its CK level into the next word, or next to a change of
    # command alignment, since a command decoded twice there would exceed the rated density.
    rng = random.Random(seed * 7919 + 1)
    kinds = ("read", "write") if settings["kinds"] == "mix" else (settings["kinds"],)
    quiet = alignment_clocks(placed)
    k = memory.edge(256 * (n0 + 20))
    while k < len(memory.ck):
        count = 1 if settings["pattern"] == "every" else rng.randint(2, 8)
        for _ in range(count):
            if k < len(memory.ck) and not near_packet(stimulus, placed, memory.ck[k]) \
                    and math.ceil(memory.ck[k] / 16) // 16 not in quiet:
                memory.command(k, rng.choice(kinds), rng.choice(chip_selects))
            k += 1
        if settings["pattern"] == "dense":
            k += rng.randint(1, 3)

    cycles = run.build()

    descriptors = decoded_descriptors(run, n0)
    check_decoding(run, settings, placed, descriptors)
    check_density([clock for clock, _ in descriptors if clock < length - 80])
    checks = plan_checks(run, settings, placed, descriptors, first, last)
    run.verify()
    return run, cycles, settings, placed, checks


def group_note(group):
    writes = ", ".join(f"{stream} {value} at +{offset}" for offset, stream, value in group["writes"])
    return f"writes at cycle {group['packet']} ({writes}), lateness {group['before']} to {group['after']}"


def decoded_descriptors(run, n0):
    """Descriptors the model decodes, as (absolute command clock, descriptor), in list order."""
    (epoch,) = run.expected.epochs
    return [(n0 + descriptor.clock, descriptor) for descriptor in epoch.descriptors]


def alignment_clocks(placed):
    """Command clocks next to the first record of a new command alignment and the last of the old one. The
    decoder's CK level carries over from another bus time there, and the last record of the old alignment
    reads a word with the new probe delay, so a command there can be lost, moved or decoded twice."""
    clocks = set()
    for group in placed:
        for flag in group["flags"]:
            clocks |= {flag - 1, flag, flag + 1}
        for apply, old, _ in group["alignments"]:
            boundary = apply + 18 - (old >> 4)
            clocks |= {boundary - 1, boundary, boundary + 1}
    return clocks


def command_words(placed, time, clock, word):
    """Probe words that a command is decoded from, with both alignments where a clock is decoded twice."""
    words = {word}
    for group in placed:
        for apply, old, new in group["alignments"]:
            if apply + 18 - (new >> 4) <= clock <= apply + 19 - (old >> 4):
                words.add(math.floor((time + 16 * new) / 256))
    return words


def near_packet(stimulus, placed, time):
    clock = math.ceil(time / 16) // 16
    words = command_words(placed, time, clock, command_word(stimulus, time))
    return any(cycle in stimulus.packets for word in words for cycle in range(word - 1, word + 3))


def check_decoding(run, settings, placed, descriptors):
    """Every command away from packets and alignment changes is decoded where its bus time says."""
    stimulus, memory = run.stimulus, run.memory
    uncertain = alignment_clocks(placed).union(*(group["skipped"] for group in placed))
    expected = set()
    hidden = set()
    for bus_time, _, kind, cs in memory.commands:
        sample = math.ceil(bus_time / 16)
        clock = sample // 16
        if clock >= stimulus.length - 80:
            continue
        if clock in uncertain or near_packet(stimulus, placed, bus_time):
            hidden |= {clock - 1, clock, clock + 1}
            continue
        cycles = settings["write_latency"] if kind == "write" else settings["cas"]
        start = sample % 16 + ((cycles * settings["period"] + 8) >> 4)
        expected.add((clock, kind == "write", cs, settings["code"], start))
    found = {(clock, descriptor.write, descriptor.chip_select, descriptor.code, descriptor.start)
             for clock, descriptor in descriptors if clock < stimulus.length - 80}
    missing = sorted(expected - found)
    extra = sorted(item for item in found - expected if item[0] not in hidden | uncertain)
    if missing or extra:
        raise SystemExit(f"{run.name}: decoding differs from the bus, missing {missing[:4]}, extra {extra[:4]}")


def check_density(clocks):
    """No more than 16 descriptors in any 11 command clocks, and two in a clock."""
    for index, clock in enumerate(clocks):
        count = bisect.bisect_left(clocks, clock + 11) - index
        if count > 16:
            raise SystemExit(f"{count} descriptors in the 11 clocks from {clock}")
        if bisect.bisect_right(clocks, clock) - bisect.bisect_left(clocks, clock) > 2:
            raise SystemExit(f"more than two descriptors in clock {clock}")


def owned_spans(record, descriptors, marks, period):
    """Bus times that the eight most recent descriptors of command clocks up to a record own."""
    clocks = [clock for clock, _ in descriptors]
    count = bisect.bisect_right(clocks, record)
    mark = max((flag for flag in marks if flag <= record), default=None)
    oldest = bisect.bisect_left(clocks, mark) if mark is not None else 0
    recent = descriptors[max(oldest, count - 8):count]
    quarter = period >> 2
    return [(256 * clock + 16 * descriptor.start - quarter,
             256 * clock + 16 * descriptor.start + (period << descriptor.code) - quarter)
            for clock, descriptor in recent]


def plan_checks(run, settings, placed, descriptors, first, last):
    """The first twelve records after every range, at their first owned edge, or with no edge checked."""
    period = settings["period"]
    latest = max(settings["cas"], settings["write_latency"])
    reach_clocks = math.ceil((latest * period + 8 + (period << settings["code"])) / 256) + 1
    marks = [flag for group in placed for flag in group["flags"]]
    edges = toggle_edges(first, last)
    checks = 0
    for group in placed:

        # Records owned by commands from before the new alignment's first record are not checked
        owned = max([group["last"] + 1] + [flag + reach_clocks for flag in group["flags"]])
        for record in range(owned, group["last"] + CHECKED + 1):
            spans = owned_spans(record, descriptors, marks, period)
            lower = bisect.bisect_left(edges, 256 * record - 8)
            upper = bisect.bisect_left(edges, 256 * record + 248)
            chosen = [edge for edge in edges[lower:upper] if any(start <= edge < end for start, end in spans)]
            note = f"record {record - group['packet']} after the {group_note(group)}"
            if chosen:
                run.violation(0, chosen[0], note, edge=chosen[0])
            else:
                run.unchecked(0, 256 * record + 128, note)
            checks += 1
    return checks


def write_case(run, cycles, settings, placed, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as handle:
        for cycle in cycles:
            handle.write(cases.model.pack_cycle(cycle) + "\n")
    with open(folder / "expected.txt", "w") as handle:
        handle.write(run.expected.text())
    with open(folder / "settings.txt", "w") as handle:
        handle.write(describe(settings, placed))


def describe(settings, placed):
    lines = [f"CK_PERIOD {settings['period']}  CL {settings['cas']}  WL {settings['write_latency']}  "
             f"BL{2 << settings['code']}  CS {'+'.join(str(cs) for cs in settings['chip_selects'])}  "
             f"{settings['kinds']}  {settings['pattern']}"]
    for group in placed:
        lines.append(f"P {group['packet']}  L {group['before']} to {group['after']}  range {group['first']} to "
                     f"{group['last']}  marks {group['flags']}  "
                     + ", ".join(f"+{offset} {stream} {value}" for offset, stream, value in group["writes"]))
    return "\n".join(lines) + "\n"


# Bench

def sweep_seed(job):
    seed, out, bench = job
    folder = Path(out) / str(seed) / NAME
    started = time.monotonic()
    try:
        run, cycles, settings, placed, checks = build_case(seed)
        write_case(run, cycles, settings, placed, folder)
    except (Exception, SystemExit) as error:
        return seed, "BUILD", f"case not built: {error}", time.monotonic() - started, ""
    summary = describe(settings, placed).splitlines()[0]
    if not bench:
        return seed, "BUILT", f"{checks} records checked after {len(placed)} ranges", time.monotonic() - started, summary

    name = os.path.relpath(os.path.abspath(folder), ROOT / "tests" / "cases")
    log = folder / "bench.log"
    with open(log, "w") as handle:
        try:
            subprocess.run([str(Path(bench).resolve()), f"+test={name}"], cwd=ROOT, stdout=handle,
                           stderr=subprocess.STDOUT, check=False)
        except OSError as error:
            handle.write(f"bench not run: {error}\n")
    text = log.read_text()
    verdicts = [line for line in text.splitlines() if not line.startswith("- ")]
    passed = bool(verdicts) and verdicts[-1] == "BENCH PASS" and f"CASE {name} PASS" in text
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    verdict = "PASS" if passed else "FAIL"
    detail = f"{checks} records checked after {len(placed)} ranges"
    if not passed:
        detail += "\n    " + "\n    ".join(errors[:3] or text.splitlines()[-3:])
    return seed, verdict, detail, time.monotonic() - started, summary


def seed_list(items):
    seeds = []
    for item in items:
        if "-" in item:
            low, high = item.split("-")
            seeds += range(int(low), int(high) + 1)
        else:
            seeds.append(int(item))
    return seeds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", help="seeds, or ranges such as 1-200")
    parser.add_argument("--out", default=str(ROOT / "build" / "sweep"), help="folder of the cases")
    parser.add_argument("--bench", help="top bench binary; without it the cases are only built")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    seeds = seed_list(arguments.seeds)

    started = time.monotonic()
    results = []
    with Pool(arguments.jobs) as pool:
        for seed, verdict, detail, seconds, summary in pool.imap(
                sweep_seed, [(seed, arguments.out, arguments.bench) for seed in seeds]):
            print(f"seed {seed} {verdict} {seconds:.1f} s  {summary}  {detail}", flush=True)
            results.append((seed, verdict))

    good = "PASS" if arguments.bench else "BUILT"
    failed = [seed for seed, verdict in results if verdict != good]
    print(f"SWEEP {len(results) - len(failed)} of {len(results)} seeds {good.lower()} in "
          f"{time.monotonic() - started:.0f} s" + (f", failing {failed}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
