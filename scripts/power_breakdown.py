#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py
# Power by instance group and SRAM enable duty
# -----------------------------------------------------------------------------
"""Power of the routed block by instance group, and the SRAM enable duty.

  power_breakdown.py strip-clock --lib SEQ.lib --out SEQ.lib
  power_breakdown.py groups --netlist FILE.v --instances POWER.tsv --report POWER.rpt
                            [--base POWER.tsv] --out GROUPS.csv
  power_breakdown.py table --csv NAME=GROUPS.csv ... --out TABLE.rst
  power_breakdown.py sram-duty --netlist FILE.v --vcd NAME=WINDOW.vcd ... --out DUTY.csv [--rst DUTY.rst]
                               [--cycles 1200]

strip-clock writes a copy of a register library without the internal power
of the registers' CLK pins. groups sorts the instances of power_breakdown.tcl
into groups and thresholds, and fails when the groups do not add up to the
report's total. With --base, the table of the same window timed with the
stripped libraries, the register clock pins become a group of their own.
table writes the groups of several windows as one reStructuredText table.
sram-duty counts the core clock cycles in which each SRAM's ce_in and we_in
are high, sampled at the rising edge of its clk pin, and fails unless every
SRAM sees the window's length in cycles (the bench's 1,200).

Exit status: 0 pass, 1 fail, 2 missing or unreadable input.
"""
import argparse
import csv
import re
import sys
from collections import defaultdict, deque
from functools import partial
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_common
from check_common import verilog_statements
from scan_shift_check import parse_netlist

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from cell_classes import is_spare

fail_input = partial(check_common.fail_input, "power_breakdown")
read_text = partial(check_common.read_text, "power_breakdown", errors="replace")

GROUPS = ("clock tree", "clock gates", "register clock pins", "registers", "combinational", "delay cells",
          "port buffers", "SRAMs", "spare cells")
THRESHOLDS = ("RVT", "LVT", "SLVT", "SRAM")
ORIGINS = ("synthesis names", "tie cells", "clkbuf", "input/output", "hold", "rebuffer", "remap", "load_slew", "scan_en_tree",
           "scan_out_buffer", "other")
REPORT_GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TOLERANCE = 1e-3

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
DELAY = re.compile(r"^HB\d")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PORT_BUFFER_NAME = re.compile(r"(input|output)\d+")


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def named_inputs(pairs, option):
    """NAME=PATH arguments as an ordered dict."""
    named = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not name or not path:
            fail_input(f"{option} takes NAME=PATH, not {pair}")
        named[name] = path
    return named


# -----------------------------------------------------------------------------
# Register library without clock-pin power
# -----------------------------------------------------------------------------

def strip_clock(args):
    """Drop every internal_power group inside pin (CLK) of a DFF or SDF cell.
    The groups of the ICG cells stay, as do those of every other pin."""
    text = read_text(args.lib)
    stack = []
    spans = []
    start = 0
    for position, char in enumerate(text):
        if char == "{":
            header = re.split(r"[;{}]", text[start:position])[-1].strip()
            stack.append((header, position))
            start = position + 1
        elif char == "}":
            if not stack:
                fail(f"unbalanced braces in {args.lib} at offset {position}")
            header, opened = stack.pop()
            start = position + 1
            if not header.startswith("internal_power") or len(stack) < 2:
                continue
            cell = re.fullmatch(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stack[-2][0])
            pin = re.fullmatch(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stack[-1][0])
            if cell and pin and pin.group(1) == "CLK" and REGISTER.match(cell.group(1)):
                head = text.rfind("internal_power", 0, opened)
                spans.append((head, position + 1))
        elif char == ";":
            start = position + 1
    if stack:
        fail(f"unbalanced braces in {args.lib}: {len(stack)} groups left open")
    if not spans:
        fail(f"{args.lib} has no clock-pin internal power of a register")
    pieces, last = [], 0
    for head, end in spans:
        pieces.append(text[last:head])
        last = end
    pieces.append(text[last:])
    Path(args.out).write_text("".join(pieces))
    print(f"power_breakdown: {len(spans)} clock-pin power groups left out of {args.out}")
    return 0


# -----------------------------------------------------------------------------
# Netlist classes
# -----------------------------------------------------------------------------

