Runs
====

Every run below was made from the commit named, with the six-thread setting
of the Makefile: runs 1 to 7 with ``make place`` (and the global-route check
of ``flow/congestion.tcl`` where an overflow is given), runs 8 to 17 through
``make final``. Timing is read at the slow corner in the functional mode,
with 5% OCV and the clock uncertainty. For a placement it is read after
detailed placement on ideal clocks and placement parasitics, and hold is at
the fast corner before the clock tree, so it shows only that no path is
grossly short. For a final layout it is read on the extracted parasitics with
the clock tree propagated, and hold is the worse of the two corners. A
positive WNS is the worst slack of a run that meets setup. The overflow of a
final layout counts the gcell edges over the adjusted capacity after the
route stage's repair. The area is the core (cells, taps and macros over it in
brackets).

==== ======= ============== ========= ========== ========= ======== ===== ===================
Run  Commit  Stage reached  WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (um2)
==== ======= ============== ========= ========== ========= ======== ===== ===================
1    81f10e5 placement      -233.9    -17,201    -13.1     --       --    71,155 (55.1%)
2    81f10e5 global route   -167.9    -9,175     -12.9     190      --    71,155 (55.0%)
3    81f10e5 global route   -23.6     -171       -13.1     80       --    59,063 (55.2%)
4    1143842 placement      -322.6    -133,718   -13.2     --       --    71,402 (55.2%)
5    2f82c40 placement      -504.5    -21,501    -13.1     --       --    71,261 (54.9%)
6    9611601 placement      -481.3    -20,826    -12.9     42       --    59,202 (55.3%)
7    0482a9e placement      -63.0     -79.5      -13.1     73       --    59,138 (55.2%)
8    e6b7040 final          +85.3     0          -1.1      21       0     59,138 (56.6%)
9    e6b7040 final          +104.0    0          +8.0      22       0     59,138 (57.3%)
10   fe08583 final          +68.3     0          +9.7      17       0     59,138 (57.3%)
11   6c2f8db final          +140.2    0          +10.6     34       0     59,127 (57.5%)
12   38d7790 final          +126.3    0          +6.8      2        0     59,149 (57.5%)
13   361ffed final          +143.3    0          +10.2     39       0     59,127 (57.3%)
14   65dcda6 final          +56.9     0          +8.1      17       0     59,127 (57.3%)
15   dcb2f23 placement      +62.7     0          -13.1     --       --    59,127 (--)
16   dcb2f23 final          +124.7    0          +6.7      33       0     59,127 (57.1%)
17   dcb2f23 final          +75.4     0          +14.8     19       0     59,127 (--)
18   819f948 final          +75.4     0          +14.8     17       0     59,127 (58.0%)
19   e3a3a88 final          +75.4     0          +14.8     17       0     59,127 (58.0%)
20   cd4ba86 final          +75.4     0          +14.8     17       0     59,127 (58.0%)
21   936c10c final          +121.6    0          +14.7     36       0     59,127 (58.3%)
22   b440f69 final          +34.3     0          +19.3     58       0     59,127 (--)
23   26c9a35 final          +154.3    0          +18.0     21       0     59,127 (58.3%)
24   c498878 final          +159.2    0          +17.1     37       0     59,127 (58.6%)
25   32169ce final          +159.2    0          +17.1     37       0     59,127 (58.6%)
26   a1b1c3a placement      -38.3     -38.3      -15.5     --       --    59,127 (55.3%)
27   a1b1c3a final          +158.8    0          +14.2     15       0     59,127 (58.5%)
28   5d64099 final          +158.8    0          +14.2     15       0     59,127 (58.5%)
29   645e1d6 final          +173.2    0          +8.2      5        0     59,127 (57.7%)
30   e8ecfdc final          +173.2    0          +8.2      5        0     59,127 (57.7%)
31   5d54760 final          +173.2    0          +12.2     5        0     59,127 (57.7%)
32   dc21310 final          +173.2    0          +12.2     5        0     59,127 (57.7%)
33   0088e88 final          +173.2    0          +12.2     5        0     59,127 (57.7%)
34   57178d7 final          +177.1    0          +6.6      9        0     59,127 (57.0%)
35   4bc729c final          +187.6    0          +3.1      8        0     59,127 (56.6%)
36   adc3e17 final          +187.6    0          +3.1      8        0     59,127 (56.6%)
37   ff63231 bench checks   --        --         --        --       --    --
38   24248fb final          +187.6    0          +3.1      8        0     59,127 (56.6%)
39   09ecc03 final          +102.2    0          +3.1      4        0     59,127 (56.6%)
40   9987e65 record         --        --         --        --       --    --
41   84a20a4 final          +102.2    0          +3.1      4        0     59,127 (56.6%)
42   738db07 route hold     +102.2    0          +10.1     4        0     59,127 (--)
43   a876347 final          +102.2    0          +10.1     4        0     59,127 (56.7%)
44   a876347 record         --        --         --        --       --    --
45   eb2187d final          +102.2    0          +10.1     4        0     59,127 (56.7%)
46   98d37f0 mutant proofs  --        --         --        --       --    --
47   be14ea0 final          +102.2    0          +10.1     4        0     59,127 (56.7%)
48   be14ea0 drc draws      --        --         --        --       0     --
49   be14ea0 mutant draws   --        --         --        --       --    --
50   caaa06a mutant draws   --        --         --        --       --    --
51   caaa06a final          +102.2    0          +10.1     4        0     59,127 (56.7%)
52   5c87005 final          +102.2    0          +10.1     4        0     59,127 (56.7%)
53   f396f2e bench, mutants --        --         --        --       --    --
54   7c9ddc3 final          +97.7     0          +10.1     31       0     59,127 (56.7%)
55   02a050f final          +97.7     0          +10.1     31       0     59,127 (56.7%)
56   2ee0026 mutant draws   --        --         --        --       --    --
57   f396f2e drc draws      --        --         --        --       0     --
58   02a050f bench          --        --         --        --       --    --
59   13dd58e final          +97.7     0          +10.1     31       0     59,127 (56.7%)
60   2d3dc16 final          +108.9    0          +7.8      11       0     59,127 (57.0%)
61   781d5f0 ECO            +92.5     0          +10.1     --       0     59,127 (--)
62   f90f243 final          +108.9    0          +7.8      11       0     59,127 (57.0%)
63   b794e09 final          +113.7    0          +7.6      20       0     59,127 (56.8%)
64   3faecd7 final          +113.7    0          +7.6      20       0     59,127 (56.8%)
65   53d2d44 final          +113.7    0          +7.6      20       0     59,127 (56.8%)
E1   862a5d9 final, new kit +56.8     0          +17.4     --       0     59,127 (--)
E2   862a5d9 ECO            +57.0     0          +26.4     --       0     59,127 (--)
E3   862a5d9 ECO            +56.8     0          +20.0     --       0     59,127 (--)
E4   5894e78 ECO            +56.8     0          +17.4     --       0     59,127 (--)
E5   5894e78 ECO            +56.8     0          +17.4     --       0     59,127 (58.0%)
==== ======= ============== ========= ========== ========= ======== ===== ===================

