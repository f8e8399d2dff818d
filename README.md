# Mactra-FDXEC receive port

Mactra-FDXEC (`fdxec`) is one sub-band receive port of a DOCSIS 4.0 FDX
remote-PHY node: an echo canceller and per-tone equalizer that takes the
3,840 tones of each upstream symbol from the receive FFT, one a cycle,
subtracts the echo of the node's own downstream symbol, equalizes with one
complex tap, removes the symbol's common phase, slices, and sums block-LMS
gradients that update both coefficient sets every eighth symbol. A 130-bit
downstream bus crosses the block from south to north. It is a flat hard
macro on ASAP7 at 1.125 GHz with ten 2048x39 SRAMs.

![routed layout, run r08](runs/images/r08_routed.png)

**Status: signed off, release 1.0.** `make signoff` from a clean checkout
of commit c9533ce, with an empty `build/`, ended in `SIGNOFF PASS` (30
checks passed; not applicable: frozen, antenna, levels, faults), and the
project's own checks on the final layout passed (run r09). It rebuilt the
layout of run r08 byte for byte, so the figures below, which name r08, are
those of that run too. The own checks that continuous integration runs
instead (the floorplan check of the placement, the pipeline clock-gate
check and the equivalence proof of the placed netlist) pass there on the
same design files. The pending list is empty.

The outline was frozen with the RTL at commit 2999e0c: die 316.997 x
238.288 um (die_area_um2 75,536.6), core 314.82 x 235.98 um, from 54%
utilization of the synthesized netlist. The block is one flat level, so its
flat timing is its sign-off timing. The fixes of the third review (the
review document, section 4) were closed on that outline without changing
it.

## Targets

The following table holds the specification's targets against the measured
results of the final layout, run r08 (commit 14010f1, whose design files
are those of the release). Each figure names its run (`runs/`).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns | +26.4 ps (func), +364.4 ps (shift) | r08 | met |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +15.1 ps at FF, +44.8 ps at SS | r08 | met |
| Port budgets, skew at port registers | specification's table | met; port skew 20.2 ps (limit 44.5 ps), clock skew 36.0 ps | r08 | met |
| Tone in to tone out, no stall | 17 cycles | 14 | bench workload, r08 | met |
| Cycles per 3,840-tone symbol, with update symbols and slips | 4,300 | 3,859 (3.43 us of the 22.5 us symbol) | bench workload, r08 | met |
| Size | about 50,000 cells | 44,742 synthesized at COEF_W 19, 56,524 in the routed netlist | r08 | widest accepted width |
| Outline | near 4:3 from 54% | 314.82 x 235.98 um core (1.334), die_area_um2 75,537 | r08 | frozen |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, straps and pins on M9 | r08 | met |
| Static IR drop at 5 mW per SRAM | 3% per rail | VDD 2.66%, VSS 1.92% | r08 | met |
| SLVT share | 35% of cells | 21.3% of the routed netlist | r08 | met |
| Idle-power ratio, stall held | 18% | 11.5% (3.81 over 33.22 mW of cells at SS) | r08 | met |
| Power at full load | -- | 33.2 mW of cells at SS in the burst window, with 31.7 mW of SRAMs (estimate); 109.6 mW at TT over the whole workload, of which 81.9 mW SRAMs (estimate) | r08 | recorded |
| No exception on the stall or operands | none | none in either mode | constraints/ | met |
| DRC, LVS, routing | clean | 0 markers (sampled windows), LVS clean, 0 router markers | r08 | met |
| Four-state reset | no output unknown | every output known after reset, `scan_out` too | r08 | met |
| Coverage and mutants | 90% lines and branches, 85% and 70% mutants | 100% lines, 99.2% branches; 30 of 30 and 20 of 20 mutants | r08 | met |

## Release 1.0

Release 1.0 is tagged `v1.0`. Its design files (RTL, constraints, flow,
tools and views) are those of commit c9533ce. `make signoff` from a clean
clone of that commit, with `build/` empty, rebuilt the block from the RTL
and ended in `SIGNOFF PASS` with the own checks of the final layout
passing (run r09), and
`signoff run signoff/fdxec.toml --release` on the same build ended in
`SIGNOFF PASS` with nothing open (run r10). The layout is that of run r08,
rebuilt byte for byte. The commits after c9533ce up to the tag change only
records and documents.

The views delivered are listed in the following table. `make views` builds
all of them from the final database, and the committed ones are held equal
to the rebuilt ones by sign-off's `rebuilt` check.

| View | Where | Committed |
|---|---|---|
| GDS, netlist, SPEF | `build/flow/views/` | no |
| LEF, Liberty at SS and FF | `views/` | yes |
| SDC of each mode and corner, port delays as numbers at the clock pin | `build/flow/views/` | no |
| Pin order by neighbour, with the through-bus alignment checked | `doc/pin_order.rst` | yes |
| Port arcs at SS and FF beside their budgets | `doc/port_arcs.rst` | yes |

The pending list is empty: no check is open. The following checks were not
run, were sampled or rest on an estimate:

- DRC is sampled by sign-off, on 154 of the die's 768 windows, so a marker
  elsewhere is not excluded.
- Antenna rules are not checked, because the kit has none.
- The SRAM views are typical only, so every path to or from an SRAM, and
  the SRAM share of the power, is an estimate.
- The equivalence and RTL checks compare functional mode only (scan_en 0,
  scan outputs left out). The RTL check rests on 20,000 random cycles for
  10 of its 21,798 compare points.
- The frozen, levels and faults checks had nothing to judge: no ECO start
  is frozen, the block is one flat level, and no project fault is listed.
- The mutant that holds a rotator stage's clock gate open on bubbles
  changes only the power. Sign-off sets it aside, and the project's
  clock-gate check catches it.

The margins are small in two places: the VDD drop leaves 0.34 points of the
3% to the SoC, and FF hold is 15.1 ps. The known limitations of the block
are listed in the integration notes, section 11.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification (`spec.rst`), interface (`interface.rst`), review (`design_review.rst`), verification (`verification.rst`), integration notes (`integration.rst`) with the generated pin order (`pin_order.rst`) and port arcs (`port_arcs.rst`) |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model, its unit tests, the phase-table generator |
| tests/ | vector generator and the generated cases |
| tb/ | top-level testbench, SRAM model, reset and scan benches |
| constraints/ | SDC of the modes `func` and `shift` |
| flow/ | floorplan, pin, power-grid, scan, clock and repair scripts, flow settings, view generators |
| views/ | committed LEF and Liberty views of the final layout, generated by `make views` |
| tools/ | everything that names a tool of the team's own set, with their versions (`tools/README.rst`) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table and records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD and OpenSTA,
Verilator, Python 3 with pytest, and the synthesis, layout, simulation and
equivalence tools that `tools/README.rst` names.

## Use

The test command, which continuous integration runs, is:

    make ci

It runs the model's unit tests, checks the committed vectors against their
generator, runs sign-off's lock, design, bench, coverage and mutant checks,
synthesizes and places the block, checks the floorplan, proves the placed
netlist equal to the RTL, runs the early sign-off and the project's own
checks with their failing cases. `make signoff` rebuilds everything to the
GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF,
SDC of each mode and corner and the pin order, in `build/flow/views/`), runs
the whole sign-off, times the hand-off SDC, netlist and SPEF in plain sta
against sign-off's slacks, and runs the project's own checks on the final
layout. `make views-update` copies the LEF, the Liberty views and the
generated tables into `views/` and `doc/`, where sign-off holds them equal
to the rebuilt ones. `make help` lists the other targets. `build/` is the
work folder and is never committed.
