R23: make signoff from a clean checkout
=======================================

``make -k signoff`` in a fresh clone of commit a727af8, with an empty build
folder and an empty home, rebuilt both levels from the RTL to GDS and ran the
sign-off command on each and then the project's own checks::

    PASS  record       19 of 19 items passed
    SIGNOFF PASS bmu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS bmu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check held every figure to ``runs/signoff.csv`` from R18 and R21,
and each came out the same: setup and hold +44.4 and +6.0 ps in the slice,
+12.8 and +19.0 ps at the top, IR 0.590% and 1.521%, power 45.5 and
150.4 mW. The lock check had no lock to compare in that clone, so it was not
applicable there; the runs of R18 and R21 compared it.

The whole ``make -k signoff`` took 100 min 33 s and ended with exit code 0.
Its own checks gave the figures of R20 again: static IR 0.291% and 0.597%
in the slice, 0.730% and 1.551% at the top, flat timing +34.4 ps setup and
+11.1 ps hold between registers, every shift group within 100 ps, SLVT 2.7%
and 3.3%, the scan shift, four-state and BIST simulations passing, the slice
equivalent to its RTL, and the batch probe at 12 mW. Each failure test
(broken chain, dropped lockup latches, dropped reset, the IR limit at 0.01%,
the batch probe at 11 mW) failed as it must.

The bench of a727af8 is that of f85a469. The later bench (deb391b, the ring
read-ahead test) was judged by ``--only bench,coverage,mutants`` (R22) and by
``--only gatesim`` on both levels, which passed (24 of 24 items each) on the
layouts of 959b356.
