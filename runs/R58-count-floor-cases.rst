R58: surplus releases that drive a page's count to its floor
=============================================================

Each release takes one from the 10-bit signed count of the page-state word
(*Specification of PAHRUMP-BMU*, section Page-state word). In release 1.1 the
count wraps from -512 to +511 when a faulty egress sends hundreds of surplus
releases of one page, so the page comes back into circulation and the surplus
goes uncounted. Release 1.3's slice patch ``eco/count.patch`` (2139776) holds
the count at -512. The bench patch ``eco/count_tb.patch`` (053d2d3) adds two
directed cases to the end of the ``cases`` run. It applies to release 1.1's
patched bench in ``build/eco/src/tb``. Each case can also be started alone
with ``+test=surplus_after_close`` or ``+test=surplus_before_close``, which
are not among the twelve runs.

The cases
---------

In the first case a queue of home 2 opens page P at cell 0 with one copy, and
ports 0 to 3 each release P cell 0 once. A queue of home 5 opens page U on
another home, and U cell 5, which is never carved, is released once. Both
queues are then closed at cell 1, so each close update carries 2 copies and
2 cells, and ``ERR_RELEASE`` of each page's home must read 1. Then 1,100
releases of each page follow, cells 0 and 1 in turn, spread over the eight
ports. In the second case a queue of home 3 opens page P, P cell 0 is released
600 times, the queue is closed at cell 1 and 20 more releases of P follow.

Each case clears ``ERR_RELEASE`` in every slice and counts the pages in
circulation first, as the sum of ``RING_COUNT`` and ``STASH_COUNT`` of every
slice and the pool count of ``POOL_STATUS``. Afterwards that sum must be
smaller by exactly the pages taken out, and ``ERR_RELEASE`` of each page's
home must read 1,101 in the first case and 21 in the second (*Interface of
PAHRUMP-BMU*, section Release errors). Releases that follow a close are sent
40 cycles after its response, so that the close update has landed. A surplus
release that races the close update is counted with the close's single error
rather than on its own.

Results
-------

Release 1.1's RTL is ``build/eco/src/rtl``. The mended RTL is a copy of it
with ``eco/count.patch`` applied, in ``build/floor/mended``. Both were built
with Verilator as the bench makefile builds them, at two threads. Started
alone on release 1.1, the cases print::

    surplus releases after the close: ERR_RELEASE 511 in home 4, 1101 in home 7 (uncarved cell), expected 1101 each; 16383 pages free, expected 16382
    BENCH FAIL cycle 6371: page 8192: ERR_RELEASE 511 after 1,100 surplus releases past a close at count -2, expected 1101

    surplus releases before the close: ERR_RELEASE 0 in home 5, expected 21; 16383 pages free, expected 16383
    BENCH FAIL cycle 5643: page 10240: ERR_RELEASE 0 after 600 releases before a close of 2 copies and 20 after, expected 21

With the mend they print::

    surplus releases after the close: ERR_RELEASE 1101 in home 4, 1101 in home 7 (uncarved cell), expected 1101 each; 16382 pages free, expected 16382
    surplus releases before the close: ERR_RELEASE 21 in home 5, expected 21; 16383 pages free, expected 16383

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1
     - With ``eco/count.patch``
   * - surplus releases after the close
     - fails, ``ERR_RELEASE`` 511 and P back in circulation
     - passes
   * - surplus releases before the close
     - fails, ``ERR_RELEASE`` 0
     - passes
   * - ``cases``
     - fails at its first surplus case (511 in home 7)
     - passes in 0.39 s, 18 us simulated
   * - the twelve runs
     - ``cases`` fails, the other eleven pass
     - all pass in 12.9 s

The page taken out by its uncarved cell counts all 1,101 releases and stays out
on both RTL copies. The ``cases`` run took 0.15 s and 6 us before these cases,
and now ends after about 14,400 of its watchdog's 24,000 cycles. The simulator
of ``tools/tools.mk``, at two threads, printed the same lines on both copies,
at other cycle numbers. ``signoff run --only lock,design,bench`` on a copy of
release 1.1's configuration that names the mended RTL and the patched bench
passed the lock check, the design check (14 of 14, the bench reaches nothing
inside the design) and the bench (20 of 20, 13.2 s of simulation).

Patch order
-----------

``eco/count_tb.patch`` applies with line offsets only after
``grade/tb.patch`` on ``build/1ghz/src/tb``, and ``grade/tb.patch`` applies
after it, with the same result either way. ``voq/tb.patch`` does not apply at
this commit with or without the new patch. Two of its 31 hunks, in the steady
window, fail because 5ce3ec5 changed the window's stall check in the bench. On
the bench of cd8e146 both orders apply with offsets only and give the same
file.

Not checked
-----------

The expected counts take the close update's single error from the
specification. The interface counts each release that takes the count below
zero after the close update, and does not say how many errors the close update
itself counts when releases before it exceed the copies. Coverage, mutants,
synthesis, layout and equivalence of release 1.3's slice were not run, nor
the cases on the 1 GHz grade or on release 2.0. In release 1.1 the last 78
releases of the first case land on P after it has returned, and no case leases
P again to show the early return that such a word allows.
