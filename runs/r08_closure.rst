.. ===========================================================================
.. r08_closure.rst
.. Closure of the fixed RTL and its whole sign-off
.. ===========================================================================

================================================
r08: the fixed RTL closed on the frozen outline
================================================

The layout of commit 14010f1 carries every fix of the third review (the
review document, section 4) on the outline frozen at RTL freeze: the
settled join, the held-request acknowledge, scan chains ending on reset
flops, SLVT-free registers, clock nets kept off the bus tracks, setup
repair after global routing kept to failing paths, and hold repaired to
15 ps in the ECO stage. The whole sign-off was run on it with ``--record``,
and ``runs/signoff.csv`` is that run's.

1 Closure
=========

Global routing had no overflow, and all 130 bus nets run straight on M7.
The worst slack after each stage (setup at SS, hold at FF, functional mode,
in ps) is given in the following table.

.. table:: Slack of r08 by stage

   ====================  ======  ======
   Stage                 Setup   Hold
   ====================  ======  ======
   Routed, before ECO    +21.0   +6.4
   Routed, after ECO     +21.0   +16.8
   Sign-off              +26.4   +15.1
   ====================  ======  ======

The ECO stage found 54 ends below its 15 ps hold margin at FF (the worst
``u_apb.wdata_low_reg[22]`` at +6.4 ps) and added 1,664 delay cells (1,663
HB1xp67, one HB2xp67), which left setup as it was. Most of these cells sit
before the D pins of datapath registers in the gradient, staging, echo and
through-bus units, not on the 54 ends alone: the repair pads more ends than
it counts as failing. Why it spends that many cells was not traced.

The stall copies reach the SRAMs only at ``ce_in``, through one AO32 (the
APB pin mux). ``we_in`` and the address come from registers of the access
engine, so no stall path reaches them. The worst stall path at SS, on
extracted wires (``make sram-enable-report``), is +342.6 ps, from
``u_stall.stall[8]`` to ``ce_in`` of EG bank 1. The enables were left as
they are.

2 Sign-off
==========

.. code-block:: text

    SIGNOFF PASS fdxec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed      VDD 2.66% (18.6 mV), VSS 1.92% (13.5 mV)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  rebuilt      5 of 5 items passed
    figures: synth_cells=44742 setup_slack_ns=0.026407 hold_slack_ns=0.015078
             clock_skew_ns=0.0360 port_skew_ns=0.0202 clock_slew_ps=30.6
             ir_drop_pct=2.66 utilisation_pct=56.4 power_mw=109.6

.. code-block:: text

    setup  +26.4  u_gradient.g_residual[17].r_q[32]  ->  u_gradient.u_tap_gradient.im_carry_q[16]
    hold   +15.1  g_field[4].u_field.g_bank[0].addr_q[5]  ->  u_thru.n_data[65] (scan link, FF)
    hold   +44.8  u_equalizer.sb_pe_data[18]  ->  u_equalizer.sb_pe_data[15] (scan link, SS)

3 Own checks
============

The project's own checks on the final DEF and the hand-off netlist and
SPEF are listed in the following table.

.. table:: Own checks of r08

   ====================  ===============================================  ========
   Check                 Result                                           Verdict
   ====================  ===============================================  ========
   Four-state reset      every output known after reset, scan_out too     pass
   Scan shift            8 chains, 7,005 flops, every chain in order      pass
   Layers                signals on M2 to M7, straps and pins on M9       pass
   SLVT share            21.3% of the routed netlist (limit 35%)          pass
   Idle-power ratio      3.806 mW idle over 33.223 mW, 11.5% (limit 18%)  pass
   Clock report          port registers within 15.4 ps of the mean at     pass
                         SS, 9.9 ps at FF
   Stall to SRAM         worst +342.6 ps at SS                            pass
   ====================  ===============================================  ========

.. image:: images/r08_routed.png

4 Left open
===========

Not applicable: frozen (no ECO start), antenna (the kit has no antenna
rules), levels (one flat level), faults (no project fault listed) and
record (the run wrote runs/signoff.csv). DRC is sampled by sign-off (154 of
768 windows), so a marker elsewhere is not excluded. The VDD drop leaves
0.34 points of the 3% to the SoC.
