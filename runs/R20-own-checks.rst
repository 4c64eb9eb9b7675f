R20: the project's own checks on the layouts of 959b356
=======================================================

Run on the slice of R17 and the top of R19 after the clock-buffer move,
both from the frozen RTL (``make own-checks`` parts, with four threads).
Every check passed, and every failure test failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
     - R13 (e1d8695)
   * - static IR, shift, slice (6.1 mW)
     - 0.291% (VDD)
     - 1.0%
     - 0.321%
   * - static IR, BIST, slice (worst batch 17.8 mW)
     - 0.597% (VDD)
     - 0.8%
     - 0.958%, fail
   * - static IR, shift, top at the bumps (60.2 mW)
     - 0.730% (VSS)
     - 2.0%
     - 0.778%
   * - static IR, BIST, top at the bumps (155.5 mW)
     - 1.551% (VDD, at slice 0's pins)
     - 1.6%
     - 1.552%
   * - flat timing between registers, setup at SS
     - +34.4 ps
     - 0
     - +30.1 ps
   * - flat timing between registers, hold at FF
     - +11.1 ps
     - 0
     - +10.8 ps
   * - skew within the shift groups 0 to 3
     - 60.2, 40.1, 53.9 and 2.6 ps
     - 100 ps
     - 54, 60, 67 and 9 ps
   * - SLVT share, slice and top
     - 2.7% and 3.3%
     - 32%
     - 1.5% and 1.8%
   * - top channels
     - 11.76 to 12.00 um
     - 12 um
     - the same
   * - scan shift, slice and top netlists
     - 16 chains each, 287 and 1,995 shifts
     - no lost or repeated bit
     - pass
   * - four-state reset, slice and top
     - 13 and 27 control outputs known
     - none unknown
     - pass
   * - BIST over APB on the routed top
     - 15.04 us to the reopened ports
     - pass
     - pass
   * - equivalence of the routed slice with the RTL
     - equivalent, with scan_en held at 0
     - 
     - pass

The flat setup figure over all paths is +10.7 ps at SS in ``func``, at the D
pin of a lockup latch (``scan_lockup_slice2_chain4``), which the clock of
its own group opens half a cycle late. Between flip-flops it is +34.4 ps, on
the path from the top's release link into slice 2. The BIST
drop at the top stands at the slices' supply pins, 0.05% under its share;
the slice's own BIST drop (0.597%) comes on top of it inside each slice, so
the two together are 2.15% against the 3% of the plan.

Not run here: the batch power probe (``make batch-power``), which needs the
bench as merged later, and the hand-off copy.
