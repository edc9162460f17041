Hold repair on the routed layout
================================

Runs 34 and 35 rebuild the frozen RTL with hold repaired on the routed and
extracted layout at every end, so that the repairs before routing no longer
carry large margins. The outline, floorplan and placement are those of
run 26.

Cause
-----

Run 33's layout held 12,050 hold buffers in 82,254 cells, about one cell in
seven. The stages that added them were:

=================================== ========== ==========
Repair                              Ends       Buffers
=================================== ========== ==========
Tree stage, setup repair            58         90
Tree stage, margin 25 ps            2,081      4,078
Tree stage, scan inputs, 15 ps      6,496      6,730
Shift mode, 25 and 15 ps            114        50
Global route, 25 ps                 450        569
Global route, scan inputs, 15 ps    321        504
Routed layout, inputs, 10 ps        36         29
=================================== ========== ==========

Two things made the count large. The margins of 25 and 15 ps stood in for the
error of the estimates before routing (run 28 found a port path 18 ps worse
once routed), so every end was padded for an error that only a few ends have.
And the router's hold repair also keeps slack in hand at ends that meet the
margin narrowly, unless told to leave them, so the global route stage added
1,073 buffers for 771 ends. Sign-off then read the worst hold at +11.0 ps at
FF, 11 ps beyond the 10 ps uncertainty, on a scan input between flops.

Fix
---

Commit 57178d7 replaces the inputs' stage on the routed layout with
``flow/route_hold.tcl``, which runs twice, in the functional mode and then in
the shift mode. Each run extracts the layout, reads the parasitics at both
corners and times it without a driving cell (and, in the functional mode,
with the scan inputs timed as the shift mode times them). It repairs the
inputs to ``PORT_HOLD_SLACK_MARGIN`` (10 ps, as before) with every path that
a register or macro launches left out, then every end to
``ROUTE_HOLD_SLACK_MARGIN`` (3 ps). The new cells are legalized with every
other cell locked, their nets are rerouted and the fill is placed again. A
mode in which every end meets its margin leaves the layout untouched. With
that repair in place, the margins before routing fall from 25 to 10 ps and,
for the scan inputs between flops, from 15 to 5 ps. The kit-update ECO now
repairs hold to 3 ps as well, since the frozen layout is built to that margin
on the same extraction.

Commits d71df75 and 4bc729c give every hold repair of the flow the router's
option that pads only the ends under the margin, the global route stage's
included (``tools/README.rst``). Run 34 is 57178d7 without them.

Results
-------

Runs 34 and 35 are ``make final`` in a working build on six threads, from the
placement of run 33. The routed stage of run 35 reported::

    route hold, func: before_hold_slow_ps -22.6, 0 ends under 3 ps, 30 inputs under 10 ps
    route hold, func: before_hold_fast_ps -14.1, 5 ends under 3 ps, 90 inputs under 10 ps
    route hold, func: 94 cells added or resized
    route hold, func: after_hold_fast_ps 3.1, 0 ends under 3 ps, 0 inputs under 10 ps
    route hold, shift: every end meets its margin, layout unchanged

Of the internal ends, 5 fell under 3 ps once routed, and most of the repair
went to the inputs, which keep their own 10 ps margin. A second ``make final``
after a comment change rebuilt run 35's final DEF, byte for byte. The sign-off
figures are those of ``signoff --record`` on run 35's layout (lock, design,
bench, placement, exceptions, constrained, sdc, slack, power, size and
routing, all passing, for the frozen block and for the ECO).

=================================== ============= ============= =============
Figure                              Run 33        Run 34        Run 35
=================================== ============= ============= =============
Hold buffers, tree stage            10,898        4,156         3,440
Hold buffers, shift mode            50            77            11
Hold buffers, global route          1,073         2,235         368
Hold buffers, routed layout         29            --            81
Hold buffers in all                 12,050        about 6,500   3,900
Cells, routed                       82,254        76,700        74,104
Cell area, routed (um2)             11,873        11,478        11,238
Utilization, routed                 57.7%         57.0%         56.6%
Overflow at global route (edges)    5             9             8
Routed setup, flow (ps)             +173.2        +177.1        +187.6
Routed hold, flow (ps)              +12.2         +6.6          +3.1
Sign-off setup at SS (ps)           +186.6        --            +202.1
Sign-off hold, both modes, FF (ps)  +11.0         --            +2.4
ECO setup / hold (ps)               +182.0/+11.3  --            +193.7/+3.0
Power (mW)                          114.44        --            114.46
Wire length (um)                    992,556       --            988,033
=================================== ============= ============= =============

Run 34's routed stage changed 37 cells in the functional mode and 1 in the
shift mode, but its log was not kept, so its buffer count is given to the
nearest hundred. Run 34's utilization is computed from its cell area.

The worst hold of both modes at sign-off is a scan input between flops,
``u_axi_slave.cq_written[57]`` to ``u_axi_slave.own_req_tag[3]`` (+2.4 ps at
FF). The worst setup path is now ``u_tag_ctx.scan_tag[0]`` to
``u_tag_ctx.adv_valid`` (+202.1 ps at SS). Power hardly changes, because the macros
take 97.9 of the 114.5 mW. The ECO on run 35's layout found no banned cell and
nothing to repair at the new kit, and changed no cell.

Run 35 left DRC, LVS, IR drop, gate-level simulation and the hand-off views
to the whole sign-off of run 36. Its clocks and electrical checks were run
once on the same layout before the record, and passed.

Whole sign-off
--------------

Run 36 is ``make signoff`` in a fresh clone of commit adc3e17 with an empty
build folder, on six threads. It rebuilt run 35's layout (the final DEF is the
same file), took 114 minutes while a short timing session shared the host,
and the record check passed against the figures recorded from run 35::

    PASS  slack        42 of 42 items passed, 614 s
    PASS  ir           2 of 2 items passed, 2341 s
    PASS  drc          3 of 3 items passed, 2834 s
    PASS  mutants      2 of 2 items passed, 3031 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 292 s
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco test: 96 banned cells before, 0 after
    make signoff: every step ran; see the sign-off verdicts above

=================================== ============== ==============
Figure                              Run 32         Run 36
=================================== ============== ==============
Sign-off setup / hold (ps)          +186.6 / +11.0 +202.1 / +2.4
Shift setup at SS (ps)              +532.2         +551.4
ECO setup / hold (ps)               +182.0 / +11.3 +193.7 / +3.0
Model session hold, no driver (ps)  +11.7          +3.1
Clock skew, clk_core (ps)           36.6           32.6
Clock slew at typical (ps)          39.8           37.4
Port skew (ps)                      22.5           18.6
IR drop, VDD / VSS                  2.59% / 2.36%  2.59% / 2.36%
SLVT share of instances             2.3%           2.5%
Power (mW)                          114.50         114.46
Bench, frozen / ECO (s)             27.2 / 27.3    29.8 / 30.5
Whole run (minutes)                 100            114
=================================== ============== ==============

The fast timing model's session, which has no driving cell, reads +3.1 ps
as its worst hold, an end between registers, since every input stands at
10 ps or more after the routed repair. The models' minimum periods for
``clk_core`` read 1033.8 ps slow and 525.5 ps fast, against 990.3 and
527.1 ps in run 32. A session of run 36's layout at the slow corner, timed
with ``report_clock_min_period``, gave 923.4 ps for ``clk_core``, so the
model's figure is not that of the register paths alone, and what it adds was
not traced. Both lie within the 1.111 ns period. The kit-update ECO found
nothing to repair at the new kit, and its seeded test swapped all 96 banned
cells as before.
