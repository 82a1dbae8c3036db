R11 scan enable timing in shift, and clock skew with the SRAM clock pins
=========================================================================

Two targets were judged more weakly than the specification asks, in every
release:

* Clock skew of at most 80 ps in each domain. The clock-trees report took
  skew over the registers alone and gave the SRAM clock pins of ``core_clk``
  as an offset that it did not judge.
* Scan shift is one of the block's two modes, with a 1.5 ns budget on the
  scan ports. Both sign-off modes held ``scan_en`` by case analysis (0 in
  func, 1 in shift), so no sign-off mode, delivered SDC or timing model timed
  ``scan_en`` itself. Only the flow's own SDC did.

Neither change touches a layout: the flow mode's constraints stay as they
were. Every layout was rebuilt from an empty build folder with the new
constraints, and the clock-trees report reads the insertion, register skew
and SRAM leads that records R07 to R10 give for releases 1.2, 1.3 and 1.5,
to the 0.1 ps.

Before the mend
---------------

The clock-trees report now takes skew over every clock pin of a domain. Run
on each release's routed DEF with extracted parasitics, before any pending
row was written, it failed on every layout, at SS only (``core_clk``, and
``core_clk`` with ``cfg_clk``, in both modes)::

  FAIL clock core_clk in func at SS: insertion 343.3 ps, skew 95.2 ps (registers alone 34.8 ps)
  FAIL clock trees: core_clk in func at SS: skew 95.2 ps

=======  =================  ===============  ==============  ===========  ===========
Release  core_clk span, SS  registers alone  SRAM leads, SS  span, TT     span, FF
=======  =================  ===============  ==============  ===========  ===========
1.0      83.6 ps            35.5 ps          51.5-61.1 ps    66.4 ps      58.9 ps
1.1      83.6 ps            35.4 ps          51.5-61.2 ps    66.4 ps      58.9 ps
1.2      95.2 ps            34.8 ps          47.0-73.0 ps    75.0 ps      63.7 ps
1.3      92.9 ps            34.0 ps          40.4-69.8 ps    71.7 ps      60.3 ps
1.4      92.9 ps            34.0 ps          40.4-69.8 ps    71.7 ps      60.3 ps
1.5      80.3 ps            29.1 ps          43.5-65.9 ps    63.9 ps      57.9 ps
=======  =================  ===============  ==============  ===========  ===========

The leads are the register mean's late arrival less the macro's, at SS.
Release 1.2's figures are those of the case as written against it: registers
308.5 to 343.3 ps, the earliest SRAM pin at 248.1 ps.

The new scan enable report counts every timing endpoint that ``scan_en``
reaches through its buffer tree, before the constraints are read, and needs
each to have a setup and a hold check in shift. On release 1.2's routed DEF,
with the former shift constraints (``git show 67a11f5:constraints/common.sdc``
beside the same mode files), it failed with not one of the 12,945 pins timed::

  FAIL scan enable into the flops of core_clk in shift at SS: 0 and 0 of 8276 pins timed for setup and hold, worst - / - ps
  FAIL scan enable into the flops of rx_clk0 in shift at SS: 0 and 0 of 1112 pins timed for setup and hold, worst - / - ps

An early sign-off run on release 1.0's placed DEF with the former constraints
counted 55,322 timed endpoints (14 exceptions on 5,448 endpoints).

The mend
--------

Constraints (``constraints/common.sdc``):

* The shift mode leaves ``scan_en`` free. Its input delay stays 1.5 ns and
  0 ns against ``core_clk``'s mean register arrival, so it is timed at the
  shift period into every scan flop and clock gate, setup and hold.
