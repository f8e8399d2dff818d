.. ===========================================================================
.. r03_coef_width.rst
.. Coefficient width set from the cell count
.. ===========================================================================

======================================
r03: coefficient width 19, placed
======================================

The specification accepts a coefficient width of 16 to 19 bits, set after
trial synthesis to come nearest to 50,000 cells. Run r02 gave 43,069 cells
at 18 bits. At 19 bits (commit 2dc12dc) synthesis gave 43,549 cells, so 19
is the width nearest the estimate, and the planned 50,000 is not reached at
any accepted width. The testbench passes every run on vectors written for
19 bits.

The 19-bit netlist was placed on the same floorplan script. The placed worst
setup slack at SS is +19.8 ps, the total negative slack 0, and SLVT cells
are 13.4% of the placed cells. The worst paths are again product-sum stages:

.. code-block:: text

    19.8  u_equalizer.z_s13[22]  ->  u_equalizer.pilot_error_s14[12]
    21.4  u_gradient.ec_s17[36]  ->  u_gradient.u_tap_gradient.re_sum_q[30]
    21.5  u_rotator.sin_s4[6]  ->  u_rotator.u_echo_rotation.im_sum_q[10]
    22.4  u_rotator.cos_s4[2]  ->  u_rotator.u_tap_rotation.re_sum_q[8]

.. image:: images/r03_placed.png

The message of commit 2dc12dc quotes +17.3 ps for the 19-bit placement.
That figure was read from the 18-bit placement, because the flow's make
rule did not redo the placement when the netlist changed. The slack above is
from the 19-bit placement itself.
