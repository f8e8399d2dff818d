# Mactra-FDXEC receive port

Mactra-FDXEC (`fdxec`) is one sub-band receive port of a DOCSIS 4.0 FDX
remote-PHY node: an echo canceller and per-tone equalizer that takes the
3,840 tones of each upstream symbol from the receive FFT, one a cycle,
subtracts the echo of the node's own downstream symbol, equalizes with one
complex tap, removes the symbol's common phase, slices, and sums block-LMS
gradients that update both coefficient sets every eighth symbol. A 130-bit
downstream bus crosses the block from south to north. It is a flat hard
macro on ASAP7 at 1.125 GHz with ten 2048x39 SRAMs.

![routed layout, run r04](runs/images/r04_routed.png)

**Status: not signed off.** The whole sign-off of the routed block at its
frozen outline ends `SIGNOFF PASS` (run r04, commit 2999e0c, recorded in
`runs/signoff.csv`). One of the project's own checks is open: on the routed
netlist the scan outputs are unknown after reset (run r05,
`signoff/pending`). `make signoff` has not yet been run end to end from a
clean checkout; each of its stages has been run.

The outline was frozen with the RTL at commit 2999e0c: die 316.997 x
238.288 um (die_area_um2 75,536.6), core 314.82 x 235.98 um, from 54%
utilization of the synthesized netlist. The block is one flat level, so its
flat timing is its sign-off timing.

## Targets

The following table holds the specification's targets against the measured
results. Each figure names its run (`runs/`) and commit.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns | +25.1 ps (func), +426 ps (shift) | r04, 2999e0c | met |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +8.1 ps at FF, +35.4 ps at SS | r04, 2999e0c | met |
| Port budgets, skew at port registers | specification's table | met; port skew 28.5 ps | r04, 2999e0c | met |
| Tone in to tone out, no stall | 17 cycles | 14 | bench workload, r04 | met |
| Cycles per symbol (burst throughput) | 4,300 | 3,859 | bench workload, r04 | met |
| Size | about 50,000 cells | 43,549 at COEF_W 19 | r03, r04 | widest accepted width |
| Outline | near 4:3 from 54% | 314.82 x 235.98 um core (1.334), 54.04% | r04, 2999e0c | frozen |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, straps and pins on M9 | r05, 2999e0c | met |
| Static IR drop at 5 mW per SRAM | 3% per rail | 2.48% | r04, 2999e0c | met |
| SLVT share | 35% of cells | 24.8% of the routed netlist (11.6% synthesized) | r05, 2999e0c | met |
| Idle-power ratio, stall held | 18% | 11.7% | r05, 2999e0c | met |
| No exception on the stall or operands | none | none in either mode | constraints/ | met |
| DRC, LVS, routing | clean | 0 markers (sampled windows), LVS clean, 0 router markers | r04, 2999e0c | met |
| Four-state reset, control outputs | none unknown | all known; scan outputs unknown on the routed netlist | r05, 2999e0c | open |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), review (`design_review.rst`), verification (`verification.rst`) |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model, its unit tests, the phase-table generator |
| tests/ | vector generator and the generated cases |
| tb/ | top-level testbench, SRAM model, reset and scan benches |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | floorplan, pin, power-grid, scan, clock and repair scripts, flow settings |
| tools/ | everything that names a tool of the team's own set, with their versions (`tools/README.rst`) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
with pytest, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names.

## Use

The test command, which continuous integration runs, is:

    make ci

It runs the model's unit tests, checks the committed vectors against their
generator, runs sign-off's lock, design, bench, coverage and mutant checks,
synthesizes and places the block, checks the floorplan, proves the placed
netlist equal to the RTL, runs the early sign-off and the project's own
checks with their failing cases. `make signoff` rebuilds everything to the
GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF,
SDC and pin order, in `build/flow/views/`), runs the whole sign-off and the
project's own checks on the final layout. `make help` lists the other
targets. `build/` is the work folder and is never committed.
