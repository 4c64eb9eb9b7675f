Interface of PAHRUMP-BMU
========================

PAHRUMP-BMU leases 16,384 pages of 4 KB to 4,096 queues and carves each page
into 16 cells of 256 bytes, in order. Ingress asks for one cell at a time on
eight allocation ports. Egress gives back one copy of one cell at a time on
eight release ports. A page returns to circulation once it is closed and every
copy of every cell carved from it has been released. Control, status, error
counters, error injection and memory BIST are reached over APB.

All ports are synchronous to ``clk`` except the APB port and ``apb_irq``,
which are synchronous to ``pclk``. All transfers are sampled at the rising
edge.

Numbering
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Layout
   * - page
     - 14
     - home slice in bits 13 to 11, local page in bits 10 to 0
   * - queue
     - 12
     - home slice in bits 11 to 9, local queue in bits 8 to 0
   * - cell
     - 4
     - 0 to 15, carved in order within the queue's open page
   * - copies
     - 5
     - 1 to 31; 0 is refused with status ``bad_request``
   * - tag
     - 6
     - the requester's, returned unchanged with the response

Port ``p`` owns bits ``[p*W +: W]`` of every bus below, where ``W`` is the
width of one port's field.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous; held low for at least 4 ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous; held low for at least 2 ``pclk`` cycles
   * - ``alloc_req_valid``
     - in
     - 8
     - allocation request valid, one bit a port
   * - ``alloc_req_queue``
     - in
     - 96
     - queue, 12 bits a port
   * - ``alloc_req_copies``
     - in
     - 40
     - copies of the cell, 5 bits a port
   * - ``alloc_req_close``
     - in
     - 8
     - close the queue's page after this cell
   * - ``alloc_req_tag``
     - in
     - 48
     - tag, 6 bits a port
   * - ``alloc_req_ready``
     - out
     - 8
     - the port accepts a request at this edge
   * - ``alloc_rsp_valid``
     - out
     - 8
     - response valid, for one cycle; there is no ready
   * - ``alloc_rsp_page``
     - out
     - 112
     - page, 14 bits a port
   * - ``alloc_rsp_cell``
     - out
     - 32
     - cell, 4 bits a port
   * - ``alloc_rsp_tag``
     - out
     - 48
     - the request's tag
   * - ``alloc_rsp_status``
     - out
     - 16
     - status, 2 bits a port (table below)
   * - ``rel_valid``
     - in
     - 8
     - release valid
   * - ``rel_page``
     - in
     - 112
     - page of the released cell
   * - ``rel_cell``
     - in
     - 32
     - released cell
   * - ``rel_ready``
     - out
     - 8
     - the port accepts a release at this edge
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB control
   * - ``apb_addr``
     - in
     - 12
     - byte address; bits 1 and 0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - the access failed, valid with ``apb_ready``
   * - ``apb_irq``
     - out
     - 1
     - interrupt, level, ``pclk`` domain
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - scan clocks of groups 0 to 3; tie low in functional use
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls; tie low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - scan chains (see the integration notes)

Response status
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``ok``
     - ``alloc_rsp_page`` and ``alloc_rsp_cell`` name the carved cell
   * - 1
     - ``no_page``
     - the queue had no open page and no page was available; nothing was carved
   * - 2
     - ``ecc_error``
     - the queue's open-page entry had an uncorrectable error; the entry was cleared, nothing was carved
   * - 3
     - ``bad_request``
     - the request asked for 0 copies; nothing was carved, and the entry is unchanged and is written back only when a single error in it was corrected

For every status other than ``ok`` the page and cell fields are 0.

Allocation
----------

A request is accepted at an edge where ``alloc_req_valid`` and
``alloc_req_ready`` of its port are both high. Each accepted request gets
exactly one response on the same port, unless a core reset or a BIST run comes
first (see below).

The queue's home slice serves the request:

* If the queue has an open page, the response carries that page and its next
  cell, and the copies are added to the page's accumulated copy count.
* If the queue has no open page, the slice takes a new page, which becomes the
  queue's open page, and the response carries that page and cell 0.
* The carve of cell 15, or any carve of a request with ``alloc_req_close``
  set, closes the page. The queue then has no open page, and its next request
  opens a new one. A request with close set on a queue without an open page
  gets a new page, cell 0, and closes it at once, with one cell carved.

