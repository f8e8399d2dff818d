# ------------------------------------------------------------------------------
# strip_table.py
# Through-bus first stage tables from the corner sessions
# ------------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from rst_table import table

GRADES = {"1250": "1.25 GHz", "1125": "1.125 GHz"}
CORNERS = {"slow": "setup", "fast": "hold"}
GROUPS = {
    "in": "dsb_s_data into first stage and skid",
    "second": "to bus drivers and second stage",
    "other": "to other loads",
    "scan": "on scan links",
}
ROLES = ["First stage and skid", "Other registers", "Clock gates", "Bus drivers", "Buffers", "Other logic"]


def fail(message):
    print(f"strip_table: FAIL {message}")
    sys.exit(1)


def read_session(path, check):
    if not path.is_file():
        fail(f"no session figures {path}")
    paths, period, strip = {}, None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "path" and len(fields) == 7 and fields[1] in GROUPS and fields[2] == check:
            paths[fields[1]] = (float(fields[3]), fields[4], fields[5], int(fields[6]))
        elif fields[0] == "period" and len(fields) == 2:
            period = int(fields[1])
        elif fields[0] == "strip" and len(fields) == 13:
            strip = tuple(fields[1:])
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    missing = [group for group in GROUPS if group not in paths]
    if missing or period is None or strip is None:
        fail(f"{path} lacks {', '.join(missing) or 'the period or strip figures'}")
    return paths, period, strip


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--timer", required=True)
    args = parser.parse_args()

    rows, strips = [], set()
    for grade, speed in GRADES.items():
        for corner, check in CORNERS.items():
            paths, period, strip = read_session(args.folder / f"{grade}_{corner}.txt", check)
            if period != round(1e6 / int(grade)):
                fail(f"grade {grade} was timed at {period} ps")
            strips.add(strip)
            for group, label in GROUPS.items():
                slack, end, start, ends = paths[group]
                kind = "SS setup" if check == "setup" else "FF hold"
                rows.append([speed, f"{period}", label, kind, f"{slack:.1f}", f"``{end}``", f"``{start}``", ends])
    if len(strips) != 1:
        fail("the sessions disagree on the strip's cells")
    cells, *counts, x0, y0, x1, y1, depth = strips.pop()
    height = float(y1) - float(y0)

    lines = [
        f".. Written by flow/strip_table.py from flow/strip_report.tcl sessions on {args.design}",
        "",
        f"The worst slack of each path group of the through-bus first stage in {args.design} is listed below,",
        f"setup at SS and hold at FF, timed by {args.timer}. Each group lists its worst end among the",
        "ends that the netlist reaches, and every one of them has a constrained path.",
        "",
        *table(["Grade", "Period (ps)", "Paths", "Check", "Slack (ps)", "Endpoint", "Startpoint", "Ends"], rows),
        "",
        f"Region thru_south is {float(depth):.2f} um deep and holds {cells} cells, which fill a box from",
        f"({float(x0):.2f}, {float(y0):.2f}) to ({float(x1):.2f}, {float(y1):.2f}) um, {height:.2f} um high.",
        "",
        *table(["Role", "Cells"], [[role, count] for role, count in zip(ROLES, counts)] + [["Total", cells]]),
    ]
    args.out.write_text("\n".join(lines) + "\n")
    for row in rows:
        print("strip_report: " + "  ".join(str(cell).strip("`") for cell in row[:6]))
    print(f"strip_report: {cells} cells in thru_south, {height:.2f} um high, written to {args.out}")


if __name__ == "__main__":
    main()