def port_names(path):
    """Input and output port names of a flat netlist, without bit ranges."""
    inputs, outputs = set(), set()
    for tokens in verilog_statements(read_text(path)):
        if tokens[0] in ("input", "output"):
            names = [t.lstrip("\\") for t in tokens[1:-1] if re.match(r"[A-Za-z_\\]", t)]
            (inputs if tokens[0] == "input" else outputs).update(names)
    if not inputs or not outputs:
        fail(f"{path} declares no input or no output ports")
    return inputs, outputs


def is_port_net(net, ports):
    return net is not None and net.split("[")[0] in ports


def on_port(netlist, pins, inputs, outputs):
    """Whether a cell is driven by an input port or drives an output port."""
    output = pins.get("Y")
    return (is_port_net(pins.get("A"), inputs) or is_port_net(output, outputs)
            or any(is_port_net(alias, outputs) for alias in netlist.aliases.get(output, [])))


def clock_network(netlist, clock_ports):
    """Buffers and inverters of the clock trees, the clock gates they feed,
    and any other cell that a clock net reaches ahead of a clock pin."""
    tree, gates, strays = set(), set(), set()
    queue = deque(clock_ports)
    seen = set(clock_ports)
    while queue:
        net = queue.popleft()
        following = list(netlist.aliases.get(net, []))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.cells[instance]
            if pin in OUTPUT_PINS:
                continue
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                tree.add(instance)
                following.append(netlist.pins[instance].get("Y"))
            elif pin == "CLK" and CLOCK_GATE.match(master):
                gates.add(instance)
                following.append(netlist.pins[instance].get("GCLK"))
            elif not (pin == "CLK" and REGISTER.match(master)) and not (pin == "clk" and SRAM.match(master)):
                strays.add(f"{instance}/{pin} ({master})")
        for next_net in following:
            if next_net is not None and next_net not in seen:
                seen.add(next_net)
                queue.append(next_net)
    return tree, gates, strays


def classify(netlist_path, clock_ports):
    """Group of every instance, and notes on the grouping."""
    netlist = parse_netlist(netlist_path)
    inputs, outputs = port_names(netlist_path)
    missing = [port for port in clock_ports if port not in inputs]
    if missing:
        fail(f"{netlist_path} has no clock input {', '.join(missing)}")
    tree, gates, strays = clock_network(netlist, clock_ports)
    groups, notes = {}, []
    other_ports = 0
    for instance, master in netlist.cells.items():
        pins = netlist.pins[instance]
        if is_spare(instance):
            group = "spare cells"
        elif SRAM.match(master):
            group = "SRAMs"
        elif REGISTER.match(master):
            group = "registers"
        elif CLOCK_GATE.match(master):
            group = "clock gates"
        elif instance in tree:
            group = "clock tree"
        elif PORT_BUFFER_NAME.fullmatch(instance):
            group = "port buffers"
        elif BUFFER.match(master) and not instance.startswith("hold") and on_port(netlist, pins, inputs, outputs):
            group = "port buffers"
            other_ports += 1
        elif DELAY.match(master):
            group = "delay cells"
        else:
            group = "combinational"
        groups[instance] = group
    unreached = [i for i, g in groups.items() if g == "clock gates" and i not in gates]
    if unreached:
        notes.append(f"{len(unreached)} clock gates are not reached from {', '.join(clock_ports)}")
    if strays:
        notes.append(f"clock nets reach {len(strays)} pins other than clock pins, e.g. {sorted(strays)[0]}")
    on_ports = [i for i, g in groups.items() if g == "delay cells" and on_port(netlist, netlist.pins[i], inputs, outputs)]
    notes.append(f"port buffers: {sum(1 for i in groups if PORT_BUFFER_NAME.fullmatch(i))} named input*/output*, "
                 f"{other_ports} other buffers on a port; {len(on_ports)} hold cells on a port stay delay cells")
    return groups, notes


# -----------------------------------------------------------------------------
# Power tables
# -----------------------------------------------------------------------------

