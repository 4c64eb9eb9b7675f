R18: whole sign-off of the slice, passing
=========================================

``signoff run signoff/bmu_slice.toml --record -j 8`` at commit 6c2f204, on the
slice of R17 rebuilt from the frozen RTL, took 11 min 42 s::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 38 of the die's 187 windows; --seed draws others
            note: 8113 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    ...
    SIGNOFF PASS bmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first run at that commit failed only because ``signoff/pending`` still
held the row for the IR miss that R17 had mended; the row went and the second
run passed. Commit 959b356 moved the clock-buffer script into a file that both
levels share. The slice's DEF, LEF and Liberty views came out the same, but
the GDS was streamed again, so a third run at 959b356 signed off that GDS
(SIGNOFF PASS, the same figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - R11 (e1d8695)
     - R18 (6c2f204)
   * - setup slack, SS
     - +33.7 ps
     - +44.4 ps
   * - hold slack, FF
     - +7.6 ps
     - +6.0 ps (``bist_start`` to its input register)
   * - static IR drop, VDD and VSS
     - 0.822% and 0.967%
     - 0.445% and 0.590%
   * - power at the workload
     - 44.6 mW (whole run)
     - 45.5 mW (steady window)
   * - cell area
     - 2,479.8 um2
     - 2,484.1 um2
   * - clock slew, worst pin at TT
     - 
     - 26.7 ps (limit 60)
   * - port skew, worst at SS
     - 
     - 6.7 ps (limit 62.5)
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20
   * - coverage, lines and branches
     - 
     - 99.67% and 99.66%

Not judged by this run: the DRC deck reads a fifth of the die's windows, as
the command draws them. The SRAMs' power is their Liberty figure, so power
and IR are estimates. Mutant survivors (``g_ps[6]`` BIST enable stuck high,
``u_pages.close_first`` stuck high, ``g_ring[1]`` write enable stuck high)
are listed for a better test.
