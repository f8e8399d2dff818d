.. ===========================================================================
.. r22_clean_1_3.rst
.. Release 1.3 from a clean checkout, signed off at both grades
.. ===========================================================================

=============================================================
r22: release 1.3 from a clean checkout, at both grades
=============================================================

Run r22 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 2aa6666 under ``/work``, with an empty ``build/``. It rebuilt the
layout, whose final DEF was byte-identical to run r21's, rebuilt release
1.2's final layout from its commit for the frozen check (byte-identical to
run r16's), wrote the views, signed the layout off at 1.25 GHz and at
1.125 GHz, read the hand-off views back against each, and ran the project's
own checks on the final layout.

1 Sign-off
==========

Both whole sign-offs passed. The 1.25 GHz grade (``signoff/fdxec_1250.toml``)::

    PASS  frozen       3 of 3 items passed, 204 s
    PASS  slack        36 of 36 items passed, 771 s
    setup/func/SS 0.013348 ns (at least 0), u_equalizer.tap_s10[12]$_DFF_P_/QN to u_equalizer.u_equalize.re_sum_q[33]$_DFF_P_/D
    hold/func/FF 0.003511 ns (at least 0), dsb_s_data[128] to u_thru.first_data[128]$_DFF_P_/D
    port_skew/func/SS/core_clk 0.02161 ns (at most 0.04), 0 of 702 port registers over
    drop/VDD 2.3623 % (at most 3), 16.5 mV at input290 (2.322, 22.41)
    drop/VSS 1.384 % (at most 3), 9.69 mV at clkbuf_leaf_4_core_clk (103.95, 193.32)
    PASS  drc          3 of 3 items passed, 2886 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    SIGNOFF PASS fdxec_1250: 30 passed; not applicable: antenna, levels, faults, record

The 1.125 GHz grade (``signoff/fdxec.toml``, the same layout and SDC at
889 ps)::

    setup/func/SS 0.10235 ns (at least 0), u_equalizer.tap_s10[12]$_DFF_P_/QN to u_equalizer.u_equalize.re_sum_q[33]$_DFF_P_/D
    hold/func/FF 0.003511 ns (at least 0), dsb_s_data[128] to u_thru.first_data[128]$_DFF_P_/D
    port_skew/func/SS/core_clk 0.02161 ns (at most 0.04445), 0 of 702 port registers over
    drop/VDD 2.1679 % (at most 3), 15.2 mV at input290 (2.322, 22.41)
    drop/VSS 1.2464 % (at most 3), 8.72 mV at clkbuf_leaf_4_core_clk (103.95, 193.32)
    SIGNOFF PASS fdxec: 30 passed; not applicable: antenna, levels, faults, record

Each run recorded its figures in ``runs/signoff.csv`` under its name
(``fdxec_1250`` and ``fdxec``). Both ran the coverage and mutant checks on
the new RTL with the locked bench and the abandoned-transfer case: lines
100%, branches 99.2%, mutants 30 of 30 and 20 of 20 in each. The frozen
check found no change of pins, pin order or outline against release 1.2.

The make steps of the two sign-offs were counted as failed although each
ended in ``SIGNOFF PASS``: the rule escaped the shell's exit status twice,
so the recipe exited on the shell's process number (``exit: Illegal
number: 10162status``). The rule was mended after this run (commit
0b4eb4b); the sign-offs' verdicts and reports are unaffected.

2 Read-back and own checks
==========================

The hand-off SDC, netlist and SPEF of each grade, timed in plain sta,
came within 1.4 ps of sign-off at every mode and corner (8 of 8 in each
grade). The project's own checks of the final layout all passed
(``make checks-final``, 1,505 s):

::

    SCANSHIFT chain 7 PASS 222 flops, not inverting, 129 bits out
    scan_shift_check: PASS   (8 chains, 7,006 flops, the register abandoned among them)
    check_layers: PASS signal and supply layers
    slvt_share: PASS SLVT share 13.0% within the limit of 35%
    idle_power: PASS idle power is 13.4% of full-load power, within the limit of 18%      (800 ps)
    idle_power: PASS cell power at full load is 37.59 mW, within the limit of 40 mW       (800 ps)
    idle_power: PASS idle power is 13.7% of full-load power, within the limit of 18%      (889 ps, 33.88 mW)
    reset_x_check: PASS   (RTL and netlist, 359 core_clk and 32 apb_pclk samples after release)
    check-abandon-netlist: the case passed on the netlist

The clock report (``make clock-report``) read the registers' spread at
42.8 ps at SS, the spare flops from 11.4 ps before to 21.3 ps after the
register mean, and the SRAMs 17.9 to 69.3 ps before it. The make's summary
read ``signoff-steps: 10 passed, 2 failed``, the two being the sign-off
steps above.

3 Figures against release 1.2
=============================

The main figures of both grades are given in the following table beside
release 1.2's (run r16, 1.125 GHz).

.. table:: Release 1.3 against release 1.2 (run r22)

   ==================================  ===========  ===========  ===========
   Figure                              r16          r22, 1.125   r22, 1.25
   ==================================  ===========  ===========  ===========
   Setup at SS (func)                  +15.4 ps     +102.3 ps    +13.3 ps
   Hold at FF                          +2.0 ps      +3.5 ps      +3.5 ps
   Port skew at SS                     16.0 ps      21.6 ps      21.6 ps
   Clock skew (sign-off)               299.5 ps     42.8 ps      42.8 ps
   Mean clock latency at SS            300.4 ps     263.0 ps     263.0 ps
   Worst clock-pin slew at TT          53.6 ps     27.1 ps      27.1 ps
   Drop VDD, VSS                       1.20, 1.03%  2.17, 1.25%  2.36, 1.38%
   Power, TT workload                  110.5 mW     111.2 mW     123.3 mW
   Synthesized cells                   44,691       47,122       47,122
   ==================================  ===========  ===========  ===========

.. image:: images/r22_drop.png

4 Not checked here
==================

DRC is sampled on 154 of the die's 768 windows. The kit has no antenna
rules. SRAM paths, power and drop rest on the SRAM's typical-only view and
are estimates. The drop is over release 1.2's figures at both grades and
over release 1.1's 2.0% target on VDD at 1.125 GHz (pending list).
