R26: test mode, SRAM batches and the workload over every queue
==============================================================

Three changes to the bench answer the survivors that R22 left and the
finding that the workload used one table SRAM in four (commits b968201 to
d246370).

Test mode has a bench of its own, ``bmu_test_mode_tb``, under
``[[extra_bench]]`` of the top, so the main bench keeps ``test_mode`` tied low.
After a functional reset and sweep every clock stops low, and ``test_mode`` is
raised with ``scan_en`` low as for capture. Each clock is then pulsed alone at
the 5 ns scan period. A request to slice 2 (group 1) enters the top on two
``scan_clk0`` edges, must stay put over pulses of ``clk``, ``pclk``,
``scan_clk2`` and ``scan_clk3``, is answered by slice 2 on three ``scan_clk1``
edges, and reaches port 0 on the second ``scan_clk0`` edge after that. With
``rst_n`` low the ready outputs fall at once through the test bypass. The
ready registers keep their value over pulses of every clock but
``scan_clk0``, and two ``scan_clk0`` edges reset them. No two clocks have edges closer than 2.5 ns, so
the zero-delay build of the mutant check runs it without the race of R22. With
group 0's multiplexer select held low (the top's survivor 24) planted in a copy
of the RTL, the run fails::

    BENCH FAIL: no answer on port 0 two scan_clk0 edges after slice 2: alloc_rsp_valid 00000000 tag 00

``make bench-test-mode-test`` plants that select in every multiplexer and must
see the same failure.

The main bench now checks the SRAM batches of the sweep and of BIST. Each SRAM
model holds a probe when the bench is built with ``BMU_SRAM_BATCH``, a define
of both designs' bench tables, and the probe takes its slice and SRAM number
from its instance name, which the netlists keep. From 12 edges after ``rst_n``
falls, and from 64 edges after the last answer of the drain before BIST, until
the ports reopen, the SRAMs that a slice enables in a cycle must all lie in one
batch of the reset sweep's table. A bind from the bench was tried first, and
the sign-off design check refuses it as reaching inside the design. The probe
then moved from a bench file to the models' own files, because the coverage
check builds the RTL alone with the bench's defines. With slice survivor 0 or
98 planted, the core_reset and bist runs fail::

    BENCH FAIL cycle 2115: slice 0 enables SRAMs 00000001001111 in one cycle, 15 mW, outside every batch

``make bench-batch-test`` enables every page-state SRAM in every BIST batch
and must fail in the same way. Every run checks at least its first sweep, and
prints what it saw::

    SRAM batches: 23425 cycles of sweeps and BIST, peak 12 mW in a slice

The workload drew each home's queues from 24, all in table SRAM 0. It now opens
every queue once, in order (512 cycles), and then draws from all 512 queues of
each home. The steady window still takes eight requests and eight releases a
cycle, and its latency falls from 7 to 6 cycles. The old set closed four times
as many pages and sent far more requests through the table's bypass, so it
stays as a window of its own in the contention run, where releases are held to
the same rate. Slice mutant 26 (``u_pages.close_first`` stuck high, R22) is
now caught there. Started straight after that run's saturating random
traffic, the window took only 6,400 requests, with the ports stalling in a
fixed five-cycle pattern, so the run lets that traffic drain first.

.. list-table::
   :header-rows: 1

   * - Window of 1,000 cycles
     - Requests
     - Releases
     - Latency
     - New pages
     - Closing carves
     - Same queue within 2 cycles
   * - workload, 512 queues a home
     - 8,000
     - 8,000
     - 6
     - 146
     - 142
     - 37
   * - contention, 24 queues a home
     - 8,000
     - 8,000
     - 7 to 10
     - 575
     - 568
     - 642

The SRAM activity of the workload window (``make -f flow/analysis.mk
sram-activity`` at 5b59849, and before as R13 gives it):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Fraction before
     - Fraction after
     - IR power after
   * - page state, 256x34
     - 0.250
     - 0.253
     - 0.91 mW
   * - open-page table, 128x64
     - 1.000 in table 0, 0 in the others
     - 0.425 to 0.445, mean 0.437
     - 1.86 mW
   * - ring, 256x64
     - 0.010
     - 0.003
     - 0.21 mW

A table SRAM now takes a read of one request and a write of another in
different cycles, where table 0 took both in one. At the specification's IR
figures a slice's SRAMs come to 8 x 0.91 + 4 x 1.86 + 2 x 0.21 = 15.1 mW
(12.3 before), so ``macro_mw.bmu_slice`` in the top's configuration becomes
4.1 + 15.1 = 19.2 mW (16.4 before).

``signoff run ... --only lock,design,bench,coverage,mutants``, before at
f5b50a1, and after at d246370 for the top and at 5b59849 for the slice, whose
inputs did not change after it:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``bmu``, before
     - 28 of 30
     - 20 of 20
     - 99.79%
     - 99.76%
   * - ``bmu``, after
     - 29 of 30
     - 20 of 20
     - 99.79%
     - 99.76%
   * - ``bmu_slice``, before
     - 28 of 30
     - 18 of 20
     - 99.67%
     - 99.66%
   * - ``bmu_slice``, after
     - 29 of 30
     - 19 of 20
     - 99.67%
     - 99.66%

Survivors, and why no short test shows them:

* top 11, ``bmu_top_bist.sv:72``: slice 0 marked as seen busy in the drain
  state. Every slice runs its March exactly as long, so the end of the run
  does not move (R22).
* slice 29, ``g_ring[1]`` write enable stuck high: each read also writes the
  slot just read, which the write pointer rewrites before the read pointer
  returns to it (R22).
* slice 103, the reset of a bank's ``result_dirty`` lost: the sweep after
  every reset rewrites the words that a stale write-back could touch (R22).

``--only gatesim`` passes on both levels with the bench of 40e9ff1, on copies
of the main build's routed databases. The batch check ran in every start of
every run, on the synthesized and on the final netlists::

    PASS  gatesim      24 of 24 items passed, 289 s

Power and IR on the routed levels were not run. The top took 150.4 mW with a
drop of 1.52% against its 1.6% limit (R21). Eight slices at 2.8 mW more add
22.4 mW, and a drop that grows with the power would come to about 1.75%. The
4.1 mW of slice logic is the figure of R11. The slice's run of R18 gives
4.84 mW, which would make the line 20.0 mW. The bench's figures moved (the
window now runs from 4318.4 to 5568.4 ns, and the latency is 6 cycles instead
of 7), and the bench runs above recorded them in ``runs/signoff.csv``. The
test-mode bench does not count at a release, where the top's mutants stand at
28 of 30 by the design's own bench.

What followed: the slice's own power check on this workload gives 4.9 mW
besides its SRAMs, so each slice copy counts at 20.0 mW at the top, and the
top's drop at the slices then failed its limit (R28). The grid change of R28
answers it, and the whole runs of R29 recorded the bench's figures with the
rest.
