===========
rob_rx plan
===========

rob_rx is the receive side of one port of a memory-semantic fabric expander.
Requesters spray packets over two links, one per switch plane, so packets
arrive out of order. The block takes the four 64b/66b lanes of the two links
from the PHY, locks and aligns their blocks, frames packets and checks their
CRC, stores each packet by requester and sequence number, and releases the
packets of every requester in sequence order to the memory controller's
request queue. It is one flat ASAP7 block with six SRAM macros, closed at a
core clock of 1.0625 GHz. At EB_DEPTH 10 it places 47,874 standard cells
(record R01).

Port timing and the register map are in the rob_rx interface notes.

Data flow
=========

Each lane is received on its own recovered clock, and everything after the
elastic buffers runs on ``core_clk``. The registers run on ``cfg_clk``.

==========================================  ========  ===============================================
Unit and instances                          Clock     Job
==========================================  ========  ===============================================
``lane_rx``, ``u_lane0..3``                 rx_clkN   gearbox, block lock, marker detect, descrambler
``elastic_buffer``, ``u_eb0..3``            both      EB_DEPTH entries, Gray pointers, core-side skid
``link_deskew``, ``u_deskew0..1``           core_clk  pairs the lanes' blocks into link words
``link_framer``, ``u_framer0..1``           core_clk  packet framing, CRC-32, requester check
``reorder_store``, ``u_store``              core_clk  write registers, group schedule, six macros
``release_scanner``, ``u_store.u_scanner``  core_clk  accept check, bitmaps, heads, round-robin pick
``output_stage``, ``u_out``                 core_clk  credit FIFO to ``out_*``
``link_counters``, ``u_count0..1``          core_clk  drop, accept and marker counters
``cfg_regs``, ``u_regs``                    cfg_clk   AXI4-Lite target
==========================================  ========  ===============================================

Link 0 is lanes 0 (A) and 1 (B), and link 1 is lanes 2 (A) and 3 (B).

Rates
-----

Every rate follows from the lane rate of 53.125 Gb/s. ``rx_clk`` is lane
rate / 64 = 830.078 MHz, and the gearbox gives 32 blocks in every 33 cycles
(804.92 M blocks/s). ``core_clk`` is lane rate / 50 = 1.0625 GHz, so a link
gives 0.758 words per core cycle. A packet is five words, so the two links
bring at most 303 packets per 1,000 core cycles, or 302.7 with markers at the
least spacing of 1,024, above the specification's 300. The release side gives
one packet per cycle, so the store empties three times as fast as it fills.

Clocks and modes
================

==============  ==============  ===========  ===========  ===========
Clock           Source          Nominal      SDC (func)   SDC (shift)
==============  ==============  ===========  ===========  ===========
``core_clk``    chip PLL        941.176 ps   941.176 ps   5.0 ns
``cfg_clk``     core_clk / 2    1882.352 ps  1882.352 ps  5.0 ns
``rx_clk0..3``  PHY, recovered  1204.706 ps  1204.465 ps  5.0 ns
==============  ==============  ===========  ===========  ===========

* ``cfg_clk`` is phase aligned with ``core_clk`` at the pins. The two are
  timed as synchronous clocks with no exception, and no synchronizer sits
  between them. Their trees are built separately and their insertion delays
  matched after the tree.
* The lane clocks are asynchronous to everything, each up to 200 ppm off
  nominal, and are timed at +200 ppm so that every frequency the testbench
  runs is inside the SDC. The two lanes of one link carry the far end's single
  block rate, so only their phase and jitter differ.
* Setup uncertainty is 28 ps on ``core_clk`` and ``cfg_clk`` and 36 ps on the
  lane clocks, and hold uncertainty is 8 ps. We derate 5% at every corner and
  10% on the six macros, whose Liberty is a typical view only, so timing that
  rests on them is an estimate.
* Every crossing between a lane clock and ``core_clk`` has
  ``set_max_delay -ignore_clock_latency`` of 600 ps and ``set_false_path
  -hold``. Each Gray bus must keep its bit-to-bit arrival spread within 60 ps.
* In ``shift`` all six clocks run at 200 MHz on their own ports, taken from
  one shift clock in phase at the pins. ``scan_en`` is free and timed from
  ``core_clk`` with its 1.5 ns budget at the shift period into every scan
  flop and clock gate that it drives, for setup and hold. Its paths into the
  lane domains are timed like those into the core domain, so in shift the
  core to lane bounds start at the ``core_clk`` registers. In ``func``
  ``scan_en`` is held at 0 by case analysis. The flow's own SDC leaves
  ``scan_en`` free too, because a clock gate whose test pin is held at 1
  passes no edge in the flow's timer and repair would then miss the shift
  paths.

Clock trees must keep insertion delay within 350 ps and skew within 80 ps in
each domain, the skew taken over every clock pin of the domain, the SRAM
clock pins of ``core_clk`` included. The tree stage aims the SRAM clock pins
50 ps ahead of the register mean at SS, and the hold stage requires at least
30 ps, with no bound above. Routed, the pins lead by up to 61.1 ps (release
1.0), 73.0 ps (1.2), 69.8 ps (1.3) and 65.9 ps (1.5), so with them
``core_clk`` spans 83.6, 95.2, 92.9 and 80.3 ps at SS, over the 80 ps target
in every release, and within it at TT and FF (record R11). The misses stand
in the pending list of sign-off. The pins are early on purpose, because their
inputs need 55 ps of hold (50 ps derated by 10%) and the early clock replaces
about 1,200 hold buffer chains.

Every pin of every clock path, from the port through the tree's buffers and
gates to the clock pins, is held to 70 ps at every corner by
``set_max_transition -clock_path`` in both modes. We derived the limit at SS
from the 60 ps that sign-off allows at clock pins at TT:

* The tree buffers (LVT BUFx12, BUFx12f and BUFx16f) reach 60 ps at TT with
  76, 78 and 94 fF of load, and at those loads give 87.5, 87.3 and 85.0 ps at
  SS (the kit's Liberty, 40 ps input slew). A slew that the buffer alone sets
  grows 1.42 to 1.46 times from TT to SS.
* The wire's share does not grow, because the kit has one set of extraction
  rules for every corner. On the routed tree of commit 1175d3c the worst tree
  pin read 72.6 ps at SS and 61.3 ps at TT, and the worst clock pin 50.0 and
  42.2 ps, a ratio of 1.18.
* At that ratio 60 ps at TT is 71 ps at SS, so we set 70 ps. A limit of 85 ps,
  which would hold for slews set by the buffers alone, would let a clock pin
  like these read 72 ps at TT.

The trees are built to the limit at SS. The tree builder aims its slew at the
register pins only, so no tree wire may run more than 70 um between two cells.
Without that bound the gated nets of the framers and the store, whose
registers line the channel over 150 um, reached 77 ps once routed. The
clock-slew report reads the slew at every tree pin at each corner and mode
and fails ``make signoff`` where one is over. The timer's own slew check does not apply a
``-clock_path`` limit to the tree pins, so that report is the only judge of it.

Floorplan
=========

Outline and area
----------------

The outline is an L. The PHY's lane controller takes the southwest quarter of
the bounding box, and the lanes enter on the west edge above that notch.
Utilization is counted as macro area plus standard cell area over the area of
the core L, and the outline was sized for 54%.

The four ``fakeram7_256x256`` (33.25 x 84 um) and two ``fakeram_256x64``
(16.72 x 42 um) take 12,576 um2. At RTL freeze (commit 7024687) the outline
was derived from the synthesized netlist of that RTL at EB_DEPTH 10:

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
synthesized standard-cell area         7,039.3 um2
macro area                             12,576.5 um2
L area at 54%                          (7,039.3 + 12,576.5) / 0.54 = 36,325 um2
die bounding box                       223.668 x 222.480 um
notch (southwest, no rows)             111.834 x 111.240 um
die L                                  49,761.7 - 12,440.4 = 37,321 um2
core L (rows, inside the die edge)     36,362.2 um2, utilization 53.9%
die corners (um)                       (111.834, 0) (111.834, 111.240) (0, 111.240)
                                       (0, 222.480) (223.668, 222.480) (223.668, 0)
channel between the macro columns      18.252 um
east strip beside the right column     24.922 um
=====================================  ==========================================

The box at the planned aspect (224 : 232) was too short for a macro column
(two line macros, a header macro, their 2 um halos and four rows between each
pair), so it was made as tall as the column needs and its width solved for the
same core area. The notch is half the box in each direction, and the core is
the die less a margin of four rows.

The channel holds the store's own logic (write registers, group muxes, accept
check and scanner) and five BUFx2 on every macro input for their hold. The
store's logic is estimated as its registers' area times the design's ratio of
cell area to register area (1,247.9 um2). At 54% of the channel's rows, with a
2 um halo on each side, that gave 18.252 um.

These figures are fixed. The floorplan stage takes the die and notch corners,
the channel and the macro places as given and places every pin from the
outline (Pins), so a resynthesis or an ECO moves nothing in the abstract. The
stage reports the utilization of the netlist it reads against the 54%, and
stops with an error when the netlist no longer fits:

* Utilization over the L above 57%. From the synthesized netlist to the
  routed layout of commit 1175d3c the cell area grew 1.334 times (7,039.3 to
  9,387.9 um2, with scan flops, port buffers, the trees and repair). Global
  placement packs cells to 65%, so at that growth the routed cells, the taps
  (151.5 um2) and the macros fill 65% of the L from (0.65 x 36,362.2 - 151.5
  - 12,576.5) / 1.334 = 8,177 um2 of synthesized cells, which is 57.1% at the
  floorplan.
* Channel fill above 65%. The channel's estimate already holds the hold
  buffers, so it may grow to the placement density before the store's logic
  is pushed onto the rows beside the macros. The frozen netlist fills 53.8%.

The layout check (``make check-layout``) holds the die corners, the margin,
the macro places and orientations and the 57% ceiling.

Placement
---------

::

   +---------------------------+--------------------------------+
   | lane 0 | EB  | framers,   | A0 256x256 |     | B0 256x256 |F|
   | lane 1 | rd, | registers  |------------| ch- |------------|I|
   | lane 2 | de- |            | H0 256x64  | an- | H1 256x64  |F|
   | lane 3 | skew|            |------------| nel |------------|O|
   +---------------------------+ A1 256x256 |     | B1 256x256 | |
   |      notch (PHY)          |            |     |            | |
   +---------------------------+--------------------------------+

* Each lane is a horizontal band in the northwest quarter, lane 0 at the top,
  with its elastic buffer, synchronizers and the link's deskew on the east
  side of the band, so the Gray buses and buffer reads cross a few microns.
  The framers, counters and registers fill the rest of the quarter.
* The east half holds the store in two macro columns whose pin edges face a
  vertical channel. The fakeram pins are on the west edge of each macro, so
  the left column is mirrored and no macro is rotated by 90 degrees. Group 0
  line macros (A0, B0) sit at the top, group 1 (A1, B1) at the bottom, and
  the header macros (H0, H1) in the middle.
* The channel holds the write registers and muxes, the accept check and the
  scanner, and no register on the read data. The write buses reach the
  channel over the left column, and the read bus leaves over the right column
  to the output FIFO along the east edge.

Pins
----

Every pin has a fixed place, computed from the outline and the pin's place in
the order of its group, so the abstract does not change with the netlist.
Along an edge the pins take two layers of one direction in turn, which halves
the pin density on each layer for the top's router and for the rows behind
the edge.

