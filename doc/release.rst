=======================================
Care-area decompressor: release notes
=======================================

Release 1.10
============

Release 1.10 delivers revisions A, B, B1 and F again with the head read of
the next reference mended, laid out afresh in their outlines. Release 1.9's
A, B, B1 and F decode some legal streams with V codes against a wrong
reference (the design review, H-4 and H-5): wrong region IDs, and error
counts above the malformed codes.
Revisions C, C1, C2, D, D1, E and E1 are the layouts of release 1.7.

.. list-table::
   :header-rows: 1

   * - Revision
     - What changes against release 1.9
     - Layout run
     - Setup / hold (ns)
   * - A
     - head read mended, laid out afresh in A's outline
     - ends-03
     - +0.344 / +0.025
   * - B
     - B's ECO on the new A (4 cells added, 1 moved)
     - ends-03
     - +0.344 / +0.011
   * - B1
     - B1's ECO on the new B (19 cells added)
     - ends-03
     - +0.344 / +0.011
   * - F
     - head read mended, laid out afresh in E's outline
     - revf-05
     - +0.178 / +0.024

Changes since release 1.9
-------------------------

* Function (``eco/head_read.patch``): the read of the next reference's first
  entry, which the decoder makes during the row, now reaches its capture
  register when the walk restarts in the next cycle (a probe jump), and a
  reference that an END blanks as it finishes a row no longer takes the
  finished row's first entry after the blank one. The six-cycle latency and
  every full-rate figure of release 1.9 are unchanged.
