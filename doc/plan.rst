=============================
Care-area decompressor: plan
=============================

The block turns run-coded care-area masks into 8-bit region IDs for the
defect-detection block, 32 pixels per core cycle. Codes arrive on a 64-bit
AXI4-Stream on the fabric clock, and each beat is steered by its stripe tag
into one of four lanes. A lane owns a 2,048-pixel stripe of the 8,192-pixel
swath. It decodes one code a cycle against its previous row, remaps the region
IDs and expands the runs into 8 pixels a cycle, shifted by the row's stage
offset. The four lanes leave the block together as one 256-bit beat.

The block is flat, in IHP SG13G2, with about 31,000 standard cells (estimate)
and 12 SRAM macros. Revision A is the base design. Revision B is an ECO on
revision A's routed database that tightens the hold and transition limits.
Revision C adds a stall counter for each lane, to go into revision B's routed
database by a functional ECO, and revision C1 makes those counters clear on
read by a metal-only ECO. Revision D is revision C1's function at 160 MHz,
laid out afresh in the released footprint, and revision E is revision C1's
function at 143 MHz, laid out afresh in an outline about 18% smaller.

Everything that can be seen at the ports and in the registers, including the
code format, the malformed cases and the effect of each reset, is specified in
*Care-area decompressor: interface*, which this document does not repeat. The
findings of the design review and their fixes are kept in *Care-area
decompressor: design review*.

Names
=====

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module, sign-off level of revision A
     - ``care_area_decompressor``
   * - Sign-off level of revision B
     - ``care_area_decompressor_b``
   * - Sign-off level of revision C
     - ``care_area_decompressor_c``
   * - Sign-off level of revision D, the 160 MHz speed grade
     - ``care_area_decompressor_d``
   * - Switch for revision C's stall counters
     - Verilog define ``STALL_COUNTERS``
   * - Clocks
     - ``clk_core`` (7.0 ns) and ``clk_fabric`` (10.0 ns), asynchronous
   * - Resets, asserted asynchronously, active low
     - ``rst_core_n``, ``rst_fabric_n``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 40 ns from the tester
   * - Sizing parameter
     - ``EDGES_PER_CYCLE``, 4 (planned 6, accepted range 4 to 8, set from the first cell count)

Units
=====

A code word goes through these units in order. The stream steering writes it
into its lane's code buffer on the fabric clock. The row decoder reads it on
the core clock and makes one run a cycle. The run editor remaps the run's
region, and the run FIFO holds it until the expander turns it into pixels. The
output stage joins the four lanes into one beat. Everything after the code
buffers runs on ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 64

   * - Unit
     - Clock
     - Count
     - Content
   * - ``stream_steering``
     - fabric
     - 1
     - AXI4-Stream slave with a two-entry skid, so that ``s_axis_tready`` comes
       from a flop. Holds one beat per lane and writes it as two words on
       consecutive cycles. Drops FILL words, cuts over-long rows and aligns
       the lanes after a reset.
   * - ``code_buffer``
     - both
     - 4
     - Dual-clock FIFO of 256 words on one ``sram_2p_256x32``. Port A writes on
       ``clk_fabric`` and port B reads on ``clk_core``.
   * - ``row_decoder``
     - core
     - 4
     - The code loop and two ``sram_1p_256x32`` run lists that swap between
       reference and current row at each row end.
   * - ``run_editor``
     - core
     - 4
     - Remaps the region ID of one run a cycle through the common 32-entry
       table.
   * - ``run_fifo``
     - core
     - 4
     - 42 runs in flops, read ``EDGES_PER_CYCLE`` + 2 at a time.
   * - ``expander``
     - core
     - 4
     - Applies the row's shift and the stripe window, and gives 8 region IDs a
       cycle.
   * - ``offset_input``
     - core
     - 1
     - Takes the offset samples, rounds them and hands each row's shift to the
       four expanders together.
   * - ``output_stage``
     - core
     - 1
     - Per-lane output queues and the 256-bit output register with a skid
       entry.
   * - ``ahb_slave``
     - fabric
     - 1
     - AHB-Lite slave, fabric registers, and the fabric end of the register
       crossing.
   * - ``register_file``
     - core
     - 1
     - Control, status, windows, counters and the remap table.

The editors, run FIFOs, expanders, offset input and output stage are grouped
in one module, ``pixel_pipeline``, which the top instantiates once. The top
itself holds the reset synchronizers.

Stream steering
---------------

The steering takes one beat a fabric cycle while the tags rotate among the
lanes. Each lane holds one beat and writes its two words on two cycles, so a
single lane takes one beat every two cycles. FILL words are dropped here and
never reach the buffer.

Each lane counts the words of its current row. Words past the 255th before the
row's END are discarded and counted in ``OVERLONG_DISCARDS``, and the END is
kept. A row therefore never needs more than the 256 words of its buffer.

After either reset the steering discards every lane's words until each lane
has delivered an END with the swath-start mark and the four latest marked ENDs
carry one swath number. Alignment is done here rather than in the decoders
because only the input sees all four lanes at once. It is what lets a reset
near a swath boundary restart cleanly (S3 in the design review).

Code buffers
------------

The write and read pointers are 9-bit Gray counts (8 address bits and a wrap
bit), each carried into the other domain by ``sync_cell`` synchronizers. The
read side reads only words that its synchronized copy of the write pointer
covers, so the two ports never meet on one address. The read data is valid
after the next rising edge and is captured in flops placed at the macro pins.
The read pointer advances only after that capture, to avoid the writer
reusing a word that is still being read. A short queue of read words ahead of
the decoder hides the two-cycle read.

Row decoder
-----------

The decoder loop holds the current column a0, the reference index p, the
current region, and a window of the next four reference entries in flops.
Each run list entry holds the start column (12 bits), the region ID (8 bits)
and flags. In one cycle the loop decodes one code:

* V(d) takes region r(p) and the next start s(p+1) from the window, emits the
  run, sets a0 to s(p+1) + d and steps p by one.
* H(L, R) emits the run, sets a0 to a0 + L and hands the new a0 to the
  reference walk, which moves p to the run that covers it.
* END compares its row number with the lane's own, as the interface specifies,
  and emits a filled row (one run of region 0 from column 0) for each lost
  row. A repeated END is discarded.

The loop cannot be pipelined, because each code needs the last code's a0 and
p. Forming both s(p+1) + d and a0 + L in parallel and selecting between them
keeps it to one adder delay after the window mux.

The window is refilled from the reference run list through a small prefetch
queue, one entry a cycle, in the background. A V code stalls only while s(p+1)
is not yet in the window. An H code never waits, because its run does not
depend on the reference. Only the row start and an H code search the reference
by a0, and a V code continues the run that the previous V code reached, even
after an edge that moved left (S1). A row therefore decodes in about the larger
of its code count and its reference run count, plus about three cycles of
prefetch at the row start.

Every malformed case is completed by the rules of the interface, counted, and
never writes outside the 256 entries of the current run list.

Run editor and run FIFO
-----------------------

The editor remaps each run's region ID at the decoder's rate of one run a
cycle. The lowest-numbered valid table entry that matches wins. The editor does
no clipping. The stripe window is applied later, per pixel, in the expander.

The run FIFO holds 42 edited runs and marks each row's first entry. Its read
side presents ``EDGES_PER_CYCLE`` + 2 runs to the expander. Runs that lie wholly
in the guard band past the last column the row's shift can reach are dropped by
a pointer jump, and leading ones are skipped in the same cycle as the first
group, so that guard runs cost no expander cycles.

Expander
--------

Output pixel p of lane k takes the region at lane column p + 8 - s, where s is
the row's shift (-8 to +8). The 8-pixel guard bands of each lane's 2,064-column
row cover the whole shift range, so no lane borrows pixels from its neighbour.
The expander resolves up to ``EDGES_PER_CYCLE`` run edges in a group of 8
pixels, and a group with more edges takes extra cycles.

The stripe window is applied to each pixel after the shift is resolved, by
comparing the pixel's lane column with ``START`` and ``END``. Lane columns are
used, and the reset value spans all 2,064 of them, because clipping to the
2,048 stripe columns before the shift erased the guard bands at every seam
(S2).

Offset input and latency
------------------------

The offset sample is registered at the west edge, rounded to the nearest pixel
(halves up) and broadcast to the four lanes as one shift for one row.
``offset_ready`` is high only while every lane holds enough of its next row to
start it within the latency bound, or while ``CONTROL.OFFSET_DRAIN`` is set.
With the drain bit set, samples are taken and dropped. Software uses it after
a reset to remove the samples of the old swath (S6).

From a sample taken at edge t to the row's first beat, five stages are
planned against the bound of six:

====  =========================================================================
Edge  Stage
====  =========================================================================
t     Sample taken into the port register of ``offset_input``
t+1   Rounded shift registered
t+2   Shift registered in each lane's band (the band crossing)
t+3   Leading runs skipped and the first group's edges resolved
t+4   First group's region IDs, with the window applied, registered in the
      output queue
t+5   Output register loaded, ``pix_valid`` high
t+6   Bound, one cycle of margin
====  =========================================================================

The bench run ``latency`` checks the bound at both ends of the offset range
with dense guard bands.

Output stage
------------

Each lane's 64 output bits and their skid entry sit at the east end of the
lane's own band. ``pix_ready`` and the output load enable form the one crossing
that reaches all four bands in the cycle it arrives, because a registered copy
let far bands load a beat that near bands held (R9). The lanes' queue flags and
pops cross the bands with a register stage and a credit count.

On a core flush caused by the fabric reset, a row whose first beat has been
presented is finished with region-0 beats and ``pix_last``, and every offered
beat is held until it is taken.

