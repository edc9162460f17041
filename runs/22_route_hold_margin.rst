Hold margin of the routed layout
================================

Runs 42 to 45 raise the margin to which the routed layout's hold is repaired,
at every end between registers, from 3 to 10 ps beyond the 10 ps hold
uncertainty, the margin that the inputs already had. The RTL, outline,
floorplan, placement and clock tree are those of run 41: the floorplan, placed
and clock tree DEFs of run 43 are the same files as run 41's.

Reason
------

In run 41 sign-off read +2.6 ps as the worst hold at FF in both modes, on a
scan input between two flops, because the routed layout was repaired to 3 ps
beyond the uncertainty. That margin covered the difference between the
flow's extraction and sign-off's (0.5 ps in run 41), and nothing more. A chip
top that times the block flat, with its own extraction and its own clock
arrival at the block's clock ports, can read hold inside a block a few
picoseconds worse than the block alone, and an end that the block leaves at
+2.6 ps would then miss. The inputs had been repaired to 10 ps for the same
reason since run 32 (``18_input_hold.rst``).

Run 42: the margin tried on run 41's layout
-------------------------------------------

Run 42 runs the route stage's hold repair (``flow/route_hold.tcl``), in the
functional and then the shift mode, on a copy of run 41's routed and filled
database, at margins of 8 and 10 ps for the ends between registers, with
everything else as in commit 738db07. Each takes about a minute on four
threads, detailed routing of the touched nets included, with no violation.

=================================== ========= ========= =========
Margin between registers (ps)       3 (run 41) 8        10
=================================== ========= ========= =========
Ends under the margin, FF, before   5         460       1,207
Cells added or resized, func        90        555       1,322
Nets rerouted, func                 159       1,089     2,622
Cells added or resized, shift       1         1         2
Worst hold after, FF (ps)           +3.1      +8.1      +10.1
Worst setup after, SS (ps)          +102.2    +102.2    +102.2
=================================== ========= ========= =========

Setup did not move. The 10 ps margin was taken, so that every end of the
block keeps the inputs' margin.

Run 43: the flow at commit a876347
----------------------------------

Commit a876347 sets ``ROUTE_HOLD_SLACK_MARGIN`` to 10 in ``flow/config.mk``,
and the ECO's hold margin to the same 10 ps, since the ECO repairs the ends
that the updated kit takes under the frozen layout's margin. Run 43 is
``make final`` in a working build that held run 39's synthesis; every stage
from the floorplan on ran again (4 minutes on six threads), because each
stage's inputs include ``flow/config.mk``.

The floorplan, placed and clock tree DEFs are the same files as run 41's, and
global routing again left 4 gcell edges over the adjusted capacity. The hold
repair of the routed layout gave the figures of run 42 at 10 ps: 1,207 ends
under the margin at FF, 1,322 cells added or resized, 2,622 nets rerouted
with no violation, and a worst hold of +10.1 ps at FF after the shift mode's
pass. The final report reads setup +102.2 ps at SS and hold +10.1 ps at FF
(+25.0 ps at SS), with a cell area of 11,324 um2. The routed core's
utilization is 56.7% (56.6% in run 41), and ``make check-floorplan`` on the
routed layout passes.

Run 44: sign-off's figures recorded
-----------------------------------

Run 44 records sign-off's figures from run 43's layout for the frozen block
(lock, design, bench, placement, exceptions, constrained, sdc, slack, power,
size and routing, 23 minutes) and for the kit-update ECO.

=================================== ============== ==============
Figure                              Run 40 (run 39 Run 44 (run 43
                                    layout)        layout)
=================================== ============== ==============
Sign-off setup, SS (ps)             +116.7         +116.7
Sign-off hold, FF (ps)              +2.6           +7.3
Sign-off hold, SS / TT (ps)         --             +22.1 / +15.1
Cell area (um2)                     11,234.2       11,323.6
Wire length (um)                    988,177        988,675
Power (mW)                          114.46         114.47
ECO setup / hold (ps)               +108.2 / +2.6  +108.1 / +7.0
ECO cells changed                   2              18
=================================== ============== ==============

