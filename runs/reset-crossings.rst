============================================================
reset-crossings: reset-domain check of the released netlists
============================================================

The block has two raw resets, and every register is cleared by a set of them:
``{core}`` on ``core_rst_n``, ``{fabric}`` on ``fabric_rst_n``, ``{core,fabric}``
on ``core_handshake_rst_n`` and ``stream_rst_n``, and the empty set for
unreset registers and clock gates. The rule of the plan's section on the
steppings is that a register may feed only registers cleared by at least its
own set, the first stage of a synchronizer, or a macro whose contents every
reset of that set declares lost. ``scripts/reset_crossings.py`` applies it to
a flat netlist. It traces each ``RESET_B`` back to the reset ports through
logic and reset synchronizers, with ``test_mode`` and ``scan_en`` at 0, and
follows every register output forward through logic to data pins, clock-gate
enables and macro inputs. Each edge that breaks the rule is looked up in
``constraints/reset_members.tsv``, where every accepted member has a class
and a reason. The check fails on any edge that is not accepted, on a reset
pin it cannot trace, on a cell the Liberty files do not describe and on any
line of the netlist it cannot read.

On a start netlist the check must fail, and only on the handshake ends that
``constraints/reset_handshake_ends.tsv`` lists. ``make
reset-crossings-released`` runs it that way on the six released final
netlists, and ``make reset-crossings-ci`` on the synthesized and the stitched
netlist that CI builds from revision A's RTL (here with ``-o`` on both
netlists, so that make read the existing ones). Both passed, that is, every
netlist failed on its handshake ends and on nothing else::

    revision a: PASS: the check fails as expected, on 227 edges of 5 expected groups
    revision c1: PASS: the check fails as expected, on 291 edges of 5 expected groups
    scan_stitch: PASS: the check fails as expected, on 227 edges of 5 expected groups

Figures
=======

Every figure comes from these two make targets, run one netlist at a time on
one thread. The run time is the script's own, on the build machine.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers (flops, gates, macros)
     - ``{core}``
     - ``{fabric}``
     - ``{core,fabric}``
     - Unreset
     - Data edges
     - Flagged
     - Not accepted
     - Run time
   * - A, final
     - 9,843 (9,524, 307, 12)
     - 1,864
     - 45
     - 279
     - 7,655
     - 790,460
     - 130,328
     - 227
     - 10.7 s
   * - B, final
     - 9,843 (9,524, 307, 12)
     - 1,864
     - 45
     - 279
     - 7,655
     - 790,460
     - 130,328
     - 227
     - 10.6 s
   * - C, final
     - 9,949 (9,630, 307, 12)
     - 1,932
     - 45
     - 279
     - 7,655
     - 794,684
     - 130,456
     - 291
     - 11.1 s
   * - C1, final
     - 9,949 (9,630, 307, 12)
     - 1,932
     - 45
     - 279
     - 7,655
     - 794,620
     - 130,456
     - 291
     - 11.4 s
   * - D, final
     - 9,949 (9,630, 307, 12)
     - 1,932
     - 45
     - 279
     - 7,655
     - 794,928
     - 130,456
     - 291
     - 11.5 s
   * - E, final
     - 9,949 (9,630, 307, 12)
     - 1,932
     - 45
     - 279
     - 7,655
     - 794,816
     - 130,456
     - 291
     - 11.3 s
   * - A, synthesized (CI)
     - 9,843 (9,524, 307, 12)
     - 1,864
     - 45
     - 279
     - 7,655
     - 790,460
     - 130,328
     - 227
     - 10.4 s
   * - A, stitched (CI)
     - 9,843 (9,524, 307, 12)
     - 1,864
     - 45
     - 279
     - 7,655
     - 790,460
     - 130,328
     - 227
     - 10.8 s

Revisions C to E also hold 38 spare flops whose ``RESET_B`` is tied low. The
check counts them as held in reset and takes their outputs as constant 0. The
synthesized, stitched and routed netlists of A give the same sets and edges,
so buffering, scan stitching and hold repair change none of them. The
accepted edges split into the same classes in every revision, apart from the
64 edges from the stall counters to the read data in C to E:

.. list-table::
   :header-rows: 1

   * - Class
     - A and B
     - C, C1, D and E
   * - synchronizer first stage
     - 38
     - 38
   * - macro contents declared lost
     - 40
     - 40
   * - unreset register reloaded before use
     - 125,127
     - 125,191
   * - known member left open
     - 4,896
     - 4,896
   * - not accepted (handshake ends)
     - 227
     - 291

Members and their outcome
=========================

The not-accepted edges are the register handshake's two ends. At the core end,
``access`` feeds 85 core register bits in A and B (149 in C to E, with the
stall counters), the 32 read data bits and the 36 window and remap gates, and
``request_seen`` and the request synchronizer enable the copy gate. At the
fabric end, the acknowledge synchronizer and ``acknowledge_seen`` each feed
the slave's state, ``HREADYOUT`` and ``HRESP`` flops and its 32 read data
bits. A few lines of revision C1's report::

    u_register_file.access {core,fabric} -> u_register_file.stall_count[3][9]/D {core}
    u_register_file.request_seen {core,fabric} -> u_register_file.u_copy_gate.u_cell/GATE {}
    u_ahb_slave.acknowledge_seen {core,fabric} -> u_ahb_slave.state[0]/D {fabric}