Register access
---------------

Fabric registers answer at once. A core register access is passed to the
register file by a request toggle, with the address, the write data and the
direction held in fabric flops until the acknowledge toggle returns with the
read data. An access takes about eight fabric cycles. Both ends of the
handshake are cleared while either domain is in reset, and an access during
or across a core reset ends with an ERROR response.

Stall counters
--------------

Revision C adds ``STALL_COUNT_k``. Everything it needs stands in the RTL
behind the define ``STALL_COUNTERS``, which revision C's design description
sets for synthesis, the testbench and sign-off. Revisions A and B leave it
off, so their RTL reads as before. Synthesis of revision A's RTL with the
define off gives the same netlist, byte for byte.

Each expander sets a flag flop, ``stall_event``, for every cycle in which it
may work on a group (it holds a row and its output queue has room) and its
view holds more run starts of the group than ``EDGES_PER_CYCLE``. These are
exactly the cycles in which the group cannot finish. The compare uses the
start count that the expander already forms for its pops. A flush ends the
expander's row at its first edge, so the flag stays low for the rest of the
flush. The view holds the head and ``EDGES_PER_CYCLE`` + 1 more runs, so a
dense group is seen as dense only while at least ``EDGES_PER_CYCLE`` + 1 of
its runs are in the run FIFO. A group that the expander starts with fewer
takes its runs as they arrive, and the cycle it loses belongs to the empty
FIFO. That is why the interface promises an exact count only for rows whose
runs are decoded ahead.

The flag is registered in the lane's band and crosses to the west column with
a full cycle, as every band crossing does. The register file keeps the four
16-bit counters, ``stall_count``, beside the error counters, clears them on a
write as it clears ``ERROR_COUNT_k`` and reads them through the same
multiplexer. It sees a stall one cycle after the expander, so the interface's
rule for a write and a stall in the same cycle holds at the register file. The
AHB slave's decode passes 0x040 to 0x04C to the core.

The counters cost 68 flops, one flag in each lane and 4 x 16 counter bits.
All are plain flops with an enable and the core reset, so the ECO adds no
clock gate and no new clock, only these sinks and their logic.

Wrappers
--------

Macros, clock gates and synchronizers are used only through these modules:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
   * - ``sram_2p_256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, port A writes, port B reads
   * - ``sram_1p_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``, test enable from ``scan_en``
   * - ``sync_cell``
     - Two flops, reset to 0
   * - ``reset_sync``
     - Two flops, asserted at once, released after two edges, bypassed by
       ``test_mode``

The macros' delay inputs (``A_DLY``, ``B_DLY``) are tied to 1 as the kit's
datasheet asks, the bit masks to all ones on written ports, and the BIST
inputs to 0.

Decisions since the first plan
------------------------------

These change the first plan and follow from the second reading recorded in
the design review (S1 to S6):

* A V code continues the reference run that the previous V code reached, and
  only H codes and the row start search by a0.
* The stripe window is applied per pixel in the expander, in lane columns,
  after the remap. The editor only remaps.
* The input stage aligns the four lanes by swath number after a reset. The
  decoders no longer discard codes on their own.
* END codes carry row numbers, lost rows become filled rows, and a repeated
  END is discarded.
* The core's flush comes from the fabric reset through a reset synchronizer and
  then a ``sync_cell`` on ``clk_core`` that only the core reset clears.
* ``CONTROL.OFFSET_DRAIN`` drains offset samples left over from before a reset.

Rates
=====

At full rate the block gives one beat of 32 pixels every core cycle, which is
4.58 Gpixel/s at 143 MHz. A row is 256 beats. The goal of 31.9 pixels per cycle
allows 256 x (32 / 31.9 - 1) = 0.80 idle cycles a row on average, so a row
boundary must cost less than one cycle. The ``workload`` bench run measures the
figure as output pixels over core cycles from the first beat to the last, with
``pix_ready`` held high.

