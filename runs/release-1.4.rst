==============================================================
release-1.4: six revisions from a clean checkout
==============================================================

The run started from a clean checkout of commit 7aec6b1 with an empty build
folder. ``make -j3 signoff`` built the six layouts, ran every own check with
its failing case and the sign-off command on the six configurations, in 122
minutes (22:39 to 00:41 UTC). The DEFs came out bit for bit: sha256
``11f2deb3...`` (route-10), ``d4ada9ee...`` (eco-02), ``ea2bca70...``
(revc-02), ``ed48aef0...`` (revc1-01), ``341e2fa2...`` (revd-02) and
``14b80894...`` (reve-02, as in the build of ``runs/reve-02.rst``)::

    SIGNOFF PASS care_area_decompressor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_e: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_d: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_c: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_c1: 30 passed; not applicable: lock, rebuilt, levels, faults
    clock_compare: passed, every figure within 1.0 ps at 3 corners
    sink_compare: passed
    sink_compare: FAIL, 1258 sinks outside 5.0 ps or lost

``record`` compared every revision's figures with ``runs/signoff.csv`` and
passed, revision E's on 55 items. The second ``sink_compare`` line is revision
C's own sink check, which ``signoff/pending`` records (row ``sink-compare``),
as in releases 1.1.1 to 1.3, so ``make signoff`` ended with that failure after
every sign-off run and the other comparisons had passed. ``lock`` was not
applicable in this checkout, which has no locked limits beside it; in the
working checkout ``signoff run --only lock`` passes for revision E.

The checkout was then moved to commit 49d9814, whose changes since 7aec6b1
are the records, the hand-off note, the README, the release notes and revision
E's check of the four-state reset on a bad RTL copy; no flow, constraint, RTL
or configuration file that a layout reads changed. In the same build folder
``make revision-e-check-tests`` ran revision E's own checks and their failing
cases again, the new one included.

Hand-off
========

The same build, at commit 49d9814, then ran ``make -k -j3 handoff`` in 25
minutes. Revisions A, B, C, C1 and D passed exactly as in release 1.3: every
DEF equals the released one, the hand-off timing equals sign-off's within 1
ps, and the views' check reads::

    handoff_view_check: 5412 port checks: 1572 within 10 ps, 3624 within it after the reference pin's CRPR, 12 with a listed cause, 24 held by case analysis, 180 on unread inputs, 0 failures

Revision E's folder passed every report but the view check, which missed as
on reve-02's build, on ``scan_in[5]`` alone::

    handoff_def_check: PASS, the DEF is the released layout
    handoff_signoff_match: PASS
    port_slack_compare: PASS
    scan_check: passed, 9592 flops on 8 chains
    clock_corners: passed at 3 corners
    handoff_view_check: 5412 port checks: 1560 within 10 ps, 3624 within it after the reference pin's CRPR, 12 with a listed cause, 24 held by case analysis, 180 on unread inputs, 12 failures

so ``make handoff`` ended with that failure, and ``build/handoff/e`` has no
``SHA256SUMS`` and no ``reports/view_check.txt`` (the check's output stands
in ``view_check.txt.next``). The miss and its cause are in the hand-off note,
"Known limitations", and in ``runs/reve-01.rst`` (T7, T8).

Continuous integration
======================

``.ci/run`` on clean checkouts with an empty home folder passed on commit
de3cd28 in 560 s and on commit 49d9814 in 529 s.
