# ------------------------------------------------------------------------------
# cell_classes.py
# Classes of the cells of a flat netlist or DEF, shared by the cell reports
# ------------------------------------------------------------------------------
"""Instances of a flat netlist or DEF, and the class of each by its cell.

count_cells.py, cell_growth.py and clock_gates.py class their cells here,
so that a buffer, a delay cell, an inverter or a spare cell is the same to
all three. A cell is classed by its master alone (CLASSES); each report
groups the classes as its tables need. An instance that the layout adds is
also known by the prefix of its name (ORIGINS).

An instance whose name begins with spare_ is a spare cell, whatever its
master. The reports count spare cells apart, in a category of their own,
and never among the routed cells or their buffers, inverters, hold cells,
flops, gates or thresholds.

A DEF's components are read as the hand-off netlist is written from the
layout: without its fill, decap and tap cells (PHYSICAL).
"""
import re
from pathlib import Path

# Words that open a netlist line like an instance but are none
KEYWORDS = frozenset({"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"})

# Master and name at the head of an instance of a flat netlist
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", re.M)

# Name and master at the head of a DEF component
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)

# Cells of the layout alone, which the hand-off netlist leaves out
PHYSICAL = re.compile(r"FILLER|DECAP|TAPCELL")

# Start of the name of a spare cell
SPARE_PREFIX = "spare_"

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


def def_instances(text):
    """(master, name) of each component of a DEF but its fill, decap and tap
    cells, in order, with the DEF's escapes taken out of the name."""
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        return
    for match in COMPONENT.finditer(text, start, end):
        name, master = match.groups()
        if not PHYSICAL.match(master):
            yield master, re.sub(r"\\(.)", r"\1", name)


def is_def(path):
    """True for a DEF, by its name."""
    return str(path).endswith(".def")


def read_instances(path):
    """Text and [(master, name)] of a flat netlist, or of a DEF by its name.
    Raises OSError or UnicodeDecodeError on a file that cannot be read."""
    text = Path(path).read_text()
    return text, list((def_instances if is_def(path) else netlist_instances)(text))
