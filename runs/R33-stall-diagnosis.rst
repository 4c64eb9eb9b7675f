R33: the request rate after saturating random traffic
=====================================================

The bench run ``window_after_random`` repeats the finding of R26. It sends the
contention run's full-rate random traffic (every port to 32 queues of all
homes, 400 cycles) and, with no drain, the 24-queue workload: 300 cycles of
requests, 100 more with workload releases, then a window of 1,000 cycles. In
the workload port ``p`` sends to home ``(p + edge) mod 8``, so the window must
take eight requests and eight releases a cycle (*Interface of PAHRUMP-BMU*,
sections Sustained rate and Release). On the RTL of 4d2a592 it fails in
0.2 s::

    window after random traffic: 6400 requests and 6400 releases in 1000 cycles
    BENCH FAIL cycle 3107: window after random traffic took 6.40 requests and 6.40 releases a cycle, expected 8

It ran with ``+test=window_after_random`` on the bench built as in the bench
makefile. How the specification and the bench of release 1.1 take the finding
is told at the end of this record.

Cause
-----

No slice is the limit. In the window every slice issues each request that
reaches it in the cycle it arrives, with its ``rsp`` and ``cls_out`` links
ready, the page-supply condition true and 5 to 8 pages in every stash. The
requests are lost in the top's request crossbar, and the releases in the
release crossbar, which is built the same way (two-entry port buffers and a
round-robin arbiter for each slice).

The heads of the port buffers form a permutation of the homes only while every
buffer holds requests of the same age. The random traffic leaves buffers with
backlogs of different depth. A port whose head is one edge older than its
neighbour's presents a home that another port presents too, the slice's
arbiter serves one of them, and the other port's buffer fills and its ready
falls. The bench holds the request that was not taken, aimed at the home of
the edge it was made for, so the offset survives into the next requests. The
offered load equals the crossbar's capacity, so no cycle is left in which a
backlog could drain. The ports settle in an orbit that repeats every five
cycles, shifted by one home: each odd port loses two cycles in five and the
even ports none, 8 stalls in 5 cycles, 1,600 in 1,000. Releases fall into
the same orbit.

The drain that the contention run does first is no cure. With 20 idle cycles
between the random traffic and the workload, the window again took 6,400.
There the workload's first cycles open a page on each of the 24 hot queues of
every home at one a cycle. The stashes held 5 to 8 pages and are refilled
after a loop of about four cycles, so the page-supply stall of the request
pipeline (*Specification of PAHRUMP-BMU*, section Pipelines, Allocation)
stopped slice 0 for one cycle and slice 6 for three with its stash empty.
Each skipped issue moves that slice's responses by a cycle, so two slices
answer one port in one cycle. The port's round-robin response arbiter then
served the in-phase slices one by one ahead of slice 6, whose response for
port 3 waited seven cycles until its ``rsp`` link dropped ready. The request
side then fell into the same orbit. The contention run itself passes at seed
1 and at seeds 2 to 5 and 7, and fails at seeds 6 and 8 with 3,609 requests in
its window and releases held by ready.

Verdict
-------

The design behaves as specified. Each stage does what the plan and the
interface give: a port is held back behind its oldest request, one request a
slice and one response a port are served a cycle in round-robin order, and a
slice waits for a sure page. No resource stays exhausted in the window. The
figure of eight a cycle holds for the rotating pattern when it reaches the
crossbar as a permutation, that is from port buffers of equal age. At full
load the pattern also has a second stable state, at 6.4 a cycle. Even a
requester that re-aims a held request in every cycle, so that the ports show
a permutation at every edge, got only 6.0 a cycle, because the older requests
in the buffers still meet. No change of ECO size restores eight a cycle from
any start. That would need spare capacity in the crossbars (two grants a
slice in a cycle, or a queue for each slice at each port), an architectural
change that the specification does not ask for.

