#!/usr/bin/env python3
"""Whether a sign-off run was made on the files as they stand now."""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--config", required=True, help="the run's configuration, for the message")
    parser.add_argument("files", nargs="+", help="inputs of the run, relative to the project's root")
    args = parser.parse_args()

    report_path = args.run / "report.json"
    if not report_path.is_file():
        sys.exit(f"signoff_inputs: FAIL, no {report_path}")
    report = json.loads(report_path.read_text())
    recorded = report.get("inputs", {})

    faults = []
    for name in args.files:
        path = Path(name)
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif name not in recorded:
            faults.append(f"the run does not list {name} among its inputs")
        elif hashlib.sha256(path.read_bytes()).hexdigest() != recorded[name]:
            faults.append(f"{name} has changed since the run")

    print(f"signoff_inputs: {args.run} judged {report.get('name')}: SIGNOFF {report.get('verdict')}")
    for fault in faults:
        print(f"signoff_inputs: FAIL, {fault}")
    if faults:
        print(f"signoff_inputs: run signoff run {args.config} --out {args.run} again")
        sys.exit(1)
    print(f"signoff_inputs: {len(args.files)} inputs as the run found them")


if __name__ == "__main__":
    main()
