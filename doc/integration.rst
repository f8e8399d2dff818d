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
specification, section 1. Release 1.3 fits the slot of release 1.2, with
the same outline, pins and pin order.

The layout of release 1.3 is signed off in two speed grades, with
``core_clk`` at 1.25 GHz (800 ps) or at 1.125 GHz (889 ps). The grades
share the layout, the views and the outside delays at the ports, and
differ in the period, in the bounds derived from it and in the block's
share of each port path (section 13).

The APB slave keeps APB's protocol, and from release 1.2 it also survives a
master that abandons a transfer by driving ``apb_psel`` low before the
transfer completes. The abandoned transfer gets no answer, a core operation
whose request had already risen is still carried out, and the next transfer
waits until the core has acknowledged that operation and then runs as any
other (interface specification, section 4.1). A master that keeps to APB's
rule sees the behaviour of release 1.1.

The port takes one tone a cycle. The workload of the testbench carries
update symbols and window slips, and in it a 3,840-tone symbol passes from
its first tone at ``rx_`` to its last tone at ``eq_`` in at most 3,859 core
cycles, and a tone takes at most 14 cycles when nothing stalls it. These
figures of sign-off's bench, which runs the core at 889 ps, are compared
with the specification's limits in the following table (run r22). The
power check's bench, at 800 ps, counts the same cycles.

.. table:: Throughput and latency (run r22)

   ==========================  ============  ========  ============  ============
   Figure                      Limit         Measured  At 1.25 GHz   At 1.125 GHz
   ==========================  ============  ========  ============  ============
   Cycles per symbol, burst    4,300 cycles  3,859     3.09 us       3.43 us
   Tone in to tone out         17 cycles     14        11.2 ns       12.4 ns
   ==========================  ============  ========  ============  ============

The 22.5 us upstream symbol lasts 28,125 core cycles at 1.25 GHz and
25,312.5 at 1.125 GHz, so a burst takes 13.7% or 15.2% of the symbol
period.

Every figure below names the layout run that produced it. Release 1.4's
layout is run r30's, which run r32 rebuilt from a clean clone of commit
d52fb0c and signed off in both grades; its RTL, outline and signal pins are
release 1.3's. Sections 6, 7, 11 and 13 give release 1.4's figures. Unless
a figure names another run, it is from run r22, which built the final
layout of release 1.3 from a clean clone of commit 2aa6666 and signed it
off in both grades, and it was not measured again on release 1.4's layout. Release 1.3's RTL carries the abandoned-transfer change of release
1.2 as ordinary logic, and the whole block is laid out anew from it
(section 12). Run r21 had built the same layout from the same design files,
and r22 rebuilt it byte for byte. The final DEFs of the two runs have the
same SHA-256, and their views differ only in their time stamps. The views
of section 10 are rebuilt by ``make views`` from the final layout, so
their own figures follow it.

2 Clocks
========

``core_clk`` runs at 1.25 GHz (800 ps) or 1.125 GHz (889 ps), as the grade
sets, and ``apb_pclk`` at 100 MHz in both grades. The two are asynchronous
to each other, and every crossing between them is synchronized inside. In
scan test both run at 10 ns. ``scan_en`` is high while the chains shift,
changes only with the shift clock and is held at 0 in functional operation.
``core_clk`` enters on the south edge in the middle of the block and
``apb_pclk`` on the north edge beside the APB pins.

The port budgets count from the mean arrival of the clock at the block's
registers, not from its pin. The SoC clock tree must therefore deliver the
clock to the macro pin earlier than to the neighbours' registers, by the
block's own insertion delay, so that the neighbours are clocked together
with the block's mean register. The insertion delays do not depend on the
grade, since both grades time the same tree. They are given in the
following table, in ps, at the rising edge.

.. table:: Insertion delay at the clock pins (run r22)

   ==========  ======  =============  =============  ================  ==================
   Clock       Corner  Mean register  Mean register  Reference         Liberty clock-tree
                       arrival,       arrival, pin   register, early   path, min to max
                       sign-off       undriven       to late (SDC)
   ==========  ======  =============  =============  ================  ==================
   core_clk    SS      263.0          253.4          240.8 to 285.1    185.3 to 287.0
   core_clk    FF      158.4          154.0          147.8 to 169.0    118.8 to 181.8
   apb_pclk    SS      122.2          95.2           111.4 to 132.8    88.4 to 111.1
   apb_pclk    FF      69.1           58.7           63.5 to 74.6      52.5 to 69.0
   ==========  ======  =============  =============  ================  ==================

