Scan input hold margin
======================

Runs 29 and 30 rebuild the frozen RTL with the scan inputs between flops
repaired to a hold margin of their own, on the outline and placement of
run 26.

Cause
-----

Run 28 held 18,086 hold buffers in 88,228 placed cells. The repair after the
tree inserted 15,678 of them in one pass, at the margin of 25 ps that run 17
had set for a port path (``s_axi_wdata[86]``, whose routed slack had fallen
below the flow's estimate), and stopped at its buffer limit::

    [INFO RSZ-0046] Found 14794 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15678 hold buffers.

The shift mode's repair then added 1,650 and the global route stage 668. Most
of these endpoints are scan inputs, each driven straight from the previous
flop of its chain. Rebuilding run 28's tree from its placement and timing the
14,805 scan inputs between flops at FF before the hold repair gave a median
slack of +15.8 ps:

=================== ======= ======= ======= ======= ======= =======
Slack below (ps)    0       5       10      15      20      25
=================== ======= ======= ======= ======= ======= =======
Scan inputs at FF   300     873     2,171   6,457   10,973  12,712
=================== ======= ======= ======= ======= ======= =======

The same inputs timed on run 28's routed and extracted layout lost little from
the tree stage's estimate. Of those that the tree stage had left within 7 ps
of the margin (25 to 32 ps), none lost more than 6.9 ps, and 1% lost more
than 3.6 ps. The larger losses, up to 29 ps, were all on inputs estimated at
32 ps or more, which still ended above 19 ps. A port path is different,
because the tree stage's placement parasitics overrate its long wire (see
below).

Fix
---

Commit 645e1d6 repairs hold in two passes wherever the flow repairs it. The
scan inputs between flops are first left out, and every other endpoint is
repaired to 25 ps. The scan inputs are then repaired to 15 ps
(``SCAN_HOLD_SLACK_MARGIN``). The first flop of each chain takes its scan input
from a port and stays in the first pass. ``flow/scan_inputs.tcl`` finds the
inputs from the stitching script's chain order. The global route stage
leaves the scan inputs out of its own repair, which has a single margin, and
repairs them to 15 ps after it, with the new buffers placed and routed
incrementally. The temporary exceptions are removed before any slack is
reported or any SDC is written, and the written SDC files hold the same five
false paths as run 28's.

Results
-------

Run 29 is ``make final`` of 645e1d6 on six threads in the working build. Its
floorplan and placement equal run 26's (placed -38.3 ps on the same
endpoint). A second ``make final`` after a comment change in the settings
rebuilt the same final DEF, byte for byte. The sign-off figures are those of
``signoff --record`` on run 29's layout (slack, routing, power, size,
placement, sdc, constrained, exceptions, design and bench all passing).

=================================== ================ ================
Figure                              Run 28           Run 29
=================================== ================ ================
Hold buffers, tree stage            15,768           10,898
Hold buffers, shift mode            1,650            50
Hold buffers, global route          668              1,073
Hold buffers in all                 18,086           12,021
Placed cells after the tree         85,929           81,059
Cells, routed                       88,228           82,225
Cell area, routed (um2)             12,350           11,871
Utilization, routed                 58.5%            57.7%
Overflow at global route (edges)    15               5
Routed setup, flow (ps)             +158.8           +173.2
Routed hold, flow (ps)              +14.2            +8.2
Sign-off setup at SS (ps)           +164.9           +186.6
Sign-off hold, functional, FF (ps)  +14.1            +9.2
Sign-off hold, shift, FF (ps)       +6.6             +4.6
Wire length (um)                    997,352          992,537
Power (mW)                          114.45           114.44
=================================== ================ ================

The functional mode's worst hold at FF is a port path, ``s_axi_wdata[75]`` to
``u_axi_slave.u_w_buffer.spare[92]`` (+9.2 ps), repaired at 25 ps as before.
At SS the functional mode's worst hold is now a scan input between flops
(+27.4 ps). Power hardly changes, because the macros take 97.8 mW of the
114.4 mW.

The shift mode's worst hold is, as in run 28, the path from ``scan_in[3]`` to
the first flop of chain 3, whose margin class did not change. After the tree
the flow read it at +52.3 ps with placement parasitics, and on the routed
layout at +4.3 ps (sign-off +4.6 ps). The port buffer fell from 44.3 to
30.2 ps and the wire to the flop from 45.6 to 16.0 ps once routed. Only the
shift mode times this path, and the global route stage repairs in the
functional mode, so nothing repairs it after the tree. It stays a weakness of
the flow.

An earlier trial of the same fix that took every scan input into the second
pass, the chains' first flops included, read +2.4 ps at that path in sign-off,
and led to keeping those eight inputs at the ports' margin.

Run 29 left DRC, LVS, IR drop, clocks, gate-level simulation and the ECO
unchecked. Run 30 checks them all.

Whole sign-off
--------------

Run 30 is ``make signoff`` in a fresh clone of commit e8ecfdc with an empty
build folder, on six threads, with the bench check of the completions run
added in 99e3e9d. It rebuilt the layout of run 29 (the final DEF is the same
file), took 106 minutes, and the record check passed against the figures
recorded from run 29::

    PASS  slack        42 of 42 items passed, 576 s
    PASS  bench        16 of 16 items passed, 1280 s
    PASS  ir           2 of 2 items passed, 1782 s
    PASS  gatesim      22 of 22 items passed, 2122 s
    PASS  mutants      2 of 2 items passed, 2895 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 243 s
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco test: 96 banned cells before, 0 after
    make signoff: every step ran; see the sign-off verdicts above

=================================== ============== ==============
Figure                              Run 28         Run 30
=================================== ============== ==============
Clock skew, clk_core (ps)           35.4           36.6
Clock slew at typical (ps)          39.8           39.8
Port skew (ps)                      21.2           22.5
IR drop, VDD / VSS                  2.59% / 2.35%  2.59% / 2.35%
SLVT share of instances             1.3%           2.3%
Bench, frozen / ECO (s)             29.1 / 25.9    35.7 / 37.5
ECO setup / hold (ps)               +153.2 / +9.6  +182.0 / +6.2
Model session hold, no driver (ps)  +1.8           -6.0
=================================== ============== ==============

The SLVT share rises because the hold buffers left out are RVT cells. In the
frozen layout no cell is banned by the kit update, but the ECO's design repair
at the new kit's wire capacitance buffered one net that it judged open to
coupling from switching neighbours (one buffer added, one cell resized), and
routed it again. In run 28 the ECO had changed nothing.

The fast timing model's session, which times the block without a driving
cell at the inputs, reads -6.0 ps from ``s_axi_wdata[75]`` to
``u_axi_slave.u_w_buffer.spare[92]``, whose flop is clocked 29 ps after the
port's reference register. With the BUFx2 driver that sign-off assumes, the
path meets with 9.2 ps. The integration notes give the condition for the
chip top.

The bench check read 35.7 s, against 29.1 s in run 28. Run alone on an idle
host after run 30, the bench check read 34.3 s with this bench and 36.8 s with
run 28's, so the time follows the host and not the new check.