=====  ===================================================  =====  ======  ================
Edge   Ports                                                Count  Layers  Span (um)
=====  ===================================================  =====  ======  ================
west   ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN``             264    M4, M6  113.24 to 220.48
north  ``scan_*``, ``s_axi_*``, ``cfg_*``, ``core_rst_n``   150    M5, M7  2.00 to 111.83
north  ``core_clk``                                         1      M7      at 155.29
east   ``out_data``, ``out_valid``, ``out_ready``           578    M4, M6  31.24 to 191.24
=====  ===================================================  =====  ======  ================

* West. The lanes face the PHY, which abuts the block there. Above the notch,
  with 2 um left free at each corner, the edge is cut into four bands of
  26.81 um, lane 0 at the top. From the top of its band each lane has
  ``rx_dataN[0]`` to ``[31]``, ``rx_clkN``, ``rx_rst_nN`` and ``rx_dataN[32]``
  to ``[63]``, one pin every 0.406 um, so the clock is in the middle of its
  data pins.
* North. From west to east: ``scan_in``, ``scan_out``, ``scan_en``, the AXI
  write channels, ``cfg_clk`` and ``cfg_rst_n``, the AXI read channels and
  ``core_rst_n``, one pin every 0.732 um over the northwest quarter, where
  the registers are.
* ``core_clk`` enters over the middle of the channel, close to the centre of
  its 8,270 registers. From the northwest quarter its root wire ran about
  120 um, and that wire alone put 74 ps on the first tree buffer at every
  corner, over the clock-path limit.
* East. The output bus goes to the memory controller across the die. Its
  pins lie over 160 um centred at mid height, ``out_data[0]`` at the bottom
  and the handshake between bits 287 and 288, one pin every 0.277 um and
  every 0.554 um on one layer. That is 11.5 M4 or 8.6 M6 tracks a pin on each
  layer, against 3 M4 tracks when the bus stood on M4 alone over 83 um.

M6 and M7 can take pins. Their tracks have a pitch of 0.064 um and the
least width is 0.032 um, so a pin of 0.032 x 0.070 um meets the least area
of 0.0021875 um2 (M4 and M5 pins are 0.024 x 0.084 um). The power grid uses
M1, M2, M8 and M9 only, and its via stacks stand on the rails inside the
rows, at least 1.08 um from the die edge, so no grid shape comes near a pin.

The layout check holds each edge's two layers, taken in turn, the lane
bands, the north row and the east span.

Power
-----

The grid has M1 and M2 rails and straps on M8 and M9, with stacked vias down
to the rails and to the macros' M4 power pins. Signals route on M1 to M7.
Static IR drop must stay within 3% on each rail, with 4 mW for each 256x256
macro and 1.5 mW for each 256x64 macro. Flops and clock buffers are LVT, logic
is LVT and RVT, and SLVT comes only from repair, within 35% of instances.

Power recovery (release 1.2)
----------------------------

Release 1.2 must draw at most 59.0 mW on the workload run (func, TT, the whole
run) and hold at most 9,000 um2 of standard cells, on release 1.1's outline,
pins and macro places. Release 1.1 reads 61.70 mW and 9,531.8 um2 (record
R07, Baseline). The SRAM allowance of 19 mW is fixed, so the cut of 2.70 mW
must come from the other 42.70 mW: 18.82 mW of SRAM Liberty power and 23.88 mW
of standard cells. The area must lose 532 um2. We recover at the causes that
R07's baseline shows, in this order.

* SRAM clock gates. Each macro's Liberty charges 1.345 pJ on each rising and
  each falling clock edge, whatever ``ce`` is, which makes 2.86 mW a macro and
  17.15 mW for the six on the free-running ``core_clk``. In release 1.1's
  workload run (R07, Baseline) each group holds ``ce`` high in 26.5% of
  cycles and reads in 13.3%. Each wrapper gets a ``clock_gate`` that opens in
  a cycle with an access and in the cycle after a read. Every edge that the
  gate removes has ``ce`` low and follows an edge without a read, and such an
  edge changes nothing in the macro, so the macro's outputs are those of the
  ungated macro in every cycle. The one exception is a macro that powers up
  showing a finished read with no read pending: it keeps showing it until its
  first access, in cycles in which nothing captures it. ``read_pending`` has
  no reset, so that a read in the first cycle of a reset still gets its
  closing edge. ``make sram-gate-proof`` proves both wrappers against the
  macro model on a free clock, and fails if the register is held at 0 or the
  gate follows ``ce`` alone. The macro then sees at most 39.8% of the
  edges. Estimated gain 10.3 mW at least, for six gates, six flops and six OR
  gates (about 3 um2 and under 0.05 mW).
* Scan chains along the tree. 7,513 of the 10,288 hold buffers (602.6 um2,
  0.26 mW) sit on scan links. Every failing link joins flops on two leaf
  buffers, and the 5% derate on the unshared clock path costs more than
  the nominal skew. On one leaf buffer no link would fail, with at least
  13.3 ps of slack before margin. The clock tree stage therefore stitches the
  chains again once the tree is built, leaf net by leaf net, so that only the
  link from one leaf to the next can need a buffer. Estimated gain 500 um2 and
  0.2 mW, with about one buffer left for each of some 650 leaf nets.
* Hold repair at the margin that routing moves. Release 1.1 repaired hold at
  10 ps of margin at the tree, again at global route (1,346 buffers, whose
  cause R07 does not split), and at 11 ps on the routed database. Hold is now
  repaired at the tree without a margin, not at global route, and once on the
  routed and extracted database to 8 ps. Of the 1,335 endpoints off the scan
  links, about 1,150 fail at 8 ps against all at 10 ps. Estimated gain 30 um2.

The three steps add to about 527 um2 against the 532 um2 needed, so the area
target rests on the chain step doing as estimated or better, and R07 records
what each attempt measured.

Each macro's clock chain runs from a tap of the core tree through a driver at
the tap, the long wire, the gate beside the macro and the buffer that drives
the macro's pin, which the tree stage aims 50 ps ahead of the core registers'
mean at SS as before. On release 1.2's layout the six pins lead by 47.0 to
73.0 ps at SS, and ``core_clk`` spans 95.2 ps with them (Clocks). The gate stands beside the macro so that its enable, ``ce`` or
a register a few gates from the scanner's and write registers, has a short
wire. Its clock pin is then about 145 ps ahead of the registers at SS, and
with the gate's 80 ps of setup the enable has about 690 ps from its launching
register. Release 1.2's layout leaves it 108 ps or more (record R07). The hold stage fails a layout on which any macro's clock pin is
less than 30 ps ahead of the core registers' mean at SS, since the macros'
55 ps of input hold rests on that lead.

Hold is repaired to 8 ps of slack on the flow's extraction, on top of the
8 ps of hold uncertainty in the constraints. Releases 1.0 and 1.1 aimed at
11 ps. R07 gives the slack that sign-off reads against the flow's.

Candidates that we leave:

* A Vt swap by slack. Leakage is 0.89 mW in all, so it could save a few
  tenths of a mW and costs a timing run at every corner.
* Clock gating of more register groups. The lanes' 1,648 ungated registers
  take 2.94 mW and load every block, so a gate would seldom close.
* Smaller leaf buffers and a shorter core tree. The tree takes 3.8 mW. With
  the SRAM gates the target is met without it, and each tree change moves
  every hold and port figure.

Speed grade 58G (release 1.3)
-----------------------------

A chip of the same family runs its lanes at 58.0 Gb/s and places the block on
release 1.2's outline, pins and macro places. Every clock keeps its relation
to the lane rate, so each period is 53.125/58 of release 1.2's. The port
budgets are the chip's wires and the PHY's timing and stay as they are in ps.
Scan shift stays at 200 MHz.

==============  ===========  ===========  ==================================
Clock           Nominal      SDC (func)   Source
==============  ===========  ===========  ==================================
``core_clk``    862.069 ps   862.068 ps   lane rate / 50
``cfg_clk``     1724.138 ps  1724.136 ps  ``core_clk`` / 2, phase aligned
``rx_clk0..3``  1103.448 ps  1103.227 ps  lane rate / 64, timed at +200 ppm
==============  ===========  ===========  ==================================

The mode file ``func_58g.sdc`` sets the grade and the shared constraints take
its periods. The grade must draw at most 59.0 mW on the workload run, with the
SRAM allowance scaled to 4.4 and 1.65 mW a macro, hold at most 9,500 um2 of
standard cells with the spares, and keep release 1.2's 14 exceptions with at
most 5,900 endpoints under them.

Release 1.2's routed layout, timed by sign-off at the grade's clocks (record
R08, Baseline), misses setup on three endpoints and nothing else:

* ``core_clk``, -17.0 ps on two endpoints. The framers' accept logic reaches
  the enable of the store's write gates through 13 levels, and the gate's
  clock pin stands 204 ps ahead of the launching register, at the head of its
  gated branch. It was already release 1.2's worst path (+62.1 ps).
* ``rx_clk3``, -8.6 ps on one endpoint, the lane's block check (31 levels
  from ``raw_block`` to ``group_errors``). Its layout was sized for 1204 ps.
* The outputs meet with 28.1 ps to spare, and ``out_ready`` with 48.7 ps.
  The output stage's head select launches from ``read_slot`` and drives the
  east pins through long wires.

The flow's own timing of that layout reads ``core_clk`` 17 ps and the lanes
14 ps worse, and the outputs 43 ps worse, since the router's timer places
the port budgets' reference register differently. In release 1.2's flow
mode ``scan_en`` is timed at the functional period, and a tree stage of the
grade in that mode starts at -151.0 ps on 3,306 scan enable pins (record
R08), a bound that sign-off never applies.
Every other class has margin: the register ports 380 ps and more and the
lane ports 450 ps.

No class needs a new pipeline stage. We fix each at its cause:

* Layout at the grade's clocks. Placement, the tree and repair aim at the
  grade's periods, so the lane check and the accept path are sized for them.
  The stages are release 1.2's with the changes below. Estimated gain: the
  three failing endpoints, since each missed by less than its clock's
  shortening (79 ps on ``core_clk``, 101 ps on the lanes).
* ``scan_en`` timed as in shift. The grade's flow mode gives ``scan_en`` the
  shift mode's 1.5 ns input delay and a 5 ns bound, since it changes only in
  shift and its pins are sampled at the shift period. Hold is timed as
  before, so repair still sees the shift paths' hold. Estimated gain: the tree
  stage no longer repairs 3,306 endpoints for a bound that sign-off does not
  apply, about 670 fewer instances after the tree and the lanes' margin
  kept.
* Hold buffers at the pin they drive. The hold stage placed a buffer at its
  load's origin, which for a macro lies at the far corner of its pin edge, so
  the buffer drove the edge's wire. On a first trial layout this cost an SRAM
  write data path 36 ps of setup. Estimated gain: that loss, on every macro
  input that takes a hold buffer.
* Hold margin from the gap between the flow and sign-off. Over the 10,205
  endpoints of release 1.2 under 20 ps in either view, sign-off read an
  endpoint at most 3.66 ps worse than the hold stage, and the 99th
  percentile of that gap is 1.55 ps (record R08). Release 1.2's stage aimed
  at 8 ps and sign-off read 6.8 ps. Sign-off needs no more than 0 ps, and
  8 ps at sign-off is our own margin. The grade's hold stage aims at 10 ps,
  so that sign-off should read 8 ps on all but about one endpoint in a
  hundred and no endpoint under 6.3 ps. Estimated cost: about 270 more hold buffers
  (20 um2), from a trial of the stage at both margins.

The skew tolerance (Elastic buffer, Skew tolerance) shrinks with the block
time. At the grade T_rx is 1.103227 ns, 6 T_core 5.172 ns and T_block
1.137703 ns, so six blocks are safe for dd up to 1.688 ns, and five at the
1.84 ns allowed before. The crossing bound of 600 ps keeps each write
pointer's data path short, and the Gray bus report reads 46 to 97 ps on the
grade's layout, so dd stays well under 1.688 ns and the tolerance stays six
blocks. With dd under 0.60 ns the derivation now promises six blocks, not
seven.

