Integration notes of PAHRUMP-BMU
================================

PAHRUMP-BMU enters the chip as the hard block ``bmu``, two instances to a
router. Each instance holds eight copies of the hardened slice ``bmu_slice``
(``u_slice0`` to ``u_slice7``) and is built in ASAP7 for 800 MHz. Ports,
registers and reset behaviour are given in *Interface of PAHRUMP-BMU*, and
the structure and budgets in *Specification of PAHRUMP-BMU*. Figures measured
on the layouts stand in the table under Measured figures, each with the run
that gave it, as recorded in *Runs*.

Hand-off views
--------------

``make handoff`` copies the views of release 1.3 into ``build/handoff``: the
slice's from its ECO layout and the top's from the ECO layout of release 1.1,
whose GDS is streamed with the new slice and whose timing views are written
again with the new slice's views. Neither ECO changes the outline, the pins
or the supply grid. The chip places and routes ``bmu`` by its LEF and Liberty.
The slice's views are needed only where the chip reads the block flat, as
for flat timing, since the top's GDS already holds the slices' layouts.

==================================  ========================================================
File                                Content
==================================  ========================================================
``bmu.lef``                         abstract of the top (see Outline and pins, and Routing
                                    layers)
``bmu_slow.lib``, ``bmu_fast.lib``  timing model of the whole top, slices included
``bmu.v``                           routed netlist of the top without taps and fill, with
                                    eight instances of ``bmu_slice``
``bmu.spef``                        parasitics of the top's own nets
``bmu.gds``                         layout of the top with the cells' and the slices'
                                    layouts merged in
``bmu_<mode>.sdc``                  constraints of the top, one file for each mode
                                    (``func``, ``bist``, ``shift``, ``capture``)
``bmu_scan_chains.txt``             scan chains of the top, through the slices (see Scan)
``bmu_slice.lef``                   abstract of the slice, 101.52 x 161.73 um, signal pins
                                    on M5 along its north edge, supply pins on its M6 straps
``bmu_slice_<corner>.lib``          timing model of the slice at ``slow``, ``typical`` and
                                    ``fast``
``bmu_slice.v``                     routed netlist of the slice
``bmu_slice.spef``                  parasitics of the slice
``bmu_slice.gds``                   layout of the slice
``bmu_slice_<mode>.sdc``            constraints of the slice, one file for each mode
``bmu_slice_scan_chains.txt``       scan chains of the slice
``bist_results.txt``                BIST over APB, simulated on the routed netlists (see
                                    Memory BIST)
==================================  ========================================================

Each constraint file stands alone. It sets its mode's clocks, uncertainty,
derates, case analysis, exceptions, driving cells, loads and limits as
literals, written from the constraints as the timer holds them on the routed
layout. Port delays count from the clock's arrival at one register of the
routed tree, the one nearest the mean arrival of the clock's registers. The
file names that register's clock pin as the reference pin of every port delay
and gives its arrival at each corner in its header, so the chip's timer takes
the arrival from the block's own tree at whatever corner it runs. ``make
handoff`` reads each file back on the routed layout beside the project's
constraints, and stops unless both give the same worst slack, TNS and worst
slack at every port within 0.1 ps (*Specification of PAHRUMP-BMU*, section
Budgets).

=========  =======  ======  ===========  ===========
Corner     Process  Supply  Temperature  Views
=========  =======  ======  ===========  ===========
slow       SS       0.63 V  100 C        both levels
typical    TT       0.70 V  25 C         slice only
fast       FF       0.77 V  0 C          both levels
=========  =======  ======  ===========  ===========

The top has no typical Liberty view, although sign-off timed it at all three
corners, and power and IR drop are given at the typical corner. Each SPEF is
one extraction that serves every corner, because the kit has one set of RC
rules. For flat analysis the top's netlist and SPEF are read with the
slice's netlist, and ``bmu_slice.spef`` is read once for each of the eight
instances.

