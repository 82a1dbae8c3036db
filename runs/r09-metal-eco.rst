R09 metal ECO on the 58G grade (release 1.4)
============================================

The chip's firmware asked for a sticky lock-lost bit per lane. Release 1.4
adds LOCK_LOST[11:8] to OVERFLOW (rob_rx interface notes, Status) as a
metal-only change on release 1.3's routed layout, built from its spare cells
(rob_rx plan, Release 1.4 metal ECO). Release 1.2 has no spares and is not
changed.

The test first
--------------

The bench patch ``eco/metal/tb.patch`` checks the bits in the resets and
overflow runs, which already lose and regain lock, and brings a sweep of the
window command over every slot of every context into the window run. It
removes or loosens no check. ``make metal-lock-lost-base`` runs those two
runs of the patched bench on release 1.3's RTL, which reads OVERFLOW[11:8] as
0. Both fail with the check's own lines (``build/metal/release_1.3``)::

  resets: 10 failures, 8 of them LOCK_LOST
        1 resets: LOCK_LOST 0000, expected 1111: lanes hunting after the first reset
        1 resets: LOCK_LOST 0000, expected 1111: write while the lanes hunt
        1 resets: LOCK_LOST 0000, expected 1110: lane 0 cleared
        1 resets: LOCK_LOST 0000, expected 0100: lock loss of lane 2 over before the read
  overflow: 19 failures, 2 of them LOCK_LOST
        1 overflow: LOCK_LOST 0000, expected 1111: write with strobe 0 alone

The other failures are whole-word reads of OVERFLOW, which expect the new
bits. The target was seen to fail on the patched RTL, where the runs pass.
On the patched RTL every run of the bench list passes, and sign-off's
gate-level check passes on the resynthesized and the ECO's netlists (24 of
24 items).

The bench list took 27.7 s before the patch and 29.0 s after it, run by run
in Verilator, against the bench's 40 s. The window sweep added 8 us of
simulated time to the window run.

Mutants
-------

Fourteen mutants of the change (``eco/metal/mutants``) run against the
resets and overflow runs and the directed bench ``eco/metal/lock_lost_tb.sv``
(``make metal-mutants``). Thirteen are caught on a LOCK_LOST line of the
resets run. ``clear-wins``, where a clear beats the set, passed those two
runs: it differs from the RTL only for a clearing write in the last cycle in
which LANE_STATUS reads the lane unlocked, and in the bench list's runs the
lock returns at a lane clock edge of no fixed phase to ``cfg_clk``, while a
LANE_STATUS read samples at least four cycles from any write.

The directed bench answers it. Every episode starts at the same phase of the
clocks' common period (16 ``cfg_clk``, 32 ``core_clk`` and 25 lane periods),
resets the four lanes and restarts their transmitters, so each lane's lock
returns in the same cycle of every episode. Four episodes read LANE_STATUS
every fourth cycle, each from its own phase, and find the first cycle that
reads each lane locked (offsets 182, 170, 157 and 167 at the grade's
period); the bench fails unless the last cycle read unlocked is the one
before it, which shows that the episodes agree. Twenty-eight episodes then
clear one lane's bit with a write timed to act from three cycles before that
cycle to three after, by the target's timing in the interface notes
(Register target), and check the bit once every lane is locked: 1 before,
0 from the first locked cycle on. Each episode ends with a clear while
locked and a read of 0, so the next episode's loss falls between a read and
the next clear (design review, M4), and the writes before the first locked
cycle fall in the cycles after the lane itself has locked again (M9).

On the patched RTL the bench passes (at the grade's period and at 53.125
Gb/s). It fails on ``clear-wins`` with exactly the four writes one cycle
before each lane's first locked cycle, and on ten other mutants; on release
1.3's RTL it fails with 32 lines. With it, ``make metal-mutants`` catches 14
of 14 mutants of the change. The bench runs in CI through that target; it is
not one of sign-off's extra benches, since ``rob_rx_metal``'s sign-off runs
were made before it was written.

``make metal-lock-gates`` runs the directed bench in zero delay on the
resynthesized netlist and on the ECO's final netlist, where the spare cells
carry the bits. Both passed, with the same first locked cycles as the RTL.
Given release 1.3's final netlist (``METAL_GATE_NETLISTS``), the target
failed, with 32 failure lines.

