.. ===========================================================================
.. r19_routed_800.rst
.. First routed layouts at 800 ps, and the spare flops' clock
.. ===========================================================================

===============================================================
r19: first routed layouts at 800 ps, and the spare flops' clock
===============================================================

Run r19 routes the RTL and flow of run r18's change C at 800 ps, through
the ECO stage, in three builds: A at six threads with the spare flops
joined after the tree as in release 1.2 (commit 60b33c3), B at four threads
with the spare flops joined before it (commit 1e25b69, the change kept),
and C, the clock-tree stage alone in two separate build folders at four threads,
where the tree's growth and the spare flops' join rule were studied. A was
timed by sign-off (``signoff run signoff/fdxec_1250.toml --only
slack,clocks,electrical,sdc,constrained,exceptions``).

1 Timing
========

Build A's sign-off timing at 800 ps::

    PASS  electrical   13 of 13 items passed, 308 s
    PASS  slack        36 of 36 items passed, 308 s
    PASS  clocks       16 of 16 items passed, 654 s
    figures: period_ns=0.8 setup_slack_ns=0.014745 hold_slack_ns=0.007592
    clock_latency_ns=0.2985 clock_skew_ns=0.231812 port_skew_ns=0.021578 clock_slew_ps=52.977

The worst slacks of the ECO stage and of sign-off are given in the
following table, in ps.

.. table:: Closure at 800 ps (run r19)

   ==============================  ========  =======  ========  =======
   Build and stage                 Setup SS  Hold SS  Setup FF  Hold FF
   ==============================  ========  =======  ========  =======
   A, routed, before ECO           17.4      6.5      131.8     -2.7
   A, after threshold recovery     15.0      30.1     132.1     7.6
   A, sign-off                     14.7      29.1     137.1     7.6
   B, routed, before ECO           -0.4      15.4     132.6     0.0
   B, after threshold recovery     15.0      26.5     136.5     6.3
   ==============================  ========  =======  ========  =======

Routing took every class of run r18 to positive slack at SS, the complex
multipliers' stages included. Global routing had no overflow in A or B.

2 Spare flops
=============

In A the 47 spare flops joined free-running tree nets after the tree, and
sign-off's clock skew read 231.8 ps against the registers' own spread. In
the first build folder of C, a join rule that took only nets whose arrival
lay inside the registers' spread still left 16 of 45 core_clk spare flops
outside it, since the tree held only 33 free-running core_clk leaves, and
the spares' wires slowed their leaves, so that the registers' spread at the
tree stage rose from 25 to 67 ps. In B the flops joined their clock before
the tree, and the tree builder balanced them: all 49 came inside the
registers' spread at SS (``flow/spare_clock.tcl``)::

    Spare clock: core_clk registers 282.5 to 323.3 ps at SS, 45 spare flops at 289.5 to 323.0 ps, 45 inside
    Spare clock: apb_pclk registers 135.4 to 152.0 ps at SS, 4 spare flops at 144.0 to 146.6 ps, 4 inside

B's tree had 704 core_clk buffers and A's 655; the thread counts differ,
so the 49 sinks' own share is not separated from placement's.

3 The tree's growth
===================

The second build folder of C reran the tree stage alone on run r15's
placement with one input changed at a time. Giving scan_en back its setup
budget, or holding it at 0, left the tree builder's output unchanged at
863 core_clk buffers, so the growth of release 1.2 did not come from
scan_en's timing. The gated register groups of r15's placement spread
wider, 172 um weighted by their registers against 135 um in r13, so the
tree builder reached the gates earlier and padded the rest to match. Of the
work after the builder, the SRAM clock step placed each new buffer at its
SRAM and hung the long wire on a net three or four levels up: one BUFx12f
net took 114 ps in a stage and its registers came up to 90 ps late. Its
buffer now stands beside the tree buffer that it taps past, with the wire
in the estimate (commit 9e70a41). The figures at the tree stage are given
in the following table, on estimated wires at 800 ps, r13's and r15's
trees timed with the same constraints.

.. table:: Tree at the clock-tree stage (run r19, build C)

   ==================================  ===========  ===========  ===========  ===========
   Figure                              r13          r15          before fix   after fix
   ==================================  ===========  ===========  ===========  ===========
   core_clk buffers of the builder     687          863          711          711
   Tree buffers, both clocks           718          896          745          745
   Levels                              7 to 9       8 to 12      8 to 9       8 to 9
   Tree wire (builder)                 27,358 um    31,930 um    25,939 um    25,939 um
   Registers at SS, mean (max)         302.1 (325)  348.0 (379)  317.0 (414)  316.0 (378)
   Registers at FF, mean (max)         175.9 (196)  211.8 (242)  194.7 (278)  194.1 (247)
   SRAM clock pins at SS               256 to 295   310 to 333   278 to 328   255 to 312
   ==================================  ===========  ===========  ===========  ===========

The late registers that remained after the fix came from the spare flops'
joins after the tree, which build B removed. The clock-gate copies of run
r18 also keep each gated group within a 40 um square.

4 Not checked here
==================

Build B was not signed off, and neither build's power or drop was
measured. Build C's figures are from the tree stage alone.
