Other draws of mutants
======================

Run 49 asks how far the mutants check's result depends on its draw. Sign-off
draws 30 mutants over all modules and 20 more in control logic from the
text of each expression, and its ``--seed`` option draws others "for a
review". The locked draw passed in run 47 with 28 of 30 and 18 of 20 caught.

Run 49
------

Run 49 is ``signoff run signoff/masonry_snb.toml --only mutants --seed N``
for N = 1 and 2, side by side on seven threads each, in run 47's clone of
commit be14ea0, each in a folder of its own. The RTL and the bench are those
of run 47. Both draws fail the bar over all modules::

    seed 1: FAIL  mutants      1 of 2 items passed, 380 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
            control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
    seed 2: FAIL  mutants      1 of 2 items passed, 421 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
            control pass 70 % (at least 70), 14 of 20 caught (1 others proved equivalent)

So the locked draw's 93.3% overstates the bench: on two other draws it
catches 23 of 30 over all modules, under the 85% that the specification
asks, and 16 and 14 of 20 in control logic, at or above the 70% asked. One
mutant of seed 2 (107, ``u_sched.lreq_valid`` stuck at 1) hung the features
run and counts as caught.

Survivors
---------

The table gives each survivor as sign-off states it, shortened, and a first
reading where the code was read in this run. "Not traced" means that nobody
has yet found what the mutant changes at the ports, or shown that it changes
nothing.

