.. ===========================================================================
.. r26_clean_1_4.rst
.. Release 1.4 from a clean checkout: DRC fails on the edge straps
.. ===========================================================================

===============================================================
r26: release 1.4 from a clean checkout, DRC on the edge straps
===============================================================

Run r26 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit c4b074e under ``/work``, with an empty ``build/``. It laid out the
new block and release 1.3's side by side (``make layouts``). The new final
DEF is byte-identical to run r25's, and release 1.3's to run r22's. The
1.25 GHz sign-off ended in ``SIGNOFF FAIL``: 29 checks passed and ``drc``
failed on the via stacks of the edge strap added at the west core edge.

1 Sign-off at 1.25 GHz
======================

The 1.25 GHz grade (``signoff/fdxec_1250.toml``)::

    PASS  frozen       3 of 3 items passed
    setup/func/SS 0.015037 ns (at least 0), u_rotator.index_s3[2]$_DFF_P_/QN to u_rotator.sin_s4[8]$_DFF_P_/D
    hold/func/FF 0.001007 ns (at least 0), ref_data[12] to u_staging.ref_head[12]$_DFF_P_/D
    setup/shift/SS 0.12623 ns (at least 0), core_rst_n to u_core_reset_sync.meta$_DFF_P_/D
    port_skew/func/SS/core_clk 0.016408 ns (at most 0.04), 0 of 706 port registers over
    drop/VDD 1.2251 % (at most 3), 8.58 mV at u_thru._0680_ (136.917, 44.01)
    drop/VSS 1.0616 % (at most 3), 7.43 mV at u_thru._0851_ (179.361, 43.74)
    fail rule/V7.M7.EN.1 15 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
         at (1.16, 13.23) in fdxec, (1.16, 12.15) in fdxec, (1.16, 10.53) in fdxec and 12 more; stock blocks have none
    SIGNOFF FAIL fdxec_1250 (not signed off): 29 passed; failed: drc; not applicable: antenna, levels, faults, record

Every other check passed: frozen (no change of signal pins, pin order or
outline against release 1.3's final layout), rebuilt (13 views), routing
(no router marker, open or short), LVS, equivalence, coverage (lines 100%,
branches 99.2%), mutants (30 of 30, 20 of 20), power (124.1 mW at TT) and
the drop. Clock skew read 29.8 ps and port skew 16.6 ps. The shift mode's
worst setup is now the raw reset into the core reset synchronizer's first
stage, which stands with its second stage across the die from the pin
(126.2 ps).

2 The DRC fault
===============

The 15 markers lie on the stacks of the 0.08 um VDD strap at the west core
edge (x = 1.16 um), in the windows that the deck sampled. The grid tool
gives the V7 cut of such a stack no M7 enclosure of its own, and puts the
V6 cut below it on the nearest M6 track, 30 nm lower at these stacks, so the
M7 pad of the V6 via covers the V7 cut on one side only. On the 1.6 and
0.8 um straps the two cuts stand 16 nm apart and the pads enclose the V7
cut, and at some of the narrow straps' stacks the tool added a fill pad.
Neither the trial runs r24, r25 nor r27 ran DRC, so the fault was first
seen here. It is fixed by an M7 pad on every V7 cut of a strap narrower
than 0.2 um, written by the ECO stage (``flow/grid_patch.tcl``, run r28).

3 Rest of the run
=================

The make went on to the 1.125 GHz sign-off and the own checks on the same
build; their results are those of a layout whose GDS breaks the V7 rule,
and the views' read-back, the reports and the DRC with a second draw
(``--seed 2``) of this build are recorded in run r28's record.
