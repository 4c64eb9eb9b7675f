R22: the bench against the survivors of R18 and R21
===================================================

Three runs of the bench answer survivors of the mutant check (commit
f85a469):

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

``signoff run ... --only bench,coverage,mutants`` at f85a469:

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
   * - ``bmu_slice``, after
     - 28 of 30
     - 17 of 20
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
* slice 99, one select bit of the ring's read-ahead ``ahead_good`` write
  inverted: it shows only when an uncorrectable ring entry lands in one
  particular read-ahead slot. A directed double error in each slot would
  catch it; none is in the bench.
* slice 103, the reset of a bank's ``result_dirty`` lost: the sweep after
  every reset rewrites the words that a stale write-back could touch.

The SRAM batch probe (``make batch-power batch-power-test``) over the longer
bist run: a peak of 12 mW over 23,557 sweep and BIST cycles in every slice,
and the failure test, held to 11 mW, fails as it must.
