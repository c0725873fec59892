=======================================
Care-area decompressor: design review
=======================================

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Findings R1 to R12 come
from that review. S1 to S6 were found by a second reading of the plan. Each
of them fails on the plan as first written and is fixed in the specification
(*Care-area decompressor: plan* and *Care-area decompressor: interface*). A finding is high when a legal input
gives wrong pixels, lost data or a hang, and medium when it costs rate, margin
or a limit.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The decoder makes one run a cycle, and the run FIFO held 16. A row whose
       first 20 groups have 4 edges each needs 80 runs in 20 cycles and came
       out at 27.3 pixels a cycle. The editor behind the FIFO needed six
       remaps a cycle.
     - high
     - Editor ahead of the FIFO at one run a cycle. FIFO of 32 runs read
       ``EDGES_PER_CYCLE`` wide. The full-rate condition includes the k + 32
       rule.
     - bench run ``rate``: a burst of k + 32 edges in k groups at full
       rate, one edge past it, and a group of five edges that takes an extra
       cycle
   * - R2
     - Each lane shifted only its own stripe. A region across swath columns
       1,900 to 2,200 shifted by +3 came out with region 0 at columns 2,048 to
       2,050, and likewise at every seam.
     - high
     - 8-pixel guard bands on each side (2,064 lane columns), shift range -8
       to +8, the expander gives the central 2,048.
     - bench run ``seams``, shifts -8, -1, +1 and +8 across all three seams
   * - R3
     - Guard runs passed through the edge resolver. Twelve leading runs put
       the latency at 7 to 8 cycles, and twelve trailing runs gave 31.75
       pixels a cycle.
     - medium
     - Row's first run marked in the FIFO, trailing runs dropped by a pointer
       jump, leading runs skipped with the first group. Five offset stages.
     - bench runs ``latency`` (six cycles at shifts -8 to +8 with dense
       guard bands) and ``workload`` (32 pixels a cycle)
   * - R4
     - After an odd number of accesses a fabric reset alone cleared the
       request toggle but not the core's copy, so the core carried out an
       access nobody issued. A core reset in a write's wait states replayed
       the write after release.
     - high
     - Both ends of the handshake cleared while either domain is in reset. An
       access during or across a core reset ends with ERROR and is never
       carried out.
     - bench run ``resets``: an odd number of accesses before a fabric
       reset, a core write cut by a core reset, an access in each release
       window that changes nothing, and the first access after each reset
   * - R5
     - The fabric side saw the core reset only through a synchronizer.
       ``s_axis_tready`` stayed high for 2 to 3 cycles, held beats reached the
       emptied buffers, and a pulse shorter than a fabric period left the
       write pointer at 100 and the read pointer at 0.
     - high
     - Either reset clears the fabric input side at once and releases it
       synchronized. The input realigns after every reset.
     - bench run ``resets``: a core reset with a half-written beat and a
       pulse shorter than one clock period
   * - R6
     - A stripe-major stream (lane 0's rows 0 to 3 first) or a row of 300
       codes filled one lane's buffer while the others starved, and the block
       hung.
     - high
     - Every lane's row r must precede any lane's row r+1. Words past the
       255th of a row are discarded up to its END and counted.
     - bench runs ``order`` (a stripe-major stream stalls until a reset) and
       ``malformed`` (a row of 299 codes)
   * - R7
     - A fabric reset alone dropped ``pix_valid`` under an offered beat, cut
       the row without ``pix_last``, and kept an accepted offset sample for
       the new swath.
     - medium
     - The flush finishes the row with region-0 beats and ``pix_last``, holds
       each offered beat and drops the sample.
     - bench run ``resets``: a fabric reset while an offered beat waits
   * - R8
     - The 544-bit remap table, read by all four editors, crossed every band
       boundary in the 150 um west column. With the rest of the traffic that
       was about 650 to 680 nets against about 620 tracks.
     - high
     - Register file, table and editors together at mid-height of the west
       column. Runs go there and back, about 25 nets each way, under 350 nets
       a boundary.
     - global-route record of place-01: no overflow, 61, 206 and 205 nets
       across the boundaries
   * - R9
     - With every band crossing registered, a one-cycle low on ``pix_ready``
       reached the far bands a cycle late. They loaded the next beat while the
       near bands held, and one beat mixed lanes of two.
     - medium
     - ``pix_ready`` and the load enable are the one unregistered crossing,
       with 4.29 ns of budget for about 1.6 ns of path (estimate).
     - bench run ``stalls`` (random ``pix_ready`` every cycle and long
       stalls), and the ``pix_ready`` slack of place-01 (+1.53 ns)
   * - R10
     - The SRAMs allow 0.595 ns of transition at the slow corner and 0.38 ns
       at the fast one, and address hold grows from 0.97 to 1.38 ns with
       clock transition. The plan allowed 0.9 ns on clocks.
     - medium
     - SRAM clock and input nets under 0.35 ns, and the read and hold budgets
       derived at that transition.
     - sign-off's electrical check, passed at both corners on route-09 and
       route-10 (worst SRAM pin 0.308 and 0.318 ns)
   * - R11
     - The block took the whole 3% of static drop, although the top's drop
       adds to it. A 2.8% block under a 0.5% top grid is over.
     - medium
     - 2% per supply in the block, 1% left to the top down to our TopMetal1
       pins.
     - sign-off's ir check, passed on route-09 and route-10 (0.04% and 0.07%
       with the top grid's crossings as feed points)
   * - R12
     - Every code waited for its reference edge in the window, refilled one
       entry a cycle. A reference of 240 runs in columns 0 to 479, then H(480)
       and 200 H codes, took about 440 cycles.
     - medium
     - H codes never wait, and the reference walk runs in the background. A
       row takes about the larger of its codes and reference runs, plus 3.
     - bench run ``rate``: 240 reference runs, then 200 H codes, in 256
       cycles
   * - S1
     - A V code took the reference run under a0. With a reference of region 0
       at 0, region 5 at 100 and region 0 at 200, the codes V(-2) V(-2) V(0)
       found run 0 again at column 98 and made a malformed row instead of
       region 5 from 98.
     - high
     - A V code continues the reference run that the previous V reached. Only
       an H code or the row start searches by a0.
     - bench run ``vcodes``: this example, H codes that jump over several
       reference runs between V codes, and rows of V codes alone
   * - S2
     - The editor clipped runs to a 2,048-column window before the shift,
       which turned the guard bands into region 0 and brought back the holes
       of R2 at every seam.
     - high
     - The window is in the 2,064 lane columns, its reset value covers all of
       them, and it is applied per pixel in the expander after the remap.
     - bench run ``seams``
   * - S3
     - Each decoder discarded codes alone until a swath start. After a reset
       near a swath boundary one lane started the next swath while the others
       started the current one, and the stream hung.
     - high
     - Marked END codes carry the swath number. The input discards every
       lane until four marked ENDs with one number have arrived.
     - bench run ``order``: lane 3's marked END first, and a fabric reset
       after two lanes took the closing END
   * - S4
     - The core's flush came straight from a reset synchronizer, whose output
       asserts asynchronously to ``clk_core``. One flush could reach part of a
       state machine on one edge and the rest on the next.
     - medium
     - Reset synchronizer, then a ``sync_cell`` on ``clk_core`` cleared only
       by the core reset.
     - bench run ``resets``, sign-off's crossing check
   * - S5
     - A lost END left one lane a row behind the others. Its buffer filled
       with the next row while the output waited for the row it had skipped,
       and the block hung.
     - high
     - END codes carry the row number. Lost rows are emitted as filled rows,
       and a repeated END is discarded.
     - bench run ``malformed``, with a lost END and a repeated END
   * - S6
     - After a fabric reset the metrology block still held samples of the old
       swath, and the block shifted the new swath's first rows by them.
     - medium
     - ``CONTROL.OFFSET_DRAIN`` takes and drops samples until software clears
       it.
     - bench runs ``order`` and ``resets``, which offer old samples after
       each reset

All eleven bench runs pass in the sign-off command's bench check. The
``stalls`` run (R9) once failed there and passed in the four-state simulator.
The cause was in the testbench, which lowered ``pix_ready`` in the same time
step as a rising edge of ``clk_core``, so the two simulators sampled it on
different sides of that edge. The testbench now changes it after the falling
edge, and the run passes in both. R8 and R9's placed figures are in the run
record of the first placed run (place-01). R10 and R11 were closed by
sign-off's electrical and ir checks on the routed layout route-09, and pass
again on route-10.

Revision C: stall counters
==========================

Revision C's stall counters were added by a functional ECO and had no review
before this one. They were checked against *Care-area decompressor:
interface* (Registers, Stall counters, Where requests meet, AHB-Lite
behaviour, Resets), the RTL of the register file, the AHB slave and the
expander, the run records revc-01 and revc-02, and revision C's final netlist,
layout and timing. Cases were simulated on the RTL of the register file, the
AHB slave and the reset network, the next state of all 64 counter bits in the
final netlist was proved equal to the RTL's, and the clear paths were timed on
the final database with the flow's extraction. The clock sinks that moved are
a known miss of revision C and are not listed again. A finding is low here
when only a document is wrong.

The following was found correct. The stall flag is set one cycle after a cycle
in which the expander works on a group with more run starts in view than it
resolves, so each dense group is counted once, and never while the output
queue is full or the runs are late. The counter stops at 0xFFFF, a write of
any data clears it and loses the stall of its cycle as documented, and both
resets act as the interface states apart from SC1. The decode of word
addresses 0x10 to 0x13 agrees between the AHB slave and the register file and
overlaps no other register. Read data is captured in the access cycle together
with the acknowledge toggle and held until the next access, and its crossing
meets the 7.0 ns bound with 5.67 ns to spare. From the counters beside the
expanders to the read data the setup slack is 0.90 to 2.05 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SC1
     - ``rst_fabric_n`` clears ``access`` in the register file at once,
       while the counters, cleared only by the core reset, keep their clock.
       At the slow corner the fall of ``access`` reaches bit 8 of lane 0's
       counter 0.47 ns later than bit 4 (lane 1 spans 0.75 ns). A fabric
       reset that drops ``access`` in the cycle of a write to
       ``STALL_COUNT_0`` so that the next edge falls between the two leaves
       0x0110 as 0x0010, which is neither the count nor 0. Every core
       register that a write changes is exposed in the same way, although a
       fabric reset is specified to keep the core registers.
     - medium
     - Clear ``access`` with the core reset only, and keep the combined reset
       on the request synchronizer and ``request_seen``. An access that has
       reached the core is then carried out whole, and none is invented.
       This is the hazard of S4, one register further on.
     - Open. Not made in revision C1 either, because it changes what a
       fabric reset does to every core register, which revision C1 keeps as
       revision C's. The gate-level run with slow-corner delays that steps
       the fall of ``rst_fabric_n`` through the cycle of a write was not
       written.
   * - SC2
     - A core-register read that ``rst_fabric_n`` cuts in its wait states
       ends at once with OKAY, and ``HRDATA`` holds the data of the access
       before it, since the slave's read data register is not cleared. In
       simulation a cut read of ``STALL_COUNT_0`` returned 0x0064, the
       previous read's value, while the counter held 0x0089. The interface
       says only that nothing is carried out.
     - low
     - State the outcome under Resets. The cut read ends with OKAY and the
       previous access's data, which the master must discard.
     - the interface, Resets, states the outcome; revision C1's bench run
       ``stalls`` checks it on reads cut before and after the core carries
       them out (revision C's frozen bench does not)

The count-once rule in rows whose runs come late was read from the RTL only
and rests on the bench's exact counts. SC1 was found from static timing, and
no gate-level simulation of it was run.

Revision C1: clear on read
==========================

Revision C1 makes a read of ``STALL_COUNT_k`` return the count before its
cycle and leave only the stall of that cycle, by moving pins of revision C's
clear gates and using eight spare cells. It was checked against the plan of
revision C1's metal change (function, present netlist, logic with spare cells,
layout, timing and checks), revision C1's patch of the RTL and testbench, the
interface sections named above, and revision C's clear cones, cell places,
spare cells, final netlist and timing. The planned pin moves were applied to
each lane's netlist cone and proved equal to the next state of revision C1's
RTL for all 64 bits, and the RTL was simulated with resets in mid-access.

The following was found correct. With ``B_N`` of ``eco_c_cell263`` at logic 1
the gate gives exactly ``~access_address[1]``, the inverter on lane 2 gives
``eco_c_cell543`` the right polarity, and the gates whose pins move feed
nothing but their own lane's counter. Each lane has a true-polarity clear net
for the mux select (``eco_c_net240``, ``eco_c_net398``, ``eco_c_net542`` and
``eco_c_net704``). In simulation 400 reads spread over the four lanes, with
random stalls and reads of other registers between them, added up to every
stall, and a read in a stall cycle, a read at 0xFFFF, back-to-back reads and
the first access after each reset behave as the plan states. The spare muxes
lie within 125 um of the bit, its old next state and the stall flag in lanes 0
to 2, and about 245 um from the bit and the flag in lane 3. In revision C the
clear paths from the access registers have 1.44 to 3.69 ns
of setup slack and bit 0 at least 1.47 ns, and the added mux is estimated to
cost under 0.6 ns. Hold into bit 0 from the stall flag through the mux is
estimated at +0.27 ns in lane 0. The loads that stay on ``net30736`` and
``net30783`` have at least 0.33 ns of hold slack, against an estimated gain
of under 0.1 ns when the long branches of those nets are cut.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - Lane 0 counts 100 stalls and a read returns 0x0064. After 37 more
       stalls the core carries out the next read, which captures 0x0025 and
       clears the counter, and a 3 ns pulse on ``rst_fabric_n`` starts 1 ns
       after that edge. The master's read ends with OKAY and 0x0064 again
       (SC2), and the read after the reset returns 0. Software that adds up
       its reads has 200 for 137 stalls. In revision C the same case returns
       0x0064 and then 0x0089, so nothing is lost. The interface's claim that
       no access is lost, repeated or invented across a reset no longer holds.
     - medium
     - No fix in metal, because the core cannot know whether its answer
       reached the master. The interface must state under Resets and Stall
       counters that such a read loses the counts since that counter's
       previous read, so software discards its totals after a fabric reset.
     - revision C1's bench run ``stalls`` (reads cut by either reset, each
       checked for its response and the counts after it); the interface
       states the loss under Resets and Stall counters
   * - CR2
     - SC1 now applies to every read of ``STALL_COUNT_k``, which software
       polls, so a fabric reset meets a clearing access far more often than
       in revision C. A read of 0x0110 in lane 0 with the edge between the
       clear's arrival at bit 4 and at bit 8 leaves 0x0010, and its answer is
       lost as in CR1.
     - medium
     - The fix of SC1 is one pin in metal. ``RESET_B`` of
       ``u_register_file.access`` would move from the combined handshake
       reset to the core reset net (through a spare buffer), with the RTL
       patch to match. Not made, for the reason given under SC1, and listed
       as a hazard in the interface.
     - open, as SC1
   * - CR3
     - The interface still gives revision C's outcome. It lists the counters
       as cleared by a write, says that a write loses the stall of its cycle,
       both under Stall counters and Where requests meet, and names revision
       C alone as having them. In revision C1 a write in a stall cycle leaves
       1 and a read leaves only its own cycle's stall.
     - low
     - Done: the interface gives both revisions' outcomes in Registers,
       Stall counters and Where requests meet.
     - bench run ``stalls`` of revision C1, whose writes before, in and after
       the stall cycle expect 0, 1 and 1
   * - CR4
     - The plan places lane 3's clear gate near (1020, 1365) um, but
       ``eco_c_cell681`` stands at (843.84, 1171.80). A tie-high taken from
       the spares nearest the plan's place (expander 3, near (1060, 1391))
       lies about 435 um from the pin, against 240 um for the nearest spare
       inverter (expander 2, at (985, 1074)), which adds about 195 um of new
       wire across lane 3's band.
     - low
     - The patch step chooses each spare from the places of the pins and
       nets that it joins in revision C's database, not from a planned
       place (lane 3's tie-high is 239 um from its gate).
     - the patch step's list of each spare and its distance to its pins

Revision C1 has no routed layout yet, so its timing with real wiring, the
coupling of new wires onto the register file's read decode (+0.039 ns at
sign-off in revision C), the 5 ps clock-sink check and the antenna check were
not seen. The bench runs of revision C1's patch were read but not run, and
CR2, like SC1, rests on static timing. The layout that followed (revc1-01)
measured them: setup into the counters +0.22 to +0.31 ns on the flow's
extraction, sign-off's setup slack +0.039 ns as in revision C, every clock sink
of revision C within 0.6 ps of its arrival, and no antenna violation.

