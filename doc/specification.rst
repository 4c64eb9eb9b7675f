Specification of PAHRUMP-BMU
============================

PAHRUMP-BMU is the packet buffer allocator of a router's traffic manager. It
leases 16,384 pages of 4 KB to 4,096 queues, carves each page into 16 cells of
256 bytes in order, and takes a page back once every copy of every cell has
been released. It is built in ASAP7 for 800 MHz in two levels: eight copies of
the hardened slice ``bmu_slice`` (instances ``u_slice0`` to ``u_slice7``) and
the top ``bmu``, which holds the ports, the crossbar, the page pool, the APB
registers and the test control.

What is seen at the ports and registers is specified in the interface
document, *Interface of PAHRUMP-BMU*. This document gives the structure, the
budgets and the reasons behind them.

Operation
---------

An allocation request names a queue and the copy count of one cell. The
queue's home slice (queue bits 11 to 9) holds the queue's open-page entry. It
returns the open page and its next cell and adds the copies to the entry's
accumulated count. The 16th carve, or a request with ``close`` set, closes the
page. The slice then sends a close update (page, accumulated copies, cells
carved) to the page's home slice (page bits 13 to 11) and clears the entry. A
queue with no open page takes the next page from its slice's stash, which the
top's pool refills from the free rings of all homes.

A release names a page and a cell and goes to the page's home slice, where it
decrements the page's signed count. A release can arrive before the close
update, so the count can go negative. The close update adds the accumulated
copies and sets the closed flag. A page that is closed with a count of zero
returns to its home ring.

Page-state word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``bitmap``
     - 16
     - before close, the cells of which a release has arrived; after close, the carved cells
   * - ``closed``
     - 1
     - the close update has arrived
   * - ``count``
     - 10, signed
     - copies still to be released once closed; negative while releases run ahead of the close update
   * - check bits
     - 7
     - SEC-DED over the 27 bits above

A release of cell ``c`` decrements ``count``. Before the close update it also
sets ``bitmap[c]``. After the close update a release of a cell whose bit is
clear is a release error and is dropped. The close update with ``A`` copies
and ``n`` cells sets ``bitmap`` to the ``n`` carved cells, sets ``closed`` and
adds ``A``. If ``bitmap`` already holds a bit at or above ``n``, a release of an
uncarved cell has taken a copy from the count. The close update then counts a
release error and writes a closed word with no carved cell and the most
negative count, so the page never returns and each later release of it is
dropped and counted. After any update a closed word with a count of zero is replaced by the
empty word (all zero) and the page goes to the ring. A closed word with a
negative count is a release error, and the page stays out of circulation.

The count needs 10 bits: at most 16 x 31 = 496 copies can be released before
the close update arrives, and the close update adds at most 496. Surplus
releases from a faulty egress have no bound, so a release that finds the count
at its floor of -512 leaves it there. The count then never wraps to a positive
value that would bring the page back, before or after the close update, and
every release that leaves a closed word's count negative is counted.

Error handling
~~~~~~~~~~~~~~

An uncorrectable page-state word is never used as data: the update is dropped,
the word is not written back, the page stays out of circulation, and the error
is counted and raises the interrupt. An uncorrectable ring index is dropped and
counted in the same way. An uncorrectable open-page entry is cleared and its
request is answered with ``ecc_error``. Single errors are corrected, written
back with the next update where the unit writes the word anyway, and counted.
All-zero data encodes to an all-zero codeword, which is the empty page-state
word and the invalid table entry, so the sweep writes zeros.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Module
     - Content
   * - page-state bank
     - slice
     - ``bmu_slice_bank``
     - ``PAGE_BANKS`` banks over eight 256x34 SRAMs, each with an input queue of four updates and a one-cycle update loop
   * - free ring
     - slice
     - ``bmu_slice_ring``
     - two 256x64 SRAMs of four 16-bit indices a word, a write-combining buffer and a read-ahead buffer
   * - open-page table
     - slice
     - ``bmu_slice_request``
     - four two-port 128x64 register files, one 35-bit entry a queue (page 14, next cell 4, copies 9, valid 1, check 7)
   * - page stash
     - slice
     - ``bmu_link_in``
     - the receive buffer of the ``lease`` link, eight pages
   * - sweep and memory BIST
     - slice
     - ``bmu_slice_sweep``, ``bmu_slice_bist``
     - the reset sweep and March C-, both in five batches
   * - slice register port
     - slice
     - ``bmu_slice_regs``
     - error counters, error injection, ring and stash occupancy, BIST result
   * - ingress and release ports
     - top
     - ``bmu_top_*``
     - two-entry buffers, response registers
   * - crossbar
     - top
     - ``bmu_top_*``
     - round-robin arbiters for requests, responses, releases and close updates
   * - page pool
     - top
     - ``bmu_top_*``
     - the ``free`` receive buffers, 16 pages a home, and the lease rotation
   * - APB registers
     - top
     - ``bmu_top_*``
     - APB-domain registers, the crossing to ``clk``, the BIST sequencer
   * - test control
     - top
     - ``bmu_clock_mux``, ``bmu_sync``
     - five clock multiplexers, reset synchronizers with test bypass

``PAGE_BANKS`` is a constant of the package ``bmu_pkg``, because a hardened
block is instantiated without parameter overrides. It may be 4 or 8. With four
banks each bank owns two of the eight 256x34 SRAMs.

Links between a slice and the top
---------------------------------

Every link has a register at both ends, and no combinational path crosses the
slice boundary. A link is a valid and ready pair in which ready is also a
register output at the receiver and is registered again at the sender. The
receiver drops ready while fewer than ``SLACK`` of its ``DEPTH`` buffer entries
are free. Between the receiver's decision and the sender's last transfer on the
old ready, three transfers can be on their way (one in the receiver's input
register, two launched by the sender), so ``SLACK`` is 4. The slice's request
pipeline checks ready one stage ahead of its output register, so the top's
receivers of ``rsp`` and ``cls_out`` keep a slack of 5.

.. list-table::
   :header-rows: 1

   * - Link
     - Direction
     - Fields
     - Receive buffer
   * - ``req``
     - top to slice
     - queue 9, copies 5, close 1
     - 8
   * - ``rsp``
     - slice to top
     - page 14, cell 4, status 2
     - 8, slack 5
   * - ``rls``
     - top to slice
     - local page 11, cell 4
     - 8
   * - ``cls_out``
     - slice to top
     - page 14, copies 9, cells 5
     - 8, slack 5
   * - ``cls_in``
     - top to slice
     - local page 11, copies 9, cells 5
     - 8
   * - ``free``
     - slice to top
     - local page 11
     - 16 (the pool's store for that home)
   * - ``lease``
     - top to slice
     - page 14
     - 8 (the stash)
   * - ``ctl``
     - both
     - register requests and responses
     - one request at a time

Status signals cross as single registered bits: ``pool_empty`` to the slice,
and ``ring_empty``, ``sweep_busy``, ``error_event``, ``bist_busy`` and
``bist_fail`` from it, with ``bist_start`` to it.

Every slice has one register at each end of its ``req`` and ``rsp`` links and
no other stage, so requests of one port to different slices without contention
cannot collide on the way back.

Pipelines
---------

Allocation
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - request registered at the ingress port
     - top
   * - 1
     - slice arbitration, request in the ``req`` link register
     - top
   * - 2
     - request in the slice's input register
     - slice
   * - 3
     - open-page table read address taken by the SRAM
     - slice
   * - 4
     - entry updated, response in the ``rsp`` link register
     - slice
   * - 5
     - response in the top's ``rsp`` input register
     - top
   * - 6
     - response registered at the ingress port
     - top

The bound is 9 cycles. The plan uses 6 and keeps 3 for repeater stages, which
every slice would get alike.

The request pipeline issues a request only when the ``rsp`` and ``cls_out``
links are ready and a page is sure to be there: the stash holds two pages, or
one with no request in the update stage, or the top reports the pool and every
ring empty. This is the stall that keeps ``no_page`` for a truly empty supply.
Back-to-back requests to one queue see the previous result through a bypass of
the table's write.

Page-state bank
~~~~~~~~~~~~~~~

Each bank has a single-port SRAM, a result register R (page, corrected word,
dirty) and these rules only:

* In each cycle the SRAM port writes R if R is dirty.
* In the cycle in which read data returns, the word is corrected, updated and
  placed in R, dirty, and the head of the queue does nothing else.
* In any other cycle a head update for the page in R is applied from R, with
  no read, and R takes the result.
* Otherwise the head's page is read, if R is clean.
* No update starts while the bank's return register is full.

A bank therefore sustains one update a cycle for one page and one update every
three cycles for distinct pages (read, update, write). The loop from R through
the update back to R is one cycle, and the check-bit encoder sits after R, on
the write. Letting the head take R in the cycle in which read data returns
would load R twice in one cycle and lose one of the two updates, which the
bank model finds (see Protocol models).

Dispatch moves at most one release and one close update a cycle from the
slice's receive buffers into the bank queues, by page bits 2 to 0 with eight
banks (bits 1 to 0 with four). A slice takes one release a cycle and its share
of close updates, about 1.06 updates a cycle, against a capacity of 2.67 for
distinct pages (1.33 with four banks).

Free ring
~~~~~~~~~

Returned pages enter a write-combining buffer and are written four to a word.
The read-ahead buffer reads a word when it has room for four indices and feeds
the ``free`` link one page a cycle. While the SRAMs hold no full word, the
read-ahead buffer takes indices from the write-combining buffer directly, so a
returned page never waits for three more. The ring has 2,048 slots for 2,048
pages and cannot overflow.

Page pool and stash
~~~~~~~~~~~~~~~~~~~

The pool holds up to 16 pages of each home in that home's ``free`` receive
buffer. Stash ``s`` takes its ``k``-th page from home ``(s + k) mod 8`` and
skips a home whose buffer is empty. Where several stashes point at one home in
a cycle, a round-robin arbiter serves one and the others keep their pointer.
The rotation spreads the pages that one queue leases, and so the releases that
follow, over every home at every moment.

Reset sweep
~~~~~~~~~~~

After a core reset and after every BIST run each slice writes every page-state
word empty, every open-page entry invalid, and its ring with its 2,048 pages.
The sweep runs in batches that keep a slice's SRAM power within 12 mW, the
same limit as BIST, because writing all fourteen SRAMs at once would draw
50 mW a slice against the 37.5 mW at which the slice's share of the IR-drop
limit is set.

.. list-table::
   :header-rows: 1

   * - Batch
     - SRAMs
     - Cycles
     - SRAM power
   * - 1
     - page state 0 to 3
     - 256
     - 12 mW
   * - 2
     - page state 4 to 7
     - 256
     - 12 mW
   * - 3
     - open-page table 0 and 1
     - 128
     - 8 mW
   * - 4
     - open-page table 2 and 3
     - 128
     - 8 mW
   * - 5
     - ring 0 and 1
     - 256
     - 10 mW

The sweep takes 1,024 cycles, 1.28 us. No port accepts a transfer until every
slice has ended its sweep and has been sent four pages.

Memory BIST
~~~~~~~~~~~

March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0) runs over the
same five batches with all-zero and all-one words, one operation a cycle on
each SRAM, about 10,240 cycles. The BIST multiplexer sits in each SRAM
wrapper, and its select comes from one register of the BIST unit, which the
``bist`` mode holds at 1 by case analysis.

