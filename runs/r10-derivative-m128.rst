R10 derivative with 256x128 macros (release 1.5)
=================================================

A chip of the family takes rob_rx in release 1.2's place, and its memory list
holds no macro wider than 128 bits. Release 1.5, ``rob_rx_m128``, keeps
release 1.4's function with the LOCK_LOST bits at release 1.2's clocks and
outline, holds each group's line in four ``fakeram_256x128`` and its headers
in one ``fakeram_256x64``, and carries spare cells (rob_rx plan, Derivative
with 256x128 macros). The RTL change is the line wrapper alone
(``m128/rtl.patch``, after release 1.4's three patches), and ``make
m128-source-diff`` shows that the derivative's copy equals release 1.4's in
every other file.

The test first
--------------

The bench is release 1.4's chain, which at 941.176 ps sets its time scale to
exactly 1.0. ``make m128-bench-clock`` reads the bench's derived figures in
both benches for the 12 runs of the list and the saturation run and compares
them figure by figure:

=================================  ==============================  ===========
Figure                             Release 1.2 and the 1.4 chain   Runs equal
=================================  ==============================  ===========
nominal lane period                1204.706 ps                     13 of 13
lane periods at +/-200 ppm         1204.465107 to 1204.946989 ps   13 of 13
lane reset                         14 cycles, 16.8625-16.8693 ns   13 of 13
restart lead                       22 words                        13 of 13
deskew bound, core reset           1304.42 ns and 20390.76 ns      13 of 13
deskew bound, other restarts       1288.42 ns and 20374.76 ns      13 of 13
watchdogs                          30 to 1500 us                   13 of 13
deskew and reacquire time-outs     4, 6 and 8 us; 3000, 4000 ns    equal
=================================  ==============================  ===========

The chain has one more deskew wait and one more bit poll, from release 1.4's
LOCK_LOST part of the resets run. The check fails at the 58G period (448
differences) and at 0.941177 ns (357). ``make m128-base-runs`` ran every run
of the list, the saturation run and both directed benches on release 1.4's
RTL at 941.176 ps in Verilator, and all passed. Ten of the thirteen logs equal
release 1.2's bench's line for line (``make m128-bench-logs``); overflow and
resets differ only in the added register accesses and window in the added
sweep.

The model of ``fakeram_256x128`` follows the two locked models. ``make
m128-model-check`` runs it beside two ``fakeram_256x64`` models over 20,000
cycles of random reads, writes, idle runs and back-to-back accesses on three
seeds, and passes. Each of four faulty copies (no complement, an idle cycle
that keeps the read, a write that keeps the read, a row alias) fails it
(``make m128-model-check-fault``).

Floorplan
---------

Every fakeram pin is on the west edge on M4, so each macro must face rows,
and no macro can be turned. We weighed four arrangements (plan, Floorplan of
the derivative): four columns in two facing pairs, two pairs back to back,
release 1.2's columns with stacked macros, and line macros in the northwest
quarter. Only the first leaves every pin edge on a channel and fits the
height, so it is the only one laid out.

=======================================  ===================  =============================
Attempt                                  Channels (low/high)  Result
=======================================  ===================  =============================
pairs, equal channels                    12.096 / 12.096 um   stopped in the power grid
                                                              stage: no VSS strap in the
                                                              high channel's rows
pairs, channels on the strap grid        12.096 / 14.904 um   every stage, first trial
=======================================  ===================  =============================

The power grid's M9 straps alternate every 5.4 um, and a channel's rows must
hold a whole strap of each supply. The chosen widths leave an east strip of
15.794 um for the output stage. Utilization over the L is 54.2 % at the
floorplan (release 1.2: 54.0 %) and 59.2 % at the end.

Layouts
-------

=====================================  ========  ===================================================
Layout                                 Hold aim  Result
=====================================  ========  ===================================================
trial 1                                10 ps     the macro derate of the constraints named only the
                                                 two earlier masters, so the 256x128 macros were
                                                 timed without it; stopped, not signed off
trial 2                                10 ps     derate on every fakeram master: ``SIGNOFF FAIL``
                                                 on the frozen check and the record only, setup
                                                 +54.7 ps, hold +7.30 ps at FF, 57.62 mW
final                                  12 ps     ``SIGNOFF PASS`` (record run): setup +54.7 ps,
                                                 hold +8.97 ps, 57.66 mW
=====================================  ========  ===================================================

The frozen check of trial 2 could not read release 1.2's start DEF, whose
256x256 macros had no view in the derivative's configuration. The
configuration now lists that macro's view, with its reason, and the check
passes (4 of 4: ports, pins, pin order, outline).

Trial 2 read 7.30 ps of hold at FF, under the team's 8 ps. ``make
m128-hold-gap`` on it gave a gap between the hold stage's view and sign-off's
of -8.42 to +3.86 ps over 10,147 endpoints, with a 99th percentile of
2.37 ps. The hold stage's margin became 12 ps (8 ps and the largest gap,
``HOLD_MARGIN`` in ``m128/m128.mk``). That added 275 hold buffers and brought
sign-off's hold to +8.97 ps in both modes, with setup unchanged. On the final
layout the gap over 9,885 endpoints is again at most +3.86 ps, with a 99th
percentile of 2.34 ps (``make m128-hold-gap``). Every other
stage of the final layout is the trial's, and the trial went through the
flow's gate at global route without overflow (0 edges short of tracks, 137
tracks over on 133 edges against release 1.2's 1,476 on 1,095).

