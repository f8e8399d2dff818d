.. ===========================================================================
.. r32_clean_1_4.rst
.. Release 1.4 built and signed off from a clean checkout
.. ===========================================================================

=========================================================
r32: release 1.4 from a clean checkout, every step passed
=========================================================

Run r32 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit d52fb0c under ``/work``, with an empty ``build/``, at six threads a
layout. It laid out the new block and release 1.3's side by side. The new
final DEF is byte-identical to run r30's (MD5 ``4671ba9c75b06c36f578d244a3955913``)
and release 1.3's to run r29's rebuild (``16b10bcc7916f6ea2fa84a1fff0c01fc``).
Both grades ended in ``SIGNOFF PASS``, and the make counted every step
passed::

    PASS  layouts              1126 s
    PASS  views                  71 s
    PASS  image                  17 s
    PASS  signoff-run          3020 s
    PASS  signoff-1125-run     2761 s
    PASS  views-readback        244 s
    PASS  views-readback-fault   85 s
    PASS  pin-order-fault         1 s
    PASS  checks-final         1630 s
    PASS  clock-report            8 s
    PASS  keepoff-report          2 s
    PASS  keepoff-report-fault    1 s
    PASS  supply-pins             0 s
    PASS  supply-pins-fault       1 s
    PASS  sync-report             7 s
    PASS  sync-report-fault       9 s
    PASS  strip-report           13 s
    PASS  strip-report-fault      6 s
    PASS  measure               589 s
    PASS  measure-fault           5 s
    PASS  drop-spots              7 s
    PASS  drop-spots-fault        3 s
    signoff-steps: 22 passed, 0 failed

.. image:: images/r32_routed.png

1 Sign-off
==========

Each grade passed 30 checks, with antenna, levels, faults and record not
applicable, the frozen check against release 1.3's final layout and the
views' ``rebuilt`` check among them::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 196 s
    PASS  drc          3 of 3 items passed, 2939 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    drop/VDD 1.1967 % (at most 3), 8.38 mV at u_thru._0926_ (179.739, 44.01)
    drop/VSS 1.0411 % (at most 3), 7.29 mV at u_thru._0668_ (136.539, 43.74)
    SIGNOFF PASS fdxec_1250: 30 passed; not applicable: antenna, levels, faults, record
    drop/VDD 1.0779 % (at most 3), 7.54 mV at u_thru._0919_ (179.631, 44.01)
    drop/VSS 0.93771 % (at most 3), 6.56 mV at u_thru._0668_ (136.539, 43.74)
    SIGNOFF PASS fdxec: 30 passed; not applicable: antenna, levels, faults, record

The figures of both grades are given in the following table beside run
r29's, which signed off release 1.4's first layout.

.. table:: Sign-off figures of run r32

   ================================  ======================  ======================  ======================
   Figure                            r29, 1.25 GHz           r32, 1.25 GHz           r32, 1.125 GHz
   ================================  ======================  ======================  ======================
   Setup at SS, func                 +15.0 ps                +15.1 ps                +104.1 ps
   Setup at SS, shift                +126.2 ps               +147.8 ps               +236.8 ps
   Hold at FF, SS                    +1.0 ps, +20.7 ps       +1.6 ps, +23.4 ps       +1.6 ps, +23.4 ps
   Port skew (func, SS), clock skew  16.4 ps, 29.8 ps        20.2 ps, 39.4 ps        20.2 ps, 39.4 ps
   Drop, VDD                         1.2251%                 1.1967%                 1.0779%
   Drop, VSS                         1.0616%                 1.0411%                 0.9377%
   Power at TT, workload mean        124.1 mW                124.0 mW                111.8 mW
   Coverage, lines and branches      100%, 99.2%             100%, 99.2%             100%, 99.2%
   Mutants                           30 of 30, 20 of 20      30 of 30, 20 of 20      30 of 30, 20 of 20
   ================================  ======================  ======================  ======================

.. image:: images/r32_drop.png

