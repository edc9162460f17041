Placement at twelve pages
=========================

Runs 6 and 7 are the first placements of the committed tree at 12 staging
pages, each a clean export built with ``make place check-place
check-floorplan congestion``. Run 6 takes commit 9611601, where the page count
was set. Run 7 takes commit 0482a9e, whose tree also holds the constraints'
new crossing bounds (``u_apb_core.a_err`` and the reset hand-overs, commit
66dbcf6) and the pin and check changes below.

East edge pins
--------------

At 12 pages the two corner stacks leave a gap of 13.7 um on the east edge, and
run 6 put all 419 AXI and doorbell pins into it, alternating M4 and M6::

    pins: 419 on the east edge from 98.64 to 112.32 um on M4 M6

Neighbouring pins stood one track apart (48 nm on M4, 64 nm on M6) for much of
the span, where the floorplan asks for a free track between them. The M4
pins must stay in the gap, because the stacks' obstructions cover M1 to M4,
but M6 is free over the macros apart from the grid's straps.

The pins are now placed after the power grid. M4 takes every other track in
the gap, which holds 143 pins, and the other 276 go on every other M6 track
that clears the straps, nearest the trunk first. The ports keep the order of
the pin order file from south to north::

    pins: 2729 M6 tracks clear of the straps, 74 straps
    pins: 419 on the east edge from 85.20 to 125.65 um, 143 on M4 between the stacks and 276 on M6

The floorplan check gained a rule that neighbouring pins on one layer of an
edge are at least two tracks apart. On run 6's placed design it fails::

    FAIL: pins on the east edge on M4 only 0.048 um apart, under two tracks (0.096 um)
    FAIL: pins on the east edge on M6 only 0.064 um apart, under two tracks (0.128 um)

and on run 7's it passes. The check also counted 24 macros as the plan's
number, so it failed run 6 with 20. It now reads ``NUM_PAGES`` from the
package and expects that many staging macros and eight others.

Timing and congestion
---------------------

======================================== ============== ==============
Figure                                   Run 6          Run 7
======================================== ============== ==============
Cells after synthesis                    60,139         59,044
Registers                                14,804         14,804
Core (um)                                297.9 x 198.7  297.6 x 198.7
Utilization after placement              55.3%          55.2%
WNS (ps)                                 -481.3         -63.0
TNS (ps)                                 -20,826        -79.5
Worst slack, ``clk_core`` (ps)           +56.0          -63.0
Failing endpoints                        44             3
Global-route overflow, whole die         42             73
Global-route overflow east of x = 255 um 0              0
Floorplan check                          2 failures     passed
======================================== ============== ==============

Run 6's 44 failing endpoints are the ``clk_core`` to ``clk_apb`` paths of run
5 again, which the constraints bound as crossings from run 7 on. With them
bounded, the three failing endpoints of run 7 are the upper half of the
context unit's LBA sum::

    -63.0  u_tag_ctx.sub_carry -> u_tag_ctx.job_lba[47]
    -15.3  u_tag_ctx.sub_carry -> u_tag_ctx.job_lba[46]
     -1.2  u_tag_ctx.sub_carry -> u_tag_ctx.job_lba[45]

Synthesis builds the 32-bit increment of ``job_lba[47:16]`` by ``sub_carry``
as a ripple of about 25 OR gates. This misses the placement target of -55 ps
by 8 ps, and it goes back to the RTL owner with a proposed fix (an increment
registered one step earlier and a 2:1 select). The repair after the clock tree
closes it (run 9).

The overflow of both runs lies at the ends of the staging columns' channels,
mostly where the middle channel meets the south edge of the core. None lies in
the east region, so the pins that now cross the stacks on M6 add none. The
trunk holds 3 overflow units in run 6 and 4 in run 7. These global routes run
on the placed design without a clock tree or repair and without the route
stage's settings, and run 9 judges the routed design.

What was not checked: equivalence and the early sign-off were not run on
these placements.
