.. ===========================================================================
.. r09_clean_checkout.rst
.. make signoff from a clean clone
.. ===========================================================================

==============================================
r09: make signoff from a clean checkout
==============================================

``make signoff`` was run once end to end in a fresh clone of commit
c9533ce, with ``build/`` a new, empty folder. It synthesized the RTL, laid
out the block, wrote the views, ran the whole sign-off, read the hand-off
views back in plain sta, ran the failing cases of the view checks and the
project's own checks on the final layout, and wrote the clock report. It
took 60 minutes with the flow on 8 threads and sign-off at 4 jobs.

1 Result
========

.. code-block:: text

    PASS  route                 149 s
    PASS  eco                    27 s
    PASS  views                  47 s
    PASS  image                  14 s
    PASS  signoff-run          2596 s
    PASS  views-readback        112 s
    PASS  views-readback-fault   30 s
    PASS  pin-order-fault         1 s
    PASS  checks-final          635 s
    PASS  clock-report            8 s
    signoff-steps: 10 passed, 0 failed

.. code-block:: text

    SIGNOFF PASS fdxec: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      5 of 5 items passed
    PASS  record       21 of 21 items passed
    figures: synth_cells=44742 setup_slack_ns=0.026407 hold_slack_ns=0.015078
             ir_drop_pct=2.66 power_mw=109.64 die_area_um2=75537

The final DEF is byte-identical to that of run r08 (SHA-256 49c51a0f...).
The GDS has the same size and the same records, and differs only in the
dates of its library and structure headers. Every figure of the sign-off
equals r08's but the wall time of the RTL simulation (8.4 s against
6.1 s), so ``runs/signoff.csv``, which r08 wrote, holds for this run too,
and the record check passed on all 21 figures. The committed LEF,
Liberty views and port tables equal the rebuilt ones.

2 Own checks
============

.. code-block:: text

    scan_shift_check: PASS
    check_layers: PASS signal and supply layers
    slvt_share: PASS SLVT share 21.3% within the limit of 35%
    idle_power: PASS idle power is 11.5% of full-load power, within the limit of 18%
    reset_x_check: PASS (RTL)
    reset_x_check: PASS (routed netlist)
    readback_compare: PASS 8 of 8 slacks within 3 ps of sign-off

The figures agree with the README, which names run r08 for each, since the
layout is the same.

.. image:: images/r08_routed.png
