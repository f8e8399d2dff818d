.. ===========================================================================
.. r25_layout_1_4.rst
.. The layout of release 1.4
.. ===========================================================================

==============================
r25: the layout of release 1.4
==============================

Run r25 builds the layout of release 1.4 with ``make eco`` at six threads
from the design files of commit ce81ee5, writes its views (``make views``,
copied in by ``make views-update``), and reads sign-off's power and drop at
both grades (``--only ir,power``, each with its own ``--out``). It is the
second attempt at the drop targets: run r24's changes, the split
through-bus regions, the M6 reserve of global routing, and the spread of
large clock drivers over the rail spans (specification, section 7.4).

.. image:: images/r25_routed.png

1 Drop
======

Sign-off's figures are given in the following table, beside those of
release 1.3 and of the first trial.

.. table:: Static drop of run r25

   ======  ====  ======  ======  ==================  ===============  =========================================
   Grade   Net   r22     r24     r25                 Target           Point of r25
   ======  ====  ======  ======  ==================  ===============  =========================================
   1.25    VDD   2.36%   1.34%   1.23% (8.58 mV)     1.20%            ``u_thru._0680_`` (136.92, 44.01)
   1.25    VSS   1.38%   1.32%   1.06% (7.43 mV)     1.03%            ``u_thru._0851_`` (179.36, 43.74)
   1.125   VDD   2.17%   1.20%   1.10% (7.72 mV)     1.23%, 2.0%      as at 1.25 GHz
   1.125   VSS   1.25%   1.20%   0.96% (6.69 mV)     1.06%, 2.0%      as at 1.25 GHz
   ======  ====  ======  ======  ==================  ===============  =========================================

::

    drop/VDD 1.2251 % (at most 3), 8.58 mV at u_thru._0680_ (136.917, 44.01)
    drop/VSS 1.0616 % (at most 3), 7.43 mV at u_thru._0851_ (179.361, 43.74)
    figures: power_mw=124.1

.. image:: images/r25_drop.png

The clock buffers no longer set the drop. Both worst points now lie in the
top rows of the through-bus strip, under the EQ SRAMs, on rails fed from
stacks 14.7 um (VDD) and 18.7 um (VSS) apart. The VDD rail at y = 44.01 um
carries 58 cells and 146 uA on its span under EQ bank 0, and the largest
loads are the INVx3 bus drivers (2.5 to 4.3 uA each), which the through-bus
placement lines up with their M7 tracks in the two rows under the SRAMs
(``flow/bus_place.tcl``). The 12 um strip spread the first stage and skid
registers, but not these drivers. At 1.125 GHz both rails meet every
target, release 1.2's figures included.

2 Placement measures
====================

The keep-off and spread steps moved the drivers listed in the following
table (placement log of the clock-tree stage).

.. table:: Keep-off and spread of run r25

   ===================  ==================  ====================  ==================
   After                Spread moves        Shared spans left     Keep-off moves
   ===================  ==================  ====================  ==================
   Clock tree           89 of 404           39                    333
   SRAM clock step      67 of 414           19                    7
   Repair               18 of 414           18                    7
   Setup repair         8 of 414            18                    2
   ===================  ==================  ====================  ==================

After the ECO stage no clock or port driver stands on an open rail end
(``make keepoff-report``: PASS). Global routing ended with no overflow
(6,823 tracks over in the first routes), and detailed routing clean.

3 Closure
=========

The ECO stage's readings at 800 ps, each corner in a session of its own,
are given in the following table, in ps.

.. table:: Closure of run r25 at 800 ps

   ========================  ========  =======  ========  =======
   Stage                     Setup SS  Hold SS  Setup FF  Hold FF
   ========================  ========  =======  ========  =======
   Routed, before ECO        24.8      2.6      145.7     -6.9
   Round 1, margin 1.0 ps    24.8      14.8     145.4     1.0
   After threshold recovery  15.0      20.7     142.3     1.0
   ========================  ========  =======  ========  =======

The ECO stage added 51 cells.

4 Synchronizers and the strip
=============================

The synchronizer report (``make sync-report``) gives each synchronizer's
stages, the distance between their centres and the setup slack from the
first stage to the second at SS, as listed in the following table beside
release 1.3 (run r22).

.. table:: Synchronizers of runs r22 and r25

   ==========================  ===  ========  ========  ========  ===================  ===================
   Synchronizer                Bit  Clock     r22       r25       Slack at 800 ps      Slack at 889 ps
                                                                  (r22, r25)           (r22, r25)
   ==========================  ===  ========  ========  ========  ===================  ===================
   ``u_core_reset_sync``            core_clk  233.5 um  2.9 um    404.0, 515.6 ps      493.0, 604.6 ps
   ``u_apb_reset_sync``             apb_pclk  5.9 um    1.5 um    9821.7, 9830.9 ps    the same
   ``u_apb.u_request_sync``         core_clk  3.4 um    1.6 um    552.9, 573.5 ps      641.9, 662.5 ps
   ``u_apb.u_status_sync``     0    apb_pclk  2.6 um    2.9 um    9816.5, 9813.2 ps    the same
   ``u_apb.u_status_sync``     1    apb_pclk  1.7 um    1.3 um    9820.3, 9817.0 ps    the same
   ``u_apb.u_status_sync``     2    apb_pclk  5.0 um    1.9 um    9816.1, 9815.5 ps    the same
   ==========================  ===  ========  ========  ========  ===================  ===================

Distances are Manhattan. Between the core reset synchronizer's stages
stand the synthesis inverter and four BUFx2 that repair put on the first
stage's output, which also drives a scan link (the SI pin of
``u_apb.ack_abort``); in run r24 the same pair had the inverter alone and
638.2 ps of slack. The other synchronizers have the inverter alone.

The strip report (``make strip-report``, timed by the router) gives the
through-bus first stage's worst slacks, as listed in the following table
beside release 1.3. Port paths read in the router differ from sign-off's by
up to 1.3 ps, because the router counts the port delays from another
register.

.. table:: Through-bus first stage of runs r22 and r25 at 800 ps

   ======================================  ==============  ==============  ============  ============
   Paths                                   Setup SS r22    Setup SS r25    Hold FF r22   Hold FF r25
   ======================================  ==============  ==============  ============  ============
   ``dsb_s_data`` into first stage, skid   75.2 ps         55.6 ps         3.5 ps        2.7 ps
   To bus drivers and second stage         426.8 ps        409.2 ps        42.7 ps       51.0 ps
   To other loads                          207.4 ps        122.2 ps        27.9 ps       30.8 ps
   ======================================  ==============  ==============  ============  ============

The strip's region is 12.00 um deep and its 842 cells fill 11.61 um of it
(5.67 um in run r22). At 1.125 GHz every setup figure is 89 ps higher.

5 Not checked
=============

The run read no whole sign-off; run r26 signs the same design files off
from a clean checkout. The r22 figures of the strip were timed in OpenROAD
from the final DEF, within 0.04 ps of sign-off's, and those of r25 in the
router.