Revision D
==========

Revision D's section of the plan was reviewed before any layout of revision D,
against the requirements, revision D's limits, the rest of the plan, the
interface, revision C1's RTL and the kit's slow-corner Liberty files. D1 to D5
are the cases known before the review, and DR1 to DR12 are the faults it
found. The review's figures come from the released runs, from route-10's
final timing report on the flow's own extraction, or from the Liberty tables
(estimates).
No flow, testbench or sign-off run was made for the review itself. The first
layout, revd-01, came after it. It placed and routed revision C1's RTL at 6.25
ns unchanged, and every path that the plan had listed met, so revision D's RTL
stays revision C1's and the restructurings stay in the plan as fallbacks. A
finding is high when a limit or the function is missed, medium when a budget
is wrong but has room, and low when only a figure or its wording is wrong.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1, DR4
     - Only the period changes in a ``clk_core`` slack, so an endpoint under
       +0.75 ns of sign-off slack at 7.0 ns fails at 6.25 ns. Less 0.75 ns,
       the released runs put the register file's read decode at -0.711 ns,
       the run FIFO's ``read_bank`` loop at -0.386 ns, ``read_row`` to the
       byte clock gates at -0.502 ns and ``pix_ready`` to ``flushing`` at
       -0.075 ns. The flow's own reports read about 0.09 ns lower than
       sign-off (0.157 against 0.248 ns on route-10's worst endpoint), which
       the plan did not say.
     - high
     - The plan keeps 0.75 ns and adds the flow's 0.09 ns. No RTL change:
       revd-01 failed after route only on 2 of 20,043 endpoints in lane 1's
       run editor (-0.074 ns), small cells left slow by detailed routing. An
       ECO stage on the routed database repairs that.
     - revd-01, revd-02 and its ECO stage, sign-off of revision D
   * - DR9
     - The decode's +0.039 ns (revc1-01) is revision C's ECO wiring in a
       routed database. Revision A had it above +0.364 ns, so -0.711 ns was
       no prediction for a fresh layout.
     - low
     - No RTL change: revd-01 placed no register file endpoint under +0.3 ns.
     - revd-01, revd-02
   * - DR2
     - The one-hot bank removes only the bank compare. From ``read_row`` the
       path to the byte gates keeps the increment, the wrap compare, the row
       multiplexer and the line compare, 1.3 ns in 12 cells on route-10
       before any bank logic, so nothing took the 0.502 ns out.
     - high
     - No RTL change: in revd-01 the paths from ``read_row`` kept +0.098 ns
       or more placed and the view to the byte gates +0.175 ns or more, and
       all met after route. A registered one-hot line select stays the
       fallback.
     - revd-01, revd-02
   * - DR5
     - ``view_member`` and ``view_known`` still go through two rotations by
       ``read_bank`` and a five-deep OR chain, on the loop and on the
       ``read_row`` path, so the one-hot bank does not remove every decode.
     - medium
     - No RTL change: the ``read_bank`` group kept +0.106 ns on revd-01's
       placed database and met after route.
     - revd-01, revd-02
   * - D2, DR8
     - The offset path uses all six cycles (release-1.2), so the byte gates'
       enables can't move a cycle earlier without merging two stages. The
       plan preferred the gates to enable multiplexers, taking the gate
       clock's lead as 0.30 ns (estimate), where route-10 shows 0.636 ns and
       0.150 ns of gate setup, so the multiplexer would gain about 0.2 ns.
     - medium
     - No RTL change: the gates' paths kept +0.175 ns or more on revd-01's
       placed database and met after route, so the gates stay and no stage is
       added. Enable multiplexers at the 512 flops stay the fallback.
     - revision D's testbench (``latency`` at 6.25 ns), revd-01
   * - D3, DR7
     - ``pix_ready`` has 3.54 ns inside the block at 6.25 ns and used 3.62 ns
       in revision A, over 36 endpoints in four bands. Eight are the output
       and skid clock gates, whose clock pins lead the register mean by about
       0.67 ns (route-10), so they have about 2.7 ns.
     - high
     - No RTL change: revd-01 kept ``pix_ready`` to ``flushing`` at +0.282 ns
       placed, and it met after route. The plan gives the gates' budget apart.
     - revd-01, sign-off of revision D
   * - DR1
     - The core reset's release to lane 3's run FIFO
       (``u_core_reset.stage_second`` to ``read_bank[3]``, after about 30
       buffers) had +0.514 ns of recovery slack on route-10's extraction, so
       -0.236 ns at 6.25 ns, and the plan listed no recovery paths.
     - high
     - No RTL change: in revd-01's sign-off the recovery paths met
       (``u_core_reset.stage_second`` to ``u_output_stage.beat[3]`` at +0.557
       ns), because the flow's repair buffers the reset tree.
     - revd-01 (sign-off's slack check), revd-02
   * - DR6
     - The SRAM budgets took the macro clock lead at its nominal 0.30 ns, not
       at the worse end of its 50 ps tolerance. The two-port read then leaves 0.33 ns (about
       0.23 ns after clock OCV) and the SRAM inputs 5.12 ns (about 5.02 ns),
       not 0.38 and 5.17 ns.
     - medium
     - The plan gives both at the lead's worse end. There is room, so nothing
       else changes. revd-01's taps came 0.245 to 0.370 ns early, and its
       SRAM captures met after route.
     - revd-01, sign-off of revision D
   * - D4, DR3
     - The locked testbench runs the fabric clock at 10:7 of the core clock,
       so at 6.25 ns ``clk_fabric`` runs at 8.93 ns and a row carries 89.6
       words per lane, not 80. Its stall sweep starts on every seventh fabric
       cycle, a fixed phase only at 10:7. The plan relied on it.
     - high
     - Revision D's own testbench, a patched copy of the locked one, at 6.25
       / 10.0 ns with the sweep realigned to 5:8 (stall offset 8) and the
       ``d_words`` case. The locked testbench runs unchanged.
     - revision D's testbench, every run
   * - D5
     - A row at full rate lasts 1,600 ns at 160 MHz, 160 fabric beats, so the
       input carries at most 80 words per lane and row on average, not 89.
     - medium
     - None needed: the plan and the interface give 80. The ``workload``
       case uses about 9 words per lane and row, so the 31.9-pixel goal does
       not rest on the bound.
     - revision D's testbench, ``d_words`` (rows at and above 80 words)
   * - DR10
     - Sign-off bars the slew at registers' clock pins at 150 ps at the
       typical corner (129.6 ps in release-1.1.1). The plan gave only 0.9 ns
       on every net and 0.35 ns at SRAM pins, and revision D's tree is new.
     - low
     - The plan's budgets list the 150 ps with 129.6 ps beside it.
     - sign-off's clocks check of revision D
   * - DR11
     - The top bounds its raw reset path by 5.49 ns because the block used at
       most 1.50 ns of 7.0 ns (revision A). At 6.25 ns that leaves 4.75 ns,
       revision D's layout sets its own figure, and the integration notes
       said the reset pins need nothing from the top.
     - low
     - The integration notes say that the top bounds its part, 4.82 ns of
       the 6.25 ns, because revd-02's block part takes at most 1.42 ns.
     - revd-02, revision D's hand-off timing
   * - DR12
     - The interface gave five wait states for d of 1.25 ns or less, leaving
       out the acknowledge flop's clock-to-output (0.374 ns on route-10), its
       wire and the first synchronizer flop's setup (0.24 to 0.30 ns,
       estimate). At the slow corner d must be about 0.6 ns or less.
     - low
     - The interface gives the 1.25 ns as d plus that path and setup. Five or
       six wait states still stands.
     - revision D's testbench (core-register reads at 5:8)

The port table, the loop budget of 5.74 ns, the crossings at a 6.25 ns bound,
the six wait states at 7.0 ns, the die area, the 589 spare cells, the IR
estimate of 43.8 mW, the rate of 5.104 Gpixel/s and the SRAMs' clock limits
(0.4 ns minimum pulse width, no period limit) were found correct. The rows
whose fix rests on revd-01 close with revd-02, which adds the copied pins, the
spare cells and the ECO stage, and with sign-off of revision D.

Revision D keeps revision C1's RTL, so the reset hazards SC1, CR1 and CR2
apply to it exactly as to revision C1. They stay open, with the same fix and
reason, and revision D's own testbench runs the same reset cases at 6.25 /
10.0 ns.

Revision E
==========

Revision E's section of the plan was reviewed before its outline was fixed,
against the requirements, revision E's limits, the floorplan script and
settings, the released runs, the kit's macro LEFs and the first trial layout
of reve-01 (T1), whose figures the review measured where the plan only
estimated. E-1 to E-4 are the cases known before the review, and ER1 to ER8
are the faults it found. Severity is graded as for revision D.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Every released limits file holds a die-area goal of 3.371 mm2, and
       C1's and D's a frozen table of outline and pins, so a configuration
       that included one of them fails every run of a 2.78 mm2 outline.
     - high
     - Revision E's configuration includes its own locked limits (C1's
       timing, electrical and rate limits, a die-area goal of 2.69 to 2.87
       mm2, no frozen table) and no released revision's.
     - sign-off of revision E with ``--record`` (reve-02)
   * - E-2
     - At 4:3 the west column is about 213 um, 886 tracks on Metal2 and
       Metal4, so the 717 nets that place-12 counted across the lane 1 / lane
       2 boundary would take 81% of them, and the remap group would need
       about 820 um of height, across two band boundaries.
     - high
     - Trials start at 3:2, and every trial stayed there (a 326 um column).
       4:3 stays open only with a new band order, which no trial needed.
     - reve-01, crossings and congestion of each trial
   * - E-3
     - Halos (141,690 um2) and capped channels do not shrink with the
       outline, so the standard cells fill about 67% of what can be placed,
       unevenly: each lane region loses 25% of its area at 3:2.
     - medium
     - The outline is derived by region from the floorplan's own table
       before the first trial, and the plan gives that table.
     - region table of the floorplan (reve-01)
   * - E-4
     - The logic strip over a code buffer is 195 um at 4:3 and 175 um at
       3:2, ``pix_ready`` reaches lanes 0 and 3 over about 530 or 500 um, and
       the horizontal paths do not get shorter.
     - low
     - The plan gives the corrected figures.
     - the plan
   * - ER1
     - The remap group is 123,122 um2 at synthesis, not 103,000, and repair
       adds about 21%, so the 640 um box of T1 ends 75% full, and the lanes
       end at 71 to 76% against about 57% in revision A. T1's global route
       overflowed by one track inside the box.
     - medium
     - The box takes 660 um, the most that two bands give without crossing
       a third boundary (T2, 0.590 at the floorplan). Moving the register
       file's counters out of the group (T5) raised the crossings and left 22
       tracks of overflow, so the counters stay in it.
     - reve-01 (T1, T2, T5)
   * - ER2
     - T1 counted 583, 800 and 424 nets across the band boundaries in the
       column, not the plan's 378, 717 and 411, so 800 nets use about 76% of
       the column's usable tracks.
     - medium
     - The taller remap box of T2 cut them to 553, 759 and 430, and its
       global route after the clock tree had no overflow. The outline is
       fixed there.
     - reve-01 (T2), congestion picture of T2
   * - ER3
     - The pin script put ``rst_fabric_n`` at x 917 um and ``clk_fabric`` at
       424 um, east of the column, and the fabric reset synchronizer was
       placed at the column's south end, so the block's part of the 7.0 ns
       raw-reset bound grows from 1.51 ns (revision A) to 3.38 ns.
     - medium
     - Three trials moved the fabric pins over the column (T3, T4, T6). They
       cut the block's part to 1.77 to 2.22 ns, but the synchronizers stayed
       by ``rst_core_n`` and ``test_mode`` at the south end and the global
       route overflowed by 3 to 10 tracks. Revision E keeps T2's pins and
       gives the top its part of the bound in the integration notes. It is
       an integration figure, not a limit, and the bound is met with room.
     - reve-01, revision E's hand-off timing
   * - ER4
     - Neither ``make ci`` nor ``make signoff`` ran revision E.
     - medium
     - CI runs E's lock and design and its flow through global placement
       with the early check and the floorplan check, and ``make signoff``
       builds and signs off six revisions.
     - CI, release-1.4
   * - ER5
     - The margins differ (40.32 and 37.80 um), so the plan's 4:3 core gives
       a die of aspect 1.3264, outside the top's range.
     - low
     - The plan states the range for the die. The floorplan check holds the
       die's aspect between 4:3 and 3:2 and is seen to fail on a 4:3 bound
       (1.4856 read against at most 1.3333).
     - ``make revision-e-check-tests``
   * - ER6
     - The configuration had an empty ``[power]`` table, so sign-off would
       feed every TopMetal1 pin, and the integration notes carried the
       released die, pin places, feed points and reset share.
     - low
     - E's feed points are written into its configuration from its own DEF
       (434 VDD and 409 VSS crossings), and the make target fails when they
       differ. The integration notes have a section for revision E.
     - ``make revision-e-checks``, sign-off's ir check (reve-02)
   * - ER7
     - The plan expected about 0.75 ns more setup margin at 7.0 ns than in
       revd-01. T1's worst path after routing kept +0.120 ns, from lane 2's
       ``read_bank`` to an output-stage byte clock gate, whose clock leads
       the launch flop by 0.64 ns, as in revision A (+0.157 to +0.375 ns).
     - low
     - The plan names this class from the trials and counts on the ECO stage
       on the routed database for the last misses, as in revision D.
     - reve-02 and its ECO stage
   * - ER8
     - Revision E's work edits flow files that revisions A to D read (the
       floorplan, the design check, the routed-database repair script and
       the make files), so their content stamps change.
     - low
     - The edits land in their own commit, and the release run rebuilds A to
       D from a clean checkout and compares their DEFs with release 1.3's.
     - release-1.4

