# Masonry-SNB

Masonry-SNB is the whole SATA front end of an SSD controller: a SATA-to-NVMe bridge that
terminates native command queuing on one SATA port and shows the drive's NVMe command
processor a host-memory image (submission ring, PRP lists, staging pages and completion
ring) behind one AXI4 slave port. It is implemented flat on ASAP7 at 900 MHz, with 12
staging pages of 4 KB, 20 SRAM macros in all, and about 59,300 standard cells after
synthesis.

![Routed layout](doc/layout_routed.png)

The routed layout of runs 63 and 65 (301.9 x 203.0 um die): the staging macros in the middle
with the crossbar trunk between their rows, the link side on the west edge, the AXI port and
doorbell on the east edge between the ring macros, APB and test on the north edge.

## Status

The frozen block is **signed off**: `make signoff` at commit acfd4a2 (run 65 in `runs/runs.rst`)
gave `SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, and every project check, the 65,536-sector run (`make huge`) and the hand-off check
passed. `signoff/pending` is empty. Antenna is not applicable because the kit has no antenna
rules. In the same run the kit-update ECO gave `SIGNOFF PASS masonry_snb_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults` with the updated kit (its frozen table shows no
change to ports, pins, pin order, outline, logic, clock tree or the placement of the frozen
cells), its own scan, Vt and floorplan checks and its hand-off check passed, and `make
eco-test` saw all 100 banned cells that it seeds swapped. Both record checks compared the
run's figures with those in `runs/signoff.csv`, renewed at commit 3faecd7 from run 63 on the
same layout. The layout is built from the RTL of commit 9518747. Run 63 built it with `make
final` of commit b794e09, and run 65 built it again into an empty build folder with `make
final` of commit 53d2d44, whose flow files are the same, with equal flow and sign-off figures
and a routed picture equal in every pixel. Its ECO is the script of commit 781d5f0. The
continuous integration script (`.ci/run`, which runs `make ci`) passed at commit acfd4a2 in 21
minutes with an empty HOME, beside the sign-off. The commits after acfd4a2 change only the run
records and this README.

**RTL freeze.** The RTL was frozen at commit dcb2f23, and the freeze was declared at commit
ab30f1d. Each later change has a reason from a review, a failing test or a report, given in
its commit message and run record: ed1b6fb and 936c10c fix review findings R25 and R26,
5884854 lets the link fill first the chunk that a waiting drive address needs (workload
throughput, `runs/15_page_limit_and_margin.rst`), a1b1c3a registers the page flags of the
scheduler's ownership decision a cycle early (a placement miss, `runs/16_decision_flags.rst`),
3839540 mends five defects shown at the ports: software page accesses that collided with
the link's, a lent page returned while the link still used it, CQEs acted on for a tag or
flush with nothing at the drive, a strobe-clear beat that could stall the AXI port, and a
mailbox host Data FIS with `link_rx_err` reported as good
(`runs/25_lent_page_and_completion_mends.rst`), and 2d3dc16 mends two more: an APB operation
on its way to the core when a core reset came was carried out after the reset, and a short
mailbox host Data FIS kept DWORDs of an earlier, cut frame after its end
(`runs/26_core_reset_request_and_partial_word.rst`), and 9518747 mends a defect of that
mend: a request to the core written as the first access after an APB reset was dropped, because
the APB reset cleared the APB side's view of the core's reset state
(`runs/27_first_request_after_apb_reset.rst`). Each of these eight has a bench check that
fails on the RTL before its mend. The outline was fixed at RTL freeze, from 52% of the frozen
netlist's cell and macro area: a die of 301.86 x 203.04 um (61,289.7 um2) and a core of 297.54
x 198.72 um (59,127.1 um2). The floorplan settings hold it, so no RTL change has moved an edge,
macro or pin. The kit-update ECO is the script `flow/eco.tcl`, which repairs whichever frozen
layout `make` builds and holds nothing of one layout, so no ECO script or metal patch of an
earlier layout is left in the tree.

| Target (specification) | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock 900 MHz, 35 ps setup and 10 ps hold uncertainty, 5% OCV | slack >= 0 | setup +119.2 ps (SS), hold +6.5 ps (FF) | sign-off slack, run 65 | met |
| Link clock 150 MHz, APB clock 100 MHz, asynchronous | slack >= 0, crossings bounded by 1.111 ns | met; crossings pass | sign-off slack and crossings, run 65 | met |
| Scan shift at 100 MHz | slack >= 0 | setup +516.0 ps, hold +6.5 ps (FF) | sign-off slack, run 65 | met |
| Port budgets: AXI 450 ps, doorbell 500 ps, link 2.7 ns, APB 5 ns | as stated | sdc and clocks pass, port skew 25.5 ps | sign-off sdc and clocks, run 65 | met |
| Clock slew at typical | 60 ps | 35.3 ps | sign-off clocks, run 65 | met |
| Clock skew, insertion (clk_core) | bounded | skew 43.1 ps; insertion 295 ps mean, 323 ps latest (SS), 183 ps mean, 201 ps latest (FF) | sign-off clocks and the flow's clock report, run 65 | met |
| Starting utilization | 52% | outline at 52% of the frozen netlist; 55.4% placed, 56.8% after the tree, repair and fill | floorplan step and sign-off placement, runs 21 and 65; the placed figure from the flow's detailed placement, run 65 | met |
| SLVT share of instances | at most 35% | 1.5% (1,135 of 75,187) | `make vt-mix` on the final netlist, run 65 | met |
| Static IR drop, VDD and VSS | 3% | 2.59% (18.2 mV) VDD, 2.36% VSS | sign-off ir, run 65 | met (estimate: typical-only SRAM models) |
| Completion latency, link idle | 8 core cycles | 6 cycles | `make latency`, run 65 | met |
| Workload throughput (`bench_link_mbps`) | at least 585 MB/s | 590.9 MB/s | sign-off bench, run 65 | met |
| Size | at most 96,000 cells (twice the planned 48,000) | 59,290 cells after synthesis | sign-off size, run 65 | met |
| Placed setup at SS before the tree | WNS no worse than -55 ps | no negative slack (WNS 0.0 ps) | `make place` within `make final`, run 65 | met |
| Mutants caught | 85% of 30, 70% of 20 control | 29 of 30 (96.7%), 18 of 20 (90%) in the locked draw. Two other draws catch only 23 and 24 of 30 (76.7% and 80%), and 16 of 20 each | sign-off mutants, run 65; other draws, run 56 | met in the locked draw; other draws below the bar (open) |
| Coverage | 90% of lines and branches | 99.29% lines, 97.38% branches | sign-off coverage, run 65 | met |
| Gate-level simulation | every run on both netlists | 88 of 88 runs pass | sign-off gatesim, run 65 | met |
| DRC, LVS, routing | clean | pass (DRC on the deck's sampled windows, 131 of 651) | sign-off drc, lvs, routing, run 65 | met |
| Hand-off views, frozen and ECO | GDS, LEF, Liberty (each corner written in a run of its own), netlist, SPEF, SDC, pin orders | built and checked by `make handoff` and `make handoff-eco`; each output port's buffer drives it alone | run 65 | met |
| Kit-update ECO | every target at +12% wire capacitance, no banned cell | 0 banned instances in the frozen layout; at the updated kit the ECO lifted the flow's worst fast-corner hold from +9.2 to +10.1 ps (its 10 ps margin) with 9 added hold buffers and 3 resized cells, none taken back; setup +113.0 ps (SS), hold +8.1 ps (FF) at sign-off with the updated kit; SIGNOFF PASS, 30 checks | `signoff/masonry_snb_eco.toml`, run 65 | met |

Figures of runs 1 to 67 and E1 to E5, and their records, are in `runs/`. Sign-off's recorded
figures are in `runs/signoff.csv`.

Known weaknesses:

- The bench's eleven runs take longer than the 40 s that sign-off asks for on the host of runs
  65 to 67: 52.7 s in run 65's sign-off of the frozen block and 51.5 s in that of the ECO, and
  alone on the host 56.4 s with the bench of commit 53d2d44 (run 66) and 53.9 s with that of
  commit acfd4a2 (run 67). The same bench took 32.4 s in run 64's sign-off (commit 3faecd7),
  and that of commit 02a050f 29.8 s alone (run 58), so the figure follows the host more than
  the bench. Sign-off passes the bench check with the note that gate-level simulation and
  mutants run slower.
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
- Read chunks that the drive writes in several bursts, with buffer offsets off, are checked
  only by the features run's three lone reads, with no other tag at the drive. A fault that
  counts a chunk of one tag as staged when a page of another tag has exactly that burst's
  byte count left is therefore not exercised alone
  (`runs/28_read_chunks_in_several_bursts.rst`).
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
- Found by reading the RTL while the documents were corrected, and not changed: a core reset
  while a status transfer to the APB side waits can change that transfer's data just before the
  APB side takes it, and the core sends the whole status again right after its reset; a GO
  write that is ignored because the mailbox is busy still reloads the transmit registers; and
  GO with DATA while no page is lent reads a page that the block no longer lends. None of these
  has a test.
- An APB operation on its way to the core is dropped by a core reset only because the APB side
  lowers its request within four APB cycles (40 ns) of the reset, and the shortest core reset
  is 47 ns. The bench's sweep applies the core reset for exactly 47 ns, never shorter. A page
  write that the core carried out just before a core reset can still end with PSLVERR, since
  the reset takes the page back. The sweep covers GO, FLUSH, COMMIT and page accesses; of a page
  access it checks only that it ends, and an error clear, a mailbox release and a MBX_PAGE_CTRL
  write are not swept, as the interface states no outcome after the reset that would tell a
  dropped one from one carried out. The bench's host keeps the link statuses it owes across a
  core reset, although the interface says a link layer drops them.
- After an APB reset the APB side sees the core's reset state at once only because its
  synchronizer of that state has no reset and settles during the APB reset's seven cycles. The
  bench offers FLUSH, a mailbox release, COMMIT, GO, LEND and a page access as the first access
  after an APB reset, with the block idle, but not ERR_CLEAR, which needs the error state first,
  and of the COMMIT it checks only that COMMIT clears, not the configuration that the core then
  holds. Its sweep of a core reset from 40 ns before to 39 ns after the end of an APB reset
  never had the GO or FLUSH carried out whole before the core reset, and it passes on the RTL
  before the mend as well, so it guards only the dropping of the request.
- The committed workload (40 commands, drawn from the seed ahead of the run) measures 590.9
  MB/s. Over seeds 1 to 6 with 40, 120 and 200 commands, on the bench
  and RTL of commit 2ee0026, every run passed and the lowest figures were 590.2, 588.6 and
  586.7 MB/s (200 commands, seed 2), so the margin over the 585 MB/s goal is small for some
  command mixes.
- The flow's macro placement step, which runs after the project's macro script, added soft
  blockages of its default 10 um halo around all 20 macros for the netlist of commit 2d3dc16
  (run 60), and not for the netlists before or after it, where the project's own halo of
  2.16 um stands. The placer then left the channels between the staging macros empty, and the
  routed wire was 1,163,305 um, against 993,651 um in run 63. Whether the step adds them
  depends on the netlist, and the flow's macro halo has not been set to the project's, which
  would rule them out, because that changes the floorplan settings.
- The worst setup at sign-off, +119.2 ps at SS, on the scheduler's page request count
  (`u_sched.grant_bytes[0]` to `u_sched.pg_req_left[4][12]`), depends on how placement and the
  tree stage's repair happen to fall: on the layout of run 60 it read +108.4 ps on the AXI read
  queue. Any change before those stages can move this figure by tens of picoseconds.
- The worst hold at sign-off is +6.5 ps at FF in both modes, on a data input of the CQ ring's
  lower macro (`u_axi_slave.u_cq_ram.u_macro_lo/wdata_in[52]`), whose timing is typical only,
  and +8.1 ps after the kit-update ECO, on the scan input of a receive FIFO synchronizer flop.
  The routed layout is repaired to 10 ps beyond the uncertainty in the flow's timing, whose
  final report reads no end under +7.6 ps. A chip top's flat timing that reads more than 6.5 ps
  worse than sign-off would show a hold miss inside the block.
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
