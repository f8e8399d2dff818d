.. ===========================================================================
.. integration.rst
.. Notes for integrating the macro into the node SoC
.. ===========================================================================

===============================================
Mactra-FDXEC receive port: integration notes
===============================================

1 Macro
=======

The block is one flat hard macro, ``fdxec``, with its ten SRAMs inside. Its
die is 316.997 x 238.288 um. The SoC carries six copies, three on each RF
leg. Each copy connects to its leg's shared receive FFT and to the
reference on the west edge, to its demapper on the east edge, to the
downstream framer's through-bus on the south and north edges, to the
sample-clock loop on the south edge and to the APB fabric on the north
edge. The ports and their protocol are given in the interface
specification, section 1.

The port takes one tone a cycle. The workload of the testbench carries
update symbols and window slips, and in it a 3,840-tone symbol passes from
its first tone at ``rx_`` to its last tone at ``eq_`` in at most 3,859 core
cycles, and a tone takes at most 14 cycles when nothing stalls it. These
figures of sign-off's bench are compared with the specification's limits in
the following table (run r08).

.. table:: Throughput and latency (run r08)

   ==========================  ================  ==========  ===============
   Figure                      Limit             Measured    At 1.125 GHz
   ==========================  ================  ==========  ===============
   Cycles per symbol, burst    4,300 cycles      3,859       3.43 us
   Tone in to tone out         17 cycles         14          12.4 ns
   ==========================  ================  ==========  ===============

The 22.5 us upstream symbol lasts 25,312.5 core cycles, so a burst takes
15.2% of the symbol period.

Every figure below names the layout run that produced it. All are from run
r08, the final layout, which was built from the tree of commit 14010f1. The
views of section 10 are rebuilt by ``make views`` from the final layout, so
their own figures follow it.

2 Clocks
========

``core_clk`` runs at 1.125 GHz (889 ps) and ``apb_pclk`` at 100 MHz. The
two are asynchronous to each other, and every crossing between them is
synchronized inside. In scan shift both run at 10 ns with ``scan_en`` high.
``core_clk`` enters on the south edge in the middle of the block and
``apb_pclk`` on the north edge beside the APB pins.

The port budgets count from the mean arrival of the clock at the block's
registers, not from its pin. The SoC clock tree must therefore deliver the
clock to the macro pin earlier than to the neighbours' registers, by the
block's own insertion delay, so that the neighbours are clocked together
with the block's mean register. The insertion delays of run r08 are given
in the following table, in ps, at the rising edge.

.. table:: Insertion delay at the clock pins (run r08)

   ==========  ======  =============  =============  ================  ==================
   Clock       Corner  Mean register  Mean register  Reference         Liberty clock-tree
                       arrival,       arrival, pin   register, early   path, min to max
                       sign-off       undriven       to late (SDC)
   ==========  ======  =============  =============  ================  ==================
   core_clk    SS      274.8          265.2          253.7 to 295.9    247.4 to 295.9
   core_clk    FF      166.0          161.7          153.6 to 178.5    147.2 to 185.1
   apb_pclk    SS      129.7          104.0          118.4 to 141.1    99.1 to 115.6
   apb_pclk    FF      71.6           61.9           65.9 to 77.3      57.9 to 70.4
   ==========  ======  =============  =============  ================  ==================

The mean register arrival is taken midway between the early and late
arrival of each register, with the 5% derates, and averaged over the
clock's registers. Clock gates and SRAMs are not counted. The reference
register is the register nearest sign-off's mean, whose early and late
arrivals the hand-off SDC adds to the budgets (section 4).

Sign-off and the hand-off SDC time the block with its functional SDC, which
drives every input with a BUFx4, the clock pins included. Their arrivals
therefore hold the delay of that buffer and the slower edge that it gives
the root clock buffer. The Liberty views are written without the driving
cell, so their clock-tree paths start from an edge at the pin, whose
transition is the table's index. Their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs hold the earliest and the latest arrival at
the clock's registers, without the derates, and are read here at a clock
transition of 15 ps. The mean with the pin undriven is printed by
``make views`` in the session of each view, and it lies inside the Liberty
range for both clocks.

