Output port buffers
===================

Runs 39 to 41 trace the timing models' minimum period of ``clk_core``, which
stood above the block's own figure in run 36 (``19_routed_hold.rst``), to
three scan outputs whose buffers also drove logic inside the block, and
rebuild the frozen RTL with each output buffer driving its port alone. The
outline, floorplan and placement are those of run 26, and the placed DEF is
the same file as run 35's.

Cause
-----

Run 36's slow model gave ``clk_core`` a minimum period of 1033.8 ps, while a
timing session of the same layout, database, parasitics and constraints gave
923.4 ps (the period less the worst register path's slack of 187.6 ps). The
other two clocks agreed to the picosecond. Leaving out derates, clock
reconvergence pessimism, the uncertainty, the case analysis on ``scan_mode``
or the path exceptions with ``-to`` changed the session's figure but never
closed the gap.

A search by halves over the 12,899 launch pins of ``clk_core`` found one
launch pin, ``u_tag_ctx.job_sectors[3]``, whose paths, once cut, brought the
model's figure down to the session's. That flop ends scan chain 1. Its output
reached ``scan_out[1]`` through a ``BUFx2`` buffer that the clock tree stage
had put on the bare port, and the same buffer also drove the flop's functional
load. ``scan_out[0]`` (ten functional loads, the receive FIFO's read pointer)
and ``scan_out[6]`` (two, the receive FIFO's storage) were built the same way.
The other five scan outputs had buffers of the placement's repair that drive
the port alone.

The model is characterized up to the largest load of its tables, 92.16 fF at
each output. With that load on the scan outputs, the session's minimum
period of ``clk_core`` rose from 923.4 to 1056.8 ps, so the load outside the
block was slowing paths inside it: a scan output routed far at the chip top
would have cut into the block's own setup margin, which sign-off, at 4 fF
per output, could not see.

The stage's buffer insertion puts the new buffer after the net's driver and
hands it every load of the net, the port and the logic alike.

Fix
---

Commit 09ecc03 changes the clock tree stage, ``flow/cts.tcl``: after it
buffers a bare output port, the net's other loads go back to the buffer's
input net, so the buffer drives the port alone. It moved 13 loads at
``scan_out[0]``, ``[1]`` and ``[6]``. Commit 9987e65 adds the rule to the
floorplan check of the routed layout: each output port, unless tied to a
constant, has a buffer or inverter that drives it and nothing else. On run
35's final layout it fails::

    FAIL: 3 of 233 output ports share their driver or lack a buffer: scan_out[0] (BUFx3_ASAP7_75t_SL, 10 other loads), scan_out[1] (BUFx2_ASAP7_75t_R, 1 other loads), scan_out[6] (BUFx2_ASAP7_75t_L, 2 other loads)

and on run 39's it passes::

    ok:   each of 233 output ports has a buffer or inverter that drives it alone

Results
-------

Run 39 is ``make final`` of 09ecc03 in a working build on six threads. Before
the tree stage's setup repair the worst slack was -34.3 ps instead of -50.3
ps, on the same end (``u_rx_fifo.rd_data[33]``, in the receive FIFO whose
read pointer and storage had shared two of the buffers). From there the
repair took a different course. In run 35
it had rebuilt part of the scheduler's page state logic while mending nearby
ends, which left the path from ``u_sched.pg_state[7][1]`` to
``u_sched.pg_state[1][1]`` at +211.5 ps once routed. Run 39's repair met its
50 ps margin without touching that logic, and the path reads +102.2 ps once
routed, the worst of the layout. The routed stage repaired hold as in run 35
(90 cells in the functional mode, 1 in the shift mode), and a timing session
of the final layout found every input at 10 ps or more at both corners.

The timing session's minimum period of ``clk_core`` on run 39's layout and
the slow model written from it now agree, at 1008.8 ps. The model's margin
below the 1.111 ns period thus grows from 77 to 102 ps, though the block's
own worst slack falls from 187.6 to 102.2 ps.

Run 40 is ``signoff --record`` on run 39's layout (lock, design, bench,
placement, exceptions, constrained, sdc, slack, power, size and routing) for
the frozen block, and the same for the kit-update ECO after ``make eco``. All
eleven checks passed for each. At the new kit the ECO found no banned cell,
but its electrical repair found one net with too slow a transition into a
reset pin, the core reset's path from ``rst_core_n`` to its synchronizer,
and mended it with one buffer and one resized buffer. On run 35's layout it
had changed no cell.

Whole sign-off
--------------

Run 41 is ``make signoff`` in a fresh clone of commit 84a20a4 with an empty
build folder, on six threads. It rebuilt run 39's layout (the final DEF is the
same file), took 106 minutes, and the record check passed against the figures
of run 40::

    PASS  slack        42 of 42 items passed, 589 s
    PASS  ir           2 of 2 items passed, 2149 s
    PASS  drc          3 of 3 items passed, 2620 s
    PASS  mutants      2 of 2 items passed, 2813 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ok:   each of 233 output ports has a buffer or inverter that drives it alone
    ok:   minimum period of clk_core: 570.5 ps fast, 1008.8 ps slow
    PASS  frozen       11 of 11 items passed, 375 s
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco test: 93 banned cells before, 0 after
    make signoff: every step ran; see the sign-off verdicts above

=================================== ============== ==============
Figure                              Run 38         Run 41
=================================== ============== ==============
Sign-off setup / hold (ps)          +202.1 / +2.4  +116.7 / +2.6
Worst setup path at SS              ``u_tag_ctx``  ``u_sched``
                                    ``.scan_tag``  ``.pg_state``
Shift setup at SS (ps)              +551.4         +476.3
ECO setup / hold (ps)               +193.7 / +3.0  +108.2 / +2.6
ECO cells changed                   0              2
Model minimum period, clk_core,     1033.8 / 525.5 1008.8 / 570.5
slow / fast (ps)
Clock skew, clk_core (ps)           32.6           34.5
Clock slew at typical (ps)          37.4           39.9
Port skew (ps)                      18.6           19.9
IR drop, VDD / VSS                  2.59% / 2.36%  2.59% / 2.36%
SLVT share of instances             2.5%           2.1%
Cells, routed                       74,104         74,173
Power (mW)                          114.46         114.46
Bench, frozen / ECO (s)             33.5 / --      30.1 / 35.7
Whole run (minutes)                 111            106
=================================== ============== ==============

The worst setup path, ``u_sched.pg_state[7][1]`` to
``u_sched.pg_state[1][1]``, is the one that run 39's flow named. The worst
hold at FF, +2.6 ps in both modes, is again a scan input between flops
(``u_prp_builder.prp_wr_data[98]`` to
``u_axi_slave.u_w_buffer.out_data[109]``). The slow and fast models' minimum
periods of ``clk_core`` now equal those of a timing session of the same layout
at each corner (1008.83 and 570.47 ps). The fast figure rose from 525.5 ps
because the worst register path of ``clk_core`` at the fast corner lost 45 ps
with the layout (+585.5 ps on run 35's layout, +540.5 ps on run 39's, in the
fast session); on run 35's layout too the fast session and the fast model had
agreed. The mutants, coverage, gate-level simulation, latency (6 core cycles),
IR drop and the workload's 590.9 MB/s are as in run 38.