A run leaves every SRAM word at zero, which is a valid codeword. The top
therefore closes the ports before the run, waits until every accepted request
has been answered, and resets all traffic state after the run, including the
pool, the stashes, the buffers and every slice, before the sweep. A run ends
every lease, as a core reset does.

Results after a run
^^^^^^^^^^^^^^^^^^^

Release 1.1 keeps each slice's failed memories after the run. Once every slice
has dropped ``bist_busy``, the sequencer in ``bmu_top_bist`` holds off the
register crossing's accesses to the slices (``gather_hold``), waits until no
register access is in flight on any link, and sends one read of
``BIST_RESULT`` on all eight links at once. It keeps bits 13:0 of each answer
in ``BIST_MEMORIES``. At the edge of the last answer it loads ``BIST_STATUS``,
raises the done event and asks for the closing reset, and the hold stays until
that reset has begun. A flag for each link of an access in flight, cleared by
a core or traffic reset, makes sure that a late answer to an access that an
APB reset abandoned is never taken for the sequencer's own. A traffic reset
drops every access on the links, so no answer can follow it. The read adds 23
cycles to a run, 18 more when a register access is in flight.

Two changes were weighed. Keeping ``BIST_RESULT`` in the slice through the
closing reset needs either a new slice port or a second reset for the BIST
unit's result register, so every slice instance, its views and the top's
timing to it would change. Gathering at the top changes only top logic: the
sequencer, the decode of the register crossing, one term of the APB decode and
the link request multiplexer. The slices, the floorplan, the pins and the
power grid stay as released, so the change is made at the top alone.

Protocol models
---------------

The page lifecycle and the top's response side are checked in three Murphi
models, which ``make model`` runs outside CI on two threads with the Debian
package rumur. It takes about two minutes with the mutants below, of which the
messages model takes 40 s and the response store 20 s. Each model is cut to the
smallest size at which requests collide.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
   * - messages (``model/bmu_messages.m``)
     - 2 slices, 1 page a home, 2 queues, 2 cells a page, copies 1 and 2, links of depth 1 (releases 2)
     - 498,514
   * - bank pipeline (``model/bmu_bank_pipeline.m``)
     - one bank, 2 pages, 2 cells, one copy a cell, queue of 2, cycle by cycle
     - 8,895
   * - response store (``model/bmu_response_store.m``)
     - 2 slices, 2 ports, 2 tags a port, tag FIFO of 2, storage of 3, one ready and one data register (slack 2), cycle by cycle
     - 44,381

The messages model holds the pool, stashes, rings, open-page entries, links,
page-state words and egress. A message that a state does not expect is an
error. It checks ownership (one place for every page, one open entry for a
leased page), data (each cell carved once a lease, the home count equal to the
copies still held), order (a page returns only after its close update and
every release) and deadlock, and that traffic can always drain. The bank model
follows the rules above and checks that the SRAM holds the architectural word
whenever R is clean, that no update is lost or applied twice, that no page
returns twice, and the two throughput figures.

The response store model follows release 2.0's receive side of ``rsp`` for
every slice. The top grants at most one request a cycle, pushes its port and
tag into the slice's tag FIFO, and the slice answers in request order after any
number of cycles. A response passes a data register and is written into the
storage, where it takes the port and tag from the head of the tag FIFO, which
is popped. Every port is offered the oldest stored response for it from each
slice and takes the oldest of these, with ties going round robin from the slice
after the last winner. The ready register at the top is set while at least
``SLACK`` entries are free after the cycle's arrivals and departures, and the
slice sends only on the ready it sees. Ghost state carries with every response
the request it answers and keeps a list of the outstanding requests of each
slice in grant order. The model checks that no response arrives without a free
entry or without an outstanding request, that every response leaves on the
port and with the tag of its own request, that the responses of one slice to
one port leave in request order, that every outstanding request is pending,
on the link or stored exactly once (no loss and no duplicate), and that traffic
can always drain. A port may refuse an offered response for at most two cycles
in a row. This is the only fairness assumed, and the drain check is rumur's
liveness property, which asks that a drained state be reachable from every
state. Out-of-order departures, two departures from one slice in one cycle and
a full storage are all reached.

Three mutants of this model must fail in ``make model``. Taking the port and
tag of a departing response from the slice's oldest stored response, which is
what the tag FIFO's head of release 1.1 gives, sends a response with another
request's port and tag after five cycles. Setting ready with one entry less
than ``SLACK`` free overflows the storage after eight cycles. Offering the
youngest stored response for a port instead of the oldest sends two responses
to one port out of request order.

What the models leave out: two live pages of one home at once in the messages
model (a run with two pages a home passed 82 million states without ending in
30 minutes, and the bank model covers two pages in one bank), core reset and
BIST, the sweep, the ready timing and slack of the links other than ``rsp``,
and throughput with deeper queues. The response store model keeps one ready
register and one data register, where the design has two ready registers and
three data stages, so it checks the rule ``SLACK`` equal to ready stages plus
data stages at a slack of 2 and not the design's 5. It leaves out the ``req``
link, the slice's internals, the response data, a bypass around the storage,
grants to two slices in one cycle, more than two requests outstanding on a
port, and the storage size of 12, which is a throughput figure. The drain
check does not bound how long a response waits.

Findings and decisions:

* Letting the head take the bypass in the cycle in which read data returns
  loads R twice and loses an update (a release of another page, or the close
  update, after which the page never returns). The rules above forbid it, and
  the model fails with the bypass allowed.
* With those rules two distinct pages alternate at one update every three
  cycles, not two. The capacity above is stated for three.
* ``no_page`` can be answered while pages are on a ``free`` or ``lease`` link
  or in another slice's stash. This is the specified meaning of ``no_page``
  (see the interface document).
* Ring, pool and stash are modelled as sets with a free pick, which admits
  every order that the FIFOs of the design allow.
* A response that leaves while an older response of its slice to another port
  waits must carry the port and tag stored with it. Taken from the tag FIFO's
  head at departure, as in release 1.1, they belong to the older response
  (slice 0 answers A for port 0 and then B for port 1, port 0 refuses A in the
  cycle in which B is written, and in the next cycle both leave, B with A's
  port and tag). The tag FIFO is therefore popped as a response enters the
  storage, which in the design is the edge at which it leaves the top's input
  register, into the storage or straight to its port (see Response storage).
* The storage's ready must count free entries and keep a slack equal to the
  ready registers plus the data registers between the slice's check and the
  storage. One entry less overflows the storage when both ports refuse for two
  cycles while a slice sends on the old ready.
* An entry freed in a cycle is written again no earlier than the next cycle,
  and a response is offered to its port from the cycle after it is written.
  The model checks the slack under these rules, and the RTL must keep them or
  be checked again.
* Within one slice, several responses can leave in one cycle to different
  ports, and a response can pass an older one to another port. Each port still
  receives a slice's responses in request order, because only the oldest
  stored response for a port is offered.
* Tags are only unique among a port's outstanding requests in the model, where
  a port gives every request the lowest free tag. The binding in the design
  does not depend on unique tags.

Each finding of the messages and bank models has a directed sequence in the
bench's ``cases`` run. The response store's findings have none yet, because the
release 2.0 RTL is not written, and each needs one once it is.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - core, both levels
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB registers at the top
   * - ``scan_clk0`` to ``scan_clk3``
     - ``scan_clk0`` to ``scan_clk3``
     - 5 ns
     - scan groups 0 to 3

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``pclk``
   * - ``bist``
     - 0
     - 0
     - ``clk``, ``pclk``, BIST multiplexer select held at 1
   * - ``shift``
     - 1
     - 1
     - ``scan_clk0`` to ``scan_clk3`` rising at 0, 1.25, 2.5 and 3.75 ns
   * - ``capture``
     - 1
     - 0
     - ``scan_clk0`` to ``scan_clk3`` rising at 0 ns

Scan group 0 is the top's logic with slices 0 and 1, group 1 slices 2 and 3,
group 2 slices 4 and 5, and group 3 slices 6 and 7. The top has one clock
multiplexer for each group, selecting ``clk`` or the group's scan clock with
``test_mode``, and one for the APB domain, selecting ``pclk`` or
``scan_clk0``. A slice has one clock port, ``clk``. Its SDC names the clock
``clk`` in ``func`` and ``bist`` and ``scan_clk`` in ``shift`` and
``capture``.

