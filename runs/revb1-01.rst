=====================================================
revb1-01: stepping B1, the reset-crossing fix on B
=====================================================

Stepping B1 is revision B with the register handshake taking the other
domain's reset only synchronously (the plan, "Steppings B1, C2, D1 and E1").
Revision B has no spare cells, so the fix is a functional ECO on B's routed
database that adds its cells, as B did on A. The RTL is A's with
``eco/b1.patch``, and ``make revision-b1-layout`` builds the layout from
``build/revision_b/final`` with ``eco/b1_patch.tcl``, ``eco/b1_route_held.tcl``,
``eco/b1_route.tcl`` and revision B's own final step.

The change
==========

The patch finds the handshake by its registers' names and the gates between
them by what they connect. It puts each new cell on a free site next to the
cells it connects, with no Metal1 or clock Metal2 over it and every pin
reachable, and legalizes with every start cell locked.

.. list-table::
   :header-rows: 1

   * - Side
     - Cells added
   * - Core
     - ``request_synced`` and ``flush_delay`` (``sg13g2_dfrbpq_1``), 1 NOR2,
       2 AND2, 3 ``sg13g2_dlygate4sd3_1`` for hold on the new flops' D pins
   * - Fabric
     - ``acknowledge_synced`` and ``core_in_reset_delay``
       (``sg13g2_dfrbpq_1``), 1 NOR2, 1 inverter, 1 AND2
   * - Clock
     - for each clock a tap (``sg13g2_dlygate4sd1_1``, 1.4 fF of input) on a
       ``buf_16`` net and a ``buf_16`` that drives the two new flops

The new flops are plain flops, out of the scan chains, so that every chain
keeps its stitched length. The seven moved ``RESET_B`` pins take a net of
their own domain's reset tree, and their recovery and removal are timed from
that synchronizer (``request_seen`` has 1.517 ns of recovery slack).

17 cells were added and none moved, 0.03% of 58,735 instances against 3%.
23 nets are new, 3 nets that lost pins were cut back, 11 pins joined nets as
branches, and 5 nets whose wiring ran through a moved pin were routed again
whole. The router left 0 markers and 0 antenna violations.

.. image:: ../doc/images/revision_b1_change.png
   :width: 420
   :alt: The cells that stepping B1 adds, over revision B's layout

Results
=======

Equivalence with B1's RTL passed (equivalent, exit 0) and its swapped-gate
case failed as required (not equivalent, exit 1). Hold buffers are 0.68% of
cell area, the scan shift passed through all eight chains, and every own
check failed on its bad case (``make revision-b1-check-tests``).

Worst setup paths, ``func`` mode, slow corner, on each revision's sign-off
extraction (ns):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - B
     - B1
   * - Output stage, lane 0 slot 0 byte 6 gate, from ``run_fifo.read_row[0]``
     - +0.2486
     - +0.2486
   * - Output stage, lane 1 slot 1 byte 0 gate
     - +0.2620
     - +0.2619
   * - Run editor, lane 0 ``edited[19]`` (remap path)
     - +0.3913
     - +0.3913
   * - Run editor, lane 2 ``edited[16]`` (remap path)
     - +0.4401
     - +0.4403

Every setup and hold slack of the sign-off run lies within 0.1 ps of B's.

Clock sinks
===========

The own target, every one of B's clock sinks within 1 ps of its arrival, was
missed. On sign-off's extraction the largest change is 2.20 ps at the slow
corner (136 sinks over 1 ps), 1.30 ps typical (7) and 0.90 ps fast (none).
Three layouts were tried:

.. list-table::
   :header-rows: 1

   * - Layout
     - Sinks over 1 ps
     - Worst
   * - taps on the SRAM clock nets, 32 nets routed again whole
     - 105
     - 2.0 ps
   * - taps high in the tree
     - 1,059
     - 2.2 ps
   * - taps placed by the estimated sink change (released)
     - 143
     - 2.2 ps

The fabric clock has no ungated ``buf_16`` net that drives registers. Its
register leaves are ``buf_2``, where one flop pin moves the leaf by about 4
ps, and the smallest tap input (1.4 fF) still moved the 130 sinks under its
net by 0.9 to 1.2 ps, about 0.75 ps per fF. So no tap position on the fabric
clock meets 1 ps. The worst sink (+2.2 ps, the acknowledge synchronizer's
leaf) adds about 1 ps of coupling from a net that had to be routed again
because its Metal2 ran through a moved ``RESET_B`` pin. The core tap stays
under 1 ps. The miss stands in ``signoff/pending``.

Bench
=====

The stepping's testbench copy (``eco/b1.patch``) adds the ``reset_phases``
run after ``resets``. It asserts each reset alone at each phase of an access
(idle with both toggles at 1, the request, the copy cycle, the access cycle
and the acknowledge) after an access that changes state when repeated, then
makes an access in the first cycle after the release, and compares every
core register and the response with the expected outcome. In sign-off's
bench it ran 104 trials (8 idle, 14 request, 4 copy, 4 access and 22
acknowledge trials for each reset), with 8 wait states a core access. The
same run on revision B's RTL (``make bench-b1-start``) fails, for example::

    trial 11, rst_fabric_n held at 29.980 ns (copy): ERROR_COUNT_1 clear not carried out, though the reset fell after the core took the request

Sign-off
========

The whole sign-off command with ``--record`` on this layout, from the
working build at commit 07a220a,
took 50 minutes at four jobs::

    PASS  equiv        6 of 6 items passed, 211 s
    PASS  frozen       6 of 6 items passed, 294 s
    PASS  slack        42 of 42 items passed, 458 s
    PASS  lvs          11 of 11 items passed, 958 s
    PASS  bench        16 of 16 items passed, 987 s
    PASS  ir           2 of 2 items passed, 2725 s
    PASS  drc          3 of 3 items passed, 2762 s
    PASS  mutants      2 of 2 items passed, 3001 s
    SIGNOFF PASS care_area_decompressor_b1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - B
     - B1
   * - Setup, slow corner (ns)
     - +0.249
     - +0.249
   * - Hold, fast corner (ns)
     - +0.024
     - +0.024
   * - Scan shift setup / hold (ns)
     - +5.639 / +0.024
     - +5.639 / +0.024
   * - IR drop (VDD)
     - 0.069%
     - 0.069%
   * - Power (mW)
     - 39.1
     - 39.1
   * - Mutants (control logic)
     - same RTL as A, 90.0% (100%)
     - 90.0% (100%)

The frozen check lists the four new flops and the two taps with their
buffers as its exceptions. The sink comparison on this run's extraction
(``make stepping-sinks-b1``) gives the 2.20 ps above.
