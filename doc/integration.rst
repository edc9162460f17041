Masonry-SNB integration notes
=============================

Masonry-SNB sits between the SATA PHY and link layer on the west and the
drive's NVMe command processor (the backend) on the east, with APB and test
access from the north. It is delivered as one hard block, ``masonry_snb``, in
two versions: the frozen block and its ECO for the kit update. Both have the
same pins, outline and views. Port meanings, formats and registers are in the
Masonry-SNB interface, and the design and its budgets in the Masonry-SNB
specification.

Connections
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Interface
     - Edge
     - Connect to
   * - Link receive and transmit, ``clk_link``, ``rst_link_n``
     - west
     - The link layer. ``clk_link`` is the PHY's 150 MHz clock,
       and ``rst_link_n`` is asserted for each COMRESET.
   * - AXI4 slave, doorbell
     - east
     - The backend's AXI4 master and its doorbell receiver, both on
       ``clk_core``
   * - APB, ``apb_irq``, ``clk_apb``, ``rst_apb_n``
     - north
     - The controller's APB bridge and interrupt controller, at 100 MHz
   * - ``clk_core``, ``rst_core_n``
     - north
     - The 900 MHz core clock, and the reset that is shared with the
       backend's AXI interface and NVMe queues
   * - Test
     - north
     - The scan controller

The AXI port has no lock, cache, protection, QoS, region or user signals.
Leave the master's outputs of those kinds unconnected and tie its inputs of
those kinds inactive. ``apb_irq`` is a level, synchronous to ``clk_apb``.

AXI rules for the backend
-------------------------

The block's AXI channel is in order and it holds an address that it cannot
serve yet, so the backend must keep to these rules to avoid a deadlock or an
error response.

* Bursts are INCR, with 16-byte beats on 16-byte boundaries, and never cross
  4 KB.
* Responses come in address order on each channel, whatever the IDs. The
  backend must accept them in that order.
* Addresses may run ahead of data. The backend can issue the address of the
  next chunk while the current chunk's data still moves.
* Within one command, chunk k + 1 must never be requested before every byte of
  chunk k has been requested, and no chunk beyond k + 1 may be requested.
  Such an address gets SLVERR at once.
* Every byte of a command's data is moved exactly once.
* Every write into the data window has all strobes set. A partial strobe gets
  SLVERR and the beat is lost.
* CQEs are written one full-strobe beat each. A slot may be written before the
  slots ahead of it, and then waits for them.
* A read that must see a write's data is issued after that write's response.

An address in the lowest chunk not yet fully requested can be held with ready
low until the link side has done its part. That wait ends without any AXI
transfer, but it holds the whole address channel, so a backend that needs
other traffic to flow during it must not route that traffic through this port.
The full rule is in the Masonry-SNB interface, section Chunk ownership, and the
bounds that the throughput goal assumes of the backend are in its section
Drive model for the throughput goal.

Resets
------

The three resets are active low, asserted asynchronously and released
synchronously inside the block, so their release needs no timing at the chip
top. ``rst_core_n`` must also reset the backend's AXI interface and NVMe
queues, because AXI has one reset for master and slave, and the block's rings
start from slot 0 after it.

Each reset must stay low for its minimum length, which the Masonry-SNB
interface gives in section Resets. The lengths hold for any order of assertion
and release.

At power-up, assert all three resets and release them in any order. Software
then writes the bases and CTRL with ENABLE set, writes COMMIT and waits until
STATUS.CORE_READY is set. After each link reset it sends the signature FIS
through the mailbox once STATUS.DRAIN is clear. After a core reset alone the
block fetches its configuration again without software action, provided that
COMMIT has been written since the last APB reset.

Leave scan mode only with all three resets asserted. Lower ``scan_mode`` while
they are low, and hold them low for their minimum lengths after it falls. Scan
mode bypasses the reset synchronizers, so the tester owns reset while it is
high. In functional mode tie ``scan_mode`` and ``scan_en`` low.

