R07 power and area recovery (release 1.2)
=========================================

Release 1.1 is signed off on release 1.0's layout with the 23-cell functional
ECO (record R06). Release 1.2 is to take power and standard-cell area back on
the same outline, to at most 59.0 mW (sign-off's workload run, mode func, TT,
over the whole run) and at most 9,000 um2 of cell area. This record starts
with the baseline: where release 1.1's power and its cells beyond synthesis
are.

Baseline
--------

``signoff run signoff/rob_rx_eco.toml --only power,placement,goals --out
build/r07/base_power`` ran on release 1.1's layout (``build/eco/pnr/final``).
The workload run lasted 13,721.9 ns. Its figures, in mW:

==========================  ========  ====================================
Group (sign-off)            Power     Note
==========================  ========  ====================================
internal                    31.461
switching                   10.356
leakage                     0.887
clock                       3.842     tree buffers and clock gates
sequential                  10.996    registers
combinational               9.045
macro                       37.821    18.821 from the SRAM Liberty, 19.000
                                      fixed allowance of the limits
total                       61.704    target 59.0
==========================  ========  ====================================

The cell area is 9,531.85 um2 against the target of 9,000. So 2.70 mW and
532 um2 must go. The 19 mW allowance for the six SRAMs cannot change, and the
SRAMs' own Liberty power only with their activity, so the 2.70 mW has to come
out of the 23.88 mW of the standard cells (11 %).

Power and area by kind
----------------------

``scripts/report_power.py`` sorts every instance of the per-instance power
file into one kind, by name, cell and connectivity of the final netlist, and
fails on a missing file, a line that it cannot parse, or an instance that
fits no kind. A register counts as gated when its clock pin is fed from a
clock gate through buffers only. Logic belongs to the unit whose registers,
macros or ports its output reaches; logic that reaches several units is
listed apart. Resized logic is a synthesized cell whose master differs from
synthesis (size, threshold voltage or both). The command was::

   python3 scripts/report_power.py --power build/r07/base_power/power/instances.tsv \
     --netlist build/eco/pnr/final.v --synthesized build/syn/rob_rx.v \
     --limits signoff/rob_rx.limits.toml \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_L_1x_220121a.lef \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_R_1x_220121a.lef \
     --lef $PLATFORM_DIR/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
     --lef $PLATFORM_DIR/lef/fakeram7_256x256.lef --lef $PLATFORM_DIR/lef/fakeram_256x64.lef

===========================  =======  ===========  ============  ==========  ========  ========
Kind                         Count    Internal mW  Switching mW  Leakage mW  Total mW  Area um2
===========================  =======  ===========  ============  ==========  ========  ========
clock tree buffers               675        1.437         2.366       0.004     3.808     182.8
clock gates                       55        0.028         0.006       0.000     0.034      14.4
registers, gated               7,824        2.447         0.185       0.023     2.656   2,855.9
registers, ungated             5,054        7.387         0.939       0.014     8.340   1,855.0
hold buffers                  10,288        0.518         0.192       0.001     0.711     835.0
repair, rebuffer               4,910        0.274         2.059       0.043     2.375     410.9
repair, remap                  1,807        0.143         0.179       0.007     0.328     193.3
repair, load_slew                239        0.025         0.213       0.000     0.238      22.2
repair, resized logic          6,999        0.733         1.529       0.019     2.281     845.1
port buffers                     968        0.143         0.231       0.001     0.375      72.8
macros                             6       17.205         0.843       0.773    18.821  12,576.5
logic                         20,873        1.121         1.612       0.002     2.735   2,244.2
fill and taps                 86,507        0.000         0.000       0.000     0.000  12,223.2
standard cells without fill   59,692       14.256         9.513       0.114    23.883   9,531.8
total of the power file      146,205       31.461        10.356       0.887    42.704  34,331.6
===========================  =======  ===========  ============  ==========  ========  ========

With the 19 mW allowance the total is 61.704 mW, and the standard cells
without fill come to 9,531.8 um2, both as sign-off reads them. The script was
seen to fail (exit 1) on a missing power file, a line with a non-numeric
figure, a line with a field merged, a hold buffer renamed to an unknown name
in both inputs, a netlist connection it could not parse, and a power file
that names an instance the netlist lacks.

