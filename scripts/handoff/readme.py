#!/usr/bin/env python3
"""README and manifest of the hand-off folder."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def views(args):
    top_run, lane_run = args.top_run, args.lane_run
    rows = [
        ("gds/ephraim_trig.gds", "GDS of the chip, lanes and SRAMs merged", f"{args.top_results}/6_final.gds"),
        ("gds/trig_lane.gds", "GDS of the lane", f"{args.lane_results}/6_final.gds"),
        ("netlist/ephraim_trig.v", "netlist of the chip, trig_lane and ephraim_trig",
         f"{lane_run}/layout/final.v, {top_run}/layout/final.v"),
        ("lef/ephraim_trig.lef", "abstract of the top", f"{top_run}/layout/final.odb"),
        ("lef/trig_lane.lef", "abstract of the lane", f"{args.lane_views}/trig_lane.lef"),
    ]
    for short, _ in CORNERS:
        rows.append((f"lib/ephraim_trig_{short}.lib", f"timing model of the top, {short}",
                     f"{top_run}/layout/final.odb with its parasitics"))
    for short, _ in CORNERS:
        rows.append((f"lib/trig_lane_{short}.lib", f"timing model of the lane, {short}",
                     f"{args.lane_views}/trig_lane_{short}.lib"))
    for name, run in (("ephraim_trig", top_run), ("trig_lane", lane_run)):
        for _, corner in CORNERS:
            rows.append((f"spef/{name}_{corner}.spef", f"parasitics of {name}, {corner}",
                         f"{run}/parasitics/{corner}.spef"))
    for name, sdc in (("ephraim_trig", args.top_sdc), ("trig_lane", args.lane_sdc)):
        for mode in ("func", "shift"):
            rows.append((f"sdc/{name}_{mode}.sdc", f"constraints of {name}, mode {mode}, resolved", sdc))
        rows.append((f"sdc/source/{name}.sdc", f"constraints of {name} as committed", sdc))
    rows += [
        ("budget/budget.tsv", "partition budget, versions 1 and 2", args.budget),
        ("budget/ports.tsv", "every lane pin of every instance against the budget", f"{args.flat}/ports.tsv"),
        ("budget/ports_summary.txt", "lane pins against the budget by port", f"{args.flat}/ports_summary.txt"),
    ]
    return rows


def write(path, text):
    if not path.is_file() or path.read_text() != text:
        path.write_text(text)


def verdict(run):
    report = json.loads((Path(run) / "report.json").read_text())
    left_out = len(report.get("not_run", []))
    return f"SIGNOFF {report['verdict']}" + (f" with {left_out} checks not run" if left_out else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("folder", "top-run", "lane-run", "top-results", "lane-results", "lane-views", "top-sdc",
                 "lane-sdc", "budget", "flat", "gds-check", "link-log"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    folder = Path(args.folder)

    rows = views(args)
    missing = [path for path, _, _ in rows if not (folder / path).is_file() or (folder / path).stat().st_size == 0]
    if missing:
        sys.exit(f"readme: FAIL, missing in {folder}: {' '.join(missing)}")

    summary = [line for line in Path(args.flat, "ports_summary.txt").read_text().splitlines()
               if line.startswith("Mode ")]
    gds_lines = [line for line in Path(args.gds_check).read_text().splitlines() if not line.startswith("check_gds")]
    link_lines = [line.split(": ", 1)[1] for line in Path(args.link_log).read_text().splitlines()
                  if line.startswith("link_netlist: ") and not line.endswith(": pass")]

    width = max(len(path) for path, _, _ in rows)
    text = f"""ephraim_trig hand-off views

ephraim_trig is the memory-bus timing trigger. The top holds four
instances of the byte-lane partition trig_lane (u_lane0 to u_lane3) and
one 64x64 SRAM, and each lane holds four more. The kit is IHP SG13G2.
The views below were written from each level's final database (the
post-route ECO) and from the sign-off run of that database.

