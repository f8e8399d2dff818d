.. ===========================================================================
.. r20_hold_trace.rst
.. Hold at FF: the ECO stage against sign-off on release 1.2's layout
.. ===========================================================================

==============================================================
r20: hold at FF, the ECO stage against sign-off
==============================================================

Release 1.2 signed off hold at FF at +2.0 ps on an input port's path
(``rx_data[22]`` to ``u_staging.rx_head[22]``), where the ECO stage had
read +6.1 ps with both corners loaded. Run r20 traces the difference on run
r16's final layout at 889 ps, one timing session for each variant, and
checks the changed stage against sign-off on the same database.

1 Trace
=======

The stage's +6.1 ps was its worst end over the whole block, a
register-to-register path that sign-off also reads at +6.08 ps. The stage's
own session read the port path at +8.72 ps, against sign-off's +1.975 ps.
The port budgets count from the register nearest the mean clock arrival,
which the SDC picks while it is read (``at_mean_arrival``). The ECO stage
read the SDC before any SPEF, so the pick was made on wires without
parasitics: ``g_field[0].u_field.acc_rdata[0]``, whose early clock arrival
at FF is 173.24 ps, where sign-off picks ``u_staging.skip``, at 166.52 ps.
The 6.72 ps between them is the whole error. The variants are given in the
following table.

.. table:: FF hold of rx_data[22] by timing session (run r20)

   ===================================================  ===============  =======
   Session                                              Register picked  Hold
   ===================================================  ===============  =======
   ECO stage: both corners, SDC before SPEF             acc_rdata[0]     +8.72
   The same, the SPEF read for each corner              acc_rdata[0]     +8.72
   Both corners, SPEF, SDC, SPEF                        re_sum_q[20]     +1.39
   FF alone, SDC before SPEF                            y_q[12]          +3.94
   FF alone, SPEF, SDC, SPEF, in the router             rx_tail[3]       +0.92
   The same on sign-off's own SPEF                      rx_tail[3]       +0.92
   The same, reference forced to sign-off's register    skip             +2.00
   OpenROAD, FF alone, SPEF, SDC, SPEF                  skip             +1.97
   Sign-off, run r16                                    skip             +1.975
   ===================================================  ===============  =======

Reading the SDC before the SPEF makes about 7.3 ps, and the corners mixed
in one session about 0.6 ps. Extraction and derates make nothing. In the
router's session sign-off's SDC procedure that computes the mean arrival counts
the ten SRAM clock pins as well, which reads about 1.1 ps low.

2 Change and check
==================

The ECO stage now takes its figures from one OpenROAD session for each
corner (``flow/corner_timing.tcl``), which reads the DEF, the SPEF, the
functional SDC and the SPEF again, with propagated clocks and the
recovery, removal and gating checks on. The router's own session, which
only steers the repair, reads the SDC after the first extraction and the
SPEF again after it. The stage's hold margin is 1 ps, from the agreement
measured below; it was 5 ps.

The stage was run again on run r16's routed base at four threads, and
sign-off timed its result (``signoff run ... --only timing``, all eight
timing checks passed). The figures are given in the following table, in
ps.

.. table:: ECO stage against sign-off on the same database (run r20)

   ========  =================  ========
   Figure    ECO stage          Sign-off
   ========  =================  ========
   SS setup  15.18              15.178
   SS hold   21.34              21.339
   FF setup  183.86             183.860
   FF hold   2.25               2.251
   ========  =================  ========

3 Not checked here
==================

The stage times the functional mode at SS and FF with the kit's Liberty
files; sign-off also times the shift mode and TT. A later script that
times port paths in the router will read about 1 ps apart from sign-off,
for the reason above. The stage takes about 75 s more for each reading.
