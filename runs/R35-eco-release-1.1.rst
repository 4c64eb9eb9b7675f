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

Figures
-------

Sign-off of ``signoff/bmu_eco.toml`` and the own checks on this layout are in
the sections below as they were run.
