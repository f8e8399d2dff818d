.. ===========================================================================
.. runs.rst
.. Table of the layout runs of the receive port
.. ===========================================================================

=========================
Mactra-FDXEC: run table
=========================

Each run that decided something has a record of its own in this folder. The
figures are at the SS corner with 5% OCV and the specification's
uncertainty, as the flow's own timing reports give them after the stage
reached. The cell count is the synthesized netlist's, before scan, taps and
repair. The runs are listed in the following table.

.. table:: Runs

   ===  ================  ==========  ========  =============  =========  ========  =====  ===========  ===========
   Run  Commit            Stage       COEF_W    WNS (ps)       TNS (ps)   Hold      GR     DRC          Cells
   ===  ================  ==========  ========  =============  =========  ========  =====  ===========  ===========
   r01  454771e + edits   placement   18        -204.9         -17,184    not run   --     --           38,802
   r02  b707ec8           placement   18        +17.3          0          not run   --     --           43,069
   r03  2dc12dc           placement   19        +19.8          0          not run   --     --           43,549
   r04  2999e0c           sign-off    19        +25.1          0          +8.1      0      0            43,549
   r05  2999e0c           own checks  19        --             --         --        --     --           43,549
   r06  06cb4cc           sign-off    19        +46.0          0          +14.8     0      0            44,686
   r07  d897f4a           own checks  19        +33.2          0          +16.8     0      --           44,742
   r08  14010f1           sign-off    19        +26.4          0          +15.1     0      0            44,742
   r09  c9533ce           clean run   19        +26.4          0          +15.1     0      0            44,742
   r10  c9533ce           release     19        +26.4          0          +15.1     0      0            44,742
   r11  e3810bf           analysis    19        +26.4          0          +15.1     0      0            44,742
   r12  10a264f           sign-off    19        +4.3           0          +3.4      0      0            44,742
   r13  463e44f           clean run   19        +9.4           0          +2.6      0      0            44,742
   r14  0c0af07           release     19        +9.4           0          +2.6      0      0            44,742
   r15  109410a           base        19        +15.4          0          +2.0      0      0            44,742
   r16  d0b62cb           clean run   19        +15.4          0          +2.0      0      0            44,691
   r17  d0b62cb           release     19        +15.4          0          +2.0      0      0            44,691
   r18  0397b8f           clock tree  19        -115.3         --         not run   --     --           --
   r19  60b33c3           timing      19        +14.7          0          +7.6      0      --           47,122
   r20  3c7b225           analysis    19        +15.2          0          +2.3      0      --           44,691
   r21  555b965           layout      19        +13.3          0          +3.5      0      --           47,122
   r22  2aa6666           clean run   19        +13.3          0          +3.5      0      0            47,122
   r23  2aa6666           release     19        +13.3          0          +3.5      0      0            47,122
   r24  ccf6eae + edits   grid trial  19        +13.1          0          +3.1      1      --           47,122
   r25  ce81ee5           layout      19        +15.0          0          +1.0      0      --           47,122
   r26  c4b074e           clean run   19        +15.0          0          +1.0      0      15           47,122
   r27  c4b074e + edit    grid trial  19        +15.2          0          +1.6      6      --           47,122
   r28  681855a           grid patch  19        +15.0          0          +1.0      0      0            47,122
   r29  585a296           clean run   19        +15.0          0          +1.0      0      0            47,122
   r30  d52fb0c           layout      19        +15.1          0          +1.6      0      --           47,122
   r31  585a296 + edits   grid trial  19        --             --         not run   1      --           47,122
   r32  d52fb0c           clean run   19        +15.1          0          +1.6      0      0            47,122
   r33  d52fb0c           DRC draw    19        --             --         --        --     0            47,122
   r34  d52fb0c           release     19        +15.1          0          +1.6      0      0            47,122
   ===  ================  ==========  ========  =============  =========  ========  =====  ===========  ===========

GR is the global-route overflow and DRC the count of sign-off's DRC deck,
both only after routing. From r04 on the slack is sign-off's, with
extracted parasitics, setup at SS and hold at FF. The routed block of r04
has 53,536 placed cells (scan flops, clock tree, repair and hold buffers),
56.1% utilization of the frozen core, and 489 mm of signal wire.

Run r11 analyses a rebuild of r08's layout, and its slacks are r08's. Run
r12 failed sign-off on port skew (67.7 ps against 44.45 ps at SS); its
trials are listed in its record. Run r13 is release 1.1's layout, built and
signed off from a clean checkout, and r14 the release run on its build.

Run r15 is the base of release 1.2, with its spare cells, signed off on its
own configuration; its record lists the trials that led to it, among them
a sign-off that failed by 7.9 ps of setup (trial D). Run r16 rebuilt that
base from a clean checkout, made the metal change of release 1.2 on it and
signed off the release, and r17 is the release run on r16's build. The
cell count of r16 and r17 is the changed RTL's synthesis, which the
equivalence check compares with the layout; the layout's logic is the
base's, 44,742 cells before scan.

Release 1.3 runs at 800 ps from r18 on; r20 alone times release 1.2's
layout at 889 ps. Run r18 is a trial of the released RTL at placement and
behind the tree, whose worst slack is that of the paths from input ports
into clock gates' enables before the changes of its record; its cell count
was not kept. Run r19 routes the RTL and flow of r18's last change, with
sign-off's timing groups alone. Run r20 runs the changed ECO stage on run
r16's routed base and times its result by sign-off. Run r21 is the layout
of release 1.3, whose sign-off timing was read on an earlier build of
the same design files with the same final DEF (its record). Run r22 is release 1.3's layout built and signed off at both grades from
a clean checkout; its row gives the 1.25 GHz grade, and at 1.125 GHz the
same layout has +102.3 ps of setup and the same hold.
Run r23 is the release run of each grade on r22's build.

Release 1.4 runs at 800 ps and is signed off at both grades; the rows give
the 1.25 GHz grade. Runs r24 and r27 are trials of the drop, routed past
one and six global-route edges over their adjusted capacity to read
sign-off's drop, with the ECO stage's timing; r24 was built from the
design files of commit ccf6eae with one through-bus region across the EQ
channel's mouth and without the spread of large clock drivers, and r27 from those of commit c4b074e with the through-bus
drivers over eight rows, which release 1.4 does not keep. Run r25 is the
layout of release 1.4 with the ECO stage's timing, and r26 built it from a
clean checkout and failed sign-off's DRC on the west edge strap's via
stacks (15 markers), its timing being sign-off's. Run r28 adds the M7 pads
of the ECO stage to run r25's layout and runs sign-off's DRC and routing
checks with two draws. Run r29 rebuilt run r28's layout from a clean checkout and
signed it off at both grades, but three of the project's own checks
failed, among them the four-state reset check on a scan chain's end, so it
is not the release. Run r30 is the layout of release 1.4 with the new chain
ends and the drivers held off the rail ends, with the ECO stage's timing,
and r32 built it from a clean checkout and signed it off; its row gives
sign-off's timing. Run r31 is a fourth trial of the drop, stopped at
global routing with one edge over. Run r33 is sign-off's DRC in a second
draw of windows on run r32's GDS, and r34 the release run of each grade
on run r32's build.
