.. ===========================================================================
.. r24_grid_trial.rst
.. Drop causes of release 1.3, and the first grid trial
.. ===========================================================================

=========================================================
r24: drop causes of release 1.3, and the first grid trial
=========================================================

Run r24 reads why the static drop of release 1.3 (run r22) doubled from
release 1.2 (run r16), lays out the whole first change of release 1.4 with
``make eco`` at six threads, and reads sign-off's power and drop on it at
both grades (``signoff run ... --only ir,power`` with its own ``--out``).
The change is that of commits 149534f to ccf6eae (straps of the missing
net at both core edges, clock and port drivers kept off open rail ends,
the 12 um through-bus strip and synchronizer groups), built before they
were committed and with two differences: one through-bus region across
the EQ channel's mouth, and no spread of large clock drivers.
Several builds (A to G) then looked only at global routing.

.. image:: images/r24_drop.png

1 Why the drop doubled
======================

The grid of r16 and r22 is the same: the same rows, M9 straps and 11,666
stack places. The drop rose because release 1.3's tree put more and larger
clock buffers on rail stretches fed from one side. The tables come from
``make drop-spots`` (``scripts/drop_spots.py``) on each run's drop and
power tables. Drop, current and distances of the worst points are listed
in the following table (1.125 GHz unless named).

.. table:: Worst drop points of runs r16 and r22, at 1.125 GHz

   ===  ===  =======  =========================================  ===========  =======  =================================================
   Run  Net  mV       Point (um)                                 Past stack   Load     Largest loads past the stack
   ===  ===  =======  =========================================  ===========  =======  =================================================
   r16  VDD  8.37     ``hold13770`` (2.38, 27.27), west band     17.03 um     31.0 uA  one BUFx12f (``clkbuf_0_u_staging__0443_``,
                                                                                       22.1 uA) 13.2 um past the stack
   r22  VDD  15.17    ``input290`` (2.32, 22.41), west band      17.09 um     60.6 uA  two BUFx8 gated-clock roots
                                                                                       (``clkbuf_0_u_staging__0441__copy1``, ``copy2``,
                                                                                       10 uA each) 11.6 to 13.6 um past the stack
   r16  VSS  7.20     ``sram_clock_buffer_9`` (293.00, 211.14)   4.93 um      43.2 uA  an SRAM clock buffer and a BUFx12f at a channel
                                                                                       rail end
   r22  VSS  8.72     ``clkbuf_leaf_4_core_clk`` (103.95,        4.77 um      73.0 uA  the BUFx12f leaf (35.0 uA) 0.70 um from the rail
                      193.32), EC channel                                              end, and ``sram_clock_buffer_2`` (BUFx8, 29.1 uA)
                                                                                       beside the tree buffer it taps
   ===  ===  =======  =========================================  ===========  =======  =================================================

At 1.25 GHz the same points of run r22 read 16.54 mV (2.36%) and 9.69 mV
(1.38%). In run r16 the stretch of r22's worst VDD point carried 25.1 uA
and no clock buffer (5.12 mV), and that of its worst VSS point 1.5 uA
(0.45 mV).

The level-5 buffer ``clkbuf_5_2__f_core_clk`` (5.5 uA), named in release
1.3's specification as the cause, stands on the rail one row below the
worst VDD point, where it reads 13.1 mV beside a BUFx12f leaf (13.0 uA).
Port buffers draw 0.7 to 0.8 uA each. In the through-bus first-stage strip
under EQ bank 0 the stacks stand 18.73 um apart, and its worst points lie
at the bus-driver inverters (6.23 mV at 1.125 GHz in r22, 6.31 mV in r16),
so the strip did not raise the drop from r16 to r22. The drop along each
open stretch divided by current times distance gives 18 to 28 ohm per um
of M1 and M2 rail.

1.1 VDD at the west core edge
-----------------------------

XH bank 0 stands at the west core edge and carries its VSS strap 2 um from
its west edge (x = 3.08 um) and its VDD strap 2 um from its east edge
(x = 19.41 um). In the south and north bands the VDD rails therefore run
18.33 um from the last VDD stack to the core edge at x = 1.08 um, fed from
one end. The VSS rails there have a stack 2 um from the edge.

