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

The views are those of release 1.2, a new layout of release 1.1's RTL in
which each SRAM wrapper gates its macro's clock, on release 1.1's outline,
pins and macro places (record R07). A chip that runs its lanes at 58 Gb/s
takes the 58G grade (release 1.3) instead, whose differences are in the
next section. Figures come from that layout, from the
views that ``make views`` builds from it, from the project's own reports on
it (clock trees, clock slew, Gray buses, scan chains) and from its sign-off
run (``signoff run signoff/rob_rx_lp.toml``, R07). Where a figure is quoted
from an earlier release, the text says so.

The 58G grade (release 1.3)
===========================

The 58G grade is release 1.2's RTL laid out anew for 58 Gb/s lanes, on the
same outline, pins, pin order and macro places, with spare cells (rob_rx
plan, Speed grade 58G; record R08). Function, register map, protocol and
latency in cycles are those of release 1.2. Its views are made by ``make
g58-views`` in ``build/g58/views``, from the mode files ``func_58g.sdc`` and
``shift.sdc``, and every view of release 1.2 must be replaced by the grade's,
per mode and corner.

==============  ======  ============  ============  =====================================
Clock pin       Edge    Frequency     SDC period    Relation
==============  ======  ============  ============  =====================================
``core_clk``    north   1.16 GHz      862.068 ps    lane rate / 50
``cfg_clk``     north   580 MHz       1724.136 ps   ``core_clk`` / 2, edges aligned
``rx_clk0..3``  west    906.25 MHz    1103.227 ps   recovered, +/-200 ppm, timed at +200
==============  ======  ============  ============  =====================================

Shift stays at 200 MHz on every clock.

* Port budgets. They are the same in ps as for release 1.2 (420 ps on the
  lanes, 470 ps on ``out_*`` and ``out_ready``, 850 ps on the AXI ports,
  1.5 ns on the scan ports in shift), so each leaves less of the shorter
  period to the block. Sign-off reads the outputs at +92.4 ps and
  ``out_ready`` at +88.7 ps at SS, the lanes' inputs at +448.9 ps and the
  AXI ports at +382.1 ps or more. Hold at FF is +9.1 ps or more on every
  port (R08, Margins).
* Latency. The release latency is 6 core cycles as before, 5.2 ns at the
  grade's clock. The front end, the restart bounds and the deskew time in
  blocks are unchanged, so every time in ns is 53.125/58 of release 1.2's.
* Skew tolerance. Six blocks of link skew hold while the two lanes' write
  pointers reach the core side within 1.688 ns of each other, against
  1.84 ns at 53.125 Gb/s. The grade's pointer buses take 106.6 ps at most
  (``build/g58/views/rob_rx_gray_buses.rpt``).
* Insertion delay. The register arrivals of the grade's delivered SDC, mean
  early and late in ps, with the clock trees report's late range:

  ============  =========  ===============  =============  ===============
  Clock pin     Registers  SS early / late  SS late range  FF early / late
  ============  =========  ===============  =============  ===============
  ``core_clk``  8,276      254.1 / 301.6    296.8 - 330.8  155.1 / 181.0
  ``cfg_clk``   160        267.9 / 309.9    310.5 - 314.0  156.0 / 178.7
  ``rx_clk0``   1,112      156.6 / 189.7    191.1 - 196.6  95.8 / 113.7
  ``rx_clk1``   1,112      172.5 / 208.8    207.6 - 218.1  105.1 / 124.5
  ``rx_clk2``   1,112      146.8 / 178.9    177.0 - 186.6  87.9 / 104.8
  ``rx_clk3``   1,112      171.4 / 206.3    205.2 - 214.9  104.9 / 123.9
  ============  =========  ===============  =============  ===============

  The six SRAM clock pins lead the ``core_clk`` register mean by 40.4 to
  69.8 ps at SS, so ``core_clk`` spans 92.9 ps with them, over the 80 ps
  target (a listed miss). The alignment room between ``cfg_clk`` and ``core_clk`` at
  the pins was not measured for the grade.
* Hold. The hold stage aims at 10 ps of slack in the flow's timing, and
  sign-off reads +7.7 ps at FF. Setup is +52.5 ps at SS.
* Power. The workload run reads 55.63 mW at TT, with the grade's SRAM
  allowance of 4.4 and 1.65 mW a macro (20.9 mW). The SRAMs' own Liberty
  power is 8.66 mW, under the same caveat as for release 1.2.
* Spare cells. 23 groups of 19 cells stand in the rows, every input tied to
  the group's ``TIELOx1`` and every output open, with names ``spare_gNN_*``.
  Each group holds two ``INVx1`` and one each of ``BUFx2``, ``NAND2x1``,
  ``NOR2x1``, ``AND2x2``, ``AND3x1``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``,
  ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``AO32x1``, ``XOR2x2`` and
  ``XNOR2x2`` (RVT), and two ``DFFHQNx1`` (LVT). Their places are in
  ``build/g58/pnr/spares.rpt``. The 46 spare flops have their clock pins
  tied low, so each timing view shows 46 unclocked register pins in either
  mode that belong to no path. A fix that uses a spare flop puts a register
  outside the scan chains.

