Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below has a
failing case that was worked through the plan. A second review of the plan
added the R2 cases, and a reading of the landed design before hand-off added
the R3 cases. The change of release 1.1 that keeps the BIST results after a run
was reviewed in the same way, from the requirements and the change alone, and
added the R4 cases. The plan of the 1 GHz grade, its constraints, layout
settings and bench patch were reviewed in the same way and added the R5 cases,
beside the G cases, which the grade's limits already carry. The grid and chain
ECOs that closed the grade's top were reviewed in the same way, from the
requirements and the change alone, and added the R6 cases. The plan of release
2.0 was reviewed in the same way and added the V cases, which were fixed
before the release was specified. The specification's release 2.0 sections
were then reviewed in the same way, from the requirements and the change
alone, and added the W cases. Figures marked as those of a cycle model come
from a model of the request side written from the specification's rules, and
are estimates until the bench measures them. The bench runs named below are
those of ``bmu_tb``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 40 30 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - serious
     - After a core reset in mid-traffic the open-page table still holds "valid, page P, cell 9" for a queue. P is leased again to another queue and the first request after reset carves P cell 9 a second time. At power-up random table words decode as valid.
     - The reset sweep also writes every open-page entry invalid. Ports stay closed until the sweep ends.
     - run ``core_reset``; gate-level runs from random starts
   * - DR-2
     - serious
     - A BIST start while every port is busy. March C- leaves every word zero, a valid codeword, so every ring slot reads as local page 0 and leased pages leak. A BIST start inside the sweep, or an APB reset during BIST, does the same.
     - BIST control lives in the core domain. The core closes the ports, drains, runs the march, then resets all traffic state and sweeps before the ports reopen.
     - run ``bist``
   * - DR-3
     - serious
     - An APB access is inside the ``pclk`` to ``clk`` crossing when only one side is reset. ``apb_ready`` is held low, or the other half replays the access, or the first access after reset completes with stale data.
     - Each reset is synchronized into the other domain. Core-side accesses end at once with ``apb_slverr`` during reset or sweep. An access in flight at an APB reset is abandoned on both sides, and one in flight at a core reset completes within 4 ``pclk`` cycles (*Interface of PAHRUMP-BMU*, section An access in flight when either reset starts).
     - runs ``core_reset`` and ``apb_reset``
   * - DR-4
     - serious
     - A double error in a closed page's word is flagged, but the next release still reaches zero and returns the page with live copies. An uncorrectable ring index is leased as another page. ``rsp`` had one status bit for a two-bit status.
     - An uncorrectable page-state word is not updated, not written and not returned, and is counted. An uncorrectable ring index is dropped and counted. An uncorrectable table entry is cleared and answered with ``ecc_error``. ``rsp`` carries two status bits.
     - run ``ecc``
   * - DR-5
     - serious
     - The 14 SRAMs cannot stand at the slice's edges: their pin sides add up to 554 um against 314 um of side edge, and a column of four exceeds the slice's height.
     - Five columns of at most three SRAMs, one on the west edge and two back-to-back pairs, with three logic aisles and halos of about 2 um.
     - slice floorplan run; floorplan check in CI
   * - DR-6
     - moderate
     - A port's ready is a register output, so it stays high at the edge where a synchronous reset clears the port register, and the requester counts a handshake that is never answered.
     - Reset assertion also passes the two-stage synchronizer, and the port ready outputs are gated by the synchronized reset, one edge before the logic resets.
     - run ``core_reset`` (request held valid across the assertion)
   * - DR-7
     - moderate
     - With every stash taking homes in the same turn, all ports lease pages of one home at a time and all releases in a window go to one home.
     - Stash ``s`` takes its ``k``-th page from home ``(s + k) mod 8`` and skips a home with no page in the pool.
     - run ``workload`` (``release_gcps``); run ``exhaust``
   * - DR-8
     - moderate
     - With repeater stages only on far slices, two slices answer one port in the same cycle at full rate, and a far slice exceeds the 9-cycle bound.
     - Every slice has the same stages on ``req`` and ``rsp``.
     - run ``workload`` (``alloc_latency_cycles``, ``alloc_gcps``)
   * - DR-9
     - moderate
     - A cell leased before a core reset is released after it, and corrupts the count of the page's next lease.
     - The interface specification states that a core reset ends every lease and that egress drops its cells.
     - run ``core_reset``
   * - DR-10
     - moderate
     - The two channels west of T were to carry two slices' links, four release ports and scan wires, about 426 signals against about 308 usable tracks.
     - A north channel carries slice 7. Each channel carries at most about 330 signals, and no plain channel exceeds 12 um.
     - top floorplan; global-route overflow of the top
   * - DR-11
     - moderate
     - BIST of all 14 SRAMs of a slice at once draws about 55 mW in 0.017 mm2, about 4.4% drop.
     - BIST runs each slice's SRAMs in batches of at most 12 mW.
     - IR script in BIST mode
   * - R2-1
     - serious
     - After a BIST run the sweep puts pages back in the rings while the pool and the stashes still hold pages, so one page is leased twice. Egress releases a cell of a page leased before the run.
     - BIST closes the ports itself and resets all traffic state, pool and stashes included, before its sweep. A BIST run ends every lease.
     - runs ``bist`` and ``cases``
   * - R2-2
     - moderate
     - The sweep writes all 14 SRAMs of a slice at once, 50 mW a slice, above the power at which the IR-drop limit is set.
     - The sweep runs in five batches within 12 mW, 1,024 cycles.
     - specification, sweep table; IR script
   * - R2-3
     - serious
     - A slice's stash runs empty in a burst of new pages while the pool still holds thousands, and the slice answers ``no_page``.
     - A request that needs a page waits while the pool or any ring holds one. ``no_page`` is answered only when the top reports both empty.
     - runs ``exhaust`` and ``cases``
   * - R2-4
     - moderate
     - In capture the four scan clocks are separate ports. A link between groups has a few ps of hold slack, and tester skew of 50 ps fails a good die.
     - Capture pulses one group's scan clock at a time. The rule stands with the scan chain definitions.
     - specification, test section
   * - R2-5
     - serious
     - A core reset of three ``clk`` cycles falls between two ``pclk`` edges. The APB half never sees it and waits for an acknowledge forever, or the core replays the write.
     - The level "core in reset or sweep", at least 1,024 cycles long, is synchronized into ``pclk`` and clears the APB half with ``apb_slverr``.
     - run ``core_reset`` (short pulse)
   * - R3-1
     - serious
     - The check of skew within a shift group counted each slice as one sink, its ``clk`` pin's arrival plus the one latest clock path of its view, so the spread among a slice's own registers never entered the figure. Group 3, slices 6 and 7 and no top register, read 2.6 ps, the difference between two pins.
     - The check now times the top's netlist and eight copies of the slice's netlist flat, each with its own parasitics, in shift mode at the slow corner, and spans every flop and lockup latch of the group from the earliest arrival to the latest, naming both. On the signed-off layouts groups 0 to 3 read 66.2, 43.5, 38.8 and 19.8 ps against 100 ps, so neither tree needed a change. A slice's own registers spread over about 19 ps.
     - ``make shift-skew`` and its failure test ``shift-skew-test`` (limit of 10 ps), R29
   * - R3-2
     - moderate
     - Mutant survivors within a test's reach. The top's group 0 clock multiplexer held on ``clk`` (top 24) survived, since driving ``test_mode`` from the main bench made its zero-delay build race between the scan groups. The slice's SRAM enables in BIST (slice 0 and 98) survived, since only the 12 mW batch probe outside the bench saw them.
     - A test-mode bench of its own raises ``test_mode`` with every clock low and pulses one group's scan clock at a time, as the capture rule says. The main bench checks in its ``bist``, ``core_reset`` and ``apb_reset`` runs that each slice enables only the SRAMs of one sweep or BIST batch in a cycle. Survivors that change no output (slice 29 and 103, top 11) stay listed with their arguments.
     - test-mode bench, runs ``bist``, ``core_reset`` and ``apb_reset``, R26
   * - R3-3
     - moderate
     - The workload drew each home's queues from 24 queues, all in the first of the slice's four open-page table memories, so throughput, accessed fractions and the activity for power and IR never saw the other three.
     - The workload draws its queues from all 512 of each home. The small hot set stays as a window of the ``contention`` run. Power and IR were computed again at both levels from the new activity. Each slice then counts at 20.0 mW at the top, whose drop at the slices reached 1.69% against 1.6%, so the top's M8 straps were doubled and its M9 straps widened (1.34% in R29).
     - run ``workload``, R26, R28, R29
   * - R3-4
     - low
     - The slice's ``bist`` constraints held ``u_bist.bist_sel_q$_DFFE_PP_/QN``, a name that holds synthesis's tag for the kind of cell. Another cell kind or scan swap renames the register and the case analysis matches nothing.
     - The register keeps its RTL name through synthesis (register policy ``keep``) and the scan swap, and the constraint matches that name with any tag. The constraints stop with an error unless exactly one pin matches. No RTL change.
     - ``slice-check-test`` (a netlist with the register renamed)
   * - R3-5
     - low
     - The README did not compare the design's size with the requirements' 185,000 cells and 112 SRAMs as placed.
     - A row of the README gives the logic cells as placed at each level and in total, with taps, fill and SRAMs apart, against the specification's budget.
     - ``make cell-counts``, R29
   * - R3-6
     - moderate
     - A BIST run ends with a reset of every slice register, so ``BIST_RESULT`` reads 0 once the run has ended, while the register table called it the failed SRAMs of the last run. After a run only ``BIST_STATUS`` names the failing slices.
     - The interface now says that ``BIST_RESULT`` gathers a run's failed SRAMs while it runs and is cleared by the closing reset, and gives the batch order in cycles, so software names a failing memory by reading it during the run. Keeping it through the closing reset needs a new port or reset scheme in both levels, which this freeze leaves out. A fault found only at the end of the ring batch can be cleared before a read sees it. Release 1.1 keeps the result at the top in ``BIST_MEMORIES`` (R4-1 to R4-5).
     - BIST on the routed netlists with a planted fault in each kind of memory, R27
   * - R3-7
     - moderate
     - The top's abstract obstructed every layer over its whole bounding box, the north-east quarter included, so the chip could neither route in the notch kept for the queue scheduler nor reach the APB and test pins on its edge.
     - The abstract's obstructions are cut to the L, one rectangle for each band of the outline.
     - ``make handoff``, ``build/bmu/views/bmu.lef``
   * - R4-1
     - serious
     - A read of a slice register that arrives while the top reads the BIST results waits behind the hold. The hold fell at the edge into the closing reset, the access went out one edge later into a link already in reset, and its flag of an access in flight stayed set, since only a core reset cleared it. The next BIST run then waited in the gathering for ever, with the ports closed. Software that polls ``BIST_RESULT`` during a run hit it every time.
     - A traffic reset clears the flags, since it drops every access on the links, and the hold stays until the closing reset has begun, so a held access is never sent into a link in reset.
     - run ``apb_reset`` (software polls a slice register through a run, one read aimed into the gathering, and the next run must end in the length of a clean run)
   * - R4-2
     - moderate
     - The interface said that a held access is then served or ends with ``apb_slverr``. It can only end with ``apb_slverr``, because the closing reset follows the gathering at once, and a held write is lost.
     - The interface says which accesses are served first (those that reached a slice before the read began) and that a later one ends with ``apb_slverr`` and has no effect.
     - run ``apb_reset`` (slice reads aimed before and into the read of results, and a held write to ``INJECT``)
   * - R4-3
     - moderate
     - ``BIST_MEMORIES`` loaded at the edge of the answers and ``BIST_STATUS`` one edge later, so for one cycle a slice's fail bit disagreed with its ``BIST_MEMORIES``, against the statement that both take the result at one edge.
     - The sequencer leaves the gathering at the edge of the last answer, so both load together.
     - runs ``bist`` and ``apb_reset`` (fail bits against ``BIST_MEMORIES`` after every run)
   * - R4-4
     - low
     - The read's duration was given as about 22 cycles and at most 64, with neither the start nor the end named and the 64 not derived.
     - The interface gives 23 cycles from the last slice dropping ``bist_busy`` to the end of the read, and at most 42 with a slice-register access in flight: two sampling stages, one hold cycle, one wait cycle, 18 cycles of link round trip and one more for the in-flight access's 18.
     - run ``apb_reset`` (every run's length from the ports closing to ``apb_irq``, exact for a clean run and at most 27 cycles longer with an access in flight)
   * - R4-5
     - moderate
     - The change came without a bench change: nothing read 0x060 to 0x07C, and the bench's address map would have flagged a correct answer there as an unlisted address.
     - The release's bench patch adds ``BIST_MEMORIES`` to the register map and checks it after every BIST run, after each reset alone, in the first access after each reset, and against ``BIST_STATUS``.
     - runs ``bist``, ``apb_reset``, ``core_reset``
   * - G-1
     - serious
     - The outside delays of the ports are fixed in time by the requirements. Taken as a share of the period they would fall to 448 and 500 ps at 1.0 ns and hide a block that is too slow at its ports.
     - The grade's limits keep 560 and 625 ps, so the block keeps 400 ps of an ingress path and 335 ps of a release path.
     - the grade's timing sign-off of the port budgets, R40
   * - G-2
     - moderate
     - A register stage in a link would add a cycle to the allocation latency, which the bench expects to be exactly 6 cycles.
     - The grade's bench patch may change only the expected latency, and only to what the grade's interface states. The grade keeps release 1.1's RTL, so the latency stays 6.
     - runs at 1.0 and 1.25 ns, R39
   * - G-3
     - moderate
     - Scaling the drop shares by 1.25 for the power at 1.25 times peak again would count the factor twice.
     - The shares of 0.8% and 1.6% are at the workload's peak power, now that of 1 GHz.
     - the grade's IR checks and the own checks in shift and BIST, R40
   * - G-4
     - moderate
     - The SRAM's view is typical only, and the 10% derate makes the page-state loop's cut about 22%, more than the cells alone were known to give.
     - The trial judged the loop at placement with its worst paths recorded. It routed at 660 ps against about 690 ps.
     - R39
   * - G-5
     - low
     - CI could check the grade's RTL and bench and leave its constraints and taps unchecked until a whole run.
     - CI runs the early sign-off on both levels of the grade, the slice on its placed database and the top on its synthesis.
     - ``make early-slice-1ghz early-1ghz`` in CI
   * - R5-1
     - serious
     - The grade's constraints bounded ``rst_n`` and ``presetn`` to 1000 ps in every mode. In shift and capture the reset bypass takes them to the ready outputs without a register, and the routed trial missed the bound by 266 ps on ``rel_ready[0]``, while release 1.1 met the 1250 ps bound with 83 ps to spare. The flow printed the capture mode's setup (-270.5 ps) and went on.
     - The bound stays 1250 ps in shift and capture, whose clocks do not change. The grade's flow repairs capture's setup after the tree and stops when a miss is left.
     - the grade's timing sign-off in shift and capture, R40
   * - R5-2
     - serious
     - Port registers clocked three levels early lay 130.1 ps apart from the latest registers of shift group 0, against the limit of 100 ps. Without them the group spread over 62.7 ps.
     - The port registers are clocked one buffer early, which gives their hold enough time and keeps group 0 within its limit.
     - ``make -f grade/checks.mk`` (skew within each shift group), R40
   * - R5-3
     - moderate
     - The row blockage blocked a part of a row only where both of its rails lay far from a via. The row at 128.52 um, 33.6 to 39.8 um, whose lower rail gave the trial's worst drop, stayed open.
     - Each rail's far parts are taken on their own and both are blocked, 144 parts and 315 um of row.
     - the grade slice's IR check, R40
   * - R5-4
     - moderate
     - At 4.4 um the grid generator kept two of the three M9 straps under each pad without a warning, 8.8 um of M9 a column against 9.6 um released.
     - The grade took two straps of 5.6 um a pad, 11.2 um a column. Those broke the deck's rule that no M9 shape is wider than 4 um, and changed the drop by less than 0.01 points, so the grade keeps the released three straps of 3.2 um.
     - the grade top's IR check, R40
   * - R5-5
     - low
     - The bench patch measured the ``pclk`` period from its last two edges. It read 0 before ``pclk`` had risen twice, which would hang the sweep, and 12 across a stretched cycle.
     - The patch takes the grid from the period of the ``pclk`` generator, which it now names.
     - all twelve runs at 1.0 and 1.25 ns, R40
   * - R6-1
     - serious
     - The drop figures of the straps came from the floorplan's analysis alone. The new M7 straps and their copied cuts had been through no rule check, no LVS and no drop analysis of the routed top, since the router does not check power shapes against each other.
     - The whole sign-off runs of the routed top judge them.
     - the grade top's ``--record`` and ``--release`` runs, R49 and R50
   * - R6-2
     - serious
     - The analysis draws each slice's current at one point of each M6 strap, and the VDD strap puts a cut under that point, so most of the gain answers the model. Spread along the strap, the same current drops about 0.5 mV over the released grid's M6.
     - The specification, the integration notes, the release notes and R48 say so, with the slice's own drop, analysed at all its M6 straps, on top.
     - R48
   * - R6-3
     - serious
     - The read-back of the hand-off constraints names the layout old to make, so make kept the results of an earlier layout, and the read-back that passed after the chain ECO had read the layout before it.
     - The check removes its folder before each run, and every own check of the grade was run on the final layout.
     - ``make -f grade/checks.mk grade-own-checks``, R51
   * - R6-4
     - moderate
     - The chain ECO routed with the database's layers, did not count the router's violations, and did not check that the two flops share a scan group.
     - It sets the routing layers as the timing ECO does, stops on any violation and on flops of two groups, and names itself in the rewritten chain file. Its three nets then routed slightly differently (0a6cae8).
     - R48
   * - R6-5
     - low
     - ``link_ready``'s scan input now hangs on the net of ``slice_rst_n_q[1]`` that also feeds slice 1's reset, one more load on a reset path.
     - Left as is: the load is one scan input a few microns away, and the slew and hold of every pin pass.
     - the grade top's electrical and slack checks, R49
   * - R6-6
     - low
     - The drop maps hung on a phony target and were redone on every call, the floorplan's copy of the grid ECO followed dates only, and a failed analysis could leave an old report to be read.
     - The maps follow the floorplan's stage, the copy follows content, and each case must end with its expected verdict.
     - ``make -f grade/grade.mk grade-drop-map``, R48
   * - V-1
     - serious
     - With round-robin arbiters at the ports, the ``contention`` run fails from seed 6. Slice 7's stash runs empty and it skips four issues, so its responses stay four cycles behind the other slices'. The port arbiters serve the slices that are in step first, so the late slice waits at every port, four of its responses stay stored, its 8-entry ``rsp`` buffer with a slack of 5 drops ready and the slice stops.
     - Every home and every port serves the oldest first, and each slice's response storage is sized for the longest wait plus the slack of 5.
     - run ``contention`` from the failing starts, with skipped issues printed
   * - V-2
     - serious
     - The goals of 6.4 G cells/s after random traffic need 8,000 of 8,000 transfers in the window. There the offered load equals the capacity, so a backlog never drains, and queues of depth 2 served round robin hold only 11 or 12 requests a home before they refuse.
     - The goals stay at 6.4. Homes serve the oldest first, the queue depth is derived, and every window prints its refusals and skipped issues.
     - the after-random figures of every run that prints them
   * - V-3
     - moderate
     - Port and tag taken from the head of the tag FIFO go wrong once responses leave out of order. Slice 3 answers A (port 1, tag 5) and then B (port 2, tag 9), port 2 takes B first, and B goes out with A's port and tag.
     - The tag FIFO is popped as a response enters the storage, and every entry keeps its own port and tag.
     - a bench case of two responses of one slice to two ports taken out of order; the response store model and its mutant; the mutants of the changed units
   * - V-4
     - moderate
     - The cell estimate started from 17,000 cells for the top instead of the released top's 39,309 as synthesized.
     - The estimate starts from 39,309 cells, about 65,000 as synthesized against the locked planned size of 130,000 (restated under W-2).
     - the first synthesis and the trial at global route (R54): 111,942 cells as synthesized, so the estimate was low again; open
   * - V-5
     - low
     - The bench failed the workload unless the latency was exactly 6 cycles, and the ``contention`` run ran from seed 1 only.
     - The interface and a bench patch state the new latency, and the run list reaches seeds 6 and 8 within twelve runs.
     - the bench at its run list
   * - W-1
     - serious
     - The interface promised eight transfers a cycle whenever the ports' transfers reach each home at one a cycle on average. Uniform random traffic does so, and a cycle model gives 7.20 to 7.33 a cycle at depth 3, 7.39 to 7.48 at depth 4 and 7.66 to 7.78 at depth 8.
     - The interface states the exact condition (each port sends to the homes in turn, and every home's backlog plus its ripple fits 8 x 3) and gives the random figure as an estimate, with no guarantee.
     - run ``contention``: twelve starts, its lowest windows and ``alloc_per_cycle_random`` (R54: the ninth start misses the release rate, in ``signoff/pending``)
   * - W-2
     - serious
     - T's area took a scan flip-flop at 0.30 um2 and every gate at 0.09 um2, where the kit's SDFHx1 is 0.3645 um2, its clock gate 0.262 um2 and the multiplexer cells AO22 and AO222 0.131 and 0.175 um2. It counted 10,000 cells for the response selection, which needs about 20,000: 64 slice and port pairs with oldest-for-port masks of 12 x 11 terms and 12-to-1 selects of 34 bits, 16-to-1 port selects and 8 x 28 modular 8-bit compares. T then stands at about 78% with the kit's cells and about 84% with the selection counted, not 74%.
     - The specification counts T's cells with the kit's cells and the selection from its structure: about 17,400 um2, 87% before the clock tree and repair, and about 87,000 cells as synthesized. Depth 2 saves 3,328 scan flip-flops (about 1,210 um2, about 1,400 um2 with its head reads and clock gates) and is the fallback. The trial placement decides.
     - the trial at global route (R54): the top's cells took 22,104 um2 and T and every channel filled, and global route overflowed by 44,812 tracks; depth 3 with this structure does not fit, and the structure is open
   * - W-3
     - moderate
     - The specification trimmed a backlog by one for each refused transfer and had a fifth skipped issue cost one transfer. A refused port slips by one edge and lowers the next home in its sequence, so with the ports in step each entry above a full home costs about eight refusals, and the ``req`` buffer's margin of four skips is not renewed at full load. In a cycle model a home whose 24 entries are full with the ports in step, and whose slice holds one request stored since a stall, loses 32 transfers to four skips, 7,968 of 8,000 (6.37 G cells/s).
     - The specification states the cost of about eight refusals an entry and that the margin counts from the last drain. The bench prints each slice's stored requests at the window's start, and a directed case puts a home at the brink and forces ``k`` skips.
     - run ``contention``: the directed case of home 3 at the brink, judged from the ports (backlog from requests accepted less responses presented), which printed its figures in a separate build but is not reached in the whole run, which stops at its ninth start (R54)
   * - W-4
     - moderate
     - The depth was derived from a free random walk, a mean backlog of 14.9 after 400 random cycles, but the port registers throttle random traffic. In a cycle model at depth 3 the mean backlog after 400 random cycles is 5.8, 1% of homes stand above 17 and the largest is 22. Trimming ends by cycle 24, and the window takes 8,000 of 8,000 from all 100 starts at depths 1, 2 and 3. With six skips forced on the fullest home, 13 of 100 windows fail at depth 2 and 2 of 100 at depth 3.
     - The derivation keeps a short account of the throttled walk and the bound, and takes the depth from the margin against skipped issues and the ripple. ``QUEUE_DEPTH`` stays 3 for the first synthesis and the trial placement, and the directed skip case and T's density at the trial decide it. Depth 2 is the fallback.
     - the brink case above and the after-random figures of run ``contention`` (R54: not every start passes); the trial at global route (R54); depth 2 is not yet tried in the bench
   * - W-5
     - moderate
     - The interface said that a response waiting for a busy port holds none for another port. The ports share each slice's 12 entries: in a cycle model 12 older responses for one port fill slice 3's storage and drop its ready, and another port's request to slice 3 waits 16 cycles instead of 7.
     - Both documents say that no response waits behind another port's in a FIFO but that the storage is shared, and bound the stop at 96 cycles, the longest that a stored response waits.
     - run ``cases``: port 0 busy with fourteen older responses while slice 3 answers it, and port 1's request answered within 96 cycles; whether the storage reached its limit is no longer seen, since the bench reads only the ports
   * - W-6
     - moderate
     - The one-deep port register is a point of head-of-line blocking: a request for a full queue blocks the port's next request for another home, against the statement that a port is never held behind a waiting head.
     - Both documents say so, with the bound of 24 cycles in which the full queue's home takes requests.
     - run ``cases``: a full queue at home 5 for requests and for releases, with ready judged from the ports (exact where the pipeline fixes it, otherwise within its bound)
   * - W-7
     - moderate
     - The BIST drain waited for the request side alone, so up to 32 releases a home, three in each queue and one in each port register, could still go to a slice during the March run.
     - The release side reports its own idle once its ready is low and its port registers and queues are empty, and the sequencer waits for both sides. Accepted releases are applied before the run, and its closing reset still ends every lease. The interface keeps the dropped releases for releases 1.0 to 1.2.
     - run ``bist`` with full release queues at the start, judged from BIST status, results, the interrupt and the first requests after the run; that no release reached a slice during the run is not seen from the ports
   * - W-8
     - moderate
     - The top's drop was estimated at about 1.4% by scaling the released 1.336% with the whole block's power. Scaled with the top's own power, from 20 to about 24 mW, it is about 1.60%, equal to the share.
     - The specification states 1.60% as an estimate, names it the budget's main risk, and has the grid analysed on the trial placement before the depth is accepted.
     - the top's drop analysis on the trial placement
   * - W-9
     - moderate
     - Group 0's scan clock shifts the top's flip-flops with those of slices 0 and 1, so its load at one edge rises from 14,702 to about 27,500 flip-flops (+87%), while groups 1 to 3 stay at 5,056. The specification did not say so.
     - The figure is stated and judged against the shift limit by the drop check in shift mode. The specification says that it gives no figure for the tester's peak current at one edge.
     - the top's drop check in shift mode on the trial placement
   * - W-10
     - moderate
     - The section Protocol models lacked the response store model to which release 2.0's models referred.
     - The section gives the model with its size, checks, mutants and omissions, and release 2.0's section names what it leaves to the bench: the bypass to a port, the slack of 5, the 12 entries and the throughput.
     - ``make model`` (the response store model and its three mutants)
   * - W-11
     - low
     - Back-to-back requests to one queue from one port get consecutive cells only when no other port sends to that queue. Requests that enter a home's queues at one edge have equal stamps, and the round robin can put another port's request between them.
     - Both documents add the condition.
     - run ``cases``: four rounds of two ports meeting in one queue, the model accepting the other port's cell between
   * - W-12
     - low
     - The interface's section Requests that meet on one resource still gave round robin for several ports to one home and several slices to one port, and had no rows for a port register that waits while the port's next requests are refused, for one slice's storage shared by ports, or for stored and just-arrived responses.
     - The section says that it gives releases 1.0 to 1.2, and release 2.0's section has its own table of the changed and added rows.
     - the cases of W-5, W-6 and W-11 in run ``cases``
   * - W-13
     - low
     - The specification did not say plainly to which tag FIFO entry a response in the top's input register is bound, and one passage popped the FIFO as a response enters the storage, which leaves out a response that goes straight to its port.
     - A response is bound to the head at the edge at which it leaves the input register, which is the oldest unanswered request because the slice answers in order, and that edge pops it, whether the response enters the storage or goes to its port.
     - the response store model and its mutant of binding from the head; run ``cases``: two requests of ports 1 and 2 to one queue of slice 3, answered out of order, each with its own port and tag
