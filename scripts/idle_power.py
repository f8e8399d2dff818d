#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# idle_power.py
# Power windows, activity split and the idle-power ratio
# -----------------------------------------------------------------------------
"""Steps of the idle-power check.

  idle_power.py span  --log RTL.log [--margin-ns 20]
  idle_power.py split --vcd FILE --netlist FILE.v --log NETLIST.log --reference RTL.log --out-dir DIR
  idle_power.py ratio --full FULL.rpt --idle IDLE.rpt [--limit 18] [--full-limit-mw MW]

span prints the dump span around the workload's two power windows, read
from the FIGURE lines of a run. split checks that the netlist run passed
with the same windows, then writes full.vcd and idle.vcd, each holding one
window, with the start values and times counted from the window's start.
The windows are the netlist run's own; the RTL run only places the dump.
The power tool takes activity by cell pin, so every cell of the netlist gets
a scope whose pins share the codes of their nets.
ratio reads two power reports and compares the standard-cell power (macros
and pads left out) of the idle window with that of the full-load window.

Exit status: 0 pass, 1 fail, 2 missing or unreadable input.
"""
import argparse
import re
import sys
from pathlib import Path
from functools import partial

import check_common

fail_input = partial(check_common.fail_input, "idle_power")
read_text = partial(check_common.read_text, "idle_power", errors="replace")

WINDOW_NAMES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
UNITS_PS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1, "fs": 10**-3}


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Windows
# -----------------------------------------------------------------------------

