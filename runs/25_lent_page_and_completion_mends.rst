Lent page, completion match and data window mends
=================================================

Five defects of the RTL were shown at the ports, each against a rule of the
Masonry-SNB interface. They are mended in one change set (commit 3839540),
each with a bench check that fails on the RTL of commit 5c87005 and passes
on the mended RTL, and the layout is built again from the new RTL (run 54).
Run 52 is ``make signoff`` of commit 5c87005 on a new host with sign-off
1.6d, before any change.

Defects and mends
-----------------

Page accesses beside the link's (interface, Mailbox: while GO or RX_DATA
reads 1, the order of your page accesses against the link's is free).
``snb_apb_core`` shares the crossbar's FIS port with the receiver and the
transmitter, but held a page read back only for the transmitter's read and a
page write only for the receiver's write. A page read could therefore meet a
receiver write, and a page write a transmitter read, in the lent page's bank
in one cycle, and the bank served one of them. A page write is a
read-modify-write of the 16-byte word, and a receiver write to that word
between the read and the write was undone. The mend issues each page access
only in a cycle with neither link request, and reads the word again when the
receiver wrote it after the read was issued or in the cycle of the write.

Lent page returned while the link uses it (interface, Resets, ``rst_apb_n``,
and MBX_PAGE_CTRL). ``snb_sched`` freed the lent page as soon as the lend
request fell, with a mailbox Data FIS pending or being read out of it, and
the receiver's mailbox data state went on writing the page. The return now
waits, registered a cycle ahead, until no mailbox FIS is pending or under
way, the receiver has left its mailbox data state and written its last word,
and no software page access is under way. A page access gets PSLVERR once
LEND is 0, so none can start on a page about to go back.

Stray CQEs (interface, Completion ring). ``snb_cpl_agg`` matched the
identifier and set the pending bit from flags that outlive the command and
are set before a waiting command is submitted, and raised ``flush_done`` for
any identifier 32. The tag match is now qualified by the tag context's
at-drive state, and identifier 32 by a flush that was submitted and not yet
completed. Any other CQE moves the CQ head and changes nothing else.

Lost strobe beat (interface, Responses and Chunk ownership). The AXI slave
counted only full-strobe beats of a data burst as moved, so a chunk with a
refused beat never counted as written, its page never passed to the link and
was never freed. With the tag holding two pages, chunk 2's address waited
with ``s_axi_awready`` low in front of the drive's CQE for good. Every beat
now counts as moved. The refused beat is still not written and the burst
still gets SLVERR, the chunk goes out with that beat's bytes unspecified, and
the drive's error CQE ends the tag with cause 1. Holding the chunk back
instead was not taken: the link sends a read's chunks in order, so the next
chunks would still wait for pages, and a drive that issues one more address
ahead of its CQE would stall the port again.

Host Data FIS with ``link_rx_err`` into the lent page (interface, Frames).
``snb_fis_rx`` raised the mailbox data-done event whatever the frame's error
bit. It is now raised only for a frame without ``link_rx_err``, so RX_DATA
stays set and MBX_RX is not raised, as for any dropped frame. The interface's
Mailbox section and MBX_PAGE_CTRL row now say the same.

Bench checks
------------

Each check is in a listed run, so the sign-off bench, gate-level simulation
and mutants run it:

=========================== ============ ==========================================
Check                        Run          On commit 5c87005's RTL
=========================== ============ ==========================================
Page accesses beside a host  mailbox      ``staging bank 0: FIS and AXI sides met
or mailbox Data FIS, every                in one cycle``; without assertions
DWORD old or new                          ``DWORD 205 reads 00000000, host's
                                          a1c3c8cd, not written by software``
Host Data FIS ending with    mailbox      ``host Data FIS with a CRC error: RX_DATA
``link_rx_err``                           cleared``
APB reset, and LEND written  reset_apb    the bank assertion; without assertions
0, while the link uses the                ``read data tag 13 ... byte 192 is
lent page                                 b4c3e430, expected fa51a1f6``
Stray CQEs                   completions  ``stray CQEs: tag 22 after its write
                                          ended: 1 SDBs sent after it``,
                                          ``flush identifier with no flush:
                                          FLUSH_DONE raised``