A page is never open for two queues at once, and a cell is never handed out
twice in one lease.

Order and latency
~~~~~~~~~~~~~~~~~

This subsection and the next describe releases 1.0 to 1.2. Release 2.0
differs in latency, in the order of one slice's responses to different ports
and in its sustained rate (section Release 2.0).

* Requests of every port to queues of one home slice are served one at a time
  in the order in which the slice takes them, and their responses appear in
  that order.
* When requests of several ports to one home slice arrive in the same cycle,
  the order in which that slice takes them is free. Back-to-back requests to
  one queue from one port are served in port order, and get consecutive cells
  when no other port sends to that queue.
* Responses to one port from different home slices may appear in any order
  relative to their requests. The tag identifies the request.
* Without contention a response is presented 6 cycles after the edge that
  accepted its request: ``alloc_rsp_valid`` is high in the cycle after the
  sixth rising edge. The specification's bound is 9 cycles.
* A port presents at most one response a cycle. The requester must take it:
  there is no ready.

Sustained rate
~~~~~~~~~~~~~~

Each slice takes one request a cycle. With the eight ports sending to eight
different home slices in every cycle the block accepts eight requests a
cycle, 6.4 G cells/s at 800 MHz. Requests of several ports to one home slice
share that slice's rate, and a port whose oldest request waits for its slice
holds back its later requests (``alloc_req_ready`` falls when its two-entry
buffer is full).

The eight a cycle need the ports' oldest requests to name eight different
homes in every cycle. A port that waits holds its request at its home, so
under a full load a difference between the ports can last. Random requests at
the full rate leave the ports' buffers with backlogs of different depth, and a
slice whose stash runs empty while the first pages of many queues are opened
falls a few cycles behind the others. In both cases two ports keep asking for
one home in some cycles, and the rate can settle below the peak for as long as
every port offers a request in every cycle. The bench has seen 6.4 requests a
cycle after random traffic and 3.6 after an empty stash, with the releases
held in the same way. The rate is not guaranteed in that state.

Once every accepted request has been answered and every release taken, the
ports start in step and the block takes eight requests and eight releases a
cycle, but only until one slice stalls under the same full load. A slice that
skips issues, for example while its close output link is not ready, falls
behind the others, its responses meet other slices' responses at the ports,
and its ``rsp`` receive buffer fills behind a busy port. When each port sends to the
homes in turn over its own transfers, the ports are then out of step again and
the rate settles below the peak once more. The bench's ``drain_stall`` run
settles at 5.3 to 5.8 requests a cycle in this way at 5 of 200 starts (R74).
A drain therefore restores the peak only until the next stall. Holding it
under a full load needs spare capacity in the crossbars, which release 2.0
adds (section Release 2.0).

Page supply
~~~~~~~~~~~

Each slice keeps up to 8 leased pages in its stash for its queues. The pool at
the top refills the stashes from the free rings of all homes: stash ``s`` takes
its ``k``-th page from home ``(s + k) mod 8`` and skips a home whose pool has no
page. A request that needs a new page while its slice's stash is empty waits
as long as the pool or any ring still holds a page. It is answered with
``no_page`` only when the pool and every ring are empty. Pages in the stashes
of other slices, and pages on their way from a ring to the pool or from the
pool to a stash, do not count. So ``no_page`` can be seen while up to 56
pages sit in other stashes, a few more are in transit, and pages whose last
release is still on its way to the home are not yet back.

Release
-------

A release is accepted at an edge where ``rel_valid`` and ``rel_ready`` of its
port are both high. Egress sends one release for each copy of each cell that it
was given. Releases may come in any order, on any port, before or after the
page was closed. The page's home slice counts them against the page's copies.
Once the page has been closed and every copy has been released, the page
returns to its home ring and can be leased again.

A release has no response. The only sign that releases have been counted is
that the page becomes available again, and the ring occupancy registers.

Each home slice takes one release a cycle. With releases spread over homes and
over the low three bits of the local page (the page-state banks) the block
takes eight releases a cycle.

Releases of one page in one cycle from several ports are counted one at a
time in a free order. A release racing its page's close update at the home is
counted before or after it, in a free order; the outcome is the same for every
release of a carved cell.

Release errors
~~~~~~~~~~~~~~

The home slice detects releases that cannot belong to the page's lease and
counts them in ``ERR_RELEASE``:

