.. ===========================================================================
.. r34_release_1_4.rst
.. Release runs of release 1.4 at both grades
.. ===========================================================================

================================
r34: release runs of release 1.4
================================

Run r34 is ``signoff run signoff/fdxec_1250.toml --release -j 4`` and then
``signoff run signoff/fdxec.toml --release -j 4``, each with its own
``--out``, on run r32's build, in its clean checkout of commit d52fb0c,
with the figures that run r32 recorded in ``runs/signoff.csv``. A release
run runs every check and compares the figures with the record.

1 1.25 GHz
==========

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 207 s
    PASS  mutants      2 of 2 items passed, 2622 s
    PASS  drc          3 of 3 items passed, 2872 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdxec_1250: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true`` and no check left out.

2 1.125 GHz
===========

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 194 s
    PASS  mutants      2 of 2 items passed, 2810 s
    PASS  drc          3 of 3 items passed, 2976 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdxec: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true`` and no check left out.

3 Not checked here
==================

The checks that each release run left as not applicable are those of run
r32: the kit has no antenna rules, no macro is a hardened block, and the
project lists no fault of its own. DRC ran on the default draw of 154
windows, as in run r32.
