.. ===========================================================================
.. r16_release_1_2.rst
.. Clean-checkout sign-off of release 1.2: the base with its metal change
.. ===========================================================================

=================================================
r16: release 1.2 from a clean checkout
=================================================

Run r16 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit d0b62cb, under ``/work`` beside the locked files, with an empty build
folder and an empty environment but for the tool paths. It synthesized
release 1.1's RTL, laid out the base with its spare cells, made the metal
change of release 1.2 on the base's final database, wrote the views, ran
the whole sign-off of the release configuration (``signoff/fdxec.toml``,
which names the changed RTL and its synthesis and holds the layout to the
base through its ``[frozen]`` table), read the hand-off views back, and
ran the project's own checks on the release layout. The base's final DEF
and the release's are byte-identical to those of run r15's build (SHA-1
compared by hand, 865414ed3dac and 4c98b181dab1), and the views equal the
committed ones.

.. image:: images/r16_routed.png

1 Sign-off
==========

The verdict and the main figures of the sign-off step::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 168 s
    PASS  slack        36 of 36 items passed, 403 s
    setup/func/SS 0.015396 ns (at least 0), u_gradient.g_residual[17].r_q[40]$_DFF_P_/QN
        to u_gradient.u_tap_gradient.re_sum_q[25]$_DFF_P_/D
    hold/func/FF 0.001975 ns (at least 0), rx_data[22] to u_staging.rx_head[22]$_DFF_P_/D
    PASS  equiv        6 of 6 items passed, 465 s
    registers: 7006 of 7006 registers' next states proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 558 s
    PASS  clocks       16 of 16 items passed, 823 s
    port_skew/func/SS/core_clk 0.016045 ns (at most 0.04445), 0 of 705 port registers over
    slew/func/TT 53.618 ps (at most 60), spare_g16_sdfh_18/CLK; 0 of 7052 pins over
    PASS  ir           2 of 2 items passed, 930 s
    drop/VDD 1.1959 % (at most 3), 8.37 mV at hold13770 (2.376, 27.27)
    drop/VSS 1.0284 % (at most 3), 7.2 mV at sram_clock_buffer_9 (293.004, 211.14)
    PASS  gatesim      24 of 24 items passed, 1740 s
    PASS  mutants      2 of 2 items passed, 2385 s
    PASS  drc          3 of 3 items passed
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS fdxec: 30 passed; not applicable: antenna, levels, faults, record

The lock check compared the project with the locked files beside the
clone. The equivalence check proves the release netlist against the
synthesis of the changed RTL, register by register, the spare flop that
now holds ``abandoned`` among them, and the RTL check against the changed
RTL. Sign-off's gate-level runs take the design's own bench alone, so the
new case runs on the release netlist among the project's own checks
(section 4). The record check wrote this run's figures to
``runs/signoff.csv``.


2 The change
============

The interface specification, section 4.1, gives the rule for a transfer
that the master abandons. The RTL change (``eco/fdxec_apb.patch``) adds one
register in the APB domain, ``abandoned``, which marks a core operation
whose transfer was abandoned while it waited, and clears ``apb_pready`` and
``apb_pslverr`` after any edge at which ``apb_psel`` is low or the mark is
set. Make applies it to a copy of the released RTL (``make change-rtl``),
and synthesis of the copy gives the netlist that sign-off's equivalence
check compares with the layout.

The case that tests the rule (``tb/fdxec_abandon_tb.sv``) was written from
the interface specification before the change was made. On release 1.1's
RTL both of its runs fail at the first abandon, a read of ``ID`` with its
answer raised::

    MISMATCH [A1] apb_pready in a cycle after an edge with apb_psel low: expected 0 seen 1 (pclk 375, 3755.7 ns)
    MISMATCH [A1] read CONFIG read data: expected 000000c3 seen 00000043 (pclk 377, 3771.2 ns)

On the changed RTL, on its synthesized netlist and on the release's final
netlist both runs pass (``make check-abandon-rtl``,
``check-abandon-netlist``; the last among the final checks below), and
``make check-abandon-fault`` sees the case fail on the released RTL. Where
``apb_psel`` keeps APB's rule, the changed block is proved equal to release
1.1's at every output (``make prove-apb-rule``, PDR, about 25 s; seen to
fail without the rule and on a wrong copy of the change by
``make prove-apb-rule-fault``; Mactra-FDXEC receive port: verification,
section 2.5). Coverage and mutants were run again on the changed RTL with
the locked bench and the new case: 100% of lines
(660 of 660) and 99.2% of branches (251 of 253), and 30 of 30 mutants and
20 of 20 in control logic caught (sign-off's coverage and mutant checks in
this run).

3 The metal change
==================