Resets
~~~~~~

``rst_n`` and ``presetn`` are each synchronized at the top by two stages, on
assertion as well as release. ``test_mode`` bypasses both synchronizers. All
other flip-flops use a synchronous reset, because the kit's scan flip-flops
have no reset pin. Port ready outputs are the AND of their ready register and
the inverted synchronized reset, so they fall one edge before the logic behind
them is reset. Each slice's ``rst_n`` comes from a register of the top, at the
same cycle for every slice.

Each reset is synchronized into the other domain. A core reset is followed by
the sweep, so the level "core in reset or sweep" lasts at least 1,024 ``clk``
cycles however short the ``rst_n`` pulse was. That level, synchronized into
``pclk``, clears the APB half of the clock crossing and completes a waiting
access with ``apb_slverr``. A reset pulse shorter than two ``pclk`` periods
therefore cannot leave the APB half waiting for an acknowledge that never
comes, nor let the core see the old request as new. The APB reset,
synchronized into ``clk``, clears the core half. It lasts at least one
``pclk`` period, eight ``clk`` cycles, so the core cannot miss it.

The crossing itself is a four-phase request and acknowledge handshake. The APB
half holds address, data and direction in ``pclk`` registers while its request
is up. Both levels pass through two-stage synchronizers.

Test
----

Each slice has 16 balanced scan chains and the top has 16. Top-level chain
``i`` runs through the top's segment ``i`` and then segment ``i`` of slices 0
to 7 in order. A lockup latch, transparent while the launching group's clock
is low, sits where a chain passes from one group to the next: three crossings
a chain, 48 latches in all. The top's scan stitching inserts them. Clock gates
use the kit's ICG cell behind the wrapper ``bmu_icg`` with ``scan_en`` on the
test enable. SRAM enables are forced off while ``test_mode`` is high, so that
SRAM power stays out of the shift load.

Capture pulses one group's scan clock at a time and holds the other three low.
The four scan clocks are separate ports, and on a tester they need not arrive
within the 10 ps hold uncertainty of each other. A link register of group 0
that drives a slice of group 2 would otherwise race the other group's capture
edge. The aligned ``capture`` constraints stay as a further check. The scan
chain definitions for hand-off state this rule.

Floorplan
---------

Slice
~~~~~

.. image:: images/bmu_slice.png
   :width: 160

The routed slice (``make pictures``, on the layout of commit 5c7be70, runs
R17 and R18) has its five SRAM columns and the link pins on the north edge.

The SRAMs have every pin on one tall side, on M4, so they stand in five
columns of at most three:

.. list-table::
   :header-rows: 1

   * - Column
     - SRAMs
     - Width
     - Height
   * - 1, west edge, pins east
     - 256x34 x3
     - 8.93 um
     - 126.0 um
   * - 2, pins west
     - 256x34 x3
     - 8.93 um
     - 126.0 um
   * - 3, pins east
     - 256x34 x2, 128x64
     - 8.93 um
     - 117.6 um
   * - 4, pins west
     - 256x64, 128x64 x2
     - 16.72 um
     - 109.2 um
   * - 5, pins east
     - 256x64, 128x64
     - 16.72 um
     - 75.6 um

Columns 2 and 3, and 4 and 5, stand back to back, so the pins face three
logic aisles. The columns take about 60 um of width and end about 27 um short
of the north edge, where every link pin lies. Halos are about 2 um. Each
page-state bank's update logic sits in the aisle at its SRAM's pins.

The SRAMs take 5,528 um2. The plan sized the slice at about 108 x 157 um for
21,000 cells at 53% utilization. The trial synthesis gave 16,300 cells with
eight page-state banks, the largest setting and so the nearest to the plan,
and about 2,100 um2 of cells, which grow by a factor of about 1.23 with scan,
the clock tree and repair. At 53% of the core, cells, taps and SRAMs counted
together, that sets the slice at 101.52 x 161.73 um with aisles of about
11.5 um. The height follows from the tallest column (126 um), the 27 um band
at the north edge and the margins. The planned size of a slice is therefore
about 16,300 cells as synthesized and 22,000 as placed.

Top
~~~

The outline is an L, a rectangle twice as wide as it is tall less its
north-east quarter, where the queue scheduler sits. It holds nine tiles, three
in each quarter. The top's tile T is the bottom-row tile whose north-east
corner is the inside corner. Top signals cross a slice only on M7, which runs
north and south, so every east-west run to T uses a channel.

.. code-block:: text

                 west                                  east
       ================================  north channel (slice 7)
       | slice 7 | slice 6 | slice 1 |:  notch: queue scheduler
       | group 3 | group 3 | group 0 |:  <- APB and test pins
       ==================================================================  middle channel
       | slice 5 | slice 4 |    T    | slice 0 | slice 2 | slice 3 |
       | group 2 | group 2 |         | group 0 | group 1 | group 1 |
       ==================================================================  south channel
                              ingress pins

The tiles are sized for a slice of 108.9 x 161.7 um, so the outline is
741.96 x 370.98 um, and the L covers 206,439 um2. The slices of the routed
design are 101.52 um wide and sit in their tiles with the spare width in the
vertical gaps. The west half has 11.76 um of height to spare, which lies as a
band along its north edge with no rows, so that no channel exceeds 12 um.

Each slice instance is turned R0 or MX so that its link edge faces its
channel.

Channel budget
~~~~~~~~~~~~~~

A slice has 159 link pins and 32 scan pins. A channel 12 um wide has about 250
tracks on M4 and 187 on M6, of which about 11 lie under supply straps, so
about 420 are free for east-west runs.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Free tracks
     - Signals
     - Demand
   * - south, west of T (slices 5 and 4)
     - 12.00 um
     - 426
     - 326, 390 with scan
     - 77 to 92%
   * - south, east of T (slices 0 and 2)
     - 11.76 um
     - 417
     - 326, 390 with scan
     - 78 to 94%
   * - middle, west of T (slice 6, release ports)
     - 11.76 um
     - 418
     - 323, 355 with scan
     - 77 to 85%
   * - middle, east of T (slice 3)
     - 11.76 um
     - 418
     - 163, 195 with scan
     - 39 to 47%
   * - north (slice 7)
     - 11.76 um
     - 416
     - 163, 195 with scan
     - 39 to 47%
   * - east of slice 1 (APB and test pins)
     - 11.99 um
     - 407
     - 122
     - 30%

Scan wires run from slice to slice within a group and pass T only at its own
segments, so the routed design carries at most 280 signals across the busiest
channel. Ingress pins lie on the south edge of T, release pins on the west
edge at the mouth of the middle channel, APB, test and ``pclk`` pins on the
notch edges near the inside corner, and ``clk`` and ``rst_n`` on the south edge
of T, below the clock multiplexers at the middle of T.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - allocation latency
     - 6 cycles, bound 9
     - the pipeline table above; 3 cycles are kept for repeater stages
   * - link wire
     - about 190 ps
     - up to 350 um from T to the far side of a far slice, repeated
   * - slice port delay
     - 450 ps in and out
     - the top's link register's clock-to-output and 350 um of repeated wire, with margin; the slice keeps 760 ps of the period, less uncertainty, for its first or last stage
   * - ingress and release ports
     - 560 and 625 ps
     - the specification's; both end in registers at T's edge
   * - APB
     - 5 ns
     - the specification's, against ``pclk``
   * - clock crossing and asynchronous resets
     - 1.25 ns
     - one ``clk`` period, with latency ignored; the synchronizers give two stages beyond it
   * - cells
     - 16,300 a slice and 39,300 at the top as synthesized
     - the top's estimate of 17,000 left out the link buffers (about 7,700 registers), whose depths follow from the link slack and the response order

Port delays count from the clock's arrival at the register nearest the mean
arrival of the clock's registers on the routed tree. The hand-off constraints
hold one file for each level and mode, written from the constraints as the
timer holds them on the routed layout. They name that register as the
reference pin of every port delay, and give its arrival at each corner in the
header. A fixed number in its place would hold at one corner only, would lose
the reconvergence credit of output paths, and would be kept on the paths under
``set_max_delay -ignore_clock_latency``, where the timer drops the reference
pin's arrival. Each file is read back on the routed layout beside the
project's constraints, and the two must agree within 0.1 ps in worst slack,
TNS and each port's worst slack, setup at the slow corner and hold at the fast
one.

Power
-----

The static IR-drop limit is 3% at 1.25 times peak functional power. Drop is
linear in current, so this is 2.4% at the workload's peak power. It is shared
as 0.8% in the slice and 1.6% at the top. Shift, with every scan flip-flop
toggling at 50% and the four groups staggered, is held to 3% in total, 1.0% in
the slice and 2.0% at the top. SRAM power for IR is 3 mW for an accessed
256x34, 4 mW for a 128x64 and 5 mW for a 256x64, and 0.2 mW idle. Each SRAM's
accessed fraction comes from the workload run. BIST and the sweep keep a
slice's SRAM power within 12 mW, so neither is the worst case, and BIST is
reported as a case of its own.

Bumps for VDD and VSS stand at 50 um pitch over the whole L, on M9 straps, and
the grid reaches the slices' M6 straps through M8 and M7.

Both levels have M5 straps of 0.12 um and M6 straps of 0.288 um at a 10.8 um
pitch over their logic. A clock buffer switches every cycle, so each one is
placed where its row's rails rise to the M5 straps. At the open end of a row
that a macro's halo cuts off, two clock buffers gave the slice's worst drop
(1.0%) through the M1 and M2 rails alone.

The 1 GHz grade
---------------

