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
figures of sign-off's bench are compared with the specification's limits in
the following table (run r16).

.. table:: Throughput and latency (run r16)

   ==========================  ================  ==========  ===============
   Figure                      Limit             Measured    At 1.125 GHz
   ==========================  ================  ==========  ===============
   Cycles per symbol, burst    4,300 cycles      3,859       3.43 us
   Tone in to tone out         17 cycles         14          12.4 ns
   ==========================  ================  ==========  ===============

The 22.5 us upstream symbol lasts 25,312.5 core cycles, so a burst takes
15.2% of the symbol period.

Every figure below names the layout run that produced it. Unless a figure
names another run, it is from run r16, the final layout of release 1.2,
which was built and signed off from a clean clone of commit d0b62cb. That
layout is the base of run r15 (release 1.1's RTL laid out with spare cells)
with one change in the metal layers (section 12). The views of section 10
are rebuilt by ``make views`` from the final layout, so their own figures
follow it.

2 Clocks
========

``core_clk`` runs at 1.125 GHz (889 ps) and ``apb_pclk`` at 100 MHz. The
two are asynchronous to each other, and every crossing between them is
synchronized inside. In scan test both run at 10 ns. ``scan_en`` is high
while the chains shift, changes only with the shift clock and is held at 0
in functional operation. ``core_clk`` enters on the south edge in the
middle of the block and ``apb_pclk`` on the north edge beside the APB pins.

The port budgets count from the mean arrival of the clock at the block's
registers, not from its pin. The SoC clock tree must therefore deliver the
clock to the macro pin earlier than to the neighbours' registers, by the
block's own insertion delay, so that the neighbours are clocked together
with the block's mean register. The insertion delays of run r16 are given
in the following table, in ps, at the rising edge.

.. table:: Insertion delay at the clock pins (run r16)

   ==========  ======  =============  =============  ================  ==================
   Clock       Corner  Mean register  Mean register  Reference         Liberty clock-tree
                       arrival,       arrival, pin   register, early   path, min to max
                       sign-off       undriven       to late (SDC)
   ==========  ======  =============  =============  ================  ==================
   core_clk    SS      300.2          290.5          274.9 to 325.3    22.9 to 329.4
   core_clk    FF      178.6          174.2          165.4 to 191.8    14.8 to 202.0
   apb_pclk    SS      132.9          107.3          121.2 to 144.4    100.1 to 126.8
   apb_pclk    FF      72.5           62.9           66.7 to 78.3      58.5 to 76.4
   ==========  ======  =============  =============  ================  ==================

The mean register arrival is taken midway between the early and late
arrival of each register, with the 5% derates, and averaged over the
clock's registers. Clock gates and SRAMs are not counted. The spare flops
are counted (45 on ``core_clk`` and 2 on ``apb_pclk``), and leaving them
out would move the mean by less than 0.3 ps. The reference register is the
register nearest sign-off's mean, whose early and late arrivals the
hand-off SDC adds to the budgets (section 4).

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

The minimum of ``core_clk`` is not that of a working register. The spare
flop of group ``spare_g04`` hangs on the output net of the root buffer, so
it is clocked far ahead of every register, and the views take its arrival
as the minimum (section 11).

The root buffer of ``core_clk`` stands at its pin, on less than 2 um of
wire, and that of ``apb_pclk`` about 65 um from its pin along the wire
(final DEF of run r16). The pins then carry 2.4 fF and 9.6 fF at SS, and
the BUFx4 adds 9.7 ps to the mean at SS on ``core_clk`` and 25.6 ps on
``apb_pclk``. For ``apb_pclk`` at SS the Liberty range therefore lies below
sign-off's mean, and for ``core_clk`` sign-off's mean lies near the top of
the range at both corners. Timed with the Liberty views, the SoC's own
driver takes the place of the BUFx4 and loads the pin capacitance that the
views give.

The SRAM clock pins are clocked ahead of the registers. Each hangs on a
buffer of its own, fed from the point of the tree that was chosen to clock
it at least 50 ps before the mean register arrival (specification,
section 7.5). On the extracted wires of the final layout the SRAMs arrive
16.3 to 41.7 ps before the mean at SS, and 7.2 to 16.6 ps before it at FF.
The 6,784 registers of ``core_clk`` spread over 43.3 ps at SS, from
18.1 ps before the mean to 25.2 ps after it, and the registers at the data
ports span 30.3 ps (``make clock-report``, run r16; sign-off's arrivals
give 43.4 ps). The 45 spare flops of ``core_clk`` lie from 272.2 ps before
the mean to 27.2 ps after it.

Sign-off gives a clock skew of 299.5 ps, which is the spread of every
``core_clk`` sink with the spare flops, from ``spare_g04_sdfh_18``
(28.2 ps) to ``spare_g41_sdfh_18`` (327.7 ps). The 705 registers at the
data ports lie within 16.0 ps of sign-off's mean at SS, against a limit of
44.45 ps. In shift mode, where every register that ``scan_en`` reaches
counts as a port register, the 6,784 registers lie within 25.6 ps of it,
against a limit of 500 ps (run r16).

The views give a minimum period of 874.0 ps for ``core_clk`` at SS, which
is the 889 ps period less the worst setup slack of 15.0 ps in the session
that wrote them, at a register of the rotator (``u_rotator.sin_s4[7]``).
Sign-off's worst setup slack is 15.4 ps, on a path inside the gradient unit
that ends at ``u_gradient.u_tap_gradient.re_sum_q[25]`` (run r16).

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
block's registers. The minimum delay of every port is 0. The budgets of the
functional mode are listed in the following table.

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

The shift mode gives every data and scan port 40% of its 10 ns period. ``scan_en`` has a
budget in the shift mode alone, since the functional mode holds it at 0 by
case analysis. In shift its paths into the APB flops count as a crossing,
bounded at its budget plus the 850 ps of the crossing bound plus the mean
``core_clk`` latency, which the bound ignores.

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

For ``rx_data`` at SS, for example, the maximum input delay is 400 + 325.3
= 725.3 ps and the minimum 274.9 ps, and for ``rx_ready`` the maximum
output delay is 400 - 274.9 = 125.1 ps and the minimum -325.3 ps (run r16).
The maximum delays of all interfaces at the clock pin in the functional
mode are given in the following table, in ps (run r16).

.. table:: Maximum port delays at the clock pin (run r16)

   ==========================  ======  ======  =======  =======
   Ports                       Input   Input   Output   Output
                               SS      FF      SS       FF
   ==========================  ======  ======  =======  =======
   ``rx_``                     725.3   591.8   125.1    234.6
   ``ref_``, ``eq_``           680.3   546.8   80.1     189.6
   ``dsb_s_``, ``dsb_n_``      770.3   636.8   170.1    279.6
   ``sb_cmd_``, ``sb_pe_``     805.3   671.8   205.1    314.6
   ``apb_``                    4144.4  4078.3  3878.8   3933.3
   ==========================  ======  ======  =======  =======

The clock definitions, uncertainties (27 ps setup, 8 ps hold), derates,
drivers, loads, crossing bounds and case analysis are carried over from the
block's SDC as the timer holds them, with every computed value written as a
number. The functional files hold ``scan_en`` at 0 by case analysis. The
shift files set no case on it and give its bound into the APB flops as a
number (5,150.1 ps at SS and 5,028.6 ps at FF). The hand-off SDC names no
register, pin or file inside the block or on the machine that wrote it, and
sources nothing.

The hand-off SDC was read back in plain OpenSTA with the hand-off netlist
and SPEF and the kit's libraries alone (``make views-readback``), the
register libraries in run-time copies without the clock gate's condition
(section 11). Its worst slacks are compared with sign-off's in the
following table, in ps (run r16, sign-off of the same layout).

.. table:: Read-back against sign-off (run r16)

   =====  ======  =====  =========  ========  ==========
   Mode   Corner  Check  Read back  Sign-off  Difference
   =====  ======  =====  =========  ========  ==========
   func   SS      setup  15.4       15.4      +0.0
   func   SS      hold   12.1       14.0      -1.8
   func   FF      setup  182.8      183.9     -1.1
   func   FF      hold   1.0        2.0       -1.0
   shift  SS      setup  397.6      397.6     +0.0
   shift  SS      hold   12.1       14.0      -1.8
   shift  FF      setup  623.2      624.3     -1.1
   shift  FF      hold   1.0        2.0       -1.0
   =====  ======  =====  =========  ========  ==========

The check fails when a read-back slack lies more than 3 ps from sign-off's.
The differences are taken before rounding. An SDC whose minimum input
delays leave out the insertion delay, as one counted from the clock pin
alone would, gives a hold slack of -164.5 ps at FF, 166.4 ps below
sign-off's (``make views-readback-fault``, run r16).

5 Port arcs
===========

The Liberty views give the setup, hold and clock-to-output time of every
port at the block's clock pin, with the insertion delay included. An input
meets the block when its arrival at the pin, counted from the clock edge at
the clock pin, plus the setup time fits within the period less the setup
uncertainty. The views are written in the functional mode, which holds
``scan_en`` at 0, so they carry no arc for ``scan_en``. It is timed only
with the shift-mode SDC on the hand-off netlist and SPEF (section 4). One
port of each interface is quoted below. The tables are generated from the
views of run r16.

.. include:: port_arcs.rst

6 Pins
======

The pin order for the neighbours, with each pin's edge, layer and offset,
grouped by neighbour, is given in the document Mactra-FDXEC receive port:
pin order. It is generated from the final DEF of run r16. Signal pins lie
on M4 on the west and east edges and on M5 on the south and north edges, except the
through-bus data on M7. Bit i of ``dsb_s_data`` lies at exactly the offset
and layer of bit i of ``dsb_n_data``, and ``dsb_s_valid`` and
``dsb_s_ready`` at those of ``dsb_n_valid`` and ``dsb_n_ready``, so the
framer's bus passes the macro straight. The generator fails when a bit is
out of line (``make pin-order-fault`` shows it fail on a DEF with one
north pin moved by one track).

7 Power
=======

The supply pins ``VDD`` and ``VSS`` are 22 straps each on M9, running the
full height of the core. Of each net's straps, 18 are 1.6 um wide and the
four over the EQ SRAMs 0.8 um. Their x ranges are listed in the document
Mactra-FDXEC receive port: pin order, section 8, and their placement is
given in the specification, section 7.4. Under them the block has no
strap on M8, only the pads of its via stacks.

Sign-off gives the mean power over the whole workload at TT (0.7 V). The
project's own power check gives the power at SS in two windows of 1,200
cycles of the workload on the final netlist, one inside a burst at full load
and one between bursts with ``eq_ready`` held low, so that the stall is
held. The through-bus carries the same traffic in both windows. The figures
are listed in the following table (run r16).

.. table:: Power (run r16)

   =========================  ========  ==========  =========  ==============
   Condition                  Corner    Cells       SRAMs      Total
   =========================  ========  ==========  =========  ==============
   Workload mean (sign-off)   TT        28.5 mW     81.9 mW    110.5 mW
   Full load                  SS        33.0 mW     31.7 mW    64.7 mW
   Stall held                 SS        3.41 mW     31.5 mW    35.0 mW
   =========================  ========  ==========  =========  ==============

The SRAM figures are estimates, because the kit's SRAM is an abstract model
whose power is only what its Liberty view states. Sign-off's SRAM figure
is 50.2 mW above the Liberty view's, which matches 5 mW for each of the ten
SRAMs, the value that the project's limits set for the drop analysis. That
sign-off adds exactly this is inferred from the figures, not stated in its
report. With the stall held, the cells draw 10.3% of their full-load
power, within the specification's limit of 18% for this ratio, which leaves
the SRAMs out.

The specification allows a static IR drop of 3% on each rail, counted from
the SoC's supply to the cells, so the block's own drop and the SoC grid's
drop up to the block's straps add. Sign-off's drop analysis fed each net
over all of its M9 strap shapes along their whole length, as ideal sources,
with the workload's mean power at TT given above. Because that power is an
estimate, so is the drop. The results and the share that is left to the SoC
are listed in the following table (run r16).

.. table:: Static IR drop (run r16)

   =====  ==================  =======================
   Net    Drop in the block   Left to the SoC grid
   =====  ==================  =======================
   VDD    1.20% (8.4 mV)      1.80% (12.6 mV)
   VSS    1.03% (7.2 mV)      1.97% (13.8 mV)
   =====  ==================  =======================

The SoC grid must therefore hold every point of every M9 strap within
12.6 mV of its VDD supply and 13.8 mV of its VSS supply at this load. The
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
of run r16). The framer's wires should meet these pins on M7 at the same x
from the south and the north, so the SoC keeps M7 free in both bands beside
the two edges.