Also found correct: the outline (die 2,032.80 x 1,368.36 um, 2.782 mm2,
aspect 1.4856, starting utilization 0.6471), the limits' area band against
65%, the macro sizes and halos, the remap box inside bands 1 and 2 with its
east edge clear of the code buffers' halo, the pin pitches on every edge
(5.43 um on the north edge, 4.89 um on the east edge) with ``clk_core`` inside
the central channel, the 589 spare cells placed legally near their units, and
the clock, IR and hold-buffer margins.

Revision E keeps revision C1's RTL, so SC1, CR1 and CR2 apply to it exactly as
to revision C1 and stay open with the same fix and reason.

Steppings B1, C2, D1 and E1
===========================

The steppings' section of the plan was reviewed twice before any layout
change. The first reading, against the requirements, the released RTL of the
register file, AHB slave, reset synchronizers and stream steering, revision
C1's patch, the interface's "Resets" and the released runs, found X-1 to X-4.
The second review was made without any part in the logic, from the
requirements and the plan's section alone. It broke the handshake with cases
(each reset at each phase of an access, the shortest pulse, both
synchronizers' resolutions, scan and test mode) on small cycle models of its
own, and found R1 to R9. Severity is graded as for revision D.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X-1
     - Moving ``access`` alone onto the core reset leaves ``request_new`` and
       the copy gate's enable on the fabric reset. A fabric reset just before
       the copy edge lets ``access`` take 1 while the copy gate latches 0, so
       the previous access (a read of ``STALL_COUNT_0``) is carried out again
       and the new write is lost, and a reset of an idle handshake with both
       toggles at 1 can pulse ``request_new`` and repeat the last access.
     - high
     - The whole core end is on the core reset, and the fabric reset enters
       through the synchronous flush, which masks ``request_new`` for both
       ``access`` and the copy gate. The request synchronizer has one stage
       more than the flush path, and ``flush_delay`` holds the mask one cycle
       longer for the shortest pulse.
     - reset-phase bench run, ``handshake_resolutions``, gate-level reset
       run, structural check
   * - X-2
     - Moving the fabric end onto the fabric reset as a pin move lets the
       core's cleared ``acknowledge`` arrive in the same fabric edge as
       ``core_in_reset``, and the slave checks ``acknowledged`` first, so a
       core-register read straddling a core reset ends with OKAY and stale
       data. The stream steering's ``align_total`` and ``over_total`` add a
       sum formed from ``stream_rst_n`` flops.
     - high
     - The fabric end is on the fabric reset alone, with a third
       acknowledge stage, the core reset enters through
       ``core_in_reset_held``, which takes priority over ``acknowledged``. The
       discard totals stay open, with their outcome in the interface.
     - reset-phase bench run, ``handshake_resolutions``, structural check
       (open member listed)
   * - X-3
     - A check that flags "a combined-reset register feeding a core-reset
       register" fails the fixed handshake too, and a gate-level run through
       one write's access cycle sees only a repeat of the same write.
     - medium
     - The structural check works on sets of resets against a written list of
       accepted members and fails on each start's netlist. The gate-level
       run steps the fall through the copy cycle, the access cycle and an
       idle handshake after an access that changes state when repeated.
     - ``runs/reset-crossings.rst``, gate-level reset run
   * - X-4
     - The thinnest paths were put next to the moved pins, but B's, D's and
       E's worst paths lie elsewhere.
     - low
     - Each start's worst paths come from its own sign-off report, with the
       run editors' remap paths beside the register file added.
     - before-and-after table of each stepping's run record
   * - R1
     - The first access after a short fabric reset could be masked, and the
       bus would then wait for an acknowledge that never comes. With a second
       delay flop in the mask (an earlier draft) the first request from the
       fabric cleared the mask by about 1 ns.
     - medium
     - One delay flop on each side. The first request's toggle shows in the
       core 44 ns or more after the pin rises, and the mask has ended by 35 ns
       plus dF (31.25 ns plus dF in D1). The plan derives the margin.
     - the plan, reset-phase bench run (access in the first cycle after
       release), gate-level reset run (dF measured)
   * - R2
     - The core can copy a request for up to three core cycles after a
       fabric reset falls, where the released core stopped at once. If the
       held address or data changed in that time, the copy would take a
       mix.
     - medium
     - The held address, direction and data have no reset and load only on
       a new transfer. The interface states that the master starts no
       core-register transfer while ``rst_fabric_n`` is low, as AHB-Lite
       masters drive IDLE in reset.
     - the interface, structural check (held registers unreset)
   * - R3
     - A read whose acknowledge is already on its way when ``rst_core_n``
       falls can end with OKAY, against the interface's ERROR.
     - medium
     - The read data register has no reset, so such a read returns the
       value read before the reset, whole. The interface gives the case and
       its window.
     - the interface, reset-phase bench run
   * - R4
     - A runt pulse on a raw reset pin, shorter than the synchronizers'
       flops need, can clear one domain's synchronizer and not the other's,
       which repeats or invents an access.
     - medium
     - Not changed by a metal-only stepping, since each raw pin feeds a
       synchronizer in each domain. The interface and the integration notes
       require each pulse to last at least the flops' minimum pulse width.
     - the interface, the integration notes
   * - R5
     - The timing argument depends on the flush chain and on when a first
       stage can resolve late, and a bench with transport delays cannot show
       a first stage resolving late with its input far from the edge.
     - low
     - The plan gives the chain and the model: a capture comes one edge late
       only when its input changes inside the aperture, which the bench's
       swept delays reach at every edge.
     - the plan, ``handshake_resolutions``
   * - R6
     - The argument assumes dF at most dR and dR under a core period, which
       no timing report gives.
     - low
     - The gate-level run of each stepping measures both delays on the
       slow-corner delays of its layout.
     - gate-level reset run
   * - R7
     - Spare flops are left out of the scan chains, and scan leaves the
       toggles in any state.
     - low
     - The plan says so, the chains keep their lengths and the shift check
       runs through every chain, and the integration notes require both
       resets after test mode.
     - scan shift check of each stepping, the integration notes
   * - R8
     - The interface must give the new outcomes: an access cut by a fabric
       reset may still be carried out, the core counts as in reset for one
       more fabric cycle, and each direction takes one cycle more.
     - low
     - The interface has a section for the steppings.
     - the interface
   * - R9
     - The cell count of the mask and the equivalence method were not
       stated.
     - low
     - The plan lists the cells of each side, and each stepping's netlist is
       proved equal to its patched RTL (``eco/b1.patch``, ``eco/c2.patch``).
     - equivalence of each stepping

Also found correct: the fault analysis of the released design, an access that
the core copied is carried out whole under a fabric reset, the reset sets of
every moved flop, both resets alone at every phase of an access (idle with
both toggles at 1 and at 0, the copy cycle, the access cycle, the
acknowledge, the wait state) for pulses of 0.1 to 50 ns, both resets together
in either order, back-to-back accesses, long pulses, and the counts of new
flops and moved reset pins.

SC1 is fixed in B1, C2, D1 and E1 and stays open in A to E. CR1 stays in
every revision with stall counters, since the core cannot know whether the
master took the data.

Revision F
==========

The plan's section on revision F was read before any layout work, against
the requirements, the rest of the plan, the interface's "Resets", revision
C's spares, revision E, the steppings, the hand-off note's known limitations,
the stream steering's RTL, the accepted reset members and the runs
reset-crossings, reve-02, revc2-01 and reve1-01. Nothing was run for the
reading. It found F-1 to F-5, and the plan's section carries each fix.
Severity is graded as for revision D.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - A channel under band 0's code-buffer row for the south pins' nets
       does not shorten them. Revision E's core already starts 18.9 um above
       the die edge, so the pins were never under a blockage. ``scan_in[5]``
       at x 768.5 um runs east under the macro, up the central channel and
       back west to its input buffer above the macro row (117.6 fF on the
       flow's slow extraction, 118.0 fF on sign-off's), and E's view check
       reads it 11 to 16 ps off. A channel the full width of the row would
       raise lane 0's region density from 0.621 to 0.695, over the 0.68
       that E placed at.
     - medium
     - Only band 0's code buffer moves north, by its halo and two rows. The
       strip under it is only as wide as the macro, and each south pin's
       first cell is fixed directly over its pin before global placement.
       The floorplan check caps every port net's wire at 100 fF.
     - floorplan check with ``--port-net-spef`` and ``--port-cells``, its
       failing cases (revision E, a loaded port); hand-off view check on
       every pin
   * - F-2
     - Holding F's tree to E's latest sink and 0.6 ns of skew does not hold
       the ports. E's views count the port arcs from the mean register
       arrival (1.886 ns at sign-off), so a tree whose latest sink is at
       2.05 ns and whose mean is 1.70 ns passes while ``offset_*`` and
       ``pix_ready`` are captured 0.19 ns earlier. Nothing bounded the
       fabric ports or the raw resets' delay inside the block (3.66 ns of
       the 7.0 ns bound for ``rst_fabric_n`` in E).
     - high
     - Every Liberty port arc of F, both clocks and modes at three corners,
       within 0.1 ns of E's, and each raw reset's delay inside the block no
       larger than E's. The tree's bands are brought to E's band latency.
     - arc comparison of F's views with E's (``make revision-f-arc-compare``,
       with its failing cases), in the hand-off record
   * - F-3
     - A trial metal-only change on clocked spares cannot keep every sink
       within 1 ps. It still cuts the spares' tie nets and routes new D, Q
       and reset wires beside the spares' own leaf wires. In revc-02, with
       every other net held, coupling alone moved sinks by up to 10.7 ps, and
       a buf_2 leaf turns about 0.5 fF into 1 ps.
     - medium
     - Spare flops hang on leaves driven by a buf_8 or larger, with the
       leaves' wires double spaced and each D on a tie cell of its own. The
       trial's target is every sink within 5 ps, revision C's own figure.
     - spare check (``make revision-f-spare-check``) with its failing case;
       the trial's sink comparison in its run record
   * - F-4
     - With the discard counters on ``stream_rst_n`` they feed the slave's
       unreset ``read_data``, which the reset rule flags. If
       ``ALIGN_DISCARDS`` holds 0x0110 and ``rst_core_n`` falls 0.3 ns
       before the fabric edge that ends a read's address phase, bit 8 clears
       before that edge and bit 4 after it, and HRDATA returns 0x0010 with
       OKAY. "Reloaded before use" is no reason there, since the wrong value
       reaches the master.
     - medium
     - The counters' and ``align_state``'s edges into ``read_data`` are
       accepted members with that window, which the interface states.
     - the bench's core-reset and fabric-reset cases with counter reads
       after release; the structural check on F's netlists
   * - F-5
     - A cap of F's workload power at E's 39.3 mW has no requirement behind
       it, while the clocked spares alone add about 0.1 mW. IR drop is
       0.151% of a 2% budget.
     - low
     - Power is reported beside E's, with no cap beyond the limits.
     - the power figure in F's sign-off record