What did not change: ports, pins, pin order, outline, macro places, the
power grid, the port budgets, the exceptions with their written reasons, and
the rules by which the port budgets are written.

Release 1.4 on the 58G grade
============================

Release 1.4 is the 58G grade with four sticky LOCK_LOST bits, made as a
change in the metal layers of release 1.3's routed layout (rob_rx plan,
Release 1.4 metal ECO; record R09). Ports, pins, outline, cells, clocks,
budgets and latency are those of release 1.3. Its views are made by ``make
metal-views`` in ``build/metal/views`` and replace the grade's one for one.
Its sign-off run passed every check (R09).

* Registers. OVERFLOW (0x00C) gains LOCK_LOST[11:8], RW1C, one bit per lane,
  cleared under ``s_axi_wstrb[1]``. A bit is set in every ``cfg_clk`` cycle
  in which LANE_STATUS reads its lane unlocked and stays set until a write of
  1 acts while the lane reads locked. Firmware clears a bit and then polls
  it, since a loss that ends between a read and the next clear is cleared
  with it. A cfg reset clears the bits and a core reset does not. Writes of
  OVERFLOW[3:0] under ``s_axi_wstrb[0]`` are unchanged, and a write with
  both strobes clears both fields. Releases 1.0 to 1.3 read 0 in these bits.
* Masks. M1, V1, M2, V2, M3, V3, M4, V4 and M5 change. M6 to M9, V5 to V8 and
  every base layer are those of release 1.3, which sign-off's frozen table
  holds. The change's wires run on M2 to M4; M5 and V4 change only where one
  net of release 1.3 lost its via stack to M5.
* Timing. Setup is +52.5 ps at SS and hold +7.7 ps at FF, as in release 1.3.
  ``s_axi_rvalid`` keeps 447.5 ps at SS against its budget (80 ps less than
  release 1.3, R09), and ``cfg_clk`` has 164 sinks, with 317.0 ps of
  insertion and 6.5 ps of skew at SS (clock trees report).
* Spares left. 406 of 437: groups g19 and g20 keep BUFx2, XOR2x2 and
  XNOR2x2 (g19 only BUFx2) with their tie cells, and the other 21 groups are
  whole. ``make metal-change-list`` lists them by group and kind.
* Test. The four flags are outside the scan chains, and 222 stuck-at faults
  on the 30 spares that build them are lost to the scan test. The project delivers the
  chains and their shift test, not a pattern set; a pattern set made for
  release 1.3 would see the flags in ``s_axi_rdata[11:8]`` and must be made
  again from release 1.4's netlist.

Release 1.5, the derivative with 256x128 macros
===============================================

Release 1.5 is release 1.4's function laid out anew for a chip whose memory
list holds no macro wider than 128 bits, at release 1.2's clocks, ports, pins,
pin order and outline (rob_rx plan, Derivative with 256x128 macros; record
R10). It takes release 1.2's place on the die. Clocks, port budgets, latency
and the register map are those of release 1.2, with release 1.4's LOCK_LOST
bits in OVERFLOW[11:8] (rob_rx interface notes, Status). Its views are made
by ``make m128-views`` in ``build/m128/views`` and replace release 1.2's one
for one, per mode and corner. Its sign-off run passed every check (R10).

* Macros. The block holds eight ``fakeram_256x128`` and two
  ``fakeram_256x64``, all in the east half, and the chip's memory list must
  carry both masters. Each group's line is held in four 256x128 macros and its
  headers in one 256x64, and each macro has a clock gate of its own. The
  macro instances are ``u_store.gN_line_lo.u_ram0`` and ``u_ram1``,
  ``gN_line_hi.u_ram0`` and ``u_ram1`` and ``gN_header.u_ram``. The abstract
  (``rob_rx.lef``) keeps release 1.2's size, pins and layers.
* Power. The workload run reads 57.66 mW at TT: 23.21 mW of standard cells,
  12.73 mW of macro Liberty power and an allowance of 2.34 mW for each
  256x128 and 1.5 mW for each 256x64 macro (21.72 mW). Release 1.2 read
  50.62 mW. The macro figures rest on the kit's views, under the same caveat
  as for release 1.2. Static IR drop is 1.98 % on VSS (release 1.2: 1.47 %),
  at the high channel between the macro columns.
* Timing. Setup is +54.7 ps at SS and hold +8.97 ps at FF in both modes. The
  outputs meet with +100.3 ps and ``out_ready`` with +75.4 ps at SS, the lane
  inputs with +544.2 ps and the AXI inputs with +571.8 ps. ``core_clk`` has
  328.8 ps of insertion and 29.1 ps of skew at SS (196.9 and 15.4 ps at FF),
  and the ten SRAM clock pins lead its register mean by 43.5 to 65.9 ps at SS,
  so ``core_clk`` spans 80.3 ps with them, 0.3 ps over the 80 ps target (a
  listed miss).
