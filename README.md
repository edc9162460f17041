# Masonry-SNB

Masonry-SNB is the whole SATA front end of an SSD controller: a SATA-to-NVMe bridge that
terminates native command queuing on one SATA port and shows the drive's NVMe command
processor a host-memory image (submission ring, PRP lists, staging pages and completion
ring) behind one AXI4 slave port. It is implemented flat on ASAP7 at 900 MHz, with 12
staging pages of 4 KB, 20 SRAM macros in all, and about 59,400 standard cells after
synthesis.

![Routed layout](doc/layout_routed.png)

The routed layout of run 54 (built from commit 7c9ddc3, whose RTL, constraints and flow are
those of 02a050f; 301.9 x 203.0 um die): the staging macros in the middle with the crossbar trunk
between their rows, the link side on the west edge, the AXI port and doorbell on the east edge
between the ring macros, APB and test on the north edge.

## Status

The frozen block is **signed off**: `make signoff` at commit 13dd58e (run 59 in `runs/runs.rst`)
gave `SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, and every project check, the 65,536-sector run (`make huge`) and the hand-off check
passed. `signoff/pending` is empty. Antenna is not applicable because the kit has no antenna
rules. In the same run the kit-update ECO gave `SIGNOFF PASS masonry_snb_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults` with the updated kit (its frozen table shows no
change to ports, pins, pin order, outline, logic, clock tree or the placement of the frozen
cells), its own scan, Vt and floorplan checks and its hand-off check passed, and `make eco-test`
saw all 86 banned cells that it seeds swapped. Both record checks compared the run's figures
with those in `runs/signoff.csv`, which run 55 (`make signoff --record` on the same layout at
commit 02a050f, with the same verdicts less the record check) renewed after the RTL change of
commit 3839540 had moved them: 51,108 excepted endpoints against 51,032 before, for example.
The layout is that of run 54, built from the mended RTL. Its ECO keeps every resized cell on its
frozen origin and orientation, takes back a resize that does not fit there and repairs hold
again around it (commit 02a050f). The continuous integration script (`.ci/run`, which runs
`make ci`) passed at commit 13dd58e in 15 minutes, with an empty HOME, beside the sign-off run.
The commits after 02a050f change only the run records and this README.

**RTL freeze.** The RTL was frozen at commit dcb2f23, and the freeze was declared at commit
ab30f1d. Each later change has a reason from a review, a failing test or a report, given in
its commit message and run record: ed1b6fb and 936c10c fix review findings R25 and R26,
5884854 lets the link fill first the chunk that a waiting drive address needs (workload
throughput, `runs/15_page_limit_and_margin.rst`), a1b1c3a registers the page flags of the
scheduler's ownership decision a cycle early (a placement miss, `runs/16_decision_flags.rst`),
and 3839540 mends five defects shown at the ports: software page accesses that collided with
the link's, a lent page returned while the link still used it, CQEs acted on for a tag or
flush with nothing at the drive, a strobe-clear beat that could stall the AXI port, and a
mailbox host Data FIS with `link_rx_err` reported as good
(`runs/25_lent_page_and_completion_mends.rst`). Each of the five has a bench check that fails
on the RTL before 3839540. The outline was fixed at RTL freeze, from 52% of the frozen
netlist's cell and macro area: a die of 301.86 x 203.04 um (61,289.7 um2) and a core of 297.54
x 198.72 um (59,127.1 um2). The floorplan settings hold it, so no RTL change has moved an edge,
macro or pin. The kit-update ECO is the script `flow/eco.tcl`, which repairs whichever frozen
layout `make` builds and holds nothing of one layout, so no ECO script or metal patch of an
earlier layout is left in the tree.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock 900 MHz, 35 ps setup and 10 ps hold uncertainty, 5% OCV | slack >= 0 | setup +104.4 ps (SS), hold +7.6 ps (FF) | sign-off slack, run 59 | met |
| Link clock 150 MHz, APB clock 100 MHz, asynchronous | slack >= 0, crossings bounded by 1.111 ns | met; crossings pass | sign-off slack and crossings, run 59 | met |
| Scan shift at 100 MHz | slack >= 0 | setup +474.0 ps, hold +7.6 ps (FF) | sign-off slack, run 59 | met |
| Port budgets: AXI 450 ps, doorbell 500 ps, link 2.7 ns, APB 5 ns | as stated | sdc and clocks pass, port skew 12.3 ps | sign-off sdc and clocks, run 59 | met |
| Clock slew at typical | 60 ps | 38.1 ps | sign-off clocks, run 59 | met |
| Clock skew, insertion (clk_core) | bounded | skew 30.1 ps; insertion 293 ps (SS), 184 ps (FF) | sign-off clocks, run 59 | met |
| Starting utilization | 52% | outline at 52% of the frozen netlist; 55.5% placed, 56.7% after the tree, repair and fill | floorplan step and sign-off placement, runs 21 and 55 | met |
| SLVT share of instances | at most 35% | 1.3% (957 of 75,524) | `make vt-mix` on the final netlist, run 59 | met |
| Static IR drop, VDD and VSS | 3% | 2.59% (18.1 mV) VDD, 2.36% VSS | sign-off ir, run 59 | met (estimate: typical-only SRAM models) |
| Completion latency, link idle | 8 core cycles | 6 cycles | `make latency`, run 59 | met |
| Workload throughput (`bench_link_mbps`) | at least 585 MB/s | 590.9 MB/s | sign-off bench, run 59 | met |
| Size | at most 96,000 cells (twice the planned 48,000) | 59,353 cells after synthesis | sign-off size, run 59 | met |
| Placed setup at SS before the tree | WNS no worse than -55 ps | no failing endpoint (WNS 0) | `make place`, run 54 | met |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 18 of 20 (90%) in the locked draw. Two other draws catch only 23 and 24 of 30 (76.7% and 80%), and 16 of 20 each | sign-off mutants, run 59; other draws, run 56 | met in the locked draw; other draws below the bar (open) |
| Coverage | 90% of lines and branches | 99.29% lines, 97.26% branches | sign-off coverage, run 59 | met |
| Gate-level simulation | every run on both netlists | 88 of 88 runs pass | sign-off gatesim, run 59 | met |
| DRC, LVS, routing | clean | pass (DRC on the deck's sampled windows: 131 of 651 in run 59, and four other draws of 131 on the same GDS passed in run 57) | sign-off drc, lvs, routing, runs 59 and 57 | met |
| Hand-off views, frozen and ECO | GDS, LEF, Liberty (each corner written in a run of its own), netlist, SPEF, SDC, pin orders | built and checked by `make handoff` and `make handoff-eco`; each output port's buffer drives it alone | run 59 | met |
| Kit-update ECO | every target at +12% wire capacitance, no banned cell | 0 banned instances in the frozen layout; at the updated kit the ECO lifted the flow's worst fast-corner hold from +8.5 to +10.1 ps (its 10 ps margin) with 16 added hold buffers and 6 resized cells, each on its frozen site, after taking back 3 resizes that did not fit there; setup +97.5 ps (SS), hold +7.5 ps (FF) at sign-off with the updated kit; SIGNOFF PASS, 30 checks | `signoff/masonry_snb_eco.toml`, run 59 | met |

Figures of runs 1 to 59 and E1 to E5, and their records, are in `runs/`. Sign-off's recorded
figures are in `runs/signoff.csv`.

Known weaknesses:

- The bench's eleven runs take about 30 s alone on the host (29.8 s in run 58), but took
  34.5 s in run 59's sign-off of the frozen block, beside the continuous integration script,
  and 44.2 s in run 55's, beside that script and DRC draws, against 40 s asked for: the host's
  load moves the figure by more than 10 s. The checks of the five mended defects added 195 us
  of simulated time to the eleven runs (2,696 to 2,891 us), about 7%.
- `make huge`, the only run of a 65,536-sector command, takes about 12 minutes and runs in
  `make signoff` only, not in the continuous integration script.
- The read data rate and submission latency checks hold the design to the exact figures of the
  interface document, which it meets with no cycle to spare, so any change of one cycle in those
  paths fails the bench until the document changes with it. The submission figure counts two
  core cycles for the receive FIFO's synchronizer, as the simulation without delays gives. The
  CQ window's bound of 6 cycles rests on reasoning from the RTL and on two sets of 12 CQEs
  written out of slot order; other alignments of the block's ring reads against the drive's
  reads have not been searched.
- Two other draws of mutants (`signoff run --only mutants --seed 1` and `--seed 2`) catch only
  23 and 24 of 30 over all modules (76.7% and 80%, under the 85% bar), and 16 of 20 each in
  control logic, on the RTL and bench of commit 2ee0026 (run 56), so the locked draw's 96.7%
  overstates the bench. Their 21 survivors make the same changes as the survivors of the
  same draws on the RTL before the mends, listed with first readings in
  `runs/24_mutant_review_draws.rst` (less seed 2's mutants 7 and 100, caught since commit
  caaa06a), some under new numbers, and have no better test yet.
- In the locked draw one mutant survives over all modules and two in control logic. Mutants 97
  and 108 gave the same outputs as the design in every cycle of nineteen runs and are
  equivalent from reset by the reasoning in `runs/20_mutant_survivors.rst`, but sign-off's proof
  did not decide them under its limit of 20 s of processor time a proof. Mutant 18 changes only
  the upper half of SQ slot 0 after a core reset, which the interface leaves unspecified.
  Sign-off now proves mutant 8, another survivor of that record, equivalent.
- The checks of software page accesses beside the link's rely on single-cycle collisions that
  the bench's fixed clock periods produce: the re-read of a word that the receiver writes in the
  page write's own cycle is taken 6 times in the mailbox run, seen only in coverage, and
  another clock period or receive latency could lose it. After LEND is written 0 during a host
  Data FIS into the lent page, RX_DATA and MBX_RX are left unchecked, since the interface does
  not state them. A CQE repeated right after the tag's own CQE, a repeated CQE of a read, and
  stray CQEs with a non-zero status have no check.
- A data-window beat with a strobe clear is not written, and its chunk still goes to the host
  with that beat's 16 bytes holding whatever the page held before, which can be another
  command's data or software's mailbox data. The interface leaves those bytes unspecified,
  and the drive's error CQE fails the command.
- Found by reading the RTL while the documents were corrected, and not changed: a receiver that
  loses a host frame to a link reset or abort keeps its partly filled 16-byte word, so a later
  mailbox host Data FIS of 1 to 3 DWORDs could leave stale bytes, not zeros, after its end; a
  FLUSH or GO request still on its way to the core when a core reset comes is carried out after
  the reset, although FLUSH_BUSY or GO has already cleared; a core reset while a status transfer
  to the APB side waits can change that transfer's data just before the APB side takes it, and
  the core sends the whole status again right after its reset; a GO write that is ignored
  because the mailbox is busy still reloads the transmit registers; and GO with DATA while no
  page is lent reads a page that the block no longer lends. None of these has a test.
- The committed workload (40 commands, drawn from the seed ahead of the run) measures 590.9
  MB/s. Over seeds 1 to 6 with 40, 120 and 200 commands, on the bench
  and RTL of commit 2ee0026, every run passed and the lowest figures were 590.2, 588.6 and
  586.7 MB/s (200 commands, seed 2), so the margin over the 585 MB/s goal is small for some
  command mixes.
- The worst setup at sign-off, +104.4 ps at SS, on the scheduler's page request count
  (`u_sched.grant_bytes` to `u_sched.pg_req_left`), depends on how the tree stage's setup
  repair happens to rebuild the scheduler's logic: on the earlier RTL it read +116.7 ps on the
  page state logic. Any change before that stage can move this figure by tens of picoseconds.
- The worst hold at sign-off is +7.6 ps at FF in both modes, from the SQ entry register to the
  SQ macro's write data, a path that rests on the macro's typical-only timing. The routed layout
  is repaired to 10 ps beyond the uncertainty in the flow's timing, so sign-off keeps less than
  that, and a chip top's flat timing that reads more than 7.6 ps worse than sign-off would show a
  hold miss inside the block.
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
| `make signoff` | `make final`, the whole sign-off run, then `make checks` and the floorplan check on the final netlist and layout, the hand-off views, the kit-update ECO with its sign-off and hand-off views, and `make eco-test` |
| `make handoff` | the hand-off views under `build/handoff/`, checked by `make check-handoff` |
| `make kit`, `make eco`, `make eco-signoff` | the updated kit copy, the kit-update ECO on the frozen layout, and its sign-off |
| `make checks` | latency, four-state reset check, scan shift simulation, Vt mix, and `make huge` |
| `make huge` | the bench's 65,536-sector write (512 parts) in Verilator, about 12 minutes; not in `make ci` |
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