Sign-off's mutants of the whole design at 58G, in the function checks of
``rob_rx_metal``: the bench list catches 26 of 30 (86.7 %), where release 1.3
caught 25, since the window run now catches mutant 17 (bit 7 of context 23 in
the held bitmap). The control mutants are caught 18 of 20. Coverage is 651 of
651 lines and 272 of 274 branches.

Layout
------

``flow/metal_connect.tcl`` rewires spare pins on release 1.3's routed
database and writes the net lists. Every other net is then written as
special wiring (``scripts/held_wire_def.py``, in OpenROAD), which the router
does not touch, and ``scripts/compare_held_wires.py`` fails the stage unless
the held wires equal the start's box for box (2,462,438 boxes on 51,675
nets). The router routes the change's nets on M2 to M4 in that scratch
database (``flow/metal_route.tcl``, 0 violations), and
``scripts/splice_routes.py`` copies only their entries into release 1.3's
DEF. The stage takes about 80 s.

Three layouts were built, each with sign-off's timing (``--only timing``,
``-D pnr=...``). Slack in ps, worst at SS and FF:

========================================  ===========  ==========  ========================  ===============
Layout                                    Setup (SS)   Hold (FF)   ``s_axi_rdata[10]`` read  Worst hold cause
========================================  ===========  ==========  ========================  ===============
release 1.3                               +52.5        +7.7        +353.7                    store write data
1: read gates in each lane's group,       +52.5        +7.6        +146.8 (-206.9)           ``ar_ready`` from
g20's flops on leaf 5                                                                        ``s_axi_arvalid``
2: lanes 2 and 3 read in g19, all four    +52.5        +6.3        +267.4                    ``write_strobe[1]``
flops on leaf 2                                                                              from the port
3: lanes 2 and 3 read in g19, g20's       +52.5        +7.7        +267.4                    store write data
flops on leaf 5, spare buffer at
``ar_ready``
========================================  ===========  ==========  ========================  ===============

* Layout 1 followed the plan as first written. The old read data of lanes 2
  and 3 went to g20 and back, 32 um from the read data flops, and lost up to
  207 ps on a path of one core period, as the review had warned (M1). The
  two flops on leaf 5 made that leaf later and cost ``ar_ready`` 2.4 ps of
  hold from ``s_axi_arvalid``, whose budget refers to a register of leaf 2,
  to 7.6 ps.
* Layout 2 moved lanes 2 and 3's read gates to g19's XOR2 and XNOR2 (the old
  read data and the flag term are never 1 together) and put g20's flops on
  leaf 2. The read came back, but leaf 2 carries the AXI capture registers
  and the input budgets' reference register, and ``s_axi_wstrb[1]`` fell to
  6.3 ps.
* Layout 3 keeps layout 2's read gates, puts g20's flops back on leaf 5 and
  puts g20's spare BUFx2 in front of ``ar_ready``'s D pin, whose path from
  the port has over 500 ps of setup (501.4 ps after). It is the layout of
  release 1.4.

Timing by class
---------------

Release 1.3's sign-off run against layout 3's timing run, with
``flow/reports/slack_classes.tcl`` in OpenROAD on each run's parasitics
(``build/metal/reports/classes``). Worst slack in ps, before and after:

=============  ==================  =================  ==================  =================
Class          func setup SS       func hold FF       shift setup SS      shift hold FF
=============  ==================  =================  ==================  =================
``core_clk``   +52.5, +52.5        +7.7, +7.7         +240.7, +240.7      +7.7, +7.7
``cfg_clk``    +185.4, +187.1      +12.3, +13.2       +421.7, +421.7      +12.3, +13.2
lanes          +168.6, +168.6      +9.7, +9.7         +427.7, +427.7      +9.7, +9.7
``s_axi`` in   +382.1, +381.4      +9.1, +9.3         +178.6, +178.6      idle
``s_axi`` out  +527.7, +447.5      +48.2, +47.9       +281.4, +200.6      idle
``out_*``      +92.4, +92.4        +45.4, +45.7       +332.7, +332.7      idle
``scan_in``    +94.9, +93.9        idle               +2,937.3, +2,936.4  +13.5, +13.5
=============  ==================  =================  ==================  =================

