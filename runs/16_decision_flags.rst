Placed setup and the ownership decision
=======================================

Runs 26 to 28 rebuild the block after the scheduler's page flags were moved a
cycle ahead of the ownership decision, on the outline fixed at RTL freeze.

Cause
-----

Since the fill order of 5884854, the placement of runs 22 to 25 missed the
placed target of -55 ps at SS on one endpoint. Run 25's placement report::

    Startpoint: u_sched.o_bytes[6]$_SDFFE_PP0P_
    Endpoint: u_sched.own_resp_retry$_SDFFE_PP0P_
      575.5 v _087032_/Y (OR4x1_ASAP7_75t_SL)
      768.0 ^ load_slew11921/Y (BUFx3_ASAP7_75t_R)
     1077.6 ^ load_slew11935/Y (BUFx3_ASAP7_75t_R)
     1151.9 ^ u_sched.own_resp_retry$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
     -105.0   slack (VIOLATED)

The decision in ``OW_DECIDE`` selected the chunk's page from twelve pages'
``pg_req_left`` and ``pg_state``, compared 13 bits of bytes, and only then
drove the answer registers, which the placer pulls towards the AXI slave. The
logic took 576 ps, and four buffers on the long wires took the rest.

Fix
---

Commit a1b1c3a registers four flags of every page in each cycle (the burst's
bytes fit in the bytes left to request, bytes are left, the page is in
``PG_W_DRIVE``, the page is in ``PG_R_DRIVE``), so that ``OW_DECIDE`` reads
the flags as they stood in ``OW_LOOK`` and only ANDs them with the page's
one-hot select. The decision stays the same in every cycle. A page whose
state or allocation changes at the edge into ``OW_DECIDE`` raises its
``pg_changed``, which makes the decision stale and repeats the lookup, and a
grant's decrement of ``pg_req_left`` lands two cycles after the decision,
before the next ``OW_LOOK``. Assertions in the scheduler check, in every used
decision, that each flag of the chunk's page and of the page before equals
its live value, and that each chunk has at most one page.

On a scratch copy of the RTL whose two state flags were registered twice
(one cycle older), the bench failed in seven of its eleven runs on these
assertions, for example::

    [143446.0 ns] %Error: snb_sched.sv:739: Assertion failed in
      snb_tb.dut.u_sched.g_flag_check[2]: scheduler: page 2 flags differ from
      the live page in a decision

On the committed RTL every run passed, and the workload measured 591.0 MB/s
as before. Mutants (26 of 30, 18 of 20 in control logic) and coverage passed
with the same survivors as run 25.

Results
-------

Run 26 is ``make place`` of a1b1c3a and run 27 ``make final`` of the same
build, on six threads. The worst placed endpoint is now the receive FIFO's
read word (``u_rx_fifo.rd_bin[2]`` to ``u_rx_fifo.rd_data[33]``, -38.3 ps),
whose weak placement-stage cells the repair after the clock tree resizes, as
in run 12. The sign-off figures are those of ``signoff --record`` on run 27's
layout, frozen and ECO.

=============================== ================ ================
Figure                          Run 24/25        Run 26/27
=============================== ================ ================
Commit                          c498878          a1b1c3a
Synthesized cells               59,863           59,246
Placed setup WNS at SS (ps)     -105.0           -38.3
Placed failing endpoints        1                1
Utilization, placed / routed    55.2% / 58.6%    55.3% / 58.5%
Overflow (gcell edges)          37               15
Routed setup, flow (ps)         +159.2           +158.8
Routed hold, flow (ps)          +17.1            +14.2
Sign-off setup at SS (ps)       +167.6           +164.9
Sign-off hold, worst (ps)       +12.1            +6.6
ECO setup / hold (ps)           +160.6 / +13.0   +153.2 / +9.6
Power (mW)                      114.6            114.5
=============================== ================ ================

The worst hold of run 27 is in the shift mode at FF, from ``scan_in[3]`` to
the first flop of chain 3 (+6.6 ps); the functional mode's worst hold is
+14.1 ps at FF.

Shorter bench
-------------

On this host the bench's eleven runs read 39.0 s on the RTL before a1b1c3a and
41.9 s after it (signoff's figure ``rtl_simulation_s``, bench check alone),
against 40 s asked for. Commit 7ddfc2c cuts 0.44 ms of simulated time that no
check needs (commands whose size no check reads are 1 to 4 sectors, the
features run's feature-off writes are 9 and 33 sectors and still need the
same pages and Data FISes, and the APB reset run resets twice, after 3 and 6
commits, where its note had said 1, 2 and 3 commits and the resets came after
3, 5 and 8), and the drive model scans its commands only after an event that
can change one. The workload's traffic is unchanged (591.0 MB/s), mutants
caught the same 26 of 30 and 18 of 20, and coverage stayed at 98.96% of
lines and 96.50% of branches. The bench check then read 26.5 s with a lighter load,
and 29.1 s in run 28.

Whole sign-off
--------------

Run 28 is ``make signoff`` in a fresh clone of commit 5d64099 with an empty
build folder, on six threads. It rebuilt the layout of run 27 (the final DEF
is the same file) and took 93 minutes. The sign-off figures had been recorded
from run 27's layout beforehand (commit bf12b77), and the record check passed::

    PASS  slack        42 of 42 items passed, 686 s
    PASS  bench        16 of 16 items passed, 782 s
    PASS  ir           2 of 2 items passed, 1750 s
    PASS  gatesim      22 of 22 items passed, 1895 s
    PASS  mutants      2 of 2 items passed, 2509 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 327 s
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco test: 96 banned cells before, 0 after
    make signoff: every step ran; see the sign-off verdicts above

================================ ============ ============
Figure                           Frozen       ECO
================================ ============ ============
Setup at SS (ps)                 +164.9       +153.2
Hold, worst (ps)                 +6.6         +9.6
Hold in the functional mode (ps) +14.1        +15.7
Clock skew (ps)                  35.4         39.0
Clock slew at TT (ps)            39.8         42.5
Static IR drop, VDD              2.59%        2.59%
Power (mW)                       114.5        114.6
Bench runs (s)                   29.1         25.9
SLVT share                       1.3%         1.3%
================================ ============ ============

The project's checks passed on both netlists: completion latency (6 core
cycles), four-state reset, scan shift through the eight chains, Vt mix and the
floorplan check (58.5% of the routed core). The hand-off views of both were
built and checked; the frozen block's models give ``clk_core`` a minimum
period of 1005.2 ps at the slow corner, and the ECO's 1037.4 ps.

Workload over seeds
-------------------

The workload run was repeated with the bench binary of run 28 for seeds 1 to
6 (``+seed``) and 40, 120 and 200 commands (``+commands``). Every run passed.
The figures are link_mbps.

========= ====== ====== ====== ====== ====== ====== =======
Commands  1      2      3      4      5      6      Lowest
========= ====== ====== ====== ====== ====== ====== =======
40        591.0  590.5  590.8  591.3  590.0  591.1  590.0
120       590.5  588.5  589.7  590.5  590.7  590.4  588.5
200       590.5  585.5  589.7  590.3  590.4  590.5  585.5
========= ====== ====== ====== ====== ====== ====== =======

