Runs
====

Each row is one run of the flow, the bench, the models or the sign-off
command. A record follows for each run that decided something. WNS and TNS
are setup at the slow corner with 5% OCV and 40 ps uncertainty, hold at the
fast corner; area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R01
     - 282092f
     - ``bmu_slice``
     - placement
     - +63.3
     - 0
     - not timed
     - not routed
     - not routed
     - 16,296 synthesized
     - 2,100
   * - R02
     - 1b5208e
     - ``bmu``
     - placement on a placeholder slice view
     - +59.7
     - 0
     - not timed
     - not routed
     - not routed
     - 39,309 synthesized
     - not recorded
   * - R03
     - cc8539c
     - ``bmu_slice``
     - GDS, 53% utilization
     - +45.1
     - 0
     - +9.2
     - 0
     - 0
     - 22,022 placed
     - 2,485
   * - R04
     - cc8539c
     - ``bmu_slice``
     - whole sign-off run
     - +49.4
     - 0
     - +9.8
     - 0
     - 0
     - 16,282 synthesized
     - 2,485
   * - R05
     - fdfeb35
     - ``bmu``
     - bench, eleven runs in Verilator
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R06
     - d10069a
     - protocol models
     - both models and their broken variants
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R07
     - 2228e3b
     - ``bmu``
     - GDS with scan, lockup latches and clock trees
     - 0.0 (latch D pins), +9.5 at registers
     - 0
     - +18.3
     - 3 tracks
     - 0
     - 58,940 placed
     - 8,048
   * - R08
     - f44daf5
     - ``bmu``
     - sign-off, stopped in DRC
     - passed
     - 0
     - passed
     - 
     - not finished
     - 
     - 
   * - R09
     - e1d8695
     - ``bmu``
     - bench, mutants, coverage, random starts
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R10
     - cdefbad
     - both
     - netlist simulations: scan shift, reset from X, BIST over APB
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R11
     - e1d8695
     - ``bmu_slice``
     - whole sign-off run
     - +33.7
     - 0
     - +7.6
     - 0
     - 0
     - 16,123 synthesized
     - 2,480
   * - R12
     - e1d8695
     - ``bmu``
     - sign-off without DRC, stopped in the clock audit
     - passed
     - 0
     - passed
     - 
     - not run
     - 
     - 
   * - R13
     - e1d8695
     - both
     - static IR in shift and BIST, SRAM activity, flat timing
     - +30.1 flat
     - 0
     - +10.8 flat
     - 
     - 
     - 
     - 
   * - R14
     - 11e89eb
     - ``bmu``
     - trial layout: crossings, structure, equivalence, rtl
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R15
     - 1645533
     - ``bmu``
     - SRAM power of the sweep and BIST batches, probe over the bist run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R16
     - 3b59089, 37749f6
     - both
     - ``make ci`` in a clean clone: 13 min 21 s, then 16 min 29 s, both passing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R17
     - 5c7be70
     - ``bmu_slice``
     - GDS after the clock-buffer move, ``--only power,ir``
     - +38.2 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - 21,891 placed
     - 
   * - R18
     - 6c2f204, 959b356
     - ``bmu_slice``
     - three whole sign-off runs: FAIL on a pending row that no longer failed, then SIGNOFF PASS twice
     - +44.4
     - 0
     - +6.0
     - 0
     - 0
     - 21,891 placed
     - 2,484
   * - R19
     - 8f16b23
     - ``bmu``
     - whole sign-off run, stopped at an ir miss (1.610%)
     - 
     - 
     - 
     - 0
     - 0
     - 59,782 placed
     - 
   * - R20
     - 959b356
     - both
     - own checks: static IR in shift and BIST, flat timing, skew, SLVT, channels, netlist simulations
     - +34.4 flat
     - 0
     - +11.1 flat
     - 
     - 
     - 
     - 
   * - R21
     - 959b356
     - ``bmu``
     - whole sign-off run, SIGNOFF PASS
     - +12.8
     - 0
     - +19.0
     - 0
     - 0
     - 61,013 placed
     - 8,255
   * - R22
     - f85a469, deb391b
     - both
     - bench against the mutant survivors, batch power
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R23
     - a727af8
     - both
     - ``make -k signoff`` from a clean clone: SIGNOFF PASS on both, own checks pass, 100 min 33 s
     - +12.8
     - 0
     - +19.0
     - 0
     - 0
     - 61,013 placed
     - 8,255
   * - R24
     - 6c2f204
     - ``bmu``
     - whole sign-off run, stopped after 30 minutes with all it had reached passing, because its pending rows would no longer fail; restarted as R19 without them
     - 
     - 
     - 
     - 0
     - 
     - 59,782 placed
     - 
   * - R25
     - a727af8, 5ae9876
     - both
     - ``make ci`` in a clean clone: 11 min 0 s, then 10 min 40 s, both passing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R26
     - b968201 to d246370
     - both
     - bench: test-mode bench, SRAM batch check, workload over all 512 queues; mutants 29 of 30 on both, control 20 of 20 and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R27
     - 5cdc8f4
     - both
     - BIST on the routed netlists, clean and with a stuck cell planted in a page-state SRAM, a ring SRAM and a table memory; every run and failure test as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R28
     - f5b50a1, ec76d70
     - ``bmu``
     - ``--only power,ir`` with the spread workload: drop 1.687% and 1.675% against 1.6% at the slices; M8 straps doubled and M9 straps widened, 1.334% and 1.214% by the project's solver
     - 
     - 
     - 
     - 0
     - 
     - 61,282 placed
     - 8,250
   * - R29
     - b94b913, 01c52c6
     - both
     - whole sign-off runs with ``--record``: SIGNOFF PASS on ``bmu_slice`` (11 min 41 s) and on ``bmu`` (85 min 52 s), own checks pass on the same layouts
     - +44.4 (slice), 0 at a borrowing latch (top)
     - 0
     - +6.0 (slice), +15.4 (top)
     - 0
     - 0
     - 18,536 and 61,282 placed
     - 2,484 and 8,250
   * - R30
     - b94b913, 01c52c6
     - both
     - further DRC draws on the signed-off GDS files: seeds 2 to 5 on the slice and 2 and 3 on the top, 0 violations in each
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
   * - R31
     - 1282212
     - both
     - release runs (``--release``): SIGNOFF PASS on both, every record figure repeated; ``make ci`` and ``make handoff`` from a clean clone pass
     - +44.4 (slice), 0 at a borrowing latch (top)
     - 0
     - +6.0 (slice), +15.4 (top)
     - 0
     - 0
     - 18,536 and 61,282 placed
     - 2,484 and 8,250
   * - R32
     - b94b913, ec76d70
     - both
     - stopped or refused: ``--release --record`` together refused with SIGNOFF ERROR on both levels; a whole top run on the layout before the setup repair stopped after 6 minutes with all it had reached passing; told in R29
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R33
     - 4d2a592
     - ``bmu``
     - bench: after full-rate random traffic the hot-queue window takes 6.4 requests and 6.4 releases a cycle (crossbar heads out of step), and at contention seeds 6 and 8 a slice whose stash ran dry holds the block at 3.6; both as specified, the peak returns after a drain
     - 
     - 
     - 
     - 
     - 
     - 
     - 

   * - R34
     - 4d2a592
     - ``bmu_slice``
     - mutant check twice: control draw 19 and 18 of 20, slice mutant 95 proved equivalent in one run and stopped at the prover's 20 s limit in the other
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - R35
     - 089e5d4 (layout), b31401b and later (bench)
     - ``bmu`` (release 1.1)
     - functional ECO on the routed top of release 1.0: 1,319 gates and 122 registers added, 276 registers rewired, 902 cells removed, 0 released cells moved or resized; partial sign-off runs and the own checks of the top on the ECO layout pass; failed attempts told in the record
     - 0 at a borrowing latch
     - 0
     - +16.3 (flow), +7.1 flat in the test modes
     - 0
     - 0
     - 63,074 placed
     - 8,431
   * - R36
     - 08596df
     - ``bmu`` (release 1.1)
     - whole run with ``--record`` stopped after 70 minutes: its mutants ran on the bench before the better checks landed and caught 20 of 30 (FAIL); everything else it had reached passed; told in R35
     - 0 at a borrowing latch
     - 0
     - 
     - 0
     - 
     - 63,074 placed
     - 8,431
   * - R37
     - 7463afe
     - ``bmu`` (release 1.1)
     - whole sign-off run of ``signoff/bmu_eco.toml`` with ``--record``: SIGNOFF PASS, 30 passed (87 min 34 s, beside the release run); frozen and goals pass (2,694 cells added, 902 removed, 0 resized, 0 moved, 4,574 nets rerouted)
     - 0 at a borrowing latch
     - 0
     - +5.6 (shift and capture, FF)
     - 0
     - 0
     - 63,074 placed
     - 8,431
   * - R38
     - 6145bba
     - ``bmu`` (release 1.1)
     - ``signoff run signoff/bmu_eco.toml --release``: SIGNOFF PASS, 31 passed, record 20 of 20 (103 min 43 s, beside R37); ``make handoff`` from a clean clone with an empty home wrote the 24 files of release 1.1 in 34 min 21 s, the ECO's GDS rebuilt to the signed-off digest
     - 0 at a borrowing latch
     - 0
     - +5.6 (shift and capture, FF)
     - 0
     - 0
     - 63,074 placed
     - 8,431
   * - R39
     - 17baeac to 3dae651
     - ``bmu_slice``, ``bmu`` (1 GHz grade)
     - trial at placement and global route; the slice routed and judged by the sign-off command
     - slice +18.2 placed, +36.7 routed; top -32.2 placed, -144.2 to -12.5 at global route
     - top -30,941 to -100 at global route
     - slice +10.2
     - 2 to 3 tracks (top)
     - 136 M8 spacing (top, 1.8 um straps)
     - 21,526 and about 60,000 placed
     - not taken
   * - R40
     - 3dae651 to f4739b6
     - ``bmu_slice``, ``bmu`` (1 GHz grade)
     - closure by class, each build to GDS; partial sign-off runs (``--only``) between layouts, some stopped once they had shown the miss
     - slice +35.4; top 0 to -62.1 by build
     - 0 to -4,330 (top)
     - +6.1 to +15.3
     - 0
     - 0, but 136 M8 spacing at 3dae651
     - 22,086 to 22,301 and 58,729 to 66,778
     - not taken
   * - R41
     - afefed2
     - ``bmu_slice`` (1 GHz grade)
     - ``signoff run signoff/bmu_slice_1ghz.toml --record``: SIGNOFF PASS, 28 passed (16 min); a first run at 3dae651 was stopped when the slice was rebuilt
     - +35.4
     - 0
     - +13.4
     - 0
     - 0
     - 18,797 placed
     - 2,489
   * - R42
     - 55552e8
     - ``bmu_slice`` (1 GHz grade)
     - ``--release``: SIGNOFF PASS, 29 passed, record 19 of 19 (16 min)
     - +35.4
     - 0
     - +13.4
     - 0
     - 0
     - 18,797 placed
     - 2,489
   * - R43
     - cd0f409
     - ``bmu`` (1 GHz grade)
     - ``--record`` and ``--release`` side by side: every check reached passed but the drop on VDD (1.6137%); both stopped
     - 0 at a borrowing latch
     - 0
     - not read
     - 0
     - not reached
     - 62,266 routed
     - not taken
   * - R44
     - dd2f3ed
     - ``bmu`` (1 GHz grade)
     - ``--record``: SIGNOFF FAIL, 27 passed; DRC failed (55 M9 shapes over 4 um), the drop open (49 min)
     - 0 at a borrowing latch
     - 0
     - not read
     - 0
     - 55 (M9 width)
     - 62,266 routed
     - not taken
   * - R45
     - f4739b6
     - ``bmu`` (1 GHz grade)
     - ``--record``: SIGNOFF OPEN, 28 passed, the drop on VDD open (1.6457%); no ``--release`` run
     - 0 at a borrowing latch
     - 0
     - +0.9
     - 0
     - 0
     - 62,282 routed
     - 8,488
   * - R46
     - f4739b6 (an earlier run on cd0f409's layout)
     - ``bmu_slice``, ``bmu`` (1 GHz grade)
     - ``make -f grade/checks.mk grade-own-checks``: every check and failure test as it should be but the top's hand-off read-back, which warns; a third run was stopped because it shared its folder with another
     - +30.25 flat between registers
     - 0
     - +13.90 flat
     - not routed again
     - not run
     - 62,282 routed
     - not taken
   * - R47
     - 619b40e, e7d29f4, f8e4f78
     - all levels
     - clean clones with an empty home: ``make layout``, the ECO and the grade rebuilt every signed-off GDS; ``.ci/run`` passed in 37 min 26 s (loaded, e7d29f4) and 20 min 26 s (quiet, f8e4f78)
     - not timed
     - not timed
     - not timed
     - not routed again
     - not run
     - as signed off
     - not taken
   * - R48
     - 204de01, 0a6cae8, d307880
     - ``bmu`` (1 GHz grade)
     - grid and chain ECOs on the routed top, the drop maps of the floorplan, partial sign-off runs (slack and electrical), a first ``--record`` run at 0a6cae8 whose IR check passed the drop but failed on the pending row over it (stopped), the slice's plain sign-off on this machine (SIGNOFF PASS, 29 passed), the batch power at 1.0 ns; a first ``--release`` start and a first clean clone were stopped unfinished and decided nothing
     - 0 at a borrowing latch
     - 0
     - +1.3 (204de01)
     - not routed again
     - 0 from the router
     - 62,282 routed
     - 8,488
   * - R49
     - 7b7996a, the layout of 0a6cae8
     - ``bmu`` (1 GHz grade)
     - ``--record``: SIGNOFF PASS, 29 passed, in 164 min at six threads beside other runs
     - 0 at a borrowing latch
     - 0
     - +0.95
     - 0
     - 0
     - 62,282 routed
     - 8,488
   * - R50
     - d307880, the layout of 0a6cae8
     - ``bmu`` (1 GHz grade)
     - ``--release``: SIGNOFF PASS, 30 passed, record 22 of 22, in 123 min at nine threads
     - 0 at a borrowing latch
     - 0
     - +0.95
     - 0
     - 0
     - 62,282 routed
     - 8,488
   * - R51
     - 7b7996a, a clean clone
     - ``bmu_slice``, ``bmu`` (1 GHz grade)
     - ``make grade-own-checks`` within the release run (R52), and ``make handoff``: every check passed and every failure test failed, the read-back with no warning; the grade's 24 hand-off files written with no step by hand
     - +30.24 flat between registers
     - 0
     - +13.90 flat
     - not routed again
     - not run
     - 62,282 routed
     - not taken
   * - R52
     - 7b7996a, a clean clone with an empty home
     - all levels of releases 1.0, 1.1 and 1.2
     - ``make -k signoff``: every GDS at its signed-off digest, both slices SIGNOFF PASS, every own check passed; the tops of 1.0 and 1.1 killed when memory ran out, the grade top's run stopped after 16 checks passed; ended after 2 h 33 min
     - as signed off
     - as signed off
     - as signed off
     - not routed again
     - as signed off
     - as signed off
     - not taken
   * - R53
     - b5e9a07, a clean clone with an empty home
     - all levels of releases 1.0, 1.1 and 1.2
     - ``make -k signoff``: every GDS at its signed-off digest, both slices SIGNOFF PASS, every own check passed; the tops of 1.0 and of the grade killed when the 47 GB filled, 1.1's stopped after 10 checks passed
     - as signed off
     - as signed off
     - as signed off
     - not routed again
     - as signed off
     - as signed off
     - not taken
   * - R54
     - 26872e8 and cfe3b61
     - ``bmu`` of release 2.0
     - global route, stopped: did not fit
     - -424.1
     - -8,008.4
     - -50.9
     - 44,812 tracks
     - not routed
     - 111,942 synthesized, 159,501 at global route
     - 22,104 without the slices
   * - R55
     - b5e9a07 (seven threads) and 504cc5c (fourteen), on R53's build
     - ``bmu`` of release 1.1 (``signoff/bmu_eco.toml``)
     - plain sign-off of the rebuilt layout: at seven threads stopped in DRC; at fourteen alone SIGNOFF PASS, 30 passed, 83 min, up to 31.4 GB
     - as signed off
     - as signed off
     - as signed off
     - not routed again
     - 0
     - as signed off
     - not taken
   * - R56
     - 1714e30, a clean clone with an empty home
     - CI
     - ``.ci/run`` passed (rc 0) in 1,885 s on an otherwise idle machine
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R57
     - ae85e4b, 8515c82
     - bench of releases 1.0, 1.1, 1.2 and 2.0 with the RTL's internal checks bound in
     - 1.0, 1.1 and 1.2 12 of 12 each, 2.0 11 of 12 with contention a listed miss, release 1.3's sources 12 of 12 at both grades; the failure test fails on an update queue overflow; sign-off bench groups of 1.1 and 1.2 pass, 2.0 open
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R58
     - 053d2d3 (bench patch), 2139776 (slice patch)
     - ``bmu`` bench
     - the two surplus-release cases fail on release 1.1 (ERR_RELEASE 511 of 1,101 with the page back in circulation, and 0 of 21) and pass with ``eco/count.patch``; twelve runs pass in 12.9 s
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R59
     - f514893
     - ``bmu_slice`` of release 1.3, both grades
     - slice ECO routed and proved equal to the patched RTL: 88 registers rewired, 717 and 688 cells copied, 308 and 283 removed; a first cut on uniform random states failed equivalence
     - +26.0 and +18.0 (flow)
     - 0
     - +7.9 and +13.9 (flow)
     - routed
     - 0 (router)
     - 22,404 and 22,698
     - 53.2% and 53.3% utilization
   * - R60
     - 763513b
     - ``bmu_slice`` of release 1.3, 800 MHz (``signoff/bmu_slice_count.toml``)
     - SIGNOFF PASS with ``--record``, 29 passed, 740 s at four threads; three earlier runs failed the mutant check on the configuration's keep list
     - +34.9
     - 0
     - +5.9
     - routed
     - 0
     - 19,049 as placed
     - 2,519.3
   * - R61
     - 763513b
     - ``bmu_slice`` of release 1.3, 1 GHz (``signoff/bmu_slice_1ghz_count.toml``)
     - SIGNOFF PASS with ``--record``, 29 passed, 766 s at four threads; three earlier runs failed the mutant check as R60's did
     - +22.5
     - 0
     - +13.4
     - routed
     - 0
     - 19,343 as placed
     - 2,528.1
   * - R62
     - 763513b
     - ``bmu`` of release 1.3, 800 MHz (``signoff/bmu_count.toml``), release 1.1's top with the new slice
     - SIGNOFF PASS with ``--record``, 29 passed, 1,851 s at fourteen threads, up to 16.6 GB in one process; DRC ran from about 15 to 25 min
     - 0 (lockup latch)
     - 0
     - +5.6
     - as released
     - 0
     - as released
     - 8,430.8
   * - R63
     - 763513b
     - ``bmu`` of release 1.3, 1 GHz (``signoff/bmu_1ghz_count.toml``), release 1.2's top with the new slice
     - SIGNOFF PASS with ``--record``, 29 passed, 1,466 s at fourteen threads, up to 12.2 GB in one process
     - 0 (lockup latches)
     - 0
     - +0.95
     - as released
     - 0
     - as released
     - 8,487.9
   * - R64
     - 2fe9844
     - own checks of release 1.3, 800 MHz
     - pass, 16 min 25 s at three threads: flat +20.25 and +7.08 ps, skew 70.0 ps at most, drops within their limits, batch power 12 mW
     - +20.25 (flat)
     - 0
     - +7.08 (flat)
     - as routed
     - not run
     - 215,466 in all
     - not taken
   * - R65
     - 2fe9844
     - own checks of release 1.3, 1 GHz
     - pass, 18 min 3 s at three threads: flat +18.01 and +13.90 ps between registers, skew 60.8 ps at most, drops within their limits, batch power 15 mW
     - +18.01 (flat)
     - 0
     - +13.90 (flat)
     - as routed
     - not run
     - 217,026 in all
     - not taken
   * - R66
     - d3b41c3, a clean clone with an empty home
     - CI
     - ``.ci/run`` passed (rc 0) in 874 s, beside R67 and R68
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R67
     - fdde82f
     - ``bmu_slice`` of release 1.3, 800 MHz
     - SIGNOFF PASS with ``--release``, 30 passed, 814 s at four threads
     - +34.9
     - 0
     - +5.9
     - routed
     - 0
     - as R60
     - as R60
   * - R68
     - fdde82f
     - ``bmu_slice`` of release 1.3, 1 GHz
     - SIGNOFF PASS with ``--release``, 30 passed, 808 s at four threads
     - +22.5
     - 0
     - +13.4
     - routed
     - 0
     - as R61
     - as R61
   * - R69
     - d3b41c3
     - ``bmu`` of release 1.3, 800 MHz
     - SIGNOFF PASS with ``--release``, 30 passed, 1,800 s at fourteen threads; top mutants 26 of 30 without the test-mode bench
     - 0 (lockup latch)
     - 0
     - +5.6
     - as released
     - 0
     - as released
     - as R62
   * - R70
     - d3b41c3
     - ``bmu`` of release 1.3, 1 GHz
     - SIGNOFF PASS with ``--release``, 30 passed, 1,430 s at fourteen threads; top mutants 26 of 30 without the test-mode bench
     - 0 (lockup latches)
     - 0
     - +0.95
     - as released
     - 0
     - as released
     - as R63
   * - R71
     - 9a691ef, a clean clone with an empty home
     - all levels of release 1.3
     - ``make -k signoff``: stopped at the 1 GHz bound-check bench, which had no make rule for its RTL copy (e14d0f1 adds it); the other parts passed; log not kept
     - not quoted
     - not quoted
     - not quoted
     - not routed again
     - not quoted
     - as released
     - as released
   * - R72
     - e14d0f1, a clean clone with an empty home
     - all levels of release 1.3
     - ``make -k signoff``: every GDS at its signed-off digest, SIGNOFF PASS at all four levels (30 passed each), every own check passed; exit code 0 after 88 min 56 s, peak 31.8 GB
     - 0 at the tops' lockup latches, the least of the four levels
     - 0
     - +0.95 at the 1 GHz top, the least of the four levels
     - not routed again
     - 0
     - as released
     - as released
   * - R73
     - c8e21aa, a clean clone with an empty home
     - CI
     - ``.ci/run`` passed (rc 0) in 917 s on an otherwise idle machine
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R74
     - a12f101
     - bench of releases 1.3 (both grades) and 2.0
     - ``make drain-stall``: release 1.3 passes at 195 of 200 starts and misses eight requests a cycle after the drain at 5 (5.31 to 5.84), at both grades; release 2.0's RTL passes at all 200; no bound check fired; exit code 0. Beside it, the bench of ``bmu_count`` in the sign-off command passed (SIGNOFF PARTIAL, 3 passed), and release 2.0's ``contention`` run still failed at start 9 (7.09 releases a cycle)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R75
     - 75d6feb, a clean clone with an empty home
     - CI
     - ``.ci/run`` passed (rc 0) in 1,117 s on an otherwise idle machine; the drain-stall run of release 1.3 gave its five listed misses and no other failure. A first attempt, in a clone run with every environment variable cleared, stopped after 444 s at ``mutant-equiv`` because the flow's install path was unset, a fault of that attempt's environment and not of the repository
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R76
     - 75d6feb, a clean clone with an empty home
     - all levels of release 1.3
     - ``make -k signoff``: every GDS at its signed-off digest, SIGNOFF PASS at all four levels (29 passed each, lock not applicable outside the project's folder), own checks passed with the drain-stall run's listed misses; exit code 0 after 91 min 49 s
     - 0 at the tops' lockup latches, as R72
     - 0
     - +0.95 at the 1 GHz top, as R72
     - not routed again
     - 0
     - as released
     - as released
   * - R77
     - 5502b37, then the files of 348ba70 and 4830cd5 before they were committed
     - bench and lint of release 2.0
     - At 5502b37, with the line ``assign free = ~valid_q | removed;`` removed from a copy of release 2.0's response store, the bench with the internal checks bound in failed 10 of its 12 runs (``workload``: page 12291 handed to queue e02 while leased to queue 202), ``irq`` passed and ``contention`` failed as listed; the lint with every warning named the undriven net ``free``. Then ``make voq-ci``: lint clean, eleven runs pass, ``contention`` the listed miss at 7.09, exit code 0; ``make voq-fault-test``: the lint names ``free``, the ``workload`` run fails, exit code 0 in 2 min 39 s; ``make checks`` on release 1.3: twelve runs pass. A try, not committed, that ran the lint beside the bench's build under ``make -j 2`` passed but took 304 s against 196 s in R78, since the bench's compile then had only make's two job slots (248 s of build), so CI runs them one after the other
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken
   * - R78
     - 4830cd5, a clean clone with an empty home
     - CI
     - ``.ci/run`` passed (rc 0) in 2,417 s on an otherwise idle machine: the function checks 13 min 17 s, release 1.3's bound checks, their failure test and the drain-stall run 2 min 48 s, release 2.0's lint and bench 3 min 16 s (its contention run the listed miss), and the mutant's equivalence check, the slice flow, its equivalence checks and the five ``--early`` runs 20 min 56 s, times taken from the build's file dates
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not taken
     - not taken

Records: ``R01-slice-trial.rst``, ``R02-top-trial.rst``,
``R03-slice-routed.rst``, ``R04-slice-signoff.rst``,
``R05-release-rate.rst``, ``R06-protocol-models.rst``,
``R07-top-routed.rst``, ``R08-top-signoff-first.rst``,
``R09-bench-mutants.rst``, ``R10-netlist-sims.rst``,
``R11-slice-signoff.rst``, ``R12-top-signoff-second.rst``,
``R13-own-checks.rst``, ``R14-crossing-fix.rst``,
``R15-batch-power.rst``, ``R17-slice-ir.rst``, ``R18-slice-signoff.rst``,
``R19-top-ir.rst``, ``R20-own-checks.rst``, ``R21-top-signoff.rst``,
``R22-bench-survivors.rst``, ``R23-release-rehearsal.rst``,
``R26-bench-closure.rst``, ``R27-bist-netlist.rst``, ``R28-top-ir-spread.rst``,
``R29-closure-signoff.rst``, ``R30-drc-draws.rst``, ``R31-release.rst``,
``R33-stall-diagnosis.rst``, ``R34-mutant-repeat.rst``,
``R35-eco-release-1.1.rst``, ``R39-grade-trial.rst``, ``R40-grade-closure.rst``,
``R48-grade-top-closure.rst``, ``R53-release-run.rst``, ``R54-voq-trial.rst``,
``R57-bound-checks.rst``, ``R58-count-floor-cases.rst``, ``R59-release-1.3.rst``,
``R71-make-signoff.rst``, ``R74-drain-stall.rst``, ``R77-voq-fault.rst``. R16 and R25 decided nothing and have no record, R24 is told in the record of R19, R32 in that of R29, R41 to R47 in that of R40, R49 to R52 in that of R48, R55 in that of R53, R56 in the README's section Build and test, R60 to R70 in the record of R59, R66 in the README's section Build and test as well, R73 and R75 there alone, R76 in the record of R71, and R78 in the record of R77 and the README's section Build and test.
