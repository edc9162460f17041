Masonry-SNB design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. One worked through
ordinary operation, one through limits, errors and mode changes, and one
through the budgets. They worked concrete cases step by step, recomputed the
budgets and reported only faults that they could show with a failing case.
The plan was then fixed, and the fixes are part of the Masonry-SNB
specification and the Masonry-SNB interface. A second review of the fixed
plan, made in the same way, found the six cases R19 to R24, and their fixes
are settled in the same documents.
R25 and R26 were found later, while tests were written for the mutant
check, and are not review findings of the plan.

The last column names the testbench run, assertion, Murphi model or flow run
that covers each finding. A testbench run named test=NAME is one of the
eleven runs of the sign-off bench check. ``make huge`` runs the testbench's
65,536-sector write in Verilator, which takes far longer than the bench check
allows, and ``make signoff`` runs it among the project checks. The testbench
results are those of the sign-off bench check and of ``make huge`` in the
``make signoff`` run that the README names under Status. The layout results
are those of the runs that each row names (see the runs table), and the same
``make signoff`` run passed the sign-off checks that they name on the current
layout. The Murphi runs are those of ``make model`` listed in Protocol model
checking, section Results.
The cases that the models found are in the Masonry-SNB specification,
section Model checking.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 32 25

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - The drive issues the address for chunk 1 while chunk 0's W beats still
       flow, which AXI4 allows. SLVERR for any access before chunk k was
       finished failed every two-chunk read.
     - Bytes count as requested at the address handshake. The lowest chunk
       not fully requested waits for the link side only, and any other chunk
       gets SLVERR.
     - Murphi message model, ownership invariant (passes); test=workload,
       in which the drive presents the address of a chunk while W beats of
       an earlier chunk of the same command still flow, which the run counts
       and requires at least once, passing
   * - R2
     - serious
     - IDENTIFY and READ LOG EXT are PIO data-in. A mailbox that could send
       only a Register D2H could neither bring the device up nor recover from
       an NCQ error.
     - Software composes any FIS sequence, with data through a staging page
       lent to the mailbox and an APB window.
     - test=mailbox (IDENTIFY, SET FEATURES, READ LOG EXT, PIO data-out), passing
   * - R3
     - serious
     - Auto-activate and non-zero buffer offsets are off after the host's
       power-on. Using them anyway left the host waiting for a DMA Activate,
       or overwrote chunk 0 with chunk 1.
     - Two feature bits set by software. DMA Activate when auto-activate is
       off, and one DMA Setup per command when offsets are off.
     - test=features (each bit off, both off), passing
   * - R4
     - serious
     - A 256-sector read got an error SDB, although hosts send up to 65,536
       sectors.
     - Split into NVMe commands of at most 128 sectors on the same tag, done
       after the last part.
     - test=long (129 and 256 sectors, and a 65,536-sector write ended by
       COMRESET after its first part), passing; ``make huge`` (one
       65,536-sector write of 512 parts, every SQE's SLBA and NLB checked
       through part 256 and the last part, both ends read back), passing
   * - R5
     - serious
     - With one page per tag the held address for chunk k + 1 blocked every
       AXI write for a whole Data FIS, and the link idled for each page
       turnaround, about 572 MB/s. The figure, timed inside each Data FIS,
       still read 600.
     - A second page per tag while pages are free. The figure counts payload
       over the whole busy window, against a goal of 585 MB/s.
     - test=workload (``FIGURE link_mbps``): 590.9 MB/s, passing
   * - R6
     - serious
     - With ``rst_core_n`` asserted, synchronously reset ready flops still
       completed a handshake, the FIFOs' link halves went on taking and could
       send stale entries, and the drive kept its SQ head.
     - Handshake outputs gated by the asynchronously cleared synchronized
       reset. FIFO halves reset by either domain's reset. The core reset also
       resets the drive's AXI interface and queues.
     - test=reset_core and test=reset_sweep (each reset in each cycle of a
       crossing, first access after release), passing; four-state reset
       check (``make xcheck``), passing
   * - R7
     - serious
     - An APB reset alone flipped the configuration toggle and loaded bases
       of 0 into the core, depending on the parity of earlier commits. Core
       and link resets raised false events.
     - Reset-safe toggles that take their state from the other side. The core
       asks for the configuration after its reset.
     - test=reset_apb and test=reset_sweep (APB reset in each cycle of a
       commit), passing
   * - R8
     - serious
     - After COMRESET or an error SDB the host reused tag 5 while the drive
       still ran the old CID 5, so a stale CQE completed the new command.
     - Aborted tags drain and refuse new commands until drained. STATUS.DRAIN
       tells software when to send the signature FIS.
     - Murphi message model, COMRESET during a drain (passes);
       test=reset_link and test=errors_drive (tags reused at once), passing
   * - R9
     - serious
     - ``link_rx_err`` was ignored, so a corrupted write chunk reached the
       media. R_ERR on an SDB never reached the core, so its tags hung until
       the host timed out.
     - Receive errors end the tag with an interface CRC error. A transmit
       status FIFO. SDB bits in flight until R_OK and merged back on R_ERR.
       Other non-data FISes retried.
     - test=errors_link (CRC error on a Data and a command FIS, R_ERR on a
       Register D2H, DMA Setup, DMA Activate, SDB and Data FIS), passing
   * - R10
     - serious
     - An error left the failing tag's half-filled page allocated. After 12
       to 16 errors no tag could get a page.
     - The failing tag's pages are freed once it has no command at the
       drive. The others drain.
     - test=errors_drive (error CQEs, FREE_PAGES read back), passing
   * - R11
     - serious
     - At 12 pages the 52% outline is 287 x 191 um, which leaves a 23 um
       trunk, not the 40 um drawn, for about 540 crossbar wires.
     - Trunk height derived per page count. East-west buses also on M6 over
       the macro rows. The trunk is judged at global route before the page
       count is fixed.
     - Global-route runs 2 and 3 (run record Page count): 13 overflows in
       the trunk at 16 pages, none at 12; routed runs 13 and 14 at 12 pages,
       no detailed-route violation
   * - R12
     - minor
     - Two write DMA Setups queued back to back opened two data phases, and
       the next Data FIS had no tag.
     - One data phase on the link at a time.
     - Murphi message model, second data phase is an error (passes); the
       testbench host's data-phase check in every run
   * - R13
     - minor
     - FUA was dropped from the SQE, and FLUSH CACHE had no way to the
       drive.
     - FUA and priority kept in the context and FUA put into the SQE. A
       Flush with command identifier 32 on software's request.
     - The reference model's SQE check in every run (FUA); test=mailbox
       (flush through APB), passing
   * - R14
     - minor
     - A 597 MB/s goal could not be met by any correct link layer, which
       sends ALIGN pairs every 256 DWORDs.
     - The workload's link model is stated, and the figure and goal are
       redefined as in R5.
     - test=workload (see R5)
   * - R15
     - minor
     - Crossing bounds of the source period allowed 6.667 ns on FIFO data and
       10 ns on configuration data, which the core reads about 2.2 ns after
       the pointer or toggle.
     - Every crossing path bounded by 1.111 ns.
     - Crossing constraints in the functional SDC; sign-off slack, constrained
       and crossings checks on run 13, passing
   * - R16
     - minor
     - A 40 ns reset left the APB domain one cycle after its synchronizer.
       Leaving scan mode reset nothing and left shifted valid bits on the
       ports.
     - Minimum lengths of three synchronizer and four handshake cycles of the
       slowest clock reached (70 ns with APB, 47 ns for core and link).
       Resets asserted across the exit from scan mode.
     - test=reset_sweep (each reset alone and together at its minimum
       length), passing; scan shift simulation ending with the reset
       sequence (``make scan-sim``), passing
   * - R17
     - minor
     - The SQ pair did not fit side by side in the 60 um east region, and 419
       east pins on M4 alone need 40 um of edge.
     - SQ pair stacked in the south-east corner, east pins on M4 and M6
       between the stacks.
     - Floorplan check on runs 2 and 4 (passed: 24 macros R0 or MY, 600
       ports on their edges, seen to fail on a macro turned MX); the same
       check in CI
   * - R18
     - minor
     - ``fakeram_256x128`` has no byte enable, so a partial strobe would
       corrupt a page or break the rate of one word a cycle.
     - Data-window writes need every strobe. A partial one gets SLVERR and
       its beat is not written.
     - test=errors_drive (partial strobe, page unchanged), passing
   * - R19
     - serious
     - With buffer offsets off, a command over 64 KB sent a second DMA Setup
       at offset 65,536, which the host must reject.
     - One DMA Setup per queued command, offset 0, whole byte count. The data
       phase stays open across all its parts.
     - test=features (136-sector read with offsets off), passing;
       test=long, passing
   * - R20
     - serious
     - With auto-activate on and offsets off, a 64 KB write hung after the
       first 8 KB Data FIS, because auto-activate covers only the first Data
       FIS after a DMA Setup.
     - Auto-activate replaces only that first DMA Activate. A DMA Activate
       precedes every later host Data FIS of the phase.
     - test=features (33-sector write, three Data FISes, with auto-activate
       on and offsets off), passing
   * - R21
     - serious
     - With offsets off, two 8 KB reads A and B held one page each. The link
       was held by A's data phase, and the drive's address for B's second
       chunk waited for B's first page, which only the link could free, with
       A's second chunk queued behind it.
     - A command that fits reserves all pages of its part at once. A read's
       phase opens, and a write's SQE is submitted, only then. At most one
       larger command at the drive at a time.
     - test=features (two 9-sector reads and two 9-sector writes together,
       two pages each, with offsets off), passing. The Murphi models leave the feature bits out.
   * - R22
     - serious
     - Without auto-activate, write tags each holding one page waited forever
       for the 8 KB of room that a DMA Activate needs.
     - The pages for the next Data FIS are reserved in one step, in FIFO
       order, before the tag holds any.
     - test=features (a 9-sector write, two pages, for each of the 12
       pages, both bits off), passing
   * - R23
     - serious
     - A link reset reached running core logic asynchronously through the
       FIFO's core half, whose pointers could change at any time.
     - The other domain's reset reaches each FIFO half through a
       synchronizer on both edges.
     - test=reset_sweep (link reset in each link cycle of a command crossing
       into the core), passing; sign-off crossings check on run 13, passing
   * - R24
     - serious
     - The transmitter and the aggregator both resent a rejected SDB. The
       second copy could complete the host's next command on a reused tag.
     - Only the aggregator resends SDB bits. After three SDBs in a row get
       R_ERR, the bits are reported as an error.
     - Murphi message and bitmap models (pass); test=errors_link (three SDBs
       in a row with R_ERR), passing
   * - R25
     - minor
     - With offsets off, a 97-sector read held all 12 pages after 4 KB had
       crossed the link (FREE_PAGES read 0 in test=features). The
       specification said the larger command holds at most two pages. An
       address of the drive that waits for a read's page is served ahead of
       every other request, with no limit on the pages its tag holds.
     - A waiting address gets its tag's first page at once, and a second
       only while pages are free beyond what the oldest waiting tag needs,
       as in the plan's data flow. A tag that holds two pages gets no third.
       Its oldest page is freed by the link, or by a read burst already
       granted, and returns to the waiting address, so the in-order channel
       never waits on pages that other tags hold. The specification, section
       Page allocation, gives the argument.
     - test=features (a 136-sector read alone with both bits off, FREE_PAGES
       read every 40 APB cycles of its data phase, at most two pages held),
       failing with the bench of 0b92518 on the frozen RTL (FREE_PAGES fell
       to 0 in 265 samples), passing at b440f69 (at least 10 in 271 samples).
       test=completions with offsets on: all pages but one held, a 9-sector
       read takes the last and a 1-sector read waits, then one page is
       freed; the freed page must go to the waiting read while the 9-sector
       read's second address waits until its first chunk has been read out
       of its page. At the drive's handshake for that address, the chunk's
       1024 DWORDs less those the host model has received (counted as each
       arrives) must be at most 42, the DWORDs that the block can still hold
       on their way to the link (Masonry-SNB specification, section Chunk
       ownership), and the host must have received 982 of them no later
       than the handshake. In the sign-off bench check of that bench on the
       frozen RTL, 985 had arrived, so 39 were outstanding. On a scratch
       copy whose transmitter freed the page when the chunk's first word
       came out of it (bank assertion removed), the address was taken with
       none received, and both comparisons failed.
       A 17-sector read alone then holds at most two pages. Passing on the
       RTL of b440f69, and failing on scratch copies of the scheduler
       without the spare-page condition (the second address was taken
       first) and with a third page allowed (FREE_PAGES fell to 9)
   * - R26
     - minor
     - Found by reading the RTL, not by a run: the scheduler ends the larger
       command's turn once its link side and pages are done, before its CQE
       arrives, so a second larger command could reach the drive slightly
       early, where the interface allows one at a time.
     - The larger command's turn ends only when its pages are free and
       the CQE of its last part has been taken. The next larger command and
       the commands behind it wait at the head of the page queue until then.
     - The drive model's check in every run: with offsets off, a larger
       command's SQE must come from a doorbell after the previous larger
       command's last CQE was taken. test=features (a 97-sector write, a
       136-sector read and a 97-sector read back to back, each CQE held
       8,000 core cycles), failing with the bench of 0b92518 on the frozen
       RTL (the read's SQE and the third command's were each fetched before
       the previous command's CQE was taken), passing at b440f69
