.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. ===========================================================================

==================================
Mactra-FDXEC receive port: review
==================================

1 Scope
=======

The plan of the receive port was reviewed twice before design work, each
time against the requirements alone, by working concrete cases through it,
and the routed block once more after its first sign-off. Section 5 lists
the faults that the clock, power-grid and hold-repair plans of release 1.1
raise, with the run or check that answers each, or open where none does,
section 6 those of the spare-cell plan of release 1.2, and section 7 those
of the speed-grade plan of release 1.3.
Each finding below gives the failing case, its severity, the fix that the
specification now carries (or the reason for none), and the testbench run or
flow run that covers it. Runs named ``test=...`` are runs of the top-level
testbench.

2 First review
==============

The findings of the first review are listed in the following table.

.. table:: First review

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   R1    critical  The kit's SRAM model ORs each write into    The project's own SRAM model with a true    ``test=memory`` (two values
                   the old word, so a sum of 1 rewritten as    overwrite and X on read data while          written to one word, the
                   2 reads back 3.                             disabled, used in every simulation and      second read back), and every
                                                               named as the macro's model in sign-off.     run
   R2    critical  With one read capture register per field,   One capture register per bank, loaded only  ``test=stall_read``
                   a stall or APB read after a pipeline read   by a pipeline read of that bank. APB read
                   overwrites the waiting tone's word.         data in a register of its own.
   R3    major     The stall is registered after its source,   Three-tone output skid buffer whose stall   ``test=eq_backpressure``
                   so two more tones arrive after the output   source rises once two are held.
                   fills. A two-entry buffer loses one.
   R4    critical  At 54% utilization the row of SRAMs with    No edge columns: the outer SRAMs' backs     floorplan check on every
                   edge columns and 18 um channels is wider    lie on the core edges. Channel and band     placement
                   than the core.                              widths derived from the frozen outline.
   R5    major     A ready output that stays high in the       Resets asserted and released through a      ``test=reset_core``,
                   cycle in which reset falls accepts a        synchronizer, with ready and valid          ``test=reset_apb``
                   transfer that the reset then drops.         cleared on the same edge as the logic
                                                               behind them (see S4).
   R6    major     A sideband command that arrives after its   A first tone waits in the receive skid      ``test=sideband``
                   symbol's first tone leaves every later      buffer until its command is queued.
                   symbol one command late.
   R7    major     A slip stall raised when the first tone     The slip stall is raised from the queued    ``test=slips``
                   reaches the head lands after its phase      command while a first tone waits at the
                   index is formed.                            head (see S5).
   R8    major     After an odd gap the first tone meets the   Slot parity realigned whenever no tone is   ``test=workload``
                   wrong slot parity, and with the spare       between a read and its write-back. Tone     (FIGURE latency_cycles)
                   cycles spent it is delivered late.          path planned at 15 cycles.
   R9    minor     Removing the common phase from the tap      The specification states the tap-first      ``test=saturation``,
                   rounds differently from removing it from    order, its rounding, and the tap gradient   every run against the model
                   the equalized tone.                         through the conjugate phasor.
   R10   major     Power straps on M5 and M6 break the layer   Straps on M8 and M9 only, with via stacks   floorplan check, sign-off
                   target.                                     to the rails and to the SRAM pins.          grid and ir
   ====  ========  ==========================================  ==========================================  ==============================

3 Second review
===============

The second review worked six more cases through the plan. Each of them held
for the plan, and each is fixed in the specification. The findings are
listed in the following table.