``flow/eco_change.tcl`` reads the base's final database, finds the
registers ``pready_reg``, ``pslverr_reg`` and ``waiting`` and the net of
``apb_psel`` behind its port buffer, and takes the apb_pclk spare group
nearest ``pready_reg``, ``spare_g20``, 14.4 um away. It maps the change
onto seven of its cells::

    abandoned' = waiting' & (abandoned | ~psel)     AND2(waiting', NAND2(QN, psel))
    pready'    = pready'(1.1) & psel & ~abandoned   NOR2(INV(pready'(1.1)), NAND2(QN, psel))
    pslverr'   = pslverr'(1.1) & psel & ~abandoned  NOR2(INV(pslverr'(1.1)), NAND2(QN, psel))

The spares used are listed in the following table, with the farthest
driver of their inputs.

.. table:: Spare cells used

   ======================  ====================  ================  ===============
   Instance                Cell                  Place (um)        Farthest driver
   ======================  ====================  ================  ===============
   ``spare_g20_sdfh_18``   SDFHx1 (abandoned)    (89.91, 226.26)   13.0 um
   ``spare_g20_nand2_4``   NAND2x1               (87.59, 225.99)   58.4 um
   ``spare_g20_and2_10``   AND2x2                (85.32, 226.26)   19.5 um
   ``spare_g20_inv_0``     INVx2                 (86.24, 225.99)   18.1 um
   ``spare_g20_inv_1``     INVx2                 (86.56, 225.99)   19.1 um
   ``spare_g20_nor2_6``    NOR2x1                (88.45, 225.99)   2.2 um
   ``spare_g20_nor2_7``    NOR2x1                (88.88, 225.99)   2.3 um
   ======================  ====================  ================  ===============

The NAND's farthest driver is the port buffer of ``apb_psel`` at the north
edge. The spare flop's clock pin had joined the leaf of ``apb_pclk`` nearest
it in the base, so the change connects only data pins. The stage moved the
pins of five nets of the base (the D nets of ``pready_reg``, ``pslverr_reg``
and ``waiting``, the net of ``apb_psel`` and the group's tie net) and made
seven, destroyed the wires of the five, and routed the twelve again
incrementally: ``u_apb._0706_``, ``u_apb._0707_``, ``u_apb._0709_``,
``net206``, ``spare_g20_low`` and the seven ``eco_*`` nets. The router left
no violation. No cell was added, removed, moved or resized.

Sign-off's frozen check holds the release to the base's final DEF::

    PASS  frozen       4 of 4 items passed
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=12

It keeps ``base_layers`` (the same cells in the same places, fill cells
too), ``pins``, ``pin_order`` and ``outline``, with nothing listed under
``except``. The release's own goals bound the first four figures at 0.

The setup and hold slacks at sign-off equal the base's (run r15): +15.4
ps at SS on a path in the gradient unit and +2.0 ps at FF on the input port
``rx_data[22]``, neither touched by the change. In a timing session of
its own, outside make, on the same layout and its hand-off extraction with
both corners loaded, the worst hold end of ``apb_pclk`` at FF is +6.8 ps,
at ``u_apb.wdata_low_reg[19]``, which the change does not touch, and the
change's own ends keep more.

4 Own checks
============

The steps of ``make signoff`` after the sign-off, each passing (``signoff-steps:
11 passed, 0 failed``), are listed in the following table.

.. table:: Own checks of run r16

   ======================  ==================================================
   Step                    Result
   ======================  ==================================================
   views-readback          8 of 8 slacks within 3 ps of sign-off; func SS
                           setup 15.4 against 15.4 ps, func FF hold 1.0
                           against 2.0 ps
   views-readback-fault    the read-back fails without the insertion delays
   pin-order-fault         the pin check fails on a moved bus pin
   check-scan              8 chains of 221 to 970 flops, 7,005 flops, the
                           spare flops left out; shift simulation passes
   check-layers            signals on M2 to M7, straps and pins on M9
   check-slvt              9.3% of 52,983 cells, spare cells included
   check-idle-power        3.413 over 33.001 mW, 10.3%
   check-reset-x           every output known after reset, RTL and netlist
   check-abandon-netlist   both runs of the abandoned-transfer case pass on
                           the release netlist
   clock-report            port registers within 16.1 ps of the mean at SS
   ======================  ==================================================

The clock report of this run counted the 45 spare flops of core_clk and,
as it had since release 1.0, the ten SRAMs among the registers, and timed
the release layout on the base's SPEF. Rerun on r16's layout after d0b62cb
with the spares and SRAMs counted apart and the release's hand-off SPEF
(make clock-report), it gives the 6,784 registers a spread of 43.3 ps at
SS, from 18.1 ps before the mean to 25.2 ps after it, which agrees with
sign-off's arrivals (43.4 ps), and the spare flops from 272.2 ps before the
mean to 27.2 ps after it: ``spare_g04_sdfh_18`` hangs on the root net of
core_clk and ``spare_g16_sdfh_18`` on a net two levels below it, which
sign-off's clock skew of 299.5 ps reflects. A change that uses either must
mind its hold.

5 Not checked
=============

DRC is sampled (154 of 768 windows). The spare cells are never exercised
beyond the seven that the change uses. The abandoned-transfer case runs on
the netlist in the project's own check, not in sign-off's gate-level runs.
