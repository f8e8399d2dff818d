.. ===========================================================================
.. r04_routed_signoff.rst
.. Clock tree, routing, GDS and the whole sign-off
.. ===========================================================================

=============================================
r04: routed block and the whole sign-off
=============================================

The 19-bit block was taken through the clock tree, global and detailed
routing, the ECO stage, the GDS stream and the hand-off views, and the
whole sign-off was run on it in both modes at SS, TT and FF. The outline
was then frozen (commit 2999e0c), and the rebuilt final DEF is
byte-identical to the one signed off. The run below is the sign-off of
that commit, with ``--record``.

1 Closure
=========

The first global route overflowed on 83 gcell edges, in 1.6 um columns
beside every M9 strap. The supply via stacks filled the strap's whole width
on M5 to M8 and closed those columns to signals, and the stacks on the SRAMs
broke the M7 width rule. Stacks of two columns of cuts, with their M6 pads
on tracks, and one free site beside every cell took the overflow to 0. The
through-bus inverters and registers are placed under the M7 track of their
own net, so each of the 130 bus nets is one straight M7 wire over the SRAMs,
which a script checks on the routed DEF.

The clock tree takes SS and FF into repair with a 5 ps hold margin. The scan
chains are reordered after the tree so that flops on one clock leaf follow
each other, which halved the hold cells (2,927 now). The bound on the
crossing from scan_en into the APB flops counts the mean core_clk latency,
as its arrival does. The ECO stage found no end under its margins (10 ps
setup, 5 ps hold) and changed nothing.

The worst slack after each stage, in ps, is given in the following table
(setup at SS, hold at FF, functional mode). The stage figures are from the
flow's timing report (``make timing``) on the layout of commit 2999e0c, the
last row from the sign-off.

.. table:: Slack by stage

   ====================  ======  ======
   Stage                 Setup   Hold
   ====================  ======  ======
   Placed, ideal clock   +21.9   -9.8
   Clock tree            -0.9    +5.7
   Global route          +12.3   +13.7
   Routed, after ECO     +19.7   +11.6
   Sign-off              +25.1   +8.1
   ====================  ======  ======

2 Sign-off
==========

Lines of the sign-off report:

.. code-block:: text

    SIGNOFF PASS fdxec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          4 of 4 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.025068 hold_slack_ns=0.008129 clock_skew_ns=0.0449
             port_skew_ns=0.0285 clock_slew_ps=28.85 ir_drop_pct=2.48
             router_violations=0 drc_violations=0 utilisation_pct=56.1
             die_area_um2=75536.6 power_mw=109.5

The worst setup paths at SS and the worst hold paths at FF (functional mode):

.. code-block:: text

    setup  +25.1  u_echo.g_delayed[10].xd_q[1]  ->  u_gradient.u_echo_gradient.im_sum_q[9]
    setup  +28.4  u_equalizer.z_s13[2]  ->  u_equalizer.pilot_error_s14[12]
    setup  +28.9  u_echo.g_delayed[7].xd_q[5]  ->  u_echo.u_echo.im_sum_q[10]
    hold    +8.1  apb_pwdata[29]  ->  u_apb.wdata_low_reg[29]
    hold    +9.6  apb_pwdata[16]  ->  u_apb.wdata_low_reg[16]

.. image:: images/r04_routed.png

3 Left open
===========

Not applicable in this run: frozen (no ECO start), antenna (the kit has no
antenna rules), rebuilt (no committed view), levels (one flat level), faults
(no project fault listed) and record (the run wrote runs/signoff.csv). DRC
is sampled by sign-off (154 of 768 windows), so a marker elsewhere is not
excluded. The IR drop is 0.5 points under its limit, and FF hold has
8 ps. The routed netlist's scan outputs are unknown after reset in the
four-state reset check, because chains 0 to 6 end on datapath flops that
have no reset. Their function is unaffected, and the functional outputs are
all known, but the item stands open in the pending list.
