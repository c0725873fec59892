======================================================
release-1.1: the three revisions from a clean checkout
======================================================

The run started from a clean checkout of commit 2df9927 with an empty build
folder. ``make layout revision-b-layout revision-c-layout`` laid out revision A,
ran revision B's ECO on it and revision C's functional ECO on revision B, in
7.6 minutes. All three DEFs came out bit for bit: sha256 ``11f2deb3...``
(route-10), ``d4ada9ee...`` (eco-02) and ``5bb7c614...`` (revc-01). The
checkout then moved to commit 14b55e2, which adds revision C's recorded
figures and run records, and ``make -j3 signoff`` found the three layouts
current. It ran every own check with its failing case, the sign-off command
on the three configurations side by side, and the clock reports and their
comparisons on sign-off's extraction, in 43 minutes, of which the command's
DRC took 36 to 39 minutes::

    SIGNOFF PASS care_area_decompressor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_c: 31 passed; not applicable: rebuilt, levels, faults
    clock_compare: passed, every figure within 1.0 ps at 3 corners

All three ran in both modes at the slow, typical and fast corners, and
``record`` compared 45, 45 and 51 figures with ``runs/signoff.csv`` and passed.

Revision C's own sink check then failed, as it had on the working build, and
``make signoff`` ended with it::

    slow_1p08V_125C: 9540 sinks of the reference, largest change 74.50 ps, at u_pixel_pipeline.g_lane[2].u_expander.base[7]$_DFFE_PP0P_/CLK; 68 new sinks
    fast_1p32V_m40C: 9540 sinks of the reference, largest change 33.20 ps, at u_pixel_pipeline.g_lane[2].u_expander.base[7]$_DFFE_PP0P_/CLK; 68 new sinks
    sink_compare: FAIL, 9743 sinks outside 5.0 ps or lost

The trunk nets of both clock trees gained capacitance in sign-off's extraction
from the new wires that cross them, up to 7.8 fF on ``clk_fabric``'s at the
slow corner, and the ECO's route moved the wires of 77 clock nets. The failing
case of that check (``make sink-compare-tests``) did not run after it.

Revision C
==========

=========================================  ===========================================
Figure                                     Revision C (sign-off unless named)
=========================================  ===========================================
Setup slack, func / shift, slow corner     +0.177 / +5.611 ns
Hold slack, fast corner, 60 ps             +0.026 ns
clk_core insertion / skew, slow            2.120 / 0.493 ns (hand-off clock report)
IR drop, VDD                               0.826 mV (0.069%) at 39.5 mW
Frozen                                     6 of 6; new registers and spare flops excepted
Cells added / removed / resized / moved    1,912 (589 spare) / 659 / 37 / 13
Nets routed again                          4,522
Mutants, control                           86.7% (26 of 30), 100%
Lines, branches                            98.66%, 98.48%
=========================================  ===========================================

Release bars
============

``signoff run --release`` then ran on revision C's configuration of the same
checkout and build::

    SIGNOFF PASS care_area_decompressor_c: 31 passed; not applicable: rebuilt, levels, faults

In that mode the command left out the kit's extra DRC rules and said so ("the
kit's extra rules were not run: this is a release of over 10,000 cells"). The
whole run above ran them, and drc passed there. Revisions A and B were not run
with ``--release`` again: their layouts, constraints and configurations are
those of release 1.0, whose release runs passed.
