# Masonry-SNB

Masonry-SNB is the whole SATA front end of an SSD controller: a SATA-to-NVMe bridge that
terminates native command queuing on one SATA port and shows the drive's NVMe command
processor a host-memory image (submission ring, PRP lists, staging pages and completion
ring) behind one AXI4 slave port. It is implemented flat on ASAP7 at 900 MHz, with 12
staging pages of 4 KB, 20 SRAM macros in all, and about 59,200 standard cells after
synthesis.

![Routed layout](doc/layout_routed.png)

The routed layout of run 43 (commit a876347, the layout of runs 45 and 47; 301.9 x 203.0 um die): the
staging macros in the middle with the crossbar trunk between their rows, the link side on the
west edge, the AXI port and doorbell on the east edge between the ring macros, APB and test on
the north edge.

## Status

The frozen block is **signed off**: `make signoff` at commit caaa06a (run 51 in `runs/runs.rst`)
gave `SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, and every project check and the hand-off check passed. `signoff/pending` is empty.
Antenna is not applicable because the kit has no antenna rules. In the same run the kit-update
ECO gave `SIGNOFF PASS masonry_snb_eco: 30 passed` with the updated kit (its frozen table shows
no change to ports, pins, pin order, outline, logic, clock tree or the placement of the frozen
cells), its own scan, Vt and floorplan checks and its hand-off check passed, and `make eco-test`
saw all 93 banned cells that it seeds swapped. Run 51 ran in the clone of run 47, whose flow
stages were up to date, so it rebuilt no layout and took 62 minutes. Run 47 had built that
layout from an empty build folder in a clean checkout of commit be14ea0, which differs from
caaa06a only in the testbench and the interface document, and gave SIGNOFF PASS for both as well
(79 minutes); its final DEF is the same file as in runs 43 and 45. The continuous integration
script (`.ci/run`, which runs `make ci`) passed at commit caaa06a in 9 minutes, with an empty
HOME. The commits after it change only the run records and this README.

Since run 39 the buffer of each output port drives that port alone (commit 09ecc03,
`runs/21_port_buffers.rst`). The buffers that the clock tree stage put on `scan_out[0]`, `[1]`
and `[6]` had also driven the functional loads of their chain's last flop, so a load on those
ports at the chip top slowed paths inside the block. That was what had set the slow timing
model's minimum period of `clk_core` at 1033.8 ps against 923.4 ps in the block's own timing;
the models now equal the block's own figures at both corners (1008.8 and 570.5 ps). The
floorplan check holds the routed layout to this rule and failed on run 35's layout (commit
9987e65). The tree stage's setup repair then took another course, and the worst setup at SS fell
from +202.1 to +116.7 ps, on the scheduler's page state logic, which run 35's repair had rebuilt
while mending other ends of the scheduler. At the updated kit the ECO then mended one net, the
core reset's path to its synchronizer, with two cells.

Since run 47 the interface bounds the CQ window's read data rate too, at 6 core cycles from beat
n to beat n + 3 (5 unless the block is taking CQEs that were written ahead of its head slot), and
the testbench checks it on every CQ burst (commit be14ea0, `runs/23_cq_read_rate.rst`). The
completions run writes CQEs out of slot order while the drive reads the whole CQ window, which
also raised coverage to 99.28% of lines and 97.03% of branches.

Since run 50 the testbench also holds PSLVERR low in every APB cycle without PREADY, and checks
that a COMMIT write with bit 0 clear commits nothing, both now stated in the interface document
(commit caaa06a). Two mutants of another draw had changed exactly these and passed every run
(`runs/24_mutant_review_draws.rst`).

Since run 36 the testbench also checks the AXI read data rate with `s_axi_rready` held high and
the submission latency of a lone queued command, as the interface document now states them
(commits 3100a90 and ff63231). Two of the six mutants that survived run 36 changed only these
timings, and both are now caught (28 of 30). Of the four survivors left, three changed no output
in any run and, by the reasoning in `runs/20_mutant_survivors.rst`, cannot change one from reset,
though sign-off's proof did not decide them. The fourth changes only data that the interface
leaves unspecified.

Since run 35 the flow repairs hold at every end once more on the routed and extracted layout, in
the functional and then in the shift mode, to 3 ps beyond the 10 ps uncertainty (10 ps since run
43), and the inputs to 10 ps as before, timed without a driving cell (commits 57178d7 and 4bc729c,
`runs/19_routed_hold.rst`). The repairs before routing now use margins of 10 and 5 ps instead of
25 and 15 ps, and pad only the ends under their margin. The layout holds 3,900 hold buffers
instead of 12,050, and 74,104 cells instead of 82,254 (74,173 since run 39). The worst hold at
sign-off was +2.4 ps at FF in both modes in run 38, on a scan input between flops, against +11.0
ps in run 32, and +2.6 ps in run 41.

Since run 43 every end of the routed layout is repaired to 10 ps beyond the hold uncertainty, the
margin that the inputs already had (commit a876347, `runs/22_route_hold_margin.rst`), because
flat timing at a chip top can read hold inside a block a few picoseconds worse than the block
alone. On run 41's layout this added 1,322 cells (75,395 in all) and left setup as it was. The
worst hold at sign-off rose from +2.6 to +7.3 ps at FF in both modes, again on a scan input
between flops. The flow's own timing reads +10.1 ps as its worst hold and +11.2 ps on that end,
where sign-off's clock reaches the capturing flop 4.3 ps later. At the updated kit the ECO
repairs to the same margin, and now changes 18 cells.

**RTL freeze.** The RTL was frozen at commit dcb2f23, and the freeze was declared at commit
ab30f1d. It has changed four times since, each with a reason from a review, a failing test or a
report: ed1b6fb and 936c10c fix review findings R25 and R26, which the bench checks of 0b92518
showed failing, 5884854 lets the link fill first the chunk that a waiting drive address needs,
because the workload measured 584.0 MB/s without it (`runs/15_page_limit_and_margin.rst`), and
a1b1c3a registers the page flags of the scheduler's ownership decision a cycle early, because
the placement report gave -105.0 ps on that decision against the placed target of -55 ps
(`runs/16_decision_flags.rst`). The last change keeps the decision the same in every cycle, and
assertions in the scheduler check it in every bench run. The RTL now stands at a1b1c3a, and any
later change needs such a reason too. The outline was fixed at RTL freeze, from 52% of the
frozen netlist's cell and macro area: a die of 301.86 x 203.04 um (61,289.7 um2) and a core of
297.54 x 198.72 um (59,127.1 um2). The floorplan settings hold it, so the RTL changes since have
moved no edge, macro or pin.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock 900 MHz, 35 ps setup and 10 ps hold uncertainty, 5% OCV | slack >= 0 | setup +116.7 ps (SS), hold +7.3 ps (FF) | sign-off slack, run 51 | met |
| Link clock 150 MHz, APB clock 100 MHz, asynchronous | slack >= 0, crossings bounded by 1.111 ns | met; crossings pass | sign-off slack and crossings, run 51 | met |
| Scan shift at 100 MHz | slack >= 0 | setup +476.4 ps, hold +7.3 ps (FF, a scan input between flops) | sign-off slack, run 51 | met |
| Port budgets: AXI 450 ps, doorbell 500 ps, link 2.7 ns, APB 5 ns | as stated | sdc and clocks pass, port skew 20.0 ps | sign-off sdc and clocks, run 51 | met |
| Clock slew at typical | 60 ps | 39.8 ps | sign-off clocks, run 51 | met |
| Clock skew, insertion (clk_core) | bounded | skew 34.6 ps; insertion 295 ps (SS), 186 ps (FF) | sign-off clocks, run 51; `build/flow/final/clocks.txt` | met |
| Starting utilization | 52% | outline at 52% of the frozen netlist; 55.3% placed, 56.7% after the tree, repair and fill | floorplan step and `make check-floorplan`, runs 21 and 51 | met |
| SLVT share of instances | at most 35% | 2.0% (1,543 of 75,395) | `make vt-mix` on the final netlist, run 51 | met |
| Static IR drop, VDD and VSS | 3% | 2.59% (18.2 mV) VDD, 2.36% VSS | sign-off ir, run 51 | met (estimate: typical-only SRAM models) |
| Completion latency, link idle | 8 core cycles | 6 cycles | `make latency`, run 51 | met |
| Workload throughput (`bench_link_mbps`) | at least 585 MB/s | 590.9 MB/s | sign-off bench, run 51 | met |
| Size | at most 96,000 cells (twice the planned 48,000) | 59,246 cells after synthesis | sign-off size, run 51 | met |
| Placed setup at SS before the tree | WNS no worse than -55 ps | -38.3 ps on one endpoint (TNS -38.3 ps); -105.0 ps in runs 22 to 25 | `make place`, run 26 | met |
| Mutants caught | 85% of 30, 70% of 20 control | 28 of 30 (93.3%), 18 of 20 (90%) in the locked draw; survivors traced in `runs/20_mutant_survivors.rst`. Two other draws catch only 23 and 24 of 30 (76.7% and 80%), and 16 of 20 each (`runs/24_mutant_review_draws.rst`) | sign-off mutants, run 51; other draws, run 50 | met in the locked draw; other draws below the bar (open) |
| Coverage | 90% of lines and branches | 99.28% lines, 97.13% branches | sign-off coverage, run 51 | met |
| Gate-level simulation | every run on both netlists | 88 of 88 runs pass | sign-off gatesim, run 51 | met |
| DRC, LVS, routing | clean | pass (DRC on the deck's sampled windows: 131 of 651 in each run, and seven other draws of 131 on run 47's GDS passed in run 48) | sign-off drc, lvs, routing, runs 51 and 48 | met |
| Hand-off views, frozen and ECO | GDS, LEF, Liberty, netlist, SPEF, SDC, pin orders | built and checked by `make handoff` and `make handoff-eco`; each output port's buffer drives it alone | run 51 | met |
| Kit-update ECO | every target at +12% wire capacitance, no banned cell | 0 banned instances in the frozen layout; at the new kit the ECO mended one net's transition with one added and one resized buffer, and 12 ends under its 10 ps hold margin with 13 hold buffers and 3 resized cells; setup +108.1 ps, hold +7.0 ps at sign-off with the updated kit; SIGNOFF PASS, 30 checks | `signoff/masonry_snb_eco.toml`, run 51 | met |

Figures of runs 1 to 51 and E1 to E5, and their records, are in `runs/`. Sign-off's recorded
figures are in `runs/signoff.csv`.

Known weaknesses:

- The bench's eleven runs took 19.9 s in run 51's sign-off (19.7 s in its ECO sign-off, whose
  first nine minutes shared the host with the continuous integration script), 28.4 s in run 47's (24.3 s), 30.3 s
  in run 45's (32.4 s in its ECO sign-off), 30.1 s in run 41's (35.7 s in its ECO sign-off),
  33.5 s in run 38's and 29.8 s in run 36's (40 s is asked for). In run 38 the bench check
  shared the host with a separate gate-level simulation. Run alternately on a loaded host, the
  old and the new bench had averaged 33.6 s and 29.4 s, so the host's load moves the figure by
  several seconds. The design's own evaluation takes about four fifths of the simulator's
  instructions, the scheduler about half of that, so the bench cannot gain much more.
- The read data rate and submission latency checks hold the design to the exact figures of the
  interface document, which it meets with no cycle to spare, so any change of one cycle in those
  paths fails the bench until the document changes with it. The submission figure counts two
  core cycles for the receive FIFO's synchronizer, as the simulation without delays gives. The
  CQ window's bound of 6 cycles rests on reasoning from the RTL and on two sets of 12 CQEs
  written out of slot order; other alignments of the block's ring reads against the drive's
  reads have not been searched.
- Two other draws of mutants (`signoff run --only mutants --seed 1` and `--seed 2`) caught only
  23 of 30 over all modules (76.7%, under the 85% bar) on the bench of run 47 (run 49), so the
  locked draw's 93.3% overstates the bench. Of their 24 survivors, 18 changed no output in any
  run and 6 changed the outputs unseen. Two of those six now meet new checks, PSLVERR low
  without PREADY and a COMMIT write of 0 committing nothing (commit caaa06a), and the draws
  catch 23 and 24 of 30, still under the bar, and 16 of 20 each in control logic (run 50).
  The other 22 survivors are listed in `runs/24_mutant_review_draws.rst` and have no better
  test yet.
- In the locked draw four mutants survive (28 of 30 caught). Mutants 8, 97 and 108 gave the same
  outputs as the design in every cycle of nineteen runs and are equivalent from reset by the
  reasoning in `runs/20_mutant_survivors.rst`, but sign-off's proof did not decide them: their
  proof logs are empty, each proof runs under a limit of 20 s of processor time, and the
  configuration's `patience` setting did not raise that limit (run 46, at patience 10). Mutant
  18 changes only the upper half of SQ slot 0 after a core reset, which the interface leaves
  unspecified.
- The committed workload (40 commands, drawn from the seed ahead of the run) measures 590.9 MB/s
  (run 32). Over seeds 1 to 6 with 40, 120 and 200 commands, on the bench and RTL of run 32,
  every run passed and the lowest figures were 590.2, 588.6 and 586.7 MB/s (200 commands, seed
  2), so the margin over the 585 MB/s goal is small for some command mixes.
- The worst setup at sign-off, +116.7 ps at SS (runs 41, 45, 47 and 51), depends on how the tree stage's
  setup repair happens to rebuild the scheduler's page state logic: run 35's repair had left the
  same path at +211.5 ps. Any change before that stage can move this figure by tens of
  picoseconds.
- The worst hold at sign-off is +7.3 ps at FF in both modes (runs 45, 47 and 51), on a scan input between
  flops, where the flow's own timing reads +11.2 ps: the two timings' clock tree delays differ by
  a few picoseconds on that end. The routed layout is repaired to 10 ps beyond the uncertainty in
  the flow's timing, so sign-off keeps less than that, and a chip top's flat timing that reads
  more than 7.3 ps worse than sign-off would show a hold miss inside the block.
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
| `make final` | clock tree, repair, global and detailed route, the hold repair of the routed layout in each mode, extraction, GDS and final DEF |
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