.. list-table::
   :header-rows: 1
   :widths: 8 10 42 40

   * - Seed
     - Mutant
     - Change (sign-off's text, shortened)
     - First reading
   * - 1
     - 6
     - The clock of the mailbox clock gate's cell inverted
     - Not traced
   * - 1
     - 9
     - A constant bit in ``OP_ERR_CLEAR`` of ``u_apb_core.page_index``
     - Not traced
   * - 1
     - 10
     - ``u_fis_rx.mbx_fis[11]`` inverted in the arm that takes a queued command
     - Not traced
   * - 1
     - 24
     - ``u_apb_reset.stage[0]`` stuck at 1
     - The APB reset's synchronizer releases one cycle early; not traced further
   * - 1
     - 25
     - An address bit of ``u_sched.t_held``
     - Not traced
   * - 1
     - 30
     - ``g_tag[10].start`` inverted in the halt arm of ``u_sched.t_tail``
     - Not traced
   * - 1
     - 31
     - Data bit 4 written into ``u_fis_tx.queue_mem``
     - Not traced
   * - 1
     - 100
     - ``u_fis_tx.grant_mbx`` inverted in ``frame``
     - Not traced
   * - 1
     - 103
     - ``mbx_rx_fis != b_mbx_fis`` stuck at 0 in ``u_apb_core.bundle_changed``
     - Not traced
   * - 1
     - 105
     - ``al_state == AL_IDLE`` stuck at 1 in ``u_sched.late_sub``
     - Not traced
   * - 1
     - 109
     - A constant bit in the halt arm of ``u_sched.t_chunks``
     - Not traced
   * - 2
     - 0
     - Bit 2 of ``own_wait_chunk`` inverted in ``u_sched.fill_hit``
     - Not traced
   * - 2
     - 2
     - The set condition of ``u_cpl_agg.tag`` stuck at 0
     - Not traced
   * - 2
     - 7
     - ``u_apb_regs.pslverr`` held at 1 while a page access starts
     - PSLVERR is high in the wait states of a page access and right at PREADY. The interface makes PSLVERR valid only with PREADY, and the bench reads it only then
   * - 2
     - 8
     - ``u_core_reset.scan_mode_n`` stuck at 1 at the reset bypass
     - No bench run sets ``scan_mode``, which only test mode uses
   * - 2
     - 9
     - ``rst_n`` of ``g_bank[2].u_bank.fis_read_q`` stuck at 1
     - In reset the flag then follows ``fis_rd_hit``, which is 0 once the
       first edge in reset has cleared the flops that drive it, so the flag
       is 0 when any reset of several cycles ends. Read after run 50
   * - 2
     - 24
     - The test enable of the mailbox clock gate stuck at 1
     - The gate stays open; not traced further
   * - 2
     - 26
     - ``g_tag[15].start`` inverted in ``u_sched.t_in_fifo``
     - Not traced
   * - 2
     - 91
     - ``xm_tag == t`` inverted in ``u_sched.t_filled``
     - Not traced
   * - 2
     - 98
     - ``req_valid_q`` stuck at 1 as the condition in ``u_sched.o_bytes``
     - It appears to force the same condition true as seed 1's mutant 90, which the proof showed to change no output
   * - 2
     - 100
     - ``u_apb_regs.committed`` set by a COMMIT write with bit 0 clear
     - Not traced
   * - 2
     - 104
     - ``channel_free`` stuck at 1 for ``u_apb_regs.a_page_wdata``
     - The page write data is loaded from PWDATA while the access waits, and APB holds PWDATA stable through the access
   * - 2
     - 109
     - ``s_axi_arvalid && !ar_open`` stuck at 1 for ``u_axi_slave.ar_id``
     - ``ar_id`` then follows ARID in every cycle. It is read only when the
       address is loaded, and ARREADY follows the load, so ARID is the
       waiting burst's own as long as the drive holds it stable until
       ARREADY, as AXI requires. Read after run 50
   * - 2
     - 110
     - ``u_fis_tx.sdb_outstanding`` inverted
     - Not traced

None of the readings above is a proof. The sign-off result of run 47 stands,
since the locked draw is the one that the specification's bar is judged on,
but the bench's weakness that the other draws show is open.

Which survivors change the ports
--------------------------------

To sort the survivors, each of the eleven runs was repeated with each
survivor switched on, in a scratch copy of the bench that writes every
change of the block's outputs to a file, built with the same mutated design
as sign-off's run, and the file compared with that of the same run with no
mutant. This scratch bench and its script are not part of the project.

Eighteen survivors changed no output in any run: 6, 9, 24, 25, 30, 31, 100,
103, 105 and 109 of seed 1, and 2, 8, 9, 24, 91, 98, 104 and 109 of seed 2.
Any of them needs new stimulus, or is equivalent. Six changed the outputs
in some run, and no check saw it:

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mutant
     - Runs with a change
     - First change at the ports
   * - Seed 1, 10
     - reset_link, reset_sweep
     - Outputs about one APB cycle later, then ``link_rx_ready`` and
       PREADY at other times
   * - Seed 2, 0
     - features, workload
     - A link FIS and a doorbell at other times; the workload's figure
       stays 590.9 MB/s
   * - Seed 2, 7
     - errors_drive, errors_link, mailbox, reset_link
     - PSLVERR high in the wait states of a page access, 40 ns before
       PREADY
   * - Seed 2, 26
     - errors_drive
     - AWREADY and the link's transmit data a few nanoseconds later, and
       from there another course of the errors run (14 commands done
       instead of 13), which the bench accepts
   * - Seed 2, 100
     - reset_sweep
     - An APB access 50 ns later
   * - Seed 2, 110
     - six runs
     - Outputs one link cycle later

Run 50: two better checks
-------------------------

Commit caaa06a answers mutants 7 and 100 of seed 2, which changed behaviour
that users of the block can see:

- The Masonry-SNB interface, section APB registers, now makes PSLVERR low in
  every cycle without PREADY, as the design gives and as AMBA recommends, and
  the bench checks it on every APB edge from the second edge of the first
  APB reset on.
- The interface's section Configuration now says that only a COMMIT write
  with bit 0 set counts as written for the configuration that the APB side
  resends after a core reset. The APB reset run now writes COMMIT with 0
  after an APB reset, resets the core, and checks that CORE_READY and COMMIT
  stay clear for 100 APB cycles before it configures the core again. Mutant
  100 sets the flag on that write and sends the configuration.

With the scratch build of the new bench, each check failed on its mutant and
passed with none::

    seed2 m7 errors_drive: ERROR APB: PSLVERR is high without PREADY
    seed2 m100 reset_apb: ERROR core reset after a COMMIT write of 0: CORE_READY set with no commit since the APB reset

Run 50 is three runs side by side at caaa06a, five threads each: ``signoff
run signoff/masonry_snb.toml --only lock,design,bench,coverage,mutants``,
and ``--only mutants`` with ``--seed 1`` and ``--seed 2``:

=============================== ================ ================ ================
Draw                            Locked           Seed 1           Seed 2
=============================== ================ ================ ================
All modules, be14ea0 (run 49)   28 of 30         23 of 30         23 of 30
All modules, caaa06a (run 50)   28 of 30         23 of 30         24 of 30
Control, be14ea0 (run 49)       18 of 20         16 of 20         14 of 20
Control, caaa06a (run 50)       18 of 20         16 of 20         16 of 20
=============================== ================ ================ ================

The locked draw passed as before, with the same four survivors, and the
coverage of branches rose from 97.03% to 97.13%. Both other draws still fail
the bar over all modules. The other four survivors that change the ports
move outputs by a cycle or so, and the run's course from there, where the
interface sets no exact time, and the eighteen that change no output need new
stimulus or a proof; none of them has been answered.

Run 51
------

Run 51 is ``make signoff`` at caaa06a in run 47's clone. Its flow stages and
the ECO were up to date, so it rebuilt no layout; it ran both sign-off runs,
the project's checks and both hand-off checks, which all passed, in 62
minutes::

    PASS  coverage     3 of 3 items passed, 349 s
    PASS  bench        16 of 16 items passed, 484 s
    PASS  gatesim      22 of 22 items passed, 1365 s
    PASS  mutants      2 of 2 items passed, 1796 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal run 47's but for the bench's time (19.9 s, 19.7 s in the
ECO sign-off) and the coverage of branches (97.13%). The continuous
integration script passed at caaa06a in 9 minutes with an empty HOME, in a
clone of its own, while the ECO sign-off of run 51 shared the host.
