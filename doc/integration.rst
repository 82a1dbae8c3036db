========================
rob_rx integration notes
========================

rob_rx is the receive stage of one fabric port. It takes the four lanes of two
links from the PHY, each on its own recovered clock, and hands ordered packets
to the memory controller's request queue on ``core_clk``, with an AXI4-Lite
register target on ``cfg_clk``. It is hardened as one flat ASAP7 block with six
SRAM macros, and the chip takes it as the hand-off views below. Port meanings,
budgets and the register map are in the rob_rx interface notes, and the
floorplan and clocking in the rob_rx plan.

Figures come from two runs on the same layout, that of commit a0fe1e8:

* record R03, the whole sign-off run and the project's own reports on it;
* ``make views`` on a copy of the R03 layout, which wrote the views, the Gray
  bus report and the read-back reports quoted here.

Outline and pins
================

The outline is an L. The PHY's lane controller fills the notch at the
southwest corner and abuts the block there. The lanes enter on the west edge
just above the notch, the lowest lane pin 2.2 um above its top edge in R03, so
the lane wires from the PHY stay short. The 420 ps lane input budget counts on
that abutment.

.. refresh: outline, if the final layout changes it

======================  ================================================
Item                    Value
======================  ================================================
bounding box            223.668 x 222.480 um
notch (southwest)       111.834 x 111.240 um, no rows, no metal
outline corners (um)    (111.834, 0) (111.834, 111.240) (0, 111.240)
                        (0, 222.480) (223.668, 222.480) (223.668, 0)
area of the L           37,321 um2
signal routing          M1 to M7
power                   rails on M1 and M2, straps on M8 and M9
======================  ================================================

The GDS read-back found no shape of any layer inside the notch, and the
abstract's obstructions are cut back to the L on every layer. The abstract's
SIZE is still the bounding box, and the kit's technology LEF has no overlap
layer, so a chip-level overlap check that works on macro boxes will flag the
PHY in the notch. That check must follow the obstructions instead.

Pin map
-------

.. refresh: pin layers and the east span from the final layout's abstract

The plan places the pins as below. In the R03 layout every west and east pin is
on M4 and every north pin on M5, and the 578 east pins span 62.6 um. The next
layout moves them onto the two layers of each edge, and the east pins over
about 160 um.

.. refresh: pin spans from the final layout's abstract

=====  ==============================================  =====  =============  ==============================
Edge   Ports                                           Count  Layers (plan)  Span in R03 (um)
=====  ==============================================  =====  =============  ==============================
west   ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN``        264    M4, M6         y 113.4 to 220.3
north  ``s_axi_*``, ``core_*``, ``cfg_*``, ``scan_*``  151    M5, M7         x 2.0 to 219.1
east   ``out_valid``, ``out_ready``, ``out_data``      578    M4, M6         y 69.7 to 132.3
=====  ==============================================  =====  =============  ==============================

.. refresh: pin positions from the final layout's abstract

* The lanes run top down, lane 0 highest. Each ``rx_dataN`` takes about 26 um,
  with ``rx_clkN`` in its middle and ``rx_rst_nN`` beside the clock pin
  (``rx_clk0`` at y 207.3, ``rx_clk3`` at y 126.8 in R03).
* ``core_clk`` and ``cfg_clk`` are on the north edge 20 um apart (x 114.8
  and 134.4 in R03). The plan puts the AXI pins over the northwest quarter.
  In R03 they lie between x 104.7 and 219.1, and the scan inputs spread over
  the whole edge.
* The output pins sit at mid height on the east edge, facing the memory
  controller across the die.

Clocks
======

==============  ======  ============  ====================================================
Clock pin       Edge    Frequency     Relation
==============  ======  ============  ====================================================
``core_clk``    north   1.0625 GHz    chip PLL, lane rate / 50
``cfg_clk``     north   531.25 MHz    ``core_clk`` / 2, rising edges aligned at the pins
``rx_clk0..3``  west    830.08 MHz    recovered by the PHY, asynchronous, +/-200 ppm
==============  ======  ============  ====================================================

``cfg_clk`` and ``core_clk`` are timed as one synchronous pair with no
exception, and the registers read the core counters directly. The chip must
therefore bring both clocks to the block's pins with their rising edges
aligned. The worst paths between the two leave the room below (``make views``,
timing read-back), which bounds the misalignment at the pins:

.. refresh: slack between core_clk and cfg_clk from the final views

