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

The views are those of release 1.1, the functional ECO on release 1.0's
routed layout (record R06). Figures come from that layout, its views from
``make views`` and the sign-off run that ``make signoff`` starts on it. Where
a figure is quoted from release 1.0's layout of commit a77e29b (record R04),
the text says so. The ECO moved none of those figures by more than 0.4 ps.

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
  the two macro columns (x 146.2 to 164.4), close to the centre of its 8,270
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
aligned. The worst paths between the two leave the room below (``make views``,
timing read-back), which bounds the misalignment at the pins:

===========================  ============  ===========
Paths                        setup at SS   hold at FF
===========================  ============  ===========
``core_clk`` to ``cfg_clk``  127.2 ps      12.8 ps
``cfg_clk`` to ``core_clk``  315.8 ps      36.7 ps
===========================  ============  ===========

So at FF ``cfg_clk`` may arrive at most 12.8 ps after ``core_clk`` and at
most 36.7 ps before it. The views run did not read hold between the pair at
SS. Sign-off's worst hold at SS over every path is 21.1 ps, so the chip should
keep ``cfg_clk`` within 12.8 ps after and 21.1 ps before ``core_clk`` until
the pair is read at SS.

The lane clocks are asynchronous to everything. The two lanes of one link
carry one far-end rate, so only their phase differs. Every crossing is timed
with a 600 ps bound and no hold check, as the SDC's written reasons say.

The SDC holds every pin of every clock path to 70 ps at every corner
(``set_max_transition -clock_path``). The sign-off command's electrical check
does not judge that limit, so the project's own clock-slew report
(``make own-reports``) holds it. On the final layout the worst tree pin reads
63.0 ps (``core_clk`` at SS) and the worst register clock pin 52.4 ps.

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
``core_clk``  8,270      258.7 / 306.3    299.2 - 334.7  157.9 / 184.2    182.2 - 203.8
``cfg_clk``   160        260.2 / 300.4    301.4 - 304.5  151.8 / 173.6    174.7 - 177.6
``rx_clk0``   1,112      149.6 / 182.2    182.1 - 188.4  90.3 / 107.8     106.9 - 114.4
``rx_clk1``   1,112      150.5 / 183.2    180.8 - 191.7  90.3 / 107.7     107.0 - 113.2
``rx_clk2``   1,112      170.5 / 205.3    204.6 - 212.6  104.1 / 123.1    120.5 - 132.2
``rx_clk3``   1,112      193.6 / 230.3    227.3 - 239.3  118.2 / 138.6    139.1 - 147.1
============  =========  ===============  =============  ===============  =============

All values are in ps from the clock pin. Note that the clock trees report
extracts its own parasitics from the layout's DEF, without the metal
resistances that the layout's database holds, and its arrivals read 3 to 6 ps
later than those of the views. That is why the ``cfg_clk`` means, and that of
``rx_clk3`` at FF, sit just below their ranges.

The six SRAM clock pins hang on the ``core_clk`` tree 51.5 to 61.1 ps ahead
of the register mean at SS (clock trees report), on purpose, to cover the
macros' 55 ps input hold. The largest insertion, 334.7 ps on ``core_clk`` at
SS, is within the specification's 350 ps, and the largest skew in one domain
is 35.5 ps (``core_clk`` at SS) against 80 ps.

Port budgets
============

Every port budget counts from the mean clock arrival at the registers of the
port's clock, so the block's own clock tree is left out of the budget and the
chip balances its clock to that arrival. The budgets are those of the interface
notes: 420 ps on the lanes, 470 ps on ``out_*``, 850 ps on the AXI ports and
1.5 ns on the scan ports in shift, with 0 ps as the earliest arrival.

The arrivals differ by up to 122 ps between SS and FF (``core_clk`` late
mean), so one set of numbers cannot be exact at every corner. We deliver the
constraints as one file for each mode and corner, and each file writes the
budgets as plain numbers against the arrivals of its own corner:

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
hold on the AXI outputs would read 108 ps better than it is.

The ``out_data`` delays of mode func show the counting. The lanes go the
same way, ``rx_data0`` getting ``-max 602.22`` (420 + 182.22) and ``-min
149.59`` at SS.

======  ============================  =============================
Corner  ``-max``                      ``-min``
======  ============================  =============================
SS      163.74 (470 - 306.26)         -258.70 (0 - 258.70)
TT      242.02 (470 - 227.98)         -194.17 (0 - 194.17)
FF      285.80 (470 - 184.20)         -157.92 (0 - 157.92)
======  ============================  =============================

