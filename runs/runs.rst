Runs
====

Every run below was made with ``make place`` (and the global-route check of
``flow/congestion.tcl`` where an overflow is given) from the commit named,
with the six-thread setting of the Makefile. Timing is read after detailed
placement at the slow corner in the functional mode, with 5% OCV and the
clock uncertainty, on ideal clocks and placement parasitics. Hold is at the
fast corner before the clock tree, so it shows only that no path is grossly
short. The area is the core (cells, taps and macros over it in brackets).

==== ======= ============== ========= ========== ========= ======== ===== ===================
Run  Commit  Stage reached  WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Area (um2)
==== ======= ============== ========= ========== ========= ======== ===== ===================
1    81f10e5 placement      -233.9    -17,201    -13.1     --       --    71,155 (55.1%)
2    81f10e5 global route   -167.9    -9,175     -12.9     190      --    71,155 (55.0%)
3    81f10e5 global route   -23.6     -171       -13.1     80       --    59,063 (55.2%)
4    1143842 placement      -322.6    -133,718   -13.2     --       --    71,402 (55.2%)
5    2f82c40 placement      -504.5    -21,501    -13.1     --       --    71,261 (54.9%)
==== ======= ============== ========= ========== ========= ======== ===== ===================

Runs 1 to 3 take the RTL of commit 81f10e5 with the functional constraints
as one file (the committed constraints then sourced several files, which the
flow's copy of the SDC cannot follow). Run 3 sets ``NUM_PAGES`` to 12 in a
copy of the package under ``build/``; the other runs keep 16. Run 4 is a
clean export of commit 1143842 built with ``make place check-place
check-floorplan``, all three passing, on the committed RTL and constraints.
Run 5 is built the same way with ``make equiv`` as well, which passed. Its
core clock meets with 53.5 ps to spare and every failing endpoint is a
``clk_core`` to ``clk_apb`` crossing that the constraints do not list yet
(``u_apb_core.a_err`` and the core reset's hand-over).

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