The full-rate conditions are listed in the interface document (section "Full
rate"). Each comes from one unit:

* At most ``EDGES_PER_CYCLE`` edges in a group, because that is what the
  expander resolves in one cycle.
* At most k + 32 edges in any k consecutive groups, because the decoder makes
  one run a cycle and the run FIFO holds 42 runs. The burst needs 37 of them,
  since the head, the entry that closes a group and the last run of the row
  before take room too. Runs out of view at the row's shift count as well,
  in the row's first or last group, because the decoder takes each of them in
  a cycle even though the expander drops it.
* At most 250 codes in a row besides its END. Such a row has at most 250 runs,
  so the next row's reference has at most 250 too, and the decoder needs about
  250 + 1 + 3 = 254 cycles against the 256 that the row spends in the output.
* Codes arrive in time. The input takes 2 codes every 10 ns, and a row at full
  rate lasts 256 x 7.0 ns = 1,792 ns, so the stream carries about 358 words a
  row, or about 89 words per lane and row on average, END and FILL included.
  Denser rows are fine as long as sparser ones make up for them within the
  256 words of the code buffer.

Clocks, resets and crossings
============================

``clk_fabric`` clocks the stream steering, the write ports of the code buffers
and the AHB slave. Everything else is on ``clk_core``. The two clocks are
asynchronous, and these are the only paths between them:

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Crossing
     - Direction
     - Scheme
   * - Code words (x4)
     - fabric to core
     - Through the two-port macro. The read side reads only words covered by
       its synchronized write pointer.
   * - Write pointer (x4)
     - fabric to core
     - 9-bit Gray count in ``sync_cell``
   * - Read pointer (x4)
     - core to fabric
     - 9-bit Gray count in ``sync_cell``
   * - Register request
     - fabric to core
     - Toggle in ``sync_cell``. Address, write data and direction are held
       until the acknowledge returns (qualified by the toggle).
   * - Register acknowledge
     - core to fabric
     - Toggle in ``sync_cell``. Read data and response are held until the next
       request (qualified by the toggle).
   * - Core reset into the fabric side
     - core to fabric
     - ``reset_sync`` on ``clk_fabric``. It clears the input stage, held beats,
       write pointers and the fabric end of the handshake at once.
   * - Fabric reset into the core
     - fabric to core
     - ``reset_sync`` on ``clk_core``, then ``sync_cell`` on ``clk_core``
       cleared only by the core reset. Its output is the core's flush.
   * - Flush in progress
     - core to fabric
     - ``sync_cell`` on ``clk_fabric``. It holds ``s_axis_tready`` low until the
       flush is done.

Every crossing path carries ``set_max_delay -ignore_clock_latency 7.0`` with
``set_false_path -hold``. The bound is the core period because a Gray count
must settle within one period of its faster destination clock, and held data
must settle before the toggle that qualifies it can be seen.

Each reset also has its own ``reset_sync`` in its own domain. The flush passes
through a second synchronizer because the output of a reset synchronizer
asserts asynchronously to its clock. Used directly as a synchronous flush it
could clear half of a state machine on one edge (S4). With the second stage
the core sees the fabric reset two core cycles after it asserts, as the
interface states.

In test mode ``test_mode`` makes every reset synchronizer pass its raw reset
pin, so that the tester controls the resets during shift.

.. _clock tree of revision A:

Clock tree
==========

``clk_core`` enters at the south edge under the central channel. Its trunk runs
up that channel, because the macro rows block vertical signal routing
elsewhere, and branches east and west along each band's logic strip.
``clk_fabric`` enters at the north edge and reaches the flops of the steering
and AHB slave and the four write ports through the west column.

.. list-table::
   :header-rows: 1

   * - Target on ``clk_core``
     - Limit
   * - Insertion delay, every sink including macro clock pins
     - 3.0 ns at most
   * - Skew over every sink including macro clock pins
     - 0.6 ns at most
   * - Transition on clock nets
     - 0.9 ns at most
   * - Transition on SRAM clock and input pins, both clocks
     - 0.35 ns at most

A script of our own reports insertion delay and skew over every sink,
macro clock pins included.

The SRAM limit comes from the macros' Liberty. It allows 0.595 ns of
transition on every input and clock pin at the slow corner and 0.38 ns at the
fast one, and the input hold time grows with clock transition. At the slow
corner the address hold is about 1.0 ns at 0.19 ns of clock transition and
1.38 ns at 0.595 ns. Holding SRAM clock and input nets under 0.35 ns keeps us
inside the fast corner's limit and keeps the hold near 1.16 ns. All read and
hold budgets are derived at that transition.

The read path sets the other constraint on the tree. The access time is about
5.3 ns at the slow corner with 0.35 ns of clock transition:

============================================  =========
Item                                          ns
============================================  =========
Period                                        7.00
Setup uncertainty                             -0.21
Access, 5.3 ns with a 5% derate               -5.57
Capture flop setup (about)                    -0.15
Left for wire and skew                        1.07
============================================  =========

The capture flops are placed at the macro pins with no logic in between, so
almost all of the 1.07 ns is margin against skew. The macro clock pins are
tapped about 0.3 ns ahead of the lane's flops. That lead helps the read path
and the SRAM input hold alike, and it counts against the 0.6 ns skew limit.
The rest of the input hold, roughly 0.5 ns at the slow corner after the lead
and the launching flop's own delay (estimate), is made up by hold buffers on
the roughly 550 SRAM input pins that switch (43 on each single-port macro and
52 on each two-port macro).

Floorplan
=========

Macros
------

The sizes come from the kit's LEF views:

==================================  =====  ================  ==========
Macro                               Count  Size (um)         Area (um2)
==================================  =====  ================  ==========
Two-port 256x32 (code buffers)      4      702.83 x 136.97   385,067
Single-port 256x32 (run lists)      8      416.64 x 118.78   395,908
Total                               12                       780,975
==================================  =====  ================  ==========

The macros block Metal1 to Metal4 and have all signal pins on one long edge.
Metal5, which runs horizontally, is the only signal layer over them. We
therefore cut the core into four horizontal lane bands, lane 0 in the south.
Each band's three macros sit in a row at the band's south edge, mirrored (MX)
so that their pins face north into the band's own logic strip. Halos of at
least 10 um separate every macro from its neighbours and from the logic.

Band width
----------

From the west, a band holds:

========================================  =========
Part                                      Width (um)
========================================  =========
West column (common logic)                150
Code buffer                               702.83
Central channel                           60
Run list                                  416.64
Gap between the run lists (two halos)     20
Run list                                  416.64
East channel                              50
Sum                                       1,816.11
========================================  =========

The central channel keeps 40 um between its halos for the clock trunk and its
buffers. The sum is the narrowest core that the macro rows allow.

Outline
-------

Utilization is standard cells (scan flops and clock gates included) plus
macros over the core area, and starts at 53%. The core is a 4:3 rectangle of
that area:

    core area = (standard-cell area + 780,975 um2) / 0.53

    width = sqrt(core area x 4/3), height = width x 3/4

Both are rounded to whole sites (0.48 um) and rows (3.78 um). Where the width
comes out above the band sum, the extra goes to the west column, which holds
the register file, the remap table, the run editors and all vertical traffic.

The first plan assumed about 524,000 um2 of standard cells (31,000 cells) and a
core of about 1,810 x 1,360 um. Synthesis at ``EDGES_PER_CYCLE`` = 4 (run
place-12) gave 43,710 cells and 927,084 um2 with every flop counted as its scan
twin, so:

    core area = (927,084 + 780,975) / 0.53 = 3,222,753 um2

which gives a core of 2,073.12 x 1,557.36 um and a die of 2,113.44 x
1,595.16 um (20.16 um and 18.90 um of margin, whole sites and rows). The west
column is then 407 um wide. This outline is the one frozen at RTL freeze, and
from then on the flow takes the core's width and height as constants
(``core_width`` and ``core_height`` in the flow's settings), so that a later
synthesis moves no row or site. The floorplan prints the start utilization
that results, 52.9% for the frozen RTL.

Each band is a quarter of the core height, about 389 um. Over the code buffer
the logic strip is about 389 - 137 - 10 = 242 um tall, and over the run lists
about 260 um.

Placement of the units
----------------------

The decoder sits in the band's logic strip between the code buffer's read pins
and the run lists. The expander and the output queue sit toward the east end,
and lane k's 64 output bits leave the east edge within band k. The register
file, the remap table and the four run editors sit together at mid-height of
the west column, so the 544-bit table never crosses a band boundary (R8). Each
lane sends its decoded runs there and takes the edited runs back, about 25
nets each way. The steering and the AHB slave sit at the north end of the west
column, next to their pins, and the offset input at mid-height beside its
pins on the west edge.

Pins
----

======  ===================================================================
Edge    Pins
======  ===================================================================
North   ``s_axis_*``, ``ahb_*``, ``clk_fabric``, ``rst_fabric_n``, along
        the western 900 um, with ``clk_fabric`` over the west column
West    ``offset_*``, at mid-height
East    ``pix_data`` bits of lane k within band k, and ``pix_valid``,
        ``pix_last``, ``pix_ready`` at mid-height
South   ``clk_core`` under the central channel, and ``rst_core_n``,
        ``scan_*`` and ``test_mode`` west of it
======  ===================================================================

Band 0's code buffer lies along most of the south edge west of the central
channel, so wires from the south pins reach the logic through the die margin
and the west column or the central channel.

Vertical traffic
----------------

Signals cross the bands in three places only:

* the west column: stream words and write pointers, runs to and from the
  editors, the windows, the offset broadcast, the register crossing and status,
* the central channel: the ``clk_core`` trunk,
* the east channel: ``pix_ready``, ``pix_valid``, ``pix_last`` and the queue
  flags.

The west column has about 620 vertical tracks (150 um at a pitch of 0.48 um on
Metal2 and Metal4). We estimate fewer than 350 nets across any band boundary
there, so the column is a little over half full and leaves room for local
routing. The first placed run records the real count at each boundary (R8).

Every signal that crosses the die or a band boundary gets its own register
stage, with one exception. ``pix_ready`` enters at mid-height of the east edge
and drives the output and skid registers of all four bands in the same cycle.
Its budget is 7.0 - 2.5 (input delay) - 0.21 (uncertainty) = 4.29 ns, for about
1.4 mm of wire and 512 loads. We estimate about 1.6 ns for that path (a
buffered wire and a fanout tree of four levels). Placed timing reports it.

Power grid
==========

The standard cells take their supply from Metal1 rails along the rows.
TopMetal1 straps run vertically over the whole block, VDD and VSS in pairs,
and are the block's supply pins. Over logic the straps connect down to the
rails by stacked vias. Over each macro, Metal5 straps run horizontally across
the macro's Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` on VDD, ``VSS!`` on
VSS) and connect up to TopMetal1. TopMetal2 belongs to the top and is not
used. Strap pitch and width are set in the grid script and checked by the IR
run.

The static drop limit of 3% is split with the top, because the top grid's
drop adds to ours. The block takes 2% per supply (24 mV at the typical corner's
1.20 V), with the supply fed at the crossings of the assumed TopMetal2 grid
that the integration notes describe. The top keeps 1% down to our TopMetal1
pins.

Scan and clock gating
=====================

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement, in eight chains. Each chain lies within one clock
domain, and the number of chains that each domain gets follows its share of the
flops. No chain ends on the first stage of a synchronizer. Shift mode holds
``scan_en`` and ``test_mode`` at 1 and runs both clocks at 40 ns. ``scan_en``
gets its own buffer tree.

Clock gates are instantiated through ``clock_gate`` for every register group
with a common enable: configuration, run FIFO entries, the decoder window and
pipeline stages, and the output queues. Synthesis may infer more. ``scan_en``
opens every gate during shift.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Placed cells
     - About 31,000 (estimate). Synthesis gives 43,710 at
       ``EDGES_PER_CYCLE`` = 4, the value nearest the estimate (place-12).
   * - Utilization at the start
     - 53%, with 927,084 um2 of standard cells at synthesis (place-12)
   * - Placed timing at the slow corner, with scan, gates, OCV and uncertainty
     - Within about 5% of 7.0 ns before routing work starts
   * - SRAM read to capture flop
     - 1.07 ns for wire and skew (derived above)
   * - ``pix_ready`` to the output registers
     - 4.29 ns, path about 1.6 ns (estimate)
   * - Offset sample to first beat
     - 6 cycles, 5 planned
   * - Vertical nets at a band boundary in the west column
     - Under 350 (estimate) against about 620 tracks
   * - Hold buffers
     - Under 8% of standard-cell area in both revisions. At the estimate that
       is about 42,000 um2, room for about 2,500 ``sg13g2_dlygate4sd3_1``
       delay cells, several for each SRAM input.
   * - Max transition
     - 1.2 ns on data and 0.9 ns on clocks in revision A, 0.9 ns on data in
       revision B, 0.35 ns at SRAM pins
   * - Static IR drop
     - 2% per supply in the block, 1% left to the top
   * - Output rate, ``workload`` run
     - At least 31.9 pixels per cycle

None of these figures comes from a run yet. The run table gives each measured
figure, with the run that made it.

Revision B
==========

Revision B raises the hold uncertainty from 40 ps to 60 ps and cuts the max
transition on core nets from 1.2 ns to 0.9 ns. Setup must stay met in every
mode, and hold buffers must stay under 8% of the standard-cell area.

The clock tree, macros, pins, outline and RTL are frozen. Cells may be added or
resized, with at most 3% of the instances added or moved, which is 1,762 of route-10's
58,735 instances (fill and taps not counted). The ECO is a script on revision A's routed database. Its
netlist is proved equivalent to revision A's, and it is signed off as
``care_area_decompressor_b`` with the same limits and a frozen table. Both
revisions are delivered, and the clock tree must be the same in both.

Revision A keeps room for the ECO from the start. It leaves free sites along
long nets, and its first routed run reports how many nets have a transition
between 0.9 and 1.2 ns and how many hold endpoints have less than 20 ps of
slack. Those two counts size the ECO before it is written. On route-10 both
are 0, since revision A's repair keeps data nets 25% under 1.2 ns and pads
hold with 0.1 ns of margin. The ECO then pads the one hold end that sign-off
reads under 20 ps with revision B's uncertainty, and repairs transitions only
where a limit is missed, because new routes beside a clock trunk move its
insertion delay (the eco-01 and eco-02 record).

Revision C
==========

Revision C is revision B with the stall counters. Its ports, pins, outline
and clock tree stay as in revision B, and the 68 flops of the counters and
stall flags are the only functional registers it adds. It is signed off as
``care_area_decompressor_c`` with the C stepping's limits, which keep revision
B's timing. Its testbench is the same as that of the other revisions, and
checks the counters where the define is set and an ERROR response at 0x040
to 0x04C where it is not.

The counters go into revision B's routed database by a functional ECO (the
``eco/c_*`` steps). Each lane's 16 counter flops and their carry chain sit
beside that lane's expander, whose stall flag they count, because the
register file in the west column has no room for a carry chain and its
buffers. Only their 16 outputs run to the read multiplexer in the register
file. Each new register joins the nearest ungated ``clk_core`` leaf that has
room under the fanout limit of 8, and the nearest ``clk_core`` scan chain.

