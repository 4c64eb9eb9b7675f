R28: the top's drop at the slices under the spread workload
============================================================

With the workload drawing its queues from all 512 of each home (R26), each of
a slice's four open-page table memories is accessed in 0.437 of the window's
cycles, where one of them had taken every access before. The slice's 14
SRAMs then come to 15.1 mW at the specification's IR figures instead of
12.3 mW. The slice's own power check on the same workload gives 45.56 mW, of
which 40.66 mW is SRAM Liberty, so each slice copy counts at the top at
4.9 + 15.1 = 20.0 mW (it had stood at 16.4 mW, with 4.1 mW of logic from an
earlier run).

``signoff run signoff/bmu.toml --only power,ir`` on the layout of commit
f5b50a1, with the bench of commit 773c7cd and the slices at 19.2 mW::

    PASS  power        4 of 4 items passed, 376 s
    FAIL  ir           0 of 2 items passed, 811 s
            fail drop/VDD: 1.6874 % (at most 1.6), 11.8 mV at u_slice0 (433.512, 92.61)
            fail drop/VSS: 1.6754 % (at most 1.6), 11.7 mV at u_slice2 (546.696, 93.57)
    figures: power_mw=173.03

The worst points are no longer in the top's own logic but at the slices: the
drop analysis feeds each slice's whole power in at its straps, so the slice's
drop is that of the M7, M8 and M9 sheets above it. M7 carries the top's
signals over the slices, and M8 and M9 carry supply only. M8 straps stood at
1.6 um for each net every 10.8 um, M8's widest being 2 um, and M9 straps at
1.6 um, three under each bump pad.

The project's own solver (``scripts/ir_drop.tcl``, the same powers taken from
that run) gave 1.680% and 1.674% on the old grid, against the command's
1.687% and 1.675%, and was used to judge the changes at the routed top:

.. list-table::
   :header-rows: 1

   * - Top grid
     - Slice power
     - VDD
     - VSS
   * - M8 1.6 um every 10.8 um, M9 3 x 1.6 um (f5b50a1)
     - 19.2 mW
     - 1.680%
     - 1.674%
   * - M8 1.6 um every 5.4 um, M9 4.0 um (the grid generator kept two of the three)
     - 19.2 mW
     - 1.276%
     - 1.172%
   * - M8 1.6 um every 5.4 um, M9 3 x 3.2 um (ec76d70)
     - 20.0 mW
     - 1.334%
     - 1.214%

The last grid was taken. Its top routes with no router violation. The flow's
final report gives -1.4 ps of setup on one release link into slice 2, and the
sign-off command's slack check on that layout passed all 72 items (worst hold
+15.4 ps; worst setup 0 ps, at a lockup latch that borrows in the functional
mode). The whole runs of R29 judge it.
