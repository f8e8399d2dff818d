#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_gates.py
# Clock gates of a netlist by clock, with their registers
# ------------------------------------------------------------------------------
"""Count the clock gates of a flat netlist by clock, and the registers behind each.

Usage: clock_gates.py NETLIST.v [--list]

A gate's clock is found by following its CLK net back through buffers,
inverters and other gates to an input port. Its registers are the flops and
SRAMs that its GCLK reaches through buffers and inverters alone, so a
register behind two gates counts for the inner one. Spare cells (spare_*)
are neither gates nor registers: a clock passes through a spare buffer or
inverter as through any other, and the spare clock gates are counted apart
on a line of their own, printed only where there are any. --list adds a
line for each gate.

Exit status: 0 counted, 1 no gate, or a gate or clock net that cannot be
traced, 2 missing input.
"""
import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

from cell_classes import KEYWORDS, cell_class, is_spare

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)

# What a clock passes through or ends at, by the class of the cell: a clock
# is traced through buffers, delay cells and inverters alike
CLASS_KINDS = {"clock gate": "gate", "buffer": "buffer", "delay": "buffer", "inverter": "buffer",
               "flop": "flop", "sram": "sram"}


class TraceError(Exception):
    pass


def kind_of(cell):
    return CLASS_KINDS.get(cell_class(cell), "logic")


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body) if net}
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "GCLK"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    aliases = {target: source for target, source in ASSIGN.findall(text)}
    ports = set(PORT.findall(text))
    return cells, drivers, loads, aliases, ports


def clock_of(gate, cells, drivers, aliases, ports):
    net = cells[gate][1].get("CLK")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in ports:
            return net
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            break
        name, _ = drivers[net]
        cell, pins = cells[name]
        kind = kind_of(cell)
        if kind == "buffer":
            net = pins.get("A")
        elif kind == "gate":
            net = pins.get("CLK")
        else:
            raise TraceError(f"{gate}: clock net {net} is driven by {cell} {name}")
    raise TraceError(f"{gate}: clock net {net} reaches no input port")


def registers_of(net, cells, loads, aliases):
    targets = defaultdict(list)
    for target, source in aliases.items():
        targets[source].append(target)
    counts = {"flop": 0, "sram": 0, "gate": 0}
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending += targets.get(net, [])
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            kind = kind_of(cell)
            if kind == "buffer":
                pending.append(pins["Y"])
            elif is_spare(name):
                continue
            elif kind in counts:
                counts[kind] += 1
            else:
                raise TraceError(f"clock net {net} reaches {cell} {name}/{pin}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if not Path(args.netlist).is_file():
        print(f"clock_gates: missing input {args.netlist}", file=sys.stderr)
        return 2

    cells, drivers, loads, aliases, ports = read_netlist(args.netlist)
    gates = sorted(name for name, (cell, _) in cells.items() if kind_of(cell) == "gate" and not is_spare(name))
    spare_gates = [name for name, (cell, _) in cells.items() if kind_of(cell) == "gate" and is_spare(name)]
    if not gates:
        print("clock_gates: FAIL no clock gate in the netlist")
        return 1
    rows = []
    try:
        for gate in gates:
            rows.append((gate, clock_of(gate, cells, drivers, aliases, ports),
                         registers_of(cells[gate][1]["GCLK"], cells, loads, aliases)))
        clocks = sorted({row[1] for row in rows})
        free = {clock: registers_of(clock, cells, loads, aliases) for clock in clocks}
    except TraceError as error:
        print(f"clock_gates: FAIL {error}")
        return 1

    print(f"gates {len(gates)}")
    if spare_gates:
        print(f"spare_gates {len(spare_gates)}")
    for clock in clocks:
        mine = [counts for _, owner, counts in rows if owner == clock]
        flops = [counts["flop"] for counts in mine]
        print(f"clock {clock} gates {len(mine)} gated_flops {sum(flops)} gated_srams {sum(c['sram'] for c in mine)} "
              f"inner_gates {sum(c['gate'] for c in mine)} free_flops {free[clock]['flop']} "
              f"free_srams {free[clock]['sram']} flops_per_gate min {min(flops)} "
              f"median {statistics.median(flops):g} max {max(flops)}")
    if args.list:
        for gate, clock, counts in rows:
            print(f"gate {gate} {clock} flops {counts['flop']} srams {counts['sram']} gates {counts['gate']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