Revision F: run ends
====================

The plan's section "Run ends" was read against the requirements, the plan's
decoder, run FIFO, expander and latency sections and the interface's "Full
rate". Nothing was run for the reading. It found F-6 to F-15. F-7 stays open
in A, B, B1 and F, and F-6 where the new a0 lies 109 to 133 columns in
(H-3).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-6
     - After a row whose last groups hold a burst at the k + 32 limit, the
       decoder starts the next row only a few cycles ahead of the expander.
       A V code after a long H code over a reference with a burst of its own
       before the new a0 then waits for more reads than the output can cover,
       although every condition holds. The reading's own example, H(72, 7),
       V(0) after 32 edges in groups 0 to 7, gives 256 cycles when run; the
       case's rows 3 and 6, H(493), V(0), take 287 and 292.
     - high
     - The strided walk and the row start (the plan, "Strided walk" and
       "Row start after a burst"), in A, B and B1 since release 1.8 and in F
       since release 1.9.
     - rows 8 and 11 of ``make bench-v-wait-run-ends`` and ``make
       bench-v-wait`` (256 cycles); H-3 for nearer landings
   * - F-7
     - V(-32) codes over reference runs about 3 columns long leave a0 left of
       the entry behind the head, and H(1) then lands 12 entries back. The
       walk restarts 32 entries back, and the next V code waits for about 25
       reads.
     - high
     - Partly. The strided walk's far restart cuts each landing's cost from
       about 22 cycles to about 9. A history of the two entries passed before
       the one behind the head answered every shallow landing in simulation,
       but took A's outline to 0.547 and E's to 0.669, past their targets'
       0.01 (run mend-01).
     - row 5 of ``make bench-v-wait-run-ends`` and ``make bench-v-wait``
       (487 cycles), a listed miss
   * - F-8
     - At shift -8, a reference row with runs starting at columns 0 to 15
       and 24 makes a row of 17 V(0) codes ready only with its 16th code,
       after the expander could start it.
     - high
     - The interface counts the 15 runs out of view in the k + 32 condition,
       so the row falls outside the conditions.
     - the interface, "Full rate"
   * - F-9
     - The plan's bound of c / 8 + 33 reads leaves out the first run, up to 15
       runs in the guard columns and the two rows' different shifts. A
       reference at shift -8 with 15 guard runs and 43 edges in groups 0 to 10
       needs 60 reads before column 104.
     - medium
     - The interface counts runs out of view in the k + 32 condition, and the
       plan states about c / 8 + 33 reads, a few more across the shifts.
     - the plan
   * - F-10
     - Runs in the guard columns count in no group but take the decoder and
       the run FIFO a cycle each. After a row that ends in a burst and 16
       such runs, the next row starts about 16 cycles late. This holds in
       every revision.
     - high
     - The interface counts runs out of view in the k + 32 condition, as
       edges of the row's first or last group, so such rows fall outside the
       conditions.
     - the interface, "Full rate"
   * - F-11
     - The plan gave the run FIFO's depth as 32 in the units table and in
       "Rates", and 42 in the run FIFO's section. The RTL has 42.
     - medium
     - The plan gives 42 throughout, with the 37 that the k + 32 burst needs.
     - the plan
   * - F-12
     - The latency table plans five stages and a cycle of margin, while the
       bench measures six cycles in every row, and F adds a compare in the
       expander's stage.
     - medium
     - The compare runs beside the start compares in the same stage, and F's
       latency run measures 6 cycles in every row.
     - F's latency run
   * - F-13
     - The plan's floorplan figures for F came from the netlist without the
       change.
     - medium
     - The figures are those of revf-02.
     - the plan, revf-02
   * - F-14
     - The fault example said "an edge in every group", which needs 256
       edges against the 255-run limit, and gave 204 reads where the walk
       makes 205.
     - low
     - The example gives the edge columns and 205 reads.
     - the plan
   * - F-15
     - "A row becomes ready when a stored run ends at column 24 or later"
       could be read as the FIFO's newest run of any row.
     - low
     - The plan says one of the row's own stored runs; the ready flag is
       kept per queued row and stays set.
     - the plan

