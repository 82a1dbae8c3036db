R06 functional ECO (release 1.1, in progress)
=============================================

Release 1.0 sets an OVERFLOW bit when a restart ends between the two markers
of one marker word: the first lane's marker goes with the restart, the
second lane is held at its marker by acquisition until its buffer overflows,
and that overflow was flagged. The fix (``eco/rtl.patch``) lets an overflow
during acquisition end the hold as a lone marker and sets OVERFLOW only for
an overflow of a deskewed link (rob_rx plan, Deskew, Hold limit). A first fix
with a fixed hold of nine core cycles was dropped after review (design
review, H1).

Layout
------

The stage ``flow/functional_eco.tcl`` ran on release 1.0's routed database
after its hold stage (``build/pnr/eco.odb``) with the patch that
``scripts/functional_patch.py`` found between that database's netlist and the
resynthesized patched sources. Ten registers changed their next state
(``u_regs.overflow_last[3:0]``, ``u_regs.overflow_flags[3:0]``,
``u_deskew0.lone_marker``, ``u_deskew1.lone_marker``). The patch adds 23 cells
and removes 13 (12 gates of the old cones and one hold buffer), and its
self-check found 29,538 compare points equal on two further seeds. It was
seen to fail on a patch with one rewire left out (``lone_marker`` differs in
219 of 4,096 patterns) and on a missing Liberty file.

From the stage's report and the finishing stage, at 8 threads::

   eco: 23 cells added, 13 removed, 13 nets emptied
   eco: 0 hold buffers
   eco: 65 nets to route again
   router violations 0
   worst slow setup 68.2 hold 23.7     (mode func)
   worst fast setup 234.6 hold 11.0    (mode func)
   worst slow setup 129.6 hold 23.7    (mode shift)
   worst fast setup 373.7 hold 11.0    (mode shift)
   antenna violations 0, router rule violations 0 (finish)

The flow's own extraction read core_clk setup +76.1 ps at SS and hold
+11.05 ps at FF, against +76.1 and +11.06 ps on release 1.0's database.

Sign-off, partial
-----------------

``signoff run signoff/rob_rx_eco.toml --only frozen,equiv,rtl,structure`` on
this layout, before the except list was written:

::

   PASS  structure    7 of 7 items passed
   FAIL  frozen       5 of 6 items passed
         fail placement: 13 changes: _54299_ (removed), ... and 8 more
   PASS  equiv        6 of 6 items passed (12878 of 12878 registers proved)
   PASS  rtl          7 of 7 items passed
   figures: cells_added=23 cells_removed=13 cells_resized=0 cells_moved=0 nets_rerouted=83

The 13 removed cells were then listed under ``[frozen] except``. The change
targets in ``signoff/rob_rx_eco.toml`` come from the patch's summary (23
added, 13 removed, 78 nets touched). This layout was run before the targets
were written, so the allowance of a quarter on nets was chosen knowing the
83 above.

Own checks on the ECO's layout, all passed: scan shift (20 chains), the
four-state reset check on the patched RTL and its synthesized netlist, Gray
buses (worst u_eb2 at SS, 137.5 ps delay, 47.2 ps spread), clock trees
(core_clk 334.7 ps insertion, 35.4 ps skew at SS), clock slew (63.0 ps), SLVT
share (7.3 %), utilization (53.9 %), and ``make views`` with all read-backs.

Not done
--------

* The restart run (``eco/tb.patch``) on the patched sources ends with two
  failures, both of its own check of LINK_STATUS skew after a lane reset
  and a lock loss (skew 2 read for 4 blocks, 3 for 5 blocks), which the plan
  now gives as accurate to two blocks. No OVERFLOW or DESKEW_LOST failure
  was seen. The run has not been made on release 1.0's RTL for the record,
  and the overflow run has not been rerun on the patched sources.
* No whole sign-off run of either configuration, no ``make signoff`` from a
  clean checkout, and no ``--record`` for the ECO configuration.
