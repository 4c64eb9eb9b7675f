R35: the functional ECO of release 1.1 on the routed top
========================================================

Release 1.1 keeps each slice's BIST result after a run (*Interface of
PAHRUMP-BMU*, section Memory BIST; *Specification of PAHRUMP-BMU*, section
Results after a run). The change is confined to the top: the BIST sequencer,
the register crossing's decode and hold, one term of the APB decode and the
multiplexer in front of the register links. It is made as an ECO on the routed
top of release 1.0, whose RTL and scripts stay as they are and which
``make layout`` still rebuilds to its signed-off digests.

Frozen design
-------------

A clean clone of commit 4d2a592, built with ``make layout`` under an empty
home and eight threads, gave the signed-off GDS files (sha256
d948087639b6... for ``bmu_slice`` and f6d2ece33cb3... for ``bmu``, as in R29).

The patch
---------

``eco/rtl.patch`` and ``eco/tb.patch`` are applied to copies under
``build/eco/src``. The patched RTL is synthesized by the release's script.
``eco/eco_cones.py`` then compares the next-state function of every register
in the two syntheses by simulating both netlists over 65,536 random states of
their registers, inputs and slice pins, with each library cell's function from
Liberty. A register whose function differs takes the patched synthesis's
logic behind it, copied gate for gate with new names. The outputs and the
slice inputs must keep their function, since only register inputs are
rewired. The equivalence checks of the sign-off command then prove the result
against the resynthesized RTL and against the patched RTL.

::

    registers with a new next-state function: 276
    registers added: 122
    gates copied from the patched synthesis: 1319
    by unit: g_ctl_link 208, u_apb 28, u_bist 135, u_core_registers 27

A first comparison by the netlists' structure flagged 8,716 registers, since a
new synthesis maps unchanged logic differently, and a comparison over 512
random states missed six enables of ``u_apb.core_write_data`` whose change
shows only at the new addresses. The state encoding of the BIST sequencer
keeps the released codes and adds the three new states after them, so that the
sequencer's outputs to other units keep their function.

Stages
------

``eco/eco_place.tcl`` works on the released routed database: fill removed,
the edits made, the logic that fed only the rewired registers swept (902
cells), the new cells started at the mean place of the cells they connect to
and legalized with every released cell locked, the added registers given the
clock leaf and scan enable of the nearest released register on the same clock
whose leaves stay two loads under the fanout limit of 32, and spliced into the
scan chain behind that register. Repair then sizes and buffers the new logic
only, with every released cell and net held, and the router's incremental
global route follows every change. ``eco/eco_route.tcl`` routes the touched
nets, and the release's final stage adds fill, extracts and streams the GDS.
The whole ECO takes about two and a half minutes at four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells
   * - released final
     - 0 ps (latches)
     - +17.5 ps
     - 61,282
   * - new logic placed, before repair (global route)
     - -120.0 ps
     - -42.6 ps
     - 61,821
   * - after repair of the new logic (global route)
     - -11.1 ps
     - +15.1 ps
     - 63,074
   * - routed, 0 router violations
     - 0 ps (latches)
     - +16.3 ps
     - 63,074

The setup miss left at global route is the released path into
``u_slice2/rls_cell[1]``, which meets once extracted as in release 1.0. The
router left no violation after the first pass.

Failed attempts
---------------

* Repair over the whole design, as in the release's global route, added
  12,528 buffers on released nets and resized 3,340 cells. The ECO now holds
  every released cell and net during repair.
* Released cells were locked only around legalization, and repair's own
  legalization then moved 61 of them. They now stay locked for the whole
  stage, and the goal on moved cells is 0.
* The added registers first took the clock leaf of the nearest register, and
  two leaves reached a fanout of 59 and 57 against 32 (sign-off's electrical
  check, every mode and corner). They now take only leaves with room.
* The release's bench had 12 runs, the sign-off command's limit, so the new
  checks are folded into the ``bist``, ``apb_reset`` and ``contention`` runs.
  Their first version read the BIST sequencer's state inside the design,
  which the design check refuses and which a netlist does not have. The bench
  now aims its resets and accesses from the ports.

