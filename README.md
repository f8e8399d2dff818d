# Mactra-FDXEC receive port

Mactra-FDXEC (`fdxec`) is one sub-band receive port of a DOCSIS 4.0 FDX
remote-PHY node: an echo canceller and per-tone equalizer that takes the
3,840 tones of each upstream symbol from the receive FFT, one a cycle,
subtracts the echo of the node's own downstream symbol, equalizes with one
complex tap, removes the symbol's common phase, slices, and sums block-LMS
gradients that update both coefficient sets every eighth symbol. A 130-bit
downstream bus crosses the block from south to north. It is a flat hard
macro on ASAP7 with ten 2048x39 SRAMs, signed off in two speed grades from
one layout: 1.25 GHz and 1.125 GHz.

![routed layout of release 1.4, run r32](runs/images/r32_routed.png)

**Status: release 1.4, one layout at two grades.** The RTL is release
1.3's, unchanged, and the layout keeps release 1.3's slot, outline and
pins, with its supply grid mended at the core edges, the rail ends and the
through-bus strip, and every synchronizer placed as one group.
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit
d52fb0c, with an empty `build/`, rebuilt run r30's layout and release
1.3's final layout (run r32) and ended in `SIGNOFF PASS` at both grades,
30 checks each (not applicable: antenna, levels, faults, and record,
which the run wrote), the frozen check against release 1.3's final layout
among them, with every step of the make and every own check of the final
layout passing. `signoff run signoff/fdxec_1250.toml --release` and
`signoff run signoff/fdxec.toml --release` on that build ended in
`SIGNOFF PASS`, 31 checks each (run r34). Release 1.4 is stated at commit
d52fb0c and tagged `v1.4`. The targets that were missed stand in the
pending list (below).

The outline was frozen with the RTL at commit 2999e0c: die 316.997 x
238.288 um (die_area_um2 75,536.6), core 314.82 x 235.98 um, from 54%
utilization of the synthesized netlist. Release 1.4 keeps release 1.3's
outline, signal pins and pin order, held by sign-off's frozen check against
release 1.3's final layout, which `make previous-layout` rebuilds from
release 1.3's commit. The block is one flat level, so its flat timing is
its sign-off timing.

## Targets

The following table holds the specification's targets against the measured
results of release 1.0 (run r08, commit 14010f1), release 1.3 in each grade
(run r22) and release 1.4 in each grade (run r32, the clean-checkout
sign-off, and the runs named). Releases 1.1 and 1.2 are in the release
history (`runs/history.rst`). The limits are the specification's; where
the 1.25 GHz grade's differ they follow in brackets. Each figure names its
run (`runs/`).

