#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# readback_compare.py
# Read-back slacks of the hand-off views against sign-off
# ------------------------------------------------------------------------------
"""Compare the worst slacks of the hand-off read-back with sign-off's.

Usage: readback_compare.py --signoff REPORT.json [--tolerance PS] [--credit PS] FIGURES...

Each figures file holds lines 'MODE CORNER CHECK SLACK_PS ENDPOINT', as
handoff_readback.tcl writes them. A setup or hold slack, which ends at a
register or macro, is held to sign-off's setup_slack_MODE_CORNER_ns or
hold_slack_MODE_CORNER_ns within the tolerance. An output_setup or
output_hold slack is compared with sign-off's slack item of that name: the
hand-off SDC loses the reconvergence credit of the reference register's
clock, so it may read lower by up to the credit, but never higher than
sign-off by more than the tolerance, and never below zero.

Exit status: 0 every slack within the tolerance, 1 one outside it or a
figure missing or unparsed, 2 missing input.
"""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--credit", type=float, default=50.0)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()
    for path in [args.signoff] + args.figures:
        if not Path(path).is_file():
            print(f"readback_compare: missing input {path}", file=sys.stderr)
            return 2

    try:
        report = json.loads(Path(args.signoff).read_text())
        figures = report["figures"]
        items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    except (ValueError, KeyError, TypeError) as error:
        print(f"readback_compare: FAIL unparsed sign-off report: {error}")
        return 1

    faults = 0
    rows = []
    for path in args.figures:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) != 5 or words[2] not in ("setup", "hold", "output_setup", "output_hold"):
                print(f"readback_compare: FAIL unparsed line in {path}: {line}")
                faults += 1
                continue
            mode, corner, check, slack, endpoint = words
            if check.startswith("output_"):
                name = f"{check}/{mode}/{corner}"
                text = items.get(name, "")
                match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns", text)
                if not match:
                    print(f"readback_compare: FAIL sign-off has no slack item {name}")
                    faults += 1
                    continue
                signoff = 1000 * float(match.group(1))
                difference = float(slack) - signoff
                held = float(slack) >= 0 and -args.credit <= difference <= args.tolerance
            else:
                key = f"{check}_slack_{mode}_{corner}_ns"
                entry = figures.get(key)
                if entry is None:
                    print(f"readback_compare: FAIL sign-off has no figure {key}")
                    faults += 1
                    continue
                signoff = 1000 * (entry["value"] if isinstance(entry, dict) else entry)
                difference = float(slack) - signoff
                held = abs(difference) <= args.tolerance
            verdict = "PASS" if held else "FAIL"
            faults += verdict == "FAIL"
            rows.append((verdict, mode, corner, check, float(slack), signoff, difference, endpoint))

    if not rows:
        print("readback_compare: FAIL no figure read")
        return 1
    print(f"{'':6}{'mode':6}{'corner':7}{'check':13}{'read back':>10}{'sign-off':>10}{'diff':>8}  endpoint (ps)")
    for verdict, mode, corner, check, slack, signoff, difference, endpoint in rows:
        print(f"{verdict:6}{mode:6}{corner:7}{check:13}{slack:10.1f}{signoff:10.1f}{difference:+8.1f}  {endpoint}")
    print(f"readback_compare: {'FAIL' if faults else 'PASS'} {len(rows) - faults} of {len(rows)} "
          f"slacks held to sign-off ({args.tolerance:g} ps, outputs {args.credit:g} ps of lost credit)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