* One partial timing run was on the layout before the fanout fix and was
  stopped once that layout was replaced; its electrical check had shown the
  fanout misses above.

Review of the change
--------------------

The change had one review from the requirements and the change alone
(*Design review*, R4-1 to R4-5). R4-1 was a hang: a slice read held by the
gathering went out one edge after the hold fell, into a link already in
reset, and the next run waited for ever. The fix holds off register accesses
until the closing reset has begun and clears the links' in-flight flags with
every traffic reset. With the hold fixed, the clear alone is redundant: a
mutant without it passes every run, and one that also drops the hold at the
closing reset fails ``apb_reset`` ("the run after the polled run: apb_irq not
raised within 10299 cycles of the ports closing").

Bench and mutants
-----------------

The release's bench is patched (``eco/tb.patch``) and keeps its 12 runs, the
sign-off command's limit, about 22 s together. ``bist`` checks
``BIST_MEMORIES`` and ``BIST_STATUS`` after every run, ``apb_reset`` aims
resets, starts and accesses into the read of results from the ports, and
``contention`` checks eight a cycle after a drain (R33). The mutants of the
configuration are drawn in the four changed units only. The first draw caught
20 of 30. Better checks then caught ten survivors: the done bit of a slice
read, the held results read during the gathering, table faults in every
slice, writes to every address class with ``IRQ_STATUS`` set, the ready
outputs at the core reset's second edge, the APB clock in test mode (the
test-mode bench), and a slice read on a shifted APB clock phase that meets
the end of the read of results, which catches the two control mutants of the
hold (98 and 107).

.. list-table::
   :header-rows: 1

   * - Draw
     - First
     - Final
     - Bar
   * - all, changed units
     - 20 of 30 (3 equivalent)
     - 27 of 30, 26 by the design's own bench
     - 26
   * - control, changed units
     - 17 of 20
     - 19 of 20
     - 14

Survivors, each argued at the ports:

* 5 (the link sender of slice 4 not reset): the slice's receiver is held in
  reset from three edges after the traffic reset until at least eighteen, and
  the sender ends any frame within seven, so the slice never takes a beat of
  it, and the next frame overwrites all 24 bits.
* 13 (``rdata_q`` loaded in wait cycles): the value loaded a ``pclk`` edge
  early equals the one loaded at the completing edge, because the core's read
  data is written before its acknowledge rises and holds until the next
  request. ``apb_rdata`` differs only while ``apb_ready`` is low.
* 16 (the request synchronizer on the falling edge): the request reaches the
  core one ``clk`` earlier, within the latency the interface leaves open. The
  loss is in the synchronizer's settling time, which a simulation without
  delays does not see.