Registers and logic by unit, where the four lanes, elastic buffers, framers,
deskew units and counters are summed over their instances:

=======================  =====  ========  =========  =======  ==========  ===========
Unit                     Gated  Gated mW  Gated um2  Ungated  Ungated mW  Ungated um2
=======================  =====  ========  =========  =======  ==========  ===========
u_lane0 to u_lane3           0     0.000        0.0    1,648       2.936        602.4
u_eb0 to u_eb3           2,720     0.893      992.8    1,168       1.834        427.1
u_store                  1,216     0.445      446.0    1,060       1.432        390.6
u_framer0 and u_framer1  1,008     0.496      367.4      338       0.929        128.1
u_deskew0 and u_deskew1      0     0.000        0.0      294       0.576        107.2
u_count0 and u_count1        0     0.000        0.0      352       0.475        128.4
u_regs                       0     0.000        0.0      161       0.110         58.7
u_out                    2,880     0.821    1,049.8       15       0.029          5.9
reset synchronizers          0     0.000        0.0       18       0.019          6.7
=======================  =====  ========  =========  =======  ==========  ===========

=========================  ======  ========  ========
Logic by unit              Count   Total mW  Area um2
=========================  ======  ========  ========
u_lane0 to u_lane3          5,027     1.246     518.6
u_eb0 to u_eb3              3,156     0.463     397.4
several units                 652     0.266      65.4
u_framer0 and u_framer1       679     0.249      70.5
u_store                     7,245     0.195     784.1
u_out                         383     0.158      43.8
u_deskew0 and u_deskew1       605     0.127      62.1
ports only                    673     0.027      46.6
u_count0 and u_count1       1,254     0.004     115.6
u_regs                      1,187     0.001     139.6
=========================  ======  ========  ========

An ungated register costs 1.65 uW on average and a gated one 0.34 uW, nearly
all of it internal power at the clock pin. The lanes' 1,648 registers run
ungated on the recovered clocks and take 2.94 mW, the largest single group.
The rebuffer cells take 2.38 mW, most of it switching power of the nets they
drive.

Hold buffers
------------

The layout holds 10,288 hold buffers (835.0 um2, 8.8 % of the cell area,
0.711 mW). Where they were inserted, by the first database of release 1.0's
build (``build/pnr``) whose DEF names them:

===============  ========  ======================================================
Stage            Buffers   Step
===============  ========  ======================================================
placement              6   within setup repair
clock tree         8,891   37 within setup repair, 8,855 by the hold repair at
                           10 ps margin (one removed later by the release 1.1 ECO)
global route       1,346   9 within setup repair, 1,337 by the hold repair at
                           10 ps margin on the routed estimates
hold ECO              45   one buffer per endpoint under 11 ps after extraction
                           (46 inserted, one removed by the release 1.1 ECO)
===============  ========  ======================================================

By path, from the final netlist: each chain of hold buffers is traced to the
pins it drives and to the start points of the cone behind it.

====================================  =======  ======  ========  =======
Path                                  Buffers  Chains  Area um2  Power mW
====================================  =======  ======  ========  =======
scan links (flop QN to SI)              7,026   6,219     563.0    0.232
scan links whose QN also feeds logic      487     220      39.6    0.030
register to register (functional)       1,245     950     103.3    0.074
ports                                     821     322      74.5    0.262
SRAM inputs                               651     339      49.7    0.114
crossings (cfg_clk to core_clk)            58      26       4.8    0.000
====================================  =======  ======  ========  =======

So 73 % of the hold buffers sit on scan links, which carry no data in
functional mode but must hold in shift.

Hold by cause
-------------

To see why the endpoints fail, we ran the clock tree stage of release 1.0
again from its placed database, with a copy of the flow scripts in which only
the hold repair step is removed, at 4 threads and with ``CTS_ARGS="-max_skew
40"`` (the router on ``build/r07b/flow/cts.tcl``, with ``PNR_DIR=build/r07b/pnr``
holding a copy of ``build/pnr/place.odb``). The
tree, the SRAM taps, the cfg_clk delay chain and the setup repair came out as
in release 1.0 (same repair rows, 443 buffers inserted, 554 removed, 19,725
resized, worst setup -16.55 ps on the scan enable). Hold at the fast corner
before repair::

   cfg_clk  -12.72   core_clk  -16.75   rx_clk0  -23.00
   rx_clk1  -25.38   rx_clk2   -29.58   rx_clk3  -27.27

