#!/usr/bin/env python3
"""Flat timing summary, clock insertion and skew, and the lane budget against flat arrivals."""

import argparse
import json
import re
import sys
from pathlib import Path

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
GROUPS = ["top"] + LANES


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
        elif key == "reference" and len(fields) == 3:
            facts["reference"] = fields[2]
        elif key == "worst" and len(fields) == 5 and fields[1] in ("max", "min"):
            facts["worst"][fields[1]] = {"wns": number(fields[2], where), "tns": number(fields[3], where),
                                         "failing": int(fields[4])}
        elif key == "mean" and len(fields) == 4 and fields[1] in ["all"] + GROUPS:
            facts["mean"][fields[1]] = {"ns": number(fields[2], where), "registers": int(fields[3])}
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
    missing = [group for group in LANES if group not in facts["mean"]]
    if missing:
        raise InputError(f"{path}: no mean clock arrival for {', '.join(missing)}")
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


def read_crossing(path):
    paths = []
    for where, fields in rows(path, 7):
        lane, way, side, slack, start, end, edge = fields
        if lane not in LANES or way not in ("into", "out_of") or side not in ("max", "min"):
            raise InputError(f"{where}: unknown lane, direction or side")
        paths.append({"lane": lane, "way": way, "side": side, "slack": number(slack, where),
                      "start": start, "end": end, "edge": edge})
    return paths


def read_lane_alone(path):
    """Worst slack of each endpoint in the lane's own sign-off run."""
    if not path.is_file():
        raise InputError(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path}: no end mark")
    slacks = {}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min"):
            raise InputError(f"{path}:{line_number}: unknown slack line '{line}'")
        slacks[(fields[1], fields[2], fields[5])] = (number(fields[4], f"{path}:{line_number}"), fields[6])
    if not slacks:
        raise InputError(f"{path}: no slack lines")
    return slacks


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


def port_margins(mode, lane, port, slow, fast, budget, means):
    """Margins of one lane pin against the budget, positive where met.

    Every time counts from the mean clock arrival at that lane's registers.
    An input's arrival is the top's share and its required time the lane's.
    An output's arrival is the lane's share and its required time the top's.
    """
    timing = slow[(lane, port)]
    early = fast[(lane, port)]
    direction = timing["direction"]
    row = {"mode": mode, "instance": lane, "port": port, "direction": direction,
           "budget_max": None, "budget_min": None, "margins": {}, "note": ""}
    if port == "clk":
        row["status"] = "clock"
        row["note"] = "clock pin, no budget"
        return row
    delay = budget["delay"].get(port)
    if delay is None or delay["kind"] != direction or "max" not in delay or "min" not in delay:
        row["status"] = "no budget"
        row["note"] = "the lane's SDC gives this pin no complete delay"
        return row
    row["budget_max"] = delay["max"]
    row["budget_min"] = delay["min"]
    slow_mean = means["slow"][lane]
    fast_mean = means["fast"][lane]

    def relative(value, mean):
        return None if value is None else value - mean

    arrival_max = relative(timing["arrival_max"], slow_mean)
    required_max = relative(timing["required_max"], slow_mean)
    arrival_min = relative(early["arrival_min"], fast_mean)
    required_min = relative(early["required_min"], fast_mean)
    row.update(arrival_max=arrival_max, required_max=required_max, arrival_min=arrival_min,
               required_min=required_min)
    if direction == "input":
        margins = {
            "top_setup": None if arrival_max is None else delay["max"] - arrival_max,
            "lane_setup": None if required_max is None else required_max - delay["max"],
            "top_hold": None if arrival_min is None else arrival_min - delay["min"],
            "lane_hold": None if required_min is None else delay["min"] - required_min}
    else:
        lane_share = budget["period"] - budget["uncertainty"]["setup"] - delay["max"]
        lane_hold = budget["uncertainty"]["hold"] - delay["min"]
        margins = {
            "lane_setup": None if arrival_max is None else lane_share - arrival_max,
            "top_setup": None if required_max is None else required_max - lane_share,
            "lane_hold": None if arrival_min is None else arrival_min - lane_hold,
            "top_hold": None if required_min is None else lane_hold - required_min}
    row["margins"] = margins
    notes = []
    if timing["constant"] is not None:
        notes.append(f"constant {timing['constant']}")
    if port in budget["case"]:
        notes.append(f"case analysis {budget['case'][port]} in the lane's SDC")
    if timing["cells"] == 0:
        notes.append("no cell of the lane on this pin")
    if timing["drivers"] > 1:
        notes.append(f"{timing['drivers']} drivers inside the lane")
    known = {name: value for name, value in margins.items() if value is not None}
    if not known:
        row["status"] = "untimed"
        if not notes:
            notes.append("no constrained path through this pin")
    elif min(known.values()) < 0:
        row["status"] = "over budget"
    else:
        row["status"] = "met"
    missing = [name for name in margins if margins[name] is None]
    if known and missing:
        notes.append("unconstrained: " + ", ".join(missing))
    row["note"] = "; ".join(notes)
    return row