* a release of a cell that the page's close update says was not carved: if the
  release comes after the close update it is dropped and counted. If it came
  before, the close update finds it and counts it, and the page stays out of
  circulation: every later release of the page is dropped and counted too;
* more releases than copies: a close update that leaves the count below zero
  is counted once, each release after it that takes the count below zero is
  counted, and the page stays out of circulation, however many such releases
  arrive.

A page out of circulation comes back with the sweep after the next core reset
or BIST run.

A release error raises the slice's error interrupt.

Resets
------

``rst_n`` resets the core: every slice and all traffic logic at the top.
``presetn`` resets the APB registers. Each reset is synchronized by two stages
on assertion and on release.

Core reset alone
~~~~~~~~~~~~~~~~

* Counting the rising edges of ``clk`` after ``rst_n`` falls, the ready
  outputs ``alloc_req_ready`` and ``rel_ready`` fall just after the second
  edge and stay low until the ports reopen. A transfer can be accepted at the
  first two edges and at no later one. The logic behind the ports is reset at
  the third edge, so the edge at which it is reset accepts nothing.
* A core reset ends every lease and abandons every request in flight. Requests
  accepted before the ready fell may get no response; the requester must drop
  their tags. Egress must drop every cell that it holds without releasing it,
  because a release of a page leased before the reset would corrupt the count
  of the page's next lease.
* ``alloc_rsp_valid`` is low from just after the third edge until the ports
  reopen.
* After ``rst_n`` rises, each slice sweeps its memories (about 1,024 cycles),
  and the pool fills. The ports reopen once every slice has ended its sweep and
  has been sent four pages, about 1,100 cycles after the synchronized release.
* The APB-domain registers keep their values. Core-side registers (BIST status,
  pool status, every slice register) return to their reset values.
* While the core is in reset or its sweep, ``STATUS.core_busy`` is 1 and every
  access to a core-side register completes at once with ``apb_slverr``.

APB reset alone
~~~~~~~~~~~~~~~

* Traffic runs on. Allocation and release ports are not affected.
* While the APB domain is in reset, ``apb_ready``, ``apb_slverr``,
  ``apb_rdata`` and ``apb_irq`` are 0. The APB logic leaves reset at the third
  ``pclk`` edge after ``presetn`` rises. An access whose setup phase is at or
  before that edge waits and is decoded at the fourth edge, so an APB register
  answers it at the fifth. Later accesses are served as usual.
* The APB-domain registers return to their reset values. Core-side registers
  keep theirs, ``BIST_MEMORIES`` included, and a BIST run goes on to its end
  and gathers its results as without the reset.

An access in flight when either reset starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access in flight is never replayed. For an access to a core-side register:

* if the core is reset, the access completes within 4 ``pclk`` cycles of the
  assertion of ``rst_n``. It completes normally, with its read data, if the
  core answered it at least one ``pclk`` cycle before taking the reset, and
  with ``apb_slverr`` if the core took the reset before answering. An answer
  within that last ``pclk`` cycle can give either. A write may or may not have
  taken effect before the reset, and the reset clears it anyway.
* if the APB domain is reset, the access is abandoned on both sides of the
  clock crossing and ends with the reset. A write may or may not take effect in
  the core, and it takes effect at most once.

Interrupt
---------

``apb_irq`` is high while any bit of ``IRQ_STATUS`` is set with its enable in
``IRQ_ENABLE`` set, and follows the two registers one ``pclk`` cycle later. Its
sources are each slice's error events (uncorrectable ECC errors in any of its
memories, and release errors) and the end of a BIST run.

Registers
---------

