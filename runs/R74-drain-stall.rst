R74: the rate after a drain, when one slice stalls again
========================================================

*Interface of PAHRUMP-BMU*, section Sustained rate, said that once every
accepted request has been answered and every release taken, the ports start in
step and the block takes eight requests and eight releases a cycle again. The
bench's ``contention`` run checks this with the hot-queue workload, in which a
port's home follows the clock edge, so a refused port skips a home and comes
back into step by itself. A port that sends to the homes in turn over its own
transfers slips instead, and stays out of step.

The case
--------

The bench patch of release 1.3 (``eco/count_tb.patch``, a12f101) adds the
``drain_stall`` run, which takes these steps from power-up:

#. 900 requests of 31 copies, each closing its page, to random queues. Their
   27,900 copies are held and are the releases sent below.
#. 400 cycles of full-rate random requests of one copy that close their
   pages, to random queues of every home, with releases to random homes. Then
   the pattern of step 5 for 400 cycles and a window of 1,000 cycles, which is
   printed.
#. A drain: every accepted request answered, every release taken.
#. Queue ``i`` of each home ``h`` (16 queues a home) brought to cell
   ``(i + h) mod 16`` with requests of one copy, from the reference model's
   next cell. A queue at that cell or past it is left as it is. Then 100 idle
   cycles.
#. From one edge on, port ``p`` sends its ``e``-th request to home
   ``(p + e) mod 8``, queue ``(5 x floor(e / 8) + p) mod 16`` of that home, one
   copy, no close, and its ``e``-th release of a held cell of that home, the
   home's banks in turn, with ``e`` counted over the port's own transfers.
   After 100 cycles a window of 1,000 cycles must take 8,000 requests and 8,000
   releases.

A release that finds no held cell of its home fails the run, so the case
stays legal. The seed (``+seed=N``) sets the random choices of steps 1 and 2.
The sign-off command takes at most twelve bench runs, and the release's run
list holds twelve, so the run is not among them. ``make drain-stall`` runs it
from starts 1 to 200 on the bench that has the RTL's internal checks bound in
(``tests/checks/checks.mk``), for release 1.3 at 800 MHz and at 1.0 ns and for
release 2.0, whose bench patch ``voq/tb.patch`` carries the run as well.
``tests/checks/drain_stall.py`` judges the logs. A start passes on BENCH PASS
and misses when its only failure is the window after the drain. Any other
failure, a bound check that fires, or a log that is missing or ends otherwise
fails the target. A release with a row ``own:drain_stall:NAME`` in
``signoff/pending`` must miss at one start at least, and a release without one
must pass at every start.

Results
-------

``make drain-stall`` at a12f101, eight runs side by side, 2 min 10 s on the
bound-check builds that were already made, exit code 0::

    miss  bmu_count start 57: before the drain 5311 requests and 8000 releases, after it 5318 requests and 8000 releases
    miss  bmu_count start 119: before the drain 5313 requests and 8000 releases, after it 5312 requests and 8000 releases
    miss  bmu_count start 123: before the drain 5327 requests and 8000 releases, after it 5816 requests and 8000 releases
    miss  bmu_count start 137: before the drain 5360 requests and 8000 releases, after it 5839 requests and 8000 releases
    miss  bmu_count start 140: before the drain 5314 requests and 8000 releases, after it 5313 requests and 8000 releases
    bmu_count: 195 of 200 starts pass, 5 miss the window after the drain, 0 fail otherwise
    bmu_1ghz_count: 195 of 200 starts pass, 5 miss the window after the drain, 0 fail otherwise
    bmu_voq: 200 of 200 starts pass, 0 miss the window after the drain, 0 fail otherwise

.. list-table::
   :header-rows: 1

   * - Release
     - Starts that pass
     - Window after the drain at the misses (requests a cycle)
     - Window before the drain
   * - 1.3, 800 MHz
     - 195 of 200
     - 5.31 to 5.84 at starts 57, 119, 123, 137 and 140; releases 8.00
     - 5.31 to 5.98 at 142 starts, 6.22 to 7.75 at 57 and 8.00 at one; releases 8.00 at every start
   * - 1.3, 1 GHz grade at 1.0 ns
     - 195 of 200, the same starts and figures
     - as at 800 MHz
     - as at 800 MHz
   * - 2.0 (RTL only)
     - 200 of 200
     - none
     - 8.00 requests and 8.00 releases at every start

Before the drain release 1.3 takes fewer than eight requests a cycle at 199 of
200 starts, as the interface allows for ports that are out of step. No internal check fired
in any run. The 1 GHz grade's RTL is the 800 MHz one and the case counts
cycles, so its figures are the same.

Cause
-----

A probe outside the repository, bound to each slice's ports of the 800 MHz
build, printed the cycles in which a valid met a low ready. At start 57 the
first stall after step 5 began is slice 6's close output link, not ready for
one cycle 18 cycles after the pattern started. From then on slice 6's ``rsp``
link is not ready for 3 cycles and its ``req`` link for 2 in every 24, for the
rest of the window. At start 119 the first stall is slice 5's close output
link. At starts 123, 137 and 140 the first stall at a slice's ports is an
``rsp`` link (slices 7, 5 and 1), and the skip inside the slice that came
before it was not probed. In each case one slice falls behind, its responses
meet other slices' at the same ports, the top's ``rsp`` FIFO of that slice
holds its responses to every other port behind the busy one, and its ports,
which send over their own transfers, stay out of step. This is the
head-of-line blocking that release 2.0 removes (*Specification of
PAHRUMP-BMU*, section Release 2.0).

The documents now say that a drain restores the peak only until one slice
stalls again (*Interface of PAHRUMP-BMU*, section Sustained rate; *Release
notes*, section Known weaknesses and limits). ``signoff/pending`` lists the
misses of release 1.3 at both grades as the project's own rows. CI runs the
800 MHz run.

Failure tests of the verdict
----------------------------

``tests/checks/drain_stall.py`` was run on bad inputs by hand:

* release 2.0's logs as if listed: ``FAIL  bmu_voq misses at no start, and its
  row in signoff/pending is out of date``, exit code 1;
* release 1.3's logs as if not listed: ``FAIL  bmu_count misses the window
  after the drain and has no row in signoff/pending``, exit code 1;
* release 2.0's logs with start 7's log cut short, start 9's removed and start
  11's BENCH PASS replaced by a planted failure: three ``fail`` lines (neither
  BENCH PASS nor a bench failure, no log, the planted failure), exit code 1.

Other runs of the same change
-----------------------------

Before a12f101 was committed, the same run from starts 1 to 200 on builds
outside the repository, without the bound checks, gave the same five misses
for release 1.3 and 200 passes for release 2.0. At a12f101 ``signoff run
signoff/bmu_count.toml --only lock,design,bench`` gave ``SIGNOFF PARTIAL
bmu_count (not signed off): 3 passed``, and the twelve bench runs passed with
the patched bench. Release 2.0's ``contention`` run on the rebased bench, with
the checks bound in, still fails as its row in ``signoff/pending`` says::

    start 9, window after the drain: 8000 requests and 7089 releases in 1000 cycles
    BENCH FAIL cycle 54814: start 9: window after the drain took 8.00 requests and 7.09 releases a cycle, expected 8

Not run
-------

Releases 1.0 to 1.2, whose benches are locked or patched without the run, and
the event-driven simulator. The probe above is not part of the repository.
Starts beyond 200 were not run.
