Release notes
=============

PAHRUMP-BMU is handed to the chip as the hard block ``bmu``, which holds
eight copies of the hardened slice ``bmu_slice``. Releases 1.0 and 1.1 are
built for 800 MHz, release 1.2 for 1 GHz, and release 1.3 for both. Release
tags do not reach the landed repository, so a release is known by the commit
of its release run. Each figure below names
the run that gave it, as recorded in *Runs*, and the commit that the run was
made at.

Release 1.0
-----------

Release 1.0 is the first hand-off, at commit 1282212. It holds ``bmu_slice``
as of commit b94b913 and ``bmu`` as of commit 01c52c6. Both levels gave
SIGNOFF PASS in whole runs with ``--record`` (R29, b94b913 and 01c52c6) and
again in the release runs with ``--release`` (R31, 1282212).

The SRAM power of a sweep or BIST batch comes to 12 mW in each slice, which
is the specification's limit. The bench checks it in every run, and the batch
probe checks it as well and fails when held to 11 mW (R26, R29, 01c52c6).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 11e89eb. At release 1.0 the bench reached 99.8%
of the lines and 99.8% of the branches (R31, 1282212), and CI holds coverage
to at least 90%. Any later change to ``rtl/`` names in its commit message the
report, review finding or failing test that calls for it.

Release 1.1
-----------

Release 1.1 stands at commit 6145bba, the commit of its ``--release`` run,
and the later commits of release 1.1 add only records and documents. Its runs
are R33 to R38. It is a functional ECO of the top, made on the routed top of
release 1.0. It keeps each slice's BIST result after a run in
``BIST_MEMORIES`` and specifies the rate after traffic that leaves the ports
out of step. The slice is unchanged.

BIST results after a run
~~~~~~~~~~~~~~~~~~~~~~~~

A slice's ``BIST_RESULT`` is cleared by the reset that ends a BIST run. In
release 1.0 software could therefore name a failing memory only by reading
``BIST_RESULT`` during the run (*Design review*, R3-6). In release 1.1 the top
reads every slice's ``BIST_RESULT`` over the register links before that reset
and keeps it in ``BIST_MEMORIES`` (0x060 + 4 s) until the next run ends or a
core reset (*Interface of PAHRUMP-BMU*, section Memory BIST). The change is
confined to the top, so the slices, the floorplan, the pins and the supply
grid stay as released. The review of the change found five faults, and all of
them were fixed before the layout (*Design review*, R4-1 to R4-5).

Rate after a full load
~~~~~~~~~~~~~~~~~~~~~~

With the workload spread over all 512 queues of each home, the bench measures
6.4 G cells/s of allocation and 6.4 G cells/s of release (R37, 7463afe).

The drop in throughput after saturating traffic is explained in R33 (4d2a592).
It is the behaviour of the crossbars under a full load and not a fault of a
unit. Once the ports' oldest requests stop naming eight different homes, the
rate settles at 6.4 a cycle after random traffic, or at 3.6 after a slice's
stash ran empty. A drain puts the ports in step again, but only until one
slice stalls under the same load, after which the rate can settle at 5.3
(R74). The interface states this (*Interface of PAHRUMP-BMU*, section
Sustained rate), and the bench checks eight a cycle after a drain in its
``contention`` run. Holding the peak under a full load needs spare crossbar
capacity, which is left to release 2.0.

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The RTL of release 1.0 is frozen, and ``make layout`` still rebuilds it to
the signed-off digests (R35, 4d2a592). The change stands in ``eco/`` as
patches, which make applies to copies under ``build/eco``, and as scripts
that work on the routed top of release 1.0. The scripts take these steps:

#. The functional patch is taken from the two syntheses by simulating the
   next-state function of each register.
#. The new cells are placed in free sites, with every released cell locked.
#. Only the new logic is repaired.
#. The touched nets are routed incrementally.
#. The final stage of the release is run.

The sign-off configuration of the ECO is ``signoff/bmu_eco.toml``. It holds
the same locked limits, a ``[frozen]`` table whose start is the released top,
and goals on the cells added, removed, resized and moved and on the nets
rerouted. The goals are taken from the patch's plan. The ports, pins, outline
and clock tree stayed frozen, and every goal was met (R37, 7463afe).