Lost strobe beat, later      errors_drive ``the drive's CQE with status 0004 on
chunks addressed ahead                    tag 30 not taken within 100000.0 ns; a
                                          write address ... waited 89347 core
                                          cycles with AWREADY low``
=========================== ============ ==========================================

The lost-strobe check holds the bad burst's write response until chunk 2's
address is on the port, so that the stall comes in every run and not only on
some seeds. On the mended RTL the host receives the chunk, and its data check
leaves exactly the refused beat's bytes unchecked. The existing partial
strobe section of errors_drive now waits for FREE_PAGES to return and accepts
the chunk whole or not at all, since the error can close the data phase
before the chunk is sent.

Runs
----

Run 52 is ``make signoff`` of commit 5c87005 in a clean clone on a new host
with sign-off 1.6d. It rebuilt run 47's layout with the same figures and gave
``SIGNOFF PASS masonry_snb: 29 passed``. It was stopped in the kit-update ECO
stage to free the host for the new layout. Run 53 ran the bench, coverage and
mutant checks at commit f396f2e, the mended RTL with the five checks: all
eleven runs passed, 590.9 MB/s, 29 of 30 and 18 of 20 mutants caught. Its
coverage listed one new branch as never taken, the re-read of a word that the
receiver writes in the page write's own cycle (``rtl/snb_apb_core.sv``, state
``A_WRITE``). The mailbox run's page-write section now aims every second
write at the word that the receiver fills next, which takes that branch 6
times, and the section fails when the branch is made to write anyway (commit
6e0850d). The reset_apb run also gained the same two cases with LEND written
0 in place of the APB reset (commit 4f3edc7), which fail on the old RTL with
``LEND 0 during a mailbox Data FIS: page returned while the link uses it``.

Run 54 built the layout from the mended RTL (``make final`` of commit 7c9ddc3
in a clean clone, 4 min 20 s) and ran ``make signoff`` at commit f396f2e on
it. The outline, macros and pins did not move. Sign-off failed only its record
check, because the figures moved from those recorded for the earlier
layout::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 51108, recorded as 51032 (within 0.02)
    SIGNOFF FAIL masonry_snb (not signed off): 28 passed; failed: record

The kit-update ECO on this layout failed two checks of its sign-off, the
record check as above and the frozen check::

    FAIL  frozen       10 of 11 items passed, 411 s
            fail placement: 2 changes: hold17350 (was 90.072 112.05 MX, is
            89.964 112.05 MX), hold17391 (was 249.696 49.95 MX, is 249.588 49.95 MX)

The ECO's hold repair had grown both hold buffers from BUFx2 to BUFx4, and the
resizer had moved each by one site to make room. On run 51's layout the three
resized cells had kept their place, so the script had never been seen to move
one. A resize can also turn a cell: a third buffer, grown in a later trial,
kept its origin but took the next row's orientation, which the DEF shows as
a move of one row. The ECO (``flow/eco.tcl``, commit 02a050f) now puts every
resized cell back on its frozen origin and orientation before legalizing,
takes back a resize that the legalizer still moves, and runs hold repair
again with the cells taken back held at their size, until a round takes back
none. On run 54's layout it took back 2 resizes in the first round and 1 in
the second, resized 6 cells in place, added 16 hold buffers and left no frozen
cell moved (the frozen and ECO DEFs compared by script), and the flow's worst
hold at the fast corner after the ECO is +10.1 ps.

Run 55 repeats ``make signoff`` on the same layout at commit 02a050f, with the
bench of commits 4f3edc7 and 6e0850d and the mended ECO, and records the new
figures (``--record``) at both levels.

=========================== ==================== ====================
Figure                      Run 51 (RTL a1b1c3a) Run 55 (RTL 3839540)
=========================== ==================== ====================
Cells after synthesis       59,246               59,353
Cells placed and routed     75,395               75,524
Setup, SS, functional (ps)  +116.7               +104.4
Hold, FF (ps)               +7.3                 +7.6
Setup, SS, shift (ps)       +476.4               +474.0
Overflow after route repair 4                    31
Detailed route violations   0                    0
Clock skew, clk_core (ps)   34.6                 30.1
Static IR drop, VDD         2.59%                2.59%
Power, workload at TT (mW)  114.47               114.39
Lines, branches covered     99.28%, 97.13%       99.29%, 97.26%
Mutants caught, locked draw 28 of 30, 18 of 20   29 of 30, 18 of 20
Simulated time, eleven runs 2,696 us             2,891 us
=========================== ==================== ====================

