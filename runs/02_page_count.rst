Page count: trunk and timing at 16 and 12 pages
===============================================

The plan sets the staging page count after the first synthesis, to come
nearest 48,000 cells, and asks for the trunk to be judged at global route
when fewer than 16 pages are considered. Runs 2 and 3 take the same RTL
(commit 81f10e5) through placement and a global route of the placed design
(``make congestion``), run 3 with ``NUM_PAGES`` set to 12 in a copy of the
package under ``build/``. The page count itself is the RTL owners' choice.

Cell count
----------

Synthesis at high effort on the same RTL, the package changed in a copy:

========= ======= ========= ===============
Pages     Cells   Registers Area (um2)
========= ======= ========= ===============
12        58,228  14,532    30,155
13        58,861  14,722    31,663
14        60,869  14,912    33,262
15        61,808  15,102    34,792
16        62,386  15,292    36,292
========= ======= ========= ===============

Every count is above 48,000, so 12 pages comes nearest. Each page costs about
1,000 cells here (1,500 at the default effort).

Trunk and pins
--------------

The outline follows the cell area, so fewer pages also shorten the die and
with it the trunk between the staging rows.

=================================== ============= =============
Figure                              16 pages (2)  12 pages (3)
=================================== ============= =============
Core (um)                           326.2 x 218.2 297.2 x 198.7
Trunk between the halos (um)        45.6          26.2
East pin span between stacks (um)   33.1          13.7
Global-route overflow, whole die    190           80
Global-route overflow in the trunk  13            0
M6 usage                            37.1%         33.6%
Placed WNS (ps)                     -167.9        -23.6
Placed TNS (ps)                     -9,175        -171
=================================== ============= =============

Lines from run 3's global route::

    M6              957972        321778           33.59%             1 /  0 / 64
    Total          6557096       1719169           26.22%             3 /  1 / 80
    [INFO GRT-9011] Tightest area (151.6, 11.4) (153.9, 13.7) um: 106% of what
    detailed routing can fill; 0.2% of the die is above 100%.

At 12 pages the trunk routes without overflow. What overflow is left lies
along the south row of staging macros and the die margin below it, where
wires on M2 and M4 pass between channels, and none lies east of x = 270 um.
The scheduler's arrays shrink with the page count, and the placed WNS at 12
pages (-23.6 ps) meets the -55 ps target.

The east pins are the cost of 12 pages. The gap between the submission ring
and the PRP and completion stacks is 13.7 um, and the 419 AXI and doorbell
pins fill it only at about one track apart on both M4 and M6 (210 pins on 214
M6 tracks). If 12 pages are chosen, the M6 half of those pins should be spread
over the stacks, where M6 is free.

What was not checked
--------------------

Both global routes ran without a clock tree and were not followed by
detailed routing, so there is no DRC count. The timing is that of placement.