* Into the lane domains ``scan_en`` is a path from ``core_clk`` to a lane
  clock. The 600 ps crossing bound, which the specification's limits hold to
  at most 0.6 ns, cannot carry an input whose outside delay alone is 1.5 ns
  (an open-timer case of a port with a 1,500 ps input delay under that bound
  read -928 ps). In shift the core to lane bounds therefore start at the
  ``core_clk`` registers, the only other ``core_clk`` start points that reach a
  lane domain, and ``scan_en`` is timed into the lanes like a synchronous
  input, with the six clock pins taken from one shift clock in phase. The
  exception lines and their count are unchanged, less the shift case
  analysis: 13 exceptions, on the same 5,448 endpoints.
* The flow mode is unchanged, so every layout rebuilds as it was.

Sign-off's crossing search holds ``scan_en`` at 0 in a mode where it is free,
so it now searches the functional paths in shift too. A first crossings run
on release 1.0's placed DEF failed on 414 crossings in shift: the three reset
inputs, whose entries named func alone, and the functional inputs, which the
shift constraints bound by ``set_max_delay`` alone. The reset entries now
cover both modes, and a static entry for shift names ``rx_data*``,
``out_ready`` and ``s_axi_*`` with its reason. The crossings run then passed
(10 of 10).

Own reports:

* ``scripts/report_clock_trees.py`` judges skew over registers and SRAM
  clock pins together, and reads ``signoff/pending``: a miss listed under
  ``NAME.clock_skew`` of the layout's configuration stands open, and a row
  with no miss fails. Seen to fail: release 1.2 without a row (above), a
  row with the SRAM sinks taken out of release 1.5's records ("remove the
  row"), and a missing pending file.
* ``scripts/report_scan_enable.py`` with records from the timing sessions
  (``flow/reports/timing.tcl``). The sessions now set ``clock_tree_built``,
  so that port delays count from the mean register arrival as in sign-off;
  without it the same layout read up to -133.9 ps of hold into ``core_clk``,
  against an ideal clock edge.
* The Gray bus report reads the condition in the CROSSINGS section, and fails
  on a bound between named clocks inside one.
* ``scripts/check_views.py`` wants a setup and a hold arc from ``scan_en`` in
  every shift model.

Release 1.5: two layouts with a bounded lead
--------------------------------------------

Release 1.5 missed by 0.3 ps, so its tree stage was tried with a tighter
padding of the macro clocks, and its hold stage with a gate on the
``core_clk`` span (registers and SRAM pins, arrivals midway between early and
late, at most 74 ps). Both layouts stopped at the hold stage's gate, and the
scripts were put back; the release's layout is the one of record R10,
byte-identical after the rebuild.

==============================  ===========  ===========  ===========  ========
Tree stage (flow timing, SS)    least lead   most lead    span         setup
==============================  ===========  ===========  ===========  ========
aim 45 ps, pad beyond 50 ps     14.2 ps      51.6 ps      66.8 ps      55.7 ps
aim 50 ps, pad beyond 55 ps     28.7 ps      58.8 ps      73.3 ps      22.7 ps
==============================  ===========  ===========  ===========  ========

Moving the aim changed the taps that the gates take, and the two macros of
``g1_line_hi`` fell to 24.2 and 14.2 ps of lead. Keeping the aim and padding
from 55 ps padded ``g1_header``, which the routed layout then put 28.7 ps
ahead, under the 30 ps that the macros' 55 ps input hold rests on, and the
worst setup in the flow's timing fell from 55.7 to 22.7 ps; while
``g0_line_lo.u_ram1``, not padded, ended 58.8 ps ahead. The tree stage pads
on placement estimates, and a pad moves an arrival by more than the 5 ps
window. A bound that holds would need trimming on the routed database.

Every layout's skew miss is listed in ``signoff/pending`` with its figure.

Sign-off of every release
-------------------------

``make -j4 signoff`` with every configuration's ``--record`` flag ran on the
working checkout at the content of commit e4d9170, from an empty build
folder; release 1.5's chain was stopped for the two trials above and run
again alone (``make m128-signoff``) on its rebuilt layout. The grade's
views and own reports first failed on the Gray bus report's parser (above)
and were run again once it was mended. Every recorded figure but two came
out as in records R04 to R10, so every layout is the one that those records
judged:

=======  ============  =========  ==========  =============  ==========  =====================
Release  Verdict       setup, SS  hold, FF    exceptions     timed       shift setup / hold
                                              (endpoints)    endpoints   (SS / FF)
=======  ============  =========  ==========  =============  ==========  =====================
1.0      PASS, 28      +84.2 ps   +9.15 ps    13 (5,448)     68,255      +188.5 / +9.15 ps
1.1      PASS, 29      +84.2 ps   +9.32 ps    13 (5,448)     68,255      +133.2 / +9.32 ps
1.2      PASS, 29      +62.1 ps   +6.78 ps    13 (5,448)     68,303      +180.9 / +6.78 ps
1.3      PASS, 29      +52.5 ps   +7.66 ps    13 (5,448)     68,303      +178.6 / +7.66 ps
1.4      PASS, 29      +52.5 ps   +7.66 ps    13 (5,448)     68,311      +178.6 / +7.66 ps
1.5      PASS, 29      +54.7 ps   +8.97 ps    13 (5,448)     68,415      +210.3 / +8.97 ps
=======  ============  =========  ==========  =============  ==========  =====================

The verdict counts the checks passed; ``record`` is not applicable in a run
that records. Before, with ``scan_en`` held at 1, release 1.0 had 55,322
timed endpoints and 14 exceptions. The worst shift hold is the scan chain's
own path at FF, as in func; ``scan_en``'s paths have their own margin in the
scan enable report:

=======  ======  =========================  ==========================
Release  pins    worst setup, SS            worst hold, SS / FF
=======  ======  =========================  ==========================
1.0      12,933  +2,724.3 ps                +49.7 / +36.5 ps
1.1      12,933  +2,724.1 ps                +49.9 / +36.5 ps
1.2      12,945  +2,731.7 ps                +54.4 / +41.1 ps
1.3      12,945  +1,503.8 ps                +163.3 / +66.2 ps
1.4      12,945  +1,503.8 ps                +163.3 / +66.2 ps
1.5      12,953  +2,683.7 ps                +62.9 / +36.5 ps
=======  ======  =========================  ==========================

The grade's flow times ``scan_en`` at the shift period (record R08), so its
tree is slower and its setup margin smaller, and its hold larger.

The shift models now carry a setup and a hold arc from ``scan_en`` to each of
the six clocks (release 1.5's ``rob_rx_shift_slow.lib``), and the view
read-back passed on the views of releases 1.1 to 1.5. The timing
read-back sees 46 unconstrained endpoints in either mode on the grade's
views, the spare flops, where the shift mode saw 8,942 before.

The record runs read the constraints of commit e4d9170. A later commit
changes one comment in ``constraints/common.sdc``; the six layouts and four
synthesized netlists rebuilt after it are byte-identical to those of the
record runs (sha256).

CI and clean run
----------------

A dry run of ``.ci/run`` in a clean clone of commit 6dc8b0a with an empty
HOME passed in 3,485 s (58.1 min), beside the sign-off runs of releases 1.1,
1.2 and 1.4. A second, of commit 17f0038, passed in 2,796 s (46.6 min) beside
release 1.5's clean chain. Later commits change documents only. No whole ``make -j4 signoff`` from a clean checkout has run
since commit e4d9170. Release 1.5's chain ran alone from a clean checkout of
commit 6dc8b0a with an empty build folder (``make -j4 gds eco-gds lp-gds
m128-gds``, then ``make m128-signoff``) in 6,426 s, beside the sign-off runs
of releases 1.2 and 1.4 and a CI dry run::

  SIGNOFF PASS rob_rx_m128: 30 passed; not applicable: antenna, rebuilt, levels, faults
  OPEN clock trees: 4 skew misses listed in signoff/pending under rob_rx_m128.clock_skew

Every own check of the chain passed but the clock-trees report, which is
open, and the DEFs and synthesized netlists of releases 1.0, 1.1, 1.2 and
1.5 are byte-identical to the record runs' (sha256).
