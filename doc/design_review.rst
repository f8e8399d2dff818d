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
and the routed block once more after its first sign-off.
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
