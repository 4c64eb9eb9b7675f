R39: trial of the 1 GHz grade at placement and global route
===========================================================

Both levels of release 1.1's function were laid out at a 1.0 ns core clock in
the outline of the 800 MHz grade, first with the 800 MHz grade's settings and
only the constraints changed (``constraints/bmu_slice_1ghz.sdc``,
``constraints/bmu_1ghz.sdc``, the slice's core width held at 97.2 um), then
with one change at a time, each judged at placement and global route at the
slow corner before any detailed route. Scan flops, clock gates, the derates and
the uncertainty were in from the first run. The trial ran on the commits from
17baeac to 3dae651, each layout at eight threads (the top's tries at six or
seven), in folders of their own under ``build/1ghz``.

Slice
-----

With the 800 MHz settings the slice met 1.0 ns at every stage. Synthesis at
the shorter clock gave 16,461 cells (16,137 at 1.25 ns) and met it by 4 ps on
its own estimate. The worst paths at placement were the page-state loops::

    g_ps[0].u_sram.u_ram/rd_out[8] -> u_pages.g_bank[0].u_bank.result_word[25]$_DFFE_PP_/D   18.24
    g_ps[6].u_sram.u_ram/rd_out[9] -> u_pages.g_bank[6].u_bank.result_word[25]$_DFFE_PP_/D   36.06
    g_table[3].u_rf.u_ram/rdata_out[17] -> u_request.write_entry[23]$_DFFE_PP_/D            39.46

The routed loop took 660 ps from the SRAM's output to the bank's register,
against 886 ps at 1.25 ns, so the cut of about 22% came from the cells and
wires that synthesis and repair chose for the shorter clock. The eight banks'
cones hold 3,313 of 18,675 cells (``scripts/bank_cones.py``). The sign-off
command on this first layout passed all 72 slack items and every other layout
check but the drop, 0.987% on VDD and 1.225% on VSS against 0.8%, with the worst
point at ``hold3622`` (38.85, 128.52). The voltages of that row lay within
0.02 mV of each other from its west end at 33.7 um to 42 um: the VSS strap on
M5 above the macro starts at 129.04 um, half a micron above the row's lower
rail, which reached a strap only at 47.7 um. Part of each such row is now
blocked.

.. list-table::
   :header-rows: 1

   * - Slice
     - Placed
     - Tree
     - Global route
     - Routed
     - Latency at SS
     - SLVT
     - Drop
   * - 800 MHz settings
     - +18.2
     - +31.7
     - +32.6
     - +36.7, hold +10.2
     - 114 to 277 ps
     - 9.1%
     - 1.225%
   * - SLVT clock buffers
     - +18.2
     - +22.9
     - +25.5
     - +27.1, hold +12.4
     - 93 to 202 ps
     -
     -
   * - and rows beyond 8 um of a via blocked (the grade)
     - +38.1
     - +29.3
     - +14.0
     - +32.8, hold +6.1
     -
     -
     - 0.733%

Slack in ps at SS, from the flow's reports; the drop is the sign-off command's
on the routed slice at the workload's power (``--only power,ir,slack,electrical``
on the grade's slice of 3dae651: setup +38.1 ps, hold +2.7 ps at FF, 56.38 mW).

Top
---

With the 800 MHz settings the top missed by 32 ps at placement and by 144 ps at
global route (TNS -30.9 ns). The classes of the ends that missed at global
route, with their worst slack:

.. list-table::
   :header-rows: 1

   * - Ends
     - Count
     - Worst
     - Cause
   * - release port registers (``u_release.g_port[*].u_buffer``)
     - 304
     - -146.8
     - hold buffers on the input paths, 220 ps at SS on one path
   * - release links into slices 2 and 3 (``rls_page``, ``rls_cell``)
     - 17
     - -70.9
     - repeaters of the BUFx2 and BUFx4 class every 60 to 70 um, 680 ps of wire
   * - ``scan_out`` in the functional mode
     - 12
     - -60.2
     - the chains' last slice, slice 7, sits 400 um from the pins
   * - ``rel_ready``
     - 8
     - -30.0
     - the core reset's synchronizer drives them over the whole of T
   * - ingress port registers
     - 63
     - -27.8
     - as the release ones, less

The tree's insertion delay was 378 to 868 ps. A port path counts from the
register nearest the mean arrival, and the derates of 5% act on both clock
paths, so a release register clocked with the mean lost 71 ps at SS, while at
FF it stood 70 ps later than the reference and needed hold padding that its
setup could not pay::

    rel_valid[0] (in)                                       1221.4
    _57301_/Y (AND2x4_ASAP7_75t_SL)                          1243.8
    hold17878/Y (BUFx3_ASAP7_75t_SL)                         1261.1
    ... seven more hold buffers ...
    u_release.g_port[0].u_buffer.head_q[3]$_DFFE_PP_/D      1543.6   slack -64.1

.. list-table::
   :header-rows: 1

   * - Top
     - Placed
     - Tree
     - Global route, worst
     - TNS
     - Insertion at SS
   * - 800 MHz settings
     - -32.2
     - -149.6
     - -144.2
     - -30,941
     - 378 to 868 ps
   * - SLVT trees in both levels, repair price 1% of period for 20% of area
     - -31.0
     - -98.5
     - -89.4
     - -9,373
     - 327 to 629 ps
   * - and port registers two tree levels early
     - -31.0
     - -97.4
     - -12.6
     - -987
     -
   * - and three levels early
     - -31.0
     -
     - -12.5
     - -100
     -
   * - the grade (with the grade slice, 3dae651)
     - 0.0
     - -79.8
     - -12.7
     - -295
     - 283 to 665 ps

Slack in ps at SS. The stronger repair price bought SLVT repeaters of the
BUFx6f class on the links and cleared the ``rel_ready`` ends at placement. With
the port registers two levels early the release ends fell to -17 ps and the
ingress ends to -13 ps. Three levels early cleared both, and moved the mean
arrival earlier, which left every ``scan_out`` end behind by 3 to 12 ps. The
grade takes three levels. Its routed top met at the flow's final report (setup
0, hold +13.6 ps, 58,775 cells, 9.7% SLVT).

The first routed build widened the M8 straps to 1.8 um and broke the spacing
rule on all 136 pairs of them (1 um for straps over 1 um wide). The grade's M8
straps are 1.7 um, the widest the 5.4 um pitch leaves.

What was not tried: a register stage in a link or at a port, which the trial
did not call for, and other slice pin positions, which the top's channel plan
fixes.
