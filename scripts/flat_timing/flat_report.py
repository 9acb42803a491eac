#!/usr/bin/env python3
"""Flat timing summary, clock insertion and skew, and the lane budget against flat arrivals."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
GROUPS = ["top"] + LANES
VERSIONS = ["v2", "v1"]
JUDGED = "v2"
MARGINS = ["top_setup", "lane_setup", "top_hold", "lane_hold"]


class InputError(Exception):
    pass


def number(text, where):
    if text in ("inf", "-"):
        return None
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


def rows(path, width):
    if not path.is_file():
        raise InputError(f"missing {path}")
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != width:
            raise InputError(f"{path}:{line_number}: expected {width} fields, read '{line}'")
        yield f"{path}:{line_number}", fields


def owner(name):
    match = re.match(r"(u_lane[0-3])/", name)
    return match.group(1) if match else "top"


def read_log(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    text = path.read_text()
    problems = [line for line in text.splitlines() if re.match(r"(Warning|Error)\b", line)]
    if problems:
        raise InputError(f"{path}: {len(problems)} warnings or errors of the timer, first: {problems[0]}")
    if not re.search(r"^flat_timing: session \S+ \S+ done", text, re.M):
        raise InputError(f"{path}: the session did not finish")


def read_facts(path):
    facts = {"annotation": {}, "mean": {}, "worst": {}, "time": {}, "reference": None, "clock": {}}
    if not path.is_file():
        raise InputError(f"missing {path}")
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        key = fields[0]
        where = f"{path}:{line_number}"
        if ended:
            raise InputError(f"{where}: text after the end mark")
        if key == "end" and len(fields) == 1:
            ended = True
        elif key == "session" and len(fields) == 3:
            facts["session"] = fields[1:]
        elif key == "leaf_instances" and len(fields) == 2:
            facts["leaf_instances"] = int(fields[1])
        elif key == "annotation" and len(fields) == 6 and fields[1] in GROUPS:
            nets, unannotated, partial, unloaded = (int(value) for value in fields[2:])
            facts["annotation"][fields[1]] = {"nets": nets, "unannotated": unannotated,
                                              "partial": partial, "unloaded_drivers": unloaded}
        elif key == "propagated" and len(fields) == 2:
            facts["propagated"] = fields[1].split()
        elif key == "reference" and len(fields) == 7 and fields[1] == "top":
            facts["reference"] = {"clock": fields[2], "pin": fields[3], "pin_ns": number(fields[4], where),
                                  "mean_ns": number(fields[5], where), "registers": int(fields[6])}
        elif key == "worst" and len(fields) == 5 and fields[1] in ("max", "min"):
            facts["worst"][fields[1]] = {"wns": number(fields[2], where), "tns": number(fields[3], where),
                                         "failing": int(fields[4])}
        elif key == "mean" and len(fields) == 6 and fields[1] in GROUPS:
            facts["mean"][fields[1]] = {"ns": number(fields[2], where), "registers": int(fields[3]),
                                        "nearest": fields[4], "nearest_ns": number(fields[5], where)}
        elif key == "clock" and len(fields) == 14 and fields[1] in GROUPS:
            registers, srams, sram_instances, unclocked = (int(value) for value in fields[2:6])
            extremes = {}
            for at, name in zip(range(6, 14, 2), ("late", "early", "low", "high")):
                value = None if fields[at] == "-" else number(fields[at], where)
                extremes[name] = {"ns": value, "pin": fields[at + 1]}
            facts["clock"][fields[1]] = {"registers": registers, "srams": srams, "sram_instances": sram_instances,
                                         "unclocked": unclocked, **extremes}
        elif key == "time" and len(fields) == 3:
            facts["time"][fields[1]] = int(fields[2])
        else:
            raise InputError(f"{where}: unknown line '{line}'")
    if not ended:
        raise InputError(f"{path}: no end mark, the session stopped early")
    for part in ("worst", "mean", "annotation", "clock"):
        if not facts[part]:
            raise InputError(f"{path}: no {part} lines")
    if "clk" not in facts.get("propagated", []):
        raise InputError(f"{path}: clk is not propagated")
    missing = [group for group in GROUPS if group not in facts["mean"] or facts["mean"][group]["ns"] is None]
    if missing:
        raise InputError(f"{path}: no mean clock arrival for {', '.join(missing)}")
    if facts["reference"] is None or facts["reference"]["mean_ns"] is None:
        raise InputError(f"{path}: no reference of the top's port delays")
    missing = [group for group in GROUPS if group not in facts["clock"]]
    if missing:
        raise InputError(f"{path}: no clock sinks counted for {', '.join(missing)}")
    return facts


def read_budget(path):
    budget = {"delay": {}, "uncertainty": {}, "case": {}}
    if not path.is_file():
        raise InputError(f"missing {path}")
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "period" and len(fields) == 2:
            budget["period"] = number(fields[1], where)
        elif fields[0] == "uncertainty" and len(fields) == 3 and fields[1] in ("setup", "hold"):
            budget["uncertainty"][fields[1]] = number(fields[2], where)
        elif fields[0] == "delay" and len(fields) == 5 and fields[2] in ("input", "output") \
                and fields[3] in ("max", "min"):
            budget["delay"].setdefault(fields[1], {"kind": fields[2]})[fields[3]] = number(fields[4], where)
            if budget["delay"][fields[1]]["kind"] != fields[2]:
                raise InputError(f"{where}: {fields[1]} has both an input and an output delay")
        elif fields[0] == "case" and len(fields) == 3:
            budget["case"][fields[1]] = fields[2]
        else:
            raise InputError(f"{where}: unknown line '{line}'")
    if budget.get("period") is None or set(budget["uncertainty"]) != {"setup", "hold"}:
        raise InputError(f"{path}: no period or uncertainty")
    return budget


def read_versions(path):
    """Both versions of the partition budget, one row for each group of ports."""
    if not path.is_file():
        raise InputError(f"missing {path}")
    lines = path.read_text().splitlines()
    header = ["ports", "direction", "v1_max", "v1_min", "v2_max", "v2_min"]
    if len(lines) < 3 or not lines[0].startswith("# ") or lines[1].split("\t") != header:
        raise InputError(f"{path}: expected a comment line, the header {' '.join(header)} and rows")
    rows = []
    for line_number, line in enumerate(lines[2:], 3):
        where = f"{path}:{line_number}"
        fields = line.split("\t")
        if len(fields) != len(header) or fields[1] not in ("input", "output") or not fields[0]:
            raise InputError(f"{where}: unknown row '{line}'")
        values = [number(value, where) for value in fields[2:]]
        if None in values:
            raise InputError(f"{where}: a delay is missing")
        rows.append({"ports": fields[0], "direction": fields[1],
                     "v1": {"max": values[0], "min": values[1]}, "v2": {"max": values[2], "min": values[3]}})
    return rows


def budget_row(rows, port, direction):
    matched = [row for row in rows if fnmatch.fnmatchcase(bus(port), row["ports"])]
    if len(matched) != 1:
        raise InputError(f"lane port {port} matches {len(matched)} rows of the budget, expected one")
    if matched[0]["direction"] != direction:
        raise InputError(f"lane port {port} is an {direction}, the budget has it as an {matched[0]['direction']}")
    return matched[0]


def holds(found, delay, direction):
    """Whether delays read from an SDC are those of one budget row."""
    return found.get("kind") == direction and all(
        found.get(side) is not None and abs(found[side] - delay[side]) < 1e-6 for side in ("max", "min"))


def delays_text(found, direction):
    if found.get("kind") != direction or found.get("max") is None or found.get("min") is None:
        return "no complete delay"
    return f"{found['max']:.2f} / {found['min']:.2f}"


def read_ports(path):
    ports = {}
    for where, fields in rows(path, 12):
        lane, port, direction = fields[:3]
        if lane not in LANES or direction not in ("input", "output"):
            raise InputError(f"{where}: unknown lane or direction")
        values = [number(value, where) for value in fields[6:]]
        ports[(lane, port)] = {
            "direction": direction, "cells": int(fields[3]), "drivers": int(fields[4]),
            "constant": None if fields[5] == "-" else fields[5],
            "arrival_max": values[0], "required_max": values[1], "slack_max": values[2],
            "arrival_min": values[3], "required_min": values[4], "slack_min": values[5]}
    if not ports:
        raise InputError(f"{path}: no lane pins")
    return ports


def read_endpoints(path):
    endpoints = []
    for where, fields in rows(path, 5):
        side, role, slack, end, start = fields
        if side not in ("max", "min"):
            raise InputError(f"{where}: unknown side {side}")
        endpoints.append({"side": side, "role": role, "slack": number(slack, where), "end": end, "start": start})
    return endpoints


def read_output_clear(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    lines = path.read_text().splitlines()
    first = lines[0].split("\t") if lines else []
    if len(first) != 2 or first[0] != "registers" or not first[1].isdigit():
        raise InputError(f"{path}:1: expected the register count, read '{lines[0] if lines else ''}'")
    paths = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if len(fields) != 3 or fields[0] not in ("max", "min"):
            raise InputError(f"{where}: expected side, slack and endpoint, read '{line}'")
        paths.append({"side": fields[0], "slack": number(fields[1], where), "end": fields[2]})
    return {"registers": int(first[1]), "paths": paths}


def read_crossing(path):
    paths = []
    for where, fields in rows(path, 7):
        lane, way, side, slack, start, end, edge = fields
        if lane not in LANES or way not in ("into", "out_of") or side not in ("max", "min"):
            raise InputError(f"{where}: unknown lane, direction or side")
        paths.append({"lane": lane, "way": way, "side": side, "slack": number(slack, where),
                      "start": start, "end": end, "edge": edge})
    return paths


def read_alone(path):
    """Worst slack of each endpoint, the port delays and the reference pin of a level's own sign-off run."""
    if not path.is_file():
        raise InputError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path}: no end mark")
    slacks = {}
    delays = {}
    reference = None
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise InputError(f"{where}: unknown slack line '{line}'")
            slacks[(fields[1], fields[2], fields[5])] = (number(fields[4], where), fields[6])
        elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
            sides = [side for side in ("max", "min") if f"-{side}" in fields] or ["max", "min"]
            ports = [field[len("ports:"):] for field in fields if field.startswith("ports:")]
            if len(ports) != 1:
                raise InputError(f"{where}: expected one port in '{line}'")
            kind = "input" if fields[1] == "set_input_delay" else "output"
            for side in sides:
                delays.setdefault(ports[0], {"kind": kind})[side] = number(fields[2], where)
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise InputError(f"{where}: unknown reference line '{line}'")
            reference = {"clock": fields[1], "pin": fields[2], "mean_ns": number(fields[3], where)}
    if not slacks:
        raise InputError(f"{path}: no slack lines")
    return {"slacks": slacks, "delays": delays, "reference": reference}


