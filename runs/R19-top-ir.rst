R19: the top's drop at a leaf buffer
====================================

The first whole run of the top on the layouts of commit 8f16b23, with no
pending rows (``signoff run signoff/bmu.toml --record -j 9``), was stopped
after 21 minutes, once it had failed ir::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.6103 % (at most 1.6), 11.3 mV at _40410_ (288.117, 10.26)
            note: static, with ideal supplies: VDD at the 252 points of power.sources; VSS at the 210 points of power.sources

An earlier whole run at commit 6c2f204 (R24) was stopped after 30 minutes,
with everything it had reached passing, because ``signoff/pending`` still
held rows for levels, drc and clocks, under which nothing would fail any
more, and the command fails such a row. The rows went before this run.

By then lock, size, structure, placement, design, crossings, equiv, grid,
lvs, parasitics, electrical, corners, slack, power, macros, rtl, bench,
coverage, gatesim and routing had passed. The clocks, sdc, constrained and
exceptions checks were in their audits and drc had begun.

The drop near (288, 10) is about 9.5 mV over the whole bottom strip of the
top's logic, which the bumps and the M9 to M5 grid give. On top of that, the
row at y = 10.26 um climbs to 11.3 mV within 3 um of the leaf buffer
``clkbuf_leaf_59__10262_``, the same pattern as the slice's miss of R17.
The top's tree now takes the same move as the slice's (384 buffers, the
farthest by 9.1 um), from one shared script. The slice's DEF, LEF and
Liberty views came out unchanged from the shared script.

.. list-table::
   :header-rows: 1

   * - Top
     - R12 (37749f6)
     - R19 (8f16b23)
     - After the move (959b356)
   * - worst drop at the bumps
     - 1.579%
     - 1.610%
     - see R20
   * - cells
     - 58,940
     - 59,782
     - 61,013
   * - flow's final setup and hold
     - 
     - 0.0 and +21.0 ps
     - +10.1 and +19.9 ps
