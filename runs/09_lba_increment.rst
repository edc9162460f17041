Placement target met after the LBA increment
============================================

Run 11 is a clean export of commit 6c2f8db, built with ``make place
check-place check-floorplan congestion cts route final``. Since run 10 the
context unit increments the upper half of a part's LBA beside the low add
(commit 515ae02), so the carry step after it only picks the incremented or
the plain base. Run 10's three failing endpoints at placement were that carry
chain, which synthesis had built as a ripple of about 25 OR gates after the
carry flop's fanout.

Placement
---------

========================================== ============ ============
Figure                                     Run 10       Run 11
========================================== ============ ============
Cells after synthesis                      59,044       58,781
Registers                                  14,804       14,724
Worst slack, ``clk_core`` (ps)             -63.0        +23.0
Worst ``clk_core`` endpoint                job_lba[47]  pending[7]
Failing endpoints                          3            0
Worst slack, crossing bounds (ps)          +473.3       +432.3
Utilization after placement                55.2%        55.2%
========================================== ============ ============

The placed design now meets the target of -55 ps with 78 ps to spare, and no
endpoint fails. The worst ``clk_core`` path ends in the completion
aggregator's pending bitmap (``u_cpl_agg.pending[7]``).

Clock tree, route and final layout
----------------------------------

=========================================== ========== ==========
Figure                                      Run 10     Run 11
=========================================== ========== ==========
Setup, slow, after the tree (ps)            +65.9      +36.0
Hold, fast, after the tree (ps)             +14.9      +15.0
Hold buffers of the tree stage, both modes   9,813      10,698
Skew among ``clk_core`` registers, SS (ps)  29.8       23.2
Overflowing gcell edges after global route  17         34
Setup, slow, global route (ps)              +50.0      +117.3
Detailed route violations                   0          0
Setup, slow, extracted (ps)                 +68.3      +140.2
Hold, slow, extracted (ps)                  +26.5      +30.0
Hold, fast, extracted (ps)                  +9.7       +10.6
Cells (no taps or fillers)                  80,641     81,509
Design area, cells, taps and macros (um2)   33,883     33,977
=========================================== ========== ==========

The global route of this netlist leaves 34 gcell edges over the adjusted
capacity, twice run 10's count. Of these, 31 lie at the south end of the
staging array, where the channels meet the core's edge, and 2 in the trunk.
Detailed route still closes with no violation. A trial on the same tree with
a soft placement blockage over the last 10 um of each channel at the core's
north and south edges brought the count down to 18, but the placement then
missed by 108.2 ps, so the blockage was not kept.

Sign-off's slack, clocks and electrical checks pass on run 11's final
layout (15 minutes on six cores)::

    PASS  electrical   13 of 13 items passed, 253 s
    PASS  slack        42 of 42 items passed, 254 s
    PASS  clocks       22 of 22 items passed, 872 s
    figures: period_ns=1.111 setup_slack_ns=0.15557 hold_slack_ns=0.008946

Setup meets with 155.6 ps at SS in the functional mode and hold with 8.9 ps
at FF in both modes. The clock skew is 30.6 ps, the port skew 10.5 ps and the
worst clock pin slew at typical 35.4 ps.

What was not checked: equivalence of the routed netlist, the scan shift
simulation and the sign-off checks other than slack, clocks and electrical
were not run on run 11.