| Target | Limit | Release 1.0, r08 | Release 1.3 at 1.125 GHz, r22 | Release 1.3 at 1.25 GHz, r22 | Release 1.4 at 1.125 GHz | Release 1.4 at 1.25 GHz | State |
|---|---|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.889 ns (0.800 ns) | +26.4 ps (func), +364.4 ps (shift) | +102.3 ps (func), +360.2 ps (shift) | +13.3 ps (func), +271.2 ps (shift) | +104.1 ps (func), +236.8 ps (shift), r32 | +15.1 ps (func), +147.8 ps (shift), r32 | met |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +15.1 ps at FF, +44.8 ps at SS | +3.5 ps at FF, +21.4 ps at SS | the same | +1.6 ps at FF, +23.4 ps at SS, r32 | +1.6 ps at FF, +23.4 ps at SS, r32 | met |
| Port budgets, skew at port registers | specification's table (the same outside delays), 44.45 ps (40 ps) | met; port skew 20.2 ps | met; port skew 21.6 ps, clock skew 42.8 ps | the same | met; port skew 20.2 ps, clock skew 39.4 ps, r32 | met; port skew 20.2 ps, clock skew 39.4 ps, r32 | met |
| Tone in to tone out, no stall | 17 cycles | 14 | 14 | 14 | 14, r32 | 14, r32 | met |
| Cycles per 3,840-tone symbol, with update symbols and slips | 4,300 | 3,859 | 3,859 | 3,859 | 3,859, r32 | 3,859, r32 | met |
| Size | about 50,000 cells (100,000 at most) | 44,742 synthesized, 56,524 routed | 47,122 synthesized, 54,380 routed and 942 spare cells (r21) | the same | 47,122 synthesized, 55,719 routed and 942 spare cells, r30 | the same | -- |
| Outline | near 4:3 from 54% (release 1.2's) | die_area_um2 75,537 | unchanged; pins frozen against release 1.2's layout | the same | unchanged; signal pins and pin order frozen against release 1.3's layout, r32 | the same | frozen |
| Layers | signals M1-M7, power M8-M9 | signals M2-M7, straps and pins on M9 | the same | the same | signals M2-M7, straps and pins on M9, M8 for stack pads only, r32 | the same | met |
| Static IR drop at 5 mW (5.6 mW) per SRAM | 3% per rail | VDD 2.66%, VSS 1.92% | VDD 2.17%, VSS 1.25% | VDD 2.36%, VSS 1.38% | VDD 1.078%, VSS 0.938%, r32 | VDD 1.197%, VSS 1.041%, r32 | met (1.25 GHz VSS over release 1.2's, pending) |
| SLVT share | 35% of cells | 21.3% | 13.0% of 55,322 cells with the spares | the same | 13.0% with the spares, r32 | the same | met |
| Idle-power ratio, stall held | 18% | 11.5% | 13.7% (4.64 over 33.88 mW) | 13.4% (5.04 over 37.59 mW) | 13.9% (4.81 over 34.58 mW), r32 | 13.6% (5.23 over 38.36 mW), r32 | met |
| No exception on the stall or operands | none | none | none; crossing bound 850 ps | none; crossing bound 761 ps | none; crossing bound 850 ps, r32 | none; crossing bound 761 ps, r32 | met |
| DRC, LVS, routing | clean | 0 markers (sampled windows), LVS clean, 0 router markers | the same | the same | the same, r32 | the same, r32; DRC also with a second draw, r33 | met |
| Four-state reset | no output unknown | every output known after reset | the same | the same | the same, r32 | the same, r32 | met |
| Coverage and mutants | 90% lines and branches, 85% and 70% mutants | 100%, 99.2%; 30 of 30, 20 of 20 | the same | the same | 100%, 99.2%; 30 of 30, 20 of 20, r32 | the same, r32 | met |

The targets of release 1.1, those of the 1.25 GHz grade that the
specification's table does not hold, and those of release 1.4 are
measured in the following table.

| Figure | Target | Release 1.3 | Release 1.4 | State |
|---|---|---|---|---|
| Static drop at 1.25 GHz, 5.6 mW per SRAM | within release 1.2's 1.20% and 1.03% | VDD 2.36%, VSS 1.38%, r22 | VDD 1.197%, VSS 1.041%, r32 | met on VDD, missed on VSS, pending |
| Static drop at 1.125 GHz, 5 mW per SRAM | at most the 1.25 GHz figures and 2.0% each | VDD 2.17%, VSS 1.25%, r22 | VDD 1.078%, VSS 0.938%, r32 | met |
| Block's own drop plan | at most 2% on each rail at both grades | VDD over at both grades, r22 | every rail under 1.3%, r32 | met |
| Supply pins of release 1.3 | every shape kept with its net | -- | 44 kept, 2 added at the core edges, r32 | met |
| Synchronizer stages | one group each | core reset stages about 200 um apart, r22 | every pair within 2.3 um, r32 | met |
| HB delay cells in the routed netlist, port buffers aside | at most 1,000 | 357, r21 | 431, r30 | met |
| Cells in the routed netlist | at most 52,000 | 54,380, and 942 spare cells, r21 | 55,719, and 942 spare cells, r30 | missed, pending |
| Cell power at full load at SS, 1.125 GHz | at most 29.9 mW | 33.88 mW, r22 | 34.58 mW, r32 | missed, pending |
| Cell power at full load at SS, 1.25 GHz | at most 40.0 mW | 37.59 mW, r22 | 38.36 mW, r32 | met |
| SLVT share of the routed netlist | below 21.3% | 13.0% with the spares, r22 | 13.0% with the spares, r32 | met |
| Spare flops inside the registers' spread at SS | every one | 11.4 ps before to 21.3 ps after the mean, r22 | 16.5 ps before to 11.5 ps after, within the registers' 23.9 before to 15.4 after, r32 | met |
| Clock-tree buffers | -- | 731, r21 | 737, r30 | -- |

Cells are counted in the hand-off netlist without fill, decap and tap
cells or SRAMs, and without the spare cells, which `make spare-report`
counts apart; power comes from the idle-power check's full-load window.
The misses, their best figures and what limits them:

- **Drop at 1.25 GHz on VSS, 1.041% against release 1.2's 1.03% (run
  r32).** VDD meets its 1.20% (1.197%). Three attempts were made: edge
  straps, driver keep-off at rail ends and the 12 um strip (run r24, 1.34%
  and 1.32%), large clock drivers one to a rail span (run r25, 1.23% and
  1.06%), and the through-bus drivers staggered over eight rows (run r27,
  0.91% and 0.98%, every drop target met, but one M7 column six tracks
  over in global routing, so not landed); a fourth, with the EQ channel's
  M7 freed in global routing, still left one M6 edge over and was not
  routed (run r31). The worst VSS point lies among the through-bus drivers
  in the two rows under the EQ SRAMs (``u_thru._0668_`` at 136.54,
  43.74 um), on a rail span fed from stacks 18.7 um apart. Both rails hold
  the block's 2% plan and the specification's 3%, and the SoC keeps 1.80%
  on VDD and 1.96% on VSS (integration notes, section 13).
- **Cells, 55,719 against 52,000 (run r30).** Synthesis gives 47,122 cells
  at 800 ps, and setup repair adds 6,967 buffers, the clock-gate copies
  304, the tree 737 buffers and hold repair 416 cells.
- **Cell power at 1.125 GHz, 34.58 mW against 29.9 mW (run r32).** The
  layout is closed at 800 ps, and its repair, its threshold choice (13.0%
  SLVT) and the clock-gate copies cost power at either period. The
  1.25 GHz grade's own limit of 40.0 mW is met (38.36 mW).

## Release 1.4

Release 1.4 keeps release 1.3's RTL, slot, outline and signal pins, and
signs one layout off at 1.25 GHz (800 ps, `signoff/fdxec_1250.toml`) and
at 1.125 GHz (889 ps, `signoff/fdxec.toml`). The changes, each from its run
record (`runs/`):

- **The drop's causes (run r24).** Release 1.3's drop doubled at the west
  core edge, where the south band's VDD rails ran 18.3 um past their last
  stack beside a level-5 tree buffer, at a leaf buffer on a channel rail's
  end, and under EQ bank 0's bus tracks, where the first-stage strip drew
  its current from six rows.
- **Edge straps (runs r24, r25).** A 0.08 um strap of the missing net at
  each core edge (VDD at the west, VSS at the east), 1.08 um from the wide
  strap beside it, with an M7 pad on each of its V7 cuts (run r28). Every
  strap of release 1.3 keeps its place, width and net, and the two added
  straps are listed as added supply pins (`make supply-pins`).
- **Driver keep-off and spread (runs r24, r25).** Clock-net drivers and
  port buffers of x4 and up are moved off the last 1.5 um of a rail past
  its last stack after the tree, the SRAM clock step, repair and before
  global routing, and are held in place from then on (run r30); clock
  buffers of x8 and up keep one to a rail span. After the ECO stage none
  is left on an open rail end (`make keepoff-report`, run r32).
- **The through-bus strip (runs r24, r25).** The first stage's strip has
  12 um of rows in place of 6, split over the two EQ SRAMs so that the EQ
  channel's mouth stays free, with an M6 reserve of 0.20 in global routing.
  The first stage's setup and hold before and after are given by
  `make strip-report` (specification, section 7.2).
- **Synchronizers as groups (runs r25, r32).** Each synchronizer's stages
  move together to the mean place of its second stages after global
  placement; every pair stands within 2.3 um (`make sync-report`, run r32).
- **Findings of release 1.3's review.** The release run's make counts
  every step (run r32); `make bench-random` runs the testbench from random
  register values in continuous integration and fails on the field unit's
  old assertion; the CRPR, the shift session with scan_en held and the
  extraction totals are measured on the new layout (`make measure`, run
  r32; integration notes, section 11); DRC ran with a second draw on the
  final GDS (run r33); review rows E1 to E13 (design review, section 8).
- **Faults found by the first clean run (runs r29, r30).** A scan chain
  ended on a flop that the reset forces but that loads data after it, so
  `scan_out[2]` was unknown after reset in the netlist; chains now end on
  flops that hold their reset value while the interfaces are idle. The
  repair after global routing moved a leaf clock buffer onto a rail end;
  the drivers are now held in place after the last keep-off move. The
  views' read-back compared output paths, whose hand-off SDC loses the
  reconvergence credit, with sign-off's register figure, and the
  supply-pin check needed a tag that a clone lacks; both are mended.

The drop at both grades is given in the following table, from each grade's
sign-off.

| Grade | Net | Release 1.3, r22 | Release 1.4, r32 | Target |
|---|---|---|---|---|
| 1.25 GHz | VDD | 2.36% | 1.197% | 1.20% |
| 1.25 GHz | VSS | 1.38% | 1.041% | 1.03% |
| 1.125 GHz | VDD | 2.17% | 1.078% | the 1.25 GHz figure, 2.0% |
| 1.125 GHz | VSS | 1.25% | 0.938% | the 1.25 GHz figure, 2.0% |

The views delivered are listed in the following table. `make views` builds
all of them from the final layout, and the committed ones are held equal
to the rebuilt ones by sign-off's `rebuilt` check.

| View | Where | Committed |
|---|---|---|
| GDS, netlist, SPEF | `build/flow/views/` | no |
| LEF with the added supply pins, Liberty at SS and FF, each written with its corner alone | `views/` | yes |
| SDC of each grade, mode and corner, port delays as numbers at the clock pin | `views/sdc/` | yes |
| Pin order by neighbour, with the through-bus alignment and the supply pins kept and added | `doc/pin_order.rst` | yes |
| Port arcs at SS and FF beside their budgets | `doc/port_arcs.rst` | yes |

The following checks were not run, were sampled or rest on an estimate:

- DRC is sampled by sign-off, on 154 of the die's 768 windows. The release
  run's draw and a second draw (`--seed 2`, run r33) passed, but neither
  is a check of the whole die, so a marker elsewhere is not excluded.
- Antenna rules are not checked, because the kit has none.
- The SRAM views are typical only, so every path to or from an SRAM, and
  the SRAM share of the power and the drop, is an estimate.
- The equivalence and RTL checks compare functional mode only (scan_en 0,
  scan outputs left out). scan_en has no timing in the functional mode; the
  shift mode times it. The RTL check proves all but 9 of 21,801 compare
  points, which rest on 20,000 random cycles (`u_rotator.index_s3` bits).
- The abandoned-transfer case is sign-off's extra bench at both grades; it
  counts for coverage and mutants but not at a release, so it also runs on
  the final netlist in the project's own check (`make check-abandon-netlist`).
- The spare cells are never exercised.
- The levels and faults checks had nothing to judge.
- The mutant that holds a rotator stage's clock gate open on bubbles
  changes only the power. Sign-off sets it aside, and the project's
  clock-gate check catches it.
- Continuous integration runs nine of the testbench's runs from three
  random starts (`make bench-random`). The workload and reset_core runs
  from random starts are left to a longer run of the same target, and
  Verilator is not run from random starts (verification, section 2.7).
- The scan stitcher keeps its search depth of eight cells: with the core
  reset synchronizer's stages together, the final layout still has five
  cells between them, an inverter and four buffers that repair put on the
  first stage's output, which also drives a scan link (design review,
  row T6).