Sign-off state

  trig_lane      {verdict(args.lane_run)}, run {args.lane_run}
  ephraim_trig   {verdict(args.top_run)}, run {args.top_run}

Only a run that reads SIGNOFF PASS is signed off. Flat timing of the
whole chip gives the lane pins against the budget as follows (run
{args.flat}).

""" + "\n".join(f"  {line}" for line in summary) + f"""

Files

""" + "\n".join(f"  {path:<{width}}  {what}\n  {'':<{width}}  from {source}" for path, what, source in rows) + """

Corners

  slow   1.08 V, 125 C, maximum RC (the SPEF named slow_1p08V_125C)
  typ    1.20 V, 25 C, typical RC (typ_1p20V_25C)
  fast   1.32 V, -40 C, minimum RC (fast_1p32V_m40C); the SRAM's fast
         Liberty is characterized at -55 C

Layout

The chip GDS is the top's final GDS as sign-off checked it. The flow
merged the lane's GDS and the kit's SRAM GDS into it, and KLayout
compared every cell of those two with the same cell in the chip GDS.

""" + "\n".join(f"  {line}" for line in gds_lines) + """

A cell with every shape twice was merged from two files that both hold
it, the kit's GDS and the lane's. Repeated shapes are exact copies, a few
of them already in the kit's own GDS, and change no geometry.

Netlist

The netlist holds the modules trig_lane and ephraim_trig as sign-off
wrote them from the final layouts, antenna diodes included, so that its
nets are the ones that the SPEF names. Power pins are left out. It links
against the kit's standard cells and SRAM alone:

""" + "\n".join(f"  {line}" for line in link_lines) + """

Constraints

Each level has one constraint file for each mode, func (7.27 ns) and
shift (40 ns). The files in sdc/ stand alone. They were written by
OpenSTA's write_sdc after the committed constraints were read with the
mode set, on the final netlist with its parasitics at all three corners.
Port delays count from the mean clock arrival at the level's registers,
so each set_input_delay and set_output_delay names, with -reference_pin,
the register clock pin whose arrival is nearest that mean at every
corner. They name ports and leaf pins of the netlist above, and take the
clock as propagated.

The committed constraints in sdc/source choose the mode from the Tcl
variable SIGNOFF_MODE (func or shift). Without it they give the flow's
constraints, in which scan_en and test_mode are left free. They source
/opt/signoff/sdc.tcl for at_mean_arrival, which measures the clock tree of
the loaded design, and they need "set clock_tree_built 1" ahead of
read_sdc once the tree is built. Use them only where that file is
installed, and use the resolved files everywhere else.

Timing models

Each Liberty file was written by OpenROAD's write_timing_model in a session
of its own with one corner loaded, since a session with several corners
gives the fast model the slow clock-to-output times. The constraints were
read without set_driving_cell, which write_timing_model would count into
every arc, and in the flow's mode (func clock, test inputs free). Clocks
are propagated on extracted parasitics. The lane's models and abstract are
the ones that the top's sign-off run read. The top's abstract carries the
supply pins VDD and VSS on TopMetal2.

Budget

budget.tsv holds both versions of the lane's partition budget. The
lane's constraints apply version 2. ports.tsv gives every lane pin of
every instance against both versions from flat timing, and
ports_summary.txt the worst instance of each port.

MANIFEST.sha256 lists every file above with its SHA-256 (sha256sum -c).
"""
    write(folder / "README.txt", text)

    lines = []
    for path in [row[0] for row in rows] + ["README.txt"]:
        digest = hashlib.sha256((folder / path).read_bytes()).hexdigest()
        lines.append(f"{digest}  {path}")
    write(folder / "MANIFEST.sha256", "\n".join(lines) + "\n")

    listed = {row[0] for row in rows} | {"README.txt", "MANIFEST.sha256"}
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and not name.startswith("logs/") and name not in listed:
            print(f"readme: {name} is not part of the hand-off and is left out of the manifest")
    print(f"readme: {len(lines)} files in {folder / 'MANIFEST.sha256'}")


if __name__ == "__main__":
    main()