* Spare cells. 27 groups of 19 cells (513), of the kinds of the 58G grade,
  every input tied to the group's ``TIELOx1`` and every output open, with
  names ``spare_gNN_*``. The 54 spare flops have their clock pins tied low
  and stand in the views as unclocked register pins. A later fix in the metal
  layers can use them as release 1.4 used the grade's.
* Scan. 20 chains as before, stitched again along the derivative's tree, one
  domain to a chain, 12,888 flops. The chain lengths are in
  ``build/m128/pnr/scan_chains.rpt``.

Changes in release 1.2
======================

Release 1.2 cuts power. For the chip it is a drop-in replacement for
release 1.1, with new timing figures.

What changed:

* SRAM clocks. Each SRAM wrapper gates its macro's clock with the project's
  clock gate. The gate is open in a cycle with ``ce`` and in the cycle after
  a read, and ``scan_en`` opens it in shift. The macros' outputs are those
  of a free-running clock in every cycle in which the block captures them
  (rob_rx plan, Power recovery), so nothing changes at the ports. The gates
  add six flops (``read_pending``, without reset), which brings the scan
  flops to 12,884.
* Power. The workload run reads 50.62 mW at TT against 61.70 mW for
  release 1.1 (Power and grid). Most of the saving is the macros' Liberty
  power, 18.82 to 8.01 mW, and it rests on the kit's macro view, which
  charges internal power on every clock edge whatever ``ce`` is. A compiled
  SRAM usually gates its own clock on its enable, so the chip must judge the
  figure again with the production macro's views.
* Timing views. The layout is new from synthesis on, so every timing model,
  every SDC's budget numbers (the clock arrivals in each file's header) and
  every SPEF is new. Each must be taken from release 1.2's views, per mode
  and corner (Port budgets, Views).
* Scan. The chains are stitched again along the clock tree's leaf nets once
  the tree is built. The 20 ports and the domain of each chain are the same,
  and the chain lengths and the order of flops are new (Scan).
* Hold. Hold is repaired to 8 ps on the routed and extracted database
  (releases 1.0 and 1.1 aimed at 11 ps). Sign-off reads +6.8 ps at FF
  against +9.3 ps for release 1.1.

Release 1.2's sign-off run (``signoff run signoff/rob_rx_lp.toml``, record
R07) ended ``SIGNOFF PASS`` with 29 checks passed. Its figures against those
of release 1.1 (record R06):

================================  ==================  ==================
Figure (sign-off)                 Release 1.1         Release 1.2
================================  ==================  ==================
setup, worst (SS)                 +84.2 ps            +62.1 ps
hold, worst (FF)                  +9.3 ps             +6.8 ps
static IR drop, worst rail        1.47 %              1.47 %
power (TT, workload run)          61.70 mW            50.62 mW
routed wire length                564,040 um          556,716 um
================================  ==================  ==================

In release 1.2 the worst setup path ends on the enable of a clock gate of
the store's write registers, and the worst hold path runs from link 1's
deskew into its framer, both in ``core_clk``. Neither touches a port.

What did not change: ports, pins, pin order, outline, macro places, the
power grid, the clocks and the source constraints of both modes, the rules
by which the port budgets are written, and every timing exception with its
written reason. The abstract is the same file. We compared
``build/views/rob_rx.lef`` with release 1.1's abstract, written by the same
views step from release 1.1's routed database, and ``diff`` found no
difference, so the LEF is byte for byte that of releases 1.0 and 1.1.

Changes in release 1.1
======================

* Function: an overflow of an elastic buffer during acquisition no longer
  sets OVERFLOW. It ends the hold and counts as a lone marker, so a reset or
  a restart sets no OVERFLOW bit (rob_rx plan, Deskew, Hold limit).
* Layout: 23 cells added and 13 removed by the ECO, 83 nets routed again. No
  cell of release 1.0 moved or changed size, and ports, pins, pin order,
  outline and clock trees are unchanged (sign-off's frozen check, record
  R06). Worst setup +84.2 ps and hold +9.3 ps as signed off. In mode shift
  the path from the cfg reset synchronizer to ``s_axi_rvalid`` fell from
  +245.4 to +133.2 ps, inside the block's own bound. Three of the ECO's new
  gates take ``cfg_reset`` straight from the synchronizer flop, 35 to 61 um
  away, which slows the first two stages of that path (AXI handshake outputs
  below).
* Views: every view is made again from the ECO's layout. The constraints now
  come as one file for each mode and corner, and the timing models cover
  both modes at every corner (Port budgets and Views below). The LEF is
  byte for byte that of release 1.0.

Outline and pins
================