Strided walk and row start
==========================

The plan's sections "Strided walk" and "Row start after a burst" were read
against the requirements, the plan's decoder and rates and the interface's
"Full rate", and the changes were run in simulation on cases built for the
reading, with a check in a copy of the decoder that every entry taken into
the window is the next reference entry since the last restart. That check
stayed silent on every case and on 16 random seeds (about 2,400 lane rows)
and fired on a planted fault. Probes in flight at a row end, a far restart
near index 0, jumps into a short last block, a flush and a V code during
probing showed no fault, and the latency run gives 6 cycles in every row.
It found G-1 to G-3.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - Over a reference with an edge every 8 columns, a row of H(L), V(0)
       pairs with L from 32 to 96 takes 277 to 330 cycles, where F without
       the probes gives 256. Each H passes the four window entries, so the
       probes start, hold the sequential reads for four cycles, and the first
       probe already ends past a0.
     - high
     - Probes start only after an H code that lands 128 columns or more past
       the window's last entry; far restarts still probe. Every such row then
       takes 256 cycles.
     - simulation of the reading's rows; ``make bench-v-wait`` keeps its
       figures
   * - G-2
     - After a row that ends in other burst shapes at the k + 32 limit (three
       edges a group over 16 groups, two over 32, or two then four over 8
       each), the next row begins 5 or 6 cycles late whether it starts with a
       V code or an H code. The next row's first run is stored only as the
       row before reaches its last group, and the offset handshake then takes
       five cycles.
     - medium
     - In release 1.9 the next reference's first entry is read during the
       row, and the offset handshake counts a row as ready at the run editor
       (the plan, "Row start after a burst"). Every such row of the
       after_burst case begins in the next cycle. H-2 stays open.
     - ``make bench-after-burst``, ``make bench-after-burst-run-ends``
   * - G-3
     - The case generators count the k + 32 condition as the stall count
       does, dropping runs out of view, so they admit rows that the
       interface's count puts outside the conditions (full_rate_open row 30:
       32 by the generators' count, 48 by the interface's).
     - low
     - The after_burst generator counts runs out of view as the interface
       does and refuses three bad inputs (``--self-test``). The v_wait rows
       were recounted with the interface's count by a script outside the
       project (mend-01); the older generators still use the weaker count.
     - reading; ``make model-test``