===========================  ============  ===========
Paths                        setup at SS   hold at FF
===========================  ============  ===========
``core_clk`` to ``cfg_clk``  131.8 ps      16.9 ps
``cfg_clk`` to ``core_clk``  179.2 ps      39.2 ps
===========================  ============  ===========

.. refresh: the alignment window from the final views

So ``cfg_clk`` may arrive at most 16.9 ps after ``core_clk`` and at most
39.2 ps before it, at FF. Hold between the pair at SS was not read in the
views run.

The lane clocks are asynchronous to everything. The two lanes of one link
carry one far-end rate, so only their phase differs. Every crossing is timed
with a 600 ps bound and no hold check, as the SDC's written reasons say.

Insertion delay
---------------

The chip balances its clock trees against the block's register arrivals. The
means below are over every register clock pin of the clock, SRAM clock pins
and clock gates aside, with the SDC's BUFx2 driver on the clock pin and 5%
derates (``make views``, parasitics step). The range is the spread of late
arrivals over the same registers (record R03, clock trees report).

.. refresh: arrivals and ranges from the final layout

============  =========  ===============  =============  ===============  =============
Clock pin     Registers  SS early / late  SS late range  FF early / late  FF late range
============  =========  ===============  =============  ===============  =============
``core_clk``  8,270      240.1 / 284.9    276.7 - 303.8  147.7 / 172.6    169.9 - 189.8
``cfg_clk``   160        255.3 / 294.3    293.0 - 300.7  148.0 / 169.1    169.7 - 175.0
``rx_clk0``   1,112      153.7 / 186.7    186.5 - 195.4  93.5 / 111.3     112.6 - 118.7
``rx_clk1``   1,112      149.0 / 181.2    180.3 - 187.8  89.2 / 106.3     105.8 - 112.0
``rx_clk2``   1,112      145.7 / 177.6    176.3 - 185.5  87.5 / 104.4     102.4 - 110.7
``rx_clk3``   1,112      150.8 / 182.1    179.8 - 190.2  91.1 / 108.1     107.4 - 113.5
============  =========  ===============  =============  ===============  =============

.. refresh: SRAM clock offsets and the largest insertion from the final layout

All values are in ps from the clock pin. The six SRAM clock pins hang on the
``core_clk`` tree 42 to 70 ps ahead of the registers at SS (R03 clock trees
report), on purpose, to cover the macros' 55 ps input hold. The largest
insertion, 303.8 ps on ``core_clk`` at SS, is within the specification's 350 ps.

Port budgets
============

Every port budget counts from the mean clock arrival at the registers of the
port's clock, so the block's own clock tree is left out of the budget and the
chip balances its clock to that arrival. The budgets are those of the interface
notes: 420 ps on the lanes, 470 ps on ``out_*``, 850 ps on the AXI ports and
1.5 ns on the scan ports in shift, with 0 ps as the earliest arrival.

The delivered SDC writes them as plain numbers against the arrivals above:

* an input's ``-max`` delay is the budget plus the late mean at SS, and its
  ``-min`` delay 0 plus the early mean at FF;
* an output's ``-max`` delay is the budget less the late mean at SS, and its
  ``-min`` delay 0 less the early mean at FF.

.. refresh: example delays and the largest gap from the final views

For example ``rx_data0`` gets ``-max 606.67`` (420 + 186.67) and ``-min
93.54``, and ``out_data`` gets ``-max 185.10`` (470 - 284.90) and ``-min
-147.65``. The late mean is used for setup and the early one for hold
because the timer takes a reference register's arrival the same way, and the
read-back confirms it: in func, the worst port paths of the delivered SDC
differ by at most 0.9 ps from those of the source constraints.

.. refresh: the hold error at SS from the final arrival table

Note that the numbers are exact only for setup at SS and hold at FF. At
another corner the written arrival is that of SS or FF, so hold at SS is too
pessimistic for inputs and too optimistic for outputs, by 60 ps on the lanes
to 107 ps on ``cfg_clk``. A chip that times other pairs of corner and check
must recount the delays from the arrival table at the top of the SDC, which
lists all three corners.

Resets
======

Each domain has its own active-low reset pin, asynchronous at the pin and
taken into its domain by a three-flop synchronizer. Assertion and release may
come at any time, and the clocks must run while the reset is low.

==============  ========  ==========  ===============================================
Pin             Domain    Minimum     Cycles at the minimum
==============  ========  ==========  ===============================================
``rx_rst_nN``   rx_clkN   16 ns low   13 lane cycles
``core_rst_n``  core_clk  16 ns low   17 core cycles
``cfg_rst_n``   cfg_clk   16 ns low   8 cfg cycles
==============  ========  ==========  ===============================================

