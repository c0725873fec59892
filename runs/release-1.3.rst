==============================================================
release-1.3: five revisions from a clean checkout
==============================================================

The run started from a clean checkout of commit 6865967 with an empty build
folder. ``make -j3 SIGNOFF_JOBS=4 signoff`` built the five layouts, ran every
own check with its failing case and the sign-off command on the five
configurations, in 116 minutes (17:41 to 19:38 UTC). The DEFs came out bit for
bit: sha256 ``11f2deb3...`` (route-10), ``d4ada9ee...`` (eco-02),
``ea2bca70...`` (revc-02), ``ed48aef0...`` (revc1-01) and ``341e2fa2...``
(revd-02, as in the build of ``runs/revd-02.rst``)::

    SIGNOFF PASS care_area_decompressor: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_b: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_c: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor_c1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF FAIL care_area_decompressor_d (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Revision D failed only ``record``: at commit 6865967 ``runs/signoff.csv`` had
no row for it yet, because its sign-off run with ``--record`` (at commit
cf92d0a, ``runs/revd-02.rst``) was committed later. ``make`` stopped at that
failure after the other sign-off runs had ended, so the clock comparisons at
the end of ``make signoff`` did not run in it.

The checkout was then moved to commit 43f448a, whose changes since 6865967 are
the records, the README, the release notes, ``runs/signoff.csv`` and the
hand-off's make files and scripts; no flow, constraint, RTL or configuration
file changed. In the same build folder:

* ``make signoff-d`` ran revision D's own checks and the sign-off command
  again, in 49 minutes::

      lef_pins: passed, 455 pins with 526 shapes and the outline equal to build/revision_d/checks/revision_a.lef
      PASS  record       61 of 61 items passed, 0 s
      SIGNOFF PASS care_area_decompressor_d: 30 passed; not applicable: lock, rebuilt, levels, faults
* ``make clock-compare``, ``sink-compare-c1``, ``sink-compare-c1-tests``,
  ``sink-compare`` and ``sink-compare-tests`` gave::

      clock_compare: passed, every figure within 1.0 ps at 3 corners
      sink_compare: passed
      sink_compare: FAIL, 1258 sinks outside 5.0 ps or lost

  the last being revision C's own sink check, which ``signoff/pending``
  records (row ``sink-compare``), as in releases 1.1.1 and 1.2.

``record`` compared 45, 45, 51 and 55 figures of revisions A, B, C and C1
with ``runs/signoff.csv`` and passed. ``lock`` was not applicable in this
checkout, which has no locked limits beside it; in the working checkout
``signoff run --only lock`` passes for revision D's configurations.

Hand-off
========

The same build, at commit 43f448a, then ran ``make handoff-a handoff-b``
(13 minutes), ``handoff-c handoff-c1`` (11 minutes) and ``handoff-d`` (11
minutes), and each passed. Every revision's DEF equals the released one, the
hand-off's timing equals sign-off's within 1 ps in both modes at every corner
(``handoff_signoff_match: PASS``), and the views' check read the same for
every revision::

    handoff_view_check: 5412 port checks: 1572 within 10 ps, 3624 within it after the reference pin's CRPR, 12 with a listed cause, 24 held by case analysis, 180 on unread inputs, 0 failures

Revision C1's folder holds its spare list (9 used) and mask list (Metal1 to
Metal5, Via1 to Via4, no base layer) as in release 1.2. Revision D's holds its
spare list (589 cells in 19 clusters) and a check that every functional view
is timed under sign-off's clocks and constraints::

    handoff_view_constraints: PASS, every view timed under the sign-off clocks and constraints

``make handoff-excerpts`` wrote ``runs/handoff-d.rst`` and gave revisions A, B
and C's excerpts unchanged.

Continuous integration
======================

``.ci/run`` on clean checkouts with an empty home folder passed on commit
cf92d0a in 587 s and on commit 43f448a in 490 s.
