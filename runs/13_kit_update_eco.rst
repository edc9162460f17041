Kit-update ECO
==============

The kit update bans every xp33 AOI and OAI cell in every Vt and every SLVT
flop, and raises the wire capacitance of M1 to M7 by 12%. ``make kit`` writes
the updated copy of the platform under ``build/eco/kit``, ``make eco`` runs
the ECO on the frozen layout, and ``make eco-signoff`` judges it with
``signoff/masonry_snb_eco.toml``. Runs E1 to E5 start from the final layout
of the clean build of commit 819f948, the same layout as run 17. E1 is that
layout timed at the new kit, E2, E3 and E5 are ECOs with different hold
repair, and E4 is the ECO on a copy seeded with banned cells.

The kit copy
------------

``scripts/kit_update.py`` copies the installed platform and removes the
banned cells from every Liberty file, so that a banned instance has no timing
model and every timing session of the ECO and of sign-off fails to link it.
The flow's cell list already bars them, and the LEF and GDS keep them, so the
frozen layout still reads. The script then scales the capacitance of M1 to M7
in ``setRC.tcl`` (and the two ``set_wire_rc`` estimates, which average those
layers) and the coupling and fringe columns of every M1 to M7 table of the
extraction rules. It fails if it removes nothing or leaves a banned cell, and
it does fail when it is given its own copy as the installed platform::

    kit update: 378 cells removed from 88 Liberty files, 126 distinct names
    kit update: setRC.tcl M4 capacitance 1.894340E-01 -> 2.121661E-01 fF/um
    kit update: rcx_patterns.rules: 2005 table rows of M1 to M7 scaled by 1.12
    kit update: M1 OVER 0 at 0.018 um: coupling 9.49676e-05 -> 0.000106364, fringe 1.51331e-05 -> 1.69491e-05

Per corner and Vt, 12 AOI and 13 OAI cells go (the A2O1A1I and O2A1O1I
gates included), and 17 flops from the SLVT sequential library and 3 from
each SLVT multi-bit library. Extracted with the copy's rules, the frozen
layout's nets hold 187.4 pF in all, against 167.3 pF with the kit's, which is
12.0% more.

What the ECO found
------------------

The frozen layout holds no banned instance, since synthesis and the flow
already barred the xp cells and the SLVT flops. At the raised capacitance it
still meets timing, and setup loses 14.3 ps at sign-off. The ECO therefore
comes down to its repair step. ``flow/eco.tcl`` times the frozen layout with
the copy's rules, repairs ends under its margins, legalizes only the changed
cells with the others locked, removes the wires of every net of a changed
cell, routes those nets incrementally, fills and writes the layout. The final
report, GDS and SPEF then come from the flow's own stages with the kit copy as
the platform.

Run E2 (``make eco ECO_HOLD_MARGIN=25``) repaired to the frozen flow's
margins (10 ps setup, 25 ps hold). Hold
repair then worked on 148 ends under 25 ps, all of which met hold already,
and added 2,480 buffers and resized 959 cells for 9 ps more hold slack::

    [INFO RSZ-0046] Found 148 endpoints with hold violations.
    [INFO RSZ-0132] Resized 959 instances.
    [INFO RSZ-0032] Inserted 2480 hold buffers.

Sign-off reads hold 6 to 7 ps under the flow (runs 16 and 17), so run E3
takes 10 ps for both margins. No end was under them, and the router's hold
repair still padded 178 narrow ends with 122 buffers and 37 resized cells.
Detailed routing of the 313 touched nets ended with no violation after three
passes. A whole sign-off of E3 (86 minutes at ``-j 4``) passed 29 checks,
among them frozen, equiv, rtl, slack, clocks, routing, IR drop, DRC and LVS.
It failed only record, because ``runs/signoff.csv`` had no row for the ECO::

    PASS  frozen       11 of 11 items passed, 312 s
    PASS  drc          3 of 3 items passed, 4470 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL masonry_snb_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The project's floorplan check failed on E3, though::

    FAIL: utilization 58.0%, target 52% (allowed 51 to 58)

The frozen layout fills 58.0% of the core and passes by less than the
0.02 points that E3's cells add, so almost any cell that the ECO adds breaks
the check. Run E5, which
``make eco`` now gives, keeps the 10 ps margins but pads no end that is over
them. It changed no cell and no wire, and its DEF is the frozen flow's final
DEF byte for byte. Sign-off's frozen check therefore compares it with the
frozen flow's own export of the database (``build/flow/final``), a file of
its own, and finds nothing changed.

Run E4 is ``make eco-test`` at commit 5894e78: it turns up to 20 cells of
each AOI, OAI and scan flop size into their banned twins (88 in all), routes
their nets again and runs the ECO on that. The ECO swapped each xp33 gate for
the x1 size of its Vt and each SLVT flop for its LVT twin, rerouted their 312
nets without a violation and left no banned cell::

    eco: 88 banned instances in the frozen layout
    eco: 312 nets touched, 312 wires removed
    eco: 0 banned instances after the ECO
    eco test: 88 banned cells before, 0 after

Its "before" slack equals the frozen layout's because the seeded cells have
no timing model in the copy, so paths through them are not timed until the
swap.

Before and after
----------------

================================================= ======== ======== ======== ========
Figure                                            E1       E2       E3       E5
================================================= ======== ======== ======== ========
Banned instances                                  0        0        0        0
Repair margins, setup and hold (ps)               --       10, 25   10, 10   10, 10
Cells added or resized                            --       3,431    158      0
Nets of changed cells, rerouted                   --       6,743    313      0
Flow: setup, slow, extracted (ps)                 +56.8    +57.0    +56.8    +56.8
Flow: hold, fast, extracted (ps)                  +17.4    +26.4    +20.0    +17.4
Flow: hold, slow, extracted (ps)                  +43.6    +59.2    +43.6    +43.6
Setup slack, sign-off (ps)                        +68.9    --       +68.9    +68.9
Hold slack, sign-off (ps)                         +10.0    --       +12.6    +10.0
Detailed route violations                         0        0        0        0
Utilization, floorplan check                      58.0%    --       58.0%    58.0%
Floorplan check                                   pass     --       fail     pass
================================================= ======== ======== ======== ========

The frozen layout at the stock kit (run 17) read +83.2 ps of setup and
+8.9 ps of hold at sign-off. E1's sign-off figures come from ``--only slack``
on the frozen DEF with the new kit (10 minutes at ``-j 3``). E2 was not
signed off. E5's whole run is ``make eco-signoff`` with ``--record``, which
passed every check in 78 minutes at ``-j 4`` and wrote the ECO's figures to
``runs/signoff.csv``; the project's scan shift, Vt mix and floorplan checks
on its netlist and layout passed after it::

    PASS  frozen       11 of 11 items passed, 359 s
    PASS  slack        42 of 42 items passed, 680 s
    PASS  drc          3 of 3 items passed, 4367 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS masonry_snb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SCAN PASS: 8 chains shifted, reset sequence clean
    vt-mix: passed, SLVT 1.6% is within 35%
    floorplan check: passed

Record read N/A in that run because it wrote the figures. A later run
compares them.

What was not checked: the shift mode was timed by sign-off only, and the
ECO repairs in the functional mode. Timing through the macros rests on their
typical-only Liberty and is an estimate. A banned cell without a twin of the
same function (AOI333xp33, for one) would stop the ECO, since it needs a
functional patch. None occurs here, and that stop was not tried.
