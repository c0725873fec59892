==========================================
Care-area decompressor: interface
==========================================

The block takes run-coded care-area masks on a 64-bit AXI4-Stream and gives
8-bit region IDs on a 256-bit valid/ready output, 32 pixels per core cycle.
This document gives everything that can be seen at the ports and in the
registers. The plan (the block's specification) gives the structure behind it.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk_core``
     - Core clock, 143 MHz (7.0 ns). Times the offset input, the pixel output and the register file.
   * - ``clk_fabric``
     - Fabric clock, 100 MHz (10.0 ns), asynchronous to ``clk_core``. Times the code stream and AHB-Lite.
   * - ``rst_core_n``
     - Core reset, active low, asserted asynchronously, released through a synchronizer on ``clk_core``.
   * - ``rst_fabric_n``
     - Fabric reset, active low, asserted asynchronously, released through a synchronizer on ``clk_fabric``.

Each reset may be applied alone, in any state and for any length, including a
pulse shorter than one period of either clock. The effect of each is given in
`Resets`_.

Ports
=====

All signals are sampled or launched on the rising edge of their clock. Every
input except ``pix_ready`` is captured in a register at the block's edge, and
every output comes from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``s_axis_tdata``
     - in
     - 64
     - fabric
     - Two code words, bits 31:0 first
   * - ``s_axis_tdest``
     - in
     - 2
     - fabric
     - Stripe tag: the lane that takes both words of the beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - fabric
     - AXI4-Stream handshake
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - fabric
     - AHB-Lite slave outputs
   * - ``offset_data``
     - in
     - 16
     - core
     - Stage offset of one row, two's complement, 12 fraction bits
   * - ``offset_valid``, ``offset_ready``
     - in, out
     - 1, 1
     - core
     - Offset handshake
   * - ``pix_data``
     - out
     - 256
     - core
     - 32 region IDs, lane k in bits 64k+63:64k, pixel j of the lane's group in byte j
   * - ``pix_valid``, ``pix_ready``
     - out, in
     - 1, 1
     - core
     - Output handshake
   * - ``pix_last``
     - out
     - 1
     - core
     - High with the last beat (beat 255) of each row
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 8
     - both
     - Scan shift enable, test mode, chain inputs. Held at 0 in functional operation.
   * - ``scan_out``
     - out
     - 8
     - both
     - Chain outputs

A transfer takes place at a rising edge where valid and ready are both high.
Once ``pix_valid`` is high, ``pix_data``, ``pix_last`` and ``pix_valid`` hold
until the beat is taken. The block does not depend on ``s_axis_tvalid`` or
``offset_valid`` staying high, although both protocols require it.

Swath, lanes and rows
=====================

A swath is 8,192 pixels wide and is cut into four stripes of 2,048 pixels.
Lane k owns swath columns 2048k to 2048k+2047. A lane's row covers 2,064
*lane columns*: column c of lane k is swath column 2048k + c - 8. Columns 0 to
7 and 2,056 to 2,063 are guard bands that repeat the neighbouring stripes'
mask, and region 0 where there is no neighbour (left of lane 0, right of lane
3). The source sends the guard bands; the block does not fetch them from the
other lanes.

A row is a list of runs, each with a start column and a region ID. The first
run starts at column 0, each run ends where the next one starts, and the last
ends at 2,064. A row holds at most 255 runs.

Codes
=====

The stream carries 32-bit code words, two a beat, bits 31:0 first. The tag
``s_axis_tdest`` sends both words of a beat to one lane. Bits 31:28 select the
kind of code.

.. list-table::
   :header-rows: 1

   * - Bits 31:28
     - Code
     - Fields
   * - 0
     - FILL
     - none; a filler, used for an odd half beat
   * - 1
     - V(d)
     - d in bits 5:0, two's complement, -32 to +31
   * - 2
     - H(L, R)
     - length L in bits 11:0, region R in bits 19:12
   * - 3
     - END
     - row number in bits 7:0, swath number in bits 15:8, swath-start mark in bit 16
   * - 4 to 15
     - reserved
     - malformed

Bits not named above are ignored. FILL words are dropped at the input and take
no decode cycle.

Decoding
--------

Each lane decodes its row against the lane's previous row, the *reference*.
The first row of a swath has a blank reference, one run of region 0 from column
0. Let the reference runs be numbered 0 to N-1, with start columns s(i), region
IDs r(i), and s(N) = 2,064. The decoder holds the current column a0 and a
reference index p. At the start of a row a0 = 0 and p = 0.

* V(d) emits a run of region r(p) from a0, and moves a0 to s(p+1) + d. Then p
  becomes p+1.
* H(L, R) emits a run of region R from a0, and moves a0 to a0 + L. Then p
  becomes the index of the reference run that covers the new a0, the largest i
  with s(i) <= a0.
* END(n) ends the row.

So a V code continues the reference run that the previous V code reached,
whether the edge moved left or right. Only an H code, or the row start, finds
p from a0. For example, with a reference of region 0 at 0, region 5 at 100 and
region 0 at 200, the codes V(-2) V(-2) V(0) give region 0 from 0, region 5
from 98 and region 0 from 198.

The row is complete when a0 reaches 2,064. The run list of the row then becomes
the reference of the next row.

Malformed codes
---------------

A code is malformed when it is reserved, when H has L = 0, when the new a0
would be at or left of the old one or past 2,064, when V has no reference run
to continue (p = N), or when a code other than END follows a complete row.

* A malformed code in an incomplete row emits, in place of its own run, a run
  of region 0 from a0 to 2,064, which completes the row.
* A code that would emit the row's 255th run and leave a0 short of 2,064 emits
  a run of region 0 from a0 to 2,064 instead.
* An END that arrives while a0 is short of 2,064 completes the row the same
  way.
* Codes that follow a complete row are discarded up to the END that ends the
  row, each as one event. A repeated or stray END (below) does not end it.

Each of these events sets the lane's sticky error bit and adds one to its error
counter. The decoder never writes outside its run list and never waits for a
code that a malformed row left out.

Row and swath numbers
---------------------

Rows of a swath are numbered from 0, modulo 256, and each lane keeps the number
of the row it is decoding. END(n) is compared with it:

.. list-table::
   :header-rows: 1

   * - (n - row) mod 256
     - Meaning
     - Action
   * - 0
     - normal
     - the row ends
   * - 1 to 127
     - n - row ENDs were lost
     - the row ends (completed as above if short), then one *filled row*
       (region 0 from 0 to 2,064) is emitted for each lost row, and the next
       row is n + 1; one error is counted for the lost ENDs, and one more if
       the row was short
   * - 128 to 255
     - a repeated or stray END
     - the END is discarded and one error is counted

An END with bit 16 set marks the next row as row 0 of a new swath, with a blank
reference. Its bits 15:8 carry the number of that swath. They are used only to
align the lanes after a reset. With the swath-start mark and lost ENDs, the
filled rows come first, and the row after them is row 0 of the new swath.

Stream order
------------

The source must send every lane's row r before any lane's row r+1. The order of
words within a row, across lanes, is free. A legal row then always fits its
lane's 256-word code buffer. If the source breaks the rule, for example by
sending several rows of one lane first, the lane's buffer fills,
``s_axis_tready`` stays low and the block stalls until a reset.

Each lane counts the words of its current row at the input, FILL words
excepted, and starts again after every END, whatever its row number. Words
past the 255th before the row's END are discarded and counted in
``OVERLONG_DISCARDS``, so an over-long row cannot block the stream. The END
itself is kept, and the decoder completes the row by the rules above.

Alignment after a reset
-----------------------

After either reset the input discards words of every lane until it has seen,
in each of the four lanes, an END with the swath-start mark, and the four latest
marked ENDs carry the same swath number. Those four ENDs are discarded too,
and the next word of each lane starts row 0 of that swath. Discarded words
other than FILL are counted in ``ALIGN_DISCARDS``. Because a legal stream ends
every lane's last row of a swath before it starts the next swath, no word of
the aligned swath is lost. A reset in the middle of a swath therefore loses
the rest of that swath, and the output resumes with the next whole swath in all
lanes.

Stage offset and shift
======================

One offset sample serves one row of all four lanes, in order. The value is
``offset_data`` / 4096 pixels, from -8 to just under +8. It is rounded to the
nearest whole pixel, halves up, giving a shift s from -8 to +8. Output pixel
p (0 to 2,047) of lane k is the region at lane column p + 8 - s, so a positive
shift moves the mask to the right. Examples:

.. list-table::
   :header-rows: 1

   * - ``offset_data``
     - value (pixels)
     - s
   * - 0x0000
     - 0
     - 0
   * - 0x0800
     - 0.5
     - 1
   * - 0xF800
     - -0.5
     - 0
   * - 0xF7FF
     - -0.50024
     - -1
   * - 0x7FFF
     - 7.99976
     - 8
   * - 0x8000
     - -8
     - -8

``offset_ready`` is high only when every lane holds enough of its next row to
start it within the latency bound, or while ``CONTROL.OFFSET_DRAIN`` is set.
With ``OFFSET_DRAIN`` set, samples are taken and dropped, so no row starts on
them. A row whose sample was taken before the bit was set still starts, with
that sample, when the row before it ends.
After a reset, software sets ``OFFSET_DRAIN``, drains the metrology block's
samples of the old swath, clears the bit and restarts the source with the new
swath, so that the two streams start together.

Latency bound
-------------

When a sample is taken at rising edge t of ``clk_core``, the previous row's
last beat has been taken by edge t, the row's codes are in the code buffers,
``pix_ready`` is high from edge t on, and the row's first group in every lane
has at most ``EDGES_PER_CYCLE`` run edges, then the row's first beat is
presented (``pix_valid`` high with it) at or before edge t + 6. This holds for
every shift from -8 to +8, whatever the runs in the guard bands.

Stripe window and region remap
==============================

Each lane has a window, ``WINDOW_k``, of lane columns ``START`` (inclusive)
to ``END`` (exclusive). Pixels whose lane column lies outside it are given
region 0. The window is applied in lane columns, before the shift, so a window
that should include the neighbouring stripe's mask must include the guard band.
The reset value, 0 to 2,064, includes both guard bands. A window with
``START`` >= ``END`` is empty.

Every run's region ID is then remapped through the 32-entry table ``REMAP_i``.
The lowest-numbered valid entry whose ``MATCH`` equals the region ID replaces
it with that entry's ``REPLACE``. With no match, the ID is kept. Remapping is
done on the decoded ID, before the window gives region 0.

Output
======

Each row leaves as 256 beats. Beat b carries stripe pixels 8b to 8b+7 of every
lane, and beat 255 has ``pix_last`` high. Rows leave in the order of their
codes, each with the shift of its own offset sample.

Full rate
---------

The block gives one beat a core cycle (32 pixels, 4.58 Gpixel/s at 143 MHz)
while ``pix_ready`` is high and, in every lane, the conditions below hold. A run
edge is the start of a run other than the row's first, and it belongs to the
group that holds its first pixel after the shift, so an edge on the boundary
between two groups counts in the later one.

* no group of 8 output pixels has more than ``EDGES_PER_CYCLE`` run edges
  (``EDGES_PER_CYCLE`` is 4; a group with more takes extra cycles),
* no k consecutive groups have more than k + 32 run edges, counted over the
  lane's groups in output order, across row boundaries. Runs with no pixel in
  view at the row's shift count in this condition as edges of the row's first
  group, or of its last group if they lie right of the view,
* each row has at most 250 codes besides its END, and
* codes arrive at least as fast as they are used, and each row's offset sample
  is offered before the previous row ends.

The input takes one beat a fabric cycle while the tags rotate among the lanes,
and one beat every two fabric cycles into a single lane.

Revisions A, B, B1 and F fall short in three cases that the conditions above
do not exclude. First, a V code with a negative offset can leave a0 left of
the start of the reference entry behind the window head, and an H code from
there lands behind the window. The decoder then reads the reference again
from 32 entries back, and the output loses that wait less the decoder's lead.
A row with such a landing every seven groups loses about nine cycles a
landing: over a reference with runs from o(i), o(i) + 40 and o(i) + 48, where
o(i) = 24 + 56i for i = 0 to 24, the row H(o(i) - a0, 5), V(-30), V(-30),
H(5, 7), V(0) for each i, then H codes to column 2,064, takes 487 cycles for
its 256 beats. Second, a row that starts with two to four V codes after a row
that ends in a burst of edges at the k + 32 limit can begin up to 2 cycles
late (3 cycles after the last beat of the row before), because the reference
entries after the first reach the decoder one a cycle from the end of the row
before. For example, after a row with edges at columns 10 and 13 and two
edges in each of groups 224 to 254 and one in group 255, a row that starts
with V(0), V(0) begins 2 cycles late. Third, after a row that ends in such a
burst the decoder leads the expander by about ten cycles, and a V code after
an H code that lands 109 to 133 columns in, over a reference row with a burst
of its own before a0, stops the output for 4 cycles while the decoder probes
the reference and reads the block of eight entries that holds a0. Over a
reference with four edges in each of groups 1 to 10, three in group 11, one
in each of groups 12 to 15 and 93 to 244, four in each of groups 245 to 254
and three in group 255, H(117, 7), V(0) and H codes to the end take 260
cycles for the row's 256 beats.

Revisions C, C1, C2, D, D1, E and E1, as released in 1.7, keep full rate only
where no V code waits for the reference after an H code. In those revisions
the expander resolves a run only once the next run is decoded. A V code after
an H code that passes many runs of the reference row waits while the decoder
reads the reference row up to the new a0, one reference run a cycle, and a V
code after an H code that lands left of the entry behind the reference head
waits while the decoder reads the reference again from 32 runs back. The
output stops at the H code's run for that time, less the decoder's lead at the
row start. For example, over a reference row with a run edge at lane column
9 + 8i for i = 0 to 248, a row of H(300, 7), H(1326, 8), V(0), H(431, 9) and
END in one lane stops ``pix_valid`` for 128 core cycles before its beat 36.
After a row that ends in a burst of edges at the k + 32 limit, the next row
can begin up to 7 cycles late.

Registers
=========

The registers are reached through AHB-Lite. Only word accesses (``HSIZE`` = 2)
to the addresses below are carried out. Any other access, to an unmapped
address, of another size, or to a core register while the core is in reset,
ends with a two-cycle ERROR response and changes nothing. Core registers are
reached through a clock-domain crossing, so an access to them takes several
wait states. Fabric registers answer with no wait state. Reserved bits read as
0 and ignore writes.

The revisions share the map except for ``STALL_COUNT_k``, which every revision
from C on has. In revisions A, B and B1, 0x040 to 0x04C are unmapped and
answer with ERROR like any other unmapped address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - core
     - RW
     - 0
     - bit 0 ``OFFSET_DRAIN``
   * - 0x004
     - ``STATUS``
     - core
     - RW1C, RO
     - 0x10
     - bits 3:0 ``LANE_ERROR`` (sticky, write 1 to clear), bit 4 ``IDLE`` (read only: no row in any lane, no beat in the output). A row counts from its first decoded code. Words still in the input stage or the code buffer do not count.
   * - 0x010 + 4k
     - ``WINDOW_k``
     - core
     - RW
     - 0x0810_0000
     - bits 11:0 ``START``, bits 27:16 ``END``
   * - 0x020 + 4k
     - ``ERROR_COUNT_k``
     - core
     - RO, write clears
     - 0
     - bits 15:0, saturating
   * - 0x030
     - ``ROW_COUNT``
     - core
     - RO, write clears
     - 0
     - bits 15:0, rows output (``pix_last`` beats taken), wrapping
   * - 0x040 + 4k
     - ``STALL_COUNT_k``
     - core
     - RO, write clears (C), read or write clears (C1 and later)
     - 0
     - bits 15:0, stall cycles of lane k, saturating (revision C and later,
       see `Stall counters`_)
   * - 0x100 + 4i
     - ``REMAP_i``, i = 0 to 31
     - core
     - RW
     - 0
     - bits 7:0 ``MATCH``, bits 15:8 ``REPLACE``, bit 31 ``VALID``
   * - 0x800
     - ``FABRIC_STATUS``
     - fabric
     - RO
     - 0x1
     - bit 0 ``ALIGNING``, bit 1 ``CORE_IN_RESET``
   * - 0x804
     - ``ALIGN_DISCARDS``
     - fabric
     - RO, write clears
     - 0
     - bits 15:0, saturating
   * - 0x808
     - ``OVERLONG_DISCARDS``
     - fabric
     - RO, write clears
     - 0
     - bits 15:0, saturating

Stall counters
--------------

``STALL_COUNT_k`` counts the core cycles that lane k's expander loses to dense
groups. A dense group is a group of 8 output pixels with more than
``EDGES_PER_CYCLE`` run edges, with edges assigned to groups as in
`Full rate`_. The expander resolves ``EDGES_PER_CYCLE`` edges a cycle and a
group holds at most 8 edges, so a dense group takes two cycles. The first of
them, in which the expander works on the group but cannot finish it, is the
one counted.

Only that cause counts. A cycle in which the lane waits because ``pix_ready``
is low and its output queue is full, because the row's runs are not decoded
yet, or because of the flush that follows ``rst_fabric_n`` is never counted.
Each dense group is therefore counted at most once. It is counted exactly once
when its runs have been decoded before the expander reaches it, which holds in
every row that meets the last three conditions of `Full rate`_ (the first one,
at most ``EDGES_PER_CYCLE`` edges a group, is the one a dense group breaks).
Where a lane's runs come late, for example in a long burst of dense groups,
the expander may start a dense group with only part of its runs at hand. The
group then loses its extra cycle to the missing runs, and that cycle is not
counted.

For example, take a lane whose row has a run edge at lane column 12 + 8g for
every group g from 0 to 239, which at shift 0 is pixel 4 of the group, and four
more edges at lane columns 88 to 91. At shift 0 group 10 (output pixels 80 to
87) holds the edges at columns 88 to 92, five in all, so the row adds 1 to the
lane's counter. At shift -1 the edge at column 88 becomes pixel 79 and counts in
group 9, group 10 keeps four, and the row adds nothing. Edges in the guard
bands that the row's shift keeps out of view are never counted.

The counter stops at 0xFFFF. A read or a write is carried out in one core
cycle, and a read returns the cycles counted before that cycle. What the
access leaves in the counter depends on the revision and on whether lane k
stalls in that same cycle:

.. list-table::
   :header-rows: 1

   * - Access
     - Revision C, no stall
     - Revision C, stall
     - Revision C1, no stall
     - Revision C1, stall
   * - Read
     - unchanged
     - one more (up to 0xFFFF)
     - 0
     - 1
   * - Write, any data
     - 0
     - 0 (the stall is lost)
     - 0
     - 1

In revision C software reads the counter and clears it with a write, and the
stalls counted between the two accesses are lost. In revision C1 every read
clears the counter, and the stall of the read's own cycle stays in it, so each
stall is returned by exactly one read. However often software reads, the reads
add up to every stall since the counter's reset or last write. For example, if
lane k stalls in core cycles 10, 20 and 30 and software reads the counter in
cycles 15, 30 and 40, the three reads return 1, 1 and 1 (revision C returns 1,
2 and 3). The read in cycle 30 does not see the stall of that cycle and leaves
it for the read in cycle 40. Only stalls beyond 0xFFFF between two reads are
lost, and the second read then returns 0xFFFF.

Every revision after C1 (C2, D, D1, E, E1 and F) behaves as revision C1 in
this section.

Reads that a reset cuts short are covered in `Stall counters across a
reset`_. A fabric reset can lose a count in revision C1.

Where requests meet
-------------------

* A write and a hardware update of the same register in the same cycle: a
  sticky error bit that hardware sets stays set, and a counter cleared by a
  write reads 0 afterwards (the event of that cycle is lost). In revision C1
  ``STALL_COUNT_k`` is the exception (next item).
* A read or a write of ``STALL_COUNT_k`` in the same core cycle as a stall of
  lane k: in revision C a read returns the count without that stall and the
  counter then holds it too, and a write leaves 0. In revision C1 a read or a
  write returns the count without that stall and leaves the counter at 1, so
  the next read returns the stall.
* A ``WINDOW_k`` write applies to every row of lane k that starts after the
  core carries the write out, so to every row that starts after the write
  completes. A row keeps the window that it started with.
* A ``REMAP_i`` write applies to every run that the editor remaps after the
  core carries the write out, so to every run remapped after the write
  completes. Runs remapped before keep the old entry. A lane's run FIFO (42
  runs) and the editor's output register (one run) hold at most 43 of them.
