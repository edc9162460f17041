Read chunks written in several drive bursts
===========================================

With buffer offsets off, a read that fits the staging pages opens its data
phase only when its part is fully staged (interface, Feature bits). The
scheduler counts a chunk as staged on the drive burst that completes it
(``drive_filled``, from the page's remaining byte count). A fault that made
every drive burst of the tag count, by taking the page hit alone
(``xm_hit[p] || ...`` for ``xm_hit[p] && ...``), passed every bench run,
because the drive model wrote each chunk of those reads in one 4 KB burst,
and the runs whose drive uses smaller bursts (``errors_drive`` and
``reset_core``) bring the block up with offsets on, where the count is not
used. No RTL changed. Commit acfd4a2 adds the missing test, and run 65 is
the whole sign-off with it.

Bench check
-----------

The lone reads of the features run, with both feature bits off, now have
the drive write each chunk in more than one burst, and the drive's burst
sizes are set back afterwards. The drive model counts the finished data
bursts of read commands, and the run checks that each lone read took
exactly the expected number of bursts, more than its chunks.

======= ======= ============ ======== ==========================================
Tag     Sectors Burst bytes  Bursts   With the fault
======= ======= ============ ======== ==========================================
30      1       256          2        the count passes the single chunk before
                                      it is staged, so the phase never opens
17      49      2,048        13       the count reaches 7 in chunk 3, so the
                                      DMA Setup goes out early
22      16      256          32       catches a chunk counted at its first
                                      burst rather than its last
======= ======= ============ ======== ==========================================

The features run was built by Verilator from the bench of commit acfd4a2,
once against the RTL and once against a copy of it with the one-line fault
in ``snb_sched``:

.. code-block:: text

   RTL:       lone read on tag 30, offsets off: 1 chunk written by the drive in 2 bursts of 256 bytes
              lone read on tag 17, offsets off: 7 chunks written by the drive in 13 bursts of 2048 bytes
              lone read on tag 22, offsets off: 2 chunks written by the drive in 32 bursts of 256 bytes
              summary: 99146 checks, 0 errors, 29 commands done, 31 SQEs, 31 CQEs (1 with error), 28 SDBs
   fault:     ERROR lone read on tag 30, offsets off: no progress for 200000.0 ns, 24 of 25 commands done
              summary: 73916 checks, 1 errors, 24 commands done, 25 SQEs, 25 CQEs (0 with error), 23 SDBs

The bench before acfd4a2 passes on the faulty copy, with a log equal to the
RTL's. With the 49-sector read put first in a scratch copy of the bench, the
fault fails the host model's existing check instead (``DMA Setup for tag 17
( read lba 228, 49 sectors), offsets off, with 15296 bytes written by the
drive, before the whole command was staged``). A second fault, which counts a
chunk at its first burst, also passes the earlier bench and fails the new one
on tag 22. A drive copy that ignores the burst sizes fails the new burst
count check on all three reads. The other ten runs give logs equal to those
of the earlier bench, and the features run ends at 492 us instead of 477 us.

The fault's second term, which counts a burst of one tag when a page of
another tag in drive-write state has exactly that many bytes left, is not
exercised alone, because the lone reads have no other tag at the drive. The
whole fault is caught through its first term.

Sign-off
--------

The build folder of the earlier runs was gone, so run 65 built the layout
again with ``make final`` of commit 53d2d44 in a clean clone, in about 5
minutes. Its flow figures equal run 63's (setup +113.7 ps at SS, hold +7.6
ps at FF, routing hold repair to +10.0 ps in both modes), and sign-off's
figures equal run 64's. ``make signoff`` at commit acfd4a2 then ran on it:

.. code-block:: text

   SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco test: 100 banned cells before, 0 after

Both record checks found every figure within its bound, and the project
checks, ``make huge``, the floorplan check and both hand-off checks passed.
The kit-update ECO of commit 781d5f0 again added 9 hold buffers and resized 3
cells, and lifted the flow's worst fast-corner hold from +9.2 to +10.1 ps.
The routed picture drawn from run 65's layout matches the committed one in
every pixel. The continuous integration script passed at commit acfd4a2 in
21 minutes with an empty HOME, beside the sign-off's later checks.

The bench check passed, with the note ``the runs took 53 s in all; over 40 s
makes gatesim and mutants slow`` (51 s in the ECO's sign-off), against 32.4 s
in run 64. Alone on the host, ``signoff run --only lock,design,bench`` gave
56.4 s with the bench of commit 53d2d44 (run 66), which took 32.4 s in run
64, and 53.9 s with that of commit acfd4a2 (run 67). The host, not the new
reads, accounts for the rise, and the eleven runs exceed the 40 s that
sign-off asks for with either bench on this host.

=========================== ============== ==============
Figure                      Run 64         Run 65
=========================== ============== ==============
Setup, SS, functional (ps)  +119.2         +119.2
Hold, FF (ps)               +6.5           +6.5
ECO setup / hold (ps)       +113.0 / +8.1  +113.0 / +8.1
Mutants, locked draw        29/30, 18/20   29/30, 18/20
Coverage, lines / branches  99.29 / 97.38  99.29 / 97.38
Bench, eleven runs (s)      32.4           52.7
=========================== ============== ==============