Registers are 32 bits wide. Fields not listed read 0 and ignore writes. A write
to a read-only register is ignored and completes without ``apb_slverr``, apart
from a counter, which it clears. APB registers answer with no wait state,
except to an access whose setup phase falls in an APB reset (section APB reset
alone). Core-side registers cross into the ``clk`` domain and answer after a
few ``pclk`` cycles, or at once with ``apb_slverr`` while ``STATUS.core_busy``
is 1. An access to any address not listed completes with ``apb_slverr`` and
read data 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 31:0 0x424D5501
   * - 0x004
     - ``STATUS``
     - APB
     - RO
     - 0 ``core_busy``: core in reset or sweep; 1 ``bist_busy``
   * - 0x008
     - ``IRQ_STATUS``
     - APB
     - W1C
     - 7:0 error event from slice 7 to 0; 8 BIST run ended
   * - 0x00C
     - ``IRQ_ENABLE``
     - APB
     - RW
     - 8:0 enables of the ``IRQ_STATUS`` bits; reset 0
   * - 0x040
     - ``BIST_CTRL``
     - core
     - RW
     - write 1 to bit 0 to start a BIST run; bit 0 reads 1 while a run is in progress
   * - 0x044
     - ``BIST_STATUS``
     - core
     - RO
     - 0 ``done``: a run has ended since the last core reset; 15:8 ``fail``, one bit a slice
   * - 0x048
     - ``POOL_STATUS``
     - core
     - RO
     - 7:0 pages in the pool, saturating at 255; 16 ``pool_empty``
   * - 0x060 + 4 s
     - ``BIST_MEMORIES`` of slice ``s``
     - core
     - RO
     - 13:0 SRAMs of slice ``s`` that failed in the last BIST run that ended, numbered as in ``BIST_RESULT``; 0 after a core reset
   * - 0x100 + 0x40 s + 4 r
     - slice register ``r`` of slice ``s``
     - core
     - see below
     - 15:0, for ``s`` 0 to 7 and ``r`` 0 to 15

An event in the ``pclk`` cycle of a write that clears its ``IRQ_STATUS`` bit
sets the bit again.

Slice registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Fields
   * - 0
     - ``ERR_PS_CORR``
     - RO, write clears
     - corrected page-state words
   * - 1
     - ``ERR_PS_UNCORR``
     - RO, write clears
     - uncorrectable page-state words
   * - 2
     - ``ERR_RING_CORR``
     - RO, write clears
     - corrected ring indices
   * - 3
     - ``ERR_RING_UNCORR``
     - RO, write clears
     - uncorrectable ring indices
   * - 4
     - ``ERR_OPT_CORR``
     - RO, write clears
     - corrected open-page entries
   * - 5
     - ``ERR_OPT_UNCORR``
     - RO, write clears
     - uncorrectable open-page entries
   * - 6
     - ``ERR_RELEASE``
     - RO, write clears
     - release errors
   * - 7
     - ``RING_COUNT``
     - RO
     - pages held by the slice's free ring, its write-combining and read-ahead buffers included, 0 to 2,048
   * - 8
     - ``INJECT``
     - RW
     - 1:0 kind (0 none, 1 page state, 2 ring, 3 open-page table); 2 double
   * - 9
     - ``BIST_RESULT``
     - RO
     - 13:0 failed SRAMs found so far in the BIST run in progress (0 to 7 page state, 8 and 9 ring, 10 to 13 open-page table); 15 done; cleared by the run's closing reset, after the top has copied it to ``BIST_MEMORIES``
   * - 10
     - ``STASH_COUNT``
     - RO
     - pages in the slice's stash, 0 to 8

Registers 11 to 15 read 0 and ignore writes.

Counters are 16 bits and stop at 0xFFFF. A write of any value to a counter
clears it. An error that a counter would count at the ``clk`` edge at which a
write clears it is not counted. Counters never clear on a read, so a read that
is abandoned by a reset loses no count.

Error injection
~~~~~~~~~~~~~~~

A write of a nonzero kind to ``INJECT`` arms it. The next write of that kind of
memory in that slice, whichever unit makes it, flips bit 0 of the stored
codeword, and bit 1 as well when bit 2 is set. When several memories of that
kind are written in one cycle, only the lowest-numbered one takes the flip.
``INJECT`` then reads 0. For the ring, the flipped bits are in the first of the
four indices of the written word. An armed injection also flips bit 0 of the
first BIST write to a memory of its kind, so that a BIST run reports that
memory as failed. A batch writes several memories at once, so an injection
still armed when the run begins is reported on memory 0, 8 or 10 (numbered as
in ``BIST_RESULT``).

The outcome when the word is read again. A bank keeps the word of the page it
updated last in a register and updates that page again from the register, so
a page-state word is read from its SRAM again only after an update of another
page of the same bank (same local page bits 2 to 0) has come in between. The
open-page entry that a request writes is taken from a bypass, without a read of
the stored word, by a request to the same queue that the slice issues one or
two cycles later.

