#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gating_check.py
# Verdict of the pipeline clock-gate check
# -----------------------------------------------------------------------------
"""Verdict of the pipeline clock-gate check.

  gating_check.py --log FILE --status N

Reads the log of one run of tb/fdxec_gating_tb.sv. The run passes when the
simulator exited with 0, the testbench ended with BENCH PASS, the gate count
was printed and every counted gate reported ok on a line of its own.

Exit status: 0 pass, 1 fail, 2 missing or unreadable input.
"""
import argparse
import re
import sys
from functools import partial

import check_common

read_text = partial(check_common.read_text, "gating_check")

COUNT_RE = re.compile(r"^GATING (\d+) gates$")
GATE_RE = re.compile(r"^GATING gate (\S+)\s+stage\s+(\d+)\s+edges\s+(\d+)\s+tones taken\s+(\d+)\s+"
                     r"stalled\s+(\d+)\s+bubbles\s+(\d+)\s+wrong cycles (\d+)\s+(ok|FAIL)$")
FIRST_RE = re.compile(r"^GATING (\S+) \(stage \d+\): .*$")


def judge(args):
    text = read_text(args.log)
    problems = []
    if args.status != 0:
        problems.append(f"the simulator exited with status {args.status}")
    lines = [line.strip() for line in text.splitlines()]
    counts = [COUNT_RE.match(line) for line in lines]
    counts = [int(match[1]) for match in counts if match]
    gates = []
    for line in lines:
        if not line.startswith("GATING") or COUNT_RE.match(line):
            continue
        match = GATE_RE.match(line)
        if match:
            gates.append(match)
        elif FIRST_RE.match(line):
            problems.append(line[len("GATING "):])
        else:
            problems.append(f"unparsed line: {line}")
    if len(counts) != 1:
        problems.append("no gate count: the gate monitors did not start")
    elif len(gates) != counts[0]:
        problems.append(f"{len(gates)} gate lines for {counts[0]} gates")
    for gate in gates:
        name, stage, edges, taken, stalled, bubbles, wrong, verdict = gate.groups()
        if verdict != "ok":
            problems.append(f"{name} (stage {stage}): {edges} gated edges, {taken} tones taken, "
                            f"{wrong} wrong cycles, {stalled} stalled and {bubbles} bubble cycles")
    bench = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)$", line)]
    if bench != ["BENCH PASS"]:
        problems.append("the testbench did not end with BENCH PASS")
    for line in lines:
        if re.match(r"^(%?Error|ERROR|FATAL|Fatal|%Fatal)\b", line):
            problems.append(f"simulator: {line}")
    if problems:
        for problem in problems[:40]:
            print(f"FAIL  {problem}")
        print(f"gating_check: FAIL ({args.log})")
        return 1
    edges = sum(int(gate[3]) for gate in gates)
    print(f"gating_check: PASS, {len(gates)} gates, {edges} gated edges ({args.log})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", required=True, type=int)
    sys.exit(judge(parser.parse_args()))


if __name__ == "__main__":
    main()
