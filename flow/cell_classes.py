# ------------------------------------------------------------------------------
# cell_classes.py
# Classes of the cells of a flat netlist or DEF, shared by the cell reports
# ------------------------------------------------------------------------------
"""Instances of a flat netlist or DEF, and the class of each by its cell.

The cell reports and the layout's checks class their cells here, so that a
buffer, a delay cell, an inverter or a spare cell is the same to all of
them. A cell is classed by its master alone (CLASSES); each report groups
the classes as its tables need. An instance that the layout adds is also
known by the prefix of its name (ORIGINS).

A spare cell is known by its instance name alone (is_spare), whatever its
master. The reports count spare cells apart, in a category of their own,
and never among the routed cells or their buffers, inverters, hold cells,
flops, gates or thresholds. The layout's Tcl scripts take the same rule
from this file: python3 cell_classes.py --tcl prints it as a Tcl proc.

A DEF's components are read as the hand-off netlist is written from the
layout: without its fill, decap and tap cells (PHYSICAL).
"""
import re
import sys
from pathlib import Path

# Words that open a netlist line like an instance but are none
KEYWORDS = frozenset({"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"})

# Master and name at the head of an instance of a flat netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", re.M)

# Name, master and the rest of the line of a DEF component
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$", re.M)

# Origin of a placed or fixed DEF component, on the component's line
PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Database units of a DEF
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")

# Cells of the layout alone, which the hand-off netlist leaves out
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")

# Start of the name of a spare cell, and the whole name that the spare
# groups give theirs: group number, kind and index
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(re.escape(SPARE_PREFIX) + r"g(\d+)_([a-z0-9]+)_\d+$")

# Kit cell: family, size and threshold
MASTER = re.compile(r"^([A-Z][A-Z0-9]*?)(x\d*p?\d+[a-zA-Z]*)_ASAP7_75t_(R|L|SL)$")
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Classes by the start of the master, in the order they are tried; any
# other cell is "logic"
CLASSES = (
    ("sram", re.compile(r"fakeram")),
    ("flop", re.compile(r"DFF|SDF")),
    ("clock gate", re.compile(r"ICG")),
    ("tie", re.compile(r"TIE")),
    ("inverter", re.compile(r"(CK)?INV")),
    ("buffer", re.compile(r"BUF")),
    ("delay", re.compile(r"HB\d")),
)

# Prefixes that the placer, the tree builder (with the SRAM clock buffers
# behind it) and the repairs give the instances they add, in the order they
# are tried
ORIGINS = (
    ("clock-tree buffers", re.compile(r"clkbuf_|clkload|sram_clock_buffer_\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("scan buffers", re.compile(r"scan_en_tree_\d+$|scan_out_buffer_\d+$")),
    ("hold cells", re.compile(r"hold\d+$")),
    ("setup-repair buffers", re.compile(r"(rebuffer|split)\d+$")),
    ("cloned gates", re.compile(r"clone\d+$")),
    ("design-repair buffers", re.compile(r"(load_slew|max_cap|max_length|wire)\d+$")),
    ("rebuilt logic", re.compile(r"remap\d+$")),
)


def first_match(table, text, default=None):
    """Label of the first pattern of a (label, pattern) table that matches
    the start of text."""
    for label, pattern in table:
        if pattern.match(text):
            return label
    return default


def cell_class(master):
    """Class of a cell by its master: sram, flop, clock gate, tie, inverter,
    buffer, delay (the HB cells) or logic."""
    return first_match(CLASSES, master, "logic")


def is_spare(name):
    """True for a spare cell, by its instance name alone."""
    return name.startswith(SPARE_PREFIX)


def spare_group(name):
    """Group number and kind of a spare cell of the spare groups; None for
    any other name."""
    match = SPARE_NAME.match(name)
    return (int(match.group(1)), match.group(2)) if match else None


def origin(name):
    """What added an instance, by the prefix of its name; None for a name
    that no layout step gives."""
    return first_match(ORIGINS, name)


def split_master(master):
    """Family, size and threshold of a kit cell; None for a macro."""
    match = MASTER.match(master)
    if not match:
        return None
    return match.group(1), match.group(2), VT_NAMES[match.group(3)]


def threshold(master):
    """RVT, LVT or SLVT of a kit cell; None for a macro."""
    match = THRESHOLD.search(master)
    return VT_NAMES[match.group(1)] if match else None


def netlist_instances(text):
    """(master, name) of each instance of a flat netlist, in order."""
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master not in KEYWORDS:
            yield master, name.lstrip("\\")


def def_components(text):
    """(master, name, rest of its line) of each component of a DEF but its
    fill, decap and tap cells, in order, with the DEF's escapes taken out of
    the name."""
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        return
    for match in COMPONENT.finditer(text, start, end):
        name, master, rest = match.groups()
        if not PHYSICAL.match(master):
            yield master, re.sub(r"\\(.)", r"\1", name), rest


def def_instances(text):
    """(master, name) of each component of a DEF, as def_components gives
    them."""
    for master, name, _ in def_components(text):
        yield master, name


def def_units(text):
    """Database units per um of a DEF; None where it gives none."""
    match = UNITS.search(text)
    return int(match.group(1)) if match else None


def def_placements(text):
    """(master, name, x, y) of each placed or fixed component of a DEF, as
    def_components gives them, with the origin in um; empty where the DEF
    gives no units."""
    units = def_units(text)
    if not units:
        return []
    cells = []
    for master, name, rest in def_components(text):
        match = PLACEMENT.search(rest)
        if match:
            cells.append((master, name, int(match.group(1)) / units, int(match.group(2)) / units))
    return cells


def is_def(path):
    """True for a DEF, by its name."""
    return str(path).endswith(".def")


def read_instances(path):
    """Text and [(master, name)] of a flat netlist, or of a DEF by its name.
    Raises OSError or UnicodeDecodeError on a file that cannot be read."""
    text = Path(path).read_text()
    return text, list((def_instances if is_def(path) else netlist_instances)(text))


def tcl_procs():
    """is_spare as a Tcl proc in the namespace cell_classes."""
    return ("namespace eval cell_classes {\n"
            f"    proc is_spare {{name}} {{ string equal -length {len(SPARE_PREFIX)} {{{SPARE_PREFIX}}} $name }}\n"
            "}\n")


if __name__ == "__main__":
    if sys.argv[1:] != ["--tcl"]:
        sys.exit("usage: cell_classes.py --tcl")
    sys.stdout.write(tcl_procs())