def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in W."""
    rows = {}
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                              "total_w"]:
        fail(f"{path} has no instance table header")
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = tuple(float(value) for value in fields[2:])
        except ValueError:
            fail(f"unparsed instance line in {path}: {line}")
        if fields[0] in rows:
            fail(f"instance {fields[0]} twice in {path}")
        rows[fields[0]] = (fields[1],) + values
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_report(path):
    """Rows of a report_power table, each (internal, switching, leakage, total) in W, and the corner."""
    text = read_text(path)
    corner = re.search(r"^Corner (\w+)$", text, re.M)
    if not corner:
        fail(f"{path} names no corner")
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in REPORT_GROUPS:
            try:
                rows[fields[0]] = tuple(float(value) for value in fields[1:5])
            except (ValueError, IndexError):
                fail(f"unparsed power line in {path}: {line.strip()}")
            if len(rows[fields[0]]) != 4:
                fail(f"unparsed power line in {path}: {line.strip()}")
    missing = [name for name in REPORT_GROUPS if name not in rows]
    if missing:
        fail(f"{path} has no {', '.join(missing)} row")
    return rows, corner.group(1)


def threshold(cell):
    if SRAM.match(cell):
        return "SRAM"
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    if not match:
        fail(f"cell {cell} has no threshold suffix")
    return VT_SUFFIX[match.group(1)]


def origin(instance, cell):
    """Name prefix that the layout gives a new instance; synthesized names
    hold a dot, a bracket or underscores round a number. Tie cells stand
    apart, because the layout names its own after their loads."""
    if cell.startswith("TIE"):
        return "tie cells"
    match = re.fullmatch(r"(clkbuf|input|output|hold|rebuffer|remap|load_slew|scan_en_tree|scan_out_buffer)[_\d].*",
                         instance)
    if match:
        return "input/output" if match.group(1) in ("input", "output") else match.group(1)
    if "." in instance or "[" in instance or re.fullmatch(r"_\d+_", instance):
        return "synthesis names"
    return "other"


def same(a, b):
    return abs(a - b) <= 1e-15 + 1e-9 * max(abs(a), abs(b))


def close(a, b, total):
    return abs(a - b) <= TOLERANCE * max(abs(total), 1e-15)


def groups(args):
    rows = read_instances(args.instances)
    report, corner = read_report(args.report)
    classes, notes = classify(args.netlist, args.clock_port)
    if set(rows) != set(classes):
        only_power = sorted(set(rows) - set(classes))[:3]
        only_netlist = sorted(set(classes) - set(rows))[:3]
        fail(f"the power table and the netlist list different instances: {only_power} {only_netlist}")

    # Register clock pins from the stripped libraries
    clock_pins = {}
    if args.base:
        base = read_instances(args.base)
        if set(base) != set(rows):
            fail(f"{args.base} lists other instances than {args.instances}")
        # Both runs time the same design, so all else must agree to the last digits
        for instance, values in rows.items():
            other = base[instance]
            if classes[instance] == "registers":
                if any(not same(values[k], other[k]) for k in (2, 3)):
                    fail(f"{instance}: switching or leakage differs without clock-pin power")
                clock_pins[instance] = values[1] - other[1]
            elif classes[instance] == "spare cells" and REGISTER.match(values[0]):
                # A spare flop's clock pin stays with the spare cells.
                if any(not same(values[k], other[k]) for k in (2, 3)):
                    fail(f"{instance}: switching or leakage differs without clock-pin power")
            elif any(not same(values[k], other[k]) for k in (1, 2, 3, 4)):
                fail(f"{instance} ({values[0]}) changes without clock-pin power, but is no register")

    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    by_vt = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in THRESHOLDS}
    by_origin = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in ORIGINS}
    for instance, (cell, internal, switching, leakage, total) in rows.items():
        group = classes[instance]
        if instance in clock_pins:
            pin = clock_pins[instance]
            entry = sums["register clock pins"]
            entry[1] += pin
            entry[4] += pin
            internal -= pin
            total -= pin
        entry = sums[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value
        for entry in (by_vt[threshold(cell)], by_origin[origin(instance, cell)]):
            entry[0] += 1
            for index, value in enumerate(rows[instance][1:], start=1):
                entry[index] += value
    sums["register clock pins"][0] = len(clock_pins)

    # The groups must make the report's total
    grand = report["Total"]
    added = [sum(entry[index] for entry in sums.values()) for index in range(1, 5)]
    for index, name in enumerate(("internal", "switching", "leakage", "total")):
        if not close(added[index], grand[index], grand[3]):
            fail(f"the groups' {name} power {added[index] * 1e3:.4f} mW differs from the report's "
                 f"{grand[index] * 1e3:.4f} mW by more than {TOLERANCE:.1%} of the total")
    for name, table in (("thresholds", by_vt), ("origins", by_origin)):
        part = sum(entry[4] for entry in table.values())
        if not close(part, grand[3], grand[3]):
            fail(f"the {name}' total {part * 1e3:.4f} mW differs from the report's {grand[3] * 1e3:.4f} mW")

    # The report's own groups, for comparison only
    clock_side = sums["clock tree"][4] + sums["clock gates"][4]
    sequential = sums["registers"][4] + sums["register clock pins"][4]
    if not close(clock_side, report["Clock"][3], grand[3]):
        notes.append(f"clock tree and gates {clock_side * 1e3:.4f} mW, the report's Clock row "
                     f"{report['Clock'][3] * 1e3:.4f} mW")
    if not close(sequential, report["Sequential"][3], grand[3]):
        notes.append(f"registers {sequential * 1e3:.4f} mW, the report's Sequential row "
                     f"{report['Sequential'][3] * 1e3:.4f} mW")
    if not close(sums["SRAMs"][4], report["Macro"][3], grand[3]):
        notes.append(f"SRAMs {sums['SRAMs'][4] * 1e3:.4f} mW, the report's Macro row "
                     f"{report['Macro'][3] * 1e3:.4f} mW")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["section", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for section, table in (("group", sums), ("threshold", by_vt), ("origin", by_origin)):
            for name, entry in table.items():
                if section == "group" and name == "register clock pins" and not args.base:
                    continue
                writer.writerow([section, name, entry[0]] + [f"{value * 1e3:.4f}" for value in entry[1:]])
        writer.writerow(["total", "report_power", len(rows)] + [f"{value * 1e3:.4f}" for value in grand])
    print(f"power_breakdown: {corner}, {args.instances}")
    print(f"  {'group':<20} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total mW':>10}")
    for name, entry in list(sums.items()) + list(by_vt.items()) + list(by_origin.items()):
        if name == "register clock pins" and not args.base:
            continue
        print(f"  {name:<20} {entry[0]:>7} " + " ".join(f"{value * 1e3:>10.4f}" for value in entry[1:]))
    print(f"  {'report total':<20} {len(rows):>7} " + " ".join(f"{value * 1e3:>10.4f}" for value in grand))
    for note in notes:
        print(f"power_breakdown: note: {note}")
    print(f"power_breakdown: PASS the groups add up to the report's total within {TOLERANCE:.1%}")
    return 0


def read_groups(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["section", "name", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]:
            fail(f"{path} has no group table header")
        for row in reader:
            rows.append(row)
    if not any(row["section"] == "total" for row in rows):
        fail(f"{path} has no total row")
    return rows


def rst_table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) if i == 0 else str(h).rjust(w)
                             for i, (h, w) in enumerate(zip(header, widths))), rule]
    for row in body:
        lines.append("  ".join(str(c).ljust(w) if i == 0 else str(c).rjust(w)
                               for i, (c, w) in enumerate(zip(row, widths))))
    lines.append(rule)
    return ["   " + line for line in lines]


def table(args):
    windows = named_inputs(args.csv, "--csv")
    lines = [".. Generated by scripts/power_breakdown.py table from the group tables of power-breakdown.", ""]
    for name, path in windows.items():
        rows = read_groups(path)
        for section, title in (("group", "group"), ("threshold", "threshold"), ("origin", "origin")):
            body = [[row["name"], row["cells"], row["internal_mw"], row["switching_mw"], row["leakage_mw"],
                     row["total_mw"]] for row in rows if row["section"] in (section, "total")]
            body[-1][0] = "total (report_power)"
            lines.append(f".. table:: Power by {title}, {name} (mW)")
            lines.append("")
            lines.extend(rst_table([title.capitalize(), "Cells", "Internal", "Switching", "Leakage", "Total"], body))
            lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print(f"power_breakdown: wrote {args.out}")
    return 0


# -----------------------------------------------------------------------------
# SRAM enable duty
# -----------------------------------------------------------------------------

def sram_pins(vcd, instances):
    """Codes of clk, ce_in and we_in in each SRAM's scope of a window dump."""
    codes = {}
    scope = []
    try:
        stream = open(vcd, errors="replace")
    except OSError as error:
        fail_input(f"cannot read {vcd}: {error}")
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var" and scope and scope[-1] in instances and fields[4] in ("clk", "ce_in", "we_in"):
            codes.setdefault(scope[-1], {})[fields[4]] = fields[3]
        elif fields[0] == "$enddefinitions":
            break
    else:
        fail(f"{vcd} has no $enddefinitions")
    for instance in instances:
        missing = [pin for pin in ("clk", "ce_in", "we_in") if pin not in codes.get(instance, {})]
        if missing:
            fail(f"{vcd} has no {', '.join(missing)} of {instance}")
    return stream, codes