Setup repair at the tree sizes cells on paths that meet as well as on those
that fail. The router's option that limits it to failing paths left the tree
stage at -62.0 ps on the outputs (record R08), so the grade keeps the full
repair, and R08 shows its cells by stage beside release 1.2's.

Candidates that we leave:

* A pipeline stage in the accept path or a registered output stage. Either
  adds a core cycle to the release latency, and the layout meets without it.
* Useful skew on the store's write gates. A later clock at the gate would
  delay every write register behind it.
* The release scanner's one-cycle loop is not touched, since it must release
  one packet in every core cycle.

The grade's layout carries spare cells, so that a later fix can be made in
the metal layers alone. We place about 1% of the synthesized cells as spares:
release 1.2's netlist has 42,985 cells, so 23 groups of 19 cells (437 cells,
53.3 um2), stated apart within the cell area target.

==========================  =========  ========================================
Cell                        Per group  Use
==========================  =========  ========================================
``TIELOx1`` (RVT)           1          ties every input of the group
``INVx1``                   2          inversion, or a mux with ``AO22x1``
``BUFx2``                   1          buffering and delay
``NAND2x1``, ``NOR2x1``     1 each
``AND2x2``, ``OR2x2``       1 each
``AND3x1``, ``AO32x1``      1 each     the kinds that release 1.1's fix used most
``AOI21x1``, ``OAI21x1``    1 each
``AOI22x1``, ``OAI22x1``    1 each
``AO22x1``                  1          a two-input mux with an inverter
``XOR2x2``, ``XNOR2x2``     1 each
``DFFHQNx1`` (LVT)          2          a register for a fix
==========================  =========  ========================================

The gates are RVT like the logic. The kit has no mux cell. The flops are
``DFFHQNx1`` and not scan flops, because the scan stitch takes every scan flop
into a chain, so a fix that uses one adds a register outside the chains, which
must be settled with that fix.

* Places. The core is cut into 6 by 6 tiles of about 37 um. Each tile whose
  rows fill at least 10% of it gets a group at the centre of its row area,
  and the 13 tiles under the notch or the macros get none. Every standard cell
  must lie within 30 um of a group's centre and every spare within 5 um of
  it, so that each cell has every kind within 35 um. On release 1.2's
  placement the largest distance is 27.5 um.
* Connections. Every input, the flops' D and clock included, is tied to the
  group's ``TIELOx1``, and every output is left open. The tied clocks keep the
  flops off every tree.
* Holding. The gates and the tie nets are marked don't-touch, so that repair
  neither sizes nor buffers them. The flops are left unmarked, since the tree
  builder stops on a marked flop, and repair may not use their cell.
* Placing. The spares are legalized with every other cell locked, and the
  stage fails if another cell moves or either distance is exceeded. The
  spares are then fixed in place for the later stages.
* Names. Every spare's name starts with ``spare_``. The grade's layout, scan
  and instance checks count the spares apart (count, kinds, tied inputs,
  unloaded outputs, distance) and hold every other cell to the rules of the
  earlier releases.

Release 1.4 metal ECO
---------------------

The chip's firmware polls LANE_STATUS and can miss a lock loss that ends
between two polls. Release 1.4 adds a sticky LOCK_LOST bit per lane in
OVERFLOW[11:8] (rob_rx interface, Status). The grade keeps its base layers,
so the bits are built from release 1.3's spare cells on its routed layout,
and only metal and via layers change. Release 1.2 has no spares and stays as
it is.

In the RTL each bit is one register in ``cfg_regs``::

  lock_lost <= cfg_reset ? 0 : (lock_lost & ~clear) | ~lane_locked_sync

with ``clear`` the write data bits 11:8 of a write to 0x00C under
``s_axi_wstrb[1]``, and the read mux gives ``{lock_lost, 4'd0,
overflow_flags}`` at 0x00C. The reset is synchronous, as for every other
register of the module, so the spare flops, which have no reset pin, take it
through their D logic.

Signals taken from the design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's netlist is flat, so the terms of the change were found by
simulating its cones with random register values and comparing each net with
the RTL's term. The address registers were drawn near 0x00C (four in ten
exactly 0x00C, four in ten one bit away), since a uniform draw meets a
twelve-bit decode once in 4,096 vectors. The equivalence check of sign-off
proves the result.

=======================  =================  ==========================================  ======
Term                     Net (driver)       Function                                    Layers
=======================  =================  ==========================================  ======
write to OVERFLOW        ``_22373_`` AND5   ``write_now & write_addr == 0x00C``         M2-M4
strobe 1                 ``_22366_`` INV    ``write_strobe[1]``                         M2-M3
read data, live          ``_22321_`` AND2   ``state == READ_DATA & ~cfg_reset``         M2-M4
read of 0x00C, inverted  ``_22499_`` NAND2  ``~(read_addr == 0x00C)``                   M2-M5
cfg reset, inverted      ``_17482_`` INV    ``~cfg_reset``, first net after the         M2-M4
                                            synchronizer's own net
lock, inverted           stage 2 QN         ``~lane_locked_sync[i]``                    M2-M4
write data               ``write_data`` QN  bit 9 and 10 inverted; bits 8 and 11 from   M2-M4
                         or its inverter    the inverters behind the flops
old read data            ``rdata`` D nets   the read mux of bits 8 to 11, 0 at 0x00C    M2-M4
=======================  =================  ==========================================  ======

The read of 0x00C is decoded only in ``_22499_`` and its two inputs, all of
which have wire on M5, so the change cannot stay below M5 unless it decodes
the twelve address bits again. The reset is taken from the first net of the
reset's tree, which drives 17 logic inputs and the next inverter. The tree's
later nets carry wire on M5 to M7, which the router would lay anew, and
release 1.1 showed that the synchronizer's own net must not be loaded.

Logic as the spares build it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group holds one gate of each kind and two flops, so each group serves two
lanes in two styles. Style A keeps the flag in the flop (QN is its inverse),
style B keeps the inverse (QN is the flag). Group g19 (56, 203 um) takes
lanes 0 (A) and 1 (B), and group g20 (92, 204 um) lanes 3 (A) and 2 (B).
These are the groups nearest the register target's area, which spans
x = 47 to 90 um and y = 179 to 221 um. Group g20 lies 2 um east of it.

==========  ==========================================================  ==========================
Spare       Function                                                    Per group
==========  ==========================================================  ==========================
INVx1 (1)   ``hit = ~_22499_``                                          read of 0x00C
AND3x1      ``select = _22321_ & hit & hit``                            read select
OAI22x1     ``select_n = ~((hit | hit) & (_22321_ | _22321_))``         read select, inverted
AND2x2      ``clear = _22373_ & _22366_``                               clear strobe
NAND2x1     ``clear_n = ~(_22373_ & _22366_)``                          clear strobe, inverted
AOI21x1     ``kept = ~((clear & data) | flag_n)``                       A: flag and no clear
AO22x1      ``next = (reset_n & lock_n) | (reset_n & kept)``            A: flop input
DFFHQNx1    ``flag_n = ~flag``                                          A: the flag
NOR2x1      ``read = ~(flag_n | select_n)``                             A: flag at 0x00C
OR2x2       ``rdata = old | read``                                      A: read data bit
AO32x1      ``kept = (flag & clear_n & clear_n) | (flag & data_n)``     B: flag and no clear
OAI21x1     ``next_n = ~((lock_n | kept) & reset_n)``                   B: flop input
DFFHQNx1    ``flag = ~next_n`` delayed                                  B: the flag
AOI22x1     ``rdata_n = ~((flag & select) | old)``                      B: read data bit, inverted
INVx1 (0)   ``rdata = ~rdata_n``                                        B: read data bit
==========  ==========================================================  ==========================

The read data gate of lanes 2 and 3 sits in g19 instead, beside the read data
flops (x = 60 to 65 um, y = 191 to 193 um), since the old read data is a path
of one core period from the counters and CONTEXT. There the group's XOR2x2
and XNOR2x2 serve as the OR of the old read data and the flag term, which are
never 1 together: at a live read of 0x00C the old read data bits 11:8 are 0.

==============  ===================================================  ======================
Spare           Function                                             Lane
==============  ===================================================  ======================
NOR2x1 (g20)    ``read = ~(flag_n | select_n)``                      3 (A)
XOR2x2 (g19)    ``rdata = old ^ read``                               3, in place of OR2x2
AOI22x1 (g20)   ``read_n = ~((flag & select) | (flag & select))``    2 (B)
XNOR2x2 (g19)   ``rdata = ~(old ^ read_n)``                          2, in place of INVx1
==============  ===================================================  ======================

Group g19 so uses 17 of its 19 cells and leaves BUFx2 and its tie cell.
Group g20 uses 13 for the flags and its BUFx2 for a hold fix (Clock, reset
and scan), and leaves OR2x2, INVx1 (0), XOR2x2, XNOR2x2 and its tie cell. The
other 21 groups stay as they are, so 406 spares are left.

Nets broken and made
~~~~~~~~~~~~~~~~~~~~

The stage rewires 118 pins on 53 nets:

* 31 new nets.
* 15 nets of release 1.3 that gain inputs: the five signals above, the four
  lock nets, four write data nets and two ``cfg_clk`` leaves. Each keeps its
  wires, and the router adds a branch on M2 to M4, except ``_22499_``, whose
  M5 wire takes it anew below M5.
* The four old read data nets lose the flop's D pin, which the new gate
  drives, and gain the gate's input. They are routed anew, as is the old D
  net of ``ar_ready``, which now feeds the hold buffer.
* The tie nets of g19 and g20 lose the used pins and are routed anew.

Each net's new delay was estimated after review from the kit's slow-corner
Liberty slopes and the platform's wire values, with its worst path class.
Only the old read data nets lie on a path of one core period: the counters
and CONTEXT reach ``s_axi_rdata`` from ``core_clk`` in 862 ps at the grade.

=====================  ===========================  ==========  =============  ==============================
Net                    Added load                   Added wire  Path class     Estimated delay added at SS
=====================  ===========================  ==========  =============  ==============================
``_22373_``            4 inputs (2 groups)          70 um       cfg to cfg     60 to 80 ps, of 1,724 ps
``_22366_``            4 inputs                     70 um       cfg to cfg     55 to 100 ps
``_22321_``            6 inputs                     70 um       cfg to cfg     about 60 ps
``_22499_``            2 inputs, laid anew          50 um       cfg to cfg     about 40 ps
``_17482_``            6 inputs                     70 um       cfg to cfg     about 35 ps
lock nets (4)          1 input each                 25-40 um    cfg to cfg     30 to 45 ps
write data (4)         1 input each                 20-40 um    cfg to cfg     20 to 40 ps
``cfg_clk`` leaves     2 clock pins each            20 um       clock          1 ps of latency
old read data (4)      1 (style A) or 2 (style B)   25-70 um    core to cfg    80 to 250 ps, of 862 ps
                       gate inputs for the D pin
=====================  ===========================  ==========  =============  ==============================

The read mux of bits 11:8 is shared with the counters and CONTEXT, so its
worst path, which release 1.3 meets with about 177 ps in the flow's timing,
pays for the detour to the group and back and one or two gates, the worst on
lanes 2 and 3, whose group lies 32 um from the read data flops. The upper
estimate would miss by up to 70 ps. No spare group is closer, and the read
gates of both styles take the group's only gates of their kinds, so a miss
would be won back only by moving a lane's read gates to another group. The
ECO's stage is therefore timed as a whole before the plan's choice stands. In shift mode the change's paths are all inside ``cfg_clk`` and no new
register joins a chain. The reset net ``_17482_`` also reaches
``s_axi_rvalid`` through its reset mask, so that port's bound in both modes
pays for the reset net's added load.

