.. ===========================================================================
.. r31_bus_drivers_routed.rst
.. Fourth drop attempt: the EQ channel's M7 in global routing
.. ===========================================================================

===================================================================
r31: fourth attempt, bus drivers over eight rows and the EQ channel
===================================================================

Run r31 takes run r27's change again (the through-bus drivers staggered
over the top eight rows of the strip, bit modulo 8 in
``flow/bus_place.tcl``) on the design files of commit 585a296, looks for the
cause of the M7 column that stopped run r27 in global routing, and judges
each change at global routing (``make grt`` at six threads). Synthesis gave
the same 47,122 cells as run r25. Global routing did not end without
overflow, so the trial was not routed in detail and sign-off was not run.
Both changes stand in a copy of the design files and are not part of
release 1.4. The region boxes of section 3 were written as follows in
``flow/route_pre.tcl``, in place of the one box::

    set fdxec_eq_x [lmap place [dict get $fdxec_geometry places] {
        if {[lindex $place 0] ne "eq"} continue
        lindex $place 2
    }]
    set fdxec_bus_boxes [list \
        [list [expr {[lindex $fdxec_tracks 0] - 0.1}] [expr {[lindex $fdxec_eq_x 0] + [dict get $fdxec_geometry sram_w]}]] \
        [list [lindex $fdxec_eq_x 1] [expr {[lindex $fdxec_tracks end] + 0.2}]]]
    foreach box $fdxec_bus_boxes {
        lassign $box west east
        set_global_routing_region_adjustment [list $west [dict get $fdxec_geometry sram_y] $east \
            [dict get $fdxec_geometry sram_top]] -layer M7 -adjustment 0.5
    }

1 The column of run r27
=======================

The trial repeats run r27's global routing exactly: 6,195 tracks over in
the first routes, and six M7 edges one track over at the end, in the EQ
channel at x 152.19 to 152.76 um and y 73.53 to 76.95 um::

    [INFO GRT-9038] Overflow of the first routes: 6195 tracks on 3864 gcell edges, 471 edges short of tracks.
    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

The router's guides put three nets on M7 in that column, as listed in the
following table. Each is a repair net of the equalizer or rotator logic
that stands in the channel, and each runs 20 to 50 um north and south
inside it, which the router lays on M7, its vertical layer of least
resistance. None is a bus, strip or clock net.

.. table:: Nets on M7 in the column of run r27

   ============  ====================================  ===================  ==============================================
   Net           Driver                                Driver at (um)       Loads
   ============  ====================================  ===================  ==============================================
   ``net10121``  ``rebuffer10129`` (INVx4)             (152.40, 46.31)      ``rebuffer11606`` and two AO32 of
                                                                            ``u_equalizer.u_phase_tap``, y 87.1 to 96.5 um
   ``net1532``   ``rebuffer1540`` (BUFx3)              (151.29, 47.66)      two repair buffers at y 92.2 and 92.7 um, and
                                                                            the SI pin of ``u_rotator.tap[14]``
   ``net2340``   ``rebuffer2348`` (BUFx3)              (152.75, 65.48)      five loads, y 65.7 to 99.2 um, among them
                                                                            AO332 and FAx1 of ``u_phase_tap``
   ============  ====================================  ===================  ==============================================

2 Cause
=======

``flow/route_pre.tcl`` holds back half of M7 over the bus tracks with one
region box, from the first bus track to the last. The EQ pair carries its
65 tracks on each SRAM, so the box also covers the whole EQ channel
between them (x 147.34 to 169.64 um), which holds no bus track. There M7
keeps three tracks a gcell, where the EC and EG channels keep six. The
M7 use of the three channels over the SRAM row is given in the following
table, in gcell edges by the number of nets that cross them.

.. table:: M7 use in the channels over the SRAM row

   =============================  ======  ======  ======  ======  ======  ======
   Build                          1 net   2 nets  3 nets  4 nets  5 nets  6 nets
   =============================  ======  ======  ======  ======  ======  ======
   EQ channel, r25's placement    2,979   4,488   1,866   0       0       0
   EQ channel, r27's placement    3,001   4,547   1,679   0       0       0
   EQ channel, r27's, build A     2,796   3,353   2,378   927     250     19
   EC channel, r27's placement    2,355   3,258   2,583   1,475   528     28
   EG channel, r27's placement    2,489   3,104   2,540   1,566   597     13
   =============================  ======  ======  ======  ======  ======  ======

With one box the EQ channel runs full on M7 on 1,700 to 1,900 edges in
either placement, so a single edge one short of its neighbours' capacity
overflows. The stagger itself adds no demand there. The drivers stand in
rows y 41.85 to 44.01 um at their track x, under the SRAMs, and the channel
holds the same cells in both placements (6,510 against 6,513 over the
SRAM row, 508 in its south mouth). Because ``flow/bus_place.tcl`` runs
between the two global placements, the stagger reshuffles the channel's
repair nets, and in run r27's placement three of them share one column
over six edges whose capacity is two. The same column carries three nets on
170 other edges without overflow, and no M7 shape of the grid or of a cell
lies in it, so why those six edges hold one track less was not found.

3 The change
============

