R02 first routed pass
=====================

The first pass through clock trees, routing and fill ran on the RTL of commit
b71957a at EB_DEPTH 10, with the layout stages of commit f92602e run before
they were committed (eight threads after placement). Stage times: tree 28 s,
global route 26 s, detailed route 23 s, finish 11 s, GDS about 10 s, views
about 45 s.

Worst slack per clock in ps (setup at SS / hold at SS / hold at FF), from the
stages' own reports:

===========================  ======================  =====================  ===================
Stage                        core_clk                cfg_clk                rx_clk0..3
===========================  ======================  =====================  ===================
after tree, before repair    -30.5 / -1.5 / -15.2    2.2 / -1.3 / -13.0     165 to 233 / -19 / -26
after tree repair            22.9 / 11.0 / 10.0      45.2 / 27.2 / 10.3     239 to 256 / 22 / 10
global route                 -83.9 / 10.4 / -5.6     6.5 / 34.6 / 7.8       237 / 14 / 3
after global-route repair    0.8 / 18.7 / 10.0       46.1 / 35.5 / 10.4     237 / 23 / 10
final, extracted             49.1 / 7.2 / 3.7        73.1 / 31.5 / 11.8     237 / 21 / 9
===========================  ======================  =====================  ===================

- Global routing showed no overflow. About 1,500 gcell edges were over the
  reduced capacity with free tracks left; the tightest place was over the
  right macro column at 111%.
- Detailed routing left no rule violation, and there were no antenna
  findings (the kit has no antenna rules).
- The SRAM clock pins came 43 to 54 ps ahead of the core_clk registers at SS.
  Before hold repair no SRAM input missed hold, so the early clock did what
  review finding R7 asked in place of hold chains.

The partial sign-off run (``--only slack,electrical,clocks,routing,placement``)
first failed ``electrical`` with 595 ports that met logic with no buffer. The
tree stage now buffers the ports first, and the second run passed all five
checks: setup +64.8 ps, hold +4.2 ps (FF, a scan path into a framer flop),
clock latency 0.289 ns, skew 0.026 ns, clock slew 28.5 ps, no router
violation.

Two faults of the flow were found on this pass and fixed afterwards: scan
outputs kept a buffer from the netlist's tie cone, which gave the ports two
drivers in the sign-off structure check (fixed in the stitch step), and
placement repair had turned 11,551 of the 12,290 flops into RVT ones, which
the tree stage swapped back at the cost of about 3,700 hold buffers (flops
are now kept LVT at placement).

Not run on this pass: drc, lvs, grid, ir, power and the function checks on
the netlists.