New paths
~~~~~~~~~

======================================  ========================  =====================
Path                                    Setup at SS (cfg_clk)     Hold at FF
======================================  ========================  =====================
lock synchronizer to the flag           above 1,400 ps            about 20 ps
write data, strobe and decode to flag   above 1,200 ps            above 40 ps
flag to ``s_axi_rdata[11:8]``           above 1,400 ps            about 25 ps
reset to the flag                       above 1,300 ps            above 30 ps
======================================  ========================  =====================

Each endpoint of the change must read at least 8 ps of hold at sign-off. It
is judged on sign-off's timer, since the flow read hold up to 3.66 ps kinder
than sign-off on release 1.2 (record R08). No
buffer can be added, so a miss would be won back only by another spare kind
or another group. No timing exception is added.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

* The flops of g19 hang on ``clknet_leaf_2_cfg_clk`` (32 sinks, its buffer
  17 um away) and those of g20 on ``clknet_leaf_5_cfg_clk`` (27 sinks, 16 um
  away). Both leaves have wire on M4 and below only. The added 20 um and two
  clock pins add about 1 ps to each leaf, and the new sinks sit within 10 ps
  of the leaves' other sinks.
* Both leaves clock AXI capture registers, and the input budgets' reference
  register stands on leaf 2, so a later leaf costs those registers hold from
  the ports. On leaf 5, ``ar_ready`` loses 2.4 ps and would read 7.6 ps at
  FF, under the grade's worst of 7.7 ps. g20's spare BUFx2 goes in front of
  its D pin, on the path from ``s_axi_arvalid``, which has over 600 ps of
  setup to spare. Hanging g20's flops on leaf 2 as well cost
  ``s_axi_wstrb[1]`` 2.8 ps instead (record R09).
* The cfg reset reaches the flags through their D logic from ``_17482_``, one
  inverter after the synchronizer, so a cfg reset clears a flag at the first
  ``cfg_clk`` edge while it is held, which the 16 ns minimum reset covers.
* The four flops stay outside the scan chains. The spares hold no mux, and a
  mux built from AO22x1 and INVx1 would take the gates that the logic needs.
  The flags are so neither set nor read by shift. Their update gates are
  lost to the stuck-at scan test, and the read gates are observed at
  ``s_axi_rdata[11:8]`` only with a known flag, so we count them as lost
  too: the 111 pins of the 30 spares that build the flags, or 222 stuck-at
  faults. The spare buffer in front of ``ar_ready`` is on a scanned path. The chains and their length are release 1.3's, and the shift
  test runs on the ECO's netlist.

Layers and masks
~~~~~~~~~~~~~~~~

New wire lies on M2 to M4, since M3 and M4 cross the 36 um between the groups
and the registers with room to spare and M5 and above carry the long nets of
the core. Each new pin takes a VIA12, whose enclosure is drawn on M1, and
``_22499_``'s new route drops one VIA45. The ECO therefore changes M1, V1,
M2, V2, M3, V3, M4, V4 and M5, nine masks, and keeps M6 to M9, V5 to V8 and
every base layer. Without ``_22499_`` it would change seven.

The stage holds every other net's wires as special wiring in a scratch
session, routes the change's nets there, and splices their wiring into
release 1.3's DEF, so no other net can move. No cell is added, removed,
moved or resized, and the fill stays as it is.

Checks
~~~~~~

* The bench patch checks the bits in the resets and overflow runs, and fails
  on release 1.3's RTL with its own LOCK_LOST lines.
* Mutants of the change (eco/metal/mutants) run against those runs.
* Sign-off compares the layout with release 1.3's by its frozen table, and
  proves the ECO's netlist equal to the resynthesized RTL.
* Every own check of release 1.3 runs on the ECO's layout. The layout check
  counts used spares apart and holds the unused ones to release 1.3's rules.

Derivative with 256x128 macros (release 1.5)
--------------------------------------------

A chip of the family takes the block in release 1.2's place on the die, and
its memory list holds no macro wider than 128 bits. The derivative
``rob_rx_m128`` keeps release 1.4's function, LOCK_LOST bits included, at
release 1.2's clocks, ports and outline, and carries spare cells as the 58G
grade does. Each group's 512-bit line is held in four ``fakeram_256x128``
(16.72 x 84 um) instead of two ``fakeram7_256x256``, and its headers in one
``fakeram_256x64`` as before, so the store has ten macros.

Memory wrapper
~~~~~~~~~~~~~~

The only RTL change is the line wrapper ``sram_256x256``, patched after
release 1.4's three patches. It keeps its ports, and so the store's logic,
the scanner and the output stage keep their cycles. Inside, ``u_ram0`` holds
bits 127:0 and ``u_ram1`` bits 255:128, both on the wrapper's ``ce``, ``we``
and address.

Each macro has a clock gate of its own (``u_gate0``, ``u_gate1``), opened as
in release 1.2 in a cycle with an access and in the cycle after a read, and
both gates share the wrapper's ``read_pending`` flop. We chose a gate per
macro over one gate for a pair because the tree stage of releases 1.2 and 1.3
places each gate beside its macro's clock pin and feeds it from a tap of its
own, and that stage then serves the derivative unchanged. The four extra
gates and taps cost about 4 um2 and, by release 1.2's power file, under
0.1 mW, since a tap's driver switches every cycle over a wire of up to 90 um.
Every macro of a group is clocked in the same cycles either way, so the
choice does not change the macros' own power.

=============================  ===================  ======  =========  ======
Macro                          Bits                 Column  Row        Orient
=============================  ===================  ======  =========  ======
``g0_line_lo.u_ram0``          line 127:0           1       top        MY
``g0_line_lo.u_ram1``          line 255:128         2       top        R0
``g0_line_hi.u_ram0``          line 383:256         3       top        MY
``g0_line_hi.u_ram1``          line 511:384         4       top        R0
``g0_header.u_ram``            header 63:0          2       middle     R0
``g1_header.u_ram``            header 63:0          3       middle     MY
``g1_line_lo.u_ram0``, ...     as group 0           1 to 4  bottom     as top
=============================  ===================  ======  =========  ======

Floorplan
~~~~~~~~~

Every fakeram pin is on the macro's west edge, on M4, so a pin edge must face
rows, and M4 is horizontal, so a macro turned by 90 degrees would put its pins
on an edge that M4 cannot leave. The east half is 109.674 um wide inside the
margin and 220.32 um tall, and the macros take 12,640 um2 of it against
release 1.2's 12,576 um2. We weighed these arrangements:

* Four columns in two facing pairs (chosen). Columns 1 and 2 face across the
  low channel, columns 3 and 4 across the high channel, and a strip remains
  at the east edge. Each channel takes one 256-bit half of both groups. A
  channel faces half the pins that release 1.2's channel faced, on the same
  length of edge.
* Two pairs back to back, pins facing outwards. The western column's pins
  would face the notch on the bottom row, where there are no rows.
* Release 1.2's two columns with two 256x128 macros stacked in each place.
  Four line macros are 336 um tall, over the core's 220.32 um.
* Line macros in the northwest quarter. The lanes, elastic buffers and
  framers fill that quarter, and the write and read buses would cross the
  whole block.

The pairs' channels are 12.096 and 14.904 um. The power grid has M9 straps
1.2 um wide, VDD and VSS in turn every 5.4 um, and a channel's rows must hold
one whole strap of each, or the rails there are cut off. A first floorplan
with two channels of 12.096 um had no VSS strap in the high channel, and the
grid stage stopped on the cut-off rails. With 12.096 and 14.904 um the low
channel holds the straps at 133.38 and 138.78 um and the high channel those at
181.98 and 187.38 um, and the east strip is 15.794 um (release 1.2: one
channel of 18.252 um and a strip of 24.922 um).

The headers stand in the middle of the inner columns, each facing its
channel, so that the middle of column 1 stays open for the write buses from
the framers into the low channel, and the middle of column 4 for the read
buses from the high channel to the output stage. Between the channels the
inner columns and the headers form a wall 33.44 um wide with two bands of
1.16 um of rows, so the high half's write bus and the low half's read bus
(576 bits each) cross it on M5 to M7, at most 37.4 um without a buffer. On
the trial 118 of the 133 global-route spots over 100 % lay over that wall,
and none overflowed. The east strip holds about 1,060 um2 of the output
stage on 3,039 um2 of rows, and the rest of that stage stands in the middle
of column 4 and in the high channel. ``core_clk`` keeps release 1.2's pin at
155.28 um, which now lies over the inner columns.

==============================  ==================  =====================
Item                            Release 1.2         Derivative
==============================  ==================  =====================
macros                          12,576.5 um2 (6)    12,640.3 um2 (10)
synthesized cells               7,047.8 um2         7,055.6 um2
utilization over the L          54.0 %              54.2 %
channels                        18.252 um           12.096 and 14.904 um
channel fill (ceiling 65 %)     54.0 %              47.9 % low, 35.6 % high
east strip                      24.922 um           15.794 um
halo                            2 um                2 um
==============================  ==================  =====================

The channel fill is the floorplan stage's estimate: half of the store's logic
and five BUFx2 on each input of the macros that face the channel (631 a
channel), over that channel's rows. Each channel is held to the 65 % ceiling
on its own. The synthesized figures are those of the derivative's netlist
(43,149 cells).

Clocks
~~~~~~

The tree stage is release 1.3's. The gates come off the clock before the tree
is built, and each is then hung on the latest ungated ``core_clk`` buffer
within 90 um that puts its macro's clock pin about 50 ps ahead of the core
registers' mean arrival at SS. The early clock covers the macros' 55 ps of
input hold (their 50 ps under the 10 % macro derate) in place of hold
buffers, and gives the read path the same time back. With ten macros spread
over four columns the taps are farther apart than release 1.2's six. The
hold stage requires a lead of 30 ps at SS on every macro.

Skew is taken over every clock pin of a domain, the macro clock pins
included. The hold stage keeps each macro at least 30 ps ahead of the core
mean at SS, and nothing bounds the lead from above. On the layout the ten
pins lead by 43.5 to 65.9 ps at SS, and ``core_clk`` spans 80.3 ps with them
(29.1 ps over the registers alone), 0.3 ps over the target at SS and within
it at TT and FF. Two layouts that padded the macro clocks back from 5 ps
beyond their aim in place of 10 ps left a macro 28.7 and 14.2 ps ahead, under
the 30 ps floor, so the layout stands and the miss is listed (record R11).

The two gates of a line half hang on the taps that each one's macro pin
chooses, so the two macros of ``g0_line_lo`` lead by 35.2 and 57.0 ps although
their gates stand 3.2 um apart. One tap for both gates would narrow the spread
but needs a change to release 1.3's tree stage, which we keep.

A trial of this floorplan through every stage (the flow's own timing, with
the macro derate on all three masters) gave:

============  ============  ===============  ===============  =========
Domain        Sinks         Insertion, SS    Skew, SS / FF    Limit
============  ============  ===============  ===============  =========
core_clk      8,276         297.4 ps         25.4 / 13.7 ps   350 / 80
cfg_clk       164           290.2 ps         3.3 / 2.8 ps     350 / 80
rx_clk0..3    1,112 each    168.0-199.6 ps   5.8-10.6 ps      350 / 80
============  ============  ===============  ===============  =========

The ten macro clock pins arrive at 227.1 to 248.9 ps at SS (21.8 ps of
spread, release 1.2: 225.9 to 248.9 ps over six) and 128.3 to 138.2 ps at FF,
35.2 to 57.0 ps ahead of the core mean at SS and 30.7 to 40.6 ps at FF. The
flow's register insertion figure is the mean arrival's latest register. The
sign-off views read 328.8 ps at SS on ``core_clk``.

