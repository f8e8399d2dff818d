#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# liberty_arcs.py
# Port arcs of the block's timing views
# ------------------------------------------------------------------------------
"""Setup, hold and clock-to-output arcs of one port of each interface, read
from the SS and FF timing views, as a document.

Usage: liberty_arcs.py --slow SS.lib --fast FF.lib --sram SRAM.txt --rst OUT.rst [--run NAME]

Each interface shows its input with the largest setup time and its output
with the longest clock-to-output time at SS. A constraint is read at a
transition of 15 ps on clock and data, a delay at 15 ps and a load of 10 fF.
Ports that SRAM.txt lists, whose first or last register is an SRAM, are
marked as estimates, since the SRAM has a typical view only.

Exit status: 0 written, 1 an arc or port missing or an unparsed view, 2 missing input.
"""
import argparse
import re
import sys
from bisect import bisect_right
from pathlib import Path

from rst_table import table

TRANSITION_PS = 15.0
LOAD_FF = 10.0

# Interface, clock, port pattern, input budget, output budget (ps)
INTERFACES = [
    ("Receive tones", "core_clk", r"rx_", 400, 400),
    ("Reference tones", "core_clk", r"ref_", 355, 355),
    ("Equalized tones", "core_clk", r"eq_", 355, 355),
    ("Through-bus", "core_clk", r"dsb_[sn]_", 445, 445),
    ("Sideband", "core_clk", r"sb_(cmd|pe)_", 480, 480),
    ("APB", "apb_pclk", r"apb_p(sel|enable|write|addr|wdata|rdata|ready|slverr)", 4000, 4000),
]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]\'$]+|[(){}:;,]')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    items = tokens(text)
    position = 0

    def args():
        nonlocal position
        values = []
        position += 1
        while items[position] != ")":
            if items[position] != ",":
                values.append(items[position].strip('"'))
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while position < len(items) and items[position] != "}":
            name = items[position]
            position += 1
            if items[position] == ":":
                position += 1
                group.attrs[name] = items[position].strip('"')
                position += 1
                if position < len(items) and items[position] == ";":
                    position += 1
            elif items[position] == "(":
                values = args()
                if items[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.complex[name] = values
                    if items[position] == ";":
                        position += 1
            else:
                raise LibertyError(f"unexpected token {items[position]!r} after {name!r}")

    top = Group("", [])
    try:
        body(top)
    except IndexError:
        raise LibertyError("the view ends inside a group") from None
    libraries = top.find("library")
    if len(libraries) != 1:
        raise LibertyError("no library group")
    return libraries[0]


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


class View:
    def __init__(self, path):
        self.library = parse(Path(path).read_text())
        self.templates = {group.args[0]: group for group in self.library.find("lu_table_template")}
        self.pins = {}
        for cell in self.library.find("cell"):
            for holder in [cell] + cell.find("bus"):
                for pin in holder.find("pin"):
                    self.pins[pin.args[0]] = pin

    def lookup(self, table, points):
        """Value of a table at the named variables, bilinear inside, straight outside."""
        template = self.templates.get(table.args[0])
        values = numbers(table.complex["values"])
        if template is None or table.args[0] == "scalar":
            return values[0][0]
        axes = []
        for number in (1, 2):
            variable = template.attrs.get(f"variable_{number}")
            if variable is None:
                break
            index = table.complex.get(f"index_{number}", template.complex.get(f"index_{number}"))
            axes.append(([float(value) for value in index[0].split(",")], points[variable]))
        if len(axes) == 1:
            row = values[0] if len(values) == 1 else [line[0] for line in values]
            low, high, share = interpolate(axes[0][0], axes[0][1])
            return row[low] + share * (row[high] - row[low])
        (axis_1, point_1), (axis_2, point_2) = axes
        low_1, high_1, share_1 = interpolate(axis_1, point_1)
        low_2, high_2, share_2 = interpolate(axis_2, point_2)
        near = values[low_1][low_2] + share_2 * (values[low_1][high_2] - values[low_1][low_2])
        far = values[high_1][low_2] + share_2 * (values[high_1][high_2] - values[high_1][low_2])
        return near + share_1 * (far - near)

    def arcs(self, pin_name, clock):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise LibertyError(f"no pin {pin_name}")
        points = {"related_pin_transition": TRANSITION_PS, "constrained_pin_transition": TRANSITION_PS,
                  "input_net_transition": TRANSITION_PS, "total_output_net_capacitance": LOAD_FF}
        found = {}
        for timing in pin.find("timing"):
            if timing.attrs.get("related_pin") != clock:
                continue
            kind = timing.attrs.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                tables = [self.lookup(table, points) for table in timing.groups
                          if table.kind in ("rise_constraint", "fall_constraint")]
                found[kind.split("_")[0]] = max(tables)
            elif kind == "rising_edge":
                tables = [self.lookup(table, points) for table in timing.groups
                          if table.kind in ("cell_rise", "cell_fall")]
                if "sdf_cond" in timing.attrs:
                    found["early"] = min(tables)
                else:
                    found["late"] = max(tables)
        return pin.attrs.get("direction"), found


def choose(view, pattern, clock, direction, key):
    best = None
    for name, pin in view.pins.items():
        if not re.match(pattern, name) or pin.attrs.get("direction") != direction:
            continue
        _, found = view.arcs(name, clock)
        if key not in found:
            continue
        if best is None or found[key] > best[1]:
            best = (name, found[key])
    if best is None:
        raise LibertyError(f"no {direction} of {pattern} with a {key} arc")
    return best[0]


def read_sram(path):
    ports = set()
    slacks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["port"]:
            ports.add(words[1])
        elif words[:1] == ["slack"]:
            slacks[(words[1], words[2])] = words[3]
        elif words[:1] != ["srams"]:
            raise LibertyError(f"unparsed line in {path}: {line}")
    if len(slacks) != 4:
        raise LibertyError(f"{path} lacks the SRAM path slacks")
    return ports, slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", default="(unnamed)")
    args = parser.parse_args()
    for path in (args.slow, args.fast, args.sram):
        if not Path(path).is_file():
            print(f"liberty_arcs: missing input {path}", file=sys.stderr)
            return 2

    try:
        slow, fast = View(args.slow), View(args.fast)
        sram_ports, sram_slacks = read_sram(args.sram)
        inputs, outputs = [], []
        for interface, clock, pattern, input_budget, output_budget in INTERFACES:
            name = choose(slow, pattern, clock, "input", "setup")
            mark = " (e)" if name in sram_ports else ""
            figures = [view.arcs(name, clock)[1] for view in (slow, fast)]
            for found in figures:
                if "setup" not in found or "hold" not in found:
                    raise LibertyError(f"{name} lacks a setup or hold arc")
            inputs.append([interface, f"``{name}``", input_budget] +
                          [f"{found[key]:.1f}{mark}" for found in figures for key in ("setup", "hold")])
            name = choose(slow, pattern, clock, "output", "late")
            mark = " (e)" if name in sram_ports else ""
            figures = [view.arcs(name, clock)[1] for view in (slow, fast)]
            for found in figures:
                if "early" not in found or "late" not in found:
                    raise LibertyError(f"{name} lacks an early or late clock-to-output arc")
            outputs.append([interface, f"``{name}``", output_budget] +
                           [f"{found[key]:.1f}{mark}" for found in figures for key in ("late", "early")])
    except LibertyError as error:
        print(f"liberty_arcs: FAIL {error}")
        return 1

    estimates = sorted(sram_ports)
    out = [
        ".. " + "=" * 75,
        ".. port_arcs.rst",
        ".. Port arcs of the timing views",
        ".. " + "=" * 75,
        "",
        ".. Generated by flow/liberty_arcs.py from the SS and FF views (make views); do not edit.",
        "",
        "The figures are read from the Liberty views of run " + args.run + ", in ps. Each",
        "interface shows its input with the largest setup time and its output with",
        "the longest clock-to-output time at SS. A constraint is read at a transition",
        f"of {TRANSITION_PS:.0f} ps on clock and data, a clock-to-output time at a clock transition",
        f"of {TRANSITION_PS:.0f} ps and a load of {LOAD_FF:.0f} fF. The budget is the port's external delay",
        "from the mean clock arrival at the registers. The input arcs are listed in",
        "the following table.",
        "",
        ".. table:: Input arcs",
        "",
    ]
    out += table(["Interface", "Port", "Budget", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], inputs)
    out += ["", "The output arcs, late (max) and early (min), are listed in the following table.", "",
            ".. table:: Output arcs", ""]
    out += table(["Interface", "Port", "Budget", "Max SS", "Min SS", "Max FF", "Min FF"], outputs)
    out += [""]
    if estimates:
        out += ["Figures marked (e) rest on the typical-only SRAM view and are estimates. The",
                "ports whose first or last register is an SRAM are: " + ", ".join(f"``{port}``" for port in estimates)
                + ".", ""]
    else:
        out += ["No port has an SRAM as its first or last register, so none of these arcs",
                "rests on the typical-only SRAM view.", ""]
    out += ["The paths that start or end at an SRAM are timed on its typical view with a",
            "10% derate, so their slacks are estimates. Their worst slacks at SS, in ps,",
            "are given in the following table.", "",
            ".. table:: SRAM paths at SS (estimates)", ""]
    out += table(["Paths", "Setup", "Hold"],
                 [["from an SRAM", sram_slacks[("from", "max")], sram_slacks[("from", "min")]],
                  ["to an SRAM", sram_slacks[("to", "max")], sram_slacks[("to", "min")]]])
    Path(args.rst).write_text("\n".join(out) + "\n")
    print(f"liberty_arcs: wrote {args.rst} ({len(inputs)} inputs, {len(outputs)} outputs, "
          f"{len(estimates)} ports on SRAMs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
