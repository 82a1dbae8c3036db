R05 hand-off run
================

The hand-off run is ``+test=handoff`` of the bench list, on the RTL and bench
of commit a77e29b. It ran in the whole sign-off run of record R04 (``make
-j4 signoff`` from a clean checkout), once on the RTL in the bench check and
eight times on netlists in the gatesim check, from three random starts and
from all ones on the synthesized netlist and on the routed one.

Each link starts at one sign of the 200 ppm offset and changes to the other
halfway through, and its lanes step through the skews below with traffic
from all 32 requesters spraying over both links. Link 1 takes the half
blocks, so the lane-to-core phases differ between the links.

=====  ===========  ====================================================
Link   First half   Skew (blocks, negative when lane B is late)
=====  ===========  ====================================================
0      +200 ppm     0, 1, -2, 3, -4, then at -200 ppm 4, -3, 2, -1, 0
1      -200 ppm     0, -1.5, 2.5, -3.5, 4, then at +200 ppm -4, 3.5, -2.5,
                    1.5, 0
=====  ===========  ====================================================

The run fails on any packet that is dropped, released out of sequence order
for its requester, or released with other data than was sent. The end of its
log on the RTL (``bench/run.test=handoff.log``):

::

   handoff: requester   sent  released  dropped  out_of_order  corrupted
   handoff:         0    147       147        0             0          0
   ...
   handoff:        31    108       108        0             0          0
   handoff: link  crc  sync  start  requester  window  stale  duplicate  aborted  accepted
   handoff:    0    0     0      0          0       0      0          0        0      2278
   handoff:    1    0     0      0          0       0      0          0        0      2280
   handoff: 32 requesters, 4558 packets sent, 4558 released, 0 dropped, 0 out of order, 0 corrupted
   clock core_clk mean period 941.176000 ps over 59896 cycles, setting 941.176000 ps, error 0.0000 ppm
   ...
   BENCH PASS

The drop reasons are counted per link by the block's own counters, so the
table gives drops per requester as sent less released and the reasons per
link. Every netlist run printed the same last line. The sign-off report's
items:

::

   bench    run/test=handoff    pass  BENCH PASS
   gatesim  synth/test=handoff  pass  passes from seed1, seed2, seed3, ones
   gatesim  final/test=handoff  pass  passes from seed1, seed2, seed3, ones

Not covered by this run: skews above four blocks (runs tolerance and
overflow, plan, Skew tolerance) and lane offsets other than +/-200 ppm.