- The router's extraction of the final layout totals 23.9% more
  capacitance than sign-off's (run r32); the cause was not found, and the
  ECO stage judges on sign-off's extraction.
- The specification's sections on the clocks, power and spare cells
  (7.5, 7.7 and 7.9) still give release 1.3's figures (runs r21, r22).

The margins are small: hold at FF is +1.6 ps, at the through-bus's
first stage whose data comes straight from its pins, since hold cells go
only where hold misses, and setup at 1.25 GHz is +15.1 ps, since the
threshold recovery gives setup slack to power. The shift mode's worst
setup is now the raw reset into the core reset synchronizer's first stage,
which stands with its second stage away from the pin. The known
limitations of the block are listed in the integration notes, section 11.

Release 1.4 is tagged `v1.4`. Its design files are those of commit d52fb0c,
which run r32 built and signed off; the commits after it change records,
documents, the pending list and the make rule of the supply-pin check,
which now takes release 1.3's commit from `previous.mk`. Release 1.3 stays buildable from its tag
`v1.3` (`make previous-layout` rebuilds its final layout).

## Release 1.3

Release 1.3 signs one layout off at 1.25 GHz (800 ps, `signoff/fdxec_1250.toml`)
and at 1.125 GHz (889 ps, `signoff/fdxec.toml`), in release 1.2's slot. The
changes, each from its run record (`runs/`):

