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
After the tree     release 1.2 mode        grade's mode
=================  ======================  ======================
``scan_en``        -151.0 (3,306)          +1,684.7
``core_clk``       -31.1 (3)               -22.2 (4)
``out_*``          -63.5 (164)             -69.1 (70)
instances after    56,384                  56,157 (437 spares)
repair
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