* Writes between swaths, while ``STATUS.IDLE`` is 1, therefore take effect for
  the whole next swath.
* An entry of ``REMAP_i`` is written as one word, so a run never sees half an
  entry.
* AHB accesses are carried out one at a time, in order.

AHB-Lite behaviour
------------------

``HREADYOUT`` is high while idle. A core-register access holds it low from its
data phase until the core has carried it out, about eight fabric cycles. A write
takes ``HWDATA`` from the first cycle of its data phase. ``HRESP`` is OKAY
except for the two-cycle ERROR response. ``HTRANS`` IDLE and BUSY are answered
with OKAY and no wait state. While the fabric side is in reset (see
`Resets`_), the slave ignores the bus and drives ``HREADYOUT`` high with OKAY,
so nothing is carried out. The address phase is decoded from the port inputs
ahead of the response flops, so that fabric registers can answer with no wait
state.

Resets
======

No port takes a transfer while the logic behind it is in reset.

Each reset is released through a two-flop synchronizer, so a domain leaves
reset at the second rising edge of its clock after its pin rises. The first
cycle after a reset is the cycle that follows that edge. Until then the domain
counts as in reset: ``s_axis_tready`` and ``offset_ready`` stay low, and the AHB
slave ignores address phases as it does while ``rst_fabric_n`` is low. The
fabric side learns of the core's release through a synchronizer too, so a
core-register access whose address phase comes before
``FABRIC_STATUS.CORE_IN_RESET`` has fallen still ends with ERROR. Both clocks
must run while either reset is released.

