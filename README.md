# Masonry-SNB

Masonry-SNB is the whole SATA front end of an SSD controller: a SATA-to-NVMe bridge that
terminates native command queuing on one SATA port and shows the drive's NVMe command
processor a host-memory image (submission ring, PRP lists, staging pages and completion
ring) behind one AXI4 slave port. It is implemented flat on ASAP7 at 900 MHz, with 12
staging pages of 4 KB, 24 SRAM macros in all, and about 59,000 standard cells after
synthesis.

![Routed layout](doc/layout_routed.png)

The routed layout of run 14 (commit 65dcda6, 301.9 x 203.0 um die; later runs keep the floorplan): the staging macros in the
middle with the crossbar trunk between their rows, the link side on the west edge, the AXI
port and doorbell on the east edge between the ring macros, APB and test on the north edge.

## Status

The design is **not signed off**. Sign-off ran every check except gatesim, coverage and
mutants on the routed layout of dcb2f23 (run 16 in `runs/runs.rst`): 23 checks passed,
among them crossings, equivalence, the RTL comparison, placement, structure, grid, macros,
routing, power, IR drop, DRC and LVS, and slack missed hold by 0.6 ps on one AXI input at the
fast corner. With the repair's hold margin raised to 25 ps (commit 89a960f, run 17) the slack,
electrical and routing checks pass; the other checks were not run again on that layout. The
gate-level simulation and coverage have not been run whole, the mutant check is one mutant
short of its bar, and each open item is a row of `signoff/pending`. The kit-update ECO has not
been started, no hand-off views (LEF, Liberty) are built yet, and the RTL is not frozen.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock 900 MHz, 35 ps setup and 10 ps hold uncertainty, 5% OCV | slack >= 0 | setup +83.2 ps (SS), hold +8.9 ps (FF) | sign-off slack, run 17, 89a960f | met |
| Link clock 150 MHz, APB clock 100 MHz, asynchronous | slack >= 0, crossings bounded by 1.111 ns | met; 27 exceptions; crossings pass | sign-off slack (run 17) and crossings (run 16) | met |
| Scan shift at 100 MHz | slack >= 0 | setup +534 ps, hold +8.9 ps | sign-off slack, run 17, 89a960f | met |
| Port budgets: AXI 450 ps, doorbell 500 ps, link 2.7 ns, APB 5 ns | as stated | sdc and clocks pass, port skew 22 ps | sign-off sdc and clocks, run 16, dcb2f23 | met |
| Clock slew at typical | 60 ps | 40.1 ps | sign-off clocks, run 16, dcb2f23 | met |
| Starting utilization | 52% | outline derived at 52%; 57.1% after the tree, repair and fill | sign-off placement, run 16, dcb2f23 | met |
| SLVT share of instances | at most 35% | 2.1% | `make vt-mix` on the routed netlist of run 13, 361ffed | met |
| Static IR drop, VDD and VSS | 3% | 2.59% (18.1 mV) | sign-off ir, run 16, dcb2f23 | met (estimate: typical-only SRAM models) |
| Completion latency, link idle | 8 core cycles | 6 cycles | `make latency`, dcb2f23 | met |
| Workload throughput (`bench_link_mbps`) | at least 585 MB/s | 588.3 MB/s | sign-off bench, dcb2f23 | met |
| Size | 1.5 x 96,000 cells | 58,989 cells after synthesis | sign-off size, run 16, dcb2f23 | met |
| Placed setup at SS before the tree | WNS no worse than -55 ps | +62.7 ps | `make place`, run 15, dcb2f23 | met |
| Mutants caught | 85% of 30, 70% of 20 control | 25 of 30 (83%); control bar met | sign-off mutants in ci, dcb2f23 | **open** |
| Gate-level simulation, coverage | all runs pass; 90% lines and branches | not run whole | | **open** |
| Kit-update ECO | every target at +12% wire capacitance, no banned cell | not started | | **open** |

Figures of runs 1 to 17 and their records are in `runs/`. The bench's eleven runs take 66 to
106 s together in Verilator, over the 40 s that keeps gatesim and mutants quick.
A throughput note: the committed
workload (96 commands, three quarters of them 8 sectors) measures 588.3 MB/s, while longer
workloads measured 581 to 584 MB/s in the testbench author's runs, because a write chunk's
read address waits at the AXI port for the host's data and SQE reads queue behind it. This
margin is listed as a weakness, not as a pass of the longer runs.

## Using the repository

You need the machine's tools (synthesis, place and route, simulation and equivalence, named
in `tools/README.rst`), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`,
Verilator, and the `signoff` command, which is the project's sign-off tool. Only `SIGNOFF PASS`
from `signoff run signoff/masonry_snb.toml` counts as signed off.

The test command is `make ci`. It runs the lock, design, testbench and mutant checks, then
synthesis, floorplan and placement with the flow's checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the floorplan and scan
check (`scripts/check_floorplan.tcl`), the equivalence proof of the placed netlist against
the RTL, the early sign-off on the placed DEF, and the project's own checks of completion
latency, unknown outputs after reset, scan shift and Vt mix.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and stitch, placement |
| `make final` | clock tree, repair, global and detailed route, extraction, GDS and final DEF |
| `make signoff` | `make final`, the whole sign-off run, then `make checks` |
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