The design review of the plan (Review of release 1.5, V1 to V10) was made on
trial 2's reports. Its rows and what became of them are in the review.

Sign-off
--------

``signoff run signoff/rob_rx_m128.toml --record`` on the working build
(sources of commit 3402e6a, rows committed in bbeabad) ended ``SIGNOFF PASS``
with 29 checks passed in 2,013 s::

  PASS  frozen       4 of 4 items passed, 123 s
  PASS  equiv        6 of 6 items passed, 1094 s
  PASS  mutants      2 of 2 items passed
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
        note: control: 90.0% by the design's own bench alone, which is what binds at a release
  PASS  goals        9 of 9 items passed, 0 s
  figures: ... cell_area_um2=8901.1 wire_length_um=5.315e+05 power_mw=57.661 period_ns=0.94118
    setup_slack_ns=0.054747 hold_slack_ns=0.008966 timed_endpoints=55462 exceptions=14
    excepted_endpoints=5448
  SIGNOFF PASS rob_rx_m128: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run signoff/rob_rx_m128.toml --release`` on the same build at
commit fa5dd7b ended ``SIGNOFF PASS`` with 30 checks passed, the release bars
met and the record compared (19 of 19), in 3,519 s.

The sign-off command's mutants of the whole design left the same survivors
as the earlier releases (7, 19, 23, 98 and 99, in the elastic buffers and
deskew), which the README lists.

Mutants of the change
---------------------