``rst_core_n`` alone
--------------------

* Everything on the core side is cleared at once, registers included, and
  ``pix_valid`` and ``offset_ready`` fall.
* The fabric side's input stage, held beats and buffer write pointers are
  cleared at once too, ``s_axis_tready`` falls, and it stays low until the core
  is out of reset.
* A core-register access in progress, or one started while the core is in
  reset, ends with ERROR. It leaves nothing behind, because the reset clears
  every core register, even where the core had already carried the access out.
* A read of ``FABRIC_STATUS`` whose address phase ends at the third rising edge
  of ``clk_fabric`` after ``rst_core_n`` falls, or at a later edge while the
  core is in reset, sees ``CORE_IN_RESET`` at 1. A core-register access whose
  address phase ends after the fall and before that edge takes wait states and
  ends with ERROR.
* Afterwards the input aligns on the next swath start (see above).

``rst_fabric_n`` alone
----------------------

* The fabric side (input stage, held beats, buffer write pointers, AHB slave,
  fabric registers) is cleared at once, and ``s_axis_tready`` falls.
* The core sees the reset two core cycles later as a synchronous flush. The
  code buffers' read sides, decoders, editors, run FIFOs and the offset input
  return to the start of a swath, and an offset sample that was taken for a row
  that has not started is dropped.
