R48: the 1 GHz grade's top closed on its drop and its hand-off read-back
=========================================================================

The grade's top of f4739b6 failed the drop on VDD (1.6457% against 1.6%, R45),
and the read-back of its hand-off constraints warned. Both were closed by two
ECO stages on the routed database, ahead of the timing ECO, which leave the
placement and every other route as they were. The batch power was measured at
1.0 ns. Every layout was built by ``make -f grade/grade.mk grade-top`` at eight
threads, from the floorplan of f4739b6, which this work does not change.

Where the drop lies
-------------------

``make -f grade/grade.mk grade-drop-map`` runs the project's drop analysis on
the top's floorplan, each slice at the sign-off configuration's 24.9 mW and
the bumps as sources, and draws the heat maps of M6 to M8 with the slices'
outlines (red at 11.2 mV, 1.6%):

.. image:: ../doc/images/bmu_1ghz_drop_released.png
   :width: 640

The drop on VDD lies in a line down the middle of every slice, worst on slice
0 (11.49 mV at x 433, 1.642%) and nearly as bad on slices 4, 6 and 3. The
analysis' currents show why. It draws each slice's current at the middle of
each of the slice's 15 M6 straps, 2.37 mA at each. The top's VDD straps on M7
stand every 10.8 um, and over slice 0 the nearest are 4.5 and 6.3 um from the
middle, so 1.43 mA runs 4.5 um along a 0.288 um M6 strap at 0.38 ohm a square,
8.5 mV of the 11.49. Every earlier attempt (R40) widened straps over the whole
top, which shortens that stretch little.

``scripts/m7_use.py`` on the routed top of f4739b6 counts 5,480 M7 signal
wires, none of them over a slice: the top's signals cross the channels and T
only. M7 over the slices is therefore free, and straps there cross no route.

The grid ECO
------------

``grade/grid_eco.tcl`` runs on the routed database after detailed routing. Over
each slice it adds an M7 strap of VDD at the slice's middle and one of VSS
0.9 um to either side where the grid leaves room (a VSS strap is already there
on slices 0 and 3, and a VDD strap bars one side on slices 2, 5 and 7), each
0.544 um wide, with the grid's own cuts onto each of the slice's M6 straps and
each M8 strap of its net, at least 2 um inside the slice's outline. A strap that would come within
0.3 um of another M7 shape is left out, and the stage stops if a slice gets no
strap of a net. No signal net is routed again.

.. list-table::
   :header-rows: 1

   * - Top grid, the floorplan's analysis
     - VDD
     - VSS
   * - as released (f4739b6)
     - 1.642%, 11.49 mV at ``u_slice0``
     - 1.496%, 10.47 mV at ``u_slice1``
   * - with a VDD strap down each slice's middle (``SLICE_STRAPS="VDD 0"``)
     - 0.646%
     - 1.496%
   * - and VSS straps beside it (204de01, 0a6cae8)
     - 0.654%, 4.58 mV at ``u_slice7``
     - 0.830%, 5.81 mV at ``u_slice3``

.. image:: ../doc/images/bmu_1ghz_drop_straps.png
   :width: 640

The straps put a cut of the top's grid at the one point of each M6 strap where
the analysis, like the sign-off command's, draws the slice's current. Spread
along the strap, as the slice's cells and SRAMs draw it, the same current
drops about 0.5 mV over the M6 between two of the released M7 straps, so the
released grid's 1.64% was pessimistic, and 0.654% with a cut under the point
of draw is optimistic. The slice's own drop, fed at all of its M6 straps
(0.733%, R41), comes on top.

The chain ECO
-------------

Chain 14's top segment ended on ``u_control.slice_rst_n_q[1]``, one of the
slices' reset registers, which all take one value, so slice 0's
``scan_in[14]`` switched as one with its ``rst_n``, and the timer warned while reading the hand-off constraints back
(R46). ``grade/chain_eco.tcl`` moves that register ahead of the flop before
it (``u_pool.g_home[6].u_free_link.link_ready``), so that the segment ends on
a flop of no reset. No cell moves. Three inputs change nets, and the router
routes those nets again:

.. list-table::
   :header-rows: 1

   * - Input
     - Before
     - After
   * - ``slice_rst_n_q[1]`` SI
     - ``link_ready``'s output
     - the output of the flop before ``link_ready``
   * - ``link_ready`` SI
     - the flop before it
     - ``slice_rst_n_q[1]``'s output, at the net that also feeds slice 1's reset
   * - ``rebuffer1480`` A, the first of five buffers that carry the scan path alone over 200 um to slice 0
     - ``slice_rst_n_q[1]``'s output
     - ``link_ready``'s output

A first version moved slice 0's ``scan_in[14]`` pin itself. It left two
160 um nets on weak buffers, and a partial sign-off run of its layout failed
the slew limit (``u_slice0/scan_in[14]`` 460 ps and the ``link_ready`` SI
421 ps at SS against 249 and 250 ps). Moving the input of the buffer chain
keeps its long route as it was. The chain file is rewritten with the two flops
in their new order, and the grade's own checks read it.

Timing after the ECOs
---------------------

