#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# crpr_compare.py
# Port slacks of the hand-off SDC against the block's
# ------------------------------------------------------------------------------
"""Tabulate the reconvergence credit that the hand-off SDC loses.

Usage: crpr_compare.py --grade GRADE --clock CLOCK [--clock CLOCK]... [--out FILE] FIGURES...

Each figures file holds lines 'LABEL CORNER CHECK SIDE CLOCK SLACK_PS PORT',
as port_slacks.tcl writes them, with LABEL block or handoff. Every clock
must have a setup figure at SS and a hold figure at FF on output and on
input paths under both labels. The credit lost is the block's slack less
the hand-off SDC's.

Exit status: 0 table written, 1 a figure missing or unparsed, 2 missing input.
"""
import argparse
import sys
from pathlib import Path

CHECKS = (("SS", "setup"), ("FF", "hold"))
SIDES = ("output", "input")
LABELS = ("block", "handoff")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade", required=True)
    parser.add_argument("--clock", dest="clocks", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()
    for path in args.figures:
        if not Path(path).is_file():
            print(f"crpr_compare: missing input {path}", file=sys.stderr)
            return 2

    faults = []
    figures = {}
    for path in args.figures:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            try:
                label, corner, check, side, clock, slack, port = words
                figures[label, corner, check, side, clock] = (float(slack), port)
            except ValueError:
                faults.append(f"unparsed line in {path}: {line}")

    rows = []
    for clock in args.clocks:
        for side in SIDES:
            for corner, check in CHECKS:
                keys = [(label, corner, check, side, clock) for label in LABELS]
                missing = [key for key in keys if key not in figures]
                if missing:
                    faults.extend(f"no figure {' '.join(key)}" for key in missing)
                    continue
                (block, block_port), (handoff, handoff_port) = (figures[key] for key in keys)
                rows.append((clock, side, f"{corner} {check}", block, handoff, block - handoff,
                             block_port if block_port == handoff_port else f"{block_port}, {handoff_port}"))

    if faults:
        for fault in faults:
            print(f"crpr_compare: FAIL {fault}")
        return 1

    lines = [f"{'grade':7}{'clock':10}{'paths':8}{'check':10}{'block':>9}{'hand-off':>10}{'lost':>8}  worst port (ps)"]
    for clock, side, check, block, handoff, lost, port in rows:
        lines.append(f"{args.grade:7}{clock:10}{side:8}{check:10}{block:9.1f}{handoff:10.1f}{lost:+8.1f}  {port}")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