The lanes, ``rx_data`` and ``out_ready`` are unchanged. ``s_axi`` out lost
80 ps on ``s_axi_rvalid``, whose reset term starts at ``_17482_``, the reset
net that the flags load with six inputs and 70 um. The plan estimated 35 ps.
It keeps 447.5 ps in func and 200.6 ps in shift.

The 53 nets of the change, before and after (``make metal-touched``,
``build/metal/reports/touched.rst``): every touched net's worst path is a
``cfg_clk`` path with 254 ps or more at SS. The old read data nets lost 76 to
109 ps (``s_axi_rdata[8]`` to ``[11]``, 254 to 284 ps left), the tapped
signals 28 to 203 ps on paths of 1,724 ps. Hold at FF over the 444 endpoints
that the change touches is 9.3 ps at worst, so none is under 8 ps.
``cfg_clk`` has 164 sinks. On sign-off's parasitics its insertion rose from
310.7 to 313.4 ps at SS and its skew from 2.8 to 5.4 ps. The own clock tree
report reads 317.0 and 6.5 ps.

Own checks
----------

Every own check of release 1.3 passed on layout 3 (``build/metal``):

* Layout check with spares (``make metal-check-layout``): 27 passed. The 31
  used spares are wired whole, and the 406 unused ones are still tied, open,
  compact and within reach. Without ``--spares-used`` the same check fails
  on the used spares, as it must.
* Scan shift through the ECO's routed netlist: 20 chains passed, 12,884
  flops, the chains of release 1.3.
* Four-state reset check: passed on the resynthesized netlist, and on the
  ECO's final netlist, the only one that holds the spare logic, with
  ``scan_out`` left out (``+skip_scan_out``). With ``scan_out`` the final
  netlist fails, since its chains end on scan flops without a reset.
* Own reports: the Gray buses at 106.6 ps and 17.1 ps at worst, the clock
  trees, the clock-path slew and the SLVT share passed, as in release 1.3.
* Views (``make metal-views``): GDS, LEF, netlist, SPEF per corner, Liberty
  and SDC per mode and corner, each read back; the timing read-back's
  largest gap was 1.1 ps beyond the expected move. Release 1.3's views are
  still made by ``make g58-views``.

Layers and masks
----------------

The change rewires 118 pins of 36 cells (31 spares and the D pins of
``s_axi_rdata[11:8]`` and ``ar_ready``) and changes 53 nets. No cell is added,
removed, moved or resized. New wire: M2 +143.8 um, M3 +392.1 um, M4 +410.9 um;
``_22499_``, the read decode of 0x00C, lost 12.9 um of M5 and its two VIA45,
since the router lays a net anew when its wire lies above the top layer it
is given. New pins take VIA12, whose enclosure is M1. The ECO changes M1, V1,
M2, V2, M3, V3, M4, V4 and M5, nine masks. A second routing pass that kept
``_22499_``'s wires tapped its M5 wire with a new VIA45, so V4 and M5 change
either way (review M6). M6 to M9 and V5 to V8 are unchanged, which sign-off's
frozen table holds.

Spares used and left
--------------------

Group g19 uses 17 of its 19 cells and keeps BUFx2 and its tie cell. Group
g20 uses 14 and keeps OR2x2, one INVx1, XOR2x2, XNOR2x2 and its tie cell.
The other 21 groups are untouched: 406 of 437 spares are left
(``build/metal/reports/change_list.rst``).

Sign-off
--------

``signoff run signoff/rob_rx_metal.toml --record`` on the working build of
layout 3 (commit 8abeb72, the rows of ``runs/signoff.csv`` at 7a02f71) ended
``SIGNOFF OPEN``: 28 checks passed, the equivalence check open as listed, and
antenna, rebuilt, levels, faults and record not applicable. Its figures
against release 1.3's (R08):

=========================  ===============  ===============
Figure (sign-off)          Release 1.3      Release 1.4
=========================  ===============  ===============
setup, worst (SS)          +52.5 ps         +52.5 ps
hold, worst (FF)           +7.66 ps         +7.66 ps
power (TT, workload)       55.63 mW         55.63 mW
static IR drop             1.55 %           1.55 %
wire length                556,939 um       557,882 um
cell area                  8,827.9 um2      8,827.9 um2
cells added, removed,      n/a              0, 0, 0, 0
resized, moved
nets rerouted              n/a              53 (goal at most 58)
bench list mutants         25 of 30         26 of 30 (86.7 %)
=========================  ===============  ===============

