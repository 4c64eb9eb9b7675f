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

Top
---

The top was rebuilt on each signed slice and closed by class. The figures are
the flow's final report (SS setup, FF hold), the sign-off command's where named.

.. list-table::
   :header-rows: 1

   * - Top build
     - Change
     - Global route
     - Routed, final
     - Sign-off
   * - 3dae651
     - R39's grade, M8 straps 1.8 um
     - -12.7 ps
     - 0.0 and +13.6 ps
     - 136 M8 spacing violations, not judged further
   * - 4898dd2
     - review fixes: reset bound 1250 ps in the test modes and capture's setup repaired (R5-1), port registers one buffer early (R5-2), M9 two straps of 5.6 um (R5-4)
     - -41.4 ps
     - -2.6 ps at ``scan_out[15]``, +11.8 ps
     -
   * - afefed2
     - the slice with M5 straps every 5.4 um and a 550 ps share for ``scan_out``, the timing ECO
     - -82.6 ps
     - 0.0 and +15.3 ps
     - output setup -2.6 ps at ``rel_ready[4]``, hold -1.9 ps at a release port register, five inputs without a buffer
   * - 55552e8
     - every port keeps its buffer through the flow
     - -172.8 ps
     - -62.1 ps at the release port registers
     - not run
   * - 891f2c5
     - the ECO puts a buffer back at every input that lost it, with parasitics read for each corner, and keeps its SLVT swaps off the input paths
     - -82.6 ps
     - 0.0 and +15.3 ps
     - output setup -2.5 ps at ``rel_ready[4]`` (func, bist), all else met
   * - cd0f409 (signed off)
     - ECO setup margin 25 ps
     - -82.6 ps
     - 0.0 and +15.3 ps
     - SIGNOFF PASS (see below)
   * - 1d1a97b
     - no chain segment ends on a slice reset register
     - -136.3 ps
     - -47.4 ps at the release port registers
     - not run; reverted at 619b40e

Three classes needed work after R39:

* The output ports' sign-off timing takes no reconvergence credit on the
  reference register's clock path, which the flow's own timing takes (15 to
  17 ps on ``rel_ready``). The ECO on the routed database therefore repairs
  to 25 ps of setup margin, with parasitics read for each corner as the
  sign-off command reads them. It moved 22 cells to SLVT and gave
  ``rel_ready[4]``'s output buffer an SLVT cell, which left +10.0 ps there.
* Repair took the buffer off five inputs where it did not pay, which the
  sign-off command's electrical check refuses. Keeping every port's buffer
  through the flow cost the release port registers 150 ps at global route,
  so the ECO puts a buffer back beside each such pin instead.
* The release port registers are the most sensitive ends of the top. Their
  hold at the fast corner, against an input delay of 0, needs delay that the
  slow corner's setup pays for. The one-buffer advance of their clock closes
  them, but a layout that differed only in the order of one chain's last two
  flops (1d1a97b) missed them by 47 ps after the ECO. That change was meant
  to clear the hand-off read-back (see Own checks), and was taken back.
