.. ===========================================================================
.. r30_layout_chain_ends.rst
.. Release 1.4 laid out with new chain ends and held drivers
.. ===========================================================================

=========================================================
r30: release 1.4 with new chain ends and held drivers
=========================================================

Run r30 lays release 1.4 out again with ``make eco`` at six threads, after
the faults that run r29 found: the stitcher now ends each chain on a flop
that holds its reset value while every interface is idle, and the
read-back and supply-pin checks were mended (run r29's record). It took two
builds. Both have the same placement and the same chain ends, so the views
and the checks of the second build are run r30's.

1 Chain ends
============

Of the 161 flops that the core reset forces, 105 hold their reset value
while every interface is idle. Two chain ends changed against run r25, as
the following table gives. The placement log::

    Scan stitch: 105 core_clk flops hold their reset value when idle, u_core_reset_sync.rst_n$_DFF_P_ the core reset
    Scan chain 2 ends on u_stall.slip_source$_DFF_P_ (D 0 in reset), from chain 1, 111.3 um more scan wire

.. table:: Chain ends of runs r25 and r30

   =====  ==========================================  ======================================
   Chain  Run r25                                     Run r30
   =====  ==========================================  ======================================
   0      ``u_staging.sb_cmd_ready``                  ``u_staging.cmd_count[0]``
   1      ``u_staging.cmd_count[0]``                  ``u_staging.cmd_count[1]``
   2      ``g_field[2].u_field.parity[2]``            ``u_stall.slip_source``
   3-6    ``phasor_pending``, ``output_source``,      the same
          ``sb_pe_valid``, ``count[0]``
   =====  ==========================================  ======================================

``u_staging.sb_cmd_ready`` is known after reset but rises once the reset
is released, so the rule no longer takes it. The chain ends cost 276.6 um
of scan wire in all, against 191.6 um. The four-state reset check of the
final netlist passes (``make check-reset-x-netlist``); on run r29's
netlist it failed on ``scan_out[2]``::

    RESETX checked 359 core_clk and 32 apb_pclk samples after release
    reset_x_check: PASS (/work/main/build/checks/reset_x_netlist/sim.log)

2 Drivers on rail ends
======================

In the first build the ECO stage found one clock driver on an open rail
end, although the last keep-off move before global routing had left
none::

    Keep-off ECO: clkbuf_leaf_197_core_clk BUFx12f_ASAP7_75t_L 153.306 208.710
    ECO: 1 clock or port drivers on open rail ends

The buffer already stood there in the global-route database: the repair
after global routing legalizes its cells and had moved it. The second build
holds the 1,187 clock and port drivers in place from the last move on
(``flow/route_pre.tcl``), and the ECO stage lists none::

    Keep-off: 1187 clock and port drivers held in place
    ECO: 0 clock or port drivers on open rail ends

3 Closure
=========

The ECO stage's readings of both builds are given in the following table,
in ps, each corner timed in a session of its own on sign-off's extraction.

.. table:: ECO stage of run r30

   =====================  ============  ============  =================
   Build                  Setup at SS   Hold at FF    Cells added
   =====================  ============  ============  =================
   Run r25                +15.0         +1.0          51
   Run r30, first build   +15.2         +3.1          27, two rounds
   Run r30                +15.1         +1.6          15
   =====================  ============  ============  =================

Global routing ended with no overflow (6,593 tracks over in the first
routes, 6,823 in run r25). The routed netlist holds 55,719 cells and 942
spare cells (55,498 in run r25; ``flow/count_cells.py`` on the hand-off
netlist), 13.2% of the cells without the spares SLVT and 13.0% with them
(the SLVT check of run r32). ``flow/cell_growth.py`` against the
synthesized netlist counts what the layout added, as the following table
gives.

.. table:: Cells added by the layout of run r30

   ======================================  =======
   Kind                                    Cells
   ======================================  =======
   Setup-repair buffers                    6,967
   Clock-tree buffers                      737
   Port buffers                            530
   Hold cells                              416
   Clock-gate copies                       304
   Scan buffers                            219
   HB delay cells, port buffers aside      431
   ======================================  =======

The HB delay cells are 771 in all, 340 of them HB1xp67 port buffers.
``make views`` wrote new Liberty views, hand-off SDCs and port arcs; the
LEF is unchanged. The sign-off of this layout is run r32's, from a clean
checkout.