==============  =============  ===========
Goal            Limit          Release 1.1
==============  =============  ===========
cells added     at most 3,000  2,694
cells removed   at most 1,200  902
cells resized   at most 50     0
cells moved     0              0
nets rerouted   at most 5,000  4,574
==============  =============  ===========

The sign-off configurations of release 1.0 stay as they were.

Hand-off
~~~~~~~~

``make handoff`` writes the 24 files of release 1.1 into ``build/handoff``
(R38, 6145bba). The top's files come from the ECO layout, and the slice's are
those of release 1.0. *Integration notes of PAHRUMP-BMU*, section Hand-off
views, describes each file. Each corner's timing model is written in a
session of its own. ``bist_results.txt`` holds BIST over APB on the routed
netlists, both clean and with a fault planted in each kind of memory, with
``BIST_MEMORIES`` read after the run (R35).

Sign-off
~~~~~~~~

A whole run of ``signoff/bmu_eco.toml`` gave SIGNOFF PASS with ``--record``
(R37, 7463afe) and with ``--release`` (R38, 6145bba), and the project's own
checks of the top pass on the same layout (R35, 089e5d4). The slice is that
of release 1.0, which gave SIGNOFF PASS in R29 and R31, and whose reports
list inputs that all equal the files of release 1.1. At the release
``signoff/pending`` was empty. One target is not met: the allocation and
release rate under a full load once the ports fall out of step. Release 1.1's
crossbar is that of release 1.3, whose drain-stall run takes 4.25 to 4.67 G
cells/s of allocation against 6.4 at 5 of 200 starts (R74, a12f101, section
Known weaknesses and limits); the run was not made on release 1.1 itself.
Release 1.1 is therefore not signed off. Power, IR drop and the paths through
the SRAMs are estimates, because the SRAMs have only their typical Liberty
and abstract views.

Release 1.2, the 1 GHz grade
----------------------------

Release 1.2 is a second grade of release 1.1's function with ``clk`` at
1.0 ns, both levels laid out anew in the outline, pins and bumps of the 800 MHz
grade (*Specification of PAHRUMP-BMU*, section The 1 GHz grade; *Integration
notes of PAHRUMP-BMU*, section The 1 GHz grade). Releases 1.0 and 1.1 stay as
they are, and rebuild to their signed-off GDS from a clean clone (R40, R52). Its
runs are R39 to R53.

The grade changes no RTL. Its bench is release 1.1's with a patch of its own
(``grade/tb.patch``), which takes the number of ``clk`` cycles in a ``pclk``
cycle from the two clocks' periods where release 1.1's bench wrote 8. Without
it, the ``apb_reset`` run at 1.0 ns aimed every read of its sweep at or after
the gathering of the BIST results, and failed. The patch changes when stimulus
is applied and no check, and the bench gives the same logs at 1.25 ns.

The means that the grade needs beyond the 800 MHz grade's implementation:

* clock trees of SLVT buffers at both levels, for less insertion delay under
  the derates;
* a repair price that buys strong repeaters on the long links (in
  ``tools/grade_layout.tcl``);
* the registers behind the ingress and release inputs clocked one buffer
  earlier, within shift group 0's skew limit;
* M5 straps every 5.4 um in the slice, parts of rows far from a rail's via
  blocked, and wider M8 and M9 straps at the top;
* a grid ECO on the routed top (``grade/grid_eco.tcl``) that adds an M7
  strap of VDD down each slice's middle and VSS straps beside it, where the
  drop analysis draws each slice's current and where no signal wire runs
  (R48);
* a chain ECO on the routed top (``grade/chain_eco.tcl``) that ends chain
  14's top segment on a flop of no reset, so that no slice's ``scan_in`` is a
  copy of a slice reset (R48);
* a timing ECO on the routed top (``grade/eco_timing.tcl``) that puts back a
  buffer at every input that repair left without one, and repairs to 25 ps of
  setup margin on extracted wires.

