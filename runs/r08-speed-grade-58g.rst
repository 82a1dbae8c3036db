R08 speed grade 58G (release 1.3)
=================================

A chip of the same family runs its lanes at 58.0 Gb/s. Every clock keeps its
relation to the lane rate, so each period is 53.125/58 of release 1.2's
(``core_clk`` 862.069 ps, ``cfg_clk`` 1724.138 ps, the lanes 1103.227 ps at
+200 ppm), while the port budgets stay as they are in ps. The grade is laid
out anew on release 1.2's outline, pins and macro places, with spare cells.
This record starts with release 1.2's routed layout timed at the grade's
clocks.

Baseline
--------

``make g58-baseline`` times release 1.2's routed layout (``build/lp/pnr``) by
sign-off at the grade's clocks (``signoff run signoff/rob_rx_58g.toml -D
syn=build/lp/syn -D pnr=build/lp/pnr --only timing``) and reads its slack by
clock and port group with sign-off's parasitics (``flow/reports/
slack_classes.tcl`` in OpenROAD's timer, ``build/g58/baseline/classes``). The
slack check failed on three of 27,041 endpoints. Worst slack in ps, with the
failing endpoints in parentheses:

=================  ==============  ==============  ==============  ==============
Class              func setup SS   func hold FF    shift setup SS  shift hold FF
=================  ==============  ==============  ==============  ==============
``core_clk``       -17.0 (2)       +6.8            +274.1          +6.8
``cfg_clk``        +60.6           +11.3           +406.8          +11.3
``rx_clk0``        +82.5           +8.0            +398.1          +8.0
``rx_clk1``        +71.1           +7.4            +424.0          +7.4
``rx_clk2``        +66.1           +7.0            +426.1          +7.0
``rx_clk3``        -8.6 (1)        +9.4            +411.7          +9.4
``rx_data`` in     +455.8          +8.6            idle            idle
``out_ready`` in   +48.7           +11.5           idle            idle
``out_*`` out      +28.1           +42.6           idle            idle
``s_axi`` in       +386.7          +8.2            idle            idle
``s_axi`` out      +486.8          +47.8           idle            idle
``scan_in`` in     idle            idle            +2,986.7        +15.0
``scan_out`` out   idle            idle            +2,972.8        +60.9
=================  ==============  ==============  ==============  ==============

Idle ports carry the 600 ps bound of their mode and are left out. At TT and
FF every setup class has 116 ps or more. The worst paths, from sign-off's
reports (``build/g58/baseline/paths.rst``):

* ``core_clk``: ``u_framer1.in_word[45]`` to the enable of
  ``u_store.u_write_gate1``, 13 levels, 591.4 ps of data, and the gate's clock
  204.2 ps ahead of the launching register. The framer's accept logic meets
  the clock gate at the head of its gated branch. This was release 1.2's
  worst path at +62.1 ps.
* ``rx_clk3``: ``u_lane3.raw_block[3]`` to ``group_errors[0]``, the block
  check, 31 levels and 1,044.6 ps of data. The other lanes have 66 to 83 ps on
  the same check, so lane 3's cells were sized for 1,204 ps and no more.
* The outputs: the head select of the output stage from ``read_slot`` to the
  east pins, +28.1 ps.

No path ends short by more than its clock's shortening (79 ps on
``core_clk``, 101 ps on the lanes), so each class is one that a layout at the
grade's clocks could size for.

The flow's own timing
---------------------

