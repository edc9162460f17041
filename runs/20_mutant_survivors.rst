Surviving mutants
=================

Run 37 answers the six survivors of run 36's mutant check with the bench
alone. The RTL is frozen and unchanged. Two survivors changed the block's
timing at its ports, and new bench checks now catch them. Three are
equivalent to the design from reset, and one changes only data that the
interface leaves unspecified.

Method
------

The mutated bench of run 36 was rebuilt from its netlists with a scratch copy
of the bench that hashes every output port in each core cycle, and each of
the eleven runs was repeated with the mutant selected and without it, with
the mutant check's plusargs (seed 1, random initial values). Where the hashes
differed, the ports were listed cycle by cycle around the first difference.
The record Whole sign-off from a clean checkout, section Coverage, gate-level
simulation and mutants, had called all six harmless at the ports, which holds
for four of them.

=========== ====================================== ====================
Mutant      Change                                 Runs with a port
                                                   difference
=========== ====================================== ====================
17          R queue level counts an empty head     11 of 11
21          context RAM capture flag inverted      11 of 11
8           receiver's data tag reloaded           0 of 11
18          SQ RAM upper half always enabled       0 of 11
97          page sector counts not reset           0 of 11
108         CQE hand-off free flag inverted        0 of 11
=========== ====================================== ====================

Mutants caught by new checks
----------------------------

Mutant 17 makes ``u_axi_slave.u_r_queue.level`` count the queue's output
register as full while it is empty. The slave then keeps two reads in flight
instead of three whenever the queue has drained, and R beats come more slowly
with RREADY held high. In the eleven runs every 256-beat data burst took 890
core cycles from its first beat to its last instead of 680, and every 8-beat
PRP list read 13 instead of 11. No check looked at the timing of R beats. The
Masonry-SNB interface, section Read data rate, now states the rate that the
design gives: beat n + 3 comes at most 8 core cycles after beat n in the data
window, 11 while a data write burst shares the staging pages, and 5 in the SQ
and PRP windows. Commit 3100a90 checks it on every burst of every run while
RREADY has been high for 16 cycles.

Mutant 21 inverts the request in ``u_tag_ctx.u_ctx_ram.read_pending``. The
capture flag is then set in idle cycles rather than after a read. The capture
register still holds the right context, because the macro output keeps the
last read, but the submission engine sees it a cycle late, or later when a
command is accepted in the cycle after the read, so every SQE and SQ tail
doorbell comes at least one core cycle later. The Masonry-SNB interface,
section Submission ring, now gives the submission latency of a command that
arrives with offsets on and nothing else outstanding: its doorbell is raised
by the 22nd core edge after the link edge that takes its last DWORD, and a
command with a PRP list takes one cycle more and one for each pair of
entries. Commit ff63231 checks every such command. The document adds that
these figures count two core cycles for the receive FIFO's synchronizer, as a
simulation without delays gives them, and that silicon can take a third.

Built with the new bench and run with ``+signoff_mutant``, each mutant failed
all eleven runs, and the design passed them. The first error of each in run
37's check::

    17: [   8704.8 ns] ERROR AXI: data window read beat 13 core cycles after the third beat before it, with RREADY held high (limit 8)
    21: [   2722.1 ns] ERROR doorbell: SQ tail doorbell for the lone command on tag 8 raised 23 core cycles after its last DWORD, limit 22

Equivalent mutants
------------------

Mutant 8 lets ``u_fis_rx.data_tag`` load ``wph_tag`` in ``DATA_NCQ`` as well
as in ``IDLE``, when a DWORD with SOF and the Data FIS type arrives inside a
frame. The receiver stays in ``DATA_NCQ`` only while ``wph_open`` has been
high in every cycle since it loaded the tag, since one low cycle sends it to
``DROP``. The scheduler changes ``ph_tag`` only in ``LK_IDLE``, and
``wph_open`` is low in the cycle after ``LK_IDLE``, so ``wph_tag`` cannot
change while ``wph_open`` stays high. The extra load therefore writes the
value that ``data_tag`` already holds, for any input, framing errors
included.

Mutant 97 leaves ``u_sched.pg_sect`` uncleared at a core reset. Both readers
are masked by the page's state. The scan's candidate is used only for a page
in ``PG_R_LINK`` or ``PG_W_LINK``, and the chunk lookup skips free and lent
pages. After a reset every page is free, and a page reaches a state that
either reader accepts only through an allocation or a kept recycle, which
write ``pg_sect`` at the same edge. A stale value is never read.

Mutant 108 turns ``cqe_free`` into ``cqe_valid || cqe_ready``. The
aggregator holds ``cqe_ready`` high in every cycle except during a core reset
and the first cycle after it, and where it is high both forms give 1. Where it
is low, the bypass, the stream read and the load of ``cqe_data`` all need an
active CQ write burst or a written head slot, and the registers that say so
were cleared at the same reset edge.

For these three, eight more runs (the workload at seeds 2 and 3, and the link
error, drive error, reset sweep, link reset, mailbox and core reset runs at
other seeds) also gave the same port hash with and without the mutant. The
mutant check's proof did not decide them within its time, so they stay
survivors.

Unspecified data
----------------

