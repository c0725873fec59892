==========================================================
reve-02: revision E closed at 7.0 ns in its 2.78 mm2 outline
==========================================================

reve-02 is revision E's layout: revision C1's RTL, unchanged, at 7.0 / 10.0
ns, laid out afresh in the 3:2 outline that reve-01 fixed (trial T2): die
2,032.80 x 1,368.36 um, core 1,992.48 x 1,330.56 um, 3:2 with a 326.37 um
west column, the remap box 660 um high at mid-height, placement density 0.68,
pins from the interface's list, revision C's 19 spare clusters (589 cells)
from the first legalization, and an ECO stage on the routed database with
0.15 ns of setup margin (``eco/routed_repair.tcl`` with ``eco/e_settings.tcl``).
It is built by ``make revision-e-eco`` in ``build/revision_e``.

The DEF's sha256 is ``14b80894826dd78c...``. The figures below come from the
build of commit f73f07f and from sign-off of that layout at the same commit.

.. image:: ../doc/images/revision_e.png
   :width: 420
   :alt: Revision E's routed layout, as make revision-e-picture draws it

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - detailed placement, route estimate, ideal clocks
     - +0.191
     - not judged
     - spare cells in, TNS 0
   * - global route
     - +0.414
     - +0.099
     - no overflow, two gcells at full capacity in the remap box
   * - detailed route, flow's extraction
     - +0.008
     - +0.048
     - 0 router markers, 0 antenna violations
   * - ECO stage, flow's extraction
     - +0.173
     - +0.048
     - 7 cells resized, 2 moved, 19 nets routed again; shift mode +5.049 /
       +0.048 ns

The routed database's worst path lost 0.4 ns from global route to the
extraction, on small cells that detailed routing left slow, as in revision D.
The ECO stage took it to +0.173 ns by sizing in place, with no router marker.

Own checks
==========

``make revision-e-checks revision-e-check-tests`` on this layout::

    insertion delay 2.142 ns (limit 3.0), skew 0.531 ns (limit 0.6)
    hold buffers 879, 8455 um2 of 1128011 um2 of standard cells: 0.75% (limit 8.0%)
    scan flops: 9630, on chains: 9592, spares off the chains: 38
    scan_shift: passed
    utilization 0.6471 (target 0.65)
    check_floorplan: passed, utilization 0.647 at the floorplan
    Spare cells of build/revision_e/eco/final/care_area_decompressor.def: 589 in 19 clusters, tie cells included
    XCHECK PASS
    revision E's RTL is revision C1's
    Verdict: EQUIVALENT

The floorplan check ran with the die's aspect held between 4:3 and 3:2 and the
pins held to the interface's order (each lane's bits rising in bit order
within its band, the handshake and offset pins at mid-height, the north
groups apart). Each check also failed on its bad case: a clock sink moved, a
target utilization of 0.53, hold buffers over 8%, a scan input cut, a macro
turned, an unmatched constraint, two pixel bits of lane 1 swapped
(``tests/cases/pin_order``), an aspect bound of 4:3, and, for the four-state
reset check, a copy of the RTL whose ``pix_valid`` resets to an unknown value
(``tests/cases/reset_value_unknown``, 15 unknown samples). The last case was
added after this layout's sign-off and ran on the same build.

The SRAM clock pins lead their bands' registers by 0.264 to 0.369 ns, so four
of the twelve taps are up to 19 ps past the plan's 0.30 ns +/- 50 ps (revd-01
read up to 0.370 ns). Sign-off's SRAM captures met.

Sign-off
========

``signoff run signoff/care_area_decompressor_e.toml -j 6 --record`` on this
layout, at commit f73f07f, took 39 minutes::

    PASS  bench        16 of 16 items passed, 40 s
    PASS  slack        42 of 42 items passed, 208 s
    PASS  lvs          11 of 11 items passed, 691 s
    PASS  ir           2 of 2 items passed, 997 s
    PASS  mutants      2 of 2 items passed, 1675 s
    PASS  drc          3 of 3 items passed, 2317 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS care_area_decompressor_e: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote revision E's 53 figures to ``runs/signoff.csv``. The main
ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - reve-02
   * - Die area
     - 2.69 to 2.87 mm2
     - 2.782 mm2 (2,032.80 x 1,368.36 um)
   * - Setup, func, slow corner
     - 0
     - +0.202 ns, ``read_slot`` to ``edited[14]`` in lane 3's run editor
   * - Hold, every corner
     - 0
     - +0.039 ns (fast corner)
   * - Shift mode, setup / hold
     - 0
     - +5.011 / +0.039 ns
   * - Recovery, removal
     - 0
     - +1.277 / +0.725 ns
   * - Transition, slow corner
     - 0.9 ns
     - 0.757 ns
   * - ``clk_core`` latency, skew (sign-off's measure)
     - 0.6 ns skew
     - 1.886 ns mean, 0.235 ns
   * - Static IR drop, VDD / VSS
     - 2%
     - 0.128% / 0.151% (1.81 mV), 434 and 409 feed points
   * - Power, workload
     -
     - 39.3 mW at the typical corner
   * - Output rate, workload
     - 31.9 pixels a cycle
     - 32.0
   * - Mutants, all / control
     - 85% / 70%
     - 90.0% / 100%
   * - Line and branch coverage
     - 90%
     - 98.66% / 98.48%

The mutant survivors are revision C1's (9, 10 and 25), and mutant 24 was set
aside by the command's rule, as for revisions C1 and D.

Not run
=======

No ATPG was run. The spare cells' inputs are tied low and their use in an ECO
was not tried on this layout.

Hand-off
========

``make -k handoff-e`` on this layout wrote every view and report of
``build/handoff/e``, and every check passed except the view check::

    handoff_def_check: PASS, the DEF is the released layout
    handoff_signoff_match: PASS
    port_slack_compare: PASS
    clock_corners: passed at 3 corners
    scan_check: passed, 9592 flops on 8 chains
    Spare cells of build/handoff/e/care_area_decompressor.def: 589 in 19 clusters, tie cells included
    handoff_view_check: 5412 port checks: 1560 within 10 ps, 3624 within it after the reference pin's CRPR, 12 with a listed cause, 24 held by case analysis, 180 on unread inputs, 12 failures
    handoff_view_check: FAIL func slow_1p08V_125C scan_in[5] hold: outside 10 ps, and no listed cause, view 1.1465 ns against flat 1.1323 ns
    handoff_view_check: FAIL func slow_1p08V_125C scan_in[5] setup: outside 10 ps, and no listed cause, view 3.1638 ns against flat 3.1798 ns

The twelve failures are ``scan_in[5]`` in both modes at three corners, 11 to
16 ps off. The pin lies under band 0's code buffer, and its net runs round
the macro to its input buffer above the macro row (130 fF), where the other
scan inputs but one stay under 100 fF. It stays a listed miss (the hand-off
note), for the reasons of trials T7 and T8 (reve-01). The excerpt cutter stops on a view check with failures, so no
``runs/handoff-e.rst`` was cut, and the lines above were copied by hand.
``rst_fabric_n`` keeps 3.34 ns of slack on its 7.0 ns bound at the slow
corner (the integration notes).
