# Masonry-SNB

Masonry-SNB is the whole SATA front end of an SSD controller: a SATA-to-NVMe bridge that
terminates native command queuing on one SATA port and shows the drive's NVMe command
processor a host-memory image (submission ring, PRP lists, staging pages and completion
ring) behind one AXI4 slave port. It is implemented flat on ASAP7 at 900 MHz, with 12
staging pages of 4 KB, 20 SRAM macros in all, and about 59,200 standard cells after
synthesis.

![Routed layout](doc/layout_routed.png)

The routed layout of run 29 (commit 645e1d6, the layout of run 30; 301.9 x 203.0 um die): the staging macros in the
middle with the crossbar trunk between their rows, the link side on the west edge, the AXI
port and doorbell on the east edge between the ring macros, APB and test on the north edge.

## Status

The frozen block is **signed off**: `make signoff` in a clean checkout of commit e8ecfdc, with
an empty build folder (run 30 in `runs/runs.rst`), gave `SIGNOFF PASS masonry_snb: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults`, and every project check and the
hand-off check passed. `signoff/pending` is empty. Antenna is not applicable because the kit has
no antenna rules. In the same run the kit-update ECO gave `SIGNOFF PASS masonry_snb_eco:
30 passed` with the updated kit (its frozen table shows no change to ports, pins, pin order,
outline, logic, clock tree or placement), its own scan, Vt and floorplan checks and its hand-off
check passed, and `make eco-test` saw all 96 banned cells that it seeds swapped. The whole run
took 106 minutes.
The continuous integration script (`.ci/run`, which runs `make ci`) passed at commit d18c175,
which adds only documents to e8ecfdc, in 15 minutes, with an empty HOME.

Since run 28 the flow repairs the hold of the scan inputs between flops to a margin of 15 ps,
after every other endpoint has been repaired to 25 ps (commit 645e1d6,
`runs/17_scan_hold_margin.rst`). The layout holds 12,021 hold buffers instead of 18,086, its
cell area fell from 12,350 to 11,871 um2, and sign-off setup rose from +164.9 to +186.6 ps.
The worst hold fell from +6.6 to +4.6 ps, on the same port path as before, whose margin did
not change.