Hold
~~~~

The macros' inputs need 55 ps at every corner, which the early clock gives
on most of them. Hold is tightest at FF, where the leads are 0.7 to 0.87 of
those at SS. On the trial 28 macro inputs took 52 hold buffers: 25 inputs of
``g0_line_lo.u_ram0``, whose lead is the smallest (35.2 ps at SS, 30.7 ps at
FF), with 46 buffers, and 3 of ``g0_header``. Release 1.2 needed one.

The hold stage is release 1.3's. It aimed at 10 ps in the flow's timing over
the constraints' own 8 ps of hold uncertainty (record R08: the gap between
the flow's and sign-off's hold per endpoint had a 99th percentile of 1.55 ps
on release 1.2 and 1.98 ps on the grade, and at most 3.66 ps). On the
trial's first sign-off run sign-off read 7.3 ps at FF, under our own 8 ps,
and its gap over 10,147 endpoints was -8.42 to +3.86 ps with a 99th
percentile of 2.37 ps (``make m128-hold-gap``). The derivative's hold stage
therefore aims at 12 ps (8 ps and the largest gap), which added 275 hold
buffers on the routed database. The trial placed 1,351 hold buffers at the
tree stage and 783 on the routed database, against 1,640 in all on release
1.2.

Power
~~~~~

The three macro views have the same Liberty power, 1.345 pJ on each clock
edge and 128.9 uW of leakage, whatever their size, so the macros' Liberty
power follows the number of macros clocked in each cycle. Every macro of a
group is clocked in the same cycles. From release 1.2's workload run (record
R07), per macro 1.066 mW internal and 0.129 mW leakage, and 0.841 mW on the
read data nets, which the same bits drive in both:

=======================================  ===========  ============
Group                                    Release 1.2  Estimate
=======================================  ===========  ============
macro Liberty power                      8.01 mW      12.79 mW
macro allowance (limits)                 19.00 mW     21.72 mW
standard cells                           23.61 mW     23.7 mW
total                                    50.62 mW     58.2 mW
limit                                    59.0 mW      59.0 mW
=======================================  ===========  ============

The standard cells' estimate adds the four gates and taps and the LOCK_LOST
logic to release 1.2's, and assumes the same trees and hold buffers. That
leaves 0.8 mW, so the standard cells may not grow, and no spare may switch:
every spare input is tied. The trial's first sign-off run read 57.62 mW:
12.73 mW of macro Liberty power, 23.18 mW of standard cells and the
21.72 mW allowance. Its trees are smaller than release 1.2's (676 buffers,
3.78 mW) and its 1,863 hold buffers take 0.29 mW, against 0.25 mW. Gating a line macro apart from its header would
save power only if some access used part of a line, and none does. IR drop
was 1.47 % on release 1.2 with 6 macros. The grid is the same, but each
16.72 um line macro is crossed by one M9 strap of one supply where a 256x256
had three of each, and that strap carries 2.34 mW against 1.33 mW, so we
expect the worst drop at a line macro and somewhat above release 1.2's.

Spares and scan
~~~~~~~~~~~~~~~

Spares are release 1.3's stage on the derivative's placement: groups on a
grid of 6 x 6 tiles, every cell within 30 um of a group's centre and every
spare within 5 um of its own, tied inputs, open outputs, held from repair.
The count follows from the tiles: every tile whose rows fill at least 10 %
of it gets a group. The derivative's channels, east strip and open middle
columns give 27 such tiles against release 1.3's 23, so the trial placed 27
groups (513 cells, 62.6 um2, 1.19 % of the 43,149 synthesized cells). The
layout check holds the group count of the make file, 27, and the stage's
distance rules. The scan chains are stitched again along the
tree, one domain to a chain, as in release 1.3.

Estimates
~~~~~~~~~

==================================  ===============  ============================
Target                              Limit            Estimate
==================================  ===============  ============================
power, workload (TT)                59.0 mW          58.2 mW
standard cell area with spares      9,200 um2        about 8,900 um2
exceptions, endpoints               14, 5,500        14, about 5,452
die                                 49,762 um2       49,761.7 um2 (kept)
workload run                        13,000 ns        13,700 ns
throughput, drain, latency          300, 950, 8      release 1.4's figures
setup and hold at sign-off          0 ps             met; hold 8 ps at FF with 12 ps aimed
insertion, skew                     350, 80 ps       297 ps, 25 ps (core_clk)
clock-path slew                     70 ps            under 70 ps
SLVT share of instances             35 %             about 5 %
Gray buses                          600, 60 ps       as release 1.2
IR drop                             3 %              about 1.5 %
==================================  ===============  ============================

Record R10 compares these with the result.

Lanes
=====

Block format
------------

A block is 66 bits received in the order sync[0], sync[1], payload[0] to
payload[63]. Bit 0 of ``rx_data`` is the first bit received.

================  ================  ===========================================================
Block             sync[0], sync[1]  Payload
================  ================  ===========================================================
data              0, 1              eight data bytes, scrambled
control           1, 0              byte 0 is the type
idle              control           type 8'h1E, bytes 1 to 7 zero, scrambled
start             control           type 8'h78, bytes 1 to 7 are packet bytes 1 to 7, scrambled
alignment marker  control           fixed pattern below, not scrambled
================  ================  ===========================================================

Payload byte b is payload[8b+7:8b], with bit 0 received first. Sync values 00
and 11 are invalid. The marker of lane LANE (0 for A, 1 for B) in link LINK
has bytes 0 to 7 equal to 8'h4B, 8'h90, 8'h76, 8'h47, LINK, LANE, ~LINK,
~LANE. The fabric sends one marker per lane every 16,384 blocks, and the
least spacing allowed (and used by the testbench) is 1,024.

Lock and slip
-------------

The gearbox turns 64-bit words into 66-bit blocks through a 130-bit window.
Lock follows IEEE 802.3 clause 49:

* While hunting, each candidate block's sync is judged. An invalid sync slips
  the block boundary by one bit and restarts the count. 64 valid syncs in a
  row give lock.
* While locked, invalid syncs are counted in fixed windows of 64 judged
  blocks. The 16th invalid sync within one window drops lock, and hunting
  starts again with a slip.
* After a slip the block already in flight was cut at the old boundary, so
  it is not judged.
* Blocks are written to the elastic buffer only while the lane is locked.
  With scrambled traffic lock comes within a few hundred blocks, and the
  testbench allows 2,048.

Markers and descrambler
-----------------------

The scrambler is self-synchronizing, x^58 + x^39 + 1, run in bit order over
the 64 payload bits of every block except markers. The descrambler gives
``data[i] = rx[i] ^ rx[i-39] ^ rx[i-58]``, where ``rx`` is the received
payload stream with markers left out. The first 58 bits after lock are not
reliable, so the link must send idles after lock.

Marker detection works on the raw block. A block is flagged as a marker only
on an exact 66-bit match of its own lane's pattern. A block within 2 bits of
that pattern leaves the descrambler state alone, so a marker hit by a bit
error does not spoil the block after it. Such a block, unless it is an exact
match, is passed on descrambled like any other block. A scrambled block falls within
2 bits with probability 2,212 / 2^66 = 3.0e-17, about once in 1.3 years per
lane, and each such event costs the next block. At 4 bits it would be
1.0e-14, once in 33 hours, which is more often than a line error rate of
1e-12 hits a marker, so we chose 2.

The marker of the other lane in the link, and that of the same lane in the
other link, differ from a lane's own marker in 2 bits. A crossed lane that
receives one of them therefore skips it in the descrambler, but never flags
it as a marker.

Elastic buffer
==============

Structure
---------

Each lane has a buffer of EB_DEPTH entries in flops clocked by ``rx_clk``.
EB_DEPTH is 10 and may be set from 6 to 12. An entry holds {marker, sync,
payload} and the pointer phase (the wrap bit) that it was written in. The
write pointer crosses as a Gray code through a two-flop synchronizer. A depth
that is not a power of two uses a Gray cycle of 2 x EB_DEPTH codes taken from
the middle of the reflected code, so the wrap also changes one bit.

On the core side the synchronized write pointer qualifies a one-hot read mux,
which copies the head entry into a three-entry skid in ``core_clk``. Each skid
entry keeps the phase that it was read with, and the deskew pops from the
skid. The only path from the lane clock's storage is storage, mux and skid
register, so the deskew's decision logic stays off the crossing and its
600 ps bound.

The lane cannot be stopped, so the writer writes every block and makes no full
test. Overflow is judged on the core side only, in either of two cases:

* The head skid entry carries the wrong phase, so the writer has already
  written its storage entry again.
* The synchronized occupancy, taken against the read count of three edges
  before, is above EB_DEPTH. This catches a rewrite that lands while the
  copy is taken and leaves a mix of old and new bits.

On an overflow ``rd_overflow`` pulses, the skid empties and the read pointer
jumps to the synchronized write pointer, so the buffer restarts empty. On a
deskewed link the lane's sticky OVERFLOW bit is set and the link loses
deskew, so a mixed word that reached the deskew first is dropped with its
packet as aborted, or left to the CRC if it was the packet's last word. An
overflow during acquisition is counted as a lone marker instead (Deskew,
Hold limit). The read count of three edges before is loaded with the new read
pointer on an overflow and cleared on a restart, so one overflow gives one
pulse.

An rx reset stops the writes but holds the write pointer. The pointer is
cleared only inside the restart handshake, once the core side holds, so the
read side never sees it jump while it reads.

Skew tolerance
--------------

A block of the leading lane waits in the storage and the skid until the
lagging lane's block of the same word arrives, so DEPTH + 3 blocks are
available. The skew S in blocks is safe while::

   S < DEPTH + 3 - (T_rx + 6 T_core + dd) / T_block

* T_rx = 1.204465 ns is one lane cycle of gearbox phase, at +200 ppm.
* 6 T_core = 5.647 ns covers the pointer synchronizer with its sampling edge
  and the overflow test's read count of three edges before.
* T_block = 66/64 x T_rx = 1.242105 ns.
* dd is the difference between the two lanes' write pointer arrival times at
  the core side. We allow 1.84 ns, which is the room left at S = DEPTH - 4.

========  ===================  ===================
EB_DEPTH  S, dd up to 1.84 ns  S, dd below 0.60 ns
========  ===================  ===================
6         2                    3
7         3                    4
8         4                    5
9         5                    6
10        6                    7
11        7                    8
12        8                    9
========  ===================  ===================

The tolerance is the left column, DEPTH - 4, so the specification's four
blocks need EB_DEPTH 8 at least. EB_DEPTH 10 came nearest 48,000 placed
standard cells among depths 8 to 12 (record R01) and gives six blocks.

Above the tolerance a link either runs without loss, or the leading lane
overflows and every loss is flagged (Deskew, Hold limit, for release 1.1). No
corrupted or misordered packet is released either way. Which of the two
happens depends on dd, which is fixed for a pair of lanes, and on the
lane-to-core phase, which a lane offset of 200 ppm sweeps through a whole
core period in about 190 ns.

The testbench's overflow run steps each link to 7, 8, 8.5, 8.75, 9, 10 and 11
blocks with either lane late, at both signs of the offset, and checks every
step for unflagged loss. We ran it with its own seed and with seeds 1 to 20
(``+test=overflow +seed=N``), each seed giving new lane phases, at EB_DEPTH 10,
on the bench and RTL of commit a77e29b:

=======================  ==============  =====================  ===================
Skew (blocks)            Steps per skew  Leading lane overflow  Loss without a flag
=======================  ==============  =====================  ===================
7                        84              0                      0
8                        84              39                     0
8.5, 8.75, 9, 10 and 11  84              84                     0
=======================  ==============  =====================  ===================