The mean register arrival is taken midway between the early and late
arrival of each register, with the 5% derates, and averaged over the
clock's registers. Clock gates and SRAMs are not counted. The spare flops
are sinks of the tree like any register (section 12), and counting them or
not moves the mean of ``core_clk`` by less than 0.1 ps. The reference
register is the register nearest sign-off's mean, whose early and late
arrivals the hand-off SDC adds to the budgets (section 4).

Sign-off and the hand-off SDC time the block with its functional SDC, which
drives every input with a BUFx4, the clock pins included. Their arrivals
therefore hold the delay of that buffer and the slower edge that it gives
the root clock buffer. The Liberty views are written without the driving
cell, so their clock-tree paths start from an edge at the pin, whose
transition is the table's index. Their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs hold the earliest and the latest arrival at
the clock's sinks, without the derates, and are read here at a clock
transition of 15 ps. The mean with the pin undriven is printed by
``make views`` in the session of each view, and it lies inside the Liberty
range for both clocks.

The root buffer of ``core_clk`` stands at its pin, on less than 2 um of
wire, and that of ``apb_pclk`` about 68 um from its pin along the wire
(final DEF of run r22). The pins then carry 2.4 fF and 10.1 fF at SS, and
the BUFx4 adds 9.6 ps to the mean at SS on ``core_clk`` and 27.0 ps on
``apb_pclk``. For ``apb_pclk`` the Liberty range therefore lies below
sign-off's mean at SS and reaches it at FF, and for ``core_clk`` sign-off's
mean lies in the upper half of the range at both corners. Timed with the
Liberty views, the SoC's own driver takes the place of the BUFx4 and loads
the pin capacitance that the views give.

The SRAM clock pins are clocked ahead of the registers. Each hangs on a
buffer of its own, fed from the point of the tree that was chosen to clock
it at least 50 ps before the mean register arrival (specification,
section 7.5). On the extracted wires of the final layout the SRAMs arrive
17.9 to 69.3 ps before the mean at SS, and 3.2 to 36.5 ps before it at FF.
The 6,784 registers of ``core_clk`` spread over 42.8 ps at SS, none more
than 21.7 ps from the mean, and the registers at the data ports span
38.7 ps. The 45 spare flops of ``core_clk`` lie from 11.4 ps before the
mean to 21.3 ps after it, inside the registers' spread. At FF they lie up
to 20.3 ps after the mean, 2.3 ps after the latest register (``make
clock-report``, run r22).

The minimum of the Liberty range of ``core_clk`` is therefore not that of a
register. It agrees with the earliest SRAM clock pin, and the earliest
register arrives about 48 ps later at SS.

Sign-off gives a clock skew of 42.8 ps, the spread of every ``core_clk``
sink, the spare flops among them (299.5 ps in release 1.2, where two spare
flops hung near the root). The 702 registers at the data ports lie
within 21.6 ps of sign-off's mean at SS, against a limit of 40 ps at
1.25 GHz and 44.45 ps at 1.125 GHz. In shift mode, where every register
that ``scan_en`` reaches counts as a port register, the 6,784 registers lie
within 21.6 ps of it, against a limit of 500 ps (run r22).

The views give a minimum period of 786.7 ps for ``core_clk`` at SS, which
is the 800 ps period less the worst setup slack of 13.3 ps in the session
that wrote them, at a register of the gradient unit
(``u_gradient.u_tap_gradient.im_sum_q[23]``). Sign-off's worst setup slack
is also 13.3 ps at 800 ps, and 102.3 ps at 889 ps, on one path inside the
equalizer that ends at ``u_equalizer.u_equalize.re_sum_q[33]`` (run r22).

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

After a core reset, power-up included, the port drops tones until both
streams show a symbol start, and drops one or two symbols. The interface
specification (section 3.1) describes this and the latest cycle at which
the first symbol's sideband command may arrive.

4 Port budgets and the hand-off SDC
===================================

Each interface has an input and an output budget, which is the external
delay that the neighbour may use, counted from the mean clock arrival at the
block's registers. The minimum delay of every port is 0. The budgets are
the same in ps in both grades, so at 1.25 GHz the block keeps 89 ps less of
each ``core_clk`` port path (section 13). The budgets of the functional
mode are listed in the following table.