Row start after a burst, release 1.9
====================================

The changes of release 1.9 (``eco/burst_start.patch`` and
``eco/unused_bits.patch``) were run in simulation on A's and F's RTL with the
whole testbench, the after_burst and after_burst_near cases and the v_wait
and full_rate_open cases. No reading of the plan was made for them. The runs
found H-1 to H-3.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - The first form of the change chose the capture register by the list
       that a read came out of. When the next reference's first entry and a
       reference entry were read in the same cycle, the window took the
       first entry in place of the reference entry, and nine of the
       testbench's runs failed on wrong regions.
     - high
     - The capture register of the current reference is always the one
       offered, since the other holds the next reference's first entry.
       Found and fixed before any layout.
     - ``make run-ends-bench``, ``make bench-f``
   * - H-2
     - After a row that ends in a burst at the k + 32 limit, a row that
       starts with two to four V codes begins up to 3 cycles after the row
       before (two V codes after each of the four shapes, three or four after
       two of them). Only the first reference entry is read ahead, and the
       others reach the window one a cycle from the row finish.
     - medium
     - None. Keeping more entries took A's outline past its target in
       release 1.8 (mend-01). The interface states the bound.
     - ``make bench-after-burst-near-run-ends``, a listed miss
   * - H-3
     - After such a row, H(a0), V(0) with a0 = 109 to 133 over a reference
       with a burst before a0 takes 260 cycles for 256 beats. The probes
       start in the cycle after the H code, each result comes three cycles
       after its read, and the walk then reads the block that holds a0 one
       entry a cycle, which the decoder's lead of about ten cycles does not
       cover.
     - medium
     - None laid out. Three attempts are in the run record mend-02, the best
       at 257 cycles in simulation.
     - ``make bench-after-burst-near-run-ends``, a listed miss

