.. ===========================================================================
.. r12_recovery.rst
.. Hold, port buffer, threshold and grid changes, and their trials
.. ===========================================================================

=====================================================
r12: hold cells, thresholds and the grid, recovered
=====================================================

Run r12 is the layout of commit 10a264f: the causes found in r11 mended at
their source, and the new power grid. Its whole sign-off, run with
``--record``, failed one group, port skew, and the fix of that (r13) is the
release 1.1 layout. The layout trials that decided each change are listed
in section 3; each was judged at the ECO stage by its cell counts and the
flow's timing, and the ones marked so by sign-off's quick groups.

1 Changes
=========

- **Hold repair only where hold misses.** The repairs behind the tree and
  after global routing use margin 0 and the router's option that pads only
  the ends that miss (``tools/README.rst``), and
  the ECO pads only the ends under its margin, which is 5 ps instead of
  15 ps: sign-off's extraction reads FF hold about 2 ps below the ECO's.
- **Scan order by clock arrival.** Each chain's clock nets follow each
  other in falling order of mean clock arrival, so a link between nets
  never captures later than it launches.
- **SRAM clocks ahead.** Each SRAM's clock pin is moved up its branch until
  it is clocked 50 ps before the mean register arrival. In r12 the pin was
  connected to the net above; r13 gives it a buffer of its own (section 4).
- **Port buffers.** ``buffer_ports -buffer_cell BUFx2_ASAP7_75t_R``: 59 ps
  and 76 ps slew into the 10 fF load at SS, where HB1xp67 in SLVT took
  80 ps and 152 ps.
- **Delay cells for hold alone.** Setup repair is barred from HB cells at
  placement, and the 348 that it takes behind the tree are made BUFx2 of
  the same threshold.
- **Threshold recovery.** After the ECO, logic cells move up one threshold
  in groups of 500 where the worst end at SS keeps 15 ps (``flow/vt_recovery.tcl``).
- **Grid.** Four straps a channel instead of two, both nets at both edges
  of the EQ SRAMs and three columns of cuts in the rail stacks, on M9 as
  before (``runs/images/grid_before.png``, ``grid_after.png``). An M8 strap
  runs parallel to the rails, so it feeds only the rail under it, and its
  stacks over the bus strip would cross the M7 bus wires: none was built.

2 Result
========

.. image:: images/r12_routed.png

The whole sign-off passed 28 groups and failed ``clocks``::

    FAIL  clocks       13 of 16 items passed, 1124 s
            fail port_skew/func/SS/core_clk: 0.06772 ns (at most 0.04445),
            g_field[3].u_field.access_q[1]$_DFFE_PP_/CLK at 0.3447, mean 0.277;
            106 of 6784 port registers over
    PASS  ir           2 of 2 items passed, 1541 s
    drop/VDD 1.132 % (at most 3), 7.92 mV at u_thru._0986_ (179.739, 44.01)
    drop/VSS 1.253 % (at most 3), 8.77 mV at clkbuf_4_6__f_core_clk (166.32, 203.04)
    SIGNOFF FAIL fdxec (not signed off): 28 passed; failed: clocks

The moved SRAM clock pins, 25 fF each with their wires, loaded the tree
nets two and three levels up, and every register under those nets came
later: the worst 67.7 ps after the mean at SS. The figures against r08
are given in the following table.

.. table:: r12 against r08

   ======================================  ================  ================
   Figure                                  r08               r12
   ======================================  ================  ================
   Routed cells                            56,524            53,548
   HB cells, port buffers aside            5,363             985
   Hold cells                              4,461             943
   SLVT cells                              12,034            4,688
   Cell power, full load at SS             33.22 mW          31.75 mW
   Idle-power ratio                        11.5%             9.7%
   Static drop VDD, VSS                    2.66%, 1.92%      1.13%, 1.25%
   Setup at SS, hold at FF (sign-off)      +26.4, +15.1 ps   +4.3, +3.4 ps
   Port skew at SS                         20.2 ps           67.7 ps (fail)
   Signal wire                             508 mm            541 mm
   ======================================  ================  ================

The cell count is that of the hand-off netlist (``flow/count_cells.py``),
power that of the idle-power check, and the SLVT share 8.8%.

3 Trials
========

Each trial changed the layout from the one before it; the ones that were
kept are in section 1. Their figures are the flow's, at the ECO stage.

.. table:: Layout trials of r12

   ==  =====================================================  =======  =====  ============================================
   #   Change                                                 Cells    Hold   Outcome
   ==  =====================================================  =======  =====  ============================================
   1   hold at missed ends, setup repair of failing paths     --       --     stopped: clock-gate enables -340 ps behind
       alone behind the tree                                                  the tree, -95 ps after global routing
   2   as 1 with the whole repair behind the tree; power      --       --     the flow's recovery step stopped (its power
       recovery of the stock flow after global routing                        report wants a scene); the router's recovery
                                                                              took itself back, saving nothing
   3   scan_en setup at the 10 ns shift period in the         52,019   812    kept until sign-off's quick run read
       layout, scan order by arrival, ports, recovery                         -608 ps into clock-gate test enables:
                                                                              sign-off times scan_en at the core
                                                                              period, and the integration notes give it
                                                                              40% of it; taken back
   4   as 3, delay cells barred from setup repair, hold       52,658   1,485  the router's setup repair repairs hold
       after routing only                                                     inside it (also with a hold margin of
                                                                              -1000 ps and without its last steps), with BUFx2 and
                                                                              BUFx4 pairs for want of delay cells
   5   as 3 with the SRAM clock lead and the BUFx2 swap of    51,823   731    kept; full-load power 32.55 mW
       the delay cells of setup repair
   6   3 to 5 with scan_en at the core period again           53,393   522    kept
   7   placement density 0.60 and 0.55                        --       --     global-route overflow 2 and 7
   8   repair that spends slack beyond its target on area     54,435   1,808  dropped
   9   clock tree aimed at a 50 ps slew at the registers      --       --     708 tree buffers in place of 845, but
                                                                              bus bit 62 lost its straight M7 wire
   10  threshold recovery to 10 ps in rounds, with            53,393   522    left the worst end at 8.7 ps, or took
       take-back on failing paths                                             whole rounds back: replaced by groups
   11  the new grid                                           54,692   1,723  two SRAMs hung 150 ps late: lead taken
                                                                              from the mean register arrival
   12  SRAM clock lead of 80 ps                               53,984   1,789  paths out of the SRAMs missed hold
   ==  =====================================================  =======  =====  ============================================

Trial 5 was measured at 32.55 mW of cells at full load, trial 6 with the
recovery to 10 ps at 31.46 mW, and r12 at 31.75 mW. Sign-off read setup
6.6 ps below the flow's own figure on trial 6 (+3.4 ps, on a crossing into
the APB block), which set the recovery's 5 ps reserve, and 9.1 ps below it
on r12 (+4.3 ps, from scan_en into a clock gate's test enable).

4 What followed
===============

Each SRAM clock pin got a BUFx8 of its own, fed from the net that puts it
50 ps ahead of the mean. A trial of that layout passed sign-off's clocks,
slack and electrical groups with setup +9.4 ps at SS and hold +2.6 ps at
FF, and became r13.

Not met by r12 and its trials: the cell count (at most 52,000) and the
cell power at full load (at most 29.9 mW). What limits them is in the
record of r13.