After such traffic the block takes 6.4 requests and 6.4 releases a cycle
(5.12 G cells/s each) for as long as every port offers a request and a
release in every cycle. It held for 5,000 cycles. Two idle cycles on every
port, with the queues open and nothing drained, end it, and the next window
takes 8,000 of each. One idle cycle does not. The section Sustained rate
should say that the rate holds once the ports have been idle for two cycles
with the load's queues open. A test of the rate after random traffic then
idles every port for two cycles before its window and checks 8,000 requests
and 8,000 releases. The window straight after the traffic can only be
recorded as a figure.

Trace
-----

Port heads at the crossbar in the locked window (seed 1), one row a cycle.
Each column is a port, 0 to 7, with the home of its head and of its tail
after the slash. ``*`` marks a head taken in that cycle and ``x`` a port whose
ready is low at the next edge. The last columns name the homes that two heads
ask for and those that none asks for::

    2307  3*    3/4x  5*    4*    7*    0     1*    0/2*x  twice 0,3  idle 2,6
    2308  4*    3/4*x 6*    5*    0*    0/1x  2*    2      twice 0,2  idle 1,7
    2309  5*    4*    7*    0     1*    0/1*x 3*    2/3*x  twice 0    idle 6
    2310  6*    5*    0*    0/1x  2*    1*    4*    3*     twice 0    idle 7
    2311  7*    0     1*    0/1*x 3*    2*    5*    5      twice 0,5  idle 4,6
    2312  0*    0/1x  2*    1*    4*    5     6*    5/7*x  twice 0,5  idle 3,7

The slices in the same cycles. The bit vectors have slice 7 on the left, and
the stash counts start at slice 0. The slices issue exactly what arrives, and
every link and the page-supply condition are ready::

    2307 issue 11111011 reqv 11111011 rsp_rdy 11111111 cls_rdy 11111111 sure 11111111 stash 5 8 5 5 6 8 6 7
    2308 issue 01111101 reqv 01111101 rsp_rdy 11111111 cls_rdy 11111111 sure 11111111 stash 6 8 5 5 6 8 6 7
    2309 issue 10111011 reqv 10111011 rsp_rdy 11111111 cls_rdy 11111111 sure 11111111 stash 7 8 5 5 6 8 6 7

The start after 20 idle cycles. Slice 6 stops on its stash, and its response
for port 3 waits behind the in-phase slices until its link drops ready::

    1741 issue 10111111 reqv 11111111 rsp_rdy 11111111 sure 10111111 stash 2 2 2 4 2 5 1 3
    1742 issue 10111111 reqv 11111111 rsp_rdy 11111111 sure 10111111 stash 3 3 3 5 2 4 0 3
    1743 issue 10111111 reqv 11111111 rsp_rdy 11111111 sure 10111111 stash 4 3 3 5 2 4 0 3
    1747 slice 6: tags 8, rsp count 1, head for port 3 not taken (slice 0 taken for port 3)
    1748 slice 6: tags 9, rsp count 2, head for port 3 not taken (slice 1 taken for port 3)
    1752 issue 10111111 reqv 11111111 rsp_rdy 10111111 sure 11111111 stash 4 7 6 6 6 5 4 7
    1753 slice 6: tags 14, rsp count 7, head for port 3 taken

Rates
-----

.. list-table::
   :header-rows: 1

   * - Bench run, window of 1,000 cycles unless given
     - Requests
     - Releases
   * - ``window_after_random``, seeds 1, 2, 4 and 5
     - 6,400
     - 6,400
   * - ``window_after_random``, seed 3
     - 6,380
     - 6,400
   * - the same, seed 1, a further 4,000 cycles
     - 25,600
     - 25,600
   * - the same, then 1 idle cycle and the window again
     - 6,400
     - 6,400
   * - the same, then 2, 3 or 4 idle cycles and the window again
     - 8,000
     - 8,000
   * - 20 idle cycles between the random traffic and the workload
     - 6,400
     - 6,400
   * - held requests and releases re-aimed in every cycle
     - 6,000
     - 6,000
   * - ``contention``, seeds 1 to 5 and 7
     - 8,000
     - 8,000
   * - ``contention``, seed 6
     - 3,609
     - 6,537
   * - ``contention``, seed 8
     - 3,609
     - 6,748