The slice gave SIGNOFF PASS with ``--record`` on afefed2 (R41) and with
``--release`` at 55552e8 (R42). The top gave SIGNOFF PASS with ``--record`` at
7b7996a on the layout of 0a6cae8 (R49) and with ``--release`` at d307880 (R50).
Its drop on VDD fell from 1.6457% to 1.024% (1.213% on VSS), the read-back of
its hand-off constraints agrees with no warning, and its own checks pass
(R51). At the release ``signoff/pending`` was empty. The allocation and
release rate under a full load once the ports fall out of step is not met,
as in release 1.1: release 1.3's slices at 1 GHz keep release 1.2's crossbar,
and its drain-stall run takes 5.31 to 5.84 G cells/s of allocation against
8.0 at 5 of 200 starts (R74, a12f101); the run was not made on release 1.2
itself. Release 1.2 is therefore not signed off.

Release 1.3, the count floor
----------------------------

Release 1.3 mends the page-state count in both grades. In releases 1.0 to 1.2
every release that is not dropped decrements the 10-bit signed count, which
wraps from -512 to +511 when a faulty egress sends about 500 surplus releases
of one page. The page then comes back into circulation, its later releases
land on a free page, and the surplus goes uncounted in ``ERR_RELEASE``. In
release 1.3 a release that finds the count at -512 leaves it there
(*Specification of PAHRUMP-BMU*, section Page-state word), so the page stays
out of circulation and every later release is counted (*Interface of
PAHRUMP-BMU*, section Release errors). Its runs are R57 to R72, and it stands at
the commits of its ``--release`` runs, fdde82f for the slices and d3b41c3 for
the tops.

The slice is frozen, so the change is a patch of its own, ``eco/count.patch``,
that make applies to a copy after release 1.1's, and a functional ECO on the
routed slice of each grade (``make count-layout``). The patched logic of the
88 registers whose next state changes, the count bits of the eight banks and
the eight release error counts, is copied from the patched synthesis into the
routed slice, cut at the slice's own nets that carry the same function, and
placed and routed around the released cells, which stay where they were. The
routed slices are proved equal to the patched RTL (R59). The tops are those of
releases 1.1 and 1.2, unchanged, streamed with the new slices, and their
timing views for the hand-off are written again with the new slices' views.
Release 2.0's sources build on release 1.3's.

The bench patch ``eco/count_tb.patch`` adds two cases to the ``cases`` run,
surplus releases after a close and before it, which fail on release 1.1 as
reported and pass on release 1.3 (R58). The RTL's eleven internal checks are
bound into the bench of every release again (R57). The patch also adds the
``drain_stall`` run, in which every port sends to the homes in turn over its
own transfers after a drain. The sign-off command takes at most twelve bench
runs, which the release's run list already holds, so ``make drain-stall``
runs it from 200 starts on the bench with the internal checks bound in, and
release 1.3's misses stand in ``signoff/pending`` as the project's own rows
(section Known weaknesses and limits).