The timing ECO then runs as before. It adds or resizes 216 cells and routes
509 nets again, exactly as on f4739b6, and the final stage reads the same
figures:

.. list-table::
   :header-rows: 1

   * - Top
     - Timing ECO, end (setup, TNS)
     - Final setup and hold, flow
     - Sign-off slack, hold
     - Electrical
   * - f4739b6 (R45)
     - -17.0 ps, -135.1 ps
     - -0.0 and +15.3 ps
     - 72 of 72, +0.9 ps
     - 37 of 37
   * - first chain ECO (pin moved)
     - -17.0 ps, -134.1 ps
     - -0.0 and +15.3 ps
     - 72 of 72
     - 25 of 37, the slews above
   * - 204de01
     - -17.0 ps, -134.1 ps
     - -0.0 and +15.3 ps
     - 72 of 72, +1.3 ps
     - 37 of 37
   * - 0a6cae8 (routing layers set in the chain ECO)
     - -17.0 ps, -135.0 ps
     - -0.0 and +15.3 ps
     - see the record run
     - see the record run

The slice's own sign-off was run again on this machine first, because the top's
IR check reads the slice's report: ``signoff run signoff/bmu_slice_1ghz.toml``
gave SIGNOFF PASS, 29 passed, record 19 of 19, in 34 minutes, with the control
mutants at 18 of 20, since the prover stopped on slice mutant 95 (a known
weakness, *Release notes*). The first partial run of the top stopped its IR
check on the missing report::

    ERROR ir           0 of 1 items passed, 701 s
            error run: macro.report: there is no file build/signoff/bmu_slice_1ghz/report.json

A release run started at 17:32 at six threads, and a first clean clone at
204de01, were stopped unfinished when the layout or the plan changed, and
decided nothing.

The flow's setup of -0.0 ps is that of the borrowing lockup latches, and the
-17 ps after the timing ECO is the flow's own reading of output ports, whose
reconvergence credit the sign-off command does not take (R40). The partial
sign-off runs read ``--only slack,electrical`` (and ``ir``, which stopped
without the slice's report until the slice had been run on this machine).

Batch power at 1.0 ns
---------------------

``make -f grade/checks.mk grade-batch-power grade-batch-power-test`` builds the
grade's RTL and bench with the probe at the 1 GHz figures (3.75, 6.25 and
5 mW an accessed SRAM) and runs the bist test at 1.0 ns::

    BATCH POWER bmu_tb.dut.u_slice0.u_batch_power: peak 15 mW over 47111 sweep and BIST cycles, limit 15 mW (sweep 15 mW, BIST 15 mW)
    BATCH POWER FAIL bmu_tb.dut.u_slice0.u_batch_power: 15 mW in a sweep or BIST batch, limit 14 mW

Every slice peaks at 15 mW, in the sweep and in BIST, in its page-state
batches. The specification's section on the grade states the limit of 15 mW
and its reason. Release 1.0's ``batch-power`` still passes at 12 mW and its
test still fails at 11 mW. Note that the bench's own batch line still counts
the 800 MHz figures (12 mW), and that its cycle count differs from the
probe's.

The grade's own checks
----------------------

While the read-back was being rerun, its results were found to outlive a new
layout: the check names the layout old to make, so that it never rebuilds it,
and make then kept the results of the earlier layout. The check now removes
its folder first.

Sign-off of the top
-------------------

The record run's first attempt on the layout of 0a6cae8 (at 0a6cae8 with
``signoff/pending`` still holding the drop's row) passed every check it had
reached, and failed the IR check only because a pending row stood over a
drop that passed::

    FAIL  ir           2 of 3 items passed, 2275 s
            fail pending/drop/VDD: nothing fails under the pending row bmu_1ghz:ir:drop/VDD: remove the row

It was stopped after that. 7b7996a emptied ``signoff/pending``, and R49, the
``--record`` run on the same layout (DEF 5b108907, GDS 1cdea672), gave::

    PASS  slack        72 of 72 items passed, 2245 s
    PASS  electrical   37 of 37 items passed, 2238 s
    PASS  bench        20 of 20 items passed, 2255 s
    PASS  coverage     3 of 3 items passed, 2246 s
    PASS  ir           2 of 2 items passed, 2942 s
    PASS  lvs          7 of 7 items passed, 1299 s
    PASS  mutants      14 of 14 items passed, 8145 s
    PASS  clocks       26 of 26 items passed, 9402 s
    PASS  drc          3 of 3 items passed, 9828 s
    SIGNOFF PASS bmu_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Hold is +0.95 ps at the fast corner, setup 0 at the borrowing lockup latches,
the drop 1.024% on VDD and 1.213% on VSS, the rates 8.0 and 8.0 G cells/s with
a latency of 6 cycles, coverage 99.79% and 99.77%, and mutants 27 of 30 and
19 of 20 in release 1.1's changed units. The run took 164 minutes at six
threads, beside the release run of this section and the release run R52.

The drop now lies in T, at the port clock buffers beside the clock pins, and
the slices read at most 0.657% on VDD (slice 6) and 0.834% on VSS (slice 3):

