R17: the slice's drop at its clock buffers
==========================================

The slice rebuilt from the frozen RTL (commit 6c2f204's flow before the
fix) failed the static IR check at the steady window of the workload::

    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 0.862 % (at most 0.8), 6.03 mV at clkbuf_memory_3 (44.01, 126.63)
            fail drop/VSS: 1.0066 % (at most 0.8), 7.05 mV at clkbuf_leaf_16_clk (44.118, 126.36)

The solver's voltages put the drop in one row. The row starts at 43.15 um,
beside the pin edge of the register file ``g_table[0]``, whose halo ends
every core strap there, and its rails reach the first strap at 47.76 um. The
tree builder had put a leaf buffer at the open end of that row, and the flow
had put the SRAM's own clock buffer beside it: two BUFx12f cells whose
current ran 3.6 um along the M1 and M2 rails (about 28 ohm/um together).
Within 1.7 um of the buffers the drop fell from 7.05 to 4.6 mV.

A strap at that end would stand over the register file's pins, which is
what broke routing in the denser-grid trial of R11. Instead, every clock
buffer now moves within its row to the point where its row's rails rise to
the straps (79 buffers, the farthest by 7.3 um), before timing repair and
legalization.

The move changed the route of one net to a register-file pin. The router
came down on an M5 track inside the macro, 36 nm from its edge, and the M4
patch of that via met the supply bar beside the pin (three violations that
no later pass cleared, with or without the surrounding nets torn up). A
first trial put an M4 obstruction over the open strip between the pins and
the macro's own M4 obstruction; every access then touched it, 760 violations
were left, and it was dropped. The register file's view leaves M5 open over
that strip. An M5 obstruction over
its first 0.1 um from the pin edge keeps pin access on the aisle's tracks, as
in every earlier clean route, and the slice routes clean in one pass.

.. list-table::
   :header-rows: 1

   * - Slice at the steady window
     - Before (6c2f204 flow)
     - After (5c7be70)
   * - worst drop, VDD
     - 0.862%
     - 0.445%, at a leaf buffer (53.8, 151.5)
   * - worst drop, VSS
     - 1.007%
     - 0.590%, at the register file g_table[0] (36.9, 109.4)
   * - routing violations after the first pass
     - 0
     - 0
   * - setup and hold in the flow's final report
     - +30.1 and +9.6 ps
     - +38.2 and +8.2 ps

``signoff run signoff/bmu_slice.toml --only power,ir`` after the fix::

    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row bmu_slice:ir: remove the row
    figures: power_mw=45.472 ir_drop_pct=0.58986 ir_drop_mv=4.129

The row was removed.
