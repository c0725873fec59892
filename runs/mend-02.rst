==========================================================
mend-02: the row after a burst, and the walk after a burst
==========================================================

mend-02 collects the decoder and run FIFO changes tried against rows that
follow a row ending in a burst at the k + 32 limit. The rows are the
after_burst and after_burst_near cases (``tests/make_cases_after_burst.py``),
each in lane 1 after a reference coded in H codes:

* V(0), then H codes, after four burst shapes (one edge a group from group
  140 up to 43 edges in groups 245 to 255; three a group over 16 groups; two
  over 32; two over 8 then four over 8), at shifts -8, -4, 0, +4 and +8;
* H(1), H(20) or H(40) first after the same shapes;
* H(a0), V(0) over a reference with bursts at both ends, a0 = 109 to 165;
* two to four V(0) codes first after each shape, with as many edges taken
  off the burst as the next row's group 0 adds.

Every row meets the full-rate conditions with runs out of view counted as
the interface counts them. Simulation used Verilator on the testbench of F
with the after_burst runs; cell counts and start utilizations come from
synthesis and the floorplan at ``make run-ends-layout`` and ``make
revision-f-floorplan``.

What was tried
==============

.. list-table::
   :header-rows: 1

   * - Change
     - Cells, A / F
     - Start utilization, A / F
     - V(0) first / H first, gap
     - H(a0), V(0), a0 = 109 to 133
     - v_wait row 5
   * - release 1.8 (F without the strided walk)
     - 45,601 / 45,527
     - 0.5399 / 0.6588
     - 6 / 1 to 2 cycles
     - 260 / 288 cycles
     - 491 / 806 cycles
   * - next reference's first entry read during the row, handshake counted
       at the run editor, lead found in every cycle, unused bits not stored;
       F with the strided walk (release 1.9)
     - 45,760 / 46,222
     - 0.5388 / 0.6589
     - 1 / 1
     - 260 / 260
     - 487 / 487
   * - and the probes start in the H code's cycle, and the first read of the
       block after a jump issues in the restart cycle
       (``eco/attempt_walk_start.patch``)
     - not synthesized
     - not synthesized
     - 1 / 1
     - 258
     - 468
   * - and the run editor passes a run straight to its output register when
       it holds none (``eco/attempt_editor_bypass.patch``)
     - not synthesized
     - not synthesized
     - 1 / 1
     - 257
     - 467

The full testbench passed on A's and F's RTL with the first change (``make
run-ends-bench``, ``make bench-f``), and the latency run gives 6 cycles in
every row. The two attempts passed the latency, random, workload and vcodes
runs; the rest of the testbench was not run on them. No target builds the
attempt patches; each applies after the one before.

Causes
======

After a row that ends in a burst at the k + 32 limit the run FIFO holds the
burst, so the decoder finishes that row about ten cycles before the
expander's last group of it (cycle 7811 against 7821 in the v_wait row 29
trace). Release 1.8 then spent six cycles before a V code could use the new
reference's first entry, three cycles to carry a run from the decoder to the
FIFO, a cycle for the run that makes the row ready, and five cycles in the
handshake from the store to the row start. The first entry is now read during
the row into the capture register of the list being written, which the
reference reads never use, and the handshake counts the ready run as it
enters the run editor, two cycles before the store. A V code first then goes
in the third cycle after the row finish, and the row starts in the cycle of
the last group.

The first form of the change selected the capture register by the list that
a read came out of, so a first-entry read in the same cycle as a reference
read gave the window the wrong entry (design review H-1). Nine runs of the
testbench failed on it before any layout.

To fit A's outline, code bits 27:20 and the lists' start column are written
as zero. With the change's 24 new flops, A's netlist has 9,752 flops against
9,840, its start utilization goes from 0.5399 to 0.5388, and F takes the
strided walk at 0.6589.

What stays open
===============

Rows that start with two to four V codes after a burst begin up to 3 cycles
after the row before (design review H-2): only the first entry is read
ahead. Keeping three entries took A's outline to 0.5452 in mend-01.

H(a0), V(0) after a burst with a0 = 109 to 133 loses 4 cycles (H-3). The
probes find the block of a0 about 12 cycles after the H code, and the block's
entries then come one a cycle, which the decoder's lead does not cover. At
a0 = 141 and more a0 lies at a block start and the row gives 256 cycles. The
two attempts cut the loss to 2 and 1 cycles, so neither was laid out. A
deeper run FIFO would lead by about a cycle for each entry, at about
1,330 um2 an entry in each lane, against the 3,800 um2 left in A's outline.

Not run
=======

The attempts were neither synthesized nor placed. Mutants and coverage ran
only on the RTL that was laid out (ends-02, revf-04).
