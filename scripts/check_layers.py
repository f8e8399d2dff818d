#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_layers.py
# Routing and supply layers of a DEF
# -----------------------------------------------------------------------------
"""Check the layers of every wire, via and pin in a DEF.

Usage: check_layers.py DEF [--lef TECH.lef] [--power-only]

Signal and clock nets keep to M1 to M7, with their vias and pins. Supply
straps lie on M8 and M9. The cell rails (followpins) lie on M1 and M2. A
supply via may stand on any layer, and a short supply shape on another layer
passes only where it is the landing of a via of the same net on that layer.
The supply pins lie on M9. --power-only accepts a DEF without signal
routing, such as a placed one.

Exit status: 0 pass, 1 fail or unparsed, 2 missing or unreadable input.
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path
from functools import partial

import check_common

fail_input = partial(check_common.fail_input, "check_layers")
read_text = partial(check_common.read_text, "check_layers")

MAX_REPORTS = 20
BUCKET = 4096          # database units of the via search grid


class ParseError(Exception):
    pass


def metal_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# -----------------------------------------------------------------------------
# Vias of the technology LEF and the DEF
# -----------------------------------------------------------------------------

def lef_vias(path):
    vias = {}
    text = read_text(path)
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    if not vias:
        fail_input(f"{path} defines no via")
    return vias


def def_vias(statement):
    name = statement[1]
    layers = set()
    for index, token in enumerate(statement):
        if token == "LAYERS":
            layers.update(statement[index + 1:index + 4])
        elif token in ("RECT", "POLYGON"):
            layers.add(statement[index + 1])
    if not layers:
        raise ParseError(f"via {name} names no layer")
    return name, layers


# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

def number(token):
    try:
        return int(float(token))
    except ValueError:
        raise ParseError(f"'{token}' is not a number")


class Wiring:
    """Wires, rectangles and vias of one net."""

    def __init__(self):
        self.wires = []     # (layer, width, shape, (x1, y1, x2, y2))
        self.vias = []      # (name, x, y)


def parse_wiring(tokens, start, special, vias, wiring):
    """Read routing from tokens[start] (the layer after ROUTED and the like)
    up to the '+' or ';' that ends it; return the index there."""
    index = start
    while True:
        layer = tokens[index]
        index += 1
        width = 0
        shape = ""
        if special:
            width = number(tokens[index])
            index += 1
        point = None
        while True:
            token = tokens[index]
            if token == ";":
                return index
            if token == "+":
                key = tokens[index + 1]
                if special and key in ("SHAPE", "STYLE", "MASK"):
                    if key == "SHAPE":
                        shape = tokens[index + 2]
                    index += 3
                    continue
                return index
            if token == "NEW":
                index += 1
                break
            if token == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                close = index + 3
                if tokens[close] != ")":
                    close += 1
                if tokens[close] != ")":
                    raise ParseError(f"point at token {index} is not closed")
                x = point[0] if x == "*" else number(x)
                y = point[1] if y == "*" else number(y)
                if point is not None and (x, y) != point:
                    wiring.wires.append((layer, width, shape, (*point, x, y)))
                elif point is not None:
                    wiring.wires.append((layer, width, shape, (x, y, x, y)))
                point = (x, y)
                index = close + 1
                continue
            if token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                    raise ParseError("RECT without a point or four numbers")
                dx1, dy1, dx2, dy2 = (number(t) for t in tokens[index + 2:index + 6])
                wiring.wires.append((layer, width, shape,
                                     (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                index += 7
                continue
            if token == "VIRTUAL":
                index += 5
                point = None
                continue
            if token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
                continue
            if token == "TAPER":
                index += 1
                continue
            # A via at the last point; the wire goes on from its other layer
            if token not in vias:
                raise ParseError(f"unknown via or keyword '{token}'")
            if point is None:
                raise ParseError(f"via {token} without a point")
            wiring.vias.append((token, point[0], point[1]))
            metals = sorted((metal_number(l), l) for l in vias[token] if metal_number(l) is not None)
            if metals and layer == metals[0][1]:
                layer = metals[-1][1]
            elif metals and layer == metals[-1][1]:
                layer = metals[0][1]
            index += 1
            if tokens[index] == "DO":
                index += 7


def parse_net(statement, special, vias):
    """Name, use and wiring of one net statement."""
    name = statement[1]
    use = ""
    wiring = Wiring()
    index = 2
    while index < len(statement):
        token = statement[index]
        if token == "+":
            key = statement[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = parse_wiring(statement, index + 2, special, vias, wiring)
                continue
            if key == "USE":
                use = statement[index + 2]
            if key in ("RECT", "POLYGON") and special:
                raise ParseError(f"net {name}: {key} shapes are not read")
            index += 2
            continue
        index += 1
    return name, use, wiring


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def statements(tokens, start, section):
    """Statements from '-' to ';' of a section, and the index after its END."""
    index = start
    found = []
    while not (tokens[index] == "END" and tokens[index + 1] == section):
        if tokens[index] != "-":
            raise ParseError(f"{section}: '{tokens[index]}' where a statement should start")
        end = tokens.index(";", index)
        found.append(tokens[index:end + 1])
        index = end + 1
    return found, index + 2


def parse_def(path, tech_vias):
    tokens = read_text(path).split()
    units = None
    vias = dict(tech_vias)
    pins, signal_nets, supply_nets = [], [], []
    sections = set()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1:index + 3] == ["DISTANCE", "MICRONS"]:
            units = number(tokens[index + 3])
            index += 4
        elif token in ("VIAS", "PINS", "SPECIALNETS", "NETS") and tokens[index + 2] == ";":
            sections.add(token)
            found, index = statements(tokens, index + 3, token)
            if token == "VIAS":
                for statement in found:
                    name, layers = def_vias(statement)
                    vias[name] = layers
            elif token == "PINS":
                pins = found
            else:
                for statement in found:
                    name, use, wiring = parse_net(statement, token == "SPECIALNETS", vias)
                    supply = use in ("POWER", "GROUND")
                    (supply_nets if supply else signal_nets).append((name, use, wiring))
        else:
            index += 1
    missing = {"PINS", "SPECIALNETS", "NETS"} - sections
    if missing:
        raise ParseError(f"no {', '.join(sorted(missing))} section")
    if units is None:
        raise ParseError("no UNITS DISTANCE MICRONS")
    return units, vias, pins, signal_nets, supply_nets


def pin_layers(statement):
    name = statement[1]
    net = name
    use = ""
    special = False
    layers = []
    for index, token in enumerate(statement):
        if token == "+" and index + 1 < len(statement):
            key = statement[index + 1]
            if key == "NET":
                net = statement[index + 2]
            elif key == "USE":
                use = statement[index + 2]
            elif key == "SPECIAL":
                special = True
            elif key in ("LAYER", "POLYGON"):
                layers.append(statement[index + 2])
            elif key == "VIA":
                layers.append("via " + statement[index + 2])
    return name, net, use in ("POWER", "GROUND") or special, layers


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--top-signal", default="M7", help="highest signal layer")
    parser.add_argument("--straps", default="M8,M9", help="layers of the supply straps")
    parser.add_argument("--rails", default="M1,M2", help="layers of the cell rails")
    parser.add_argument("--supply-pins", default="M9", help="layer of the supply pins")
    parser.add_argument("--landing-um", type=float, default=2.0, help="longest via landing shape")
    parser.add_argument("--power-only", action="store_true")
    args = parser.parse_args()

    tech_vias = lef_vias(args.lef)
    try:
        units, vias, pins, signal_nets, supply_nets = parse_def(args.def_file, tech_vias)
    except (ParseError, IndexError, ValueError, TypeError) as error:
        print(f"check_layers: FAIL unparsed DEF {args.def_file}: {error}")
        return 1

    top_signal = metal_number(args.top_signal)
    straps = set(args.straps.split(","))
    rails = set(args.rails.split(","))
    landing = args.landing_um * units
    problems = []
    counts = Counter()

    def signal_metal(layer):
        number_of = metal_number(layer)
        return number_of is not None and 1 <= number_of <= top_signal

    # Signal and clock nets
    for name, use, wiring in signal_nets:
        for layer, _, _, box in wiring.wires:
            counts["signal wires"] += 1
            counts[f"signal wires on {layer}"] += 1
            if not signal_metal(layer):
                problems.append(f"signal net {name}: wire on {layer} at ({box[0]} {box[1]})")
        for via, x, y in wiring.vias:
            counts["signal vias"] += 1
            above = [l for l in vias[via] if l.startswith("M") and not signal_metal(l)]
            if above:
                problems.append(f"signal net {name}: via {via} reaches {', '.join(sorted(above))} at ({x} {y})")

    # Supply nets
    supply_names = {name for name, _, _ in supply_nets}
    for required in ("VDD", "VSS"):
        if required not in supply_names:
            problems.append(f"no supply net {required}")
    for name, use, wiring in supply_nets:
        landings = defaultdict(list)
        for via, x, y in wiring.vias:
            counts["supply vias"] += 1
            for layer in vias[via]:
                landings[(layer, x // BUCKET, y // BUCKET)].append((x, y))
        strap_count = 0
        for layer, width, shape, box in wiring.wires:
            x1, y1, x2, y2 = box
            if layer in rails and shape == "FOLLOWPIN":
                counts[f"cell rails on {layer}"] += 1
                continue
            length = max(abs(x2 - x1), abs(y2 - y1))
            low_x, high_x = min(x1, x2) - width // 2, max(x1, x2) + width // 2
            low_y, high_y = min(y1, y2) - width // 2, max(y1, y2) + width // 2
            landed = length <= landing and any(
                low_x <= x <= high_x and low_y <= y <= high_y
                for column in range(low_x // BUCKET, high_x // BUCKET + 1)
                for row in range(low_y // BUCKET, high_y // BUCKET + 1)
                for x, y in landings.get((layer, column, row), []))
            if landed:
                counts[f"via landings on {layer}"] += 1
            elif layer in straps and shape != "FOLLOWPIN":
                counts[f"supply straps on {layer}"] += 1
                strap_count += 1
            else:
                kind = (shape or "wire").lower()
                problems.append(f"supply net {name}: {kind} on {layer} from ({x1} {y1}) to ({x2} {y2}), "
                                f"{length / units:.3f} um, is no strap, rail or via landing")
        if strap_count == 0:
            problems.append(f"supply net {name} has no strap on {' or '.join(sorted(straps))}")

    # Pins
    supply_pins = Counter()
    for statement in pins:
        name, net, supply, layers = pin_layers(statement)
        if not layers:
            continue
        for layer in layers:
            if supply:
                supply_pins[net] += 1
                if layer != args.supply_pins:
                    problems.append(f"supply pin {name}: shape on {layer}, not {args.supply_pins}")
            elif not signal_metal(layer):
                problems.append(f"signal pin {name}: shape on {layer}")
    for required in ("VDD", "VSS"):
        if supply_pins[required] == 0:
            problems.append(f"supply net {required} has no pin")

    if not args.power_only and counts["signal wires"] == 0:
        problems.append("no signal net is routed: give a routed DEF, or --power-only for a placed one")

    # Report
    print(f"DEF       {args.def_file}")
    print(f"Signal    {len(signal_nets):6d} nets, {counts['signal wires']} wires, {counts['signal vias']} vias")
    for key in sorted(k for k in counts if k.startswith("signal wires on")):
        print(f"          {counts[key]:8d} {key[len('signal '):]}")
    print(f"Supply    {len(supply_nets):6d} nets, {counts['supply vias']} vias, "
          f"pins {', '.join(f'{net} {count}' for net, count in sorted(supply_pins.items()))}")
    for key in sorted(k for k in counts if k.startswith(("supply straps", "cell rails", "via landings"))):
        print(f"          {counts[key]:8d} {key}")
    if problems:
        for problem in problems[:MAX_REPORTS]:
            print(f"FAIL  {problem}")
        if len(problems) > MAX_REPORTS:
            print(f"FAIL  and {len(problems) - MAX_REPORTS} more")
        print(f"check_layers: FAIL {len(problems)} problems in {args.def_file}")
        return 1
    scope = "supply layers (no signal routing)" if counts["signal wires"] == 0 else "signal and supply layers"
    print(f"check_layers: PASS {scope} of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
