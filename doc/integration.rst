.. ===========================================================================
.. integration.rst
.. Notes for integrating the macro into the node SoC
.. ===========================================================================

===============================================
Mactra-FDXEC receive port: integration notes
===============================================

1 Macro
=======

The block is one flat hard macro, ``fdxec``, with its ten SRAMs inside. The
SoC carries six copies, three on each RF leg. Each copy connects to its
leg's shared receive FFT on the west edge, to its demapper on the east edge,
to the downstream framer's symbol bus on the south and north edges, to the
sample-clock loop on the south edge and to the APB fabric on the north
edge. The ports and their protocol are given in the interface
specification. The die and core sizes are given in the design
specification, section 7.

2 Clocks and resets
===================

``core_clk`` runs at 1.125 GHz and ``apb_pclk`` at 100 MHz, asynchronous to
each other. Both run at 10 ns in scan shift, with ``scan_en`` high. Each
clock has its own active-low reset, which may be asserted and released at
any time, since both are synchronized inside. A reset of one domain alone
leaves the other running (interface specification, section 3). Power-up
counts as a core reset, so the first symbol after it is dropped.

The port budgets of the specification are met against the mean clock
arrival at the block's registers. The SoC clock tree must therefore deliver
``core_clk`` to the macro pin with the insertion delay that the block's
Liberty model states.

3 Timing views and budgets
==========================

The input and output budgets, counted from the mean arrival of the core
clock, are listed in the following table.

.. table:: Port budgets

   ========  ============  =============
   Ports     Input delay   Output delay
   ========  ============  =============
   rx\_      400 ps        400 ps
   ref\_     355 ps        355 ps
   eq\_      355 ps        355 ps
   dsb_s\_   445 ps        445 ps
   dsb_n\_   445 ps        445 ps
   sb\_      480 ps        480 ps
   apb\_     4 ns          4 ns
   scan\_    40% of the period
   ========  ============  =============

The Liberty views are written at SS and FF, each in a session with one
corner loaded, so that the fast view carries the fast clock-to-output.

4 Power
=======

The supply pins ``VDD`` and ``VSS`` are straps on M9. The static IR drop
limit of the specification (3% per rail) is shared between the SoC grid and
the block, since their drops add. Each SRAM is counted at 5 mW for the drop
analysis. Signals use M1 to M7 only, so the SoC may route over the block on
M8 and M9 clear of the block's straps.

5 Hand-off
==========

``make views`` builds the hand-off views after the layout: GDS, LEF,
Liberty at SS and FF, the final netlist, SPEF, the SDC of both modes, and
the pin order for the neighbours, with every pin's edge, layer and
coordinate. ``dsb_s_data[i]`` and ``dsb_n_data[i]`` lie at the same x
coordinate, so the framer's bus passes the macro straight.

The measured burst throughput and idle-power ratio are given in the
README's table of targets, with the runs that measured them.