def duty_window(vcd, instances):
    """Cycles and the cycles with ce_in and we_in high, per SRAM. A value is
    the one held before the time step of the clock's rising edge, so that
    changes made by that edge are not counted."""
    stream, codes = sram_pins(vcd, instances)
    watched = defaultdict(list)
    for instance, pins in codes.items():
        for pin, code in pins.items():
            watched[code].append((instance, pin))
    values = {}
    pending = {}
    counts = {instance: [0, 0, 0] for instance in instances}
    stamps = 0

    def settle():
        for code, value in pending.items():
            for instance, pin in watched[code]:
                if pin == "clk" and values.get(code) == "0" and value == "1":
                    counts[instance][0] += 1
                    ce = values.get(codes[instance]["ce_in"])
                    we = values.get(codes[instance]["we_in"])
                    if ce not in ("0", "1") or we not in ("0", "1"):
                        fail(f"{instance}: ce_in or we_in unknown at a clock edge in {vcd}")
                    counts[instance][1] += ce == "1"
                    counts[instance][2] += ce == "1" and we == "1"
        values.update(pending)
        pending.clear()

    with stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                settle()
                stamps += 1
                continue
            if line[0] in "bBrR":
                continue
            if line[0] not in "01xzXZ":
                fail(f"unparsed change in {vcd}: {line}")
            code = line[1:]
            if code in watched:
                pending[code] = line[0].lower()
        settle()
    if stamps < 2:
        fail(f"{vcd} holds no time steps")
    return counts


