R04 closure on the frozen outline
=================================

``make -j4 signoff`` ran in a clean checkout of commit ab9acbf with an empty
build folder. It synthesized the RTL, built the layout of the flow of commit
a77e29b to GDS and the hand-off views, ran the scan shift, the four-state
reset check and the own reports, and then the whole sign-off run, which
ended:

::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       40 of 40 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   figures: ... die_area_um2=49762 ... cell_area_um2=9530.9 ... power_mw=61.703
            period_ns=0.94118 setup_slack_ns=0.084163 hold_slack_ns=0.009154 ...
   SIGNOFF PASS rob_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The target ended with exit 0, every own step passing, after 33.8 minutes
on 15 cores. The synthesized netlist and the final DEF
are byte for byte those of the working build, whose whole sign-off run on the
same layout wrote runs/signoff.csv with ``--record``, so the record check of
this run compares against figures of the same layout.

Changes since R03
-----------------

Each of these moved the layout. The RTL did not change.

- The floorplan stage takes the frozen die, notch, channel and macro places
  as fixed figures, and stops above 57% utilization or 65% channel fill
  (plan, Floorplan, Outline and area). The outline and macros came out as
  at R03.
- Every pin has a fixed place. West and east pins alternate on M4 and M6,
  north pins on M5 and M7, the output bus spans 160 um, and ``core_clk``
  enters on M7 over the channel (plan, Floorplan, Pins).
- ``set_max_transition -clock_path 70`` in both modes (plan, Clocks and
  modes). To meet it at SS the tree builder keeps tree wires under 70 um and
  the SRAM clock taps are driven by BUFx12f. A first layout with the pin
  change alone read 76.7 ps on a gated store net at SS.
- A hold ECO stage after detailed routing. Without it the new layout signed
  off with +1.85 ps of hold in mode shift (scan_in[15] to an SI pin in the
  framer, 13 ps of wire) and +5.7 ps in func. One BUFx2 at each endpoint
  under 11 ps in the flow's timing, 46 in all, legalized with every other
  cell held and routed incrementally, raised the worst hold to +9.2 ps.

================================  ==================  ==================
Figure                            R03 (a0fe1e8)       R04 (a77e29b)
================================  ==================  ==================
setup, worst, SS                  +53.3 ps            +84.2 ps
setup, core_clk, func SS          +53.3 ps            +86.1 ps
hold, worst, FF                   +8.6 ps             +9.2 ps
standard-cell area                9,387.9 um2         9,530.9 um2
placed standard cells             58,548              59,682
wire length                       558,034 um          563,327 um
die area                          49,761.7 um2        49,761.7 um2
power (TT)                        61.0 mW             61.7 mW
static IR drop, worst rail        1.65 %              1.47 %
core_clk insertion, skew (SS)     303.8, 27.1 ps      334.7, 35.5 ps
clock-tree pin slew, worst (SS)   72.6 ps, no limit   63.0 ps, limit 70
Gray bus delay, spread (SS)       134.8, 42.3 ps      137.1, 47.2 ps
SLVT share                        6.2 %               7.3 %
mutants caught                    26/30, 17/20        27/30, 17/20
router and drc violations         0, 0                0, 0
================================  ==================  ==================

Worst paths
-----------

``make path-report`` summarized the sign-off run's timing reports (worst
path of each group; levels are cells on the data path, skew is the capture
clock's arrival less the launch clock's):

::

   func setup SS
   group     slack_ps  startpoint                        endpoint                                 levels  skew_ps
   cfg_clk   136.3     u_store.u_scanner.head[76]        u_regs.s_axi_rdata[4]                    17      -40.1
   core_clk  86.1      u_store.write_select1[19]         u_store.u_scanner.bitmap[141]            18      -66.0
   rx_clk0   165.2     u_lane0.raw_block[44]             u_lane0.group_errors[4]                  32      -30.4
   rx_clk1   116.6     u_lane1.raw_block[2]              u_lane1.group_errors[0]                  31      -31.1
   rx_clk2   128.1     u_lane2.raw_block[1]              u_lane2.group_errors[0]                  28      -32.7
   rx_clk3   84.2      u_lane3.raw_block[46]             u_lane3.group_errors[4]                  31      -34.4

   func hold FF
   cfg_clk   10.9      u_regs.write_strobe[2]            u_regs.write_strobe[3]                   1       22.0
   core_clk  9.2       u_framer0.crc_state[2]            u_framer0.word2_bytes[67]                1       34.3
   rx_clk0   10.5      u_lane0.payload_last[54]          u_lane0.state_held[54]                   1       16.7
   rx_clk1   10.5      u_lane1.payload_last[39]          u_lane1.payload_last[38]                 1       18.3
   rx_clk2   10.9      u_lane2.payload_last[60]          u_lane2.payload_last[63]                 1       19.5
   rx_clk3   10.9      u_lane3.state_held[19]            u_lane3.payload_last[23]                 1       19.6

   shift setup SS: every register group above 3 ns; the bounded paths
   (path delay) at +188.5 ps, s_axi_wvalid into u_regs.write_data[9]
   shift hold FF: as func, the same paths and slack

