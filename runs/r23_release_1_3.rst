.. ===========================================================================
.. r23_release_1_3.rst
.. Release runs of release 1.3 at both grades
.. ===========================================================================

==============================================
r23: release runs of release 1.3
==============================================

Run r23 is ``signoff run signoff/fdxec_1250.toml --release`` and then
``signoff run signoff/fdxec.toml --release`` on run r22's build, in its
clean checkout of commit 2aa6666, with the figures that run r22 recorded
in ``runs/signoff.csv``. A release run runs every check and compares the
figures with the record.

1 1.25 GHz
==========

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 200 s
    PASS  mutants      2 of 2 items passed, 2639 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdxec_1250: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true`` and no check left out.

2 1.125 GHz
===========

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 213 s
    PASS  mutants      2 of 2 items passed, 2417 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdxec: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true`` and no check left out.

3 Not checked here
==================

The checks that each release run left as not applicable are those of run
r22: the kit has no antenna rules, no macro is a hardened block, and the
project lists no fault of its own.