At the updated kit the ECO mends the core reset's net with one buffer and
one resized cell, as in run 41, and now also the 12 ends that the kit's
larger wire capacitance takes under 10 ps of hold (worst +9.3 ps at FF), with
13 hold buffers and 3 resized cells. Its own timing reads +10.1 ps at FF
after the repair.

The worst hold at FF, +7.3 ps in both modes, is again a flop's output into
the scan input of the next flop in its chain
(``u_xbar.fis_ret_data[60]`` to ``u_xbar.g_bank[1].u_bank.u_ram.rdata[23]``),
where the capturing flop sits behind a clock gate. The flow's timing of the
final database and parasitics reads +11.2 ps on this end (its worst end is at
+10.1 ps). In sign-off's timing the data arrive 0.3 ps later than in the
flow's, and the clock reaches the capturing flop 4.3 ps later, so the
difference lies in the delays of the clock tree's buffers, which each timing
computes from its own extraction; their loads differ by a few percent
between the two. The fifteen worst ends in sign-off's hold
report at FF lie between +7.3 and +10.2 ps.
The margin left at sign-off, 7.3 ps beyond the uncertainty, is what a flat
chip top can take from the block's ends before any of them misses.

Run 45: the whole sign-off
--------------------------

Run 45 is ``make signoff`` in a fresh clone of commit eb2187d with an empty
build folder, on six threads. It took 114 minutes. Its final DEF is the same
file as run 43's. The verdicts and the project's checks, from its log:

.. code-block:: text

    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    XCHECK PASS: no control output unknown after reset
    SCAN PASS: 8 chains shifted, reset sequence clean
    vt-mix: passed, SLVT 2.0% is within 35%
    latency: write completion took 6 core cycles
    floorplan check: passed
    ok:   minimum period of clk_core: 570.5 ps fast, 1008.8 ps slow
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco test: 93 banned cells before, 0 after
    make signoff: every step ran; see the sign-off verdicts above

=================================== ============== ==============
Figure                              Run 41         Run 45
=================================== ============== ==============
Sign-off setup / hold (ps)          +116.7 / +2.6  +116.7 / +7.3
Shift setup / hold (ps)             +476.3 / +2.6  +476.4 / +7.3
ECO setup / hold (ps)               +108.2 / +2.6  +108.1 / +7.0
ECO cells changed                   2              18
Model minimum period, clk_core,     1008.8 / 570.5 1008.8 / 570.5
slow / fast (ps)
Fast model session's worst hold     +3.1           +10.1
(ps)
Clock skew, clk_core (ps)           34.5           34.6
Clock slew at typical (ps)          39.9           39.8
Port skew (ps)                      19.9           20.0
IR drop, VDD / VSS                  2.59% / 2.36%  2.59% / 2.36%
SLVT share of instances             2.1%           2.0%
Cells, routed                       74,173         75,395
Utilization of the routed core      56.6%          56.7%
Power (mW)                          114.46         114.47
Bench, frozen / ECO (s)             30.1 / 35.7    30.3 / 32.4
Whole run (minutes)                 106            114
=================================== ============== ==============

The worst ends are those of run 44. The timing models' minimum periods of
``clk_link`` and ``clk_apb`` rose by 0.1 ps, to 1591.3 and 1570.3 ps at the
slow corner, and a timing session of run 45's database gives the same
figures for all three clocks at both corners as the models do. Coverage
(98.96% of lines, 96.50% of branches), the mutants (28 of 30 and 18 of 20
caught, with the same four survivors as run 41), gate-level simulation (88
of 88 runs) and the workload's 590.9 MB/s are those of run 41, since the RTL
and bench did not change.