.. table:: Second review

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   S1    major     A slip on an update symbol rotates the      The gradient sums restart on a slip         ``test=slips``, model tests
                   coefficients but not the gradient sums,     symbol, as on the first symbol of a
                   which were summed in the old phase          block.
                   reference, so the update moves the
                   coefficients away from their solution.
   S2    major     A core reset in mid-traffic clears the      After a core reset, tones are dropped up    ``test=reset_core``
                   tone counter and command queue while the    to the next first tone, that symbol is
                   FFT and loop run on, so every later         dropped with every command accepted
                   symbol takes its successor's command.       before it, and pairing starts again at
                                                               the next symbol.
   S3    major     A type written over APB as a whole XH       A type-only write, merged into the tone's   ``test=memory``
                   word during traffic overwrites live         XH write-back, or done as a read and
                   history, or is undone by the write-back.    merged write when no tone is in flight.
   S4    major     Ready and valid outputs forced low          Reset assertion is synchronized too, and    ``test=reset_core``,
                   asynchronously change inside the            no output is forced asynchronously.         ``test=reset_apb``
                   neighbours' setup window, and the same
                   edge can upset an SRAM write enable.
   S5    major     A slip command queued in the cycle before   The first tone of a slip symbol is held     ``test=slips``
                   its first tone reaches the head lets that   until the rotator has loaded its phase
                   tone form its phase index before the        step.
                   slip stall lands.
   S6    major     A pilot sum that is still untaken when      The last tone of the next symbol is held    ``test=pe_hold``
                   the next sum completes is either            while the previous sum is untaken.
                   overwritten under valid or dropped.
   ====  ========  ==========================================  ==========================================  ==============================

4 Review of the closed block
============================

A third review read the routed and signed-off block (run r04) against the
requirements and found five more cases. Each was first shown by a directed
test or check that failed on the design as it stood, then fixed at its
cause. The findings are listed in the following table.

.. table:: Third review

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   T1    critical  A core reset lands after ``rx_`` has taken  Both tone ports seek their first flag and   ``test=reset_core`` (six held
                   tone 0 of a symbol while ``ref_`` is one    count their drops. If the counts differ     resets, each stream one or two
                   or two tones short of it. The reference     by more than 16 tones, the stream that      tones past a symbol start),
                   then finds the earlier symbol start, and    dropped fewer drops that symbol too.        model tests
                   every later symbol subtracts the echo of
                   the previous reference symbol.
   T2    major     An APB reset within about two APB cycles    The core acknowledges an access only if     ``test=reset_apb`` (56 tries
                   after a core reset ends drops a request     its request has stood without a break       of the APB reset across the
                   that the core has taken. Its completion     since the core took it. Requests are low    end of a core reset against a
                   then answers the next request, which        for an APB cycle between two, so a break    fill, then an exact read)
                   reads the fill's data.                      is always seen.
   T3    major     The core scan chains end on datapath        Every core chain ends on a flop that the    four-state reset check on the
                   flops without reset, so ``scan_out[6:0]``   core reset forces, chosen for the least     routed netlist
                   are unknown after reset.                    added wire when the chains are stitched.
   T4    minor     Two mutants survive: the APB crossing       The outcome of a request seen in the first  ``test=reset_core`` (release
                   armed at once after a core reset, and a     cycle after a core reset, and the gating    sweep, first-cycle abort
                   rotator stage gate open on bubbles. No      rule of the stages, are stated in the       checked exactly), pipeline
                   test tells either apart.                    specifications. No design change.           clock-gate check
   T5    minor     The SRAM enables see the stall copy         None needed: the worst stall path to a      stall-to-SRAM report of the
                   through one gate and the APB pin mux, with  ``ce_in`` pin has 342.6 ps at SS (run r08)  final run
                   no reading of its slack.                    and no stall path reaches ``we_in`` or
                                                               the address.
   ====  ========  ==========================================  ==========================================  ==============================

5 Release 1.1 plans
===================

