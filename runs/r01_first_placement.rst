.. ===========================================================================
.. r01_first_placement.rst
.. First synthesis and placement of the full block
.. ===========================================================================

==================================
r01: first synthesis and placement
==================================

The first full-size synthesis of the RTL (commit 454771e with uncommitted
RTL edits of the same hour, COEF_W 18) gave 38,802 cells, 6,272 of
them flip-flops and 124 clock gates. The designed floorplan, the power grid
and the scan flops were in, and the design was placed on the outline derived
from 54% utilization.

The placed worst setup slack at SS was -204.9 ps, with a total of
-17,184 ps. The failing paths ran through the complex multipliers, whose
products, sums and rounding did not fit one cycle each.

Fix (commit a0a4c7e): every complex product now takes three stages, Booth
partial products reduced to carry-save rows, a parallel-prefix sum, and
rounding and saturation in the stage that uses the result. The bank select
moved into the rotation product stage, the echo rounding into the residual
and the equalizer rounding into the slicer, so the tone latency stayed at
13 cycles. Synthesis then estimated the clock met. The stall copies and
other equal registers were kept by name in synthesis. The result is run
r02.

Not checked in this run: the clock tree, routing and hold.
