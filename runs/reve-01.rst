===================================================================
reve-01: revision E's outline from placement and global-route trials
===================================================================

reve-01 fixed revision E's outline. Every trial takes revision C1's RTL,
synthesized at 7.0 ns with the B stepping's constraints (44,135 cells), in a
3:2 core of 1,992.48 x 1,330.56 um (die 2,032.80 x 1,368.36 um, 2.782 mm2,
aspect 1.4856, starting utilization 0.6471), with the released band order and
macro row, a 326.37 um west column, pins from the interface's list
(``flow/interface_pins.tcl``) and revision C's spare clusters from the first
legalization. Each was taken through the whole flow to a routed database,
since a layout here takes about four minutes on 8 threads, but was judged at
placement and global route. The trials ran in build folders of their own;
T2 is the committed settings of f73f07f.

Why 3:2, before any trial, is given in *Care-area decompressor: plan*,
"Revision E". The floorplan's region table at T2:

======  =====  ==========  ================  ===========  =======
Region  Cells  Area (um2)  Box (um)          Usable (um2)  Density
======  =====  ==========  ================  ===========  =======
remap   6,258  123,122     316.4 x 660.0     208,804      0.590
lane 0  8,680  186,134     1,606.1 x 332.6   299,865      0.621
lane 1  8,691  186,105     1,606.1 x 332.6   299,865      0.621
lane 2  8,721  186,390     1,606.1 x 332.6   299,865      0.622
lane 3  8,781  186,802     1,606.1 x 332.6   315,521      0.592
free    2,992  66,013      rest of the core  271,686      0.243
======  =====  ==========  ================  ===========  =======

T1 had the remap box at 640 um (202,477 um2 usable, 0.608), and T5 moved the
register file's counters to the free logic (remap 5,401 cells, 107,108 um2,
0.513; free 82,022 um2, 0.302). The lanes are the same in every trial.

Trials
======

Placed WNS is from the repair and detailed placement stage, with ideal clocks
and global-route estimates. Overflow is the global route after the clock tree
with the flow's layer adjustments, total tracks over capacity. Crossings are
the nets whose routes cross each band boundary inside the west column, on the
placed database (lane 0 / 1, 1 / 2, 2 / 3). The raw reset figure is the
block's part of the 7.0 ns bound for ``rst_fabric_n``, on the flow's
extraction of the routed database (after the ECO stage, except T1's, read
before it).

====  ==============================================  ===========  ========  ===============  ==============  =========
Trial Change                                          Placed WNS   Overflow  Crossings        After ECO       Reset part
====  ==============================================  ===========  ========  ===============  ==============  =========
T1    remap box 640 um, placement density 0.68        +0.389 ns    2         583 / 800 / 424  +0.168 ns       3.38 ns
T2    remap box 660 um                                +0.191 ns    0         553 / 759 / 430  +0.173 ns       3.68 ns
T3    T2, ``clk_fabric``, ``rst_fabric_n`` at the     +0.379 ns    3         562 / 750 / 518  +0.123 ns       1.77 ns
      west end of the north edge
T4    T2, both at the column's middle, north groups   +0.125 ns    10        530 / 792 / 451  +0.151 ns       2.22 ns
      at 2.11 um pitch
T5    T3, register file's counters out of the remap   +0.310 ns    22        672 / 835 / 455  +0.155 ns       not read
      group
T6    T3, ``test_mode`` and ``rst_core_n`` beside     +0.409 ns    4         565 / 776 / 424  +0.151 ns       2.62 ns
      ``clk_core``
T7    T2, scan port buffers put at their pins         +0.191 ns    0         553 / 759 / 430  +0.173 ns       not read
T8    T2, reset, test and scan pins under the west    +0.580 ns    22        553 / 825 / 350  +0.161 ns       4.76 ns
      column
====  ==============================================  ===========  ========  ===============  ==============  =========

Every trial routed with no router marker, and every ECO stage ended with hold
at +0.024 ns or more.

T1's global route overflowed by one track inside the remap box (usage 17 of
16 at x 158 to 166 um, y 749 to 756 um, ``u_register_file.g_remap[15]`` among
the nets) and at a code buffer's west edge. The box was at 0.608 of its
usable area at the floorplan and would end about 0.75 full after repair, so
T2 gave it 660 um, the most that two bands allow: it clears the lane 0 / 1
and lane 2 / 3 boundaries by 2.64 um. T2 placed and routed with no overflow
(two gcells in the box at full capacity, 22 of 22 and 21 of 22 tracks), and
the outline was fixed there.

The design review found that T1's pins put ``rst_fabric_n`` at x 917 um and
the fabric reset synchronizer at the column's south end, so the block took
3.38 ns of the raw reset's 7.0 ns bound (3.68 ns in T2), against 1.51 ns in
revision A. T3,
T4 and T6 moved the fabric pins over the column. The block's part fell to
1.77 to 2.62 ns, but the synchronizers stayed at the south end, where
``rst_core_n`` and ``test_mode`` pull them (each domain's reset also resets
the other's crossing logic), and every one of these global routes
overflowed, by 3 to 10 tracks, in the remap box and at lane 3's code buffer.
T5 tried the review's other fix for the box, the register file's event and
row counters out of the remap group. The group fell to 0.513, but the
counters' wires to the lanes and to the read multiplexer raised the
crossings, and it overflowed by 22 tracks at the box's east edge and beside
lane 1's code buffer. T2's pins and groups stay, and the integration notes
give the top its part of the reset bound.

T7 and T8 came after reve-02's hand-off, whose view check missed on
``scan_in[5]``. That pin lies under band 0's code buffer, as do 12 other
south pins of T2, so its net runs round the macro to its input buffer above
the macro row (130 fF on sign-off's extraction). T7 put the scan ports'
buffers at their pins before legalization, and the legalizer moved each back
above the macro row, since no row lies under it: the layout came out as T2's.
T8 put the reset, test and scan pins under the west column. The buffer of
``scan_in[5]`` then stood at its pin and placed timing gained 0.39 ns, but
the global route overflowed by 22 tracks in the column's south half and
beside lane 1's code buffer, and with ``rst_core_n`` and ``test_mode`` in the
column's south-west corner the fabric reset took 4.76 ns of its bound. T2
stays, and the view check's miss stands (the hand-off note).

.. image:: ../doc/images/revision_e_congestion.png
   :width: 420
   :alt: T2's cell density with the gcells at full capacity, after global route

The picture is ``make revision-e-global-route`` on T2: cell density after
global route, the macros in grey, and the two gcells at full capacity in red.

Not run
=======

No 4:3 trial was made, because the column's remap group would not fit in two
bands there (the plan). T3 to T8 were not signed off, and the reset part of
T5 and T7 was not read.
