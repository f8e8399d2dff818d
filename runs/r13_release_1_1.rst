.. ===========================================================================
.. r13_release_1_1.rst
.. Clean-checkout sign-off of the release 1.1 layout
.. ===========================================================================

=================================================
r13: release 1.1 from a clean checkout
=================================================

Run r13 is ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of
commit 463e44f with an empty build folder, under an empty environment but
for the tool paths. It synthesized the RTL, laid out the block, wrote the
views, ran the whole sign-off with ``--record`` (so ``runs/signoff.csv`` is
this run's), read the hand-off views back, and ran the project's own
checks on the final layout. Its final DEF is byte-identical to that of the
trial that followed r12 (section 4 of the r12 record), and its views and
tables equal the committed ones.

.. image:: images/r13_routed.png

1 Sign-off
==========

The verdict and the main figures of the sign-off step::

    PASS  slack        36 of 36 items passed, 368 s
    PASS  clocks       16 of 16 items passed, 967 s
    PASS  ir           2 of 2 items passed, 1058 s
    drop/VDD 1.1021 % (at most 3), 7.71 mV at u_thru._0986_ (179.739, 44.01)
    drop/VSS 0.97157 % (at most 3), 6.8 mV at u_thru._0972_ (179.361, 43.74)
    setup/func/SS 0.00944 ns (at least 0), scan_en to u_equalizer.sb_pe_data[12]$_DFF_P_/SE
    hold/func/FF 0.00261 ns (at least 0), u_gradient.g_echo_coef[9].h_q[12]$_DFF_P_/QN
        to g_field[1].u_field.capture[13]$_DFF_P_/SI
    port_skew/func/SS/core_clk 0.022941 ns (at most 0.04445), 0 of 6784 port registers over
    PASS  drc          3 of 3 items passed
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
            note: 59536 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS fdxec: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone lies outside the folder that holds the locked files, so the
lock check had nothing to compare here; ``signoff lock`` on the committed
tree passes, and run r14 compares it.

2 Figures against r08
=====================

The figures of r13 are compared with those of r08 in the following table.

.. table:: r13 against r08

   ==========================================  ===============  ===============
   Figure                                      r08              r13
   ==========================================  ===============  ===============
   Routed cells (hand-off netlist)             56,524           52,340
   HB cells, port buffers aside                5,363            500
   Hold cells                                  4,461            495
   Setup-repair buffers and inverters          6,473            6,277
   SLVT cells                                  12,034 (21.3%)   5,046 (9.6%)
   Cell power, full load, SS                   33.22 mW         31.87 mW
   Cell power, idle, SS                        3.81 mW          3.14 mW
   Idle-power ratio                            11.5%            9.9%
   Cell power, full-load window, TT            39.49 mW         39.07 mW
   Static drop VDD, VSS                        2.66%, 1.92%     1.10%, 0.97%
   Setup at SS, hold at FF                     +26.4, +15.1 ps  +9.4, +2.6 ps
   Port skew at SS                             20.2 ps          22.9 ps
   Power over the workload at TT               109.6 mW         109.4 mW
   Signal wire                                 508 mm           541 mm
   ==========================================  ===============  ===============

Cell power by group at full load at SS is given in the following table,
from ``make power-breakdown`` (mW).

.. table:: Cell power by group, full load at SS

   ====================  ======  ======
   Group                 r08     r13
   ====================  ======  ======
   Clock tree            4.620   4.777
   Clock gates           0.169   0.172
   Register clock pins   5.602   5.602
   Registers (rest)      4.033   4.080
   Combinational         17.808  16.889
   Delay cells           0.720   0.066
   Port buffers          0.272   0.281
   ====================  ======  ======

The thresholds took most of the combinational saving: SLVT cells drew
3.97 mW against 8.07 mW, and leakage at SS fell from 0.86 mW to 0.40 mW
outside the SRAMs. At TT, where the sign-off workload runs, the higher
thresholds cost internal power and the cells' saving over the full-load
window is 1%. The clock tree has 718 buffers (704 in r08), ten of them the
SRAM clock buffers.

The drop of each rail is split by ``make ir-map`` (``scripts/ir_map.py``)
from sign-off's drop analysis into the strap and via stack down to the
rail, the rail beyond the stack's foot, and the SRAM pins. The split at the
worst pin is compared with that of the r08 layout, from the same script on
a rebuild of it, in the following table (mV).

.. table:: Where the drop arises, worst pin of each rail

   =====  ===============  ===============  ===============  ===============
   Rail   r08 strap and    r08 rail         r13 strap and    r13 rail
          stack                             stack
   =====  ===============  ===============  ===============  ===============
   VDD    5.2              13.4             2.21             5.50
   VSS    --               --               1.36             5.44
   =====  ===============  ===============  ===============  ===============

In r08 the worst VDD pin lay on the top rail of the south band under the
through-bus, where the VDD straps stood 33 um apart, and the worst VSS pin at the
west end of channel 0, whose rails ran up to 12.9 um past the channel's one
strap (13.5 mV); its split was not printed. In r13 both worst pins lie at
the same place under the bus, and the SRAM pins' own part, 3.8 mV at worst,
is unchanged, since their grid did not change. The map of r13 is
``images/r13_ir_map.png``; that of r08 is ``images/grid_before.png``.

.. image:: images/r13_ir_map.png

3 Own checks
============

All ten steps of ``make signoff`` passed, the own checks of the final
layout among them::

    PASS  route                 173 s
    PASS  eco                   262 s
    PASS  views                  49 s
    PASS  image                  13 s
    PASS  signoff-run          2387 s
    PASS  views-readback        110 s
          readback_compare: PASS 8 of 8 slacks within 3 ps of sign-off
    PASS  views-readback-fault   28 s
    PASS  pin-order-fault         1 s
    PASS  checks-final          645 s
          scan_shift_check: PASS (8 chains, 221 to 970 flops)
          check_layers: PASS signal and supply layers
          slvt_share: PASS SLVT share 9.6% within the limit of 35%
          idle_power: PASS idle power is 9.9% of full-load power, within the limit of 18%
          reset_x_check: PASS (RTL and routed netlist)
    PASS  clock-report            7 s

The clock report puts the SRAM clock pins 10.1 to 42.2 ps before the mean
register arrival at SS (27.6 ps on average) and 21.4 ps before to 5.8 ps
after it at FF. The tree step aimed at 50 ps on placement wires, with an
estimate of 30 ps for each SRAM's own buffer, and the extracted layout
reads less. The port registers lie within 14.4 ps of the mean at both
corners.

4 Not met
=========

Two targets of release 1.1 are missed and stand in ``signoff/pending``:

- Routed cells, 52,340 against at most 52,000. The 6,277 setup-repair
  buffers and inverters are the most that layout adds, and most come from
  the repair behind the clock tree, where the clock gates lead their
  registers by up to 178 ps and the enables miss by up to 271 ps before
  repair, the worst from scan_en into a gate's test enable. The attempts
  were the changes of r12, a denser placement (trial 7, global-route
  overflow) and a repair that spends slack on area (trial 8, 54,435
  cells).
- Cell power at full load at SS, 31.87 mW against at most 29.9 mW. The
  register clock pins and the clock tree draw 10.4 mW, which layout cannot
  cut without fewer registers or finer clock gating; the 4,515 inverters
  that sit directly on the QN-only scan flops' outputs draw 0.94 mW. The attempts were the
  recovery of r12 to 15 ps (31.75 mW), to 10 ps (trial 6, 31.46 mW), and a
  clock tree with slower edges and fewer buffers (trial 9, which broke the
  through-bus and was not measured).

The hold-cell report of this layout (``make hold-cells``) counts 61 cells
before SRAM inputs and 231 before data registers on ends that, timed on
placement wires without the hold cells, are not under 5 ps; the repairs
that added them timed on global-route and extracted wires. That estimate
was not reconciled with the repairs' own timing.
