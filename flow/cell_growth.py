#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_growth.py
# Cell growth from the synthesized to the routed netlist
# ------------------------------------------------------------------------------
"""Compare the synthesized and the routed netlist cell by cell.

Usage: cell_growth.py --synth SYNTH.v --routed ROUTED.v --out GROWTH.csv [--rst GROWTH.rst]

Instances that keep their name are matched; the layout's new instances are
sorted by the prefix that the placer, the tree builder (with the SRAM clock
buffers behind it) and the repairs give them. Spare cells (spare_*) are
counted in a row of their own below the total and in no other figure. A
routed DEF (ROUTED.def) is read as the hand-off netlist written from it,
without fill, decap and tap cells. Exit status: 0 done, 1 an instance that
fits no kind or an unparsed netlist, 2 a missing input.
"""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_classes import ORIGINS, cell_class, is_def, is_spare, origin, read_instances, split_master, threshold

# Kind of an instance by its cell's class
CLASS_KINDS = {"sram": "SRAMs", "flop": "flops", "clock gate": "clock gates", "tie": "tie cells",
               "inverter": "inverters", "buffer": "buffers", "delay": "buffers", "logic": "other logic"}
# Classes of the cells tabled by size: buffers, delay cells and inverters
SIZED = ("buffer", "delay", "inverter")
# Rows of the kind table: the kinds by cell, then the layout's new instances
# by origin, then the kept cells by class
KINDS = ("flops", "clock gates", "SRAMs") + tuple(kind for kind, _ in ORIGINS) + (
    "inverters", "buffers", "tie cells", "other logic")
# The row of the spare cells, below the total
SPARE = "spare cells"


def fail(message, status=1):
    print(f"cell_growth: FAIL {message}")
    sys.exit(status)


def instances(path):
    """{instance: master} of a flat netlist or DEF."""
    try:
        text, found = read_instances(path)
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}", 2)
    cells = {}
    for master, name in found:
        if name in cells:
            fail(f"instance {name} twice in {path}")
        cells[name] = master
    if not cells:
        fail(f"no instances in {path}")
    ending = "END DESIGN" if is_def(path) else "endmodule"
    if ending not in text[-200:]:
        fail(f"{path} does not end in {ending}")
    return cells


def cell_kind(master):
    """Kind of an instance by its cell alone."""
    kind = cell_class(master)
    if kind != "sram" and split_master(master) is None:
        fail(f"cell {master} is no kit cell and no SRAM")
    return CLASS_KINDS[kind]


def new_kind(name, master):
    kind = cell_kind(master)
    if kind in ("flops", "clock gates", "SRAMs", "tie cells"):
        return kind
    return origin(name)


def fate(before, after):
    """What the layout did to a synthesized instance that kept its name."""
    if before == after:
        return "unchanged"
    old, new = split_master(before), split_master(after)
    if old is None or new is None:
        return "other change"
    if old[0] == "DFFHQN" and new[0] == "SDFH":
        return "made a scan flop" if old[2] == new[2] else "made a scan flop, threshold changed"
    if old[0] != new[0]:
        return "other function"
    if old[1] != new[1] and old[2] != new[2]:
        return "resized and threshold changed"
    if old[1] != new[1]:
        return "resized"
    return "threshold changed"


