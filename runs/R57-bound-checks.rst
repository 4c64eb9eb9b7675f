R57: the RTL's internal checks bound into the benches, and the request half of the steady window
================================================================================================

Commit 1645533 deleted eleven checks from the RTL because the top's
gate-level runs start from random states, where the checks fired before the
reset reached them. That was a matter of arming, so the checks now stand in
``tests/checks`` as checkers bound into the RTL modules by name (ae85e4b),
with the deleted conditions unchanged. Each one is armed at the first clock
edge that sees its block's reset at 1, by an initial block rather than by an
initial value, and a firing check stops the run with ``$error``. Commit
0fd9162 took requests out of the workload's steady window because "a request
may wait for its slice's stash" (R22). The held requests came from the race
between the group clocks in the mutant check's build with the test-mode
sequence (R22), and R33 shows every slice issuing each request in the cycle
it arrives in a window after a drain. The locked bench (5ce3ec5) holds
requests to the window again, and release 2.0's bench patch was rebased onto
it without weakening the check (66f7b7e).

Bound checks
------------

``make -f tests/checks/checks.mk checks-NAME BENCH_JOBS=2`` ran at ae85e4b,
one release after another, on a machine shared with other work. No check
fired in any of the 48 runs.

.. list-table::
   :header-rows: 1

   * - Release
     - Sources, period
     - Checks bound
     - Runs
     - Time at two threads
   * - 1.0 (``bmu``)
     - ``rtl``, ``tb``, 1.25 ns
     - 11
     - 12 pass
     - 49 s (build 40 s)
   * - 1.1 (``bmu_eco``)
     - ``build/eco/src``, 1.25 ns
     - 11
     - 12 pass
     - 101 s with the failure test (builds 41 and 42 s)
   * - 1.2 (``bmu_1ghz``)
     - ``build/1ghz/src``, 1.0 ns
     - 11
     - 12 pass
     - 58 s (build 41 s)
   * - 2.0 (``bmu_voq``)
     - ``build/voq/src``, 1.25 ns
     - 9, without the port buffer's and the response check
     - 11 pass, ``contention`` a listed miss
     - 193 s (build 88 s, runs 92 s)

Release 2.0 has no port buffers, and its response store pops the tag FIFO
itself, so the tag FIFO's check of a pop while empty covers a response
without a request there. Its ``contention`` run fails on the bench's own
check at cycle 54,814, in the drained window of its ninth start::

  BENCH FAIL cycle 54814: start 9: window after the drain took 8.00 requests and 7.09 releases a cycle, expected 8

A probe in a throwaway build shows the release inputs of slices 5 and 4
(``rls_ready`` of ``u_slice5`` and ``u_slice4``) low for 40 and 4 cycles in
that window. In the window after random traffic of the same start they are
low for 42 cycles at slice 5 and 20 at slice 6, and the window takes 7,531
releases (469 refused), where R54 gave 7,173 from an earlier form of the
bench. Release 1.1 with release 2.0's bench still fails at its fifth start
(7.95). The row in ``signoff/pending`` carried the key ``test=contention``,
which covers no item, so the sign-off command failed the bench and asked for
the row's removal. With ``run/test=contention`` and these figures (ad85eab)
the bench group is open on that run alone.

Steady window
-------------

``signoff run CONFIG --only lock,design,bench -j 2`` on releases 1.1, 1.2
and 2.0:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - ``workload`` and ``contention`` windows
   * - ``bmu_eco``
     - PASS, 20 of 20, 48 s
     - 8,000 requests and 8,000 releases, 0 requests and 0 releases held by ready, 0 release gaps
   * - ``bmu_1ghz``
     - PASS, 20 of 20, 51 s
     - the same, at 1.0 ns
   * - ``bmu_voq``
     - OPEN, 19 of 20, 106 s, ``contention`` as above
     - the same

Release 1.0's bound-check runs print the same window lines.

Failure test
------------

``make checks-test`` builds release 1.1 with a copy of ``bmu_slice_bank.sv``
whose update queue never reports full, and must fail the workload run on the
check's message::

  [8996000] %Error: slice_bank_checks.sv:29: Assertion failed in bmu_tb.dut.u_slice6.u_pages.g_bank[1].u_bank.u_slice_bank_checks: update queue overflow

Without the checks the same copy fails the workload only at cycle 9,123, on
150 pages missing from circulation. In throwaway builds with other faults
planted in copies of release 1.1, each checker fired:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First message, and where
   * - port buffer ready ignores the tail register
     - ``port buffer overflow``, allocation and release ports, every run tried
   * - link buffer ready held to the full depth
     - ``link buffer overflow``, ``u_slice0.u_stash``, every run tried
   * - tag FIFO head register never loaded
     - ``tag popped while none is waiting``, and with the tag FIFO's checker left out ``response without a request``
   * - bank read issued against a row that hits the result
     - ``read pending with result dirty 1, return full 0, head valid 0``
   * - ring words counted twice
     - ``ring word overflow``
   * - ring's direct move during a pending read
     - ``direct move while a read is pending``, ``exhaust`` only
   * - tag FIFO room always set
     - none, since no run fills a tag FIFO
   * - bank read issued while the result is dirty
     - none, and the bench fails on lost pages, since the read is pending only after a one-cycle dirty result has been written

The bound build with random initial values passed ``workload``,
``core_reset`` and ``random`` from three random starts and ``workload`` and
``core_reset`` from all ones, with no check fired.

Release 1.3 has no source target on this branch. Its sources were made by
hand under ``build/`` as release 1.3's source target makes them (release
1.1's copies with ``eco/count.patch``, the bench patch of 053d2d3 and, at
1 GHz, the grade's bench patch) and run through the same rules with
``CHECKS_NAME`` set to ``bmu_count`` and ``bmu_1ghz_count``. All twelve runs
passed at each grade (61 s and 59 s), and the failure test failed on the same
message at the same cycle (43 s).

Not run: the checks bind RTL module names and do not run on netlists, in the
event-driven simulator, or in the sign-off command's coverage and mutants.
The port buffer's pop while empty and the bank's hit check were not seen to
fire alone. ``make ci`` and ``make signoff`` were not run whole.
