First request after an APB reset
================================

A FLUSH, mailbox release, COMMIT, GO or MBX_PAGE_CTRL write made as the
first access after an APB reset was dropped, against the interface (First
access after a reset: the transfer is then taken as usual, and a COMMIT
written then is carried out normally; APB registers: a register write takes
effect at the edge that raises PREADY). The mend is commit 9518747, with a
bench check that fails on the RTL of commit 0fb314f and passes on the mended
RTL. The layout was built once from the new RTL (run 63), and the whole
sign-off of the frozen block and its kit-update ECO ran on it (runs 63 and
64).

Cause and mend
--------------

The mend of commit 2d3dc16 lowers the APB side's request to the core
(``a_req``) in every APB cycle in which its synchronizer of the core's reset
state (``core_up``) reads 0, so that a core reset drops an operation on its
way. The APB reset cleared that synchronizer, so ``core_up`` also read 0 at
the first two ``clk_apb`` edges after the APB reset had released, while the
core ran on. A write at the first of those edges set its APB-side state
(FLUSH_BUSY, COMMIT busy, RX_FULL cleared, GO) while the clear lowered
``a_req`` at the same edge, and the core never saw the request. The drive
got no flush, the core's mailbox stayed full, COMMIT stayed busy, GO stayed
set, and a LEND write lent no page.

The synchronizer now has no reset. It follows the core's reset state through
the APB reset, which lasts seven APB cycles, so after an APB reset
``core_up`` reads 0 only while the core is in reset or just leaving it. A
core reset that overlaps the APB reset, or falls in the first APB cycles
after it, is seen within three APB cycles as before, and ``a_req`` falls one
cycle later. The specification's Resets section names these two flops as the
only ones without a reset, and the interface's Minimum length section says
that the synchronizer follows the core through an APB reset.

Bench checks
------------

Both checks sit in listed runs, so the sign-off bench, gate-level simulation
and mutants run them. The master offers the write's setup phase in the first
APB cycle after ``rst_apb_n`` rises, and the bench checks that it does.

=========================== ============ ==========================================
Check                        Run          On commit 0fb314f's RTL
=========================== ============ ==========================================
FLUSH, mailbox release,      reset_apb    ``FLUSH first after an APB reset: the
COMMIT, GO and LEND each as               drive read 0 SQEs and completed 0 flushes
the first access after an                 in 20000.0 ns, expected one each``,
APB reset, block idle;                    ``COMMIT first after an APB reset:
MBX_PAGE_DATA then ends                   COMMIT clear not seen after 20 reads``;
with PSLVERR, as LEND reads               11 errors
0
Core reset from 40 ns        reset_sweep  passes (136,121 checks); on a copy that
before to 39 ns after the                 never drops ``a_req``, 46 of the 50
end of an APB reset, in                   resets fail, first ``core reset -40.0 ns
3.3 ns steps, with GO or                  from the end of an APB reset, mailbox GO
FLUSH the first access                    first: FIS 00000000 reached the host
                                          41.5 ns after rst_core_n rose``
=========================== ============ ==========================================

The failures above were seen with the bench of commit f951dce, built by
Verilator against a copy of the RTL with ``snb_apb_regs`` of commit 0fb314f.
On the mended RTL ``reset_apb`` ends with ``summary: 27270 checks, 0
errors`` and ``reset_sweep`` with ``summary: 136747 checks, 0 errors``. The
second check guards the repair of commit 2d3dc16 across an APB reset and
does not tell the two RTLs apart, as the old RTL drops even more. After each
core reset it applies the sweep's earlier checks: no mailbox FIS reaches the
host after ``rst_core_n`` rises, no doorbell is offered and no SQE is read,
GO, MBX_TX_BUSY and FLUSH_BUSY read 0, and IRQ_STATUS holds no event but one
for a request finished before the reset.

The MBX_PAGE_DATA case ends with PSLVERR on both RTLs, since an APB reset
sets LEND to 0. A copy of the core that kept the lent page through an APB
reset failed it (``MBX_PAGE_DATA first after an APB reset: the access was
served``). ERR_CLEAR is not offered as a first access, as the block would
first have to enter the error state with the bench's software held back. The
COMMIT case checks only that COMMIT clears, not the configuration that the
core then holds. No offset of the overlap sweep had the request carried out
whole before the core reset, so that allowance is exercised only by the
earlier sweep. The two runs' simulated end times grew from 147 to 151 us
(``reset_apb``) and from 171 to 209 us (``reset_sweep``).

Layout
------

Run 63 built the layout from the mended RTL with ``make final`` of commit
b794e09 in a clean clone, in 3 minutes, and ran ``make signoff
SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record`` on it with the bench before
the new checks. The outline, macros and pins did not move. The flow's macro
placement step added no halo blockages for this netlist, unlike run 60's,
so the channels between the staging macros hold logic again and the routed
wire fell by 15%.

=========================== ==================== ====================
Figure                      Run 62 (RTL 2d3dc16) Run 63 (RTL 9518747)
=========================== ==================== ====================
Cells after synthesis       59,571               59,290
Cells placed and routed     77,866               75,187
Setup, SS, functional (ps)  +108.4               +119.2
Hold, FF (ps)               +3.9                 +6.5
Setup, SS, shift (ps)       +298.0               +516.0
Routed wire (um)            1,163,305            993,651
Clock skew, clk_core (ps)   30.3                 43.1
Port skew, clk_core (ps)    18.6                 25.5
Clock slew, TT (ps)         36.5                 35.3
Static IR drop, VDD         2.59%                2.59%
Power, workload at TT (mW)  114.96               114.61
Bench, eleven runs (s)      27.9                 30.3
=========================== ==================== ====================

The worst setup path is now in the scheduler (``u_sched.grant_bytes[0]`` to
``u_sched.pg_req_left[4][12]``), and the worst hold, +6.5 ps at FF, ends on
a data input of the CQ ring's lower macro (``u_cq_ram.u_macro_lo/wdata_in[52]``).

Run 63's sign-off gave ``SIGNOFF PASS masonry_snb: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``SIGNOFF
PASS masonry_snb_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record``, and every project check, ``make huge``, the floorplan
check and both hand-off checks passed. The kit-update ECO of commit 781d5f0
ran on the new layout unchanged:

.. code-block:: text

   eco: before_hold_fast_ps 9.2
   eco: 0 banned instances in the frozen layout
   eco: 12 cells swapped, resized or added
   eco: 0 resized cells taken back to keep the frozen placement
   eco: 0 banned instances after the ECO
   eco: after_hold_fast_ps 10.1

The repair inserted 9 hold buffers and resized 3 cells. ``make eco-test``
saw all 100 banned cells that it seeds swapped.

Sign-off
--------

Run 64 is ``make signoff`` at commit 3faecd7, with the new bench checks and
the figures of run 63 in ``runs/signoff.csv``, on the same layout in the
same build folder, which the content stamps kept:

.. code-block:: text

   SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco test: 100 banned cells before, 0 after

Both record checks found every figure within its bound, the project checks,
``make huge``, the floorplan check and both hand-off checks passed, and the
gate-level simulation ran all 88 runs on both netlists. Branch coverage rose
from 97.27% to 97.38% with the new checks. The eleven bench runs took 32.4 s
(frozen) and 32.1 s (ECO) against the 40 s asked for, while the continuous
integration script of commit 3faecd7 ran beside the frozen block's bench; it
passed in 13 minutes with an empty HOME.
