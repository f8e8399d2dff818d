#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py
# Share of SLVT cells in a netlist
# -----------------------------------------------------------------------------
"""Share of SLVT cells among the standard cells of a Verilog netlist.

Usage: slvt_share.py NETLIST.v [--limit 35] [--macro NAME ...]

Macros are left out. Taps, fillers and decaps carry no logic and are left
out too, so they cannot dilute the share. A cell that is neither an ASAP7
cell, a listed macro nor a module of the netlist fails the check.

Exit status: 0 pass, 1 over the limit or unparsed, 2 missing or unreadable input.
"""
import argparse
import re
import sys
from collections import Counter

from check_common import read_text, verilog_statements

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "assign", "endmodule"}


def parse(path):
    """Instances of each module: {module: Counter(master)}."""
    text = read_text("slvt_share", path)
    modules = {}
    current = None
    for tokens in verilog_statements(text):
        head = tokens[0]
        if head == "module":
            current = tokens[1].lstrip("\\")
            modules[current] = Counter()
        elif current is None:
            raise ValueError(" ".join(tokens)[:160])
        elif head in DECLARATIONS:
            if head == "endmodule":
                current = None
        elif (len(tokens) >= 5 and re.match(r"[A-Za-z_]", head) and re.match(r"[A-Za-z_\\]", tokens[1])
              and tokens[2] == "(" and tokens[-2:] == [")", ";"]):
            modules[current][head] += 1
        else:
            raise ValueError(" ".join(tokens)[:160])
    if current is not None:
        raise ValueError(f"module {current} has no endmodule")
    return modules


def flatten(modules, macros):
    """Masters of the top module with their counts, through the hierarchy."""
    used = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top modules: {', '.join(tops[:5])}")
    totals = Counter()
    unknown = set()

    def visit(module, times, depth):
        if depth > 64:
            raise ValueError(f"module {module} instantiates itself")
        for master, count in modules[module].items():
            if master in modules:
                visit(master, times * count, depth + 1)
            elif CELL.match(master) or master in macros:
                totals[master] += times * count
            else:
                unknown.add(master)

    visit(tops[0], 1, 0)
    return tops[0], totals, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram7_2048x39"])
    args = parser.parse_args()

    try:
        modules = parse(args.netlist)
        top, totals, unknown = flatten(modules, set(args.macro))
    except ValueError as error:
        print(f"slvt_share: FAIL unparsed netlist {args.netlist}: {error}")
        return 1
    if unknown:
        print(f"slvt_share: FAIL cells of no known kind: {', '.join(sorted(unknown)[:10])}")
        return 1

    threshold = Counter()
    physical = macros = 0
    for master, count in totals.items():
        if master in args.macro:
            macros += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            threshold[CELL.match(master).group(1)] += count
    cells = sum(threshold.values())
    if cells == 0:
        print(f"slvt_share: FAIL no standard cells in {args.netlist}")
        return 1

    share = 100.0 * threshold["SL"] / cells
    print(f"Netlist   {args.netlist} (top {top})")
    print(f"Cells     {cells:6d}   (macros {macros}, taps, fillers and decaps {physical} left out)")
    for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"{label:<9} {threshold[vt]:6d}   {100.0 * threshold[vt] / cells:5.1f}%")
    if share > args.limit:
        print(f"slvt_share: FAIL SLVT share {share:.1f}% is over the limit of {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS SLVT share {share:.1f}% within the limit of {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