The buffer adds 9.6 ps to the mean at SS on ``core_clk``, whose root
buffer stands at the pin. On ``apb_pclk`` the root buffer stands about
66 um from the pin, which then carries 9.5 fF, and the buffer adds 25.7 ps.
For ``apb_pclk`` the Liberty range therefore lies below sign-off's mean.
Timed with the Liberty views, the SoC's own driver takes the place of the
BUFx4 and loads the pin capacitance that the views give.

Sign-off's clock skew is 36.0 ps, and the registers at the ports lie within
20.2 ps of the mean (run r08).

The views give a minimum period of 862.9 ps for ``core_clk`` at SS, which is
the 889 ps period less the worst setup slack of 26.1 ps in the session that
wrote them. Sign-off's worst setup slack is 26.4 ps, at the same endpoint
(run r08).

3 Resets
========

Each clock has its own active-low reset, ``core_rst_n`` and
``apb_presetn``. Each is sampled by a two-stage synchronizer on its own
clock, and both its assertion and its release take effect synchronously, so
the clock must run while the reset is low. A reset must stay low over at
least two rising edges of its clock. Either reset may be asserted alone and
at any time, and the other domain goes on running. What each reset clears
and what software must then do are listed in the following table
(interface specification, section 3).

.. table:: Resets of each domain alone

   ===============  ==============================  =====================  ===============================
   Reset            Cleared                         Kept                   Software afterwards
   ===============  ==============================  =====================  ===============================
   ``core_rst_n``   tone pipeline, skid buffers,    SRAM contents, APB     Write ``CONFIG`` and
                    command queue, pilot sum,       registers              ``SLIP_STEP`` again, since
                    through-bus stages, the core's                         ``STATUS.cfg_lost`` is set.
                    copy of the configuration                              Load the memories again after
                                                                           a reset in mid-traffic. Repeat
                                                                           an access that ended with
                                                                           ``apb_pslverr``.
   ``apb_presetn``  APB registers                   the core's copy of     Write ``CONFIG`` and
                                                    the configuration,     ``SLIP_STEP`` again, which read
                                                    SRAM contents          their reset values while the
                                                                           core still uses the old ones.
                                                                           An access cut off by the reset
                                                                           is never answered.
   ===============  ==============================  =====================  ===============================

After a core reset the port drops tones until both streams show a symbol
start, and drops one or two symbols, as the interface specification
(section 3.1) describes. Power-up counts as a core reset, so the first
symbol after it is dropped, and its sideband command must arrive before its
first tone.

4 Port budgets and the hand-off SDC
===================================

Each interface has an input and an output budget, which is the external
delay that the neighbour may use, counted from the mean clock arrival at the
block's registers. The minimum delay of every port is 0. The budgets are listed in
the following table.

.. table:: Port budgets

   ==========================  =======  =============  =============
   Ports                       Clock    Input delay    Output delay
   ==========================  =======  =============  =============
   ``rx_``                     core     400 ps         400 ps
   ``ref_``                    core     355 ps         355 ps
   ``eq_``                     core     355 ps         355 ps
   ``dsb_s_``, ``dsb_n_``      core     445 ps         445 ps
   ``sb_cmd_``, ``sb_pe_``     core     480 ps         480 ps
   ``apb_``                    APB      4 ns           4 ns
   ``scan_in``, ``scan_out``   own      40% of period  40% of period
   ``scan_en``                 core     40% of period  none
   ==========================  =======  =============  =============

The block's own SDC places these delays at the mean arrival by naming the
register nearest it, which only the block's layout holds. The hand-off SDC
(``fdxec_MODE_CORNER.sdc``, one for each mode and corner, section 10)
resolves each delay to a number at the block's clock pin instead, from the
early and late insertion delay of the reference register, as the following
table gives.

.. table:: Port delays at the clock pin

   ==============  ================================
   Delay           Value at the clock pin
   ==============  ================================
   Input, max      budget + late insertion delay
   Input, min      early insertion delay
   Output, max     budget - early insertion delay
   Output, min     - late insertion delay
   ==============  ================================