We deliver no copy without a corner. One that is pessimistic at every corner
would need the largest late mean for an input's ``-max``, the smallest late
mean for an output's ``-max``, the smallest early mean for an input's
``-min`` and the largest early mean for an output's ``-min``. For ``out_*``
that is ``-max 285.80`` at SS, 122.1 ps tighter than the exact 163.74, while
the worst ``out_*`` setup path has only 108.5 ps at SS. Such a copy would show
a setup miss that the block does not have.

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
outputs are idle and bounded by 600 ps, and this path is the worst of that
bound. Release 1.1 at SS, from our timing of the final layout with the
flow's own extraction, one corner a session (and sign-off's slack in
shift):

=====  ==============  ========================  ===================
Mode   Bound           Delay from the flop       Slack
=====  ==============  ========================  ===================
func   850 ps budget   470.9 ps (771.6 ps from   +526.4 ps
                       the ``cfg_clk`` pin)
shift  600 ps          470.9 ps                  +129.1 ps (sign-off
                                                 +133.2 ps)
=====  ==============  ========================  ===================

Release 1.0 read +643.7 ps in func and +246.5 ps in shift in the same
timing. The ECO's gates on the synchronizer's output net took the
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
stitched in the final layout (scan chain report). The kit's scan flop has only
an inverted output, so the chain inverts at every flop, which a pattern tool
reads from the netlist. The scan shift run on the final netlist passed all 20
chains, 1,520 shift cycles each. The stitching follows placement, so the
order of flops in a chain must be taken from the delivered netlist.

Power and grid
==============

The block has one supply pair, VDD and VSS. Rails run on M1 and M2, and the
straps on M9, 1.2 um wide, each net every 10.8 um, with via stacks down to
the rails and to the macros' M4 power pins. An M8 mesh of 0.08 um joins the
M9 straps. M9 is the top supply layer. In the abstract the VDD pin has 20
shapes and the VSS pin 21, one on each M9 strap, and the straps stay out of
the notch.

The static IR drop in sign-off (R04) is 1.47% on VDD (10.3 mV) and 1.31% on
VSS (9.2 mV), against 3% a rail. Sign-off took every M9 strap as an ideal
source, so the chip's own drop down to the straps adds to these figures. The
3% is shared between the levels, which leaves the chip 1.53% on VDD and
1.69% on VSS at the block's straps. The IR analysis takes the
specification's 4 mW for each 256x256 macro and 1.5 mW for each 256x64
macro. The block draws 61.7 mW at typical with the workload's activity (R04
sign-off), of which 37.8 mW is in the macros' own typical views, an
estimate.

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
block with ``rob_rx_shift_*.lib``. Note that ``scan_en`` has no arc in either
mode's models, since each mode holds it by case analysis. In the shift models
every ``scan_in`` has a setup and a hold arc and every ``scan_out`` a
clock-to-output arc to the clock of its chain. The model writer leaves out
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
  mode (``rx_data*``, ``out_*`` and ``s_axi_*`` in func, ``scan_in`` and
  ``scan_out`` in shift).
* sta reads the netlist and each corner's SPEF with the kit's Liberty, once
  with the delivered SDC of each mode at that corner and once with the source
  constraints of the mode. Every read must be free of warnings and every
  loaded net annotated. For setup and for hold, the worst slack of every path
  group, of the port paths and of the paths between clocks must agree within
  3 ps, once the expected move of the port paths is taken off. Each model copy
  must be its delivered copy less the ``set_driving_cell`` lines.

The expected move comes from the reference register. The source constraints
count from the register nearest the mean that the open timer sees. In shift
that timer passes no edge through a clock gate whose test enable is held at 1,
so its mean leaves out the gated registers and differs from the delivered one
by up to 5.9 ps. The port paths move by that difference, and the read-back
takes it off. Sign-off times the gated registers.

Results of ``make views`` on the layout of release 1.0, commit 9fb8d1a:

=======================  ===============================================================  ======
Read-back                Figures                                                          Result
=======================  ===============================================================  ======
layout                   box 223.668 x 222.480 um, 0 shapes in the notch, 6 SRAMs         pass
abstract and models      993 ports on M4 to M7, 40 obstruction rectangles inside the L,   pass
                         6 models read with no warning, every budgeted port with an arc
                         (940 in func, 40 in shift)