The outline is an L. The PHY's lane controller fills the notch at the
southwest corner and abuts the block there. The lanes enter on the west edge
just above the notch, the lowest lane pin 2.2 um above its top edge, so
the lane wires from the PHY stay short. The 420 ps lane input budget counts on
that abutment.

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

Every pin has a fixed place computed from the outline, and along each edge the
pins take the edge's two layers in turn. The final layout's abstract has the
pins below. A span runs from the outer edge of its first pin to that of its
last.

=====  ==================================================  =====  ======  ================
Edge   Ports                                               Count  Layers  Span (um)
=====  ==================================================  =====  ======  ================
west   ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN``            264    M4, M6  y 113.4 to 220.3
north  ``scan_*``, ``s_axi_*``, ``cfg_*``, ``core_rst_n``  150    M5, M7  x 2.4 to 111.5
north  ``core_clk``                                        1      M7      x 155.3
east   ``out_data``, ``out_valid``, ``out_ready``          578    M4, M6  y 31.3 to 191.1
=====  ==================================================  =====  ======  ================

* The lanes run top down, lane 0 highest, in bands of 26.8 um. Each band
  holds ``rx_dataN[0]`` to ``[31]``, ``rx_clkN`` on M4, ``rx_rst_nN`` on M6
  and ``rx_dataN[32]`` to ``[63]``, one pin about every 0.41 um, so the
  clock is in the middle of its data (``rx_clk0`` at y 207.3, ``rx_clk3`` at
  y 126.8).
* The north pins over the northwest quarter run from west to east in this
  order: ``scan_in``, ``scan_out``, ``scan_en``, the AXI write channels,
  ``cfg_clk`` (M7, x 73.4) and ``cfg_rst_n``, the AXI read channels and
  ``core_rst_n``, one pin every 0.732 um.
* ``core_clk`` enters on M7 over the middle of the 18.3 um channel between
  the two macro columns (x 146.2 to 164.4), close to the centre of its 8,276
  registers. The chip must bring it there aligned with ``cfg_clk``, whose
  pin is 82 um to the west.
* The output bus spans 160 um centred at mid height on the east edge, facing
  the memory controller across the die. ``out_data[0]`` is at the bottom,
  and ``out_valid`` and ``out_ready`` sit between bits 287 and 288 (y 111.1
  and 111.4), one pin every 0.277 um.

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
aligned. The worst paths between the two leave the room below (``make views``
on release 1.2, timing read-back with the delivered SDC of each corner), which
bounds the misalignment at the pins:

===========================  ===========  ==========  ==========  ==========
Paths                        Setup at SS  Hold at SS  Hold at TT  Hold at FF
===========================  ===========  ==========  ==========  ==========
``core_clk`` to ``cfg_clk``  131.8 ps     35.5 ps     26.3 ps     20.2 ps
``cfg_clk`` to ``core_clk``  281.5 ps     84.1 ps     44.5 ps     21.3 ps
===========================  ===========  ==========  ==========  ==========

Hold is tightest at FF in both directions. So ``cfg_clk`` may arrive at most
20.2 ps after ``core_clk`` and at most 21.3 ps before it, at every corner.

The lane clocks are asynchronous to everything. The two lanes of one link
carry one far-end rate, so only their phase differs. Every crossing is timed
with a 600 ps bound and no hold check, as the SDC's written reasons say.

The SDC holds every pin of every clock path to 70 ps at every corner
(``set_max_transition -clock_path``). The sign-off command's electrical check
does not judge that limit, so the project's own clock-slew report holds it.
On release 1.2's layout the worst tree pin reads 55.3 ps (``core_clk`` at
SS) and the worst register clock pin 53.6 ps (clock slew report).

Insertion delay
---------------

The chip balances its clock trees against the block's register arrivals. The
means below are over every register clock pin of the clock, SRAM clock pins
and clock gates aside, with the SDC's BUFx2 driver on the clock pin and 5%
derates (``make views``, parasitics step). They are the arrival table of the
delivered SDC. The range is the spread of late arrivals over the same
registers (clock trees report).

============  =========  ===============  =============  ===============  =============
Clock pin     Registers  SS early / late  SS late range  FF early / late  FF late range
============  =========  ===============  =============  ===============  =============
``core_clk``  8,276      265.6 / 314.2    308.5 - 343.3  162.3 / 189.3    186.3 - 209.0
``cfg_clk``   160        259.7 / 300.0    300.6 - 305.5  151.6 / 173.5    174.3 - 178.7
``rx_clk0``   1,112      168.8 / 203.8    201.2 - 213.0  101.7 / 120.3    120.4 - 126.0
``rx_clk1``   1,112      146.3 / 178.0    176.1 - 186.1  87.4 / 104.1     103.6 - 109.2
``rx_clk2``   1,112      165.6 / 200.4    199.0 - 208.3  99.9 / 118.5     118.5 - 124.5
``rx_clk3``   1,112      184.2 / 222.1    216.4 - 231.2  112.2 / 132.8    133.3 - 142.8
============  =========  ===============  =============  ===============  =============

