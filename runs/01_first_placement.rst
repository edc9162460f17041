First placement of the full design
==================================

Runs 1 and 2 took the RTL of commit 81f10e5 at 16 staging pages through
synthesis, floorplan, power grid, scan swap, global placement with chain
stitching and detailed placement, then timed the placed design at the slow
corner in the functional mode.

Cell choice in the floorplan step
---------------------------------

The first placements on the real RTL came out with almost every scan flop in
RVT (``SDFHx1_ASAP7_75t_R``), although synthesis bars RVT and SLVT flops. The
flow's floorplan step sizes and swaps cells for timing before any stage has
read ``DONT_USE_CELLS``, so its Vt swap was free to move LVT flops to RVT. The
outline script now calls ``set_dont_use`` first. After the fix all 15,286 scan
flops of run 2 are LVT (15,263 ``SDFHx1``, 15 ``SDFHx2``, 8 ``SDFHx3``).

Synthesis effort
----------------

Run 1 synthesized at the default effort. Its synthesis estimate missed the
core clock by 46 ps, and the placed design missed it by 234 ps, with every
failing endpoint in the scheduler (``u_sched``). The worst path ran from a
page's sector count through the allocation decode into a ripple of eight full
adders in ``pg_bursts``. Synthesis at high effort met its own estimate with
1 ps to spare, in 29 s instead of 15 s, with 1,495 fewer cells, and run 2
placed it with 66 ps less WNS.

============================== ========== ==========
Figure                         Run 1      Run 2
============================== ========== ==========
Synthesis effort               medium     high
Cells after synthesis          63,881     62,386
Cell area after synthesis um2  9,382      9,284
Placed WNS (ps)                -233.9     -167.9
Placed TNS (ps)                -17,201    -9,175
Failing endpoints              305        253
============================== ========== ==========

Lines from run 2's ``setup_paths.txt``::

     106.2 v u_sched.o_bytes[12]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)
     424.1 v rebuffer3738/Y (BUFx2_ASAP7_75t_SL)
     838.6 ^ load_slew15332/Y (BUFx3_ASAP7_75t_R)
    1155.7 v _107940_/CON (FAx1_ASAP7_75t_L)
    1215.9 ^ u_sched.pg_bursts[11][8]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    1048.1   data required time
    -167.9   slack (VIOLATED)

The remaining misses are RTL paths of the scheduler and the tag contexts,
handed to the RTL owners with the path list. The placed target before RTL
freeze is -55 ps.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed on run 2: aspect 1.495, utilization
55.0% (target 52%), 24 macros R0 or MY on the grid, halos free of cells, 600
ports on their pin-file edges, 1,722 of 5,164 M7 tracks blocked with no supply
shape on them, and eight chains (six of 2,226 flops on ``clk_core``, 1,263 on
``clk_link``, 667 on ``clk_apb``) holding all 15,286 scan flops. The same DEF
with one staging macro turned from MY to MX (DEF ``FS``) failed as it should::

    FAIL: macro u_xbar.g_bank\[0\].u_bank.u_ram.u_macro is MX, only R0 and MY are allowed
    floorplan check: 1 failures

The flow checks after placement found no constraint that matches nothing, no
endpoint that no check reaches, a legal placement and both supplies
connected. They failed on two broken copies of the constraints: one without
the bounds on ``scan_en``, ``scan_mode`` and ``scan_in`` (15,749 endpoints
without a check) and one with a ``set_max_delay`` on a missing cell (two
messages of a constraint that matches nothing).

What was not checked
--------------------

Hold is read on ideal clocks before the tree. No detailed routing, DRC, IR
drop or equivalence check was run. The constraints were the constraints
owner's working copy of ``constraints/func.sdc`` as one file, not the
committed files. ``signoff run --early`` on run 2's placed DEF passed lock,
placement (taps), exceptions, sdc and constrained.