At r22's worst VDD point the rail at y = 22.41 um carries 30 cells with
60.6 uA at 1.125 GHz (run r22). In run r16 the same stretch carried 28 cells
with 25.1 uA and read 5.12 mV at (2.322, 22.41). The difference is clock
buffers, which stand 11.6 to 13.6 um past the stack in run r22, where run
r16 had no clock buffer on this stretch or on the one at y = 19.71 um. The largest loads on the stretch
are listed in the following table (1.125 GHz).

.. table:: Largest loads on the VDD rail at y = 22.41 um, x = 1.08 to 19.41 um, at 1.125 GHz

   ===  =====================================  ===================  ======  ========  ==========
   Run  Instance                               Master               x (um)  Current   Past stack
   ===  =====================================  ===================  ======  ========  ==========
   r22  clkbuf_0_u_staging__0441__copy2        BUFx8_ASAP7_75t_L    7.776   10.03 uA  11.63 um
   r22  clkbuf_0_u_staging__0441__copy1        BUFx8_ASAP7_75t_L    5.778   9.74 uA   13.63 um
   r22  clkbuf_leaf_2_u_echo__0551_            BUFx4_ASAP7_75t_L    16.065  5.83 uA   3.34 um
   r22  clkbuf_leaf_77_core_clk                BUFx4_ASAP7_75t_L    6.885   5.16 uA   12.53 um
   r22  clkbuf_0_u_staging__0431_              BUFx4_ASAP7_75t_L    7.479   4.56 uA   11.93 um
   r22  u_staging.u_rx_head_gate.u_cell_copy1  ICGx2_ASAP7_75t_SL   4.833   2.76 uA   14.58 um
   r16  u_staging.rx_head[17]$_DFF_P_          SDFHx1_ASAP7_75t_R   6.237   2.33 uA   13.17 um
   r16  u_staging.received[15]$_DFF_P_         SDFHx1_ASAP7_75t_R   8.991   2.29 uA   10.42 um
   r16  u_staging.received[14]$_DFF_P_         SDFHx1_ASAP7_75t_R   7.695   2.26 uA   11.71 um
   r16  input442                               HB1xp67_ASAP7_75t_R  1.566   0.76 uA   17.84 um
   ===  =====================================  ===================  ======  ========  ==========

The level-5 clock buffer clkbuf_5_2__f_core_clk (BUFx4, origin 1.512,
19.710 um) does stand on an open VDD end, 17.71 um past the stack, but on
the rail at y = 19.71 um, one row below the worst rail. It draws 5.46 uA at
1.125 GHz (run r22), and beside it clkbuf_leaf_75_core_clk (BUFx12f) draws
12.99 uA at 17.20 um. That rail carries 48.6 uA and reads 13.12 mV at
1.125 GHz and 14.39 mV at 1.25 GHz (run r22), against 19.4 uA and 4.90 mV
in run r16. It is the second worst VDD rail and not the worst, although
release 1.3's specification (section 7.4) placed the worst VDD point
beside this buffer. The worst rail is loaded by
the gated-clock buffers of u_staging listed above. The port buffers
(input288 to input299, HB1xp67) draw 0.7 to 0.8 uA each and mark the end of
the rail. Port buffers of the same kind stood there in run r16 (input435 to
input450).

Run r16's own worst VDD point is the same case at half the load: one
BUFx12f (clkbuf_0_u_staging__0443_, 22.14 uA) stood 13.15 um past the stack
on the rail at y = 27.27 um. In run r22 two rails of the open end carry
48.6 uA and 60.6 uA at 1.125 GHz, each with two or more clock buffers more
than 11 um past the stack, so the rail moment rose from 344 to 610 uA um
and the drop from 8.37 to 15.17 mV.

1.2 VSS in the EC channel
-------------------------

