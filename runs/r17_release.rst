.. ===========================================================================
.. r17_release.rst
.. Release run of release 1.2
.. ===========================================================================

=================================================
r17: the release run of release 1.2
=================================================

Run r17 is ``signoff run signoff/fdxec.toml --release`` on the build of run
r16, in the same clone of commit d0b62cb under ``/work``, once r16's
``make signoff`` had ended. The release bars let nothing stay open, and the
record check compared this run's figures with those that r16 wrote to
``runs/signoff.csv``. Its verdict and the checks that r16 did not judge::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 222 s
    PASS  slack        36 of 36 items passed, 862 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fdxec: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true`` and nothing not run. The extra bench
(the abandoned-transfer case) does not count at a release: coverage and
mutants bind on the design's own bench alone, which reached 100% of lines,
99.2% of branches and 30 of 30 and 20 of 20 mutants by itself. The two
project rows of the pending list (routed cells and cell power at full load,
targets of release 1.1) are not sign-off's items and stay open there.

The project's test command passed from a clean clone with an empty HOME on
commit 306ce12 (``ci: 25 passed, 0 failed``), whose design files are those
of d0b62cb.
