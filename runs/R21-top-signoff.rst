R21: whole sign-off of the top, passing
=======================================

``signoff run signoff/bmu.toml --record -j 7`` at commit 959b356, on the top
of R19 after the clock-buffer move and the slice of R18, with no pending row.
It took 71 min 44 s, of which the DRC deck took about 45 minutes and the
constraint audits of the four modes about 50, side by side::

    PASS  slack        72 of 72 items passed
            note: timed by the project's Liberty views as given, not flat: bmu_slice
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 570 of the die's 2850 windows; --seed draws others
            note: 234823 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       26 of 26 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS bmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``patience = 3`` the audits, which had not ended in 40 minutes in R12,
ran to their end within the tools' time-outs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - Limit
   * - setup slack, SS, every mode
     - +12.8 ps (``u_slice3/scan_out[0]`` into a lockup latch, func)
     - 0
   * - setup slack between flip-flops, SS, func
     - see R20 (flat, +34.4 ps)
     - 0
   * - hold slack, FF, every mode
     - +19.0 ps
     - 0
   * - static IR at the bumps, VDD and VSS
     - 1.443% (at slice 0's pins) and 1.521% (at a leaf buffer)
     - 1.6%
   * - power at the workload
     - 150.4 mW, each slice at 16.4 mW
     - 
   * - port skew at SS, clk and pclk
     - 19.0 ps and 1.7 ps
     - 62.5 and 500 ps
   * - clock slew, worst pin at TT
     - 30.1 ps
     - 60 ps
   * - clock latency at SS
     - 753 ps
     - 
   * - cells, cell area
     - 61,013 placed, 8,254.7 um2
     - 
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 26 and 14
   * - coverage, lines and branches
     - 99.79% and 99.76%
     - 90%

Not judged here: slack and clocks time the slices by their Liberty views;
flat timing across the hierarchy is the project's own script (R20). The DRC
deck reads a fifth of the die's windows, as the command draws them, and the
slices' SRAMs are black boxes, so power, IR and the SRAM paths are estimates.
The bench of this run is that of commit 959b356; the bench that followed is
judged in R22.