For ``rx_data`` at SS, for example, the maximum input delay is 400 + 295.9
= 695.9 ps and the minimum 253.7 ps, and for ``rx_ready`` the maximum
output delay is 400 - 253.7 = 146.3 ps and the minimum -295.9 ps (run r08).
The maximum delays of all interfaces at the clock pin are given in the
following table, in ps (run r08).

.. table:: Maximum port delays at the clock pin (run r08)

   ==========================  ======  ======  =======  =======
   Ports                       Input   Input   Output   Output
                               SS      FF      SS       FF
   ==========================  ======  ======  =======  =======
   ``rx_``                     695.9   578.5   146.3    246.4
   ``ref_``, ``eq_``           650.9   533.5   101.3    201.4
   ``dsb_s_``, ``dsb_n_``      740.9   623.5   191.3    291.4
   ``sb_cmd_``, ``sb_pe_``     775.9   658.5   226.3    326.4
   ``apb_``                    4141.1  4077.3  3881.6   3934.1
   ==========================  ======  ======  =======  =======

The clock definitions, uncertainties (27 ps setup, 8 ps hold), derates,
drivers, loads, crossing bounds and case analysis are carried over from the
block's SDC as the timer holds them, with every computed value written as a
number. The hand-off SDC names no register, pin or file inside the block or
on the machine that wrote it, and sources nothing.

The hand-off SDC was read back in plain OpenSTA with the hand-off netlist
and SPEF and the kit's libraries alone (``make views-readback``). Its worst
slacks are compared with sign-off's in the following table, in ps (run r08,
sign-off of the same layout).

.. table:: Read-back against sign-off (run r08)

   =====  ======  =====  =========  ========  ==========
   Mode   Corner  Check  Read back  Sign-off  Difference
   =====  ======  =====  =========  ========  ==========
   func   SS      setup  26.4       26.4      +0.0
   func   SS      hold   44.8       44.8      +0.0
   func   FF      setup  202.5      201.6     +0.9
   func   FF      hold   15.1       15.1      +0.0
   shift  SS      setup  365.0      364.3     +0.6
   shift  SS      hold   44.8       44.8      +0.0
   shift  FF      setup  584.6      583.7     +0.9
   shift  FF      hold   15.1       15.1      +0.0
   =====  ======  =====  =========  ========  ==========

The check fails when a read-back slack lies more than 3 ps from sign-off's.
An SDC whose minimum input delays leave out the insertion delay, as one
counted from the clock pin alone would, gives a hold slack of -125.1 ps at
FF, 140.2 ps below sign-off's (``make views-readback-fault``, run r08).

5 Port arcs
===========

The Liberty views give the setup, hold and clock-to-output time of every
port at the block's clock pin, with the insertion delay included. An input
meets the block when its arrival at the pin, counted from the clock edge at
the clock pin, plus the setup time fits within the period less the setup
uncertainty. One port of each interface is quoted below.

.. include:: port_arcs.rst

6 Pins
======

The pin order for the neighbours, with each pin's edge, layer and offset,
grouped by neighbour, is given in the document Mactra-FDXEC receive port:
pin order. It is generated from the final DEF. Signal pins lie on M4 on the
west and east edges and on M5 on the south and north edges, except the
through-bus data on M7. Bit i of ``dsb_s_data`` lies at exactly the offset
and layer of bit i of ``dsb_n_data``, and ``dsb_s_valid`` and
``dsb_s_ready`` at those of ``dsb_n_valid`` and ``dsb_n_ready``, so the
framer's bus passes the macro straight. The generator fails when a bit is
out of line (``make pin-order-fault`` shows it fail on a DEF with one
north pin moved by one track).

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are 15 straps each on M9, 1.6 um wide,
running the full height of the core. Their x ranges are listed in the
document Mactra-FDXEC receive port: pin order, section 8. Under them the
block has no strap on M8, only the pads of its via stacks.

Sign-off gives the mean power over the whole workload at TT (0.7 V). The
project's own power check gives the power at SS in two windows of 1,200
cycles of the workload on the final netlist, one inside a burst at full load
and one between bursts with ``eq_ready`` held low, so that the stall is
held. The through-bus carries the same traffic in both windows. The figures
are listed in the following table (run r08).