def worst_margin(row):
    known = {name: value for name, value in row["margins"].items() if value is not None}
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
                    "lane_alone": read_lane_alone(arguments.lane_alone / mode / corner / "sta.tsv")}
                if sessions[(mode, corner)]["facts"]["session"] != [mode, corner]:
                    raise InputError(f"{folder}: the facts name another session")
            if sessions[(mode, arguments.slow)]["budget"] != sessions[(mode, arguments.fast)]["budget"]:
                raise InputError(f"mode {mode}: the lane's SDC gives different budgets at the two corners")
    except InputError as error:
        print(f"flat_report: FAIL, {error}")
        return 2

    summary = {"inputs": arguments.inputs, "sessions": [], "ports": {}, "verdict": {}}
    text = ["Flat timing of ephraim_trig with its four trig_lane instances", ""]
    if arguments.inputs:
        text += [arguments.inputs, ""]
    misses = []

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
            "mean_clock_arrival_ns": {group: value["ns"] for group, value in facts["mean"].items()},
            "reference_pin": facts["reference"], "seconds": facts["time"].get("end")})
        body.append([mode, corner, cell(setup["wns"]), cell(setup["tns"], 1), setup["failing"],
                     cell(hold["wns"]), cell(hold["tns"], 1), hold["failing"], facts["time"].get("end", "-")])
        if corner == arguments.slow and setup["wns"] is not None and setup["wns"] < 0:
            misses.append(f"setup {mode} {corner} WNS {setup['wns']:.3f} ns")
        if hold["wns"] is not None and hold["wns"] < 0:
            misses.append(f"hold {mode} {corner} WNS {hold['wns']:.3f} ns")
    text.append("Setup and hold (ns)")
    text += table(["mode", "corner", "setup WNS", "TNS", "failing", "hold WNS", "TNS", "failing", "run s"], body)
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
    text.append("Mean clock arrival at the registers (ns)")
    body = []
    for entry in summary["sessions"]:
        means = entry["mean_clock_arrival_ns"]
        body.append([entry["mode"], entry["corner"]] + [cell(means[group]) for group in ["all"] + GROUPS])
    text += table(["mode", "corner", "all", "top"] + LANES, body)
    references = sorted({entry["reference_pin"] for entry in summary["sessions"] if entry["reference_pin"]})
    text.append("The top's port delays count from " + (", ".join(references) if references else "no pin") +
                ", the register nearest the mean over every register of the flat design.")
    text.append("")

    # Clock insertion and skew
    clock_misses = []
    faults = []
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
        alone = session["lane_alone"]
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

    # Port budget
    port_rows = []
    for mode in arguments.modes:
        slow = sessions[(mode, arguments.slow)]
        fast = sessions[(mode, arguments.fast)]
        means = {"slow": {lane: slow["facts"]["mean"][lane]["ns"] for lane in LANES},
                 "fast": {lane: fast["facts"]["mean"][lane]["ns"] for lane in LANES}}
        if set(slow["ports"]) != set(fast["ports"]):
            print(f"flat_report: FAIL, mode {mode}: the corners list different lane pins")
            return 2
        for lane, port in slow["ports"]:
            port_rows.append(port_margins(mode, lane, port, slow["ports"], fast["ports"], slow["budget"], means))
            port_rows[-1]["lane_mean_slow"] = means["slow"][lane]
            port_rows[-1]["lane_mean_fast"] = means["fast"][lane]

    names = ["top_setup", "lane_setup", "top_hold", "lane_hold"]
    with open(arguments.run / "ports.tsv", "w") as handle:
        handle.write("\t".join(["mode", "instance", "port", "direction", "status", "budget_max", "budget_min",
                                "lane_mean_slow", "lane_mean_fast", "arrival_max", "required_max",
                                "arrival_min", "required_min"] + names + ["worst", "worst_side", "note"]) + "\n")
        for row in port_rows:
            margin, side = worst_margin(row)
            handle.write("\t".join([row["mode"], row["instance"], row["port"], row["direction"], row["status"]] +
                                   [cell(row.get(key)) for key in ("budget_max", "budget_min", "lane_mean_slow",
                                                                   "lane_mean_fast", "arrival_max", "required_max",
                                                                   "arrival_min", "required_min")] +
                                   [cell(row["margins"].get(name)) for name in names] +
                                   [cell(margin), side or "-", row["note"] or "-"]) + "\n")

    counts = {}
    for row in port_rows:
        counts.setdefault(row["mode"], {}).setdefault(row["status"], 0)
        counts[row["mode"]][row["status"]] += 1
    summary["ports"]["counts"] = counts
    ranked = sorted((row for row in port_rows if worst_margin(row)[0] is not None), key=lambda row: worst_margin(row)[0])
    summary["ports"]["worst"] = [{"mode": row["mode"], "instance": row["instance"], "port": row["port"],
                                  "margin": worst_margin(row)[0], "side": worst_margin(row)[1]}
                                 for row in ranked[:10]]

    text.append("Lane budget against flat arrivals (ns from the lane's mean register clock; positive margin = met)")
    text.append(f"Maximum from {arguments.slow}, minimum from {arguments.fast}. Every bit is in ports.tsv.")
    for mode in arguments.modes:
        groups = {}
        for row in port_rows:
            if row["mode"] != mode:
                continue
            key = (row["instance"], bus(row["port"]))
            group = groups.setdefault(key, {"bits": 0, "over": 0, "untimed": 0, "worst": None,
                                            "bit": "", "side": "", "status": set()})
            group["bits"] += 1
            group["status"].add(row["status"])
            if row["status"] == "over budget":
                group["over"] += 1
            if row["status"] in ("untimed", "no budget"):
                group["untimed"] += 1
            margin, side = worst_margin(row)
            if margin is not None and (group["worst"] is None or margin < group["worst"]):
                group["worst"], group["bit"], group["side"] = margin, row["port"], side
        body = [[lane, name, group["bits"], group["over"], group["untimed"], cell(group["worst"]),
                 group["side"] or "-", group["bit"] or "-"]
                for (lane, name), group in sorted(groups.items())]
        text.append("")
        text.append(f"Mode {mode}: " + ", ".join(f"{count} {status}" for status, count in sorted(counts[mode].items())))
        text += table(["instance", "port", "bits", "over", "untimed", "worst", "side", "worst bit"], body)
        over = [row for row in port_rows if row["mode"] == mode and row["status"] == "over budget"]
        if over:
            misses.append(f"{len(over)} lane pins over budget in mode {mode}")
        untimed = [row for row in port_rows if row["mode"] == mode and row["status"] in ("untimed", "no budget")]
        if untimed:
            text.append("Untimed pins:")
            notes = {}
            for row in untimed:
                notes.setdefault(row["note"], []).append(f"{row['instance']}/{row['port']}")
            for note, pins in sorted(notes.items()):
                text.append(f"  {note}: {len(pins)} pins, " + " ".join(pins[:8]) + (" ..." if len(pins) > 8 else ""))
    text.append("")
    text.append("Worst budget margins")
    text += table(["mode", "instance", "port", "margin", "side"],
                  [[entry["mode"], entry["instance"], entry["port"], cell(entry["margin"]), entry["side"]]
                   for entry in summary["ports"]["worst"][:5]])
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
