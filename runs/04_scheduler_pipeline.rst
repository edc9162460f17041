Placement after the scheduler pipeline
======================================

Runs 4 and 5 are clean exports of the committed tree, built with ``make
place check-place check-floorplan`` (run 5 with ``make equiv`` too) at 16
staging pages. Between them the scheduler was pipelined (registered
allocation candidates, a two-step page recycle and link scan, per-page byte
down-counters, grants applied a cycle later) and the constraints gained the
link FIFOs' live flags as crossings.

================================= ============== ==============
Figure                            Run 4          Run 5
================================= ============== ==============
Commit                            1143842        2f82c40
Cells after synthesis             64,025         64,109
Registers                         15,299         15,568
Core (um)                         327.3 x 218.2  326.6 x 218.2
Utilization after placement       55.2%          54.9%
Worst slack, ``clk_core`` (ps)    -248.9         +53.5
Worst slack, crossing bounds (ps) -29.4          +21.7
WNS (ps)                          -322.6         -504.5
TNS (ps)                          -133,718       -21,501
Failing endpoints                 1,005          44
================================= ============== ==============

In run 4 the worst path was a crossing the constraints did not list yet
(``u_tx_fifo.wr_live`` into ``u_wr_live_sync.meta``, timed as a 1 ps edge
pair), followed by the scheduler (``pg_sect`` into ``pg_bursts``, 63
endpoints at up to -248.9 ps). In run 5 every core path meets. All 44
failing endpoints are ``clk_core`` to ``clk_apb`` paths that the constraints
time as clock paths::

    -504.5  32 ends  u_apb_core.a_err -> u_apb_regs.prdata[*]
    -495.9  10 ends  u_apb_core.a_err -> u_apb_regs.a_page_addr[*]
    -458.9   1 end   u_core_reset.stage[*] -> u_apb_regs.u_core_up_sync.meta
    -455.4   1 end   u_apb_core.a_err -> u_apb_regs.pslverr

These go back to the constraints and the APB units' owner: either they are
held operands and hand-overs that belong in the crossing list, or the APB
side reads a core register without a synchronizer.

Both runs passed the flow checks (no constraint matching nothing, no endpoint
without a check, legal placement, connected supplies) and the floorplan
check. Run 5's netlist was proved equal to the RTL, and ``signoff run
--early`` on its placed DEF passed lock, placement, exceptions, sdc and
constrained (SIGNOFF PARTIAL, as an early run always is).

What was not checked: timing after the clock tree, hold with a real tree,
routing and everything after it.
