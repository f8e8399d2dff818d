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
time against the requirements alone, by working concrete cases through it.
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

4 Open weakness
===============

After a core reset, the receive and reference streams are paired again at
the next symbol start that both show. If the reset lands while one stream
has passed a symbol start and the other has not, the streams after the reset
are paired one symbol apart. The port cannot see this, because receive tones
carry no index. No fix is planned, and no test covers it.