.. table:: Port budgets

   ==========================  ============  =============  =============
   Ports                       Clock         Input delay    Output delay
   ==========================  ============  =============  =============
   ``rx_``                     core          400 ps         400 ps
   ``ref_``                    core          355 ps         355 ps
   ``eq_``                     core          355 ps         355 ps
   ``dsb_s_``, ``dsb_n_``      core          445 ps         445 ps
   ``sb_cmd_``, ``sb_pe_``     core          480 ps         480 ps
   ``apb_``                    APB           4 ns           4 ns
   ``scan_in``, ``scan_out``   own           40% of period  40% of period
   ``scan_en``                 core, shift   40% of period  none
   ==========================  ============  =============  =============

The shift mode gives every data and scan port 40% of its 10 ns period.
``scan_en`` has a budget in the shift mode alone, since the functional mode
holds it at 0 by case analysis. In shift its paths into the APB flops count
as a crossing, bounded at its budget plus the crossing bound plus the mean
``core_clk`` latency, which the bound ignores. The crossing bound is
derived from the core period, less the 27 ps setup uncertainty and a 12 ps
margin, so it is 761 ps at 1.25 GHz and 850 ps at 1.125 GHz. The raw
resets into their synchronizers are bounded alike.

The block's own SDC places these delays at the mean arrival by naming the
register nearest it, which only the block's layout holds. The hand-off SDC
(``fdxec_GRADE_MODE_CORNER.sdc``, one for each grade, mode and corner,
section 10) resolves each delay to a number at the block's clock pin
instead, from the early and late insertion delay of the reference register,
as the following table gives.

.. table:: Port delays at the clock pin

   ==============  ================================
   Delay           Value at the clock pin
   ==============  ================================
   Input, max      budget + late insertion delay
   Input, min      early insertion delay
   Output, max     budget - early insertion delay
   Output, min     - late insertion delay
   ==============  ================================

For ``rx_data`` at SS, for example, the maximum input delay is 400 + 285.1
= 685.1 ps and the minimum 240.8 ps, and for ``rx_ready`` the maximum
output delay is 400 - 240.8 = 159.2 ps and the minimum -285.1 ps. The
maximum delays of all interfaces at the clock pin in the functional mode
are given in the following table, in ps. They are the same in both grades
(run r22).

.. table:: Maximum port delays at the clock pin (run r22)

   ==========================  ======  ======  =======  =======
   Ports                       Input   Input   Output   Output
                               SS      FF      SS       FF
   ==========================  ======  ======  =======  =======
   ``rx_``                     685.1   569.0   159.2    252.2
   ``ref_``, ``eq_``           640.1   524.0   114.2    207.2
   ``dsb_s_``, ``dsb_n_``      730.1   614.0   204.2    297.2
   ``sb_cmd_``, ``sb_pe_``     765.1   649.0   239.2    332.2
   ``apb_``                    4132.8  4074.6  3888.6   3936.5
   ==========================  ======  ======  =======  =======

The clock definitions, uncertainties (27 ps setup, 8 ps hold), derates,
drivers, loads, crossing bounds and case analysis are carried over from the
block's SDC as the timer holds them, with every computed value written as a
number. The functional files hold ``scan_en`` at 0 by case analysis. The
shift files set no case on it and give its bound into the APB flops as a
number, 5,023.9 ps at SS and 4,919.4 ps at FF at 1.25 GHz, and 5,112.9 ps
and 5,008.4 ps at 1.125 GHz. The files of the two grades differ only in
the core period, in the crossing and reset bounds, in the functional
budgets of the scan ports, which are 40% of the core period, and in that
bound of ``scan_en``. The hand-off SDC names no register, pin or file
inside the block or on the machine that wrote it, and sources nothing.

The hand-off SDC of each grade was read back in plain OpenSTA with the
hand-off netlist and SPEF and the kit's libraries alone (``make
views-readback``), the register libraries in run-time copies without the
clock gate's condition (section 11). Its worst slacks are compared with
those of the same grade's sign-off in the following table, in ps (run r22).