Head read, release 1.10
=======================

Release 1.9 carried two faults of the head read (the plan, "Row start after a
burst") that its testbench did not find: no case let a probe jump meet the
head read, and no case blanked the reference with the END that finished a
short row. Both give wrong region IDs in legal streams, and a wrong
reference can make legal V codes count as malformed; whether it can also stop
the output was not run here. ``eco/head_read.patch`` mends both in A, B, B1
and F. The head_read run was written for them and run on release 1.9's A,
where five of its six cases give wrong pixels, and on the mended A and F,
where all six pass. No reading of the plan was made for the change.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-4
     - The head read of the list being written was dropped when the next
       cycle restarted the reference walk, which a probe jump does with no
       store in the same cycle, but it was still counted as read. At the row
       finish the capture register, still holding the last entry read when
       that list was the reference, became the next reference's first entry.
       In the head_read case, lane 1's row 59 starts with region 77 where
       region 5 is specified (H(800), 14 codes H(1), V(0)).
     - high
     - The restart in the cycle after a read drops only reads of the
       reference, so the head read reaches its capture register.
     - ``make bench-head-read``, ``-run-ends``; ``-1-9`` must fail
   * - H-5
     - An END that finished a short row and blanked the reference in one
       cycle still queued the finished row's entry 0 behind the blank entry
       and read on from entry 1, so the next row's V code took a run of the
       finished row: region 24 from column 500 where region 0 is specified.
     - high
     - A new reference with no entries takes no head entry.
     - ``make bench-head-read``, ``-run-ends``; ``-1-9`` must fail
   * - H-6
     - The head_read cases sweep the head read's timing only by the number
       of H(1) codes, at three shifts, with both lists as the reference and
       the stream offered in every cycle; other stream timings (gaps in the
       stream, samples held back, ``pix_ready`` low) meet the head read only
       where the released cases happen to, and the two random streams run
       without gaps too.
     - low
     - None; listed as a weakness of the test.
     - reading