def category(endpoint):
    start = owner(endpoint["start"])
    end = owner(endpoint["end"])
    if start == end:
        return "top" if start == "top" else f"inside {start}"
    if start == "top":
        return f"into {end}"
    if end == "top":
        return f"out of {start}"
    return f"{start} to {end}"


def port_row(mode, lane, port, slow, fast, versions, session_budget, means):
    """One lane pin against both versions of the budget, margins positive where met.

    Every time counts from the mean clock arrival at that lane instance's
    registers, the maximum at the slow corner and the minimum at the fast one.
    An input's arrival is the top's share and its required time the lane's.
    An output's arrival is the lane's share and its required time the top's.
    """
    timing = slow[(lane, port)]
    early = fast[(lane, port)]
    direction = timing["direction"]
    row = {"mode": mode, "instance": lane, "port": port, "direction": direction, "group": "-",
           "lane_mean_slow": means["slow"][lane], "lane_mean_fast": means["fast"][lane],
           "budget": {}, "margins": {}, "status": {}, "note": ""}
    if port == "clk":
        row["status"] = {version: "clock" for version in VERSIONS}
        row["note"] = "clock pin, no budget"
        return row
    budget = budget_row(versions, port, direction)
    row["group"] = budget["ports"]

    def relative(value, mean):
        return None if value is None else value - mean

    arrival_max = relative(timing["arrival_max"], means["slow"][lane])
    required_max = relative(timing["required_max"], means["slow"][lane])
    arrival_min = relative(early["arrival_min"], means["fast"][lane])
    required_min = relative(early["required_min"], means["fast"][lane])
    row.update(arrival_max=arrival_max, required_max=required_max, arrival_min=arrival_min,
               required_min=required_min)
    period = session_budget["period"]
    uncertainty = session_budget["uncertainty"]
    for version in VERSIONS:
        delay = budget[version]
        if direction == "input":
            margins = {
                "top_setup": None if arrival_max is None else delay["max"] - arrival_max,
                "lane_setup": None if required_max is None else required_max - delay["max"],
                "top_hold": None if arrival_min is None else arrival_min - delay["min"],
                "lane_hold": None if required_min is None else delay["min"] - required_min}
        else:
            lane_share = period - uncertainty["setup"] - delay["max"]
            lane_hold = uncertainty["hold"] - delay["min"]
            margins = {
                "lane_setup": None if arrival_max is None else lane_share - arrival_max,
                "top_setup": None if required_max is None else required_max - lane_share,
                "lane_hold": None if arrival_min is None else arrival_min - lane_hold,
                "top_hold": None if required_min is None else lane_hold - required_min}
        known = [value for value in margins.values() if value is not None]
        row["budget"][version] = delay
        row["margins"][version] = margins
        row["status"][version] = "untimed" if not known else "over budget" if min(known) < 0 else "met"
    notes = []
    if timing["constant"] is not None:
        notes.append(f"constant {timing['constant']}")
    if port in session_budget["case"]:
        notes.append(f"case analysis {session_budget['case'][port]} in the lane's SDC")
    if timing["cells"] == 0:
        notes.append("no cell of the lane on this pin")
    if timing["drivers"] > 1:
        notes.append(f"{timing['drivers']} drivers inside the lane")
    missing = [name for name in MARGINS if row["margins"][JUDGED][name] is None]
    if row["status"][JUDGED] == "untimed":
        if not notes:
            notes.append("no constrained path through this pin")
    elif missing:
        notes.append("unconstrained: " + ", ".join(missing))
    row["note"] = "; ".join(notes)
    return row