9 Scan
======

Every register of release 1.1's RTL is a scan flop on a chain. The chains
are stitched in the layout, so they exist in the final netlist only.
``scan_en`` high selects shift, in which both clocks run at 10 ns. The scan
flop has only an inverted output, so a chain inverts at every stage, and a
chain as a whole inverts when its length is odd. Each chain of ``core_clk`` ends on a flop whose D input the
synchronous core reset forces, so every ``scan_out`` is known after reset in
functional operation. The chains, as traced from the final DEF, are listed
in the following table (run r16).

.. table:: Scan chains (run r16)

   =====  ========  =====  =========  ==========  ==============================================
   Chain  Clock     Flops  Inverting  Ports       Last flop
   =====  ========  =====  =========  ==========  ==============================================
   0      core_clk  970    no         south edge  ``u_staging.sb_cmd_ready``
   1      core_clk  968    no         south edge  ``u_staging.cmd_count[1]``
   2      core_clk  969    yes        south edge  ``u_stall.output_source``
   3      core_clk  969    yes        south edge  ``u_thru.skid_valid``
   4      core_clk  970    no         south edge  ``u_equalizer.sb_pe_valid``
   5      core_clk  970    no         south edge  ``u_equalizer.count[0]``
   6      core_clk  968    no         south edge  ``u_equalizer.eq_valid``
   7      apb_pclk  221    yes        north edge  ``u_apb.rdata_reg[16]``
   =====  ========  =====  =========  ==========  ==============================================