The flow times one mode, with ``scan_en`` free. ``make g58-scan-en-trial``
reads the same routed layout in the router's timer with its own extraction,
in the grade's flow mode and in release 1.2's flow mode at the grade's clocks
(the grade's mode without its ``scan_en`` block), and then runs the grade's
placement and tree stages in release 1.2's mode (``build/g58/trial_scan_en``).
Setup at SS, in ps:

==============  ===============  =================  =====================
Class           grade's mode     release 1.2 mode   sign-off (above)
==============  ===============  =================  =====================
``core_clk``    -33.9 (5)        -33.9 (5)          -17.0 (2)
``rx_clk3``     -22.2 (1)        -22.2 (1)          -8.6 (1)
``out_*``       -15.0 (57)       -15.0 (57)         +28.1
``scan_en``     +2,735.5         +47.7              not timed
==============  ===============  =================  =====================

Functional endpoints read the same in both modes. The router reads
``core_clk`` 17 ps and the lanes 14 ps worse than sign-off, and the outputs
43 ps worse, because its timer places the port budgets' reference register
differently (see Hold gap below). On release 1.2's final layout ``scan_en``
still has 47.7 ps at the functional period, since release 1.2's repair sized
it for 941 ps. A new tree stage of the grade in release 1.2's mode starts far
worse:

=================  ======================  ======================
After the tree     release 1.2 mode        grade's mode (attempt 2)
=================  ======================  ======================
``scan_en``        -151.0 (3,306)          +1,486.9
``core_clk``       -31.1 (3)               -30.5 (2)
``out_*``          -63.5 (164)             -0.5 (1)
instances after    56,384                  55,067, of them 437
repair                                     spares
=================  ======================  ======================

Sign-off holds ``scan_en`` constant in both modes, so that bound is the
flow's alone. After repair the older mode left the lanes 110 to 155 ps poorer
(``rx_clk0`` +46.0 against +156.0 ps, in a trial of each mode on the same
placement before spares), as repair spent its passes on the scan enable
tree.

Hold gap
--------

``make lp-hold-gap`` compares, endpoint by endpoint, release 1.2's hold stage
timing (``eco.odb``, both corners, the flow mode, the router's extraction)
with sign-off's at FF (its own SPEF and Liberty copies, both modes, the worse
of the two, in OpenROAD's timer) (``build/lp/reports/hold_gap.rpt``). Over the
10,205 endpoints under 20 ps in either view, the gap (flow minus sign-off) is:

=======  ======  ======  ======  ======  ======  ======
min      1 %     5 %     50 %    95 %    99 %    max
=======  ======  ======  ======  ======  ======  ======
-8.84    -0.95   -0.13   +0.36   +0.90   +1.55   +3.66
=======  ======  ======  ======  ======  ======  ======

Sign-off read 360 endpoints more than 1 ps worse than the flow, 31 more than
2 ps and none more than 4 ps. Most of the largest gaps are D pins of
``u_store.write_data*``. Release 1.2's worst sign-off endpoint,
``u_framer1.in_word[78]``, reads 8.63 ps in the flow and 6.78 ps in sign-off,
a gap of 1.85 ps rather than the 1.2 ps that R07 read from the two worst
figures. The sign-off view agrees with sign-off's own per-endpoint slacks to
0.0005 ps. The router's timer, given sign-off's SPEF, read every output port
19 ps below sign-off and inputs up to 13 ps below, because it takes a port
budget's reference register at its late clock arrival for hold, so the
sign-off view runs in OpenROAD.

Plan
----

The plan (rob_rx plan, Speed grade 58G) was written from the tables above and
read by one reviewer with the requirements and the plan (design review,
Review of release 1.3). A first trial layout, with release 1.2's hold margin
and without spares, had been built before the plan was written, to see the
grade's stages run end to end, and the plan quotes it where it says so.

=============================  ===================================  =====================================
Fix                            Cause in the baseline                Estimate
=============================  ===================================  =====================================
Layout at the grade's clocks   three endpoints sized for 941 and    the three endpoints met
                               1,204 ps
``scan_en`` at the shift       3,306 pins at -151.0 ps after the    about 670 fewer instances after the
period in the flow             tree, for no sign-off bound          tree, lanes' margin kept
Hold buffers at their pin      a macro input's buffer at the        36 ps of setup on such paths
                               macro's origin drove the pin edge
Hold aim 10 ps                 gap up to 3.66 ps, 99 % under 1.55   about 270 more hold buffers, 20 um2
Spare cells                    required                             437 cells, 53.3 um2
=============================  ===================================  =====================================

No RTL change was needed: no class misses by more than its clock's
shortening, and the release scanner's loop is untouched. The bench patch
(``g58/tb.patch``) makes the lanes' period and every time of the bench that
follows it scale with the core period, and moves no cycle count that a
pipeline sets.

Trials before the attempts
--------------------------

These ran by hand in scratch folders from the grade's placement, and their
scripts are the committed stages at the time unless named.

Trial layout, release 1.2's hold margin, no spares
    The grade's stages with the hold stage at 8 ps and its buffers at the
    load's origin. ``signoff run ... --only timing`` on it passed: setup +10.9
    ps at SS, hold +6.1 ps at FF. The worst setup path was an SRAM write data
    input whose hold buffer, a BUFx2 at the macro's origin, drove 15.5 fF
    of wire along the pin edge: the path lost 36.5 ps when the hold stage put
    the buffer in. With the buffer placed at the pin that it drives, the same
    route gave +42.5 ps, and with the 10 ps margin 752 hold buffers in place
    of 483 and +48.5 ps.

Setup repair on failing paths only
    The router's option that keeps setup repair to the cells of failing paths
    (``tools/README.rst``, Setup repair) left the tree stage at -62.0 ps on the
    outputs and -30.8 ps on ``core_clk``, against +32.2 and +26.8 ps with the
    full repair. The full repair stays.

Attempts
--------

Both attempts share release 1.2's RTL, synthesis at the grade's clocks and
release 1.0's floorplan and placement scripts (``make g58-place``), then the
grade's stages (``g58/g58.mk``). Sign-off figures are from ``signoff run
signoff/rob_rx_58g.toml`` on that layout.

Attempt 1: the planned stages, periods rounded up
    Spares after placement, the tree stage, global route, the hold stage at
    10 ps with its buffers at their pins. The layout check passed 24 of 24.
    The sign-off run was stopped after its crossings check failed: the
    configuration had ``related_clocks`` below its ``[vars]`` table, where it
    was read as a variable, so ``cfg_clk`` and ``core_clk`` were taken as
    unrelated and 11,341 crossings were unlisted. Every check that finished
    before the stop passed, slack and power among them. The reviewer's
    findings R3, R4, R7 and R9 were then laid in.

Attempt 2: periods rounded down, spares fixed in place
    ``core_clk`` 862.068 ps and ``cfg_clk`` 1724.136 ps, each spare within
    5 um of its group and fixed after its stage, the restart sweep's lead
    following the reset length. Synthesis gave 42,727 cells (12,884
    registers). The flow read +44.3 ps of setup at SS and +10.0 ps of hold at
    FF after the hold stage (698 buffers in two rounds), and every macro
    clock 33.9 ps or more ahead of the core mean at SS. ``make g58-signoff
    G58_SIGNOFF_FLAGS=--record`` on the working build (the stages of commit
    d211998) ended
    ``SIGNOFF PASS`` with 29 checks: 55.627 mW, 8,827.9 um2, setup +52.5 ps
    at SS, hold +7.7 ps at FF, 14 exceptions over 5,448 endpoints, mutants
    27 of 30 and 18 of 20 with the extra benches. Its own checks passed: the
    layout check (25 of 25 with the spare rules), the scan shift (20 chains,
    12,884 flops), the reset X-check on the RTL and the synthesized netlist,
    the own reports and the views with their read-back. Its figures are the
    grade's rows of ``runs/signoff.csv``.

Worst paths of attempt 2 (sign-off, ``build/g58/reports/paths.rst``):

* ``core_clk`` setup +52.5 ps, still the framers' accept logic into the
  store's write gate (13 levels, 533.5 ps of data, the gate 201.2 ps early).
* The lanes have 168.6 to 234.4 ps on the block check, the outputs 92.4 ps
  and ``out_ready`` 88.7 ps.
* Hold +7.7 ps at FF from link 1's framer into the store's write data, two
  levels. The lanes and ports keep 9.1 ps or more.

Estimates against results
-------------------------

=============================  =====================================  =========================================
Fix                            Estimate (plan)                        Attempt 2
=============================  =====================================  =========================================
Layout at the grade's clocks   the three endpoints met                met: ``core_clk`` +52.5, ``rx_clk3``
                                                                      +182.1, outputs +92.4 ps
``scan_en`` at the shift       about 670 fewer instances after the    55,067 after the tree, 437 of them
period in the flow             tree, lanes' margin kept               spares, against 56,384 in release 1.2's
                                                                      mode; on attempt 1's netlist the same
                                                                      stage held 664 fewer without spares
Hold buffers at their pin      36 ps back on such paths               every macro input has 52.5 ps or more,
                                                                      against +10.9 ps on the trial layout
Hold aim 10 ps                 about 270 more buffers, 20 um2         698 routed hold buffers against 366 in
                                                                      release 1.2, hold buffers 146.4 against
                                                                      131.5 um2
Spare cells                    437 cells, 53.3 um2                    437 cells, 53.3 um2
=============================  =====================================  =========================================

Release 1.2 against the grade
-----------------------------

Sign-off figures, SS for setup and FF for hold, each layout at its own
clocks, and the own reports on each layout. Setup by class is read with
``flow/reports/slack_classes.tcl`` on sign-off's parasitics. Power is the
workload run at TT with each grade's SRAM allowance.

================================  ================  ================
Figure                            Release 1.2       Release 1.3 (58G)
================================  ================  ================
``core_clk`` period (SDC)         941.176 ps        862.068 ps
setup ``core_clk`` / ``cfg_clk``  +62.1 / +139.7    +52.5 / +185.4
setup lanes, worst                +92.6 ps          +168.6 ps
setup outputs / ``out_ready``     +107.2 / +127.8   +92.4 / +88.7
hold func, worst                  +6.8 ps           +7.7 ps
hold shift, worst                 +6.8 ps           +7.7 ps
``core_clk`` insertion / skew     343.3 / 34.8 ps   330.8 / 34.0 ps
lane insertion, largest           231.2 ps          218.1 ps
power, total                      50.617 mW         55.627 mW
  standard cells                  23.606 mW         26.063 mW
  SRAM Liberty                    8.011 mW          8.663 mW
  SRAM allowance                  19.000 mW         20.900 mW
cell area                         8,821.2 um2       8,827.9 um2
  of it spares                    none              53.3 um2
placed standard cells             50,998            50,549
synthesized logic                 42,053            41,303
clock tree buffers                729               673
hold buffers                      1,640             1,870
repair buffers and resized        6,576             6,266
routed wire length                556,716 um        556,939 um
static IR drop                    1.47 %            1.55 %
exceptions / endpoints            14 / 5,448        14 / 5,448
================================  ================  ================

The standard cells draw 2.46 mW more, of which the clock's 9.2% accounts for
2.17 mW. Most of the rest is the cones that setup repair rebuilt (0.34
against 0.11 mW) and the hold buffers (0.33 against 0.25 mW), by the power
report by kind (``make g58-power-report``, ``make lp-power-report``). The
lanes' setup rose although their period fell by 101 ps, since the grade's
placement and repair sized their block check for the shorter period. The area is 6.7 um2 above release 1.2 with the spares,
and 46.6 um2 below it without them. No exception was added and no endpoint
came under one, so the cap of 5,900 is not used.

Margins
-------

Worst slack of each clock in both modes on attempt 2, sign-off's parasitics
(``build/g58/reports/classes``), in ps:

============  ============  ===========  ============  ===========
Clock         func setup    func hold    shift setup   shift hold
              SS            FF           SS            FF
============  ============  ===========  ============  ===========
``core_clk``  +52.5         +7.7         +240.7        +7.7
``cfg_clk``   +185.4        +12.3        +421.7        +12.3
``rx_clk0``   +168.6        +10.1        +429.1        +10.1
``rx_clk1``   +179.7        +9.7         +436.1        +9.7
``rx_clk2``   +234.4        +9.8         +427.7        +9.8
``rx_clk3``   +182.1        +10.2        +433.6        +10.2
============  ============  ===========  ============  ===========

The clock trees report (``make g58-own-reports``) reads, at SS in both modes,
against the plan's 350 ps of insertion and 80 ps of skew:

============  ============  ========  =================
Domain        Insertion     Skew      Macro lead
============  ============  ========  =================
``core_clk``  330.8 ps      34.0 ps   40.4 to 69.8 ps
``cfg_clk``   314.0 ps      3.5 ps    -
``rx_clk0``   196.6 ps      5.5 ps    -
``rx_clk1``   218.1 ps      10.5 ps   -
``rx_clk2``   186.6 ps      9.6 ps    -
``rx_clk3``   214.9 ps      9.7 ps    -
============  ============  ========  =================

The worst clock-path pin reads 58.7 ps at SS against 70 ps, SLVT is 11.6% of
the logic instances, and the Gray buses take at most 106.6 ps with a spread
of 17.1 ps (``u_eb2``, SS).

``make g58-hold-gap`` compares the grade's hold stage with sign-off as for
release 1.2 (``build/g58/reports/hold_gap.rpt``): over 10,169 endpoints the
gap runs from -4.57 to +3.44 ps, with a 99th percentile of +1.98 ps. Sign-off
read 653 endpoints more than 1 ps worse than the flow, 93 more than 2 ps and
none more than 4 ps. The stage left every endpoint at 10.0 ps or more, and
sign-off read +7.7 ps at worst, so the 10 ps aim gave the 8 ps that the plan
set on all but a few endpoints. Its largest gaps are on ``u_store.write_data1``
D pins and framer scan inputs, as on release 1.2.

Repair cells by stage
---------------------

From the stage logs of each layout (``build/lp/pnr/*.log``,
``build/g58/pnr/*.log``):

==============  =========================================  =========================================
Stage           Release 1.2                                Release 1.3 (58G)
==============  =========================================  =========================================
placement       electrical: 245 slew and 3 capacitance     electrical: 215 slew and 3 capacitance
                faults, 316 buffers, 315 resized; setup    faults, 283 buffers, 269 resized; setup
                from 47 failing endpoints: 525 buffers     from 39 failing endpoints: 734 buffers
                removed, 427 in, 11,573 resized; 7 hold    removed, 695 in, 19,333 resized, 510
                buffers                                    cones rebuilt; 2 hold buffers
clock tree      setup from 4,053 failing endpoints         setup from 12 failing endpoints (-30.5
                (scan_en): 863 buffers removed, 1,878      ps after the tree): 363 buffers removed,
                in, 19,025 resized, 317 cones rebuilt;     390 in, 13,527 resized, 478 cones
                1,263 hold buffers                         rebuilt; 1,159 hold buffers
global route    1 failing endpoint: 8,197 resized; 4       2 failing endpoints: 141 buffers
                hold buffers                               removed, 127 in, 6,020 resized; 11 hold
                                                           buffers
routed hold     366 buffers at 8 ps in two rounds          698 buffers at 10 ps in two rounds
==============  =========================================  =========================================

The tree stage's setup repair resized 5,498 fewer cells than release 1.2's,
because the grade's flow mode no longer reports 4,053 scan enable endpoints
as failing. Placement at the shorter period resized 7,760 more. Setup repair
still sizes cells on paths that meet (the router says so for each stage), and
the option that limits it to failing paths did not close the tree stage
(Trials).

Spare cells
-----------

The spare stage (``flow/spares.tcl``, ``build/g58/pnr/spares.rpt``) placed 23
groups of 19 cells, 437 spares of 17 kinds and 53.3 um2, into the legal
placement with 0 other cells moved. The largest distance from a standard
cell to a group's centre is 26.2 um against 30 um, and no spare lies more
than 2.8 um from its group's centre against 5 um. The layout check on the
routed database before fill (``make g58-check-layout``) passed every spare
rule: kinds and count, every input on its group's tie cell, no output loaded,
clear of the macros' halos, compact groups and the distance. The scan checks
hold the other 12,884 flops to the chains as before. The 46 spare flops have
their clock tied low, so they are on no tree, and sign-off's structure,
equivalence and gate-level checks passed with them.

Findings on release 1.2
-----------------------

1. Release 1.2's SRAM saving (18.82 to 8.01 mW of Liberty power) rests on
   the kit's macro view, which charges internal power on every clock edge
   whatever ``ce`` is. The README's change list and the integration notes
   now say that the saving belongs to that view and must be judged again
   with the production macro's views.
2. The hold gap was measured over every endpoint under 20 ps, on release 1.2
   and on the grade (Hold gap, Margins), and the grade's hold margin was set
   from it.
3. Setup repair at the tree sized 19,025 cells in release 1.2, mostly for
   the scan enable's functional-period paths. The grade's flow mode removes
   that cause (13,527 resized). The option that limits repair to failing
   paths was tried and left the tree stage at -62.0 ps.
4. ``make -j4 signoff`` of four configurations is planned as two chains of
   two sign-off runs side by side (Sign-off from a clean checkout). A first
   try with all four runs at once, beside a fifth in the working build, ran
   the machine out of memory and lost the run of release 1.1.

Sign-off from a clean checkout
------------------------------

``make -j4 signoff`` ran in a clean checkout of commit 4222f5a, beside the
lock, with an empty build folder. It built the four layouts first, then ran
releases 1.0 and 1.1 in one chain and releases 1.2 and 1.3 in another, side
by side, each sign-off run on six jobs. It exited 0 after 5,445 s (91
minutes, against R07's 103 for three configurations) and ended::

   SIGNOFF PASS rob_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_rx_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rob_rx_58g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's figures equal those of attempt 2, and the record check compared
them with ``runs/signoff.csv`` (19 of 19). The four final DEFs are byte for
byte those of the working build, and releases 1.0 to 1.2's are those that
the working build held before the grade's changes to the shared constraints
and scripts. The own checks passed in the same run: the layout checks (19 of
19 on release 1.2, 25 of 25 on the grade), the scan shift on releases 1.1 to
1.3, the reset X-check on the RTL and the synthesized netlists, the own
reports, the three sets of views with every read-back, and the grade's hold
gap report. A CI run (``.ci/run`` with an empty HOME) of commit 4776a44,
whose later changes are documents and the recorded rows, passed in 32.4
minutes beside the working build's sign-off run.

What was not run
----------------

* The grade was not signed off with ``--release``. Its design bench list
  catches 25 of 30 mutants, under the release bar, and the extra bench that
  catches mutant 17 does not count there.
* The hold gap was compared at FF only, not at SS.
* Attempt 1's sign-off run was stopped, so its power, drc and gate-level
  figures were not read.
* The alignment room between ``cfg_clk`` and ``core_clk`` at the pins was
  not read from the grade's views.
* The flow mode's cost in instances was measured on two syntheses, since
  the periods were rounded down between the trial and attempt 2.
* No metal-only fix was made with the spares, so their use was not tried.
