Whole sign-off from a clean checkout
====================================

Run 18 is ``make signoff`` in a fresh clone of commit 819f948, beside the
working copy, with an empty build folder. It rebuilt synthesis, floorplan,
placement, the clock tree, routing, extraction and the GDS, then ran every
check of ``signoff run signoff/masonry_snb.toml`` and the project's own
checks on the final netlist and layout. It took 55 minutes on six threads,
of which the flow took under four. The RTL is that of dcb2f23, so the layout
is run 17's, and the timing figures repeat exactly.

Bench run time
--------------

Gate-level simulation and the mutants repeat the bench's runs many times, and
its runs took 76 s together in Verilator. Most of the simulated time is link
traffic at 600 MB/s, and the scheduler's page and tag arrays take 44% of the
simulator's time, so the runs were shortened rather than sped up. Commit
e1705d9 kept every scenario and check and cut the background traffic to 8 to
16 sectors, the workload to 40 commands and the auto-activate write to 32 KB.
Commit abae638 reads 136 sectors instead of 256 for the single DMA Setup with
offsets off, which still crosses the 64 KB part boundary.

=========================== ============ ============ ============
Figure                      f61d619      e1705d9      abae638
=========================== ============ ============ ============
Simulated time, all runs    8.2 ms       3.93 ms      3.66 ms
Runs together, quiet host   76 s         34.9 s       --
Workload                    588.3 MB/s   589.2 MB/s   589.2 MB/s
=========================== ============ ============ ============

The wall time depends on the host's load. The bench check of run 18 ran
beside gate-level simulation and other jobs and read 41 s. At abae638, with a
layout job running beside it, the runs took 51 s for the same simulated time.
The quiet-host figure is the only one under the 40 s asked for.

The workload's figure rises by 0.9 MB/s with fewer commands, since the ramp
at each end weighs more. Longer workloads measured 581 to 584 MB/s, which
stays listed as a weakness in the README.

Coverage, gate-level simulation and mutants
-------------------------------------------

With the shortened bench, coverage read 98.95% of lines and 96.49% of
branches. Gate-level simulation ran all eleven runs on the synthesized and
the final netlist, from three random starts and from all ones, 88 runs in
all, and every one passed (2,290 s into run 18). At f61d619 the mutant check
caught 25 of 30. The shortened bench first caught 24, because the old APB
reset traffic had caught mutant 28 by chance. Commit b1d8ebd added checks
from the interface: with offsets off, a read that fits in the pages gets its
DMA Setup only after the drive has written all of it; lone reads and two
97-sector reads with both features off; and a link reset with a page lent in
each step of the mailbox run's lending loop. The check then caught 26 of 30
and 18 of 20 in control logic::

    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The four survivors of the first draw, and the two of the control draw, were
traced in the mutated netlist. Mutants 17 and 21 only delay a read beat or the
context read data by a cycle. Mutants 8, 18, 97 and 108 change state that is
rewritten before any output reads it, or only while the block is in reset.

Writing those tests showed that, with offsets off, a 97-sector read held all
12 pages while the drive wrote ahead, where the specification said the larger
command holds two. The design review lists it as R25, with a second case,
R26, found by reading the RTL and not run.

Verdict
-------

::

    SIGNOFF FAIL masonry_snb (not signed off): 27 passed; failed: mutants; open: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

The only failing item of mutants was its stale pending row ("nothing fails
under the pending row: remove the row"), which commit 42c650a removed. The
record check had no row in ``runs/signoff.csv``. Every other check passed,
among them slack (setup +83.2 ps at SS, hold +8.9 ps at FF, shift setup
+534 ps), IR drop (2.59% on VDD, 2.36% on VSS), DRC, LVS, crossings, equiv,
rtl and gatesim. The project's checks all passed: completion latency,
four-state reset, scan shift through the eight chains of the final netlist,
Vt mix (SLVT 1.6% of the final netlist's instances) and the floorplan check
on the final layout (utilization 58.0%).

The antenna check is not applicable, because the kit has no antenna rules.

Run 19
------

Run 19 is ``make signoff`` in a clean clone of commit e3a3a88, whose layout
was built at 7fbd704 with the same flow inputs, with ``SIGNOFF_ARGS=--record``
so that sign-off wrote its figures into ``runs/signoff.csv``. The layout and
every figure equal run 18's. The frozen block's sign-off read::

    SIGNOFF FAIL masonry_snb (not signed off): 28 passed; failed: record;
      not applicable: frozen, antenna, rebuilt, levels, faults

The record check's figures passed, and its only failing item was the
pending row for the record itself ("nothing fails under the pending row
masonry_snb:record: remove the row"). Mutants passed there with the bench of
abae638 (26 of 30, 18 of 20). The project's checks passed on the final
netlist and layout, and the hand-off views passed their check. The run was
stopped during the ECO's sign-off, so that the next whole run could start
with the pending row removed (commit cd4ba86) and the recorded figures
committed.

Run 20
------

Run 20 is ``make signoff NUM_CORES=12`` in the same clean clone, pulled to
commit cd4ba86, which removes the record's pending row and commits the
figures that run 19 recorded. The flow's stages were up to date, so the
layout is run 19's. The sign-off command's summary lines, in the order that
the checks finished::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  crossings    11 of 11 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  parasitics   3 of 3 items passed, 357 s
    PASS  electrical   13 of 13 items passed, 358 s
    PASS  slack        42 of 42 items passed, 366 s
    PASS  corners      11 of 11 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 432 s
    PASS  macros       23 of 23 items passed, 869 s
    PASS  routing      6 of 6 items passed, 1050 s
    PASS  power        5 of 5 items passed, 1193 s
    PASS  gatesim      22 of 22 items passed, 1344 s
    PASS  rtl          6 of 6 items passed, 1430 s
    PASS  ir           2 of 2 items passed, 1431 s
    PASS  drc          3 of 3 items passed, 1560 s
    PASS  clocks       22 of 22 items passed, 1616 s
    PASS  exceptions   3 of 3 items passed, 1616 s
    PASS  sdc          22 of 22 items passed, 1618 s
    PASS  constrained  19 of 19 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1715 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 19's: setup +83.2 ps at SS and hold +8.9 ps at FF,
IR drop 2.59%, utilization 58.0%, clock skew 38.8 ps and clock slew 39.2 ps,
mutants 26 of 30, coverage 98.95% of lines and 96.49% of branches, and
589.2 MB/s. The bench's note read 50 s for the eleven runs. The project's
checks passed again: completion latency 6 core cycles, no control output
unknown after reset, the scan shift through all eight chains, SLVT 1.6%,
the floorplan check on the final layout, and the hand-off check.

The run then built the ECO on the frozen layout with the updated kit and
signed it off::

    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The scan shift, Vt mix and floorplan checks passed on the ECO's netlist and
layout, the ECO's hand-off views passed their check, and ``make eco-test``
reported ``eco test: 88 banned cells before, 0 after``. The whole
``make signoff`` took 61 minutes with sign-off at 12 threads.