.. list-table::
   :header-rows: 1

   * - Top, sign-off IR check
     - VDD
     - VSS
   * - f4739b6 (R45)
     - 1.6457% at ``u_slice0`` (433.51, 92.61)
     - not reported, 1.48% in R43
   * - 0a6cae8 (R49)
     - 1.0240% at ``clkbuf_port_20`` (322.06, 4.59)
     - 1.2127% at ``clkbuf_port_25`` (309.04, 4.32)

R50, the ``--release`` run, was started beside R49 once R49's drop had passed,
on the same layout, and read the record that R49 wrote::

    PASS  bench        20 of 20 items passed, 1088 s
    PASS  lvs          7 of 7 items passed, 1113 s
    PASS  slack        72 of 72 items passed, 1222 s
    PASS  ir           2 of 2 items passed, 2216 s
    PASS  mutants      14 of 14 items passed, 4626 s
    PASS  drc          3 of 3 items passed, 5710 s
    PASS  clocks       26 of 26 items passed, 7355 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS bmu_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It took 123 minutes at nine threads, its first hour beside R49.

Own checks and hand-off
-----------------------

R51: the grade's own checks ran within the release run (R52), on the slice of
afefed2 and the top of 0a6cae8 (DEF 5b108907), in the clone at 7b7996a. Every
check passed and every failure test failed on its bad input::

    grade checks of the top: pass
    grade checks of the slice: pass
    grade checks: pass

.. list-table::
   :header-rows: 1

   * - Check
     - Top, f4739b6 (R46)
     - Top, 0a6cae8 (R51)
     - Limit
   * - flat setup and hold between registers, SS and FF
     - +30.25 and +13.90 ps
     - +30.24 and +13.90 ps
     - 0
   * - skew in shift groups 0 to 3, SS
     - 60.8, 30.7, 24.8, 23.6 ps
     - 60.8, 30.7, 24.8, 23.6 ps
     - 100 ps
   * - static IR drop in shift and in BIST
     - 0.489% and 1.424%
     - 0.475% and 0.788%
     - 2.0% and 1.6%
   * - SLVT share
     - 8.8%
     - 8.8%
     - 32%
   * - scan shift through all 16 chains
     - 29,982 elements
     - 29,982 elements, chain 14 in its new order
     -
   * - batch power at 1.0 ns
     - not measured
     - 15 mW in every slice
     - 15 mW
   * - hand-off constraints read back
     - agree, but the timer warns (func, bist, capture)
     - agree within 0.1 ps, no warning
     - 0.1 ps, no warning

``make handoff`` then ran in the same clone after the release run (R52), with
no step done by hand. It ran the own checks of releases 1.1 and 1.2 again
(``eco checks: pass``, ``grade checks: pass``, the read-back again with no
warning), laid the top of release 1.0 out again for the reason given under
R52, to the same GDS (f6d2ece33cb3), and wrote the 24 files of the grade to
``build/handoff/1ghz`` (GDS 1cdea672ac37 and ba1f1b464f2b, the chain
definitions traced from the routed netlists, the BIST results) beside those
of release 1.1. It took 65 minutes at a low priority beside R50.

The release run
---------------

R52: ``make -k signoff`` in a clone with an empty home, started at 0a6cae8 at
15:05 and moved to 7b7996a at 15:48, which changes only ``signoff/pending``
and the tools' README, before any top's sign-off had begun. It ran beside R49
and, from 17:39, R50, and was ended after 2 h 33 min:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - layouts, GDS sha256
     - slice of 1.0 d948087639b6, top of 1.0 f6d2ece33cb3, top of 1.1 8c3f2ff9564a, grade slice ba1f1b464f2b, grade top 1cdea672ac37: each the signed-off one
   * - ``signoff/bmu_slice.toml``, ``signoff/bmu_slice_1ghz.toml``
     - SIGNOFF PASS, 28 passed each
   * - own checks of releases 1.0 and 1.1, and of the grade
     - every check passed and every failure test failed as it should (``eco checks: pass``, ``grade checks: pass``)
   * - ``signoff/bmu.toml``, ``signoff/bmu_eco.toml``
     - killed by the kernel when memory ran out, while four whole runs of tops shared the machine's 47 GB; not run again
   * - ``signoff/bmu_1ghz.toml``
     - 16 checks passed (slack 72 of 72, electrical 37 of 37, bench, coverage, lvs, equiv among them) before it was stopped to give R49 and R50 the machine

So this release run rebuilt every signed-off layout to its digest and passed
every own check and both slices, but it does not sign off the tops again:
those of releases 1.0 and 1.1 stand on R29, R31, R37 and R38 with the same
GDS, and the grade's top on R49 and R50. A run of the 1.0 top's sign-off in
the same clone was started at 17:07 and stopped at 17:31 for the same reason.
Each whole top run held up to 11 GB, so ``make signoff`` with its three parts
fits the machine alone, but not beside another top's run.

Within the run, release 1.0's own checks called the top flow at four threads.
The thread count is part of the stages' inputs, so the top of release 1.0 was
laid out again from synthesis to the same final DEF, and again by ``make
handoff`` at eight threads. 766189c has the checks name the eight threads of
``make layout``.
