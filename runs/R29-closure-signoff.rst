R29: both levels signed off again, with the project's own checks
==================================================================

Both levels were rebuilt from their scripts (``make layout``) and run whole
by the sign-off command with ``--record``: ``bmu_slice`` at commit b94b913,
and ``bmu`` at commit 01c52c6 after the setup repair of the routed top (below).
No commit between the two changes an input of the slice, whose GDS digest
stayed the same (sha256 d948087639b6...). The project's own checks then ran
on the same layouts (``make -k own-checks`` at 01c52c6, 27 min 16 s, exit 0).
``signoff/pending`` is empty.

::

    SIGNOFF PASS bmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        72 of 72 items passed, 979 s
            note: timed by the project's Liberty views as given, not flat: bmu_slice
    PASS  ir           2 of 2 items passed, 1943 s
    PASS  mutants      2 of 2 items passed, 3816 s
    PASS  drc          3 of 3 items passed, 4554 s
            note: the deck ran on 570 of the die's 2850 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS bmu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice took 11 min 41 s on 8 threads, and the top 85 min 52 s on 8 threads
beside two further DRC draws of the top on 3 and 4 threads (R30).

Runs that stopped
-----------------

The first attempt gave ``--release`` and ``--record`` together at b94b913, and
the command refused both levels at once (exit 2)::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A whole ``--record`` run of the top on the layout of ec76d70 was stopped
after 6 minutes, with everything it had reached passing, once flat timing had
found the miss below, and a DRC draw of the top was stopped with it (R30).

Setup repair on the routed top
------------------------------

The first own checks on the top with the grid of R28 failed flat timing:
the release link from ``u_release.g_home[2].u_rls_link.link_data[0]`` into
``u_slice2/u_rls_link.in_data_q[0]`` missed setup by 1.47 ps at SS in the
functional and BIST modes, through thirteen repeaters on the long wire to
slice 2. The flow's final report had it at -1.4 ps. The route repair had left
it at 0.0 ps, and the final stage's fill and extraction took the rest. The
final stage now moves the cells of every path that ends under the 10 ps setup
margin at a flip-flop, slice pin or port from RVT to LVT, on the same
footprint, so the routes stand. Seven cells of that link moved, and flat
timing between registers came to +19.9 ps:

.. list-table::
   :header-rows: 1

   * - Flat, SS, func
     - Before (ec76d70)
     - After (01c52c6)
   * - setup between registers
     - -1.47 ps
     - +19.92 ps
   * - hold between registers
     - +30.40 ps
     - +30.40 ps

Lockup latches are left out of the repair. In the functional and BIST modes a
path from a slice's scan output into a lockup latch arrives while the latch is
open and borrows, so the sign-off command reports 0 ps there. These paths
carry data only in shift, where their slack is +105 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (b94b913)
     - Top (01c52c6)
     - Limit
   * - setup slack, SS, every mode
     - +44.4 ps
     - 0 ps (lockup latches that borrow, func and bist)
     - 0
   * - hold slack, every corner and mode
     - +6.0 ps
     - +15.4 ps
     - 0
   * - power at the workload's peak, TT
     - 45.56 mW
     - 179.4 mW
     - 
   * - static IR drop, VDD and VSS
     - 0.451% and 0.590%
     - 1.336% and 1.216%
     - 0.8% and 1.6%
   * - die area
     - 16,418.8 um2
     - 275,252 um2
     - 16,340 to 16,500; at most 275,300
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 85% and 70%
   * - lines and branches
     - 99.67% and 99.66%
     - 99.79% and 99.76%
     - 90%
   * - DRC violations, the default draw
     - 0 in 38 of 187 windows
     - 0 in 570 of 2850 windows
     - 0

Own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, every mode, SS and FF
     - setup +19.92 ps (SS func), hold +11.12 ps (FF) between registers
   * - skew within shift groups 0 to 3, through the slices
     - 66.2, 43.5, 38.8 and 19.8 ps, against 100 ps
   * - static IR in shift, slice and top
     - 0.291% and 0.467%, against 1.0% and 2.0%
   * - static IR in BIST, slice and top
     - 0.597% and 1.186%, against 0.8% and 1.6%
   * - SLVT share, slice and top
     - 2.7% and 2.2%, against 32%
   * - scan shift, four-state, BIST and planted BIST simulations
     - every run passes, every failure test fails
   * - SRAM batch power
     - peak 12 mW over 23,557 cycles; the probe fails when held to 11 mW
   * - hand-off SDCs read back
     - both levels agree with the project's constraints within 0.1 ps; the faulty SDC fails
   * - cells as placed
     - 18,536 a slice, 61,282 at the top, 209,570 in all; 112 SRAMs

Each failure test (a bypassed chain element, buffers for the lockup latches,
two chain elements swapped, a register without its reset, a stuck page-state
bit, planted faults against the wrong expectation, an IR limit of 0.01%, a
skew limit of 10 ps, the batch probe at 11 mW, a renamed port in a hand-off
SDC) failed as it must.
