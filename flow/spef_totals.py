#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spef_totals.py
# Wire capacitance of two extractions, total and by net
# ------------------------------------------------------------------------------
"""Compare the wire capacitance of two SPEF files of the same layout.

Usage: spef_totals.py --router SPEF --signoff SPEF [--nets N] [--out FILE]

A net's capacitance is the total of its *D_NET line, in which a coupling
capacitance counts on both of its nets. The total is the sum over every net.
The ground and coupling parts are summed from the *CAP entries, each
coupling once.

Exit status: 0 figures written, 1 a file that cannot be parsed or nets that
do not match, 2 missing input.
"""
import argparse
import re
import sys
from pathlib import Path

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
LEAST_MATCHED = 0.99


class SpefError(Exception):
    pass


def read_nets(path):
    """Net name to capacitance in fF, and the ground and coupling parts in fF."""
    scale = None
    names = {}
    nets = {}
    parts = {"ground": 0.0, "coupling": 0.0}
    in_map = False
    in_caps = False
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise SpefError(f"{path}:{number}: unknown unit {line.strip()!r}")
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1]
                elif words and not re.fullmatch(r"\*\d+", words[0]):
                    in_map = False
            if in_caps and not line.startswith("*"):
                words = line.split()
                if len(words) in (3, 4):
                    try:
                        value = float(words[-1]) * scale
                    except ValueError:
                        raise SpefError(f"{path}:{number}: '{words[-1]}' is not a number") from None
                    parts["ground" if len(words) == 3 else "coupling"] += value if len(words) == 3 else value / 2
                elif words:
                    raise SpefError(f"{path}:{number}: unparsed capacitance {line.strip()!r}")
            elif line.startswith("*"):
                in_caps = line.startswith("*CAP")
            if line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3 or scale is None:
                    raise SpefError(f"{path}:{number}: unparsed net line {line.strip()!r}")
                try:
                    value = float(words[2])
                except ValueError:
                    raise SpefError(f"{path}:{number}: '{words[2]}' is not a number") from None
                nets[names.get(words[1], words[1])] = value * scale
    if not nets:
        raise SpefError(f"{path}: no *D_NET line")

    # The net totals must be the ground part and twice the coupling part.
    total = sum(nets.values())
    if abs(total - parts["ground"] - 2 * parts["coupling"]) > 1e-3 * total:
        raise SpefError(f"{path}: net totals {total:.1f} fF are not the sum of the *CAP entries")
    return nets, parts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--router", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--nets", type=int, default=10)
    parser.add_argument("--out")
    args = parser.parse_args()
    for path in (args.router, args.signoff):
        if not Path(path).is_file():
            print(f"spef_totals: missing input {path}", file=sys.stderr)
            return 2

    try:
        router, router_parts = read_nets(args.router)
        signoff, signoff_parts = read_nets(args.signoff)
    except SpefError as error:
        print(f"spef_totals: FAIL {error}")
        return 1

    # Totals
    common = sorted(router.keys() & signoff.keys())
    matched = len(common) / max(len(router), len(signoff))
    if matched < LEAST_MATCHED:
        print(f"spef_totals: FAIL only {len(common)} nets in both files "
              f"({len(router)} and {len(signoff)})")
        return 1
    router_total = sum(router.values()) / 1e3
    signoff_total = sum(signoff.values()) / 1e3
    change = 100 * (router_total - signoff_total) / signoff_total

    lines = [
        f"extraction router   {router_total:8.3f} pF in {len(router)} nets, ground "
        f"{router_parts['ground'] / 1e3:.3f} pF, coupling {router_parts['coupling'] / 1e3:.3f} pF ({args.router})",
        f"extraction signoff  {signoff_total:8.3f} pF in {len(signoff)} nets, ground "
        f"{signoff_parts['ground'] / 1e3:.3f} pF, coupling {signoff_parts['coupling'] / 1e3:.3f} pF ({args.signoff})",
        f"extraction total    {router_total - signoff_total:+8.3f} pF, {change:+.2f}% on sign-off's",
        f"extraction nets     {len(common)} in both, {len(router) - len(common)} in the router's alone, "
        f"{len(signoff) - len(common)} in sign-off's alone",
    ]

    # Largest differences by net
    ranked = sorted(common, key=lambda net: (-abs(router[net] - signoff[net]), net))
    lines.append(f"{'net':48}{'router':>10}{'signoff':>10}{'diff':>10}  (fF)")
    for net in ranked[:args.nets]:
        lines.append(f"{net:48}{router[net]:10.3f}{signoff[net]:10.3f}{router[net] - signoff[net]:+10.3f}")
    for net in sorted(router.keys() - signoff.keys(), key=lambda net: -router[net])[:args.nets]:
        lines.append(f"{net:48}{router[net]:10.3f}{'-':>10}")
    for net in sorted(signoff.keys() - router.keys(), key=lambda net: -signoff[net])[:args.nets]:
        lines.append(f"{net:48}{'-':>10}{signoff[net]:10.3f}")

    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
