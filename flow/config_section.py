#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# config_section.py
# Layout settings that one flow stage reads
# ------------------------------------------------------------------------------
"""Print the lines of flow/config.mk that a stage depends on.

Usage: config_section.py STAGE CONFIG

The stamp of a stage hashes this text, so that a setting of a later stage
does not redo an earlier one. Sections are the ruled titles of the file.
"""
import re
import sys

SECTIONS = {
    "place": {"", "Netlist, libraries and constraints", "Floorplan", "Placement"},
    "cts": {"Clock tree"},
    "route": {"Routing", "Final report"},
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in SECTIONS:
        sys.exit(__doc__)
    wanted = SECTIONS[sys.argv[1]]
    section = ""
    lines = open(sys.argv[2]).read().splitlines()
    for number, line in enumerate(lines):
        ruled = number > 0 and re.match(r"# -{20,}$", lines[number - 1])
        if ruled and line.startswith("# ") and not line.startswith("# -"):
            section = line[2:].strip()
        if section in wanted:
            print(line)


if __name__ == "__main__":
    main()
