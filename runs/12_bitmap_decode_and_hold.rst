Aggregator decode and hold margin
=================================

A clean ci run of commit 65dcda6 placed the design with a setup miss of
157.8 ps on clk_core, where run 11 had met with 23 ps. The later RTL let a
read's completion and its last Data FIS acknowledgement in the same cycle set
the tag's bit, which put one more term into the pending bitmap's
single-cycle set::

    u_cpl_agg.entry_cid[2]$_SDFF_PP0_/QN -> ... -> u_cpl_agg.pending[8]$_SDFF_PP0_/D
    -157.8   slack (VIOLATED)

The CQE's identifier was registered as a 16-bit number, then compared with
32 and decoded to a tag in front of the set. Commit dcb2f23 decodes the tag,
the range check and the status into the entry register itself. The register
stage and the completion latency (6 core cycles) are unchanged, and every
bench run still passes (588.3 MB/s). Run 15 placed it with 62.7 ps to spare,
the worst path now in the scheduler's page states.

Run 16 took dcb2f23 through ``make final`` and sign-off ran every check but
gatesim, coverage and mutants on it. 23 checks passed, among them crossings,
equiv, rtl, LVS, DRC, routing, power and IR drop (2.59%, 18.1 mV). Slack
failed on one input path at the fast corner::

    fail hold/func/FF: -0.000591 ns (at least 0), s_axi_wdata[86] to u_axi_slave.u_w_buffer.spare[103]$_DFFE_PP_/D

The flow had repaired hold to a margin of 15 ps and read +6.7 ps, while
sign-off, which counts the port's hold from the registers' mean clock
arrival, read -0.6 ps. Run 17 is the same tree with ``HOLD_SLACK_MARGIN``
raised to 25 ps.

================================================= ========== ==========
Figure                                            Run 16     Run 17
================================================= ========== ==========
Hold margin of the repair (ps)                    15         25
Setup slack, sign-off (ps)                        +131.2     +83.2
Hold slack, sign-off (ps)                         -0.6       +8.9
Flow: setup, slow, extracted (ps)                 +124.7     +75.4
Flow: hold, fast, extracted (ps)                  +6.7       +14.8
Gcell edges over capacity at global route         33         19
Detailed route violations                         0          0
================================================= ========== ==========

On run 17 sign-off's slack check passed all 42 items in both modes at every
corner, and electrical and routing passed. The other checks were not run on run 17; those of run 16
stand for the same netlist before the extra hold buffers, so DRC, LVS and IR
drop of run 17 are not confirmed.
