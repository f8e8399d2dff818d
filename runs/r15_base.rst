.. ===========================================================================
.. r15_base.rst
.. Base layout of release 1.2, with spare cells
.. ===========================================================================

=================================================
r15: the base of release 1.2, with spare cells
=================================================

Run r15 builds the base of release 1.2 from commit 109410a: release 1.1's
RTL and interfaces, 47 groups of spare cells (design specification,
section 7.9), scan_en timed at the shift clock (section 7.5), and the
clock-net rule over the bus narrowed to the nets that span a bus track
(section 7.6). It was laid out with ``make eco`` at six threads in a fresh
build folder, and signed off with ``signoff run signoff/fdxec_base.toml
--record``. A clean clone of the release's commit rebuilt the same final
DEF byte for byte (run r16). The change of release 1.2
is made on this layout (run r16).

.. image:: images/r15_spares.png

1 Sign-off
==========

The verdict and the main figures of the base's sign-off::

    PASS  slack        36 of 36 items passed, 619 s
    setup/func/SS 0.015396 ns (at least 0), u_gradient.g_residual[17].r_q[40]$_DFF_P_/QN
        to u_gradient.u_tap_gradient.re_sum_q[25]$_DFF_P_/D
    hold/func/FF 0.001975 ns (at least 0), rx_data[22] to u_staging.rx_head[22]$_DFF_P_/D
    port_skew/func/SS/core_clk 0.016045 ns (at most 0.04445), 0 of 705 port registers over
    slew/func/TT 53.618 ps (at most 60), spare_g16_sdfh_18/CLK; 0 of 7052 pins over
    drop/VDD 1.1959 % (at most 3), 8.37 mV at hold13770 (2.376, 27.27)
    drop/VSS 1.0284 % (at most 3), 7.2 mV at sram_clock_buffer_9 (293.004, 211.14)
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  rtl          7 of 7 items passed, 1037 s
    PASS  drc          3 of 3 items passed, 2267 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
    SIGNOFF PASS fdxec_base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The equivalence and RTL checks prove the base's netlist against release
1.1's RTL. Once scan_en no longer has a functional port budget, only the
705 registers that meet a data port count as port registers in the
functional mode (6,784 in run r13, through scan_en), and the shift mode
holds the rest to its 500 ps. The worst clock-pin slew at TT is a spare
flop's, 53.6 ps against 60 ps. Hold at FF is +2.0 ps on an input port's
path, where the ECO stage read +6.1 ps with both corners loaded; the ten
worst hold paths at FF in sign-off's report all start at input ports. The record check wrote the base's
figures to ``runs/signoff.csv`` under its own name.


2 Figures against r13
=====================

The figures of the base are compared with those of release 1.1 in the
following table. Cells are counted in the final netlist without fill, decap
and tap cells or SRAMs, and without the spare cells, which are given apart.
Power is the idle-power check's at SS on the hand-off extraction.

.. table:: r15 against r13

   ==========================================  ===============  ===============
   Figure                                      r13              r15
   ==========================================  ===============  ===============
   Routed cells, spare cells apart             52,340           52,043
   HB cells, port buffers aside                500              658
   Hold cells                                  495              647
   Setup-repair buffers and inverters          6,277            5,470
   Clock-tree buffers                          718              896
   SLVT cells                                  5,046 (9.6%)     4,920 (9.5%)
   Cell power, full load, SS                   31.87 mW         33.00 mW
   Cell power, idle, SS                        3.14 mW          3.41 mW
   Idle-power ratio                            9.9%             10.3%
   Static drop VDD, VSS                        1.10%, 0.97%     1.20%, 1.03%
   Setup at SS, sign-off                       +9.4 ps          +15.4 ps
   Hold at FF, sign-off                        +2.6 ps          +2.0 ps
   Port skew at SS, functional mode            22.9 ps          16.0 ps
   Workload power at TT, sign-off              109.4 mW         110.5 mW
   Signal wire                                 541 mm           579 mm
   ==========================================  ===============  ===============


The spare cells themselves are 940 cells in 47 groups, 109.6 um2, and every
register lies within 28.9 um of a group (``make spare-report``). They draw
0.052 mW at full load at SS, nearly all of it in the 47 flops' clock pins
(``make power-breakdown``), and 0.064 mW at TT.

The base meets release 1.1's target on HB cells, the SLVT share, the idle
ratio and the drop, and misses the two that release 1.1 missed, by less
on cells and by more on power. The clock tree is the cause of the second:
it has 896 buffers against 718 and a latency about 27 ps longer (section
3), and its power at full load rose by about 0.9 mW.

3 scan_en at the shift clock
============================