def windows(path):
    """The four window times of a passing workload run, in ns."""
    text = read_text(path)
    lines = [line.strip() for line in text.splitlines()]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the workload run in {path} did not pass")
    figures = {}
    for line in lines:
        if line.startswith("FIGURE "):
            match = re.fullmatch(r"FIGURE (\w+) (-?[\d.]+)", line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            figures[match.group(1)] = float(match.group(2))
    missing = [name for name in WINDOW_NAMES if name not in figures]
    if missing:
        fail(f"{path} prints no {', '.join(missing)}")
    times = [figures[name] for name in WINDOW_NAMES]
    if not (0 < times[0] < times[1] <= times[2] < times[3]):
        fail(f"windows out of order in {path}: {times}")
    if abs((times[1] - times[0]) - (times[3] - times[2])) > 1e-3:
        fail(f"the windows differ in length in {path}: {times[1] - times[0]:.3f} and {times[3] - times[2]:.3f} ns")
    return times


def span(args):
    times = windows(args.log)
    print(f"{times[0] - args.margin_ns:.3f} {times[3] + args.margin_ns:.3f}")
    return 0


# -----------------------------------------------------------------------------
# Activity split
# -----------------------------------------------------------------------------

def read_header(stream, path):
    """Header lines, time unit in ps, and the signals: {code: width} and
    {net bit name: (code, bit index or None)}."""
    header = []
    for line in stream:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail(f"{path} has no $enddefinitions")
    text = "".join(header)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        fail(f"{path} has no readable $timescale")
    unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
    widths, bits = {}, {}
    for match in re.finditer(r"\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+):(\d+)\])?\s+\$end", text):
        width, code, name = int(match.group(1)), match.group(2), match.group(3).lstrip("\\")
        widths[code] = width
        if width == 1 and match.group(4) is None:
            bits[name] = (code, None)
        elif match.group(4) is not None:
            high, low = int(match.group(4)), int(match.group(5))
            step = -1 if high >= low else 1
            for index, bit in enumerate(range(high, low + step, step)):
                bits[f"{name}[{bit}]"] = (code, index)
        else:
            fail(f"unparsed declaration in {path}: {match.group(0)}")
    if not widths:
        fail(f"{path} declares no signal")
    return header, unit_ps, widths, bits


def new_codes(used):
    """Identifier codes not yet in use."""
    count = 0
    while True:
        value, code = count, ""
        while True:
            code = chr(33 + value % 94) + code
            value //= 94
            if value == 0:
                break
        count += 1
        if "_" + code not in used:
            yield "_" + code


def pin_header(header, widths, bits, netlist, scope):
    """The dump's header with a scope for every cell, whose pins share the
    code of their net, since the power tool reads activity by pin. A bus bit
    gets a code of its own."""
    scopes = scope.split("/")
    codes = new_codes(set(widths))
    bit_codes = {}
    lines = [line for line in header if line.lstrip().startswith(("$timescale", "$date", "$version"))]
    if not any(line.lstrip().startswith("$timescale") for line in lines):
        lines = [line for line in header if "$timescale" in line]
    for name in scopes:
        lines.append(f"$scope module {name} $end\n")
    for line in header:
        if line.lstrip().startswith("$var"):
            lines.append(line)
    pins = unmatched = 0
    for instance, connections in netlist.pins.items():
        entries = []
        for pin, net in connections.items():
            if net is None or net not in bits:
                unmatched += net is not None
                continue
            code, index = bits[net]
            if index is not None:
                if (code, index) not in bit_codes:
                    bit_codes[(code, index)] = next(codes)
                code = bit_codes[(code, index)]
            entries.append(f"$var wire 1 {code} {pin} $end\n")
        if entries:
            lines.append(f"$scope module {instance} $end\n")
            lines.extend(entries)
            lines.append("$upscope $end\n")
            pins += len(entries)
    lines.extend("$upscope $end\n" for _ in scopes)
    lines.append("$enddefinitions $end\n")
    by_bus = {}
    for (code, index), bit_code in bit_codes.items():
        by_bus.setdefault(code, []).append((index, bit_code))
    return lines, by_bus, pins, unmatched


def split(args):
    times = windows(args.log)
    reference = windows(args.reference)
    if any(abs(a - b) > 1e-3 for a, b in zip(times, reference)):
        print(f"idle_power: note: the netlist run's windows {times} differ from the RTL run's {reference}, "
              "so the netlist is older or newer than the RTL")
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from scan_shift_check import parse_netlist
    netlist = parse_netlist(args.netlist)
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        stream = open(args.vcd, errors="replace")
    except OSError as error:
        fail_input(f"cannot read {args.vcd}: {error}")

    with stream:
        header, unit_ps, widths, bits = read_header(stream, args.vcd)
        header, by_bus, pins, unmatched = pin_header(header, widths, bits, netlist, args.scope)
        print(f"idle_power: {pins} cell pins share the codes of their nets; {unmatched} pins on nets not dumped")

        bounds = [round(value * 1000 / unit_ps) for value in times]
        plan = [["full", bounds[0], bounds[1], None], ["idle", bounds[2], bounds[3], None]]
        values = {}
        changes = {"full": 0, "idle": 0}
        first = now = None

        def entries(code, value):
            """Lines for one change: the signal, and the bits that cells use."""
            if widths[code] == 1:
                return [f"{value}{code}\n"]
            lines = [f"{value} {code}\n"]
            digits = value[1:].rjust(widths[code], value[1] if value[1] in "xzXZ" else "0")
            for index, bit_code in by_bus.get(code, []):
                lines.append(f"{digits[index]}{bit_code}\n")
            return lines

        def open_window(window):
            name, start = window[0], window[1]
            if first is None or first > start:
                fail(f"the dump starts after the start of the {name} window")
            handle = open(out_dir / f"{name}.vcd", "w")
            handle.writelines(header)
            handle.write("#0\n$dumpvars\n")
            for code in widths:
                if code not in values:
                    fail(f"signal {code} has no value at the start of the {name} window")
                handle.writelines(entries(code, values[code]))
            handle.write("$end\n")
            window[3] = handle

        # A change at time t belongs to a window when start < t <= end; the
        # values at the start make its first entry.
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                try:
                    stamp = int(line[1:])
                except ValueError:
                    fail(f"unparsed time in {args.vcd}: {line}")
                if first is None:
                    first = stamp
                while plan:
                    window = plan[0]
                    if window[3] is None and stamp > window[1]:
                        open_window(window)
                    if window[3] is not None and stamp > window[2]:
                        window[3].write(f"#{window[2] - window[1]}\n")
                        window[3].close()
                        plan.pop(0)
                        continue
                    break
                if plan and plan[0][3] is not None:
                    plan[0][3].write(f"#{stamp - plan[0][1]}\n")
                now = stamp
                continue
            if line[0] in "bB":
                fields = line.split()
                if len(fields) != 2 or not re.fullmatch(r"[bB][01xzXZ]+", fields[0]):
                    fail(f"unparsed change in {args.vcd}: {line}")
                value, code = fields
            else:
                value, code = line[0], line[1:]
                if value not in "01xzXZ":
                    fail(f"unparsed change in {args.vcd}: {line}")
            if code not in widths:
                fail(f"change of an undeclared signal in {args.vcd}: {line}")
            values[code] = value
            if plan and plan[0][3] is not None:
                plan[0][3].writelines(entries(code, value))
                changes[plan[0][0]] += 1

    if plan:
        last = "no time" if now is None else f"{now * unit_ps / 1000:.3f} ns"
        fail(f"the dump ends at {last}, before the end of the {plan[0][0]} window")
    for name in ("full", "idle"):
        print(f"idle_power: {name} window {changes[name]} changes in {out_dir / (name + '.vcd')}")
    print(f"idle_power: windows {times[0]:.3f}-{times[1]:.3f} ns and {times[2]:.3f}-{times[3]:.3f} ns")
    return 0


# -----------------------------------------------------------------------------
# Ratio
# -----------------------------------------------------------------------------

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def power_report(path):
    """Total power of each group of a report_power table, in W."""
    text = read_text(path)
    groups = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            if len(fields) < 5:
                fail(f"unparsed power line in {path}: {line.strip()}")
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                fail(f"unparsed power line in {path}: {line.strip()}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path} has no {', '.join(missing)} row")
    # Pin counts by the origin of their activity, ahead of the table
    origins = {}
    for line in text.split("Group")[0].splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"unparsed annotation line in {path}: {line.strip()}")
        origins[fields[0]] = int(fields[1])
    if "unannotated" not in origins or len(origins) < 2:
        fail(f"{path} has no activity annotation count")
    pins = sum(origins.values())
    annotated = pins - origins["unannotated"]
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    parts = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    if abs(cells - parts) > 1e-3 * max(groups["Total"], 1e-12):
        fail(f"{path}: the groups do not add up to the total")
    return groups, cells, annotated, pins