The twelve runs of the bench list pass on the bench with the new run. The
variants of the table ran on a copy of the bench that holds the trace, the
idle cycles and the re-aiming, outside the project.

Not checked
-----------

The event-driven simulator and the netlists were not run. Seeds of the new run
beyond 5 were not tried. The orbit was traced at seed 1 only, and the lower
rate of the contention run at seeds 6 and 8 was not traced. It points at the
response crossbar and stays open. Traffic that does not rotate over the homes
in step with the edge was not tried, so it is not known whether real ingress
patterns meet the second state. No RTL change was prototyped.

The contention run at seeds 6 and 8
-----------------------------------

The hot-queue window of the ``contention`` run takes 3,609 requests at both
seeds, and the run fails on releases held by ready. The cause is neither the
orbit above nor a fault of a slice. It starts with a stash that runs dry while
the hot queues open their pages, and it ends in a second stable state of the
crossbars, at 3.6 requests a cycle.

After the random traffic and its drain, the workload's first cycles open a
page on each of the 24 hot queues of every home. At seed 6 the stash of slice
7 is empty at edge 2538 and the slice skips four issues (edges 2537 to 2540).
Its responses then come four cycles late, so its response for port 1 meets the
response of the slice in step with port 1 in every cycle. The port's arbiter
serves the slices in step, 3, 4, 5 and 6, ahead of slice 7, which waits from
edge 2544 to 2548. The top's ``rsp`` buffer of slice 7 reaches five entries,
its ready falls, the slice stops issuing, its ``req`` link fills, and every
port in turn comes to a head for home 7 and is held behind it. At seed 8 slice
4 skips two issues (edges 2536 and 2537) and then loses six grants for port 7
(edges 2541 to 2546).

Edges of seed 6. Bit vectors have slice 7 on the left. ``heads`` gives the
home of each port's head and ``grants`` the slice that each port takes, port 0
on the left. ``buf7`` counts the top's ``rsp`` buffer of slice 7::

    2537 ready 11111111 heads 01234567 issue 01111111 sure 01111111 rsp_link 11111111 taken 11111111 grants 34567012 buf7 1
    2538 ready 11111111 heads 12345670 issue 01111111 sure 01111111 rsp_link 11111111 taken 11111111 grants 45670123 buf7 1
    2540 ready 11111111 heads 34567012 issue 01111111 sure 01111111 rsp_link 11111111 taken 01111111 grants 6.012345 buf7 0
    2544 ready 11111111 heads 70123456 issue 11111111 sure 11111111 rsp_link 11111111 taken 01111111 grants 23456.01 buf7 1
    2545 ready 11111111 heads 01234567 issue 11111111 sure 11111111 rsp_link 11111111 taken 01111111 grants 3456.012 buf7 2
    2546 ready 11111111 heads 12345670 issue 11111111 sure 11111111 rsp_link 11111111 taken 01111111 grants 456.0123 buf7 3
    2547 ready 11111111 heads 23456701 issue 11111111 sure 11111111 rsp_link 11111111 taken 01111111 grants 56.01234 buf7 4
    2548 ready 11111111 heads 34567012 issue 11111111 sure 11111111 rsp_link 11111111 taken 11111111 grants 67012345 buf7 5
    2549 ready 11111111 heads 45670123 issue 01111111 sure 11111111 rsp_link 01111111 taken 11111111 grants 70123456 buf7 5
    2551 ready 11111111 heads 67012345 issue 01111111 req_link 01111111 rsp_link 01111111 buf7 5
    2552 ready 11111101 heads 77123456 issue 01111111 req_link 01111111 rsp_link 01111111 buf7 4
    2555 ready 00111100 heads 77456777 issue 11111100 req_link 01111111 rsp_link 11111111 buf7 1
    2558 ready 00000100 heads 77777777 issue 11100000 req_link 01111111 rsp_link 11111111 buf7 1

