==============================================================
release-1.0.1: route-10 and eco-02 with a stand-alone hand-off
==============================================================

The run started from a clean checkout with an empty build folder at commit
21b757a. ``make layout revision-b`` synthesized and laid out revision A again
and ran revision B's ECO on it in 6 minutes. Both DEFs are bit for bit those of
release 1.0: sha256 ``11f2deb3ce0bfab8...`` (route-10) and
``d4ada9eeffeb8ea2...`` (eco-02). The checkout then moved to commit d121436,
which adds the stall counters of revision C behind a define that revisions A
and B leave off. Synthesis ran again on the changed RTL and wrote the same
netlist byte for byte, so no layout stage ran again.

``make -j2 signoff`` then ran every own check with its failing case, the
sign-off command on both configurations side by side, and the clock reports
and their comparison on sign-off's extraction, in 55 minutes, of which the
command's DRC took 47 and 49 minutes::

    SIGNOFF PASS care_area_decompressor_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS care_area_decompressor: 30 passed; not applicable: frozen, rebuilt, levels, faults
    clock_compare: passed, every figure within 1.0 ps at 3 corners

``record`` compared 45 figures of each configuration with ``runs/signoff.csv``
and passed, so the figures of release 1.0 stand.

Hand-off
========

``make -j4 handoff`` on the same build wrote both revisions' views and reports
in 8.4 minutes. Its own checks passed on both revisions::

    handoff_def_check: PASS, the DEF is the released layout
    port_slack_compare: PASS
    handoff_signoff_match: PASS
    5412 port checks: 1572 within 10 ps, 3624 within it after the reference pin's CRPR, 12 with a listed cause, 24 held by case analysis, 180 on unread inputs, 0 failures
    scan_check: passed, 9524 flops on 8 chains

``make handoff-excerpts`` on this build wrote ``runs/handoff-a.rst`` and
``runs/handoff-b.rst`` again, line for line as committed, and the hand-off SDCs
were byte for byte those of the working build. ``make handoff-check-tests
handoff-view-tests handoff-scan-tests`` showed every hand-off check failing on
its bad input.

What was not run
================

``signoff run --release`` was not run again, because the layouts, the
constraints and the sign-off configurations are those of release 1.0, whose
release run passed. No ATPG run was made, since no ATPG tool is installed.