.. list-table::
   :header-rows: 1

   * - Memory
     - Single error
     - Double error
   * - page state
     - corrected, used, written back; ``ERR_PS_CORR`` counts
     - the update is dropped and nothing is written; the page stays out of circulation; ``ERR_PS_UNCORR`` counts every update that reads it; interrupt
   * - ring
     - corrected and leased; ``ERR_RING_CORR`` counts
     - the index is dropped and the page stays out of circulation; ``ERR_RING_UNCORR`` counts; interrupt
   * - open-page table
     - corrected, used, written back; ``ERR_OPT_CORR`` counts
     - the entry is cleared, the request is answered with ``ecc_error`` and nothing is carved; the open page stays out of circulation; ``ERR_OPT_UNCORR`` counts; interrupt

Memory BIST
-----------

A write of 1 to ``BIST_CTRL`` bit 0 starts a run, outside reset and sweep. The
write completes at once. A run proceeds as follows:

#. ``alloc_req_ready`` and ``rel_ready`` fall within 2 cycles.
#. The core waits until every accepted request has been answered. Responses
   keep coming until then. Releases that were accepted are dropped.
#. Every slice runs March C- over its 14 SRAMs in five batches that keep each
   slice's SRAM power within 12 mW, about 10,240 cycles.
#. The top reads every slice's ``BIST_RESULT`` over the register links and
   keeps bits 13:0 in that slice's ``BIST_MEMORIES``. The read ends 23 ``clk``
   cycles after the last slice drops ``bist_busy``, or at most 42 when an APB
   access to a slice register is in flight as it begins.
#. ``BIST_STATUS`` and every ``BIST_MEMORIES`` take the result at one edge, and
   ``IRQ_STATUS`` bit 8 is set.
#. All traffic state of the core is reset, as by a core reset, apart from the
   core-side registers of the top. Slice registers return to their reset
   values. Every slice sweeps its memories and the ports reopen as after a
   core reset.

The batches run in this order, counted in cycles from the slice's start:
page-state SRAMs 0 to 3 (0 to 2,559), page-state SRAMs 4 to 7 (2,560 to
5,119), table memories 0 and 1 (5,120 to 6,399), table memories 2 and 3
(6,400 to 7,679) and both ring SRAMs (7,680 to 10,239). A slice sets a
memory's bit in ``BIST_RESULT`` in the cycle after the read that finds the
fault, and the bit stays set until the run's closing reset, which clears
``BIST_RESULT`` with every other slice register.

After the run, software reads the failed memories of each slice from
``BIST_MEMORIES``. A slice's bit in ``BIST_STATUS`` is set exactly when its
``BIST_MEMORIES`` is not 0. Both hold until the end of the next run, which
replaces them, or until a core reset, which clears them. An APB reset leaves
them as they are, so an access that starts in the first ``pclk`` cycle after
the APB reset reads the results of the last run. After a core reset, an access
ends with ``apb_slverr`` while ``STATUS.core_busy`` is 1, and the first access
served after that reads 0. Reading ``BIST_RESULT`` of a slice during the run
still shows the memories found so far.

An APB access to a slice register that has reached a slice before the read
begins is served first, and the read waits for it. One that arrives later
waits until the closing reset and then ends with ``apb_slverr``, and a write
that ends this way has no effect. An access to a register of the top is served
at once. The top takes for its own only the response to its own read. A
response to an access that an APB reset abandoned is waited for, and then
dropped.

A BIST run ends every lease: egress must drop the cells it holds, as after a
core reset. ``STATUS.bist_busy`` is 1 from the start until the ports reopen,
and ``STATUS.core_busy`` is 1 during the closing sweep. A start written during
a run is ignored. An APB reset does not stop a run. A core reset ends it, and
its result is then lost.

Requests that meet on one resource
----------------------------------

