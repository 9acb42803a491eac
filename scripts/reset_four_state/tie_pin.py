"""Copy of a netlist with one pin of one instance tied to a constant."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance", help="instance name as in the netlist, escaped names with their backslash")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.compile(r"^\s*\w+\s+" + re.escape(args.instance) + r"\s*\(", re.M)
    found = list(header.finditer(text))
    if len(found) != 1:
        print(f"tie_pin: ERROR: {len(found)} instances named {args.instance}", file=sys.stderr)
        return 1
    end = text.find(";", found[0].end())
    pin = re.compile(r"\." + re.escape(args.pin) + r"\(((?:\\\S+\s|[^()])*)\)")
    match = pin.search(text, found[0].end(), end)
    if not match:
        print(f"tie_pin: ERROR: {args.instance} has no pin {args.pin}", file=sys.stderr)
        return 1
    with open(args.output, "w") as stream:
        stream.write(text[:match.start()] + f".{args.pin}(1'b{args.value})" + text[match.end():])
    print(f"tie_pin: {args.instance} {args.pin} was {match.group(1).strip()}, now 1'b{args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
