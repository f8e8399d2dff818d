#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cex_summary.py
# The APB side of a counterexample of the APB-rule proof, step by step
# -----------------------------------------------------------------------------
"""Print the steps of a counterexample trace that SymbiYosys wrote for
eco/proof/apb_rule.sby: the clocks, the APB inputs and the two blocks'
answers, one line a step, and mark the first step at which an output of the
two blocks differs.

Usage: cex_summary.py TRACE.vcd
"""
import sys

# (column, VCD scope below the top, name)
COLUMNS = [
    ("pclk", "", "apb_pclk"),
    ("rst_n", "", "apb_rst_n"),
    ("psel", "", "psel"),
    ("pen", "", "penable"),
    ("pwr", "", "pwrite"),
    ("paddr", "", "paddr"),
    ("cclk", "", "core_clk"),
    ("crst_n", "", "core_rst_n"),
    ("rel.wait", "u_rel", "waiting"),
    ("chg.wait", "u_chg", "waiting"),
    ("chg.aband", "u_chg", "abandoned"),
    ("rel.ack_sync", "u_rel", "ack_sync"),
    ("rel.pready", "", "rel_pready"),
    ("chg.pready", "", "chg_pready"),
    ("rel.pslverr", "", "rel_pslverr"),
    ("chg.pslverr", "", "chg_pslverr"),
    ("rel.prdata", "", "rel_prdata"),
    ("chg.prdata", "", "chg_prdata"),
]

OUTPUTS = ["prdata", "pready", "pslverr", "cfg_mu_e", "cfg_mu_w", "cfg_ref_delay",
           "cfg_slip_step", "mem_req", "mem_op", "mem_field", "mem_tone", "mem_wdata"]


def read_vcd(path):
    """Return ({(scope, name): code}, [{code: value} at each solver step])."""
    codes = {}
    scope = []
    by_step = {}
    current = {}
    in_header = True
    step_code = None

    def snapshot():
        if step_code in current:
            by_step[int(current[step_code], 2)] = dict(current)

    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if in_header:
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var":
                    if words[4] == "smt_step":
                        step_code = words[3]
                    # scope[0] is the top module
                    codes.setdefault((".".join(scope[1:]), words[4]), words[3])
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if words[0].startswith("#"):
                snapshot()
            elif words[0][0] == "b":
                current[words[1]] = words[0][1:]
            elif words[0][0] in "01xz":
                current[words[0][1:]] = words[0][0]
    snapshot()
    return codes, [by_step[n] for n in sorted(by_step)]


def show(value):
    if value is None:
        return "?"
    if len(value) == 1:
        return value
    if "x" in value or "z" in value:
        return value
    return format(int(value, 2), "x")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    codes, steps = read_vcd(sys.argv[1])
    columns = [c for c in COLUMNS if (c[1], c[2]) in codes]
    widths = [max(len(c[0]), 3) for c in columns]
    print("step  " + "  ".join(c[0].rjust(w) for c, w in zip(columns, widths)))
    first_diff = None
    for number, values in enumerate(steps):
        row = [show(values.get(codes[(c[1], c[2])])) for c in columns]
        differing = [name for name in OUTPUTS
                     if ("", "rel_" + name) in codes and ("", "chg_" + name) in codes
                     and values.get(codes[("", "rel_" + name)])
                     != values.get(codes[("", "chg_" + name)])]
        mark = "  <- differ: " + ", ".join(differing) if differing else ""
        if differing and first_diff is None:
            first_diff = (number, differing)
        print(f"{number:4}  " + "  ".join(v.rjust(w) for v, w in zip(row, widths)) + mark)
    if first_diff is None:
        print("no output differs in this trace")
    else:
        print(f"first difference at step {first_diff[0]}: {', '.join(first_diff[1])}")


if __name__ == "__main__":
    main()