The table gives releases 1.0 to 1.2. Release 2.0 changes some rows and adds
others (section Release 2.0).

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - back-to-back requests to one queue from one port
     - in port order; consecutive cells when no other port sends to that queue
   * - requests to one queue from several ports in one cycle
     - consecutive cells; which port gets which is free
   * - requests of several ports to one home slice in one cycle
     - served one a cycle in round-robin order; the others wait
   * - responses from several slices to one port in one cycle
     - presented one a cycle in round-robin order
   * - releases of one page from several ports in one cycle
     - counted one at a time in a free order; same outcome
   * - a release racing its page's close update
     - counted before or after it in a free order; same outcome for a carved cell
   * - a request needing a page while its stash is empty
     - waits while the pool or any ring holds a page; ``no_page`` otherwise
   * - the pool empty
     - ``no_page`` for requests that need a new page; open pages are still carved
   * - BIST start during traffic
     - ports close, outstanding requests are answered, then the run; all leases end
   * - BIST start during a run, or during reset or sweep
     - ignored during a run, the reading of results included; ``apb_slverr`` during reset or sweep
   * - APB access to a slice register while the top reads the results
     - served first if it reached the slice before the read began; otherwise ``apb_slverr`` at the closing reset, and a write has no effect
   * - APB reset while the top reads the results
     - the results are gathered and kept as without the reset
   * - core reset during a run, the reading of results included
     - the run ends, ``BIST_STATUS`` and every ``BIST_MEMORIES`` read 0
   * - APB access during a core reset or sweep
     - APB registers are served; core-side registers answer ``apb_slverr`` at once
   * - APB access in flight at a reset of either side
     - never replayed; completes as in section An access in flight when either reset starts

Release 2.0
-----------

Release 2.0, the queued crossbar, has the outline, pins, port names and
widths, port budgets, statuses and registers of release 1.1, and the function
of release 1.3, whose slices it keeps.
Every port holds its accepted requests or releases in a one-deep port register
and then in one queue for each home slice, and each slice's responses are
stored at the top and leave by port. This section gives what differs.
Everything else in this document holds for it.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Release 1.1
     - Release 2.0
   * - allocation latency without contention
     - 6 cycles
     - 7 cycles
   * - buffering of each ingress and release port
     - one two-entry FIFO
     - one port register and one queue of 3 entries for each home slice
   * - responses held at the top for each slice
     - one 8-entry FIFO
     - 12 entries shared by all ports, each leaving to its own port

Order and latency
~~~~~~~~~~~~~~~~~

* Without contention a response is presented 7 cycles after the edge that
  accepted its request: ``alloc_rsp_valid`` is high in the cycle after the
  seventh rising edge. The specification's bound stays 9 cycles.
* Requests of one port to queues of one home slice are served in port order,
  and their responses are presented at that port in the same order.
* Responses of one home slice to different ports may be presented in any
  order relative to each other. Every other rule of section Order and latency
  holds.
* A response that waits for one port holds back no response to another port in
  a FIFO. A slice's 12 entries are shared by all ports, however, so one port's
  backlog can fill them, and that slice then takes no request from any port
  until that port has taken enough of them. Every response held at the top is
  presented within 96 cycles of reaching it, so such a stop lasts at most 96
  cycles.

Ready
~~~~~

An accepted request is taken into the port's register and enters the queue of
its home slice at that port at the first edge before which that queue holds
fewer than 3 entries. ``alloc_req_ready`` is low in the cycle after an edge
after which the port register holds a request whose queue holds 3 entries,
and only then, apart from resets and BIST. It is high again in the cycle after
the first edge after which that queue holds fewer than 3 entries, and the
request enters the queue at the edge that ends that cycle, where the port can
take a new one. So a port can hold 4 requests for one home slice (3 in the
queue and 1 in the register) before it refuses, and a refusal lasts at least
one cycle. ``rel_ready`` follows the same rule for releases, by the home slice
of the page.

The port register is one deep. While it holds a request whose queue is full,
the port refuses every request, whichever home slice it names, until that
queue's oldest request has been issued. That takes at most 24 cycles in which
the home slice takes requests. A request waiting in a queue holds back no
request in another queue.

Sustained rate
~~~~~~~~~~~~~~

Each slice takes one request and one release a cycle, so the block takes at
most eight requests and eight releases a cycle, 6.4 G cells/s each way at
800 MHz. It takes exactly that in every cycle while every port offers a
request and a release in every cycle and both of these hold:

* Each port sends to the home slices in turn, port ``p`` to home slice
  ``(p + e) mod 8`` with its ``e``-th transfer (the hot-queue workload's
  pattern), with releases spread over the banks as in section Release.