The memories inside the slice (``fakeram7_256x34``, ``fakeram_256x64`` and
``fakeregfile_128x64``) come with the kit's platform, with a LEF and a
typical Liberty view and no layout. They are empty cells in both GDS files,
and their views are not part of the hand-off.

Outline and pins
----------------

The block is an L, a rectangle twice as wide as it is tall less its
north-east quarter, which the chip leaves to the queue scheduler. Its size
follows from the slice and the 12 um channels (*Specification of
PAHRUMP-BMU*, section Floorplan). Coordinates are in the block's frame at
orientation R0, in um.

============================  ================================================
Item                          Value
============================  ================================================
bounding box                  741.96 x 370.98, 275,252 um2
area of the L                 206,439 um2
vertices, counter-clockwise   (0, 0), (741.96, 0), (741.96, 185.49),
                              (370.98, 185.49), (370.98, 370.98), (0, 370.98)
inside corner                 (370.98, 185.49)
notch                         x from 370.98 to 741.96, y from 185.49 to 370.98
============================  ================================================

=====================  ================================  ======================  =====  ===================
Group                  Pins                              Edge                    Layer  Span (um)
=====================  ================================  ======================  =====  ===================
ingress, ports 0 to 3  ``alloc_*``                       south, y = 0            M5     x 250.6 to 301.4
clock and core reset   ``clk``, ``rst_n``                south, y = 0            M5     x 307.92 and 308.88
ingress, ports 4 to 7  ``alloc_*``                       south, y = 0            M5     x 315.4 to 366.0
release                ``rel_*``                         west, x = 0             M4     y 175.8 to 183.4
APB                    ``pclk``, ``presetn``, ``apb_*``  notch edge, x = 370.98  M4     y 187.0 to 195.0
test                   ``test_mode``, ``scan_en``,       notch edge, x = 370.98  M4     y 195.1 to 198.6
                       ``scan_clk0`` to ``scan_clk3``,
                       ``scan_in``, ``scan_out``
supply                 ``VDD``, ``VSS``                  straps over the L       M9     see Supply bumps
=====================  ================================  ======================  =====  ===================

Pins on the south and west edges touch the outline. Pins on the notch edge
stand 0.1 um inside it and reach 0.4 um into the block, because a pin that
touches the notch breaks end-of-line spacing against it.

Routing layers
--------------

==============  ==========  ===================  ============================
Level           Signals     Supply               Obstructed in the abstract
==============  ==========  ===================  ============================
``bmu``         M2 to M7    M1, M2, M5 to M9     M1 to M9 and the pad layer
``bmu_slice``   M2 to M6    M1, M2, M5, M6       M1 to M6
==============  ==========  ===================  ============================

M1 and M2 carry the rails and the upper layers the straps. The top's signals
cross a slice only on M7, which runs north and south. M8 and M9 carry supply
alone, and the M9 straps run over the whole L. Each abstract obstructs its
layers over the whole block, so the chip may not route over the block on any
layer.

The top's abstract obstructs each layer over the L alone, as two rectangles
(the south half and the north-west quarter). The notch is free on every
layer, so the chip can route in it and reach the APB and test pins on its
edge. The abstract's ``SIZE`` is still the bounding box, because the kit's
technology LEF has no overlap layer to draw a block of another shape. A chip
placer that blocks a macro's whole ``SIZE`` must be given the notch as
placeable area before the queue scheduler is placed there.

Supply bumps
------------

VDD and VSS bumps stand at 50 um pitch over the whole L, each a 16 um pad on
three M9 straps of 3.2 um, 5.6 um apart. Below them, M8 straps of 1.6 um
run east and west at 5.4 um pitch for each net. VDD and VSS columns alternate every
25 um, and the rows of the two nets are staggered by 25 um. A bump is placed
wherever its pad lies wholly within the L.

=====  ==============================  ==================================================
Net    Bump centres (um)               Bumps
=====  ==============================  ==================================================
VDD    x = 12.5 + 50 i, y = 25 + 50 j  84, of which 56 in the west half and 28 in the
                                       south-east quarter
