.. ===========================================================================
.. r02_restaged.rst
.. Placement after the multipliers were re-staged
.. ===========================================================================

=====================================
r02: re-staged multipliers, placed
=====================================

The re-staged RTL at commit b707ec8 (COEF_W 18) synthesized to 43,069
cells, 6,878 flip-flops and 130 clock gates, with SLVT cells at 11% of the
total. It was placed from a clean rebuild on the 314.5 x 235.7 um core.

The placed worst setup slack at SS was +17.3 ps and the total negative slack
0. The five worst paths, each one product-sum stage of 23 to 29 logic
cells, were:

.. code-block:: text

    17.3  g_field[2].u_field.parity[2]  ->  u_rotator.u_tap_rotation.im_sum_q[12]
    18.2  u_gradient.g_residual[17].r_q[40]  ->  u_gradient.u_tap_gradient.im_sum_q[32]
    20.9  u_rotator.cos_s4[4]  ->  u_rotator.u_echo_rotation.re_sum_q[11]
    21.8  u_equalizer.tap_s10[12]  ->  u_equalizer.u_equalize.im_sum_q[33]
    21.8  u_gradient.phasor[30]  ->  u_gradient.u_error_phase.im_sum_q[20]

A trial of the clock tree on this placement gave +2.9 ps of setup slack
and +10.2 ps of hold slack, with 270 to 295 ps of core_clk insertion and
25 ps of skew.

The cell count set the coefficient width (run r03).