* 95 (``core_target_q`` loaded in every cycle of a transfer): it is read only
  inside a transfer, while APB holds the address that it was decoded from.

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` ran the release's own checks of the top on this
layout (GDS sha256 8c3f2ff9564a..., netlist d0383d8fea0e...) with the
released slice, in 22 minutes, and passed. Every failure test failed on its
bad input, among them the scan check against the released chain definitions,
which lack the added flip-flops.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (R29)
     - Release 1.1
   * - flat setup between registers, slow, functional and BIST
     - +19.9 ps
     - +20.0 ps
   * - flat hold between registers, fast, functional and BIST
     - +11.1 ps
     - +11.1 ps
   * - flat hold between registers, fast, shift and capture
     - +11.1 ps
     - +7.1 ps
   * - skew in scan groups 0 to 3, shift, slow (limit 100 ps)
     - 66.2, 43.5, 38.8, 19.8 ps
     - 70.0, 43.5, 38.8, 19.8 ps
   * - static IR drop of the top in shift (limit 2.0%)
     - 0.467%
     - 0.467% (60.5 mW)
   * - static IR drop of the top in BIST (limit 1.6%)
     - 1.186%
     - 1.186% (156.1 mW)
   * - SLVT share of the top's cells (limit 32%)
     - 2.2%
     - 2.3%
   * - logic cells of the top as placed
     - 61,282
     - 63,074
   * - scan flip-flops of the top, chains simulated
     - 9,524, 16 chains
     - 9,646, 16 chains
   * - BIST on the routed netlists, clean and three planted faults
     - read during the run (R27)
     - ``BIST_MEMORIES`` read at done and after the ports reopen: slice 2 0x20, slice 4 0x200, slice 6 0x1000, every other slice 0

The closer hold in the test modes is on a new path of the changed crossing,
``u_apb.core_address[5]`` to ``u_core_registers.ctl_req_valid_q[1]``. The
released slice's power in shift and BIST is taken from the release's own
checks, since the slice is unchanged. ``top-channels`` was not run again,
because it judges the floorplan, which the ECO does not change.

Release 1.0 configurations
--------------------------

The PASS reports of release 1.0 (R29 and R31, both levels, with and without
``--release``) list the digest of every input they read. All of them equal the
files of this commit, so the configurations of release 1.0 were not run again.

Sign-off
--------

A first whole run with ``--record`` (R36, at commit 08596df) was stopped after
70 minutes. Its mutant check had built the bench before the better checks
landed and caught 20 of 30, so the run could only fail. Every other check that
it had reached passed.

The second whole run with ``--record`` (R37, at commit 7463afe, on the layout
of 089e5d4 and the bench of 26c69b6) gave SIGNOFF PASS in 87 minutes, 30
checks passed, with the release run beside it::

    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    PASS  mutants      14 of 14 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS bmu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R29)
     - Release 1.1 (R37)
   * - setup, every mode, SS
     - 0 at a borrowing latch
     - 0 at a borrowing latch
   * - hold, every mode, FF
     - +15.4 ps
     - +5.6 ps, shift and capture, ``u_apb.core_address[5]`` to ``u_core_registers.ctl_req_valid_q[1]``
   * - static IR drop at the bumps, functional (limit 1.6%)
     - 1.336% VDD, 1.216% VSS
     - 1.336% VDD, 1.216% VSS
   * - power at the workload's peak, TT
     - 179.4 mW
     - 179.7 mW
   * - die area (at most 275,300 um2)
     - 275,252 um2
     - 275,252 um2
   * - cell area of the top's own cells
     - 8,250 um2
     - 8,431 um2
   * - wire length
     - 645,295 um
     - 680,175 um
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 2,694, 902, 0, 0; 4,574
   * - mutants of the changed units, all and control
     - 
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.79%, 99.76%
     - 99.79%, 99.77%

The hold slack in the test modes fell from +15.4 to +5.6 ps on the changed
crossing's path, which the flat timing of R35 also shows (+7.1 ps). It meets,
and it was left as it is.

Release
-------

``signoff run signoff/bmu_eco.toml --release`` (R38, at commit 6145bba) gave
SIGNOFF PASS, 31 passed, with its record check 20 of 20 against the rows that
R37 wrote::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS bmu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both whole runs took longer than a run alone (88 and 104 minutes), since they
ran side by side with the own checks and a hand-off build.

``make handoff`` from a clean clone of commit 9064102 with an empty home built
release 1.0's levels, the ECO, the release's slice analysis and the own checks
of release 1.1, and wrote the 24 files in 34 minutes (exit 0). The GDS files
came out with the signed-off digests: 8c3f2ff9564a... for the top of release
1.1, d948087639b6... for the slice and f6d2ece33cb3... for the top of release
1.0, so the ECO rebuilds exactly from the committed files at the pinned thread
count. The chain file of the top holds the 122 added flip-flops, and
``bist_results.txt`` reads ``BIST_MEMORIES`` after each run.

CI, which now runs the function checks of release 1.1's configuration on the
patched copy and the early check of its synthesized top, passed in a clean
clone of commit 4c2f863 with an empty home in 12 min 41 s, with nothing else
running on the machine.