VSS    x = 37.5 + 50 i, y = 50 + 50 j  70, of which 49 in the west half and 21 in the
                                       south-east quarter
=====  ==============================  ==================================================

The sign-off IR check feeds the grid with ideal supplies at the strap points
under these pads (252 for VDD, 210 for VSS). The drop figures hold only for
a chip that places a bump of the right net at every one of them. The pattern
repeats every 50 um, and two instances in the same orientation whose origins
differ by a multiple of 50 um in x and in y share one bump grid.

The static IR-drop limit is 3% at 1.25 times the peak functional power,
which is 2.4% at the workload's peak. It is shared as 0.8% in the slice and
1.6% in the top, from the bumps to the slice's pins. Shift is held to 3% in
total (1.0% and 2.0%), and BIST to the functional shares. The whole budget
lies inside the block, with ideal supplies at the bumps. The project sets no
share for the chip's supply network up to the bumps, and only static drop
was analysed. The fill of both levels includes the kit's decap cells, and
decap at the chip is not decided. The power that the bumps of one instance
must supply in each mode is given under Measured figures.

Clocks
------

=============  ========  ========================  ==========================================
Clock          Rate      Modes                     Logic clocked
=============  ========  ========================  ==========================================
``clk``        800 MHz   ``func``, ``bist``        the core of the top and of every slice
``pclk``       100 MHz   ``func``, ``bist``        the top's APB registers
``scan_clk0``  200 MHz   ``shift``, ``capture``    group 0: the top with its APB registers,
                                                   slices 0 and 1
``scan_clk1``  200 MHz   ``shift``, ``capture``    group 1: slices 2 and 3
``scan_clk2``  200 MHz   ``shift``, ``capture``    group 2: slices 4 and 5
``scan_clk3``  200 MHz   ``shift``, ``capture``    group 3: slices 6 and 7
=============  ========  ========================  ==========================================

``pclk`` is asynchronous to ``clk``. Five clock multiplexers in the top
select ``clk`` or each group's scan clock, and ``pclk`` or ``scan_clk0``,
with ``test_mode``. The scan clocks are tied low in functional use, and
``clk`` and ``pclk`` are held low in the test modes.

The four scan clocks come from one tester clock at fixed offsets. In shift
they rise a quarter period apart, at 0, 1.25, 2.5 and 3.75 ns. In capture one
group's scan clock is pulsed while the other three stay low. The four ports
need not arrive within the 10 ps hold uncertainty of each other, and a link
register of one group would otherwise race the capture edge of the slice it
feeds in another group. The capture constraints also time the four clocks
aligned at 0 ns, as a further check.

Each clock reaches the top's registers through its own tree, and the port
budgets count from its mean arrival there (see Port budgets). The Liberty
views carry this insertion delay as clock tree path arcs on ``clk`` and
``pclk``. A chip register that drives or samples a port keeps the whole
budget only when its own clock arrives at about that time, and the chip's
tree can take the arcs as the insertion delay of the block's clock pins.

Resets and test controls
------------------------

``rst_n`` resets the core and ``presetn`` the APB registers. Each is
asynchronous, active low and synchronized by two stages on assertion and on
release. The clock of each domain must run while its reset is low, because
every other register resets synchronously. The interface asks for no order
between the two resets, and the bench applies each alone as well as both
together.

.. list-table::
   :header-rows: 1

   * - Event
     - Shortest pulse
     - Ports
   * - ``rst_n`` falls
     - 4 ``clk`` cycles
     - ``alloc_req_ready`` and ``rel_ready`` fall just after the second ``clk`` edge, and ``alloc_rsp_valid`` is low from the third
   * - ``rst_n`` rises
     -
     - the ports reopen once every slice has swept its memories and has been sent four pages, about 1,100 cycles after the synchronized release
   * - ``presetn`` falls
     - 2 ``pclk`` cycles
     - traffic runs on, and ``apb_ready``, ``apb_slverr``, ``apb_rdata`` and ``apb_irq`` read 0
   * - ``presetn`` rises
     -
     - the APB logic leaves reset at the third ``pclk`` edge, and an access whose setup phase is at or before it is decoded at the fourth, so an APB register answers it at the fifth
   * - BIST start
     -
     - the ports close within 2 ``clk`` cycles and reopen as after a core reset