def worst_margin(row, version):
    known = {name: value for name, value in row["margins"].get(version, {}).items() if value is not None}
    if not known:
        return None, None
    side = min(known, key=known.get)
    return known[side], side


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def cell(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def table(header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    text = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    for line in body:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="folder of the sessions, MODE/CORNER")
    parser.add_argument("--lane-alone", required=True, type=Path, help="the lane's sign-off timing folder")
    parser.add_argument("--top-alone", type=Path, help="the top's sign-off timing folder, to compare its port paths")
    parser.add_argument("--budget", required=True, type=Path, help="both versions of the partition budget")
    parser.add_argument("--lane-sdc", default="the lane's SDC", help="name of the lane's SDC, for the report")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--slow", required=True, help="corner of setup and of the budget's maximum")
    parser.add_argument("--fast", required=True, help="corner of the budget's minimum")
    parser.add_argument("--insertion-limit", required=True, type=float, help="largest clock insertion delay, ns")
    parser.add_argument("--skew-limit", required=True, type=float, help="largest skew within a lane instance, ns")
    parser.add_argument("--min-sinks", required=True, type=int, help="fewest clock sinks of an instance")
    parser.add_argument("--inputs", default="", help="text naming the inputs, for the report")
    arguments = parser.parse_args()

    try:
        sessions = {}
        for mode in arguments.modes:
            for corner in (arguments.slow, arguments.fast):
                folder = arguments.run / mode / corner
                read_log(folder / "session.log")
                sessions[(mode, corner)] = {
                    "facts": read_facts(folder / "facts.tsv"),
                    "budget": read_budget(folder / "budget.tsv"),
                    "ports": read_ports(folder / "ports.tsv"),
                    "endpoints": read_endpoints(folder / "endpoints.tsv"),
                    "crossing": read_crossing(folder / "crossing.tsv"),
                    "output_clear": read_output_clear(folder / "output_clear.tsv"),
                    "lane_alone": read_alone(arguments.lane_alone / mode / corner / "sta.tsv")}
                if arguments.top_alone:
                    sessions[(mode, corner)]["top_alone"] = read_alone(arguments.top_alone / mode / corner / "sta.tsv")
                if sessions[(mode, corner)]["facts"]["session"] != [mode, corner]:
                    raise InputError(f"{folder}: the facts name another session")
            if sessions[(mode, arguments.slow)]["budget"] != sessions[(mode, arguments.fast)]["budget"]:
                raise InputError(f"mode {mode}: the lane's SDC gives different budgets at the two corners")
            if set(sessions[(mode, arguments.slow)]["ports"]) != set(sessions[(mode, arguments.fast)]["ports"]):
                raise InputError(f"mode {mode}: the corners list different lane pins")
        versions = read_versions(arguments.budget)
        lane_ports = {}
        for (lane, port), timing in next(iter(sessions.values()))["ports"].items():
            lane_ports.setdefault(lane, set()).add(port)
            if port != "clk":
                budget_row(versions, port, timing["direction"])
        if sorted(lane_ports) != LANES or len({frozenset(ports) for ports in lane_ports.values()}) != 1:
            raise InputError("the lane instances list different pins")
    except InputError as error:
        print(f"flat_report: FAIL, {error}")
        return 2

    summary = {"inputs": arguments.inputs, "sessions": [], "ports": {}, "verdict": {}}
    text = ["Flat timing of ephraim_trig with its four trig_lane instances", ""]
    if arguments.inputs:
        text += [arguments.inputs, ""]
    misses = []
    faults = []

    # Setup and hold of every session
    body = []
    for (mode, corner), session in sessions.items():
        facts = session["facts"]
        setup = facts["worst"]["max"]
        hold = facts["worst"]["min"]
        categories = {}
        for endpoint in session["endpoints"]:
            if endpoint["slack"] is None:
                continue
            entry = categories.setdefault(endpoint["side"], {}).setdefault(
                category(endpoint), {"worst": None, "end": "", "failing": 0, "endpoints": 0})
            entry["endpoints"] += 1
            if endpoint["slack"] < 0:
                entry["failing"] += 1
            if entry["worst"] is None or endpoint["slack"] < entry["worst"]:
                entry["worst"] = endpoint["slack"]
                entry["end"] = endpoint["end"]
        summary["sessions"].append({
            "mode": mode, "corner": corner, "setup": setup, "hold": hold,
            "by_path_kind": categories, "annotation": facts["annotation"],
            "mean_clock_arrival": facts["mean"], "top_reference": facts["reference"],
            "seconds": facts["time"].get("end")})
        body.append([mode, corner, cell(setup["wns"]), cell(setup["tns"], 1), setup["failing"],
                     cell(hold["wns"]), cell(hold["tns"], 1), hold["failing"], facts["time"].get("end", "-")])
        if corner == arguments.slow and setup["wns"] is not None and setup["wns"] < 0:
            misses.append(f"setup {mode} {corner} WNS {setup['wns']:.3f} ns")
        if hold["wns"] is not None and hold["wns"] < 0:
            misses.append(f"hold {mode} {corner} WNS {hold['wns']:.3f} ns")
    text.append("Setup and hold (ns)")
    text += table(["mode", "corner", "setup WNS", "TNS", "failing", "hold WNS", "TNS", "failing", "run s"], body)
    text.append("")

    # Synchronous clear of the link and trigger outputs, from the reset
    # synchronizer to each output register. Mode shift bypasses the
    # synchronizer, so only func must time every register.
    text.append("Clear of the link and trigger output registers from the reset synchronizer (ns)")
    body = []
    clear_summary = []
    for (mode, corner), session in sessions.items():
        clear = session["output_clear"]
        entry = {"mode": mode, "corner": corner, "registers": clear["registers"]}
        for side in ("max", "min"):
            slacks = [path["slack"] for path in clear["paths"] if path["side"] == side and path["slack"] is not None]
            entry[side] = {"timed": len(slacks), "worst": min(slacks) if slacks else None}
            if mode == "func" and (clear["registers"] == 0 or len(slacks) != clear["registers"]):
                misses.append(f"output clear {mode} {corner}: {len(slacks)} of {clear['registers']} "
                              f"output registers timed for {'setup' if side == 'max' else 'hold'}")
            elif slacks and min(slacks) < 0 and (side == "min" or corner == arguments.slow):
                misses.append(f"output clear {mode} {corner} {'setup' if side == 'max' else 'hold'} "
                              f"slack {min(slacks):.3f} ns")
        clear_summary.append(entry)
        body.append([mode, corner, clear["registers"], entry["max"]["timed"], cell(entry["max"]["worst"]),
                     entry["min"]["timed"], cell(entry["min"]["worst"])])
    summary["output_clear"] = clear_summary
    text += table(["mode", "corner", "registers", "setup timed", "setup worst", "hold timed", "hold worst"], body)
    text.append("")

    # Where the failing endpoints are
    text.append("Failing endpoints by path kind (setup at the slow corner, hold at the fast corner)")
    body = []
    for entry in summary["sessions"]:
        for side, corner in (("max", arguments.slow), ("min", arguments.fast)):
            if entry["corner"] != corner:
                continue
            for kind, values in sorted(entry["by_path_kind"].get(side, {}).items()):
                body.append([entry["mode"], "setup" if side == "max" else "hold", kind, values["endpoints"],
                             values["failing"], cell(values["worst"]), values["end"]])
    text += table(["mode", "check", "paths", "endpoints", "failing", "worst", "worst endpoint"], body)
    text.append("")

    # Clock arrival
    text.append("Mean clock arrival at the registers of each instance, SRAMs left out (ns)")
    body = []
    for entry in summary["sessions"]:
        means = entry["mean_clock_arrival"]
        body.append([entry["mode"], entry["corner"]] +
                    [f"{cell(means[group]['ns'])} ({means[group]['registers']})" for group in GROUPS])
    text += table(["mode", "corner"] + GROUPS, body)
    text.append("")
    text.append("The top's chip-port delays count from the register nearest the mean over the top's own")
    text.append("registers, as in the top's own run. Each lane pin's budget counts from its instance's mean.")
    body = []
    for (mode, corner), session in sessions.items():
        reference = session["facts"]["reference"]
        alone = session.get("top_alone", {}).get("reference")
        body.append([mode, corner, reference["pin"], cell(reference["pin_ns"]), cell(reference["mean_ns"]),
                     reference["registers"], alone["pin"] if alone else "-",
                     cell(alone["mean_ns"]) if alone else "-",
                     cell(reference["mean_ns"] - alone["mean_ns"], 4) if alone else "-"])
        if abs(reference["mean_ns"] - session["facts"]["mean"]["top"]["ns"]) > 0.0005:
            faults.append(f"{mode} {corner}: the top's reference was chosen on a mean of {reference['mean_ns']:.4f} ns, "
                          f"the timed session gives {session['facts']['mean']['top']['ns']:.4f} ns")
    text += table(["mode", "corner", "top's reference pin", "latency", "top mean", "registers",
                   "top's own run: reference", "mean", "difference"], body)
    text.append("")

    # Clock insertion and skew
    clock_misses = []
    clock_summary = []
    insertion_body = []
    skew_body = []
    for (mode, corner), session in sessions.items():
        clock = session["facts"]["clock"]
        clocked = [group for group in GROUPS if clock[group]["late"]["ns"] is not None]
        latest = max((clock[group]["late"] for group in clocked), key=lambda entry: entry["ns"], default=None)
        earliest = min((clock[group]["early"] for group in clocked), key=lambda entry: entry["ns"], default=None)
        entry = {"mode": mode, "corner": corner, "insertion_max": latest, "insertion_min": earliest, "instances": {}}
        insertion_body.append([mode, corner, cell(latest and latest["ns"]), latest["pin"] if latest else "-",
                               cell(earliest and earliest["ns"]), earliest["pin"] if earliest else "-"])
        if latest is None:
            faults.append(f"{mode} {corner}: no clock sink")
        elif latest["ns"] > arguments.insertion_limit:
            clock_misses.append(f"insertion {mode} {corner} {latest['ns']:.3f} ns at {latest['pin']}")
        counts = {}
        for group in GROUPS:
            values = clock[group]
            sinks = values["registers"] + values["srams"]
            counts[group] = (values["registers"], values["srams"])
            skew = None
            if values["low"]["ns"] is not None and values["high"]["ns"] is not None:
                skew = values["high"]["ns"] - values["low"]["ns"]
            entry["instances"][group] = {**values, "sinks": sinks, "skew": skew}
            judged = group in LANES
            skew_body.append([mode, corner, group, values["registers"], values["srams"], values["unclocked"],
                              cell(values["late"]["ns"]), cell(skew), values["low"]["pin"], values["high"]["pin"],
                              "" if judged else "reported only"])
            where = f"{mode} {corner} {group}"
            if values["unclocked"]:
                faults.append(f"{where}: {values['unclocked']} register or SRAM clock pins get no rising edge of clk")
            if sinks < arguments.min_sinks:
                faults.append(f"{where}: {sinks} clock sinks, fewer than {arguments.min_sinks}")
            if values["srams"] != values["sram_instances"] or values["sram_instances"] == 0:
                faults.append(f"{where}: {values['srams']} SRAM clock pins clocked of {values['sram_instances']} SRAMs")
            if judged and skew is not None and skew > arguments.skew_limit:
                clock_misses.append(f"skew {where} {skew:.3f} ns")
        if len({counts[group] for group in LANES}) != 1:
            faults.append(f"{mode} {corner}: the lane instances have different sink counts")
        clock_summary.append(entry)
    summary["clock"] = {"insertion_limit_ns": arguments.insertion_limit, "skew_limit_ns": arguments.skew_limit,
                        "min_sinks": arguments.min_sinks, "sessions": clock_summary}
    text.append(f"Clock insertion delay from the clk port (ns, limit {arguments.insertion_limit:.3f})")
    text.append("Rising edge of clk at every register and SRAM clock pin. The largest insertion is the late")
    text.append("arrival, the earliest sink the early arrival.")
    text += table(["mode", "corner", "insertion max", "at", "earliest sink", "at"], insertion_body)
    text.append("")
    text.append(f"Clock skew within each instance (ns, limit {arguments.skew_limit:.3f} for each lane instance)")
    text.append("A sink's latency is the midpoint of its early and late arrival. The skew is the largest latency")
    text.append("less the smallest, between the pins named.")
    text += table(["mode", "corner", "instance", "registers", "SRAMs", "unclocked", "insertion max", "skew",
                   "earliest pin", "latest pin", ""], skew_body)
    text.append("")
    misses += clock_misses
    misses += faults

    # Paths across the lanes' edges
    text.append("Worst paths across each lane's edge")
    body = []
    crossing_summary = {}
    for (mode, corner), session in sessions.items():
        for lane in LANES:
            for way in ("into", "out_of"):
                for side in ("max", "min"):
                    if (side == "max") != (corner == arguments.slow):
                        continue
                    found = sorted((path for path in session["crossing"]
                                    if path["lane"] == lane and path["way"] == way and path["side"] == side
                                    and path["slack"] is not None), key=lambda path: path["slack"])
                    crossing_summary.setdefault(mode, {}).setdefault(lane, {})[f"{way}_{side}"] = found[:3]
                    if found:
                        path = found[0]
                        body.append([mode, "setup" if side == "max" else "hold", lane, way.replace("_", " "),
                                     cell(path["slack"]), path["start"], path["end"]])
    summary["crossing"] = crossing_summary
    text += table(["mode", "check", "lane", "way", "slack", "start", "end"], body)
    text.append("")

    # Inside each lane against the lane alone
    text.append("Paths inside each lane against the lane's own sign-off run (same endpoint, both paths internal)")
    body = []
    inside = {}
    for (mode, corner), session in sessions.items():
        alone = session["lane_alone"]["slacks"]
        for side in ("max", "min"):
            alone_internal = {key: value for key, value in alone.items() if key[0] == side and "/" in value[1]}
            alone_worst = min(alone_internal.items(), key=lambda item: item[1][0], default=None)
            for lane in LANES:
                compared = []
                flat_worst = None
                for endpoint in session["endpoints"]:
                    if endpoint["side"] != side or category(endpoint) != f"inside {lane}":
                        continue
                    if endpoint["slack"] is None:
                        continue
                    if flat_worst is None or endpoint["slack"] < flat_worst["slack"]:
                        flat_worst = endpoint
                    key = (side, endpoint["role"], endpoint["end"][len(lane) + 1:])
                    if key in alone_internal and alone_internal[key][0] is not None:
                        compared.append(endpoint["slack"] - alone_internal[key][0])
                if flat_worst is None:
                    continue
                result = {
                    "flat_worst": flat_worst["slack"], "flat_worst_end": flat_worst["end"],
                    "alone_worst": alone_worst[1][0] if alone_worst else None,
                    "alone_worst_end": alone_worst[0][2] if alone_worst else "",
                    "endpoints_compared": len(compared),
                    "worse_by_5ps": sum(1 for value in compared if value < -0.005),
                    "better_by_5ps": sum(1 for value in compared if value > 0.005),
                    "largest_loss": -min(compared) if compared else None}
                result["same_worst_endpoint"] = result["flat_worst_end"][len(lane) + 1:] == result["alone_worst_end"]
                inside.setdefault(f"{mode}/{corner}", {}).setdefault(side, {})[lane] = result
                body.append([mode, corner, "setup" if side == "max" else "hold", lane, cell(result["flat_worst"]),
                             cell(result["alone_worst"]), "yes" if result["same_worst_endpoint"] else "no",
                             result["endpoints_compared"], result["worse_by_5ps"], cell(result["largest_loss"])])
    summary["inside_lanes"] = inside
    text += table(["mode", "corner", "check", "lane", "flat worst", "alone worst", "same end", "compared",
                   "worse >5ps", "largest loss"], body)
    text.append("")

    # Paths of the top against the top alone
    if arguments.top_alone:
        text.append("Paths of the top against the top's own sign-off run (same endpoint and startpoint)")
        body = []
        compared_summary = {}
        for (mode, corner), session in sessions.items():
            alone = session["top_alone"]["slacks"]
            for side in ("max", "min"):
                kinds = {"chip ports": [], "top registers": []}
                for endpoint in session["endpoints"]:
                    if endpoint["side"] != side or category(endpoint) != "top" or endpoint["slack"] is None:
                        continue
                    found = alone.get((side, endpoint["role"], endpoint["end"]))
                    if found is None or found[0] is None or found[1] != endpoint["start"]:
                        continue
                    kind = "top registers" if "/" in endpoint["start"] and "/" in endpoint["end"] else "chip ports"
                    kinds[kind].append((endpoint["slack"] - found[0], endpoint["slack"], found[0], endpoint["end"]))
                for kind, pairs in kinds.items():
                    if not pairs:
                        body.append([mode, corner, "setup" if side == "max" else "hold", kind, 0, "-", "-", "-", "-", "-"])
                        continue
                    largest = max(pairs, key=lambda pair: abs(pair[0]))
                    result = {"compared": len(pairs), "flat_worst": min(pair[1] for pair in pairs),
                              "alone_worst": min(pair[2] for pair in pairs),
                              "mean_difference": sum(pair[0] for pair in pairs) / len(pairs),
                              "largest_difference": largest[0], "largest_at": largest[3]}
                    compared_summary.setdefault(f"{mode}/{corner}", {}).setdefault(side, {})[kind] = result
                    body.append([mode, corner, "setup" if side == "max" else "hold", kind, result["compared"],
                                 cell(result["flat_worst"]), cell(result["alone_worst"]),
                                 cell(result["mean_difference"], 4), cell(result["largest_difference"], 4),
                                 result["largest_at"]])
        summary["top_alone"] = compared_summary
        text += table(["mode", "corner", "check", "paths", "compared", "flat worst", "alone worst",
                       "mean flat-alone", "largest", "at"], body)
        text.append("")

    # Port budget
    port_rows = []
    for mode in arguments.modes:
        slow = sessions[(mode, arguments.slow)]
        fast = sessions[(mode, arguments.fast)]
        means = {"slow": {lane: slow["facts"]["mean"][lane]["ns"] for lane in LANES},
                 "fast": {lane: fast["facts"]["mean"][lane]["ns"] for lane in LANES}}
        for lane, port in sorted(slow["ports"]):
            port_rows.append(port_row(mode, lane, port, slow["ports"], fast["ports"], versions, slow["budget"], means))

    with open(arguments.run / "ports.tsv", "w") as handle:
        header = ["mode", "instance", "port", "direction", "budget_ports", "lane_mean_slow", "lane_mean_fast",
                  "arrival_max", "required_max", "arrival_min", "required_min"]
        for version in VERSIONS:
            header += [f"{version}_max", f"{version}_min"] + [f"{version}_{name}" for name in MARGINS] + \
                      [f"{version}_worst", f"{version}_worst_side", f"{version}_status"]
        handle.write("\t".join(header + ["note"]) + "\n")
        for row in port_rows:
            fields = [row["mode"], row["instance"], row["port"], row["direction"], row["group"]]
            fields += [cell(row.get(key)) for key in ("lane_mean_slow", "lane_mean_fast", "arrival_max",
                                                       "required_max", "arrival_min", "required_min")]
            for version in VERSIONS:
                delay = row["budget"].get(version, {})
                margin, side = worst_margin(row, version)
                fields += [cell(delay.get("max"), 2), cell(delay.get("min"), 2)]
                fields += [cell(row["margins"].get(version, {}).get(name)) for name in MARGINS]
                fields += [cell(margin), side or "-", row["status"][version]]
            handle.write("\t".join(fields + [row["note"] or "-"]) + "\n")

    # Groups of ports over the four instances
    ports_text = ["Lane pins against the partition budget, version 2 judged and version 1 beside it",
                  "Margins in ns, positive where met, from the mean clock arrival at each instance's registers,",
                  f"the maximum at {arguments.slow} and the minimum at {arguments.fast}. The worst of the four",
                  "instances is given for each side. Every bit is in ports.tsv."]
    budget_misses = []
    counts = {}
    groups_summary = {}
    for mode in arguments.modes:
        rows_of_mode = [row for row in port_rows if row["mode"] == mode]
        for version in VERSIONS:
            for row in rows_of_mode:
                counts.setdefault(mode, {}).setdefault(version, {}).setdefault(row["status"][version], 0)
                counts[mode][version][row["status"][version]] += 1
        groups = {}
        for row in rows_of_mode:
            if row["port"] == "clk":
                continue
            group = groups.setdefault(bus(row["port"]), {"bits": 0, "timed": 0, "budget": row["budget"],
                                                         "over": {version: 0 for version in VERSIONS},
                                                         "worst": {version: {} for version in VERSIONS}})
            group["bits"] += 1
            if row["status"][JUDGED] != "untimed":
                group["timed"] += 1
            for version in VERSIONS:
                if row["status"][version] == "over budget":
                    group["over"][version] += 1
                for name in MARGINS:
                    value = row["margins"][version][name]
                    kept = group["worst"][version].get(name)
                    if value is not None and (kept is None or value < kept["ns"]):
                        group["worst"][version][name] = {"ns": value, "instance": row["instance"], "bit": row["port"]}
        groups_summary[mode] = groups
        ports_text.append("")
        ports_text.append(f"Mode {mode}, pins by status: " + "; ".join(
            f"version {version[1]}, " + ", ".join(f"{counts[mode][version].get(status, 0)} {status}"
                                                  for status in ("met", "over budget", "untimed", "clock"))
            for version in VERSIONS))
        body = []
        for name, group in sorted(groups.items()):
            line = [name, group["bits"], group["timed"]]
            for version in VERSIONS:
                delay = group["budget"][version]
                line += [f"{delay['max']:.2f} / {delay['min']:.2f}", group["over"][version]]
                line += [cell(group["worst"][version].get(side, {}).get("ns")) for side in MARGINS]
            body.append(line)
        ports_text += table(["port", "bits", "timed", "v2 max / min", "over", "top setup", "lane setup", "top hold",
                             "lane hold", "v1 max / min", "over", "top setup", "lane setup", "top hold", "lane hold"],
                            body)
        over = [row for row in rows_of_mode if row["status"][JUDGED] == "over budget"]
        if over:
            budget_misses.append(f"{len(over)} lane pins over budget version 2 in mode {mode}")
        untimed = [row for row in rows_of_mode if row["status"][JUDGED] == "untimed"]
        if untimed:
            ports_text.append("Untimed pins:")
            notes = {}
            for row in untimed:
                notes.setdefault(row["note"], []).append(f"{row['instance']}/{row['port']}")
            for note, pins in sorted(notes.items()):
                ports_text.append(f"  {note}: {len(pins)} pins, " + " ".join(pins[:6]) + (" ..." if len(pins) > 6 else ""))
    summary["ports"]["counts"] = counts
    summary["ports"]["groups"] = groups_summary
    ranked = sorted((row for row in port_rows if worst_margin(row, JUDGED)[0] is not None),
                    key=lambda row: worst_margin(row, JUDGED)[0])
    summary["ports"]["worst"] = [{"mode": row["mode"], "instance": row["instance"], "port": row["port"],
                                  "margin": worst_margin(row, JUDGED)[0], "side": worst_margin(row, JUDGED)[1]}
                                 for row in ranked[:10]]
    ports_text.append("")
    ports_text.append("Worst margins against version 2")
    ports_text += table(["mode", "instance", "port", "margin", "side"],
                        [[entry["mode"], entry["instance"], entry["port"], cell(entry["margin"]), entry["side"]]
                         for entry in summary["ports"]["worst"][:5]])

    # The lane's constraints against version 2
    ports_text.append("")
    ports_text.append(f"Port delays of the lane's SDC ({arguments.lane_sdc}) against version 2")
    consistency = {}
    for mode in arguments.modes:
        session = sessions[(mode, arguments.slow)]
        differing = {}
        lane_run = {version: 0 for version in VERSIONS}
        for port in sorted(lane_ports["u_lane0"] - {"clk"}):
            direction = session["ports"][("u_lane0", port)]["direction"]
            row = budget_row(versions, port, direction)
            stated = session["budget"]["delay"].get(port, {})
            if not holds(stated, row["v2"], direction):
                differing.setdefault(row["ports"], set()).add(delays_text(stated, direction))
            for version in VERSIONS:
                if holds(session["lane_alone"]["delays"].get(port, {}), row[version], direction):
                    lane_run[version] += 1
        ports = len(lane_ports["u_lane0"]) - 1
        read = next((version for version in VERSIONS if lane_run[version] == ports), None)
        consistency[mode] = {"ports": ports, "groups_differing": sorted(differing), "lane_run_version": read}
        if differing:
            budget_misses.append(f"the lane's SDC is not at budget version 2 in mode {mode}, "
                                 f"{len(differing)} groups differ ({', '.join(sorted(differing))})")
            for name, found in sorted(differing.items()):
                delay = next(row["v2"] for row in versions if row["ports"] == name)
                ports_text.append(f"  {mode} {name}: version 2 {delay['max']:.2f} / {delay['min']:.2f}, "
                                  f"the SDC {', '.join(sorted(found))}")
        else:
            ports_text.append(f"  {mode}: all {ports} ports but clk carry the delays of version 2")
        ports_text.append(f"  {mode}: the lane's own sign-off run read " +
                          (f"version {read[1]}" if read else "neither version"))
    summary["ports"]["lane_sdc"] = consistency
    misses += budget_misses
    ports_text.append("")
    ports_text.append("Lane budget: " + ("PASS" if not budget_misses else "FAIL, " + "; ".join(budget_misses)))
    (arguments.run / "ports_summary.txt").write_text("\n".join(ports_text) + "\n")
    text += ports_text
    text.append("")

    summary["verdict"] = {"pass": not misses, "misses": misses}
    text.append("flat_timing: " + ("PASS" if not misses else "FAIL, " + "; ".join(misses)))
    (arguments.run / "summary.json").write_text(json.dumps(summary, indent=1, allow_nan=False) + "\n")
    (arguments.run / "report.txt").write_text("\n".join(text) + "\n")
    print(text[-1])
    if faults:
        return 2
    if clock_misses:
        return 3
    return 0 if not misses else 1


if __name__ == "__main__":
    sys.exit(main())
