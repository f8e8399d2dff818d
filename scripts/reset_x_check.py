#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_x_check.py
# Inputs and verdict of the four-state reset check
# -----------------------------------------------------------------------------
"""Inputs and verdict of the four-state reset check.

  reset_x_check.py files --design design.json [--root DIR] --out FILE.f
  reset_x_check.py cells --netlist FILE.v --models DIR --out FILE.v
  reset_x_check.py judge --log FILE --status N

files writes the design's source list, resolved under ROOT (a copy of the
design for the fault demonstration). cells writes a model for every cell of
the netlist whose threshold has no model in the kit: the kit's behavioural
models cover RVT cells alone, and an LVT or SLVT cell has the same function,
so its model instantiates the RVT one. The scan and power checks use it too.
judge reads the simulation log and exits 1 on a failed or unreadable run.

Exit status: 0 pass, 1 fail, 2 missing or unreadable input.
"""
import argparse
import json
import re
import sys
from pathlib import Path
from functools import partial

import check_common

fail_input = partial(check_common.fail_input, "reset_x_check")
read_text = partial(check_common.read_text, "reset_x_check")

MODULE_RE = re.compile(r"^\s*module\s+(\w+)\s*(\(([^;]*)\))?\s*;", re.M)
CELL_RE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\\?\S+\s*\(", re.M)
DIRECTION_RE = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
VT_RE = re.compile(r"^(\w+_ASAP7_75t)_(L|SL)$")


# -----------------------------------------------------------------------------
# Source list
# -----------------------------------------------------------------------------

def write_files(args):
    try:
        design = json.loads(read_text(args.design))
        names = design["files"]
    except (ValueError, KeyError, TypeError) as error:
        fail_input(f"{args.design} has no usable file list: {error}")
    if not names:
        fail_input(f"{args.design} lists no files")
    root = Path(args.root)
    lines = []
    for name in names:
        path = root / name
        read_text(path)
        lines.append(str(path))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"reset_x_check: {len(lines)} sources from {args.design} under {root}")
    return 0


# -----------------------------------------------------------------------------
# Threshold models
# -----------------------------------------------------------------------------

def kit_modules(models):
    """Ports and directions of every module in the kit's model files."""
    modules = {}
    files = sorted(Path(models).glob("asap7sc7p5t_*.v")) + [Path(models) / "empty.v"]
    if not files:
        fail_input(f"no cell models in {models}")
    for path in files:
        text = read_text(path)
        for match in MODULE_RE.finditer(text):
            name = match.group(1)
            body = text[match.end():text.find("endmodule", match.end())]
            ports = [p.strip() for p in (match.group(3) or "").split(",") if p.strip()]
            directions = {}
            for declaration in DIRECTION_RE.finditer(body):
                for port in declaration.group(2).split(","):
                    port = re.sub(r"^(reg|wire)\s+", "", port.strip())
                    directions[port] = declaration.group(1)
            if any(port not in directions for port in ports):
                fail_input(f"{path}: module {name} has a port without a direction")
            modules.setdefault(name, (ports, directions))
    return modules


def write_cells(args):
    modules = kit_modules(args.models)
    used = set(CELL_RE.findall(read_text(args.netlist)))
    if not used:
        fail_input(f"{args.netlist} instantiates no ASAP7 cell")
    lines = [
        "// Threshold models written by scripts/reset_x_check.py cells",
        "// from the kit's RVT models; not for editing",
        "",
    ]
    missing = []
    written = 0
    for cell in sorted(used):
        match = VT_RE.match(cell)
        if not match:
            if cell not in modules:
                missing.append(cell)
            continue
        base = f"{match.group(1)}_R"
        if base not in modules:
            missing.append(cell)
            continue
        ports, directions = modules[base]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base} u_rvt ({connections});")
        lines.append("endmodule")
        lines.append("")
        written += 1
    if missing:
        print(f"reset_x_check: FAIL no model for {len(missing)} cells: {', '.join(missing[:10])}")
        return 1
    Path(args.out).write_text("\n".join(lines))
    print(f"reset_x_check: {written} threshold models for {len(used)} cell types of {args.netlist}")
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

RESULT_RE = [
    re.compile(r"^RESETX released at [\d.]+ ns$"),
    re.compile(r"^RESETX unknown \w+ = [01xzXZ]+ at [\d.]+ ns \((core_clk|apb_pclk) edge\)$"),
    re.compile(r"^RESETX checked (\d+) core_clk and (\d+) apb_pclk samples after release$"),
    re.compile(r"^RESETX FAIL .*$"),
    re.compile(r"^RESETX PASS$"),
]


def judge(args):
    text = read_text(args.log)
    problems = []
    if args.status != 0:
        problems.append(f"the simulator exited with status {args.status}")
    results = [line.strip() for line in text.splitlines() if line.startswith("RESETX")]
    for line in results:
        if not any(pattern.match(line) for pattern in RESULT_RE):
            problems.append(f"unparsed line: {line}")
    for line in results:
        if line.startswith("RESETX unknown"):
            problems.append(line[len("RESETX "):])
        elif line.startswith("RESETX FAIL"):
            problems.append(line[len("RESETX FAIL "):])
    for line in text.splitlines():
        if re.match(r"^\s*(%?Error|ERROR|FATAL|Fatal|%Fatal)\b", line):
            problems.append(f"simulator: {line.strip()}")
    if not results or results[-1] != "RESETX PASS":
        problems.append("the run did not end with RESETX PASS")
    if not any(line.startswith("RESETX checked") for line in results):
        problems.append("no sample count: the checks did not run")
    if problems:
        for problem in problems[:40]:
            print(f"FAIL  {problem}")
        print(f"reset_x_check: FAIL ({args.log})")
        return 1
    print(f"{results[-2] if len(results) > 1 else ''}")
    print(f"reset_x_check: PASS ({args.log})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--design", required=True)
    files.add_argument("--root", default=".")
    files.add_argument("--out", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--netlist", required=True)
    cells.add_argument("--models", required=True)
    cells.add_argument("--out", required=True)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", required=True, type=int)

    args = parser.parse_args()
    action = {"files": write_files, "cells": write_cells, "judge": judge}[args.command]
    sys.exit(action(args))


if __name__ == "__main__":
    main()