.. list-table::
   :header-rows: 1

   * - Level
     - 800 MHz grade
     - 1 GHz grade
   * - slice
     - SIGNOFF PASS with ``--record`` (R60, 763513b) and ``--release`` (R67, fdde82f): setup +34.9 ps, hold +5.9 ps
     - SIGNOFF PASS with ``--record`` (R61, 763513b) and ``--release`` (R68, fdde82f): setup +22.5 ps, hold +13.4 ps
   * - top
     - SIGNOFF PASS with ``--record`` (R62, 763513b) and ``--release`` (R69, d3b41c3): setup 0 ps at a borrowing lockup latch, hold +5.6 ps, drop 1.336%, as in release 1.1
     - SIGNOFF PASS with ``--record`` (R63, 763513b) and ``--release`` (R70, d3b41c3): setup 0 ps at the borrowing lockup latches, hold +0.95 ps, drop 1.024% VDD and 1.213% VSS, as in release 1.2
   * - own checks
     - pass (R64, 2fe9844)
     - pass (R65, 2fe9844)
   * - whole ``make signoff``, both grades in one run
     - SIGNOFF PASS at both levels, own checks pass (R72, e14d0f1; R76, 75d6feb, with the drain-stall run's listed misses)
     - SIGNOFF PASS at both levels, own checks pass (R72, e14d0f1; R76, 75d6feb, with the drain-stall run's listed misses)

The ECO adds 821 and 829 cells to a slice and removes 308 and 283, moves and
resizes none, and raises the slice's utilization from 53.0% to 53.2% and 53.3%
within its outline. At the release runs ``signoff/pending`` listed only release
2.0's items. Every target of both grades is met but one: the allocation and
release rate under a full load once the ports fall out of step, where the
drain-stall run takes 4.25 to 4.67 G cells/s of allocation against 6.4 at
800 MHz and 5.31 to 5.84 against 8.0 at 1 GHz, at 5 of 200 starts (R74,
a12f101). Its rows in ``signoff/pending`` stand, and release 1.3 is not
signed off while they do. ``make handoff`` now
writes release 1.3's 24 files of each grade. The configurations of releases 1.0 to 1.2 stay as they were, and
``make signoff-releases`` runs them.

Known weaknesses and limits
---------------------------

* The top's worst setup slack in the functional and BIST modes is 0 ps, at
  lockup latches that borrow (R37, 7463afe). A path from a slice's scan
  output into a lockup latch arrives while the latch is open. These paths
  carry data only in shift, where their slack was +105 ps in release 1.0
  (R29, 01c52c6). Between flip-flops the top's flat setup slack was +19.9 ps
  in release 1.0 (R29, 01c52c6) and is +20.0 ps in release 1.1 (R35,
  089e5d4).
* Under a full load the rate can settle below the peak once the ports'
  oldest requests stop naming eight homes. It settles at 6.4 a cycle after
  random traffic, and at 3.6 after a slice's stash ran empty while many
  queues opened their first pages (R33, 4d2a592). A drain brings the rate
  back to eight only until one slice stalls again under the same load. In
  the bench's ``drain_stall`` run one slice falls behind soon after the
  drain, its ``rsp`` link then stalls again and again, and the window after
  the drain takes 5.31 to 5.84 requests a cycle at 5 of 200 starts of
  release 1.3, at both grades (R74, listed in ``signoff/pending``). Release 2.0's RTL
  takes all 8,000 requests and 8,000 releases at every start. Holding the
  peak needs its spare crossbar capacity, an architectural change that is not
  laid out.
  ``contention_unaligned``, a bench test outside the run list, keeps the
  undrained sequence and fails at seeds 6 and 8 (R33).
* In release 1.0 a slice's ``BIST_RESULT`` gathers the failing memories only
  while a BIST run is in progress, and the run's closing reset clears it.
  Release 1.1 keeps the result in ``BIST_MEMORIES``. Only stuck cells were
  planted in the BIST runs on the netlists, in one memory at a time.
* The ECO of release 1.1 put its 122 new registers into chains 6, 7 and 11.
  These grow to 1,888, 1,909 and 1,919 flip-flops against 1,859 to 1,867 for
  the other chains, so a full shift takes 52 more cycles (R35, 089e5d4).
  Chain 6 no longer inverts, and chain 11 now does. Hold between flip-flops
  in the test modes is +7.1 ps in flat timing at the fast corner (R35,
  089e5d4), against +11.1 ps in release 1.0 (R29, 01c52c6), on a path of the
  changed register crossing.
* The in-flight flags of the BIST sequencer are cleared by a traffic reset.
  The hold up to the closing reset already makes this clear redundant, so no
  bench run can catch a mutant that drops the clear alone (R35).
* Mutant survivors that no short test reaches are listed in R26, with the
  reason found for each. They are top mutant 11 and slice mutants 29 and 103.
  The test-mode bench does not count at a release, where the top stands at
  28 of 30 (R31, 1282212).
* The slice's control draw comes to 19 of 20 when the prover of the sign-off
  command clears slice mutant 95 within its limit of 20 s, and to 18 of 20
  when it does not (R34, 4d2a592). The mutant changes no output, which
  ``make mutant-equiv`` proves on its own module (R34).
* Power and IR drop rest on the SRAMs' typical views and on the
  specification's SRAM figures, and are estimates. The sign-off drop analysis
  feeds the power of each slice in at its straps, which puts the top's worst
  drop at the slices. The slice's own check counts its SRAMs at their Liberty
  power, 40.7 mW, which is above the 15.1 mW that the specification's figures
  give at the measured fractions (R28).
* The DRC deck of the sign-off command reads a fifth of each die's windows in
  a run. The further draws of R30 (b94b913, 01c52c6) read other windows, and
  not every window was read.
* The design was 13% above the planned cell count in release 1.0 (R29,
  01c52c6) and is 14% above it in release 1.1 (R35, 089e5d4). Most of the
  excess is in the top, whose estimate left out the link buffers.
* The thread count is part of the stage inputs of both levels' flows, whose
  stages follow the content of their inputs. A build at another
  ``PNR_THREADS`` therefore redoes both levels. ``make layout`` pins eight
  threads, at which the signed-off GDS of releases 1.0 and 1.1 were made, and
  the GDS files are streamed without dates, so a rebuild gives the signed-off
  bytes again (R31, 1282212; R35, 4d2a592; R40).
* The grade's top meets its drop limit because its M7 straps put a cut under
  the one point of each M6 strap at which the drop analysis, like the sign-off
  command's, draws a slice's current. Spread along the strap, as the slice's
  cells and SRAMs draw it, the same current drops about 0.5 mV over the M6
  between two of the released straps, so the released grid's 1.64% was
  pessimistic and the figure with the straps is optimistic. The slice's own
  drop, fed at all its M6 straps, comes on top (R48).
* In the grade's top ``link_ready`` of home 6's free link takes its scan input
  from the net of ``slice_rst_n_q[1]`` that also feeds slice 1's ``rst_n``,
  one more load on that reset path (R48).
* The release port registers of the grade's top are its most sensitive ends.
  Their hold at the fast corner against an input delay of 0 needs delay that
  the slow corner's setup pays for, and a layout that differed from the signed
  one only in the order of two flops of one chain missed them by 47 ps (R40).
* The flow's own timing of the output ports takes a reconvergence credit on the
  reference register's clock path that the sign-off command does not (15 to
  17 ps), so the grade's ECO repairs to 25 ps of setup margin (R40).
* The bench's own line on the SRAM batches still counts the 800 MHz figures
  (12 mW in the grade), while the grade's probe counts 15 mW at 1 GHz, and the
  two count a slightly different number of cycles (R48).
* CI passed in 20 min 26 s on a quiet machine with the grade's checks in (R40,
  f8e4f78), at the limit of its 20 minutes, and in 722 s at the landing of
  9ad0350, and in 2142 s at the landing of 6fe5a0c. It was not run again from
  a clean clone on a quiet machine for release 1.2's last commits.
