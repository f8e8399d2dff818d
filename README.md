# Mactra-FDXEC receive port

Mactra-FDXEC (`fdxec`) is one sub-band receive port of a DOCSIS 4.0 FDX
remote-PHY node: an echo canceller and per-tone equalizer that takes the
3,840 tones of each upstream symbol from the receive FFT, one a cycle,
subtracts the echo of the node's own downstream symbol, equalizes with one
complex tap, removes the symbol's common phase, slices, and sums block-LMS
gradients that update both coefficient sets every eighth symbol. A 130-bit
downstream bus crosses the block from south to north. It is a flat hard
macro on ASAP7 at 1.125 GHz with ten 2048x39 SRAMs.

![placed layout, run r03](runs/images/r03_placed.png)

**Status: not signed off.** The design is placed at full size with setup
met at SS; routing, the clock tree and the whole sign-off are in progress.

## Targets

The following table holds the specification's targets against the measured
results. Each figure names its run (`runs/`) or check and the commit.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock at SS, 5% OCV, 27 ps setup uncertainty | 0.889 ns | WNS +19.8 ps after placement | r03, 2dc12dc | placed only |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | not yet timed after routing | -- | open |
| Tone in to tone out, no stall | 17 cycles | 14 | bench workload, 2dc12dc | met |
| Cycles per symbol | 4,300 | 3,859 | bench workload, 2dc12dc | met |
| Size | about 50,000 cells | 43,549 at COEF_W 19 | r03, 2dc12dc | widest accepted width |
| Outline | near 4:3 from 54% | core 314.5 x 235.7 um (1.334) | r03 | not frozen |
| Layers | signals M1-M7, power M8-M9 | straps and supply pins on M9 | r03 (placed) | routing open |
| Static IR drop at 5 mW per SRAM | 3% per rail | not run | -- | open |
| SLVT share | 35% of cells | 13.4% | r03 placed | met |
| Idle-power ratio | 18% | not run | -- | open |
| Exceptions on the stall and operands | none | none in either mode | constraints/ | met |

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
netlist equal to the RTL and runs the early sign-off. `make help` lists the
other targets. `build/` is the work folder and is never committed.
