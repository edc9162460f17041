Masonry-SNB specification
=========================

Masonry-SNB is the whole SATA front end of the SSD controller. It terminates
native command queuing on one SATA port and shows the drive's NVMe command
processor a host-memory image: a submission ring, PRP lists, staging pages and
a completion ring, all behind one AXI4 slave port. Each queued command becomes
one or more NVMe commands on the same tag. Data moves between the link and the
drive through 4 KB staging pages, one SRAM macro each. The pages decouple the
two sides, and neither waits for the other's latency.

The block is implemented flat on ASAP7 at 900 MHz as one sign-off level,
``masonry_snb``. What you can see at its ports and registers is specified in
the Masonry-SNB interface, and this document refers to it by section. The
integration rules for the chip top are in the Masonry-SNB integration notes.

Data flow
---------

A command FIS arrives on the link, crosses the receive FIFO and is decoded in
the core. Its fields go into the tag's context and the block answers with a
Register D2H FIS. The tag then waits in arrival order for a staging page. When
it has one, the PRP builder writes its list, the SQE builder writes its SQE
into the next ring slot, and the doorbell unit rings the SQ tail. A write
without buffer offsets is submitted later, when its data phase opens (see
`Feature bits`_).

Data then moves one 4 KB chunk at a time through the tag's pages.

* Write command. When a page is reserved, the scheduler sends a DMA Setup (or
  a DMA Activate). The host's Data FIS is widened to 128-bit words and written
  into the page. Once the chunk is complete, the drive's AXI reads of it are
  answered, and when the drive has read every byte the page is free again.
* Read command. The drive's AXI writes fill a page. Once the chunk is
  complete, the scheduler sends a DMA Setup if the feature bits call for one,
  and a Data FIS from the page. When the transmitter has read the chunk's last
  word out of the page, the page is free.

The drive writes a CQE into the completion ring. The completion aggregator
takes it, frees SQ slots up to the CQE's SQ head and sets the tag's bit in the
pending bitmap, at once for a write and for a read only after its last Data
FIS has got R_OK. The bitmap goes out as one Set Device Bits FIS when the
transmitter is free, and the aggregator rings the CQ head doorbell.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Period
     - Contents
   * - ``clk_core``
     - 1.111 ns
     - Every unit except those below
   * - ``clk_link``
     - 6.667 ns
     - Write side of the receive FIFO, read side of the transmit FIFO and of
       the transmit status FIFO, link handshakes
   * - ``clk_apb``
     - 10 ns
     - APB register file and ``apb_irq``

The link delivers one DWORD per link cycle at the SATA Gen3 DWORD rate of
150 MHz, which is 600 MB/s. The crossbar moves one 128-bit word, four DWORDs,
per core cycle on each side. The core clock is six times the DWORD rate, so
the link needs one crossbar word every 24 core cycles, and the FIS side of the
crossbar is idle for 23 of every 24 cycles of a Data FIS. That margin lets the
FIS units share one crossbar port and lets a Data FIS start from a page
without gaps, although a crossbar read takes seven cycles (see `Timing
budgets`_). The link clock comes from the PHY with
spread spectrum. It spreads down only, which makes 6.667 ns its shortest
period.

Asynchronous crossings
~~~~~~~~~~~~~~~~~~~~~~

The three clocks are asynchronous, and only these structures cross between
them:

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Crossing
     - Between
     - Structure
   * - Receive data FIFO
     - link to core
     - 32 entries of 35 bits (data, sof, eof, err), Gray pointers, two-flop
       synchronizers, flop storage
   * - Transmit data FIFO
     - core to link
     - As the receive FIFO
   * - Transmit status FIFO
     - link to core
     - One entry for each ``link_tx_done``, holding ``link_tx_err``
   * - Configuration and requests
     - APB to core
     - Four-phase handshake (request and acknowledge levels), data held in
       the APB registers, which no write changes while a request is open
   * - Events and status
     - core to APB
     - Toggle handshake carrying the events and a copy of the status, sent
       on every change. A transfer is a change of the request, and the data
       is held until the acknowledge has followed it.
   * - Reset synchronizers
     - each domain
     - Two flops, asynchronous assertion

Every crossing path, pointers, toggles and data alike, is bounded by
``set_max_delay -ignore_clock_latency 1.111`` with its hold check removed, and
no clock groups are declared. One core period is the right bound for all of
them. The core reads FIFO data or configuration data in the cycle after the
pointer or request has passed its two synchronizer flops, about 2.2 ns after
it changed. Bounding the data by 1.111 ns keeps it ahead of the pointer that
releases it. The source period would allow up to 6.667 ns on link data and
10 ns on configuration data, which would break that.

The FIFOs hold 32 entries. A pointer takes up to three cycles of the reading
clock to cross, and its answer up to three cycles of the writing clock to come
back. A round trip is therefore at most about six link cycles.
Thirty-two entries cover that round trip several times over and give the core
about 200 ns of link time to start a Data FIS before the transmit FIFO runs
dry.

Resets
------