Release 1.1 changed the clock plan (the SRAM clock lead of
``flow/sram_clock.tcl``, the scan order of ``flow/scan_order.tcl``, the
tree settings and the clock gates' place in the tree), the power grid
(``flow/pdn.tcl`` and ``flow/floorplan.tcl``, with the drop map of
``scripts/ir_map.py``) and the hold repair (repair at missed ends, margins,
delay cells and ``flow/vt_recovery.tcl``), each traced from run r11's
analysis of r08 and laid out in runs r12 and r13. The faults that each plan
raises are listed below with the test, check or run that answers them.
Where nothing answers a fault, the row says open.

The findings on the clock plan are listed in the following table.

.. table:: Release 1.1 clock plan

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   C1    major     Each SRAM's buffer is fed from the tree     None: the net is not chosen again on        ``make clock-report`` (r13),
                   net chosen on placement wires at the        extracted wires. The lead still does its    which reports the lead and
                   clock-tree stage, with 30 ps allowed for    work: the SRAM inputs took 61 hold cells,   judges none; sign-off r13's
                   the buffer, to clock the SRAM at least      against 467 in r08.                         slack group at every SRAM pin.
                   50 ps before the mean register arrival. On                                              No check holds the lead: open.
                   the extracted layout the SRAMs lead by
                   10.1 to 42.2 ps at SS, and at FF one comes
                   5.8 ps after the mean.
   C2    major     The lead rests on the SRAM's timing view,   A lead of 50 ps, which the inputs' 121 to   r12 trial 12; sign-off r13's
                   which is typical only, derated 10% at       190 ps of setup slack carry (run r11); a    slack group, whose worst setup
                   every corner, and asks about 50 ps of hold  lead of 80 ps made the short paths out of   and hold ends lie at no SRAM.
                   on every input. A lead takes setup from     the SRAMs miss hold.                        SRAM slacks stay estimates
                   the paths into the SRAMs and hold from the                                              (integration notes, section
                   paths out of them.                                                                      11): open.
   C3    critical  Hung on the tree net directly, each SRAM    Each SRAM clock pin hangs on a BUFx8 of     sign-off r13's clocks group:
                   clock pin (25 fF with its wire) slowed      its own, which keeps the load off the tree  port skew 22.9 ps against
                   that net. The registers under it came up    (commit 463e44f).                           44.45 ps
                   to 67.7 ps after the mean, and run r12
                   failed on port skew.
   C4    minor     The step climbs a branch a buffer at a      None. In r13 every SRAM has its buffer.     ``make cell-growth`` (r13):
                   time and stops at an inverter or at a net                                               718 clock-tree buffers, ten of
                   without a driver. An SRAM that cannot                                                   them SRAM clock buffers. A
                   reach the aim is buffered where the climb                                               missed aim fails no check:
                   stopped, or left on its leaf, and nothing                                               open.
                   fails.
   C5    major     Chains are ordered by the mean late         Hold repair at the ends that miss pads      sign-off r13's slack group:
                   arrival of each clock net on placement      what is left: the scan links took 11 hold   the block's worst hold end,
                   wires. A link between two nets whose order  cells in r13, against 665 in r08 (run       +2.6 ps at FF, is a scan link
                   differs at FF or on extracted wires, and    r11).
                   the links from scan_in and into the last
                   flop, can still capture later than they
                   launch.
   C6    minor     The order rewires every chain after the     ``flow/scan_order.tcl`` stops on a flop     scan shift check
                   tree. A link lost or doubled breaks the     that feeds two scan inputs, on an           (``make check-scan``), passed
                   shift, and the equivalence check leaves     inverting link and on chains that miss a    in r13's final checks: 8
                   the scan outputs out.                       scan flop.                                  chains of 221 to 970 flops
   C7    minor     Links follow clock nets rather than place,  None.                                       r13's routing: overflow 0, no
                   so a chain can run longer than one                                                      violation (specification,
                   stitched by place. The signal wire grew                                                 section 7.6). No run measures
                   from 508 mm (r08) to 541 mm (r12, r13)                                                  the scan wire before and after
                   with the other changes of release 1.1.                                                  the order: open.
   C8    minor     The tree is built to a skew bound of 60 ps  None needed: the bound steers the tree      sign-off r13's clocks group:
                   on its own estimate. On extracted wires     builder, and the ports have a limit of      port registers within 22.9 ps
                   the register latencies of core_clk spread   their own.                                  of the mean against 44.45 ps;
                   over 63.6 ps at SS in r13, the SRAMs                                                    ``make clock-report`` (r13):
                   counted; 43.3 ps without them in r16.                                                   within 14.4 ps
   C9    major     The tree balances the 123 gated branches    None found. Denser placement overflowed     r13 record, section 4;
                   of core_clk against its free registers, so  global routing (r12 trial 7), and a repair  ``signoff/pending``: 52,340
                   the gates stand up to 178 ps ahead of       that spends slack on area added cells       routed cells against 52,000:
                   their registers. Their enables missed by    (trial 8).                                  open
                   up to 271 ps before repair, the worst from
                   scan_en into a gate's test enable, and the
                   repair added most of the 6,277
                   setup-repair buffers and inverters.
   C10   minor     The SRAM clocks are not gated, and the      None, by choice (specification, section     r11's enable duty table. The
                   SRAM view charges every clock edge,         7.5): at full load six SRAMs are enabled    SRAM power is an estimate
                   enabled or not: 31.5 mW at idle             in every cycle and four in every other      (integration notes, section
                   (estimate).                                 one, so the saving would be the view's.     7): open.
   ====  ========  ==========================================  ==========================================  ==============================

The findings on the power-grid plan are listed in the following table.

.. table:: Release 1.1 power-grid plan

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   G1    major     Straps of one net stand up to 21.3 um       Four straps a channel; both nets at both    sign-off r13's ir group: 1.10%
                   apart across the bands, channel rails run   edges of the EQ SRAMs, VDD nearer the bus,  on VDD, 0.97% on VSS, against
                   up to 5.5 um past their last stack, and no  which puts that rail's feeds 14.7 um        the block's 2%;
                   stack can stand under the through-bus,      apart; three columns of cuts a stack.       ``make ir-map`` of r13:
                   whose drivers load the top VDD rail of the                                              2.21 mV strap and stack,
                   south band.                                                                             5.50 mV rail at the worst VDD
                                                                                                           pin
   G2    major     The stacks from M9 to the rails cross M3    Three columns of cuts, 0.26 um wide, with   r13's routing (specification,
                   to M7. As wide as their strap they closed   the M6 pads on the M6 tracks; no strap on   section 7.6): overflow 0, no
                   a 1.6 um column of M3, M5 and M7 at every   M8, and no stack between the bus tracks.    detailed-route violation, 130
                   rail and overflowed global routing beside                                               of 130 bus nets straight on M7
                   the straps, and a stack over the bus strip
                   would cross the M7 bus wires.
   G3    major     pdngen's own cut arrays stand too close     Cuts 114 nm apart on every layer: three     sign-off r13's drc group, run
                   for the kit's V6 and V8 rules, and SRAM     columns to a rail, two to an SRAM pin, one  on 154 of the die's 768
                   stacks as wide as their strap left M7 pads  on V5.                                      windows. A marker elsewhere is
                   wider than the kit's 640 nm.                                                            not excluded: open.
   G4    minor     pdngen left out, without a warning, a       The centres of the EQ SRAMs' straps stand   pin order, section 8: 22
                   narrow strap 1 um or less from its          2 um apart.                                 straps a net, held to each
                   neighbour.                                                                              rebuild by sign-off's rebuilt
                                                                                                           check (r14). No check counts
                                                                                                           the straps against the plan.
   G5    major     The drop is analysed static, at the         None in the block. The integration notes    integration notes, section 7.
                   workload's mean power at TT with 5 mW for   leave the SoC grid 13.3 mV on VDD and       No dynamic drop is analysed,
                   each SRAM, the value that the project's     14.2 mV on VSS up to the straps.            and the straps' feed is the
                   limits set. The SRAM power is an estimate,                                              SoC's: open.
                   and each strap is fed along its whole
                   length as an ideal source.
   G6    minor     The drop map splits the drop at a cell pin  None.                                       ``make ir-map-fault`` holds
                   at the nearest stack foot on its rail, and                                              the map's inputs alone. The
                   takes the drop of the pins beside the foot                                              split is compared with
                   as that of the strap and stack: an                                                      nothing: open.
                   estimate from pin voltages.
   G7    minor     M8 holds only the pads of the stacks, yet   None; stated to the SoC.                    integration notes, sections 8
                   the LEF blocks every layer over the die,                                                and 11: open
                   M8 included, so the SoC routes nothing
                   across the block.
   ====  ========  ==========================================  ==========================================  ==============================

The findings on the hold-repair plan are listed in the following table.

.. table:: Release 1.1 hold-repair plan

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   H1    major     The ECO stage repaired FF hold to 5 ps on   A margin of 5 ps in the ECO stage           sign-off r15's slack group:
                   the router's extraction, which gives 7.3%   (flow/eco.tcl), which from release 1.2      hold +2.0 ps at FF on an input
                   more wire capacitance than sign-off's.      judges its repair on sign-off's extraction  port, where the stage read
                   Sign-off read FF hold 1.6 ps (r12) and 2.6  (r15, trial D).                             +6.1 ps with both corners
                   ps (r13) below the stage, and r13 signed                                                loaded
                   off at +2.6 ps.
   H2    major     Before routing, the repairs pad only the    The margin is added once, in the ECO        ECO stage of r13: FF hold from
                   ends that miss on estimated wires (margin   stage, which pads the ends under 5 ps,      -5.6 to +5.2 ps, with 111 hold
                   0), so ends left near 0 can miss once       routes them again and extracts again.       buffers; sign-off r13's slack
                   routed: the routed block of r13 missed                                                  group
                   hold at FF by 5.6 ps.
   H3    major     Repair at missed ends rests on an option    Every repair hook passes the option, and    r12 trial 4. Not reduced to a
                   of the router's hold repair. Its setup      the flow does not rely on a setup-only      small case: open.
                   repair behind the tree was seen to repair   repair (tool set-up, section 4).
                   hold as well, with setup alone asked and a
                   hold margin of -1000 ps.
   H4    major     Hold cells still stand on ends that do not  None.                                       ``make hold-cells`` of r13.
                   miss: 61 before SRAM inputs and 231 before                                              The repairs timed on
                   data registers serve ends that, timed on                                                global-route and extracted
                   placement wires without the hold cells,                                                 wires, and the two are not
                   are not under 5 ps.                                                                     reconciled: open.
   H5    minor     Setup repair is barred from the HB delay    The swap in ``flow/cts.tcl``, after the     ``make cell-growth`` of r13:
                   cells at placement only. Behind the tree    repair behind the tree; hold repair keeps   of 786 HB cells, 494 are hold
                   it takes HB1xp67 for its smallest buffer,   the delay cells.                            cells and 286 port buffers; of
                   and the swap to BUFx2 covers HB1xp67 cells                                              the other six, one is a
                   named rebuffer alone.                                                                   setup-repair, three
                                                                                                           design-repair and two scan
                                                                                                           buffers
   H6    minor     286 of the 531 port buffers are HB cells,   None; the target on HB cells counts port    ``make cell-growth`` of r13.
                   although the ports are buffered with BUFx2  buffers apart (500 others, against 1,000).  Which step makes them HB cells
                   in RVT.                                                                                 is recorded nowhere: open.
   H7    major     Threshold recovery keeps 15 ps at SS on     The reserve of 5 ps, set from trial 6,      sign-off r13's slack group:
                   the stage's extraction, the repair's 10 ps  over the repair's margin of 10 ps: 15 ps    setup +9.4 ps at SS; r12's
                   and a reserve of 5 ps, but sign-off read    in all at the stage.                        sign-off read +4.3 ps. Nothing
                   setup 5.6 ps (r13), 6.6 ps (r12 trial 6)                                                bounds the difference: open.
                   and 9.1 ps (r12) below the stage.
   H8    minor     The recovery's saving was measured at SS.   None. A recovery to 10 ps reached 31.46 mW  r13 record, section 2: 39.07
                   At TT, where the sign-off workload runs,    at SS (r12 trial 6), where sign-off read    against 39.49 mW at TT;
                   the higher thresholds cost internal power,  setup +3.4 ps.                              ``signoff/pending``: 31.87 mW
                   and the cells of r13 draw 1% less than                                                  against 29.9 mW: open
                   r08's in the full-load window.
   H9    minor     Recovery judges setup at SS in the          Registers, clock gates and cells on clock   ECO stage of r13: FF hold
                   functional mode alone, and a higher         nets keep their cells, nets over 200 ps of  +5.2 ps before and after
                   threshold slows the edges that a cell       slew keep their drivers, and the step       recovery; sign-off r13: setup
                   drives by up to a third.                    fails on a new slew violation.              +379.9 ps in shift mode
   ====  ========  ==========================================  ==========================================  ==============================

6 Spare-cell plan
=================

The spare-cell plan of release 1.2 (design specification, section 7.9) was
laid out in the trials of run r15 and used by the change of run r16. The
faults that it raises are listed in the following table.

.. table:: Spare-cell plan

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   S1    major     Spare flops hung on the clock tree as       They wait on their tie cell through the     r15 trial A: 978 core_clk tree
                   sinks before the tree is built: 45          tree and join a free-running tree net       buffers with the sinks, 863
                   scattered sinks on core_clk.                after it (flow/spare_clock.tcl).            without them (trial D)
   S2    critical  Joined to the nearest free-running leaf,    One spare flop to a net at most, and none   r15 trial B (slews read on the
                   seven spare flops shared one leaf, whose    on an SRAM clock net.                       routed layout); sign-off r15's
                   slew reached 86 ps at TT against 60 ps.                                                 clocks group
   S3    major     A spare clock wire that crosses an SRAM     A spare joins only a net with a pin in its  r15 trial C; r15's global
                   takes M6 over the EQ SRAM's pin edge,       own band or channel, or in the band at the  route, overflow 0
                   where global routing overflowed by one.     end of its channel.
   S4    major     Tied clock pins would draw no clock power,  Not taken; the flops join the tree          sign-off r15's constrained
                   but leave 47 registers without a clock in   (specification, section 7.9).               check
                   every timing check of the base, and a
                   change would load a leaf by hand.
   S5    major     A spare flop joined to a net behind a       Only nets reached from the clock port       r16: the change's flop, on a
                   clock gate is clocked only while the gate   through buffers and inverters are taken.    free apb_pclk net, passes its
                   is enabled.                                                                             case on the netlist
   S6    major     Only the two APB groups hold apb_pclk       None.                                       r16 used one of the two: open
                   flops, one each, so a change that needs                                                 for a larger APB change
                   three new APB registers cannot be made in
                   metal.
   S7    minor     Spare flops stay off the scan chains, so a  None; the scan shift check leaves spares    make check-scan: chains of
                   register that a change makes from one is    out.                                        7,005 flops; open for r16's
                   not scan-tested.                                                                        new register
   S8    minor     Fixed spare groups change placement, and    None.                                       r15 trials t1 and t2, at the
                   the tree builder made 25 more core_clk                                                  clock-tree stage
                   buffers than without them at the same
                   constraints (801 against 776).
   S9    minor     Spares counted in the cell figures would    Counted apart by name                       make cell-growth and make
                   hide a change in the design's own cells.    (flow/cell_classes.py, make spare-report).  spare-report of r15
   S10   major     Where no leaf lies near, a spare flop       None in release 1.2; the change used an     make clock-report of r16
                   joins a net high in the tree: spare_g04     APB flop on a leaf.                         (spare flops counted apart):
                   hangs on the root net of core_clk, 272 ps                                               open
                   before the register mean at SS, and
                   spare_g16 two levels below it. A change
                   that feeds a register from either meets a
                   hold risk, and sign-off's clock skew reads
                   299.5 ps.
   ====  ========  ==========================================  ==========================================  ==============================

7 Speed-grade plan
==================

The plan of release 1.3 signs one layout off at 1.25 GHz (800 ps) and at
1.125 GHz (889 ps). Rows G1 to G3 are the faults found in the plan before
work began; the rest were found on the way, in the runs named. The rows
of the spare-cell plan that release 1.3 answers are repeated at the end.

.. table:: Speed-grade plan

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   G1    major     The crossing and raw-reset bounds stood at  Both SDCs derive the bound from the core    The grade's sign-off
                   850 ps, from the 889 ps period. At 800 ps   period, less the setup uncertainty and a    (crossings, slack) in the
                   a request word that takes 780 ps passes     12 ps margin: 761 ps at 800 ps, 850 ps at   record of run r22
                   sign-off yet settles after the first core   889 ps (``cross_bound``).
                   edge that can take it.
   G2    major     At 1.25 GHz the drop analysis carries       None that the layer rule allows: feeds on   Run r21's grid trial; run r22:
                   about 11% more current, so the drop would   M6 and M7 met VDD but not VSS and break     VDD 2.36%, VSS 1.38% at
                   rise past release 1.2's 1.20% on VDD and    the rule, and M8 straps reach the rails     1.25 GHz, 2.17% on VDD at
                   the SoC's published share of the 3%.        only through the M9 straps (specification,  1.125 GHz: open, pending list
                                                               section 7.4).
   G3    major     A cell-power target of 38.5 mW leaves       The target is 40.0 mW at full load at SS,   make check-idle-power
                   1.8 mW over release 1.2's energy scaled to  held by the idle-power check at 800 ps      POWER_GRADE=1250 in run r22
                   1.25 GHz.                                   (``--full-limit-mw 40.0``).
   T1    critical  Behind the tree, enables of clock gates     Gates are cloned beside their registers     Run r18, change C: -4.7 ps at
                   from input ports missed by up to 115 ps:    before the tree, port-driven gates take     the tree stage; sign-off slack
                   a gate whose registers spread along an      at most 16 registers a copy and the SLVT    of run r22
                   edge led them by 160 ps.                    cell, and two enables are shortened in the
                                                               RTL (section 7.5).
   T2    major     The tree's growth of release 1.2 (896       The SRAM clock buffer stands beside the     Run r19, build C
                   buffers) was put down to scan_en's budget;  tree buffer that it taps past; gate copies
                   it came from wider gated groups and from    keep each gated group within 40 um.
                   the SRAM clock step, whose long wires on
                   high nets made registers up to 90 ps late.
   T3    major     The ECO stage read port-path hold 6.7 ps    The stage times each corner in a session    Release 1.2's layout timed
                   above sign-off: with the SDC read before    of its own, in OpenROAD, reading the SPEF   again: 2.25 against sign-off's
                   any SPEF, the register nearest the mean     before and after the SDC; hold margin       2.251 ps (run r20)
                   arrival, from which the port budgets        1 ps (section 7.7).
                   count, was another one.
   T4    major     Sign-off's frozen check reads a netlist     Release 1.2's final layout is rebuilt by    Sign-off's frozen check in
                   from its start DEF, and an outline and pin  make from its commit (``make                run r22
                   table alone holds no cell.                  previous-layout``).
   T5    minor     The field unit's assertion fired at the     The checks wait for a first reset and       make bench-random-fault
                   first edge from random register values:     read rst_n with their other terms.          on commit 7096370
                   ``disable iff`` read the reset after the                                                (verification, section 2.7)
                   edge.
   T6    minor     The scan stitcher needs a search eight      Release 1.4 places every synchronizer as    make sync-report of run r32;
                   cells deep, since placement puts four       one group (section 8, E8). The stitcher     the depth is kept
                   cells between the core reset                still meets three cells between the core
                   synchronizer's stages.                      reset synchronizer's stages, since the
                                                               pair of inverters that bridged the old
                                                               200 um is made before global placement.
                                                               The final layout has five there: the
                                                               inverter and four buffers that repair put
                                                               on the first stage's output, which also
                                                               drives a scan link. The depth stays.
   S6    major     Only two apb_pclk spare flops.              The two APB groups hold two flops each      make spare-report of run r21:
                                                               (specification, section 7.9).               49 spare flops, 4 on apb_pclk
   S7    minor     The abandoned-transfer register was made    The change is in the RTL, so the register   make check-scan of run r22
                   from a spare flop, off the scan chains.     is an ordinary scan flop.
   S8    minor     25 more tree buffers with spares placed.    Superseded by T2; the spare flops are now   Run r19, builds B and C
                                                               sinks of the tree builder.
   S10   major     Spare flops hung near the root, up to       The spare flops join their clock before     Run r19, build B: 49 of 49
                   272 ps before the register mean.            the tree, so the tree builder balances      inside the spread; sign-off's
                                                               them.                                       clock skew of run r22
   ====  ========  ==========================================  ==========================================  ==============================

