.. ===========================================================================
.. r14_release.rst
.. Release run of release 1.1
.. ===========================================================================

===========================
r14: release 1.1 released
===========================

Run r14 is ``signoff run signoff/fdxec.toml --release`` on the build of run
r13, in the clone of r13 brought forward to commit 0c0af07, which adds
r13's recorded figures (``runs/signoff.csv``) and the pending list of the
two missed targets to the same design files. The locked files lay beside
the clone this time, so the lock check compared them, and the record
check compared the run's figures with r13's::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 419 s
    PASS  clocks       16 of 16 items passed, 1114 s
    PASS  ir           2 of 2 items passed, 1262 s
    PASS  drc          3 of 3 items passed, 2473 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdxec: 30 passed; not applicable: frozen, antenna, levels, faults

The report states ``release`` true with nothing left unrun. The pending
rows are the project's own (routed cells and cell power against release
1.1's targets), which sign-off prints and does not judge. Every figure
equals r13's: setup +9.4 ps at SS, hold +2.6 ps at FF, 109.37 mW over the
workload at TT, 541 mm of signal wire.

The release is tagged ``v1.1`` on the commit that records this run; its
design files are those of commit 463e44f, and the commits after it change
only records and documents.
