#!/usr/bin/env python3
"""Die outline that the lane's outline, the channels and the 2:1 rule give."""

import argparse
import re
import sys


def lane_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+trig_lane\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"die_outline: no SIZE of trig_lane in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def make_value(config_path, name):
    for line in open(config_path):
        match = re.match(rf"\s*export\s+{name}\s*=\s*([\d.]+)\s*$", line)
        if match:
            return float(match.group(1))
    sys.exit(f"die_outline: no {name} in {config_path}")


def lane_utilization(log_path):
    for line in open(log_path):
        match = re.match(r"lane outline ([\d.]+) x ([\d.]+) um: .* utilization ([\d.]+)%", line)
        if match:
            return float(match.group(3))
    sys.exit(f"die_outline: no lane outline line in {log_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the lane's abstract")
    parser.add_argument("--lane-log", required=True, help="the lane's floorplan log")
    parser.add_argument("--top-config", required=True, help="the top's ORFS configuration")
    parser.add_argument("--die", required=True, help="DIE_AREA of the top's floorplan, x0 y0 x1 y1")
    args = parser.parse_args()

    width, height = lane_size(args.lef)
    utilization = lane_utilization(args.lane_log)
    channel = make_value(args.top_config, "LANE_CHANNEL")
    edge = make_value(args.top_config, "DIE_EDGE")

    site = 0.96
    die_width = 4 * width + 3 * channel + 2 * edge
    die_width = round(site * -(-round(die_width / site, 6) // 1), 2)
    die_height = round(die_width / 2, 2)
    if die_height < height + 2 * edge:
        sys.exit(f"die_outline: a 2:1 die of {die_height} um is lower than a lane of {height} um")
    area = die_width * die_height

    print(f"lane            {width:.2f} x {height:.2f} um at {utilization:.1f}% starting utilization")
    print(f"channels        3 x {channel:.2f} um, edges 2 x {edge:.2f} um")
    print(f"die width       {die_width:.2f} um")
    print(f"die height      {die_height:.2f} um")
    print(f"die area        {area:.0f} um2 ({area / 1e6:.3f} mm2)")
    print(f"above the lanes {die_height - height - 2 * edge:.2f} um inside the edges")

    corners = args.die.split()
    if len(corners) != 4:
        sys.exit(f"die_outline: no die of the top's floorplan to compare, given '{args.die}'")
    x0, y0, x1, y1 = (float(value) for value in corners)
    if abs((x1 - x0) - die_width) > 0.005 or abs((y1 - y0) - die_height) > 0.005:
        sys.exit(f"die_outline: the top's floorplan is {x1 - x0:.2f} x {y1 - y0:.2f} um, "
                 f"not {die_width:.2f} x {die_height:.2f} um")
    print("top floorplan   matches")


if __name__ == "__main__":
    main()
