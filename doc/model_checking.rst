Protocol model checking
=======================

The NCQ ordering rules, the chunk ownership between the link and the drive and the
aggregator's pending bitmap are checked in two Murphi models before their RTL is final.
Both are explicit-state models run by Rumur. They are small on purpose: two tags, one
staging page and one chunk each way, which is the smallest size at which two commands
compete for a page, the link, the AXI channels and the bitmap.

Message model
-------------

``model/ncq_messages.m`` describes the host, the block, the drive and the link as
processes that exchange messages. Every receiver checks each message against its state,
and a message that the state does not expect is an error.

The host issues FPDMA reads and writes on two tags, waits for the Register D2H before its
next command, answers a DMA Setup with a Data FIS for a write, and frees a tag when an SDB
reports it. It can send COMRESET at any time, and then accepts nothing but the signature.

The block holds the tag contexts, gives pages to waiting tags in FIFO order (a second page
only while pages are free beyond what the oldest waiting tag needs), submits the SQE with
the first page, keeps one data phase open at a time and builds the SDB from the pending
bitmap. Each page has separate link and drive ownership flags. The AXI slave checks
ownership at the address handshake and grants, holds or refuses the address.

The drive fetches SQEs in ring order, runs its commands in any order, presents the next
address while the previous burst's data still moves, and posts its CQE after all its data
has moved.

The link carries frames both ways through FIFOs. Every block frame gets R_OK or R_ERR,
and the status reaches the block later through its own FIFO, so a host reaction and a
status can arrive in either order.

Pipeline model
--------------

``model/bitmap_rmw.m`` is cycle by cycle. One rule is one core clock edge, and its
parameters are that cycle's inputs: a CQE entering the stage 3 register, the R_OK of a
read's last Data FIS, a new command, the SDB reaching the host with R_OK or R_ERR, the
SDB status reaching the aggregator, and whether the transmitter is free. The state holds
every table of the aggregator (per-tag direction, data-done, held and draining flops,
the bitmap, the in-flight set and the R_ERR count) and the SDB's progress through grant,
its two DWORDs, the link and its status. Stage 4 sets the bitmap from the stage 3
register, and stage 5 grants the SDB, which reads the bitmap, moves it into the in-flight
set and clears it in the same cycle as new sets. COMRESET is a separate clock edge that
clears the aggregator.

Sizes
-----

==========================  ====  =====  ================
Run                         Tags  Pages  Chunks per part
==========================  ====  =====  ================
``ncq_messages``            2     1      1
``ncq_messages_two_pages``  2     2      2
``bitmap_rmw``              2     none   none
==========================  ====  =====  ================

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 70 12

   * - Class
     - Property
     - Model
   * - Ownership
     - The link and the drive never own one page at once, and every data move asserts that its side owns the page.
     - messages
   * - Data
     - The host reads what the drive wrote and the drive reads what the host wrote, for that tag, chunk and command.
     - messages
   * - Order
     - No SDB bit before the tag's last Data FIS is acknowledged.
     - both
   * - Order
     - No tag reported twice, and none reported without a completion.
     - both
   * - Order
     - One data phase at a time (the host rejects a second DMA Setup).
     - messages
   * - Order
     - A tag is not submitted while the drive still runs it.
     - messages
   * - Completion
     - Every completion is in exactly one place (stage 3, held, bitmap or in flight), and a held read still waits for its data.
     - bitmap
   * - Deadlock
     - No state without a move, and from every state all commands can finish and every drain can end (Rumur liveness).
     - both

Rumur also reports any read of an undefined field. Idle fields (free pages, empty FIFO
slots, free contexts) are undefined, which keeps the state count down and catches a
design that reads them. Each model has cover properties for its scenarios, and a cover
that is never hit fails the run.

What the models leave out
-------------------------

The models check the protocol, not the RTL. They leave out:

* Errors that end a tag: a CQE with non-zero status, a received CRC error, R_ERR on a
  Data FIS, and the NCQ error state. R_ERR is given only to non-data frames, and never
  twice in a row in the message model; the resend limit is checked in the pipeline model.
* Buffer offsets off and auto-activate off (DMA Activate). Every chunk gets its own DMA
  Setup and the host sends without a DMA Activate.
* Commands split into several NVMe parts, non-queued commands, the mailbox and the flush.
* More than one burst per chunk, so the SLVERR for an address beyond chunk k+1 and for a
  chunk that is not fully requested is not reached. Partial strobes and window decode.
