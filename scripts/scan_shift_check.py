#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_check.py
# Traces the scan chains and judges the shift simulation
# -----------------------------------------------------------------------------
"""Trace the scan chains of a stitched netlist, and judge the shift run.

  scan_shift_check.py trace --netlist FILE.v --out CHAINS.svh [--chains 8]
  scan_shift_check.py judge --log FILE --status N --chains CHAINS.svh
  scan_shift_check.py fault --netlist FILE.v --chain C --position P --out BAD.v

trace follows each chain from scan_in[i] through buffers and inverters to a
scan flop's SI, from its QN to the next SI, and so on to scan_out[i]. It
writes the chain lengths, their inversions and a check of every flop's
state for the shift testbench. judge reads the simulation log. fault writes
a copy of the netlist in which the SI of flop P of chain C is taken from
flop P-2, skipping one flop, to show that the check fails.

Exit status: 0 pass, 1 fail, 2 missing or unreadable input.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path
from functools import partial

import check_common
from check_common import verilog_statements

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "flow"))
from cell_classes import is_spare

fail_input = partial(check_common.fail_input, "scan_shift_check")
read_text = partial(check_common.read_text, "scan_shift_check")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
MAX_DEPTH = 12


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.cells = {}                       # instance -> master
        self.pins = {}                        # instance -> {pin: net}
        self.loads = defaultdict(list)        # net -> [(instance, pin)]
        self.aliases = defaultdict(list)      # net -> nets it drives by assign
        self.outputs = set()


def strip(token):
    return token[1:] if token.startswith("\\") else token


def net_name(tokens):
    """One-bit net of a connection, or None for a bus, a constant or nothing."""
    if len(tokens) == 1 and re.match(r"[A-Za-z_\\]", tokens[0]):
        return strip(tokens[0])
    if (len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]"
            and tokens[2].isdigit() and re.match(r"[A-Za-z_\\]", tokens[0])):
        return f"{strip(tokens[0])}[{tokens[2]}]"
    return None


def parse_instance(netlist, tokens):
    master, name = tokens[0], strip(tokens[1])
    if tokens[2] != "(" or tokens[-2:] != [")", ";"]:
        raise ValueError("instance without a port list")
    body = tokens[3:-2]
    pins = {}
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise ValueError("connection not by name")
        pin = body[position + 1]
        depth, end = 0, position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = net_name(body[position + 3:end])
        position = end + 1
    if name in netlist.cells:
        raise ValueError(f"instance {name} twice")
    netlist.cells[name] = master
    netlist.pins[name] = pins
    for pin, net in pins.items():
        if net is not None:
            netlist.loads[net].append((name, pin))


def parse_netlist(path):
    netlist = Netlist()
    modules = 0
    for tokens in verilog_statements(read_text(path)):
        head = tokens[0]
        try:
            if head == "module":
                modules += 1
                if modules > 1:
                    raise ValueError("more than one module: the netlist must be flat")
            elif head in ("input", "inout", "wire", "endmodule"):
                pass
            elif head == "output":
                names = [strip(t) for t in tokens[1:-1] if t not in ",;" and re.match(r"[A-Za-z_\\]", t)]
                netlist.outputs.update(names)
            elif head == "assign":
                equal = tokens.index("=")
                left = net_name(tokens[1:equal])
                right = net_name(tokens[equal + 1:-1])
                if left is None:
                    raise ValueError("assign to a bus or a constant")
                if right is not None:
                    netlist.aliases[right].append(left)
            elif len(tokens) > 3 and re.match(r"[A-Za-z_]", head):
                parse_instance(netlist, tokens)
            else:
                raise ValueError("unknown statement")
        except (ValueError, IndexError) as error:
            text = " ".join(tokens)[:160]
            print(f"scan_shift_check: FAIL unparsed statement in {path} ({error}): {text}")
            sys.exit(1)
    if modules != 1 or not netlist.cells:
        fail_input(f"{path} holds no netlist")
    return netlist


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def next_stages(netlist, net, out_port):
    """Scan inputs and the chain's output port reached from a net through
    buffers and inverters, each with the inversions on the way."""
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(MAX_DEPTH):
        following = []
        for current, inverted in frontier:
            if current == out_port:
                found.append(("port", out_port, inverted))
            for alias in netlist.aliases.get(current, []):
                if alias not in seen:
                    seen.add(alias)
                    following.append((alias, inverted))
            for instance, pin in netlist.loads.get(current, []):
                master = netlist.cells[instance]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", instance, inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = netlist.pins[instance].get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        following.append((output, inverted ^ bool(INVERTER.match(master))))
        frontier = following
        if not frontier:
            break
    return found


def trace_chain(netlist, index):
    start, out_port = f"scan_in[{index}]", f"scan_out[{index}]"
    if out_port not in netlist.outputs and "scan_out" not in netlist.outputs:
        return None, f"chain {index}: no port {out_port}"
    flops, members = [], set()
    net, inverted = start, 0
    while True:
        found = next_stages(netlist, net, out_port)
        where = flops[-1][0] if flops else start
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4]) or "nothing"
            return None, f"chain {index}: {where} reaches {len(found)} scan inputs or ports ({names})"
        kind, name, parity = found[0]
        inverted ^= parity
        if kind == "port":
            return (flops, inverted), None
        if name in members:
            return None, f"chain {index}: loops back to {name}"
        inverted ^= 1
        flops.append((name, inverted))
        members.add(name)
        net = netlist.pins[name].get("QN")
        if net is None:
            return None, f"chain {index}: {name} has no QN net"


def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def write_include(path, chains):
    lines = [
        "// Scan chains traced by scripts/scan_shift_check.py trace; not for editing",
        "",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
        + ", ".join(str(len(flops)) for flops, _ in chains) + "};",
        "localparam bit CHAIN_INVERT [CHAIN_COUNT] = '{"
        + ", ".join(str(inverted) for _, inverted in chains) + "};",
        "",
    ]
    # Flop k after edge e holds the bit that entered at edge e - k, inverted
    # by every stage up to its own QN.
    for index, (flops, _) in enumerate(chains):
        lines.append(f"task automatic check_chain_{index}(input int edges);")
        for position, (name, inverted) in enumerate(flops):
            lines.append(f"  check_flop({index}, {position}, edges, {inverted:d}, dut.{escaped(name)}.QN);")
        lines.append("endtask")
        lines.append("")
    lines.append("task automatic check_chain_flops(input int index, input int edges);")
    lines.append("  case (index)")
    for index in range(len(chains)):
        lines.append(f"    {index}: check_chain_{index}(edges);")
    lines.append("  endcase")
    lines.append("endtask")
    Path(path).write_text("\n".join(lines) + "\n")


def trace(args):
    netlist = parse_netlist(args.netlist)
    # Spare flops stay off the chains until a metal change uses them.
    scan_flops = {name for name, master in netlist.cells.items()
                  if SCAN_FLOP.match(master) and not is_spare(name)}
    chains, problems = [], []
    for index in range(args.chains):
        result, problem = trace_chain(netlist, index)
        if problem:
            problems.append(problem)
        else:
            chains.append(result)
            flops, inverted = result
            print(f"SCAN chain {index}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"from {flops[0][0] if flops else '-'} to {flops[-1][0] if flops else '-'}")
    stitched = [flop for flops, _ in chains for flop, _ in flops]
    if not problems:
        if any(not flops for flops, _ in chains):
            problems.append("a chain holds no flop")
        missing = scan_flops - set(stitched)
        if missing:
            problems.append(f"{len(missing)} scan flops are in no chain, for example {sorted(missing)[0]}")
        if len(stitched) != len(set(stitched)):
            problems.append("a flop is in two chains")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print(f"scan_shift_check: FAIL trace of {args.netlist}")
        return 1
    write_include(args.out, chains)
    print(f"SCAN {len(stitched)} of {len(scan_flops)} scan flops in {len(chains)} chains; wrote {args.out}")
    return 0


# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

RESULT_RE = [
    re.compile(r"^SCANSHIFT chain (\d+) (PASS|FAIL)\b.*$"),
    re.compile(r"^SCANSHIFT chain (\d+) (mismatch|early|flop) .*$"),
    re.compile(r"^SCANSHIFT (shifting|done) .*$"),
    re.compile(r"^SCANSHIFT (PASS|FAIL)\b.*$"),
]


def judge(args):
    text = read_text(args.log)
    include = read_text(args.chains)
    match = re.search(r"CHAIN_COUNT = (\d+);", include)
    if not match:
        fail_input(f"{args.chains} has no chain count")
    count = int(match.group(1))
    problems = []
    if args.status != 0:
        problems.append(f"the simulator exited with status {args.status}")
    results = [line.strip() for line in text.splitlines() if line.startswith("SCANSHIFT")]
    passed = set()
    for line in results:
        found = None
        for pattern in RESULT_RE:
            found = pattern.match(line)
            if found:
                break
        if not found:
            problems.append(f"unparsed line: {line}")
            continue
        chain = re.match(r"^SCANSHIFT chain (\d+) (PASS|FAIL)", line)
        if chain and chain.group(2) == "PASS":
            passed.add(int(chain.group(1)))
        if line.startswith("SCANSHIFT FAIL "):
            problems.append(line[len("SCANSHIFT FAIL "):])
        elif " FAIL" in line or re.match(r"^SCANSHIFT chain \d+ (mismatch|early|flop) ", line):
            problems.append(line[len("SCANSHIFT "):])
    for line in text.splitlines():
        if re.match(r"^\s*(%?Error|ERROR|FATAL|Fatal|%Fatal)\b", line):
            problems.append(f"simulator: {line.strip()}")
    for index in range(count):
        if index not in passed:
            problems.append(f"chain {index} has no PASS line")
    if not results or results[-1] != "SCANSHIFT PASS":
        problems.append("the run did not end with SCANSHIFT PASS")
    if problems:
        for problem in problems[:40]:
            print(f"FAIL  {problem}")
        print(f"scan_shift_check: FAIL ({args.log})")
        return 1
    for line in results:
        if re.match(r"^SCANSHIFT chain \d+ PASS", line):
            print(line)
    print(f"scan_shift_check: PASS ({args.log})")
    return 0


# -----------------------------------------------------------------------------
# Fault for the demonstration
# -----------------------------------------------------------------------------

def fault(args):
    netlist = parse_netlist(args.netlist)
    result, problem = trace_chain(netlist, args.chain)
    if problem:
        print(f"scan_shift_check: FAIL {problem}")
        return 1
    flops = result[0]
    if not 2 <= args.position < len(flops):
        fail_input(f"chain {args.chain} has {len(flops)} flops, position {args.position} is out of range")
    victim = flops[args.position][0]
    source = netlist.pins[flops[args.position - 2][0]]["QN"]
    text = read_text(args.netlist)
    start = text.find(escaped(victim) + " ") if escaped(victim) != victim else -1
    if start < 0:
        match = re.search(rf"\s{re.escape(escaped(victim))}\s*\(", text)
        start = match.start() if match else -1
    end = text.find(";", start)
    pin = text.find(".SI(", start, end)
    if start < 0 or pin < 0:
        fail_input(f"no SI pin of {victim} in {args.netlist}")
    close = text.find(")", pin)
    bad = text[:pin] + f".SI({escaped(source)})" + text[close + 1:]
    Path(args.out).write_text(bad)
    print(f"scan_shift_check: {args.out}: SI of {victim} (chain {args.chain}, flop {args.position}) "
          f"now on {source}, the QN net of flop {args.position - 2}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    tracer = commands.add_parser("trace")
    tracer.add_argument("--netlist", required=True)
    tracer.add_argument("--out", required=True)
    tracer.add_argument("--chains", type=int, default=8)

    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", required=True, type=int)
    verdict.add_argument("--chains", required=True)

    breaker = commands.add_parser("fault")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--chain", required=True, type=int)
    breaker.add_argument("--position", required=True, type=int)
    breaker.add_argument("--out", required=True)

    args = parser.parse_args()
    sys.exit({"trace": trace, "judge": judge, "fault": fault}[args.command](args))


if __name__ == "__main__":
    main()