- **Clock gates beside their registers (run r18).** Behind the tree the
  enables of clock gates from input ports missed 800 ps by up to 115 ps,
  since a gate whose registers spread along an edge was clocked up to
  160 ps ahead of them. Each gate is now cloned into one copy for each
  40 um square that holds its registers, a port-driven gate into copies
  of at most 16 registers in the SLVT cell, and in the RTL the through-bus
  stages' enables take `n_ready` and `s_valid` one gate from the pins and
  the sideband command queue loads by enable. No pipeline stage was added:
  latency stays 14 cycles.
- **The abandoned-transfer change in the RTL.** Release 1.2's change is
  part of `rtl/fdxec_apb.sv`, so its register is an ordinary scan flop;
  `eco/fdxec_apb.patch` stays as the record of the change, and the proof
  and the failing case take release 1.1's unit by reversing it.
- **Crossing and reset bounds from the period.** Both SDCs derive them from
  the core period (761 ps at 800 ps, 850 ps at 889 ps); the 1.125 GHz
  sign-off sets `FDXEC_CORE_PERIOD` to 889.
- **The tree (runs r19, r21).** Release 1.2's tree growth came from wider
  gated groups and from the SRAM clock step, not from scan_en's timing; the
  SRAM clock buffer now stands beside the tree buffer that it taps past.
  The tree has 731 buffers (896 in r15, 718 in r13).
