.. ===========================================================================
.. r06_fixed_rtl.rst
.. Layout of the fixed RTL and its whole sign-off
.. ===========================================================================

======================================================
r06: the fixed RTL on the frozen outline, signed off
======================================================

The RTL of commit a8e8967 (tone streams paired after a core reset whatever
their phase, access acknowledged only while its request stands) was taken
from synthesis to the final DEF on the frozen outline, with the scan
chains ending on flops that the core reset forces, and the whole sign-off
was run on it with ``--record``. The layout is that of commit 06cb4cc. The
run passed sign-off and the own checks of ``make signoff``, but CI then
found two faults (section 3), so it was followed by r07 and r08.

1 Closure
=========

Two layouts before r06 decided the flow changes that r06 carries. Both
were made from a first form of the APB fix (a toggling request tag, later
replaced because the new reset_apb sweep failed on it), so they are not
the RTL of r06. The first, with the old scan stitching, overflowed global
routing on 2 gcell edges of M6 (capacity 13, demand 14, near x 161 um,
y 22 um in the south band). With the new chain ends the placement moved
and the overflow was 0. At a 5 ps hold margin the ECO of that second layout
left +6.0 ps FF hold in the flow, and sign-off's slack check read +3.8 ps
(``apb_pwdata[19]`` to ``u_apb.wdata_low_reg[19]``). The ECO stage now
repairs hold to 15 ps, with which the same layout read +12.6 ps in the
slack check. The r06 layout itself had no overflow.

The worst slack after each stage (setup at SS, hold at FF, functional
mode, in ps) is given in the following table. The flow's figures are from
its own extraction, the last row from sign-off.

.. table:: Slack of r06 by stage

   ====================  ======  ======
   Stage                 Setup   Hold
   ====================  ======  ======
   Routed, before ECO    +36.9   +7.5
   Routed, after ECO     +36.9   +15.9
   Sign-off              +46.0   +14.8
   ====================  ======  ======

2 Sign-off
==========

.. code-block:: text

    SIGNOFF PASS fdxec: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  rebuilt      5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=44686 setup_slack_ns=0.045983 hold_slack_ns=0.014789
             clock_skew_ns=0.0347 port_skew_ns=0.0189 ir_drop_pct=2.50
             utilisation_pct=56.4 power_mw=110.3

Own checks on the same layout: four-state reset pass (every ``scan_out``
known), scan shift pass, layers pass, SLVT 29.5% of the routed netlist,
idle-power ratio 12.6%, worst stall path to an SRAM ``ce_in`` +396.9 ps at
SS.

3 What it decided
=================

CI on a clean clone of this commit failed two steps, both caught before
any release:

- The equivalence reference of the placed netlist showed a constant x
  (``x Const in fdxec``). The APB crossing's held flag was cleared in an
  else-if branch, whose default the reference wrote as x. The clear became
  a statement of its own (commit 7f92495), with the same function.
- The floorplan check found 156 SLVT scan flops, which placement repair had
  swapped in. The SLVT registers and clock gates are now dont-use before
  that repair (commit 633bd94).

Both change the netlist, so the layout of r06 is superseded. Its
``runs/signoff.csv`` was not kept.

.. image:: images/r06_routed.png