Each domain has an active-low reset port, asserted asynchronously and
released through a two-flop synchronizer (``snb_reset_sync``, whose flops are
the only asynchronous-reset flops in the design). All other flops reset
synchronously from the synchronized reset, because ASAP7's scan flops have no
asynchronous reset, except the two flops of the APB side's synchronizer of
the core's reset state, which have no reset. Four rules keep the domains
consistent.

* Each handshake output is gated by the synchronized reset of its domain. It
  falls in the cycle in which the reset is asserted, and no port takes a
  transfer while the logic behind it is in reset.
* Each half of a core-link FIFO is reset by its own domain's reset or by the
  other domain's reset. The other domain's reset reaches it through a
  synchronizer on both edges, which makes even its assertion synchronous to the
  half that it resets. Both halves of a FIFO therefore always reset together,
  and no running logic sees a pointer change asynchronously.
* The APB-to-core handshake is four-phase, with request and acknowledge
  levels that are low when idle. A reset clears its side's level to idle and
  therefore cannot start a transfer. The core's reset also clears its
  synchronizer of the request, so the APB side drops its request while it sees
  the core in reset. An operation on its way when the core reset comes is then
  neither carried out after the reset nor carried out twice, and an APB access
  that waits for it still ends. The APB side's synchronizer of the core's
  reset state follows the core through an APB reset, so an APB reset alone
  drops no request.
* The core-to-APB channel is a toggle. The core sends by changing its request,
  and the APB side takes the data when it sees the request differ from its
  acknowledge, which it then sets equal. A reset sets its side's toggle to 0.
  While one side sees the other in reset through its synchronizer, it also
  holds its own toggle at 0 and neither sends nor takes. Both toggles are
  therefore 0 when the reset ends, which is no change, so a reset of either
  side cannot start a transfer. After a core reset the core asks for the
  configuration again, and after an APB reset it sends the whole status
  again.

What a reset of one domain alone does at the ports, the minimum length of each
reset and the first access allowed after it are given in the Masonry-SNB
interface, section Resets.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As in `Clocks`_
   * - ``shift``
     - 1
     - 1
     - All three at 10 ns (100 MHz) from the tester

The design has full scan. Eight chains never cross a clock domain: six on
``clk_core``, one on ``clk_link`` and one on ``clk_apb``. The core chains are
balanced with one another, and no chain ends on the first stage of a
synchronizer. Clock gates are ICG cells whose test enable is tied to
``scan_en``. Scan mode bypasses the reset synchronizers and the tester drives
reset directly, and ``scan_mode`` falls only while all three resets are
asserted.

The scan ports stand in the RTL with their outputs tied low and are listed as
inserted. Scan flops are swapped in after the floorplan and stitched by
location after global placement. In run 30 of the run table the chains hold
14,813 scan flops: six chains of 2,146 or 2,147 on ``clk_core``, 1,267 on
``clk_link`` and 669 on ``clk_apb``. The longest chain sets the shift time,
2,147 x 10 ns = 21.5 us per load.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Unit
     - Clock
     - Function
   * - ``snb_link_fifo`` (three)
     - link, core
     - Receive data, transmit data and transmit status FIFOs
   * - ``snb_fis_rx``
     - core
     - FIS decode, command check, 32-to-128 widening, page writes
   * - ``snb_fis_tx``
     - core
     - Register D2H, DMA Setup, DMA Activate, Data and SDB FIS build, mailbox
       FIS sequences, retries, transmit arbitration, 128-to-32 narrowing
   * - ``snb_tag_ctx``
     - core
     - Tag contexts (LBA, count, direction, SQ slot, progress) in two
       32x46 macros, and per-tag state flops
   * - ``snb_sched``
     - core
     - Page allocation in FIFO order, chunk scheduling, page states, chunk
       ownership
   * - ``snb_sqe_builder``
     - core
     - SQ ring writer
   * - ``snb_prp_builder``
     - core
     - PRP list writer
   * - ``snb_xbar`` and ``snb_stage_bank`` (one per page)
     - core
     - Bank crossbar with one port on the FIS side and one on the AXI side,
       and one bank controller per page
   * - ``snb_axi_slave``
     - core
     - AXI4 slave, window decode, ownership requests, SQ, PRP and CQ ring
       access
   * - ``snb_cpl_agg``
     - core
     - CQ ring reader, tag match, pending bitmap, SDB requests and resends
   * - ``snb_doorbell``
     - core
     - SQ tail and CQ head doorbells on one link
   * - ``snb_apb_regs``
     - apb
     - Registers, interrupts, mailboxes and the lent-page window
   * - Wrappers
     -
     - ``snb_sram_*`` for each macro type, ``snb_clock_gate``, ``snb_sync``,
       ``snb_reset_sync``

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 15 20 8 27 10 20

   * - Group
     - Macro
     - Count
     - Organisation
     - Ports
     - Size each (um)
   * - Staging pages
     - ``fakeram_256x128``
     - 16
     - 256 x 128, one 4 KB page each
     - 1RW
     - 16.72 x 84.0
   * - SQ ring
     - ``fakeram7_64x256``
     - 2
     - 64 x 512 side by side, one SQE a word
     - 1RW
     - 33.25 x 46.8
   * - PRP lists
     - ``fakeram_256x64``
     - 2
     - 256 x 128 side by side, two entries a word
     - 1RW
     - 16.72 x 42.0
   * - CQ ring
     - ``fakeregfile_64x64``
     - 2
     - 64 x 128 side by side, one CQE a word
     - 1R1W
     - 8.36 x 28.0
   * - Tag contexts
     - ``fakeram_32x46``
     - 2
     - 32 x 92 side by side
     - 1RW
     - 6.08 x 11.2

