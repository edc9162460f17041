Clock tree, route and final layout
==================================

Run 9 is the first layout of the committed tree through clock tree, global
and detailed route, extraction and GDS, a clean export of commit e6b7040
built with ``make place check-place check-floorplan congestion cts route
final`` in 3 minutes 18 seconds on six threads. Run 8 is the same flow on the
same netlist with a hold margin of 5 ps in place of 15.

Clock tree
----------

``flow/cts.tcl`` takes the 22 macro clock pins (the CQ register file has two)
off their nets, builds the three trees from LVT buffers with clock wires
estimated on M5, a skew bound of 40 ps and a slew aim of 50 ps at the slow
corner, and then gives each macro clock pin a copy of its nearest register
leaf buffer, driven from that leaf's own input. It then reads the functional
constraints again on the built tree, so that the port budgets count from the
registers' mean arrival, and repairs setup and then hold at both corners.
The tree builder's own figures, at the slow corner before repair:

============ ============== ========= ====================== ==========
Clock        Latency (ps)   Skew (ps) Worst register slew    Wire (um)
============ ============== ========= ====================== ==========
``clk_core`` 312.5 to 332.5 20.0      49.9                   23,835
``clk_link`` 155.3 to 159.0 3.8       39.3                   2,205
``clk_apb``  146.6 to 148.7 2.1       43.0                   1,334
============ ============== ========= ====================== ==========

Before repair the tree gave -104.8 ps of setup and -34.2 ps of hold. Hold
repair added 9,700 buffers. The last buffer of a string drives a scan input
in 6,384 cases, a flop's data input in 236 and a macro input in 150, and
1,995 buffers drive another hold buffer. The scan inputs follow straight from
the previous flop's output on the chain, so a little skew makes them short.

A first version, tried on run 7's placement, hung each macro clock pin
straight on the nearest leaf net. That loaded the leaf with a wire of up to
43 um to the macro's edge and clocked the CQ register file about 90 ps after
the registers' mean at the slow corner. With a leaf buffer of its own the
furthest macro is 42 ps late.

``scripts/clock_report.tcl`` gives the latency at the register clock pins,
midway between early and late, without clock gates and macros, and the macro
pin furthest from the registers' mean. After the tree (placement
parasitics) and on the final layout (extracted)::

    clock     corner registers       min      mean       max      skew  macros macro_offset
    clk_core  slow      12864     303.4     313.6     333.2      29.8      22         42.3
    clk_core  fast      12864     188.2     196.4     213.0      24.8      22         21.8

    clk_core  slow      12864     282.0     296.0     317.5      35.5      22         37.8
    clk_core  fast      12864     174.3     184.8     200.0      25.7      22         18.8
    clk_link  slow       1269     143.5     146.5     148.2       4.7       0          0.0
    clk_apb   slow        671     139.7     142.0     143.9       4.3       0          0.0

Route
-----

The route stage keeps a quarter of each layer for the detailed router, as
the platform does, except on M6, where the straps already take their tracks
off and which alone carries the crossbar and the east pins over the macro
rows, so a sixth is kept there. In a trial on run 7's placement, the
platform's quarter on every layer left 55 gcell edges over the adjusted
capacity after repair, and a sixth on M6 left 20. Run 9 leaves 22::

    M6             1094392        319240           29.17%             1 /  0 / 23
    Total          6689898       1687291           25.22%             3 /  1 / 37
    global route: 22 gcell edges over the adjusted capacity after repair

Each of these edges is one track over, and each still has free tracks without
the adjustment. They lie at the south end of the middle staging channel, beside
the pins of bank 5, and at the channel mouths on the trunk east of x = 194 um.
Timing at global route met with 90.7 ps of setup and 15.0 ps of hold to spare,
so detailed route went ahead, and it converged to no violation::

    Number of violations = 7393.     (first pass)
    Number of violations = 0.        (last pass)

The antenna check found no net and no pin violation (ASAP7 has no antenna
rules). Filler cells close the rows, the platform has no metal fill rules, and
the GDS was merged with the macros left empty (``GDS_ALLOW_EMPTY``).

Hold margin
-----------

Run 8 repaired hold to 5 ps. After extraction the fast corner lost about 8 ps
of it and missed by 1.1 ps. Run 9 repairs to 15 ps and keeps 8.0 ps after
extraction, for 4,806 more cells and 3.4% more cell area.

=========================================== ========== ==========
Figure                                      Run 8      Run 9
=========================================== ========== ==========
Hold margin of the repair (ps)              5          15
Setup, slow, after the tree (ps)            +37.5      +37.5
Hold, fast, after the tree (ps)             +5.2       +15.0
Overflowing gcell edges after global route  21         22
Setup, slow, global route (ps)              +64.4      +90.7
Hold, fast, global route (ps)               +6.8       +15.0
Detailed route violations                   0          0
Setup, slow, extracted (ps)                 +85.3      +104.0
Hold, slow, extracted (ps)                  +16.8      +28.4
Hold, fast, extracted (ps)                  -1.1       +8.0
Cells (no taps or fillers)                  75,677     80,483
Cell area (um2)                             11,269     11,647
=========================================== ========== ==========

Run 9 by stage:

================ ========== ========== ========== ========== ========
Stage            Setup slow TNS slow   Hold slow  Hold fast  Cells
================ ========== ========== ========== ========== ========
Placement        -63.0      -79.5      --         -13.1      59,044
Clock tree       +37.5      0          +33.4      +15.0      79,072
Global route     +90.7      0          +34.8      +15.0      80,483
Final, extracted +104.0     0          +28.4      +8.0       80,483
================ ========== ========== ========== ========== ========

At placement the cell count is that of synthesis and hold is read on ideal
clocks. The final design area is 33,872 um2 of cells, taps and macros, 57% of
the core.

What failed or was not checked
------------------------------

* The global route leaves 22 gcell edges over the adjusted capacity, where
  the plan asks for none. Detailed route closed them without a violation.
  Each is one track over. About half of them lie in gcells that straddle a
  macro's pin edge (bank 5 at x = 156.98 um, bank 8 at x = 194.70 um) or in
  the die margin below bank 5, where 6 to 9 tracks are left. More congestion
  iterations (100 in place of 30) left the same count on run 10's design.
* The clock slew limit of 60 ps holds at the typical corner, which the flow
  does not load. The tree aims at 50 ps at the slow corner, and its worst
  register pin there is 49.9 ps. Sign-off later read 36.0 ps at typical
  (record Sign-off timing on the routed layout).
* The final report's own static drop estimate, vectorless at the slow
  corner's 0.63 V, reads 29.6 mV on VDD and 34.4 mV on VSS, over the 3% of the
  specification. It is not the sign-off figure, which takes the workload's
  activity and the assumed macro power at the typical corner, and sign-off
  was not run on this layout.
* Equivalence of the routed netlist and the scan shift simulation were not
  run on run 9. Sign-off's slack, clocks and electrical checks were run on it
  afterwards and found two faults of the scan ports (record Sign-off timing
  on the routed layout).