.. table:: Power (run r08)

   =========================  ========  ==========  =========  ==============
   Condition                  Corner    Cells       SRAMs      Total
   =========================  ========  ==========  =========  ==============
   Workload mean (sign-off)   TT        27.7 mW     81.9 mW    109.6 mW
   Full load                  SS        33.2 mW     31.7 mW    64.9 mW
   Stall held                 SS        3.81 mW     31.5 mW    35.4 mW
   =========================  ========  ==========  =========  ==============

The SRAM figures are estimates, because the kit's SRAM is an abstract model
whose power is only what its Liberty view states. Sign-off's SRAM figure
is 50.2 mW above the Liberty view's, which matches 5 mW for each of the ten
SRAMs, the value that the project's limits set for the drop analysis. That
sign-off adds exactly this is inferred from the figures, not stated in its
report. With the stall held, the cells draw 11.5% of their full-load
power, within the specification's limit of 18% for this ratio, which leaves
the SRAMs out.

The specification allows a static IR drop of 3% on each rail, counted from
the SoC's supply to the cells, so the block's own drop and the SoC grid's
drop up to the block's straps add. Sign-off's drop analysis fed each net
over all of its M9 strap shapes along their whole length, as ideal sources,
with the workload's mean power at TT given above. Because that power is an
estimate, so is the drop. The results and the share that is left to the SoC
are listed in the following table (run r08).

.. table:: Static IR drop (run r08)

   =====  ==================  =======================
   Net    Drop in the block   Left to the SoC grid
   =====  ==================  =======================
   VDD    2.66% (18.6 mV)     0.34% (2.4 mV)
   VSS    1.92% (13.5 mV)     1.08% (7.5 mV)
   =====  ==================  =======================

The SoC grid must therefore hold every point of every M9 strap within
2.4 mV of its VDD supply and 7.5 mV of its VSS supply at this load. The
block's share was measured with the straps fed along their whole length. A
grid that feeds them at a few points only adds drop along the straps
themselves, which then counts against the SoC's share.

8 Routing over the block
========================

Signals inside the block use M2 to M7. The LEF blocks every layer from M1 to
M9 over the whole die, so the SoC routes nothing across the macro and
reaches it only at its pins and straps. The through-bus crosses the block on
M7 in two bands, bits 0 to 64 from x = 130.256 um to 142.544 um and bits 65
to 129 from x = 172.880 um to 185.168 um, one bit every 0.192 um (final DEF
of run r08). The framer's wires should meet these pins on M7 at the same x
from the south and the north, so the SoC keeps M7 free in both bands beside
the two edges.

9 Scan
======

Every flop is a scan flop. The chains are stitched in the layout, so they
exist in the final netlist only. ``scan_en`` high selects shift, in which
both clocks run at 10 ns. The scan flop has only an inverted output, so a
chain inverts at every stage, and a chain as a whole inverts when its
length is odd. Each chain of ``core_clk`` ends on a flop whose D input the
synchronous core reset forces, so every ``scan_out`` is known after reset in
functional operation. The chains, as traced from the final DEF, are listed
in the following table (run r08).

.. table:: Scan chains (run r08)

   =====  ========  =====  =========  ==========  ==============================================
   Chain  Clock     Flops  Inverting  Ports       Last flop
   =====  ========  =====  =========  ==========  ==============================================
   0      core_clk  970    no         south edge  ``u_staging.cmd_count[1]``
   1      core_clk  968    no         south edge  ``u_staging.cmd_count[0]``
   2      core_clk  969    yes        south edge  ``u_stall.output_source``
   3      core_clk  969    yes        south edge  ``u_thru.first_valid``
   4      core_clk  970    no         south edge  ``u_equalizer.sb_pe_valid``
   5      core_clk  970    no         south edge  ``u_equalizer.count[1]``
   6      core_clk  968    no         south edge  ``u_equalizer.eq_valid``
   7      apb_pclk  221    yes        north edge  ``u_apb.rdata_reg[12]``
   =====  ========  =====  =========  ==========  ==============================================