The minimum covers the synchronizer and the pipeline behind it (rob_rx plan,
Resets). No port takes a transfer while its domain is in reset. After a lane
or core reset the elastic buffers restart by a handshake of their own, which
needs no longer reset, and the link deskews again on the next alignment
markers. The reset pins are timed with a 600 ps bound to the first
synchronizer stage and no hold check.

Scan
====

Every flop is a mux-D scan flop. ``scan_en`` is 0 in functional use and 1 in
shift, and it also opens every clock gate while it is 1. Shift runs at
200 MHz with all six clocks on their own pins, and each chain stays inside one
clock domain. ``scan_en`` is timed from ``core_clk``.

=======  ==========  ======  ===============
Chains   Domain      Count   Flops per chain
=======  ==========  ======  ===============
0, 1     rx_clk0     2       556
2, 3     rx_clk1     2       556
4, 5     rx_clk2     2       556
6, 7     rx_clk3     2       556
8        cfg_clk     1       160
9 - 18   core_clk    10      752
19       core_clk    1       750
=======  ==========  ======  ===============

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, 12,878 flops in all, as
stitched in the R03 layout. The kit's scan flop has only an inverted output,
so the chain inverts at every flop, which a pattern tool reads from the
netlist. The scan shift run of R03 passed all 20 chains. Chain lengths follow
the stitching and move with a new layout.

.. refresh: chain lengths from the final layout's scan chain report

Power and grid
==============

The block has one supply pair, VDD and VSS. Rails run on M1 and M2, and the
straps on M9, 1.2 um wide, each net every 10.8 um, with via stacks down to
the rails and to the macros' M4 power pins. An M8 mesh of 0.08 um joins the
M9 straps. M9 is the top supply layer. In the abstract the VDD pin has 20
shapes and the VSS pin 21, one on each M9 strap, and the straps stay out of
the notch.

.. refresh: IR drop and power from the final sign-off run

The static IR drop of R03 is 1.65% on VSS and 0.95% on VDD, against 3% a
rail. Sign-off took every M9 strap as an ideal source, so the chip's own drop
down to the straps adds to these figures. The 3% is shared between the
levels, which leaves the chip 1.35% on VSS and 2.05% on VDD at the block's
straps. The IR analysis takes the specification's 4 mW for each 256x256
macro and 1.5 mW for each 256x64 macro. The block draws 61.0 mW at typical
with the workload's activity (R03 sign-off), of which 37.8 mW is in the
macros' own typical views, an estimate.

SRAMs
=====

The kit provides the six SRAMs (four ``fakeram7_256x256``, two
``fakeram_256x64``) as a LEF abstract and a typical Liberty view only, and has
no layout for them. So the delivered GDS holds them as empty cells, with no
shape and no pin. Sign-off's drc and lvs took them as their LEF pins. A chip
GDS needs real memory layouts in their place.

What rests on the typical views is an estimate:

* timing through the macros at SS and FF, under a 10% derate on cell delay and
  on the macros' own checks (their 50 ps hold counts as 55 ps);
* the early SRAM clock, sized against that hold;
* the macros' power and their share of the IR drop.

The block's ports do not touch the macros. The read data passes a FIFO
register before ``out_data``, so the port budgets and the Liberty models'
port arcs rest on standard cells alone.

Views
=====

``make views`` builds the views from the final layout into ``build/views``.
``PNR_DIR`` and ``VIEW_DIR`` move the layout it reads and the folder it
writes. Each timing view comes from a session of its own corner.