* Every home slice's backlog, the transfers held for it at the top, plus its
  ripple is at most 24 (8 x 3). The ripple is 0 while the ports' transfers
  name eight different home slices in every cycle. A refused port's sequence
  slips by one cycle, and once the ports are out of step a home slice receives
  from 0 to 8 transfers in a cycle and exactly eight in any eight cycles, a
  ripple of up to 7. A backlog of at most 17 therefore always fits.

A larger backlog is worked off by refusals, about eight for each transfer
above the limit. Each slice can skip four issues, for example when its stash
runs empty, before the backlog at its home grows. Those four are counted from
the last time the ports drained, because at the full rate a slice never
catches up on a skipped issue, and every further skip adds to the backlog.

Under other traffic the rate is lower and is not guaranteed. Under uniform
random traffic at the full rate, with every port offering a request and a
release to a random home slice in every cycle, the estimate is 7.20 to 7.33
requests a cycle (5.76 to 5.86 G cells/s), which the bench will measure.

The bench measures this in the ``contention`` run. From each of several random
starts, seeds 1, 6 and 8 among them, it sends 400 cycles of full-rate random
traffic to every home and then 400 cycles of the hot-queue workload with no
drain, and counts a window of 1,000 cycles in which every port offers a request
and a release in every cycle. For each window it prints the requests and
releases accepted, the transfers refused at the ports (edges at which a port's
valid was high and its ready low), for each slice the issues that it skipped
(cycles in which it held a request in its ``req`` receive buffer and issued
none), and for each slice the requests stored in its ``req`` receive buffer at
the window's start. It then prints the lowest window of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Required
   * - ``alloc_gcps_after_random``
     - requests accepted in the lowest window, in G cells/s at 800 MHz (count x 0.8 / 1,000)
     - 6.4, that is 8,000 of 8,000
   * - ``release_gcps_after_random``
     - releases accepted in the lowest window, the same way
     - 6.4, that is 8,000 of 8,000
   * - ``alloc_per_cycle_random``
     - requests accepted a cycle over the 400 cycles of random traffic, lowest of the run
     - none, a figure
   * - ``alloc_gcps``, ``release_gcps``
     - the workload run's steady window, as in release 1.1
     - 6.4
   * - ``alloc_latency_cycles``
     - the largest latency without contention
     - 7

In the window a request is answered within about 40 cycles of its acceptance,
so the 64 tags of a port never limit the rate there.

Requests that meet on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These rows replace or add to those of section Requests that meet on one
resource. The other rows hold as they stand.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome in release 2.0
   * - requests of several ports to one home slice
     - issued one a cycle, oldest first by the edge at which each entered its queue, round robin among equals
   * - a request in the port register for a full queue, and the port's next request to another home slice
     - the next request is refused until the full queue's oldest request is issued, at most 24 cycles in which that slice takes requests
   * - responses from several slices to one port
     - presented one a cycle, oldest first by the edge at which each reached the top, round robin among equals
   * - responses of one slice to different ports
     - presented in any order relative to each other; each port receives them in request order
   * - responses of one slice for several ports held at the top
     - share the slice's 12 entries; one port's backlog can stop the slice for every port, for at most 96 cycles
   * - a response held at the top and one just arriving from another slice, both for one port
     - the held one is presented first; responses arriving in one cycle are of equal age
   * - BIST start during traffic
     - ports close, outstanding requests are answered and accepted releases applied, then the run; all leases end

Resets
~~~~~~

Each reset acts as in section Resets, and the ready outputs fall and rise at
the same edges. In addition:

* A core reset empties every port register and queue, of requests and of
  releases, and every response held at the top, at the edge at which the
  logic behind the ports is reset. Requests held there get no response, and
  the requester drops their tags. Releases held there are dropped, as the
  leases they belong to end with the reset.
* No port is ready while the logic behind it is in reset. After a core reset
  the first request accepted, at the first edge at which ``alloc_req_ready``
  is high again, is answered 7 cycles later, and the first release is
  accepted at the first edge at which ``rel_ready`` is high.
* An APB reset alone leaves every queue and the traffic running.
* A BIST start closes the ports as in section Memory BIST. Every request
  accepted before, including those in the queues, is answered before the run
  starts. Unlike releases 1.0 to 1.2, release 2.0 applies every release
  accepted before the ports close, and none reaches a slice once the run has
  begun. The run's closing reset still ends every lease, so egress must drop
  the cells it holds. After the run the ports reopen with every queue empty,
  and the first access is as after a core reset.