A further session read that database, timed every endpoint under 10 ps of
hold slack at the fast corner with the flow SDC (7,468, the count that
release 1.0's hold repair found) and timed them again with the derates
unset and no hold uncertainty. For each endpoint we split the slack into the
nominal skew (capture minus launch arrival, less the reconvergence credit),
the 8 ps hold uncertainty, the 5 % derate on the unshared clock path and on
the data path, and the hold time of the capture pin. Each endpoint is then
given the first cause in this order that makes it fail: nominal timing
alone, then the uncertainty, then OCV, else only the 10 ps repair margin.
No endpoint fails at zero skew, so every nominal failure is one of skew.

====================  =========  ====  ===========  =====  ===========  =========  =========  ==========
Path                  Endpoints  Skew  Uncertainty  OCV    Margin only  Fail at 0  Fail at 5  Fail at 10
====================  =========  ====  ===========  =====  ===========  =========  =========  ==========
scan links                6,133     0            6  1,489        4,638      1,495      3,708       6,133
register to register        812     0            0    132          680        132        509         812
SRAM inputs                 192     0            0      4          188          4         40         192
crossings                    14     0            0      2           12          2          5          14
ports                       317   188           48     81            0        317        317         317
all                       7,468   188           54  1,708        5,518      1,950      4,579       7,468
====================  =========  ====  ===========  =====  ===========  =========  =========  ==========

The mean terms, in ps (launch and capture are the derated clock arrivals at
the fast corner):

====================  =====  =====  =========  ========  ======  =======  =========
Path                  Slack  Skew   Clock OCV  Data OCV  Launch  Capture  Hold time
====================  =====  =====  =========  ========  ======  =======  =========
scan links              2.7    6.2        8.8       1.7   142.2    167.5        6.0
register to register    3.5   10.0       11.2       2.1   161.2    192.0        6.6
SRAM inputs             6.6  -20.0       10.9       3.1   163.0    162.0       55.0
crossings               4.9   22.3       17.5       3.1   155.6    195.3        6.9
ports                 -20.4   11.1       12.9       0.9   116.9    140.9        5.9
====================  =====  =====  =========  ========  ======  =======  =========

* Three quarters of the endpoints (5,518) meet hold with the uncertainty
  and OCV and fail only the repair margin. With a margin of 5 ps, 4,579 would
  fail, and with none 1,950.
* The derate on the unshared clock path costs 8.8 ps on a mean scan link, more
  than its nominal skew of 6.2 ps. Every one of the 6,133 failing links
  joins flops on two different leaf buffers (1,057 of them in two units, 224
  between a gated and an ungated branch), so the reconvergence credit covers
  only the levels above the leaves.
* If each scan link's launch and capture flops were on one leaf buffer, its
  slack would be its data path less the hold time and uncertainty: at least
  13.3 ps and 17.7 ps on average. None of the 6,133 would fail at a margin of
  0, 5 or 10 ps.
* The 317 port endpoints are the lane inputs (rx_clk0 to rx_clk3, 257) and
  the AXI inputs (cfg_clk, 60). Their budget counts from the mean register
  arrival with no reconvergence credit, and their registers sit late in the
  tree, so they fail on nominal skew.
* Every endpoint under 10 ps at the slow corner is also under it at the fast
  corner.

Repair cells by cause
---------------------

The repair cells of release 1.1 by the stage that first holds them, with the
faults that each step of that stage reported (``build/pnr/*.log``):

==============  ========  =====  ==========  =======================================================
Stage           rebuffer  remap  load_slew   What the stage's repair reported
==============  ========  =====  ==========  =======================================================
placement          3,294    385         230  Timing-driven placement buffered and sized twice (area
                                             +369.5 um2, then -32.0 um2). Electrical repair found 207
                                             slew and 3 capacitance faults, no fanout fault, and
                                             inserted 262 buffers in 249 nets and resized 220 cells.
                                             Setup repair started with no failing endpoint (+6.0 ps)
                                             and still removed 339 buffers, inserted 300, resized
                                             17,199 cells (11,435 of them by threshold voltage) and
                                             rebuilt 569 cones.
clock tree           375  1,167           9  Electrical repair found 4 slew faults (9 buffers, 7
                                             resized). Setup repair found 2,916 failing endpoints
                                             (-125.5 ps, scan_en to SE) and removed 554 buffers,
                                             inserted 443, resized 19,725 (14,548 by threshold
                                             voltage) and rebuilt 965 cones. It ended at -16.5 ps.
global route       1,241    255           0  Electrical repair found no fault. Setup repair found
                                             376 failing endpoints (-14.0 ps) and removed 170
                                             buffers, inserted 1,304, resized 9,294 and rebuilt 172
                                             cones. The hold repair resized another 1,539 cells.
==============  ========  =====  ==========  =======================================================

Of the 6,999 resized synthesized cells, 4,724 changed only their threshold
voltage, 1,254 only their size and 1,021 both. They now use 2,304 LVT, 3,126
RVT and 1,569 SLVT cells.

Most repair cells thus come from setup repair, which also sizes cells on
paths that met, and at the clock tree stage from the scan enable paths that
it could not close. No split cells are in this layout.

What was not run
----------------

* The global route stage was not run again without its hold repair, so the
  1,346 hold buffers of that stage have no cause beyond their count.
* The split of causes rests on timing with placement estimates at the clock
  tree stage, not on the routed and extracted layout.
* A logic cell's unit follows its fanout. Resized logic is counted as repair
  and not by unit.
* The rebuffer cells of the placement stage cannot be told apart between the
  timing-driven placement and its setup repair from the logs.

Recovery plan
-------------

The plan (rob_rx plan, Power recovery) was written from the tables above and
read by one reviewer with the requirements and the plan (design review, Review
of release 1.2). A first trial layout (attempt 1 below) had been built before
the plan was written, to see the flow run end to end with the new stages, and
its figures were not used for the estimates. The duty figures of ``ce`` come
from the activity of the baseline run (``build/r07/base_power``): 26.5% high
and 13.3% reads in each group.

==========================  ===========  ===========  =================================
Step                        Est. mW      Est. um2     Cause in the baseline
==========================  ===========  ===========  =================================
SRAM clock gates            -10.3        +3           17.15 mW of macro clock power on
                                                      every edge, ``ce`` high in 26.5%
Scan chains along the tree  -0.2         -500         7,513 hold buffers on scan links
                                                      between two leaf buffers
Hold repair once, at 8 ps   -0.02        -30          margin-only endpoints off the
                                                      scan links
==========================  ===========  ===========  =================================

Attempts
--------

All three attempts share the patched RTL, synthesis (42,793 cells, 12,884
registers) and release 1.0's floorplan and placement scripts (``make
lp-place``). They differ in the stages after placement. The flow figures are
the router's own timing after extraction. Sign-off figures are from
``signoff run signoff/rob_rx_lp.toml`` on that layout.

Attempt 1: SRAM gates at the tap, chains along the tree, release 1.1's hold margins
    The gate of each macro stood at its clock tap, ``read_pending`` had a
    reset, and hold was repaired at 10 ps at the tree and at global route and
    at 11 ps on the routed database, as in release 1.1. The chains were
    stitched again with 12,392 of 12,864 links within one leaf net. Hold
    buffers fell from 10,288 to 3,699, of which the hold repairs put in
    2,844 at the tree, 827 at global route and 12 on the routed database. ``signoff run ... --only
    power,placement,goals`` read 50.318 mW and 8,876.6 um2. The flow read
    +42.4 ps of setup at SS, on ``out_ready`` through a hold buffer that the
    tree's repair had put in the input path.

Attempt 2: read_pending without reset, hold repaired after routing
    Review finding P1 took the reset off ``read_pending``. Hold was repaired
    at the tree without a margin, not at global route, and on the routed
    database in rounds to 8 ps (500 buffers, then 2). The first layout of
    this attempt left ``g0_line_lo``'s clock 23.8 ps after the core mean,
    because the repair at global route had put two small buffers on the long
    wire of its clock chain (P4). The chains' cells and wires are now held
    from repair, and the hold stage fails a layout whose macro clock leads by
    less than 30 ps. The whole sign-off run passed every check but the record
    (no rows yet): 51.044 mW, 8,933.0 um2, setup +80.8 ps at SS, hold +5.9 ps
    at FF against +8.0 ps in the flow, 1,939 hold buffers, mutants 27 of 30
    and 18 of 20.

    The area rose by 56 um2 over attempt 1 although hold buffers fell by
    1,760. Right after the tree, before repair, the worst core_clk path was
    the gate's enable at -95.2 ps: at the tap the gate stood up to 90 um from
    the OR gate of its enable, whose NAND2x1 drove 22.7 fF with a 297 ps slew,
    and the gate's setup grew to 103 ps with that slew. Setup repair at the
    tree then inserted 1,775 buffers and sized 4,976 cells up (release 1.0:
    443 and 3,782), and the registers' area rose by 97 um2.

Attempt 3: the gate beside the macro
    The gate now stands beside the macro with the buffer that drives the
    macro's pin after it, and the driver at the tap takes the long wire.
    After the tree the worst core_clk path was -21.5 ps. The flow read
    8,821.2 um2, 1,640 hold buffers (7 from placement, 1,263 at the tree, 4
    at global route and 366 on the routed database in two rounds), setup +53.3 ps at SS, hold
    +8.0 ps at FF and every macro clock at least 40.9 ps ahead of the core
    mean at SS. The whole sign-off run with
    ``--record`` on this layout (commit e7b8ce6) ended ``SIGNOFF PASS`` with
    29 checks: 50.617 mW, 8,821.2 um2, setup +62.1 ps at SS, hold +6.8 ps at
    FF, IR drop 1.47 %, mutants 27 of 30 and 18 of 20, and the bench and
    gate-level runs passing on both netlists. Its figures are release 1.2's
    rows of ``runs/signoff.csv``.


Sign-off from a clean checkout
------------------------------

``make -j4 signoff`` ran in a clean checkout of commit fbb0bbf, beside the
lock, with an empty build folder. It exited 0 after 6,180 s and ended::

   SIGNOFF PASS rob_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_rx_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's figures equal those of attempt 3, its final DEF is byte for
byte that of the working build, and the record check compared them with
``runs/signoff.csv``. The own checks on release 1.2's layout passed in the
same run: the layout check (19 of 19), the scan shift (20 chains, 12,884
flops), the reset X-check on the RTL and the synthesized netlist, the own
reports and ``make views`` with every read-back. A CI run (``.ci/run`` with
an empty HOME) of the same commit passed in 26.4 minutes beside it.

Release 1.2 against release 1.1
-------------------------------

Release 1.1 from the baseline run and R06, release 1.2 from the sign-off run
of attempt 3 and the own reports on its layout (``make lp-own-reports``,
``make lp-instance-report``). Power is the workload run at TT, in mW.

===============================  ============  ============
Figure                           Release 1.1   Release 1.2
===============================  ============  ============
power, total                     61.70         50.62
internal                         31.46         20.47
switching                        10.36         10.25
leakage                          0.89          0.90
clock (tree and gates)           3.84          3.80
sequential                       11.00         11.03
combinational                    9.05          8.77
macro (19.00 of it allowance)    37.82         27.01
standard cells only              23.88         23.61
cell area, um2                   9,531.8       8,821.2
placed cells (sign-off)          59,692        50,998
synthesized cells in layout      40,805        42,053
clock tree buffers               675           729
hold buffers                     10,288        1,640
repair buffers, resized logic    7,924         6,576
setup, worst at SS (ps)          +84.2         +62.1
hold, worst at FF (ps)           +9.3          +6.8
core_clk insertion at SS (ps)    334.7         343.3
core_clk skew at SS (ps)         35.4          34.8
static IR drop                   1.47 %        1.47 %
wire length, um                  564,040       556,716
SLVT share of logic              7.3 %         12.2 %
===============================  ============  ============

Power by kind (``make lp-power-report`` on the sign-off run's per-instance
file):

===========================  =======  ========  ========
Kind                         Count    Total mW  Area um2
===========================  =======  ========  ========
clock tree buffers               729     3.757     191.6
clock gates                       61     0.043      16.0
registers, gated               7,824     2.666   2,855.2
registers, ungated             5,060     8.366   1,858.9
hold buffers                   1,640     0.252     131.5
repair, rebuffer               4,811     2.283     406.2
repair, remap                    494     0.105      51.7
repair, load_slew                298     0.317      29.1
repair, resized logic          8,792     2.666   1,041.0
port buffers                     973     0.401      76.7
macros (Liberty)                   6     8.011  12,576.5
logic                         20,316     2.750   2,163.3
===========================  =======  ========  ========

* The SRAM gates took the macros' Liberty power from 18.82 to 8.01 mW, 0.5 mW
  more than estimated. The six gates and registers cost 0.05 mW.
* The standard cells gained little power (23.88 to 23.61 mW). The hold
  buffers gave back 0.46 mW, but resized logic rose by 0.39 mW and 1,793
  cells, from the heavier setup repair that release 1.2's tree stage did (R07,
  attempt 2), and the six new registers sit on ungated clocks.
* The cell area fell by 710.6 um2, mostly 703.5 um2 of hold buffers and
  141.6 um2 of remap cells, while resized logic grew by 195.9 um2 and the
  clock tree by 8.8 um2.

Where the margins went
----------------------

* Setup, +84.2 to +62.1 ps. The worst core_clk path is still the enable of
  the store's write gate 1, from ``u_framer1.in_word`` (13 levels). Its data
  arrives as before (925.2 against 923.0 ps in the flow's timing at SS), but
  the gate's clock now comes 17 ps earlier (118.5 against 135.7 ps) and the
  launching flop's 13 ps later (322.3 against 309.3 ps), and the gate's setup
  grew by 6.5 ps. The gate and the launching flop sit on different branches
  of a tree that was built anew for the new placement.
* Hold, +9.3 to +6.8 ps. The hold stage aims at 8 ps in place of 11 ps, and
  sign-off read 1.2 ps less than the flow on the worst endpoint (attempt 2:
  2.1 ps less). The per-endpoint gap was not measured.
* Insertion, 334.7 to 343.3 ps against 350. The core tree is built by the
  same script from a new placement, and its latest registers came 8.6 ps
  later. The tree was not changed in this release (plan, Power recovery,
  candidates left).

Findings on release 1.1
-----------------------

The reading of release 1.1 (commit 04eb663) found four items, each settled
in the named file.

1. The integration notes' open items spoke of one SDC and of timing models
   for mode func only, against the views delivered per mode and corner. They
   now follow the views (rob_rx integration notes, Open items).
2. The shift-mode path from ``u_cfg_rst.stage[2]`` to ``s_axi_rvalid`` lost
   112 ps in the ECO because the patch hung three new gates on the
   synchronizer flop's own output net, which grew from 0.86 to 81.85 um and
   14.8 fF. The x1 flop then drove it with a 190 ps slew, and the flop and
   the inverter after it took 107 of the 120 ps. The integration notes now
   state that the five AXI handshake outputs are combinational from the
   register reset (AXI handshake outputs). Release 1.2 is synthesized anew,
   and the net has two loads again.
3. The two core-reset trials of the restart run that straddled after a trial
   that deskewed at once come from the sweep, not the block: the end of a
   restart moves by about 2.5 ns with the lanes' clock phase while the sweep
   steps by 0.62 ns, and each such trial did what the plan says (R06, Later
   analysis).
4. R06 now says that none of its change targets was set before the change
   was laid in, and that the nets target (98) was chosen with the partial
   run's 83 known. Release 1.2's targets are the specification's, and the
   estimates of the recovery plan were written before attempts 2 and 3.

What was not run
----------------

* The cause split of the hold buffers rests on placement estimates at the
  tree stage of release 1.0, and the global route round has no cause.
* The gap between the flow's hold slack and sign-off's was read on the worst
  endpoint only.
* Attempt 1's scripts were not committed, and its layout had no whole
  sign-off run.
* The SRAM gate proof compares bit 0 of the read data, with an argument that
  every bit is the same slice of the model, and assumes that a macro starts
  without a finished read unless one is pending.
* Power and IR drop rest on the SRAMs' typical Liberty views and a fixed
  allowance, so they are estimates.