* A row whose first beat has been presented is finished. Beats presented up
  to the third rising edge of ``clk_core`` after ``rst_fabric_n`` falls carry
  the row's data, and a row may start at that edge. Every later beat of the
  row carries region 0, the last has ``pix_last``, and each beat offered stays
  until it is taken. Rows after it are dropped.
* Core registers keep their contents.
* A core-register access in its wait states ends at the first rising edge of
  ``clk_fabric`` after ``rst_fabric_n`` falls, with OKAY, because the reset
  raises ``HREADYOUT``. ``HRDATA`` then still holds what the access before it
  left there, since the slave's read data register has no reset. The access
  has been carried out if the core reached it before the reset, and not
  otherwise, and the master cannot tell which.
* ``s_axis_tready`` stays low until the fabric reset is released and the core's
  flush is done. Afterwards the input aligns on the next swath start.

Both ends of the register crossing are cleared while either domain is in
reset, so no access is repeated or invented across a reset.

Stall counters across a reset
-----------------------------

A read of ``STALL_COUNT_k`` goes through these steps. The AHB slave holds the
request and sends the request toggle to the core. The core carries the read
out in one core cycle, in which it takes the count into its read data register
and, in revision C1, clears the counter. It then sends the acknowledge
toggle back. The acknowledge passes two synchronizer flops, and at the third
rising edge of ``clk_fabric`` after the core's cycle the slave takes the data
and raises ``HREADYOUT``. The master sees the data at the edge after that. A
read takes six fabric wait states in the bench, and the last step lasts two
to three fabric periods (20 to 30 ns), depending on the phase of the clocks.