* Core and APB resets, clock crossings and timing (the message model has no time).
* In the pipeline model, AXI stages 1 and 2 and the ring are folded into an arbitrary
  arrival in stage 3, one per cycle.

Results
-------

All runs used Rumur 2025.02.02 with four threads and the C verifier compiled with
``-O2 -mcx16``. ``make -C model all`` ran the first three in 55 s of wall time. The
three-tag pipeline run was made once by hand from the same source with ``TAG_COUNT`` set
to 3, and is not part of ``make model``.

============================  =========  ===========  ======  ==========
Run                           States     Rules fired  Time    Verdict
============================  =========  ===========  ======  ==========
``ncq_messages``              169,006    609,533      2 s     no error
``ncq_messages_two_pages``    1,316,843  5,444,406    26 s    no error
``bitmap_rmw``                7,857      53,804       2 s     no error
``bitmap_rmw`` with 3 tags    210,855    2,663,708    133 s   no error
============================  =========  ===========  ======  ==========

Every run stays under the five-minute limit, so no model was cut down beyond the list
above.

The checks are seen to fail on bad inputs. ``make -C model negative`` applies each
script in ``tests/cases/`` named ``model_*.sed`` to its model and passes only if the
verifier then reports the error named on the script's ``expect:`` line:

==============================  =================================  ======  ========================================================
Broken input                    Change                             States  Reported
==============================  =================================  ======  ========================================================
``model_early_sdb_messages``    read bit set when its CQE arrives  223     SDB bit before the last Data FIS is acknowledged
``model_early_sdb_bitmap``      read bit set in stage 4 at once    986     SDB bit before the last Data FIS is acknowledged
``model_shared_page_messages``  DMA Setup without link ownership   310     host data into a page the link does not own
``model_stale_data_messages``   drive writes the previous data     5,356   host reads data the drive did not write for this command
==============================  =================================  ======  ========================================================

The ownership invariant itself has not been seen to fail. Under every single change
tried, the page's full flag and the DMA Setup guard still keep the two owners apart, and
the ownership assertions on each data move fire first. The six counterexamples under
Decisions are the failures of the order, deadlock and completion checks on the plan as
first written.

Decisions
---------

The first runs followed the plan literally and found six counterexamples. The models
now follow these decisions, which the specification must carry and the testbench must
test:

#. A read's Data FIS enters the transmit FIFO only after the R_OK of its DMA Setup has
   reached the core. Otherwise an R_ERR on the DMA Setup leaves the host a Data FIS
   outside any data phase.
#. An AXI address that is held for the link side is answered with SLVERR when its tag
   starts draining. Otherwise COMRESET leaves it waiting for data that never comes, the
   drain never ends and the signature is never sent.
#. COMRESET clears the pending bitmap, the in-flight set and the SDB R_ERR count, and a
   completion in the aggregator's pipeline is dropped. A tag whose CQE was already taken
   is released at once rather than drained. Otherwise a stale SDB reaches the host after
   the reset, or the lost status blocks every later SDB.
#. A tag's context is released when its bit is written into an SDB, not on the R_OK. The
   host may reuse the tag as soon as it has the SDB, and its next command can reach the
   core before the status does. On R_ERR the bit returns to the bitmap, which is safe
   because the host still holds the tag.
#. As a result, a tag can have a bit in flight from its last command and a pending bit
   from its next. The bitmap set never tests the in-flight set, and an SDB is granted only
   while the in-flight set is empty, so one SDB is in flight at a time.
#. Stage 4 takes the R_OK of a read's last Data FIS in the same cycle as a bypass.
   Otherwise a completion tested in that cycle is held with its data already done, and
   the tag is never reported.

The SDB is not resent by the FIS transmitter. After the third R_ERR in a row on SDBs
the in-flight bits are reported as an error, and the count restarts on R_OK.

Running the models
------------------

Install the ``rumur`` package, then run from the repository root::

   make -C model all        # the three runs above, fails on any error or time-out
   make -C model negative   # the broken inputs, fails if a violation is missed
   make -C model clean

The verifiers, their logs and the counterexample traces are written to
``build/model/``. A run fails when Rumur reports an error, a cover is not hit, or it
takes more than 300 s (``TIME_LIMIT``). ``THREADS`` sets the verifier's thread count.
