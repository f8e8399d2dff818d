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
The change is the design files of commit 149534f and its two successors:
straps of the missing net at both core edges, clock and port drivers kept
off open rail ends, the 12 um through-bus strip, and synchronizer groups.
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
