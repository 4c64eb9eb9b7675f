R22: the bench against the survivors of R18 and R21
===================================================

Four changes to the bench answer survivors of the mutant check (commits
f85a469 and deb391b):

* The workload now fails when a release is held by ``rel_ready`` in its
  steady window, where releases spread over homes and page-state banks must
  be taken at eight a cycle. It catches ``u_pages.close_first`` stuck high,
  under which close updates win every bank conflict and the release rate
  falls from 6.4 to about 5.2 G cells/s (951 releases held with the mutant
  in slice 0 alone). Requests are not held to it, because a request may wait
  for its slice's stash.
* The bist run starts BIST a second time with no core reset in between, and
  requires the ports to stay shut for the whole March and the run to end
  clean.
* A test-mode sequence in the cases run (``test_mode`` raised for 40 cycles
  with every scan clock low, during which no output may move) caught the
  top's survivor that holds group 0's clock multiplexer on ``clk``. With
  ``test_mode`` driven by the bench, the multiplexers stay live in every
  run, and the mutant check's zero-delay build of the RTL then raced between
  the groups' clocks (the ecc run failed there with no mutant on, and the
  workload held 1,600 requests in its window). The sequence was taken out
  again (f85a469), and that survivor stands.
* The ecc run poisons the first index of three ring words of slice 0 in each
  of four passes, so that an uncorrectable index lands in every one of the
  eight read-ahead slots (7, 3, 0, 4, 1, 5, 2 and 6, the same for seeds 1
  to 4). After each pass ``ERR_RING_UNCORR`` must have risen by exactly
  three, ``IRQ_STATUS`` bit 0 must be set, and every good page must be back
  in circulation. This catches the slice's survivor 99 (one select bit of
  the read-ahead ``ahead_good`` write inverted), under which good pages are
  dropped: "12286 pages back in circulation, expected 12288". Earlier ring
  error tests used home 6 alone, and the slice configuration mutates slice 0.

``signoff run ... --only bench,coverage,mutants`` at f85a469, and with the
bench of deb391b (the top's figures are the same there):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``bmu``, before (R21)
     - 28 of 30
     - 20 of 20
     - 99.79%
     - 99.76%
   * - ``bmu``, after
     - 28 of 30
     - 20 of 20
     - 99.79%
     - 99.76%
   * - ``bmu_slice``, before (R18)
     - 27 of 30
     - 17 of 20
     - 99.67%
     - 99.66%
   * - ``bmu_slice``, f85a469
     - 28 of 30
     - 17 of 20
     - 99.67%
     - 99.66%
   * - ``bmu_slice``, deb391b
     - 28 of 30
     - 18 of 20
     - 99.67%
     - 99.66%

Survivors, and why no short test shows them:

* top 11, ``bmu_top_bist.sv:72``: the drain state marks slice 0 as already
  seen busy. Slice 0 starts its March with the others and runs exactly as
  long, so the end of the run does not move. The second BIST run does not
  change that.
* top 24, ``bmu_clock_mux.sv:11``: group 0's multiplexer select held low.
  ``test_mode`` is tied low in functional use, and the bench can't drive it
  without the race above.
* slice 0 and 98, the page-state SRAM enables (``g_ps[6]`` through its BIST
  multiplexer, ``ps_ce[4]`` in the BIST engine) stuck high. The SRAM is then
  enabled in every BIST batch with the batch's own write, address and data,
  and every batch ends with a write of zeros over its range, so the contents
  and every port output stay the same; only power changes. With the first
  mutant in all eight slices, all twelve runs gave the same outputs cycle
  for cycle.
* slice 29, ``g_ring[1]`` write enable stuck high: each read also writes,
  but only the slot just read, which the write pointer rewrites before the
  read pointer returns to it. The outputs of all twelve runs were the same
  cycle for cycle.
* slice 103, the reset of a bank's ``result_dirty`` lost: the sweep after
  every reset rewrites the words that a stale write-back could touch.

The bench's twelve runs take 245 us of simulated time (225 us before), about
6 to 10 s of wall time. The ecc run's watchdog is 80,000 cycles.

The SRAM batch probe (``make batch-power batch-power-test``) over the longer
bist run: a peak of 12 mW over 23,557 sweep and BIST cycles in every slice,
and the failure test, held to 11 mW, fails as it must.