All values are in ps from the clock pin, on release 1.2's layout. Note that
the clock trees report extracts its own parasitics from the layout's DEF,
without the metal resistances that the layout's database holds, and its
arrivals read 3 to 7 ps later than those of the views (``core_clk`` late mean
321.1 against 314.2 ps at SS). That is why the ``cfg_clk`` means, and those
of ``rx_clk0`` and ``rx_clk3`` at FF, sit just below their ranges.

The six SRAM clock pins hang on the ``core_clk`` tree behind their wrappers'
clock gates, 47.0 to 73.0 ps ahead of the register mean at SS (clock trees
report), on purpose, to cover the macros' 55 ps input hold. The largest
insertion, 343.3 ps on ``core_clk`` at SS, is within the specification's
350 ps. With the SRAM clock pins ``core_clk`` spans 95.2 ps at SS, over the
specification's 80 ps of skew per domain (75.0 ps at TT, 63.7 ps at FF), and
34.8 ps over its registers alone. The miss is listed, and every path to and
from the macros is timed with these arrivals.

Port budgets
============

Every port budget counts from the mean clock arrival at the registers of the
port's clock, so the block's own clock tree is left out of the budget and the
chip balances its clock to that arrival. The budgets are those of the interface
notes: 420 ps on the lanes, 470 ps on ``out_*``, 850 ps on the AXI ports and
1.5 ns on the scan ports in shift, with 0 ps as the earliest arrival.

The arrivals differ by up to 126.5 ps between SS and FF (``cfg_clk`` late
mean, and 124.9 ps for ``core_clk``), so one set of numbers cannot be exact
at every corner. We deliver the constraints as one file for each mode and
corner, and each file writes the budgets as plain numbers against the
arrivals of its own corner:

* an input's ``-max`` delay is the budget plus the late mean, and its
  ``-min`` delay 0 plus the early mean;
* an output's ``-max`` delay is the budget less the late mean, and its
  ``-min`` delay 0 less the early mean.

The late mean is used for setup and the early one for hold because the timer
takes a reference register's arrival the same way. The means are read at
that corner alone, in mode func, and mode shift takes the same ones, since
its clock tree is the same. Each file's header lists them.

============================  =====  ====================
File                          Mode   Checks it serves
============================  =====  ====================
``rob_rx_func_slow.sdc``      func   setup and hold at SS
``rob_rx_func_typical.sdc``   func   setup and hold at TT
``rob_rx_func_fast.sdc``      func   setup and hold at FF
``rob_rx_shift_slow.sdc``     shift  setup and hold at SS
``rob_rx_shift_typical.sdc``  shift  setup and hold at TT
``rob_rx_shift_fast.sdc``     shift  setup and hold at FF
============================  =====  ====================

A file is exact for both checks at its own corner and must not be used at
another one. Each corner is timed in a session of its own, with its own file.
Taken at the wrong corner, a file is off by the difference of the means and
is optimistic in one of the two checks. With the FF file at SS, for example,
hold on the AXI outputs would read 108.1 ps better than it is.

The ``out_data`` delays of mode func in release 1.2's views show the
counting. The lanes go the same way, ``rx_data0`` getting ``-max 623.79``
(420 + 203.79) and ``-min 168.85`` at SS.

======  ============================  =============================
Corner  ``-max``                      ``-min``
======  ============================  =============================
SS      155.80 (470 - 314.20)         -265.64 (0 - 265.64)
TT      235.78 (470 - 234.22)         -199.56 (0 - 199.56)
FF      280.71 (470 - 189.29)         -162.35 (0 - 162.35)
======  ============================  =============================

We deliver no copy without a corner. One that is pessimistic at every corner
would need the largest late mean for an input's ``-max``, the smallest late
mean for an output's ``-max``, the smallest early mean for an input's
``-min`` and the largest early mean for an output's ``-min``. For ``out_*``
that is ``-max 280.71`` at SS, 124.9 ps tighter than the exact 155.80, while
the worst ``out_*`` setup path has only 105.0 ps at SS (timing read-back).
Such a copy would show a setup miss that the block does not have.

AXI handshake outputs
---------------------

Five AXI outputs are not plain register outputs. Each is a registered flag
gated by the register reset ``cfg_reset``, which is the output of the
``cfg_rst_n`` synchronizer (``u_cfg_rst``). The gate makes every ready and
valid low in the ``cfg_clk`` cycle in which ``cfg_reset`` rises, so that no
transfer completes in it (rob_rx interface notes, Where requests meet).

=================  ============================
Port               Logic
=================  ============================
``s_axi_awready``  ``aw_ready & ~cfg_reset``
``s_axi_wready``   ``w_ready & ~cfg_reset``
``s_axi_arready``  ``ar_ready & ~cfg_reset``
``s_axi_bvalid``   ``b_valid & ~cfg_reset``
``s_axi_rvalid``   ``r_valid & ~cfg_reset``
=================  ============================

For the chip this means:

