=====================================================================
revf-02: revision F with run ends, and the full-rate cases it leaves
=====================================================================

revf-02 is revision F's layout after the full-rate fault of the row decoder:
the flow, floorplan, pins and settings of revf-01, on revision C1's RTL with
``eco/f.patch`` and then ``eco/f_full_rate.patch``. It is built by ``make
revision-f-eco`` in ``build/revision_f``. The figures come from the build and
the sign-off run at commit 5d4ca1e (the record committed in 500fd02). The DEF's sha256 is
``7b29082bcab14373...``.

.. image:: ../doc/images/revision_f.png
   :width: 420
   :alt: Revision F's routed layout, as make revision-f-picture draws it

The fault
=========

In every revision the run FIFO carried start columns only, so the expander
could close a run only when the next run arrived. A V code after an H code
waits until the reference walk reaches the run that covers the new a0, and
the output stopped at the H code's run meanwhile. The long_h case of F's
testbench holds the reported row and the long H swept from 8 to 1,600
columns, as a row's first code, and at shifts -8 and +8. On stepping C2's
RTL (``make bench-f-long-h-c2``), which is F's without the change::

    long-H row 2 took 384 core cycles for its 256 beats, specified 256
    long-H row 13 began 133 core cycles after the row before it, specified 1

Rows 7, 9, 11, 17 and 19 took 274, 343, 418, 345 and 337 cycles, and row 15
began 126 cycles late.

What was tried
==============

.. list-table::
   :header-rows: 1

   * - Decoder
     - Cells (synthesis)
     - Start utilization
     - Result
   * - C2's (before)
     - 44,127
     - 0.647
     - long_h fails as above
   * - run ends to the expander
     - 45,310
     - 0.657
     - every long_h row 256 cycles, gap 1
   * - and a 16-entry history of passed entries
     - 79,406
     - not laid out
     - stopped at synthesis
   * - and a 4-entry history, window moved back
     - 49,399
     - not measured
     - 8 overflowed gcell edges at global route
   * - and a 4-entry history, window cleared
     - 47,612
     - not laid out
     - one behind row 277 cycles while the window refilled
   * - and a 2-entry history, window moved back
     - 47,504
     - 0.669
     - every behind row 256 cycles; floorplan check fails, two port nets
       over 100 fF

The history answers a V code after an H code that lands behind the window
(806 cycles for a row of 25 such landings with run ends alone), but in E's
frozen outline it takes the start utilization past the 0.65 target's 0.01
(0.6689) and lengthens ``ahb_hwdata[19]`` and ``[25]`` to 111.5 and 106.4 fF.
F therefore carries run ends alone, and the behind rows moved to the
full_rate_open case.

What stays open
===============

A probe of the mended RTL and a reading of the change found inputs that meet
every full-rate condition and still lose cycles. They are the full_rate_open
case, run by ``make bench-f-full-rate-open``, which fails (``signoff/pending``,
full-rate-open). On revf-02's RTL:

.. list-table::
   :header-rows: 1

   * - Rows
     - What they hold
     - Cycles (gap into the row)
   * - 3, 6
     - H(493), V(0) after a row ending in a burst at the k + 32 limit, over a
       reference with a burst before a0
     - 287 (2), 292 (8)
   * - 9, 12
     - the behind pattern once after an end burst
     - 291 (8), 315 (8)
   * - 15, 18, 21, 27
     - a row after an end burst and runs in the guard columns, and a row
       made ready only by its 16th V code at shift -8
     - 256 (8), 256 (16), 256 (13), 256 (14)
   * - 24, 30
     - an H 11 entries behind the head; 88 V(0) after guard runs at shift -8
     - 259 (1), 265 (1)
   * - 33, 36, 39, 42
     - the behind pattern 25 times, 13 times at shifts 0 and -8, twice
     - 806, 447, 448, 281 (1)

The cause is the walk's pace: it reads one reference entry a cycle from the
row start or from 32 entries back, while after a row that ends in a burst the
decoder leads the expander by only a few cycles.

What a mend needs
-----------------

With that lead gone, a V code after ``H(a0)`` must find the reference run that
covers a0 in about a0 / 8 cycles, the time the output takes to reach a0. Under
the full-rate conditions the reference may hold min(a0 / 2, a0 / 8 + 32) runs
before a0, for example 20 runs before column 40, and a0 / 8 + 32 runs before
any a0 past column 85, so the walk must read four entries a cycle (80 bits) to
keep pace with the expander. A search by column through the list takes eight
dependent reads of about three cycles each, too slow for a0 below about 190. A
V code after an H code that lands behind the window needs the entries passed in
the last 32 columns, up to 20 of them. Runs in the guard columns take a decoder
cycle each and count in no group, so full rate there needs two codes a cycle
from the code buffer, whose read port gives one word, or conditions that count
those runs.

The run list macro gives one 32-bit word a cycle. Against revf-02's
floorplan report (961,846 um2 of cells, 780,974 um2 of macros, a core of
2,651,114 um2) the means are far larger than the room in E's outline. These
are estimates from the kit's LEF and Liberty areas, with no synthesis run:

