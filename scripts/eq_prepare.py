#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eq_prepare.py
# Copy of a netlist with one gate changed
# -----------------------------------------------------------------------------
"""Write a copy of a flat netlist in which the first AND2 cell under a
hierarchy prefix becomes the OR2 cell of the same size and threshold.

The copy is the bad input on which the equivalence check must fail.

Usage: eq_prepare.py NETLIST COPY PREFIX
"""
import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\s*)AND2x(\d+)_ASAP7_75t_(R|L|SL)(\s+)(\\?)(\S+)")


def change_gate(lines, prefix):
    for index, line in enumerate(lines):
        match = CELL.match(line)
        if not match or not match.group(6).startswith(prefix):
            continue
        indent, size, vt, space, escape, name = match.groups()
        old = f"AND2x{size}_ASAP7_75t_{vt}"
        new = f"OR2x{size}_ASAP7_75t_{vt}"
        lines[index] = f"{indent}{new}{space}{escape}{name}" + line[match.end():]
        return name, old, new
    return None


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, copy, prefix = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    if not source.is_file():
        sys.exit(f"eq_prepare.py: {source} is missing")

    lines = source.read_text().splitlines(keepends=True)
    changed = change_gate(lines, prefix)
    if changed is None:
        sys.exit(f"eq_prepare.py: no AND2 cell under {prefix} in {source}")

    copy.write_text("".join(lines))
    name, old, new = changed
    print(f"Changed {name}: {old} to {new}")


if __name__ == "__main__":
    main()