Runs 1 to 3 take the RTL of commit 81f10e5 with the functional constraints
as one file (the committed constraints then sourced several files, which the
flow's copy of the SDC cannot follow). Run 3 sets ``NUM_PAGES`` to 12 in a
copy of the package under ``build/``; runs 1, 2, 4 and 5 keep 16. Run 4 is a
clean export of commit 1143842 built with ``make place check-place
check-floorplan``, all three passing, on the committed RTL and constraints.
Run 5 is built the same way with ``make equiv`` as well, which passed. Its
core clock meets with 53.5 ps to spare and every failing endpoint is a
``clk_core`` to ``clk_apb`` crossing that the constraints do not list yet
(``u_apb_core.a_err`` and the core reset's hand-over).

Runs 6 to 9 are clean exports at 12 staging pages, built with ``make place
check-place check-floorplan congestion`` and, for runs 8 and 9, ``cts route
final`` as well. Run 6 fails the floorplan check (east pins one track apart,
and a macro count fixed at 24), and its failing endpoints are the same
crossings as in run 5. Run 7 passes every check and misses the placement
target only on the context unit's LBA sum. Run 8 is commit e6b7040 with the
hold repair's margin at 5 ps, which misses hold at the fast corner after
extraction, and run 9 is that commit as it stands, with a margin of 15 ps.
Run 8's area is computed from its cell area, because run 9 was built in its
folder afterwards.

Sign-off's slack, clocks and electrical checks were run on the final layouts
of runs 9 to 11. Run 10 is commit fe08583 built as run 9, and passes all
three. Run 11 takes the RTL with the LBA increment moved a step earlier,
meets the placement target with no failing endpoint (+23.0 ps) and passes
the same three checks.
Runs E1 to E5 are the kit-update ECO's, on the final layout of a clean build
of 819f948 (the layout of run 17), timed with the updated kit's Liberty and
extraction rules.

Run 18 is the first whole ``make signoff`` of a clean clone of commit
819f948, with RTL unchanged since dcb2f23, so its layout equals run 17's.
Run 19 is ``make signoff`` of a clean clone of e3a3a88, whose layout was
built at 7fbd704 (the flow's inputs are the same), and it adds the hand-off
views and the kit-update ECO to the run.
Run 20 is ``make signoff`` of the same clone at cd4ba86, with the stages
up to date, and gives SIGNOFF PASS.

Runs 21 to 24 take the RTL changes of review findings R25 and R26 and the
link's fill order for a waiting drive address, on the outline fixed at RTL
freeze, run 23 the setup margin of 50 ps after the clock tree, and run 24
the scan stitching that keeps chain ends off synchronizers' first stages.
Run 25 is ``make signoff`` in a fresh clone of commit 32169ce with an empty
build folder. Its final DEF is the same file as run 24's, and it gives SIGNOFF
PASS for the frozen block and for the ECO.

Runs 26 and 27 take the scheduler's page flags registered a cycle ahead of
the ownership decision (a1b1c3a), which meets the placement target again.
Run 28 is ``make signoff`` in a fresh clone of commit 5d64099 with an empty
build folder, with the shortened bench of 7ddfc2c. Its final DEF is the same
file as run 27's, and it gives SIGNOFF PASS for the frozen block and for the
ECO. The overflow of runs 27 and 28 was first given as 20. Both builds' route
step printed 15 gcell edges over capacity, which the table now shows.

Run 29 repairs the hold of the scan inputs between flops to 15 ps, after
every other endpoint is repaired to 25 ps (645e1d6), on the RTL of a1b1c3a.
Run 30 is ``make signoff`` in a fresh clone of commit e8ecfdc with an empty
build folder. Its final DEF is the same file as run 29's, and it gives SIGNOFF
PASS for the frozen block and for the ECO.

Run 31 adds the inputs' hold repair on the routed and extracted layout
(5d54760) to the layout of run 29. Run 32 is ``make signoff`` in a fresh clone
of commit dc21310 with an empty build folder, with the faster bench and its
exact clock periods. Its final DEF is the same file as run 31's, and it gives
SIGNOFF PASS for the frozen block and for the ECO.
Run 33 is ``make final`` of 0088e88 in the working build, whose inputs' hold
stage leaves a layout with nothing to repair untouched. It rebuilt the final
DEF of run 32, byte for byte.

Runs 34 and 35 repair hold at every end on the routed and extracted layout,
in both modes, and lower the margins before routing (57178d7), and run 35
gives every hold repair the router's option that pads only the ends under the
margin (4bc729c). Both are ``make final`` in the working build from run 33's
placement. Run 34's area is computed from its cell area. Run 36 is ``make
signoff`` in a fresh clone of commit adc3e17 with an empty build folder. Its
final DEF is the same file as run 35's, and it gives SIGNOFF PASS for the
frozen block and for the ECO.

Run 37 is ``signoff run signoff/masonry_snb.toml --only
lock,design,bench,coverage,mutants`` at ff63231, after the bench gained its
checks of the AXI read data rate and of the submission latency. It builds no
layout. Run 38 is ``make signoff`` in a fresh clone of commit 24248fb with an
empty build folder. Its final DEF is the same file as run 35's, and it gives
SIGNOFF PASS for the frozen block and for the ECO, with 28 of 30 mutants
caught.

Run 39 gives each output port a buffer that drives it alone (09ecc03). It is
``make final`` in a fresh working build, and its placed DEF is the same file
as run 35's. Run 40 records sign-off's figures from run 39's layout for the frozen
block and the ECO; it builds no layout. Run 41 is ``make signoff`` in a fresh
clone of commit 84a20a4 with an empty build folder. Its final DEF is the same
file as run 39's, and it gives SIGNOFF PASS for the frozen block and for the
ECO.

Run 42 repeats the routed layout's hold repair on a copy of run 41's database
on four threads, with margins of 8 and 10 ps between registers in place of 3
ps; its row gives the 10 ps result. Run 43 is ``make final`` of commit
a876347, which sets that margin to 10 ps, in a working build that held run
39's synthesis. Its floorplan, placed and clock tree DEFs are the same files
as run 41's. Run 44 records sign-off's figures from run 43's layout for the
frozen block and the ECO; it builds no layout. Run 45 is ``make signoff`` in
a fresh clone of commit eb2187d with an empty build folder. Its final DEF is
the same file as run 43's, and it gives SIGNOFF PASS for the frozen block and
for the ECO.

Run 46 is ``signoff run signoff/masonry_snb.toml --only mutants`` at commit
98d37f0 with ``patience = 10`` added to the configuration, to give the
proofs of the four surviving mutants more time. It builds no layout; the
result is in ``20_mutant_survivors.rst``.

Run 47 is ``make signoff`` in a fresh clone of commit be14ea0, which bounds
and checks the CQ window's read data rate in the bench and the interface,
with an empty build folder. Its final DEF is the same file as run 45's.

Run 48 repeats sign-off's DRC on run 47's GDS with seven other draws of its
sampled windows: ``signoff run signoff/masonry_snb.toml --only drc --seed N``
for N from 1 to 7, each in a folder of its own, three or four at a time on
three or four threads each. Sign-off checks 131 of the die's 651 windows of
10 um in each draw, and every draw passed with no marker outside the rules
that stock blocks break too:

==== ============================== =========
Seed Markers in stock rules (rules) Time (s)
==== ============================== =========
--   73,618 (15), run 47            2,068
1    72,274 (15)                    989
2    74,257 (15)                    976
3    73,224 (13)                    963
4    74,410 (15)                    1,542
5    74,326 (15)                    1,495
6    73,904 (15)                    1,498
7    73,412 (15)                    1,588
==== ============================== =========

With eight draws of a fifth of the windows, each window had about an 83%
chance of being drawn at least once if the draws are independent. How far the
draws overlap was not counted, so the run does not show that every window was
checked.

Run 49 draws other mutants, with ``--seed 1`` and ``--seed 2``, on run 47's
clone. Both draws fail the bar over all modules; the result is in
``24_mutant_review_draws.rst``.

Run 50 repeats the locked draw and the two other draws at commit caaa06a,
whose bench has two more checks, in a worktree that builds no layout. Run 51
is ``make signoff`` at caaa06a in run 47's clone, whose flow stages were up
to date, so it rebuilt no layout and ran every sign-off check and project
check again.

Run 52 is ``make signoff`` of commit 5c87005 in a clean clone on a new host,
with sign-off 1.6d, before the RTL mends of commit 3839540. It rebuilt run
47's layout (the same final figures) and gave SIGNOFF PASS for the frozen
block, and its project checks and hand-off check passed. It was stopped in
the kit-update ECO's stage to free the host, so its ECO was not signed off.
Run 53 is ``signoff run --only lock,design,bench,coverage,mutants`` at commit
f396f2e, the mended RTL with the bench checks of the five defects. Run 54 is
the layout built from the mended RTL (commit 7c9ddc3, whose RTL, constraints
and flow equal those of f396f2e) with ``make final`` in a clean clone, and
``make signoff`` at f396f2e on it, which failed the record check at both
levels and the ECO's frozen check. Run 55 is ``make signoff`` on the same
layout at commit 02a050f, whose ECO keeps resized cells in place, with
``SIGNOFF_ARGS=--record`` and ``ECO_SIGNOFF_ARGS=--record``. Run 56 draws other mutants (``--seed 1`` and
``--seed 2``) at commit 2ee0026, whose RTL and bench equal 02a050f's. Run 57 is
``signoff run --only drc --seed N`` on run 54's GDS for other draws of the
deck's windows. Run 58 is ``signoff run --only lock,design,bench`` at commit
02a050f with nothing else running on the host, to time the bench alone. Run
59 is ``make signoff`` at commit 13dd58e, whose recorded figures are run 55's,
on the same layout, without ``--record``. The record of runs 52 to 59 is ``25_lent_page_and_completion_mends.rst``.

Run 60 is the layout built from the RTL of commit 2d3dc16 with ``make final``
in a clean clone, and ``make signoff`` with ``--record`` at both levels at
commit 921028f on it, stopped in the kit-update ECO's sign-off after its frozen
check failed. Run 61 is the ECO of commit 781d5f0 on that layout with its
sign-off (``--record``), hand-off views and seeded test; its row gives the
flow's figures at the updated kit after the ECO. Run 62 is ``make signoff``
at commit f90f243 on the same layout, without ``--record``. The record of
runs 60 to 62 is ``26_core_reset_request_and_partial_word.rst``.

Run 63 is the layout built from the RTL of commit 9518747 with ``make final``
of commit b794e09 in a clean clone, and ``make signoff`` with ``--record`` at
both levels on it, with the bench before commit bdb8d4a. Run 64 is ``make
signoff`` at commit 3faecd7 on the same layout, without ``--record``, with
the bench checks of the mend. The record of runs 63 and 64 is
``27_first_request_after_apb_reset.rst``.

Run 65 is the layout built again into an empty build folder, with ``make
final`` of commit 53d2d44 in a clean clone (the RTL of commit 9518747),
and ``make signoff`` at commit acfd4a2 on it, without ``--record``.
Runs 66 and 67 are ``signoff run --only lock,design,bench`` at commits 53d2d44
and acfd4a2 with nothing else running on the host, to time the bench. The
record of runs 65 to 67 is ``28_read_chunks_in_several_bursts.rst``.

Run 12 takes commit 38d7790. Its placement misses by 68.4 ps on the receive
FIFO's read word, and its routed layout meets after extraction.

Records:

* ``01_first_placement.rst``: runs 1 and 2, synthesis effort, the floorplan
  step's cell choice and the floorplan check.
* ``02_page_count.rst``: runs 2 and 3, the trunk at global route and the cell
  count by page count.
* ``03_equivalence.rst``: run 4's placed netlist against the RTL, and two
  broken netlists.
* ``04_scheduler_pipeline.rst``: runs 4 and 5, before and after the
  scheduler's pipeline.
* ``05_project_checks.rst``: the project's own latency, four-state reset,
  scan shift and threshold voltage checks, and the inputs that make each
  fail.
* ``06_twelve_pages.rst``: runs 6 and 7, the east edge's pins, the floorplan
  check and the placed timing at 12 pages.
* ``07_clock_tree_and_route.rst``: runs 8 and 9, the clock tree, route, final
  layout and the hold margin.
* ``08_signoff_timing.rst``: runs 9 and 10, sign-off's timing of the routed
  layout, the bare scan ports and the shift mode's hold.
* ``09_lba_increment.rst``: runs 10 and 11, the placement target met after
  the LBA increment, and the current tree through sign-off's timing.
* ``10_link_reset_fanout.rst``: run 12, the placed miss on the receive FIFO's
  read word at the latest commit.
* ``11_signoff_layout.rst``: runs 13 and 14, sign-off of the routed layout
  at 361ffed, and the M7 straps that bring the IR drop within its limit.
* ``12_bitmap_decode_and_hold.rst``: runs 15 to 17, the aggregator's decode
  moved into its entry register, sign-off of the routed layout at dcb2f23,
  and the hold margin raised to 25 ps.
* ``13_kit_update_eco.rst``: runs E1 to E5, the kit copy, the frozen
  layout at the new kit, the ECO's hold repair at three settings, its whole
  sign-off, and the ECO on a layout seeded with banned cells.
* ``14_whole_signoff.rst``: runs 18 to 20, the whole ``make signoff`` from a
  clean checkout, with the shortened bench, coverage, gate-level simulation,
  the mutant tests and the verdict of each run.
* ``15_page_limit_and_margin.rst``: runs 21 to 25, the page limit for a
  waiting drive address, the larger command's turn, the fill order, the
  workload's throughput, the setup margin after the clock tree and the chain
  ends.
* ``16_decision_flags.rst``: runs 26 to 28, the placed miss on the
  ownership decision, the page flags registered a cycle ahead, the sign-off
  figures recorded from run 27's layout, the shortened bench and the whole
  sign-off.
* ``17_scan_hold_margin.rst``: runs 29 and 30, the hold buffers of the scan
  chains, the scan inputs' own hold margin, the shift mode's port path and
  the whole sign-off.
* ``18_input_hold.rst``: runs 31 and 32, the inputs' hold without a driving
  cell and in the shift mode, repaired on the routed layout, and the whole
  sign-off.
* ``19_routed_hold.rst``: runs 34 to 36, the hold buffers of the repairs
  before routing, the hold repair of every end on the routed layout in both
  modes, and the whole sign-off.
* ``20_mutant_survivors.rst``: runs 37 and 38, the six surviving mutants of
  run 36 traced at the ports, the read data rate and submission latency
  checks that catch two of them, and the whole sign-off.
* ``21_port_buffers.rst``: runs 39 to 41, the timing models' minimum period
  traced to scan outputs whose buffers also drove logic inside the block,
  each output buffer driving its port alone, and the whole sign-off.
* ``22_route_hold_margin.rst``: runs 42 to 45, the routed layout's hold
  repaired to 10 ps beyond the uncertainty at every end, the margin tried on
  run 41's layout, sign-off's figures recorded, and the whole sign-off.
* ``23_cq_read_rate.rst``: run 47, the CQ window's read data rate bounded
  from the RTL, the bench section that writes CQEs out of slot order during
  CQ reads, and the whole sign-off. Run 46 is in ``20_mutant_survivors.rst``.
* ``24_mutant_review_draws.rst``: runs 49 and 50, two other draws of mutants,
  which catch 23 and 24 of 30 over all modules, their survivors, and two
  better checks.
* ``25_lent_page_and_completion_mends.rst``: runs 52 to 59, five RTL defects
  shown at the ports and their mends, the bench checks that fail on the RTL
  before them, the layout built again from the mended RTL, and the whole
  sign-off.
* ``26_core_reset_request_and_partial_word.rst``: runs 60 to 62, an APB
  request carried out after a core reset and a short mailbox Data FIS that
  kept an earlier frame's DWORDs, their mends and bench checks, the kit-update
  ECO's locked resize, and the whole sign-off.
* ``27_first_request_after_apb_reset.rst``: runs 63 and 64, a request written
  as the first access after an APB reset that was dropped, its mend and bench
  checks, the layout built again from the mended RTL, and the whole sign-off.
* ``28_read_chunks_in_several_bursts.rst``: runs 65 to 67, the bench check
  of read chunks that the drive writes in several bursts with offsets off,
  the layout built again, the whole sign-off, and the bench's time.