==================================  ==============================================================
File                                Contents
==================================  ==============================================================
``rob_rx.gds``                      routed layout, the SRAMs as empty cells
``rob_rx.lef``                      abstract, pins, obstructions cut back to the L
``rob_rx.v``                        final netlist, with taps, fillers and decaps as cells
``rob_rx_func.sdc``                 delivered constraints of mode func, flat and standing alone
``rob_rx_shift.sdc``                delivered constraints of mode shift
``rob_rx_func_model.sdc``           the same without driving cells, for the timing models
``rob_rx_shift_model.sdc``          the same for shift
``rob_rx_slow.lib`` and so on       timing model of each corner (slow, typical, fast), mode func
``rob_rx_slow.spef`` and so on      extracted parasitics of each corner
``rob_rx_gray_buses.rpt``           every Gray bus, bit by bit, at SS and FF
``read_back/*.rpt``                 the read-back reports
==================================  ==============================================================

The delivered SDC sources nothing. It unrolls the loops and conditions of the
source constraints, writes the port budgets as numbers, and keeps each
command's comment from the source above it, so every exception carries its
written reason. Its header gives the arrival table and how it was counted.
The model copies leave out ``set_driving_cell``, because a driver on a clock
pin would be counted into every arc of the model.

Every view is read back once by the open tools, and a failed read stops the
target:

* KLayout reads the GDS, which must have ``rob_rx`` as its only top cell,
  the die box as its extent, no shape outside the L, and exactly the two SRAM
  masters as empty cells.
* OpenROAD reads the abstract and the three models into a small top that
  instantiates the block with every port connected. The macro must have the
  die's size, a LEF and a Liberty pin of the right direction for every port,
  obstructions only inside the L, a setup or clock-to-output arc on every
  connected port with a budget, and timed paths through the model at every
  corner.
* sta reads the netlist and each corner's SPEF with the kit's Liberty, once
  with the delivered SDC and once with the source constraints. Every read
  must be free of warnings, every loaded net annotated, and the worst slack of
  every path group, of the port paths and of the paths between clocks must
  agree within 3 ps, setup at SS and hold at FF, once the expected move of
  the port paths is taken off.

Results of ``make views`` on the R03 layout:

.. refresh: every figure of this table from the final layout

=======================  ============================================================  ======
Read-back                Figures                                                       Result
=======================  ============================================================  ======
layout                   box 223.668 x 222.480 um, 0 shapes in the notch, 6 SRAMs      pass
abstract and models      993 ports, 40 obstruction rectangles inside the L, 3 models   pass
constraints and SPEF     0 warnings, 0 unannotated nets, largest gap 0.9 ps            pass
Gray buses               4 buses, worst delay 134.4 ps, worst spread 42.4 ps           pass
=======================  ============================================================  ======

Gray buses
----------

Each lane's write pointer crosses into ``core_clk`` as a 5-bit Gray code,
bounded by the lane-to-core ``set_max_delay`` of 600 ps in the SDC's section
CROSSINGS. The report reads that exception and its reason from the source
file, and fails on a bus over a limit or on anything it can't read. It also
searched every two-flop synchronizer of the layout and every flop named for a
Gray code. Only the four write pointers cross as Gray buses, and the other
synchronizers carry separate levels. Summary of ``rob_rx_gray_buses.rpt``
(``make views`` on the R03 layout, commit a0fe1e8), against 600 ps and 60 ps:

.. refresh: Gray bus summary from the final layout

================  ======  ========  =========  =================
Bus               Corner  Delay ps  Spread ps  Clocked spread ps
================  ======  ========  =========  =================
u_eb0.write_gray  SS      114.8     25.1       25.1
u_eb0.write_gray  FF      56.4      10.8       10.9
u_eb1.write_gray  SS      134.4     42.4       42.4
u_eb1.write_gray  FF      63.9      17.2       17.3
u_eb2.write_gray  SS      105.6     15.6       15.6
u_eb2.write_gray  FF      52.6      6.8        6.8
u_eb3.write_gray  SS      94.6      6.5        5.7
u_eb3.write_gray  FF      47.7      2.8        2.0
================  ======  ========  =========  =================

The clocked spread also counts the clock skew inside the launching and the
capturing registers.

Open items
==========

* The pins move to two layers on each edge, and the east pins over about
  160 um. The pin map, the arrivals and every figure marked for refresh must
  be taken again from the final layout.
* The abstract's SIZE is the bounding box, and the kit has no overlap layer
  to describe the L. The chip's overlap check must follow the obstructions.
* The delivered SDC is exact for setup at SS and hold at FF only.
* In shift the open timer passes no edge through a clock gate whose test
  enable is held at 1, so its read-back leaves the 8,896 endpoints behind the
  gates untimed, with the delivered and the source constraints alike.
  Sign-off times them.
* The timing models are written for mode func only. The model writer leaves
  out path exceptions given with ``-through`` or ``-to``, so a model may be
  tighter than the block.
* ``s_axi_wdata[6:5]`` reach nothing inside the block, because those bits
  of every register are unused, so the models have no arc for them.
* The pair ``cfg_clk`` and ``core_clk`` was read for hold at FF only. Hold
  between them at SS is unread.
* The SRAMs have typical views and no layout. Timing, power and IR drop that
  rest on them are estimates, and the GDS holds them empty.
* The IR figures take every M9 strap as an ideal source. The chip's drop to
  the straps comes on top.
* Hold has 8.6 ps of margin at sign-off (R03).
