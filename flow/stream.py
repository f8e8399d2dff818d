#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# stream.py
# GDS of a routed DEF, with pin shapes drawn
# ------------------------------------------------------------------------------
"""Stream a routed DEF of fdxec to GDS with the flow's merge script.

Usage: stream.py --def FINAL.def --gds OUT.gds --work DIR
                 --flow-results RESULTS --flow-objects OBJECTS

The flow's KLayout technology names its LEF files relative to the folder of
the DEF it streamed; a DEF from elsewhere would lose its vias with a warning
only. So a copy of the technology with absolute LEF paths is written to DIR.
The merge writes pin shapes on datatype 251 alone; they are copied to the
drawing datatype 0 of their metal, so that the layout checks see each port's
metal. Exits 1 when the merge fails or a via or cell is left out.
"""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
PIN_DATATYPE = 251


def technology(objects, results, work):
    text = (Path(objects) / "klayout.lyt").read_text()

    # The flow counts the LEF paths from the results folder as the file
    # system holds it, so the link that build/ may be is resolved first.
    def absolute(match):
        path = os.path.abspath(os.path.join(os.path.realpath(results), match.group(1)))
        if not Path(path).is_file():
            sys.exit(f"stream: LEF {path} of the technology is missing")
        return f"<lef-files>{path}</lef-files>"

    text = re.sub(r"<lef-files>([^<]+)</lef-files>", absolute, text)
    out = Path(work) / "klayout_abs.lyt"
    out.write_text(text)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    for name in ("--gds", "--work", "--flow-results", "--flow-objects"):
        parser.add_argument(name, required=True)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if not Path(args.def_file).is_file():
        sys.exit(f"stream: missing input {args.def_file}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    tech = technology(args.flow_objects, args.flow_results, work)

    cells = " ".join(f"{flow_home}/platforms/asap7/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL"))
    merged = work / "merged.gds"
    command = ["klayout", "-zz", "-rd", "design_name=fdxec", "-rd", f"in_def={args.def_file}",
               "-rd", f"in_files={cells}", "-rd", "seal_file=", "-rd", f"out_file={merged}",
               "-rd", f"tech_file={tech}", "-rd", "layer_map=",
               "-r", f"{flow_home}/util/def2stream.py"]
    environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram.*")
    log = work / "stream.log"
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text()
    faults = [line for line in text.splitlines()
              if re.search(r"ERROR|not found|could not|Via .* not|Unknown via", line, re.I)]
    if status or faults or not merged.is_file():
        print("\n".join(faults[:20]) or text[-2000:])
        sys.exit(f"stream: merge failed, see {log}")

    layout = kdb.Layout()
    layout.read(str(merged))
    top = layout.top_cell()
    copied = 0
    for number, name in METALS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, 0)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    layout.write(args.gds)
    print(f"stream: {args.gds}, {copied} pin shapes drawn on datatype 0")


if __name__ == "__main__":
    main()
