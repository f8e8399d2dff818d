.. ===========================================================================
.. r05_own_checks.rst
.. The project's own checks on the routed block
.. ===========================================================================

======================================
r05: own checks on the routed block
======================================

The project's own checks were run on the routed block of run r04 (commit
2999e0c): the final DEF, and the final netlist and SPEF of the hand-off
views. Their results are listed in the following table.

.. table:: Own checks

   ====================  ==============================================  ========
   Check                 Result                                          Verdict
   ====================  ==============================================  ========
   Idle-power ratio      3.921 mW idle over 33.535 mW at full load,      pass
                         11.7% (limit 18%)
   SLVT share            13,276 of 53,536 cells, 24.8% (limit 35%)       pass
   Scan shift            8 chains, 6,978 flops, every chain shifts in    pass
                         order
   Layers                signal wires on M2 to M7, supply straps and     pass
                         pins on M9, rails on M1 and M2
   Clock report          port registers within 8.7 ps of the mean at     pass
                         SS, 5.1 ps at FF
   Four-state reset      control outputs known; scan_out[6:0] unknown    fail
   ====================  ==============================================  ========

The power figures are cell power at SS from the workload's two windows of
1,200 cycles on the final netlist with its extracted parasitics, with the
through-bus carrying the same traffic in both. Of the idle power, 0.565 mW
is sequential, 2.093 mW combinational and 1.262 mW clock. The SRAMs (31.7
and 31.5 mW) are left out of both.

.. code-block:: text

    Full  window: cells   33.535 mW (sequential 9.661, combinational 18.823, clock 5.051)
    Idle  window: cells    3.921 mW (sequential 0.565, combinational 2.093, clock 1.262)
    idle_power: PASS idle power is 11.7% of full-load power, within the limit of 18%

An earlier run of the same check on an intermediate routed layout, before
the last bus and ECO changes, had read 11.5%; the figure above is from the
views of the signed-off layout.

The synthesized netlist, without clock tree or wires, had given 5.8%, so
the clock tree and the wires nearly double the idle share.

The four-state reset check fails on the routed netlist only. After the
scan chains are stitched, scan_out[0] to scan_out[6] follow the last flop of
each core_clk chain, and these are datapath flops that have no reset, so
they stay unknown after reset:

.. code-block:: text

    FAIL  unknown scan_out = 1xxxxxxx at 187.790 ns (core_clk edge)
    reset_x_check: FAIL

Every ready, valid, pready and pslverr output is known after reset on the
RTL, the synthesized netlist and the routed netlist. The fix is to end each
core_clk chain on a flop with a reset when the chains are stitched. It is
not made here, because it changes the layout that r04 signed off.