.. table:: Read-back against sign-off (run r22)

   =====  ======  =====  =========  ========  =========  =========  ==========
   Mode   Corner  Check  1.25 GHz   1.25 GHz  1.125 GHz  1.125 GHz  Difference
                         read back  sign-off  read back  sign-off
   =====  ======  =====  =========  ========  =========  =========  ==========
   func   SS      setup  13.3       13.3      102.3      102.3      +0.0
   func   SS      hold   21.4       21.4      21.4       21.4       -0.0
   func   FF      setup  140.6      139.2     229.6      228.2      +1.4
   func   FF      hold   5.0        3.5       5.0        3.5        +1.4
   shift  SS      setup  271.2      271.2     360.2      360.2      -0.0
   shift  SS      hold   21.4       21.4      21.4       21.4       -0.0
   shift  FF      setup  533.3      533.3     622.3      622.3      -0.0
   shift  FF      hold   5.0        3.5       5.0        3.5        +1.4
   =====  ======  =====  =========  ========  =========  =========  ==========

The difference is the same in both grades. The check fails when a
read-back slack lies more than 3 ps from sign-off's, and the differences
are taken before rounding. At FF the read-back reads the hold of the input
port ``dsb_s_data[128]`` 1.4 ps above sign-off, so an SoC run on the
hand-off files sees that path slightly optimistic. An SDC whose minimum
input delays leave out the insertion delay, as one counted from the clock
pin alone would, gives a hold slack of -142.8 ps at FF, 146.3 ps below
sign-off's (``make views-readback-fault``, run r22, on the 1.25 GHz
files).

5 Port arcs
===========

The Liberty views give the setup, hold and clock-to-output time of every
port at the block's clock pin, with the insertion delay included. An input
meets the block when its arrival at the pin, counted from the clock edge at
the clock pin, plus the setup time fits within the grade's period less the
setup uncertainty. The arcs do not depend on the period, so one pair of
views serves both grades. The views are written in the functional mode,
which holds ``scan_en`` at 0, so they carry no arc for ``scan_en``. It is
timed only with the shift-mode SDC on the hand-off netlist and SPEF
(section 4). One port of each interface is quoted below. The tables are
generated from the views of run r22, which sign-off's ``rebuilt`` check
held equal to the committed ones.

.. include:: port_arcs.rst

6 Pins
======

The pin order for the neighbours, with each pin's edge, layer and offset,
grouped by neighbour, is given in the document Mactra-FDXEC receive port:
pin order. It is generated from the final DEF of run r30, and the signal
pins are those of release 1.3, which sign-off's ``frozen`` check holds to
release 1.3's final layout with its pin order and outline (run r32).
Signal pins lie on M4 on the west and east edges and on M5 on the south
and north edges, except the through-bus data on M7. Bit i of
``dsb_s_data`` lies at exactly the offset and layer of bit i of
``dsb_n_data``, and ``dsb_s_valid`` and ``dsb_s_ready`` at those of
``dsb_n_valid`` and ``dsb_n_ready``, so the framer's bus passes the macro
straight. The generator fails when a bit is out of line (``make
pin-order-fault`` shows it fail on a DEF with one north pin moved by one
track).

Every supply strap of release 1.3 keeps its place, width and net, so an
SoC via that met a release 1.3 supply pin still meets the same net.
Release 1.4 adds two supply pins, which the pin order marks as added and
which are listed in the following table.

.. table:: Supply pins added in release 1.4

   ====  =====  ===================  ========  ============================
   Net   Layer  x (um)               Width     Place
   ====  =====  ===================  ========  ============================
   VDD   M9     1.120 to 1.200       0.08 um   west core edge, over XH
                                               bank 0
   VSS   M9     315.780 to 315.860   0.08 um   east core edge, over QG
                                               bank 1
   ====  =====  ===================  ========  ============================

Both run the height of the core like the other straps (y 1.071 to 237.069
um for VDD, 1.040 to 237.100 um for VSS). The block's drop was measured
with every strap fed along its whole length, the added ones too, so the
SoC grid must feed them as it feeds the others (section 7). ``make supply-pins`` compares release 1.3's LEF
with the new one (every old shape kept on its net, two added, none
touching the other net) and fails on a LEF with one strap moved by one
M9 pitch (``make supply-pins-fault``).

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are 23 straps each on M9, running the
full height of the core. Of each net's straps, 18 are 1.6 um wide, the
four over the EQ SRAMs 0.8 um, and the one that release 1.4 adds at a core
edge 0.08 um (section 6). Their x ranges are listed in the document
Mactra-FDXEC receive port: pin order, section 8, and their placement is
given in the specification, section 7.4. Under them the block has no
strap on M8, only the pads of its via stacks. The straps of release 1.3
stand unchanged.

