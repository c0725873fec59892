====
Runs
====

Every layout run that decided something, newest last. WNS and TNS are the
worst and total setup slack at the slow corner (1.08 V, 125 C) with 5%
derates and the setup uncertainty, with ideal clocks, as the router's
global-route estimate or the placed design gives them. Hold is not judged
before the clock tree. DRC is the router's marker count, and sign-off's KLayout
deck where it ran. Overflow is the global router's at the end of its run.
Area is synthesis's, macros (780,974 um2) included, with flops before the
scan swap.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells (synthesis)
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-01
     - E = 6, first full RTL
     - detailed placement, global-route estimate
     - 53,006
     - +0.585 (route estimate)
     - 0
     - not judged
     - 0
     - not routed
     - 1,627,027
     - `place-01 <place-01.rst>`_
   * - place-03
     - E = 6
     - global-route estimate
     - 52,972
     - -0.758 (route estimate)
     - -115.2
     - not judged
     - 0
     - not routed
     - 1,625,697
     - `place-03 <place-03.rst>`_
   * - place-07
     - E = 6, lane regions, channel caps
     - global-route estimate
     - 51,243
     - +0.395 (route estimate)
     - 0
     - not judged
     - 0
     - not routed
     - 1,596,653
     - `place-03 <place-03.rst>`_
   * - place-12
     - E = 4
     - global-route estimate
     - 43,710
     - +0.467 (route estimate), +0.293 (placed)
     - 0
     - not judged
     - 0
     - not routed
     - 1,569,562
     - `place-12 <place-12.rst>`_
   * - route-09
     - E = 4
     - GDS, whole sign-off
     - 43,710
     - +0.186 (sign-off, extracted)
     - 0
     - +0.060
     - 20 edges over adjusted capacity, none over raw
     - 0 router markers; sign-off drc passed
     - 1,569,562
     - `route-01 <route-01.rst>`_
   * - gr-01 to gr-06
     - E = 4, frozen outline
     - global route
     - 43,710
     - +0.249 to +0.460 (global route)
     - 0
     - +0.097 to +0.100 (global route)
     - 105 congested gcells (gr-01) to 0 edges over adjusted capacity (gr-06)
     - not routed
     - 1,569,562
     - `route-10 <route-10.rst>`_
   * - route-10
     - E = 4, frozen outline
     - GDS, sign-off slack, electrical and clocks
     - 43,710
     - +0.249 (sign-off, extracted)
     - 0
     - +0.031
     - 0 edges over adjusted capacity
     - 0 router markers
     - 1,569,562
     - `route-10 <route-10.rst>`_
   * - eco-01
     - revision B on route-10, repair on every net near the limit
     - GDS, whole sign-off with ``--record``
     - 43,698 (sign-off's count)
     - +0.216 (sign-off)
     - 0
     - +0.024 (60 ps uncertainty)
     - not judged
     - 0; sign-off drc passed
     - 1,569,562
     - `eco-02 <eco-02.rst>`_
   * - eco-02
     - revision B on route-10, transitions repaired only where a limit is missed
     - GDS, sign-off parasitics, clock comparison
     - 43,698
     - +0.249 (sign-off)
     - 0
     - +0.024 (60 ps uncertainty)
     - not judged
     - 0 router markers
     - 1,569,562
     - `eco-02 <eco-02.rst>`_
   * - release-1.0
     - route-10 and eco-02 from a clean checkout
     - whole sign-off of both revisions, SIGNOFF PASS
     - 43,698
     - +0.249 (both)
     - 0
     - +0.031 (A), +0.024 (B)
     - 0 edges over adjusted capacity (A)
     - 0; sign-off drc passed
     - 1,569,562
     - `release-1.0 <release-1.0.rst>`_
   * - release-1.0.1
     - route-10 and eco-02 from a clean checkout, with the stand-alone hand-off
     - whole sign-off of both revisions, SIGNOFF PASS; hand-off checks
     - 43,698
     - +0.249 (both)
     - 0
     - +0.031 (A), +0.024 (B)
     - 0 edges over adjusted capacity (A)
     - 0; sign-off drc passed
     - 1,569,562
     - `release-1.0.1 <release-1.0.1.rst>`_
   * - revc-01
     - revision C: stall counters by functional ECO on eco-02, with spare cells
     - GDS, sign-off run with --record
     - 44,068
     - +0.146 (flow extraction)
     - 0
     - +0.029 (60 ps uncertainty)
     - not judged
     - 0 router markers
     - 1,575,380
     - `revc-01 <revc-01.rst>`_
   * - release-1.1
     - route-10, eco-02 and revc-01 from a clean checkout
     - whole sign-off of the three revisions, SIGNOFF PASS; revision C's sink check fails
     - 43,698 (A, B), 44,068 (C)
     - +0.249 (A, B), +0.177 (C)
     - 0
     - +0.031 (A), +0.024 (B), +0.026 (C)
     - 0 edges over adjusted capacity (A)
     - 0; sign-off drc passed
     - 1,569,562 (A, B), 1,575,380 (C)
     - `release-1.1 <release-1.1.rst>`_
   * - revc-02
     - revision C again: the change routed with every other net held, new cells off clock wires
     - GDS, sign-off run with --record
     - 44,056
     - +0.094 (flow extraction)
     - 0
     - +0.028 (60 ps uncertainty, flow extraction)
     - not judged
     - 0 router markers
     - 1,575,380
     - `revc-02 <revc-02.rst>`_
   * - release-1.1.1
     - route-10, eco-02 and revc-02 from a clean checkout
     - whole sign-off of the three revisions, SIGNOFF PASS; revision C's sink check fails (1,258 sinks over 5 ps at three corners, 9,743 in release 1.1), so C is not signed off and the miss stands in signoff/pending
     - 43,698 (A, B), 44,056 (C)
     - +0.249 (A, B), +0.039 (C)
     - 0
     - +0.031 (A), +0.024 (B), +0.024 (C)
     - 0 edges over adjusted capacity (A)
     - 0; sign-off drc passed
     - 1,569,562 (A, B), 1,575,380 (C)
     - `release-1.1.1 <release-1.1.1.rst>`_
   * - revc1-01
     - revision C1: clear on read by 9 of revision C's spare cells, metal layers only, on revc-02
     - GDS, whole sign-off with --record, SIGNOFF PASS; signed off
     - 44,123 (sign-off's count)
     - +0.094 (flow extraction), +0.039 (sign-off)
     - 0
     - +0.028 (60 ps uncertainty, flow extraction), +0.024 (sign-off)
     - not applicable (branch route, no global route of the design)
     - 0 router markers; sign-off drc passed
     - 1,576,049
     - `revc1-01 <revc1-01.rst>`_
   * - release-1.2
     - route-10, eco-02, revc-02 and revc1-01 from a clean checkout of 7f4b97e
     - whole sign-off of the four revisions, SIGNOFF PASS, DEFs bit for bit, hand-off passed; revision C's sink check fails as in release-1.1.1 (1,258 sinks), so A, B and C1 are signed off and C is not
     - 43,698 (A, B), 44,056 (C), 44,123 (C1)
     - +0.249 (A, B), +0.039 (C, C1)
     - 0
     - +0.031 (A), +0.024 (B, C, C1)
     - 0 edges over adjusted capacity (A)
     - 0; sign-off drc passed
     - 1,569,562 (A, B), 1,575,380 (C), 1,576,049 (C1)
     - `release-1.2 <release-1.2.rst>`_
   * - revd-01
     - revision D trial: revision C1's RTL at 6.25 ns, released floorplan and flow settings
     - detailed route; sign-off slack and electrical checks only
     - 46,122
     - -0.025 (placed, route estimate), -0.074 (sign-off)
     - -0.048 (placed)
     - +0.025 (sign-off)
     - 1 track on 1 gcell edge
     - 0 router markers
     - 1,595,970
     - `revd-01 <revd-01.rst>`_
   * - revd-02
     - revision D: pins copied from revision A, spare cells, ECO stage with 0.15 ns margin
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 46,122
     - -0.101 (placed), +0.026 (flow extraction), +0.048 (sign-off)
     - -0.816 (placed), 0 (sign-off)
     - +0.026 (flow extraction), +0.019 (sign-off)
     - 1 track on 1 gcell edge
     - 0 router markers; sign-off drc passed
     - 1,595,970
     - `revd-02 <revd-02.rst>`_
   * - release-1.3
     - route-10, eco-02, revc-02, revc1-01 and revd-02 from a clean checkout of 6865967
     - whole sign-off of the five revisions, DEFs bit for bit, hand-off passed; SIGNOFF PASS for A, B, C and C1, and for D once its record row was in (43f448a); revision C's sink check fails as before, so A, B, C1 and D are signed off and C is not
     - 43,698 (A, B), 44,056 (C), 44,123 (C1), 46,122 (D)
     - +0.249 (A, B), +0.039 (C, C1), +0.048 (D)
     - 0
     - +0.031 (A), +0.024 (B, C, C1), +0.019 (D)
     - 0 edges over adjusted capacity (A), 1 track on 1 edge (D)
     - 0; sign-off drc passed
     - 1,569,562 (A, B), 1,575,380 (C), 1,576,049 (C1), 1,595,970 (D)
     - `release-1.3 <release-1.3.rst>`_
   * - reve-01
     - revision E trials: revision C1's RTL at 7.0 ns in a 3:2 outline of 2.782 mm2, eight floorplans (remap box, fabric pins, remap group, scan buffers, south pins)
     - routed database and ECO stage of each trial; chosen at global route
     - 44,135
     - +0.125 to +0.580 (placed); T2 +0.191
     - 0 (T2)
     - +0.024 or more (flow extraction, after the ECO stage)
     - 0 (T2, T7), 2 to 22 tracks in the others
     - 0 router markers
     - 1,576,049
     - `reve-01 <reve-01.rst>`_
   * - reve-02
     - revision E: T2's outline, pins from the interface's list, spare cells, ECO stage with 0.15 ns margin
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 44,135
     - +0.191 (placed), +0.173 (flow extraction), +0.202 (sign-off)
     - 0
     - +0.048 (flow extraction), +0.039 (sign-off)
     - 0
     - 0 router markers; sign-off drc passed
     - 1,576,049
     - `reve-02 <reve-02.rst>`_
   * - release-1.4
     - route-10, eco-02, revc-02, revc1-01, revd-02 and reve-02 from a clean checkout of 7aec6b1
     - whole sign-off of the six revisions, SIGNOFF PASS for each, DEFs bit for bit; hand-off passed for A to D, and for E except its view check on ``scan_in[5]``; revision C's sink check fails as before, so A, B, C1, D and E are signed off and C is not
     - 43,698 (A, B), 44,056 (C), 44,123 (C1), 46,122 (D), 44,135 (E)
     - +0.249 (A, B), +0.039 (C, C1), +0.048 (D), +0.202 (E)
     - 0
     - +0.031 (A), +0.024 (B, C, C1), +0.019 (D), +0.039 (E)
     - 0 edges over adjusted capacity (A), 1 track on 1 edge (D), 0 (E)
     - 0; sign-off drc passed
     - 1,569,562 (A, B), 1,575,380 (C), 1,576,049 (C1, E), 1,595,970 (D)
     - `release-1.4 <release-1.4.rst>`_
   * - revb1-01
     - stepping B1: the handshake takes the other domain's reset synchronously, 17 cells added on eco-02
     - GDS, whole sign-off with --record, SIGNOFF PASS; sink target missed (2.2 ps)
     - 43,777 (synthesis of B1's RTL)
     - +0.157 (flow extraction), +0.249 (sign-off)
     - 0
     - +0.028 (flow extraction), +0.024 (sign-off)
     - not applicable (held route of the changed nets)
     - 0 router markers; sign-off drc passed
     - 1,568,969
     - `revb1-01 <revb1-01.rst>`_
   * - revc2-01
     - stepping C2: the same fix by 12 of revision C's spare cells, metal layers only, on revc1-01
     - GDS, whole sign-off with --record, SIGNOFF PASS; sink target missed (137.8 ps)
     - 44,123 (sign-off's count)
     - +0.077 (flow extraction), +0.007 (sign-off)
     - 0
     - +0.028 (flow extraction), +0.024 (sign-off)
     - not applicable (held route of the changed nets)
     - 0 router markers; sign-off drc passed
     - 1,576,049
     - `revc2-01 <revc2-01.rst>`_
   * - revd1-01
     - stepping D1: the same fix by 12 spare cells, metal layers only, on revd-02 at 6.25 ns
     - GDS, whole sign-off with --record, SIGNOFF PASS; sink target missed (132.0 ps)
     - 46,122 (as D)
     - +0.046 (sign-off)
     - 0
     - +0.019 (sign-off)
     - not applicable (held route of the changed nets)
     - 0 router markers; sign-off drc passed
     - 1,595,970
     - `revd1-01 <revd1-01.rst>`_
   * - reve1-01
     - stepping E1: the same fix by 12 spare cells of run editors 3 and 0, metal layers only, on reve-02
     - GDS, whole sign-off with --record, SIGNOFF PASS; sink target missed (49.5 ps)
     - 44,135 (as E)
     - +0.117 (flow extraction), +0.142 (sign-off)
     - 0
     - +0.048 (flow extraction), +0.039 (sign-off)
     - not applicable (held route of the changed nets)
     - 0 router markers; sign-off drc passed
     - 1,576,049
     - `reve1-01 <reve1-01.rst>`_
   * - release-1.5
     - the six released layouts and the four steppings from a clean checkout of 8e4305c (checks moved to 00709d4)
     - all ten layouts, DEFs bit for bit with the signed-off ones; the steppings' own checks, failing cases and equivalence passed; the sign-off command not run in this checkout
     - as the runs above
     - as the runs above
     - 0
     - as the runs above
     - as the runs above
     - as the runs above
     - as the runs above
     - `release-1.5 <release-1.5.rst>`_
   * - revf-01
     - revision F: E's outline and pins, band 0's code buffer lifted with the south pins' first cells fixed over them, clocked spares by register group, tree of buf_8 and buf_16 at E's latency, fitted global-route values, ECO stage
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 44,115
     - +0.322 (placed), +0.257 (global route), +0.279 (flow extraction), +0.344 (sign-off)
     - 0
     - +0.045 (flow extraction), +0.041 (sign-off)
     - 0
     - 0 router markers; sign-off drc passed
     - 1,576,372
     - `revf-01 <revf-01.rst>`_
   * - release-1.6
     - the six released layouts and the four steppings from a clean checkout of f55c247
     - all ten layouts, DEFs bit for bit; SIGNOFF PASS for each, B1's once its synthesized netlist was made (05b5e8e); records repeated; sink checks miss as pending
     - as the runs above
     - as the runs above
     - 0
     - as the runs above
     - as the runs above
     - as the runs above
     - as the runs above
     - `release-1.6 <release-1.6.rst>`_
   * - revf-trial-01
     - revision F, a trial metal-only change (not released): two spare flops of each clock, two NAND, two inverters and two reset buffers of the register and AHB-slave clusters
     - GDS of the trial, own checks and equivalence with revision F; not signed off; every sink within 0.2 ps at three corners (target 5 ps)
     - 44,127 (as F)
     - +0.279 (flow extraction)
     - 0
     - +0.045 (flow extraction)
     - not applicable (held route of the changed nets)
     - 0 router markers
     - 1,576,372
     - `revf-trial-01 <revf-trial-01.rst>`_
   * - revf-02
     - revision F with run ends from the decoder to the expander, revf-01's flow and floorplan; the ECO stage routes net4009 again
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 45,310
     - +0.351 (placed), +0.165 (global route), +0.208 (flow extraction), +0.290 (sign-off)
     - 0
     - +0.048 (flow extraction), +0.045 (sign-off)
     - 0 (5 gcell edges over the adjusted capacity, with free tracks)
     - 0 router markers; sign-off drc passed
     - 1,599,088
     - `revf-02 <revf-02.rst>`_
   * - ends-01
     - revision A with run ends, the strided walk with its landing check and
       the early row start, A's outline and floorplan, fitted layer values,
       SRAM lead 0.22 ns, hold margin 0.15 ns; B's and B1's ECOs on it
     - GDS of A, B and B1, whole sign-off of each with --record, SIGNOFF PASS on A and B1, SIGNOFF OPEN on B (tool row)
     - 45,601
     - +0.277 (placed), +0.321 (global route), +0.350 (flow extraction),
       +0.431 (sign-off A), +0.431 (B), +0.431 (B1)
     - 0
     - +0.069 (flow extraction), +0.065 (sign-off A), +0.045 (B),
       +0.045 (B1)
     - 0 (1 gcell edge over the adjusted capacity, with free tracks)
     - 0 router markers; sign-off drc passed
     - 1,600,081
     - `ends-01 <ends-01.rst>`_
   * - revf-03
     - revision F with the early row start and first cells over the north
       inputs, revf-02's flow and floorplan; the ECO stage routes no net again
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 45,527
     - +0.388 (placed), +0.139 (global route), +0.170 (flow
       extraction), +0.255 (sign-off)
     - 0
     - +0.039 (flow extraction), +0.033 (sign-off)
     - 0 (3 gcell edges over the adjusted capacity, with free tracks)
     - 0 router markers; sign-off drc passed
     - 1,601,623
     - `revf-03 <revf-03.rst>`_
   * - ends-02
     - revision A with the row start after a burst and the unused bits
       written as zero, ends-01's outline, floorplan and settings; B's ECO
       and B1's, with a repeater on each long clock branch
     - GDS of A, B and B1, whole sign-off of each with --record, SIGNOFF PASS
       on A and B1, SIGNOFF OPEN on B (tool row)
     - 45,760
     - +0.171 (placed), +0.236 (global route), +0.271 (flow extraction),
       +0.335 (sign-off A), +0.335 (B), +0.335 (B1)
     - 0
     - +0.041 (flow extraction), +0.037 (sign-off A), +0.017 (B),
       +0.017 (B1)
     - 0 (9 gcell edges over the adjusted capacity, none short of tracks)
     - 0 router markers; sign-off drc passed
     - 1,597,833
     - `ends-02 <ends-02.rst>`_
   * - revf-04
     - revision F with A's decoder, run FIFO and expander (strided walk, row
       start after a burst, unused bits), revf-03's flow and floorplan
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 46,222
     - +0.134 (placed), +0.190 (global route), +0.219 (flow
       extraction), +0.287 (sign-off)
     - 0
     - +0.028 (flow extraction), +0.027 (sign-off)
     - 0 (9 gcell edges over the adjusted capacity, none short of tracks)
     - 0 router markers; sign-off drc passed
     - 1,604,039
     - `revf-04 <revf-04.rst>`_
   * - ends-03
     - revision A with the head read mended (``eco/head_read.patch``),
       ends-02's outline, floorplan and settings; B's ECO and B1's
     - GDS of A, B and B1, whole sign-off of each with --record, SIGNOFF PASS
       on all three
     - 45,711
     - +0.333 (placed), +0.238 (global route), +0.267 (flow extraction),
       +0.344 (sign-off A), +0.344 (B), +0.344 (B1)
     - 0
     - +0.029 (flow extraction), +0.025 (sign-off A), +0.011 (B),
       +0.011 (B1)
     - 0 (1 gcell edge over the adjusted capacity, none short of tracks)
     - 0 router markers; sign-off drc passed
     - 1,597,144
     - `ends-03 <ends-03.rst>`_
   * - revf-05
     - revision F with the head read mended, revf-04's flow and floorplan
     - GDS, whole sign-off with --record, SIGNOFF PASS
     - 46,031
     - +0.164 (placed), +0.105 (global route), +0.107 (flow
       extraction), +0.178 (sign-off)
     - 0
     - +0.025 (flow extraction), +0.024 (sign-off)
     - 0 (12 gcell edges over the adjusted capacity, none short of tracks)
     - 0 router markers; sign-off drc passed
     - 1,603,564
     - `revf-05 <revf-05.rst>`_

Runs that check a change rather than lay it out:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Result
     - Record
   * - mend-01
     - decoder changes against V codes that wait for the reference walk,
       synthesized in A's and E's outlines with F's testbench and the v_wait
       case
     - the strided walk and row start fit A's outline, the row start alone
       E's; every history and kept-entry change misses both
     - `mend-01 <mend-01.rst>`_
   * - mend-02
     - row start and walk changes against rows after a burst at the k + 32
       limit, with the after_burst cases
     - the row start mends every after_burst row in A's and E's outlines;
       three attempts at the near walk reach 257 cycles at best
     - `mend-02 <mend-02.rst>`_
   * - reset-crossings
     - reset sets and flagged edges of the released and stepping netlists
     - every released netlist fails on its handshake ends alone, every
       stepping passes
     - `reset-crossings <reset-crossings.rst>`_
   * - corr-01
     - revision E's setup at global route against its routed extraction,
       by layer, via and coupling, and revision F's fitted layer values
     - the 0.4 ns is the estimate's capacitance per micron and the slow
       corner's scale, not longer wires; F's values read E within 14 ps
     - `corr-01 <corr-01.rst>`_
   * - handoff-f
     - revision F's views, checks and port arcs against revision E's views
     - every check but the view check (``ahb_hwdata[23]``, ``[25]``) and the
       arc comparison (1,492 of 5,268 arcs, both raw resets)
     - `handoff-f <handoff-f.rst>`_
   * - handoff-f on revf-02
     - revision F's views of revf-02 and port arcs against revision E's views
     - every check passes, the view check on every port; the arc comparison
       fails (2,115 of 5,268 arcs, ``rst_core_n`` 1.32 against 1.19 ns)
     - `revf-02 <revf-02.rst>`_
   * - reset-timing-01
     - ``rst_fabric_n`` stepped by 20 ps through a register access and an
       idle handshake, slow-corner delays, on each start and stepping
     - 86 to 121 half writes on B, C1, D and E; no fault on B1, C2, D1, E1
     - `reset-timing-01 <reset-timing-01.rst>`_
