.. ===========================================================================
.. r27_bus_drivers_trial.rst
.. Third grid attempt: the bus drivers staggered over eight rows
.. ===========================================================================

===============================================
r27: third attempt, bus drivers over eight rows
===============================================

Run r27 is the third attempt at the drop of the 1.25 GHz grade. Run r25
left both worst points among the through-bus drivers, which
``flow/bus_place.tcl`` lines up with their M7 tracks in the two rows just
under the EQ SRAMs, so that one rail span under EQ bank 0 carried 146 uA.
Run r27 staggers the drivers over the top eight rows of the strip (bit
modulo 8, as the second-stage registers over the SRAMs already are), so
that each rail of the strip carries about a quarter of that current. The
change is one line of ``flow/bus_place.tcl`` in a copy of the design files
of commit c4b074e; it is not part of release 1.4. The layout was built with
``make eco`` at six threads, and sign-off read power and drop at both
grades (``--only ir,power``).

.. image:: images/r27_drop.png

1 Drop
======

The figures are given in the following table beside those of the landed
layout (runs r25 and r26).

.. table:: Drop of the third attempt

   ======  ====  ==============  ================  =======  ==========================================
   Grade   Net   r25, r26        r27               Target   Point of r27
   ======  ====  ==============  ================  =======  ==========================================
   1.25    VDD   1.23%           0.91% (6.39 mV)   1.20%    ``clkbuf_leaf_12_core_clk`` (195.05,
                                                            217.89), north band over EG bank 0
   1.25    VSS   1.06%           0.98% (6.84 mV)   1.03%    ``clkbuf_leaf_5_core_clk`` (14.15, 24.30),
                                                            south band over XH bank 0
   1.125   VDD   1.10%           0.83% (5.78 mV)   2.0%     as at 1.25 GHz
   1.125   VSS   0.96%           0.89% (6.20 mV)   2.0%     as at 1.25 GHz
   ======  ====  ==============  ================  =======  ==========================================

::

    drop/VDD 0.913 % (at most 3), 6.39 mV at clkbuf_leaf_12_core_clk (195.048, 217.89)
    drop/VSS 0.97671 % (at most 3), 6.84 mV at clkbuf_leaf_5_core_clk (14.148, 24.3)

The strip no longer sets the drop at either grade, and every drop target
of release 1.4 is met on this layout. The worst points are clock leaf
buffers between stacks again.

2 Why it is not the release
===========================

Global routing ended with six M7 edges each one track over the adjusted
capacity, with free tracks (6,195 tracks over in the first routes), so
the flow's overflow check stopped the build. The six edges form one M7
column in the EQ channel (x 152.2 to 152.8 um, y 73.5 to 77.0 um), where
global routing keeps half of M7 for the bus tracks over the EQ pair; why
the staggered drivers added M7 demand there was not found. The trial was
routed past the check by hand to read the drop, and detailed routing ended
clean. The ECO stage met setup by 15.2 ps at SS and hold by 1.6 ps at FF
at 800 ps. Clearing that column, laying the block out again and signing
it off from a clean checkout did not fit in the time of release 1.4,
which therefore lands run r25's layout (run r26) with its drop of 1.23%
and 1.06% at 1.25 GHz on the pending list.

3 Not checked
=============

No whole sign-off and no timing other than the ECO stage's were run on
this layout, and its views were not written.
