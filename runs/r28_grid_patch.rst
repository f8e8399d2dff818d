.. ===========================================================================
.. r28_grid_patch.rst
.. M7 pads on the edge straps' stacks, and DRC with two draws
.. ===========================================================================

=========================================================
r28: M7 pads on the edge straps' stacks, DRC in two draws
=========================================================

Run r28 runs the ECO stage again on run r25's routed layout with the M7
pads of ``flow/grid_patch.tcl`` (commit 681855a), at six threads, and runs
sign-off's DRC and routing checks on the result: DRC in the default draw
of windows (``--only drc,routing``) and in a second draw (``--only drc
--seed 2``), each with its own ``--out``. The ECO stage's repair and
threshold recovery repeat run r25's exactly; the pads are added after them.

1 The pads
==========

The ECO stage added 677 M7 pads, one on each V7 cut of the two 0.08 um
edge straps, as wide as the cut and 11 nm longer than it at each end::

    Grid patch: 677 M7 pads on the stacks of narrow straps
    ECO: 677 M7 pads added on narrow straps

The pads are supply metal only. ``make views`` wrote the same LEF, Liberty
views, hand-off SDCs, pin order and port arcs as run r25's, byte for byte.

2 DRC
=====

The results of both draws are given in the following table beside run
r26's, whose GDS had no pads.

.. table:: DRC of the edge straps

   ======================  =====================  ==========================  ==========================
   Build                   Draw                   V7.M7.EN.1 markers          Verdict of the drc check
   ======================  =====================  ==========================  ==========================
   r26 (no pads)           default                15                          fail
   r26 (no pads)           ``--seed 2``           20                          fail
   r28 (pads)              default                0                           pass
   r28 (pads)              ``--seed 2``           0                           pass
   ======================  =====================  ==========================  ==========================

::

    PASS  routing      6 of 6 items passed, 676 s
    PASS  drc          3 of 3 items passed, 2503 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
            note: 63011 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 2268 s       (--seed 2)
            note: 64178 markers lie in 15 rules that stock blocks break too, and are not judged

Each draw ran the deck on 154 of the die's 768 windows, so neither is a
check of the whole die. The routing check found no router marker, open or
short with the pads (6 of 6 items passed).