Mutant 18 enables the SQ RAM's upper macro in every cycle without an AXI
read, and since ``we`` is then high, it writes ``sq_wr_data[511:256]`` into
``sq_wr_slot``. The SQE writer sets slot and data together for each new entry
and holds them, so these writes repeat an entry's own upper half into its own
slot. The exception is a core reset, after which slot 0's upper half is
cleared instead of keeping the entry it held. A scratch run of the core reset
run that read SQ slot 0 after each reset, before the first command, showed
the difference in beats 2 and 3::

    design: SQ0 beat   12980.0 ns rid f resp 0 data 00000000000028500000000000000000
    mutant: SQ0 beat   12980.0 ns rid f resp 0 data 00000000000000000000000000000000

The Masonry-SNB interface, section Submission ring, says that such a slot
reads as unspecified data with OKAY. A check would have to promise what a
core reset leaves in the ring, which a drive that is reset with the block
cannot use, so none was written and the mutant stays a survivor.

Results
-------

Run 37 is ``signoff run signoff/masonry_snb.toml --only
lock,design,bench,coverage,mutants`` in the worktree at ff63231, on eight
threads. It took 6.6 minutes and drew the same mutants as run 36::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 396 s
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    SIGNOFF PARTIAL masonry_snb (not signed off): 5 passed

Each run now ends with a line on the new checks. Over the eleven runs they
checked 46,234 read beats and 141 lone submissions. The workload's line::

    port timing: 17256 read beats checked for rate, slowest beat n + 3 after 8 core cycles in the
    data window alone, 10 beside a data write, 5 in the SQ and PRP windows; 1 lone submissions,
    slowest doorbell after 22 core cycles, least margin 0

=============================== ================= =================
Figure                          Run 36            Run 37
=============================== ================= =================
Mutants caught, all             26 of 30          28 of 30
Mutants caught, control         18 of 20          18 of 20
Survivors                       8 17 18 21 97 108 8 18 97 108
Coverage, lines                 98.96%            98.96%
Coverage, branches              96.50%            96.50%
Workload (MB/s)                 590.9             590.9
Checks in the workload run      74,932            92,189
Bench runs (s)                  29.8              33.0
=============================== ================= =================

The new checks only watch the ports, and every run's traffic is the same as
before: the end time and the counts of commands, SQEs, CQEs and SDBs match in
all eleven runs, with and without random initial values. Run 37's bench time
was read while coverage and the mutants shared the host. Run alone with the
design check, the bench took 31.3 s at ff63231 and 32.5 s at 99dd1c6, within
the host's spread.

Run 38
------

Run 38 is ``make signoff`` in a fresh clone of commit 24248fb (the bench of
ff63231, and a sentence on the read port's rate in the specification) with an
empty build folder. It took 111 minutes. The final DEF is the same file as
run 35's, and the recorded figures equal run 36's. The gate-level simulation
ran the new checks on both netlists from every start::

    PASS  bench        16 of 16 items passed, 782 s
    PASS  coverage     3 of 3 items passed, 847 s
    PASS  gatesim      22 of 22 items passed, 2321 s
    PASS  mutants      2 of 2 items passed, 2962 s
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The survivors are 8, 18, 97 and 108, as above. The eleven bench runs took
33.5 s together, read while other checks shared the host, and the workload
gave 590.9 MB/s. The project's checks, the floorplan check and both hand-off
checks passed, and the ECO's seeded test saw all 96 banned cells swapped.

Not checked
-----------

Run 37 ran no gate-level simulation, because its worktree had no netlists,
and run 38 ran it with the new checks. The new checks count core cycles in a
simulation without delays, which the netlists share. Every lone submission,
and the slowest read of each kind in the runs that have one, met its limit
with no cycle to spare, so a change of one cycle in either path will fail the
bench until the interface figure is changed with it. The CQ window's read
rate had no bound and no check; run 47 gives it both
(``23_cq_read_rate.rst``).

Run 46: more time for the proofs
--------------------------------

Sign-off replaces a mutant that its proof shows to change no output, and
keeps as a survivor one that the proof leaves undecided. In run 45 the proof
logs of mutants 8, 18, 97 and 108 are empty, with no verdict, and each
proof's command line sets a limit of 20 s of processor time. Sign-off's
manual says that the configuration's ``patience`` setting multiplies every
tool's time-out for a large design. Run 46 is ``signoff run
signoff/masonry_snb.toml --only mutants -j 8`` at commit 98d37f0 with
``patience = 10`` added to the configuration, in a build folder of its own.
It took 358 s and drew the same mutants::

    PASS  mutants      2 of 2 items passed, 358 s
            note: survivor 8 (all): rtl/snb_fis_rx.sv:199: u_fis_rx.state[1] stuck at 0 ...
            note: survivor 18 (all): rtl/snb_sram_sq.sv:22: u_axi_slave.u_sq_ram.req stuck at 1 ...
            note: survivor 97 (control): rtl/snb_sched.sv:1320: u_xbar.g_bank[0].u_bank.rst_n stuck at 1 ...
            note: survivor 108 (control): rtl/snb_axi_slave.sv:649: '!cqe_valid' inverted ...

The command lines of the four proofs still carry the 20 s limit, and their
logs are empty again, so the setting does not reach the proof. The
configuration keeps no ``patience`` setting, as it changed nothing here. The
four survivors stay as described above; the proofs were not run by hand with
a longer limit, as that would repeat sign-off's own check outside it.