def rst_table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(row, widths)))

    return ["   " + text for text in [rule, line(header), rule] + [line(row) for row in body] + [rule]]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst")
    args = parser.parse_args()
    for path in (args.synth, args.routed):
        if not Path(path).is_file():
            fail(f"missing input {path}", 2)

    synth = instances(args.synth)
    routed = instances(args.routed)

    # Kinds of both netlists; a spare cell is of no other kind
    spare = {name for netlist in (synth, routed) for name in netlist if is_spare(name)}
    synth_kind = {name: SPARE if name in spare else cell_kind(master) for name, master in synth.items()}
    routed_kind = {}
    unknown = []
    for name, master in routed.items():
        if name in spare:
            routed_kind[name] = SPARE
        elif name in synth:
            routed_kind[name] = cell_kind(master)
        else:
            routed_kind[name] = new_kind(name, master)
            if routed_kind[name] is None:
                unknown.append(f"{name} ({master})")
    if unknown:
        fail(f"{len(unknown)} new instances fit no kind, e.g. {', '.join(unknown[:3])}")

    rows = {kind: Counter() for kind in KINDS + (SPARE,)}
    for name, kind in synth_kind.items():
        rows[kind]["synthesized"] += 1
        if name not in routed:
            rows[kind]["removed"] += 1
    for name, kind in routed_kind.items():
        rows[kind]["routed"] += 1
        rows[kind]["added" if name not in synth else "kept"] += 1
        if threshold(routed[name]) == "SLVT":
            rows[kind]["slvt"] += 1

    fates = Counter()
    fate_slvt = Counter()
    for name, master in routed.items():
        if name in synth and name not in spare:
            result = fate(synth[name], master)
            fates[result] += 1
            fate_slvt[result] += threshold(master) == "SLVT"
    removed = Counter(synth_kind[name] for name in synth if name not in routed and name not in spare)

    # Buffers and inverters by family and size, per kind of the routed netlist
    sizes = defaultdict(Counter)
    for name, master in routed.items():
        parts = split_master(master)
        if parts and cell_class(master) in SIZED and routed_kind[name] not in ("flops", "clock gates", SPARE):
            sizes[parts[0] + parts[1]][routed_kind[name]] += 1
    synth_sizes = Counter()
    for name, master in synth.items():
        parts = split_master(master)
        if parts and cell_class(master) in SIZED and name not in spare:
            synth_sizes[parts[0] + parts[1]] += 1

    # Tables
    columns = ("synthesized", "routed", "kept", "added", "removed", "slvt")
    total = Counter()
    body = []
    for kind in KINDS:
        if not any(rows[kind].values()):
            continue
        body.append([kind] + [rows[kind][column] for column in columns])
        total.update(rows[kind])
    body.append(["total"] + [total[column] for column in columns])
    spares = rows[SPARE]
    if spare:
        body.append([SPARE] + [spares[column] for column in columns])
    if total["synthesized"] + spares["synthesized"] != len(synth) or total["routed"] + spares["routed"] != len(routed):
        fail("the kinds do not add up to the netlists' instance counts")

    size_kinds = [kind for kind in KINDS if any(kind in counter for counter in sizes.values())]
    size_body = []
    for size in sorted(sizes, key=lambda s: (re.sub(r"\d.*", "", s), s)):
        size_body.append([size, synth_sizes[size]] + [sizes[size][kind] for kind in size_kinds]
                         + [sum(sizes[size].values())])

    fate_body = [[name, count, fate_slvt[name]] for name, count in fates.most_common()]
    fate_body += [[f"removed ({kind})", count, 0] for kind, count in removed.most_common()]

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["table", "row"] + list(columns))
        for row in body:
            writer.writerow(["kind"] + row)
        writer.writerow(["table", "cell", "synthesized"] + list(size_kinds) + ["routed"])
        for row in size_body:
            writer.writerow(["size"] + row)
        writer.writerow(["table", "fate", "instances", "slvt"])
        for row in fate_body:
            writer.writerow(["fate"] + row)

    print(f"cell_growth: {total['synthesized']} synthesized, {total['routed']} routed instances (SRAMs included)"
          + (f"; spare cells apart, {spares['synthesized']} synthesized, {spares['routed']} routed" if spare else ""))
    print(f"  {'kind':<22}" + "".join(f"{column:>12}" for column in columns))
    for row in body:
        print(f"  {row[0]:<22}" + "".join(f"{value:>12}" for value in row[1:]))
    print(f"  {'cell':<22}{'synthesized':>12}" + "".join(f"{kind[:11]:>12}" for kind in size_kinds) + f"{'routed':>12}")
    for row in size_body:
        print(f"  {row[0]:<22}" + "".join(f"{value:>12}" for value in row[1:]))
    print(f"  {'synthesized instance':<34}{'instances':>10}{'slvt':>8}")
    for row in fate_body:
        print(f"  {row[0]:<34}{row[1]:>10}{row[2]:>8}")

    if args.rst:
        lines = [".. Generated by flow/cell_growth.py from the synthesized and the routed netlist.", "",
                 ".. table:: Instances by kind, synthesized and routed", ""]
        lines += rst_table(["Kind", "Synthesized", "Routed", "Kept", "Added", "Removed", "SLVT"], body)
        lines += ["", ".. table:: Buffers, delay cells and inverters of the routed netlist by cell and kind", ""]
        lines += rst_table(["Cell", "Synthesized"] + [kind.capitalize() for kind in size_kinds] + ["Routed"],
                           size_body)
        lines += ["", ".. table:: Synthesized instances in the routed netlist", ""]
        lines += rst_table(["Instance", "Count", "SLVT"], fate_body)
        Path(args.rst).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