def sram_duty(args):
    netlist = parse_netlist(args.netlist)
    srams = sorted(i for i, master in netlist.cells.items() if SRAM.match(master))
    if len(srams) != args.srams:
        fail(f"{args.netlist} holds {len(srams)} SRAMs, not {args.srams}")
    windows = named_inputs(args.vcd, "--vcd")
    results = {name: duty_window(path, srams) for name, path in windows.items()}
    header = ["sram"]
    for name in windows:
        header += [f"{name}_cycles", f"{name}_ce_pct", f"{name}_we_pct"]
    body = []
    for instance in srams:
        row = [instance]
        for name in windows:
            cycles, ce, we = results[name][instance]
            if cycles != args.cycles:
                fail(f"{instance} sees {cycles} clock edges in the {name} window, not {args.cycles}")
            row += [cycles, f"{100.0 * ce / cycles:.2f}", f"{100.0 * we / cycles:.2f}"]
        body.append(row)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(body)
    for row in [header] + body:
        print("  " + " ".join(f"{str(cell):>14}" if i else f"{str(cell):<40}" for i, cell in enumerate(row)))
    if args.rst:
        titles = ["SRAM"]
        for name in windows:
            titles += [f"{name.capitalize()} cycles", "ce_in high (%)", "we_in high (%)"]
        lines = [".. Generated by scripts/power_breakdown.py sram-duty from the window dumps.", "",
                 ".. table:: SRAM enable duty by window", ""] + rst_table(titles, body) + [""]
        Path(args.rst).write_text("\n".join(lines))
    print(f"power_breakdown: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    stripper = commands.add_parser("strip-clock")
    stripper.add_argument("--lib", required=True)
    stripper.add_argument("--out", required=True)

    grouper = commands.add_parser("groups")
    grouper.add_argument("--netlist", required=True)
    grouper.add_argument("--instances", required=True)
    grouper.add_argument("--report", required=True)
    grouper.add_argument("--base")
    grouper.add_argument("--clock-port", action="append", default=None)
    grouper.add_argument("--out", required=True)

    tabler = commands.add_parser("table")
    tabler.add_argument("--csv", action="append", required=True)
    tabler.add_argument("--out", required=True)

    duty = commands.add_parser("sram-duty")
    duty.add_argument("--netlist", required=True)
    duty.add_argument("--vcd", action="append", required=True)
    duty.add_argument("--srams", type=int, default=10)
    duty.add_argument("--cycles", type=int, default=1200)
    duty.add_argument("--out", required=True)
    duty.add_argument("--rst")

    args = parser.parse_args()
    if args.command == "groups" and not args.clock_port:
        args.clock_port = ["core_clk", "apb_pclk"]
    for name in ("lib", "netlist", "instances", "report", "base"):
        path = getattr(args, name, None)
        if path and not Path(path).is_file():
            fail_input(f"missing input {path}")
    sys.exit({"strip-clock": strip_clock, "groups": groups, "table": table, "sram-duty": sram_duty}[args.command](args))


if __name__ == "__main__":
    main()
