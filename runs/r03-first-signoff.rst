R03 first whole sign-off
========================

The layout of commit a0fe1e8 (RTL frozen at 7024687, EB_DEPTH 10) was built
with ``make gds views`` and judged by ``signoff run signoff/rob_rx.toml -j 8``
in both modes, func and shift, at SS, TT and FF.

A first whole run on the layout of commit ad522e1 failed one check:

::

   FAIL  drc          3 of 4 items passed, 1310 s
         fail rule/V6.S.1-2-3: 8814 of 'Min. spacing between V6 : 45nm' ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rob_rx: run once with --record

The markers lay all over the core, in the via arrays of the grid's stacks
from the M2 rails and the macros' M4 pins up to the M9 straps: pdngen's
default arrays place V6 cuts 34 nm apart. The stacks now use the V8 cut
pitch of 0.114 um (commit a0fe1e8). A drc and grid run on the new layout
passed (72,551 markers in the 17 rules that stock blocks break, not judged),
and the whole run was repeated with ``--record``, which wrote
runs/signoff.csv:

::

   PASS  slack        36 of 36 items passed, 357 s
   PASS  clocks       40 of 40 items passed, 980 s
   PASS  gatesim      24 of 24 items passed, 1077 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 1237 s
   PASS  mutants      2 of 2 items passed, 1360 s
   figures: ... cell_area_um2=9387.9 power_mw=61.021 period_ns=0.94118
            setup_slack_ns=0.053304 hold_slack_ns=0.008647 ...
   SIGNOFF PASS rob_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ====================  ====================
Figure                 first run (ad522e1)   second run (a0fe1e8)
=====================  ====================  ====================
drc V6.S.1-2-3         8,814 markers         0
setup slack            +71.0 ps              +53.3 ps
hold slack             +6.5 ps               +8.6 ps
IR drop (worst rail)   1.22 %                1.65 %
power                  61.2 mW               61.0 mW
=====================  ====================  ====================

The project's own checks ran on the same layout with ``make scan-shift
SCAN_NETLIST=build/pnr/final.v``, ``make reset-xcheck`` and ``make -k
own-reports``, and all passed:

- scan shift: 20 chains, 12,878 flops, 1,520 shift cycles, 20 passed;
- reset X-check: 800 core and 400 cfg cycles, 11 outputs, on the RTL and the
  synthesized netlist, 0 failed;
- Gray buses at SS: worst delay 134.8 ps (u_eb1) and worst spread 42.3 ps
  (u_eb1), against 600 ps and 60 ps;
- clock trees at SS in func: core_clk 303.8 ps insertion and 27.1 ps skew,
  cfg_clk 300.7 and 7.7, rx_clk0..3 185.5 to 195.4 and at most 10.4; the SRAM
  clock pins run 42 to 70 ps ahead of the core_clk registers;
- SLVT 6.2 % of the standard cells; utilization 53.9 % of the core L at the
  floorplan and 60.8 % with taps after routing;
- no SDC limits clock-path slew, so that report judges nothing (worst clock
  pin 50.0 ps at SS).

Left out or weak: the SRAM views are typical only, so slack on paths through
them is an estimate; the SRAMs have no GDS, so drc and lvs take them as their
LEF pins; drc ran on 106 of the die's 529 windows; the rtl check rests 1,461
of 40,470 compare points (the counters) on random cycles; hold has 8.6 ps of
margin.
