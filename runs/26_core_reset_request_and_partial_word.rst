Core reset beside an APB request, and the receiver's partial word
=================================================================

Two defects of the RTL were shown at the ports, each against a rule of the
Masonry-SNB interface. Both were among the behaviours that the README listed
as found by reading the RTL. They are mended in one change set (commit
2d3dc16), each with a bench check that fails on the RTL of commit 62ebdec and
passes on the mended RTL. The layout was built once from the new RTL (run
60), the kit-update ECO script was mended for a placement fault that this
layout showed (commit 781d5f0, run 61), and the whole sign-off ran again on
that layout (run 62).

Defects and mends
-----------------

A GO or FLUSH written just before a core reset was carried out after it
(interface, APB registers: a register write takes effect at the edge that
raises PREADY; Resets, ``rst_core_n``: a mailbox FIS not yet sent is dropped,
and GO and FLUSH_BUSY clear without an interrupt). ``snb_apb_regs`` raised
``a_req`` at that edge and held it until it saw ``a_ack``, whatever the
core's reset did. The core reset clears the core's synchronizer of
``a_req``, so the core, once out of reset, saw the held request afresh and
carried it out: the host received the mailbox FIS after GO had cleared, and
a flush SQE and its doorbell reached the drive before CORE_READY, where the
drive's read of the SQ slot got SLVERR. A request that the core acknowledged
just before the reset was carried out a second time if the reset cleared
``a_ack`` before the APB side saw it. Every operation of the channel (commit,
error clear, mailbox release, page control and page accesses) took that
path. The APB side now drops ``a_req`` while its synchronizer shows the core
in reset, and an ``MBX_PAGE_DATA`` access that waits for the core ends with
PSLVERR once its request is dropped. The synchronizer shows the reset within
three APB cycles and ``a_req`` falls one cycle later, at most 40 ns after the
reset input falls, before the 47 ns minimum core reset ends. The interface's
APB and Minimum length sections and the specification's Resets section now
say so.

A short host Data FIS into the lent page kept DWORDs of an earlier frame
after its end (interface, Mailbox: the DWORDs after its end in its last
16-byte word read 0). ``snb_fis_rx`` kept its partly filled 16-byte word
(``lanes``) when a frame was abandoned, by a link reset or by a queued data
phase that closed under a Data FIS, and the next frame's last word took the
stale lanes above its last DWORD. Each frame now clears the partial word at
its start, which covers every way of abandoning a frame.

Bench checks
------------

Both checks sit in listed runs, so the sign-off bench, gate-level simulation
and mutants run them.

=========================== ============ ==========================================
Check                        Run          On commit 62ebdec's RTL
=========================== ============ ==========================================
Core reset 0.3 to 53 ns      reset_sweep  ``core reset 0.3 ns into a mailbox GO:
after a GO, FLUSH, COMMIT                 FIS a8a3965f reached the host 65.2 ns
or MBX_PAGE_DATA access                   after rst_core_n rose``, ``core reset
takes effect, in 1.7 ns                   0.3 ns into a FLUSH: doorbell offered
steps                                     10.2 ns after rst_core_n rose``; 30
                                          errors, each at a step up to 8.8 ns
Short host Data FIS (1 to 3  mailbox      ``1-DWORD host Data FIS after one cut by
DWORDs) into the lent page                a link reset at DWORD 23: DWORD 1 reads
after one cut by a link                   36c3bc15, expected 00000000``, ``1-DWORD
reset (12 cases) or by an                 host Data FIS after a queued one cut by
abort of its queued data                  an abort near DWORD 29: DWORD 1 reads
phase (4 cases)                           19959f43, expected 00000000``; 6 errors
=========================== ============ ==========================================