The staging page count is the package parameter ``NUM_PAGES``. Sixteen are
planned and 12 to 16 are accepted, and the count is fixed after the first
synthesis to bring the cell count nearest 48,000. At 16 pages the macros
cover 16 x 1,404.5 + 2 x 1,556.1 + 2 x 702.2 + 2 x 234.1 + 2 x 68.1 =
27,593 um2.

The Liberty views of these macros are typical only (0.7 V, 25 C), and sign-off
derates them by 10%. The figures in this document that rest on them are
marked as estimates. ``fakeram7_64x256`` ships no simulation model and
``fakeregfile_64x64`` ships one with wrong ports. The project therefore writes
models of all five types. Each macro output is captured in a flop
beside the macro (see `Timing budgets`_), and a 1RW wrapper returns read data
two cycles after the request.

NCQ operation
-------------

Tags
~~~~

Each of the 32 tags has a context: starting LBA, sector count, direction, FUA,
priority, its current part and chunk progress, and its SQ slot. The wide
fields live in the context macros, and the state that the scheduler and the
aggregator test every cycle lives in flops beside them. A tag is active from
its command's acceptance until its bit leaves in an SDB, and only one SQE of a
tag is at the drive at a time, because the SQE's command identifier is the
tag.

A command longer than 128 sectors is split into parts of at most 128 sectors.
All parts use the same tag, window and PRP list, and the next part is
submitted when the previous one has completed. The context counts the parts.
The split and the SQE fields are specified in the Masonry-SNB interface,
sections Data window and parts and Submission ring.

Transmit order
~~~~~~~~~~~~~~

The transmitter arbitrates whole frames in this order: the SDB, the Register
D2H that answers a command, the scheduler's DMA Setup, DMA Activate and Data
FISes, and last the mailbox FIS. Only one SDB is in flight at a time. While a
data phase is open, everything but that phase's FISes waits. A host sends no
command inside a data phase, but a command can cross a DMA Setup on the link,
and its Register D2H then waits for the end of the phase.

A non-data frame (Register D2H, DMA Setup, DMA Activate, mailbox FIS) keeps the
transmitter until its status has come back, because an R_ERR must resend it
before anything else. An SDB's status goes to the aggregator and a Data FIS's
status to the scheduler, and the transmitter does not wait for them. The
interface gives the orders that the block guarantees and those that are free,
in section Concurrent requests.

Chunk ownership
~~~~~~~~~~~~~~~

Within a page the FIS side and the AXI side never own one chunk at a time, so
the crossbar needs no data arbitration. Each bank controller still arbitrates,
with the FIS side first, and asserts the exclusion in simulation. A chunk
passes between the sides exactly once each way in its life in a page.

The AXI slave asks the scheduler for ownership at each data-window address
handshake, with the tag, the chunk, the direction and the burst's bytes. The
scheduler counts each chunk's requested bytes at that moment, not when the
data moves, because AXI4 lets the drive issue the address of chunk k + 1 while
chunk k's beats still flow. An address for the lowest chunk not yet fully
requested waits only for the link side. That needs no AXI transfer, and the
wait always ends. Any other chunk gets SLVERR at once, because waiting there
would block the in-order channel behind an address that only the drive itself
could release. The interface gives the rule in full, in section Chunk
ownership.

A burst's bytes count as moved when its last W beat is written to the page, or
its last R beat is accepted. A W beat with a strobe clear is not written but
counts as moved, so that its chunk still passes to the link. A page returns to
the free pool when its chunk's moved bytes reach the chunk size (write command)
or when the transmitter has read its last word out of the page (read command).
Up to 42 DWORDs of that chunk are then still in the block on their way to the
link: 8 in the transmitter's two-word buffer, 1 in its output register, 32 in
the transmit FIFO and 1 in the FIFO's output register. A read command's Data
FIS is never resent, so the page is not read again. A freed page stays with its
tag when the tag still needs a page for a later chunk of the part. A tag at the
drive therefore holds a page until its last chunk has one. Without that, new
tags could take every free page while the drive's address channel waits for a
page for a tag already at the drive, and the block would deadlock.

Page allocation
~~~~~~~~~~~~~~~

Waiting tags queue in a 32-entry FIFO in arrival order. A new part enters it
when it starts, and a tag that needs a page for a later chunk enters it again.
After each allocation the allocator waits three cycles for its registered
candidates and free-page count, and a reservation of several pages takes one
page per cycle. It serves, in this order: a drive address that waits for a
page, the mailbox page, the long command of `Feature bits`_, the head of the
FIFO, and last a second page.