def ratio(args):
    results = {}
    for name, path in (("full", args.full), ("idle", args.idle)):
        groups, cells, annotated, pins = power_report(path)
        share = 100.0 * annotated / pins if pins else 0.0
        results[name] = cells
        print(f"{name.capitalize():<5} window: cells {cells * 1e3:8.3f} mW "
              f"(sequential {groups['Sequential'] * 1e3:.3f}, combinational {groups['Combinational'] * 1e3:.3f}, "
              f"clock {groups['Clock'] * 1e3:.3f}), macros {groups['Macro'] * 1e3:.3f} mW, "
              f"activity on {annotated} of {pins} pins ({share:.1f}%)")
        if share < args.min_annotated:
            fail(f"the {name} window's activity covers {share:.1f}% of the pins, below {args.min_annotated:g}%")
    if results["full"] <= 0:
        fail("no standard-cell power at full load")
    value = 100.0 * results["idle"] / results["full"]
    if value > args.limit:
        fail(f"idle power is {value:.1f}% of full-load power, over the limit of {args.limit:g}%")
    full_mw = results["full"] * 1e3
    if args.full_limit_mw is not None and full_mw > args.full_limit_mw:
        fail(f"cell power at full load is {full_mw:.2f} mW, over the limit of {args.full_limit_mw:g} mW")
    print(f"idle_power: PASS idle power is {value:.1f}% of full-load power, within the limit of {args.limit:g}%")
    if args.full_limit_mw is not None:
        print(f"idle_power: PASS cell power at full load is {full_mw:.2f} mW, within the limit of "
              f"{args.full_limit_mw:g} mW")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    spanner = commands.add_parser("span")
    spanner.add_argument("--log", required=True)
    spanner.add_argument("--margin-ns", type=float, default=20.0)

    splitter = commands.add_parser("split")
    splitter.add_argument("--vcd", required=True)
    splitter.add_argument("--log", required=True)
    splitter.add_argument("--reference", required=True)
    splitter.add_argument("--netlist", required=True)
    splitter.add_argument("--scope", default="fdxec_power_top/bench/dut")
    splitter.add_argument("--out-dir", required=True)

    rater = commands.add_parser("ratio")
    rater.add_argument("--full", required=True)
    rater.add_argument("--idle", required=True)
    rater.add_argument("--limit", type=float, default=18.0)
    rater.add_argument("--min-annotated", type=float, default=95.0)
    rater.add_argument("--full-limit-mw", type=float)

    args = parser.parse_args()
    sys.exit({"span": span, "split": split, "ratio": ratio}[args.command](args))


if __name__ == "__main__":
    main()