.. list-table::
   :header-rows: 1

   * - Reset during a read of ``STALL_COUNT_k``
     - The master sees
     - The counter afterwards (C1)
   * - ``rst_fabric_n`` falls before the core has carried out the read
     - OKAY, with the earlier ``HRDATA``
     - unchanged, and it goes on counting
   * - ``rst_fabric_n`` falls after the core has carried out the read and
       before the slave has taken the data
     - OKAY, with the earlier ``HRDATA``
     - the stall of the read's cycle (0 or 1) and the stalls since. The count
       that the read took is lost.
   * - ``rst_fabric_n`` falls after the slave has taken the data
     - OKAY, with the count
     - as after any read
   * - ``rst_core_n`` falls before the slave has taken the data, whether or
       not the core has carried out the read
     - ERROR
     - 0, as every core register, and the stalls after the core's release
   * - ``rst_core_n`` falls after the slave has taken the data
     - OKAY, with the count
     - 0, as above
   * - The address phase comes while the fabric side sees the core in reset
     - ERROR, nothing carried out
     - 0, as above

The second row is a known hazard of revision C1. The counter was cleared, and
neither the response nor any register shows that it was. The master cannot
avoid the window by its own timing, since it does not see the core's cycle. A
metal-only change with a few spare gates can't remove the hazard either,
because the core side has no signal that tells it whether the fabric side took
the data. Software must therefore read ``STALL_COUNT_k`` only while no fabric
reset can come, or take a read that may have overlapped a fabric reset as lost,
with the stalls that it would have returned. The counter keeps counting
through the fabric reset, so later reads are exact again. A core reset clears
every counter in both revisions, so the counts are lost then anyway.

