R53: the release run of release 1.2, killed when memory ran out
================================================================

``make -k signoff`` ran in a clone of b5e9a07 with an empty home, started at
20:39:40 on 2026-12-21, as the first run of the session. Its plan ran up to four
parts at once: the five layouts at eight threads, then both slices' sign-offs at
four threads beside the three kinds of own checks, then the three tops'
sign-offs at five threads, each as soon as its slice had passed and a place was
free. A first start at 6496785 stopped at once, because the patched copies of
release 1.1's RTL and bench were built in one temporary folder by two jobs at
once, and the RTL patch found no files. b5e9a07 builds each copy in a folder of
its own and makes the copies once before both layouts that read them.

.. list-table::
   :header-rows: 1

   * - Part
     - Start and end (UTC)
     - Result
   * - layouts of releases 1.0 and 1.1 (slice, top, ECO top)
     - 20:39:41 to 20:48:12
     - GDS d948087639b6, f6d2ece33cb3, 8c3f2ff9564a, each the signed-off one
   * - layouts of the 1 GHz grade
     - 20:39:41 to 20:47:58
     - GDS ba1f1b464f2b and 1cdea672ac37, each the signed-off one
   * - ``signoff/bmu_slice.toml`` at four threads
     - 20:44:52 to 21:16:23 (31.5 min)
     - SIGNOFF PASS bmu_slice: 28 passed
   * - ``signoff/bmu_slice_1ghz.toml`` at four threads
     - 20:48:02 to 21:25:13 (37.2 min)
     - SIGNOFF PASS bmu_slice_1ghz: 28 passed
   * - own checks of release 1.0
     - 20:44:52 to 21:34:20 (49.5 min)
     - every check passed, every failure test failed as it should
   * - own checks of the grade
     - 20:48:12 to 21:29:45 (41.5 min)
     - ``grade checks: pass``
   * - own checks of release 1.1
     - 21:25:13 to 21:55:33 (30.3 min)
     - ``eco checks: pass``
   * - ``signoff/bmu.toml`` at five threads
     - 21:26:14 to about 21:41
     - killed by the kernel when memory ran out
   * - ``signoff/bmu_1ghz.toml`` at five threads
     - 21:34:20 to 21:47:52
     - killed by the kernel when memory ran out
   * - ``signoff/bmu_eco.toml`` at five threads
     - 21:33:05 to 22:10
     - stopped with the run after 10 of its checks had passed (lvs, rtl, grid, crossings among them)

A sampler read the used memory and each sign-off run's resident memory, with
that of every process under it, every 20 s. Each top's run held 10 to 16 GB
for most of its first 40 minutes and rose to 18.8 GB (release 1.0), 18.7 GB
(release 1.1) and 20.1 GB (the grade) at five threads. The machine's 47 GB
filled at 21:41:10 (the three tops 41.5 GB) and at 21:47:52 (two tops 34.3 GB).
The rest was the own checks of release 1.1, and simulations and compiles of
other work that shared the machine (up to about 6 GB and 14 GB at those two
moments), so the run was not alone as it was meant to be. The figure of up to
11 GB a top, taken from R52 at four threads, was too low: three tops do not fit
beside each other even alone.

Two runs of ``signoff/bmu_eco.toml`` on the same build then measured a top's
run (R55). At seven threads, beside the first synthesis and trial of release
2.0 at eight, it held up to 24.8 GB before its DRC and about 15 GB during it;
its checks before DRC took about 50 minutes and its DRC about four windows a
minute, and it was stopped with 181 of the 570 windows done. At fourteen
threads and alone it gave::

  SIGNOFF PASS bmu_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

in 5,002 s (83 min), holding up to 31.4 GB before its DRC and about 19.5 GB
during it. Its DRC ran from about 32 to 66 minutes, nine windows a minute, and
the constraint audits of the functional and BIST modes, one thread each, ran
for 70 minutes and ended it. This signs release 1.1's top off again on the
rebuilt layout (GDS 8c3f2ff9564a), in a plain run with no ``--record``.

The fix is the plan of ``make signoff`` in the README's section Build and
test: the layouts first, then the slices beside the own checks, and then the
three tops one after another at fourteen threads, never two at once. The run is to be made again, alone, at the start of a
session. Nothing of this run signs a level off; the GDS digests and the slices' verdicts agree
with R52. The sign-off command found no locked files beside the clone, so its
lock check was not applicable there (as in R52); the lock is compared on every
landing by CI.