- **Spare flops on the tree builder (runs r19, r21).** The 49 spare flops
  join their clock before the tree, so every one is clocked inside the
  registers' spread and sign-off's clock skew reads 42.8 ps (299.5 ps in
  r16). The two APB groups hold two flops each.
- **The ECO stage times each corner as sign-off does (run r20).** Its
  port-path hold read 6.7 ps above sign-off because the SDC was read
  before the SPEF; it now agrees within 0.01 ps, and its hold margin is
  1 ps.
- **One cell classifier** serves every script that names spare cells, and
  the field unit's assertions no longer fire from random initial values.
- **Review rows** G1 to G3 and the faults found on the way (design review,
  section 7).

Release 1.3 is tagged `v1.3`. Its design files are those of commit 2aa6666,
which run r22 built and signed off; the commits after it change records,
documents, the pending list, sign-off's record of both grades, and the
whole sign-off rule's exit status (run r22). Release 1.2 stays buildable
from its tag `v1.2` (`make previous-layout` rebuilds its final layout).

## Release 1.2

Release 1.2 adds spare cells to the layout and makes one change in the
metal layers alone, each from its own run record (`runs/`):

- **Spare cells (run r15).** 47 groups of 20 cells (inverters, a buffer,
  NAND, NOR, AND, OR, AOI, OAI, XOR, AO22 and a scan flop, on a tie cell of
  their own), 1.8% of the cells, placed after the first global placement
  in both bands and along every channel, each register within 28.9 um of
  a group. They are fixed and dont_touch, off the scan chains, and counted
  apart. Each spare flop joined a free-running net of its clock's tree
  after the tree was built.
