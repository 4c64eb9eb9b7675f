R54: release 2.0's first synthesis and trial at global route
=============================================================

The top of release 2.0 (voq/rtl at 26872e8, with QUEUE_DEPTH 3 and RSP_DEPTH
12) was synthesized and laid out to global route with release 1.0's slice by
``make -f voq/voq.mk voq-trial`` at eight threads, beside a sign-off run of
release 1.1's top (R55). The first try stopped in the scan swap, which took the
480 clock gates of the queue storage for flops without a scan twin;
``voq/top_scan_swap.tcl`` now leaves gates whose test enable is on ``scan_en``
out of the swap (cfe3b61), and the second try reached global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1's top (R52 build)
     - Release 2.0, R54
   * - cells as synthesized, of them registers
     - 40,490, 9,646
     - 111,942, 22,447
   * - top's cell area as synthesized, without the slices
     - 5,718 um2
     - 16,255 um2
   * - instances at placement
     - 65,327
     - 151,143
   * - setup at placement (estimated wires)
     - met
     - met
   * - cells and their area at global route
     - 59,077, 8,050 um2
     - 159,501, 22,104 um2
   * - setup and hold at global route, before repair
     - -52.1 and +0.3 ps
     - -424.1 and -50.9 ps
   * - global route overflow at the end
     - 444 tracks
     - 44,812 (M2 12,893, M4 13,222, M6 12,767)

Synthesis counts 22,171 plain flip-flops (6,465 um2) against 9,524, and about
24,000 of the AO32 and OA332 cells of the selects, beside the 480 clock gates.
The specification estimated 87,000 cells and 17,400 um2 in T; the top's logic
came out at 16,255 um2 before scan, the clock tree and repair, 2.8 times
release 1.1's, and 22,104 um2 at global route. The placer filled T and every
channel (``doc/images/bmu_voq_trial_place.png``, T from the inside corner,
drawn by ``scripts/top_picture.tcl`` on the placed DEF and reduced to 800
pixels), and global route overflowed on M2, M4 and M6 throughout T. The worst
path runs from a queue's count to its port's ready register (-424 ps), across
the crowded T.

.. image:: ../doc/images/bmu_voq_trial_place.png
   :width: 480

Two more syntheses of the same RTL, from copies with lower depths that were not
kept, show where the area goes (the top's cells without the slices, as
synthesized):

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH, RSP_DEPTH
     - Cells
     - Registers
     - Top's cell area
   * - 3, 12 (the specification)
     - 111,942
     - 22,447
     - 16,255 um2
   * - 2, 12
     - 106,746
     - 19,119
     - 14,925 um2
   * - 2, 8
     - 90,598
     - 17,599
     - 12,829 um2

Each unit of queue depth costs about 1,330 um2 and each entry of the response
storage about 520 um2 (in eight slices, most of it in the per-port candidate
selects), and even at depths 2 and 8 the top's cells are 2.2 times release
1.1's.

So release 2.0 at depth 3 with this structure did not route in the released
outline, with a hundred times release 1.1's overflow. The trial was stopped
after the first global route. Depth 2 takes about 1,400 um2 off, small beside
the 14,000 um2 by which the top grew, so the next work is
the structure itself: the 64 candidate selects of the response side (about
10,900 cells and 34 bits each in the specification's count) and the stamps of
every queue entry (768 flip-flops a unit of depth), measured against the
trial before the specification's depth is chosen. Nothing was routed in
detail.

The bench on release 2.0's RTL
------------------------------

Release 2.0's bench patch (6b4a0f3) reaches nothing inside the design, as the
sign-off command's design check requires (``signoff run signoff/bmu_voq.toml
--only lock,design``: lock and design pass). Built with verilator and run at
1.25 ns on the RTL of this trial, eleven of its twelve runs pass. ``contention``
fails at the ninth of its twelve starts::

  BENCH FAIL cycle 54814: start 9: window after the drain took 8.00 requests and 7.09 releases a cycle, expected 8

In an earlier form of the bench that started with seed 9, the failure moved to
whichever start came ninth, so it follows the state that the earlier starts
leave, not a seed. A probe in a throwaway build showed the window after random
traffic at that start taking 7,173 releases, with home 5's ``rls_ready`` low
for 71 cycles and every other home's high, while each home took 850 to 945
releases. A stall of a slice's release input beyond what the queues hold costs
about eight refusals at the ports (the specification, section Queue depth),
so 71 cycles cost 827 releases. Release 1.1's bench fails the same check at
its fifth start (7.95). The miss stands in ``tb/pending``.