* The release run of release 1.2 (R52) rebuilt every signed-off GDS and passed
  both slices and every own check, but the sign-off runs of the tops of
  releases 1.0 and 1.1 were killed when memory ran out beside other top runs,
  and were not run again. A second release run (R53) rebuilt every GDS to its
  digest again and passed both slices and every own check, but its three top
  sign-offs at five threads side by side filled the 47 GB, and two were
  killed. ``make signoff-releases`` now runs the tops one after another at
  fourteen threads (README, Build and test), and release 1.1's top gave
  SIGNOFF PASS alone that way in 83 minutes (R55). No whole ``make
  signoff-releases`` has yet given SIGNOFF PASS at every level in one run, and
  none has been timed whole. Release 1.3's ``make signoff`` gave SIGNOFF PASS
  at every level of both grades in one run of 88 min 56 s, with every own
  check passing (R72).
* Releases 1.0 to 1.2 let the page-state count wrap from -512 to +511 under
  surplus releases, which release 1.3 mends (R58). Their layouts and
  configurations stay as released.
* A release of one cell in surplus that stands in for a missing release of
  another cell of the same page returns the page when the count reaches zero,
  while a cell is still in use, and counts no error, since the count is kept
  for the page and not for each cell.
* Release 1.3's ECO finds the changed logic by comparing functions over random
  states and states held in the cases of ``eco/count_holds.txt``, and cuts it
  at nets of the routed slice that agree over the same states. A first cut on
  uniform random states alone matched nets that differ only at the count's
  floor and failed equivalence (R59). Only the equivalence check of the routed
  slice against the patched RTL shows the cut to be right.
* In release 1.3's 1 GHz grade the flat setup between registers is +18.01 ps,
  against +30.24 ps in release 1.2, on a path from a page-state SRAM to the
  count of its bank inside a slice (R65), which the slice's sign-off times at
  +22.5 ps.
* The RTL's internal checks run only in the project's own RTL bench builds,
  not in the sign-off command's bench, netlist runs, coverage or mutants, and
  release 2.0 binds nine of the eleven (R57). No bench run fills a tag FIFO,
  so its overflow check is never exercised, and the bank's check of a pending
  read against a dirty result does not see a read issued in the dirty cycle
  itself, which only the page count catches (R57).