* They are combinational from the synchronizer's last flop
  (``u_cfg_rst.stage[2]``) through the reset's fanout tree, which also
  serves the whole register block. That path, and not the flag's own, sets
  their clock-to-output time. The timing models of both modes carry it as
  a second ``cfg_clk`` arc of each of the five pins.
* They are timed only as ``cfg_clk`` outputs. The flag and the reset can
  change at the same edge, so a pin can pulse for a fraction of a cycle as
  the reset rises, and it must be sampled on ``cfg_clk`` only.
* A response that is pending when ``cfg_reset`` rises is withdrawn without
  a handshake.

``s_axi_rvalid`` has the slowest of these paths. In mode shift the AXI
outputs are idle and bounded by 600 ps, and this path is the worst output
of that bound. We timed it on release 1.2's layout at SS with the flow's own
extraction and the source constraints of each mode, one mode a session, as
for release 1.1 (session script and reports in ``build/integ_lp``). The
sign-off column is from R07's run:

=====  ==============  ============================  ==============  ==============  ===============
Mode   Bound           Release 1.2, delay from flop  Release 1.2     Release 1.2     Release 1.1
                                                     slack           sign-off        slack (sign-off)
=====  ==============  ============================  ==============  ==============  ===============
func   850 ps budget   361.9 ps (661.5 ps from the   +635.8 ps       +645.0 ps       +526.4 ps (not
                       ``cfg_clk`` pin)                                              read)
shift  600 ps          361.9 ps                      +238.1 ps       +240.1 ps       +129.1 ps
                                                                                     (+133.2 ps)
=====  ==============  ============================  ==============  ==============  ===============

The other four outputs read +726.6 to +762.7 ps in func and +329.0 to
+365.1 ps in shift in the same timing (``s_axi_awready`` the least). The
delivered SDC's timing read-back agrees for shift at SS (+238.1 ps). The
worst path of the 600 ps bound in shift is now an input, ``s_axi_wvalid`` to
the write data register, at +171.2 ps in the read-back and +180.9 ps in
sign-off.

Release 1.2 is synthesized from RTL that already holds release 1.1's change,
so the synchronizer's output net again has two loads and 11.8 um of wire, as
in release 1.0, which read +643.7 ps in func and +246.5 ps in shift in the
same timing. In release 1.1 the ECO's three gates on that net took the
difference (record R06, Later analysis).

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
clock domain.

``scan_en`` is timed from ``core_clk`` with its 1.5 ns budget. The shift
constraints time it at the shift period into every scan flop and clock gate
of all six domains, for setup and for hold, and take the six clock pins as
driven from one shift clock, in phase at the pins. A chip that drives the
lane clocks otherwise in shift must time ``scan_en`` into each lane domain
against that lane's clock itself. The func constraints hold ``scan_en`` at 0.

=======  ==========  ======  ===============
Chains   Domain      Count   Flops per chain
=======  ==========  ======  ===============
0, 1     rx_clk0     2       556
2, 3     rx_clk1     2       556
4, 5     rx_clk2     2       556
6, 7     rx_clk3     2       556
8        cfg_clk     1       160
9 - 18   core_clk    10      753
19       core_clk    1       746
=======  ==========  ======  ===============

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``, 12,884 flops in all, as
stitched in release 1.2's layout (scan chain report). Release 1.1 had 752
flops in chains 9 to 18 and 750 in chain 19, before the six SRAM gate flops
were added. The kit's scan flop has only an inverted output, so the chain
inverts at every flop, which a pattern tool reads from the netlist. The scan
shift run on release 1.2's final netlist passed all 20 chains, 1,522 shift
cycles each. The chains are stitched again along the clock tree's leaf nets
once the tree is built, so the order of flops in a chain differs from
release 1.1 and must be taken from the delivered netlist.

Power and grid
==============

The block has one supply pair, VDD and VSS. Rails run on M1 and M2, and the
straps on M9, 1.2 um wide, each net every 10.8 um, with via stacks down to
the rails and to the macros' M4 power pins. An M8 mesh of 0.08 um joins the
M9 straps. M9 is the top supply layer. In the abstract the VDD pin has 20
shapes and the VSS pin 21, one on each M9 strap, and the straps stay out of
the notch.

The static IR drop in release 1.2's sign-off (R07) is 1.47% on VDD
(10.3 mV) and 1.25% on VSS (8.7 mV), against 3% a rail. Sign-off took every
M9 strap as an ideal source, so the chip's own drop down to the straps adds
to these figures. The 3% is shared between the levels, which leaves the chip
1.53% on VDD and 1.75% on VSS at the block's straps. The IR analysis takes
the specification's 4 mW for each 256x256 macro and 1.5 mW for each 256x64
macro.

The block draws 50.62 mW at TT with the workload's activity, mode func, over
the whole run (R07 sign-off). The macro share rests on the SRAMs' typical
Liberty views and the fixed 19 mW of the IR figures, and is an estimate.