* At DEPTH - 3 (7) blocks no step overflowed, although the derivation above
  promises it only for dd under 0.6 ns.
* At DEPTH - 2 (8) blocks the outcome depends on the phase.
* From DEPTH - 1.5 (8.5) blocks the leading lane overflowed in every step, and
  the overflow run checks that it does. The lagging lane never overflowed.

The sweep relies on the lane offset to reach the worst phase within a step.
Lanes close to the nominal rate move through the phases slowly, so above the
tolerance such a link can run for a long time before its first overflow. A
copy into the skid is never mixed in simulation, so the run also checks that
no loss shows up as a crc, sync or start drop.

Front-end latency
-----------------

==========  ========  ===========================================================
Edge        Clock     Event
==========  ========  ===========================================================
E0          rx_clk    input register samples the word that completes the block
E0 + 3      rx_clk    buffer entry and write pointer written
C1          core_clk  synchronizer stage 1, first core edge strictly after E0 + 3
C2          core_clk  synchronizer stage 2
C3          core_clk  entry loaded into the skid
C4          core_clk  link word in the deskew output register
==========  ========  ===========================================================

Zero-delay simulation gives 3 rx cycles and 4 core edges at every phase. In
silicon add one core edge when stage 1 misses. For a link word, C1 is taken
from the later of its two lanes.

Deskew
======

Acquisition
-----------

Deskew starts when both lanes of a link are locked. Blocks ahead of a lane's
first marker are popped and thrown away. The lane whose marker reaches the
head first is held there, and the other lane's blocks are popped and counted
until its own marker is at the head. Both markers are then popped together as
a marker word, ``deskewed`` rises, and from then on the two lanes are popped
together, only in a cycle in which both have an entry.

``b_leads`` and ``skew`` are latched at acquisition. ``skew`` is the number of
the lagging lane's blocks popped while the leading lane was held, saturating
at 7.

While one lane of a link is out of lock, both lanes are popped and their
blocks thrown away, so neither buffer fills while the other lane locks.

``b_leads`` and ``skew`` are cleared by a core reset and otherwise hold the
values of the last acquisition. With the gearbox phase and the difference dd
of the two lanes' pointer arrivals, ``skew`` reads within two blocks of the
true skew, and at a skew under two blocks ``b_leads`` may name either lane.

Hold limit
----------

A hold ends when the other lane's marker reaches the head, when the held
lane's own buffer overflows or when either lane loses lock. The skew count
starts again with each hold and with a restart of either buffer. The wait that
fills the held lane's buffer is longer than the one that bounds the skew
tolerance (Elastic buffer, Skew tolerance), because a held lane takes no
copies and its read count stands still. So a partner within the tolerance
always arrives first, at every EB_DEPTH, lane phase and dd that the
derivation allows. At EB_DEPTH 10 and six blocks it arrives about three core
cycles before the held lane could overflow.

An overflow during acquisition ends the hold. The buffer restarts empty as
after any overflow, the held marker goes with it without setting its lane's
marker-seen bit, and the search goes on with the next marker of each lane.
No link word has been released yet, so no packet is lost. The overflow is
counted once in LONE_MARKER, and it sets no OVERFLOW bit and counts nothing
in DESKEW_LOST.

OVERFLOW is set only by an overflow pulse in a cycle in which the link is
deskewed, which loses link words, and such an overflow also counts one
DESKEW_LOST. Two edge cases follow from the pulse's cycle:

* An overflow pulse blocks acquisition in its own cycle. A pulse in the
  cycle after an acquisition falls on a deskewed link, so it sets OVERFLOW
  and counts one DESKEW_LOST, and no mixed word is released unflagged.
* An overflow that is detected just after the link lost deskew for another
  reason (a loss of lock or two lone markers) is reported by that loss alone.
  Its packet is aborted with the loss, or left to the CRC.

This rule was added in release 1.1 (record R06). In release 1.0 an overflow
during acquisition set OVERFLOW, and a restart that ended between the two
markers of one marker word did so: the first lane's marker went with the
restart, and the second lane was held until its buffer overflowed.

A hold survives while the held lane's buffer has room for the partner's
marker to reach its own skid head. The held lane's marker stands at its skid
head, and its storage and skid take DEPTH + 3 blocks from that marker on. The
partner's marker takes the same front end to its skid head (Front-end
latency), so that latency counts on both sides, and only the difference dd of
the two lanes' pointer arrivals and the lanes' phases remain. A hold therefore
survives up to about DEPTH + 3 blocks of skew, the held lane's storage and
skid: a block less at some lane phases, that is 12 to 13 blocks at EB_DEPTH 10
and 8 to 9 at EB_DEPTH 6. These figures are derived, not measured.

Above the tolerance there are three outcomes, by skew S in blocks:

* Close above the tolerance the link may still run without loss, by lane
  phase and dd.
* Further up, and below the hold limit, the link acquires at every marker
  word and its leading lane then overflows while deskewed. Each marker period
  sets the leading lane's OVERFLOW bit and counts one DESKEW_LOST, and no lone
  marker is counted.
* Beyond the hold limit every hold ends in an overflow during acquisition.
  The link stays not deskewed, LONE_MARKER counts about two a marker period
  until it saturates, and OVERFLOW stays clear.

Within about a block of the hold limit either of the last two outcomes can
occur, by lane phase. In every one each loss is flagged, and no packet is
corrupted or misordered.

``b_leads`` and ``skew`` keep the values of the last acquisition, so they
mean something only while the link is deskewed. After a core reset the two
lanes' buffers restart up to two core cycles apart in simulation. In
silicon each of the restart handshake's four synchronizer crossings (Buffer
restart) can take one cycle more on one lane alone, two rx_clk and two
``core_clk`` cycles, so the restarts can lie up to 6.2 ns apart. Blocks of
the later lane that came before its restart are not counted, so at the first
acquisition after a core reset ``skew`` can read low by as many blocks: up
to two in simulation and up to five (6.2 ns / 1.2421 ns) in silicon. These
bounds are derived, not measured.

Markers while deskewed
----------------------

* A word in which either lane shows a marker is a marker word. It is removed
  and never reaches the framer, so a packet can span a marker word.
* A marker word with a marker on one lane only is a lone marker. It is counted
  in LONE_MARKER and costs nothing else, so a corrupted marker on one lane
  loses no packet.
* Deskew is lost on two lone markers in a row, that is two marker words with
  no paired marker word between them. A marker pair split over two words
  shows up this way.
* Deskew is also lost when either lane overflows, loses lock or restarts after
  a reset handshake.

Each loss of a deskewed link is counted once in DESKEW_LOST, ``deskewed``
falls, the framer drops a packet in progress as aborted, and acquisition
starts again on the next marker of each lane.

Frame
=====

Byte and bit map
----------------

A packet is five link words. A word is {lane B block, lane A block}, so the ten
blocks run A0 B0 A1 B1 to A4 B4, and packet byte k is in block k / 8 at payload
byte k % 8. Block A0 is the start control block and the other nine are data
blocks.

====  ==============================  =================================  ==============  =====
Word  Lane A bytes                    Lane B bytes                       Fed to the CRC  Count
====  ==============================  =================================  ==============  =====
0     0 (type 8'h78), 1-7 header 0-6  8 header 7, 9-15 line 0-6          1 to 15         15
1     16-23 line 7-14                 24-31 line 15-22                   16 to 31        16
2     32-39 line 23-30                40-47 line 31-38                   32 to 47        16
3     48-55 line 39-46                56-63 line 47-54                   48 to 63        16
4     64-71 line 55-62                72 line 63, 73-76 CRC, 77-79 zero  64 to 72        9
====  ==============================  =================================  ==============  =====

* Header byte j is packet byte 1 + j and line byte j is packet byte 9 + j.
* The header is 64 bits with byte 0 in bits 7:0: requester = header[7:0] (0 to
  31 valid), sequence = header[19:8], opcode = header[23:20], address =
  header[63:24].
* ``out_data`` is {line, header}: ``out_data[63:0]`` is the header and
  ``out_data[64+8j +: 8]`` is line byte j.
* Bytes 77 to 79 are sent as zero and not checked.

CRC
---

The CRC is IEEE 802.3's CRC-32 (polynomial 0x04C11DB7, reflected as
0xEDB88320, initial value all ones, final complement) over packet bytes 1 to
72 in order, each byte least significant bit first. Bytes 73 to 76 carry
crc[7:0], crc[15:8], crc[23:16] and crc[31:24]. The framer takes one step per
word over the bytes in the table above: the first word leaves out the type
byte, and the last word stops after byte 72. The framer checks the residue
over bytes 1 to 76.

Known answers for the model and the testbench:

* ASCII "123456789" gives 0xCBF43926.
* Requester 3, sequence 5, opcode 2, address 0x12_3456_789A, with the line
  bytes that the test cases use (line byte j = (7 x requester + 13 x sequence
  + 29 j + opcode) mod 256): header 0x123456789A200503 and CRC 0xB87A5609, so
  bytes 73 to 76 are 09 56 7A B8.

Framer rules
------------

The framer takes words only while its link is deskewed.

* Outside a packet, a word whose lane A block is a start block begins a
  packet. Every other word, idle or not, is ignored and counted nowhere.
* A start word whose lane B block is not a data block is dropped as sync.
* Inside a packet, a word whose lane A block is a start block drops the packet
  in progress as start, and the new packet begins with that word.
* Inside a packet, any other control block or invalid sync drops the packet as
  sync, and the framer waits for a start.
* When deskew falls inside a packet, the packet is dropped as aborted. A lock
  loss usually shows as a sync drop first, because the bad headers arrive
  before lock is lost.
* A complete packet with a bad CRC is dropped as crc. The requester is tested
  only after the CRC, so a bad-CRC packet from requester 40 counts as crc, and
  one with a good CRC and a requester above 31 as requester.

A packet that passes is handed to its link's write register in the store.

Store and scanner
=================

Organization
------------

The store has 32 contexts, one per requester, of 16 slots each, with slot =
seq[3:0]. Bank group g = seq[0] and row = {requester[4:0], seq[3:1]}, so each
group has 256 rows. In each group two ``fakeram7_256x256`` hold the line
(``line_lo`` bits 255:0, ``line_hi`` bits 511:256) and one ``fakeram_256x64``
holds the header: ``u_store.g0_line_lo``, ``g0_line_hi`` and ``g0_header`` for
even sequences, and ``g1_line_lo``, ``g1_line_hi`` and ``g1_header`` for odd.
The macros read synchronously, and their data is valid only in the cycle after
the read. Each context holds a 12-bit head (the next sequence due) and a 16-bit
arrival bitmap in flops.

The bitmap is kept rotated to the head: bit i is set when sequence head + i is
stored. A context is ready when bit 0 is set, a write sets bit (seq - head)
mod 16, and a pick shifts the bitmap down by one. This keeps the 16:1 select
out of the pick loop.

Group access
------------

Each group takes one access a cycle. A group that is read in one cycle is not
read in the next, and a write takes any cycle in which its group is not read.
When both write registers wait for the same group, link 0 goes first. A write
register therefore waits at most one cycle, or three when both want the same
group. That is less than the five cycles before a link can complete its next
packet, so the framers never stall.

Accept rule
-----------

A packet is checked in the cycle in which its write register is given its
group, against that cycle's head and bitmap of its context. With d = (seq -
head) mod 4096:

=====================  ==================================================
Condition              Outcome
=====================  ==================================================
d < 16, slot empty     accepted: written, bit set at the end of the cycle
d < 16, slot present   dropped as duplicate
16 <= d <= 2047        dropped as window (ahead)
d >= 2048              dropped as stale (behind)
=====================  ==================================================