.. list-table::
   :header-rows: 1

   * - Member
     - Class
     - Edges
     - What the ports show
     - Steppings
   * - Core handshake end on ``core_handshake_rst_n``
     - not accepted
     - 155 (A, B), 219 (C to E)
     - A fabric reset within about 1 ns before the core edge of an access can
       leave the written register neither old nor new (0x0110 left as
       0x0010), which the master sees at its next read. In C1, D and E a read
       of ``STALL_COUNT_k`` can clear a counter in part. A fabric reset just
       before the copy edge, or on an idle handshake with both toggles at 1,
       can carry out the previous access again (SC1 and X-1 of the design
       review).
     - fixed in B1, C2, D1 and E1
   * - Fabric handshake end on ``stream_rst_n``
     - not accepted
     - 72
     - A core reset in the wait states of a core-register read with both
       toggles at 1 can end the read with OKAY and stale ``HRDATA`` where the
       interface gives ERROR (X-2).
     - fixed in B1, C2, D1 and E1
   * - Stream steering's ``align_total`` and ``over_total`` (fabric reset
       alone), fed by the steering's state and the code buffers'
       ``write_ready`` on ``stream_rst_n``
     - known member left open
     - 4,896
     - A core reset that falls just before a ``clk_fabric`` edge at which
       words are discarded can leave ``ALIGN_DISCARDS`` or
       ``OVERLONG_DISCARDS`` at a count that is neither the old one nor the
       old one plus the discards. Pixels and the stream are not affected.
     - open in every revision
   * - The other domain's reset into the flush and ``core_in_reset``
       synchronizers, and the code buffers' Gray write pointers into the
       core's pointer synchronizers
     - synchronizer first stage
     - 38
     - Nothing. A fabric reset clears the write pointer in several bits at
       once, and the flush from the same reset clears the read side before a
       read issued from the changed pointer takes effect.
     - as released
   * - Code buffers' write and read ports, run lists
     - macro contents declared lost
     - 40
     - Nothing. Either reset empties the code buffers, and after a core reset
       the reference count is 0, so every list entry is written before it is
       read.
     - as released
   * - Unreset data registers and clock-gate latches of every module
     - unreset register reloaded before use
     - 125,127 (A, B), 125,191 (C to E)
     - Nothing. Each is used only under a valid flag, count or strobe that
       the same reset clears, and ``pix_data`` counts only while
       ``pix_valid`` is high.
     - as released

No other member looks like a fault. The check found no edge between the two
domains' own sets (``{core}`` into ``{fabric}`` or back) other than the two
reset synchronizers.

Steppings
=========

``make reset-crossings-steppings`` runs the check on the four steppings'
final netlists, and each passes, with every flagged edge an accepted member
(commit e47897b, on the layouts of revb1-01, revc2-01, revd1-01 and
reve1-01)::

    stepping b1: PASS: every flagged edge is an accepted member
    stepping e1: PASS: every flagged edge is an accepted member

Three rows of the member list match nothing on the released netlists and are
there for the steppings: the request and acknowledge toggles, which keep the
combined reset, into the synchronizers that the steppings put on one reset,
and the copy gate's enable from core-reset registers.
``tests/cases/reset_crossings/stepping_fix.v`` holds both fixed ends with the
design's reset network, and the check passes on it. CI synthesizes B1's RTL
and the check passes on that netlist too (``make reset-crossings-stepping-ci``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``{core}``
     - ``{fabric}``
     - ``{core,fabric}``
     - Data edges
     - Flagged
     - Not accepted
   * - B1, final
     - 1,870
     - 50
     - 272
     - 790,550
     - 130,313
     - 0
   * - C2, final
     - 1,938
     - 50
     - 272
     - 794,710
     - 130,377
     - 0
   * - D1, final
     - 1,938
     - 50
     - 272
     - 795,018
     - 130,377
     - 0
   * - E1, final
     - 1,938
     - 50
     - 272
     - 794,906
     - 130,377
     - 0

Against the starts, seven registers leave ``{core,fabric}``: the request
synchronizer, ``request_seen`` and ``access`` for ``{core}``, and the
acknowledge synchronizer and ``acknowledge_seen`` for ``{fabric}``, and the
four new flops join their own domain's set. The stream steering's totals stay
open with the same 4,896 edges.

What was not checked
====================

The check is structural. It does not time the windows above, and it does not
show that the flush mask covers the cleared toggle in every resolution of the
synchronizers, which the steppings' bench and gate-level runs must show. The
classes and reasons of the accepted members rest on reading revision A's and
C1's RTL, not on simulation. The rows of the unreset class accept any edge
from a register of the right set into a module's unreset registers, so a new
unreset register in those modules is accepted without review. The interface's
Resets section does not yet give the outcome of the steering's totals, which
the member list points to. ``make reset-crossings-tests`` shows the check
failing on a combined-reset register that feeds a core-reset register, a cell
the library does not know, reset pins that reach an undriven net or a data
port, a cut-off netlist, and the expected-failure mode given a stray or a
missing edge.
