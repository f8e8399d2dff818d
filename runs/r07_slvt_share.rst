.. ===========================================================================
.. r07_slvt_share.rst
.. SLVT-free registers and the SLVT share after global routing
.. ===========================================================================

==================================================
r07: SLVT-free registers, SLVT share over limit
==================================================

The layout of commit d897f4a (r06 with the two fixes of its CI) was routed
and its whole sign-off started. It was stopped, because the own SLVT check
failed on the routed netlist.

1 Bus track
===========

The first route of this netlist failed the through-bus check:

.. code-block:: text

    SRAM row 46.416 to 213.016 um; 129 of 130 bus nets straight on M7
    FAIL  bit 84 (u_thru._0600_) has no M7 wire across the SRAM row
    BLOCKED u_thru._0600_ clknet_3_1_0_core_clk

Clock nets are routed before all others, and a tree net between two
buffers in the EQ channel took a piece of the bus track on M7. The 264 tree
nets whose pins reach into the bus area over the SRAM row are now kept to
M2-M6 (commit 6fd1f65), and all 130 bus nets run straight again.

2 SLVT share
============

.. code-block:: text

    slvt_share: FAIL SLVT share 35.7% is over the limit of 35%

Counted in the database after each stage, the share of SLVT cells was
16.5% after placement, 22.7% after the clock tree and 36.8% after global
routing. At global route three ends failed setup, and the stock repair
then sized every cell together:

.. code-block:: text

    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    [INFO RSZ-0051] Resized 12433 instances: 2696 up, 0 up match, 319 down, 9418 VT

The repair after global routing is now kept to the cells of failing paths
(commit cebd362). It then resized 34 cells, and the share fell to 21.3%
(run r08).

.. table:: r07 against r08

   =========================  ==========  ==========
   Figure                     r07         r08
   =========================  ==========  ==========
   SLVT, routed netlist       35.7%       21.3%
   Setup at SS (slack check)  +33.2 ps    +26.4 ps
   Hold at FF (slack check)   +16.8 ps    +15.1 ps
   =========================  ==========  ==========

The whole sign-off of r07 was stopped after about 15 minutes, so none of
its checks is recorded.