The drop at 1.25 GHz now meets release 1.2's 1.20% on VDD and stays
0.011 points over its 1.03% on VSS; at 1.125 GHz both rails meet every
target. No change of run r30 aimed at the drop. The chain ends and the
held drivers changed the placement, and the worst points remain through-bus
drivers in the two rows under the EQ SRAMs, on the spans that run r25's
record describes. Hold at FF now binds on the through-bus first stage's
``skid_data[72]`` from ``dsb_s_data[72]``.

2 Own checks
============

Every own check and report passed on the final layout. Their figures are
given in the following table.

.. table:: Own checks of run r32

   ======================================  ==========================================================
   Check                                   Result
   ======================================  ==========================================================
   Views read-back (``views-readback``)    16 of 16 slacks held at each grade; outputs 45.2 to 45.4 ps
                                           lower at SS and 25.6 to 25.7 ps at FF
   Four-state reset, RTL and netlist       every control output known after reset
   Idle power at 1.25 GHz                  13.6% (5.23 over 38.36 mW), full load within 40.0 mW
   Idle power at 1.125 GHz                 13.9% (4.81 over 34.58 mW)
   SLVT share                              13.0% with the spares
   Keep-off report                         no clock or port driver on an open rail end
                                           (406 on release 1.3's layout)
   Supply pins                             44 shapes of release 1.3 kept, 2 added
   Synchronizers                           every pair of stages within 2.3 um; core reset
                                           synchronizer 520.1 ps of slack at 800 ps
   Through-bus strip                       first stage's input setup 73.0 ps at SS, hold
                                           1.9 ps at FF (router's timing, 1.25 GHz)
   CRPR lost by the hand-off SDC           45.4 ps (``core_clk``) and 21.8 ps (``apb_pclk``) at SS
   Shift session with scan_en held         11,798 of 15,248 endpoints unconstrained
   Router's extraction against sign-off's  91.8 against 74.1 pF, +23.9%
   ======================================  ==========================================================

The read-back's outputs lose 45.4 ps of reconvergence credit at SS, so the
check's bound of 50 ps leaves 4.6 ps on this layout.

The synchronizer report of the released layout is given in the following
table beside release 1.3's (run r22, as run r25's record gives them),
with distances between the stages' cell centres (Manhattan) and
the setup slack from the first stage to the second at SS.

.. table:: Synchronizers of runs r22 and r32

   ==========================  ===  ========  ========  ========  ===================  ===================
   Synchronizer                Bit  Clock     r22       r32       Slack at 800 ps      Slack at 889 ps
                                                                  (r22, r32)           (r22, r32)
   ==========================  ===  ========  ========  ========  ===================  ===================
   ``u_core_reset_sync``            core_clk  233.5 um  2.3 um    404.0, 520.1 ps      493.0, 609.1 ps
   ``u_apb_reset_sync``             apb_pclk  5.9 um    1.5 um    9821.7, 9831.5 ps    the same
   ``u_apb.u_request_sync``         core_clk  3.4 um    1.6 um    552.9, 629.4 ps      641.9, 718.4 ps
   ``u_apb.u_status_sync``     0    apb_pclk  2.6 um    1.2 um    9816.5, 9817.4 ps    the same
   ``u_apb.u_status_sync``     1    apb_pclk  1.7 um    1.5 um    9820.3, 9823.7 ps    the same
   ``u_apb.u_status_sync``     2    apb_pclk  5.0 um    1.6 um    9816.1, 9821.4 ps    the same
   ==========================  ===  ========  ========  ========  ===================  ===================

The clock report (``make clock-report``) places every spare flop inside the
registers' spread of clock arrival at SS, 16.5 ps before to 11.5 ps after
the mean, against 23.9 ps before to 15.4 ps after for the registers::

    slow   registers         6784     262.8     286.7     302.1      39.3        23.9
    slow   spare flops         45     -16.5      -2.3     +11.5   (from the register mean)

The core reset synchronizer still has five cells between its stages, the
inverter and four buffers that repair put on the first stage's output,
which also drives a scan link, so the stitcher's search depth of eight
stays (design review, row T6).


3 Not checked
=============

DRC ran on 154 of the die's 768 windows in this run's draw, and on
another 154 in run r33's; neither is a check of the whole die.
