.. ===========================================================================
.. history.rst
.. Targets and results of releases 1.0 to 1.3
.. ===========================================================================

=====================================
Release history: targets and results
=====================================

The README keeps the targets of the current release beside release 1.3
and release 1.0. The tables below hold every release up to 1.3, as the
README stated them at release 1.3 (tag v1.3). Each figure names its run.

1 Specification targets
=======================

The specification's targets against the measured results of release 1.0
(run r08), release 1.1 (run r13), release 1.2 (run r16) and release 1.3 in
each grade (run r22) are given in the following table. Where the 1.25 GHz
grade's limits differ they follow in brackets.

.. list-table:: Targets of releases 1.0 to 1.3
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0, r08
     - Release 1.1, r13
     - Release 1.2, r16
     - Release 1.3 at 1.125 GHz
     - Release 1.3 at 1.25 GHz
     - State
   * - Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty
     - 0.889 ns (0.800 ns)
     - +26.4 ps (func), +364.4 ps (shift)
     - +9.4 ps (func), +379.9 ps (shift)
     - +15.4 ps (func), +397.6 ps (shift)
     - +102.3 ps (func), +360.2 ps (shift), r22
     - +13.3 ps (func), +271.2 ps (shift), r22
     - met
   * - Hold at SS and FF, 8 ps uncertainty
     - 0 ps
     - +15.1 ps at FF, +44.8 ps at SS
     - +2.6 ps at FF, +25.4 ps at SS
     - +2.0 ps at FF, +14.0 ps at SS
     - +3.5 ps at FF, +21.4 ps at SS, r22
     - the same, r22
     - met
   * - Port budgets, skew at port registers
     - specification's table (the same outside delays), 44.45 ps (40 ps)
     - met; port skew 20.2 ps
     - met; port skew 22.9 ps, clock skew 41.0 ps
     - met; port skew 16.0 ps; clock skew 299.5 ps, set by spare flops near the root
     - met; port skew 21.6 ps, clock skew 42.8 ps with the spare flops, r22
     - the same, r22
     - met
   * - Tone in to tone out, no stall
     - 17 cycles
     - 14
     - 14
     - 14
     - 14, r22
     - 14, r22
     - met
   * - Cycles per 3,840-tone symbol, with update symbols and slips
     - 4,300
     - 3,859
     - 3,859
     - 3,859
     - 3,859, r22
     - 3,859, r22
     - met
   * - Size
     - about 50,000 cells (100,000 at most)
     - 44,742 synthesized, 56,524 routed
     - 44,742 synthesized, 52,340 routed
     - 44,742 synthesized, 52,043 routed and 940 spare cells
     - 47,122 synthesized, 54,380 routed and 942 spare cells, r21
     - the same
     - --
   * - Outline
     - near 4:3 from 54% (release 1.2's)
     - die_area_um2 75,537
     - unchanged
     - unchanged
     - unchanged; pins and pin order frozen against release 1.2's layout, r22
     - the same
     - frozen
   * - Layers
     - signals M1-M7, power M8-M9
     - signals M2-M7, straps and pins on M9
     - the same
     - the same
     - the same, r22
     - the same
     - met
   * - Static IR drop at 5 mW (5.6 mW) per SRAM
     - 3% per rail
     - VDD 2.66%, VSS 1.92%
     - VDD 1.10%, VSS 0.97%
     - VDD 1.20%, VSS 1.03%
     - VDD 2.17%, VSS 1.25%, r22
     - VDD 2.36%, VSS 1.38%, r22
     - met (over release 1.2's, pending)
   * - SLVT share
     - 35% of cells
     - 21.3%
     - 9.6% (5,046 cells)
     - 9.3% of 52,983 cells with the spares
     - 13.0% of 55,322 cells with the spares, r22
     - the same
     - met
   * - Idle-power ratio, stall held
     - 18%
     - 11.5%
     - 9.9% (3.14 over 31.87 mW)
     - 10.3% (3.41 over 33.00 mW)
     - 13.7% (4.64 over 33.88 mW), r22
     - 13.4% (5.04 over 37.59 mW), r22
     - met
   * - No exception on the stall or operands
     - none
     - none
     - none
     - none
     - none; crossing bound 850 ps from the period
     - none; crossing bound 761 ps from the period
     - met
   * - DRC, LVS, routing
     - clean
     - 0 markers (sampled windows), LVS clean, 0 router markers
     - the same
     - the same
     - the same, r22
     - the same, r22
     - met
   * - Four-state reset
     - no output unknown
     - every output known after reset
     - the same
     - the same
     - every output known after reset, r22
     - the same
     - met
   * - Coverage and mutants
     - 90% lines and branches, 85% and 70% mutants
     - 100%, 99.2%; 30 of 30, 20 of 20
     - the same
     - the same
     - 100%, 99.2%; 30 of 30, 20 of 20, r22
     - the same, r22
     - met

2 Release targets
=================

The targets of release 1.1, and those of the 1.25 GHz grade that the
specification's table does not hold, are given in the following table.

.. list-table:: Release targets to release 1.3
   :header-rows: 1

   * - Figure
     - Target
     - r13
     - r16, release 1.2
     - Release 1.3
     - State
   * - HB delay cells in the routed netlist, port buffers aside
     - at most 1,000
     - 500
     - 658
     - 357, r21
     - met
   * - Cells in the routed netlist
     - at most 52,000
     - 52,340
     - 52,043, and 940 spare cells
     - 54,380, and 942 spare cells, r21
     - missed, pending
   * - Cell power at full load at SS, 1.125 GHz
     - at most 29.9 mW
     - 31.87 mW
     - 33.00 mW
     - 33.88 mW, r22
     - missed, pending
   * - Cell power at full load at SS, 1.25 GHz
     - at most 40.0 mW
     - --
     - --
     - 37.59 mW, r22
     - met
   * - Static drop at 1.125 GHz, 5 mW per SRAM
     - at most 2.0% each
     - VDD 1.10%, VSS 0.97%
     - VDD 1.20%, VSS 1.03%
     - VDD 2.17%, VSS 1.25%, r22
     - missed on VDD, pending
   * - Static drop at 1.25 GHz, 5.6 mW per SRAM
     - within release 1.2's 1.20% and 1.03%
     - --
     - --
     - VDD 2.36%, VSS 1.38%, r22
     - missed, pending
   * - SLVT share of the routed netlist
     - below 21.3%
     - 9.6%
     - 9.3% with the spares
     - 13.0% with the spares, r22
     - met
   * - Spare flops inside the registers' spread at SS
     - every one
     - --
     - 272.2 ps before to 27.2 ps after the mean
     - 11.4 ps before to 21.3 ps after, spread 42.8 ps, r22
     - met
   * - Clock-tree buffers
     - --
     - 718
     - 896 (r15)
     - 731, r21
     - --
