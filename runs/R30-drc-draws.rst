R30: further DRC draws of both levels
=====================================

The sign-off command's DRC deck reads a fifth of a die's windows in a run
(38 of the slice's 187 windows of 10 um, 570 of the top's 2,850). Before the
release, ``signoff run ... --only drc --seed N`` drew further windows, each
draw with its own ``--out``, on the signed-off GDS files: the slice of R29
(sha256 d948087639b6..., the same since commit 6b3f413) and the top of R29
(sha256 f6d2ece33cb3...).

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Violations
     - Markers of rules that stock blocks break too
     - Time
   * - ``bmu_slice``
     - 2
     - 38 of 187
     - 0
     - 8,112
     - 4 min 21 s on 4 threads
   * - ``bmu_slice``
     - 3
     - 38 of 187
     - 0
     - 8,568
     - 5 min 2 s on 4 threads
   * - ``bmu_slice``
     - 4
     - 38 of 187
     - 0
     - 8,567
     - 5 min 21 s on 4 threads
   * - ``bmu_slice``
     - 5
     - 38 of 187
     - 0
     - 10,294
     - 5 min 37 s on 4 threads
   * - ``bmu``
     - 2
     - 570 of 2,850
     - 0
     - 349,476
     - 109 min 30 s on 3 threads
   * - ``bmu``
     - 3
     - 570 of 2,850
     - 0
     - 341,087
     - 84 min 12 s on 4 threads

Each draw passed: ``PASS  drc  3 of 3 items passed`` (the GDS against the
database for wires and cells, and the deck). The draws overlap, and the
command does not report which windows a seed reads, so the share of each die
read in all is not known. Windows that no draw read were not checked.

Top draws started earlier, on the layout before the grid change of R28 and on
the one before the setup repair of R29, were stopped and run again on the
final GDS.
