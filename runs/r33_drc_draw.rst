.. ===========================================================================
.. r33_drc_draw.rst
.. Sign-off's DRC in a second draw on release 1.4's GDS
.. ===========================================================================

============================================
r33: DRC in a second draw on release 1.4
============================================

Run r33 is ``signoff run signoff/fdxec_1250.toml --only drc --seed 2 -j 4``
with its own ``--out``, in run r32's checkout and build, on run r32's final
GDS. The deck ran on another 154 of the die's 768 windows and found no
marker in the rules that sign-off judges::

    PASS  drc          3 of 3 items passed, 1518 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
            note: 66034 markers lie in 15 rules that stock blocks break too, and are not judged

The results of both draws are given in the following table.

.. table:: DRC draws of release 1.4

   ======  ====================  =========================  ==========================
   Run     Draw                  Markers judged             Markers in stock rules
   ======  ====================  =========================  ==========================
   r32     default               0                          65,513
   r33     ``--seed 2``          0                          66,034
   ======  ====================  =========================  ==========================

The two draws may share windows, and together they cover at most 308 of
the 768, so neither is a check of the whole die. The report gives the
verdict ``SIGNOFF PARTIAL``, since every other check was left out by
``--only``.
