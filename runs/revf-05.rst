=====================================================
revf-05: revision F with the head read mended
=====================================================

revf-05 lays revision F out again with revf-04's flow, floorplan and
settings, on F's RTL with ``eco/head_read.patch`` after
``eco/burst_start.patch`` (the plan, "Row start after a burst"; the design
review, H-4 and H-5). It is built by ``make revision-f-eco`` in
``build/revision_f`` and signed off by ``make signoff-f`` with ``--record`` at
commit 3d17d3b. The DEF's sha256 is ``ef4556a4c72ae44a...``.

.. image:: ../doc/images/revision_f.png
   :width: 420
   :alt: Revision F's routed layout, as make revision-f-picture draws it

Changes against revf-04
=======================

The head read of the list being written now reaches its capture register
through a restart in the cycle after it, and a blank reference takes no head
entry. The first form of the patch gated the head entry with the END decode
(``end_blank``) in the row finish cycle. With it, synthesis gave 46,226 cells
and 1,606,066 um2, and the floorplan check with scan twins read 0.6601 against
the 0.65 target's 0.01, so ``make signoff-f`` stopped at that check. The form
that landed tells the blank reference by its count of 0 in the restart cycle,
off the code's path: 46,031 cells, 1,603,564 um2, start utilization 0.6592
(0.6588 in the flow's own figure). Both forms give the same results in the
head_read, after_burst and v_wait runs. Nothing else of revf-04 changed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - revf-04
     - revf-05
   * - Detailed placement, setup (ideal clocks)
     - +0.134 ns
     - +0.164 ns
   * - Global route, setup / hold
     - +0.190 / +0.098 ns
     - +0.105 / +0.099 ns
   * - Detailed route, flow's extraction, setup / hold
     - +0.219 / +0.028 ns
     - +0.107 / +0.025 ns
   * - ECO stage
     - no change
     - no change
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Sign-off setup / hold, scan shift setup / hold
     - +0.287 / +0.027, +5.422 / +0.027 ns
     - +0.178 / +0.024, +5.189 / +0.024 ns
   * - Insertion / skew (flow's extraction)
     - 2.255 / 0.583 ns
     - 2.206 / 0.529 ns
   * - Hold buffers
     - 0.96%
     - 0.87%
   * - IR drop, power on the workload
     - 0.076%, 45.6 mW
     - 0.150%, 45.9 mW
   * - Mutants (control)
     - 86.7% (100%)
     - 86.7% (100%)

Sign-off ran with ``--record``::

    SIGNOFF PASS care_area_decompressor_f: 30 passed; not applicable: rebuilt, levels, faults, record

Global route left 12 gcell edges over the adjusted capacity, none short of
tracks. Setup at sign-off is 0.109 ns below revf-04's with the same flow: the
synthesis of the changed decoder met its estimate with 0.01 ns to spare
against 0.03 ns, and the placed and routed slacks follow it. The IR drop
doubled against revf-04 and stays far inside the 2% limit; its cause was not
looked into. The own checks pass: hold buffers 0.87% of the cell area, the
scan shift through every chain, the floorplan check, the port nets, 24 spare
clusters, the four-state reset check and the equivalence of the stitched
netlist with the RTL.

Function
========

``make bench-head-read`` passes on F's RTL: the five head_read cases give
every pixel and error count of the model. ``make bench-after-burst`` passes.
The listed misses are unchanged (``signoff/pending``): ``make bench-v-wait``
gives row 5 487 cycles and row 38 a gap of 3; ``make
bench-f-full-rate-open`` gives row 33 487 cycles, rows 3 and 36 to 42 256
cycles with a gap of 1, and rows 6 to 30, outside the conditions, up to 12
cycles late or up to 265 cycles; ``make bench-after-burst-near`` gives
H(a0), V(0) at a0 = 109 to 133 260 cycles and the rows with two to four V(0)
codes first a gap of 3.

Hand-off and not run
====================

The hand-off (``make handoff-f``) passes its DEF check against this layout
and the view check on every port: 5,412 port checks, 0 failures, with the 16
code-bit inputs of ``s_axis_tdata`` untimed on both sides. The comparison of
F's port arcs with E's views and the reset-timing sweep of the gate-level
netlist were not run on revf-05.
