#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# readback_compare.py
# Read-back slacks of the hand-off views against sign-off
# ------------------------------------------------------------------------------
"""Compare the worst slacks of the hand-off read-back with sign-off's.

Usage: readback_compare.py --signoff REPORT.json [--tolerance PS] FIGURES...

Each figures file holds lines 'MODE CORNER setup|hold SLACK_PS ENDPOINT', as
handoff_readback.tcl writes them. Each is compared with sign-off's
setup_slack_MODE_CORNER_ns or hold_slack_MODE_CORNER_ns.

Exit status: 0 every slack within the tolerance, 1 one outside it or a
figure missing or unparsed, 2 missing input.
"""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()
    for path in [args.signoff] + args.figures:
        if not Path(path).is_file():
            print(f"readback_compare: missing input {path}", file=sys.stderr)
            return 2

    try:
        figures = json.loads(Path(args.signoff).read_text())["figures"]
    except (ValueError, KeyError) as error:
        print(f"readback_compare: FAIL unparsed sign-off report: {error}")
        return 1

    faults = 0
    rows = []
    for path in args.figures:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) != 5 or words[2] not in ("setup", "hold"):
                print(f"readback_compare: FAIL unparsed line in {path}: {line}")
                faults += 1
                continue
            mode, corner, check, slack, endpoint = words
            key = f"{check}_slack_{mode}_{corner}_ns"
            entry = figures.get(key)
            if entry is None:
                print(f"readback_compare: FAIL sign-off has no figure {key}")
                faults += 1
                continue
            signoff = 1000 * (entry["value"] if isinstance(entry, dict) else entry)
            difference = float(slack) - signoff
            verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            faults += verdict == "FAIL"
            rows.append((verdict, mode, corner, check, float(slack), signoff, difference, endpoint))

    if not rows:
        print("readback_compare: FAIL no figure read")
        return 1
    print(f"{'':6}{'mode':6}{'corner':7}{'check':6}{'read back':>10}{'sign-off':>10}{'diff':>8}  endpoint (ps)")
    for verdict, mode, corner, check, slack, signoff, difference, endpoint in rows:
        print(f"{verdict:6}{mode:6}{corner:7}{check:6}{slack:10.1f}{signoff:10.1f}{difference:+8.1f}  {endpoint}")
    print(f"readback_compare: {'FAIL' if faults else 'PASS'} {len(rows) - faults} of {len(rows)} "
          f"slacks within {args.tolerance:g} ps of sign-off")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
