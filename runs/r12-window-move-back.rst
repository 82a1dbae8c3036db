R12 window commands that move a head back
=========================================

The one-line fault below of ``rtl/release_scanner.sv`` reads the move's bits
2:0 instead of 3:0 when it decides a move of the head back::

  shift_up <= (command_delta[11:4] == 8'hFF) & (command_delta[2:0] != 4'd0);

A window command that moves a head back by exactly 8 slots then leaves
``shift_up`` and ``shift_down`` both low, so the realigned bitmap is zero.
The discarded count comes from the keep mask and stays right, but every kept
packet loses its bitmap bit and is never released. An output shows it, but
no run of the bench list or of the extra benches at commit 5b6c24b moves a
head back with packets stored. The bench list's cases run and the
forward-only window bench were run on the fault, and both pass.

The test
--------

The bench list is fixed, so the test is a new directed bench,
``tb/window_back_tb.sv``, that every sign-off configuration runs as an extra
bench (plan, Moves of a head back). Context c is moved back by (c mod 16) + 1
slots, from head 16 or, across the sequence wrap, from head 4, with 15
packets stored behind its missing head. The bench reads the result, the
discarded count and the CONTEXT register after each command, and then checks
every release, the accepted count and the drop counters.

``make fault-runs`` applies each patch of ``tests/faults`` to a copy of the
RTL and runs the directed bench on the simulator. It passes only when the
bench passes on the RTL and fails on every copy. On the working checkout it
took 3 s (``build/sim/faults``)::

  window back: 32 contexts, 1054 packets sent, 1054 accepted, 784 released
  BENCH PASS
  BENCH FAIL at 3500.704 ns: context 7 moved back by 8: head 8 bitmap 0x0000, expected head 8 bitmap 0x00fe
  BENCH FAIL at 3952.469 ns: context 23 moved back by 8: head 4092 bitmap 0x0000, expected head 4092 bitmap 0x0fe0
  ...
  BENCH FAIL at 6845.644 ns: context 7 moved back by 8: sequence 17 and 14 more never released
  BENCH FAIL at 6845.644 ns: context 23 moved back by 8: sequence 5 and 14 more never released
  window back: 32 contexts, 1054 packets sent, 1054 accepted, 754 released
  BENCH FAIL: 8 failures in run window back
  none survived
  scanner-move-back-8 caught

The target was seen to fail on a weaker test: with
``FAULT_BENCHES=window_bitmap_tb``, the directed bench that moves heads
forward only, it printed ``faults: scanner-move-back-8 survives`` and make
exited 2.

Six more one-line changes of the same code were run as probes on the
simulator, not committed. Five were caught by the new bench: bits 2:0 in the
keep mask's move back, the move's negation dropped from ``shift_amount`` and
from the keep mask, and 8'hFE and 8'h7F for the move back's upper bits. The
sixth, the keep mask of a move forward shifted the wrong way, passes the new
bench, which moves no head forward with packets stored, and fails the
bench list's cases and window runs.

Runs
----

=========================================  =======  ============================================
Run                                        Commit   Result
=========================================  =======  ============================================
``make fault-runs``, working checkout      7f3505c  the fault caught, 3 s
the same with the forward-only bench       7f3505c  the fault survives, so the target fails
sign-off function checks, 1.0 and 1.5      2fd9fb4  lock, design, bench and coverage pass, the
                                                    lock compared, and the new bench passes
CI dry run, clean clone, empty HOME        7f3505c  passed in 2,626 s; ``fault-runs`` 4 s
=========================================  =======  ============================================

The sign-off function checks were ``signoff run CONFIG --only
lock,design,bench,coverage -j 4`` on the working checkout.

In the CI dry run every function check of the six configurations passed,
the new bench among them at both core periods (941.176 and 862.069 ps), each
time with 1,054 packets sent and accepted and 784 released. The mutant
check, with each configuration's extra benches, caught 90% of the drawn
mutants and 85% of those in control logic for release 1.0, and 90% and 90%
for releases 1.1 to 1.5.

Clean run
---------

``make -j4 signoff`` ran from a clean checkout of commit 7f3505c with an
empty build folder, beside the CI dry run, and rebuilt all six layouts. The
sign-off run of release 1.5 was killed for lack of memory, and its chain
(``make m128-signoff``) was run again alone in the same build, where it
exited 0 in 3,294 s. The other two chains passed every step, and the whole
run took 9,436 s. Every configuration ended ``SIGNOFF PASS`` with the lock
and the recorded figures compared, and the clock-trees report is OPEN on the
listed skew misses::

  SIGNOFF PASS rob_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rob_rx_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  OPEN clock trees: 4 skew misses listed in signoff/pending under rob_rx_eco.clock_skew

=======  ======  =========  ========  ======================  ====================
Release  Checks  Setup, ps  Hold, ps  Mutants (all, control)  New bench, coverage
=======  ======  =========  ========  ======================  ====================
1.0      29      +84.2      +9.15     90%, 85%                passes
1.1      30      +84.2      +9.32     90%, 90%                passes
1.2      30      +62.1      +6.78     90%, 90%                passes
1.3      30      +52.5      +7.66     90%, 90%                passes
1.4      30      +52.5      +7.66     90%, 90%                passes
1.5      30      +54.7      +8.97     90%, 90%                passes
=======  ======  =========  ========  ======================  ====================

The slacks equal those of record R11. The new bench ran in each coverage
check. The gatesim check repeats the bench list alone, so the new bench ran
on no netlist.

Not done
--------

No RTL was changed. The new bench was not run on a synthesized or routed
netlist. A release run does not count extra benches, so the
release bars for mutants and coverage do not see the new bench. The fault
is not in the sign-off command's mutant draw, so no sign-off mutant figure
counts it.
