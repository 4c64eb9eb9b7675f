R71, R72: make signoff of release 1.3, whole
=============================================

Both runs are ``make -k signoff`` in a clean clone of main with an empty home
on the machine's 15 cores and 47 GB, with nothing else running. The plan is
the README's (section Build and test): every layout that release 1.3 starts
from and the slice ECO of both grades, then both slices' sign-offs at four
threads each beside the own checks of both grades, then the two tops at
fourteen threads, one after the other.

R71
---

R71 ran at 9a691ef and ended with exit code 2 after 76 min 40 s. The bench
with the RTL's internal checks bound in could not start for the 1 GHz grade,
because make had no rule for ``build/count/1ghz/src/rtl/bmu_pkg.sv``: the
1 GHz copy of release 1.3's sources held the bench and not the RTL, from which
that bench builds. The other parts of the run passed, each sign-off with
SIGNOFF PASS. Commit e14d0f1 gives the 1 GHz copy the RTL as well. The log of
R71 was not kept, so none of its figures is quoted here; R72 stands for it.

R72
---

R72 ran at e14d0f1, from 03:01:17 to 04:30:13 UTC, and ended with exit code 0
after 88 min 56 s. Every level of release 1.3 gave SIGNOFF PASS, and every own
check passed, with every failure test failing as it should.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Time
     - Result
   * - layouts of releases 1.0 to 1.2 and the slice ECO of both grades
     - 8
     - 6 min 10 s
     - all nine GDS at their signed-off digests (below)
   * - ``signoff/bmu_slice_count.toml``
     - 4
     - 14 min 8 s
     - SIGNOFF PASS, 30 passed
   * - ``signoff/bmu_slice_1ghz_count.toml``
     - 4
     - 14 min 17 s
     - SIGNOFF PASS, 30 passed
   * - ``make count-own-checks`` and the bound checks of both grades, beside the slices
     - 4
     - 18 min 9 s
     - release 1.3 checks at 800 MHz and at 1 GHz: pass; the bound-check bench 12 of 12 runs at each grade
   * - ``signoff/bmu_count.toml``
     - 14
     - 37 min 43 s
     - SIGNOFF PASS, 30 passed
   * - ``signoff/bmu_1ghz_count.toml``
     - 14
     - 26 min 53 s
     - SIGNOFF PASS, 30 passed

The memory in use, sampled every 30 s, peaked at 31.8 GB, three minutes into
the 800 MHz top's sign-off. The 800 MHz top took 7 minutes longer than its
``--record`` run (R62, 30.9 min); its DRC alone took 15.5 minutes
(934 s to 1,862 s of the run).

GDS digests (first twelve hexadecimal digits of SHA-256):

========================================  ============
layout                                    digest
========================================  ============
release 1.3 slice, 800 MHz                59d1b99152cd
release 1.3 slice, 1 GHz                  81f8a14272bf
release 1.3 top, 800 MHz                  6bddf840900c
release 1.3 top, 1 GHz                    848394a74e48
release 1.0 slice                         d948087639b6
release 1.0 top                           f6d2ece33cb3
release 1.1 top                           8c3f2ff9564a
release 1.2 slice                         ba1f1b464f2b
release 1.2 top                           1cdea672ac37
========================================  ============

Each sign-off's figures equal those of its ``--record`` run (R60 to R63):

.. code-block:: text

   bmu_slice_count       setup_slack_ns=0.034941 hold_slack_ns=0.005872 power_mw=45.63
   bmu_slice_1ghz_count  setup_slack_ns=0.022541 hold_slack_ns=0.01343  power_mw=56.428
   bmu_count             setup_slack_ns=0 hold_slack_ns=0.005618 power_mw=179.65
   bmu_1ghz_count        setup_slack_ns=0 hold_slack_ns=0.000951 power_mw=224.48
   SIGNOFF PASS bmu_slice_count: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bmu_slice_1ghz_count: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bmu_count: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bmu_1ghz_count: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` runs ``signoff run`` without ``--record`` or ``--release``;
the release runs of release 1.3 are R67 to R70. ``make -k
signoff-releases``, which signs off releases 1.0 to 1.2, was not run whole.

R76: again with the drain-stall run
-----------------------------------

R76 is ``make -k signoff`` in a clean clone of 75d6feb with an empty home. That
commit adds the bench's ``drain_stall`` run to release 1.3's bench patch and
adds the run from 200 starts at both grades to the own checks (R74). It
started at 07:35:12Z and ended with exit code 0 after 91 min 49 s. Every GDS
has the digest in the table above. The largest single process held 16.7 GB.
Memory for the whole run was not sampled.

.. code-block:: text

   PART count-layout end 2026-12-23T07:42:42Z
   SIGNOFF PASS bmu_slice_count: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS bmu_slice_1ghz_count: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   bmu_count: 195 of 200 starts pass, 5 miss the window after the drain, 0 fail otherwise
   miss  bmu_count, listed in signoff/pending
   bmu_1ghz_count: 195 of 200 starts pass, 5 miss the window after the drain, 0 fail otherwise
   miss  bmu_1ghz_count, listed in signoff/pending
   PART count-own-checks end 2026-12-23T08:06:13Z
   SIGNOFF PASS bmu_count: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PART signoff-count-run end 2026-12-23T08:41:36Z
   SIGNOFF PASS bmu_1ghz_count: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PART signoff-1ghz-count-run end 2026-12-23T09:07:01Z

The slack, hold and power figures of all four levels are the same as R72's
above. The bench figures are unchanged: 6.4 and 6.4 G cells/s and 6 cycles.
The clone was made outside the folder that holds the specification's lock,
so the lock check had nothing to compare and is not applicable. This is why
each level counts 29 checks passed, not R72's 30. ``signoff lock`` passes in
the working copy. The drain-stall misses are the listed ones of R74, and no
other own check failed. The slices took 16 min 38 s and 17 min 20 s, the own
checks 23 min 31 s, and the tops 35 min 23 s and 25 min 25 s.