Clocks and timing
-----------------

The three clocks are asynchronous to one another, and the block needs no phase
relation between them. ``clk_link`` may be spread down, never up. The block's
constraints bound every crossing path by one core period and remove its hold
check, and declare no clock groups. Keep those exceptions when the block is
timed at the chip top.

Every output is driven from a flop and no input reaches an output through
logic, except the three reset inputs. Each reaches the handshake outputs of
its domain through its synchronizer's asynchronous clear and the gate that
holds those outputs low in reset, and the block's constraints bound that path
by one period of the domain's clock. The block was timed with the input and
output delays given in the Masonry-SNB specification, section Timing budgets,
and the chip top must meet them on the far side of each pin. Inputs were
timed with a BUFx2 LVT cell as driver and outputs with a 4 fF load.

Pins and routing
----------------

The outline is a 3:2 rectangle with its long edges north and south, sized as
the Masonry-SNB specification derives in section Floorplan. The pins sit on
three edges, and the south edge has none.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Layers
     - Pins
   * - West
     - M4
     - Link receive and transmit, ``clk_link``, ``rst_link_n``, level with
       the trunk
   * - East
     - M4 and M6, alternating
     - AXI and doorbell, between the two macro stacks and level with the
       trunk
   * - North
     - M5
     - Test, ``clk_core`` and ``rst_core_n`` over the west region, APB,
       ``apb_irq``, ``clk_apb`` and ``rst_apb_n`` over the east region

The order of the pins along each edge is in the pin order files in
``flow/pins/`` (``west.txt``, ``east.txt`` and ``north.txt``), which the
floorplan reads. Each file lists the pins of one edge from its south or west
end. Order the chip top's wiring to match, so that no bus crosses itself.

Signals route on M1 to M7 inside the block. The chip top may run its buses
over the block on M7 only on the tracks reserved for it: every third track of
the block's M7 track grid, starting with its first track. The block's router
is kept off those tracks, and the abstract leaves them free. The other M7
tracks, M8 and M9 belong to the block.

Power
-----

VDD and VSS enter on the block's M8 and M9 straps, at a 10.8 um pitch, which
are its supply pins. Connect the chip top's grid to them over the whole
block. The block keeps its static IR drop within 3% of the supply with the
macro power stated in the Masonry-SNB specification, section Power grid. The
chip top's own drop adds to the block's.

Hand-off views
--------------

Each version of the block, frozen and ECO, is handed off with the views below.
``make handoff`` builds those of the frozen block. It builds the layout through
``make final`` where it is not up to date, writes the views to
``build/handoff/`` from the final stage's database and runs
``make check-handoff`` on them. ``make handoff-eco`` builds the same views
of the ECO layout in ``build/handoff_eco/``. Its timing models and parasitics
come from the updated kit's Liberty and extraction rules, so its clock-to-output
times are longer (``db_queue`` 530.6 ps at the slow corner, against 513.1 ps
for the frozen block, in run 32). Once the layout was built, each target took under a
minute.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``masonry_snb.gds``
     - Routed layout, as streamed by the final stage
   * - ``masonry_snb.v``
     - Routed netlist with scan inserted, without supply connections and
       without filler, tap and decap cells
   * - ``masonry_snb.lef``
     - Abstract with the pins, the supply pins and the obstructions
   * - ``masonry_snb_slow.lib``, ``masonry_snb_fast.lib``
     - Timing models in the functional mode, one for each corner
   * - ``masonry_snb_slow.spef``, ``masonry_snb_fast.spef``
     - Parasitics extracted from the routed layout
   * - ``func.sdc``, ``shift.sdc``
     - The block's constraints for the functional and shift modes
   * - ``pins/west.txt``, ``pins/east.txt``, ``pins/north.txt``
     - The pin order files

Abstract
~~~~~~~~