A dropped packet is never written (the macro sees a read that nothing
captures). A check never uses an older head or bitmap, so it cannot go stale
while a write waits. Two copies of one sequence share a group, and one group
takes one write a cycle, so the copies are always checked in different cycles
and the later one sees the earlier one's bit. A rule that counts the other
link's same-cycle write as present could never fire, so none is built. A
packet sent on both links is accepted once and dropped once, as duplicate, or
as stale if the first copy has already been released.

The accept and drop pulses reach the counters one cycle after the write.

Pick and release
----------------

A context is eligible when bit 0 of its bitmap is set, its head's group was
not picked in the previous cycle, an output credit is free, and no window
command holds it. The round-robin pick (a flat 32-bit priority mask and two
prefix searches) and the head and bitmap update close in one cycle. The pick
loads the group's read register, the macro reads in the next cycle, and its
data goes through the group mux straight into a FIFO entry in the cycle after.

A slot freed by a pick of seq can be written again by seq + 16 only after the
macro has read it. In the pick's cycle seq + 16 is still outside the window (d
= 16), and in the next cycle the group is being read, so the earliest such
write is one cycle after the read.

Credits and FIFO depth
----------------------

The output FIFO has one entry for each cycle of the loop from a pick to the
return of its credit. The credit is taken at the pick (cycle P), the macro
reads in P+1, the FIFO entry is written in P+2, ``out_valid`` is high in P+3,
the registered ``credit_return`` is counted at the end of P+4, and the credit
can be used again in P+5. Five entries and five credits therefore give one
pick per cycle. When a full store drains, picks alternate between the groups,
so the drain runs at one packet per cycle after the first few. ``out_valid``
is the FIFO's non-empty flag gated by ``core_reset``.

Latency budget
--------------

Cycle 0 is the cycle in which the last word of an in-order packet is in the
deskew output register (edge C4 above), with no contention. Each row says
what is held in registers during that cycle.

=====  ========================================================================
Cycle  Held
=====  ========================================================================
1      last word in the framer's input register, CRC finished
2      packet in its write register, accept check, write and bit set at the end
3      pick, read register loaded
4      macro read at the end of the cycle
5      read data captured into the FIFO entry
6      ``out_valid`` high with the packet at the FIFO head
=====  ========================================================================

The limit is 8 cycles, which leaves two for transport stages if the layout
needs them. The testbench measured 6 (sign-off bench check, commit 796406e).

Window reset
============

Software can move a context's head with WINDOW_CMD (context, new head H,
expected head, force). The command goes to the core as a level with an
acknowledge, so one write acts exactly once. When it acts:

* It applies only if the context's head equals the expected head, or if the
  force bit is set. Otherwise nothing changes and the result is "not applied".
* When applied, the head becomes H. A stored packet in slot s, whose sequence
  under the old head is seq_s = head + ((s - head) mod 16), is kept if (seq_s -
  H) mod 4096 < 16 and is otherwise discarded. Discarded packets are counted
  in WINDOW_STATUS and in no drop counter.
* A kept packet stays in its slot, so a skip over a lost sequence releases the
  packets behind it in order.

Timing rules:

* The core takes the command in one cycle, and from the next cycle its
  context is not picked while the head is copied and compared, one step a
  cycle.
* The command acts in the first later cycle with no write attempt for its
  context, including an attempt that will be dropped. The earliest act is the
  fourth cycle after the request is seen. A steady stream of writes delays it
  by a few cycles at most, and the testbench allows 64 core cycles from the
  write response.
* A packet picked before the command was taken is still released. Its pick
  has already moved the head, and the expected-head test sees the moved head.
* A write that waits while the command acts is checked later against the new
  head and bitmap.
* A core reset cancels a pending command (result "cancelled"), and a new
  command is refused while the core is in reset, so no command acts after a
  core reset that followed its write.

Resets
======

Each domain has its own active-low reset port, asynchronous at the pin. A
``reset_sync`` of three flops takes it into the domain, where ``rx_reset``,
``core_reset`` and ``cfg_reset`` are active high and used synchronously by
every flop. The synchronized reset rises at the third clock edge after the pin
falls and falls at the third edge after the pin rises, or one edge later when
the pin changes within a flop's setup window. Until it rises the domain works
normally and may still complete a transfer.

==============  =================================================================
Reset           Effect of this reset alone
==============  =================================================================
``rx_rst_nN``   Lane N loses lock and its data is ignored. Its elastic buffer
                restarts after the handshake, the link loses deskew, a packet in
                progress on that link is aborted and the lane's marker-seen bit
                clears. The other lanes, the other link and the store go on.
``core_rst_n``  Store emptied, every head and bitmap 0, FIFO empty, ``out_valid``
                low, credits full, counters 0, both links lose deskew and every
                elastic buffer restarts after its handshake (the lanes stay
                locked). A pending window command is cancelled and new ones are
                refused until the core has left reset. OVERFLOW is kept.
``cfg_rst_n``   AXI ready and valid outputs low, a transaction in progress
                dropped without a response, WINDOW_STATUS and OVERFLOW cleared,
                a pending window command withdrawn. Traffic and counters go on.
==============  =================================================================

No port accepts a transfer while the logic behind it is in reset:
``out_valid`` is low in core reset, the AXI readies are low in cfg reset, and
lane data is ignored in rx reset.

Buffer restart
--------------

A reset on either side of an elastic buffer starts a four-phase handshake
between its two sides. The core side holds, the write side clears its pointer
and waits while the core side holds, and the core side pulses ``rd_restart``
when both have started again. The handshake runs after the reset is released,
so a reset need not be held for it. In zero-delay simulation of the buffer,
``rd_restart`` comes 6.6 to 10.9 rx_clk cycles after the release of an rx
reset alone, and 11 to 13 core_clk cycles after the release of a core reset,
counted from the synchronized reset. From the pin add the three cycles of the
reset synchronizer.

From the end of a restart until the markers of one word have been popped
together, the deskew discards blocks and holds a lane at its marker under the
hold limit (Deskew, Hold limit). A restart can end at any phase of a marker
word:

* Before both markers of a word. The word acquires, as at start-up.
* Between the two markers. The first lane's marker was lost with the
  restart, so the second lane is held until its buffer overflows, about
  DEPTH + 3 blocks. That overflow counts one lone marker and sets no
  OVERFLOW bit, and the next word acquires.
* After both markers. The next word acquires.

The same holds after an rx reset of one lane, a loss and regain of lock and
the restart after an overflow, taking the end of the restart as the cycle in
which both lanes are locked and both buffers have restarted. A restart sets
no OVERFLOW bit. A core reset counts nothing in DESKEW_LOST, since the links
are not deskewed once it has cleared the counters. An rx reset, a loss of
lock or an overflow of a deskewed link counts its loss of deskew once in
DESKEW_LOST, and the restart and acquisition that follow add nothing to it.
For a loss and regain of lock, the end of the restart is the core cycle in
which both synchronized locks are high.

Within the tolerance, the link is deskewed within one marker period plus
16 ns after the end of the restart, that is within spacing x 1.2426 ns +
16 ns. Here spacing is the
number of blocks from one marker of a lane to its next, and 1.2426 ns is a
block at -200 ppm. The 16 ns cover six blocks of skew (7.46 ns), one lane
cycle of gearbox phase (1.20 ns), dd up to 1.84 ns and five core edges of
front-end latency (4.71 ns), 15.2 ns in all. At the fabric's 16,384 blocks
the bound is 20.38 us, and at the testbench's 1,024 it is 1.289 us. From the
release of a core reset at its pin add the handshake, 16 core cycles in
zero-delay simulation, one more for a pin that changes in a flop's setup
window and up to 21 ns with a missed first sample at each synchronizer.

Minimum reset length
--------------------

A reset must assert its own domain through the synchronizer and clear the
pipeline behind it. We count four edges for the synchronizer (one more for a
first sample that may be lost) and the clocked edges that must see the reset.
Periods are the slowest: rx_clk at -200 ppm is 1.2049 ns, ``core_clk``
0.9412 ns and ``cfg_clk`` 1.8824 ns.

==============  ================================================  ========  =======
Reset           Edges needed                                      Sum (ns)  Minimum
==============  ================================================  ========  =======
``rx_rst_nN``   4 + 1 rx (every lane flop clears in one edge)     6.02      16 ns
``core_rst_n``  4 + 2 core (``cfg_regs`` samples it on cfg_clk)   5.65      16 ns
``cfg_rst_n``   4 + 1 cfg                                         9.41      16 ns
==============  ================================================  ========  =======

We keep the minimum at 16 ns for every reset port, with room over each sum.
That is 13 rx_clk, 17 ``core_clk`` and 8 ``cfg_clk`` cycles, and it is the
length at which the testbench applies its resets. The figures assume that every clock
runs. A lane whose clock is stopped finishes its restart once its clock runs.

Scan and clock gating
=====================

Every flop is a mux-D scan flop without a reset pin. The chains are stitched by
location after the first global placement, each inside one clock domain, of
at most 1,000 flops, and none ends on a synchronizer's first stage. From
release 1.2 they are stitched again once the clock tree is built, leaf net by
leaf net, under the same rules.
``scan_in`` and ``scan_out`` are 20 bits wide, and ``scan_out`` is tied to 0 in
the RTL until the chains are stitched. The 20 chains are two per lane, one for
``cfg_clk`` and eleven for ``core_clk``. The netlist has 12,878 registers at
EB_DEPTH 10 (record R01).

One wrapper, ``clock_gate``, over the kit's ICGx1 gates the wide registers
that load once per packet or block: framer assembly, the store's write
registers, FIFO entries and elastic buffer entries. From release 1.2 it also
gates each SRAM macro's clock inside the macro's wrapper (Power recovery).
Its test enable is ``scan_en``, which drives nothing else in the RTL.

Verification plan
=================

Testbench
---------

The self-checking testbench is written from this specification and the
interface notes, by someone other than the RTL's author. Clock edges are
placed at absolute times with femtosecond resolution, ``cfg_clk`` is derived
from ``core_clk``, and every run measures each clock's mean period and fails
when one is more than 1 ppm off its setting. A lane clock whose offset changes
during a run is measured over each stretch of one frequency, and both lanes of
a link always change together.

============  ================================================================
Run           Covers
============  ================================================================
workload      both links at full rate, markers at the fabric spacing, link 0
              at +200 ppm and link 1 at -200 ppm, every requester sprayed over
              both links, then the store filled with ``out_ready`` low and
              drained
latency       uncontended in-order packets at +/-100 ppm
registers     every register and field, unused and unaligned addresses, a
              partial strobe on WINDOW_CMD, the three AXI write orders, read
              and write raised together
handoff       the hand-off run: each link at +200 ppm and then at -200 ppm,
              its skew stepped from 0 to 4 blocks either way in whole and
              half blocks, the phase swept by the offset, all 32 requesters
              sprayed over both links, and a closing table per requester of
              packets sent, released and dropped and of releases out of order
              or corrupted, which must all be clean
tolerance     5, 5.5 and 6 blocks either way on each link at both signs of
              the offset, no drop, no flag and order kept
overflow      7 to 11 blocks either way at both signs of the offset (Skew
              tolerance), OVERFLOW kept by a core reset and cleared by a
              write of ones
errors        corrupted marker on one lane, two lone markers in a row, lock
              loss and a one-bit slip mid-packet, 32 duplicate pairs on both
              links 0 to 3 words apart
cases         the eleven cases of tests/cases against the reference model's
              expected files
window        a late packet swept across a skip over it (14 timings), a pick
              in flight, a skip over a CRC-dropped sequence, a skip raced by
              the late packet, a second command while one is busy
backpressure  ``out_ready`` low for long with traffic running, then random
              at 30% and at 90% with full traffic