The 1 GHz grade is a second implementation of release 1.1's function with the
core clock ``clk`` at 1.0 ns. Both levels are laid out anew in the outline, the
pins and the bumps of the 800 MHz grade, so that the chip can take either grade
without a change to its floorplan. ``pclk`` stays at 10 ns and the scan clocks
at 5 ns. The ports' outside delays are fixed in time by the requirements, so
ingress keeps 560 ps and release 625 ps of the shorter cycle. Every other target
is that of the 800 MHz grade, the rate at 1.25 times the figures stated at
800 MHz (8.0 G cells a second each way) and the allocation latency within 9
cycles. The RTL and the pipeline are release 1.1's, so the latency stays at 6
cycles.

Both levels keep the timing conditions of the 800 MHz grade: 40 ps of setup
and 10 ps of hold uncertainty, derates of 5% either way on cells and wires, and
10% either way on the SRAMs, whose views are typical only.

Page-state update
~~~~~~~~~~~~~~~~~

The one-cycle loop of each page-state bank runs from the SRAM's read data
through correction and the update to the result register R. The SRAM's view
gives 218 ps from clock to output and 50 ps of setup at typical, which the
derate takes to about 240 and 55 ps. At 1.25 ns the loop left 44 ps of slack,
and its logic and wires took about 886 ps between the SRAM's output and R, with
the SRAM clocked 43 ps after R. At 1.0 ns, with the SRAM and R clocked
together, the same logic gets about 690 ps (1,000 less 40 of uncertainty, 240
from clock to output and 30 of setup), a cut of about 22% that must come from
cells and wires alone. These figures rest on the SRAM's typical view and are
estimates.

The cones from the eight SRAMs' read data to the banks' registers hold 3,313
of the slice's 18,675 cells (17.7%, counted by ``scripts/bank_cones.py`` on the
placed trial). All of them could take SLVT cells and the slice would stay under
the cap of 32%, so the cut needs no change of RTL. Synthesis and repair choose
the threshold voltage of each cell by its slack, and the share is counted after
placement and at sign-off.

Links and slice pins
~~~~~~~~~~~~~~~~~~~~

A link still has a register at each end. Towards the slice, the top's link
register (about 70 ps from clock to output at SS) drives up to 350 um of
repeated wire, and the longest links run from T at the inside corner to the
slices at both ends of the L, slice 7 in the north-west and slice 3 in the
east. With SLVT repeaters of the BUFx6f class every 60 to 80 um on M4 to M7, such
a wire takes about 190 ps. The spread between the top's and the slice's clock
trees is smaller than at 800 MHz, because both trees are built of SLVT
buffers, so the slice's pins take 400 ps on either side of the edge (450 ps at
800 MHz). The slice keeps 560 ps of the cycle, less uncertainty, for its first
or last stage. The slice's pins stay where the 800 MHz grade has them, all on
the link edge, since the top's channels are planned for that order.