**RTL freeze.** The RTL was frozen at commit dcb2f23, and the freeze was declared at commit
ab30f1d. It has changed four times since, each with a reason from a review, a failing test or a report:
ed1b6fb and 936c10c fix review findings R25 and R26, which the bench checks of 0b92518 showed
failing, 5884854 lets the link fill first the chunk that a waiting drive address needs,
because the workload measured 584.0 MB/s without it (`runs/15_page_limit_and_margin.rst`), and
a1b1c3a registers the page flags of the scheduler's ownership decision a cycle early, because
the placement report gave -105.0 ps on that decision against the placed target of -55 ps
(`runs/16_decision_flags.rst`). The last change keeps the decision the same in every cycle, and
assertions in the scheduler check it in every bench run. The RTL now stands at a1b1c3a, and any
later change needs such a reason too. The outline was fixed
at RTL freeze, from 52% of the frozen netlist's cell and macro area: a die of 301.86 x 203.04 um
(61,289.7 um2) and a core of 297.54 x 198.72 um (59,127.1 um2). The floorplan settings hold
it, so the RTL changes since have moved no edge, macro or pin.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock 900 MHz, 35 ps setup and 10 ps hold uncertainty, 5% OCV | slack >= 0 | setup +186.6 ps (SS), hold +9.2 ps (FF) | sign-off slack, run 30 | met |
| Link clock 150 MHz, APB clock 100 MHz, asynchronous | slack >= 0, crossings bounded by 1.111 ns | met; crossings pass | sign-off slack and crossings, run 30 | met |
| Scan shift at 100 MHz | slack >= 0 | setup +532.2 ps, hold +4.6 ps (FF, `scan_in[3]` to the first flop of chain 3) | sign-off slack, run 30 | met |
| Port budgets: AXI 450 ps, doorbell 500 ps, link 2.7 ns, APB 5 ns | as stated | sdc and clocks pass, port skew 22.5 ps | sign-off sdc and clocks, run 30 | met |
| Clock slew at typical | 60 ps | 39.8 ps | sign-off clocks, run 30 | met |
| Clock skew, insertion (clk_core) | bounded | skew 36.6 ps; insertion 295 ps (SS), 185 ps (FF) | sign-off clocks, run 30; `build/flow/final/clocks.txt` | met |
| Starting utilization | 52% | outline at 52% of the frozen netlist; 55.3% placed, 57.7% after the tree, repair and fill | floorplan step and `make check-floorplan`, runs 21, 29 and 30 | met |
| SLVT share of instances | at most 35% | 2.3% (1,867 of 82,225) | `make vt-mix` on the final netlist, run 30 | met |
| Static IR drop, VDD and VSS | 3% | 2.59% (18.1 mV) VDD, 2.35% VSS | sign-off ir, run 30 | met (estimate: typical-only SRAM models) |
| Completion latency, link idle | 8 core cycles | 6 cycles | `make latency`, run 30 | met |
| Workload throughput (`bench_link_mbps`) | at least 585 MB/s | 591.0 MB/s | sign-off bench, run 30 | met |
| Size | at most 96,000 cells (twice the planned 48,000) | 59,246 cells after synthesis | sign-off size, run 30 | met |
| Placed setup at SS before the tree | WNS no worse than -55 ps | -38.3 ps on one endpoint (TNS -38.3 ps); -105.0 ps in runs 22 to 25 | `make place`, run 26 | met |
| Mutants caught | 85% of 30, 70% of 20 control | 26 of 30 (86.7%), 18 of 20 (90%) | sign-off mutants, run 30 | met |
| Coverage | 90% of lines and branches | 98.96% lines, 96.50% branches | sign-off coverage, run 30 | met |
| Gate-level simulation | every run on both netlists | 88 of 88 runs pass | sign-off gatesim, run 30 | met |
| DRC, LVS, routing | clean | pass (DRC on the deck's sampled windows) | sign-off drc, lvs, routing, run 30 | met |
| Hand-off views, frozen and ECO | GDS, LEF, Liberty, netlist, SPEF, SDC, pin orders | built and checked by `make handoff` and `make handoff-eco` | run 30 | met |
| Kit-update ECO | every target at +12% wire capacitance, no banned cell | 0 banned instances in the frozen layout; the ECO's design repair buffered one net at the new kit (one buffer added, one cell resized); setup +182.0 ps, hold +6.2 ps at sign-off with the updated kit; SIGNOFF PASS, 30 checks | `signoff/masonry_snb_eco.toml`, run 30 | met |

Figures of runs 1 to 30 and E1 to E5, and their records, are in `runs/`. Sign-off's recorded
figures are in `runs/signoff.csv`.

Known weaknesses:

- The bench's eleven runs took 35.7 s in run 30's sign-off and 37.5 s in its ECO sign-off,
  beside their other checks (40 s is asked for), against 29.1 s and 25.9 s in run 28. The bench
  check alone on an idle host the same evening read 34.3 s, and 36.8 s with the bench of run 28,
  so the rise comes from the host, not from the new check of the completions run. The margin
  is small. The workload and long runs, about half the time, move data that their checks need.
- The committed workload (40 commands, drawn from the seed ahead of the run) measures
  591.0 MB/s. Over seeds 1 to 6 with 40, 120 and 200 commands, on the bench and RTL of run 28,
  the lowest figures were 590.0, 588.5 and 585.5 MB/s (200 commands, seed 2), so the margin
  over the 585 MB/s goal is small for some command mixes.
- The layout holds 12,021 hold buffers (run 29), about 7,200 of them on the scan inputs between
  flops, which are repaired to 15 ps. The shift mode's worst hold slack is +4.6 ps at FF, from
  `scan_in[3]` with zero input delay to the first flop of chain 3 (run 30). After the tree the
  flow reads that path at +52.3 ps, because placement parasitics overrate its long wire, and
  no later stage repairs the shift mode, so the margin is left to chance.
- The frozen block's hold at the AXI inputs rests on the BUFx2 driver that sign-off assumes.
  Without a driving cell the fast timing model's session reads -6.0 ps at `s_axi_wdata[75]`
  (run 30; +1.8 ps in run 28). The integration notes, section Timing models, give the
  condition for the chip top.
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
