#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# supply_pins.py
# Supply pin shapes of a new LEF against a release's
# -----------------------------------------------------------------------------
"""Compare the supply pins of a macro's LEF with those of an earlier release.

Usage: supply_pins.py OLD.lef NEW.lef [--expect-added N]

A supply pin is one with USE POWER or USE GROUND, or the pin VDD or VSS.
Every PORT shape of the old supply pins must stand in the new LEF on the same
pin, on the same layer and with exactly the same rectangle, because the vias
of a top level land on them. A shape of the new LEF that is not an old one
is an added shape, and it must neither overlap nor touch a shape of another
supply net on its layer, old or new. The macro keeps its name, SIZE and
ORIGIN.

Exit status: 0 pass, 1 fail, 2 missing, unreadable or unparsed input.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation
from functools import partial

import check_common

fail_input = partial(check_common.fail_input, "supply_pins")
read_text = partial(check_common.read_text, "supply_pins")

TOKEN = re.compile(r'"[^"]*"|#.*|;|[^\s;"]+')
SUPPLY_USES = {"POWER", "GROUND"}
SUPPLY_NAMES = {"VDD", "VSS"}
USES = {"SIGNAL", "ANALOG", "POWER", "GROUND", "CLOCK", "TIEOFF", "SCAN"}
MILLI = Decimal("0.001")


class ParseError(Exception):
    def __init__(self, message, line=None):
        super().__init__(message)
        self.line = line


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (Decimal(0), Decimal(0))
        self.uses = {}
        self.shapes = {}


# -----------------------------------------------------------------------------
# LEF reading
# -----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for token in TOKEN.findall(line):
            if token.startswith("#"):
                break
            tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return self.tokens[-1][1] if self.tokens else 0

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("unexpected end of file")
        return self.tokens[self.index][0]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise ParseError(f"'{wanted}' expected, found '{token}'")

    def number(self):
        token = self.take()
        try:
            value = Decimal(token)
        except InvalidOperation:
            raise ParseError(f"number expected, found '{token}'") from None
        if not value.is_finite():
            raise ParseError(f"number expected, found '{token}'")
        return value

    def statement(self):
        """Words of a statement up to its ';'."""
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            if token in ("END", "PORT", "PIN", "MACRO"):
                raise ParseError(f"'{token}' inside a statement that has no ';'")
            words.append(token)

    def block(self):
        """Skip a block that closes with a bare END, such as OBS."""
        while self.take() != "END":
            pass


def read_port(reader, unparsed):
    layer = None
    shapes = []
    while True:
        line = reader.line()
        keyword = reader.take()
        if keyword == "END":
            return shapes
        if keyword == "LAYER":
            words = reader.statement()
            if not words:
                raise ParseError("LAYER without a name")
            layer = words[0]
        elif keyword == "RECT":
            words = reader.statement()
            if words[:1] == ["MASK"]:
                words = words[2:]
            if len(words) != 4 or layer is None:
                unparsed.append((line, "RECT " + " ".join(words)))
                continue
            try:
                x0, y0, x1, y1 = (Decimal(word) for word in words)
            except InvalidOperation:
                unparsed.append((line, "RECT " + " ".join(words)))
                continue
            if not all(value.is_finite() for value in (x0, y0, x1, y1)):
                unparsed.append((line, "RECT " + " ".join(words)))
                continue
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword in ("CLASS", "WIDTH"):
            reader.statement()
        else:
            # POLYGON, PATH, VIA and anything unknown: the shape is not taken
            # apart here, so a supply pin that holds one cannot be compared.
            words = reader.statement()
            unparsed.append((line, " ".join([keyword] + words)))


def read_pin(reader, macro):
    name = reader.take()
    use = None
    shapes = []
    unparsed = []
    while True:
        keyword = reader.take()
        if keyword == "END":
            break
        if keyword == "PORT":
            shapes.extend(read_port(reader, unparsed))
        elif keyword == "USE":
            words = reader.statement()
            use = words[0].upper() if words else None
            if use not in USES:
                raise ParseError(f"pin {name}: USE {' '.join(words)} not understood")
        else:
            reader.statement()
    closing = reader.take()
    if closing != name:
        raise ParseError(f"END {closing} closes PIN {name}")

    if use in SUPPLY_USES or name in SUPPLY_NAMES:
        if unparsed:
            line, words = unparsed[0]
            raise ParseError(f"PORT line of supply pin {name} not understood: {words}", line)
        if name in macro.shapes:
            raise ParseError(f"supply pin {name} is given twice")
        macro.uses[name] = use
        macro.shapes[name] = shapes


def read_macro(reader):
    macro = Macro(reader.take())
    while True:
        keyword = reader.take()
        if keyword == "END":
            closing = reader.take()
            if closing != macro.name:
                raise ParseError(f"END {closing} closes MACRO {macro.name}")
            return macro
        if keyword == "PIN":
            read_pin(reader, macro)
        elif keyword in ("OBS", "DENSITY"):
            reader.block()
        elif keyword == "SIZE":
            width = reader.number()
            reader.expect("BY")
            height = reader.number()
            reader.expect(";")
            macro.size = (width, height)
        elif keyword == "ORIGIN":
            macro.origin = (reader.number(), reader.number())
            reader.expect(";")
        else:
            reader.statement()


def read_lef(path):
    reader = Reader(tokenize(read_text(path)))
    macros = []
    try:
        while reader.index < len(reader.tokens):
            keyword = reader.take()
            if keyword == "MACRO":
                macros.append(read_macro(reader))
            elif keyword == "PROPERTYDEFINITIONS":
                while not (reader.take() == "END" and reader.peek() == "PROPERTYDEFINITIONS"):
                    pass
                reader.take()
    except ParseError as error:
        fail_input(f"{path}:{error.line or reader.line()}: {error}")

    if len(macros) != 1:
        fail_input(f"{path} holds {len(macros)} macros, one expected")
    macro = macros[0]
    if macro.size is None:
        fail_input(f"{path}: MACRO {macro.name} has no SIZE")
    return macro


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def text(value):
    if value == value.quantize(MILLI):
        value = value.quantize(MILLI)
    return format(value, "f")


def describe(net, shape):
    layer, rect = shape
    return f"{net} {layer} ({' '.join(text(value) for value in rect)})"


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def touches(first, second):
    return (first[0] <= second[2] and second[0] <= first[2]
            and first[1] <= second[3] and second[1] <= first[3])


def summary(label, macro):
    print(f"{label} supply shapes of {macro.name}")
    print(f"  {'net':<6} {'layer':<6} {'shapes':>6}  widths")
    for net, shapes in sorted(macro.shapes.items()):
        layers = defaultdict(Counter)
        for layer, rect in shapes:
            layers[layer][width(rect)] += 1
        if not layers:
            print(f"  {net:<6} {'-':<6} {0:>6}")
        for layer, widths in sorted(layers.items()):
            spread = ", ".join(f"{count} x {text(size)}" for size, count in sorted(widths.items()))
            print(f"  {net:<6} {layer:<6} {sum(widths.values()):>6}  {spread}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old_lef")
    parser.add_argument("new_lef")
    parser.add_argument("--expect-added", type=int, metavar="N")
    args = parser.parse_args()

    old = read_lef(args.old_lef)
    new = read_lef(args.new_lef)
    old_total = sum(len(shapes) for shapes in old.shapes.values())
    if old_total == 0:
        fail_input(f"{args.old_lef} has no supply pin shapes to compare")

    summary("Old", old)
    summary("New", new)
    faults = []

    # Outline
    if new.name != old.name:
        faults.append(f"macro {old.name} is named {new.name}")
    if new.size != old.size:
        faults.append("SIZE {} BY {} is {} BY {}".format(*map(text, old.size + new.size)))
    if new.origin != old.origin:
        faults.append("ORIGIN {} {} is {} {}".format(*map(text, old.origin + new.origin)))

    # Old shapes kept on their own pin
    kept = 0
    for net, shapes in sorted(old.shapes.items()):
        if net in new.uses and new.uses[net] != old.uses[net]:
            faults.append(f"{net} USE {old.uses[net]} is USE {new.uses[net]}")
        present = set(new.shapes.get(net, []))
        for shape in shapes:
            if shape in present:
                kept += 1
            else:
                faults.append(f"missing {describe(net, shape)}")

    # Added shapes and their clearance to other nets
    added = []
    for net, shapes in sorted(new.shapes.items()):
        previous = set(old.shapes.get(net, []))
        for shape in dict.fromkeys(shapes):
            if shape not in previous:
                added.append((net, shape))
    for net, (layer, rect) in added:
        others = set()
        for source in (old, new):
            for other_net, shapes in source.shapes.items():
                if other_net != net:
                    others.update((other_net, shape) for shape in shapes if shape[0] == layer)
        for other_net, other in sorted(others):
            if touches(rect, other[1]):
                faults.append(f"shorted {describe(net, (layer, rect))} to {describe(other_net, other)}")

    if args.expect_added is not None and len(added) != args.expect_added:
        faults.append(f"{len(added)} shapes added, {args.expect_added} expected")

    # Report
    print("Added supply shapes")
    if added:
        print(f"  {'net':<6} {'layer':<6} {'x0':>9} {'y0':>9} {'x1':>9} {'y1':>9} {'width':>7}")
        for net, (layer, rect) in added:
            x0, y0, x1, y1 = (text(value) for value in rect)
            print(f"  {net:<6} {layer:<6} {x0:>9} {y0:>9} {x1:>9} {y1:>9} {text(width(rect)):>7}")
    else:
        print("  none")
    print()

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"supply_pins: FAIL {kept} of {old_total} old shapes kept, {len(added)} added: "
              + ", ".join(faults))
        return 1
    print(f"supply_pins: PASS {kept} old shapes kept, {len(added)} added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