The 7,005 flops of the final netlist are all on a chain, and every chain
passes the scan shift simulation of that netlist (run r08).

``scan_in[i]`` and ``scan_out[i]`` of chains 0 to 6 lie in the middle of
each seventh of the south edge, and those of chain 7 on the north edge west
of the APB pins.

10 Views
========

``make views`` builds every view from the final layout into
``build/flow/views/``. The views are listed in the following table with the
way each is made.

.. table:: Hand-off views

   ===========================  ==========  =================================================
   File                         Committed   Made by
   ===========================  ==========  =================================================
   ``fdxec.gds``                no          the final DEF streamed and merged with the cells'
                                            and SRAMs' layouts, pin shapes on the drawing
                                            datatype too
   ``fdxec.lef``                views/      abstract written from the final database: size,
                                            pins, M9 straps as pins, M1 to M9 blocked
   ``fdxec_slow.lib``,          views/      timing model written from the final database
   ``fdxec_fast.lib``                       with the hand-off SPEF and the functional SDC
                                            without its driving cells, in a session with
                                            one corner alone loaded
   ``fdxec.v``                  no          final netlist, without fill, decap and tap cells
   ``fdxec.spef``               no          extracted by OpenROAD from the final DEF with
                                            the platform's rules and via resistances, as
                                            sign-off extracts it
   ``fdxec_MODE_CORNER.sdc``    no          the block's SDC read on the final database and
                                            written back with the port delays at the clock
                                            pins, one session for each mode and corner
   ``fdxec_pins.csv``           no          pin table of the final DEF (section 6)
   ``pin_order.rst``,           doc/        pin order and port-arc tables, generated
   ``port_arcs.rst``                        from the final DEF and the Liberty views
   ===========================  ==========  =================================================

The committed files are copied in by ``make views-update``, and sign-off's
``rebuilt`` check holds each of them equal to the one rebuilt from the
layout. One SPEF serves both corners, since the kit has one set of
extraction rules.

11 Known limitations
====================

* The SRAM has only a typical timing view. Its arcs are derated by 10% at
  every corner, and the slacks of paths that start or end at an SRAM are
  estimates (section 5). No port arc passes an SRAM.
* The hand-off SDC holds one corner's insertion delay. Each corner has its
  own file, and a session with several corners loaded must read each file
  for its own corner.
* The hand-off SDC loses the clock reconvergence credit that the block's
  own SDC gets on output paths from the common part of the tree. Output
  slacks read lower than sign-off's, which uses the block's SDC, by 42.9 ps
  on ``core_clk`` and 22.7 ps on ``apb_pclk`` at SS, and by up to 25.9 ps
  and 11.4 ps at FF. All are still positive (worst output setup 121.0 ps
  at SS, worst output hold 26.7 ps at FF, run r08). Input paths agree
  within 1 ps.
* OpenSTA passes no rising edge through the kit's clock gate (``ICGx*``)
  when ``scan_en`` is held at 1, because the gate's clock arc carries a
  condition on ``ENA`` and ``SE``, and leaves the registers behind every
  gate untimed in shift mode. The read-back therefore uses run-time copies
  of the kit's register libraries without that condition. An SoC timing run
  of the shift mode with the kit's own libraries misses those registers.
* The router's own extraction gives 7.5% more wire capacitance than
  sign-off's (69.0 pF against 64.1 pF, run r08), so the hand-off SPEF is
  extracted as sign-off extracts it (section 10), and the ECO stage's SPEF
  is not handed off.
* The LEF blocks every layer over the die, M8 included, although M8 holds
  only via-stack pads.
* The ``apb_pclk`` pin reaches its root buffer over about 66 um of wire, so
  the insertion delay of that clock depends on the SoC's driver more than
  that of ``core_clk`` does. A BUFx4 at the pin adds 25.7 ps to the mean
  register arrival at SS, against 9.6 ps on ``core_clk`` (section 2).
* Sign-off's DRC is sampled. In run r08 its deck ran on 154 of the die's
  768 windows and found no marker in the rules that it judges.
