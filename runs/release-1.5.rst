====================================================
release-1.5: ten layouts from a clean checkout
====================================================

The release run was made from a clean checkout of commit 8e4305c in a build
folder of its own. It first ran ``make -k -j3 SIGNOFF_JOBS=4
SIGNOFF_ARGS=--record signoff``. After 43 minutes, with the steppings' own
sign-off runs going beside it in the working build, the machine ran out of
memory and the kernel ended revision B's sign-off run, so the run was stopped
and continued in the same checkout with the layouts alone (``make -k -j2``
of every revision's layout target, 26 minutes more). The sign-off command
itself was not run in this checkout. A whole run of ten revisions takes
about four hours here, and the verdicts rest on the runs of the same DEFs:
release 1.4's for A to E and each stepping's run with ``--record``.

Layouts
=======

Every DEF came out bit for bit equal to the layout that was signed off:

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - DEF sha256 (first 16)
     - Signed off in
   * - A
     - ``build/final``
     - ``11f2deb3ce0bfab8``
     - release 1.4
   * - B
     - ``build/revision_b/final``
     - ``d4ada9eeffeb8ea2``
     - release 1.4
   * - C
     - ``build/revision_c/final``
     - ``ea2bca7083a03546``
     - release 1.4 (its sink check fails)
   * - C1
     - ``build/revision_c1/final``
     - ``ed48aef0f5ab4bcf``
     - release 1.4
   * - D
     - ``build/revision_d/eco/final``
     - ``341e2fa21855a8cd``
     - release 1.4
   * - E
     - ``build/revision_e/eco/final``
     - ``14b80894826dd78c``
     - release 1.4
   * - B1
     - ``build/revision_b1/final``
     - ``c486d519016a10db``
     - revb1-01
   * - C2
     - ``build/revision_c2/final``
     - ``d167c3c1c45b9275``
     - revc2-01
   * - D1
     - ``build/revision_d1/final``
     - ``10d4ba6cdfbc3ad9``
     - revd1-01
   * - E1
     - ``build/revision_e1/final``
     - ``8888e074edaf3593``
     - reve1-01

Steppings' checks
=================

In the same checkout ``make -k -j2`` then ran every stepping's own checks,
their failing cases, equivalence with its patched RTL and its swapped-gate
case, the ``reset_phases`` run on each start's RTL, and the reset-crossing
check on the four final netlists. All passed, with one fault of the flow
found and mended on the way: the metal-only steppings' check tests read the
clock reports of the sink comparison, which no rule made first, so they
failed in the clean checkout. Commit 00709d4 gives those reports a target of
their own, and the checkout, moved to 00709d4, ran the three check tests
again and passed (``make -k -j3 revision-c2-check-tests
revision-d1-check-tests revision-e1-check-tests``)::

    revision_b1/equiv: Verdict: EQUIVALENT (exit 0)
    revision_c2/equiv: Verdict: EQUIVALENT (exit 0)
    revision_d1/equiv: Verdict: EQUIVALENT (exit 0)
    revision_e1/equiv: Verdict: EQUIVALENT (exit 0)
    stepping b1: PASS: every flagged edge is an accepted member
    stepping e1: PASS: every flagged edge is an accepted member
    MISMATCH test=reset_phases ... trial 11, rst_fabric_n held at 29.980 ns (copy): ERROR_COUNT_1 clear not carried out, though the reset fell after the core took the request

The last line is revision B's RTL under B1's run, which must fail.

What was not run
================

* The sign-off command in the release checkout, for any revision.
* The clock comparisons of ``make signoff`` (B with A, C1 with C, C with B,
  and the steppings' sink comparisons) in the release checkout. They ran in
  the working build on the same DEFs.
* ``make handoff`` in the release checkout.