In revision C a fabric reset in a read's wait states changes no counter, and
a core reset clears them as above.

A second hazard holds in revisions A to E, in every core register that an
access changes. ``rst_fabric_n`` clears the core's access strobe at once, while the
registers keep their clock, so a fabric reset that falls within about 1 ns
before the core edge that carries out an access can reach some bits of the
register in time and not others. A write, or in revision C1 a read of
``STALL_COUNT_k``, can then leave a value that is neither the old one nor the
new one (0x0110 left as 0x0010, for example). The design review gives the
case and a metal fix (the strobe cleared by the core reset alone), which is
not made because it would change what a fabric reset does to every core
register. Software must rewrite any register it was writing when a fabric
reset came, and in revision C1 take the stall counts of such a read as lost.

Steppings B1, C2, D1 and E1
---------------------------

The steppings take each domain's reset into the other's end of the register
handshake only synchronously, and so remove the second hazard above. Every
other rule of this section holds, with these outcomes for a core-register
access:

.. list-table::
   :header-rows: 1

   * - Reset during a core-register access
     - The master sees
     - The register afterwards
   * - ``rst_fabric_n`` falls before the core has copied the request
     - OKAY at the first rising edge of ``clk_fabric`` after the fall, with
       the earlier ``HRDATA``
     - unchanged
   * - ``rst_fabric_n`` falls after the core has copied the request, or with
       the request toggle already in the second stage of the core's
       synchronizer
     - as above
     - the access carried out whole: a write takes effect, a read of
       ``STALL_COUNT_k`` clears the counter, whose count is lost
   * - ``rst_core_n`` falls while the acknowledge has not yet reached the
       slave's synchronizer
     - ERROR
     - 0, as every core register
   * - ``rst_core_n`` falls within two fabric cycles before the slave would
       take the acknowledge
     - ERROR, or OKAY with the value that the core read before the reset,
       whole
     - 0, as every core register
   * - The address phase comes while the fabric side counts the core as in
       reset
     - ERROR, nothing carried out
     - 0, as every core register