A core reset or a BIST run ends every lease of the instance, and egress must
then drop every cell of that instance that it holds (*Interface of
PAHRUMP-BMU*, section Resets).

===========  =============  ===========  ===========  ==============================
Mode         ``test_mode``  ``scan_en``  clk, pclk    scan clocks
===========  =============  ===========  ===========  ==============================
``func``     0              0            running      low
``bist``     0              0            running      low
``shift``    1              1            low          200 MHz, staggered by 1.25 ns
``capture``  1              0            low          one group pulsed at a time
===========  =============  ===========  ===========  ==============================

``bist`` is a timing mode of the functional pins, entered by the register
write described under Memory BIST. ``test_mode`` and ``scan_en`` are static
within a mode. While ``test_mode`` is high the reset synchronizers are
bypassed and the SRAM enables are held off, which keeps SRAM power out of the
shift load. The tester then changes ``rst_n`` and ``presetn`` only between
patterns.

Scan
----

Each instance has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Chain
``i`` runs through the top's segment ``i`` and then through segment ``i`` of
slices 0 to 7 in order. A lockup latch (``DLLx1_ASAP7_75t_R``) sits where a
chain passes from one group to the next, between slices 1 and 2, 3 and 4,
and 5 and 6. It is clocked by the launching group's clock and is open while
that clock is low. Every scan flip-flop drives its scan output from QN, so a
bit is inverted at every flip-flop, and a chain inverts when its count of
flip-flops is odd. The latches do not invert.

=========  =============  ===============  ==========  =======  =========
Chains     Top segment    Slice segment    Flip-flops  Latches  Inverting
=========  =============  ===============  ==========  =======  =========
0 to 5     595            159              1,867       3        yes
6          616            159              1,888       3        no
7          637            159              1,909       3        yes
8 to 10    596            158              1,860       3        no
11         655            158              1,919       3        yes
12 to 15   595            158              1,859       3        yes
=========  =============  ===============  ==========  =======  =========

The lengths are those of the layout of release 1.1 (R35), and they follow the
layout. The ECO of release 1.1 added 122 flip-flops to the top's segments of
chains 6, 7 and 11, behind released flip-flops near them, and kept every
released element in its chain and order. In release 1.0 chains 0 to 7 had
1,867 flip-flops, 8 to 11 had 1,860 and 12 to 15 had 1,859. The
slice has 16 chains of its own on its one clock pin, of 159 flip-flops
(chains 0 to 7) and 158 (chains 8 to 15).

Chain files
~~~~~~~~~~~

The two chain files are traced from the routed netlists, and each carries
the SHA-256 digest of the netlist it was traced from. Every chain is followed
from its scan input through buffers and inverters to its scan output, and
the clock of every element is traced back to its port with ``test_mode`` and
``scan_en`` at 1. The shift simulations of both levels take the positions and
inversions from these files and read every listed element, by its instance in
the netlist, after each of the last 16 shifts. ``make handoff`` copies the
files only after both simulations pass.