constraints and SPEF     12 sessions, 0 warnings, 0 unannotated nets, largest gap 1.8 ps  pass
Gray buses               4 buses, worst delay 137.1 ps, worst spread 47.2 ps              pass
=======================  ===============================================================  ======

The worst slack with each delivered SDC, and the largest gap against the
source constraints once the expected move is taken off:

=====  ======  ============  ===========  ===========
Mode   Corner  Setup (ps)    Hold (ps)    Gap (ps)
=====  ======  ============  ===========  ===========
func   SS      73.5          23.7         1.8
func   TT      200.2         15.7         0.8
func   FF      250.3         11.0         0.7
shift  SS      180.6         25.3         0.6
shift  TT      316.3         16.6         0.4
shift  FF      389.8         9.5          0.2
=====  ======  ============  ===========  ===========

In shift these leave out the 8,896 endpoints behind the clock gates, which
sign-off times.

Each read-back was seen to fail on a bad input in the same run's folder: a
shape added in the notch of the GDS, a missing shift model, a shift model
without the arcs of ``scan_in[3]``, a model SDC taken from another corner, a
``rx_data2`` budget raised by 5 ps in the TT copy (and its model copy), and
the FF SPEF cut at 60% of its length.

Gray buses
----------

Each lane's write pointer crosses into ``core_clk`` as a 5-bit Gray code,
bounded by the lane-to-core ``set_max_delay`` of 600 ps in the SDC's section
CROSSINGS. The report reads that exception and its reason from the source
file, and fails on a bus over a limit or on anything it can't read. It also
searched every two-flop synchronizer of the layout (17, with 44 first stages)
and every flop named for a Gray code (40). Only the four write pointers cross
as Gray buses, and the other synchronizers carry separate levels. Summary of
``rob_rx_gray_buses.rpt`` (``make views`` on the layout of release 1.0,
commit 9fb8d1a), against 600 ps and 60 ps:

================  ======  ========  =========  =================
Bus               Corner  Delay ps  Spread ps  Clocked spread ps
================  ======  ========  =========  =================
u_eb0.write_gray  SS      96.8      6.7        6.6
u_eb0.write_gray  FF      48.9      2.8        2.7
u_eb1.write_gray  SS      96.8      5.1        4.8
u_eb1.write_gray  FF      49.3      2.4        2.5
u_eb2.write_gray  SS      137.1     47.2       47.1
u_eb2.write_gray  FF      67.2      21.2       21.1
u_eb3.write_gray  SS      92.6      2.5        2.4
u_eb3.write_gray  FF      46.9      1.2        1.3
================  ======  ========  =========  =================

The clocked spread also counts the clock skew inside the launching and the
capturing registers.

Open items
==========

* The abstract's SIZE is the bounding box, and the kit has no overlap layer
  to describe the L. The chip's overlap check must follow the obstructions.
* No single SDC serves every corner. Each delivered copy is exact for setup
  and hold at its own corner only, so the chip must time each corner in a
  session of its own with that corner's files (Port budgets).
* In shift the open timer passes no edge through a clock gate whose test
  enable is held at 1, so its read-back leaves the 8,896 endpoints behind the
  gates untimed, with the delivered and the source constraints alike.
  Sign-off times them.
* ``scan_en`` has no arc in the timing models of either mode, because each
  mode holds it by case analysis, so the models cannot time a change of
  ``scan_en`` itself. The model writer leaves out path exceptions given with
  ``-through`` or ``-to``, so a model may be tighter than the block.
* ``s_axi_wdata[6:5]`` reach nothing inside the block, because those bits
  of every register are unused, so the models have no arc for them.
* The pair ``cfg_clk`` and ``core_clk`` was read for hold at FF only. Hold
  between them at SS is bounded only by sign-off's worst hold at SS
  (21.1 ps).
* The SRAMs have typical views and no layout. Timing, power and IR drop that
  rest on them are estimates, and the GDS holds them empty.
* The IR figures take every M9 strap as an ideal source. The chip's drop to
  the straps comes on top.
* Hold has 9.2 ps of margin at sign-off (R04), at FF, and setup 84.2 ps at
  SS. The hold ECO after routing added one buffer at each endpoint that read
  under 11 ps at SS or FF (46 endpoints).
