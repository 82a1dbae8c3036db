R01 first synthesis and the elastic buffer depth
================================================

The first synthesis of the full design ran on the RTL of commit 602e7d2, at
EB_DEPTH 8, at the slow corner with LVT and RVT cells and every register kept
under its own name. A synthesis of an earlier state of the same RTL, before the
elastic buffer got its core-side skid and before the store and framer had their
final timing structure, gave 36,760 cells and 11,110 registers.

We then placed the design at each depth from 8 to 12 with the same scripts
(``make EB_DEPTH=N place``, four threads) to choose the depth that comes
nearest 48,000 instances. The instance figure that we hold to 48,000 is the
standard cells of the placed netlist, taps, endcaps and macros aside.

First pass, placement with electrical repair only (RTL of commit 602e7d2):

=========  =================  =========  ======================  ========  =========
EB_DEPTH   synthesized cells  registers  placed standard cells   core_clk  core TNS
=========  =================  =========  ======================  ========  =========
8          43,693             12,290     48,045                  -58.7     -779
9          42,628             12,602     47,145                  -55.2     -334
10         41,746             12,878     46,009                  -2.6      -3.6
=========  =================  =========  ======================  ========  =========

The core_clk misses end on the scanner's bitmap flops, from the scanner's own
pick state and from the store's write registers (the accept check). A
restructured scanner (slot-indexed bitmap, per-context compares) was tried and
gave -56.7 to -75.2 ps over four placements, with 20 to 40 ps of change from
run to run on unchanged RTL, so it was dropped. The placement stage then got a
setup repair against the ideal clock (``repair_timing -setup``), as the later
stages already had.

Second pass, placement with setup repair (worst slack in ps at the slow corner,
ideal clocks, derates, uncertainty and scan flops in):

=========  =================  =========  ======================  ========  =======
EB_DEPTH   synthesized cells  registers  placed standard cells   core_clk  cfg_clk
=========  =================  =========  ======================  ========  =======
8          42,048             12,290     46,908                  +18.6     +109.6
9          44,290             12,602     48,995                  +1.9      +103.3
10         42,750             12,878     47,874                  +36.9     +177.7
11         43,638             13,154     47,407                  +61.4     +50.9
12         43,729             13,430     48,623                  +61.2     +170.3
=========  =================  =========  ======================  ========  =======

- The cell count does not grow with depth. Each step adds 4 x 69 flops, but the
  buffering that synthesis and repair add moves by more than that from one
  netlist to the next, so the count is a weak guide.
- Depth 10 comes nearest 48,000 (47,874), and it is above the least depth that
  gives four blocks of skew tolerance, which is 8 (rob_rx plan, Elastic
  buffer). We set EB_DEPTH to 10, which gives six blocks.
- Every depth meets the placement target (core_clk no worse than -47 ps) once
  placement repairs setup.
