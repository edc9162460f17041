Masonry-SNB interface
=====================

Masonry-SNB presents one NCQ device to a SATA host through a 32-bit link-layer
interface, and a host-memory image to the drive's NVMe command processor
through an AXI4 slave port. A tail doorbell link tells the drive about new
commands and consumed completions. Software configures the block and answers
each non-queued command through APB. This document gives all that you can
see at these ports and registers. The internal design is in the Masonry-SNB
specification.

Clocks and resets
-----------------

The three clocks are asynchronous to one another. Their periods are given in
the Masonry-SNB specification, section Clocks. Each port belongs to one of
them, as the tables below give.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Dir
     - Meaning
   * - ``clk_core``
     - in
     - Core clock, 900 MHz. AXI and doorbell ports are timed to it.
   * - ``clk_link``
     - in
     - Link clock from the PHY, 150 MHz with down-spread only. Link ports
       are timed to it.
   * - ``clk_apb``
     - in
     - APB clock, 100 MHz. APB ports and ``apb_irq`` are timed to it.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion. It also resets the
       drive's AXI master and NVMe queues at the chip top.
   * - ``rst_link_n``
     - in
     - Link reset, active low, asynchronous assertion. The link layer asserts
       it for a COMRESET.
   * - ``rst_apb_n``
     - in
     - APB reset, active low, asynchronous assertion.

What each reset does, its minimum length and the first access allowed after it
are given in `Resets`_.

Link interface
--------------

Ports
~~~~~

The link ports are timed to ``clk_link``. A DWORD moves on a rising edge at
which both valid and ready are high.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``link_rx_valid``
     - in
     - 1
     - A received DWORD is offered.
   * - ``link_rx_ready``
     - out
     - 1
     - The block takes the DWORD. It can fall at any cycle, and the link layer
       then holds the DWORD.
   * - ``link_rx_data``
     - in
     - 32
     - Received DWORD, in the order of the frame.
   * - ``link_rx_sof``
     - in
     - 1
     - First DWORD of a frame.
   * - ``link_rx_eof``
     - in
     - 1
     - Last DWORD of a frame.
   * - ``link_rx_err``
     - in
     - 1
     - The frame had a CRC or decode error. It is read only with
       ``link_rx_eof``.
   * - ``link_tx_valid``
     - out
     - 1
     - A DWORD to transmit is offered.
   * - ``link_tx_ready``
     - in
     - 1
     - The link layer takes the DWORD.
   * - ``link_tx_data``
     - out
     - 32
     - DWORD to transmit.
   * - ``link_tx_sof``
     - out
     - 1
     - First DWORD of a frame.
   * - ``link_tx_eof``
     - out
     - 1
     - Last DWORD of a frame.
   * - ``link_tx_done``
     - in
     - 1
     - Reports the host's answer to one transmitted frame. Each cycle with
       ``link_tx_done`` high reports one frame, so reports can come in
       consecutive cycles.
   * - ``link_tx_err``
     - in
     - 1
     - Read with ``link_tx_done``: 1 for R_ERR, 0 for R_OK.

Frames
~~~~~~

Each FIS is one frame. ``link_*_sof`` is set on its first DWORD and
``link_*_eof`` on its last, and a one-DWORD FIS has both set. The link layer
strips and checks the CRC, handles HOLD, ALIGN and the other primitives, and
delivers whole frames. The block does not check the framing on receive.