A tag holds one page for its current chunk, and takes a second page for chunk
k + 1 while more pages are free than the FIFO head needs, plus the long
command's reserve. The drive then fills or drains the next chunk while the link
moves the current one, which removes the page turnaround from the link (see
`Throughput`_). The condition on the FIFO head keeps a second page from
starving a tag that has none.

A drive address that waits for a page keeps to the same limit. Its tag's first
page is given to it ahead of every other request, and a second page only while
more pages are free than the FIFO head and the long command's reserve need. A
tag that holds two pages is given no third. The address then waits for the
recycle path, which returns the tag's oldest page to it, and the wait ends
without any transfer queued behind the address:

* A tag at the drive holds at least one page, because its SQE is submitted
  with its first page and a freed page stays with its tag. The recycle path
  therefore always has a page to return.
* The tag's pages hold the chunks just before the waiting one, and the drive
  has requested every byte of them. The slave takes an address only after the
  previous burst's last W beat, so a read command's pages are full, and a
  write command's pages are emptied by read bursts that are already granted.
* A read's oldest chunk is sent once the open data phase ends, and every phase
  that can be open ends without the AXI port. With offsets on, a phase moves
  one chunk that is already staged, or host data into pages that it has
  reserved. With offsets off, a command that fits in the pages reserves its
  part before its SQE goes out, so only the larger command's addresses can
  wait for a page. Its phase is the only one that waits for the drive, and it
  sends the tag's oldest chunk itself.

Re-entries and second pages are found by a scan that visits one tag per core
cycle, so either can wait up to 32 core cycles. That is small against the
about 6,250 core cycles in which the link moves one chunk.

Feature bits
~~~~~~~~~~~~

The host turns DMA Setup auto-activate and non-zero buffer offsets on with SET
FEATURES, and both are off after the host's power-on. Software copies them
into ``CTRL.AUTO_ACT`` and ``CTRL.BUF_OFFSET``. With offsets on, the block
sends one DMA Setup per chunk and the link can change tags between chunks,
which is the normal fast case. The other settings raise four hazards, and the
rules that settle them are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hazard
     - Rule
   * - Offsets off, a command over 64 KB: a second DMA Setup at offset 65,536
       would be illegal.
     - One DMA Setup per queued command, with offset 0 and the whole
       command's byte count. The data phase stays open across all the NVMe
       parts of the command.
   * - Auto-activate on, offsets off, a 64 KB write: the host waits after the
       first 8 KB Data FIS, because auto-activate covers only the first Data
       FIS after a DMA Setup.
     - Auto-activate replaces only the DMA Activate for the first Data FIS
       after each DMA Setup. A DMA Activate precedes every later host Data
       FIS of the phase.
   * - Offsets off, a stalled AXI address against the open data phase: two
       8 KB reads A and B hold one page each, the link is held by A's phase,
       and the drive's address for B's second chunk waits for B's first page,
       which only the link can free, while A's second chunk is queued behind
       it on the address channel.
     - A command that fits in the staging pages reserves all pages of its
       current part at once, in FIFO order. A read's data phase opens only
       when that part is fully staged. A write's SQE is submitted only when
       its data phase opens, which needs the part's pages reserved, because
       a write submitted earlier lets the drive hold its read channel on
       chunk 0 while another command owns the link. At most one command
       larger than the staging pages is at the drive at a time. It may open
       its data phase while its pages cycle, because no other tag then holds
       the link and waits for the drive.
   * - Auto-activate off: write tags holding one page each wait forever for
       the 8 KB of room that a DMA Activate needs.
     - The pages for a write's next Data FIS (two, or one for a final 4 KB or
       less) are reserved in one step, in FIFO order, before the tag holds
       any of them.

With these rules a data phase never waits for a page that only the link could
free, and the drive's address channel never waits for a chunk that only the
drive could supply.

The larger command of the third rule takes at most two pages at a time for
its next chunks, as a read or as a write. It takes them outside the FIFO, and
while it runs two pages are kept back from the other tags for it, so it always
finds room for its next chunk. A drive that writes ahead of its read waits
for these two pages to come back from the link, and the other tags keep the
rest of the pool (`Page allocation`_). Its turn ends only when its pages are
free and the CQE of its last part has been taken, because the drive still
runs it until then. A second larger command waits at the head of the FIFO
until that CQE, with the two pages still kept back, and the commands behind it
wait too.

Completion path
---------------

The drive writes a CQE into the completion ring. The AXI slave presents the
entries in ring order from the head slot, through a write-to-read bypass when
the ring is empty. The aggregator matches the command identifier to a tag,
frees SQ slots up to the CQE's SQ head and sets the tag's bit in the pending
bitmap. It keeps each tag's direction and data-done state in flops next to the
bitmap. No macro is read on this path, and the read-modify-write of the
bitmap stays a local single-cycle loop.

The bitmap goes out as one SDB when the transmitter is free. The bits sent
move to an in-flight set, which R_OK clears and R_ERR merges back into the
bitmap. Only the aggregator resends SDB bits. The transmitter never retries an
SDB itself, because two units resending one rejected SDB could report a tag
twice, the second time for the host's next command on a reused tag.

Latency budget
~~~~~~~~~~~~~~

