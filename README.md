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
| Port budgets, skew at port registers | specification's table, 44.45 ps | met; port skew 20.2 ps | met; port skew 22.9 ps, clock skew 41.0 ps | met; port skew 16.0 ps (func, 705 port registers), 25.6 ps (shift, limit 500 ps); sign-off clock skew 299.5 ps, set by spare flops near the root; registers without the spares spread over 43.3 ps at SS (make clock-report) | met |
| Tone in to tone out, no stall | 17 cycles | 14 | 14 | 14 | met |
| Cycles per 3,840-tone symbol, with update symbols and slips | 4,300 | 3,859 | 3,859 | 3,859 | met |
| Size | about 50,000 cells | 44,742 synthesized, 56,524 routed | 44,742 synthesized, 52,340 routed | 44,742 synthesized (changed RTL 44,691), 52,043 routed and 940 spare cells, 7 of them used | -- |
| Outline | near 4:3 from 54% | die_area_um2 75,537 | die_area_um2 75,537, unchanged | die_area_um2 75,537, unchanged, frozen against the base | frozen |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, straps and pins on M9 | the same | the same | met |
| Static IR drop at 5 mW per SRAM | 3% per rail | VDD 2.66%, VSS 1.92% | VDD 1.10%, VSS 0.97% | VDD 1.20%, VSS 1.03%; the same in r15 | met |
| SLVT share | 35% of cells | 21.3% | 9.6% (5,046 cells) | 9.3% of 52,983 cells with the spares (9.5% without them, r15) | met |
| Idle-power ratio, stall held | 18% | 11.5% | 9.9% (3.14 over 31.87 mW) | 10.3% (3.41 over 33.00 mW), the same in r15 | met |
| No exception on the stall or operands | none | none | none | none | met |
| DRC, LVS, routing | clean | 0 markers (sampled windows), LVS clean, 0 router markers | 0 markers (sampled windows), LVS clean, 0 router markers | 0 markers (sampled windows), LVS clean, 0 router markers | met |
| Four-state reset | no output unknown | every output known after reset | every output known after reset | every output known after reset | met |
| Coverage and mutants | 90% lines and branches, 85% and 70% mutants | 100%, 99.2%; 30 of 30, 20 of 20 | 100%, 99.2%; 30 of 30, 20 of 20 | 100%, 99.2%; 30 of 30, 20 of 20, on the changed RTL with the new case | met |

The targets of release 1.1 are measured against r08 in the following
table, with release 1.1 (r13), the base of release 1.2 (r15) and release
1.2 (r16).

| Figure | r08 | Target of 1.1 | r13 | r15, base | r16, release 1.2 | State |
|---|---|---|---|---|---|---|
| HB delay cells in the routed netlist, port buffers aside | 5,363 | at most 1,000 | 500 | 658 | 658 | met |
| Cells in the routed netlist | 56,524 | at most 52,000 | 52,340 | 52,043, and 940 spare cells | 52,043, and 940 spare cells, 7 of them used | missed, pending |
| Cell power at full load at SS | 33.22 mW | at most 29.9 mW | 31.87 mW | 33.00 mW | 33.00 mW | missed, pending |
| Idle-power ratio | 11.5% | at most 18% | 9.9% | 10.3% | 10.3% | met |
| Static drop VDD, VSS at 5 mW per SRAM | 2.66%, 1.92% | at most 2.0% each | VDD 1.10%, VSS 0.97% | VDD 1.20%, VSS 1.03% | VDD 1.20%, VSS 1.03% | met |
| SLVT share of the routed netlist | 21.3% | below 21.3% | 9.6% (5,046 cells) | 9.5% (4,920 cells) | 9.3% with the spares | met |

Cells are counted in the hand-off netlist without fill, decap and tap
cells or SRAMs, and without the spare cells, which `make spare-report`
counts apart; power comes from the idle-power check's full-load window.
The two misses, their best figures and what limits them:

- **Cells, 52,043 against 52,000 (run r15; 52,340 in r13).** Timed at the
  shift clock, scan_en no longer drives setup repair in the layout, and
  the setup-repair buffers and inverters fell from 6,277 to 5,470. The
  clock tree grew from 718 to 896 buffers and the hold cells from 495 to
  647, so the count fell by 297 only. Denser placement (global-route
  overflow at 0.55 and 0.60) and a repair that spends slack on area were
  tried in run r12 (trials 7 and 8).
- **Cell power, 33.00 mW against 29.9 mW (run r15; 31.87 mW in r13).**
  The registers' clock pins (5.6 mW), the clock tree (5.7 mW) and the
  datapath's logic (17.0 mW) are most of it. The tree that the tree
  builder laid once scan_en lost its setup budget is about 27 ps later and
  13% longer in wire, and draws about 0.9 mW more; why it grows is not
  found (run r15, section 3). The spare cells draw 0.05 mW.

## Release 1.2

Release 1.2 adds spare cells to the layout and makes one change in the
metal layers alone, each from its own run record (`runs/`):

