R40: closure and sign-off of the 1 GHz grade
============================================

After the trial (R39) and the review of the grade's plan (*Design review*, R5
cases), both levels were closed by class, each at its cause, and judged by the
sign-off command. Every layout was built by ``make -f grade/grade.mk`` at the
commit named, at eight threads.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Slice build
     - Change
     - Routed setup, hold
     - SLVT
     - Drop (limit 0.8%)
   * - R39's grade slice (3dae651)
     - SLVT clock trees, rows beyond 8 um of a via blocked where both rails were far
     - +38.1, +2.7 ps
     - 9.3%
     - 0.733%
   * - 4898dd2
     - rows blocked by each rail's reach (R5-3), 144 parts and 315 um of row
     - +16.6, +11.1 ps
     - 3.4%
     - 0.926% VDD, at ``clkbuf_leaf_45_clk`` (53.7, 116.4)
   * - afefed2 (signed off)
     - M5 straps every 5.4 um in place of 10.8 um; 550 ps share for ``scan_out``
     - +35.4, +13.4 ps
     - 5.5%
     - 0.733%

Slack in ps from the sign-off command's slack check (SS setup, FF hold), the
drop from its IR check at the workload's power at 1 GHz. With straps every
10.8 um a leaf clock buffer between two straps drew its current 5.4 um along
the M1 and M2 rails. Halving the pitch halves that run, and the blocked rows
fell to 7 parts and 28 um. The ``scan_out`` share keeps the slice's part of the
chains' last stage short (see Top).

``signoff run signoff/bmu_slice_1ghz.toml --record`` on the layout of afefed2:
SIGNOFF PASS, 28 passed, in 16 minutes; ``--release`` at 55552e8: SIGNOFF PASS,
29 passed, record 19 of 19, in 16 minutes::

    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS bmu_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 800 MHz grade (R29)
     - 1 GHz grade
   * - setup and hold slack
     - +44.4 and +6.0 ps
     - +35.4 and +13.4 ps
   * - power at the workload, SRAM Liberty included
     - 45.56 mW
     - 56.34 mW
   * - static IR drop
     - 0.590%
     - 0.733%
   * - clock latency at SS
     - 205 ps
     - 141 ps
   * - placed cells, synthesized cells
     - 18,536 and 16,123
     - 18,797 and 16,447
   * - SLVT share
     - 2.7%
     - 5.5%
   * - mutants, control mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