Sign-off gives the mean power over the whole workload at TT (0.7 V), with
the workload run at the grade's period. The project's own power check
gives the power at SS in two windows of 1,200 cycles of the workload on the
final netlist, also at the grade's period, one inside a burst at full load
and one between bursts with ``eq_ready`` held low, so that the stall is
held. The through-bus carries the same traffic in both windows. The
figures are listed in the following table.

.. table:: Power (run r32)

   =========================  =========  ======  ========  ========  ========
   Condition                  Grade      Corner  Cells     SRAMs     Total
   =========================  =========  ======  ========  ========  ========
   Workload mean (sign-off)   1.25 GHz   TT      32.6 mW   91.3 mW   124.0 mW
   Workload mean (sign-off)   1.125 GHz  TT      29.9 mW   81.9 mW   111.8 mW
   Full load                  1.25 GHz   SS      38.4 mW   35.1 mW   73.4 mW
   Full load                  1.125 GHz  SS      34.6 mW   31.7 mW   66.3 mW
   Stall held                 1.25 GHz   SS      5.23 mW   34.9 mW   40.1 mW
   Stall held                 1.125 GHz  SS      4.81 mW   31.5 mW   36.4 mW
   =========================  =========  ======  ========  ========  ========

The workload means are those of each grade's sign-off, and the two windows
are the power check's. The SRAM figures are
estimates, because the kit's SRAM is an abstract model whose power is only
what its Liberty view states. Sign-off adds to that view the power that the
project's limits set for each SRAM, as its report notes, 5.6 mW at 1.25 GHz
and 5 mW at 1.125 GHz, so 56 mW and 50 mW of its SRAM figures are that
addition. With the stall held, the cells draw 13.6% of their full-load
power at 1.25 GHz and 13.9% at 1.125 GHz, within the specification's limit
of 18% for this ratio, which leaves the SRAMs out. At 1.25 GHz the power
check also holds the cells at full load to 40.0 mW.

The specification allows a static IR drop of 3% on each rail, counted from
the SoC's supply to the cells, so the block's own drop and the SoC grid's
drop up to the block's straps add. Sign-off's drop analysis fed each net
over all of its M9 strap shapes along their whole length, as ideal sources,
with the workload's mean power at TT given above. Because that power is an
estimate, so is the drop. The results and the share that is left to the SoC
are listed in the following table.

.. table:: Static IR drop (run r32)

   =====  =========  ==================  =======================
   Net    Grade      Drop in the block   Left to the SoC grid
   =====  =========  ==================  =======================
   VDD    1.25 GHz   1.197% (8.38 mV)    1.80% (12.6 mV)
   VSS    1.25 GHz   1.041% (7.29 mV)    1.96% (13.7 mV)
   VDD    1.125 GHz  1.078% (7.54 mV)    1.92% (13.5 mV)
   VSS    1.125 GHz  0.938% (6.56 mV)    2.06% (14.4 mV)
   =====  =========  ==================  =======================

The SoC grid must therefore hold every point of every M9 strap within
12.6 mV of its VDD supply and 13.7 mV of its VSS supply at 1.25 GHz, and
within 13.5 mV and 14.4 mV at 1.125 GHz. Release 1.2 left the SoC
12.6 mV on VDD and 13.8 mV on VSS, from a block drop of 1.20% and 1.03%,
and release 1.3 4.5 mV and 11.3 mV at 1.25 GHz (run r22). Release 1.4's
edge straps, driver keep-off and wider through-bus strip (specification,
section 7.4) hold the block's drop within the 2% of the specification's
grid plan at both grades, and at 1.125 GHz within release 1.2's figures.
At 1.25 GHz VDD meets release 1.2's figure and VSS stays 0.011 points
above it (1.03%), a listed miss of release 1.4 whose best figures and
attempts the pending list gives. The worst points lie among the through-bus drivers
in the two rows under the EQ SRAMs, on rail spans fed from stacks 14.7 um
(VDD) and 18.7 um (VSS) apart. The block's share was measured with the
straps fed along their whole length. A grid that feeds them at a few
points only adds drop along the straps themselves, which then counts
against the SoC's share.

8 Routing over the block
========================