The chains hold 7,005 flops, and every chain passes the scan shift
simulation of the final netlist (run r16). The one register that release
1.2 adds, ``abandoned``, is the spare flop ``spare_g20_sdfh_18``, whose scan
input and scan enable stay on the group's tie cell. It stands on no chain,
so scan neither loads nor observes it, and test generation must treat it
as a non-scan register. The 46 unused spare flops stand on no chain
either.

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
  own SDC gets on output paths from the common part of the tree. In run
  r08 output slacks read lower than sign-off's, which uses the block's SDC,
  by 42.9 ps on ``core_clk`` and 22.7 ps on ``apb_pclk`` at SS, and by up
  to 25.9 ps and 11.4 ps at FF, and all stayed positive (worst output
  setup 121.0 ps at SS, worst output hold 26.7 ps at FF). Input paths
  agreed within 1 ps. These differences were not measured again on runs
  r13 and r16. The sign-off of run r16 gives a worst output setup slack of
  99.7 ps at SS and a worst output hold slack of 62.5 ps at FF.
* The views carry the spare flops as registers of the tree, and several
  hang high in it. That of ``spare_g04`` is on the output of the
  ``core_clk`` root buffer and sets the minimum clock-tree path of
  ``core_clk`` (section 2). An SoC flow that balances or checks the clock
  on ``min_clock_tree_path`` therefore sees a range that no working
  register spans, and should take the register arrivals of section 2
  instead. Of the 45 spare flops of ``core_clk``, 16 are clocked before the
  earliest working register, nine of them more than 100 ps before the mean
  at SS (sign-off's arrivals, run r16). A metal change that uses one of
  those flops takes its early clock with it.
* The register ``abandoned`` stands on no scan chain (section 9).
* OpenSTA passes no rising edge through the kit's clock gate (``ICGx*``)
  when ``scan_en`` is held at 1, because the gate's clock arc carries a
  condition on ``ENA`` and ``SE``, and it leaves the registers behind
  every gate untimed. From release 1.2 the shift mode no longer holds
  ``scan_en`` at 1. Timed at SS with the kit's own libraries, the hand-off
  views of run r16 give the same worst slacks in both modes as the
  read-back and leave no endpoint unconstrained, while the same shift
  session with ``scan_en`` held at 1 leaves 11,875 endpoints unconstrained.
  These sessions were run on the views outside ``make``, at SS alone. The
  read-back still uses run-time copies of the kit's register libraries
  without that condition. An SoC timing run that holds ``scan_en`` at 1
  with the kit's own libraries misses the gated registers.
* The router's own extraction differs from sign-off's. In run r13 it gave
  7.3% more wire capacitance in total (74.8 pF against 69.7 pF), and on a
  trial base of run r15 it read one long net 4 fF light (12.2 against
  16.3 fF) and a setup path 28 ps early. The hand-off SPEF is therefore
  extracted as sign-off extracts it (section 10), and from release 1.2 the
  ECO stage times on that extraction too. Run r16 keeps no total of the router's
  extraction, so the comparison of run r13 was not repeated. The ECO
  stage's SPEF is of the base and is not handed off.
* The LEF blocks every layer over the die, M8 included, although M8 holds
  only via-stack pads.
* ``apb_pclk`` reaches its root buffer over about 65 um of wire, so its
  insertion delay depends on the SoC's driver far more than that of
  ``core_clk``, whose root buffer stands at its pin (section 2).
* Hold at FF has only a few ps of slack (run r16). Sign-off's worst is
  2.0 ps, on the path from the input port ``rx_data[22]``, which rests on
  the minimum input delay of section 4, and the worst path inside the block
  keeps 6.1 ps. The ECO stage repairs hold to 5 ps on sign-off's
  extraction, but with both corners loaded, which reads the input paths
  higher than sign-off does (run r15). A timing run of the SoC that
  flattens the block's netlist with other extraction or derates can
  therefore show small hold misses inside it.
* Sign-off's DRC is sampled. In run r16 its deck ran on 154 of the die's
  768 windows and found no marker in the rules that it judges.

12 Spare cells
==============

The layout of release 1.2 is a base with spare cells and one metal-only
change on it. The base carries 47 groups of 20 spare cells (940 cells,
109.6 um2), placed after the first global placement and fixed, with their
inputs on the group's own tie cell and their outputs open (Mactra-FDXEC
receive port: design specification, section 7.9). The groups stand as the
following picture shows (run r15): nine across each of the two rows of the
south band and the row of the north band, and four along each channel
between the SRAM pairs. Every register lies within 28.9 um of a group.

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
   SDFHx1                    1
   TIELOx1                   1
   ========================  =====

The spare flop's clock pin joins a free-running net of the tree of its
area, apb_pclk in the two groups of the APB region and core_clk elsewhere,
so that a change only connects its data pins. The net that a spare flop
joins can lie high in the tree (section 11). Spare cells are dont_touch,
stand on no scan chain, and are counted apart from the cell figures.

A metal change is made as release 1.2's was. The RTL change is a patch on a
copy of the released RTL (``eco/``), and the changed RTL is synthesized
for the equivalence check. A script on the base's final database
(``flow/eco_change.tcl``) finds the nets it needs by the registers' names,
takes unused cells of the nearest group on the right clock, moves their
pins from the tie net to the new nets, destroys the wires of every net
whose pins changed, and routes those nets again incrementally. No cell is
added, removed, moved or resized. Sign-off's frozen check compares the
result with the base (base layers, pins, pin order and outline), and its
equivalence check compares the netlist with the changed RTL's synthesis.
Release 1.2 used seven cells of group ``spare_g20`` in the APB region,
which keeps 13, and left the other 46 groups whole.