The block does not come back from there. Slice 7 drains the pile-up at one
request a cycle, and the ports leave it one by one and out of step. The slice
keeps its backlog, so its responses keep trailing those of the other slices
and keep losing the port arbiters to them. The rotation repeats every 145
cycles with 527 issues (3.63 a cycle). In the window the ``rsp`` ready of slice
7 is low for 426 cycles, its ``req`` link for 404, and in 126 cycles every port
has its head on home 7, while no other slice has a link low or a stash stall.
A stretch from the window, with the response of slice 7 for port 1 waiting
behind slices 4, 5 and 6::

    2943 ready 00000010 heads 77777777 issue 01100000 req_link 01111111 rsp_link 01111111 taken 10011010 grants .134.7.. buf7 3
    2944 ready 00000000 heads 77777777 issue 11000000 req_link 01111111 rsp_link 11111111 taken 10110100 grants .2457... buf7 2
    2945 ready 00000000 heads 77777777 issue 10000000 req_link 01111111 rsp_link 11111111 taken 01110000 grants .456.... buf7 1
    2947 ready 00000000 heads 77777777 issue 10000000 req_link 01111111 rsp_link 11111111 taken 01000000 grants .6...... buf7 2
    2948 ready 00000000 heads 77777777 issue 10000000 req_link 01111111 rsp_link 11111111 taken 10000000 grants .7...... buf7 3

The releases held by ready follow from the request side. The egress releases
up to eight cells a cycle from about 3.6 carved, so it runs short of cells, and
those left for a home sit in a few pages. At edge 3396 the cells of home 7 lie
in banks 4 to 7 only (4, 71, 12 and 32 cells, banks 0 to 3 empty). The
workload's egress then falls through to bank 4 in five edges of eight, bank 4
takes distinct pages at one update in three cycles, its queue fills, and the ``rls`` ready of
slice 7 falls::

    3396 home 7 cells by bank 0 0 0 0 4 71 12 32, slice 7 release for bank 4, bank_full 00010000
    3397 rel_ready 11111111 rls_ready 01111111
    3401 rel_ready 11111000 rls_ready 01111111

Verdict
~~~~~~~

The design behaves as specified. Every step of the chain is one that the
documents give: the issue waits for a sure page and for ``rsp`` ready
(*Specification of PAHRUMP-BMU*, section Pipelines, Allocation), the top's
``rsp`` receiver keeps a slack of 5 of its 8 entries (section Links between a
slice and the top), responses from several slices to one port are presented
one a cycle in round-robin order, and a port whose oldest request waits for
its slice holds back its later requests (*Interface of PAHRUMP-BMU*, sections
Sustained rate and Requests that meet on one resource). The round robin bounds
the wait of a late response to seven cycles, which is more than the three
entries that the slack leaves, so a slice that falls behind by a few cycles is
stopped by its own responses. Eight requests a cycle hold only while the ports
present a permutation of the homes, and eight releases a cycle only while the
releases spread over the banks. Neither holds once the first request is held.
No RTL line departs from the documents. A deeper ``rsp`` buffer at the top, or
a response arbiter that favours the fullest buffer, might keep a late slice
from being stopped, but either is an architectural change in the top, and
neither was tried.