The rails in the channel between the EC SRAMs run from x = 86.40 to
104.652 um. Their last VSS stack is at x = 99.178 um (the channel's inner
VSS strap), so the east 5.47 um are fed from one end. In run r22
clkbuf_leaf_4_core_clk (BUFx12f) stands with its VSS terminal 0.70 um from
the rail's end and 4.77 um past the stack. On the same rail beside it stands
sram_clock_buffer_2 (BUFx8, the clock buffer of EC bank 0's SRAM), 4.61 um
past the stack, which draws almost as much current. The loads of the
stretch are listed in the following table (1.125 GHz).

.. table:: Loads on the VSS rail at y = 193.32 um, x = 99.18 to 104.65 um, at 1.125 GHz

   ===  ===============================  ===================  =======  ========  ==========
   Run  Instance                         Master               x (um)   Current   Past stack
   ===  ===============================  ===================  =======  ========  ==========
   r22  clkbuf_leaf_4_core_clk           BUFx12f_ASAP7_75t_L  103.950  35.02 uA  4.77 um
   r22  sram_clock_buffer_2              BUFx8_ASAP7_75t_L    103.788  29.11 uA  4.61 um
   r22  clkbuf_leaf_163_core_clk         BUFx4_ASAP7_75t_L    100.035  7.25 uA   0.86 um
   r22  three other cells                                              1.63 uA
   r16  u_gradient.ec_write_s16$_DFF_P_  SDFHx1_ASAP7_75t_R   103.545  1.31 uA   4.37 um
   r16  five other cells                                               0.20 uA
   ===  ===============================  ===================  =======  ========  ==========

In run r16 this stretch carried 1.5 uA and read 0.45 mV at (103.95,
193.32). sram_clock_buffer_2 then stood at (86.616, 211.140), and no tree
buffer stood on the stretch. Release 1.3 places each SRAM clock buffer
beside the tree buffer that it taps past, so the two largest buffers of the
channel now share one rail end. Run r16's worst VSS point was already such a
pair at the east end of another channel: sram_clock_buffer_9 (25.91 uA)
and clkbuf_8_6__f_core_clk (17.26 uA), 4.93 and 4.45 um past the last VSS
stack, 43.2 uA in all. At the same grade the load of the worst stretch rose
from 43.2 to 73.0 uA. The drop at the stack at x = 99.178 um rose as well,
from 0.39 mV (run r16) to 3.06 mV (run r22).

1.3 Through-bus strip under the EQ pair
---------------------------------------

The through-bus first stage, skid register and bus drivers are placed in
the 6 um of rows at y = 38.416 to 44.416 um under the EQ pair. Under EQ
bank 0 (x = 127.008 to 147.338 um) the VSS rails have stacks at x = 127.808
and 146.538 um, 18.73 um apart, and the VDD rails at 129.808 and 144.538 um.
The strip's worst points are compared in the following table.

.. table:: Worst VSS points of the through-bus strip (runs r22 and r16)

   ===========================  =============  ==============  ==============
   Place                        r22, 1.25 GHz  r22, 1.125 GHz  r16, 1.125 GHz
   ===========================  =============  ==============  ==============
   First stage under EQ bank 0  2.51 mV        2.26 mV         2.51 mV
   First stage, whole strip     2.92 mV        2.63 mV         2.51 mV
   All cells under EQ bank 0    6.92 mV        6.23 mV         6.31 mV
   All cells under EQ bank 1    7.81 mV        7.03 mV         6.76 mV
   ===========================  =============  ==============  ==============

The first-stage flops (u_thru.first_*) reach 2.51 mV at most under EQ bank 0
(first_data[17] at 136.809, 40.500 um in run r22, first_data[20] at 136.485,
41.040 um in run r16), and the whole strip's worst first-stage point in run
r22 lies under EQ bank 1 (first_data[111], 180.117, 41.040 um). The strip's
worst VSS drop is at the bus-driving inverters (INVx3, in the rows at
y = 43.47 to 44.01 um) near the middle between the two stacks, 8.73 um from
the nearer one. That rail carries 80.0 uA at 1.125 GHz in run r22 and
77.8 uA in run r16. The strip is a spot of about 1% of the supply, but at
the same grade it changed by less than 0.3 mV between the releases, so it
takes no part in the rise. Its worst point lies at the bus drivers and not
at the first stage, and the first stage is worse under EQ bank 1 than under
bank 0 in run r22.

2 The trial
===========

Sign-off's figures of the trial are given in the following table, beside
those of release 1.3.

.. table:: Drop of the first trial against release 1.3

   ======  ====  ==============  ==================================  =============  ==============================
   Grade   Net   r22             r24                                 Target         Point of r24
   ======  ====  ==============  ==================================  =============  ==============================
   1.25    VDD   2.36%           1.34% (9.35 mV)                     1.20%          ``clkbuf_leaf_15_core_clk``
                                                                                    (137.11, 32.13)
   1.25    VSS   1.38%           1.32% (9.25 mV)                     1.03%          ``sram_clock_buffer_6``
                                                                                    (201.96, 217.62)
   1.125   VDD   2.17%           1.20% (8.43 mV)                     1.34%, 2.0%    as at 1.25 GHz
   1.125   VSS   1.25%           1.20% (8.37 mV)                     1.32%, 2.0%    as at 1.25 GHz
   ======  ====  ==============  ==================================  =============  ==============================

::

    PASS  power        4 of 4 items passed, 504 s
    PASS  ir           2 of 2 items passed, 819 s
    drop/VDD 1.3356 % (at most 3), 9.35 mV at clkbuf_leaf_15_core_clk (137.106, 32.13)
    drop/VSS 1.321 % (at most 3), 9.25 mV at sram_clock_buffer_6 (201.96, 217.62)
    figures: power_mw=124.21

Both spots now lie between two stacks. The VDD rail at y = 32.13 um, just
below the 12 um strip under EQ bank 0, carries 138 uA on its 14.7 um span
(``clkbuf_leaf_15``, 22.1 uA, three BUFx8 leaves and the strip's gated-
clock buffers), which the strip's region keeps out of its rows. The VSS
rail in the north band over EG bank 0 carries ``sram_clock_buffer_6``
(30.3 uA) beside ``clkbuf_leaf_58_core_clk`` (22.5 uA), 10 um from the
stacks on a 21.3 um span. The open rail ends no longer appear: no clock or
port driver stands on one after the ECO stage. Run r25 adds the spread of
large clock drivers over the rail spans.

The ECO stage met setup by 13.1 ps at SS and hold by 3.1 ps at FF at
800 ps, and added 10 cells.

3 Global routing
================

Global routing of the trial ended with one M6 edge one track over its
adjusted capacity, with free tracks. The trial was routed past it to read
the drop (the overflow check was set aside by hand for this build only),
and detailed routing ended clean. Builds A to G, each placed and globally
routed alone at two to four threads, looked for the cause. Build A, at
two threads, gave the trial's figures exactly.

.. table:: Global routing of the trial's builds

   =====  ============================================  ====================  ========
   Build  Change against the trial                      First-route overflow  Overflow
   =====  ============================================  ====================  ========
   trial  (none)                                        8,214 tracks          1
   A      none, at two threads                          8,214 tracks          1
   B      no keep-off                                   7,863 tracks          1
   C      strip 6 um deep                               4,505 tracks          0
   D      south strip over the EQ SRAMs alone           5,627 tracks          1
   E      as D, each box narrowed to its bus tracks     5,661 tracks          3
   F      as D, and keep-off reach 2.5 um               4,315 tracks          1
   G      as D, and the north region split too          7,056 tracks          0
   =====  ============================================  ====================  ========

The strip's region crossed the mouth of the EQ channel, and 12 um of it
took the room that the channel's nets turn through. Splitting both
through-bus regions over the two SRAMs (build G) is kept. The edges left
over in B, D, E and F were on M6, whose tracks the grid's stack
pads thin by a third. A 0.20 reserve on M6 in place of 0.25, tried on run
r25's placement, cleared it (overflow 0 against 1).

4 Not checked
=============

The trial ran no whole sign-off, and its timing was read by the ECO stage
alone. Builds A to G were not routed in detail.