At 800 MHz the top's repair bought the cheapest repeaters that met the cycle,
strings of BUFx2 and BUFx4 cells 60 to 70 um apart, which took 600 to 680 ps on
a link to slice 2. The grade's repair is told that speed is worth more area
(1% of the period for 20% of a repair's area), which buys the stronger
repeaters on the same wires. The core of the top has room: its cells take a
third of it.

Clock insertion and on-chip variation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port's delay counts from the clock's arrival at the register nearest the
mean arrival of the tree, and the derates act on both clock paths, so a port
path loses about a tenth of the insertion delay at setup and needs about a
tenth of it at hold. At 800 MHz the top's insertion delay was 753 ps at SS,
which cost about 75 ps of each port path's cycle. The grade builds both trees
of SLVT buffers (BUFx4, BUFx8 and BUFx12 at the top, BUFx12f at the root of the
slice's tree), which cuts the slice's insertion from 205 to 141 ps and the
latest arrival at the top from 755 to 591 ps at SS (the first trial, with the
800 MHz grade's settings, reached 868 ps).

Port budgets
~~~~~~~~~~~~

With 560 and 625 ps outside and 40 ps of uncertainty, the block keeps 400 ps
of an ingress path and 335 ps of a release path, less about 60 ps of derated
insertion. Both end in registers at T's edge: ingress at the south
edge, release at the west edge at the mouth of the middle channel, so the wire
from the pins is short and the time goes to the logic of the port buffers.

At the fast corner these registers stand later against the reference than at
the slow corner, and with an input's least delay of 0 their hold needs buffers
that cost more than the slow corner's setup leaves: the first trial placed up
to nine hold buffers (220 ps at SS) on a release path. The registers behind
the ingress and release inputs are therefore clocked three levels earlier in
the top's tree, from buffers of their own beside them. Their hold then needs
no padding that setup cannot pay, and the stage after them gains the same time.

Hold
~~~~

SLVT cells are faster at the fast corner too, so hold is repaired at both
corners from the tree on, with 5 ps of margin in the slice and 10 ps at the top
as at 800 MHz, and 25 ps at the top in the test modes. Flat timing across the
hierarchy reads hold inside a slice 4 to 6 ps worse than the slice alone, which
the slice's margin covers.

Static IR drop
~~~~~~~~~~~~~~

The shares stay 0.8% in the slice and 1.6% at the top at the workload's peak
power, now the power at 1 GHz. Scaled by the clock alone, the slice's 0.590%
becomes about 0.74% and the top's 1.336% about 1.67%, before the leakage of the
SLVT cells. Both are estimates, since the SRAMs' power for IR (3, 4 and 5 mW
for an accessed SRAM at 800 MHz) is taken 1.25 times higher at 1 GHz, an energy
per access that the typical view does not state.

In the slice the first trial read 1.22% on a row that a macro's halo cuts
short. Its lower rail reached the M5 straps only 14 um away, because the strap
above the macro starts half a micron above the row. With the straps every
10.8 um a leaf clock buffer midway between two of them then read 0.93%. The
grade's slice has M5 straps every 5.4 um, and blocks every part of a row that
lies more than 8 um from a via on one of its rails (7 parts, 28 um of row).

At the top the drop analysis draws each slice's current at the middle of each
of the slice's M6 straps. With the released M7 straps every 10.8 um that point
lies up to 5.4 um along a 0.288 um strap from the nearest cut, and that stretch
held most of the top's drop (1.64% on VDD in the floorplan's analysis). Under
the same bumps the grade widens the M8 straps from 1.6 to 1.7 um every 5.4 um,
the widest that the 1 um spacing of straps over 1 um wide leaves, and keeps the
released M9 straps, three of 3.2 um under each pad: wider ones change the drop
by less than 0.01 points, the grid generator drops the middle one of three
straps 1.6 um apart or closer, and the deck takes no M9 shape wider than 4 um.
After routing, an M7 strap of VDD is added down the middle of each slice, with
VSS straps 0.9 um to either side where the grid leaves room, each 0.544 um wide
with the grid's cuts onto the slice's M6 straps and the M8 straps. The top's
signals take no M7 track over a slice, so these straps cross no route. The
floorplan's analysis then reads 0.654% on VDD and 0.830% on VSS, and the
sign-off command's check of the routed top 1.024% and 1.213%, at the port clock
buffers in T (R49). Spread along the strap, as the slice's cells draw it, a
slice's current drops only about 0.5 mV over the M6 between two released
straps, so the released model was pessimistic and the one with a cut under the
point of draw is optimistic (*Release notes*, Known weaknesses and limits).

The sweep and memory BIST keep the batches of the 800 MHz grade, and an SRAM
access takes the same energy at either clock, so each batch draws 1.25 times
its power at 800 MHz. A slice's SRAM power in a batch is therefore held within
15 mW, with 3.75 mW for an accessed 256x34, 5 mW for a 128x64 and 6.25 mW for
a 256x64. The BIST drop analysis takes the batches at this power and stays
within the shares of 0.8% in the slice and 1.6% at the top (*Integration
notes*, The 1 GHz grade). The bench's bist run at 1.0 ns reads a peak of
15 mW in every slice, in the sweep and in BIST alike (R48).

Threshold voltage
~~~~~~~~~~~~~~~~~

Each level may take SLVT cells for at most 32% of its cells. Synthesis maps to
all three threshold voltages with RVT first, which gives the flip-flops, and
repair swaps cells by slack. The clock trees are SLVT. The share is counted
after placement and on the routed layout.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - 800 MHz grade
     - 1 GHz grade
   * - core clock
     - 1.25 ns
     - 1.0 ns
   * - slice port delay
     - 450 ps
     - 400 ps
   * - ingress and release ports, outside
     - 560 and 625 ps
     - 560 and 625 ps
   * - ingress and release ports, inside, less uncertainty
     - 650 and 585 ps
     - 400 and 335 ps
   * - clock crossing and asynchronous resets
     - 1.25 ns
     - 1.0 ns
   * - page-state loop, logic and wires (estimate)
     - about 886 ps
     - about 690 ps
   * - static IR drop, slice and top
     - 0.8% and 1.6%
     - 0.8% and 1.6%
   * - SRAM power of a sweep or BIST batch, each slice
     - 12 mW
     - 15 mW
   * - SLVT share of each level
     - 32%
     - 32%

Release 2.0, the queued crossbar
--------------------------------

Release 2.0 removes the head-of-line blocking of the top's port FIFOs and
``rsp`` FIFOs. In releases 1.0 to 1.2 each ingress and release port holds its
requests in one two-entry FIFO, and each slice's ``rsp`` receive buffer is one
FIFO, so a request that waits for a busy home holds back the port's requests to
every other home, and a response that waits for a busy port holds back the
slice's responses to every other port. Under a full load that is out of step
the block can then settle at 6.4 or 3.6 transfers a cycle (R33), and a drain
puts the ports in step only until one slice stalls again, after which it can
settle at 5.3 (R74). Release 2.0
gives every port one queue for each home and lets each slice's responses leave
by port. It keeps release 1.3's function, release 1.3's 800 MHz slices as
signed off, the 800 MHz clock, the outline, pins, bumps, supply layers, modes,
IR shares and port budgets, so that a chip can take it in place of release 1.3.

Its configuration is ``bmu_voq``. The top module stays ``bmu``, and its clocks,
modes, port prefixes and instance names are those of release 1.1. The changed
modules are whole files under ``voq/rtl/``, with the names of the released
modules that they replace, laid over release 1.3's RTL, the bench changes are
``voq/tb.patch``, applied after release 1.3's bench patches, and the build is
``build/voq``. The top is synthesized
and laid out anew. What is seen at the ports is given in *Interface of
PAHRUMP-BMU*, section Release 2.0.

Queues and storage
~~~~~~~~~~~~~~~~~~

An accepted request or release is taken into a port register and moved at the
next edge into the queue of its home at that port. Each home's arbiter chooses
one of the eight queue heads that name it. A slice's responses enter a storage
in which every entry keeps its own port and tag, and each port's arbiter
chooses among the slices' oldest responses for that port.

.. list-table::
   :header-rows: 1

   * - Site
     - Release 1.1
     - Release 2.0
     - Entries
     - Width
     - Flip-flops
   * - ingress port register
     - head of the FIFO
     - one a port
     - 8
     - 25 (queue 12, copies 5, close 1, tag 6, valid 1)
     - 200
   * - request queues
     - two-entry FIFO a port, 384 flip-flops
     - 64 (eight a port, one a home), ``QUEUE_DEPTH`` 3
     - 192
     - 27 (local queue 9, copies 5, close 1, tag 6, stamp 6)
     - 5,184
   * - release port register
     - head of the FIFO
     - one a port
     - 8
     - 19 (page 14, cell 4, valid 1)
     - 152
   * - release queues
     - two-entry FIFO a port, 288 flip-flops
     - 64, ``QUEUE_DEPTH`` 3
     - 192
     - 21 (local page 11, cell 4, stamp 6)
     - 4,032
   * - queue state
     - FIFO valid bits
     - count, read and write pointer of each queue
     - 128
     - 6
     - 768
   * - home arbitration
     - round-robin mask
     - arrival counter and oldest set of each home, both directions, beside the mask
     - 16
     - 14
     - 224
   * - ``rsp`` receive side of each slice
     - 8-entry FIFO, slack 5, 1,280 flip-flops
     - ``RSP_DEPTH`` 12, slack 5, out of order
     - 96
     - 38 (page 14, cell 4, status 2, port 3, tag 6, stamp 8, valid 1)
     - 3,648
   * - order of each slice's responses
     - none
     - age matrix of 12 entries
     - 8
     - 66
     - 528
   * - port arbitration
     - round-robin mask
     - arrival counter and oldest set of each port, beside the mask
     - 8
     - 16
     - 128
   * - ``cls_out`` receive side
     - 8-entry FIFO, slack 5
     - unchanged
     -
     -
     -

The storage adds 14,864 flip-flops and removes about 2,060 (the port FIFOs and
the ``rsp`` FIFOs with their pointers). Each unit of queue depth costs 2,304
flip-flops of data (64 entries of 21 bits and 64 of 15) and 768 of stamps. The
tag FIFO of each slice keeps its 16 entries. It is now popped as a response
leaves the top's ``rsp`` input register (see Response storage), and covers only
the requests between the home arbiter and that register (link register, the
slice's 8-entry receive buffer, its pipeline and the link back, 13 at most), so
it never limits the rate.

The ``cls_out`` receive side stays a FIFO. A slice sends one close update for
about 16 requests, so the eight homes' ``cls_in`` links see about one update in
two cycles in all, and a head waits for a busy home rarely and for a cycle. The
three entries that the slack leaves are not expected to fill. The bench counts
the issues that each slice skips, which would show a ``cls_out`` ready that
stops a slice.

Queue depth
~~~~~~~~~~~

The rate goals are checked after random traffic. The bench sends full-rate
random traffic for 400 cycles, then the hot-queue workload for 400 cycles with
no drain (port ``p`` sends to home ``(p + e) mod 8`` at edge ``e``), and then
counts a window of 1,000 cycles, which must take all 8,000 requests and 8,000
releases. In the window the offered load equals the capacity, so a backlog
that the earlier traffic left at a home never drains.

Random traffic leaves only small backlogs, because the port registers throttle
it. A home receives a binomial number of requests in a cycle (eight tries at
one in eight) and issues one. A port whose queue for a busy home is full keeps
its request in its register and is refused, so it offers nothing to any home
until that queue has room. The more backlog builds up, the more ports are held
and the further the offered load falls below the eight a cycle that the homes
issue, so a home's backlog does not spread like a free random walk. A cycle
model of the request side written from the specification's rules gives, at
depth 3 after 400 random cycles, a mean backlog of 5.8 a home, 1% of homes
above 17 and at most 22 over 100 starts. These are estimates until the bench
measures them.

In the hot-queue workload a port that was refused holds its request, so its
sequence slips by one edge. With ports out of step, a home receives from 0 to
8 requests in a cycle and exactly eight in any eight cycles, so its backlog
ripples by up to seven above its level. A refusal takes one transfer off the
total, but the transfer that the slipped port lacks is missing at each home in
turn as its sequence passes, which lowers every home by about an eighth rather
than the full home by one. Each entry above a home's room therefore costs about
eight refusals. The trimming ends when every home's backlog plus its ripple
fits its storage. In the cycle model it had ended by cycle 24 of the workload,
and the window took 8,000 of 8,000 from all 100 starts at depths 1, 2 and 3.

With the oldest head served first, a home's eight queues drain in the order of
arrival, like one FIFO. A port reaches each home once in eight cycles, so at a
home whose requests wait ``W`` cycles it holds ``ceil(W/8)`` entries, and the
limit of one queue and that of the eight queues together meet at
``W = 8 QUEUE_DEPTH``. A home takes the window without a refusal when

    backlog + 7 <= 8 x QUEUE_DEPTH.

Skipped issues are what the depth has to cover. The slice's ``req`` receive
buffer keeps its ready high up to 4 stored requests (8 entries, slack 4), and
while the slice issues every cycle it holds none. A skipped issue leaves one
request stored. At the full load the slice receives a request in every cycle in
which it issues one, so a stored request stays stored: the margin of four
skips is spent over the whole time since the ports last drained, and is not
renewed for each window. Once it is spent, every issue that the home loses
while the link's ready is low adds one to its backlog, and at a home at the
brink each such entry costs about eight refusals. In the cycle model a home
whose 24 queue entries are full with the ports in step, and whose slice still
holds one request stored since an earlier stall, loses 32 transfers in the
window to four skips, 7,968 of 8,000 (6.37 G cells/s). With six skips forced on
the fullest home at the window's start, 13 of 100 random starts fail the window
at depth 2 and 2 of 100 at depth 3.

The depth therefore buys margin against skipped issues and the ripple, not
room for the random backlog.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Room for backlog (``8 x QUEUE_DEPTH`` less the ripple of 7)
     - Windows failed with six skips at the fullest home (cycle model)
     - Queue flip-flops with stamps
     - T's cells before the clock tree (estimate, see Budgets)
   * - 2
     - 9
     - 13 of 100
     - 5,888 (5-bit stamps)
     - about 80%
   * - 3
     - 17
     - 2 of 100
     - 9,216
     - about 87%
   * - 4
     - 25
     - not modelled
     - 12,288
     - about 95%

``QUEUE_DEPTH`` is a parameter, 3 for the request queues and the release queues
in the first synthesis and the trial placement. Two measurements decide it. The
bench's directed case of a home at the brink with ``k`` skipped issues gives
the margin that each depth buys. With the ports in step in the hot-queue
workload, the case holds one slice from issuing until its home's queues hold
``8 x QUEUE_DEPTH`` requests, before any port is refused, then forces ``k``
skipped issues of that slice in the window, for ``k`` from 0 to 8, and prints
for each ``k`` the home's backlog and the requests stored in the slice's
receive buffer at the window's start, the refusals and the transfers taken. The
trial placement gives T's density. Depth 2 is the fallback if T does not place
at depth 3. It saves 3,328 scan flip-flops (about 1,210 um2), with the narrower
head reads and 128 fewer clock gates about 1,400 um2 in all.

The release side follows the same bound. Random releases spread over the
homes in the same way, the workload's releases go to home ``(p + e) mod 8`` as
its requests do, and the slice's ``rls`` receive buffer (8 entries, slack 4)
takes the part of the ``req`` buffer for the cycles in which a bank's queue is
full.

Response storage
~~~~~~~~~~~~~~~~

In the window each port sends one request a cycle and reaches every home once
in eight cycles, and each home's wait stays the same from one cycle to the
next. The port's responses then come back with the same spacing, so at most
eight responses for one port enter the top in any eight cycles. A port takes
one response a cycle, oldest first, so none waits more than seven cycles (eight
entering in one cycle, the last served seven cycles later). A slice delivers
at most one response a cycle, so it holds at most seven that wait. With the
link's slack of 5 the storage needs

    RSP_DEPTH = 7 + 5 = 12 entries.

The receiver raises ready while at least 5 entries are free, counted after the
entries removed at that edge, wherever they stood. Release 1.1's round robin
let a late slice wait up to seven cycles at every collision, which filled its
eight entries (R33).

Outside the window's pattern a port's responses can bunch further, for example
when all eight homes grant the port's heads in one cycle. A response can then
wait longer than seven cycles, its slice's storage holds more than seven, the
link's ready falls and the slice skips issues until the port has served it.
This is flow control, and no response is lost or misdirected. A port serves
one of its stored responses in every cycle, oldest first, and at most 96 are
stored for it (12 in each slice), so every response is presented within 96
cycles of entering the storage.

A response that waits for one port holds back no response to another port in
a FIFO, but a slice's 12 entries are shared by all ports. One port's backlog
can fill them, and the slice's ready then falls for every port. In the cycle
model, 12 older responses for one port fill slice 3's storage, and another
port's request to slice 3 is answered after 16 cycles instead of 7. The stop
is bounded, because the entries that hold it are presented within 96 cycles
of entering the storage, so the slice's ready stays low for at most 96 cycles
at a time.

A response is bound to the entry at the head of its slice's tag FIFO at the
edge at which it leaves the top's ``rsp`` input register, into the storage or
straight to its port, and that edge pops the entry. The slice answers in
request order, so the head is then the oldest unanswered request of the slice,
which is the request that the response answers. Nothing else pops the FIFO
while the response stands in the input register, so the port arbiters see the
same head for it in that cycle. A stored entry keeps the port and tag that it
took, and never reads the tag FIFO again.

Arbitration
~~~~~~~~~~~

Every home and every port serves one queue or slice a cycle: the oldest head
by arrival at the top first, and round robin among heads of equal age, with
the mask of the released arbiter.

Age is kept as an arrival stamp. Each home has a 6-bit arrival counter for
requests and one for releases, which advances at every edge at which at least
one entry enters one of the home's eight queues, and each entry is written with
the counter's value. Entries that enter at the same edge have equal stamps.
Stamps are compared modulo 64, ``a`` being older than ``b`` when ``(b - a) mod 64``
is 1 to 31. The oldest entry of a home is always the head of its queue and is
served before every younger one, so the stamps held at a home are a run of at
most 24 consecutive counts, and the comparison never wraps wrongly. The counter
advances on arrivals only, so a slice that stalls for any time leaves the
stamps' span as it is. The stamp is taken as the entry enters its queue, which
is one edge after the port accepted it unless the queue was full.

Each port has an 8-bit arrival counter for responses, which advances at every
edge at which at least one response for that port enters the storage. At most
96 responses are stored for a port, so the comparison modulo 256 (older when
the difference is 1 to 127) is exact. A response in the top's input register
is younger than every stored one and of equal age with the others in input
registers. Within a slice, an age matrix of its 12 entries gives the oldest
entry for each port, which is the slice's candidate for that port.

To keep the comparison off the grant path, each arbiter holds in an 8-bit
register the set of oldest heads for the next cycle. It is computed at every
edge from the stamps of the heads that will stand after the edge: the next
entry of a queue whose head is granted, a new entry into an empty queue, and
at a port the responses entering the input registers when no stored response
for the port remains. The grant is the round robin over that set, enabled by
the link's registered ready at a home, and always enabled at a port.

At most 23 entries of a home can be older than a head, or of equal age and
ahead of it in the round robin, so a head is issued within 24 cycles in which
its home's link is ready. At a port the longest wait is seven cycles in
the window's pattern and 96 cycles in any traffic.

Port ready
~~~~~~~~~~

The ready output of each ingress and release port is a register, gated by the
synchronized core reset as in release 1.1. At every edge:

#. the request in the port register enters its home's queue if that queue held
   fewer than ``QUEUE_DEPTH`` entries before the edge,
#. if ready and valid are high, the offered request is taken into the port
   register, which the next rule keeps free at such an edge,
#. the ready register takes 1 when the ports are open and, after the edge, the
   port register is empty or holds a request whose queue holds fewer than
   ``QUEUE_DEPTH`` entries.

Without contention ready never falls. It falls exactly in the cycles in which
the port register holds a request for a full queue. Port 2 sending to home 5,
whose queue at port 2 holds three entries:

.. list-table::
   :header-rows: 1

   * - Edge
     - Port register
     - Queue (2, 5) after the edge
     - Ready in the next cycle
   * - ``k``
     - takes request A for home 5
     - 3, head not granted
     - 0
   * - ``k+1``
     - keeps A, refuses the offered request
     - 2, head granted
     - 1
   * - ``k+2``
     - A enters the queue, B is taken
     - 3, or 2 if the head is granted again
     - 1 if the queue of B's home at port 2 holds fewer than 3

The port register is one deep, so it is the one point at which a port still
blocks at its head. While it holds a request for a full queue, the port's next
request is refused whatever its home, until the full queue's head is issued,
within 24 cycles in which that home's link is ready. A head that waits in a
queue holds back no other queue. The home's 3 bits of the offered request
select one of the port's eight full flags on the way to the ready register.

Allocation pipeline
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - request taken into the ingress port register
     - top
   * - 1
     - request enters its home's queue with its stamp
     - top
   * - 2
     - home arbitration, oldest head first, request in the ``req`` link register
     - top
   * - 3
     - request in the slice's input register
     - slice
   * - 4
     - open-page table read address taken by the SRAM
     - slice
   * - 5
     - entry updated, response in the ``rsp`` link register
     - slice
   * - 6
     - response in the top's ``rsp`` input register, bound to the port and tag at the head of the tag FIFO
     - top
   * - 7
     - port arbitration, oldest response first, response in the port's response register
     - top

Latency without contention is 7 cycles, one more than release 1.1 for the port
register ahead of the queues, and the bound stays 9. A release takes the same
two edges into its home's queue and is in the ``rls`` link register at edge 2.
Every slice still has one register at each end of its links, so requests of
one port to different slices without contention cannot meet on the way back.

What stays
~~~~~~~~~~

The slices are release 1.3's of the 800 MHz grade, as signed off, with their
links, slack and receive buffers. The page pool and its rotation, the close updates and their
crossbar, the statuses, the registers, BIST and the sweep are release 1.1's.
The order rules of the interface hold: a port's requests to one home are served
in port order, because one queue holds them. Back-to-back requests to one queue
from one port get consecutive cells when no other port sends to that queue.
Otherwise another port's request can be served between them, because requests
that enter a home's queues at one edge have equal stamps and are ordered by
round robin. Responses of one slice to one port keep request order, because
each port takes the oldest of that slice's responses for it.
Responses of one slice to different ports may now be presented in any order
relative to each other, which releases 1.0 to 1.2 did not allow.

Resets
~~~~~~

A core reset reaches the queues through the traffic reset, as it reaches the
port FIFOs in release 1.1. The ready outputs fall one edge before the traffic
reset, whose first edge empties every port register and queue (counts and
pointers to zero), the response storage (valid bits and age matrices), the tag
FIFOs, the arrival counters, the oldest sets and the round-robin masks. Queue
data is not cleared, because it is never read from an empty queue. Requests
in the queues and responses in the storage are dropped without an answer, and
releases in the queues are dropped, as the leases they belong to end with the
reset. The traffic reset lasts 15 cycles after its request, and every slice is
reset at its first edge, so no slice is ever reset alone. The ports stay not
ready until every slice has ended its sweep and has four pages. At the first
edge at which ready is high again, a request is taken into an empty port
register and, with every queue empty, is answered 7 cycles later.

An APB reset alone leaves the queues, the storage and traffic running.

A BIST start closes the ports, as in release 1.1. The run waits until every
accepted request has been answered and every accepted release has left the top.
The allocation side reports idle once every ``alloc_req_ready`` is low and
every ingress port register, request queue, tag FIFO and response storage is
empty. The release side reports its own idle once every ``rel_ready`` is low
and every release port register and release queue is empty. The BIST sequencer
starts the slices' runs only when both sides report idle, so no release leaves
the top once a run has begun, and the releases accepted before the ports closed
are applied before the run. Waiting for the allocation side alone, as release
1.1 does, would let up to 32 releases a home (three in each queue and one in
each port register) reach a slice during the March run. The run's closing
traffic reset empties every queue as a core reset does. It ends every lease as
well, so egress still drops the cells it holds, and the first access after the
run is as after a core reset.

No port is ready while the logic behind it is in reset: the ready register is
cleared by the traffic reset and rises only once the ports are open, and the
output is gated by the synchronized core reset one edge ahead.

Budgets
~~~~~~~

The figures below are estimates from the storage table and release 1.1's
layout. The first synthesis and the trial at global route (R54) gave 111,942
cells, 22,447 of them registers, and 16,255 um2 of the top's cells as
synthesized, 2.8 times release 1.1's. At global route the top's cells took
22,104 um2, T and every channel were full, setup stood at -424 ps and the route
overflowed by 44,812 tracks, against 444 for release 1.1. Release 2.0 at depth
3 with the structure below therefore does not fit the released outline. The
depth and the response selection are to be chosen again from that trial, and
the estimates below stand until then.

Section Structure after the trial derives the area budget and the rework.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Derivation
   * - allocation latency
     - 7 cycles, bound 9
     - the pipeline above
   * - flip-flops of the top
     - about 22,400, from 9,646
     - 14,864 added, about 2,060 removed
   * - cells as synthesized
     - about 87,000 (estimate), against the first estimate of 65,000 and the planned size of 130,000
     - 39,309 released, less about 1,300 gates of the removed FIFOs, plus the cells counted for T below
   * - area of T's cells
     - about 17,400 um2 in about 20,000 um2, 87% before the clock tree and repair (estimate)
     - the count below, with the kit's cells
   * - selection into the ``req`` and ``rls`` link registers
     - about 870 ps at SS, against 1,210 ps (estimate)
     - registered oldest set, round robin, 8-way select of the 3-entry queues' heads
   * - selection into the port response registers
     - about 900 ps at SS, against 1,210 ps (estimate)
     - registered oldest sets, 12-way candidate and 16-way port select (eight candidates, eight input registers). This path decides the 7 cycles
   * - ingress and release ready
     - about 150 ps added to the input path (estimate), against the 650 and 585 ps that the ports leave
     - the offered home selects one of eight full flags into the ready register
   * - clock power
     - the queue and response storage clocked only when written
     - every entry is written through a clock gate behind ``bmu_icg``. At the full rate 16 of the 384 queue entries are written in a cycle, so the tree clocks about 2,000 added flip-flops (pointers, counters, port registers, age matrices) and about 480 clock gates in every cycle
   * - static IR drop of the top
     - about 1.60% (estimate), share 1.6%
     - 1.336% released, scaled by the top's own power from about 20 to about 24 mW. Ungated, the 12,900 storage flip-flops would add about 6 mW at T
   * - scan chains of the top
     - 16 chains, top segments from 595 to 655 flip-flops to about 1,400, chains from 1,859 to 1,919 to about 2,670
     - the added flip-flops join the 16 chains, which stay balanced, and the lockup latches and shift groups stay as released
   * - static IR drop of the top in shift
     - about 0.7% (estimate), share 2.0%
     - 0.467% released at 29,900 scan flip-flops in the block, now about 42,700, more where the queues crowd T
   * - flip-flops at one shift edge
     - group 0 about 27,500, from 14,702; groups 1 to 3 5,056 each, as released
     - group 0's scan clock shifts the top's flip-flops with those of slices 0 and 1
   * - rate
     - 6.4 G cells/s each way in the window after random traffic; about 7.2 to 7.3 requests a cycle under uniform random traffic (estimate)
     - eight requests and eight releases a cycle while each port sends to the homes in turn, as in the window, and every home's backlog plus its ripple fits its queues (see Queue depth); the random figure is the cycle model's at depth 3

The top's drop equals its share, which makes it the main risk among these
budgets. The top's grid is therefore analysed on the trial placement, with the
storage's activity, before the depth is accepted, and a drop above 1.6% there
counts against depth 3 as T's density does.

Group 0's load at one shift edge almost doubles. It is judged against the
shift limit of 2.0% by the drop check in shift mode. That check is static, so
it sees the shift power averaged over the period. The specification gives no
figure for the tester's peak current at one edge, so the load above is stated
for the test program and is checked against no limit.

T's cells are counted with the kit's cells: the scan flip-flop SDFHx1 at
0.3645 um2, the clock gate ICGx1 at 0.262 um2, the multiplexer cells AO222x2 at
0.175 um2 and AO22x1 at 0.131 um2, and other gates at about 0.09 um2.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - release 1.1's T, less the logic of the removed FIFOs
     -
     - about 8,250
   * - flip-flops added, net
     - 12,800
     - 4,670
   * - clock gates of the entries
     - 480
     - 130
   * - queue head reads, one AO222 a bit (64 queues of 27 bits and 64 of 21)
     - 3,072
     - 540
   * - queue counts and pointers, full flags, port register loads, storage writes and age matrices
     - about 6,000
     - 540
   * - home order and grants
     - about 5,000
     - 450
   * - response selection, counted below
     - about 21,900
     - 2,800
   * - total
     - about 49,000 added
     - about 17,400

The response selection is counted from its structure:

.. list-table::
   :header-rows: 1

   * - Part
     - Structure
     - Cells
     - Area (um2)
   * - oldest entry for each port
     - 64 slice and port pairs, each 12 entries of 11 terms from the age matrix, about 9 cells an entry
     - about 6,900
     - 600
   * - candidate selects
     - 64 pairs of 12-to-1 selects of 34 bits (page, cell, status, tag, stamp), four AO222 and an OR4 a bit
     - 10,880
     - 1,750
   * - port selects
     - 8 ports of 16-to-1 selects of 26 bits (eight candidates, eight input registers), about seven cells a bit
     - about 1,460
     - 230
   * - age comparison
     - 8 ports of 28 modular 8-bit compares, about 12 cells each
     - about 2,700
     - 240

T holds the storage beside the arbiters that it feeds: the request queues and
the response storage of each port towards that port's pins on T's south edge,
the release queues towards the release pins at the mouth of the middle
channel. At about 87% before the clock tree T is by far the densest tile of
the block. Whether it holds the queues at depth 3 is decided at the trial
placement, together with the bench's directed case of skipped issues (see
Queue depth). Depth 2 takes about 1,400 um2 off T, to about 80%, and is the
fallback if T does not place at depth 3.

Structure after the trial
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's added cells must fit in T beside release 1.1's, in about 2,900
um2 as synthesized (estimate). R54's structure added 10,537 um2. The structure
chosen for the rework, response pairs with queues of one entry, adds about
2,750 um2 (estimate). The sections above describe R54's structure until the RTL
is reworked.

Area budget
^^^^^^^^^^^

The top's logic stands in T. The channels keep their tracks for the links and
scan wires (77 to 94% of the free tracks in the two south channels and 77 to
85% in the middle channel west of T, see Channel budget), and a cell placed in
a channel takes M2 and M4 tracks from those runs. The middle channel east of T
and the north channel have more room, but they serve slices 3 and 7 and lie far
from the crossbar. The top is placed at a target density of 0.55, so T holds
about 12,180 um2 of cells before the placer moves the rest into the channels,
which is what R54 showed.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - T's rows
     - about 22,150 um2
     - 136.94 x 161.73 um between slices 4 and 0, from the floorplan's rules in section Top, without the channels above and below T
   * - cells that T holds at the top's placement density
     - about 12,180 um2
     - 0.55 of T's rows
   * - release 1.1's cells at global route
     - 8,050 um2
     - release 1.1 and the 1 GHz grade, all counted in T
   * - room for added cells at global route
     - about 4,130 um2
     - the difference
   * - growth from synthesis to global route
     - 1.41
     - 8,050 against 5,718 um2 for release 1.1 (1.36 in R54, 22,104 against 16,255)
   * - budget for release 2.0's added cells as synthesized
     - about 2,900 um2 (estimate)
     - 4,130 / 1.41

For comparison, R54 added 10,537 um2 as synthesized and about 14,050 um2 at
global route.

The budget is uncertain in both directions. T has not been routed with its
whole area at the placement density. Release 1.1 stands at about 36% of T and
overflowed by 444 tracks at global route, which detail routing cleared. If T
routes only at 0.45, the budget falls to about 1,400 um2. Release 1.1's link
repeaters in the channels are counted in T above, and each 100 um2 of its cells
that lies outside T raises the budget by about 70 um2. The growth factor moves
it by about 100 um2.

The next trial measures the budget. It first counts the area of release 1.1's
routed cells inside T's box. It then takes the chosen structure through
synthesis and global route and reports the top's cell area inside T's box and
in each channel, T's density, the overflow by layer inside T and in each
channel, and setup before repair. The structure fits if no added cell lies
outside T and the overflow stays at release 1.1's order, a few hundred tracks.
A second synthesis with the request queues one entry deeper gives a second
point, so that the two bracket T's ceiling.

Where R54's area went
^^^^^^^^^^^^^^^^^^^^^

R54's added cells are counted below from the RTL with the kit's cells (section
Budgets): a plain flip-flop at 0.2916 um2 as synthesized (6,465 um2 for 22,171
in R54), the clock gate at 0.262 um2, an and-or select at one AO22 for two
inputs, one AO222 for three and four AO222 and an OR4 for twelve, and other
gates at about 0.09 um2. Three figures that the RTL does not fix are fitted to
R54's three syntheses: 1.2 gates a term of the oldest-for-port masks, 0.75
gates a bit of an age comparison, and 25 gates a queue plus 16.5 an entry for
the counts, pointers, full flags and write enables. The count then meets
16,255, 14,925 and 12,829 um2 within 0.1%, and gives 1,329 um2 a unit of queue
depth and 526 um2 a response entry. The split between the comparisons and the
queue control is the least certain part.

.. list-table::
   :header-rows: 1

   * - Part
     - Units
     - Count
     - Area (um2, estimate)
   * - queue entries (request 4,032, release 2,880), response entries and input registers (2,952), port registers (368)
     - ``bmu_top_home_queue``, ``bmu_top_port_queues``, ``bmu_top_response_store``
     - 10,232 flip-flops
     - 2,984
   * - queue counts and pointers with their control
     - ``bmu_top_home_queue``, ``bmu_top_port_queues``
     - 768 flip-flops, 128 queues
     - 1,082
   * - stamps (6 bits in the queues, 8 in the response entries)
     - ``bmu_top_home_queue``, ``bmu_top_response_store``
     - 3,072 flip-flops
     - 896
   * - clock gates of the entries
     - ``bmu_top_home_queue``, ``bmu_top_response_store``
     - 480
     - 126
   * - queue head reads (head payload, second and next stamp)
     - ``bmu_top_home_queue``
     - 3,840 bits of three inputs
     - 672
   * - candidate selects (data 26, first and second stamp 16)
     - ``bmu_top_response_store``
     - 64 x 42 bits of twelve inputs
     - 2,124
   * - candidate against input register, next stamp
     - ``bmu_top_response_store``
     - 64 x 34 bits
     - 308
   * - oldest and second oldest entry for each port
     - ``bmu_top_response_store``
     - 16,896 mask terms
     - 1,963
   * - valid bits and age matrices with their update
     - ``bmu_top_response_store``
     - 632 flip-flops
     - 374
   * - age comparison at 16 homes and 8 ports, with counters and oldest sets
     - ``bmu_top_oldest_arbiter`` in ``bmu_top_alloc_slice``, ``bmu_top_release``, ``bmu_top_alloc_port``
     - 896 compares of 6 bits, 448 of 8, 352 flip-flops
     - 777
   * - port FIFOs and ``rsp`` FIFOs removed
     - release 1.1's ``bmu_top_port_buffer``, ``bmu_link_in``
     - 2,080 flip-flops
     - -771
   * - total added
     -
     -
     - 10,534 (10,537 synthesized)

The response side took 6,180 um2, 59% of the growth. Its candidate selects and
masks alone took 4,090 um2, more than the budget, because every entry of a
slice is offered to every port. The request and release queues with their home
arbiters took about 5,020 um2, of which about 4,000 um2 grow with the depth.
The age comparisons took less than a tenth. No depth of R54's structure fits,
since depth 1 still keeps the 6,180 um2 of the response side.

Candidate structures
^^^^^^^^^^^^^^^^^^^^

Three structures are compared, each counted in the same way.

A, R54's structure at the lowest settings synthesized, ``QUEUE_DEPTH`` 2 and
``RSP_DEPTH`` 8, with 5-bit queue stamps and 7-bit response stamps.

B, response pairs (below), with queues of two entries and R54's stamped
arbiters at homes and ports. Its variant B' keeps the release queues at one
entry.

C, response pairs with queues of one entry. A queue is then one register with a
valid bit, and its stamp has 4 bits, because at most eight entries wait for a
home.

In the response pairs, each slice has two entries at the top for each port, 64
pairs of 31 bits an entry (page 14, cell 4, status 2, tag 6, stamp 5). A home
grants a port's queue head only while that port's pair at the home's slice has
an entry that is not taken, and a queue without one is left out of the home's
age comparison. The count of taken entries includes the reservations made at
the edge but not the departures, so the port's grant stays off the home's path.
The grant reserves the entry and writes the request's tag into it, and the tag
FIFO keeps only the port, 3 bits. At the edge at which a response enters the
top (edge 6, where R54 loads the input register), it is written into the
reserved entry of the port at the head of its slice's tag FIFO, which that edge
pops. The slice answers in request order, so the head belongs to that response,
and each entry holds the port and tag of its own request. The ``rsp`` ready
register stays high once out of reset, because every response has its entry
before its request is issued. Each port chooses among the older entries of its
eight pairs, oldest first with round robin among equals, as R54 does. At most
16 responses are stored for a port, so 5-bit stamps compared modulo 32 are
exact, and every response is presented within 16 cycles of entering the top.
Latency without contention stays 7 cycles.

Two entries a pair are enough in the window. An entry is taken from the grant
to the port's grant, 4 cycles to the top, one to the port register and up to
seven of waiting, and is seen free one cycle later, 13 cycles in all. A port's
requests to one home are issued 8 cycles apart, so a reservation never holds a
grant back there. Placed at its port's select, each pair is written by its
slice's response and tag wires, and each queue, placed at its home's select, is
written by its port register. That is release 1.1's wiring pattern, each port's
data fanned out to eight homes and each slice's to eight ports, in place of
R54's 64 candidate buses of 34 bits.

Order kept per home and per port instead of per entry was also counted, as a
FIFO of the arrival sets (one 8-bit mask for each edge with arrivals) behind a
head mask that the grants clear. It costs the same as the stamps within 1%
(2,749 against 2,745 um2 for C) and is not a saving, though it takes the
comparisons off the grant path. A buffer shared by all homes at each port was
not counted further. To hold a home's wait of ``W`` cycles in the window it
needs ``W`` entries a port, against ``ceil(W/8)`` in each queue, and its issue
needs a select for every port and home.

.. list-table::
   :header-rows: 1

   * - Part (um2 as synthesized, estimate)
     - A
     - B
     - B'
     - C
   * - request queues with control, clock gates and head reads
     - 1,688
     - 1,688
     - 1,688
     - 776
   * - release queues, the same
     - 1,414
     - 1,414
     - 664
     - 664
   * - home arbiters
     - 410
     - 410
     - 377
     - 344
   * - port registers
     - 107
     - 107
     - 107
     - 107
   * - response side, R54's store (A) or 128 entries of pairs with reservations, clock gates and reads (B, C)
     - 3,664
     - 1,720
     - 1,720
     - 1,720
   * - tag FIFOs narrowed to the port
     -
     - -297
     - -297
     - -297
   * - port arbiters
     - 270
     - 205
     - 205
     - 205
   * - FIFOs removed
     - -771
     - -771
     - -771
     - -771
   * - added cells as synthesized
     - about 6,800 (7,111 measured with 6- and 8-bit stamps)
     - about 4,470
     - about 3,690
     - about 2,750
   * - flip-flops added
     - about 7,800
     - about 8,470
     - about 6,930
     - about 5,000
   * - at global route (x 1.41)
     - about 9,600
     - about 6,300
     - about 5,200
     - about 3,880
   * - T's rows taken at global route, with release 1.1's cells
     - 80%
     - 65%
     - 60%
     - 54%
   * - against the budget of about 2,900
     - 3,900 over
     - 1,570 over
     - 790 over
     - 150 under

C's queue control is taken at the rate fitted to R54. Counted directly for a
one-entry queue it is about 180 um2 less on each side, which the figures above
do not take.

The rate with each depth was taken from a cycle model of the request side,
written from the rules of section Queue depth and run from 100 random starts,
with skips forced on the fullest home at the window's start. It reproduces the
mean backlog of 5.8 and the largest of 22 that section Queue depth gives at
depth 3, but passes about two more skips than the figures of that section, so
only the differences between depths are taken from it. It has no response side.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Windows of 8,000 without forced skips
     - Most skips that every start passed
     - Windows failed with 8 skips
     - Requests a cycle under random traffic
     - Mean and largest backlog after random traffic
   * - 1
     - 100 of 100
     - 4
     - 81 of 100
     - 5.70 to 6.03
     - 2.3 and 9
   * - 2
     - 100 of 100
     - 6
     - 14 of 100
     - 6.61 to 7.20
     - 4.1 and 16
   * - 3
     - 100 of 100
     - 7
     - 2 of 100
     - 7.01 to 7.59
     - 5.8 and 22

Release 1.1's port FIFOs take 4.83 to 5.20 requests a cycle in the same model.

.. list-table::
   :header-rows: 1

   * - Case of the *Design review*
     - A
     - B and B'
     - C
   * - V-1, a late slice's responses
     - not covered, since 8 entries fall short of the 12 that a wait of 7 and a slack of 5 need, and a slice whose responses wait more than 3 cycles drops ready in the window
     - covered by oldest first at the ports, and a waiting response can no longer stop its slice
     - as B
   * - V-2, the goals after random traffic
     - depth 2, room for a backlog of 9
     - room for 9 (B), for 9 at requests and 1 at releases (B')
     - room for 1, and 8,000 of 8,000 from every start without forced skips
   * - V-3 and W-13, port and tag of each response
     - as R54
     - each entry holds the port and tag of its own request, bound at the edge of entry, and the response store model is rewritten for pairs
     - as B
   * - W-3, margin against skipped issues
     - as section Queue depth at depth 2
     - about two skips more than C at the request side, and the response side causes no skips
     - the slice's four skips counted from the last drain and nothing at the top, and the response side causes no skips
   * - W-4, the throttled walk
     - as section Queue depth
     - the bound ``backlog + 7 <= 8 x QUEUE_DEPTH`` stands
     - as B, with a mean backlog of 2.3
   * - W-5, one port's backlog in a slice's storage
     - stops the slice for every port, for up to 64 cycles at 8 entries
     - stops only that port's requests to that home, after two responses
     - as B

Choice
^^^^^^

C is chosen for the rework. It is the only structure found within the budget,
about 2,750 um2 against about 2,900, and at global route it brings T to about
54% of its rows, just under the placement density. It keeps the latency of 7
cycles, the oldest-first order at homes and ports on which V-1 and V-2 rest,
and its window takes 8,000 of 8,000 from every start in the cycle model. Its
response pairs remove the 4,090 um2 of selects and masks, stop the response
side from ever stalling a slice, and bound a response's wait at 16 cycles.

C pays in margin and in rate. At one entry the top holds no margin against
skipped issues, which is then the four of the slice's ``req`` receive buffer,
counted from the last drain. A fifth skip fails 14 of 100 windows in the model,
and in V-1 a slice whose stash ran empty skipped four. With the response side
no longer dropping ready, the remaining causes are the stash and the
``cls_out`` link. Under uniform random traffic the rate falls to about 5.7 to
6.0 requests a cycle (estimate), above release 1.1's 4.8 to 5.2 in the same
model, and the interface's figure of 7.20 to 7.33 must be restated. Its margin
against the budget, about 150 um2, is smaller than the estimate's own error.

``QUEUE_DEPTH`` becomes a parameter of each side, so that the trial can set the
request side to two entries (B') if T's measured ceiling allows, about 790 um2
more than the budget. If the bench's count of skips between drains exceeds
four, no structure found both fits the budget and keeps the goals. The smallest
shortfall is then B', about 790 um2 as synthesized and 1,100 um2 at global
route, 5% of T's rows. If the trial puts T's ceiling near 0.45, C itself is
about 1,400 um2 over. Closing either gap needs a larger T or a lower goal, and
both are limits of the specification, which this section leaves as they are.

The rework changes sections Queues and storage, Queue depth, Response storage,
Arbitration, Port ready and Budgets above, the response store model, and in
*Interface of PAHRUMP-BMU*, section Release 2.0, the queue of 3 entries, the 12
shared entries, the stop of 96 cycles and the random rate.

.. list-table::
   :header-rows: 1

   * - Open question
     - Measured by
   * - T's routable ceiling and the share of release 1.1's cells outside T
     - the next trial at global route, with the request queues at one and at two entries
   * - skipped issues of each slice between drains
     - the bench's ``contention`` run, with the directed case of a home at the brink with ``k`` skips (W-3)
   * - rate under random traffic with the response pairs
     - the bench's ``alloc_per_cycle_random``; the cycle model has no response side
   * - binding at entry and the reservations
     - a response store model rewritten for pairs, with mutants that bind from a later head, skip a reservation, and release an entry early

Models
~~~~~~

The queues at the ingress and release ports change no protocol model. A queue
keeps a port's order to one home, and the slices receive the same messages as
in release 1.1. The flow control of the response storage, with entries removed
out of order against the link's slack, and the binding of each response to its
port and tag are checked in the response store model (see Protocol models), at
a slack of 2 and a storage of 3. The bypass from the input register to a port,
the design's slack of 5, the storage size of 12 and the queues' throughput lie
outside that model and are left to the bench.
