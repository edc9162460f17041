Read data rate of the CQ window
===============================

Run 47 gives the CQ window's read data rate a bound in the interface and
checks it in the testbench. The RTL, constraints and flow are those of run 45,
so the layout is the same; only the bench and the interface document changed
(commit be14ea0).

Reason
------

The Masonry-SNB interface, section Read data rate, bounded the time from beat
n to beat n + 3 of a read burst in the data, SQ and PRP windows, and said "No
bound" for the CQ window, because the block's own reads of CQEs from the ring
go first. A drive, or an interconnect with a time-out on its read channel,
cannot rely on a window with no bound, and the bench checked none.

The bound from the RTL
----------------------

The CQ ring is a register file with a write port and one read port. The
AXI slave issues the drive's reads of a ring window in every cycle in which
its read queue has room, and the SQ and PRP windows give beat n + 3 at most 5
core cycles after beat n. In the CQ window one more term holds the drive's
read back: in a cycle where the block reads a CQE from the ring for the
aggregator (``stream_read`` in ``rtl/snb_axi_slave.sv``), the drive's read
waits a cycle. That read sets ``stream_busy`` for the three cycles that
follow, so such reads come at most once in four cycles. The aggregator's
``cqe_ready`` is high in every cycle after reset, and a CQE written to the
head slot while the ring holds nothing older goes to the aggregator at once,
without a ring read. A drive that writes its CQEs in slot order, as NVMe has
it, therefore never makes the block read the ring. Only CQEs written ahead of
the head slot, which the Completion ring section allows, are read back from
the ring, one every four cycles once the head slot has been written.

One such read delays one issue of the drive's read by a cycle. The slave keeps
at most three reads of a ring in flight or queued, and issues them one a
cycle, so with ``RREADY`` high beat n + 3 issues when beat n has left the read
queue, which gives the 5 cycles of the SQ and PRP windows. A ring read in the
cycle where beat n + 1 or n + 2 would issue delays that beat, and the beats
after it, by a cycle, but beat n + 3 still waits for beat n to leave the
queue, so it comes no later. Only a ring read in the cycle where beat n + 3
would issue delays it, to 6 cycles after beat n, and the next ring read is at
least four cycles later. By this reasoning the interface now gives 6 core
cycles for the CQ window, and 5 except while the block takes CQEs written
ahead of its head slot.

Bench
-----

The rate check of the bench (``tb/snb_tb.sv``) now classifies each read
address of the CQ window as its own kind and holds beat n + 3 to 6 core cycles
after beat n, with ``RREADY`` held high for 16 cycles, as for the other
windows. Each run's port timing line gives the slowest CQ triple.

The completions run gains a section in which the drive holds the CQEs of 12
one-sector reads, starts reading the whole CQ window in 64-beat bursts, at
most two at a time, and then writes the 12 CQEs in the reverse of their slot
order (``cqe_reverse`` in ``tb/snb_drive.sv``). The block holds eleven of
them as slots written ahead of its head and reads them from the ring when the
last one written fills the head slot. The section runs twice, with the CQEs
released 40 and 100 core cycles after the first CQ burst, and fails if no CQ
beat was checked for rate. The CQ reads check the response only, since the
ring's slots change while they are read.

Scratch runs of ``signoff run --only design,bench`` in the working tree,
before the commit:

- With the CQ reads during 24 CQEs released together in slot order, the
  slowest CQ triple took 5 core cycles: every CQE went to the aggregator
  without a ring read, as above.
- With the CQEs written in reverse order, the slowest CQ triple took 6 core
  cycles.
- With the CQ limit set to 5 the completions run failed, as it should::

      ERROR AXI: CQ read beat 6 core cycles after the third beat before it, with RREADY held high (limit 5)

- With the count of checked CQ beats left unchanged the completions run
  failed, as it should::

      ERROR CQ window reads: no beat was checked for rate

- ``--only lock,design,bench,coverage,mutants`` on eight threads, with the
  bench of the commit but for the last check above, passed: lines 99.28% and
  branches 97.03% (98.96% and 96.50% before), 28 of 30 mutants and 18 of 20
  in control logic caught, with the same four survivors as run 45. The
  completions run checked 1,106 read beats for rate, the slowest CQ triple at
  6 core cycles.

The eleven runs took 44 s in all in that run, with coverage and the mutants
sharing the host. Run alone with the design check, alternately with the bench
of commit 98d37f0, they took 32.5, 25.6 and 23.7 s against 21.7, 27.3 and
29.4 s: the host's load moves the figure by more than the change. Run five
times alternately, the completions run took 0.76 to 1.17 s of user time with
the old bench and 0.81 to 1.19 s with the new one, so its 48 more commands
cost less than that spread.

Run 47
------

Run 47 is ``make signoff`` in a fresh clone of commit be14ea0 with an empty
build folder. It took 79 minutes, with nothing else on the host after its
first eleven. Its final DEF and its ECO's final DEF are the same files as run
45's, and both sign-off runs passed::

    PASS  coverage     3 of 3 items passed, 813 s
    PASS  bench        16 of 16 items passed, 1367 s
    PASS  gatesim      22 of 22 items passed, 1568 s
    PASS  mutants      2 of 2 items passed, 2222 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks, the floorplan check and both hand-off checks passed,
and the ECO's seeded test saw all 93 banned cells swapped. The continuous
integration script passed at be14ea0 in 11 minutes with an empty HOME, in a
clone of its own, while run 47's flow and the start of its sign-off run shared
the host.

=================================== ================= =================
Figure                              Run 45            Run 47
=================================== ================= =================
Coverage, lines                     98.96%            99.28%
Coverage, branches                  96.50%            97.03%
Mutants caught, all                 28 of 30          28 of 30
Mutants caught, control             18 of 20          18 of 20
Survivors                           8 18 97 108       8 18 97 108
Gate-level runs passed              88 of 88          88 of 88
Bench runs, sign-off (s)            30.3              28.4
Bench runs, ECO sign-off (s)        32.4              24.3
Workload (MB/s)                     590.9             590.9
Slowest CQ triple (core cycles)     not checked       6
Setup at SS, hold at FF (ps)        +116.7, +7.3      +116.7, +7.3
ECO setup, hold (ps); cells         +108.1, +7.0; 18  +108.1, +7.0; 18
=================================== ================= =================

The completions run's port timing line, from the bench check::

    port timing: 1106 read beats checked for rate, slowest beat n + 3 after 8 core cycles in the
    data window alone, 9 beside a data write, 5 in the SQ and PRP windows, 6 in the CQ window; 24
    lone submissions, slowest doorbell after 24 core cycles, least margin 0

In the gate-level simulation all eight completions runs, on both netlists
from every start, gave 6 in the CQ window as well.

Not checked
-----------

The CQ window's bound rests on the reasoning above and on two sets of 12
reversed CQEs against continuous CQ reads; the bench does not search the
alignments of the block's ring reads against the drive's reads, so a triple
that meets the block's reads in another way has not been seen. The CQ reads
do not compare the data that they return.