Signals inside the block use M2 to M7, and the supply straps M9 alone
(``make check-layers``, run r22). The LEF blocks every layer from M1 to M9
over the whole die, so the SoC routes nothing across the macro and reaches
it only at its pins and straps. The through-bus crosses the block on M7 in
two bands, bits 0 to 64 from x = 130.256 um to 142.544 um and bits 65 to
129 from x = 172.880 um to 185.168 um, one bit every 0.192 um (final DEF of
run r22). The framer's wires should meet these pins on M7 at the same x
from the south and the north, so the SoC keeps M7 free in both bands beside
the two edges.

9 Scan
======

Every register of release 1.3's RTL is a scan flop on a chain, the register
``abandoned`` of the APB slave among them. The chains are stitched in the
layout, so they exist in the final netlist only. ``scan_en`` high selects
shift, in which both clocks run at 10 ns. The scan flop has only an
inverted output, so a chain inverts at every stage, and a chain as a whole
inverts when its length is odd. Each chain of ``core_clk`` ends on a flop
whose D input the synchronous core reset forces, so every ``scan_out`` is
known after reset in functional operation. The chains, as traced from the
final netlist, are listed in the following table (run r22).

.. table:: Scan chains (run r22)

   =====  ========  =====  =========  ==========  ==============================================
   Chain  Clock     Flops  Inverting  Ports       Last flop
   =====  ========  =====  =========  ==========  ==============================================
   0      core_clk  969    yes        south edge  ``u_staging.rx_dropped[1]``
   1      core_clk  969    yes        south edge  ``u_staging.cmd_count[0]``
   2      core_clk  969    yes        south edge  ``u_staging.phasor_pending``
   3      core_clk  969    yes        south edge  ``u_thru.skid_valid``
   4      core_clk  970    no         south edge  ``u_equalizer.sb_pe_valid``
   5      core_clk  970    no         south edge  ``u_equalizer.eq_valid``
   6      core_clk  968    no         south edge  ``u_stall.output_source``
   7      apb_pclk  222    no         north edge  ``u_apb.rdata_reg[27]``
   =====  ========  =====  =========  ==========  ==============================================

The chains hold 7,006 flops, and every chain passes the scan shift
simulation of the final netlist (run r22). The register ``abandoned``,
which release 1.2 made from a spare flop off the chains, is now flop 181 of
chain 7, so scan loads and observes it like any other register. The 49
spare flops stand on no chain.

``scan_in[i]`` and ``scan_out[i]`` of chains 0 to 6 lie in the middle of
each seventh of the south edge, and those of chain 7 on the north edge west
of the APB pins.

10 Views
========

``make views`` builds every view from the final layout into
``build/flow/views/``. The views are listed in the following table with the
way each is made.

.. table:: Hand-off views

   ===============================  ==========  =================================================
   File                             Committed   Made by
   ===============================  ==========  =================================================
   ``fdxec.gds``                    no          the final DEF streamed and merged with the cells'
                                                and SRAMs' layouts, pin shapes on the drawing
                                                datatype too
   ``fdxec.lef``                    views/      abstract written from the final database: size,
                                                pins, M9 straps as pins, M1 to M9 blocked
   ``fdxec_slow.lib``,              views/      timing model written from the final database
   ``fdxec_fast.lib``                           with the hand-off SPEF and the functional SDC
                                                without its driving cells, in a session with
                                                one corner alone loaded
   ``fdxec.v``                      no          final netlist, without fill, decap and tap cells
   ``fdxec.spef``                   no          extracted by OpenROAD from the final DEF with
                                                the platform's rules and via resistances, as
                                                sign-off extracts it
   ``fdxec_GRADE_MODE_CORNER.sdc``  views/sdc/  the block's SDC read on the final database at
                                                the grade's period and written back with the
                                                port delays at the clock pins, one session for
                                                each grade, mode and corner
   ``fdxec_pins.csv``               no          pin table of the final DEF (section 6)
   ``pin_order.rst``,               doc/        pin order and port-arc tables, generated
   ``port_arcs.rst``                            from the final DEF and the Liberty views
   ===============================  ==========  =================================================

``GRADE`` is 1250 or 1125, ``MODE`` func or shift and ``CORNER`` slow or
fast. The committed files are copied in by ``make views-update``, and
sign-off's ``rebuilt`` check holds each of them equal to the one rebuilt
from the layout. One SPEF serves both corners, since the kit has one set of
extraction rules, and one netlist, SPEF, LEF and pair of Liberty views
serve both grades. The LEF is unchanged from release 1.2.

11 Known limitations
====================