The abstract has one pin for each port bit, with the shape, layer and edge
that it has in the routed layout. VDD and VSS are the M8 and M9 straps of the
block's grid. M1 to M6, M8 and M9 are blocked over the whole block. M7 is
blocked everywhere except on the reserved tracks, so you can route the chip
top's buses over the block on those tracks only. Each free strip is 0.096 um
wide and centred on its track, which leaves the minimum M7 spacing (0.032 um)
between a top wire on the track and the block's own M7 wires beside it.

The abstract writer alone blocks all of M7, because it merges the block's M7
wires across the reserved tracks. ``flow/handoff_abstract.tcl`` therefore
replaces its M7 obstruction with one column between each pair of free strips.
Before that it checks that no M7 wire, via or strap of the routed block enters
a free strip, and it stops if one does.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only the libraries of its
corner loaded, because a session that holds both corners writes some slow
figures into the fast model. The session reads the routed database, the
extracted parasitics and a copy of ``func.sdc`` without its
``set_driving_cell`` line, so that the input driver cannot be counted into
the model's arcs. Clocks are propagated, and their source latency is set to
zero, so that the model's clock-to-output times start at the clock port.

Note the following when you time the block at the chip top:

* The models hold the functional mode only, with ``scan_mode`` at 0. The shift
  mode has no model.
* Each output port is driven by a buffer or inverter that drives nothing
  else, so the load that you put on an output changes only that port's own
  arcs, never a path inside the block. The models' tables reach 92.16 fF at
  each output.
* The models already contain the block's on-chip variation (5%, and 10% on the
  SRAM macros). Do not derate the block's cell again.
* The model writer leaves out path exceptions that use ``-through`` or
  ``-to``, such as the bounds on ``scan_out``, so the models may be tighter
  than the block on those paths.
* Every figure of the models is an estimate, because the SRAM macros have
  typical models only (0.7 V, 25 C), derated by 10% at both corners.
* The inputs' hold is repaired on the routed layout without a driving cell,
  to 10 ps at both corners. An input that changes at the registers' mean clock
  arrival therefore meets hold however strong its driver is. The ends between
  registers are repaired to the same 10 ps, so that flat timing at the chip
  top, which can read hold inside the block a few picoseconds worse, keeps
  some room. The fast model's session, which has no driving cell, reads
  +10.1 ps as its worst hold (run 45); sign-off reads +7.3 ps on the same
  layout, on an end between registers.

The ASAP7 extraction rules hold one set of parasitics, so the slow and the fast
SPEF come from the same extraction. Read each at its own corner.

The table shows the models' minimum periods from ``make handoff`` in run 45
(commit eb2187d). They are estimates for the reason above. Each equals the
figure of a timing session of the routed layout at the same corner.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Slow corner (ps)
     - Fast corner (ps)
   * - ``clk_core``
     - 1008.8
     - 570.5
   * - ``clk_link``
     - 1591.3
     - 866.5
   * - ``clk_apb``
     - 1570.3
     - 921.8

GDS
~~~

The kit has no layout for the SRAM macros, so the GDS contains each of them as
an empty cell of the same name. Merge the macros' layout in at the chip top if
your kit provides one.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-handoff`` fails if any of the following does not hold:

* Every view exists and is not empty. The GDS ends with its ENDLIB record,
  the netlist with its ``endmodule``, and each SPEF closes every net.
* The SDC and pin order files equal the project's own.
* The abstract reads back, has the die's size and one signal pin for each port
  bit of the netlist, each on the layer and edge of the routed layout, and
  VDD and VSS on M8 and M9.
* No M7 obstruction comes within the minimum spacing of a reserved track, and
  every other M7 track is blocked over the full height.
* Each model reads, has the cell ``masonry_snb`` with every port in its
  direction, and has arcs related to ``clk_core``.
* At every output the fast model's clock-to-output time is below the slow
  model's, for the early and the late arc, and each clock's minimum period is
  shorter at the fast corner.

Until a version has signed off, its README entry says so, and its views come
from the best routed database.
