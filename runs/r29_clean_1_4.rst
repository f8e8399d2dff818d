.. ===========================================================================
.. r29_clean_1_4.rst
.. Release 1.4 from a clean checkout: three own checks fail
.. ===========================================================================

==============================================================
r29: release 1.4 from a clean checkout, three own checks fail
==============================================================

Run r29 is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of
commit 585a296 under ``/work``, with an empty ``build/``, at six threads a
layout. It rebuilt the new layout and release 1.3's side by side, and the
new layout's views matched the committed ones, which run r25 wrote
(sign-off's ``rebuilt`` check). Both grades ended in ``SIGNOFF PASS``, but
the make counted 18 steps passed and 4 failed, so run r29 is not the
release run. Its final DEF has the MD5 sum ``bc39555e88bd320a8473308f0ada682f``
and release 1.3's rebuilt DEF ``16b10bcc7916f6ea2fa84a1fff0c01fc``.

1 Sign-off
==========

Both grades passed 30 checks, with antenna, levels, faults and record not
applicable::

    PASS  frozen       3 of 3 items passed, 196 s
    PASS  drc          3 of 3 items passed, 2854 s
            note: the deck ran on 154 of the die's 768 windows; --seed draws others
            note: 63011 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS fdxec_1250: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fdxec: 30 passed; not applicable: antenna, levels, faults, record

The figures of the two grades are given in the following table. The layout
is run r28's, so DRC passed in the default draw with the M7 pads, and the
drop is run r26's to the last digit.

.. table:: Sign-off figures of run r29

   ================================  ===========================  ===========================
   Figure                            1.25 GHz                     1.125 GHz
   ================================  ===========================  ===========================
   Setup at SS, func and shift       +15.0 ps, +126.2 ps          +104.0 ps, +215.2 ps
   Hold at FF and SS                 +1.0 ps, +20.7 ps            +1.0 ps, +20.7 ps
   Port skew, clock skew             16.4 ps, 29.8 ps             16.4 ps, 29.8 ps
   Drop, VDD and VSS                 1.2251%, 1.0616%             1.1027%, 0.9556%
   Power at TT, workload mean        124.1 mW                     112.0 mW
   ================================  ===========================  ===========================

2 The failed steps
==================

The make's summary::

    FAIL  views-readback        247 s
    FAIL  checks-final         1280 s
    FAIL  supply-pins             0 s
    FAIL  supply-pins-fault       0 s
    signoff-steps: 18 passed, 4 failed

``views-readback`` held the read-back's worst setup at SS to sign-off's
worst setup, and failed by 4.4 ps at 1.25 GHz and 20.9 ps at 1.125 GHz.
The read-back's worst paths were output paths (``sb_pe_valid`` and
``scan_out[1]``), while sign-off's setup figure counts paths to registers
and macros alone and gives output paths an item of their own. The hand-off
SDC loses the reconvergence credit between the launching register's clock
and the reference register's (integration notes, section 11), 43.2 ps at
SS, so these output paths read 10.6 ps and 83.1 ps against sign-off's
53.9 ps and 126.4 ps. In release 1.3 an inner path was the worst in both,
and the check compared like with like by chance. The read-back now takes
the two kinds apart: paths to registers and macros are held to sign-off's
setup and hold within 3 ps, and paths to outputs to sign-off's output
slacks, lower by at most 50 ps of lost credit and never higher or below
zero. On run r29's views all 32 slacks then pass, every output 43.2 to
43.3 ps lower at SS and 23.7 to 23.8 ps lower at FF, and an SDC that lost
its output delays fails (commit ebb9539)::

    PASS  func  SS     setup              15.0      15.0    +0.0  u_rotator.sin_s4[8]$_DFF_P_/D
    PASS  func  SS     output_setup       10.6      53.9   -43.2  sb_pe_valid
    FAIL  func  SS     output_setup       96.5      53.9   +42.7  scan_out[1]     (output delays lost)

``checks-final`` stopped at the four-state reset check of the final
netlist, where ``scan_out[2]`` stayed unknown after reset in functional
mode; the checks before it (scan chains, layers, SLVT share and idle
power at both grades) passed, and the abandoned-transfer case on the
netlist did not run::

    RESETX unknown scan_out = 11111x10 at 190.460 ns (core_clk edge)
    RESETX FAIL 387 unknown samples of control outputs

Chain 2 ended on ``g_field[2].u_field.parity[2]``, which the core reset
forces, as the stitcher asked, but which shifts in a bit of an unreset
tone register once the reset is released. In release 1.3 every chain
ended on a flop that stays known. The placement of release 1.4 moved the
candidate with the least scan wire to this flop (74.7 um more scan wire).
The stitcher now takes as chain ends only flops that hold their reset
value while every interface is idle, found by constant propagation with
the reset released and the flops held at their reset values until none
drops out: 105 of the 161 forced flops qualify (commit fe290fa and its
follow-up). A structural rule, which dropped every flop whose cone reaches
an unreset flop, left only 4 flops and stopped the stitcher. The change
moves two chain ends and changes the layout, which run r30 lays out.

``supply-pins`` read release 1.3's LEF from the tag ``v1.3``, which a clone
does not hold (``fatal: invalid object name 'v1.3'``). It now reads it from
release 1.3's commit hash (commit 6659dae); on run r29's LEF it passes
(44 old shapes kept, 2 added) and its failing cases fail.

3 Not checked
=============

The abandoned-transfer case on the final netlist did not run. The reports
after the failed steps (clock, keep-off, synchronizers, strip, hand-off
measurements and drop spots) passed on this layout, which release 1.4 does
not keep.
