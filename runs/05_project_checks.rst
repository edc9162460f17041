Project checks
==============

The project's own checks cover the targets that the sign-off command does
not measure. You run them with ``make checks``, or one at a time with ``make
latency``, ``make xcheck``, ``make scan-sim`` and ``make vt-mix``. Latency
and the four-state reset check run on the RTL in the simulator. The scan
shift and the threshold voltage mix run on the placed, scan-stitched netlist
(``CHECK_NETLIST``, with the chain report in ``SCAN_REPORT``).

Results
-------

The RTL checks ran on commit 0ea5076. The netlist checks ran on two placed
netlists: the one in ``build/flow`` from 20:32, which still has 16 staging
pages and predates the library-cell reset bypass, and a fresh ``make place
BUILD=build/checks/flow NUM_CORES=3`` of commit 0ea5076 with 12 pages
(placed WNS -14.0 ps, TNS -14.0 ps, hold -12.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Check
     - Limit
     - 16-page netlist
     - Commit 0ea5076
   * - ``latency``
     - 8 core cycles
     -
     - 6 (write 6, read 6), pass
   * - ``xcheck``
     - no unknown control output
     -
     - fails, 6 outputs unknown
   * - ``scan-sim``
     - every chain shifts
     - pass, 6 x 2,271, 1,267, 669
     - pass, 2,143 to 2,144 (six), 1,267, 669
   * - ``vt-mix``
     - SLVT at most 35%
     - 7.0% of 76,014 cells
     - 6.9% of 68,761 cells

The latency bench counts from the edge that takes the CQE's W beat to the
edge that writes the SDB's last DWORD into the transmit FIFO, for a
one-sector write and a one-sector read whose Data FIS has already got R_OK.
Both take 6 cycles, one less than the seven stages of the plan's budget::

  latency: write completion took 6 core cycles
  latency: read completion took 6 core cycles
  FIGURE completion_latency_cycles 6

The scan chains on commit 0ea5076 have both parities (2,143 flops invert,
2,144 do not), and each chain passed 256 or more bits after it filled.

Unknown outputs after reset
---------------------------

The four-state bench starts with every register unknown, releases the
resets after their minimum lengths and commits a configuration. Six outputs
then stay unknown in every cycle checked, while the valid that qualifies
each of them is low and known::

  xcheck: link_tx_data unknown in 603 sampled cycles
  xcheck: link_tx_eof unknown in 603 sampled cycles
  xcheck: link_tx_sof unknown in 603 sampled cycles
  xcheck: s_axi_bresp unknown in 3622 sampled cycles
  xcheck: s_axi_rlast unknown in 3622 sampled cycles
  xcheck: s_axi_rresp unknown in 3622 sampled cycles
  XCHECK FAIL: 12675 unknown samples on 6 control outputs

The link outputs come from the transmit FIFO's output register
(``snb_link_fifo``, ``rd_data``), and the AXI outputs from the output buffers
of the write response and read data channels (``b_out``, ``r_out``), whose
data bits have no reset. A copy under ``build/`` that gates the six outputs with their
valids passes, so the fix is in the RTL (a reset on those bits, or the
gating), and the bench needs no change. The miss is listed in the pending
file under ``xcheck``, and xcheck stays out of ``make ci`` until it passes.

Failing inputs
--------------

Each check was run once on an input built to fail.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Check
     - Input
     - Outcome
   * - ``latency``
     - RTL copy holding ``sdb_req`` back three cycles before the
       transmitter
     - 9 cycles, ``LATENCY FAIL``, exit 1
   * - ``xcheck``
     - RTL copy without the reset of ``db_queue``
     - ``db_queue = x`` reported, 7 outputs, exit 1
   * - ``scan-sim``
     - netlist copy with the SI pins of ``scan_in[3]`` and ``scan_in[7]``
       swapped
     - chain 3 with 111 of 256 bits wrong, chain 7 with 912 of 1,858,
       exit 1
   * - ``vt-mix``
     - ``tests/cases/vt_mix_slvt_over.v``, 2 of 4 cells SLVT
     - 50.0%, exit 1

A missing netlist, an unknown cell or a line that vt-mix does not
understand, and a missing or unparsed chain report in scan-sim, also end
with exit 1.

Not checked
-----------

No routed netlist exists yet, so scan-sim and vt-mix have not run on one.
The scan bench simulates without delays, so it shows the chains' order and
connections, not shift timing, which the sign-off command's shift mode
covers.