* Testbench: the head_read run (``make bench-head-read``, ``make
  bench-head-read-run-ends``) holds the probe jump against the head read
  with 0 to 24 codes H(1) in lane 1 and in every lane, with both lists as the
  reference, at shifts 0, -8 and +8; both blanking ENDs; and two random
  streams with V codes, short rows, swath marks and skipped rows. CI runs it
  on A's and F's RTL, on release 1.9's A, where five of its six cases must
  give wrong pixels, and on two one-bit changes of the restart mask, where it
  must fail (sign-off's control mutant 100).
* Sign-off: B's ECO changes cells again, so its frozen check runs and passes;
  the ``tool:`` row of release 1.9 is gone. B1's frozen table allows only the
  clock repeater that this layout takes.

Figures
-------

Sign-off with ``--record`` at commit 3d17d3b (A, B and F) and bef8b2b (B1):

* A (ends-03): SIGNOFF PASS, 29 checks. Insertion 2.285 ns and skew 0.384 ns
  on the flow's extraction, hold buffers 1.72%, IR drop 0.081%, power
  40.1 mW on the workload (clock 14.2 mW), mutants 90.0% (control 90.0%),
  start utilization 0.5386.
* B (ends-03): SIGNOFF PASS, 30 checks. Hold +0.011 ns at 60 ps, scan shift
  +5.637 / +0.011 ns, IR drop 0.081%; clock arrivals within 1 ps of A's at
  three corners.
* B1 (ends-03): SIGNOFF PASS, 30 checks. 19 cells added, none moved, hold
  +0.011 ns, scan shift +5.637 / +0.011 ns, IR drop 0.081%, mutants 90.0%.
  Its clock sinks move by up to 2.90 ps against B's (1.10 ps in release 1.9),
  past the 1 ps target (``signoff/pending``).
* F (revf-05): SIGNOFF PASS, 30 checks. Insertion 2.206 ns and skew 0.529 ns
  on the flow's extraction, hold buffers 0.87%, IR drop 0.150%, power
  45.9 mW (clock 19.1 mW), mutants 86.7% (control 100%), start utilization
  0.6592.

The v_wait, full_rate_open and after_burst_near runs fail as
``signoff/pending`` lists, with release 1.9's figures. C to E1 were not
signed off again.

Known limitations
-----------------

* In A, B, B1 and F a row that lands behind the reference window every seven
  groups loses about nine cycles a landing (487 cycles for the v_wait case's
  row 5). After a row that ends in a burst at the k + 32 limit, a row that
  starts with two to four V codes can begin up to 2 cycles late, and H(a0),
  V(0) with a0 = 109 to 133 over a reference with a burst before a0 loses 4
  cycles (the interface, "Full rate"). ``make bench-v-wait``, ``make
  bench-f-full-rate-open`` and ``make bench-after-burst-near`` fail on them
  (``signoff/pending``). The mends that exist keep more reference entries in
  flops and need about 20,000 um2 or more, against about 4,500 um2 left in
  A's outline and 2,100 um2 in E's; none was laid out in this release.
* Revisions C to E1 keep the fault of release 1.7 (the interface, "Full
  rate").
* Hand-off: A's, B's, B1's and F's views pass the view check on every port
  (``make handoff-run-ends-a``, ``-b``, ``-b1`` and ``make handoff-f``), with
  the unused inputs untimed on both sides. The whole ``make
  handoff-run-ends`` with its failing cases and the comparison of F's port
  arcs with E's views were not run.
* Power, the steppings' 1 ps sink targets, revision C's sink check, C2's thin
  setup and D's locked-bench row stay open as in release 1.7.

Release 1.9
===========

Release 1.9 delivers revisions A, B, B1 and F again with a row start that
keeps full rate after a row that ends in a burst at the k + 32 limit, and F
with the strided walk of A, B and B1. Revisions C, C1, C2, D, D1, E and E1 are
the layouts of release 1.7. Released A and B stay in the build as revision
C's start.

.. list-table::
   :header-rows: 1

   * - Revision
     - What changes against release 1.8
     - Layout run
     - Setup / hold (ns)
   * - A
     - next reference's first entry read during the row, handshake counted at
       the run editor, unused bits not stored, laid out afresh in A's outline
     - ends-02
     - +0.335 / +0.037
   * - B
     - B's ECO on the new A
     - ends-02
     - +0.335 / +0.017
   * - B1
     - B1's ECO on the new B, with a repeater on each long clock branch
     - ends-02
     - +0.335 / +0.017
   * - F
     - as A, and the strided walk
     - revf-04
     - +0.287 / +0.027

Changes since release 1.8
-------------------------

* Function: while a row is decoded, the decoder reads the first entry of
  the list that it writes back into that list's capture register, so the
  next row's reference starts with it, and each lane counts a row as ready
  for the offset handshake once its ready run enters the run editor. A row
  after a burst at the k + 32 limit that starts with V(0) or one H code now
  begins in the cycle after the row before (6 and 2 cycles after in release
  1.8). F gains the strided walk, so a V code after a long H code over a
  dense reference after a burst no longer stops its output (288 cycles in
  the v_wait case's rows 8 and 11 in release 1.8, 256 now), and 25 landings
  behind the window take 487 cycles in every revision (806 in F).
* Code bits 27:20 and the run lists' start column are no longer stored,
  which makes room for the change in A's outline (start utilization 0.5388)
  and for the walk in E's (0.6589). Sign-off allows the 16 code-bit inputs of
  ``s_axis_tdata`` as unread.
* Testbench: the after_burst run (``make bench-after-burst``, ``make
  bench-after-burst-run-ends``) holds V(0) and H codes first after four burst
  shapes at shifts -8 to +8 and H(a0), V(0) after bursts for a0 = 141 to 165.
  CI runs it on A, B1's lane RTL and F, and on release 1.8's A, where it must
  fail. The after_burst_near run holds the rows that still miss.
* Layout: B1's ECO puts a repeater halfway along each clock branch longer
  than 300 um, which the new tree's far taps needed for the 150 ps clock slew
  at the typical corner.

Figures
-------

Sign-off with ``--record`` at commit e0ecb95 (A and F) and 256a8f6 (B and B1):

* A (ends-02): SIGNOFF PASS, 29 checks. Insertion 2.274 ns and skew 0.385 ns
  on the flow's extraction, hold buffers 1.52%, IR drop 0.086%, power
  39.3 mW on the workload (clock 13.5 mW), mutants 86.7% (control 90.0%),
  start utilization 0.5388.
* B (ends-02): SIGNOFF OPEN, 29 checks passed and the frozen check open on a
  ``tool:`` row: B's ECO needed no cell on A, so its DEF is A's and the check
  stops on it. Hold +0.017 ns at 60 ps, IR drop 0.086%, mutants 86.7%.
* B1 (ends-02): SIGNOFF PASS, 30 checks. 20 cells added, none moved, hold
  +0.017 ns, scan shift +5.378 / +0.017 ns, IR drop 0.086%, mutants 90.0%.
* F (revf-04): SIGNOFF PASS, 30 checks. Insertion 2.255 ns and skew 0.583 ns
  on the flow's extraction, hold buffers 0.96%, IR drop 0.076%, power
  45.6 mW (clock 18.7 mW), mutants 86.7% (control 100%), start utilization
  0.6589.

The v_wait, full_rate_open and after_burst_near runs fail as
``signoff/pending`` lists. C to E1 were not signed off again.

Known limitations
-----------------

* In A, B, B1 and F a row that lands behind the reference window every seven
  groups loses about nine cycles a landing (487 cycles for the v_wait case's
  row 5). After a row that ends in a burst at the k + 32 limit, a row that
  starts with two to four V codes can begin up to 2 cycles late, and H(a0),
  V(0) with a0 = 109 to 133 over a reference with a burst before a0 loses 4
  cycles (the interface, "Full rate"). ``make bench-v-wait``, ``make
  bench-f-full-rate-open`` and ``make bench-after-burst-near`` fail on them
  (``signoff/pending``). Two more changes cut the last loss to 1 cycle in
  simulation and were not laid out (mend-02).
* Revisions C to E1 keep the fault of release 1.7 (the interface, "Full
  rate").
* Hand-off: A's, B's, B1's and F's views pass the view check on every port
  (``make handoff-run-ends-a``, ``-b``, ``-b1`` and ``make handoff-f``), with
  the unused inputs untimed on both sides. The comparison of F's port arcs
  with E's views was not run, because E's views were not in this release's
  build.
* Power, the steppings' 1 ps sink targets, revision C's sink check, C2's thin
  setup and D's locked-bench row stay open as in release 1.7.

Release 1.8
===========

Release 1.8 delivers revisions A, B and B1 again with revision F's run ends
and two more changes to the row decoder and run FIFO, a strided reference walk
and an early row start, and lays F out again with the early row start. Revisions C, C1, C2, D, D1,
E and E1 are the layouts of release 1.7. Released A and B stay in the build
as revision C's start.

.. list-table::
   :header-rows: 1

   * - Revision
     - What changes against release 1.7
     - Layout run
     - Setup / hold (ns)
   * - A
     - run ends, strided walk, early row start, laid out afresh in A's outline
     - ends-01
     - +0.431 / +0.065
   * - B
     - B's ECO on the new A
     - ends-01
     - +0.431 / +0.045
   * - B1
     - B1's ECO on the new B
     - ends-01
     - +0.431 / +0.045
   * - F
     - early row start, first cells over the north inputs
     - revf-03
     - +0.255 / +0.033

Changes since release 1.7
-------------------------

* Function: in A, B and B1, after an H code that passes the whole reference
  window and lands 128 columns or more past it, and after a restart far
  behind the head, the decoder's reader probes every eighth reference entry,
  one a cycle, and restarts the walk at the block that holds a0. F's outline
  has no room for it (0.6601 to 0.6619 in three forms). The run FIFO offers the offset handshake a ready flag that counts the
  run stored in the same cycle, so a row after a burst at the k + 32 limit
  starts a cycle sooner. A, B and B1
  also gain the run ends, which stop the 128-cycle loss of the interface's
  long-H example.
* Conditions: runs out of view at a row's shift count in the k + 32
  condition, as edges of the row's first or last group (the interface, "Full
  rate"), because the decoder takes each of them in a cycle.
* Testbench: the v_wait run (``make bench-v-wait``, ``make
  bench-v-wait-run-ends``) holds the interface's long-H example, 25 landings
  behind the reference window, H(a0), V(0) over a reference with bursts at
  both row ends, V(0) first after a burst at shifts -8, 0 and +8, and rows
  after a reference with one edge a group up to the end burst. CI runs it on
  stepping C2's RTL, where it must fail.
* Layout: A with run ends takes the global router's layer values fitted to
  E's extraction, a 0.22 ns SRAM clock lead and 0.15 ns of hold margin in
  repair. B1's patch takes an XNOR acknowledge compare, buffers the far
  synchronizer outputs that its cells tap, and lets its route add an antenna
  diode. F's north inputs get first cells over their pins.
* Build: ``make signoff`` signs off A, B and B1 with run ends in
  ``build/run_ends`` and builds released A and B only as C's start, with B's
  extraction for C's sink comparison. CI adds A's lock, design, bench,
  mutants, coverage, flow, early, four-state and equivalence checks with run
  ends.

Figures
-------

Sign-off with ``--record`` at commit 01d2a1a (A and F), 40ecf58 (B1) and cc2ea70 (B):

* A (ends-01): SIGNOFF PASS, 29 checks. Insertion 2.224 ns and skew 0.414 ns
  on sign-off's extraction, hold buffers 1.35%, IR drop 0.067%, power 39.8 mW
  on the workload (clock 13.7 mW), mutants 90.0%, start utilization 0.5399.
* B (ends-01): SIGNOFF OPEN, 29 checks passed and the frozen check open on a
  ``tool:`` row: B's ECO needed no cell on A, so its DEF is A's and the check
  stops on it. Hold +0.045 ns at 60 ps, IR drop 0.067%, mutants 90.0%.
* B1 (ends-01): SIGNOFF PASS, 30 checks. 16 cells added, none moved, hold
  +0.045 ns, scan shift +5.220 / +0.045 ns, IR drop 0.067%, mutants 86.7%.
* F (revf-03): SIGNOFF PASS, 30 checks. Insertion 2.240 ns and skew 0.574 ns
  on the flow's extraction, hold buffers 0.92%, IR drop 0.075%, power
  45.5 mW (clock 18.6 mW), mutants 86.7%, start utilization 0.6588.

The v_wait and full_rate_open runs fail as ``signoff/pending`` lists. C to E1
were not signed off again: their sources and layouts are those of release
1.7.

Known limitations
-----------------

* In A, B and B1 a row that lands behind the reference window every seven
  groups loses about nine cycles a landing (491 cycles for the v_wait case's
  row 5, 806 in F), F loses up to 32 cycles on a V code after a long H code
  after a burst (288 cycles in rows 8 and 11), and a row after a row that ends in a burst at the k + 32 limit can
  begin up to 6 cycles late (5 in the v_wait case's rows 29 to 38). ``make bench-v-wait`` and ``make
  bench-f-full-rate-open`` fail on them (``signoff/pending``). A history of
  passed entries mends the landings but takes A's outline to a start
  utilization of 0.547 and E's to 0.669 (mend-01).
* Revisions C to E1 keep the fault of release 1.7 (the interface, "Full
  rate").
* Hand-off: F's views pass the view check on every port (``make handoff-f``),
  with F's four unused inputs listed as untimed on both sides. The comparison
  of F's port arcs with E's views was not run, because E's views were not in
  this release's build. A's, B's and B1's views, from ``make
  handoff-run-ends-a``, ``-b`` and ``-b1``, pass the view check on every
  port.
* Power, the steppings' 1 ps sink targets, revision C's sink check, C2's thin
  setup and D's locked-bench row stay open as in release 1.7.

Release 1.7
===========

Release 1.7 lays revision F out again with a row decoder that sends each run
to the expander with its end. Revisions A to E and the steppings B1, C2, D1
and E1 are the layouts of release 1.5, unchanged, and carry the fault below.

.. list-table::
   :header-rows: 1

   * - Revision
     - What changes against release 1.6
     - Layout run
     - Setup / hold (ns)
   * - F
     - run ends from the decoder through the editor to the run FIFO, which
       lets the expander resolve a run before the next one arrives
     - revf-02
     - +0.290 / +0.045

Changes since release 1.6
-------------------------

* Function: in every earlier revision a V code that waits for the reference
  walk after an H code held the output at the H code's run, 128 cycles in the
  reported row (the interface, "Full rate"). F's decoder sends each run with
  its end, the run FIFO keeps its newest run's end, and the expander resolves
  that run up to its end. A queued row is ready once one of its runs ends at
  column 24 or later. Synthesis gives 45,310 cells against 44,127.
* Testbench: F's bench adds the long_h run (after vcodes), in which each
  measured row must give 256 beats in 256 cycles and begin in the cycle after
  the row before. It fails on C2's RTL (``make bench-f-long-h-c2``, in CI).
* Layout: the same flow and floorplan. The ECO stage routes ``net4009``
  again for sign-off's extraction instead of revf-01's spare tie net.
* The run FIFO proof runs on C and C2 only, since F's draw sets mutant 24
  aside. F's trial metal-only change leaves the build (it ran on revf-01 at
  080bb74).

Figures
-------

Sign-off of revision F with ``--record`` at commit 5d4ca1e: SIGNOFF PASS, 30
checks. Insertion 2.211 ns and skew 0.531 ns on the flow's extraction, hold
buffers 0.91%, IR drop 0.078%, power 45.7 mW on the workload (clock 18.8 mW),
mutants 90.0%, start utilization 0.657. Every long_h row gives 256 beats in
256 cycles. The run record is ``runs/revf-02.rst``. The other levels were not
signed off again in this release: their sources and layouts are those of
release 1.6, and E's layout was rebuilt bit for bit and signed off again as
the reference of F's hand-off.

Known limitations
-----------------

* Inputs that meet every full-rate condition still lose cycles in F where
  the decoder's lead over the expander is small: after a row that ends in a
  burst, a V code after a long H code over a dense reference (up to 36
  cycles), an H code that lands behind the window (about 36 cycles each, 806
  cycles for a row of 25), and a row after guard-column runs (up to 16 cycles
  late). ``make bench-f-full-rate-open`` fails on them (``signoff/pending``).
  A two-entry history mended the behind landing but took E's outline to a
  start utilization of 0.669 (revf-02).
* Revisions A to E1 keep the fault (the interface, "Full rate").
* F's hand-off passes the view check on every port, but 2,115 of 5,268 port
  arcs differ from E's views by more than 0.1 ns, and ``rst_core_n`` takes
  1.32 ns inside F against E's 1.19 ns (``rst_fabric_n`` 2.38 ns against
  3.66 ns).
* Power, the steppings' 1 ps sink targets, revision C's sink check, C2's thin
  setup and D's locked-bench row stay open as in release 1.6.

Release 1.6
===========

Release 1.6 adds revision F, the E chip's next mask set and a drop-in for
revision E: the same ports, pin shapes and places, pin order and outline,
laid out afresh inside. Revisions A to E and the steppings B1, C2, D1 and E1
are the layouts of release 1.5, unchanged.

.. list-table::
   :header-rows: 1

   * - Revision
     - What changes against E
     - Layout run
     - Setup / hold (ns)
   * - F
     - stepping C2's handshake, discard counters cleared by either reset,
       band 0's code buffer lifted for the south pins' first cells, clocked
       spares by register group, global-route values fitted to extraction
     - revf-01
     - +0.344 / +0.041

Changes since release 1.5
-------------------------

* Function: stepping C2's register handshake, and ``align_total`` and
  ``over_total`` cleared by ``stream_rst_n``, so a core reset in a discard no
  longer leaves a count that no discard made (the interface, "Resets"). F's
  testbench adds a ``discards`` run with core and fabric resets in mid-discard
  and mid-alignment, which fails on C2's RTL.
* Floorplan: each south pin's first cell is fixed over its pin under band 0's
  lifted code buffer. ``scan_in[5]``'s port net falls from 117.6 fF to
  2.2 fF, and the floorplan check caps every port net at 100 fF.
* Spares: 24 clusters of 26 cells, one per register group within 15 um of its
  registers, with two clocked spare flops on ``buf_8`` leaves each. A trial
  metal-only change on F moved no clock sink more than 0.2 ps
  (revf-trial-01), where the metal steppings moved them by 50 to 138 ps.
* Clock: a tree of ``buf_8`` and ``buf_16`` held to E's band latency (sign-off
  latency 1.894 ns against E's 1.886 ns).
* Route estimate: global route reads setup within 0.021 ns of the routed
  extraction (corr-01 found E's 0.4 ns in the estimate's capacitance per
  micron and the slow corner's scale).
* Mutant 24, which survives in C, C2, D1, E1 and F, is proved to change no
  output of the design (``make run-fifo-proof``); the sign-off command still
  counts it.
* ``make signoff`` covers eleven levels, and its B1 target now builds B1's
  synthesized netlist, which a clean checkout lacked.

Figures
-------

Sign-off of revision F with ``--record`` at commit 87d18b3: SIGNOFF PASS, 30
checks. Power on the workload is 44.4 mW against E's 39.3 mW, 4.6 mW of it in
the clock network. IR drop 0.137%, insertion 2.149 ns and skew 0.481 ns on
the flow's extraction, hold buffers 0.88%, mutants 86.7%. The release run is
in ``runs/release-1.6.rst``.

Known limitations
-----------------

* F's Liberty port arcs are not all within 0.1 ns of E's: 1,492 of 5,268
  arcs miss (``runs/handoff-f.rst``). Of 213 failing ports, 191 differ in
  the port path (E's hold cells on ``pix_data``, ``ahb_hrdata`` paths, and
  the south pins' new first cells, which F needs), 15 in clock arrival and 7
  in the output driver.
* ``rst_fabric_n`` takes 4.03 ns inside F against E's 3.66 ns, which leaves
  the top 2.97 ns of the 7.0 ns bound instead of 3.34 ns.
* F's view check misses on ``ahb_hwdata[23]`` and ``ahb_hwdata[25]`` by up
  to 13.4 ps: placement's buffers on their port nets were removed by repair,
  so each pin drives its register 640 um away (87 and 92 fF, under the
  floorplan check's 100 fF cap).
* Power is 13% above E's.
* The steppings' 1 ps sink targets, revision C's sink check, C2's thin setup
  and D's locked-bench row stay open as in release 1.5.

Release 1.5
===========

Release 1.5 adds a stepping to each chip line: B1 on revision B, C2 on C1, D1
on D and E1 on E. Each takes the other domain's reset into the register
handshake only synchronously, which removes the half-written register that a
fabric reset could leave in every released revision. Revisions A to E are the
layouts of release 1.4, unchanged.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Start and change
     - Layout run
     - Setup / hold (ns)
   * - B1
     - revision B, 17 cells added and placed with every start cell locked
     - revb1-01
     - +0.249 / +0.024
   * - C2
     - revision C1, metal layers only, 12 of revision C's spare cells
     - revc2-01
     - +0.007 / +0.024
   * - D1
     - revision D at 6.25 ns, metal layers only, 12 spare cells
     - revd1-01
     - +0.046 / +0.019
   * - E1
     - revision E, metal layers only, 12 spare cells of run editors 3 and 0
     - reve1-01
     - +0.142 / +0.039

Changes since release 1.4
-------------------------

The handshake's core end is cleared by the core reset alone, and the fabric
reset reaches it through the core's flush, which masks a new request while it
is high and for one cycle after. Its fabric end is cleared by the fabric reset
alone, and the core reset reaches it through ``core_in_reset``, held one cycle
longer and taking priority over the acknowledge. Each synchronizer of the
handshake has a third stage, so a core-register access has 7 or 8 wait states.
The plan and the design review have a section "Steppings B1, C2, D1 and E1",
the interface gives each reset's outcome at every phase of an access, and the
integration notes give the three conditions that the top keeps.

The RTL change is one patch on revision A's RTL (``eco/b1.patch``) and one on
revision C1's (``eco/c2.patch``, which D1 and E1 share), applied by make to
copies, with the testbench copies' ``reset_phases`` run. Each stepping is one
scripted ECO on its start's routed database with the changed nets routed and
every other net held, proved equal to its patched RTL, and signed off against
its own locked limits with a ``[frozen]`` table.

The verification of the change:

* The structural reset-crossing check (``scripts/reset_crossings.py``) fails
  on all six released netlists, on their handshake ends alone, and passes on
  the four steppings (``runs/reset-crossings.rst``).
* The ``reset_phases`` bench run passes on each stepping and fails on each
  start's RTL.
* The resolution bench (``make handshake-resolutions``) ran 3.9 million cases
  for each stepping's RTL with no fault, and finds faults on A, C1 and on a
  copy without the delay flops.
* The gate-level run with slow-corner delays (``runs/reset-timing-01.rst``)
  finds 86 to 121 half writes on B, C1, D and E and no fault on the
  steppings.

Each stepping misses its own target of keeping every start clock sink within
1 ps (``signoff/pending``), because each new flop's clock pin moves its
leaf. Timing and the sign-off command pass on each.

In C2, D1 and E1 the mutants that survive are revision C's four (9, 10, 24
and 25), so they score 86.7% where C1, D and E scored 90.0%. Mutant 24 (the
run FIFO's ``complete_next`` held at 0 while nothing is queued) survives
every run there, as it did in revision C's, and no test has been written for
it yet. B1 keeps A's three.

The release run
---------------

The release run (``runs/release-1.5.rst``) started from a clean checkout of
8e4305c and rebuilt all ten layouts. Every DEF came out bit for bit equal to
the layout that was signed off: A to E as in release 1.4, and B1, C2, D1 and
E1 as in their runs with ``--record`` (``c486d519016a10db...``,
``d167c3c1c45b9275...``, ``10d4ba6cdfbc3ad9...``, ``8888e074edaf3593...``).
The steppings' own checks, failing cases and equivalence passed there too,
after one mend of their make rules (commit 00709d4). The sign-off command
itself was not run in the release checkout: its first attempt, beside the
steppings' own sign-off runs, ran out of memory, and a whole run of ten
takes about four hours on this machine. The verdicts rest on the sign-off
runs of the same DEFs.

Release 1.4
===========

Release 1.4 adds revision E, revision C1's function and clocks in an outline
about 18% smaller, for a second inspector chip with less room. Revisions A to
D are the layouts of release 1.3, unchanged.

.. list-table::
   :header-rows: 1

   * - Revision
     - What it is for
     - Layout run
     - DEF sha256
   * - A
     - the base revision, 40 ps of hold uncertainty, 1.2 ns on data nets
     - route-10
     - ``11f2deb3ce0bfab8...``
   * - B
     - the B stepping: 60 ps of hold uncertainty, 0.9 ns on every net
     - eco-02
     - ``d4ada9eeffeb8ea2...``
   * - C
     - the C stepping, with a stall counter for each lane and spare cells
     - revc-02
     - ``ea2bca7083a03546...``
   * - C1
     - revision C with stall counters that clear on read, metal layers only
     - revc1-01
     - ``ed48aef0f5ab4bcf...``
   * - D
     - the 160 MHz speed grade of revision C1, in revision A's footprint
     - revd-02
     - ``341e2fa21855a8cd...``
   * - E
     - revision C1 at 143 MHz in a 2.78 mm2 outline, with B's limits and its
       own pins, macro places, grid, tree and spare cells
     - reve-02
     - ``14b80894826dd78c...``

Changes since release 1.3
-------------------------

Revision E is new. Its outline, a 3:2 die of 2,032.80 x 1,368.36 um at 64.7%
starting utilization, was derived by region from revision C1's netlist and
fixed from placement and global-route trials (reve-01, T1 to T8): 3:2 leaves the
west column wide enough for the remap group within two bands, and the remap
box of 660 um gave a global route without overflow. Every pin stays on its
released edge at a place that a script derives from the interface's port list
and the bands (``flow/interface_pins.tcl``). The RTL is revision C1's, byte
for byte, and an ECO stage on the routed database repairs the last setup
misses, as for revision D. It is signed off as ``care_area_decompressor_e``
against its own limits: setup +0.202 ns, hold +0.039 ns, IR drop 0.151%, 39.3
mW, 32.0 pixels a cycle (reve-02).

The plan's "Revision E" gives the outline by region, the trials and the pins,
the integration notes give the footprint, pin places, clocks, the top's part of
the raw reset bound and the assumed grid, and the design review has a section
"Revision E".

The other changes:

* The floorplan writes a region table (cells, area and usable area of each
  placement region) for every layout.
* The floorplan check takes a revision's settings over the base ones, and can
  hold the die's aspect and the pins' order to the interface.
* The routed-database repair script of revision D serves revision E too
  (``eco/routed_repair.tcl``, with each revision's settings).
* CI also runs revision E's lock and design and its flow through scan
  stitching with its early check, floorplan check and equivalence.
* ``make signoff`` builds and signs off six revisions, and ``make handoff``
  also gives revision E's views, with its spare list.
* The README keeps one target table; figures that only earlier releases
  needed stay below, under each release.

The release run (``runs/release-1.4.rst``) started from a clean checkout of
7aec6b1 and took 122 minutes for ``make -j3 signoff``. It rebuilt all six DEFs
bit for bit and gave SIGNOFF PASS for A, B, C, C1, D and E, with the record
matching for each. The clock comparisons of B with A and of C1 with C passed,
and revision C's own sink check failed as before. ``make handoff`` passed for
A to D. For revision E every report passed but the view check, which misses on
``scan_in[5]`` (12 of 5,412 port checks, 11 to 16 ps against 10 ps), as the
hand-off note says.

Targets of the earlier revisions
--------------------------------

These figures stood in the README up to release 1.3 and are unchanged. The
figures of revisions A and B come from the sign-off runs of commit c4ebd9c,
which release 1.0.1 gave again within 2%. Revision B added or moved 0.00% of
its instances, revision C 2.38% (1,399 of 58,735, the 589 spare cells apart)
against the 3% ECO budget, and revision C1 added, moved or resized no cell.
Revision B froze ports, logic, clock tree, pins and outline, revision C
ports, clock tree, pins and outline, revision C1 also the base layers (its
mask list changes Metal1 to Metal5 and Via1 to Via4 only), and revision D
ports, pins, pin order and outline against revision A. Revision C's sink
check misses on 666, 341 and 251 sinks at the slow, typical and fast corners;
revision C1 keeps revision C's sinks within 0.6, 0.4 and 0.2 ps. Revisions A
and B have no spare cells, revision C1 leaves 580 of revision C's 589, and
revisions D and E have 589 each.


Release 1.3
===========

Release 1.3 adds revision D, the 160 MHz speed grade. Revisions A, B, C and
C1 are the layouts of release 1.2, unchanged, and rebuild bit for bit.
Revision D has revision C1's RTL and function with ``clk_core`` at 6.25 ns,
and is laid out afresh in revision A's footprint: the same ports, pin shapes,
pin order and outline, so the top places it where the others go.

.. list-table::
   :header-rows: 1

   * - Revision
     - What it is for
     - Layout run
     - DEF sha256
   * - A
     - the base revision, 40 ps of hold uncertainty, 1.2 ns on data nets
     - route-10
     - ``11f2deb3ce0bfab8...``
   * - B
     - the B stepping: 60 ps of hold uncertainty, 0.9 ns on every net
     - eco-02
     - ``d4ada9eeffeb8ea2...``
   * - C
     - the C stepping, with a stall counter for each lane and spare cells
     - revc-02
     - ``ea2bca7083a03546...``
   * - C1
     - revision C with stall counters that clear on read, metal layers only
     - revc1-01
     - ``ed48aef0f5ab4bcf...``
   * - D
     - the 160 MHz speed grade of revision C1, with B's limits and its own
       spare cells
     - revd-02
     - ``341e2fa21855a8cd...``

Changes since release 1.2
-------------------------

Revision D is new. Its first layout, revd-01, took revision C1's RTL at 6.25
ns on the released floorplan and missed by 0.074 ns on two endpoints after
routing, a sizing loss on a run editor's remap path, so the RTL stays revision
C1's (*Care-area decompressor: plan*, "Revision D"). revd-02 copies every
signal pin from revision A's floorplan, places revision C's 19 spare-cell
clusters from the first legalization, and repairs the last setup misses by an
ECO stage on the routed database. It is signed off as
``care_area_decompressor_d`` with the D stepping's limits: setup +0.048 ns,
hold +0.019 ns, IR drop 0.074%, 32.0 pixels a cycle and 5.12 Gpixel/s.

What a user sees differ at 160 MHz is in *Care-area decompressor: interface*,
"Revision D at 160 MHz": full rate holds up to 80 code words per lane row, not
89, and an AHB access takes 5 or 6 wait states instead of 6. The integration
notes give the footprint and clocks, and the design review has a section
"Revision D".

The other changes:

* The functional and shift SDCs take the core period from a variable, 7.0 ns
  unless ``constraints/revision_d.sdc`` sets 6.25 ns before them. The
  crossing and raw-reset bounds and the core scan budgets follow it.
  Revisions A to C1 read the same numbers as before.
* The locked testbench runs on revision D unchanged, with its fabric clock at
  10:7 of the core clock (8.928 ns), which ``signoff/pending`` records.
  Revision D's sign-off runs its own copy (``eco/d_bench.patch``) at 6.25 /
  10.0 ns, with the stall sweep realigned to 5:8 and a case of rows at 80 and
  96 code words per lane (32.0 and 26.671 pixels a cycle).
* CI also runs revision D's lock, design and benches, and its flow through
  scan stitching with its early check and equivalence.
* ``make signoff`` builds and signs off five revisions, and ``make handoff``
  also gives revision D's views, with its spare list.

Release 1.2
===========

Release 1.2 delivers four revisions of one layout. Revisions A, B and C are
the layouts of release 1.1.1, unchanged, and revision C1 is new. All four have
the same outline, pins and macros.

.. list-table::
   :header-rows: 1

   * - Revision
     - What it is for
     - Layout run
     - DEF sha256
   * - A
     - the base revision, for the A stepping, with 40 ps of hold uncertainty
       and a 1.2 ns transition limit on data nets
     - route-10
     - ``11f2deb3ce0bfab8...``
   * - B
     - the B stepping, by an ECO on revision A's routed database for 60 ps of
       hold uncertainty and a 0.9 ns transition limit on every net
     - eco-02
     - ``d4ada9eeffeb8ea2...``
   * - C
     - the C stepping, by a functional ECO on revision B's routed database
       that adds a stall counter for each lane and 589 spare and tie cells
     - revc-02
     - ``ea2bca7083a03546...``
   * - C1
     - revision C with stall counters that clear on read, by a metal-only ECO
       on revision C's routed database
     - revc1-01
     - ``ed48aef0f5ab4bcf...``

Changes since release 1.1.1
---------------------------

Revision C1 is new. A read of ``STALL_COUNT_k`` returns the stalls counted
before its cycle and leaves in the counter only the stall of that cycle, as a
write now does too, so no stall is lost between two reads (*Care-area
decompressor: interface*, "Stall counters"). The change was made on revision
C's final database by rewiring 9 of its 456 spare cells, and no cell was
added, moved or resized (run revc1-01). Revision C1's RTL and testbench are
revision C's with the patch ``eco/c1.patch``, which make applies to a copy in
``build/revision_c1/source``. The ``rtl/`` and ``tb/`` folders stay revision
C's, so that revisions A, B and C still rebuild bit for bit. Revision C1 is
signed off as ``care_area_decompressor_c1``, with revision C's limits and a
frozen table that also holds the base layers (*Care-area decompressor: plan*,
"Revision C1").

The other changes:

* The interface gives what a read and a write of ``STALL_COUNT_k`` do in each
  revision under "Registers", "Stall counters" and "Where requests meet", and
  what each reset does to a read under "Stall counters across a reset". The
  reference model takes the revision as an argument, and its self-test covers
  revision C1's cases.
* The design review has two new sections, "Revision C: stall counters" and
  "Revision C1: clear on read", with the findings SC1, SC2 and CR1 to CR4 and
  the outcome of each.
* ``make ci`` also runs the benches of revisions C and C1 (``make bench-c``
  and ``make bench-c1``).
* ``make signoff`` also lays out and signs off revision C1, and checks that
  each of revision C's clock sinks keeps its arrival within 5 ps in revision
  C1 (``make sink-compare-c1``).
* ``make handoff`` writes revision C1's views and reports in
  ``build/handoff/c1``. Among them are the spare list, which marks each spare
  cell used or left and is checked against the change list, and the mask list
  of revision C1's layout checks.
* The README is short. It keeps the design, the targets against the four
  revisions, how to build and test, the sign-off state and the open items,
  and the history of each release is kept in these notes.

Sign-off
--------

Revisions A, B and C1 are signed off, and revision C is not.

Revisions A and B gave SIGNOFF PASS in both modes at every corner, most
recently in the clean-checkout run of release 1.1.1 (commit 3d50b7d), which
rebuilt their layouts bit for bit. Revision C gave SIGNOFF PASS in the same
run, but its sink check fails. That miss stands in ``signoff/pending`` (row
``sink-compare``) and is described under Known limitations below.

Revision C1's whole sign-off, ``signoff run
signoff/care_area_decompressor_c1.toml --record`` at commit 6c21cfa on the
layout with DEF sha256 ``ed48aef0...``, gave SIGNOFF PASS with 30 checks
passed in 38 minutes, and wrote its figures to ``runs/signoff.csv``. The
project's checks of revision C1 passed on the same layout:

* Only spare and tie cells are rewired. Nine are used, and 580 of the 589
  spare and tie cells are left.
* 35 nets changed, all of them in the change list, and the 9 nets that only
  gained pins keep every old shape.
* The layers that differ from revision C are Metal1 to Metal5 and Via1 to
  Via4. No base layer differs.
* The equivalence checker proved the final netlist equal to the synthesis of
  the patched RTL.
* Hold buffers are 0.67% of standard-cell area.
* The scan shift simulation passed through all 8 chains.
* Each of revision C's 9,608 clock sinks arrives within 0.6, 0.4 and 0.2 ps
  of its arrival in revision C at the slow, typical and fast corners, on
  sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C1, commit 6c21cfa
     - Revision C, release 1.1.1
   * - Setup slack, slow corner, func / shift
     - +0.039 / +5.587 ns
     - +0.039 / +5.587 ns
   * - Hold slack, fast corner, 60 ps uncertainty
     - +0.024 ns
     - +0.024 ns
   * - IR drop, VDD
     - 0.82 mV (0.069%) at 39.6 mW
     - 0.83 mV (0.069%) at 39.5 mW
   * - Utilization, placed cells
     - 59.2%, 60,002
     - 59.15%, 60,002
   * - Cells added, moved or resized by the change
     - 0
     - 1,399 of 58,735 added or moved (2.38%), spare cells apart
   * - Mutants, control
     - 90.0% (27 of 30), 100%
     - 86.7% (26 of 30), 100%
   * - Lines, branches
     - 98.66%, 98.48%
     - 98.66%, 98.48%
   * - DRC, LVS
     - passed
     - passed

Revision C's figures come from the clean-checkout run of release 1.1.1
(commit 3d50b7d). In both revisions the worst setup path is the register
file's read decode. Revision C1's higher mutant score comes from the command,
which set aside mutant 24 by its own rule in revision C1's run, and not from
the bench (``runs/revc1-function.rst``). Revision C1's layout and sign-off are
recorded in ``runs/revc1-01.rst``.

A ``make -j3 signoff`` of all four revisions from a clean checkout of commit
7f4b97e rebuilt the four DEFs bit for bit and gave SIGNOFF PASS for each of
A (29 checks), B, C and C1 (30 checks each), with every figure equal to the
record; C's own sink check then failed as listed, so revisions A, B and C1
are signed off by that run and C is not. ``make -j3 handoff`` in the same
checkout passed for all four revisions (``runs/release-1.2.rst``).

Known limitations
-----------------

Revision C1 has two reset hazards, both given in *Care-area decompressor:
design review*, "Revision C1: clear on read". In the first (CR1), a fabric
reset cuts a read of ``STALL_COUNT_k`` after the core has carried it out and
cleared the counter, but before the fabric side has taken the data. The read
ends with OKAY and the previous access's data, so the count that it took is
lost and nothing shows it. No metal change can remove this, because the core
side cannot tell whether the fabric side took the data. *Care-area
decompressor: interface*, "Stall counters across a reset", gives the outcome
and what software must do about it. The second (CR2) is revision C's hazard SC1
("Revision C: stall counters"). When a fabric reset clears the register file's
``access`` in the cycle of a write, the change reaches the register's bits at
different times, so the register can be left half written (0x0110 as 0x0010 in
lane 0's counter). In revision C1 every read of ``STALL_COUNT_k`` clears the
counter as a write does, and software polls those registers, so the hazard is
met far more often. A fix of one pin in metal is known, but it changes what a
fabric reset does to every core register, so it is not made. This hazard rests
on static timing, and no gate-level simulation of it was run.

Revision C's sink check stays unmet after three attempts. Each of revision
B's clock sinks should keep its arrival within 5 ps, and in sign-off's
extraction 666, 341 and 251 sinks moved by more at the slow, typical and fast
corners (at most 76.9 ps). No ``clk_fabric`` sink is among them. ``make
sink-compare`` fails, so ``make signoff`` ends with that failure after the
sign-off verdicts. On the leaves of the new registers the check conflicts with
the change's other limits, which allow no clock cell to be added, moved or
resized and at most 3% of instances to be added or moved. Elsewhere the moves
come from coupling that the held route does not stop (``runs/revc-02.rst``,
"Accounts of the moved sinks"):

* 282 sinks at the slow corner are the old sinks of the 45 leaves that took
  the 68 new registers, up to 76.9 ps later. Near the counters those leaves
  have ``sg13g2_buf_2`` buffers, and by the kit's Liberty one new clock pin
  alone, with no wire, delays such a leaf by at least 5.9 ps (``make
  leaf-budget``, an estimate from a lumped load). The 61 ungated leaves that
  could take one within 5 ps lie a median of 135 to 664 um from each lane's
  counter. A trial with the registers on those leaves left the first route
  0.78 ns short and needed 772 more cells, which would break the 3% budget.
* 391 sinks (per-pin tables, full precision) moved with no new sink on their
  leaf, nearly all of it above the leaf (``make sink-paths``). The trunk of
  tap 2, which crosses the counters of lanes 2 and 3, kept its wiring and
  gained 3.8 fF. All of the gain is ground capacitance while the trunk's
  listed coupling fell, which points to many couplings under the extraction's
  0.1 fF threshold, such as wires that cross it (not traced wire by wire).
  Keep-outs beside the trunk do not stop those. Gated roots of the register
  file lost up to 14.4 fF, mostly coupling, where the swept cells' nets and
  the released nets ran.
* Sign-off's extraction reads each sink's change 0.25 ps larger than the
  flow's on average (standard deviation 0.49 ps, ``make sink-causes``). Many
  sinks sit between 4 and 5 ps, so it counts more of them over 5 ps than the
  flow's extraction does.

The route of revc-02 holds every other net as fixed metal, with tracks kept
free beside clock wires, and of the clock nets that kept their pins only 4
changed their wiring, in the mend of the last violations (``make
revision-c-checks``). Revision C's trees stay within the 3.0 ns insertion and
0.6 ns skew limits, and a top balances to revision C's own clock report.

Revisions C and C1 have +0.039 ns of setup slack at sign-off, on the register
file's read decode that revision C's patch copied. Revision C's second repair
aimed at 300 ps and reached an estimated +0.143 ns, and the flow's extraction
of the final layout read +0.094 ns (``runs/revc-02.rst``). The flow's
extraction reads +0.094 ns in revision C1 too (``runs/revc1-01.rst``).

Three mutants survive in revisions A, B and C1, within the bars, and no test
can tell them from the design. Revision C's run left mutant 24 as a fourth.

* A synchronizer's second stage without reset (survivor 9). The core reset
  stays asserted until the second ``clk_core`` edge after ``rst_core_n``
  rises, and at the first of those edges the second stage loads the first,
  which the reset holds at 0. The read side therefore leaves reset seeing 0
  either way. Only in test mode, where the raw reset passes through, could a
  pulse between two edges leave the old bit for a cycle, and the interface
  gives the block no function in test mode.
* The core reset bypass inverted (survivor 10). This only moves the core's
  release by two ``clk_core`` edges, earlier in functional mode and later in
  test mode. ``pix_valid`` and ``offset_ready`` need a row in every lane or
  ``OFFSET_DRAIN``, which a core reset clears, and the fabric side sees the
  core reset through its own synchronizers. The interface says when ports may
  leave reset, not how soon they must, so a test would have to invent that
  bound.
* A decoder's queue count compared at 3 (survivor 25). The prefetch queue
  cannot reach 3. Six read credits cover the window of four, the queue and
  the read pipeline, and a third queued entry would need a seventh. A probe
  over all twelve bench runs saw at most 2.

The ``boundaries`` run catches its mutants through exact arrival times of
late rows, which come from the phase of the two clocks, so a change to the
stream timing could thin those hits out. The stall counters' checks in the
benches of revisions C and C1 rest on the model, whose exact counts hold only
in rows whose runs are decoded ahead of the expander. The mutants and
coverage of revisions C and C1 are measured by their sign-off runs, and
revision C1's also by ``make signoff-c1-function``, but not in CI, which runs
their benches alone.

The other open items are listed in the README. Those that bear on
integration are in *Care-area decompressor: hand-off*, "Known limitations"
and "What was not checked".

Release 1.1.1
=============

Release 1.1.1 hands off a new layout of revision C (run revc-02); revisions A
and B are release 1.0's layouts, unchanged. The patch, the spare cells and the
function are release 1.1's. What changed is how the change is placed and
routed, so that revision B's clock tree keeps its timing:

* New and resized cells are kept off the sites under clock wires, and a signal
  net whose Metal1 lies over a placed cell is routed again.
* The change is routed on a copy of the layout in which every other net is
  fixed metal, with the two tracks beside each clock wire kept free on Metal2
  to Metal5. Signal nets that stand in the way are released, except those
  beside clock metal; one more route of the whole layout mends the last
  violations, with the same keep-outs, and changed 4 clock nets. The wiring of
  every other clock net that kept its pins is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C, release 1.1.1
     - Release 1.1
   * - Setup slack, slow corner, func / shift
     - +0.039 / +5.587 ns
     - +0.177 / +5.611 ns
   * - Hold slack, fast corner, 60 ps uncertainty
     - +0.024 ns
     - +0.026 ns
   * - Instances added or moved by the change, spare cells apart
     - 1,399 of 58,735 (2.38%)
     - 1,336 (2.27%)
   * - Added with the spares / removed / resized / moved (sign-off frozen)
     - 1,938 / 659 / 106 / 50
     - 1,912 / 659 / 37 / 13
   * - Nets routed again (sign-off frozen)
     - 4,352
     - 4,522
   * - Sinks of revision B more than 5 ps off, slow / typical / fast
     - 666 / 341 / 251 (at most 76.9 ps)
     - 9,743 in all (at most 74.5 ps)
   * - clk_core insertion / skew, slow corner
     - 2.117 / 0.495 ns
     - 2.120 / 0.493 ns
   * - IR drop, VDD, at 39.5 mW
     - 0.83 mV (0.069%)
     - 0.83 mV (0.069%)

The figures come from one ``make -j3 signoff SIGNOFF_C_ARGS=--record`` on a
clean checkout of commit 3d50b7d with an empty build folder. In 70 minutes it
rebuilt all three layouts bit for bit (revision C's DEF sha256
``ea2bca7083a03546...``) and gave SIGNOFF PASS on the three configurations,
with 30, 31 and 30 checks passed. Its ``record`` check passed on the 45 figures
of each of revisions A and B, and revision C's run wrote its 49. Revision B's
clock report equalled revision A's within 1 ps (``runs/release-1.1.1.rst``).
Frozen ports, pins, pin order, outline and clock tree pass with only the new
registers and spare flops excepted; the netlist is proved equal to the
synthesis with the counters; the mutants (86.7%) and coverage are release
1.1's, from the same RTL. ``signoff run --release`` then passed on revision C's
configuration of the same build (SIGNOFF PASS, 31 checks, ``record`` comparing
51 figures); in that mode the command leaves out the kit's extra DRC rules and
says so, and the whole run ran them. ``make handoff-c`` passed on that build.

Still open: 282 of the slow corner's 666 sinks are on the 45 clock leaves that
take the new registers, whose ``sg13g2_buf_2`` buffers slow by about 10 ps
for each new sink; the others move by at most 10.7 ps with coupling that the
change adds or takes away. ``make sink-compare`` fails, so revision C is not
signed off: the miss stands in ``signoff/pending`` (row ``sink-compare``)
with its figure and cause, and ``runs/revc-02.rst`` ("Accounts of the moved
sinks") shows why the counters' leaves can't meet it and where along the tree
the other sinks moved. The items of the README's open list stand.

Release 1.1
===========

Release 1.1 adds revision C for the C stepping. It is revision B with a stall
counter for each lane, ``STALL_COUNT_k`` at 0x040 + 4k: read only, cleared by
a write, saturating at 0xFFFF, counting the ``clk_core`` cycles in which the
lane's expander holds a group with more run starts than it resolves in a
cycle (*Care-area decompressor: interface*). One RTL serves all three
revisions: the define ``STALL_COUNTERS``, on only in ``design_c.json``, adds
the counters, and revisions A and B still synthesize and lay out bit for bit
as in release 1.0.

Revision C is made by a functional ECO on revision B's routed database (run
revc-01). The cones of the 68 new registers and of the 32 registers whose
function changes are copied from the synthesis with the counters, reusing
each routed net that a solver proves equal, and the 659 gates that then drive
nothing are swept. The new registers join existing ungated ``clk_core``
leaves and the nearest scan chains; no clock cell is added, moved or resized.
The base also gets 589 spare cells in 19 clusters, listed in the hand-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
   * - Setup slack, slow corner, func / shift
     - +0.177 / +5.611 ns
   * - Hold slack, fast corner, 60 ps uncertainty
     - +0.026 ns
   * - Instances added or moved by the change
     - 1,336 of 58,735 (2.27%), spare cells apart; 1,912 added with the
       spares, 659 removed, 37 resized, 13 moved
   * - Nets routed again
     - 4,522 (sign-off's frozen figures)
   * - Netlist
     - proved equal to the synthesis with the counters (equivalence check, registers
       paired); sign-off equiv and rtl passed
   * - Frozen ports, pins, pin order, outline and clock tree
     - 6 of 6, the new registers and spare flops excepted
   * - clk_core insertion / skew, slow corner
     - 2.120 / 0.493 ns
   * - IR drop, VDD, at 39.5 mW
     - 0.83 mV (0.069%)
   * - Mutants, coverage
     - 86.7% (26 of 30), control 100%; 98.66% of lines, 98.48% of branches

The figures come from the sign-off run of revision C at commit 2df9927 with
``--record``. A clean checkout of that commit rebuilt route-10, eco-02 and
revc-01 bit for bit in 7.6 minutes (``make layout revision-b-layout
revision-c-layout``). At commit 14b55e2, ``make -j3 signoff`` on that build
then gave SIGNOFF PASS on the three configurations, with 30, 31 and 31 checks
passed and ``record`` passing on 45, 45 and 51 figures, and revision B's clocks
equalled revision A's within 1 ps (``runs/release-1.1.rst``). ``signoff run
--release`` then passed on revision C's configuration of the same checkout
(SIGNOFF PASS, 31 checks); in that mode the command leaves out the kit's extra
DRC rules and says so, and the whole run above ran them.

Still open: revision C's clock sinks do not keep revision B's arrivals within
5 ps (the own check ``make sink-compare`` fails), and the items of the
README's open list.

Release 1.0.1
=============

Release 1.0.1 hands off the same two layouts as release 1.0 with views that a
top can read on its own. Revision A's DEF is still route-10's (sha256
``11f2deb3ce0bfab8...``) and revision B's still eco-02's
(``d4ada9eeffeb8ea2...``), and ``make handoff`` checks both hashes, so the
sign-off figures of release 1.0 stand. A clean checkout of commit d121436
rebuilt both layouts bit for bit and gave SIGNOFF PASS on both configurations.
Its ``record`` check found all 45 figures of each revision within 2% of
release 1.0's, and ``make handoff`` passed all its checks
(``runs/release-1.0.1.rst``).

What changed in the hand-off (described in *Care-area decompressor:
hand-off*):

* The SDC of each mode is written per corner with every port budget counted
  from a named register clock pin, and sources nothing. Its worst slack of
  every port group equals the project's constraints within 1 ps at every
  mode and corner (0.0 ps in both revisions), and its reference pins are the
  ones that the sign-off run resolved.
* The SPEF of each corner is the extraction that sign-off timed, in place of
  the flow's scaled one. The hand-off timing reports give sign-off's worst
  slacks within 1 ps at every corner.
* Liberty views of the functional and the shift mode at every corner, each
  written in a session of its own and checked in a stub top against flat
  timing of the block: every port check within 10 ps, or within it once the
  flat path's common clock credit is added back, or with a listed cause (the
  raw resets' bounds in the functional mode).
* A SCANDEF and a chain table of each revision, checked step by step against
  the routed netlist, with the shift protocol and what the top's ATPG must
  know in the hand-off note.
* The hand-off note lists among the known limitations that neither revision
  has spare cells, so a fix after tapeout cannot be made in the metal layers
  alone on these bases.

Still open: no ATPG run (no ATPG tool is installed), the views and the
SCANDEF were read only by OpenROAD and the router, and the items of the
README's open list. The RTL of this release already holds revision C's stall
counters behind a define that revisions A and B leave off, and revision C's
ECO flow is in the repository, but revision C is not part of this release.

Release 1.0
===========


Release 1.0 of ``care_area_decompressor`` delivers the block in two
revisions for the two steppings of the pixel-processing ASIC. Revision A is
the base layout (run route-10). Revision B is an ECO on revision A's routed
database for the B stepping, which raises the hold uncertainty to 60 ps and
holds every net to a 0.9 ns transition (run eco-02). Both have the same RTL,
outline, pins, macros and clock tree, and revision B's netlist is proved equal
to revision A's. The figures of this release come from commit c4ebd9c.

Deliverables
------------

Every deliverable is rebuilt from a checkout by make. Nothing that make
writes is committed, except the pictures in ``doc/images`` and the excerpts
in ``runs/``, which say what made them.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Deliverable
     - Where it is
     - Made by
   * - RTL, one module per file, with wrappers for SRAMs, clock gates and
       synchronizers
     - ``rtl/``
     - hand-written, frozen since commit 4e06a99
   * - Testbench, reference model and test inputs
     - ``tb/``, ``model/``, ``tests/cases/``
     - ``make cases`` writes the inputs from ``tests/make_cases.py``
   * - Constraints by mode, and revision B's additions
     - ``constraints/func.sdc``, ``constraints/shift.sdc``,
       ``constraints/revision_b.sdc``
     - hand-written
   * - Synthesis, floorplan, scan, placement, clock tree and routing scripts
     - ``flow/``, ``tools/``
     - ``make layout``
   * - Revision B's ECO
     - ``eco/``
     - ``make revision-b``, on revision A's routed database
   * - Sign-off configurations and recorded figures
     - ``signoff/``, ``runs/signoff.csv``
     - ``make signoff`` (``SIGNOFF_ARGS=--record`` for the figures)
   * - Routed database, DEF, GDS, netlists, SPEF per corner, SDC per mode
       (per mode and corner since 1.0.1), LEF abstract, Liberty per corner
       (per mode and corner since 1.0.1), SCANDEF (since 1.0.1), and the
       timing, clock and IR reports,
       for each revision
     - ``build/handoff/a``, ``build/handoff/b``
     - ``make handoff`` (``flow/handoff.mk``), described in the hand-off note
   * - Excerpts of the hand-off reports
     - ``runs/handoff-a.rst``, ``runs/handoff-b.rst``
     - ``make handoff-excerpts``
   * - Specification, plan, review, integration and hand-off notes
     - ``doc/``
     - hand-written

Sign-off
--------

One ``make signoff`` from a clean checkout of commit c4ebd9c gave SIGNOFF PASS
on both configurations, ``care_area_decompressor`` (30 checks passed, 4 not
applicable) and ``care_area_decompressor_b`` (31 passed, 3 not applicable), in
both modes at the slow, typical and fast corners, and revision B's clock report
equalled revision A's within 1 ps at every corner. Its ``record`` check
compared 45 figures of each configuration with ``runs/signoff.csv``, which runs
of their own with ``--record`` had written. The frozen check shows revision B's
ports, logic, clock tree, pins, pin order and outline unchanged from revision
A's routed layout. ``signoff run --release`` then passed on both configurations
(SIGNOFF PASS, 30 and 31 checks). In its release mode the command leaves out
the kit's extra DRC rules on a block of over 10,000 cells and says so, and the
whole run before it ran them and passed. The run records are
``runs/release-1.0.rst`` for the sign-off and ``runs/eco-02.rst`` for the ECO,
and the README's table gives each target beside its figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, slow corner, func / shift
     - +0.249 / +5.639 ns
     - +0.249 / +5.639 ns
   * - Hold slack, fast corner
     - +0.031 ns (40 ps uncertainty)
     - +0.024 ns (60 ps uncertainty)
   * - clk_core insertion / skew, slow corner
     - 2.117 / 0.496 ns
     - the same
   * - IR drop, VDD, at 39.1 mW
     - 0.82 mV (0.069%)
     - 0.82 mV (0.069%)
   * - Instances added or moved by the ECO
     - 
     - 1 of 58,735
   * - DRC, LVS
     - clean
     - clean

What limits the clocks
----------------------

The five worst paths of each mode at its corner are in ``runs/release-1.0.rst``
("Worst paths of revision A"). clk_core is limited by the run FIFO's read
pointer into the output stage's clock-gate enables (+0.249 ns, about 30 cells
and 5.7 ns of logic at the slow corner). More margin would come first from
computing those enables a cycle earlier from the FIFO's next state, an RTL
change, or else from useful skew on the output-stage gates. clk_fabric is
limited by the AHB address input, whose 5.0 ns budget leaves 1.67 ns of slack
into the slave's read-data mux. Hold is limited by the SRAM write address and
data pins of lane 3's code buffer at the fast corner (+0.031 ns in revision
A), where a larger hold margin on SRAM inputs in revision A's repair would
add delay cells.

Changes since the routed layout of RTL freeze
---------------------------------------------

* The RTL is frozen from commit 4e06a99, at ``EDGES_PER_CYCLE`` = 4. The
  floorplan takes the outline fixed then (core 2,073.12 x 1,557.36 um, die
  2,113.44 x 1,595.16 um, derived in the plan, "Outline") as constants, so
  that no resynthesis can move it.
* The remap region's cells get two sites of padding in global placement, and
  the rail-to-strap via stacks are at most four cuts wide, which removed the
  global router's hot spot in the west column (route-10 record). Setup slack
  rose from +0.186 to +0.249 ns, hold fell from +0.060 to +0.031 ns, and the
  IR drop rose from 0.04% to 0.07%.
* A bench run, ``boundaries``, kills four more mutants.
* Revision B, its constraints, configuration, ECO and own checks are new, and
  so are the clock report on sign-off's parasitics and the hand-off.

Known limitations
-----------------

The open items are listed in the README. Those that bear on integration are
in the hand-off note, "What was not checked".