* The static drop leaves the SoC 1.80% of the supply on VDD and 1.96% on VSS at
  1.25 GHz, against 1.80% and 1.97% in release 1.2 (section 7, run r32).
* The SRAM has only a typical timing view. Its arcs are derated by 10% at
  every corner, and the slacks of paths that start or end at an SRAM are
  estimates (section 5). No port arc passes an SRAM.
* The hand-off SDC holds one grade's period and one corner's insertion
  delay. Each has its own file, and a session with several corners loaded
  must read each file for its own corner.
* The hand-off SDC loses the clock reconvergence credit that the block's
  own SDC gets on output paths from the common part of the tree. Timed in
  plain sta on the same netlist and SPEF (``make measure-crpr``, run r32),
  the worst output slack per clock reads lower with the hand-off SDC than
  with the block's by 45.4 ps on ``core_clk`` and 21.8 ps on ``apb_pclk``
  at SS, and by 24.8 ps and 10.4 ps at FF, in both grades, and all stay
  positive (13.9 ps at SS at 1.25 GHz on ``dsb_n_data[126]``). Input paths
  agree within 0.5 ps. The views' read-back holds each output path to
  sign-off's output slack, lower by at most 50 ps (``make
  views-readback``), which leaves 4.6 ps above the loss of this layout.
  Release 1.0 read 42.9, 22.7, 25.9 and 11.4 ps (run r08), and release
  1.4's first layout 44.4, 22.3, 23.5 and 11.3 ps (run r26).
* OpenSTA passes no rising edge through the kit's clock gate (``ICGx*``)
  when ``scan_en`` is held at 1, because the gate's clock arc carries a
  condition on ``ENA`` and ``SE``, and it leaves the registers behind
  every gate untimed. From release 1.2 the shift mode no longer holds
  ``scan_en`` at 1. On the views of release 1.4, a shift session at SS
  with the kit's own libraries leaves no endpoint unconstrained with
  ``scan_en`` switching, and 11,798 of 15,248 with ``scan_en`` held at 1
  (``make measure-shift``, run r32; 11,875 on release 1.2's views, run
  r16). OpenSTA's check for registers without a clock reports none in the
  held case, so an SoC run's ``check_setup`` gives no warning. The
  read-back uses run-time copies of the kit's register libraries without
  that condition. An SoC timing run that holds ``scan_en`` at 1 with the
  kit's own libraries misses the gated registers.
* The router's own extraction differs from sign-off's. On the final layout
  it gives 23.9% more wire capacitance in total (91.8 pF against 74.1 pF,
  ``make measure-extraction``, run r32), 27.9 pF more to ground and 5.1 pF
  less coupling, with the largest differences on the ``scan_en`` tree's
  nets. In run r13 the difference was 7.3% (74.8 against 69.7 pF), and
  why it grew was not found. The hand-off SPEF is therefore extracted as
  sign-off extracts it (section 10), and the ECO stage times each corner
  on that extraction in a session of its own, as sign-off does. The ECO
  stage's SPEF is not handed off.
* The LEF blocks every layer over the die, M8 included, although M8 holds
  only via-stack pads.
* ``apb_pclk`` reaches its root buffer over about 68 um of wire, so its
  insertion delay depends on the SoC's driver far more than that of
  ``core_clk``, whose root buffer stands at its pin (section 2).
* Hold at FF has only a few ps of slack. Sign-off's worst is 1.6 ps in
  both grades, on the path from the input port ``dsb_s_data[72]`` to the through-bus skid register ``u_thru.skid_data[72]``,
  which rests on the minimum input delay of section 4 (run r32), and the
  hand-off SDC reads it 0.4 ps higher (``make views-readback``). The ECO stage repairs hold to a margin of 1 ps on
  sign-off's extraction. A timing run of the SoC that flattens the block's
  netlist with other extraction or derates can therefore show small hold
  misses inside it.
* Sign-off's DRC is sampled. In run r32 its deck ran on 154 of the die's
  768 windows and found no marker in the rules that it judges, and in a
  second draw of 154 windows (run r33) none either. It left 65,513 and 66,034
  markers in 15 rules that stock blocks break too, which it does not
  judge. Neither draw is a check of the whole die.

12 Spare cells
==============