The block can drop ``link_tx_valid`` between the DWORDs of a frame, and the
link layer then sends HOLD. ``link_tx_done`` must be high in exactly one cycle
for each transmitted frame, in the order in which the frames were sent, at any
time after the frame's last DWORD. After an SDB or a queued Data FIS the block
can offer the next frame before that frame's status has come (see `Transmit
order`_). At most eight frames wait for their status, and the block offers no
further frame until the oldest status has come.

A received frame that ends with ``link_rx_err`` set is dropped. If it is a
Data FIS of a queued write, the chunks it was written into are not released to
the drive and the tag ends with cause 2 (see `Errors`_).

Received FISes
~~~~~~~~~~~~~~

The block acts on two received FIS types and drops all others.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Received FIS
     - Action
   * - Register H2D (0x27), C = 1, command 0x60 or 0x61, block enabled
     - Queued command. Decoded as in `Queued commands`_, or refused as in
       `Errors`_.
   * - Register H2D (0x27), C = 1, any other command, or any command while
       the block is not enabled
     - Placed in the receive mailbox (see `Mailbox`_) if the frame is five
       DWORDs long and the mailbox is empty. Dropped otherwise.
   * - Register H2D (0x27), C = 0, or any Register H2D that ends with
       ``link_rx_err``
     - Dropped. Device control is not supported.
   * - Data (0x46)
     - Payload for the open write data phase, or for the lent page when no
       queued data phase is open and ``MBX_PAGE_CTRL.RX_DATA`` is set. Dropped
       otherwise.
   * - Any other type
     - Dropped.

"Enabled" means that the core holds a configuration with ``CTRL.ENABLE`` set
(see `APB registers`_).

The Register H2D fields that the block reads are these (DWORD and bit, DWORD 0
first, little-endian):

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Field
     - Position
     - Use
   * - FIS type
     - DW0[7:0]
     - 0x27
   * - C
     - DW0[15]
     - 1 for a command
   * - Command
     - DW0[23:16]
     - 0x60 READ FPDMA QUEUED, 0x61 WRITE FPDMA QUEUED
   * - Sector count
     - DW0[31:24] (7:0), DW2[31:24] (15:8)
     - The FEATURES fields. 0 means 65,536 sectors of 512 bytes.
   * - LBA
     - DW1[23:0] (23:0), DW2[23:0] (47:24)
     - Starting sector
   * - FUA
     - DW1[31]
     - Forced unit access, copied into each NVMe command of the tag
   * - Tag
     - DW3[7:3]
     - NCQ tag 0 to 31
   * - PRIO
     - DW3[15:14]
     - Kept in the tag's context, not forwarded

Transmitted FISes
~~~~~~~~~~~~~~~~~

Bits not named here are zero.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - FIS
     - DWORDs
     - Contents
   * - Register D2H (0x34), command accepted
     - 5
     - DW0 = 0x0040_0034 (status 0x40, I = 0). DW1 to DW4 are zero.
   * - Register D2H (0x34), command refused
     - 5
     - DW0 = 0x0441_4034 (status 0x41, error 0x04 ABRT, I = 1). DW1 to DW4
       are zero.
   * - DMA Setup (0x41)
     - 7
     - DW0[7:0] = 0x41, DW0[13] D = 1 for a read command, DW0[15] A = 1 for a
       write command when auto-activate is enabled. DW1[4:0] = tag.
       DW4 = buffer offset in bytes. DW5 = transfer count in bytes.
   * - DMA Activate (0x39)
     - 1
     - DW0 = 0x0000_0039
   * - Data (0x46)
     - 1 + n
     - DW0 = 0x0000_0046, then n payload DWORDs, n at most 1,024 (one chunk)
   * - Set Device Bits (0xA1), good
     - 2
     - DW0 = 0x0040_40A1 (I = 1, status bits 6:4 = 4, 2:0 = 0, error 0).
       DW1 = SActive, one bit for each tag reported done.
   * - Set Device Bits (0xA1), error
     - 2
     - DW0 = 0x0441_40A1 (status ERR set, error 0x04 ABRT). DW1 = SActive.
   * - Mailbox FIS
     - 1 to 7
     - As software wrote it (see `Mailbox`_)

AXI4 slave
----------

Ports
~~~~~

The AXI ports are timed to ``clk_core``. The port has no lock, cache,
protection, QoS, region or user signals.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axi_awid``
     - in
     - 4
     - Write burst ID, returned on ``s_axi_bid``
   * - ``s_axi_awaddr``
     - in
     - 40
     - Write burst start address, 16-byte aligned
   * - ``s_axi_awlen``
     - in
     - 8
     - Beats minus one
   * - ``s_axi_awsize``
     - in
     - 3
     - Must be 4 (16 bytes)
   * - ``s_axi_awburst``
     - in
     - 2
     - Must be 1 (INCR)
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``s_axi_wdata``
     - in
     - 128
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 16
     - Byte strobes. All must be set (see `Responses`_).
   * - ``s_axi_wlast``
     - in
     - 1
     - Last beat of the burst
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``s_axi_bid``
     - out
     - 4
     - ID of the answered write burst
   * - ``s_axi_bresp``
     - out
     - 2
     - 0 OKAY or 2 SLVERR
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``s_axi_arid``, ``s_axi_araddr``, ``s_axi_arlen``, ``s_axi_arsize``,
       ``s_axi_arburst``
     - in
     - 4, 40, 8, 3, 2
     - Read burst, with the same rules as the write address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``s_axi_rid``
     - out
     - 4
     - ID of the answered read burst
   * - ``s_axi_rdata``
     - out
     - 128
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - 0 OKAY or 2 SLVERR, the same on all beats of a burst
   * - ``s_axi_rlast``
     - out
     - 1
     - Last beat of the burst
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - Read data handshake

Transfers
~~~~~~~~~

Bursts are INCR with 16-byte beats, start on a 16-byte boundary and do not
cross a 4 KB boundary. A burst therefore has at most 256 beats and lies inside
one window and one chunk. The block does not check burst type, size or
alignment, and a burst that breaks these rules has no specified outcome.

Each channel is answered in order. Write responses come in the order in which
the write addresses were accepted, and read bursts return whole, without
interleaving, in the order in which the read addresses were accepted. IDs are
returned but do not change the order. A write burst's data is taken only after
its address has been accepted. The drive can present W beats early, and they
wait. The block answers a write burst once all its beats have been taken and
written.

Reads and writes are not ordered against each other. A read of an address
that a write has just changed returns the new data only if the read address
is accepted after that write's response.

Read data rate
~~~~~~~~~~~~~~

While ``s_axi_rready`` is held high, beat n + 3 of a read burst comes at most
the number of core cycles in the table after beat n. A data window read
therefore returns about 5.4 GB/s, far more than the link needs.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Window
     - Core cycles
     - Note
   * - Data
     - 8
     - 11 if a write burst to the data window is in progress at any time
       between the two beats, from the cycle its address is offered until
       its write response is offered, because the two bursts then take turns
       at the staging pages
   * - SQ ring, PRP lists
     - 5
     -
   * - CQ ring
     - 6
     - 5 except while the block takes CQEs that were written ahead of its
       head slot (see Completion ring). Its own reads of those CQEs from the
       ring come at most once in four core cycles, and each takes the ring's
       read port for one cycle ahead of the drive's reads.

Host-memory image
~~~~~~~~~~~~~~~~~

The drive sees four windows. Their bases are set in the APB registers and are
aligned to the window size, and a window is decoded by comparing the upper
address bits with its base.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 34 28

   * - Window
     - Size
     - Decoded bits
     - Contents
     - Drive access
   * - SQ ring
     - 4 KB
     - [39:12]
     - 64 SQEs of 64 bytes, slot s at base + 64 s
     - read
   * - CQ ring
     - 1 KB
     - [39:10]
     - 64 CQEs of 16 bytes, slot s at base + 16 s
     - write and read
   * - PRP lists
     - 4 KB
     - [39:12]
     - 32 lists of 16 entries of 8 bytes, tag t's list at base + 128 t
     - read
   * - Data
     - 2 MB
     - [39:21]
     - Tag t, chunk k at base + 64 KB t + 4 KB k
     - read or write, by direction

Software must keep the windows apart. If they overlap, the first match in the
order of the table decides. No window matches while the core holds no
configuration (after a core reset, until ``STATUS.CORE_READY`` is set), or
holds one with ``CTRL.ENABLE`` clear.

Submission ring
~~~~~~~~~~~~~~~

The block writes one SQE for each NVMe command into the next SQ slot,
starting at slot 0 after a core reset and wrapping after slot 63. It then rings
the SQ tail doorbell (see `Doorbell link`_). A read burst whose address is
accepted after the doorbell transfer returns the new SQE. A slot that has not
been written since the core reset reads as unspecified data with OKAY.

With BUF_OFFSET = 1 and no other command outstanding, the SQ tail doorbell for
a new queued command is raised no later than the 22nd rising edge of
``clk_core`` after the ``clk_link`` edge that takes the command's last DWORD.
A command of more than 16 sectors has its PRP list written first, one pair of
entries in each cycle, and its doorbell comes one cycle later plus one cycle
for each pair of entries that the part uses, (chunks - 1) / 2 rounded up, 31
cycles at most. These figures count two core cycles for the receive FIFO's
synchronizer, as a simulation without delays gives them. In silicon the
synchronizer can take a third.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - SQE field
     - Value
   * - DW0[7:0] opcode
     - 0x02 Read for READ FPDMA QUEUED, 0x01 Write for WRITE FPDMA QUEUED,
       0x00 Flush for the flush that software asks for
   * - DW0[31:16] command identifier
     - The tag (0 to 31), or 32 for the flush
   * - DW1 namespace
     - 1
   * - DW6, DW7 PRP1
     - Address of chunk 0 of the tag: data base + 64 KB t
   * - DW8, DW9 PRP2
     - 0 for a part of one chunk, the address of chunk 1 for a part of two
       chunks, the address of tag t's PRP list for a longer part
   * - DW10, DW11 starting LBA
     - The command's LBA plus 128 for each earlier part
   * - DW12[15:0]
     - Sectors in the part minus one
   * - DW12[30] FUA
     - The command's FUA bit
   * - All other bits
     - 0 (the flush has only DW0 and DW1 set)

At most 32 tags and one flush are at the drive at a time. At most 33 SQ slots
are then in use, and the ring cannot fill.

PRP lists
~~~~~~~~~

Tag t's list has 16 entries of 8 bytes. Entry i (0 to 14) holds the address of
chunk i + 1 of the tag: data base + 64 KB t + 4 KB (i + 1). Entries for the
part's chunks are written before the SQ tail doorbell that submits the part,
and other entries are unspecified.

Data window and parts
~~~~~~~~~~~~~~~~~~~~~

One NVMe command moves at most 128 sectors, which is one part of 16 chunks of
4 KB. A queued command of n sectors (n = 65,536 for a count of 0) is split into
parts of 128 sectors, the last of which holds the rest. The parts go to the
drive one after another on the same tag, window and PRP list. The next part is
submitted when the previous one has completed without error and the link side
has finished it (all its chunks filled from the host, or all sent), and the tag
is reported done after its last part.

A part is at the drive from the doorbell that submits it until its CQE is
taken. Chunk k of the current part is at data base + 64 KB t + 4 KB k and holds
bytes 4 KB k onward of that part. The last chunk holds the part's remainder,
which is a multiple of 512 bytes. The drive writes the chunks of a read command
and reads the chunks of a write command, and must move each byte of the part
exactly once.

Chunk ownership
~~~~~~~~~~~~~~~

The drive and the link never use a chunk at the same time. The block counts a
chunk's bytes as requested at the address handshake of each burst. For a tag's
current part, let k be the lowest chunk whose bytes have not all been
requested. An address in the data window is then treated as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Address
     - Outcome
   * - In chunk k
     - Accepted once the link side has done its part for chunk k: for a write
       command, the host's data for the chunk is all in a page; for a read
       command, a page is given to the chunk. Until then the address waits
       with ready low. The wait needs no AXI transfer and always ends.
   * - In any other chunk (below k, or above k)
     - SLVERR at once
   * - In chunk k, but with bytes beyond the part's length
     - SLVERR at once

It follows that an address for chunk k + 1 can be issued as soon as all bytes
of chunk k have been requested, while chunk k's data is still moving. It waits
only for the link side. An address for chunk k + 1 before chunk k is fully
requested, or for any chunk beyond k + 1, gets SLVERR, because waiting there
would deadlock the in-order channel. A waiting address holds its whole
channel, including ring accesses behind it. The backend's side of this rule is
in the integration notes, section AXI rules for the backend.

A write command's page is released when the drive has read all bytes of its
chunk (last R beat accepted). A read command's chunk is sent on the link once
every beat of it has been written, or dropped for a strobe clear (see
`Responses`_).

A tag holds at most two pages at a time, except that with BUF_OFFSET = 0 a
command that fits in the staging pages holds all pages of its part. The page
for a waiting read address is given at once when its tag holds none, or holds
one and more pages are free than the block needs for the oldest waiting
command. Otherwise the address waits until the block has read the tag's oldest
chunk out of its page for the link, and that page then goes to it. Up to 42
DWORDs of the chunk can then still be waiting to be sent. An address waits in the same way for a
write command's page until the drive has read the tag's oldest chunk and the
host's data for the chunk has arrived.

Completion ring
~~~~~~~~~~~~~~~

The drive writes each CQE with one full-strobe beat into the next CQ slot,
starting at slot 0 after a core reset with phase 1, as NVMe defines. The block
takes CQEs in slot order from its head slot, each once it has been written with
a full-strobe beat, matches it to a tag by its command identifier, and then
rings the CQ head doorbell. A slot written ahead of the head waits for the
slots before it. A CQ beat with any strobe clear stores only its strobed bytes,
answers OKAY and is not taken as a completion. The drive must not write a slot
beyond 63 slots past the last CQ head value rung. Because at most 33 commands
are at the drive, this does not limit it. A read of the CQ window returns what
was written.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - CQE field
     - Use
   * - DW2[15:0] SQ head
     - SQ slots up to this head are free again
   * - DW3[15:0] command identifier
     - The tag, or 32 for the flush. Any other value, a tag with no part at
       the drive, or 32 while no flush is outstanding, is taken and ignored.
   * - DW3[16] phase
     - Written by the drive as NVMe defines
   * - DW3[31:17] status
     - Zero for success. Any other value is an error (cause 1) for a tag,
       and goes to FLUSH_STATUS only for the flush.

Responses
~~~~~~~~~

A burst gets SLVERR in each case below, and OKAY otherwise. A write burst with
SLVERR has all its beats taken and discarded, except where the table says
otherwise. A read burst with SLVERR returns all its beats with unspecified
data.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Note
   * - Address in no window
     - Also any address while the core holds no configuration or has
       ENABLE clear
   * - Write to the SQ or PRP window
     -
   * - Data window, tag with no part at the drive, or draining
     - An address that was waiting when its tag was aborted also gets SLVERR
   * - Data window, direction mismatch
     - A read of a read command's chunk, or a write to a write command's chunk
   * - Data window, bytes beyond the current part's length
     -
   * - Data window, a chunk other than chunk k
     - See `Chunk ownership`_
   * - Data window write beat with any strobe clear
     - That beat is not written. The burst's other beats are written and the
       burst gets SLVERR. The beat still counts as moved, so that its chunk
       ends as usual and its page passes on, with that beat's bytes
       unspecified.

The drive ends a command whose data access got SLVERR with an error status in
its CQE, which ends the tag with cause 1 (see `Errors`_).

Doorbell link
-------------

The doorbell ports are timed to ``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``db_valid``
     - out
     - 1
     - A doorbell is offered. It stays high, with queue and value unchanged,
       until taken.
   * - ``db_ready``
     - in
     - 1
     - The drive takes the doorbell.
   * - ``db_queue``
     - out
     - 1
     - 0 for the SQ tail, 1 for the CQ head
   * - ``db_value``
     - out
     - 6
     - New SQ tail (the slot after the last SQE written) or new CQ head (the
       slot after the last CQE taken)

The block can cover several SQEs or CQEs with one doorbell. The order of SQ and
CQ doorbells against each other is free.

APB registers
-------------

Ports
~~~~~

The APB ports are timed to ``clk_apb``. Transfers follow APB with PREADY and
PSLVERR.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with PREADY
   * - ``apb_pready``
     - out
     - 1
     - Ends the access phase. Low for wait states.
   * - ``apb_pslverr``
     - out
     - 1
     - Error, valid with PREADY, and low in every cycle without PREADY
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, level, active high

Every access has one wait state. A write has more while an earlier operation (a
commit, a mailbox, flush, page or error-clear request) is still on its way to
the core. It can get extra wait states for up to 5 APB cycles after the access
that started the earlier operation ends, or for up to 6 after the edge at which
COMMIT turns busy for a configuration that the APB side sends by itself (see
`Configuration`_), and longer if a core reset comes in between. An access to
``MBX_PAGE_DATA``, read or write, waits in the same way, and then until the
core's page access ends. A core reset drops an operation that is still on its
way to the core, so it is not carried out after the reset, and an
``MBX_PAGE_DATA`` access that waits for the core then ends with PSLVERR. A
register write takes effect at the edge that raises
PREADY. Because writes wait in this way, the core cannot take a configuration
that is half old and half new. An address not in the register table gets
PSLVERR, and so does an access to ``MBX_PAGE_DATA`` while no page is lent or
LEND reads 0. A write to a read-only register is ignored without error, and a
write-only register reads as zero.

Register table
~~~~~~~~~~~~~~

Reset values are zero except for ``ID`` and ``MBX_TX_CTRL.LEN``.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 65

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x534E_4201
   * - 0x004
     - CTRL
     - RW
     - [0] ENABLE, [1] AUTO_ACT (the host enabled DMA Setup auto-activate),
       [2] BUF_OFFSET (the host enabled non-zero buffer offsets)
   * - 0x008
     - COMMIT
     - W, RO
     - Write 1 to bit 0 to send CTRL and the four bases to the core. Bit 0
       reads 1 (BUSY) until the core holds them.
   * - 0x010, 0x014
     - SQ_BASE_LO, SQ_BASE_HI
     - RW
     - LO[31:12] and HI[7:0] are address bits 31:12 and 39:32. LO[11:0] read 0.
   * - 0x018, 0x01C
     - CQ_BASE_LO, CQ_BASE_HI
     - RW
     - LO[31:10], HI[7:0]. LO[9:0] read 0.
   * - 0x020, 0x024
     - PRP_BASE_LO, PRP_BASE_HI
     - RW
     - LO[31:12], HI[7:0]. LO[11:0] read 0.
   * - 0x028, 0x02C
     - DATA_BASE_LO, DATA_BASE_HI
     - RW
     - LO[31:21], HI[7:0]. LO[20:0] read 0.
   * - 0x030
     - STATUS
     - RO
     - [0] CORE_READY (the core holds a configuration), [1] DRAIN (aborted
       tags are still at the drive), [2] ERROR (error state), [3] PAGE_LENT,
       [4] MBX_RX_FULL, [5] MBX_TX_BUSY, [6] FLUSH_BUSY, [12:8] FREE_PAGES
   * - 0x034
     - IRQ_STATUS
     - W1C
     - [0] ERROR, [1] MBX_RX, [2] MBX_TX_DONE, [3] FLUSH_DONE, [4] DRAIN_DONE,
       [5] LINK_RESET, [6] PAGE_LENT
   * - 0x038
     - IRQ_ENABLE
     - RW
     - The same bits as IRQ_STATUS
   * - 0x040
     - ERR_INFO
     - RO
     - [4:0] tag, [11:8] cause (see `Errors`_), [30:16] CQE status
       (DW3[31:17], zero for other causes)
   * - 0x044
     - ERR_CLEAR
     - W
     - Write 1 to bit 0 to leave the error state
   * - 0x048
     - FLUSH
     - W
     - Write 1 to bit 0 to submit an NVMe Flush with command identifier 32.
       Write it only while FLUSH_BUSY is clear. The block does not check
       this.
   * - 0x04C
     - FLUSH_STATUS
     - RO
     - [14:0] status of the last flush completion
   * - 0x050 to 0x060
     - MBX_RX_FIS0 to 4
     - RO
     - The five DWORDs of the last command placed in the mailbox
   * - 0x064
     - MBX_RX_CTRL
     - RW
     - Reads [0] FULL. Write 1 to bit 0 to release the mailbox.
   * - 0x080 to 0x098
     - MBX_TX_FIS0 to 6
     - RW
     - DWORDs of the FIS to send
   * - 0x09C
     - MBX_TX_CTRL
     - RW
     - [2:0] LEN in DWORDs (1 to 7, reset value 1). [8] DATA: send a Data FIS
       from the lent page instead. [27:16] its payload length in DWORDs (1 to
       1,024). [31] GO: write 1 to send, reads 1 while busy. GO is ignored
       while busy.
   * - 0x0A0
     - MBX_PAGE_CTRL
     - RW
     - [0] LEND: writing 1 asks the core for a staging page, writing 0 or an
       APB reset returns it. The page returns to the pool only once the link
       has stopped using it, that is, when no mailbox Data FIS from it is
       pending or being sent and no host Data FIS is being written into it.
       [1] RX_DATA: written as 1 together with LEND = 1, the next host Data
       FIS outside a queued data phase goes into the lent page. It reads the
       core's state and clears when that FIS ends without ``link_rx_err``, or
       at a link reset. A FIS that ends with ``link_rx_err`` leaves it set
       (see `Mailbox`_).
   * - 0x0A4
     - MBX_PAGE_ADDR
     - RW
     - [9:0] DWORD index into the lent page. It increments after each
       MBX_PAGE_DATA access and wraps at 1,023.
   * - 0x0A8
     - MBX_PAGE_DATA
     - RW
     - The lent page's DWORD at MBX_PAGE_ADDR. With no page lent, or with
       LEND at 0, an access gets PSLVERR and changes nothing. That includes
       the time after LEND is written 0 in which PAGE_LENT still reads 1
       because the page waits to return. An access before PAGE_LENT gets
       PSLVERR or is served.

STATUS (apart from MBX_RX_FULL), ERR_INFO, FLUSH_STATUS and MBX_RX_FIS0 to 4
follow the core through synchronizers and are a few APB cycles behind it.
FREE_PAGES counts the staging pages that no tag holds or has reserved and that
are not lent.

Configuration
~~~~~~~~~~~~~

You configure the block by writing the four bases and CTRL, then writing 1 to
COMMIT and waiting until COMMIT reads 0. The core then holds the whole set,
and CORE_READY reads 1. The core applies a configuration in one cycle, and
later accesses and commands use it. The block does not check that the queue
is idle, and you should commit only while no queued command is outstanding. A
SATA host sends SET FEATURES, which changes the feature bits, only then.

After a core reset the core asks for the configuration again. If COMMIT has
been written with bit 0 set since the last APB reset, the APB side sends the
current register values as if COMMIT had been written again, and COMMIT reads
busy meanwhile. Otherwise CORE_READY stays clear until you write 1 to COMMIT;
a COMMIT write with bit 0 clear does nothing. A request that the core made
after the last APB reset still stands then, so the APB side sends the
configuration a second time right after that COMMIT, and COMMIT can read 1
again for a few APB cycles after it first reads 0.

Interrupts
~~~~~~~~~~

An event sets its IRQ_STATUS bit. ``apb_irq`` is registered, and is high
from one APB cycle after a bit is set in both IRQ_STATUS and IRQ_ENABLE until
one cycle after no such bit is left. You clear a bit by writing 1 to it. An
event in the same cycle as the clear sets the bit again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Event
   * - ERROR
     - The block enters the error state
   * - MBX_RX
     - A command is placed in the receive mailbox, or a host Data FIS has
       been written into the lent page and ended without ``link_rx_err``
       (RX_DATA cleared)
   * - MBX_TX_DONE
     - A mailbox FIS got R_OK, or failed for good
   * - FLUSH_DONE
     - The flush completion was taken (FLUSH_STATUS is valid)
   * - DRAIN_DONE
     - The last draining tag finished (STATUS.DRAIN fell)
   * - LINK_RESET
     - A link reset was seen
   * - PAGE_LENT
     - A staging page was lent after LEND was set

Queued commands
---------------

Normal operation
~~~~~~~~~~~~~~~~

The block answers each queued command with an accepted Register D2H, after
which the host can send the next command. The tag then waits for staging
pages in the order in which the commands arrived. When it has them (see
`Feature bits`_), the block writes the tag's PRP list and the SQE for its
first part and rings the SQ tail doorbell.

For a write command the block sends a DMA Setup when pages are reserved for
the data it will activate, the host sends its Data FIS, and the drive reads the
chunks once they are complete. For a read command the drive writes the chunks,
and the block sends each complete chunk as one Data FIS, preceded by a DMA
Setup as the feature bits below require. The order in which the link serves
the tags' chunks is free. The block prefers a write chunk whose drive read
address is waiting for it.

When the drive's CQE for the tag's last part is taken, a write command is done
at once and a read command is done when its last Data FIS has got R_OK. Done
tags are reported in the next Set Device Bits FIS, which the block sends when
the transmitter is free. One SDB carries all tags done since the previous
one.

Transmit order
~~~~~~~~~~~~~~

Only one data phase is open on the link at a time. A data phase lasts from a
DMA Setup until its transfer count has moved. While it is open, the block sends
that phase's Data and DMA Activate FISes, and an SDB or mailbox FIS waits until
the phase ends. A Register D2H goes out as soon as the transmitter is free,
inside a data phase too. A host sends no command inside a data phase, but its
command can cross a DMA Setup on the link, and the host must then accept the
Register D2H between that DMA Setup and the phase's Data FIS.

After a Register D2H, DMA Setup, DMA Activate or mailbox FIS, the block sends
nothing more until the status of that frame has come back. A read's Data FIS
therefore follows the R_OK of its DMA Setup.

Feature bits
~~~~~~~~~~~~

The host enables DMA Setup auto-activate and non-zero buffer offsets with SET
FEATURES, and software copies them into ``CTRL.AUTO_ACT`` and
``CTRL.BUF_OFFSET``. Both are off after a power-on of the host.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Setting
     - DMA Setup and Data FISes
   * - BUF_OFFSET = 1
     - One DMA Setup for each chunk, with buffer offset 64 KB p + 4 KB k for
       chunk k of part p and the chunk's byte count. The link can change tags
       between chunks.
   * - BUF_OFFSET = 0
     - One DMA Setup for the whole command, with offset 0 and the command's
       byte count. The data phase stays with the tag across all parts of the
       command.
   * - AUTO_ACT = 1
     - A write's DMA Setup has A set. The first host Data FIS after each DMA
       Setup needs no DMA Activate, and a DMA Activate precedes every later
       one in the same data phase.
   * - AUTO_ACT = 0
     - A DMA Activate precedes each host Data FIS.

A host Data FIS carries exactly 8 KB, or the rest of the data phase if that is
less. The block sends a DMA Activate, or a DMA Setup with A set, only once pages
are reserved for the next 8 KB or the rest of the data phase, whichever is
less.

With BUF_OFFSET = 0, a command whose bytes fit in the staging pages
(``NUM_PAGES`` x 4 KB) reserves all pages of its current part at once. A read's
data phase opens only when the part is fully staged. A write's data phase
opens only when the part's pages are reserved, and its SQE is submitted only
when that phase opens, with its DMA Setup. At most one larger command is at
the drive at a time. Its phase opens with two pages reserved (or one for its
last chunk), and it never holds more than two. A second one waits at the head
of the page queue until the CQE of the first one's last part has been taken,
so its SQE is fetched only after that CQE, and the commands behind it wait
too. The larger command opens its data phase without waiting for a whole
part, and keeps it while its pages are reused.

Completion reporting
~~~~~~~~~~~~~~~~~~~~

A good SDB reports at least one tag. With the link idle and ``link_tx_ready``
high, the SDB's last DWORD is offered on ``link_tx`` no later than 8 core cycles
plus 5 link cycles after the cycle that takes the CQE's W beat (see the
Masonry-SNB specification, section Latency budget). This holds for the CQE of a
write command's last part, written into the head slot, and for that of a read
command whose Data FISes have all got R_OK.

Only one SDB is in flight at a time. Its bits stay in flight until its status
comes back, and the next SDB waits for that. R_OK retires them. R_ERR puts
them back into the pending set, and they go out with the next SDB, together
with any tag done meanwhile. After three SDBs in a row get R_ERR,
the block enters the error state with cause 4, and the bits of that SDB are
dropped. SDBs are sent again only in this way, and a tag's bit is set once for
each command.

A tag can take a new command once its completion is recorded for an SDB.
The host reuses a tag only after it has received that SDB, which then gets
R_OK.

Retries
~~~~~~~

A Register D2H, DMA Setup, DMA Activate or mailbox FIS, a mailbox Data FIS
included, that gets R_ERR is sent again, up to three times. If the last try
gets R_ERR too, the block enters the error state with cause 4, and a mailbox
FIS then sets MBX_TX_DONE. A queued Data FIS that gets R_ERR is not sent
again, and its tag ends with cause 3.

Errors
------

An error puts the block in the error state. The causes are these, as
ERR_INFO reports them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Cause
     - Event
     - Tag reported
   * - 1
     - A CQE with non-zero status for a tag. A flush's status goes to
       FLUSH_STATUS only.
     - The CQE's tag
   * - 2
     - A received Data FIS of a write ends with ``link_rx_err``
     - The data phase's tag
   * - 3
     - R_ERR on a Data FIS
     - The Data FIS's tag
   * - 4
     - R_ERR on three SDBs in a row, or on the last try of another FIS
     - The tag of a DMA Setup or DMA Activate, else 0
   * - 5
     - A queued command for a tag that is active or draining
     - The command's tag
   * - 6
     - A queued command whose frame is not five DWORDs long
     - The command's tag

A command refused with cause 5 or 6 is answered with the refused Register D2H
and gets no context. In all cases the block then sends an error SDB whose
SActive carries the tags already done and not yet reported, ERR_INFO records
the error, ERROR is set in STATUS and IRQ_STATUS, and each tag still
outstanding, the failing one included, is aborted. If errors come in the same
cycle, ERR_INFO records the one with the lowest cause number.

An aborted tag that has no command at the drive ends at once. One with a
command at the drive drains until that command's CQE has been taken: its data
accesses get SLVERR, its CQE is taken without an SDB and without a further
part, and STATUS.DRAIN stays set. A tag's pages are freed when the tag has no
command at the drive any more. An abort closes the open data phase. A host
Data FIS that was already activated is still taken, and its data is
discarded.

In the error state a queued command is refused with the refused Register D2H
and nothing is recorded, while non-queued commands still go to the mailbox, so
the host can read the NCQ error log. A later error is not recorded either.
Writing ERR_CLEAR ends the error state at once, and so does a link reset.
ERR_INFO keeps its value until the next error. You should wait for DRAIN to
fall before ERR_CLEAR, because a command for a tag that is still draining is
refused with cause 5.

Mailbox
-------

A command placed in the receive mailbox sets MBX_RX_FULL and MBX_RX. You read
MBX_RX_FIS0 to 4, and release the mailbox before you answer, so that the
host's next command finds it empty. You answer with FISes that you write into
MBX_TX_FIS and send with MBX_TX_CTRL. A mailbox FIS waits until no data phase
is open, and its order against SDBs and other queued FISes is free.

For data, you write 1 to MBX_PAGE_CTRL.LEND and wait for PAGE_LENT. The page
is taken from the free pages ahead of the waiting tags. You then reach it
through MBX_PAGE_ADDR and MBX_PAGE_DATA, and write 0 to LEND when you are
done, which returns the page. A Data FIS with MBX_TX_CTRL.DATA set carries
payload DWORDs 0 onward of the page, after a header DWORD that the block
writes. A host Data FIS received with RX_DATA set is written from DWORD 0 on.
The DWORDs after its end in its last 16-byte word read 0, and the rest of the
page is kept. When it ends, RX_DATA clears and MBX_RX is raised. One that ends
with ``link_rx_err`` is dropped like any frame with ``link_rx_err``. RX_DATA
then stays set and MBX_RX is not raised, so you never see it as a good Data
FIS, and the host's own recovery ends the command. While GO or RX_DATA reads 1,
the order of your page accesses against the link's is free.

The sequences below use the standard SATA FIS layouts. Status 0x50 is DRDY and
DSC, and 0x58 adds DRQ.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Sequence
   * - SET FEATURES (0xEF), features 0x10, count 0x02 (auto-activate) or
       0x01 (buffer offsets). Features 0x90 disables.
     - Release the mailbox. Set or clear the CTRL bit, write COMMIT and wait
       until it reads 0. Send a Register D2H with I = 1 and status 0x50
       (LEN 5).
   * - IDENTIFY DEVICE (0xEC), PIO data-in
     - Release the mailbox. Lend a page and write the 128 DWORDs of
       identify data from DWORD 0. Send a PIO Setup with D = 1, I = 1,
       status 0x58, E_Status 0x50 and transfer count 512 (LEN 5). Send a Data
       FIS of 128 DWORDs (DATA = 1). Return the page after MBX_TX_DONE.
   * - READ LOG EXT (0x2F), log 0x10, one page
     - As IDENTIFY, with the NCQ command error log built from ERR_INFO: the
       tag in byte 0 (NQ clear), status 0x41 and error 0x04 in bytes 2 and 3,
       and the checksum in byte 511. Write ERR_CLEAR after the log has been
       sent and DRAIN has fallen.
   * - PIO data-out (for example WRITE LOG EXT), up to 4 KB
     - Release the mailbox. Write MBX_PAGE_CTRL with LEND and RX_DATA set and
       wait for PAGE_LENT. Send a PIO Setup with D = 0, status 0x58 and the
       transfer count. Wait for MBX_RX (RX_DATA reads 0), read the data, and
       send a Register D2H with I = 1 and status 0x50.
   * - FLUSH CACHE (0xE7, 0xEA)
     - Release the mailbox. Write FLUSH and wait for FLUSH_DONE. Send a
       Register D2H with I = 1 and status 0x50, or 0x51 with error 0x04 if
       FLUSH_STATUS is not zero.
   * - Any other command
     - Release the mailbox and answer as the command requires, or with a
       Register D2H with I = 1, status 0x51 and error 0x04 to abort it.

After a link reset you send the signature FIS (a Register D2H with status
0x50, error 0x01, count 1 and LBA 1) through the mailbox, once DRAIN reads 0.

Concurrent requests
-------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI access and the link on one page
     - Never at once, by `Chunk ownership`_. A new address for a chunk that
       is already fully requested gets SLVERR.
   * - A drive write to chunk k and the Data FIS of chunk k
     - The Data FIS starts only after the last beat of chunk k is written.
   * - A drive read of chunk k and the host Data FIS for it
     - The read address is accepted only after the Data FIS has ended
       without error.
   * - SQE write and a drive read of that slot
     - A read accepted after the SQ tail doorbell returns the new SQE.
   * - CQE write and a CQ read of that slot
     - Free, as for any read and write (see `Transfers`_)
   * - A completion and an SDB being built or in flight
     - The tag goes into this SDB or the next, never both and never neither
       (see `Completion reporting`_).
   * - A new command for a tag whose bit waits for an SDB or its status
     - Accepted. The host can only have reused the tag after receiving that
       SDB, which then gets R_OK. Should it get R_ERR instead, the bit is sent
       again and reports the new command early.
   * - Two commands on one tag
     - The second is refused with cause 5 if the first is still active or
       draining. A tag is active from its command's acceptance until its
       completion is recorded for an SDB.
   * - APB commit and traffic
     - Applied at once (see `Configuration`_). Register writes wait while a
       commit is on its way, and the core cannot take a mixed set.
   * - APB reset and a commit in flight
     - The core takes the whole configuration or none of it.
   * - Mailbox FIS and queued FISes
     - Free between frames. A mailbox FIS never enters an open data phase.
   * - A non-queued command while queued commands are outstanding
     - Placed in the mailbox. The queued tags go on unless software acts.
   * - A host Data FIS with both a queued data phase open and RX_DATA set
     - It belongs to the queued data phase.
   * - Lending a page and tags waiting for pages
     - The mailbox gets the next free page ahead of the waiting tags, but
       after an address that waits for a read command's page.
   * - Flush and queued commands
     - Free. The flush takes an SQ slot like any command and reports only
       through APB.
   * - ERR_CLEAR and a new error
     - Free. An error that reaches the core before the clear, or in its
       cycle, is not recorded. One after it starts a new error state.
   * - An error while tags drain, or a link reset during a drain
     - The drain goes on and takes in the newly aborted tags. ERR_INFO keeps
       the first error.
   * - A reset and any handshake
     - See `Resets`_.

Resets
------

Each reset input is asserted asynchronously and released through a two-flop
synchronizer in its own domain. In the cycle in which a reset input falls,
every handshake output of its domain falls (``s_axi_*ready``,
``s_axi_bvalid``, ``s_axi_rvalid`` and ``db_valid`` for the core,
``link_rx_ready`` and ``link_tx_valid`` for the link, ``apb_pready`` for APB),
so no transfer is taken at that edge or later while the logic behind the port
is in reset. A transfer in progress when the reset falls is lost.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect at the ports
   * - ``rst_core_n``
     - A controller reset. All tags, pages, ring positions and FIFOs are
       cleared, and no FIS is sent for the lost tags. The link halves of the
       FIFOs are reset through a synchronizer. For up to three link cycles
       ``link_rx_ready`` can still take DWORDs, which are lost, and
       ``link_tx_valid`` can still offer DWORDs. A frame being transmitted is
       then cut off without its last DWORD. The link layer must drop the
       statuses that it owes for frames sent before the reset. DWORDs of a
       host frame cut by the reset are dropped up to the next
       ``link_rx_sof``. The drive's AXI master and NVMe queues are reset with
       the block. STATUS shows the
       core's reset state (CORE_READY 0, FREE_PAGES all pages) until the core
       has the configuration again. A lent page is taken back, a mailbox FIS
       not yet sent is dropped, and GO and FLUSH_BUSY clear without an
       interrupt. APB registers and IRQ_STATUS keep their values and no
       interrupt is raised.
   * - ``rst_link_n``
     - A COMRESET. The FIFOs are cleared and all tags are aborted, with no SDB
       and no report of tags already done. Tags at the drive drain as in
       `Errors`_, and DRAIN_DONE follows. LINK_RESET is raised and the error
       state ends. A mailbox FIS not yet sent is dropped, GO clears without
       MBX_TX_DONE, and RX_DATA clears. A lent page and the receive mailbox
       are kept.
   * - ``rst_apb_n``
     - All registers return to their reset values and ``apb_irq`` falls.
       STATUS, ERR_INFO, FLUSH_STATUS and MBX_RX_FIS0 to 4, which follow the
       core, read 0 until they show the core's values again a few APB
       cycles after the reset ends. LEND reads 0, and the core returns a
       lent page once the link has stopped using it, as for LEND written 0.
       The core keeps its configuration and goes on. Events in that time are
       lost, except that an event report already on its way when the reset
       ends can still set its bits in IRQ_STATUS. After an APB reset you
       write 1 to MBX_RX_CTRL to empty the mailbox.

Minimum length
~~~~~~~~~~~~~~

A reset must last three cycles of the slowest clock that it reaches, so that
the two-flop synchronizers there see it, plus four cycles of that clock, so
that each handshake it clears (a toggle's round trip or a FIFO pointer's
synchronizer) has settled. The core and link resets each reach both the core
and link domains, because each resets both halves of the core-link FIFOs. The
core reset also reaches ``clk_apb``, where it needs four cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Reset
     - Clock that sets the length
     - Minimum low time
   * - ``rst_core_n`` alone
     - ``clk_link``
     - 7 x 6.667 ns = 46.7 ns, so 47 ns
   * - ``rst_link_n`` alone
     - ``clk_link``
     - 47 ns
   * - ``rst_core_n`` and ``rst_link_n`` together
     - ``clk_link``
     - 47 ns
   * - ``rst_apb_n``, alone or with others
     - ``clk_apb``
     - 7 x 10 ns = 70 ns

``rst_core_n`` reaches ``clk_apb`` through the APB side's synchronizer of the
core's reset, which holds the acknowledge of the status toggle at 0 and drops
a request on its way to the core (see the Masonry-SNB specification, section
Resets). The synchronizer shows the reset within three APB cycles (30 ns), and
the request falls at the next APB edge, at most 40 ns after ``rst_core_n``
falls. It is therefore low before the core's own synchronizer samples it again,
no earlier than 47 ns after the fall. The APB reset does not clear this
synchronizer, which follows the core's reset state throughout and has settled
before an APB reset of 70 ns ends. An APB reset alone therefore drops no
request, and a core reset that overlaps an APB reset, or falls in the first
cycles after one, drops a request within the same time. The status toggle
needs no settling, because after its reset the core sends nothing until its
own synchronizer shows that acknowledge equal to its request.

The link clock is spread down only. Its period is not shorter than 6.667 ns,
and the bound holds.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A master can offer a transfer in the first cycle after a reset input rises.
The handshake outputs stay low until the domain's synchronizer has released,
which is no later than the third rising edge of the port's clock, and the
transfer is then taken as usual. ``link_rx_ready`` after a link reset is the
exception that the table gives.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - First transfer and its outcome
   * - ``rst_core_n``
     - AXI addresses are taken after the synchronizer. An address offered in
       the first cycle after the reset is taken no later than the fifth
       rising edge of ``clk_core``. Until CORE_READY is set, each burst gets
       SLVERR. The first doorbell follows the first command. After the link
       halves release, ``link_rx_ready`` rises.
   * - ``rst_link_n``
     - ``link_rx_ready`` rises at the fifth rising edge of ``clk_link`` after
       ``rst_link_n`` rises, because the link halves of the FIFOs also wait
       until the core's reset state has crossed into ``clk_link`` again, and
       the first frame is then taken. A queued command for a tag that still
       drains is refused with cause 5.
   * - ``rst_apb_n``
     - The first access completes after the synchronizer and reads reset
       values. A COMMIT written then is carried out normally.

Scan ports
----------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_mode``
     - in
     - 1
     - 1 in scan mode. It bypasses the reset synchronizers. It must be 0 in
       functional mode, and falls only while all three resets are asserted.
   * - ``scan_en``
     - in
     - 1
     - 1 to shift. It must be 0 in functional mode.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs, 0 to 5 on ``clk_core``, 6 on ``clk_link``, 7 on
       ``clk_apb``
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, numbered as the inputs. Unspecified in functional mode.

After ``scan_mode`` falls, each reset stays asserted for its minimum length.

Drive model for the throughput goal
-----------------------------------

The throughput goal in the specification, section Throughput, holds for a
drive that meets these bounds, and the workload's drive model keeps to them.

* It reads an SQE, and the PRP list where there is one, within 256 core cycles
  of the SQ tail doorbell that covers it.
* It issues the data addresses of a command from chunk 0 upward, issuing the
  next chunk's address as soon as the previous chunk is fully requested, with
  at most 256 core cycles between its SQE read and its first data address.
* It offers or takes a data beat in each cycle of a burst.
* It writes the CQE within 256 core cycles of the last data beat of the
  command (its write response or last read beat).
* It takes each doorbell within 16 core cycles.
* It works on up to 33 commands at once and completes them in any order.
