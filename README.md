# Mactra-FDXEC receive port

Mactra-FDXEC (`fdxec`) is one sub-band receive port of a DOCSIS 4.0 FDX
remote-PHY node: an echo canceller and per-tone equalizer that takes the
3,840 tones of each upstream symbol from the receive FFT, one a cycle,
subtracts the echo of the node's own downstream symbol, equalizes with one
complex tap, removes the symbol's common phase, slices, and sums block-LMS
gradients that update both coefficient sets every eighth symbol. A 130-bit
downstream bus crosses the block from south to north. It is a flat hard
macro on ASAP7 at 1.125 GHz with ten 2048x39 SRAMs.

![routed layout of release 1.2, run r16](runs/images/r16_routed.png)

**Status: signed off, release 1.2.** Release 1.2 is release 1.1's RTL laid
out as a base with 940 spare cells (run r15), and one change made in the
metal layers alone on that base: a master that abandons an APB transfer
(interface specification, section 4.1) no longer leaves a stale answer for
the next transfer. `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit d0b62cb, with an empty `build/`, rebuilt the base
byte for byte, made the change, and ended in `SIGNOFF PASS` (30 checks
passed, the frozen check against the base among them; not applicable:
antenna, levels, faults, and record, which that run wrote), with the
project's own checks of the release layout passing (run r16).
`signoff run signoff/fdxec.toml --release` on that build ended in
`SIGNOFF PASS` (run r17). The base alone passed its own sign-off
(`signoff/fdxec_base.toml`, run r15). The two targets of release 1.1
that were missed are still missed and stand in the pending list (below).

The outline was frozen with the RTL at commit 2999e0c: die 316.997 x
238.288 um (die_area_um2 75,536.6), core 314.82 x 235.98 um, from 54%
utilization of the synthesized netlist. The block is one flat level, so its
flat timing is its sign-off timing. The base's RTL and testbench are those
of release 1.0; the release's RTL is the base's with the change of
`eco/fdxec_apb.patch`, which make applies to a copy.

## Targets

The following table holds the specification's targets against the measured
results of release 1.0 (run r08, commit 14010f1), release 1.1 (run r13)
and release 1.2 (run r16, with the base's figure of run r15 in brackets
where it differs). Each figure names its run (`runs/`).

| Target | Limit | Release 1.0, r08 | Release 1.1, r13 | Release 1.2, r16 (base r15) | State |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns | +26.4 ps (func), +364.4 ps (shift) | +9.4 ps (func), +379.9 ps (shift) | +15.4 ps (func), +397.6 ps (shift); the same in r15 | met |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +15.1 ps at FF, +44.8 ps at SS | +2.6 ps at FF, +25.4 ps at SS | +2.0 ps at FF, +14.0 ps at SS; the same in r15 | met |
| Port budgets, skew at port registers | specification's table, 44.45 ps | met; port skew 20.2 ps | met; port skew 22.9 ps, clock skew 41.0 ps | met; port skew 16.0 ps (func, 705 port registers), 25.6 ps (shift, limit 500 ps); clock skew @@SKEW@@ | met |
| Tone in to tone out, no stall | 17 cycles | 14 | 14 | 14 | met |
| Cycles per 3,840-tone symbol, with update symbols and slips | 4,300 | 3,859 | 3,859 | 3,859 | met |
| Size | about 50,000 cells | 44,742 synthesized, 56,524 routed | 44,742 synthesized, 52,340 routed | 44,742 synthesized (changed RTL 44,691), 52,043 routed and 940 spare cells, 7 of them used | -- |
| Outline | near 4:3 from 54% | die_area_um2 75,537 | die_area_um2 75,537, unchanged | die_area_um2 75,537, unchanged, frozen against the base | frozen |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, straps and pins on M9 | the same | the same | met |
| Static IR drop at 5 mW per SRAM | 3% per rail | VDD 2.66%, VSS 1.92% | VDD 1.10%, VSS 0.97% | VDD 1.20%, VSS 1.03%; the same in r15 | met |
| SLVT share | 35% of cells | 21.3% | 9.6% (5,046 cells) | 9.3% of 52,983 cells with the spares (9.5% without them, r15) | met |
| Idle-power ratio, stall held | 18% | 11.5% | 9.9% (3.14 over 31.87 mW) | @@IDLE@@ | met |
| No exception on the stall or operands | none | none | none | none | met |
| DRC, LVS, routing | clean | 0 markers (sampled windows), LVS clean, 0 router markers | 0 markers (sampled windows), LVS clean, 0 router markers | 0 markers (sampled windows), LVS clean, 0 router markers | met |
| Four-state reset | no output unknown | every output known after reset | every output known after reset | @@RESETX@@ | met |
| Coverage and mutants | 90% lines and branches, 85% and 70% mutants | 100%, 99.2%; 30 of 30, 20 of 20 | 100%, 99.2%; 30 of 30, 20 of 20 | 100%, 99.2%; 30 of 30, 20 of 20, on the changed RTL with the new case | met |

The targets of release 1.1 are measured against r08 in the following table.

| Figure | r08 | Target of 1.1 | r13 | State |
|---|---|---|---|---|
| HB delay cells in the routed netlist, port buffers aside | 5,363 | at most 1,000 | 500 | met |
| Cells in the routed netlist | 56,524 | at most 52,000 | 52,340 | missed, pending |
| Cell power at full load at SS | 33.22 mW | at most 29.9 mW | 31.87 mW | missed, pending |
| Idle-power ratio | 11.5% | at most 18% | 9.9% | met |
| Static drop VDD, VSS at 5 mW per SRAM | 2.66%, 1.92% | at most 2.0% each | VDD 1.10%, VSS 0.97% | met |
| SLVT share of the routed netlist | 21.3% | below 21.3% | 9.6% (5,046 cells) | met |

Cells are counted in the hand-off netlist without fill, decap and tap
cells or SRAMs, and power with the idle-power check's full-load window.
The two misses, their best figures and what limits them:

- **Cells, 52,340 against 52,000.** The routed netlist holds 7,598 cells
  more than the synthesized one. Among them are 6,277 setup-repair
  buffers and inverters, most placed by the repair behind the clock tree,
  where the 123 clock gates of core_clk stand up to 178 ps ahead of their
  registers and the enables miss by up to 271 ps before repair, the worst
  from scan_en into a gate's test enable. Hold cells are down to 495.
  Denser placement (global-route overflow at 0.55 and 0.60) and a repair
  that spends slack on area (more cells) were tried (run r12, trials 7
  and 8).
- **Cell power, 31.87 mW against 29.9 mW.** The registers' clock pins
  (5.6 mW), the clock tree (4.8 mW) and the datapath's logic (16.9 mW) are
  most of it, and layout changes neither the register count nor the
  logic. The 4,515 inverters that sit directly on a scan flop's output,
  which is inverted, draw 0.94 mW. Thresholds, hold cells and port
  buffers gave 1.35 mW (runs r12 and r13; trials 5 and 6 of r12 reached
  32.55 and 31.46 mW).

## Release 1.1

The changes, each traced from run r11's analysis of r08 (`runs/`):

- Hold repair pads only the ends that miss it, and its margin is added
  once after routing, 5 ps from the measured difference of 2 to 3 ps
  between the ECO's extraction and sign-off's: r08's repairs had put 2,091 of 4,461 hold cells on
  ends that never fell under 15 ps.
- Scan chains are ordered by falling clock arrival of their clock nets,
  and each SRAM is clocked ahead of the mean register arrival through a
  buffer of its own (aimed at 50 ps, 10 to 42 ps on the extracted
  layout), which took the scan links from 665 hold cells to 11 and the
  SRAM inputs from 467 to 61.
- Port buffers are BUFx2 in RVT, chosen for the 10 fF load, and delay
  cells serve hold alone.
- After the ECO, logic cells move to a higher threshold where setup at SS
  keeps 15 ps on the flow's extraction.
- The grid has four M9 straps a channel and both nets at both edges of the
  EQ SRAMs, with three columns of cuts in the rail stacks (drop maps in
  `runs/images/grid_before.png` and `grid_after.png`).
- The SRAM clocks are not gated: at full load six of the ten SRAMs are
  enabled in every cycle and four in every other one, and the saving would
  be the SRAM view's, which charges every edge (specification, section 7.5).

The views delivered are listed in the following table. `make views` builds
all of them from the final database, and the committed ones are held equal
to the rebuilt ones by sign-off's `rebuilt` check.

| View | Where | Committed |
|---|---|---|
| GDS, netlist, SPEF | `build/flow/views/` | no |
| LEF, Liberty at SS and FF, each written with its corner alone | `views/` | yes |
| SDC of each mode and corner, port delays as numbers at the clock pin | `build/flow/views/` | no |
| Pin order by neighbour, with the through-bus alignment checked | `doc/pin_order.rst` | yes |
| Port arcs at SS and FF beside their budgets | `doc/port_arcs.rst` | yes |

The pending list holds the two missed targets above. The following checks
were not run, were sampled or rest on an estimate:

- DRC is sampled by sign-off, on 154 of the die's 768 windows, so a marker
  elsewhere is not excluded.
- Antenna rules are not checked, because the kit has none.
- The SRAM views are typical only, so every path to or from an SRAM, and
  the SRAM share of the power, is an estimate.
- The equivalence and RTL checks compare functional mode only (scan_en 0,
  scan outputs left out).
- The frozen, levels and faults checks had nothing to judge.
- The mutant that holds a rotator stage's clock gate open on bubbles
  changes only the power. Sign-off sets it aside, and the project's
  clock-gate check catches it.

The margins are small: hold at FF is +2.6 ps, since hold cells now go
only where hold misses, and setup at SS +9.4 ps, since the threshold
recovery gives setup slack to power. The VDD and VSS drops leave 1.90 and
2.03 points of the 3% to the SoC. The known limitations of the block are
listed in the integration notes, section 11.

Release 1.1 is tagged `v1.1`. Its design files are those of commit
463e44f; the commits after it change only records and documents.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its design files are those of commit c9533ce,
and `make signoff` from a clean clone of that commit ended in
`SIGNOFF PASS` (run r09), as did `signoff run signoff/fdxec.toml
--release` (run r10). It stays buildable from its tag.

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