The bench is at fault in where its window starts. In this state the block
takes 3.61 requests a cycle (2.89 G cells/s) for as long as every port offers
in every cycle, and releases at 6.5 to 6.7 a cycle. Two or eight idle cycles on
every port do not restore eight a cycle. Thirty-two idle cycles, or a drain until every
request is answered, bring requests back to 8,000 in the next window, while
releases stay lower (6,400 with 1,600 held at seed 6). A drain after the
300 cycles that open the hot queues' pages, before the releases start, gives
8,000 requests and 8,000 releases with no stall at seeds 1, 3, 6 and 8. A test
of the hot-queue rate should drain there and check both counts. The window as
it stands can only record 3,609 requests as a figure at seeds 6 and 8, and
stays a listed miss.

.. list-table::
   :header-rows: 1

   * - ``contention`` window, 1,000 cycles
     - Requests
     - Releases
     - Requests held
     - Releases held
   * - seeds 1 to 5 and 7
     - 8,000
     - 8,000
     - 0
     - 0
   * - seed 6, slice 7 behind
     - 3,609
     - 6,537
     - 4,391
     - 1,295
   * - seed 8, slice 4 behind
     - 3,609
     - 6,748
     - 4,391
     - 687
   * - seed 6, 2 idle cycles after the window, then a window
     - 3,642
     - 3,886
     - 4,358
     - 931
   * - seed 8, the same
     - 5,988
     - 6,007
     - 2,012
     - 66
   * - seed 6, 8 idle cycles, then a window
     - 3,631
     - 3,839
     - 4,369
     - 533
   * - seed 6, 32 idle cycles, then a window
     - 8,000
     - 6,400
     - 0
     - 1,600
   * - seed 8, 32 idle cycles, then a window
     - 8,000
     - 6,523
     - 0
     - 1,422
   * - seeds 1, 3, 6 and 8, drained after the pages open
     - 8,000
     - 8,000
     - 0
     - 0

The traces and the idle and drain variants ran on copies of the bench outside
the project, built with the simulator as in the bench makefile. With the
current bench, seed 1 goes on to ``window_after_random`` and passes, and seed 7
passes the contention window but takes 6,337 requests in the window after
random traffic, below that run's floor of 6.4 a cycle. With the drain in the
contention run, seed 8 takes 6,392 there. So 6.4 a cycle is not a floor for
that window either.

Not checked
~~~~~~~~~~~

The event-driven simulator and the netlists were not run, nor seeds beyond 8.
The drain before the hot-queue window was tried at seeds 1, 3, 6 and 8 only,
so it is not known to give eight a cycle at every seed.

Specification and bench of release 1.1
--------------------------------------

Both states are the crossbars' behaviour under a full load and not a fault of
a unit, and restoring eight a cycle from any start needs spare crossbar
capacity, an architectural change left to a later release. The section
Sustained rate of *Interface of PAHRUMP-BMU* now states the condition for the
peak (the ports' oldest requests name eight homes), the two states that the
bench has seen (6.4 and 3.6 a cycle), that the rate is not guaranteed in them,
and that the peak returns once every accepted request has been answered and
every release taken.

The release's bench patch checks exactly that. Its ``contention`` run drains
the requests after the hot queues' pages are open and checks 8,000 requests
in its window, and then runs ``window_after_random``, which records the window
straight after the random traffic, drains requests and releases, and checks
8,000 of each. ``contention_unaligned`` keeps the undrained sequence. It is not
in the bench list, since the specification gives no rate for it, and it still
fails at seeds 6 and 8 as above. On the patched RTL of release 1.1:

.. list-table::
   :header-rows: 1

   * - seed of ``contention``
     - window after random traffic
     - window after the drain
     - verdict
   * - 1 to 7
     - 6,400 and 6,400
     - 8,000 and 8,000
     - pass
   * - 8
     - 6,392 and 6,400
     - 8,000 and 8,000
     - pass

A first rewording of the test checked four fifths of the peak without a drain
and eight after two idle cycles. Seed 7 took 6,337 requests in that window, and
idle cycles do not end the state of 3.6 a cycle, so that version was dropped
before it landed. The bench figures above come from the bench of the release's
patch built with the simulator outside the sign-off command, before the rework
that took its last references inside the design out.