Each EQ SRAM now gets a box of its own. Its outer end stays where the one
box ended, and its inner end is the SRAM's edge at the channel, so the
channel keeps the platform's M7 reserve alone. The builds are listed in the
following table. A to C are the project's flow at six threads, and the
placement of each is that of run r25 (two rows) or of run r27 (eight rows).

.. table:: Global routing by build

   =====  ==========  ==========================================  ====================  ========  ==========================================
   Build  Placement   M7 region boxes (x, um)                     First-route overflow  Overflow  Edges left
   =====  ==========  ==========================================  ====================  ========  ==========================================
   r25    two rows    130.16 to 185.37                            6,823 tracks          0
   r27    eight rows  130.16 to 185.37                            6,195 tracks          6         M7, EQ channel (section 1)
   A      eight rows  130.16 to 147.34 and 169.64 to 185.37       5,551 tracks          1         M6 at x 154.47 um, y 62.70 to 63.27 um
   B      two rows    as A                                        6,233 tracks          0
   C      eight rows  130.16 to 142.74 and 172.78 to 185.37       5,860 tracks          20        M7, the bottom gcell row of the east
                      (each half's tracks alone)                                                  box, x 173.28 to 184.68 um
   D      eight rows  127.01 to 147.34 and 169.64 to 189.97       5,545 tracks          1         as A
                      (each SRAM's outline)
   E      two rows    as D                                        6,227 tracks          1         vertical, x 280.44 um, y 55.29 um
   =====  ==========  ==========================================  ====================  ========  ==========================================

The change (build A) clears the EQ channel. Its M7 there now carries up to
six nets a gcell like the other channels, the first routes are 644 tracks
lighter, and run r25's placement still routes without overflow (build B)::

    A  [INFO GRT-9038] Overflow of the first routes: 5551 tracks on 3382 gcell edges, 429 edges short of tracks.
    A  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    B  Global-route overflow: 0

On run r27's placement one M6 edge is left one track over, with free
tracks. It lies on the channel's inner VDD strap (x 154.04 to 155.64 um),
whose via stacks put a pad on M6 at every VDD rail, and four local nets of
``u_equalizer.u_phase_tap`` (``_1833_``, ``net10125``, ``net1517`` and
``net5629``, each with pins on both sides of the strap) cross it in one
gcell row, while the two rows above are free. With one box three of them
crossed there. The crossings of the four channel straps did not move from
M4 to M6 with the change (2,843 and 1,703 against 2,859 and 1,733 edge
crossings), so the edge is not a new load on M6 but the router's last
round stopping one track short, of the kind that run r24 met on M6. No
change was found that clears it with a reason of its own, so the flow's
overflow check stops the build here, and detailed routing was not run.

Boxes that end at the bus tracks (build C) leave the channel's M7 free
too, but the bottom gcell row of the east box then keeps two M7 tracks a
gcell for the three bus nets there. In global routing alone, without
timing and with the east box alone, that row overflowed with the box's
west end at 169.87, 170.43, 171.0 or 172.78 um, and not at 169.64, 169.85
or 172.0 um. Inside the region the bus nets take all three M7
tracks a gcell over the SRAMs (5,841 edges over EQ bank 0), so the box
leaves no M7 to other nets there, and any track that the router takes
off its bottom row overflows.

4 Drop and timing
=================

The drop figures are given in the following table beside those of runs r25
and r27. Run r31 read none, because its layout was not routed.

.. table:: Drop of the fourth attempt

   ======  ====  ===================================  ====================================  ==========  =======
   Grade   Net   r25                                  r27                                   r31         Target
   ======  ====  ===================================  ====================================  ==========  =======
   1.25    VDD   1.23%, ``u_thru._0680_``             0.91%, ``clkbuf_leaf_12_core_clk``    not read    1.20%
                 (136.92, 44.01)                      (195.05, 217.89)
   1.25    VSS   1.06%, ``u_thru._0851_``             0.98%, ``clkbuf_leaf_5_core_clk``     not read    1.03%
                 (179.36, 43.74)                      (14.15, 24.30)
   1.125   VDD   1.10%, as at 1.25 GHz                0.83%, as at 1.25 GHz                 not read    2.0%
   1.125   VSS   0.96%, as at 1.25 GHz                0.89%, as at 1.25 GHz                 not read    2.0%
   ======  ====  ===================================  ====================================  ==========  =======

The ECO stage was not run, so the layout has no slack to set against run
r25's (setup +15.0 ps at SS, hold +1.0 ps at FF at 800 ps). After the
repair of global routing, on its estimated wires, build A met setup by
8.5 ps and hold by 0.6 ps. It holds 55,857 cells and 942 spare cells at
that stage, against 55,466 for build B.

5 Not checked
=============

- Detailed routing, the ECO stage, sign-off's drop and power at both
  grades and its DRC were not run, because global routing of the trial
  ended with one M6 edge over.
- Why the six edges of section 1 and the bottom row of build C's east box
  hold one M7 track less than their neighbours was not found. The router's
  handling of region boxes decides it, and the change keeps the east box
  on the side of the boundary that routed (169.64 um against 169.87 um).
- The change was judged on two placements only.