The worst setup end moved from the scheduler's page state logic to its page
request count (``u_sched.grant_bytes`` to ``u_sched.pg_req_left``), and the
worst hold end from a scan input to the SQ macro's write data. In run 55's
kit-update ECO the frozen layout held no banned instance; at the updated kit
the flow's worst hold at the fast corner read +8.5 ps, under the ECO's 10 ps
margin, and its repair added 16 hold buffers and resized 6 cells, each kept on
its frozen origin and orientation, after taking back 3 resizes that did not
fit there (2 in the first round, 1 in the second), and rerouted 43 nets. The
flow then read +10.1 ps hold and +89.2 ps setup. Sign-off with the updated kit
read setup +97.5 ps at SS and hold +7.5 ps at FF, and gave SIGNOFF PASS with
29 checks passed and record not applicable, as ``--record`` wrote the
figures. ``make eco-test`` seeded 86 banned cells, and the ECO swapped all 86.

Run 56 draws other mutants at commit 2ee0026: 23 of 30 and 16 of 20 with
``--seed 1``, 24 of 30 and 16 of 20 with ``--seed 2``, the same as in run 50.
Their 21 survivors make the same changes as those in
``24_mutant_review_draws.rst``, less seed 2's mutants 7 and 100.

Run 57 draws other windows of the DRC deck on run 54's GDS with
``--seed 1`` to ``--seed 4``, each 131 of the die's 651 windows. Every draw
passed with no marker outside the rules that stock blocks break too
(73,040, 74,793, 72,747 and 73,475 markers in those rules). How far the
draws overlap was not counted.

Run 58 times the bench alone on the host: ``signoff run --only
lock,design,bench`` at commit 02a050f passed its 16 items and measured
590.9 MB/s, and the eleven runs took 29.8 s of simulation, against 44.2 s in
run 55's sign-off of the frozen block (which ran beside the continuous
integration script and run 57's DRC draws) and 34.0 s in its ECO sign-off.

Run 55 wrote its figures into ``runs/signoff.csv`` of the checkout that ran
it, and that checkout was lost before they were committed. The rows committed
at 2119515 are the figures of run 55's two sign-off reports, printed with six
significant digits as ``--record`` prints them.

Run 59 is ``make signoff`` at commit 13dd58e, which holds those rows, in a
build whose layout stages were up to date, so it rebuilt no layout and ran
every sign-off check, project check, hand-off check and the ECO again. The
frozen block gave SIGNOFF PASS with 29 checks passed and the ECO SIGNOFF PASS
with 30, the record check passing at both levels; frozen, antenna, rebuilt,
levels and faults were not applicable (frozen only for the frozen block). Its
figures equal run 55's, the ECO made the same 22 changes, ``make eco-test``
swapped all 86 seeded banned cells, and the bench took 34.5 s in the frozen
sign-off and 33.1 s in the ECO's, with the continuous integration script
running beside the first. That script passed at 13dd58e in 15 minutes.

Not checked
-----------

The five checks were seen to fail on the RTL of commit 5c87005 and to pass
on 3839540, and each mend was taken out alone in a scratch copy for the
receiver hold of the lent page, the word re-read and the ``link_rx_err`` drop,
which failed the matching check. The other two mends were not taken out alone.

The page-race checks rely on single-cycle collisions that the bench's fixed
clock periods produce, and coverage is the only sign that the ``A_WRITE``
re-read is taken. A CQE repeated right after the tag's own CQE, a repeated
CQE of a read and stray CQEs with a non-zero status have no check. After
LEND is written 0 during a host Data FIS into the lent page, RX_DATA and
MBX_RX are not checked, since the interface does not state them.

Reading the RTL while the documents were corrected showed five behaviours
that no check covers and that were not changed: a receiver that loses a host
frame to a link reset or abort keeps its partly filled 16-byte word; a FLUSH
or GO request on its way to the core when a core reset comes is carried out
after the reset; a core reset can change a waiting status transfer's data
just before the APB side takes it; an ignored GO write reloads the transmit
registers; and GO with DATA while no page is lent reads a page that the block
no longer lends. The README lists them.
