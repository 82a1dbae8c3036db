====================
rob_rx design review
====================

Before design work the plan went to reviewers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults
that they could show, each with its failing case. A second review
of the plan added three cases on the window command. Every fix below is in the
rob_rx plan and the rob_rx interface notes.

The status column is filled from runs. A finding stays open until the test or
run named with it has passed, and one whose test fails is listed as a miss
with its figure. Nothing named here has run yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A writer-side full test sees a slot busy for 9.3 to 11.4 ns at four
       blocks of skew, while the ninth write comes at 9.64 ns. Overflow is
       flagged at almost every phase and the skew run loses packets.
     - high
     - No writer-side test. Overflow is judged on the core side from the
       synchronized write pointer, and the pop comes at the first edge after
       the second synchronizer flop. The tolerance is derived from EB_DEPTH
       and the pipeline, and EB_DEPTH is never below 8.
     - testbench run skew: four blocks with the phase swept and no loss; five
       and eight blocks with no corrupted packet
     - open
   * - R2
     - The accept check ran up to four cycles before the write. A window reset
       in between stores an old packet in the new window, and a duplicate on
       both links one cycle apart passes both checks and is released as
       seq + 16.
     - high
     - The check is made in the cycle of the macro write, against that cycle's
       head and bitmap, with a same-cycle write of the slot by the other link
       counted as present.
     - Murphi pipeline model; testbench run errors (duplicate on both links 0
       to 4 cycles apart); testbench run window (reset while a write waits)
     - open
   * - R3
     - "76 bytes follow the start block" does not fit in nine blocks, so the
       CRC spills into a sixth word and the rate falls to 253 packets per
       1,000 cycles.
     - medium
     - Explicit byte and bit map (header 1 to 8, line 9 to 72, CRC 73 to 76,
       zero 77 to 79) and the CRC steps for the partial first and last words.
     - CRC known-answer case in tests/cases, checked by the reference model
       and the testbench; testbench run workload builds its packets from the
       map
     - open
   * - R4
     - A read-data register in the channel adds a cycle, so four credits drain
       four packets in five cycles and the latency reaches 8 with no reserve.
     - medium
     - Macro data goes through the group mux straight into a FIFO entry, and
       the FIFO has one entry per cycle of the pick-to-credit loop (five).
     - testbench run workload: drain at least 950; testbench run latency: at
       most 8 cycles
     - open
   * - R5
     - With ``scan_en`` at 1 by case analysis, clock gates pass no edge in the
       flow's timer. About 6,800 gated flops are untimed in shift, and hold
       misses first show at sign-off.
     - medium
     - The flow's own SDC leaves ``scan_en`` free. Only the sign-off modes use
       case analysis.
     - sign-off run in mode shift at the fast corner, hold clean; CI fails on
       an unconstrained endpoint in either mode
     - open
   * - R6
     - One bit error on a marker drops deskew for a whole marker period, and
       the only recovery discards up to 15 good packets per context.
     - medium
     - A marker word is removed when either lane shows a marker, a lone marker
       is counted, and deskew is lost only on two lone markers in a row or an
       overflow. The window reset keeps stored packets inside the new window.
     - testbench run errors (corrupted marker on one lane, no loss);
       testbench run window (CRC-dropped packet skipped, packets behind it
       released in order)
     - open
   * - R7
     - The macro Liberty is a typical view only. With a 10% derate their hold
       becomes 55 ps, and about 1,200 macro inputs would need hold buffer
       chains.
     - low
     - 10% derate on the macros, and their clock pins about 50 ps early on the
       register tree. Figures on these views are marked as estimates.
     - sign-off timing checks; the project's skew script shows the macro
       offset and the register skew within 80 ps
     - open
   * - R8
     - At 1 ps resolution every lane half period rounds to 602 ps, so every
       lane runs 586 ppm fast and the +/-200 ppm run is never made.
     - medium
     - Exact mean periods, ``cfg_clk`` derived from ``core_clk``, and every
       period measured by the testbench.
     - testbench run clocks, seen to fail once on a wrong period
     - open

The first review also worked through the area (about 53% over the L), the
macro columns, the release loop (780 to 880 ps in LVT), ``out_data`` (about
310 ps of 443), ``out_ready`` (about 270 ps), the lane and AXI inputs, pins per
edge, routing over the left column and IR drop, and found that they close.
These are estimates by reading, for the first runs to confirm.

Second review: window command
=============================

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 23 6

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - W1
     - Head 5, packet 5 missing, 6 to 9 stored, and software skips to 6. A
       late packet 5 is written in the cycle in which the reset acts, checked
       against head 5. In the new window slot 5 stands for 21, so the real 21
       is dropped as a duplicate and 5 is released in its place.
     - high
     - A window reset acts only in a cycle with no write and no pick for its
       context, and waits for one. A waiting write is then checked against the
       new head.
     - testbench run window (late packet in the cycle of the reset); Murphi
       pipeline model
     - open
   * - W2
     - Head 5, and software writes new head 6 to skip a lost 5. Packet 5
       arrives and 5 to 8 are released before the command acts. The head goes
       back to 6, the context waits forever, and a late copy of 6 is released
       twice.
     - high
     - The command carries the expected head and applies only if the head
       equals it, unless its force bit is set. WINDOW_STATUS reports applied
       or not applied.
     - testbench run window (expected head met and missed, force)
     - open
   * - W3
     - The core acts on a command, then a core reset clears the acknowledge
       and every head before the register side sees it. The request is still
       high, so after the reset the head is set again, and a requester that
       restarts at 0 has every packet dropped.
     - medium
     - A core reset cancels a pending command in the register block (result
       "cancelled"), and new commands are refused with SLVERR while the core
       is in reset.
     - testbench run resets (core reset during a window command); testbench
       run registers (command during a core reset)
     - open
