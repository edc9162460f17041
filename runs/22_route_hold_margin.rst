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
where the capturing flop sits behind a clock gate. The flow's timing read at
least +10.1 ps on every end, so on this end sign-off's timing reads 2.8 ps
less than the flow's. The fifteen worst ends in sign-off's hold report at FF
lie between +7.3 and +10.2 ps.
The margin left at sign-off, 7.3 ps beyond the uncertainty, is what a flat
chip top can take from the block's ends before any of them misses.