The failures above were seen with the bench of commit 91c6e95 on the RTL of
62ebdec (``reset_sweep`` with the sign-off run's arguments, ``mailbox`` with
seed 1). A copy of 62ebdec's receiver that clears the partial word only at
a link reset still fails the two abort cases, so the abort route is checked
apart from the link-reset route. After each core reset the sweep checks that
no mailbox FIS reaches the host after ``rst_core_n`` rises, that no doorbell
is offered and no SQE is read, that GO, MBX_TX_BUSY and FLUSH_BUSY read 0,
and that IRQ_STATUS holds no event but MBX_TX_DONE or FLUSH_DONE for a
request finished before the reset. The page accesses and commits in the sweep
pass on both RTLs: each page access ended (with PSLVERR up to 17.3 ns, served
after that), and after each commit CORE_READY returned with the whole set of
bases.

The bench's monitor of ``db_value`` after a core reset misfired once on the
mended RTL: a flush's doorbell rose 0.1 ns before the reset fell, no core
edge saw ``db_valid`` high, and the monitor, still armed from the previous
reset, read the doorbell's value at the first edge in reset. It now also
counts a rise of ``db_valid`` outside reset as a doorbell, which accepts only
a doorbell cut by the reset.

The two runs' simulated end times grew from 131.9 to 171.2 us
(``reset_sweep``) and from 187.6 to 229.6 us (``mailbox``), 81.3 us in all.

Layout
------

Run 60 built the layout from the mended RTL with ``make final`` of commit
2d3dc16 in a clean clone, in about 10 minutes, and ran ``make signoff
SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`` on it at commit 921028f.
The outline, macros and pins did not move. The frozen block gave ``SIGNOFF
PASS masonry_snb: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, and the project checks, the floorplan check, ``make
huge`` and the hand-off check passed. Its kit-update ECO failed the frozen
check, as the next section describes, and the run was stopped in the ECO's
sign-off.

=========================== ==================== ====================
Figure                      Run 59 (RTL 3839540) Run 60 (RTL 2d3dc16)
=========================== ==================== ====================
Cells after synthesis       59,353               59,571
Cells placed and routed     75,524               77,866
Setup, SS, functional (ps)  +104.4               +108.4
Hold, FF (ps)               +7.6                 +3.9
Setup, SS, shift (ps)       +474.0               +298.0
Placement HPWL (um)         888,513              1,048,389
Routed wire (um)            975,322              1,163,305
Overflow after route repair 31                   11
Detailed route violations   0                    0
Clock skew, clk_core (ps)   30.1                 30.3
Insertion, clk_core SS (ps) 293                  310
Static IR drop, VDD         2.59%                2.59%
Power, workload at TT (mW)  114.39               114.96
=========================== ==================== ====================

The placement changed more than two small RTL changes would explain. The
flow's macro placement step runs after the project's own macro script, and
for this netlist it added soft blockages of its default 10 um halo around all
20 macros, which it had not done for the earlier netlist::

    [WARNING MPL-0106] Wires would crowd the die, so cells keep off the fixed
    macros by their halos, up to 10.0 um, and fill 52.1 % of the free rows
    instead of 31.7 %.

Global placement then reported 52.3% utilization of the free area against
32.0% before, the channels between the staging macros stayed empty (see
``doc/layout_placed.png``), and the placed wire length rose by 18%. The
project's own halo is 2.16 um, and the floorplan check still finds each of
those halos free. Every target is still met, and the route overflow fell
from 31 to 11 gcell edges. The worst setup end moved to the AXI read queue
(``s_axi_rready`` to ``u_axi_slave.u_r_queue.out_data[37]``), and the worst
hold end to the scan input of a configuration register
(``u_fis_tx.word_queue[0][35]`` to ``u_apb_core.cfg_prp_base[34]``, SI),
at +3.9 ps at FF. The routed hold repair works to a 10 ps margin in the
flow's own timing, and the flow's final report read +7.8 ps at worst, on an
AXI input. Setting the flow's macro halo
to the project's would give the channels back to the placer. That change
was not made, because it changes the floorplan settings, which this change
set does not touch.

Kit-update ECO
--------------

