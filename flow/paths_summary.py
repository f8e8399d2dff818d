#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# paths_summary.py
# One line for each path of a timing report
# ------------------------------------------------------------------------------
"""Summarize report_checks output: group, slack, start, end and the cells on
each path.

Usage: paths_summary.py REPORT [COUNT]
"""
import re
import sys
from collections import Counter
from pathlib import Path


def main():
    if len(sys.argv) < 2 or not Path(sys.argv[1]).is_file():
        print(__doc__.strip(), file=sys.stderr)
        return 2
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 40
    text = Path(sys.argv[1]).read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        kind = re.search(r"^Path Type: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M)
        if not (start and end and slack and kind) or kind.group(1) != "max":
            continue
        cells = Counter(re.sub(r"x\d.*|_ASAP7.*", "", m) for m in
                        re.findall(r"\((\w+_ASAP7_75t_\w+)\)", block.split("data arrival time")[0]))
        logic = sum(n for c, n in cells.items() if not re.match(r"(BUF|INV|HB)", c))
        wire = len(re.findall(r"rebuffer|wire\d|split\d", block.split("data arrival time")[0]))
        paths.append((float(slack.group(1)), group.group(1) if group else "", start.group(1), end.group(1),
                      logic, sum(cells.values()), wire))
    paths.sort()
    for slack, group, start, end, logic, total, wire in paths[:count]:
        print(f"{slack:8.1f}  {group:10s}  {start}  ->  {end}  ({logic} logic cells of {total})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