The C stepping is an all-layer change anyway, so its base also gets spare
cells for later fixes in the metal layers alone: 19 clusters of 24 cells (4
NAND2, 4 NOR2, 4 inverters, 3 buffers, 2 AND2, 2 OAI21, 1 AOI21, 2 MUX2 and 2
scan flops) with 7 tie cells each, 589 cells in all, about 1% of revision B's
instances. One cluster sits at each lane's expander, output stage, run editor
and row decoder, and one each at the register file, the remap table and the
stream steering. Their inputs, the spare flops' clocks included, are tied low,
their outputs are open, and they are dont_touch.

Revision C1
===========

Revision C1 changes only how the stall counters clear. In revision C software
reads ``STALL_COUNT_k`` and then clears it with a write, and the stalls counted
between the two accesses are lost. In revision C1 a read or a write leaves in
the counter only the stall of the access's own cycle, so no stall is lost
between two reads (*Care-area decompressor: interface*, "Stall counters"). Every
other register, and revisions A, B and C, behave as before.

It is a metal-only change on revision C's routed database. Every cell of
revision C, spare and fill cells included, keeps its place, and ports, pins,
outline and clock tree stay as they are. The new logic comes from revision C's
spare cells at the counters and the register file. It is signed off as
``care_area_decompressor_c1`` with revision C's limits and a frozen table that
also holds the base layers.

