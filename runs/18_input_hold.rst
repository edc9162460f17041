Input hold on the routed layout
==============================

Run 31 adds a hold repair of the inputs on the routed and extracted layout to
the frozen flow, on the placement, tree and route of run 29.

Cause
-----

Run 30 met every hold check of sign-off, which drives each input through a
BUFx2 cell, but two input paths kept little margin there and none without a
driver:

* ``s_axi_wdata[75]`` to ``u_axi_slave.u_w_buffer.spare[92]``: +9.2 ps in
  sign-off at FF, and -6.0 ps in the fast timing model's session, which reads
  the constraints without ``set_driving_cell``.
* ``scan_in[3]`` to the first flop of chain 3: +4.6 ps in the shift mode at
  FF. Only the shift mode times this path, and the flow repaired it last after
  the tree, on placement parasitics.

Every repair before the routed layout works from an estimate. Timing run 29's
global route database again on global route parasitics gave +28.9 ps on the
first path, and the extracted layout gave +9.2 ps. The port buffer's delay fell
from 56.2 to 31.8 ps once routed, and the clock arrivals at the capture flop and at the input delay's
reference register fell by 36 and 31 ps.
The stage's 25 ps margin therefore left the port with about 9 ps in the
layout, and a stronger driver at the chip top takes another 15 ps.

Timing run 30's layout with extracted parasitics, without a driving cell, and
with the scan inputs at zero input delay from the registers' mean arrival (as
the shift mode has them) gave::

    no driver: hold fast -7.2 slow 9.4
    fast -7.2 s_axi_wdata[75] -> u_axi_slave.u_w_buffer.spare[92]$_DFFE_PP_/D
    fast -5.0 scan_in[3] -> u_xbar.axi_ret_data[120]$_DFF_P_/SI
    slow 2.8 scan_in[3] -> u_xbar.axi_ret_data[120]$_DFF_P_/SI

Under 10 ps there were 34 inputs at FF and 2 at SS, all of them ports. The
nearest internal ends (scan inputs between flops) stood at +14.2 ps.

Fix
---

Commit 5d54760 adds ``flow/port_hold.tcl`` to the route step, after the
filler cells. It extracts the layout, reads the parasitics at each corner,
and times it with a copy of ``func.sdc`` without ``set_driving_cell`` and
with the scan inputs' hold timed as in the shift mode. It repairs hold at both
corners to ``PORT_HOLD_SLACK_MARGIN`` (10 ps) at the ends under it only,
legalizes the new cells with every other cell locked, reroutes the touched
nets and fills again. The margin covers the flat timing of a chip top, which
can read hold a few ps worse than the block alone. The written SDC files are
those of run 29, because the stage writes no constraints.

Results
-------

Run 31 is ``make final`` of 5d54760 in the working build, on six threads.
Global route and detailed route rebuilt run 29's layout (the same figures
before the new stage). The stage reported::

    port hold: before_hold_slow_ps 2.8, 2 inputs under the margin
    port hold: before_hold_fast_ps -7.2, 34 inputs under the margin
    port hold: 31 cells added or resized
    port hold: 60 nets rerouted
    port hold: after_hold_slow_ps 10.8, 0 inputs under the margin
    port hold: after_hold_fast_ps 10.5, 0 inputs under the margin

The repair inserted 29 hold buffers and resized 2 cells, the router left no
violation, and the stage took 24 s. The sign-off figures are those of
``signoff --record`` on run 31's layout (lock, design, bench, placement,
exceptions, constrained, sdc, slack, power, size and routing, all passing).

=================================== ================ ================
Figure                              Run 29/30        Run 31
=================================== ================ ================
Cells, routed                       82,225           82,254
Cell area, routed (um2)             11,871           11,873
Routed setup, flow (ps)             +173.2           +173.2
Routed hold, flow (ps)              +8.2             +12.2
Sign-off setup at SS (ps)           +186.6           +186.6
Sign-off hold, functional, FF (ps)  +9.2             +11.0
Sign-off hold, shift, FF (ps)       +4.6             +11.0
Model session hold, no driver (ps)  -6.0             +11.7
Power (mW)                          114.44           114.44
=================================== ================ ================

The worst hold in both modes is now a scan input between flops,
``u_fis_tx.frame[1][16]`` to ``u_fis_tx.frame[1][19]`` (+11.0 ps at FF),
repaired to 15 ps at global route. No port path is the worst in either mode.
``make handoff`` on run 31 wrote the fast model in a session whose worst hold
is +11.7 ps, and the hand-off check passed. The kit-update ECO on run 31's
layout changed two cells, as on run 29's.

In the same sign-off run the bench check took 42.2 s, while other runs
loaded the host, and sign-off noted that over 40 s slows gate-level
simulation and mutants.

Whole sign-off
--------------

Run 32 is ``make signoff`` in a fresh clone of commit dc21310 with an empty
build folder, on six threads. Besides the stage above it has the faster bench
(f2d0dba to 97d5376), whose eleven run logs equal the old bench's, and the
bench's clock periods applied exactly (dc21310). It rebuilt run 31's layout
(the final DEF is the same file), took 100 minutes, and the record check
passed against the figures recorded from run 31::

    PASS  bench        16 of 16 items passed, 840 s
    PASS  gatesim      22 of 22 items passed, 2038 s
    PASS  mutants      2 of 2 items passed, 2793 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS masonry_snb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 240 s
    SIGNOFF PASS masonry_snb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    eco test: 96 banned cells before, 0 after
    make signoff: every step ran; see the sign-off verdicts above

=================================== ============== ==============
Figure                              Run 30         Run 32
=================================== ============== ==============
Sign-off setup / hold (ps)          +186.6 / +4.6  +186.6 / +11.0
ECO setup / hold (ps)               +182.0 / +6.2  +182.0 / +11.3
Model session hold, no driver (ps)  -6.0           +11.7
Bench, frozen / ECO (s)             35.7 / 37.5    27.2 / 27.3
Bench check, frozen (s)             1,280          840
Workload (MB/s)                     591.0          590.9
Mutants, all / control              26/30, 18/20   26/30, 18/20
Coverage, lines / branches          98.96 / 96.50  98.96 / 96.50
IR drop, VDD / VSS                  2.59% / 2.35%  2.59% / 2.36%
Power (mW)                          114.44         114.50
Whole run (minutes)                 106            100
=================================== ============== ==============

The bench figures vary with the host's load. Run alternately with the old
bench on one host, four times each, the new bench took 29.4 s on average
against 33.6 s. The workload figure moved by 0.1 MB/s with the core clock's
period (1.111 ns where the runs applied 1.112 ns before).