A file opens with comment lines (``#``) and a header of one keyword a line.
The chains follow, each from its ``chain`` line through one line an element,
in shift order, to its ``end chain`` line.

================================  ===================================================
Header keyword                    Content
================================  ===================================================
``design``                        ``bmu`` or ``bmu_slice``
``netlist_sha256``                digest of the routed netlist, ``bmu.v`` or
                                  ``bmu_slice.v`` of the hand-off
``slice_definitions_sha256``      digest of the slice's chain file (top only)
``chains``                        number of chains
``scan_flops``                    scan flip-flops of the level, every one on a chain
``lockup_latches``                lockup latches of the level
``scan_enable``                   the scan enable port, its active value and the pins
                                  it reaches through buffers
``mode``                          ``test_mode`` and ``scan_en`` in ``shift`` and in
                                  ``capture``
``clock``                         a scan clock port with its group, its period, its
                                  rising edge within the shift cycle and what it
                                  clocks (``flops`` for the level's own flip-flops)
``shift_rule``, ``capture_rule``  the clocking of shift and capture
``lockup``                        a lockup latch with its chain, the slices on either
                                  side, the clock whose low level opens it and its
                                  place in um (top only)
================================  ===================================================

A chain line gives the scan input and output ports, the length in flip-flops,
the number of latches and the inversion from scan input to scan output, which
is 1 where the scan output shows the complement of the bit shifted in.

=============  ==============================================================
Element field  Content
=============  ==============================================================
position       position in flip-flops from the scan input, ``first-last`` for
               a slice
kind           ``flop``, ``latch`` or ``slice``
clock          the port that clocks the element in shift
edge           ``rise`` for a flip-flop or slice, ``low`` for a latch that is
               open while its clock is low
inversion      1 where the element's output holds the complement of the bit
               applied at the scan input
cell           library cell, or ``bmu_slice``
pins           scan data input and output of the element, as ``SI>QN``
instance       instance name in the netlist, followed on a slice line by the
               slice's chain (``chain 3``)
=============  ==============================================================

After ``n`` shift cycles the element at position ``p`` holds the bit applied
at the scan input in cycle ``n - p + 1``, complemented where its inversion is
1. A lockup latch takes the position of the flip-flop before it, because it
adds no shift cycle. A slice line stands for the slice's chain of that
number, whose flip-flops the slice's file lists, at the positions from
``first`` to ``last``. Instance names are those of the netlist without the
escape character, so a name that holds dots or brackets is one instance and
not a path. Part of chain 0 of the top reads:

.. code-block:: text

   chain 0 in scan_in[0] out scan_out[0] flops 1867 latches 3 inversion 1
     1         flop  scan_clk0 rise 1 SDFHx2_ASAP7_75t_R SI>QN                    u_control.slice_rst_n_q[1]$_SDFF_PP0_
     ...
     596-754   slice scan_clk0 rise 0 bmu_slice          scan_in[0]>scan_out[0]   u_slice0 chain 0
     755-913   slice scan_clk0 rise 1 bmu_slice          scan_in[0]>scan_out[0]   u_slice1 chain 0
     913       latch scan_clk0 low  1 DLLx1_ASAP7_75t_R  D>Q                      scan_lockup_slice2_chain0
     914-1072  slice scan_clk1 rise 0 bmu_slice          scan_in[0]>scan_out[0]   u_slice2 chain 0

The project has not decided the chip-level scan plan, such as whether the
chains of the two instances are joined or each instance has tester channels
of its own.

Memory BIST
-----------

BIST is run over APB, with the register fields of *Interface of
PAHRUMP-BMU*, section Registers.

#. Read ``STATUS`` (0x004) until ``core_busy`` and ``bist_busy`` both read 0.
   A start during reset or sweep ends with ``apb_slverr``, and a start
   during a run is ignored.
#. To be told of the end by interrupt, set bit 8 of ``IRQ_ENABLE`` (0x00C).
#. Write 1 to ``BIST_CTRL`` (0x040). The write completes at once and the
   ports close. Requests already accepted are still answered, and releases
   already accepted are dropped.
#. Wait for ``apb_irq`` with bit 8 of ``IRQ_STATUS``, or until
   ``STATUS.bist_busy`` reads 0, which it does once the ports have reopened.
   Core-side registers answer ``apb_slverr`` during the closing sweep, and
   such a read is repeated.
#. Read ``BIST_STATUS`` (0x044). Bit 0 is set once the run has ended, and
   bits 15 to 8 hold one fail bit for each slice.
#. Read ``BIST_MEMORIES`` (0x060 + 4 s) of each slice whose fail bit is set.
   Bits 13 to 0 name its failed SRAMs, numbered as in ``BIST_RESULT``.
#. Clear bit 8 of ``IRQ_STATUS`` by writing 1 to it.

The run ends with a reset of all traffic state, and every slice register
returns to its reset value, each slice's ``BIST_RESULT`` included. Before that
reset the top reads every slice's ``BIST_RESULT`` and keeps it in
``BIST_MEMORIES``, which with ``BIST_STATUS`` holds the result until the end
of the next run or the next core reset. An APB reset leaves both. During the
read, which ends 23 ``clk`` cycles after the last slice's batches, a slice
register access that has not reached its slice waits and ends with
``apb_slverr``. Release 1.0 had no ``BIST_MEMORIES``, and a failing memory
could be named only by reading ``BIST_RESULT`` during the run. *Interface of
PAHRUMP-BMU*, section Memory BIST, gives the batch order in cycles. A run takes about 10,240 ``clk`` cycles of March C- and the
1,024 cycles of the sweep, and each slice's SRAM power stays within 12 mW
throughout.

``bist_results.txt`` records this sequence on the routed netlist of the top
with eight copies of the slice's routed netlist, once in four states from X
and once in two states from random values. It gives the times of the reset,
the start, the closed ports, the read of ``BIST_STATUS`` with its fail bits
and the reopened ports.

Port budgets
------------

A budget is the part of the cycle that belongs to the chip's side of a port,
wires included. An input may arrive at the pin up to the budget after the
clock's arrival at the block's registers. An output reaches the pin early
enough to leave the chip's side the budget before the next such arrival, its
setup included. The minimum delays are 0 both ways. The budgets count from
the register whose clock arrives nearest the mean over the top's registers
of that clock, at every corner, and every register on a port path lies close
to that mean (see Measured figures).

==========================  ==============  ==========================
Ports                       Clock           Budget, inputs and outputs
==========================  ==============  ==========================
``alloc_*`` (ingress)       ``clk``         560 ps
``rel_*`` (release)         ``clk``         625 ps
``apb_*``                   ``pclk``        5 ns
``scan_in``, ``scan_out``   ``scan_clk0``   500 ps
==========================  ==============  ==========================

The ingress, release and APB budgets are the specification's. In shift and
capture the same budgets count from ``scan_clk0``, and the APB budget is
2.5 ns, half the scan period. Paths from ``rst_n`` and ``presetn`` are
bounded to 1.25 ns without clock latency and have no hold check. The
constraints also assume an input driven by ``BUFx4_ASAP7_75t_R``, 4 fF on
every output, an uncertainty of 40 ps for setup and 10 ps for hold, 5%
derates on cells and nets, and 10% on the memories, which have a typical
view only.

Estimates
---------

The SRAMs and register files have a typical Liberty view and an abstract
only. These figures rest on them and are estimates:

* Power and static IR drop of both levels in every mode. The top counts each
  slice at 16.4 mW, its logic as measured in the slice's own run and its
  SRAMs at the specification's figures at their accessed fractions. The
  slice's own run counts its SRAMs at their Liberty power, which is above
  those figures.
* The SRAM power of a sweep or BIST batch, which is taken at the
  specification's figures.
* Timing of the paths into and out of the memories, where the typical view
  with 10% derates stands in for the slow and fast corners. The slice's slack
  includes such paths.

The GDS files hold no layout of the memories. The DRC deck of the sign-off
command read a fifth of each die's windows (570 of 2,850 at the top in R29).

Two instances on one router
---------------------------

The two instances share nothing inside. Each holds its own pool, pages,
registers and BIST, and no signal passes between them.

.. list-table::
   :header-rows: 1

   * - Item
     - Between the two instances
   * - resets
     - Each instance synchronizes its own ``rst_n`` and ``presetn``. Whether the chip drives both instances from one reset is not decided. A core reset or BIST run of one instance ends the leases of that instance only.
   * - APB
     - Each instance is a complete APB slave with its own ``apb_sel``, a 12-bit address space and its own ``apb_irq``. The chip's decoder gives each its own select.
   * - clocks
     - The blocks need no phase relation between their clocks, because no path runs between them. Each instance's budgets count from its own clock arrival. Whether both take ``clk`` from one source is not decided.
   * - scan
     - Each instance has its own 16 chains, four scan clocks, ``test_mode`` and ``scan_en``, and captures one group at a time. The chip-level scan plan is not decided.
   * - supply
     - Each instance needs its own 84 VDD and 70 VSS bumps in its pattern. Its IR budget holds with ideal supplies at those bumps, and the chip's drop up to them is not budgeted for one instance or for two. The power figures are those of one instance.
   * - spacing
     - The project sets no halo or spacing between the two. Chip wires pass around the blocks, because the abstract blocks every layer over the bounding box.

Measured figures
----------------

Each figure is that of the named run in *Runs*, for release 1.3 at 800 MHz.
R60 signed off the slice of release 1.3's ECO, R62 the top of release 1.1 with
that slice, and R64 ran the own checks of both. R29 ran the top's layout of
release 1.0 and R35 the own checks of release 1.1's top, whose layout release
1.3 keeps. Power and IR drop are at the typical corner (0.70 V), setup at SS
and hold at FF. Rows marked as estimates rest on the memories' views or on
the specification's SRAM power (see Estimates).

================================================================  ============================  ===  ========
Figure                                                            Value                         Run  Estimate
================================================================  ============================  ===  ========
power of the top at the workload's peak, slices included          179.7 mW                      R62  yes
power of the top in BIST, worst batch                             156.2 mW                      R64  yes
power of the top in shift                                         61.4 mW                       R64  yes
power of the slice at the workload, its own run                   45.6 mW                       R60  yes
static IR drop of the top at the bumps, functional (limit 1.6%)   1.336% VDD, 1.216% VSS        R62  yes
static IR drop of the slice, functional (limit 0.8%)              0.451% VDD, 0.590% VSS        R60  yes
static IR drop in BIST, top and slice (limits 1.6% and 0.8%)      1.186% and 0.597%             R64  yes
static IR drop in shift, top and slice (limits 2.0% and 1.0%)     0.467% and 0.291%             R64  yes
SRAM power of a sweep or BIST batch, each slice (limit 12 mW)     12 mW                         R64  yes
mean arrival of ``clk`` at the top's registers, SS, TT and FF     693, 484 and 365 ps           R29
mean arrival of ``pclk``, SS, TT and FF                           648, 453 and 339 ps           R29
mean arrival of ``scan_clk0`` in shift, SS, TT and FF             651, 454 and 342 ps           R29
farthest port register from the mean at SS, any clock             22.4 ps                       R29
skew within shift groups 0 to 3 (limit 100 ps)                    70.0, 45.8, 41.1, 21.3 ps     R64
setup and hold slack of the top, every mode, slices by views      0 (latch) and +5.6 ps         R62
setup and hold slack of the slice, every mode                     +34.9 and +5.9 ps             R60  yes
setup and hold slack between registers, flat across the levels    +20.25 and +7.08 ps           R64
ports open after a core reset, routed netlists                    1.39 us into the run, about   R29
                                                                  1,050 ``clk`` cycles after
                                                                  ``rst_n`` rose at 76 ns
BIST over APB, routed netlists                                    ``BIST_STATUS`` done with no  R64
                                                                  failing slice and each
                                                                  ``BIST_MEMORIES`` at 0,
                                                                  14.77 us after the start,
                                                                  ports open again
================================================================  ============================  ===  ========

The 1 GHz grade
---------------

Release 1.2 is a second grade of the block with release 1.1's function and
``clk`` at 1.0 ns. It drops into the same place on the chip as the 800 MHz
grade, and the chip can take either one without a change to its floorplan.

What is the same in both grades:

* the outline, the pins and their layers and order, the routing layers and
  the obstructions of the abstract (see Outline and pins, and Routing layers);
* the supply bumps and the supply layers (see Supply bumps);
* the ports, registers, reset behaviour and latencies (*Interface of
  PAHRUMP-BMU*), the modes, the test controls and the scan structure: 16 chains
  a level, the same order through the slices and the same lockup latches,
  although the flip-flops of a segment are ordered anew by their places;
* ``pclk`` at 100 MHz, the scan clocks at 200 MHz, and the ports' budgets of
  560 ps (ingress), 625 ps (release) and 5 ns (APB), which the requirements fix
  in time.

What differs:

==============================  ================================  ================================
Item                            800 MHz grade                     1 GHz grade
==============================  ================================  ================================
``clk``                         1.25 ns                           1.0 ns
inside share of an ingress or   650 and 585 ps, less uncertainty  400 and 335 ps, less uncertainty
release path
reset and clock-crossing        1.25 ns                           1.0 ns in ``func`` and ``bist``,
bounds                                                            1.25 ns in ``shift`` and
                                                                  ``capture``
slice's link budget             450 ps                            400 ps, 550 ps on ``scan_out``
clock trees                     RVT buffers                       SLVT buffers
slice grid                      M5 straps every 10.8 um           M5 straps every 5.4 um
top grid                        M8 straps of 1.6 um               M8 straps of 1.7 um, and M7
                                                                  straps down each slice's middle
                                                                  with cuts onto its M6 straps
Liberty views                   ``build/handoff``                 ``build/handoff/1ghz``, timed at
                                                                  1.0 ns
==============================  ================================  ================================

A chip built for one grade reads the other grade's Liberty, SDC and SPEF
files, and takes its GDS, netlists and chain files, which carry the same names.
The chip's own timing of the ports must meet the same budgets at the faster
clock, since the outside delays stay the same in time.

Measured figures of the 1 GHz grade in release 1.3, on the slice of its ECO
(R61) and release 1.2's top of 7b7996a with that slice (R63, and R65 for the
own checks), with power and drop at the typical corner. The slice's clock
latency is that of release 1.2 (R41), whose clock tree the ECO keeps:

================================================================  ============================
Figure                                                            Value
================================================================  ============================
power of the slice at the workload, its own run                   56.4 mW
static IR drop of the slice, functional (limit 0.8%)              0.733%
static IR drop of the top at the bumps, functional (limit 1.6%)   1.024% VDD, 1.213% VSS
static IR drop in BIST, top and slice (limits 1.6% and 0.8%)      0.788% and 0.664%
static IR drop in shift, top and slice (limits 2.0% and 1.0%)     0.476% and 0.223%
SRAM power of a sweep or BIST batch, each slice (limit 15 mW)     15 mW
clock latency of the slice at SS                                  141 ps
skew within shift groups 0 to 3 (limit 100 ps)                    60.8, 31.9, 25.5, 24.3 ps
setup and hold slack of the slice, every mode                     +22.5 and +13.4 ps
setup and hold slack between registers, flat across the levels    +18.01 and +13.90 ps
BIST over APB, routed netlists                                    ``BIST_STATUS`` done with no
                                                                  failing slice, 11.93 us after
                                                                  the start
================================================================  ============================

The grade's top carries M7 straps of its own over each slice, down the
slice's middle, with cuts onto the slice's M6 supply straps. A slice that is
laid out again for the grade must therefore keep M7 free and its M6 straps
whole. The top's drop figure takes each slice's current at the middle of its
M6 straps, as the drop analysis of the sign-off command does, and is
optimistic in those terms (see *Release notes*). In the grade's chain files,
chain 14's top segment ends on ``u_pool.g_home[6].u_free_link.link_ready``,
with ``u_control.slice_rst_n_q[1]`` just before it, so that slice 0's
``scan_in[14]`` is no copy of a slice reset. ``make handoff`` writes the
grade's views to ``build/handoff/1ghz`` after the grade's own checks.
