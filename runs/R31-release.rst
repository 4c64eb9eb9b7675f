R31: release runs at commit 1282212
===================================

``signoff run signoff/NAME.toml --release``, each with its own ``--out``, at
commit 1282212, the commit tagged ``v1.0``. It holds the records of R29, so
the record check compared every main figure with them::

    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bmu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  coverage     3 of 3 items passed, 1283 s
    PASS  mutants      2 of 2 items passed, 4346 s
    PASS  drc          3 of 3 items passed, 5039 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS bmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice took 28 min 57 s on 4 threads and the top 95 min 40 s on 8, side by
side with the CI run below and the last two DRC draws of R30, so their times
say little. At a release the test-mode bench does not count: the top's
mutants stand at 28 of 30 by the design's own bench (limit 85%), and its lines
and branches at 99.8%.

``make ci`` in a clean clone of 1282212 with an empty home passed (exit 0) in
37 min 49 s on the same loaded machine (load average about 25 on 15 cores);
its ``function`` part took 31 minutes of that. The earlier clean CI runs took
11 to 12 minutes (R25). The time that CI's own machine gives was not measured.

``make handoff`` in the same clean clone rebuilt both levels from the RTL and
wrote every file that the README and the integration notes list:
the 25 files of the hand-off table in 8 min 12 s, the eight SDCs after their
read-back passed on both levels ("pass: the hand-off SDC agrees with the
project's constraints within 0.1 ps in every mode"), the chain definitions
after both shift simulations, and ``bist_results.txt`` after the BIST runs.
The GDS files came out with the signed-off digests (sha256 f6d2ece33cb3...
for the top and d948087639b6... for the slice), so the rebuild at eight
threads gives the same bytes.