=======================  ==================  ==================
Group (sign-off, mW)     Release 1.1 (R07    Release 1.2 (R07
                         baseline)           sign-off)
=======================  ==================  ==================
clock tree and gates     3.84                3.80
sequential               11.00               11.03
combinational            9.05                8.77
macros                   37.82               27.01
total                    61.70               50.62
=======================  ==================  ==================

Of the macro figure, 19.00 mW is the fixed allowance in both releases, and
the SRAMs' own Liberty power fell from 18.82 to 8.01 mW because each macro
now sees a clock edge only in a cycle with an access or right after a read.
The standard cells draw 23.61 mW against 23.88 mW.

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

From release 1.2 each macro's clock is gated inside its wrapper. The gate
stands beside the macro, and a buffer after it drives the macro's clock pin.
It is open in a cycle with ``ce`` and in the cycle after a read, and
``scan_en`` holds it open in shift. The chip sees no change at the ports,
and the macros' clock pins keep their lead on the core registers (Insertion
delay).

The block's ports do not touch the macros. The read data passes a FIFO
register before ``out_data``, so the port budgets and the Liberty models'
port arcs rest on standard cells alone.

Views
=====

``make views`` builds the views from release 1.2's final layout into
``build/views``.
``PNR_DIR`` and ``VIEW_DIR`` move the layout it reads and the folder it
writes. Each timing view comes from a session of its own corner, because with
several corners loaded a fast view gets slow delays. Each target depends on
the files that it reads, so a rerun redoes only the views whose inputs
changed.

========================================  ============================================================
File                                      Contents
========================================  ============================================================
``rob_rx.gds``                            routed layout, the SRAMs as empty cells
``rob_rx.lef``                            abstract, pins, obstructions cut back to the L
``rob_rx.v``                              final netlist, with taps, fillers and decaps as cells
``rob_rx_slow.spef`` and so on            extracted parasitics of each corner (slow, typical, fast)
``rob_rx_func_slow.sdc`` and so on        constraints of each mode and corner, flat (see Port budgets)
``rob_rx_func_slow_model.sdc`` and so on  the same without driving cells, for the timing models
``rob_rx_func_slow.lib`` and so on        timing model of each mode (func, shift) and corner
``rob_rx_gray_buses.rpt``                 every Gray bus, bit by bit, at SS and FF
``read_back/layout.rpt``                  read-back of the GDS
``read_back/abstract.rpt``                read-back of the abstract and the six timing models
``read_back/timing.rpt``                  read-back of the netlist, the SPEF and every SDC
========================================  ============================================================

The delivered SDC sources nothing. It unrolls the loops and conditions of the
source constraints, writes the port budgets as numbers, and keeps each
command's comment from the source above it, so every exception carries its
written reason. Its header gives its corner's arrivals and how they were
counted. The model copies leave out ``set_driving_cell``, because a driver on
a clock pin would be counted into every arc of the model.

Each model is written in a session of its own mode and corner from the model
copy of that mode and corner, so the chip can time scan shift through the
block with ``rob_rx_shift_*.lib``. In the shift models every ``scan_in`` has
a setup and a hold arc and every ``scan_out`` a clock-to-output arc to the
clock of its chain, and ``scan_en`` has a setup and a hold arc to each clock
whose flops or clock gates it drives. The func models have no arc from
``scan_en``, since func holds it at 0. The model writer leaves out
path exceptions given with ``-through`` or ``-to``, so a model may be tighter
than the block.

Every delivered file is read back by the open tools, and a failed read stops
the target:

* KLayout reads the GDS, which must have ``rob_rx`` as its only top cell,
  the die box as its extent, no shape outside the L, and exactly the two SRAM
  masters as empty cells.
* OpenROAD reads the abstract and the three models of one mode into a small
  top that instantiates the block with every port connected, one session for
  each mode. The macro must have the die's size, a LEF and a Liberty pin of
  the right direction for every port, and obstructions only inside the L. The
  session must give no timer warning, and paths through the model must time
  at every corner. Each model file must also name its mode and corner and have
  a setup or clock-to-output arc on every connected port with a budget in its
  mode (``rx_data*``, ``out_*`` and ``s_axi_*`` in func, ``scan_in``,
  ``scan_out`` and ``scan_en`` in shift), and each shift model a hold arc
  from ``scan_en``.
* sta reads the netlist and each corner's SPEF with the kit's Liberty, once
  with the delivered SDC of each mode at that corner and once with the source
  constraints of the mode. Every read must be free of warnings and every
  loaded net annotated. For setup and for hold, the worst slack of every path
  group, of the port paths and of the paths between clocks must agree within
  3 ps, once the expected move of the port paths is taken off. Each model copy
  must be its delivered copy less the ``set_driving_cell`` lines.

The expected move comes from the reference register. The source constraints
count from the register nearest the mean that the open timer sees, and the
delivered ones from the mean itself. The port paths move by that difference,
and the read-back takes it off.

