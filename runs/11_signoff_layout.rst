Sign-off of the routed layout and the M7 straps
===============================================

Run 13 is a clean export of commit 361ffed built with ``make final`` in
2 minutes 42 seconds on six threads. Sign-off then ran every check on it but
gatesim, coverage and mutants (``signoff run signoff/masonry_snb.toml --only
...`` in the export's own folder, 18 minutes 40 seconds with ``-j 8``). The
export has no specification lock beside it, so lock read N/A there; the
checkout's own runs compare it.

What sign-off found
-------------------

Timing, clocks, electrical, constraints, crossings, equivalence, the RTL
comparison, placement, macros, grid, routing, antennas, power, DRC and LVS
passed every item. Each of those checks failed only on its own pending row,
which still said that no routed layout had been judged. Two real misses were
left::

    OPEN  structure    5 of 6 items passed
        fail unread_input: 18 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
    OPEN  ir           0 of 2 items passed
        fail drop/VDD: 5.119 % (at most 3), 35.8 mV at u_tag_ctx.u_ctx_ram.u_macro_hi (5.2, 193.344)
        fail drop/VSS: 4.4104 % (at most 3), 30.9 mV at u_tag_ctx.u_ctx_ram.u_macro_hi (5.2, 193.344)

The unread inputs are the four low address bits, the size and the burst type
of both AXI address channels, which the interface leaves unread because every
beat is 16 bytes and aligned and every burst is INCR. They are now allowed
with that reason, and structure passes.

The drop is worst at the tag-context macro in the north-west corner, the
point furthest from most M9 supply pins. Of the 114.3 mW that sign-off gives,
97.8 mW are the macros' (Liberty's figures with the specification's 2.5 and
1.5 mW added), so the current enters at the macros' M4 rails and climbs
through M5 and M6 to the M8 and M9 supply straps. Between M6 and M8 it had to
pass through M7 straps a single track wide, one for each supply every 168
tracks (13.4 um), since a third of M7 is reserved for the chip top. Run 14
puts a VDD and a VSS track in every 24, still clear of the reserved tracks,
and leaves the rest of the grid as it was.

Before and after
----------------

================================================= ========== ==========
Figure                                            Run 13     Run 14
================================================= ========== ==========
IR drop, worst of VDD and VSS                     5.12%      2.59%
IR drop (mV)                                      35.8       18.1
Power at the workload (mW)                        114.3      114.7
Setup slack, sign-off (ps)                        +155.1     +75.1
Hold slack, sign-off (ps)                         +10.9      +0.6
Flow: setup, slow, extracted (ps)                 +143.3     +56.9
Flow: hold, fast, extracted (ps)                  +10.2      +8.1
Gcell edges over capacity at global route         39         17
Detailed route violations                         0          0
================================================= ========== ==========

Run 14 is the tree of 361ffed with the grid change of 65dcda6 (the commits
between them change no RTL, constraint or flow file but the grid), checked
with ``--only power,ir,routing,slack``. The straps take M7 tracks from the
signals, which cost 80 ps of setup slack, and hold at sign-off is left with
0.6 ps, so the next layout needs a larger hold margin in the repair step.

What was not checked: DRC, LVS and the other layout checks on run 14 were
started after this record and are reported in the README's table only if they
finished. Gatesim, coverage and mutants were not part of either run. Power and
IR drop rest on the macros' typical-only Liberty and are estimates.