The frozen table held ports, pins, pin order, outline, the base layers and
M6 to M9 with V5 to V8 (13 of 13 items). Gate-level simulation passed on the
resynthesized and the ECO's netlists, and the rtl check passed, with 1,460 of
40,506 compare points resting on random cycles as in release 1.3.

Equivalence
-----------

Sign-off proves the ECO's netlist against ``files.synth``, the resynthesized
patched RTL. The first two attempts left registers undecided:

=====================================  ===========================  ==================
Attempt                                Undecided registers          Run
=====================================  ===========================  ==================
plain resynthesis, patience 3          69 of 12,894                 layout 1, 2,408 s
resynthesis that follows release       52 of 12,894                 layout 3, 2,382 s
1.3's choices (``SYN_LIKE``),
patience 3
the same at patience 10                none, 6 of 6 items passed    layout 3, 2,948 s
=====================================  ===========================  ==================

The undecided registers were the CRC drop counters of both links, the
store's write data and select registers and one write pending flag, whose
next states come through the framers' CRC-32 XOR cones. Synthesis builds
those cones anew from the patched RTL even where its choices follow release
1.3's run (75 of 75 operators as before), so the prover meets two different
XOR factorizations. At patience 3 its SAT step was stopped after about 30
minutes; at patience 10 it finished in 38 and left nothing undecided.
Release 1.3's own check, against the netlist that its layout came from,
proved every register in 700 s. ``signoff/rob_rx_metal.toml`` therefore runs
at patience 10, which makes release 1.4's sign-off run about 20 minutes
longer. The equivalence checker of the team (``make equiv`` on the final
netlist against the patched RTL) found no register relation in 13 minutes,
with either synthesis run's hints, and is not used for release 1.4.

``signoff run signoff/rob_rx_metal.toml`` at patience 10 on the same build,
at commit b9e2994, ended ``SIGNOFF PASS``: 30 checks passed, the recorded
figures compared (19 of 19), and antenna, rebuilt, levels and faults not
applicable. It took 4,211 s beside a clean ``make -j4 signoff`` and the CI
dry run, its equivalence check 4,201 s of it. The ``--record`` run above
was made at patience 3, with the equivalence check listed in
``signoff/pending``, and ended ``SIGNOFF OPEN``.
``signoff run signoff/rob_rx_metal.toml --release`` on the same build
(patience 3, nothing may be open) ended ``SIGNOFF FAIL`` on the equivalence
check alone, with 29 checks passed and the release bars met (the bench
list's 26 of 30 mutants, its coverage). Run again at patience 10 on the
same build, at commit 67a4055 (whose changes since b9e2994 are documents and
CI only), ``signoff run signoff/rob_rx_metal.toml --release`` ended
``SIGNOFF PASS``: 30 checks passed, the record compared (19 of 19), the
release bars met, in 3,243 s beside a clean ``make -j4 signoff``; its
equivalence check took 3,233 s and its mutants 1,493 s. Excerpt::

  PASS  coverage     3 of 3 items passed, 216 s
  PASS  mutants      2 of 2 items passed, 1493 s
  PASS  equiv        6 of 6 items passed, 3233 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS rob_rx_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Clean run
---------

``make -j4 signoff`` from a clean checkout of commit f9ac42a, with an empty
build folder, rebuilt the five layouts byte-identical to the working build's
and ended ``SIGNOFF PASS`` on releases 1.0, 1.3 and 1.1 before it was stopped
at 105 minutes, with release 1.4's part at that commit's patience 3.

``make -j4 signoff`` from a clean checkout of commit 67a4055 (patience 10),
with an empty build folder, exited 0 after 7,740 s (129 minutes), beside the
``--release`` run above and a CI dry run. Each synthesized netlist and each
final DEF came out byte-identical to the working build's, release 1.4's
included, and every own check passed on the layouts of 1.1 to 1.4::

  SIGNOFF PASS rob_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_58g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4's equivalence check took 3,256 s of its sign-off run there. The
touched-net report of that run again gave 9.3 ps as the worst hold at FF over
the 444 touched endpoints. Later commits add the directed bench of LOCK_LOST
and its targets, the interface notes' target timing and documents, and
change no input of ``make signoff``.