Results of ``make views`` on release 1.2's layout:

=======================  ===============================================================  ======
Read-back                Figures                                                          Result
=======================  ===============================================================  ======
layout                   box 223.668 x 222.480 um, 0 shapes in the notch, 6 SRAMs         pass
abstract and models      993 ports on M4 to M7, 40 obstruction rectangles inside the L,   pass
                         6 models read with no warning, every budgeted port with an arc
                         (940 in func, 41 in shift, ``scan_en`` with its hold arc)
constraints and SPEF     12 sessions, 0 warnings, 0 unannotated nets, largest gap 2.3 ps  pass
Gray buses               4 buses, worst delay 103.7 ps, worst spread 15.6 ps              pass
=======================  ===============================================================  ======

The worst slack with each delivered SDC, and the largest gap against the
source constraints once the expected move is taken off:

=====  ======  ============  ===========  ===========
Mode   Corner  Setup (ps)    Hold (ps)    Gap (ps)
=====  ======  ============  ===========  ===========
func   SS      53.7          18.8         2.2
func   TT      193.0         12.3         1.1
func   FF      241.5         8.1          0.5
shift  SS      171.2         18.8         2.3
shift  TT      310.4         12.3         1.1
shift  FF      385.3         8.1          0.5
=====  ======  ============  ===========  ===========

Every endpoint is timed in both modes. These figures are of the views made in
record R11.

Each read-back was seen to fail on a bad input when it was written, on
release 1.0's views: a shape added in the notch of the GDS, a missing shift
model, a shift model without the arcs of ``scan_in[3]``, a model SDC taken
from another corner, a ``rx_data2`` budget raised by 5 ps in the TT copy (and
its model copy), and the FF SPEF cut at 60% of its length. Those bad inputs
were not run again on release 1.2's views.

Gray buses
----------

Each lane's write pointer crosses into ``core_clk`` as a 5-bit Gray code,
bounded by the lane-to-core ``set_max_delay`` of 600 ps in the SDC's section
CROSSINGS. The report reads that exception and its reason from the source
file, and fails on a bus over a limit or on anything it can't read. It also
searched every two-flop synchronizer of the layout (17, with 44 first stages)
and every flop named for a Gray code (40). Only the four write pointers cross
as Gray buses, and the other synchronizers carry separate levels. Summary of
``rob_rx_gray_buses.rpt`` (``make views`` on release 1.2's layout), against
600 ps and 60 ps:

================  ======  ========  =========  =================
Bus               Corner  Delay ps  Spread ps  Clocked spread ps
================  ======  ========  =========  =================
u_eb0.write_gray  SS      103.7     15.6       15.9
u_eb0.write_gray  FF      51.7      6.6        6.2
u_eb1.write_gray  SS      94.5      5.0        4.9
u_eb1.write_gray  FF      47.6      2.0        1.9
u_eb2.write_gray  SS      95.7      6.3        5.9
u_eb2.write_gray  FF      48.4      2.8        2.4
u_eb3.write_gray  SS      93.1      3.5        5.6
u_eb3.write_gray  FF      46.9      1.4        4.7
================  ======  ========  =========  =================

Release 1.1 kept release 1.0's buses, whose worst was ``u_eb2.write_gray``
at SS with 137.1 ps of delay and 47.2 ps of spread.

The clocked spread also counts the clock skew inside the launching and the
capturing registers.

Open items
==========

* The abstract's SIZE is the bounding box, and the kit has no overlap layer
  to describe the L. The chip's overlap check must follow the obstructions.
* No single SDC serves every corner. Each delivered copy is exact for setup
  and hold at its own corner only, so the chip must time each corner in a
  session of its own with that corner's files (Port budgets).
* The model writer leaves out path exceptions given with ``-through`` or
  ``-to``, so a model may be tighter than the block.
* ``s_axi_wdata[6:5]`` reach nothing inside the block, because those bits
  of every register are unused, so the models have no arc for them.
* The SRAMs have typical views and no layout. Timing, power and IR drop that
  rest on them are estimates, and the GDS holds them empty.
* The IR figures take every M9 strap as an ideal source. The chip's drop to
  the straps comes on top.
* Hold has 6.8 ps of margin at sign-off (R07), at FF, and setup 62.1 ps at
  SS. Release 1.2 repairs hold to 8 ps of slack on the flow's extraction
  of the routed database (366 buffers in two rounds), where releases 1.0 and
  1.1 aimed at 11 ps.
* The ``core_clk`` insertion is 343.3 ps at SS against the specification's
  350 ps (clock trees report), 6.7 ps of margin.
* In the 58G grade hold has 7.7 ps of margin at FF and setup 52.5 ps at SS
  (R08). The alignment room between ``cfg_clk`` and ``core_clk`` at the pins
  was not read for the grade, so the chip must read it from the grade's
  views.
* The grade's 46 spare flops show as unclocked register pins in its views,
  and the read-back compares counts only.
