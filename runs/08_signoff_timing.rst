Sign-off timing on the routed layout
====================================

Run 9's final layout was the first that sign-off could time. Its slack,
clocks and electrical checks were run on it in the export's own folder
(``signoff run signoff/masonry_snb.toml --only slack,clocks,electrical``,
16 minutes on six cores). Run 10 is a clean export of commit fe08583, which
mends what they found, built and checked the same way.

What sign-off found
-------------------

The functional mode met setup and hold at every corner, and the clocks check
passed. Two faults were left, both from the scan ports::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: s_axi_rready, scan_in[0], scan_in[1], scan_in[2], scan_in[6] and 2 more
    fail hold/shift/SS: -0.063446 ns (at least 0), scan_in[0] to u_status_fifo.rd_gray[2]$_SDFF_PP0_/SI; 4 of 32302 endpoints miss

The flow buffers the ports before placement, and scan stitching later wires
each ``scan_in`` straight to the first flop of its chain. In the shift mode
the tester's scan input arrives at the registers' mean clock arrival, and the
first flop of chain 0 is clocked 57 ps after the flop that stands for that
mean, with only 15 ps of wire between the port and its scan input. The
functional constraints take the hold check off the scan inputs, so the flow's
hold repair never saw these paths.

The tree stage now buffers every port whose net reaches a cell other than a
buffer (nine were found, tied ports aside), and a second session reads the
shift mode's constraints on the built tree and repairs its hold at both
corners::

    worst slack min -52.2
    [INFO RSZ-0032] Inserted 109 hold buffers.
    worst slack min 14.8

Before and after
----------------

================================================= ========== ==========
Figure                                            Run 9      Run 10
================================================= ========== ==========
Setup, func, SS (ps)                              +117.7     +78.5
Hold, func, SS / TT / FF (ps)                     +31.7      +32.2
                                                  +18.2      +19.8
                                                  +6.1       +6.6
Hold, shift, SS / TT / FF (ps)                    -63.4      +17.5
                                                  -47.3      +11.2
                                                  -38.6      +3.7
Clock skew, sign-off (ps)                         32.5       33.6
Port skew, sign-off (ps)                          10.4       12.9
Clock slew at typical, worst clock pin (ps)       36.0       36.1
Ports with no buffer                              7          0
Flow: setup, slow, extracted (ps)                 +104.0     +68.3
Flow: hold, fast, extracted (ps)                  +8.0       +9.7
Flow: gcell edges over capacity at global route   22         17
Detailed route violations                         0          0
Cells (no taps or fillers)                        80,483     80,641
================================================= ========== ==========

On run 10 the three checks pass every item; each fails only on its pending
row, which says that the flow stops at placement::

    fail pending/*: nothing fails under the pending row masonry_snb:slack: remove the row
    figures: period_ns=1.111 setup_slack_ns=0.078538 hold_slack_ns=0.003652

Those three rows are removed. In both runs the worst setup path is the
crossing bound from ``u_apb_regs.a_op[2]`` to ``u_apb_core.a_rdata[16]`` (one
core period, clock latency ignored), whose slack fell by about 40 ps with the
new placement of the cells on it and still meets with 78.5 ps. The clock slew at typical (36 ps) is within the 60 ps that sign-off
allows, as the tree's aim of 50 ps at the slow corner intended. Shift-mode
hold at the fast corner is left with 3.7 ps.

What was not checked: the other sign-off checks (routing, DRC, LVS, power,
IR drop, equivalence and the rest) were not run on either layout.