With the link idle, at most 8 core cycles pass from the cycle that accepts the
CQE's W beat to the cycle that writes the SDB's last DWORD into the transmit
FIFO. The stages are these.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``snb_axi_slave``
     - Accepts the W beat into its input register
   * - 1
     - ``snb_axi_slave``
     - Decodes the CQ window and writes the ring, with the bypass to the
       aggregator
   * - 2
     - ``snb_axi_slave``
     - Presents the CQE to the aggregator from a flop (``cqe_valid``)
   * - 3
     - ``snb_cpl_agg``
     - Registers the CQE in the west region and matches the tag
   * - 4
     - ``snb_cpl_agg``
     - Sets the bitmap bit
   * - 5
     - ``snb_fis_tx``
     - Grants the SDB request and loads its first DWORD
   * - 6, 7
     - ``snb_fis_tx``
     - Writes the SDB's two DWORDs into the transmit FIFO

Cycle 2 to 3 is the east-to-west crossing of about 250 um, which costs about
120 ps buffered and fits a cycle with room to spare. A read's bit waits in
cycle 4 until its last Data FIS has got R_OK. The budget applies to a write,
or to a read whose data is already acknowledged.

Errors and drain
----------------

Errors are detected in three places: the receive path (``link_rx_err``, a
refused command), the transmit status (R_ERR after the retries, or on a Data
FIS) and the completion path (a tag's CQE with non-zero status). Each raises
one error event in the core, which records the first error for ERR_INFO, sends
the error SDB, aborts all outstanding tags and enters the error state. The
causes and outcomes are specified in the Masonry-SNB interface, section Errors.

An aborted tag with a command at the drive cannot simply be forgotten, because
the drive still runs that command under the tag's command identifier, and a
reused tag would then have two. Such a tag drains. The AXI slave answers its
data accesses with SLVERR, the drive ends it without moving data, and the
aggregator takes its CQE without an SDB and frees its pages. A draining tag
refuses a new command. A link reset aborts in the same way, and software sends
the signature FIS only after STATUS.DRAIN has fallen.

The pages of the failing tag are freed as soon as it has no command at the
drive. Without that, each error would leave a half-filled page allocated, and
after 12 to 16 errors no tag could get one.

Throughput
----------

The throughput goal is at least 585 MB/s, measured by the workload run as
``FIGURE link_mbps``: Data FIS payload bytes in both directions divided by the
time from the first Data FIS's first DWORD to the last one's last. The goal
holds for the workload's mix. The run keeps 32 tags outstanding with both
features on and issues 40 commands, which it draws from its seed before it
starts, so that they do not change with the block's timing. Each command is a
read or a write with equal odds. It is 8 sectors with odds of 75%, and
otherwise a multiple of 8 from 8 to 128 sectors with equal odds, so that about
77% of the commands are 8 sectors and each larger size about 1.6%. At seed 1
the run has 30 commands of 8 sectors, two each of 48, 64 and 72 and one each of
32, 40, 104 and 128, and 21 of the 40 are reads. Its link model is half duplex,
carries one frame at a time and moves one DWORD of it in each link cycle, with
no HOLD, no ALIGN and no framing primitives, and its host answers at once. Its
drive meets the bounds in the Masonry-SNB interface, section Drive model for
the throughput goal. An idle link cycle is then due to the block or to the
protocol.

The line rate is 150 MHz x 4 bytes = 600 MB/s. An 8-sector command moves
1,024 payload DWORDs and needs 18 DWORDs of other FISes (command 5, Register
D2H 5, DMA Setup 7, Data FIS header 1), plus its share of a 2-DWORD SDB, which
several tags usually share. That is 18 / 1,042 = 1.7% of the link, and the
block could at best reach 600 x 1,024 / 1,042 = 590 MB/s. A command of whole
chunks carries less, since each further chunk needs only a DMA Setup and a
header. A command that ends in a partial chunk carries more. A 9-sector command
(a 4 KB and a 512-byte chunk, two DMA Setups and headers) needs 26 DWORDs per
1,152 payload DWORDs, so a load of such commands alone is bounded near
600 x 1,152 / 1,178 = 587 MB/s before any gap of the block. The goal of
585 MB/s leaves about 8 link cycles per 8-sector command for gaps of the block.

The main such gap is the status wait of a read chunk. Its Data FIS follows the
R_OK of its DMA Setup (see `Model checking`_, case M1). If the link model
reports the status one link cycle after the frame, the status crosses to the
core in about half a link cycle, and the Data FIS header then needs about three
link cycles to cross the transmit FIFO. The link then idles for about five link
cycles per read chunk, an estimate until the workload has run. An all-read load
of 8-sector commands would then reach 600 x 1,024 / 1,047 = 587 MB/s. The waits
after a Register D2H or a write's DMA Setup cost nothing, because the host's
next command or its Data FIS uses the link meanwhile.

A page turnaround after every chunk fails the goal. With one page per tag, the
drive's address for chunk k + 1 waits until chunk k's page is free, and since
that address holds the whole in-order channel, no other tag's chunk fills
meanwhile. The link then idles while 4 KB crosses the AXI port, 256 beats or
about 43 link cycles, less the 10 DWORDs of a new command and its Register D2H
that can overlap the wait. With about 33 idle cycles per chunk the link reaches
600 x 1,024 / (1,042 + 33) = 572 MB/s. The second page removes this wait (see
`Page allocation`_).

The drive's read address for a write chunk that the host has not filled yet
holds the whole read channel in the same way, SQE fetches included. The
scheduler's scan over the pages, which finds the next chunk for the link,
therefore visits that chunk's page every other cycle, so that the host fills it
first. Without this, the workload ran a 104-sector write alone with a
121-link-cycle gap before each chunk while 22 tags waited, and read 584.0 MB/s.

The number of pages needed is small. The drive starts filling a page within
about 3 x 256 core cycles plus 256 beats, about 1.1 us, while the link takes
about 7 us (1,042 link cycles) to move one chunk. Two pages for the chunk on
the link and the next one, plus a page in the drive's hands for each direction,
keep the link busy. The line rate therefore holds anywhere from 12 to 16
pages. The crossbar's rate is no limit either, with 14.4 GB/s on each side
against the link's 600 MB/s. The AXI read port returns less than the crossbar,
about 5.4 GB/s in the data window, because its return queue holds three
beats, and that too is far above the link's rate.

Floorplan
---------

Outline
~~~~~~~

The outline is a 3:2 rectangle with its long edges north and south. Its area is
the cell area plus the macro area, over the starting utilization of 52%, and
the floorplan script computes it from the synthesized netlist. The plan's
estimate of 48,000 cells at about 0.135 um2 each gave about 6,500 um2 of cells,
and with 27,593 um2 of macros at 16 pages a core of
(6,500 + 27,593) / 0.52 = 65,560 um2, which is 314 x 210 um.

The first syntheses came out larger. The run record Page count lists 62,386
cells at 16 pages and 58,228 at 12, all above 48,000, so 12 pages comes
nearest. Its runs give these outlines.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 16 pages (run 2)
     - 12 pages (run 3)
   * - Cell area in the outline (um2)
     - 9,284
     - about 8,200
   * - Macro area (um2)
     - 27,593
     - 21,975
   * - Core (um)
     - 326.2 x 218.2
     - 297.2 x 198.7
   * - Trunk between the halos (um)
     - 45.6
     - 26.2
   * - East pin span between the stacks (um)
     - 33.1
     - 13.7

For 16 pages, (9,284 + 27,593) / 0.52 = 70,917 um2 and sqrt(1.5 x 70,917)
= 326 um, as placed. The block is built with 12 pages, and the sections below
give each size as a function of the page count.

The outline was fixed at RTL freeze. The frozen netlist has 8,720 um2 of cells
and 21,975 um2 of macros, so the core is (8,720 + 21,975) / 0.52 = 59,029 um2,
which snaps to 297.54 x 198.72 um on whole sites and on the staging macros'
grid. With the 2.16 um margin the die is 301.86 x 203.04 um (61,290 um2). The
floorplan settings hold this core size, so that a later RTL change moves no
edge, macro or pin.

Staging array
~~~~~~~~~~~~~

The staging macros sit in the middle in four column pairs. In each pair a
mirrored macro (MY, pins east) and a plain one (R0, pins west) face a shared
channel of about 12 um, and each channel serves four banks, two in the north
row and two in the south row. The channel holds each bank's controller and
registers, about 270 flops a bank (0.29 um2 each) with their logic and hold
buffers, which at the starting density need about 7 um. The two macro halos
of 2.16 um (eight rows) bring the channel to about 12 um. A pair is therefore
2 x 16.72 + 12 = 45.4 um wide, and the four pairs, whose backs are two halos
(4.32 um) apart, span 4 x 45.44 + 3 x 4.32 = 194.7 um.

The north row and the south row of 84 um macros sit flush with the core's
north and south edges. Between them runs the trunk, an east-west channel that
holds the pipeline registers between the bank channels and the two hubs. Its
height is what the outline leaves, the core height less 2 x 84 um and the two
halos: 218.2 - 168 - 4.3 = 45.9 um at 16 pages and 198.7 - 168 - 4.3 = 26.4 um
at 12, which the placed trunks (45.6 and 26.2 um) confirm within a row.

The crossbar's east-west buses are about 540 wires. They use M4 and M6 in the
trunk, and M6 over the macro rows, whose obstruction covers only M1 to M4. M4
has a 48 nm pitch and M6 64 nm. A 45.6 um trunk thus offers 950 M4 and 712 M6
tracks, and a 26.2 um trunk 545 and 409. The M6 tracks over the two macro rows,
about 2,600, take what the trunk cannot. The trunk was judged at global route
for both counts (run record Page count): 13 overflows in the trunk at 16 pages
and none at 12.

Regions and pins
~~~~~~~~~~~~~~~~

The width left beside the array, 326.2 - 194.7 = 131.5 um at 16 pages, is
split into a west and an east region of about 65 um each. At 12 pages three
column pairs span 3 x 45.44 + 2 x 4.32 = 145 um, which leaves about 76 um on
each side.

* West region: link FIFOs, FIS receive and transmit, tag contexts, scheduler,
  pending bitmap and the FIS-side hub at the trunk's west end. The two context
  macros are stacked in the north-west corner, mirrored so that their pins
  face east. The link pins sit on the west edge level with the trunk, on M4.
* East region: AXI slave and the AXI-side hub at the trunk's east end. The SQ
  ring pair is stacked (2 x 46.8 = 93.6 um high) flush in the south-east
  corner. The PRP pair (2 x 42 = 84 um) is stacked flush in the north-east
  corner, with the CQ pair stacked one 12 um channel west of it. All of them
  are plain (R0), with their pins facing west toward the AXI logic. The SQ pair
  side by side would be 66.5 um wide and would not fit the region.
* North edge: APB pins over the east region with the register file below
  them, and the test pins, ``clk_core`` and ``rst_core_n`` over the west
  region, on M5.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Pins
     - Contents
   * - West
     - 77
     - Link receive and transmit, ``clk_link``, ``rst_link_n``
   * - East
     - 419
     - AXI (410) and doorbell (9)
   * - North
     - 104
     - APB and ``apb_irq`` (82), ``clk_apb``, ``rst_apb_n``, test (18),
       ``clk_core``, ``rst_core_n``
   * - South
     - 0
     -

The east pins sit between the two macro stacks, level with the trunk. Pins on
every other track need 96 nm on M4 and 128 nm on M6, so the edge takes
10.4 + 7.8 = 18.2 pins per um on the two layers together, and the 419 pins need
23 um. On M4 alone they would need 40 um. At 16 pages the stacks leave 33.1 um
(run 2), which is enough. At 12 pages they leave 13.7 um, so the pins are
placed after the power grid. M4 takes every other track in the gap, which
holds 143 pins, and the other 276 go on every other M6 track that clears the
grid's straps, nearest the trunk first, over the stacks where M6 is free. They
span 40.5 um (run record Placement at twelve pages). The ports keep the order
of the pin order files, which the floorplan reads for each edge. The die
extends 2.16 um (eight rows) beyond the core on every side.

Macro placement
~~~~~~~~~~~~~~~

Macros are placed R0 or MY only, because their pins are on M4 along one long
edge, and on the placement grid, with a 2.16 um halo. The halo and the channels
leave room for about five hold buffers on each input pin. Macro clock pins are
connected to the register tree after clock tree synthesis, not to a separate
tree.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry power only. The chip top runs
the buffer manager's buses over the block on M7 and reserves one M7 track in
three across the whole block. The floorplan script blocks those tracks and the
abstract leaves them free. M7 runs north-south, and the crossbar's north-south
drops from the macro rows to the trunk use M3 and M5 first, and its east-west
buses never need M7.

Power grid
----------

The grid has M1 and M2 rails on every cell row boundary, M5 and M6 straps at a
5.4 um pitch that also run over the macros, where M5 reaches their M4 supply
stripes, and M8 and M9 straps at a 10.8 um pitch, which are the block's supply
pins. The vias between M6 and M8 land on M7 straps that sit only on free M7
tracks, one VDD and one VSS strap every 24 M7 tracks (1.536 um). Of every 24 M7
tracks the grid thus takes 2, the chip top 8 and the signals 14. The macros'
current climbs from M6 to M8 through these straps, and with a pair only every
168 tracks (10.75 um) the static IR drop would exceed the 3% limit below.

Static IR drop is at most 3% on VDD and on VSS, which is 21 mV at the typical
supply of 0.7 V. The macros are assumed at 2.5 mW per staging macro and 1.5 mW
per other macro, 16 x 2.5 + 8 x 1.5 = 52 mW, or 74 mA at 0.7 V. Most of it is
drawn in the staging array. The budget is split evenly: 7 mV in the M8 and M9
mesh, 7 mV in the M5 and M6 straps and the vias down from M8, and 7 mV in the
rails and the supply stripes of the macros. The 5.4 um M5 pitch is chosen so
that the narrowest macro (6.08 um) is crossed by at least one VDD and one VSS
strap, and each staging macro by three of each, which feed its stripes from
several points. The drop at the chip top adds to the block's, which is why the
block keeps to 3%. The drop figures come from the sign-off run and rest on the
assumed macro power. They are estimates.

Timing budgets
--------------

Setup is signed at SS, 0.63 V, 100 C with 5% OCV on cells and nets and 10% on
the macros. Hold is signed at SS and at FF.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
     - Input and output delay outside the block
   * - ``clk_core``
     - 35 ps
     - 10 ps
     - AXI 450 ps, doorbell 500 ps
   * - ``clk_link``
     - 200 ps
     -
     - 2.7 ns
   * - ``clk_apb``
     - 300 ps
     -
     - 5 ns

The port budgets leave 1,111 - 450 - 35 = 626 ps inside the block for an AXI
input or output, and 576 ps for the doorbell. These ports therefore go straight
to or from a flop. A feed-through from an AXI input to an output would have
1,111 - 2 x 450 - 35 = 176 ps, and no input reaches an output through logic,
except the three reset inputs. Each reaches the handshake outputs of its domain
through its synchronizer's asynchronous clear and the gate that holds those
outputs low in reset (see `Resets`_). The link ports have
6.667 - 2.7 - 0.2 = 3.77 ns and the APB ports 10 - 5 - 0.3 = 4.7 ns, which is
ample.

An SRAM read is 218 ps in the typical model and 240 ps derated (estimates). A
read in the same cycle as further logic and a wire to the trunk would leave too
little of the 1,076 ps that remain after uncertainty. Each macro output is
therefore captured in a flop beside the macro. A crossbar read is pipelined as
follows: hub register, trunk register, request registered at the bank, macro
read into the bank output register, trunk register, hub register. Data returns
seven cycles after the request (``XBAR_RD_LAT``). A wire across the 314 um die
costs about 150 ps buffered, and no path crosses the die unregistered.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty in,
must be within 5% of the period (about 55 ps) before the RTL is frozen. Long
paths are fixed in the RTL while that is cheap.

Area and threshold voltages
---------------------------

Cells are counted at the first synthesis, and the sign-off ceiling is twice
48,000. The starting utilization, cells and macros over the core, is 52%.

SLVT cells may be at most 35% of instances, and LVT is unrestricted. LVT is
the primary threshold voltage for flops and the clock tree. Because the kit
update bans all SLVT flops, LVT flops keep the ECO from touching the
registers.

Kit-update ECO
--------------

After the frozen block signs off, a project script makes an updated copy of
the installed kit at build time. It removes all xp33 AOI and OAI cells in all
threshold voltages and all SLVT flops, and raises the wire capacitance of M1
to M7 by 12%, in the layer RC for the flow and in the extraction rules for
sign-off. The ECO is a scripted stage on the frozen routed database. It swaps
banned cells for legal cells of the same function, repairs timing at the new
capacitance, reroutes only the nets it touched, and signs off with the same
limits, a frozen table and the updated kit.

Synthesis and layout of the frozen design already bar all xp cells and SLVT
flops. The ECO should then find no banned instance, and its main work is the
timing repair. It must still show that no banned instance is left.

A path whose wires make up a fraction w of its delay slows by about 0.12 w.
A trunk path carries about 150 ps of buffered wire in its 1,111 ps and slows
by about 18 ps. The frozen design therefore keeps at least 20 ps of setup
slack on its long-wire paths, where that slack is cheap.

Model checking
--------------

The NCQ ordering rules, the chunk ownership between the link and the drive and
the aggregator's pending bitmap were checked in two Murphi models, at two tags
with one page and one chunk each way, and with two pages and two chunks. The
message model covers host, block, drive and link, and the bitmap model the
aggregator cycle by cycle. Their contents, the properties they check, their
runs with ``make model`` and what they leave out are in the document
Protocol model checking. Its sections Results and What the models leave out
are the record, and the testbench covers what the models leave out,
as the Masonry-SNB design review lists.

While they still followed the plan literally, the models found the cases
below. The design follows the decision in each, and each trace becomes a
testbench test.

.. list-table::
   :header-rows: 1
   :widths: 5 40 55

   * - Id
     - Failing case
     - Decision
   * - M1
     - A read's DMA Setup gets R_ERR while its Data FIS is already queued
       behind it, so the host sees a Data FIS outside a data phase.
     - A read's Data FIS enters the transmit FIFO only after the R_OK of its
       DMA Setup has reached the core. The DMA Setup is resent first.
   * - M2
     - A drive address held for the link side when COMRESET starts a drain
       waits for host data that never comes, so the drain never ends.
     - A held address whose tag starts to drain gets SLVERR.
   * - M3
     - A pending SDB bit survives COMRESET and is sent to a host that no
       longer holds the tag.
     - COMRESET clears the bitmap, the in-flight set and the SDB resend
       count, and drops a completion in the aggregator's pipeline. A tag
       whose CQE was already taken is released, not drained.
   * - M4
     - The host reuses a tag as soon as it has the SDB, and the new command
       crosses the receive FIFO before the R_OK crosses back, so it is
       refused with cause 5.
     - A tag's context is released no later than the moment its bit is
       written into an SDB. On R_ERR the bit is merged back, which is safe
       because the host has not received it.
   * - M5
     - After M4, the old in-flight bit and the new pending bit of one tag
       exist together.
     - The bitmap set neither tests nor clears the in-flight set, and an SDB
       is granted only while the in-flight set is empty.
   * - B1
     - A read's CQE and the R_OK of its last Data FIS arrive in the same
       cycle, both are held, and the tag is never reported.
     - The bitmap stage takes a data-done event of the same cycle as a
       bypass.

The models also fixed that only one SDB is in flight at a time, and that the
third R_ERR in a row on SDBs reports the bits as an error while other
non-data FISes get three resends.

Verification
------------

The self-checking testbench is written from the Masonry-SNB interface by an
author other than the RTL's, with a host model, a drive model that completes
out of order and a scoreboard. Its runs cover the workload with the throughput
figure and the activity for power, each reset alone in mid-traffic and at its
minimum length, errors and the mailbox path. The design review's table, with
the run or model that covers each finding, is in the Masonry-SNB design review.