In release 1.1 the functional mode gave scan_en 40% of the core period,
and its paths into the clock gates' test enables bound the closure: the
worst enable miss before repair was 271 ps, from scan_en, and the worst
end at sign-off was scan_en into a register's scan enable (+9.4 ps, run
r13). In the base the functional mode holds scan_en at 0 by case analysis,
and the shift mode times it at the shift period. The layout keeps it
switching with only its minimum delay, so that its net keeps its buffer
tree and its hold is repaired. What this changed is listed in the
following table; the trials t1 and t2 were stopped after the clock tree.

.. table:: scan_en timing, measured

   ==========================================  ===========  ===========  ===========  ===========
   Figure                                      r13          t1           t2           r15
   ==========================================  ===========  ===========  ===========  ===========
   scan_en budget in the layout                40% of core  40% of core  hold only    hold only
   Spare cells                                 no           yes          no           yes
   Ends missing setup before placement repair  7,634        --           --           667
   Buffers of the placement repair             2,006        --           --           1,382
   core_clk tree buffers (clock tree stage)    687          801          776          863
   core_clk latency at the tree stage, ps      292 to 317   293 to 326   319 to 342   319 to 345
   Setup-repair buffers, final netlist         6,277        --           --           5,470
   Global-route overflow                       0            2            --           0
   ==========================================  ===========  ===========  ===========  ===========

The new timing saves about 800 setup-repair cells, but the tree builder,
which no longer sees the test enables' setup, laid a longer tree (wire
31.9 mm against 27.4 mm) with more buffers, and that costs more cell power
than the repair cells saved. With the spares and release 1.1's budget
(t1), global routing overflowed by two, so that combination was not taken
further. The timing follows the test protocol and stays: scan_en changes
only with the shift clock. Why the tree grows without the enables' setup
is not found; it is listed as open in the design review (section 6, S8)
and in the pending list's cell-power row.

4 Trials
========

Each trial below decided something for the next.

- **A, spare flops as tree sinks** (before commit 50478cf). Global routing
  overflowed by one on M6 at (169.86, 50.73) um, at the west edge of the
  EQ bank 1 SRAM, where its pins lie. 318 clock nets with a pin over the
  bus area were held to M2 to M6. Held only where their pins span a bus
  track, 92 nets, the overflow was 0, and all 130 bus nets still crossed
  on M7. The tree had 978 core_clk buffers and 11 levels.
- **B, spare flops joined after the tree to the nearest free-running
  leaf** (commits 2f5db05 to d1d775d). The few free leaves drew many spares: seven
  shared ``clknet_leaf_104_core_clk``, whose slew at their pins was 77.7 to
  86.3 ps at TT on the routed layout, against the limit of 60 ps.
- **C, one spare flop to a free-running net** (commit b334f3c). A spare
  clock wire crossed the EQ SRAM's pin edge, and global routing overflowed
  by one on M6 at (169.86, 53.01) um. A spare now joins only a net with a
  pin in its own band or channel (commit e89be7b).
- **D, the first base that routed** (commit a43e5f4). The ECO stage,
  timing on the router's own extraction, left setup +13.0 ps at SS and hold
  +5.1 ps at FF. Sign-off failed slack: setup -7.89 ps at SS from
  ``u_apb.mem_field[0]`` to ``u_apb.ack_rdata[21]``, and hold -0.36 ps at
  FF from ``rx_data[31]`` to ``u_staging.rx_head[31]`` in both modes. The
  run was stopped once those were known; the other 24 checks that had
  finished passed. Timed on the hand-off extraction, the setup path read
  -8.7 ps: the net of ``rebuffer12058`` carries 16.29 fF there against
  12.22 fF on the router's extraction, and the path arrives 28 ps later.
  The ECO stage now judges on that extraction (commit a7b8305). Its cells
  drew 33.00 mW at full load.
- **E, the ECO stage on sign-off's extraction** (commit a7b8305). Two hold
  rounds, the second with the router's hold margin raised to 8.4 ps, left
  setup +15.0 ps at SS and hold +7.2 ps at FF on that extraction. Made on
  it, the change hung its flop on a spare whose clock pin had joined a net
  near the root: the flop was clocked 58 ps before ``pready_reg`` and the
  new path held by 3.6 ps only. A spare flop now takes a leaf where one is
  within 40 um more than a net higher up (commit 109410a).
- **t1 and t2**, stopped after the clock tree or global routing, are
  given in section 3.

The first attribution of the tree's growth to the spare sinks (commit
c8ae1c2 says about 290 buffers) was wrong: trials t1 and t2 put about 90 of
the buffers on the spares' placement and the rest on the timing of
scan_en.

5 Not checked
=============

The base's views are not committed; the release's are (run r16). DRC is
sampled as in every run. The spare cells are never exercised: their inputs
are tied and their outputs open, and only the ones that the change uses
are checked, by the change's sign-off.
