.. ===========================================================================
.. r18_trial_800.rst
.. Trial of the released RTL at 800 ps, and what closes each class
.. ===========================================================================

==========================================================
r18: the released RTL at 800 ps, slack by class
==========================================================

Run r18 lays out release 1.2's RTL (the abandoned-transfer change applied
to ``rtl/``) at the 1.25 GHz grade's 800 ps, from commit 0397b8f, with scan
flops, clock gates, spare cells, 5% OCV and the specification's uncertainty
in. ``make place`` and ``make cts`` ran at six threads, and
``flow/slack_classes.tcl`` gave the worst setup slack at SS for each class of
path on estimated wires. It then follows the class that failed through three
changes, each laid out again to the tree.

1 Slack by class
================

The worst setup slack at SS of each class is given in the following table,
in ps: after placement (ideal clocks), after the tree of the released RTL,
and after each change below (A, B and C, described in section 2).

.. table:: Worst setup slack at SS by class (ps)

   ================================  =========  =======  =======  =======  =======
   Class                             Placement  Tree     A        B        C
   ================================  =========  =======  =======  =======  =======
   Registers to clock-gate enables   +136.1     -38.6    +14.8    +31.1    +5.8
   Ports to clock-gate enables       +99.6      -115.3   -61.3    -41.0    -4.7
   Registers to SRAM enables         +171.5     +140.7   +145.5   +168.5   +150.4
   Into SRAM address and data        +116.5     +80.3    +84.2    +80.5    +73.1
   SRAM reads                        +256.7     +279.3   +316.4   +319.7   +316.9
   Complex multiplier stages         +4.6       +3.6     +3.4     +5.9     -21.6
   Receive tones                     +45.8      -6.9     +20.9    +29.5    +32.6
   Reference tones                   +78.8      +24.4    +31.1    +50.8    +52.4
   Equalized tones                   +40.5      +15.5    +34.3    +46.6    +73.5
   Through-bus                       -3.6       -100.2   -58.9    -41.0    -4.7
   Sideband                          +41.4      -115.3   -61.3    +37.8    +8.5
   APB to core crossing (bound)      +267.0     +262.5   +259.4   +269.0   +259.5
   ================================  =========  =======  =======  =======  =======

Every class but one met at placement. Behind the tree, the paths into the
clock gates' enables failed: those from input ports by up to 115 ps and
those from registers by 39 ps. The stall's broadcast and the SRAM enables
kept over 140 ps, the paths into the SRAMs 73 to 84 ps, and the SRAM reads
about 280 to 320 ps, so none of them needs re-staging. The complex
multipliers' stages stay within a few ps of zero at every step, as they did
at 889 ps, where the repair spends what it is given; after routing they
passed (run r19).

2 Cause and fixes
=================

A clock gate is clocked ahead of its registers by its own delay and by the
tree below it. The sideband command queue's gate drove 14 registers that
stand by their pins along 220 um of the south edge, so the tree builder gave
it three levels of buffers and clocked it 160 ps before the registers; the
through-bus gates led their 130 registers by 111 to 145 ps. The enable of
such a gate has the port's share of the period less that lead:

::

    sb_cmd_valid -> u_staging.u_cmd_head_gate.u_cell/ENA   (tree of the released RTL)
      clock network delay (propagated)   361.3   input external delay   480.0
      data arrival                       978.6
      gate clock                         161.7   library setup time     -71.5
      slack                             -115.3

The three changes, each kept:

- A: each clock gate is cloned before the tree into one copy for each
  40 um square that holds its registers, placed among them
  (``flow/gate_clone.tcl``). 88 gates took 255 copies, and the mean clock
  arrival at the registers fell from 361 to 318 ps.
- B: in the RTL, the through-bus stages' enables take ``n_ready`` and
  ``s_valid`` one gate from the pins (``s_ready`` always equals
  ``~skid_valid``, and the skid stage loads on every offer while it is
  empty), and the sideband command queue loads by enable on the free clock
  in place of its gate. The function is unchanged: the locked bench,
  coverage and mutants pass (sign-off's function group, latency 14 cycles,
  symbol 3,859 cycles).
- C: a gate whose enable comes from an input port within the cycle takes
  at most 16 registers a copy, so that no tree stands below it, and the
  SLVT cell, whose setup at SS is about 25 ps shorter than the RVT cell's
  (14 gates).

No stage was added: placement, cloning, the enables' logic and cell choice
closed every class. The tree had 655 core_clk buffers after A to C, against
896 in run r15.

3 Not checked here
==================

The classes are read on estimated wires; the routed figures are run r19's.
The trial ran at six threads for the released RTL and A, and the same for
B and C; the thread count changes placement, so columns differ by more than
their change alone.