- **scan_en at the shift clock (run r15).** The functional mode holds
  scan_en at 0 and the shift mode times it at 10 ns, as the test protocol
  uses it (design specification, section 7.5). It saved about 800
  setup-repair cells.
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

Release 1.2 was signed off at 1.125 GHz with setup +15.4 ps and hold
+2.0 ps, VDD and VSS drops of 1.20% and 1.03%, and two spare flops near the
root of core_clk (run r16).

Release 1.2 is tagged `v1.2`. Its design files are those of commit
d0b62cb, which run r16 built; the commits after it change records,
documents, the project's report and check scripts, the run that the
generated port-arc and pin tables name, and the changed design's
description, which make now writes from `design.json` with the same
content. From those files the base rebuilds with `make eco` and the
release with `make change`.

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
| rtl/ | SystemVerilog RTL, one module per file |
| eco/ | the abandoned-transfer change of release 1.2 as a patch on release 1.1's APB unit (`fdxec_apb.patch`), and the proof that it keeps release 1.1's behaviour under APB's rule (`proof/`) |
| model/ | bit-exact reference model, its unit tests, the phase-table generator |
| tests/ | vector generator and the generated cases |
| tb/ | top-level testbench, SRAM model, reset and scan benches, and the abandoned-transfer case (`fdxec_abandon_tb.sv`) |
| constraints/ | SDC of the modes `func` and `shift`, and the layout's SDC, with scan_en switching |
| flow/ | floorplan, pin, power-grid, scan, clock-gate, clock, spare-cell, driver keep-off and repair scripts, flow settings, view generators, reports of the synchronizers, the through-bus strip, the drop spots and the hand-off measurements, the rebuild of release 1.3's layout (`previous.mk`) |
| views/ | committed LEF and Liberty views and hand-off SDCs (`sdc/`) of the final layout, generated by `make views` |
| tools/ | everything that names a tool of the team's own set, with their versions (`tools/README.rst`) |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of the 1.25 GHz grade (`fdxec_1250.toml`) and the 1.125 GHz grade (`fdxec.toml`), their shared parts, the locked limits of both and the pending list |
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
checks with their failing cases, the abandoned-transfer case and its
failing case on release 1.1's APB unit, the proof of the APB change, and
the testbench from random register values with its failing case on the
field unit's old checks.
`make signoff` builds the block to the GDS and the hand-off views (GDS,
LEF, Liberty at SS and FF, netlist, SPEF, SDC of each grade, mode and
corner and the pin order, in `build/flow/views/`), rebuilds release 1.3's
final layout beside it for the frozen check, runs the whole sign-off of
each grade, times the hand-off SDC, netlist and SPEF in plain sta against
each grade's sign-off, and runs the project's own checks and reports on
the final layout (keep-off of clock and port drivers, supply pins against
release 1.3's LEF, synchronizers, the through-bus strip, the hand-off
measurements and the drop spots), each with its failing case.
`make views-update` copies the LEF, the Liberty views, the hand-off SDCs
and the generated tables into `views/` and `doc/`, where sign-off holds
them equal to the rebuilt ones. `make spare-report` and `make spare-map`
describe the spare cells. `make help` lists the other targets. `build/` is
the work folder and is never committed.
