Page limit, larger commands and the setup margin
================================================

Runs 21 to 24 rebuild the block after the last RTL changes, which each have a
reason from a review or a failing test, on the outline fixed at RTL freeze
(297.54 x 198.72 um core, commit 342be19).

RTL changes
-----------

The bench of 0b92518 added two checks to the features run, and both failed on
the frozen RTL, as review findings R25 and R26 say::

    FREE_PAGES at least 0 in 265 samples of its data phase
    SQE slot 27 of the larger command on tag 5 fetched while the larger
    command on tag 3 was at the drive (its CQE not yet taken)

Commit ed1b6fb gives a waiting drive address its tag's first page at once,
and a second page only while pages are free beyond what the oldest waiting
tag needs, as the plan's data flow has it. Commit 936c10c ends the larger
command's turn only once the CQE of its last part has been taken. The
features run then read FREE_PAGES at least 10 in its 265 samples, and no
larger command's SQE was fetched early.

Commit 67a7a08 draws the workload's commands from the seed before any other
process draws, so the workload no longer changes with the block's timing. Its
seed-1 workload of 467 KB then measured 584.0 MB/s on the RTL of 936c10c, below
the 585 MB/s goal. A 104-sector write ran alone with a 121-link-cycle
turnaround per chunk while 22 tags waited, because the drive's read address
for that write's next chunk held the whole read channel, SQE fetches
included, while the host filled other tags' pages. Commit 5884854 has the
page scan visit the waiting chunk's page every other cycle, so the host fills
it first. The figures below are the workload's link_mbps at seed 1 of the
bench of each column, and the minimum over seeds 1 to 6 of the bench before
67a7a08, whose workload still followed the block's timing.

========================= ========== ========== ==========
Workload                  dcb2f23    936c10c    5884854
========================= ========== ========== ==========
Committed bench, seed 1   589.2      584.0      591.0
40 commands, minimum      --         588.1      586.5
120 commands, minimum     --         584.9      588.0
200 commands, minimum     --         581.8      587.5
========================= ========== ========== ==========

The dcb2f23 column is the bench of run 20. The minimums were measured on the
bench before 67a7a08 and are not the same command mixes as the committed
workload.

Layout
------

Each run is ``make final`` of the commit named. Run 21 takes the RTL of
936c10c. Run 22 adds 5884854, and its routed slack fell to +34.3 ps on the
scheduler's page states (``u_sched.pg_state[6][1]`` to ``pg_state[5][1]``,
23 cells, with 42 ps of clock skew against it). The kit update's 12% more
wire capacitance cost the ECO about 14 ps of setup slack on the layout of run
17, and the repair after the clock tree stopped at 10 ps of margin. Commit
26c9a35 sets that margin to 50 ps (run 23).

====================== ========== ========== ==========
Figure                 Run 21     Run 22     Run 23
====================== ========== ========== ==========
Commit                 936c10c    b440f69    26c9a35
Synthesized cells      58,898     59,883     59,883
Setup, flow (ps)       +121.6     +34.3      +154.3
Hold, flow (ps)        +14.7      +19.3      +18.0
Overflow (gcell edges) 36         58         21
DRC                    0          0          0
Cell area (um2)        12,240     12,403     12,261
====================== ========== ========== ==========

Sign-off's timing of run 23 (``--only`` slack, clocks, electrical, sdc,
constrained, corners, parasitics, exceptions, all passing) read +153.8 ps of
setup at SS, +16.2 ps of hold at FF, 36.9 ps of clock skew and 36.0 ps of
clock slew. Run 21 passed every layout group of sign-off (23 checks, with the
bench left out) at +132.8 ps and +13.0 ps.

The floorplan check held the routed DEF to the placed layout's allowance of 6
points over the 52% target, and run 21's 58.3% failed it, against 58.0% in run
20. The clock tree and the scan chains' hold buffers (about 15,700) add about
three points after placement (55.2% placed, 58.3% routed in run 21), so
commit e8faf5e gives the routed DEF its own allowance of 8 points and also
holds the core to the outline fixed at RTL freeze. Run 23 is at 58.3%.

Runs 21 to 23 were built with six threads, and run 23 with eight from the
floorplan on. Rebuilding run 23's placement and clock tree with six threads
gave the same placed DEF and the same slack report.

Chain ends
----------

The architecture ends no scan chain on a synchronizer's first stage. The
stitching script moved such a flop away from a chain's end only when a buffer
or nothing stood between it and the other domain's flop, and the
synchronizers reset synchronously, so a gate stands ahead of each first
stage. Run 23's chain 0 ended on ``u_rx_fifo.u_wr_ptr_sync.meta[0]``. Commit
c498878 searches back through four levels of logic, and in run 24 chain 0 ends
on ``u_rx_fifo.rd_bin[3]``. Run 24 has 12,419 um2 of cells (58.6% of the
core) and 37 overflowing gcell edges at global route, and its routed slack in
the flow's report is +159.2 ps at SS and +17.1 ps of hold at FF.

Whole sign-off
--------------

Run 25 is ``make signoff`` in a fresh clone of commit 32169ce with an empty
build folder, on six threads. It rebuilt the layout of run 24 (the final DEF
is the same file) and took 87 minutes. The sign-off figures had been recorded
from run 24's layout beforehand (commit 32169ce), and the record check passed::

    PASS  bench        16 of 16 items passed, 418 s
    PASS  slack        42 of 42 items passed, 620 s
    PASS  ir           2 of 2 items passed, 1518 s
    PASS  gatesim      22 of 22 items passed, 1633 s
    PASS  mutants      2 of 2 items passed, 2256 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco test: 87 banned cells before, 0 after
    make signoff: every step ran; see the sign-off verdicts above

================================ ============ ============
Figure                           Frozen       ECO
================================ ============ ============
Setup at SS (ps)                 +167.6       +160.6
Hold, worst (ps)                 +16.3        +13.0
Clock skew, clk_core (ps)        44.2         48.3
Clock slew at TT (ps)            35.6         36.7
Static IR drop, VDD              2.59%        2.59%
Power (mW)                       114.6        114.8
Bench runs together (s)          29.6         --
================================ ============ ============

The latency (6 core cycles), four-state reset, scan shift (8 chains), Vt mix
(1.9% SLVT) and floorplan checks passed on the final netlist and layout, and
the hand-off check passed on both sets of views. The bench's workload gave
591.0 MB/s, and its eleven runs took 29.6 s while the other checks ran.
