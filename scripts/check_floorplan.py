#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Placed block against the floorplan and scan plan
# ------------------------------------------------------------------------------
"""Check a placed DEF of fdxec against the floorplan and scan targets.

Usage: check_floorplan.py --def PLACED.def --netlist SYNTH.v --config flow/config.mk

Exits 0 when every check passes, 1 on a fault and 2 on a missing or unreadable
input.
"""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from cell_classes import is_spare

FIELDS = ["xh", "ec", "eq", "eg", "qg"]
SRAM = "fakeram7_2048x39"
MIN_ROWS_UM = 14.0
TARGET_UTIL = 54.0
UTIL_TOLERANCE = 1.0
ASPECT_RANGE = (1.30, 1.37)
FROZEN_DIE = "0 0 316.997 238.288"
FROZEN_CORE = "1.08 1.08 315.90 237.06"
# Die width and height in um, frozen at RTL freeze; the limits hold only the area
FROZEN_DIE_SIZE = (316.997, 238.288)
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PAD_LAYERS = {"M3", "M4", "M5", "M6", "M7", "M8"}
PAD_UM = 2.0
SLVT_SHARE = 0.35
GRID = 0.002


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_text(path):
    if not path or not Path(path).is_file():
        raise InputError(f"missing input: {path}")
    return Path(path).read_text()


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    """Size and pin directions of every macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    if not macros:
        raise InputError("no cells in the LEF files")
    return macros


def statements(section):
    for statement in section.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = read_text(path)
    design = {}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise InputError("DEF has no UNITS")
    dbu = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise InputError("DEF has no DIEAREA")
    design["die"] = tuple(int(v) / dbu for v in match.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + nx * sx) / dbu, (y + max(ny * sy, 270)) / dbu))
    if not rows:
        raise InputError("DEF has no rows")
    design["rows"] = rows

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        if not found:
            raise InputError(f"DEF has no {name} section")
        return found.group(1)

    components = {}
    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        entry = {"master": words[2], "status": None, "xy": None, "orient": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry["status"] = word
                entry["xy"] = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu)
                entry["orient"] = words[i + 5]
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        entry = {"net": None, "layer": None, "xy": None, "use": "SIGNAL", "direction": None}
        for i, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[i + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[i + 1]
            elif word == "USE":
                entry["use"] = words[i + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[i + 1]
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["xy"] = (int(words[i + 2]) / dbu, int(words[i + 3]) / dbu)
        pins.setdefault(words[1], entry)
    design["pins"] = pins

    # Supply wiring as (layer, shape, length in um) for each wire segment
    supply = []
    for words in statements(section("SPECIALNETS")):
        starts = [i for i, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")]
        for k, start in enumerate(starts):
            end = starts[k + 1] if k + 1 < len(starts) else len(words)
            part = words[start + 1:end]
            if not part or part[0] == "(":
                continue
            shape = part[part.index("SHAPE") + 1] if "SHAPE" in part else ""
            points = []
            i = 0
            while i < len(part):
                if part[i] == "(":
                    points.append(part[i + 1:i + 3])
                    i += 4
                else:
                    i += 1
            if len(points) < 2:
                continue
            coords = []
            for x, y in points:
                last = coords[-1] if coords else (0, 0)
                coords.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(coords, coords[1:])) / dbu
            supply.append((part[0], shape, length))
    design["supply"] = supply

    nets = {}
    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        members = []
        i = 2
        while i < len(words) and words[i] == "(":
            members.append((words[i + 1], words[i + 2]))
            i += 4
        nets[words[1]] = members
    design["nets"] = nets
    return design


def netlist_area(path, lefs):
    area = 0.0
    count = 0
    unknown = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w[\w$.\[\]]*)\s*\(", read_text(path), re.M):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        if cell not in lefs:
            unknown.add(cell)
            continue
        width, height = lefs[cell]["size"]
        area += width * height
        count += 1
    if not count:
        raise InputError(f"no cells found in {path}")
    if unknown:
        raise InputError(f"cells without LEF in {path}: {sorted(unknown)[:5]}")
    return area, count


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.faults.append(text)


def sram_key(name):
    lower = name.lower().replace("\\", "")
    fields = [f for f in FIELDS if re.search(rf"(^|[^a-z]){f}([^a-z]|$)", lower)]
    index = re.search(r"field[_\[]?([0-4])\]?", lower)
    if not fields and index:
        fields = [FIELDS[int(index.group(1))]]
    bank = re.search(r"(?:bank|b)[_\[]?([01])\]?", lower)
    if len(fields) != 1 or not bank:
        return None
    return fields[0], int(bank.group(1))


def box_of(component, lefs):
    x, y = component["xy"]
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(design, report, settings, synth_area, macro_area):
    lx = min(r[0] for r in design["rows"])
    ly = min(r[1] for r in design["rows"])
    ux = max(r[2] for r in design["rows"])
    uy = max(r[3] for r in design["rows"])
    width, height = ux - lx, uy - ly
    util = 100.0 * (synth_area + macro_area) / (width * height)
    report.check(abs(util - TARGET_UTIL) <= UTIL_TOLERANCE,
                 f"utilization {util:.2f}% of the core {width:.3f} x {height:.3f} um"
                 f" (synthesized cells {synth_area:.1f} um2, SRAMs {macro_area:.1f} um2)")
    report.check(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
                 f"width to height {width / height:.3f}")
    report.check(settings.get("DIE_AREA") == FROZEN_DIE and settings.get("CORE_AREA") == FROZEN_CORE,
                 f"outline frozen: DIE_AREA {settings.get('DIE_AREA')}, CORE_AREA {settings.get('CORE_AREA')}")
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    report.check(die[:2] == (0.0, 0.0)
                 and abs(die_width - FROZEN_DIE_SIZE[0]) < GRID / 2
                 and abs(die_height - FROZEN_DIE_SIZE[1]) < GRID / 2,
                 f"die {die_width:.3f} x {die_height:.3f} um at ({die[0]:.3f}, {die[1]:.3f}),"
                 f" frozen {FROZEN_DIE_SIZE[0]:.3f} x {FROZEN_DIE_SIZE[1]:.3f} um")
    report.check(settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}")
    return (lx, ly, ux, uy)


def check_srams(design, lefs, report, core, halo):
    lx, ly, ux, uy = core
    srams = {}
    for name, comp in design["components"].items():
        if comp["master"] != SRAM:
            continue
        key = sram_key(name)
        report.check(key is not None, f"SRAM {name} names its field and bank")
        if key:
            srams[key] = (name, comp)
    report.check(len(srams) == 10, f"{len(srams)} SRAMs found by field and bank")
    if len(srams) != 10:
        return None

    order = []
    for field in FIELDS:
        for bank, orient in ((0, "FN"), (1, "N")):
            name, comp = srams[(field, bank)]
            report.check(comp["status"] in ("FIXED", "FIRM", "PLACED") and comp["orient"] == orient,
                         f"SRAM {field} bank {bank} orientation {comp['orient']} (wanted {orient})")
            order.append((field, bank, box_of(comp, lefs)))

    xs = [b[0] for _, _, b in order]
    report.check(xs == sorted(xs), "SRAMs west to east in the order XH, EC, EQ, EG, QG, bank 0 west")
    ys = {round(b[1], 3) for _, _, b in order}
    report.check(len(ys) == 1, f"SRAMs in one row (y {sorted(ys)})")
    report.check(abs(order[0][2][0] - lx) <= GRID, f"west SRAM back on the core edge ({order[0][2][0] - lx:+.3f})")
    report.check(abs(order[-1][2][2] - ux) <= GRID, f"east SRAM back on the core edge ({order[-1][2][2] - ux:+.3f})")
    for pair in range(4):
        east = order[2 * pair + 1][2]
        west = order[2 * pair + 2][2]
        report.check(abs(west[0] - east[2]) <= GRID,
                     f"backs of pairs {FIELDS[pair]} and {FIELDS[pair + 1]} abut ({west[0] - east[2]:+.3f})")
    channels = []
    for pair in range(5):
        west = order[2 * pair][2]
        east = order[2 * pair + 1][2]
        gap = east[0] - west[2]
        channels.append((west[2], east[0]))
        report.check(gap - 2 * halo[0] >= MIN_ROWS_UM,
                     f"channel {FIELDS[pair]} {gap:.3f} um, rows {gap - 2 * halo[0]:.3f} um")
    bottom = order[0][2][1]
    top = order[0][2][3]
    south = bottom - ly
    north = uy - top
    report.check(south - halo[1] >= MIN_ROWS_UM, f"south band {south:.3f} um")
    report.check(north - halo[1] >= MIN_ROWS_UM, f"north band {north:.3f} um")
    for field, bank, box in order:
        report.check(box[0] >= lx - GRID and box[2] <= ux + GRID and box[1] >= ly and box[3] <= uy,
                     f"SRAM {field} bank {bank} inside the core")
    return {"boxes": [b for _, _, b in order], "channels": channels, "bottom": bottom, "top": top}


def check_keepouts(design, lefs, report, plan, halo):
    inside = []
    grown = [(b[0] - halo[0] + GRID, b[1] - halo[1] + GRID, b[2] + halo[0] - GRID, b[3] + halo[1] - GRID)
             for b in plan["boxes"]]
    for name, comp in design["components"].items():
        if comp["master"] == SRAM or comp["xy"] is None:
            continue
        box = box_of(comp, lefs)
        for keep in grown:
            if box[0] < keep[2] and keep[0] < box[2] and box[1] < keep[3] and keep[1] < box[3]:
                inside.append(name)
                break
    report.check(not inside, f"no cell within {halo[0]} x {halo[1]} um of an SRAM"
                 + (f" ({len(inside)}, such as {inside[0]})" if inside else ""))


def edge_of(xy, die):
    x, y = xy
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def check_pins(design, report, plan):
    die = design["die"]
    pins = design["pins"]
    unplaced = [n for n, p in pins.items() if p["xy"] is None]
    report.check(not unplaced, f"every pin placed ({len(unplaced)} not)")
    sides = [("rx_", "west", True), ("ref_", "west", True), ("eq_", "east", True),
             ("dsb_s_", "south", False), ("sb_", "south", False), ("core_", "south", False),
             ("dsb_n_", "north", False), ("apb_", "north", False)]
    for prefix, side, beside_south in sides:
        group = {n: p for n, p in pins.items() if n.startswith(prefix) and p["xy"]}
        wrong = [n for n, p in group.items() if edge_of(p["xy"], die) != side]
        if beside_south:
            wrong += [n for n, p in group.items() if not (die[1] <= p["xy"][1] <= plan["bottom"])]
        report.check(group and not wrong,
                     f"{len(group)} {prefix} pins on the {side} edge" + (" beside the south band" if beside_south else "")
                     + (f" ({len(wrong)} not, such as {wrong[0]})" if wrong else ""))
    bad = []
    over = []
    for bit in range(130):
        south = pins.get(f"dsb_s_data[{bit}]")
        north = pins.get(f"dsb_n_data[{bit}]")
        if not south or not north or not south["xy"] or not north["xy"]:
            bad.append(bit)
            continue
        if abs(south["xy"][0] - north["xy"][0]) > 1e-6 or south["layer"] != "M7" or north["layer"] != "M7":
            bad.append(bit)
        if not any(b[0] < south["xy"][0] < b[2] for b in plan["boxes"]):
            over.append(bit)
    report.check(not bad, "dsb_s_data[i] and dsb_n_data[i] at the same x on M7"
                 + (f" ({len(bad)} bits not, such as {bad[0]})" if bad else ""))
    report.check(not over, "through-bus pins over the SRAMs" + (f" ({len(over)} not)" if over else ""))
    high = [n for n, p in pins.items() if p["use"] == "SIGNAL" and p["layer"] not in SIGNAL_LAYERS]
    report.check(not high, "signal pins on M1 to M7" + (f" ({high[0]} is not)" if high else ""))
    supply = {n: p for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    report.check(supply and all(p["layer"] == "M9" for p in supply.values()),
                 f"block supply pins on M9 ({sorted({p['layer'] for p in supply.values()})})")


def check_supply_layers(design, report):
    supply = design["supply"]
    rails = {layer for layer, shape, _ in supply if shape == "FOLLOWPIN"}
    straps = {layer for layer, shape, length in supply if shape != "FOLLOWPIN" and length > PAD_UM}
    pads = {layer for layer, shape, length in supply if shape != "FOLLOWPIN" and length <= PAD_UM}
    report.check(rails == {"M1", "M2"}, f"supply rails on {sorted(rails)}")
    report.check(straps and straps <= {"M8", "M9"}, f"supply straps on {sorted(straps)}, M8 and M9 only")
    report.check(pads <= SUPPLY_PAD_LAYERS, f"via stack pads on {sorted(pads)}")


def check_scan(design, lefs, report):
    comps = design["components"]
    nets = design["nets"]
    pins = design["pins"]
    scan = {n for n, c in comps.items() if c["master"].startswith("SDFH")}
    # Spare flops stay off the chains and join the clock tree only after it
    # is built, so they are counted apart.
    spares = {n for n in scan if is_spare(n)}
    scan -= spares
    plain = [n for n, c in comps.items() if re.match(r"(DFF|DHL|DLL)", c["master"])]
    report.check(len(scan) > 0, f"{len(scan)} scan flops, {len(spares)} spare flops apart")
    report.check(not plain, f"no flop without scan ({len(plain)}" + (f", such as {plain[0]})" if plain else ")"))

    pin_net = {}
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = comps.get(inst, {}).get("master")
            if master and lefs.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def source(net, depth):
        """Driver of a net, back through buffers, inverters and clock gates."""
        for _ in range(depth):
            driver = drivers.get(net)
            if not driver or driver[0] == "PIN":
                return driver
            master = comps[driver[0]]["master"]
            if re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((driver[0], "A"))
            elif master.startswith("ICG"):
                net = pin_net.get((driver[0], "CLK"))
            else:
                return driver
        return None

    clock = {}
    for name in scan:
        found = source(pin_net.get((name, "CLK")), 64)
        clock[name] = found[1] if found and found[0] == "PIN" else None
    report.check(all(clock[n] in ("core_clk", "apb_pclk") for n in scan),
                 "every scan flop clocked from core_clk or apb_pclk")

    def first_stage(name):
        found = source(pin_net.get((name, "D")), 4)
        if not found:
            return False
        if found[0] == "PIN":
            return found[1] in ("core_rst_n", "apb_presetn")
        return found[0] in scan and clock.get(found[0]) != clock.get(name)

    # Each scan input back to the flop or port that feeds it
    after = {}
    for name in scan:
        found = source(pin_net.get((name, "SI")), 16)
        if found:
            after.setdefault(found[0] if found[0] != "PIN" else found[1], []).append(name)
    outputs = {}
    for port, entry in pins.items():
        if port.startswith("scan_out[") and entry["net"]:
            found = source(entry["net"], 16)
            if found and found[0] in scan:
                outputs[found[0]] = port

    seen = set()
    for chain in range(8):
        order = []
        key = f"scan_in[{chain}]"
        forked = False
        while len(order) <= len(scan):
            nxt = after.get(key, [])
            if len(nxt) != 1:
                forked = len(nxt) > 1
                break
            order.append(nxt[0])
            key = nxt[0]
        ends = bool(order) and outputs.get(order[-1]) == f"scan_out[{chain}]"
        wanted = "apb_pclk" if chain == 7 else "core_clk"
        report.check(ends and not forked,
                     f"chain {chain}: {len(order)} flops from scan_in[{chain}] to scan_out[{chain}]")
        report.check(bool(order) and all(clock.get(n) == wanted for n in order), f"chain {chain} on {wanted} alone")
        report.check(bool(order) and not first_stage(order[-1]),
                     f"chain {chain} ends on no synchronizer first stage")
        seen.update(order)
    report.check(seen == scan, f"every scan flop on a chain ({len(scan - seen)} not)")

    cells = [c["master"] for c in comps.values() if c["master"].endswith(("_ASAP7_75t_R", "_ASAP7_75t_L",
                                                                          "_ASAP7_75t_SL"))]
    slvt = [m for m in cells if m.endswith("_SL")]
    report.check(len(slvt) <= SLVT_SHARE * len(cells),
                 f"SLVT cells {100.0 * len(slvt) / max(len(cells), 1):.1f}% of {len(cells)}")
    sequential = [m for m in slvt if re.match(r"(SDF|DFF|ICG|DHL|DLL)", m)]
    report.check(not sequential, f"no SLVT flop or clock gate ({len(sequential)})")

    se_net = pins.get("scan_en", {}).get("net")
    direct = [i for i, p in nets.get(se_net, []) if i in scan]
    fanout = len(nets.get(se_net, [])) - 1
    report.check(se_net is not None and not direct and fanout <= 32,
                 f"scan_en on a buffer tree (port net fans out to {fanout})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise InputError("FLOW_HOME is not set")
        platform = Path(flow_home) / "platforms" / "asap7" / "lef"
        lefs = read_lefs([platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
                         + [platform / f"{SRAM}.lef"])
        settings = read_config(args.config)
        design = read_def(args.def_file)
        synth_area, synth_cells = netlist_area(args.netlist, lefs)
    except (InputError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR  {error}")
        return 2

    report = Report()
    halo = (float(settings.get("MACRO_ROWS_HALO_X", "nan")), float(settings.get("MACRO_ROWS_HALO_Y", "nan")))
    sram_w, sram_h = lefs[SRAM]["size"]
    synth_logic = synth_area - 10 * sram_w * sram_h
    print(f"info  synthesized netlist {synth_cells} instances, {synth_logic:.1f} um2 of cells")
    core = check_outline(design, report, settings, synth_logic, 10 * sram_w * sram_h)
    plan = check_srams(design, lefs, report, core, halo)
    if plan:
        check_keepouts(design, lefs, report, plan, halo)
        check_pins(design, report, plan)
    check_supply_layers(design, report)
    check_scan(design, lefs, report)

    if report.faults:
        print(f"check_floorplan: {len(report.faults)} faults")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
