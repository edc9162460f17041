# Masonry-SNB

Masonry-SNB is the whole SATA front end of an SSD controller: a SATA-to-NVMe bridge that
terminates native command queuing on one SATA port and shows the drive's NVMe command
processor a host-memory image (submission ring, PRP lists, staging pages and completion
ring) behind one AXI4 slave port. It is implemented flat on ASAP7 at 900 MHz, with 12
staging pages of 4 KB, 24 SRAM macros in all, and about 59,000 standard cells after
synthesis.

![Routed layout](doc/layout_routed.png)

The routed layout of run 18 (commit 819f948, 301.9 x 203.0 um die): the staging macros in the
middle with the crossbar trunk between their rows, the link side on the west edge, the AXI
port and doorbell on the east edge between the ring macros, APB and test on the north edge.

## Status

The frozen block is **signed off**: `make signoff` in a clean checkout of commit cd4ba86
(run 20 in `runs/runs.rst`) gave `SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults`, and every project check and the hand-off check passed.
`signoff/pending` is empty. Antenna is not applicable because the kit has no antenna rules.
In the same run the kit-update ECO gave `SIGNOFF PASS masonry_snb_eco: 30 passed` with the
updated kit, its own scan, Vt and floorplan checks and its hand-off check passed, and
`make eco-test` saw all 88 seeded banned cells swapped. The whole run took 61 minutes.

**RTL freeze.** The RTL is frozen at commit dcb2f23, its last change, and the freeze was
declared at commit ab30f1d. Any later RTL change needs a reason from a
report, a review or a failing test. At the frozen netlist the 52% starting utilization gives a
die of 301.86 x 203.04 um (61,289.7 um2) and a core of 297.54 x 198.72 um (59,127.1 um2).

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock 900 MHz, 35 ps setup and 10 ps hold uncertainty, 5% OCV | slack >= 0 | setup +83.2 ps (SS), hold +8.9 ps (FF) | sign-off slack, runs 18 to 20 | met |
| Link clock 150 MHz, APB clock 100 MHz, asynchronous | slack >= 0, crossings bounded by 1.111 ns | met; crossings pass | sign-off slack and crossings, run 18 | met |
| Scan shift at 100 MHz | slack >= 0 | setup +534 ps, hold +8.9 ps | sign-off slack, run 18 | met |
| Port budgets: AXI 450 ps, doorbell 500 ps, link 2.7 ns, APB 5 ns | as stated | sdc and clocks pass, port skew 22 ps | sign-off sdc and clocks, run 18 | met |
| Clock slew at typical | 60 ps | 39.2 ps | sign-off clocks, run 18 | met |
| Clock skew, insertion (clk_core) | bounded | skew 38.8 ps; insertion 297 ps (SS), 183 ps (FF) | sign-off clocks, run 18; `build/flow/final/clocks.txt` | met |
| Starting utilization | 52% | outline derived at 52%; 58.0% after the tree, repair and fill | sign-off placement, run 18 | met |
| SLVT share of instances | at most 35% | 1.6% | `make vt-mix` on the final netlist, run 18 | met |
| Static IR drop, VDD and VSS | 3% | 2.59% (18.1 mV) VDD, 2.36% VSS | sign-off ir, run 18 | met (estimate: typical-only SRAM models) |
| Completion latency, link idle | 8 core cycles | 6 cycles | `make latency`, run 18 | met |
| Workload throughput (`bench_link_mbps`) | at least 585 MB/s | 589.2 MB/s | sign-off bench, run 18 | met |
| Size | 1.5 x 96,000 cells | 59,009 cells after synthesis | sign-off size, run 18 | met |
| Placed setup at SS before the tree | WNS no worse than -55 ps | met (WNS 0, worst +55.1 ps) | `make place`, run 18 | met |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 18 of 20 (90%) | sign-off mutants, run 18 | met |
| Coverage | 90% of lines and branches | 98.95% lines, 96.49% branches | sign-off coverage, run 18 | met |
| Gate-level simulation | every run on both netlists | 88 of 88 runs pass | sign-off gatesim, run 18 | met |
| DRC, LVS, routing | clean | pass (DRC on the deck's sampled windows) | sign-off drc, lvs, routing, run 18 | met |
| Hand-off views, frozen and ECO | GDS, LEF, Liberty, netlist, SPEF, SDC, pin orders | built and checked by `make handoff` and `make handoff-eco` | run 19 (frozen), clean build of 7fbd704 (ECO) | met |
| Kit-update ECO | every target at +12% wire capacitance, no banned cell | 0 banned instances (88 seeded ones all swapped by `make eco-test`); setup +68.9 ps, hold +10.0 ps at sign-off; SIGNOFF PASS, 29 checks | `signoff/masonry_snb_eco.toml`, run E5 and run 20 | met |

Figures of runs 1 to 20 and E1 to E5, and their records, are in `runs/`. Sign-off's recorded figures are in `runs/signoff.csv`.

Known weaknesses:

- The bench's eleven runs took 34.9 s together on a quiet host (e1705d9), and 41 to 54 s
  at other times for the same simulated time, so the 40 s asked for is met only on a quiet
  host.
- The committed workload (40 commands) measures 589.2 MB/s, while longer workloads measured
  581 to 584 MB/s, because a write chunk's read address waits at the AXI port for the host's
  data and SQE reads queue behind it. This margin is not a pass of the longer runs.
- With offsets off, a larger read can hold every page while the drive writes ahead (review
  finding R25), where the plan's data flow gives a tag a second page only while pages are free
  beyond what the oldest waiting tag needs. R26, found by reading the RTL, is not yet run.
- The SRAM macros have typical-only timing and no power model, so every figure that rests on
  them is an estimate, and their GDS cells are empty.

## Using the repository

You need the machine's tools (synthesis, place and route, simulation and equivalence, named
in `tools/README.rst`), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Verilator, and the `signoff` command, which is the project's sign-off tool. Only `SIGNOFF PASS`
from `signoff run signoff/masonry_snb.toml` counts as signed off.

The test command is `make ci`. It runs the lock, design, testbench, coverage and mutant checks, then
synthesis, floorplan and placement with the flow's checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan
check (`scripts/check_floorplan.tcl`), the equivalence proof of the placed netlist against
the RTL, the early sign-off on the placed DEF, and the project's own checks of completion
latency, unknown outputs after reset, scan shift and Vt mix.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make final` | clock tree, repair, global and detailed route, extraction, GDS and final DEF |
| `make signoff` | `make final`, the whole sign-off run, then `make checks` and the floorplan check on the final netlist and layout |
| `make handoff` | the hand-off views under `build/handoff/`, checked by `make check-handoff` |
| `make kit`, `make eco`, `make eco-signoff` | the updated kit copy, the kit-update ECO on the frozen layout, and its sign-off |
| `make checks` | latency, four-state reset check, scan shift simulation, Vt mix |
| `make model` | the Murphi protocol models (needs the Debian package rumur; not in CI) |
| `make picture`, `make picture-routed` | the layout pictures in `doc/` |

`build/` holds every product and is never committed. Each stage is redone when the content of
its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with data flow, clocking, resets, floorplan and budgets.
- `doc/interface.rst`: everything seen at the ports and registers.
- `doc/integration.rst`: notes for the chip top.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model_checking.rst`: the protocol models and what they found.
- `tools/README.rst`: which tool runs each step, and their versions.
