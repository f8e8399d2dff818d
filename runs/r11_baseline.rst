.. ===========================================================================
.. r11_baseline.rst
.. Power, growth and hold cells of release 1.0
.. ===========================================================================

==============================================
r11: where the power and cells of r08 go
==============================================

Release 1.0 was rebuilt from commit e3810bf in an empty build folder. The
hand-off views, LEF and both Liberty views came out byte-identical to the
committed ones, so this layout is r08's (44,742 synthesized and 56,524
routed cells; the tables below count the ten SRAMs as well). Every figure of the release 1.1 work is compared
with the tables below. They were made by ``make check-idle-power`` on the
hand-off netlist and SPEF, then ``make power-breakdown``, ``make
cell-growth`` and ``make hold-cells HOLD_MARGIN=15`` (and 5) on the final
database.

1 Power by group
================

The full-load and idle windows are those of the idle-power check, at SS.
Register clock pins are split from the registers by a second timing run
with the clock pins' internal power taken out of a copy of the register
libraries; the other groups agree between the two runs to nine digits.
Power by group is given in the following table (mW).

.. table:: Cell power of r08 by group

   ====================  =====  ================  ===========  ========================
   Group                 Cells  Full load, SS     Idle, SS     Full-load window, TT
   ====================  =====  ================  ===========  ========================
   Clock tree              704             4.620        1.141                     5.784
   Clock gates             130             0.169        0.047                     0.215
   Register clock pins    7005             5.602        0.338                     7.109
   Registers (rest)       7005             4.033        0.255                     5.060
   Combinational         42552            17.808        1.649                    20.097
   Delay cells            5593             0.720        0.176                     0.891
   Port buffers            540             0.272        0.200                     0.338
   Cells                 56534            33.223        3.806                    39.493
   SRAMs (estimate)         10            31.694       31.548                    31.694
   ====================  =====  ================  ===========  ========================

At full load at SS the cells' 33.22 mW split into 13.73 mW of switching,
18.64 mW of internal and 0.86 mW of leakage power outside the SRAMs.
By threshold, RVT cells (28,505) drew 14.24 mW, LVT (15,985) 10.91 mW and
SLVT (12,034) 8.07 mW, of which 0.67 mW leakage. By origin, the setup-repair
buffers and inverters (6,473) drew 4.39 mW, 3.20 mW of it switching on the
long nets that they drive, and the 4,461 hold cells 0.53 mW. The 12,018
inverters drew 3.63 mW; 4,351 of them (0.89 mW) sit directly on a
register's output, since scan flops have only a QN output and synthesis
keeps each register's polarity.
The TT column uses the full-load window; the sign-off workload, which
runs 131 us, was not dumped.

The SRAM model charges every clock edge, enabled or not, so the SRAMs draw
the same power at idle. Their enable duty is given in the following table.

.. table:: SRAM enable duty in the windows of the idle-power check

   ====================  =================  =================  ============
   SRAMs                 ce_in, full load   we_in, full load   ce_in, idle
   ====================  =================  =================  ============
   Fields 0, 3 and 4     100%               50%                0%
   Fields 1 and 2        50%                0%                 0%
   ====================  =================  =================  ============

2 Growth from synthesis to routing
==================================

The growth by kind is given in the following table.

.. table:: Cells of r08 by kind

   =====================  ===========  ======  ======  =======  =====
   Kind                   Synthesized  Routed   Added  Removed   SLVT
   =====================  ===========  ======  ======  =======  =====
   Flops and clock gates         7135    7135       0        0      0
   SRAMs                           10      10       0        0      0
   Clock-tree buffers               0     704     704        0      0
   Port buffers                     0     531     531        0     39
   Scan-enable buffers              0     139     139        0    108
   Hold cells                       0    4461    4461        0     49
   Setup-repair cells               0    6473    6473        0   4340
   Design-repair buffers            0     107     107        0     19
   Rebuilt logic                    0     358     358        0    193
   Other logic and ties         37607   36616      42     1033   7286
   Total                        44752   56534   12815     1033  12034
   =====================  ===========  ======  ======  =======  =====

Of the 5,894 HB cells, 4,461 are hold cells, 1,069 setup-repair cells
(the repair takes HB1xp67 for its smallest buffer), 298 port buffers and
66 scan and design-repair buffers. The 531 port buffers were HB1xp67 in
SLVT, the smallest usable buffer of the port-buffering step.

3 Hold cells
============

Each hold cell was followed through buffers to the pins that it feeds,
and each such end was timed on placement wires as laid and with every hold
cell taken out. The counts by kind of end are given in the following
table; a cell counts under the end that needs it most.

.. table:: Hold cells of r08 by the ends they serve

   ==============  =====  ======================  ======================  ======================
   End             Ends   Cells, end under 15 ps  Cells, end never under  Cells, end never under
                                                  15 ps                   5 ps
   ==============  =====  ======================  ======================  ======================
   Scan inputs       417                     349                     316                     524
   Data inputs      1933                    1658                    1617                    2597
   SRAM inputs       351                     363                     104                     176
   Logic inputs      320                       0                      54                      64
   Total            3021                    2370                    2091                    3361
   ==============  =====  ======================  ======================  ======================

Every end under the margin is under it at FF; none is at SS alone. By
stage, 748 of the 797 cells of the repair behind the tree serve ends under
15 ps, 1,089 of the 2,000 after global routing and 533 of the 1,664 of the
ECO. The repair after global routing shows why: its worst end stood at
+6.46 ps, over its 5 ps margin, from iteration 7 to 23, while those
iterations added about 1,500 cells. The router's hold repair keeps slack
in hand at ends that meet the margin narrowly, unless told to repair only
the ends that miss it, and the three repairs stacked their margins (5 ps
twice on estimated wires, 15 ps on extracted ones).

The repair behind the tree found 481 ends, the worst a scan input at
-61 ps (``u_staging.rx_tail[2]/SI``, fed from ``scan_in[0]``, whose clock
came 23 ps after the mean). Chains were ordered by clock net in the order
in which each chain first met them, so one link in each pair of nets could
capture on the later clock. The SRAM inputs asked about 50 ps of hold at
every corner, while they had 121 to 190 ps of setup slack and the SRAM
outputs 424 to 477 ps (sign-off extraction, SS).

4 Setup repair
==============

At placement 7,634 ends failed setup, the worst -295 ps at the scan enable
of a clock gate. The layout timed ``scan_en`` at the core period into
7,000 scan enables, while sign-off holds it at 0 in the functional mode and
times it at the 10 ns shift period. Because some ends failed, the repair
sized every cell together: 38,141 cells resized, 32,069 of them to another
threshold, which took SLVT from 4,435 cells in the synthesized netlist to
8,399. Behind the tree the clock gates stand up to 181 ps ahead of their
last register, so their enables missed by up to 340 ps, and the repair
resized 44,851 cells (37,004 to another threshold), SLVT 11,976.

5 What was changed
==================

The fixes that follow from these causes are in r12.