A fabric reset never leaves a register neither old nor new, and never
repeats or invents an access, at any phase and for any pulse length. The
core takes no new request for one core cycle after the flush ends, which is
over well before the first request that the fabric can send after its own
release reaches it.

The fabric side counts the core as in reset one fabric cycle longer than in
A to E, so ``FABRIC_STATUS.CORE_IN_RESET`` falls one cycle later, and a
core-register access whose address phase comes before it has fallen still
ends with ERROR. Each synchronizer of the handshake has a third stage, so a
core-register access has 7 or 8 wait states at 7.0 ns and at 6.25 ns, by the
phase of the clocks.

Three conditions hold outside the block:

* The master starts no core-register transfer while ``rst_fabric_n`` is low,
  as AHB-Lite masters drive IDLE in reset. A request already sent can still
  be copied for up to three core cycles after the fall, from the address and
  data that the slave holds.
* Each reset pulse lasts at least as long as the reset synchronizers' flops
  need to clear. A shorter runt pulse can reach one domain and not the other.
* After test mode both resets are applied before functional use, because
  scan leaves the handshake's toggles in any state.

One reset-domain crossing stays in revisions A to E and in the steppings. A
core reset that falls within about 1 ns before a ``clk_fabric`` edge at which
the stream steering counts discarded words can leave ``ALIGN_DISCARDS`` or
``OVERLONG_DISCARDS`` at a count that is neither the old one nor the old one
plus the discards. The stream and the pixels are not affected. Software must
take the discard counts read after a core reset as approximate, or clear them
after the core reset. Revision F removes this crossing (next section).

Revision F
----------

Revision F has stepping C2's register handshake, and every rule of the
steppings' section holds for it. In addition, ``ALIGN_DISCARDS`` and
``OVERLONG_DISCARDS`` are cleared by either reset, at once, together with the
input stage that counts into them. In the revisions before F only
``rst_fabric_n`` clears them, and a core reset leaves the old count.

After a reset of either domain alone both counters therefore read 0. Once the
input has aligned on the next swath start, ``ALIGN_DISCARDS`` holds exactly
the words that it discarded while aligning, and ``OVERLONG_DISCARDS`` holds
the words past the 255th of the rows since then. Nothing counted before the
reset remains. For example, a core reset while an over-long row's words are
discarded leaves both counters at 0 in the first cycle after the core's
release, and ``OVERLONG_DISCARDS`` stays 0 until a later row has more than 255
words.

The clear reaches the counters asynchronously, while the AHB slave's read data
register has no reset and keeps its clock. A read that meets the clear can
therefore take some bits before it and some after:

.. list-table::
   :header-rows: 1

   * - Read of ``ALIGN_DISCARDS``, ``OVERLONG_DISCARDS`` or ``FABRIC_STATUS``
     - The master sees
   * - Address phase ends before the ``clk_fabric`` cycle in which
       ``rst_core_n`` falls
     - OKAY, with the count (or ``ALIGNING``) from before the reset
   * - Address phase ends in the ``clk_fabric`` cycle in which ``rst_core_n``
       falls
     - OKAY, with the old count in some bits and 0 in the others (0x0110
       read as 0x0010, for example). ``ALIGNING`` reads as either value.
   * - Address phase ends in a later cycle
     - OKAY, with 0 (``ALIGNING`` set) until the input counts again after the
       core's release
   * - ``rst_fabric_n`` falls before the read's data phase ends
     - OKAY, with data that the master must discard, as in every revision

Each core reset has one such cycle, and the master cannot place its reads
against the fall of ``rst_core_n``. Software that needs an exact count reads
it again after a core reset. The second read returns 0 or the new count, never
a mix. The stream and the pixels are not affected.

Revision D at 160 MHz
=====================

Revision D has revision C1's ports, registers and behaviour, with
``clk_core`` at 160 MHz (6.25 ns). ``clk_fabric`` stays at 100 MHz. Every rule
in this document that counts core cycles keeps its count and takes less time.
The latency bound of six core cycles is 37.5 ns, the core sees a fabric reset
as a flush two core cycles (12.5 ns) after it asserts, and ``STALL_COUNT_k``
counts core cycles. At full rate the block gives one beat a core cycle, which
is 5.12 Gpixel/s. Two things differ at the ports, both because the fabric side
keeps its clock.

Input rate
----------

A row at full rate takes 256 beats, one a core cycle. At 160 MHz that is
1,600 ns, or 160 fabric cycles, in which the input takes at most 160 beats of
two code words. The stream can therefore bring 320 words a row, 80 per lane
and row on average, END and FILL words included. At 143 MHz the row lasts
1,792 ns (179.2 fabric cycles), which allows about 89 words per lane and row.

The last condition of `Full rate`_, that codes arrive at least as fast as they
are used, therefore holds in revision D only while the lanes' rows average at
most 80 words. A row with more words is fine as long as the rows around it
have fewer, so that the difference fits in each lane's 256-word code buffer.
Where the stream stays denser for longer, the output gives beats at the rate
at which the codes arrive.

Register access
---------------

A core-register access goes through the steps given in `Stall counters across
a reset`_. The AHB slave sends the request toggle at the end of the first wait
state, 10 ns into the data phase. The core samples the toggle at its next
edge, d later (d is up to one core period), carries the access out and
toggles the acknowledge three core cycles after that edge. The slave takes the
data and raises ``HREADYOUT`` at the third fabric edge after the acknowledge.

At 143 MHz the acknowledge comes 31 to 38 ns into the data phase, so the
slave raises ``HREADYOUT`` at 60 ns and every access has six wait states. At
160 MHz it comes at 10 + d + 18.75 ns, which is 28.75 to 35 ns. The access
has five wait states when the toggle is caught at the fabric edge at 30 ns.
That needs d, plus the acknowledge flop's clock-to-output, its wire and the
setup of the first synchronizer flop, to be 1.25 ns or less. At the slow
corner d must then be about 0.6 ns or less (estimate). Otherwise the access
has six:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``clk_core``
     - Wait states of a core-register access
     - Whole access, address phase included
   * - A to C1
     - 7.0 ns
     - 6
     - 8 fabric cycles
   * - D
     - 6.25 ns
     - 5 or 6, by the phase of the clocks
     - 7 or 8 fabric cycles
   * - B1, C2, E1
     - 7.0 ns
     - 7 or 8, by the phase of the clocks
     - 9 or 10 fabric cycles
   * - D1
     - 6.25 ns
     - 7 or 8, by the phase of the clocks
     - 9 or 10 fabric cycles

The core period is 5/8 of the fabric period, so the phase of the two clocks
repeats every 50 ns where the clocks keep their nominal periods. The clocks
are asynchronous, though, and a master must accept either count. Fabric
registers and the ERROR response keep their timing.

Scan and test
=============

``test_mode`` high makes every reset synchronizer pass its raw reset pin, so
the tester controls the resets. ``scan_en`` high shifts the eight chains from
``scan_in`` to ``scan_out`` and opens every clock gate. Both are held at 0 in
functional operation.
