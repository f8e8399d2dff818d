.. ===========================================================================
.. r10_release.rst
.. Release run of the signed-off block
.. ===========================================================================

==============================
r10: release run, release 1.0
==============================

After run r09, in the same clean clone of commit c9533ce and on the same
build, the sign-off was run with its release bars (``signoff run
signoff/fdxec.toml --release --out build/signoff/release``). It took 38
minutes at 4 jobs.

.. code-block:: text

    SIGNOFF PASS fdxec: 30 passed; not applicable: frozen, antenna, levels, faults
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed
    note: the deck ran on 154 of the die's 768 windows; --seed draws others

The report marks the run as a release run (``"release": true``), and its
figures equal those of runs r08 and r09 but the wall time of the RTL
simulation (7.6 s). Nothing was open: the pending list
is empty. Release 1.0 is tagged ``v1.0``.