.. list-table::
   :header-rows: 1

   * - Means
     - Added area
     - Start utilization
   * - Eight run lists as 256x64 macros, three entries a read
     - 349,536 um2
     - 0.789
   * - A history of 20 passed entries of 20 bits in each lane, in scan flops
     - 101,606 um2 before its multiplexers and compares
     - 0.695
   * - Room in revf-02's outline
     - 6,915 um2 to the floorplan check's 0.66, 28,154 um2 to the limits' cell
       area of 990,000 um2
     - 0.657 now

F keeps E's outline, so it keeps the shortfalls that the interface lists. Full
rate for every input that meets the conditions needs a larger outline for
the walk and the history, and a decision on the guard-column runs.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - revf-01
     - revf-02
   * - Detailed placement, setup (ideal clocks)
     - +0.322 ns
     - +0.351 ns
   * - Global route, setup / hold
     - +0.257 / +0.100 ns
     - +0.165 / +0.100 ns
   * - Detailed route, flow's extraction, setup / hold
     - +0.279 / +0.045 ns
     - +0.208 / +0.048 ns
   * - ECO stage
     - 1 net routed again
     - 1 net routed again (``net4009``)
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0

Sign-off's extraction read ``net4009`` in two pieces, which left one input
with no path to its driver. The ECO stage routes it again, and the spare tie
net that revf-01 routed again now extracts whole. Global route left 5 gcell
edges over the adjusted capacity, each with free tracks.

Own checks
==========

``make revision-f-checks`` and the failing cases, the correlation, spare,
port-net and reset-crossing checks::

    insertion delay 2.211 ns (limit 3.0), skew 0.531 ns (limit 0.6)
    hold buffers 1092, 10689 um2 of 1170736 um2 of standard cells: 0.91% (limit 8.0%)
    scan_shift: passed
    utilization 0.6575
    check_floorplan: passed, utilization 0.657 at the floorplan
    spare_check: passed, 24 clusters, 48 spare flops, 1.01% spares
    largest port net: ahb_hwdata[26] 59.8 fF (cap 100 fF)
    routed (final): worst setup slack +0.2079 ns over 23189 endpoints
    global_route: worst setup slack +0.1647 ns, -0.0432 ns against the routed
    XCHECK PASS
    Verdict: EQUIVALENT
    revision F, synthesized and final netlists: PASS: every flagged edge is an accepted member

Sign-off
========

``signoff run signoff/care_area_decompressor_f.toml -j 4 --record`` at commit
5d4ca1e, after the own checks above::

    SIGNOFF PASS care_area_decompressor_f: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - revf-01
     - revf-02
   * - Setup, func, slow corner
     - 0
     - +0.344 ns
     - +0.290 ns
   * - Hold, every corner
     - 0
     - +0.041 ns
     - +0.045 ns
   * - Shift mode, setup / hold
     - 0
     - +4.914 / +0.041 ns
     - +5.091 / +0.045 ns
   * - ``clk_core`` latency, register skew (sign-off's measure)
     -
     - 1.894 ns, 0.280 ns
     - 1.926 ns, 0.311 ns
   * - Static IR drop, worst rail
     - 2%
     - 0.137%
     - 0.078% (0.93 mV)
   * - Power, workload, typical corner
     -
     - 44.4 mW (clock 18.4 mW)
     - 45.7 mW (clock 18.8 mW)
   * - Output rate, latency
     - 31.9 pixels a cycle, 6 cycles
     - 32.0, 6
     - 32.0, 6
   * - Mutants, all / control
     - 85% / 70%
     - 86.7% / 100%
     - 90.0% / 100%
   * - Line and branch coverage
     - 90%
     - 98.68% / 98.50%
     - 99.72% / 98.75%
   * - Cells (synthesis)
     -
     - 44,127
     - 45,310

The mutant survivors are 9, 10 and 25, as in C1, D and E. Mutant 24, the
run FIFO's ``complete_next[0]``, is set aside by the command in this draw.
The bench's long_h rows all take 256 cycles with a gap of 1.

Hand-off
========

``make handoff-e handoff-f revision-f-arc-compare revision-f-arc-causes``
wrote the hand-off of this layout and of revision E's reve-02, whose sign-off
ran again here (SIGNOFF PASS). F's checks passed::

    handoff_def_check: PASS, the DEF is the released layout
    handoff_signoff_match: PASS
    port_slack_compare: PASS
    clock_corners: passed at 3 corners
    scan_check: passed, 9884 flops on 8 chains
    handoff_view_check: 5412 port checks: 1572 within 10 ps, 3624 within it after the reference pin's CRPR, 12 with a listed cause, 24 held by case analysis, 180 on unread inputs, 0 failures

The view check now passes on every port, where revf-01 missed on
``ahb_hwdata[23]`` and ``[25]``. The comparison with E's views still fails::

    slow_1p08V_125C  rst_core_n      1.1857   1.3224  +0.1367  FAIL, larger
    slow_1p08V_125C  rst_fabric_n    3.6597   2.3839  -1.2758  no larger
    handoff_arc_compare: FAIL, 3153 of 5268 arcs within 0.1 ns, 3 of 6 reset delays no larger than E's
    port_path_compare: 258 of 434 ports with an arc over 0.1 ns at slow_1p08V_125C: clock arrival 38, output driver 6, port path 86, port path, first cell 128

Not run or open
===============

The full_rate_open rows above. The trial metal-only change of revf-trial-01
was run on this layout and its route kept 3 router markers, so it was not
carried further; it stays in the tree outside the build and ran on revf-01 at
commit 080bb74. No ATPG was run.