Run 60's kit-update ECO failed its sign-off's frozen check::

    FAIL  frozen       10 of 11 items passed, 306 s
            fail placement: 1 changes: hold16711 (was 265.68 123.39 MX, is 264.546 122.85 MX)

The hold repair had grown ``hold16711``, the first legalization moved it, and
the script took the resize back to the frozen size and origin. The second
round's legalization left unlocked every cell that any round had changed, so
it moved the taken-back cell, now at its frozen size, to make room for a new
buffer, and the check for moved resizes no longer counted it as resized.
Each legalization now locks every cell at its frozen size that was not swapped
for a banned one (``flow/eco.tcl``, commit 781d5f0).

Run 61 is the ECO of commit 781d5f0 on run 60's layout: ``make eco``, then
``signoff run signoff/masonry_snb_eco.toml --only frozen`` in a folder of its
own (11 of 11 items passed), then ``make eco-signoff
ECO_SIGNOFF_ARGS=--record``, ``make handoff-eco`` and ``make eco-test``. The
frozen layout held no banned instance. At the updated kit the flow's worst
hold at the fast corner read +8.9 ps, under the ECO's 10 ps margin. The
repair added 16 hold buffers and resized 4 cells in place, after taking back
5 resizes that did not fit on their frozen sites (4 in the first round, 1 in
the second), and rerouted 45 nets. The flow then read +10.1 ps hold and
+92.5 ps setup. Sign-off with the updated kit read setup +95.6 ps at SS and
hold +2.8 ps at FF, on another configuration register's scan input
(``u_fis_tx.word_queue[1][30]`` to ``u_apb_core.cfg_sq_base[16]``, SI), and
gave ``SIGNOFF PASS masonry_snb_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``. Its scan, Vt and floorplan checks and its
hand-off check passed, and ``make eco-test`` seeded 94 banned cells, all of
which the ECO swapped.

Sign-off
--------

Run 62 is ``make signoff`` at commit f90f243, which holds the renewed
figures, on run 60's layout and run 61's ECO, without ``--record``. The
frozen block gave ``SIGNOFF PASS masonry_snb: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults`` and the ECO ``SIGNOFF PASS
masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, the record check passing at both levels. Every project check,
``make huge``, the floorplan checks and both hand-off checks passed, and
``make eco-test`` saw all 94 seeded banned cells swapped. With the two new
checks the frozen sign-off covered 99.29% of lines and 97.27% of branches
(99.29% and 97.26% in run 59), caught 29 of 30 and 18 of 20 mutants in the
locked draw, as before, and the eleven bench runs took 27.9 s. The continuous
integration script passed at commit 91c6e95 in about 15 minutes and at
781d5f0 in 11 minutes, with an empty HOME.

Not checked
-----------

The two checks were seen to fail on the RTL of commit 62ebdec and to pass on
2d3dc16, and the receiver's mend was replaced in a scratch copy by a clear at
the link reset alone, which failed the abort cases. The APB side's mend was
not taken apart. On the old RTL the sweep fails only for resets up to 8.8 ns
after the request takes effect, so its later steps pass on both RTLs.

The sweep holds each core reset for exactly 47 ns, so the margin of the APB
side's 40 ns against the shortest reset is shown by reasoning, not by a
shorter reset. Of a page access in flight it checks only that the access
ends; whether a served write landed, or what a served read returned, is not
stated by the interface and not checked. Error clears, mailbox releases and
MBX_PAGE_CTRL writes in flight at a core reset are not swept, and a whole
frame that ends while ``rst_core_n`` is low is logged but not judged (none
did). On the receiver side, a 3-DWORD short frame can only show old page
content, not a stale lane, and the size of the partial word left by a cut is
inferred from the cut point, not seen. The bench's host keeps the link
statuses it owes across a core reset, although the interface says a link
layer drops them.

The three behaviours that the README still lists as found by reading the
RTL were not changed and have no test.