- core_clk is limited by the store's accept path, from the write select
  registers through 18 cells of compare and bitmap update, and by the clock:
  the launching registers sit behind the store's write clock gate and its
  own subtree, and arrive 66 ps after the capturing bitmap. To go faster we
  would first balance the gated branch against the free one (a shorter
  subtree under the gate, or the gate's enable moved so that the select
  registers run on the free tree), then split the compare from the bitmap
  update.
- The lane clocks are limited by the block check, from the raw block through
  28 to 32 cells of descrambler and per-group error count into
  group_errors. The next step would be to register the per-group sum before
  the error count.
- cfg_clk is limited by the register read mux over the scanner's heads, 17
  cells at half the core rate, with 136 ps to spare.
- Hold is set by one-cell register-to-register paths, whose clock skew (16 to
  34 ps) and the 8 ps hold uncertainty take up the flop's own delay. The ECO
  aims at 11 ps and sign-off reads about 2 ps less than the flow.

Global route
------------

The global route of the clock tree stage's database (``build/pnr/grt.log``)
ended without overflow, since the stage stops on overflow. Usage by layer,
with a quarter of every layer's tracks held back for detailed routing:

=====  =======
Layer  Usage
=====  =======
M2     16.0 %
M3     25.3 %
M4     27.5 %
M5     20.5 %
M6     29.3 %
M7     21.8 %
=====  =======

The tightest area was at (157.3, 124.3) to (159.6, 126.5) um, at the west
edge of the right macro column beside header macro H1, where the channel's
write and read buses turn onto the macro pins. It reached 107% of the
capacity left for detailed routing, and 0.2% of the die was above 100% (at
R02 the same edge of the right column read 111%). Detailed routing ended
with no violation.

Own checks on the same layout
-----------------------------

- scan shift: 20 chains, 12,878 flops, 1,520 shift cycles, 20 passed;
- reset X-check: 800 core and 400 cfg cycles, 11 outputs, RTL and
  synthesized netlist, 0 failed;
- Gray buses (``build/views/rob_rx_gray_buses.rpt``): worst delay 137.1 ps
  and spread 47.2 ps at SS (u_eb2), 67.2 and 21.2 ps at FF, against 600 and
  60 ps;
- clock trees: core_clk 334.7 ps insertion and 35.5 ps skew at SS, the SRAM
  clock pins 51.5 to 61.1 ps ahead of the registers;
- clock-path slew: worst tree pin 63.0 ps at SS (core_clk), worst register
  clock pin 52.4 ps, limit 70 ps at every corner and mode;
- SLVT 7.3 % of the standard cells; utilization 53.9 % of the core L at the
  floorplan and 60.8 % after routing;
- view read-back: layout, abstract and timing reports pass. The delivered
  SDC's slack agrees with the source SDC's within 1.8 ps.

Release run
-----------

The same clean build was then judged at commit b098e32, which adds only the
mutant proofs and CI changes, with ``signoff run signoff/rob_rx.toml
--release -j 8 --out build/signoff/release`` (23.6 minutes). At a release the
extra bench does not count, and nothing may be open:

::

   PASS  mutants      2 of 2 items passed
         86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
         85 % (at least 70), 17 of 20 caught (3 others proved equivalent)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rob_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv was written by the working build's whole run with
``--record`` on the byte-identical layout, not by the clean run itself. Both
clean runs compared their figures with it and passed the record check.

Left out or weak
----------------

The SRAM views are typical only, so slack, power and IR drop through them
are estimates, and the SRAMs have no GDS, so drc and lvs take them as their
LEF pins. drc ran on the windows that the command picks, not the whole die.
The sign-off command's electrical check does not judge the SDC's clock-path
transition limit, which only the own report holds. Margins are thin on
core_clk insertion (15 ps) and hold (9.2 ps).