The layout carries 47 groups of spare cells (942 cells, 110.4 um2), placed
after the first global placement and fixed, with their inputs on the
group's own tie cell and their outputs open (Mactra-FDXEC receive port:
design specification, section 7.9). The groups stand where those of
release 1.2 stood, as the following picture of run r15 shows: nine across
each of the two rows of the south band and the row of the north band, and
four along each channel between the SRAM pairs. On the final DEF of run
r22, 45 groups lie exactly at release 1.2's places, the two groups of the
APB region, which now hold a second flop, within 0.1 um of them, and every
register lies within 28.9 um of a group (the script of ``make
spare-report``).

.. image:: ../runs/images/r15_spares.png

Each group holds the cells listed in the following table, all RVT.

.. table:: Cells of a spare group

   ========================  =====
   Cell                      Count
   ========================  =====
   INVx2                     3
   BUFx2                     1
   NAND2x1, NOR2x1           2 each
   NAND3x1, NOR3x1           1 each
   AND2x2, OR2x2             1 each
   AOI21x1, OAI21x1          1 each
   AOI22x1, OAI22x1          1 each
   XOR2x1, AO22x1            1 each
   SDFHx1                    1 (2 in the APB groups)
   TIELOx1                   1
   ========================  =====

The 49 spare flops join their clock before the clock tree is built,
``apb_pclk`` for the four flops of the two APB groups and ``core_clk`` for
the other 45, and the tree builder balances them with the registers. A
change that uses a spare flop then only connects its data pins, and its
clock arrives within the registers' spread at SS and at most 2.3 ps after
it at FF (section 2). Spare cells are dont_touch,
stand on no scan chain, and are counted apart from the cell figures.

Release 1.3 uses no spare cell, and every group is whole. The metal-change
flow of release 1.2 is retired, and release 1.2 rebuilds from its tag
``v1.2``.

13 Speed grades
===============

The one layout of release 1.4 is signed off in the two grades given in the
following table, each with a configuration of its own. The hand-off SDC of
each grade carries its period and its bounds (section 4).

.. table:: Speed grades (run r32)

   ==========================  ==================  ==================
   Figure                      1.25 GHz            1.125 GHz
   ==========================  ==================  ==================
   ``core_clk`` period         800 ps              889 ps
   ``apb_pclk`` period         10 ns               10 ns
   Crossing and reset bound    761 ps              850 ps
   Port register skew limit    40 ps               44.45 ps
   Hand-off SDC                ``fdxec_1250_*``    ``fdxec_1125_*``
   Sign-off                    SIGNOFF PASS        SIGNOFF PASS
   Worst setup slack at SS     15.1 ps             104.1 ps
   Worst hold slack at FF      1.6 ps              1.6 ps
   ==========================  ==================  ==================

Each sign-off passed 30 checks, with antenna, levels, faults and record not
applicable. The outside delays at the ports are the same in ps in both
grades, so the block's own share of each ``core_clk`` port path, the period
less the budget, is 89 ps shorter at 1.25 GHz. The shares are listed in
the following table.

.. table:: Block's share of each port path

   ==========================  ======  ===================  ====================
   Ports                       Budget  Block at 1.25 GHz    Block at 1.125 GHz
   ==========================  ======  ===================  ====================
   ``rx_``                     400 ps  400 ps               489 ps
   ``ref_``, ``eq_``           355 ps  445 ps               534 ps
   ``dsb_s_``, ``dsb_n_``      445 ps  355 ps               444 ps
   ``sb_cmd_``, ``sb_pe_``     480 ps  320 ps               409 ps
   ``apb_``                    4 ns    6 ns                 6 ns
   ==========================  ======  ===================  ====================

The SoC's share of the 3% static drop on each rail and the power of the
block at each grade are given in the following table (section 7). At
1.25 GHz the SoC keeps 1.80% on VDD and 1.96% on VSS, against the 1.80% and 1.97%
that release 1.2's notes gave it and the 0.64% and 1.62% of release 1.3.

.. table:: Drop and power by grade (run r32)

   ==================================  ==================  ==================
   Figure                              1.25 GHz            1.125 GHz
   ==================================  ==================  ==================
   SoC's share of the drop, VDD        1.80% (12.6 mV)     1.92% (13.5 mV)
   SoC's share of the drop, VSS        1.96% (13.7 mV)     2.06% (14.4 mV)
   Cells, workload mean at TT          32.6 mW             29.9 mW
   Total, workload mean at TT          124.0 mW            111.8 mW
   Cells, full load at SS              38.4 mW             34.6 mW
   Total, full load at SS              73.4 mW             66.3 mW
   ==================================  ==================  ==================