- **Spare cells (run r15).** 47 groups of 20 cells (inverters, a buffer,
  NAND, NOR, AND, OR, AOI, OAI, XOR, AO22 and a scan flop, on a tie cell of
  their own), 1.8% of the cells, placed after the first global placement
  in both bands and along every channel, each register within 28.9 um of
  a group. They are fixed and dont_touch, off the scan chains, and counted
  apart. Each spare flop joins a free-running net of its clock's tree after
  the tree is built (design specification, section 7.9; integration
  notes, section 12).
- **scan_en at the shift clock (run r15).** The functional mode holds
  scan_en at 0 and the shift mode times it at 10 ns, as the test protocol
  uses it (design specification, section 7.5). It saved about 800
  setup-repair cells but lengthened the clock tree (above).
- **The ECO stage judges on sign-off's extraction (run r15).** The router's
  own extraction read one long net 4 fF light, and the first base failed
  sign-off by 7.9 ps of setup where the stage read +13.0 ps.
- **The clock nets kept off M7 over the bus** are now only those whose
  pins span a bus track: 92 of 318 (design specification, section 7.6).
- **The abandoned APB transfer (run r16).** The interface rule (interface
  specification, section 4.1), a testbench case of its own that fails on
  release 1.1's RTL, an RTL change of one register (`eco/fdxec_apb.patch`),
  a proof that the change keeps release 1.1's behaviour where the master
  keeps APB's rule, and the change made on the base with seven spare cells
  of one APB group: twelve nets rerouted, no cell added, removed, moved or
  resized (sign-off's frozen check).
- **Design review** rows for the clock, grid and hold-repair plans of
  release 1.1 and for the spare-cell plan (design review, sections 5 and
  6). One classifier of cells serves the cell counts, the cell growth and
  the clock gates (`flow/cell_classes.py`).

The views delivered are listed in the following table. `make views` builds
all of them from the release layout, and the committed ones are held equal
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
  scan outputs left out). scan_en has no timing in the functional mode; the
  shift mode times it.
- Sign-off's gate-level runs take the design's own bench alone, so the
  abandoned-transfer case runs on the release netlist in the project's own
  check (`make check-abandon-netlist`), and counts for coverage and mutants
  but not at a release.
- The spare cells are never exercised, only the seven that the change
  uses. Two spare flops hang near the root of core_clk, up to 272 ps ahead
  of the register mean, and a change that uses one must mind its hold.
- The levels and faults checks had nothing to judge.
- The mutant that holds a rotator stage's clock gate open on bubbles
  changes only the power. Sign-off sets it aside, and the project's
  clock-gate check catches it.

The margins are small: hold at FF is +2.0 ps on an input port, since hold
cells go only where hold misses, and setup at SS +15.4 ps, since the
threshold recovery gives setup slack to power. The VDD and VSS drops leave
1.80 and 1.97 points of the 3% to the SoC. The known limitations of the
block are listed in the integration notes, section 11.

Release 1.2 is tagged `v1.2`. Its design files are those of commit
d0b62cb, which run r16 built; the commits after it change records,
documents, the project's report and check scripts, the run that the
generated port-arc and pin tables name, and the changed design's
description, which make now writes from `design.json` with the same
content. The base rebuilds with `make eco`
and the release with `make change` from those files.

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
| rtl/ | SystemVerilog RTL of the base (release 1.1), one module per file |
| eco/ | the change of release 1.2 as a patch on a copy of the RTL (`fdxec_apb.patch`), and the proof that the change keeps release 1.1's behaviour under APB's rule (`proof/`) |
| model/ | bit-exact reference model, its unit tests, the phase-table generator |
| tests/ | vector generator and the generated cases |
| tb/ | top-level testbench, SRAM model, reset and scan benches, and the abandoned-transfer case (`fdxec_abandon_tb.sv`) |
| constraints/ | SDC of the modes `func` and `shift`, and the layout's SDC, with scan_en switching |
| flow/ | floorplan, pin, power-grid, scan, clock, spare-cell and repair scripts, the metal change (`eco_change.tcl`), flow settings, view generators |
| views/ | committed LEF and Liberty views of the release layout, generated by `make views` |
| tools/ | everything that names a tool of the team's own set, with their versions (`tools/README.rst`) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of the release (`fdxec.toml`) and of the base (`fdxec_base.toml`), their shared part, locked limits and the pending list |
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
checks with their failing cases, the abandoned-transfer case on the
changed RTL and its failing case on the released one, and the proof of
the APB change. `make signoff` rebuilds the base and the release with its
metal change to the GDS and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF,
SDC of each mode and corner and the pin order, in `build/flow/views/`), runs
the whole sign-off, times the hand-off SDC, netlist and SPEF in plain sta
against sign-off's slacks, and runs the project's own checks on the final
layout. `make views-update` copies the LEF, the Liberty views and the
generated tables into `views/` and `doc/`, where sign-off holds them equal
to the rebuilt ones. `make eco` builds the base alone and `make
signoff-base-run` signs it off; `make change` makes the metal change on it;
`make spare-report` and `make spare-map` describe its spare cells. `make
help` lists the other targets. `build/` is the
work folder and is never committed.