resets        each reset alone in mid-traffic with an access in the first
              cycle after it, all together at 16 ns, lane and core resets
              released across the buffer handshake, a core or cfg reset in
              each cycle of a window command
store         every context filled to 15 slots over one link, the copies on
              the other link dropped as duplicate, then each context drained
              alone at one packet per cycle
saturation    65,935 bad-CRC packets on link 0 take its crc counter to 0xFFFF
              and no further, while link 1 takes its accepted counter through
              the wrap (about 410 us of simulation, so it is an extra bench
              that is left out of a release)
============  ================================================================

The latency run places cycle 0 at edge C4 of the later lane, from the
sampling edge E0 of the packet's last block (Front-end latency). In the
bench check ``signoff run signoff/rob_rx.toml --only design,bench,coverage``
on this run list (EB_DEPTH 10) all 12 runs pass with 13.6 s of simulation,
and the runs cover 100% of the RTL's lines and 99.3% of its branches:

====================================  ======  ========
Figure                                Limit   Measured
====================================  ======  ========
``FIGURE sustained_pkts_per_kcycle``  >= 300  303.0
``FIGURE drain_pkts_per_kcycle``      >= 950  996.1
``FIGURE release_latency_cycles``     <= 8    6
====================================  ======  ========

* The sustained figure counts releases over 10,000 cycles of steady traffic,
  and the drain figure from the first to the last transfer of 512 packets.
* Hand-off run: 4,558 packets of all 32 requesters sent and released, none
  dropped, out of order or corrupted.
* Tolerance run: 3,646 packets sent and released, no OVERFLOW bit, deskew
  loss or lone marker under traffic.
* Overflow run: at 7 blocks 379 of 379 packets released on each link in every
  step. From 8 blocks every step overflowed the leading lane and lost the
  link's packets, each loss flagged.
* Errors run: the duplicate pairs gave 22 duplicate and 10 stale drops, which
  is checked as a sum because the split is free. The corrupted marker gave
  one lone marker per link and no loss.
* Resets run: 6 of 12 core resets met a pending window command, which was
  cancelled.
* Window run: a second command while one was busy was never refused in 6
  trials, because the first acts before a back-to-back write can be taken.

Release 1.1 bench
-----------------

Release 1.1 keeps release 1.0's bench and applies a patch to a copy of it
(``eco/tb.patch``). The patch changes the overflow run's expectations to the
two outcomes above the tolerance (Hold limit), adds a step inside the
tolerance that pauses the lagging lane of each link (lane B on link 0, lane A
on link 1), which must set the leading lane's OVERFLOW bit alone, and adds
one run:

============  ================================================================
Run           Covers
============  ================================================================
restart       the end of a restart stepped across a whole marker word in half
              words: core resets with each link's lanes in either order at
              +200 and -200 ppm (four sweeps over both links), rx resets and
              losses of lock of a lagging and a leading lane, and a pause of
              a lane that overflows its partner. Each trial fails on an
              OVERFLOW bit that the restart set, a DESKEW_LOST count other
              than one for a lane event and none for a core reset, more than
              one lone marker, a deskew later than the bound (Buffer restart),
              a skew read-back off by more than two blocks, any dropped,
              misordered or corrupted packet of the traffic after it, and a
              sweep that does not show a word before, straddled and after
============  ================================================================

Sign-off allows twelve runs, so the patched list runs latency after
registers in one run (``+test=registers +then=latency``): all six resets are
asserted again between the two, and latency runs at its own lane rates and
skews. On release 1.0's RTL the restart run fails with 44 OVERFLOW bits set
by restarts, 35 of them by core resets (``make eco-restart-base``, record
R06).

Nine mutants of the change (``eco/mutants``, ``make eco-mutants``) run the
restart and overflow runs. Eight are caught. ``acquire_overflow`` without
``both_locked`` survives: it differs only when a held lane's overflow pulse
reaches the deskew in the few core cycles after its partner's loss of lock
has reached it. The bench can't place that window from the pins, so no run
aims at it, and the survivor is an open item.

Surviving mutants
-----------------

With the saturation bench the mutant check catches 27 of 30 drawn mutants and
17 of 20 in control logic (``signoff run signoff/rob_rx.toml --only
mutants``). The saturation run catches the counter that saturated at 0xFEFF.
Six mutants survive:

======  ==========================================  ==========================================
Number  Change                                      Answer
======  ==========================================  ==========================================
7       ``u_deskew1.b_first`` is not cleared when   No output changes. A proof compares the
        neither head is a marker                    deskew with the changed copy, given that a
                                                    buffer head that is not popped stays until
                                                    the lane faults or the core resets.
99      ``u_eb2.rd_restart`` stuck at 0             No output changes. The same proof, given
                                                    that the lane shows no head in the cycle
                                                    of the pulse and the next, and that its
                                                    lock was low the cycle before.
19      one of the three reads of the delayed read  Not caught. The occupancy test stays right
        count in ``u_eb2`` takes the newest count   whenever the write count has wrapped past
                                                    the read count, and every overflow step
                                                    still overflows the leading lane.
23      ``u_eb1`` leaves its restart hold one edge  Not caught. The lane counts as locked a
        after the acknowledge instead of after its  few ns earlier after a core reset, and
        fall                                        rd_restart does not pulse, which the proof
                                                    restart_b below shows to be harmless.
98      the skid's third phase check in ``u_eb3``   Not caught. The occupancy test flagged
        is never used                               every one of 1,065 overflows in the runs
                                                    before or with the phase check.
107     on an overflow ``u_eb0`` loads the old      Not caught. The lane overflows a second
        read count into the delay line              time three edges later, which only loses
                                                    a marker if one arrives within those
                                                    edges.
======  ==========================================  ==========================================

The four properties of the elastic buffer behind mutants 7 and 99 were proved
with SymbiYosys (abc pdr) at EB_DEPTH 10 with every input free, the lane clock
between one and two core periods at any phase, and every reset held for at
least the 16 ns minimum. Without the clock bound the property for the cycle
after the pulse fails.

We repeat these proofs with ``make mutant-proofs``, from the harnesses in
``tests/formal``. The mutant 7 copy of ``link_deskew`` is made under
``build/formal`` by a patch to ``rtl/link_deskew.sv``, so it follows the RTL,
and a patch that no longer applies exactly stops the target. Mutant 99 needs
no copy, because ``u_eb2.rd_restart`` drives only ``u_deskew1.a_restart``,
which the miter ties to 0 in the changed copy. The deskew miter starts in core
reset and assumes of each lane exactly the four buffer properties below. The
target fails unless every proof and cover passes and every negative run fails,
so an error, a time-out or an unknown result also fails it. The proofs and the
buffer negative run use abc pdr, and the deskew negative runs and both covers
use smtbmc with Yices.

==================================  ===============================================  ========
Run                                 Shows                                            Expected
==================================  ===============================================  ========
deskew mutant7                      every output of the mutant 7 copy equals the     pass
                                    original's
deskew mutant99                     the same with ``a_restart`` of the copy at 0     pass
deskew restart_b                    the same with ``b_restart`` of the copy at 0,    pass
                                    which covers ``u_eb1`` and ``u_eb3``
buffer restart_empty                no head in the cycle of a ``rd_restart`` pulse   pass
buffer restart_unlocked             lock was low in the cycle before the pulse       pass
buffer after_restart_empty          no head in the cycle after the pulse             pass
buffer head_holds                   a head that is not popped stays, with its data,  pass
                                    unless the lane overflows or loses lock or the
                                    core resets
deskew mutant7_free_b_head          without the head assumption on lane B, an        fail
                                    output of the mutant 7 copy differs
deskew mutant99_free_after_restart  without the assumption for the cycle after the   fail
                                    pulse, an output of the copy differs
buffer free_clocks_after_restart    without the clock bound, a head can show in the  fail
                                    cycle after the pulse
deskew cover                        acquisition with lane B three blocks ahead,      pass
                                    acquisition after a lane A restart, a link word
                                    after a lane B restart and a lane B marker head
                                    held during acquisition
buffer cover                        a restart pulse after the first reset, and a     pass
                                    head held while the lane is locked
==================================  ===============================================  ========

The buffer runs check the properties from the sixth core edge, inside the
first reset, while the miter assumes them from its second cycle. This holds
because the miter starts from any state with a reset of one cycle, which a
late cycle of the block's longer reset matches.

Moves of a head back
--------------------

The bench list is fixed, and none of its runs moves a head back with
packets stored. The directed bench ``tb/window_back_tb.sv`` does, and every
sign-off configuration runs it as an extra bench. Context c is moved back by
(c mod 16) + 1 slots, from head 16 for contexts 0 to 15 and from head 4,
across the sequence wrap, for contexts 16 to 31, with sequences head + 1 to
head + 15 stored behind its missing head. A move back by k keeps 15 - k of
them. For each command the bench checks the result, the discarded count and
the head and bitmap that the CONTEXT register then reads. It then sends the
sequences from the new head on and the discarded ones again, and checks that
each context releases every one of them in order with its data, that every
packet was accepted and that no drop counter moved.

Each patch in ``tests/faults`` is a one-line fault of the RTL, outside the
mutant draw, that the directed bench must catch. ``make fault-runs`` (in CI)
runs the bench on the RTL, where it must pass, and on a copy of the RTL with
each patch applied, where it must fail.

===================  =============================================  ==========================
Fault                Change                                         Caught by
===================  =============================================  ==========================
scanner-move-back-8  ``shift_up`` of the release scanner tests      contexts 7 and 23, moved
                     bits 2:0 of the move instead of 3:0, so a      back by 8, read an empty
                     move of the head back by exactly 8 slots       bitmap after the move and
                     clears the held bitmap and its packets are     never release sequences 17
                     never released                                 and 5
===================  =============================================  ==========================

Reference model
---------------

The Python reference model works on packets, not cycles. For each case it
writes the expected release order per requester, drop reasons, counters and
window command results, which the testbench compares against.

Protocol models
---------------

Two Murphi models check slot ownership, data, release order and deadlock, at
a window of 2 slots and sequences modulo 8. ``model/messages.m`` has one
requester, two links that lose, duplicate and resend packets, and the window
command, and treats an unexpected message as an error. ``model/pipeline.m``
follows the store and scanner cycle by cycle, with only the stalls and
bypasses stated in this document. Each rule that the reviews added can be
turned off to build a variant, which passes only when it stops on the error
that the rule prevents. Results of ``make model`` (four threads, 2 min 52 s in
all) on the models of commit c835fde:

===========================================  =========  ==========  =========  ===============================
Model                                        States     Rules       Time       Result
===========================================  =========  ==========  =========  ===============================
messages                                     2,021,932  10,211,148  16 s       no error
messages without the expected-head check     3,200      9,907       under 1 s  head moved backwards
messages without the cancel on core reset    1,208      3,160       under 1 s  command acted twice
pipeline                                     295,446    2,780,336   147-162 s  no error
pipeline without the wait for a write        581        582         under 1 s  stored packet not in its own
                                                                               slot inside the window
pipeline with the check at arrival           581        583         under 1 s  slot overwritten while it holds
                                                                               a packet
===========================================  =========  ==========  =========  ===============================

What each model leaves out:

* messages: the other contexts, cycle timing, framer drops, counters,
  command status, more than one packet in flight per link, and more than one
  core reset.
* pipeline: the other contexts and the round robin, data other than the
  sequence, the FIFO entries (only their count is kept), the command crossing
  and status, and framer loads closer than every 5 cycles.

Each counterexample has a testbench case. The backwards head is the skip
raced by the late packet (window run), the double action is the core reset
in each cycle of a window command (resets run), the missing wait is the late
packet swept across a skip (window run), and the check at arrival is met by
the duplicate pairs (errors run) and the window run.