Revision C's RTL and testbench stay frozen. The change to them is
``eco/c1.patch``, which make applies to a copy in ``build/revision_c1/source``,
and ``design_c1.json`` names that copy. In the register file the clear of lane
k's counter becomes ``access & stall_hit & (lane == k)``, a read or a write, in
place of the write alone, and a clear loads ``{15'd0, stall_event[k]}`` in
place of 0. In each lane's counter the clear no longer depends on
``access_write``, and bit 0 takes the stall flag when cleared, that is
revision C's next state of bit 0 ORed with ``clear & stall_event[k]``. Bits 15
to 1 keep revision C's logic with the new clear. The patch's testbench part
checks the new clear against the model, in stall cycles, at the limit and
across both resets.

Clear on read brings one hazard that revision C does not have. A fabric reset
that falls after the core has carried out a read, and before the AHB slave has
taken the data, loses the count without a sign (interface, "Stall counters
across a reset"). The core side has no signal that tells it whether the
fabric side took the data, so a metal-only change with a few spare gates
can't remove it, and software must allow for it.

Revision D
==========

Revision D is the 160 MHz speed grade of the part. It has revision C1's
function, registers and ports, with ``clk_core`` at 6.25 ns, and it is laid out
afresh inside the released footprint. Ports, pin shapes, pin order and outline
stay exactly as in revision A's routed layout, so the top places revision D
where the other revisions go. Macro places, the grid below TopMetal1, the
placement and the clock tree may change. It is signed off as
``care_area_decompressor_d``, with the B stepping's 60 ps hold uncertainty and
0.9 ns transition, crossings and raw resets bounded by one core period, and
otherwise revision C1's targets. Revisions A, B, C and C1 stay as released.

The RTL is revision C1's, byte for byte (see `Timing at 6.25 ns`_). The locked
testbench runs on it unchanged, with its fabric clock at 10:7 of the core
clock. Revision D's own testbench, a patched copy of the locked one, runs every
case at 6.25 / 10.0 ns (5:8), with the stall sweep realigned to that ratio
(stall offset 8 where it was 7) and a case of rows at and above 80 code words
per lane (``d_words``). Sign-off measures the output rate with the locked
testbench, in pixels per core cycle, and revision D's own testbench gives the
rate, latency and wait states at the 5:8 clock ratio.

Timing at 6.25 ns
-----------------

The period is the only term of a ``clk_core`` setup or recovery slack that
changes, so every such endpoint loses exactly 0.75 ns, and the west and east
port budgets lose the same. An endpoint under +0.75 ns of sign-off slack at 7.0
ns fails at 6.25 ns unless the new layout shortens it. Note that the flow's own
reports read about 0.09 ns lower than sign-off (0.157 against 0.248 ns on
route-10's worst ``clk_core`` endpoint), so there the threshold is about +0.84
ns.

In a fresh layout the released runs' worst paths lose much less. revd-01, the
first layout, took revision C1's RTL with revision A's floorplan, clock tree
and repair settings. On its placed database, with ideal clocks, only 3
endpoints failed, code buffer captures from the two-port SRAM read at -0.025
ns, which the macros' early tap pays once the tree is built. The run FIFO's
loop kept about +0.10 ns, its view to the byte clock gates +0.175 ns or more,
``pix_ready`` to ``flushing`` +0.282 ns, and the register file's read decode
more than +0.3 ns.

After detailed route, sign-off's slack check read -0.074 ns of setup on 2 of
20,043 endpoints and +0.025 ns of hold. Both endpoints lie on lane 1's remap in
the run editor (``read_slot`` to ``edited[14]``), whose small cells were sized
at global route and left slow by detailed routing. The core reset's recovery
paths met in the same report (``u_core_reset.stage_second`` to
``u_output_stage.beat[3]`` at +0.557 ns), because the flow's repair buffers
the reset tree.

What fails is a sizing loss after routing, which no change of the RTL would
touch, so the RTL stays revision C1's and an ECO stage on the routed database
repairs the loss. The closure run, revd-02, adds three things to revd-01:

* spare cells from the first legalization, revision C's 19 clusters of 24
  cells and 7 ties (589 cells),
* every signal pin copied from revision A's floorplan, because the pin placer
  put 418 of 453 pins elsewhere for revision C1's netlist (revd-01),
* an ECO stage on the routed database that repairs setup with 0.15 ns of
  margin on the flow's extraction, by sizing and buffering in place, with the
  clock nets frozen and only new and resized cells legalized. The margin
  covers what rerouting takes back: with 0.05 ns a run editor's remap path
  read +0.050 ns before the reroute and -0.059 ns after it.

Should a later run fail in the run FIFO, at the byte clock gates or in the
register file, the RTL would be restructured within each cycle, with no loop
split and no stage added on the offset path. The run FIFO would keep its bank
and line as registered one-hot selects, the byte clock gates would become
enable multiplexers at their 512 flops, and the register file would decode its
hit flags and its lane and entry selects when it copies the request.

SRAM read at 6.25 ns
--------------------

We derive the read as for revision A (see `clock tree of revision A`_), from
the kit's slow-corner Liberty files at 0.35 ns of SRAM clock transition and 10
fF on the data pin, so the figures are estimates. The macro clock pins are
tapped 0.30 ns ahead of their capture flops, within 50 ps, and each budget
takes the lead at its worse end. The two-port read of the code buffers, 5.39 ns
with a 5% derate (5.66 ns), into a scan flop with 0.30 ns of setup leaves

    6.25 - 0.21 - 5.66 - 0.30 + 0.25 = 0.33 ns

for wire and skew, about 0.23 ns after the derate on the unshared clock
branches. With 5 fF on the data pin the two-port access is 5.64 ns derated,
and at the clock tree's aim of 0.20 ns on SRAM clock pins it gives back about
0.05 ns. The single-port run lists read in 5.26 ns (5.52 ns derated) and keep
0.47 ns. Before the lead, the same read at 7.0 ns leaves 0.83 ns, not the 1.07
ns of revision A's table, which took a plain flop's setup and 5.3 ns of access.

The SRAM inputs take the lead's long end. Their worst setup is 0.57 ns
(``A_MEN`` falling), so an input path has 6.25 - 0.21 - 0.35 - 0.57 = 5.12 ns,
about 5.02 ns after clock OCV.

Loops and latency
-----------------

The row decoder's code loop and the run FIFO's ``read_bank`` update can't be
pipelined, and each must close in one core cycle, about 5.74 ns from clock
edge to D pin (6.25 ns less 0.21 ns of uncertainty and 0.30 ns of scan flop
setup).

The offset path uses all six of its cycles (release-1.2's ``latency`` run
reads 6 in every row), one stage more than `Offset input and latency`_ plans,
because the output stage registers its pop. A stage added there must be paid
for by merging two others, for example by rounding ahead of the port register.
The byte clock gates take their enables in the cycle of the write and need no
stage while their paths meet, as in revd-01.

Ports at 6.25 ns
----------------

The external delays stay in nanoseconds, so the shares inside the block
shrink with the period. The south edge's delay is 25% of the period in
``func`` mode.

======  ==============================  ======  ========  ==========  =========
Edge    Ports                           Clock   External  At 6.25 ns  At 7.0 ns
======  ==============================  ======  ========  ==========  =========
North   ``s_axis_*``, ``ahb_*``         fabric  5.0 ns    4.70 ns     4.70 ns
West    ``offset_*``                    core    2.8 ns    3.24 ns     3.99 ns
East    ``pix_*``                       core    2.5 ns    3.54 ns     4.29 ns
South   ``scan_*`` of the core chains   core    1.56 ns   4.48 ns     5.04 ns
======  ==============================  ======  ========  ==========  =========

``pix_ready`` stays the one unregistered input, with 36 endpoints of the
output stage in four bands (revision A used 3.62 ns). Its 3.54 ns counts from
the mean clock arrival at the registers, but the eight output and skid clock
gates are checked at their own clock pins, which lead that mean. In route-10's
final report a byte gate got its clock at 1.311 ns against a register mean of
1.984 ns, with 0.150 ns of setup, so the gates have about 3.54 - 0.15 - 0.67 =
2.7 ns for the 584 um run to lanes 0 and 3, less any change of the lead in
revision D's tree.

Crossings, resets and clock tree
--------------------------------

Every crossing and both raw reset pins keep ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``, now at 6.25 ns, for the
reasons given under `Clocks, resets and crossings`_. The raw resets' bound is
shared with the top, which gets 4.82 ns of it in revd-02's layout (the
integration notes). On ``clk_core`` the skew limit holds over the register
sinks, and the SRAM clock pins are tapped early on purpose by the lead.

Rate at 6.25 ns
---------------

Full rate is 5.12 Gpixel/s, and 31.9 pixels a cycle gives 5.104 Gpixel/s
against the goal of 5.1. The conditions of `Rates`_ count core cycles, except
the input's. A row at full rate lasts 1,600 ns, or 160 fabric cycles, so the
stream carries at most 320 words a row, 80 per lane and row on average (89 at
7.0 ns). The interface gives this condition and the wait states of a register
access at 160 MHz.

Budgets of revision D
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Budget
     - Measured
   * - Setup and hold, sign-off
     - 0.21 ns setup and 0.06 ns hold uncertainty, 5% OCV
     - -0.074 / +0.025 ns (revd-01), revd-02
   * - Placed timing before routing work
     - Within 0.31 ns of 6.25 ns, no overflow at global route
     - -0.099 ns, one track of overflow at global route (revd-01)
   * - SRAM read, SRAM inputs
     - 0.33 and 5.12 ns, about 0.23 and 5.02 ns after clock OCV (estimate)
     - -0.025 ns placed, ideal clocks (revd-01)
   * - Code loop and ``read_bank`` loop
     - One core cycle, about 5.74 ns to the D pin
     - about +0.10 ns placed (revd-01)
   * - Offset sample to first beat
     - 6 cycles, all used
     - revision D's testbench
   * - ``pix_ready``
     - 3.54 ns to the flops, about 2.7 ns to the clock gates
     - +0.282 ns placed to ``flushing`` (revd-01)
   * - Crossings and raw resets
     - 6.25 ns, 4.82 ns of it to the top for the raw resets
     - met (revd-02 sign-off); resets use 1.42 ns inside (revd-02)
   * - ``clk_core`` insertion, every sink
     - 3.0 ns
     - 2.117 ns (release-1.0), 2.252 ns (revd-01)
   * - ``clk_core`` skew over the register sinks
     - 0.6 ns
     - 0.272 ns (release-1.0, 0.496 ns with the SRAM pins), 0.539 ns
       (revd-01)
   * - Macro clock lead
     - 0.30 ns, within 50 ps
     - 0.24 to 0.35 ns (release-1.0), 0.245 to 0.370 ns (revd-01)
   * - Slew at registers' clock pins, typical corner
     - 150 ps (sign-off)
     - 129.6 ps (release-1.1.1)
   * - Transition
     - 0.9 ns on every net, 0.35 ns at SRAM pins
     - electrical check passed (revd-01)
   * - Static IR drop
     - 2% per supply (24 mV)
     - 0.07% at 39.1 mW (route-10), about 0.08% at 44 mW (estimate)
   * - Hold buffers
     - Under 8% of standard-cell area
     - 0.68% (release-1.0), 0.83% (revd-01)
   * - Output rate, ``workload`` run
     - 31.9 pixels a cycle, 5.1 Gpixel/s
     - revision D's testbench

Revision E
==========

Revision E is the block for a second inspector chip with less room. It has
revision C1's RTL, byte for byte, with ``clk_core`` at 7.0 ns and
``clk_fabric`` at 10.0 ns, the B stepping's 60 ps hold uncertainty and 0.9 ns
transition, and it is laid out afresh in an outline about 18% smaller than the
released one. Being a new mask set, everything inside the block is new:
outline, pins, macro places, grid, placement and clock tree. Every pin stays on
its released edge, the top takes any rectangle between 4:3 and 3:2 (width over
height, for the die), and the die area must lie between 2.69 and 2.87 mm2. It
is signed off as ``care_area_decompressor_e`` against its own limits, which
hold no released die area and no frozen table. The locked testbench with
revision C1's patch runs on it unchanged, since its 10:7 fabric clock is exact
at 7.0 ns. Revisions A to D stay as released.

Outline by region
-----------------

The floorplan of revision E's netlist (synthesis at 7.0 ns, 44,135 cells)
counts 934,565 um2 of standard cells with every flop taken as its scan twin,
and 780,974 um2 of macros. At 65% starting utilization that asks for a core of
2.64 mm2. The macro row east of the west column keeps its 1,666.11 um, so the
column is whatever width the core leaves, and the four bands share the height.

The halos and capped channels do not shrink with the core, so we judge the
outline by region, each group of cells against the area of its box that
placement can use (macros with their halos taken off, and 70% of the channels
capped at 30%). The floorplan writes this table for every layout. At the
chosen outline it reads:

======  =====  ==========  ================  ============  =======
Region  Cells  Area (um2)  Box (um)          Usable (um2)  Density
======  =====  ==========  ================  ============  =======
remap   6,258  123,122     316.4 x 660.0     208,804       0.590
lane 0  8,680  186,134     1,606.1 x 332.6   299,865       0.621
lane 1  8,691  186,105     1,606.1 x 332.6   299,865       0.621
lane 2  8,721  186,390     1,606.1 x 332.6   299,865       0.622
lane 3  8,781  186,802     1,606.1 x 332.6   315,521       0.592
free    2,992  66,013      rest of the core  271,686       0.243
======  =====  ==========  ================  ============  =======

Revision A's lanes stood at about 0.48, so the lanes lose a quarter of their
room and the placement density goes from 0.62 to 0.68 to give the repairs
(about 21% more area after the tree) somewhere to go. The remap group is
123,122 um2, not the 103,000 um2 that the first estimate took.

At 4:3 (a die of about 1,925 x 1,444 um) the column would be about 219 um wide,
and the remap group would need about 1,000 um of height at the same density.
That is more than the 703 um of two bands, so the register file's table would
straddle two band boundaries and its read wires would cross the macro rows.
At 3:2 the column is 326.37 um, the remap box 316.4 um wide, and 660 um of
height fits between the lane 0 / lane 1 and lane 2 / lane 3 boundaries, which
the box clears by 2.6 um at each end. We therefore chose 3:2. The lanes would
be less crowded at 4:3 (0.56), but no trial at 3:2 overflowed in the lanes,
while the column is where route-09 and revision E's first trial did.

The outline is then core 1,992.48 x 1,330.56 um (4,151 sites by 352 rows, 88
rows a band) and die 2,032.80 x 1,368.36 um: 2.782 mm2, aspect 1.4856,
starting utilization 0.6471. The logic strip above a code buffer is about 175
um high once the halos are taken off (revision A: 232 um).

Trials
------

The outline was fixed from placement and global-route trials (reve-01). Each
trial's record gives the region table, the nets across each band boundary in
the west column, the overflow, the congestion picture and placed WNS. The
first (T1) had the remap box at 640 um and overflowed by one track inside it.
The second (T2) gave the box the 660 um that two bands allow, and its global
route after the clock tree had no overflow and placed timing with +0.191 ns to
spare, so the outline was fixed there. Later trials tried the review's
other suggestions and are kept as reasons for what stayed. With the fabric
pins over the column (T3, T4, T6) the fabric reset synchronizers still sat by
``rst_core_n`` and ``test_mode`` at the column's south end and the global route
overflowed by 3 to 10 tracks. With the register file's counters out of the
remap group (T5) the crossings rose and it overflowed by 22 tracks. With the
reset, test and scan pins under the west column instead of under band 0's
macro row (T8), placed timing gained 0.39 ns but the route overflowed by 22
tracks and the fabric reset took 4.76 ns of its bound.

Pins
----

A script places every pin from the interface's port list and the band
geometry (``flow/interface_pins.tcl``), so a change of the netlist moves no pin.
The pin placer is not used, because for revision C1's netlist it moved 418 of
revision A's 453 pins. Pins are 0.2 x 0.72 um, on Metal2 on the north and south
edges and Metal3 on the east and west edges, centred on routing tracks.

======  =====================================================================
Edge    Pins
======  =====================================================================
North   ``s_axis_*`` (68), a gap, ``clk_fabric``, a gap, then ``ahb_*`` and
        ``rst_fabric_n`` (87), at 5.43 um pitch from x = 32.9 to 917.3 um
West    ``offset_data[0]`` to ``offset_data[15]``, ``offset_valid`` and
        ``offset_ready`` in 200 um about mid-height (684.18 um)
East    lane k's ``pix_data`` bits in bit order upward within band k, 10 um
        in from its edges, at 4.89 um pitch; ``pix_valid``, ``pix_ready`` and
        ``pix_last`` at mid-height, in the gap at the lane 1 / lane 2 boundary
South   ``clk_core`` under the central channel (x = 1,079.52 um), and
        ``rst_core_n``, ``test_mode``, ``scan_en`` and the chains' ``scan_in``
        and ``scan_out`` in pairs west of it, at 54.7 um pitch
======  =====================================================================

``pix_ready`` now reaches lanes 0 and 3 over about 500 um, against 584 um
released. The horizontal paths keep their length, since the macro row does.

Timing of revision E
--------------------

The first trial's worst setup path after routing, on the flow's extraction,
kept +0.120 ns. It runs from lane 2's ``read_bank`` to an output-stage byte
clock gate, whose clock leads the launching flop by about 0.64 ns, the same
class that revision A read at +0.157 to +0.375 ns. Revision D's 0.75 ns more
at 7.0 ns than at 6.25 ns did not appear, because the denser lanes take it in
detours. As for revision D, an ECO stage on the routed database repairs the
last setup, hold and limit misses, with 0.15 ns of setup margin on the flow's
extraction (``eco/routed_repair.tcl`` with ``eco/e_settings.tcl``). No RTL
change was needed, so revision E's RTL stays revision C1's, which make checks
by diff.

The raw resets keep their 7.0 ns bound. Revision E's pins put the fabric reset
synchronizers at the column's south end, so the block's part of
``rst_fabric_n``'s bound is larger than in revision A, and the integration
notes give the top its part.

Budgets of revision E
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Budget
     - Measured
   * - Die area, aspect
     - 2.69 to 2.87 mm2, 4:3 to 3:2
     - 2.782 mm2, 1.4856 (reve-02)
   * - Starting utilization
     - About 65%
     - 64.71% (reve-02)
   * - Placed timing before routing work
     - Within about 5% of 7.0 ns, no overflow at global route
     - +0.191 ns, no overflow (reve-01, T2)
   * - Setup and hold, sign-off
     - 0.21 ns setup and 0.06 ns hold uncertainty, 5% OCV
     - +0.202 / +0.039 ns (reve-02)
   * - Offset sample to first beat
     - 6 cycles
     - 6 in every row (reve-02 sign-off bench)
   * - ``clk_core`` insertion, every sink
     - 3.0 ns
     - 2.142 ns (reve-02, flow's extraction)
   * - ``clk_core`` skew over the register sinks
     - 0.6 ns
     - 0.531 ns (reve-02, flow's extraction)
   * - Macro clock lead
     - 0.30 ns, within 50 ps
     - 0.264 to 0.369 ns (reve-02)
   * - Transition
     - 0.9 ns on every net, 0.35 ns at SRAM pins
     - 0.757 ns worst, electrical check passed (reve-02)
   * - Static IR drop
     - 2% per supply (24 mV)
     - 0.128% / 0.151% at 39.3 mW (reve-02)
   * - Hold buffers
     - Under 8% of standard-cell area
     - 0.75% (reve-02)
   * - Output rate, ``workload`` run
     - 31.9 pixels a cycle
     - 32.0 (reve-02)

Steppings B1, C2, D1 and E1
===========================

The steppings fix a reset-domain crossing in the register handshake (SC1 in
the design review) in every chip line: B1 on revision B, C2 on revision C1,
D1 on revision D and E1 on revision E. Each keeps its start's ports, pins,
outline, clock tree and limits. B1 adds a few cells to B's routed database,
as B did to A, because B has no spare cells. C2, D1 and E1 change only the
metal layers and use revision C's spare cells. Revisions A to E stay as
released.

The fault
---------

In every released revision the core end of the handshake (the request
synchronizer, ``request_seen``, ``access`` and ``acknowledge``) is cleared by
``core_handshake_rst_n``, the AND of the core reset and the fabric reset seen
in the core. That reset asserts at any time in a ``clk_core`` cycle, while the
core registers that ``access`` writes keep their clock and are cleared by the
core reset alone. A fabric reset that falls within about 1 ns before the edge
that carries out an access reaches some bits of the written register in time
and not others, so a write (and in C1, D and E a read of ``STALL_COUNT_k``,
which clears it) can leave a value that is neither old nor new, for example
0x0110 left as 0x0010. The fabric end has the same fault the other way: the
acknowledge synchronizer and ``acknowledge_seen`` are cleared by
``stream_rst_n``, which holds the core reset, at different instants, so
``acknowledged`` can pulse and end a read with OKAY and stale data.

The rule
--------

We check every revision against one rule, on sets of resets. A register's
set is the raw resets that can clear it asynchronously, through any reset
synchronizer. A register may feed only registers whose set holds its own,
where clock-gate enables and unreset registers count as registers with an
empty set. The exceptions are the first stage of a synchronizer and a macro
whose contents every reset of the set declares lost. So the other domain's
reset reaches a handshake only synchronously. The structural check
(``scripts/reset_crossings.py``) applies the rule to a netlist and prints
every flagged edge against the list of accepted members in
``constraints/reset_members.tsv``, each with its class and reason. The
discard counters' members differ with the counters' reset and stand in a file
of their own for each (``reset_members_counters_fabric.tsv`` for revisions A
to E and the steppings, ``reset_members_counters_stream.tsv`` for F).

Moving ``access`` alone onto the core reset is not enough (X-1). Its input
``request_new`` and the copy gate's enable come from the request synchronizer
and ``request_seen``, which the fabric reset would still clear at any time.

The new handshake
-----------------

Core end (register file):

* The request synchronizer gets a third stage. The three stages,
  ``request_seen`` and ``access`` are cleared by the core reset alone.
* The fabric reset reaches them through the core's synchronous ``flush``,
  which one flop delays (``flush_delay``). The mask is
  ``flush | flush_delay``.
* While the mask is high, ``request_new`` is masked for both ``access`` and
  the copy gate, ``acknowledge`` is cleared, and ``request_seen`` follows the
  synchronizer, so that the toggle that the fabric reset clears is absorbed.
  An access that the core copied before the mask is carried out whole in the
  next cycle.
* ``acknowledge`` stays on ``core_handshake_rst_n``. It feeds only itself and
  the first stage of the fabric's synchronizer, so the rule holds, and a
  fabric reset clears it at once, before the fabric side can leave reset and
  sample it.

Fabric end (AHB slave):

* The acknowledge synchronizer gets a third stage. The three stages and
  ``acknowledge_seen`` are cleared by the fabric reset alone.
* The core reset enters through ``core_in_reset``, which one flop delays
  (``core_in_reset_delay``). Their OR, ``core_in_reset_held``, replaces
  ``core_in_reset`` in the slave: in the address decode, in
  ``FABRIC_STATUS`` and in the wait state.
* ``core_in_reset_held`` takes priority over ``acknowledged``, so an access
  still waiting when the core reset is seen ends with ERROR.
* ``request_flag`` and ``core_started`` stay on ``stream_rst_n``. The core
  reset must clear the request toggle together with the core's
  ``request_seen``, or the core would invent an access after its reset, and
  they feed only themselves and the first stage of the core's synchronizer.

The third stages cost one cycle each way, so a core-register access takes
one or two more fabric cycles (the interface gives the counts).

Why the mask leads the toggle
-----------------------------

Take a fabric reset whose pin falls at t0 and rises at tr, and number the core
edges. The pin reaches the flush synchronizer and ``u_fabric_reset_in_core``
after a delay dF. It reaches the request synchronizer after dR, through the
fabric reset tree, the clear of ``request_flag`` and the toggle's wire. A first
stage takes a change at the first edge after it. When the change comes inside
the flop's resolution window it may take it one edge later, which is the same
as a change a few picoseconds later, so the edges below are "first edge after"
a time that is known to within that window.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Core edge
   * - the flush synchronizer captures the fall (a)
     - first edge after t0 + dF
   * - ``u_fabric_reset_in_core`` captures the release (b)
     - first edge after tr + dF, so b is a or later
   * - ``flush`` high
     - from edge a + 1 to edge b + 3
   * - mask (``flush | flush_delay``) high
     - in the cycles after edges a + 1 to b + 3
   * - the request synchronizer captures the cleared toggle (c)
     - first edge after t0 + dR
   * - ``request_new`` shows the cleared toggle
     - in the cycle after edge c + 2

The mask must be high in that cycle, so a + 1 <= c + 2 <= b + 3, which is
a - 1 <= c <= b + 1. While dR and dF differ by less than a core period, c is
a - 1, a or a + 1, and b is never earlier than a, so both bounds hold for every
resolution and every pulse length. They hold with no cycle to spare at either
end. A toggle path shorter than the flush path (c = a - 1) shows in the mask's
first cycle. The shortest pulse, released before the edge that captures its
fall (b = a), with the toggle one edge late (c = a + 1), shows in the mask's
last cycle. Without the third request stage the first case shows one cycle
before the mask, and without ``flush_delay`` the second shows one cycle after
it. The window only fails when dR exceeds dF by more than a core period plus
the pulse. In the bench's margin sweep B1 first fails with the toggle path
1.25 periods longer than the flush path (8.75 ns, and 12.5 ns for the
acknowledge on the fabric side), while a second delay flop on each side holds
up to two periods and fails at 2.5.

The fabric side is the same on fabric edges. ``core_in_reset`` takes the place
of ``flush``, ``core_in_reset_held`` that of the mask, and the acknowledge
toggle, which the core reset clears through ``core_handshake_rst_n``, that of
the request toggle.

A request sent after a fabric reset is never masked by mistake. The slave
takes the first access at the first edge after its own release and toggles
the request at the edge after that, at least 30 ns after the pin rises. The
toggle therefore shows in the core at least 44 ns after the rise (42.5 ns in
D1), while the mask has ended within five core edges of tr + dF (35 ns + dF,
or 31.25 ns + dF in D1).

The bench case ``handshake_resolutions`` runs the register path's RTL with
both clocks and delays on every asynchronous path. It sweeps the fall across a
whole access (idle with both toggles at 1, the request crossing, the copy
cycle, the access cycle and the acknowledge) in 50 ps steps with points on
both sides of every edge crossing, pulse lengths from 0.1 ns to 40 ns, four
clock phases and each path delay across a whole period. Every case compares
the core registers and both handshake ends with a model, and makes an access
in the first cycle after the release.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 14 14 26

   * - RTL and core period
     - Cases
     - Faulty
     - c - a
     - b - a
     - Cycles to spare
   * - B1, 7.0 ns
     - 3,945,707
     - 0
     - -1 to 1
     - 0 to 6
     - 0 (c = a - 1, and c = a + 1 with b = a)
   * - C2 and E1, 7.0 ns
     - 3,945,707
     - 0
     - -1 to 1
     - 0 to 6
     - 0, as in B1
   * - D1, 6.25 ns
     - 3,976,092
     - 0
     - -1 to 1
     - 0 to 7
     - 0, as in B1
   * - A and C1 as released (5% sample)
     - 197,286 each
     - 4,316 each
     -
     -
     - half-done access after a fabric reset, OKAY with stale data after a
       core reset
   * - B1 without ``flush_delay`` and ``core_in_reset_delay`` (5% sample)
     - 197,286
     - 8,526
     -
     -
     - the toggle shows one cycle after the mask, with invented and repeated
       accesses

Assumptions
-----------

These hold outside the block and are stated in the interface and the
integration notes:

* The master starts no core-register transfer while ``rst_fabric_n`` is low,
  as AHB-Lite masters drive IDLE in reset. A request already sent may still be
  copied for up to three core cycles after the fall, from the held address,
  direction and data, which have no reset and load only on a new transfer.
* Each raw reset pulse is at least as long as the reset synchronizers' flops
  need to clear (their minimum pulse width), so that both domains see it. A
  shorter runt pulse can reach one domain's synchronizer and not the other's.
* After test mode, both resets are applied before functional use, because
  scan leaves the two toggles in any state.

Cells
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Side
     - Cells
     - Connections
   * - Core
     - 2 flops, 1 NOR2, 2 AND2
     - third request stage, ``flush_delay``, the mask, the masked
       ``request_new`` (to ``access`` and the copy gate) and the cleared
       ``acknowledge``
   * - Fabric
     - 2 flops, 1 NOR2, 1 inverter, 1 AND2
     - third acknowledge stage, ``core_in_reset_delay``,
       ``core_in_reset_held`` and its complement, the masked
       ``acknowledged``
   * - Reset pins
     - none (a spare buffer on each side in C2, D1 and E1)
     - seven flops move from a combined reset net to their own domain's
       reset tree; in the metal-only steppings each side's moved pins hang
       on a spare buffer fed from that tree, so that no tree net passes a
       fanout of 8

B1 adds these cells next to their pins, with delay cells for hold on the new
flops' inputs and, for each clock, a tap and a buffer that drive its two new
flops, and legalizes them with every start cell locked. C2, D1 and E1 take the nearest spares of revision C's clusters
(``registers`` and ``steering`` and their neighbours in the west column),
each chosen by its distance to its pins in the start database. The spare
flops are scan flops left out of the chains, with their scan inputs tied, so
the chains keep their lengths. The four new flops join ``clk_core`` or
``clk_fabric``, so each is listed among the frozen exceptions, and each joins
the leaf that moves the start's sinks least.

Budgets
-------

Only the handshake's cells and the reset nets change. Each start's worst
setup path stays where it was (B +0.249 ns, C1 +0.039 ns, D +0.048 ns, E
+0.202 ns in lane 3's run editor). The new paths are a flop and one or two
gates inside the west column, with several ns of slack. The run editors'
remap paths beside the register file are compared before and after, with the
changed nets routed and every other net held.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Every stepping
   * - Setup, hold, transition
     - the start's limits: 7.0 ns (D1 6.25 ns), 60 ps hold uncertainty, 0.9 ns
   * - Start clock sinks
     - each within 1 ps of its start arrival
   * - Instances added or moved
     - at most 3% (B1), none added or moved (C2, D1, E1)
   * - Hold buffers
     - under 8% of cell area
   * - Recovery and removal of the moved reset pins
     - timed from their own reset synchronizer

Revisions A, B and B1 with run ends
===================================

Revisions A, B and B1 are delivered with the decoder, run FIFO and expander
of revision F (`Run ends`_, `Strided walk`_ and `Row start after a burst`_).
A's RTL is ``rtl/`` with ``eco/a_full_rate.patch``, ``eco/strided_walk.patch``,
``eco/row_start.patch``, ``eco/unused_bits.patch``, ``eco/burst_start.patch``
and ``eco/head_read.patch``, laid out afresh in A's outline with A's floorplan,
pins, grid and scripts, and B's and B1's ECOs run on that layout as they ran on
route-10. The released A and B stay in the build only as revision C's start.
Synthesis gives 45,711 cells, and the start utilization is 0.5386 against the
released 0.529, within the 0.53 target's 0.01 by about 4,500 um2.

Three settings of the layout differ from A's (``flow/run_ends_settings.tcl``).
The global route reads wires with the layer values fitted to E's extraction,
because with the platform's values its estimate read the run FIFO's new paths
0.57 ns better than the routed layout. The SRAM clock pins lead their bands'
registers by 0.22 ns instead of 0.30 ns, because the end columns deepen each
band's tree and the routed skew reached 0.625 ns against the 0.6 ns limit. And
repair keeps 0.15 ns of hold margin instead of 0.10 ns, because with the later
SRAM clock the hold into the run lists' inputs lost about 0.1 ns in the
detailed route.

B1's patch finds the register handshake by structure, and synthesis may give
the acknowledge compare as an XNOR (it did in one trial of ends-01), which
then takes an OR with the held reset in place of the AND. The flush and core-reset synchronizers
stand up to 800 um from B1's new cells here, so those cells take them through a
buffer beside each driver (``eco/run_ends_b1_settings.tcl``), and the route of
the change may take an antenna diode. The run record ends-01 gives the figures.

Revision F
==========

Revision F is the E chip's next mask set. It keeps revision E's ports, pin
shapes and places, pin order and outline, so the E chip's top takes it in
E's place with the same floorplan, pin routing and LEF, and it keeps E's
limits: 7.0 ns core and 10.0 ns fabric periods, 60 ps hold uncertainty,
0.9 ns on every net, 2% IR drop, Metal1 to Metal5 with TopMetal1 for the
grid. Everything inside is laid out afresh from stepping C2's function with
two changes. The discard counters ``align_total`` and ``over_total`` are
cleared by ``stream_rst_n``, the set of every register that feeds them, so
a core reset no longer leaves a count in them that no discard made. Their
edges into the slave's unreset read data stay as accepted members (the
interface, "Resets"). And each run carries its end to the expander (`Run
ends`_), with the strided walk and the row start of A, B and B1 (`Strided
walk`_, `Row start after a burst`_). The RTL is ``eco/f.patch``,
``eco/f_full_rate.patch``, ``eco/strided_walk.patch``, ``eco/row_start.patch``,
``eco/unused_bits.patch``, ``eco/burst_start.patch`` and ``eco/head_read.patch``
on revision C1's, in turn. From the row decoder to the output, F's RTL is A's.

F fixes three things that E and E1 could not fix in the metal layers:
``scan_in[5]``'s port net round band 0's code buffer, the spare flops whose
clocks were tied low, and the discard counters' reset crossing.

Run ends
--------

In revisions A to E1 the run FIFO holds start columns only, so the expander
can close a run only when the next run arrives. After an H code the next V
code waits until the reference walk has reached the run that covers the new
a0, and the walk reads the reference list one entry a cycle from the row
start. The output therefore stops at the H code's run until then. Over a
reference row with a run edge at column 9 + 8i for i = 0 to 248, H(300),
H(1326), V(0) needs 205 reference entries read before the V code can go, and
the output stopped at column 300 for 128 cycles (the long_h case's row 2).

In F the decoder sends each run with its end, which is the a0 that its code
produced, or 2,064 for the row's last run. The editor passes the end on, and
the run FIFO keeps the end of its newest stored run (``tail_end``). The
expander resolves a pixel of the newest run when the pixel lies left of that
end, without waiting for the next run, so the output needs the V code's run
only when it reaches the H code's end. A queued row becomes ready to start
once one of its stored runs ends at column 24 or later, the point at which
the next run would have started there. The first group ends at column 23 at
every shift, so the rule never starts a row before its first group's runs
are stored.

The change adds the end to the decoder's two-run output queue and the
editor's three run registers, and 12 flops for ``tail_end`` in each FIFO.
With the walk and the row start below, synthesis gives 46,031 cells against
C2's 44,127, and F's start utilization is 0.6592 with the north inputs' first
cells (below), inside the 0.65 target's 0.01 by about 2,100 um2. The
decoder's loop is unchanged, because the end is the value that the run list
already takes, and the expander's loop gains one term, a compare of
``tail_end`` with the group's columns that runs beside the start compares.

Strided walk
------------

Run ends let the output pass an H code's run, but the V code after it still
waits for the walk, and the walk reads one reference entry a cycle. After a
row that ends in a burst at the k + 32 limit the decoder leads the expander by
a few cycles only, because the run FIFO holds 42 runs and the burst needs 37
of them. Over a reference that holds up to a0 / 8 + 32 runs before a0, a V code
after H(a0) then stops the output for up to about 32 cycles (31 in the v_wait
case's row 11, H(493) over 92 runs).

The reader therefore probes ahead when the walk has far to go. In the cycle after an H code that passed every entry in the
window and landed 128 columns or more past its last entry, and after a restart
far behind the head, it stops its sequential reads and reads the last entry of each
block of eight from the read index on, one a cycle, through the same port and
capture path. The first probe whose end lies past a0 stops the probing. If an
earlier probe ended at or left of a0, the walk restarts at the block after that
probe, and otherwise the sequential reads go on where they paused. A V code
taken meanwhile found its run in the window, so the reads go on as well. A V
code after H(a0) then waits about n / 8 + 10 cycles for n entries, which the
output's a0 / 8 cycles cover wherever the reference holds at most four runs a
group. Nearer landings keep the sequential reads, because there the probes
only held them up: over a reference with an edge every 8 columns, rows of
H(L), V(0) pairs with L from 32 to 96 took up to 330 cycles with probes after
every such H (design review G-1). The probes add seven flops a lane. In E's
outline they first took F's start utilization to 0.6601 to 0.6619 in three
forms, past the 0.66 that the target allows; they fit once the unused bits
below are no longer stored.

A landing behind the window still restarts 32 entries back. The probes cut what
each landing costs the output from about 22 cycles to about 9, and the v_wait
case's row 5, with 25 landings seven groups apart, takes 487 cycles for its 256
beats. A history of the entries passed before the head answers those landings,
but even two entries took about 26,000 um2 of cells, against the 4,500 um2
that A's outline has left and 2,100 um2 in E's (the run records mend-01 and
mend-02).

The probes start in the cycle after the H code, and a probe's result comes
three cycles after its read. After a row that ends in a burst, the decoder
leads the expander by about ten cycles, so H(a0), V(0) over a reference with a
burst of its own before a0 still loses 4 cycles where the block that holds a0
takes five to eight sequential reads after the probes (a0 = 109 to 133 in the
after_burst_near case). Starting the probes in the H code's own cycle, reading
the block's first entry in the restart cycle and passing a run through the
editor when it holds none cut that to 1 cycle in simulation (mend-02), which
is still a miss, so none of them was laid out.

Row start after a burst
-----------------------

A row starts when its ready run is stored (a run that ends at column 24 or
later, or its last) and its shift has passed the offset handshake. After a row
that ends in a burst at the k + 32 limit, the decoder finishes that row only
about ten cycles before the expander reaches its last group, because the run
FIFO holds the burst. In those ten cycles the new reference's first entry
took six cycles to reach the window after the row finished, a run takes three
cycles from the decoder to the FIFO, and the handshake took five from the
store to the row start. A row that starts with V(0) therefore began 6 cycles
after the row before, and one that starts with a short H code 2.

Two changes bring the start inside those ten cycles:

* While a row is decoded, the decoder reads entry 0 of the list that it
  writes back into that list's capture register, in a cycle with no write,
  once the entry is final. No read of the reference uses that register. When
  the row finishes and the lists swap, the window takes the entry in the
  second cycle and the reads go on from entry 1, so a V code first waits two
  cycles instead of six. The read reaches the register one cycle after it is
  issued. A restart of the reference walk in that cycle, which only a probe
  jump can be without a store in the same cycle, drops the reads of the
  reference and keeps this one. An END that finishes the row and blanks the
  reference in one cycle leaves the entry out, because the next reference is
  then the blank one (``eco/head_read.patch``).
* Each lane counts the rows whose ready run has entered its run editor and
  that have not started, and the offset handshake takes that count. The run
  is stored two cycles later, before the shift arrives. Only while the row
  before still fills the FIFO can it be later, and then the row could not
  start anyway. Because a sample can now be taken before the runs are stored,
  the FIFO finds the run left of the first group again in every cycle, from
  the stored runs and the pending shift, instead of once when the shift
  arrives.

The changes add six flops a lane. To keep A's outline, code bits 27:20, which
the decoder ignores, and the run lists' start column, which is never read
back, are written as zero (``eco/unused_bits.patch``). The flops that only
carried them drop out at synthesis, and A's netlist has 88 flops fewer with
both patches.

With them every row of the after_burst case begins in the cycle after the row
before: V(0) or H(L) first after four burst shapes at shifts -8 to +8. A row
that starts with two to four V codes after such a burst still begins up to 3
cycles after the row before, because the entries after the first reach the
window one a cycle from the row finish. Keeping them as well took A's outline
past its target in release 1.8 (0.5452 with three entries, mend-01), about
20,000 um2 of cells against the room above.

Floorplan
---------

E's core starts 18.9 um above the die edge, and band 0's macros stand on the
core's south edge, so 13 of the 19 south pins (x 385 to 1,042 um) lie under
band 0's code buffer (346.56 to 1,049.40 um). Their first cells sat above the
macro row, up to 450 um of wire away. In F only that code buffer moves north,
by its 10 um halo and two rows (17.56 um). The strip under it is as wide as
the macro with its halos (722.88 x 7.56 um of rows, 0.013 mm2 with the
halo), and its two rows hold the first cell of each south pin above it. The
floorplan fixes every south pin's first cell (an ``sg13g2_buf_4`` input
buffer, ``scan_out`` driver or reset buffer) on the core's first row
directly over its pin, before global placement, and a soft blockage keeps
other logic out of the strip. The run lists, the other bands and the pins do
not move, because the pin script reads the bands' run-list rows, which stay
where they were.

The 120 north inputs get a first cell as well, an ``sg13g2_buf_1`` on the
core's last row over each pin. Without them the hold repair of revf-03 hung a
delay cell 630 um inside on ``ahb_hwdata[23]``'s port net (112.3 fF against the
100 fF cap). The smallest buffer keeps them to about 880 um2, which F's start
utilization can still take.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision E
     - Revision F
   * - Lane 0 region density at the floorplan
     - 0.621
     - 0.661
   * - Largest south port net (slow extraction)
     - ``scan_in[5]``, 117.6 fF
     - ``scan_in[5]``, 2.2 fF
   * - Largest port net (slow extraction)
     - ``scan_in[5]``, 117.6 fF
     - ``ahb_hwdata[26]``, 59.8 fF
   * - Start utilization
     - 0.6471
     - 0.6574

Lane 0 loses the strip and the lifted macro's halo row, about 12,500 um2 of
its 299,865 um2, which with the run ends takes its density to 0.661, under
the 0.68 that E placed at. The floorplan check caps every port net's wire at 100 fF and
holds each first cell over its pin.

Spare cells
-----------

Each register group has its own cluster at the mean place of its registers:
each lane's row decoder, run editor, run FIFO, expander and output stage, the
register file without its remap table, the remap table, the AHB slave and the
stream steering, 24 clusters in all (``flow/revision_f_spare_groups.tsv``,
which the spare script and the spare check both read). A cluster holds 15
gates (three each of ``nand2``, ``nor2`` and ``inv``, two ``buf_2``, one each
of ``and2``, ``o21ai``, ``a21oi`` and ``mux2``), one ``buf_2`` for each reset
of its domain (``core_rst_n`` and ``core_handshake_rst_n``, or ``fabric_rst_n``
and ``stream_rst_n``), two ``sdfrbpq_1`` flops and seven tie cells, 26
cells. The 624 cells are 1.03% of the layout's instances.

The spare flops' clock pins join the group's own clock before the tree is
built, so the tree builder balances them like any register. The tree takes
only ``buf_8`` and ``buf_16``, so every leaf that a spare flop hangs on is
driven by a ``buf_8`` or larger, and those leaves' wires are routed with
double spacing. Each spare flop's D pin has a tie cell of its own, so a
change that uses the flop cuts no other spare's tie. Scan enable, scan input
and reset are tied low, and the spare flops stay off the chains. On the
signed-off layout the clusters stand 0.5 to 19.9 um from their groups' mean
places, and the 48 spare flops hang on ``buf_8`` leaves.

Clock tree
----------

E's views count the port arcs from E's mean register arrival, so F's tree is
held to E's latency rather than to its own. The bands are balanced as in E,
but towards E's slowest band at the same stage (2.06 ns on the placement
estimate) where F's own slowest band is earlier. With ``buf_2`` and
``buf_4`` in the tree, F's first layout had a band with one more level than
E's, a register mean of 2.224 ns against E's 1.989 ns, and 0.702 ns of skew.
With ``buf_8`` and ``buf_16`` alone every band starts at or below E's
latency and is brought to it.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at the slow corner, flow's extraction
     - Revision E
     - Revision F
   * - Register mean
     - 1.989 ns
     - 2.025 ns
   * - Latest sink (insertion), limit 3.0 ns
     - 2.142 ns
     - 2.211 ns
   * - Skew, macro clock pins included, limit 0.6 ns
     - 0.531 ns
     - 0.531 ns

Route estimate
--------------

Revisions D and E lost about 0.4 ns of setup between global route and the
routed extraction. The wires did not grow: on the 20 worst paths of E the
routed nets were 13% shorter than their global routes. Their capacitance per
micron rose from 0.119 to 0.193 fF, because the platform's values put almost
nothing on Metal1 and half the extraction's value on Metal5, while coupling
is 56% of the extracted signal capacitance and the final stage scales the
extraction by 1.12 for the slow corner. F's global route uses layer values
fitted to E's slow-corner extraction on the router's own wire lengths
(``flow/revision_f_rc.tcl``, run corr-01), read by the global-route stage
alone, since the clock wires are priced by the same values and the tree was
balanced on the platform's. On F's layout the global-route worst setup
slack is +0.165 ns against +0.208 ns routed, 0.043 ns apart before any
repair. The values hold only for E's outline and routing density: on
revision D's sparser layout they read 0.25 ns low.

Budgets of revision F
---------------------

The repair at global route keeps E's 0.30 ns of setup margin, which now
stands against the routed slack rather than against an estimate 0.4 ns high,
so the routed layout keeps about 0.21 ns where E kept 0.008 ns before its
ECO stage. The clocked spares add 48 sinks (0.5% of 8,634 core registers and
1,010 fabric ones) and about 0.1 mW. The raw resets keep E's structure (a
delay cell in front of each synchronizer's reset pins), but their repeater
chains are built afresh: on the signed-off layout ``rst_core_n`` takes
1.32 ns inside the block against E's 1.19 ns, which the arc comparison with
E's views reports as a miss, while ``rst_fabric_n`` takes 2.38 ns against
3.66 ns (revf-02).
