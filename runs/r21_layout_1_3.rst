.. ===========================================================================
.. r21_layout_1_3.rst
.. The layout of release 1.3, and a grid trial
.. ===========================================================================

==============================================
r21: the layout of release 1.3, and a grid trial
==============================================

Run r21 builds the layout of release 1.3 with ``make eco`` at six threads,
from the design files of commit 555b965 (those of the release), writes its
views (``make views``, copied in by ``make views-update``) and runs the
project's power and clock checks on it. Sign-off timing and drop were read
on an earlier build of the same design files (builds a and b), whose
placement ran at four threads and the later stages at six; its final DEF
has the same SHA-256 as the final build's. A grid trial (build G) fed the
rails over M6 and M7.

.. image:: images/r21_routed.png

1 Closure
=========

The ECO stage's readings, each corner in a session of its own, are given
in the following table, in ps (functional mode). Sign-off's figures of
build a are the ECO stage's to 0.1 ps.

.. table:: Closure of release 1.3 at 800 ps (run r21)

   ========================  ========  =======  ========  =======
   Stage                     Setup SS  Hold SS  Setup FF  Hold FF
   ========================  ========  =======  ========  =======
   Routed, before ECO        17.9      5.3      145.5     -5.2
   Round 1, margin 1.0 ps    17.9      12.5     145.5     -0.7
   Round 2, margin 4.7 ps    13.6      14.5     142.9     2.9
   After threshold recovery  13.3      21.4     139.2     3.5
   Sign-off, build a         13.3      21.4     --        3.5
   ========================  ========  =======  ========  =======

::

    figures: period_ns=0.8 setup_slack_ns=0.013348 hold_slack_ns=0.003511
    clock_latency_ns=0.2630 clock_skew_ns=0.042788 port_skew_ns=0.021610 clock_slew_ps=27.107

The worst hold ends at FF are the through-bus's first stage, whose data
comes straight from the ``dsb_s_data`` pins. Global routing had no
overflow, and the 130 bus nets cross the SRAM row straight on M7.

2 Tree and spares
=================

The clock-gate copies added 316 gates to 84 of them, 14 port-driven gates
took the SLVT cell, and the tree builder made 704 core_clk and 27 apb_pclk
buffers (731, against 896 in run r15 and 718 in run r13). The 49 spare
flops, sinks of the tree builder, all came inside the registers' spread at
SS::

    Spare clock: core_clk registers 282.5 to 323.3 ps at SS, 45 spare flops at 289.5 to 323.0 ps, 45 inside
    Spare clock: apb_pclk registers 135.4 to 152.0 ps at SS, 4 spare flops at 144.0 to 146.6 ps, 4 inside

Sign-off's clock skew reads 42.8 ps, the registers' own spread, against
299.5 ps in run r16. The SRAMs were clocked 20.9 to 69.0 ps before the
register mean at the tree stage. The tree's figures are given in the
following table beside release 1.2's base (run r15) and release 1.1 (run
r13): the builder's own figures at the tree stage, and on the final
layout those of ``make clock-report`` and of the idle-power check's
clock group.

.. table:: Clock tree of core_clk (run r21)

   ======================================  ==============  ==============  ==============
   Figure                                  r13             r15             r21
   ======================================  ==============  ==============  ==============
   Tree buffers, both clocks               718             896             731
   Levels of the builder                   7 to 9          8 to 12         7 to 9
   Builder's latency at SS                 --              319 to 345 ps   269 to 308 ps
   Builder's tree wire                     27,358 um       31,930 um       19,868 um
   Mean latency at the registers, SS, FF   --              300.4, 178.8    263.0, 158.4
   Spread of the registers, SS, FF         --              43.3, 29.7      42.8, 31.5
   Clock-group power, full load at SS      --              --              5.92 mW (800 ps),
                                                                           5.33 mW (889 ps)
   ======================================  ==============  ==============  ==============

The mean latency and spread of r15 are those of its release, run r16,
which kept its tree. r13's were read with the SRAMs among the registers
and are left out.

3 Power
=======

The idle-power check at 800 ps (``make check-idle-power POWER_GRADE=1250``
on the hand-off netlist and SPEF)::

    Idle  window: cells    5.041 mW (sequential 0.876, combinational 1.602, clock 2.563), macros 34.914 mW
    idle_power: PASS idle power is 13.4% of full-load power, within the limit of 18%
    idle_power: PASS cell power at full load is 37.59 mW, within the limit of 40 mW

4 Cells
=======

``flow/cell_growth.py`` on the synthesized and final netlists counts the
cells by kind, SRAMs aside and the 942 spare cells apart::

    cell_growth: 47132 synthesized, 54390 routed instances (SRAMs included); spare cells apart, 0 synthesized, 942 routed
      clock gates                    128         444         128         316           0          70
      clock-tree buffers               0         741           0         741           0           0
      port buffers                     0         531           0         531           0           2
      hold cells                       0         344           0         344           0           0
      setup-repair buffers             0        5710           0        5710           0        1208
      total                        47132       54390       45462        8928        1670        7194

The routed netlist holds 54,380 cells without the SRAMs, against 52,043 in
run r15. Of its 643 HB delay cells, 286 are port buffers, so 357 serve
hold elsewhere (658 in run r16).

5 Drop, and the grid trial
==========================

Sign-off's drop at 1.25 GHz on build b, with the grid of release 1.2, is
given in the following table beside release 1.2's and the grid trial's.

.. table:: Static drop at 5.6 mW per SRAM (run r21)

   ========  ============================  ====================  ============================
   Rail      Release 1.2 (r16, 5 mW)       r21, build b          Build G, feeds on M6 and M7
   ========  ============================  ====================  ============================
   VDD       1.20%, hold13770 (2.4, 27.3)  2.36%, (2.3, 22.4)    1.04%, (136.1, 38.1)
   VSS       1.03%, (293.0, 211.1)         1.38%, (104.0, 193.3) 1.28%, (136.1, 38.3)
   ========  ============================  ====================  ============================

The worst VDD drop lies at a port buffer (``input290``) at the west end of
the south band, where the rails run 18 um past the last VDD strap (x =
19.41 um) to the core edge with a feed at one end only, and a level-5 clock
buffer (``clkbuf_5_2__f_core_clk`` at x = 1.7 um) stands near that open
end. The next ones are SRAM clock
buffers at the ends of the channel rails (2.02% at ``sram_clock_buffer_8``)
and the through-bus stages under the bus tracks, whose rails no stack can
reach between the bus wires on M7. Build G fed those rails from narrow M7
straps in every gap over 12 um and from M6 straps under the bus tracks,
and brought VDD within release 1.2's figure but not VSS; its M6 and M7
straps break the specification's rule that M1 to M7 carry signals and
power lies on M8 and M9, which the project's layer check holds, so it was
taken back out. An M8 strap along a rail joins that rail at one point
only, and M8 straps between the rails reach the rails only through the M9
straps, so M8 alone gives no feed where the drop is. The grade's drop
stays within the 3% limit but over release 1.2's figures (pending list).

.. image:: images/r16_drop.png
.. image:: images/r21_grid_trial_drop.png

6 Not checked here
==================

Run r22 signs the final layout off from a clean checkout. Build G was
not signed off beyond power and drop.
