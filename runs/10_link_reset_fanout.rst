Placement at the latest commit
==============================

Run 12 is a clean export of commit 38d7790, built with ``make place
check-place check-floorplan cts route final`` in 2 minutes 32 seconds. The
RTL has changed in several units since run 11, and synthesis gives 59,648
cells and 14,727 registers.

The placement misses the target of -55 ps on four endpoints, all in the
receive FIFO's read word::

    -68.4  u_link_up_sync.q -> u_rx_fifo.rd_data[33]
    -62.4  u_link_up_sync.q -> u_rx_fifo.rd_data[15]
    -14.3  u_link_up_sync.q -> u_rx_fifo.rd_data[2]
     -8.1  u_link_up_sync.q -> u_rx_fifo.rd_data[5]

The link-up synchronizer's output is part of the synchronous reset of every
core-side register of the three link FIFOs. It passes eight repeaters of that
fanout (about 475 ps) before it meets the read multiplexer of ``rd_data``,
whose clear it also drives. Run 11 had the same structure and met with
23.0 ps, so the path sits near the target and moves with each netlist. The
path goes back to the RTL owner with a proposed fix, a registered copy of
the reset inside each FIFO half.

================================================= ========== ==========
Figure                                            Run 11     Run 12
================================================= ========== ==========
Worst slack at placement, ``clk_core`` (ps)       +23.0      -68.4
TNS at placement (ps)                             0          -153.2
Setup, slow, after the tree (ps)                  +36.0      +34.3
Overflowing gcell edges after global route        34         2
Detailed route violations                         0          0
Setup, slow, extracted (ps)                       +140.2     +126.3
Hold, fast, extracted (ps)                        +10.6      +6.8
Cells (no taps or fillers)                        81,509     82,392
Design area, cells, taps and macros (um2)         33,977     34,020
================================================= ========== ==========

The repair after the clock tree closes the path, and the routed layout meets
setup and hold after extraction. Its global route leaves 2 gcell edges over
the adjusted capacity, against 34 for run 11. The overflow at the channel
ends thus moves with the netlist as much as with the settings.

What was not checked: sign-off, equivalence of the routed netlist and the
scan shift simulation were not run on run 12.
