====================================================================
mend-01: V codes that wait for the reference walk, in two outlines
====================================================================

mend-01 collects the decoder changes tried against the rows where a V code
waits for the reference walk while the decoder's lead does not cover the wait.
The rows are the v_wait case (``make bench-v-wait``), each in lane 1 after a
reference coded in H codes, every one within the full-rate conditions as the
interface counts them (runs out of view included):

* row 2, the interface's long-H example, H(300), H(1326), V(0), H(431);
* row 5, 25 landings behind the window, H(o(i) - a0, 5), V(-30), V(-30),
  H(5, 7), V(0) with o(i) = 24 + 56i;
* rows 8 to 17, H(a0) V(0) at columns 269, 493, 757 and 997 over a reference
  with bursts at the k + 32 limit at both row ends;
* rows 20 to 26, V(0) as the first code after the end burst, at shifts -8, 0
  and +8;
* rows 29 to 41, one or three V(0) codes, or an H code, first after a
  reference with one edge a group from group 140 up to the end burst.

Each change is a patch after the run ends, synthesized at full size in the
outline of each revision that would take it, and measured at the floorplan
with ``scripts/utilization.py --scan-twins``. A's outline allows 0.53 +/- 0.01
and F's, which is E's, 0.65 +/- 0.01. F's full testbench passed on every
change below (``make bench-f`` with the patch list).

What was tried
==============

.. list-table::
   :header-rows: 1

   * - Change after the run ends
     - Cells, A / F
     - Start utilization, A / F
     - Rows mended on F
   * - none (run ends alone)
     - 45,155 / 45,310
     - 0.5381 / 0.6575
     - 2
   * - two-entry history of passed entries (commit 0b7ab1d's change)
     - 47,132 / 47,504
     - 0.5470 / 0.6689, neither fits
     - 5 (256 cycles)
   * - next row's first three entries kept as they are written
     - 46,206 / 46,706
     - 0.5452 / 0.6673, neither fits (one entry: 0.5405 / 0.6615)
     - none: rows 20 to 26 still begin 2 cycles late
   * - strided walk (``eco/strided_walk.patch``)
     - 45,603 / 45,904
     - 0.5397 / 0.6601, F misses by 340 um2
     - 8 and 11 (287 to 256 cycles); row 5 takes 491
   * - early row start (``eco/row_start.patch``)
     - 45,199 / 45,527
     - 0.5380 / 0.6585
     - gaps of 2 become 1 in rows 8 to 26; rows 8 and 11 take 288
   * - strided walk and early row start
     - 45,376 / 45,774
     - 0.5392 / 0.6595
     - every row from 2 to 26 but 5 (256 cycles, gap 1), but rows of short
       H, V pairs over a dense reference slow down (design review G-1)
   * - the same, probing only after an H that lands 128 columns or more past
       the window
     - 45,601 / 46,382
     - 0.5399 / 0.6619, F misses by 5,300 um2
     - as above, and the short pairs keep 256 cycles
   * - the same, with the landing compared in 128-column blocks
     - not run / 46,183
     - not run / 0.6609, F misses by 2,400 um2
     - not run
   * - early row start alone (F of release 1.8)
     - not run / 45,527
     - not run / 0.6588 with the north inputs' first cells
     - gaps of 2 become 1 in rows 8 to 26; rows 8 and 11 take 288

The two-entry history and the kept entries are ``eco/attempt_history_a.patch``,
``eco/attempt_history_f.patch``, ``eco/attempt_prefetch_a.patch`` and
``eco/attempt_prefetch_f.patch``, each after the run ends of its revision;
no target builds them. The first strided walk is ``eco/strided_walk.patch``
as of commit b557966, and the row start is ``eco/row_start.patch``. Their
figures come from synthesis and floorplan runs of this release at
``make floorplan`` and ``make revision-f-floorplan`` with the patch lists. A, B and B1 of release 1.8 take
the strided walk with the landing check and the row start. F takes the row
start alone, because three forms of the walk took E's outline past 0.66.

Causes
======

After a row that ends in a burst at the k + 32 limit, the run FIFO holds
only the five runs that the burst leaves, so the decoder leads the expander
by a few cycles. Two things then stopped the output. The walk read one
reference entry a cycle from the row start, so a V code after H(493) waited
for 92 reads while the output reached column 493 in 61 cycles. And the
next row's first run was stored about five cycles before the last group of
the row before, while the ready flag took six cycles to reach the offset
handshake, so the row started a cycle late. The kept entries could not
mend the second cause, since the V code was never what held the row.

The strided walk probes every eighth entry, one a cycle, and the row start
counts the run stored in the same cycle. Together they took rows 8 to 26 to
full rate in A's outline. In E's outline the row start alone fits, and F's
rows 8 and 11 still take 288 cycles.

What stays open
===============

Row 5 lands behind the window 25 times, seven groups apart. The walk then
restarts 32 entries back, and the probes cut what each landing costs the
output from about 22 cycles to about 9, so the row takes 491 cycles in A, B
and B1 and 806 in F. Three attempts were made at it: the two-entry history
(256 cycles, but 0.5470 in A's outline and 0.6689 in E's), the strided walk's
far restart (491 cycles, which fits A's outline but not E's), and, in
revf-02, a four-entry history (8 overflowed gcell edges at global route in
E's outline) and a 16-entry one (79,406 cells, stopped at synthesis). With
release 1.8's changes in place, A's outline has about 300 um2 of cells left
below 0.54 and E's about 3,200 um2 below 0.66, against about 26,000 um2 and
27,500 um2 that the history took.

Rows 29 to 41 were found by a probe after the changes: a reference with one
edge a group up to the end burst keeps the run FIFO full while the decoder
reaches the burst, so the next row's runs are decoded later. On the RTL of
A and of F of release 1.8 the rows that start with V(0) begin 6 cycles after
the row before at every shift, and the one that starts with an H code 2
cycles. The kept entries shortened the V-first start by up to four cycles
before the row start change, and did not fit either outline. The design
review (G-2) found other burst shapes after which the next row begins up to
7 cycles after the row before; with at most k + 26 edges across a row
boundary every such row started on time. The interface states the bound.

Not run
=======

The attempts were not placed or routed, except those laid out in ends-01
(A, B and B1) and revf-03 (F). Mutants and coverage ran only on the RTL that
was laid out. The generators of the cases check the k + 32 condition without
the runs out of view (design review G-3), so the v_wait rows were recounted
with the interface's count by a script kept outside the project.
