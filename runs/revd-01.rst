==========================================================================
revd-01: revision C1's RTL at 6.25 ns on the released floorplan
==========================================================================

revd-01 is revision D's first placement and route. It takes revision C1's
RTL as it is (``build/revision_c1/source``, no timing change), the functional
SDC at a core period of 6.25 ns with the B stepping's 60 ps hold uncertainty
and 0.9 ns transition (``constraints/revision_d.sdc``, ``func.sdc``,
``revision_b.sdc``), and revision A's floorplan, clock tree and repair
settings unchanged. Scan flops, clock gates, 5% OCV and uncertainty are in
from the first placement. No spare cells were placed, and the pin placer ran
as for revision A. The build is that of commit fdc6189's flow.

Synthesis gave 46,122 cells with 9,592 registers and 1,595,970 um2 of area,
and estimated the period met with 0.01 ns to spare. The latest path it named
runs in lane 3's row decoder (``filling`` to ``window_last``).

Placement
=========

The placed design's own report, on global-route estimates with ideal clocks,
read -0.099 ns and -0.463 ns TNS. ``flow/endpoint_report.tcl`` routed the same
database again and listed every setup endpoint under +0.3 ns
(``scripts/endpoint_groups.py``): 295 endpoints in 18 groups, 3 of them
failing, the worst at -0.025 ns. The groups under +0.15 ns, with the costliest
stages of each group's worst path:

.. list-table::
   :header-rows: 1
   :widths: 38 8 8 10 36

   * - Group (lanes folded)
     - Ends
     - Failing
     - Worst (ns)
     - Costliest stages
   * - ``g_lane[*].u_code_buffer.capture_register``
     - 96
     - 3
     - -0.025
     - two-port SRAM read 5.549 ns of 5.716 ns (ideal clocks: the macros'
       early tap comes with the tree)
   * - ``u_run_fifo.read_pointer``
     - 21
     - 0
     - +0.098
     - 44 cells from ``read_row``; flop 0.350, ``and4_1`` 0.289, ``and4_1`` 0.268
   * - ``u_run_fifo.read_bank``
     - 13
     - 0
     - +0.106
     - 40 cells from ``read_bank``; flop 0.336, ``and3_2`` 0.240, ``nor3_1`` 0.235
   * - ``u_run_fifo.fill``
     - 18
     - 0
     - +0.129
     - 43 cells from ``read_row``, the same stages
   * - ``u_run_fifo.read_row``
     - 12
     - 0
     - +0.130
     - 42 cells from ``read_row``, the same stages
   * - ``g_lane[*].u_row_decoder.g_list[*].captured``
     - 33
     - 0
     - +0.139
     - single-port SRAM read 5.417 ns of 5.563 ns

The remaining twelve groups lie between +0.175 and +0.3 ns. Ten of them
start at the run FIFO's ``read_bank`` or ``read_row`` and end in the FIFO, the
expander or the output stage's byte gates and data, which is the run FIFO's
loop and the view that it selects. The other two are ``pix_ready`` to the
output stage's ``flushing`` (+0.282 ns) and a row decoder's ``row_complete``
to its ``credits`` (+0.293 ns). No endpoint of the register file is under
+0.3 ns, so its read decode, which revision C1's patched layout met with only
+0.039 ns at 7.0 ns, keeps more than +0.3 ns at 6.25 ns in a fresh placement.

Clock tree and route
====================

The tree met its targets at the first try: insertion 2.252 ns and skew 0.539
ns over the registers at the slow corner, with the macros' taps 0.245 to
0.370 ns early. At global route setup read +0.128 ns and hold +0.099 ns, with
one track of overflow on one gcell edge. After detailed route the flow's
extraction read -0.106 ns (TNS -0.185 ns) on four endpoints, and hold +0.024
ns. Utilization ended at 59.6% and hold buffers at 0.83% of the standard-cell
area. The scan shift simulation passed on all eight chains.

Sign-off
========

``signoff run --only slack,electrical`` on this layout::

    PASS  electrical   19 of 19 items passed, 172 s
    FAIL  slack        41 of 42 items passed, 172 s
            fail setup/func/slow_1p08V_125C: -0.074096 ns (at least 0), u_pixel_pipeline.g_lane[1].u_run_editor.read_slot$_DFF_PP0_/Q to u_pixel_pipeline.g_lane[1].u_run_editor.edited[14]$_DFF_P_/D; 2 of 20043 endpoints miss, by 0.07728 ns in all
    figures: period_ns=6.25 setup_slack_ns=-0.074096 hold_slack_ns=0.024735

The failing path is lane 1's remap in the run editor: 21 cells from
``read_slot`` to ``edited[14]``, of which the last ten are small cells that
detailed routing left slow (an ``a221oi_1`` at 0.44 ns slew, an ``or4_1`` of
0.57 ns and a ``nand4_1`` whose 0.38 ns slew costs 0.46 ns of setup at the
flop). Repair had sized them at global route, where the path still met.

Diagnosis and what followed
===========================

revd-01 missed by 0.074 ns on two endpoints, not by the 0.4 to 0.7 ns that the
released runs' slacks had suggested for the register file and the run FIFO.
The loop endpoints keep about +0.1 ns on placement estimates, the register
file decode is not near failing, and what fails after routing is a sizing
loss on short stretches of wire that repair never saw. Changing the RTL would
not have touched that, so revision D's RTL stays revision C1's, and the next
run adds what the limits ask for and a repair on the routed database:

* spare cells from the first legalization, in revision C's clusters;
* every signal pin copied from revision A's floorplan, because the pin placer
  put 418 of 453 pins elsewhere for revision C1's netlist;
* an ECO stage on the routed database that repairs setup with 0.05 ns margin
  on the flow's extraction, sizing and buffering in place, with the clock
  nets frozen and only new and resized cells legalized.

Not checked in this run: the frozen footprint (the pins moved, as above),
the full sign-off, and the bench on revision D's clocks.