``make m128-mutants`` runs 18 mutants of the wrapper against the bench runs
that exercise the store, then against the SRAM gate proof. Nine are caught by
the backpressure run (bit slices, address bits, write and chip enables, a
gate opened on ``we``), four by the proof's ``line`` task (a gate opened on
``ce`` alone in either macro, ``ce`` held high, the pending flag held at 0)
and three by its ``edges`` task, which proves that each macro is clocked
exactly in the cycles with an access or after a read (a macro on the free
clock, a gate's test enable tied high, a pending flag set on every access).
Two are equivalent: the address bits of one macro swapped (rows reordered the
same way for reads and writes, all starting at zero) and both macros on one
gate (the same enable, so only the tree differs). None survives.

The SRAM gate proof (``make m128-sram-gate-proof``, 43 s) compares bits 0,
127, 128 and 255 of the wrapper with free-clocked macros, and its negative
tasks fail on each macro's gate: opened on ``ce`` alone, the pending flag held
at 0, and any start state.

Release 1.2 against the derivative
----------------------------------

Release 1.2's figures come from its sign-off run (R07) and its own reports;
its slack by class was read again with ``make m128-classes`` on its final DEF
and that run's parasitics. The derivative's come from the record run above
and the own reports on the final layout.

================================  ==================  ==================
Figure                            Release 1.2         Derivative
================================  ==================  ==================
setup, core_clk (SS)              +62.1 ps            +54.7 ps
setup, cfg_clk (SS)               +139.7 ps           +158.0 ps
setup, rx_clk0..3 (SS)            +92.6 ps worst      +72.9 ps worst
setup, out_data / out_ready       +107.2 / +127.8 ps  +100.3 / +75.4 ps
setup, rx_data in                 +557.1 ps           +544.2 ps
setup, s_axi in / out             +544.9 / +645.0 ps  +571.8 / +654.0 ps
hold, core_clk (FF)               +6.8 ps             +9.0 ps
hold, cfg_clk (FF)                +11.3 ps            +11.9 ps
hold, rx_clk0..3 (FF)             +7.0 ps worst       +11.8 ps worst
hold, ports (FF)                  +8.2 ps worst       +11.8 ps worst
core_clk insertion, skew (SS)     343.3, 34.8 ps      328.8, 29.1 ps
cfg_clk insertion, skew (SS)      305.5, 4.9 ps       313.7, 4.0 ps
rx_clk insertion, skew (SS)       231.2, 14.8 ps      223.4, 13.5 ps
                                  worst               worst
macro clock lead (SS)             47.0 to 73.0 ps     43.5 to 65.9 ps
macro clock lead (FF)             35.9 to 51.2 ps     37.9 to 49.2 ps
hold buffers                      1,640               2,138
clock tree buffers                729                 676
power, workload (TT)              50.62 mW            57.66 mW
  macro Liberty power             8.01 mW (6)         12.73 mW (10)
  SRAM allowance                  19.00 mW            21.72 mW
  standard cells                  23.61 mW            23.21 mW
standard cell area                8,821.2 um2         8,901.1 um2
                                                      (62.6 of spares)
standard cells without fill       56,195              58,581 (513 spares)
synthesized instances             42,991              43,159
static IR drop                    1.47 %              1.98 % (VSS)
routed wire length                556,716 um          531,500 um
global route overflow             1,476 tracks        137 tracks
utilization over the L            54.0 %              54.2 %
================================  ==================  ==================

Both modes read the same worst hold at FF on every clock, and no class fails
at any corner. The shift mode's setup figures are in
``build/m128/reports/classes``.

Against the plan's estimates: power 57.66 mW (58.2 estimated), standard cell
area 8,901.1 um2 (about 8,900), exceptions 14 on 5,448 endpoints (about
5,452), workload run 13,721.9 ns (13,700), insertion 328.8 ps on
``core_clk`` (297 ps in the flow's view), SLVT 5.0 % (about 5 %), IR drop
1.98 % (somewhat above release 1.2's), hold 8.97 ps (8 ps with 12 ps aimed).
The spares are 27 groups of 19 (513 cells, 1.19 % of the synthesized cells),
every cell within 27.3 um of a group's centre.

Own checks
----------

On the final layout: the layout check with the ten macro places and the
spares (25 of 25), scan shift through all 20 chains (1,522 cycles each), the
four-state reset check on the RTL and the synthesized netlist, the clock
trees, clock slew (64.1 ps at worst against 70 ps), SLVT share, the Gray
pointer buses (99.5 ps and 9.8 ps of spread at worst, u_eb1 at SS, against
600 and 60 ps; every other crossing at most 164.1 ps), utilization, and the
views read back (``make m128-views``, 15 min).

Clean run
---------

``make -j4 signoff`` from a clean checkout of commit bbeabad, beside the lock,
with an empty build folder, rebuilt the six layouts. Every synthesized
netlist and final DEF is byte-identical to the working build's (sha256). The
chains of releases 1.0 to 1.2 and of release 1.5 passed::

  SIGNOFF PASS rob_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_m128: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The make took 154 minutes and failed on the third chain alone: the grade's
sign-off run was killed by the kernel for want of memory while a CI dry run
and the ``--release`` run of the derivative ran beside the three chains. The
rest of that chain was stopped, and ``make signoff-chain-2`` was run again in
the same clean build, beside the two other chains, for 135 minutes::

  SIGNOFF PASS rob_rx_58g: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run of rob_rx_metal held the directed LOCK_LOST bench as an extra bench,
which ran and passed in its coverage and mutant checks. From the clean
checkout to the last check took 3 hours 25 minutes, and every own check of
the rerun passed.

CI
--

CI runs the formal proofs and the derivative's mutants first, side by side,
then the other checks in five chains side by side, with four cores for each
function run of the sign-off command. A dry run of ``.ci/run`` in a clean
clone of commit 5087c63 with an empty HOME passed in 2,693 s (44.9 minutes)
while the sign-off runs of releases 1.2 to 1.4 of a clean ``make -j4 signoff``
ran beside it::

  ci: proofs, m128-mutants passed in 245 s
  ci: chain 3, metal-function passed in 1275 s
  ci: chain 3, m128-function passed in 1171 s
  ci: chain 4, m128-early passed in 394 s
  ci: 2693 s, passed

A first dry run of the chains found that the model check did not make its
folder on a clean build and that the derivative's proof time-outs were too
short under load; both were mended before this run.

Open
----

* The macro clock lead is bounded at SS only (30 ps), as in release 1.3's
  hold stage; at FF the least lead is 37.9 ps by the clock trees report.
* The layout check holds the spare group count of the make file (27) and
  does not derive it from the tiles.
* The bench probe of ``make m128-bench-clock`` runs in the team's simulator,
  whose full runs of this bench end on start-up assertion messages while
  ``core_reset`` is unknown; ``m128-base-runs`` therefore runs in Verilator.