8 Supply grid at the core edges
===============================

The plan of release 1.4 mends the supply grid where release 1.3's drop
doubled, in the same slot and with the same RTL, and places every
synchronizer as one group. Rows E1 to E4 are the faults found in the plan
before work began; the rest were found on the way, in the runs named.

.. table:: Supply-grid plan

   ====  ========  ==========================================  ==========================================  ==============================
   No.   Severity  Failing case                                Fix                                         Covered by
   ====  ========  ==========================================  ==========================================  ==============================
   E1    critical  Straps at the core edges and keep-off       The first-stage strip gets 12 um of rows    Sign-off's drop of runs r24
                   alone leave the VSS spot under EQ bank 0's  in place of 6 (specification, section       and r25 at both grades
                   bus tracks (1.28% in run r21's grid         7.2), and the targets are judged on a
                   trial), fed from stacks 18.7 um apart.      trial of the whole change.
   E2    major     The worst VSS cell is a leaf clock buffer   Every clock-net driver and port buffers of  make keepoff-report (none) and
                   0.7 um from a channel rail end, which a     x4 and up are moved to within 1.5 um of a   keepoff-report-fault on release
                   list of upper tree levels, SRAM clock       stack after the tree, the SRAM clock step,  1.3's layout (406 drivers);
                   buffers and port buffers leaves in place.   repair and setup repair; the ECO stage      the ECO stage's listing of
                                                               lists those left (flow/keepoff.tcl).        runs r24 and r25 (none)
   E3    major     Both nets at the outer edge as on the EQ    Every release 1.3 strap keeps its place,    make supply-pins and
                   SRAMs would move the west VSS pin and put   width and net; one strap of the missing     supply-pins-fault (a strap
                   VDD over part of its old place, shorting    net is added at each core edge and listed   moved by one M9 pitch fails);
                   an SoC via on it.                           as added in the pin order.                  the pin order of run r25
   E4    minor     The edge straps alone leave an SRAM clock   The 2% bound holds for the landed layout    Sign-off's drop in the release
                   buffer at a channel rail end at 2.02%.      at both grades; the measures land           run at both grades
                                                               together.
   E5    major     The grid tool left out an edge strap 1.0    The edge straps stand 1.08 um from the      make supply-pins of run r25
                   to 1.04 um from a 1.6 um strap, without a   wide straps, 0.08 um wide and inside the    (every release 1.3 strap
                   warning, and at the west edge dropped the   core, whose edge the tool holds its         kept)
                   old VSS strap beside it and added a repair  straps to.
                   strap 8 um away.
   E6    major     A 12 um strip across the EQ channel's       Both through-bus regions stand over the     Global routes of run r24's
                   mouth raised the overflow of the first      two EQ SRAMs alone; M6 keeps a 0.20         builds; overflow 0 in run r25
                   global routes from 4,505 to 8,214 tracks,   reserve, since stack pads take a third of
                   and one M6 edge stayed one track over,      its tracks.
                   with free tracks, in every placement
                   tried.
   E7    major     The edge straps and keep-off brought VDD    Large clock drivers (x8 and up) keep one    Sign-off's drop of run r25
                   to 1.34% and VSS to 1.32% at 1.25 GHz (run  to a rail span between stacks; the others
                   r24), both mid-span: 138 uA of clock        move to the nearest row whose spans are
                   buffers on one 14.7 um span under the       free.
                   strip, and an SRAM clock buffer beside a
                   leaf buffer 10 um from the VSS stacks.
   E8    minor     The core reset synchronizer's stages stood  Each synchronizer moves with the cells      make sync-report of run r32:
                   200 um apart (404 ps of slack at SS, 800    between its stages to the mean place of     every pair within 2.3 um
                   ps), pulled by the pin and by its loads.    its second stages after global placement.
   E9    critical  Sign-off's DRC failed V7.M7.EN.1 on the     The ECO stage adds an M7 pad, 11 nm longer  Run r28: no marker in either
                   0.08 um edge strap's stacks (15 markers,    than the cut at each end, on every V7 cut   draw; runs r32 and r33     
                   run r26): the grid tool gives their V7      of a strap narrower than 0.2 um
                   cuts no M7 enclosure and puts the V6 cut    (flow/grid_patch.tcl).
                   30 nm off on its M6 track.
   E10   major     Chain 2 ended on a field unit's parity      A chain ends only on a flop that keeps its  make check-reset-x of run r30;
                   flop, which the reset forces but which      reset value while every interface is idle,  the netlist of run r29 fails it
                   shifts in an unreset tone bit after it:     by constant propagation with the reset
                   scan_out[2] stayed unknown after reset in   released (specification, section 7.5).
                   the netlist (run r29).
   E11   major     The post-route repair's legalization moved  The clock and port drivers placed off the   The ECO stage's listing of run
                   a leaf clock buffer onto a rail end after   rail ends are held in place from the last   r30 (none); make keepoff-report
                   the last keep-off move, where the ECO       move before global routing on.
                   stage found it (run r30, first build).
   E12   minor     The views' read-back held paths to outputs  Paths to registers and macros are held to   make views-readback and
                   to sign-off's setup figure, which counts    sign-off's setup and hold within 3 ps, and  views-readback-fault (an SDC
                   registers and macros alone; the hand-off    output paths to its output slacks, lower    that lost its output delays
                   SDC reads them up to 43.3 ps lower (run     by at most 50 ps and never higher.          fails)
                   r29).
   E13   minor     The supply-pin check read release 1.3's     It reads the LEF from release 1.3's commit  make supply-pins of run r32
                   LEF from the tag v1.3, which a clone does   hash.
                   not hold (run r29).
   ====  ========  ==========================================  ==========================================  ==============================
