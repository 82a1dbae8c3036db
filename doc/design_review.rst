====================
rob_rx design review
====================

Before design work the plan went to reviewers who had only the requirements
and the plan. They worked concrete cases through it and reported the faults
that they could show, each with its failing case. A second review of the plan
added three cases on the window command. Every fix below is in the rob_rx
plan and the rob_rx interface notes.

The status column comes from the sign-off bench check at commit 796406e
(EB_DEPTH 10), ``make model`` on the models of commit c835fde, and records
R01 to R04 in runs/. R1 takes its status from the bench of commit a77e29b. A
finding whose test does not show all that was asked is listed as a miss.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 24 20 22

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
     - No writer-side test. Overflow is judged on the core side. The
       tolerance, DEPTH - 4 blocks, is derived from the final pipeline, and
       EB_DEPTH is 10 (record R01), which gives six.
     - run handoff (0 to 4 blocks both ways, +/-200 ppm, phase swept, 32
       requesters); run tolerance (5, 5.5 and 6 blocks); run overflow (7 to
       11 blocks, every loss must be flagged)
     - Fixed. The hand-off run releases 4,558 of 4,558 packets in order and
       the tolerance run 3,646 of 3,646, with no flag. In the overflow run
       and 20 more seeds, no step overflows at 7 blocks, 39 of 84 at 8, and
       every step from 8.5 blocks, with no unflagged, corrupted or
       misordered packet (plan, Elastic buffer, Skew tolerance). Overflow is
       certain only from 8.5 blocks, a measured figure with about a quarter
       block of margin.
   * - R2
     - The accept check ran up to four cycles before the write. A window reset
       in between stores an old packet in the new window, and a duplicate on
       both links one cycle apart passes both checks and is released as
       seq + 16.
     - high
     - The check is made in the cycle of the macro write, against that
       cycle's head and bitmap. Two copies share a group, which takes one
       write a cycle, so a same-cycle rule is not needed.
     - pipeline model and its variant with the check at arrival; runs errors
       (32 duplicate pairs 0 to 3 words apart), window and cases
     - Fixed. The model finds no error, and the variant stops on a slot
       overwritten while it holds a packet. The three runs pass.
   * - R3
     - "76 bytes follow the start block" does not fit in nine blocks, so the
       CRC spills into a sixth word and the rate falls to 253 packets per
       1,000 cycles.
     - medium
     - Explicit byte and bit map (header 1 to 8, line 9 to 72, CRC 73 to 76,
       zero 77 to 79) and the CRC steps for the partial first and last words.
     - known-answer case in tests/cases; the reference model's self-test;
       run cases
     - Fixed. The case and the self-test pass in ``make model``, and run
       cases passes. The workload reaches 303.0 packets per 1,000 cycles.
   * - R4
     - A read-data register in the channel adds a cycle, so four credits drain
       four packets in five cycles and the latency reaches 8 with no reserve.
     - medium
     - Macro data goes through the group mux straight into a FIFO entry, and
       the FIFO has one entry per cycle of the pick-to-credit loop (five).
     - run workload (drain at least 950), run latency (at most 8 cycles)
     - Fixed. Drain 996.1 per 1,000 cycles, latency 6 cycles.
   * - R5
     - With ``scan_en`` at 1 by case analysis, clock gates pass no edge in the
       flow's timer. About 6,800 gated flops are untimed in shift, and hold
       misses first show at sign-off.
     - medium
     - The flow's own SDC leaves ``scan_en`` free, and so does the shift
       mode. Only func holds it by case analysis.
     - sign-off timing in mode shift at the fast corner, hold clean
     - Fixed. The flow's SDC leaves ``scan_en`` free, and the whole sign-off
       run (record R03) passes setup and hold in mode shift at SS and FF.
   * - R6
     - One bit error on a marker drops deskew for a whole marker period, and
       the only recovery discards up to 15 good packets per context.
     - medium
     - A marker word is removed when either lane shows a marker, a lone marker
       is counted, and deskew is lost only on two lone markers in a row or an
       overflow. A block within 2 bits of the marker leaves the descrambler
       alone. The window reset keeps stored packets inside the new window.
     - run errors (a marker with one bit flipped on one lane, traffic
       running); run window (skip over a CRC-dropped sequence)
     - Fixed. One lone marker per link, no drop and no deskew loss. The
       skip releases the packets behind it in order. The near-marker rule
       was also exercised in the lane's own bench during development.
   * - R7
     - The macro Liberty is a typical view only. With a 10% derate their hold
       becomes 55 ps, and about 1,200 macro inputs would need hold buffer
       chains.
     - low
     - 10% derate on the macros, and their clock pins about 50 ps early on the
       register tree. Figures on these views are marked as estimates.
     - the derate in the SDC; the project's skew report; sign-off timing
     - Fixed, as an estimate on the typical macro views. The derate is in
       the SDC, the SRAM clock pins run 42 to 70 ps ahead of the registers,
       ``core_clk`` register skew is 27.1 ps, and sign-off timing passes
       with +8.6 ps of hold (record R03).
   * - R8
     - At 1 ps resolution every lane half period rounds to 602 ps, so every
       lane runs 586 ppm fast and the +/-200 ppm run is never made.
     - medium
     - Exact mean periods, ``cfg_clk`` derived from ``core_clk``, and every
       period measured by the testbench.
     - the period check at the end of every run
     - Fixed. Every run passes the check, which was seen to fail once on a
       1 ps half-period error.

The first review also found by reading that the area, macro columns, release
loop, port paths, pins per edge, routing over the left column and IR drop
close. Placement at EB_DEPTH 10 gives a worst slack of +36.9 ps on
``core_clk`` and +177.7 ps on ``cfg_clk`` at the slow corner with ideal
clocks (record R01), and the routed design signs off (record R03).

Second review: window command
=============================

.. list-table::
   :header-rows: 1
   :widths: 4 24 6 24 20 22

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
     - The store holds the context's picks and lets the reset act only in a
       cycle with no write attempt for the context. A waiting write is then
       checked against the new head.
     - pipeline model variant without the wait; run window (late packet
       swept across the skip at 14 timings)
     - Fixed. The variant stops on a stored packet outside its own slot, and
       the window run passes with both outcomes reached.
   * - W2
     - Head 5, and software writes new head 6 to skip a lost 5. Packet 5
       arrives and 5 to 8 are released before the command acts. The head goes
       back to 6, the context waits forever, and a late copy of 6 is released
       twice.
     - high
     - The command carries the expected head and applies only if the head
       equals it, unless its force bit is set. WINDOW_STATUS reports applied
       or not applied.
     - messages model variant without the check; runs registers and window
       (expected head met and missed, force, the skip raced by the late
       packet)
     - Fixed. The variant stops on the head moving backwards, and the runs
       pass.
   * - W3
     - The core acts on a command, then a core reset clears the acknowledge
       and every head before the register side sees it. The request is still
       high, so after the reset the head is set again, and a requester that
       restarts at 0 has every packet dropped.
     - medium
     - A core reset cancels a pending command in the register block (result
       "cancelled"), and new commands are refused with SLVERR while the core
       is in reset.
     - messages model variant without the cancel; run resets (core reset in
       each cycle of a window command)
     - Fixed. The variant stops on a command acting twice. The resets run
       passes, with 6 of 12 core resets meeting a pending command, which was
       cancelled.

Reading of the layout and its records
=====================================

A reading of the repository at commit 1175d3c, with nothing run, found eight
faults in the layout scripts and the run records. Their fixes are in commit
a77e29b and before it, and the figures come from record R04.

.. list-table::
   :header-rows: 1
   :widths: 4 26 28 20 22

   * - #
     - Finding
     - Fix
     - Check
     - Status
   * - L1
     - The floorplan stage solved the die from the synthesized cell area, so
       any new netlist moved the outline, macros, pins and abstract.
     - Die, notch, channel, macro places and every pin are fixed figures.
       The stage reports utilization against 54% and stops above 57% or
       above 65% channel fill.
     - ``scripts/check_layout.py`` holds the corners, margin and macros;
       the stage was seen to stop with the ceilings set too low
     - Fixed. The outline is the frozen one (die box 49,761.7 um2, within
       the specification's 49,762).
   * - L2
     - The pin table said two layers an edge and 160 um for the output bus;
       the script put every pin on M4 or M5 and the bus over 83 um.
     - The table is the intent. West and east pins alternate on M4 and M6,
       north pins on M5 and M7, the bus spans 160 um. ``core_clk`` enters
       on M7 over the channel.
     - ``scripts/check_layout.py`` holds layers, lane bands and spans
     - Fixed.
   * - L3
     - The README picture showed every routing layer, and the header macros
       could not be seen.
     - The picture shows the named macros, the placement and the pin bands,
       without routing.
     - ``make doc/layout.png``
     - Fixed.
   * - L4
     - The run records gave slack per clock but no path.
     - ``make path-report`` summarizes the worst path of each clock from the
       sign-off run's reports. R04 quotes it with the congestion summary.
     - record R04
     - Fixed.
   * - L5
     - Seven surviving mutants were answered by reasoning only.
     - A saturation run (extra bench) for the counter; proofs for two; a
       directed sweep or an instrumented count for the rest.
     - the mutant check with the extra bench; ``make mutant-proofs``
     - Partly fixed. 27 of 30 and 17 of 20 are caught, two survivors are
       proved to change no output, four survive and are listed in the plan
       (Verification plan, Surviving mutants).
   * - L6
     - Skews of 5 and 6 blocks were not run, and above the tolerance the
       outcome was not stated (review finding R1).
     - Runs tolerance and overflow, and the plan's statement of what the
       block does above the tolerance.
     - runs handoff, tolerance and overflow
     - Fixed, see R1.
   * - L7
     - No SDC limited clock-path slew, so the own slew report judged nothing.
     - 70 ps at every corner (plan, Clocks and modes), met at SS by a 70 um
       bound on tree wires and stronger SRAM clock drivers.
     - ``make own-reports`` fails on a pin over the limit
     - Fixed. The sign-off command's electrical check does not judge this
       limit, so the own report is its only check.
   * - L8
     - R03 was built with ``make gds views`` and judged by hand, not by
       ``make signoff`` from a clean checkout.
     - ``make signoff`` runs every step and fails if any fails.
     - ``make signoff`` from a clean checkout (record R04)
     - Fixed.

Release 1.1: restart and hold limit
===================================

The change of release 1.1 (plan, Deskew, Hold limit, and Resets, Buffer
restart) went to reviewers who had only the requirements and the changed
sections. They worked the restart at each phase of a marker word, the resets
of one lane, a loss of lock, the restart after an overflow, skews from 0 to
beyond the tolerance and the deskew bound, by hand from the plan's figures.
The first round reviewed a hold limit of nine core cycles. Its finding H1
replaced that limit by the held lane's own overflow, and a second round
reviewed the result (H10 to H17). The runs named are the restart, overflow
and tolerance runs of the patched bench (eco/tb.patch) on the patched
sources. They passed in the sign-off of release 1.1 (record R06), on the RTL
and, in its gate-level check, on the synthesized and routed netlists.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 16 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - A fixed hold of nine cycles drops a partner within the tolerance: six
       blocks at the worst gearbox phase take 8.64 ns plus dd, 9.2 cycles at
       dd = 0, and with dd from 0.77 ns the link never deskews, with no flag.
     - high
     - No count. The hold ends on the partner or on the held lane's own
       overflow, which is the tolerance's own limit at every EB_DEPTH.
     - runs tolerance (6 blocks) and restart
     - Fixed. The tolerance run (5 to 6 blocks) and the restart run (core
       resets at 5 and 6 blocks) pass (R06).
   * - H2
     - A fixed count does not scale with EB_DEPTH: at 11 and 12 it drops
       partners within the tolerance, at 6 to 9 it holds longer than the
       buffer allows.
     - medium
     - As H1.
     - derivation in the plan (Hold limit); the bench runs EB_DEPTH 10 only
     - Fixed by H1 in the plan. Depths other than 10 are not run.
   * - H3
     - The plan both counted and did not count DESKEW_LOST for an rx reset
       of a deskewed link.
     - medium
     - The loss is counted once, and the restart and acquisition add
       nothing (plan, Buffer restart).
     - run restart, rx reset cases
     - Fixed. Every rx reset trial of the restart run counts DESKEW_LOST
       exactly once (R06).
   * - H4
     - Above the tolerance the text and figures were release 1.0's.
     - medium
     - Two outcomes stated (plan, Hold limit), and the overflow run accepts
       a link that stays not deskewed with lone markers as a flagged loss.
     - run overflow
     - Fixed. The overflow run passes, with both outcomes seen (R06).
   * - H5
     - The plan did not say what happens to a lane while the other lane of
       its link is out of lock.
     - medium
     - Stated: both lanes are popped and thrown away (plan, Acquisition).
       The RTL already did so.
     - run restart, rx reset and lock cases
     - Fixed. The restart run's rx reset and lock loss sweeps pass (R06).
   * - H6
     - ``skew`` can be two blocks off, and ``b_leads`` can name either lane
       below two blocks.
     - low
     - Accuracy stated as two blocks (plan and interface notes).
     - none, a statement of accuracy
     - Documented.
   * - H7
     - The last cycle in which a partner still pairs was ambiguous.
     - low
     - Gone with the count (H1).
     - none
     - Fixed by H1.
   * - H8
     - The deskew bound's 8 ns term was 8.32 ns, and the handshake figure
       had no missed samples.
     - low
     - Bound restated as spacing x 1.2426 ns + 16 ns with its terms, and the
       handshake as up to 21 ns.
     - run restart checks the bound
     - Fixed. Every restart trial was deskewed within the bound (R06).
   * - H9
     - LINK_STATUS skew and lead were unspecified after a core reset or a
       loss.
     - low
     - Stated: cleared by a core reset, held until the next acquisition.
     - run resets
     - Documented, the RTL is unchanged there.
   * - H10
     - An rx reset that cleared the write pointer at once would show a jump
       to a deskewed read side and set OVERFLOW.
     - medium
     - The write pointer holds in rx reset and clears only inside the
       handshake; the plan now says so (Elastic buffer, Structure).
     - run restart, rx reset of a deskewed link
     - Fixed. No rx reset trial of the restart run sets an OVERFLOW bit
       (R06).
   * - H11
     - An overflow in the cycle of an acquisition was undefined and could
       deskew lanes 13 blocks apart.
     - medium
     - An overflow pulse blocks acquisition in its cycle, and one in the
       next cycle falls on a deskewed link and sets OVERFLOW (plan, Hold
       limit). The RTL already worked so.
     - runs overflow and restart (no crc, sync or start drop)
     - Fixed. Neither run drops a packet as crc, sync or start (R06).
   * - H12
     - The occupancy test read against the count of three edges before could
       fire again after a jump or a restart.
     - medium
     - The history is loaded with the new pointer on an overflow and cleared
       on a restart; the plan now says so. The RTL already did so.
     - run restart counts one lone marker a hold
     - Fixed. No trial of the restart run counts more than one lone marker
       (R06).
   * - H13
     - An overflow detected just after a loss of deskew for another reason
       leaves OVERFLOW clear.
     - low
     - Stated: such an overflow is reported by that loss alone.
     - none
     - Documented.
   * - H14
     - Above the tolerance there are two signatures, OVERFLOW with
       DESKEW_LOST, or lone markers with the link down.
     - medium
     - Both stated with their skew ranges (plan, Hold limit).
     - run overflow
     - Fixed. The overflow run shows OVERFLOW with DESKEW_LOST from 8 to
       11 blocks and lone markers with the link down at 15 (R06).
   * - H15
     - Acquisition details unstated: skew count per hold, skew after a core
       reset, lock loss ending a hold, marker-seen, lone history, set against
       clear of OVERFLOW.
     - low
     - Stated in the plan. A set of OVERFLOW wins over a write-1 clear in
       the same cycle.
     - none
     - Documented.
   * - H16
     - Wording: nothing more counted, the bound's scope, the end of a
       restart for a lock regain, 16 against 17 handshake cycles.
     - low
     - Reworded (plan, Buffer restart).
     - none
     - Documented.
   * - H17
     - A link that never acquires shows skew 0, like an aligned link.
     - low
     - Stated: skew and lead mean something only while the link is
       deskewed.
     - none
     - Documented.

Review of release 1.2
=====================

The power recovery of release 1.2 (plan, Power recovery) adds a clock gate
to each SRAM wrapper, stitches the scan chains again along the clock tree and
moves hold repair to the routed database. Before its sign-off the plan, the
RTL patch (``lp/rtl.patch``) and the layout scripts went to a reviewer with
the requirements and the plan. The reviewer ran one wrapper-level simulation
of the patched 256x64 wrapper beside the bench's macro model on the free
clock, over directed cases and 20,000 random cycles.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 16 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - A read in the first cycle of a core reset loses the edge that ends
       it, since the reset cleared ``read_pending``. The model then shows
       the word instead of its complement until the group's next access
       (7 cycles in the directed case, 50 in the random run). The store
       captures in none of them.
     - medium
     - ``read_pending`` has no reset. The claim is restated as: every edge
       that the gate removes has ``ce`` low and follows an edge without a
       read, and such an edge changes nothing in the macro.
     - wrapper simulation; ``make sram-gate-proof``
     - Fixed. ``make sram-gate-proof`` proves both wrappers (tasks narrow and
       wide). The bench and gate-level runs pass on release 1.2 (R07).
   * - P2
     - In a four-state simulation the gated macro's output stays unknown
       after reset until the group's first access. The reset X-check reads
       ``out_data`` only with ``out_valid`` high, so it would not show this.
     - medium
     - As P1. The unknown edge then comes with ``ce`` low and clears the
       model's read state.
     - wrapper simulation; ``make lp-reset-xcheck``
     - Fixed by P1. The proof starts ``read_pending``, the gate's latch and
       the read state free. The reset X-check passes on release 1.2's RTL
       and netlist, but does not read the macro outputs.
   * - P3
     - Nothing sees whether the gate is transparent. With ``read_pending``
       held at 0 every bench run passes, and equivalence compares two
       netlists that hold the same gate.
     - medium
     - A formal proof that the gated macro model gives the ungated one's
       output in every cycle, with negative runs that must fail.
     - ``make sram-gate-proof``
     - Fixed. The proof passes, and its runs with ``read_pending`` held at
       0 and with ``ce`` alone fail as required. It runs in CI.
   * - P4
     - The plan gave no clock figure or enable budget for the gate, and on a
       first layout repair put small buffers on one macro's clock wire, which
       left its clock 23.8 ps after the core mean instead of ahead of it.
     - medium
     - Figures stated (plan, Power recovery). The macro clock chains and
       their wires are held from repair, and the hold stage fails a layout
       where a macro's clock leads by less than 30 ps.
     - hold stage gate
     - Fixed. On release 1.2's layout every macro clock leads by 40.9 ps
       or more in the flow's timing and 47.0 ps or more in the own clock
       tree report at SS, and the gates' enables keep 108 ps of setup
       (R07).
   * - P5
     - The three ``read_pending`` registers of a group are equal, and the
       late accept now also drives them.
     - low
     - Kept: each macro's wrapper owns its gate and clock chain, and the
       two extra registers a group cost about 1 um2. The accept path's
       slack is read in sign-off.
     - sign-off slack
     - Kept. Sign-off setup passes at +62.1 ps (R07).
   * - P6
     - The duty figures of ``ce`` named no run, and "1.345 pJ on every
       edge" read alone halves the power.
     - medium
     - The run is named (R07, Baseline), and the energy is per rising and
       per falling edge.
     - none
     - Documented.
   * - P7
     - The 100 um2 of the margin step counted scan links that the chain step
       already claims. About 30 um2 follows, and the sum falls short of the
       532 um2 needed by 5 um2.
     - medium
     - Estimate corrected to 30 um2, and the plan says that the target
       rests on the chain step.
     - sign-off placement check
     - Met: 8,821.2 um2 in sign-off (R07). Hold buffers fell from 835.0
       to 131.5 um2, 524 um2 of it by the chain step alone (attempt 1).
   * - P8
     - The 6 ps kept at sign-off had no derivation, and 8 ps less the
       extraction gap leaves 5.6 ps.
     - medium
     - The flat-timing allowance is dropped. The hold stage aims at 8 ps on
       the flow's extraction, and R07 gives the slack that sign-off reads.
     - sign-off slack
     - Sign-off reads +6.8 ps of hold at FF on the layout whose flow timing
       read +8.0 ps (R07). The per-endpoint gap was not measured.
   * - P9
     - Wording: the edge-sequence claim and the 50 ps lead no longer
       describe the path.
     - low
     - Reworded in the plan and the wrapper.
     - none
     - Documented.

Review of release 1.3
=====================

The 58G grade (plan, Speed grade 58G) lays release 1.2's RTL out anew at the
grade's clocks with spare cells. Before its first whole sign-off run the plan,
the grade's constraints, the bench patch (``g58/tb.patch``) with the reason
of each hunk, the spare stage and the grade's layout scripts went to one
reviewer with the requirements and the plan. The reviewer worked cases by
reading, ran the layout check on two edited copies of a trial layout, and
ran two small timing sessions.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 16 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The plan's baseline figures (-17.2, -10.5 and 0.0 ps) came from the
       router's timer, not from sign-off, which reads -17.0, -8.6 and
       +28.1 ps. The argument that a new layout recovers the three
       endpoints rested on their size alone.
     - medium
     - The plan quotes sign-off's figures and names the router's as such.
       R08 gives both, and the trial layout that met them.
     - ``make g58-baseline``
     - Fixed in the plan and R08.
   * - R2
     - The skew tolerance was not derived again. With the fixed 1.84 ns of
       dd the grade gives five blocks, not six.
     - medium
     - The plan derives it at the grade: six blocks for dd up to 1.688 ns,
       with the layout's pointer buses at 46 to 97 ps.
     - Gray bus report of the grade
     - Fixed in the plan. No per-link dd figure was added to the report.
   * - R3
     - ``CORE_RESTART_WORDS`` stayed 22, though part of that lead is the
       16 ns core reset. At the grade the core sweeps started 1.2 words
       early, and two of eight ended with one word after the restart
       instead of two.
     - medium
     - The lead follows the reset length in lane words: 23 at the grade,
       22 at the default period.
     - restart run at the grade's clocks
     - Fixed. Every core sweep of the restart run at the grade now ends on
       two or more words after the restart (R08 sign-off bench run).
   * - R4
     - The distance rule measured to a group's centre and bounded no
       member: a spare flop moved 25 um still passed.
     - medium
     - Every spare must lie within 5 um of its group's centre, in the
       stage and in the layout check.
     - the layout check on the moved copy
     - Fixed. The check fails that copy (26.5 um).
   * - R5
     - ``scan_en``'s hold into the lane domains is timed nowhere: the core
       to lane hold exceptions cut it in the flow, and sign-off holds it
       constant. The comment said that the flow times it as shift does.
     - low
     - Reason restated. The cut is as in releases 1.0 to 1.2.
     - a flow session from ``scan_en`` to a lane SE pin
     - Open, listed.
   * - R6
     - The 46 tied spare flops stand in the delivered views as unclocked
       register pins, and the read-back only compares counts.
     - low
     - The integration notes list them.
     - view read-back
     - Open, listed. The read-back was not changed.
   * - R7
     - The grade's core and register periods were rounded up by 34 and
       69 fs.
     - low
     - 862.068 and 1724.136 ps.
     - sign-off timing
     - Fixed. Sign-off's constraint checks pass with the shorter periods.
   * - R8
     - The hold gap was read on release 1.2 at FF only, the 8 ps aim at
       sign-off was not called the team's own, and the hold stage fails on
       an endpoint that it skips for setup.
     - low
     - The plan calls the 8 ps our own margin, and the grade's sign-off
       target writes its own gap report.
     - ``make g58-hold-gap``
     - Partly fixed. SS is not compared, and the stage's gate is kept.
   * - R9
     - The spares were left placed, and the later stages moved 29 of them
       by up to 0.81 um.
     - low
     - The spares are fixed in place after their stage.
     - spare places in the spare stage's DEF and the final DEF
     - Fixed. All 437 spares stand in the final DEF where the spare stage
       put them.

Lesser notes that were taken: the deskew bound's margin holds at the grade
(14.08 ns under the scaled 14.66 ns), each group's tie cell drives 45 pins,
and a metal-only fix does not rebuild the tree, so the reason for leaving the
spare flops unmarked matters only if the tree is built again.

Review of release 1.4
=====================

Release 1.4 builds sticky LOCK_LOST bits from release 1.3's spare cells in
the metal layers (plan, Release 1.4 metal ECO). Before the layout stage was
committed, the plan's section and the interface notes went to one reviewer
with the requirements and the plan. The reviewer checked both spare styles
against the RTL's next state and read data over all 512 input combinations
with a script of their own, and recomputed the delays from the kit's
slow-corner Liberty and the platform's wire values. The plan had by then been
written from a first trial of the stage in a scratch folder.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 16 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - The old read data of bits 11:8 is a path of one core period from
       the counters and CONTEXT, not of one ``cfg_clk`` period. The detour
       to g20 and back with two gates was estimated at 80 to 250 ps, not
       the plan's 40 to 60, which could leave the read of bit 10 or 11
       short.
     - high
     - Lanes 2 and 3 read through g19's XOR2 and XNOR2, beside the read
       data flops, as the OR of two terms that are never 1 together.
     - sign-off setup at SS on ``s_axi_rdata[11:8]``; ``make
       metal-touched``
     - Fixed in the third layout. The first lost 207 ps on bit 10
       (353.7 to 146.8 ps); the third keeps 267.4 ps there, and the block's
       worst setup is release 1.3's (R09).
   * - M2
     - The added delay of the tapped nets was about ten times the plan's
       figure, and the pin table gave the lock nets two inputs and the old
       read data nets one.
     - medium
     - The plan gives each net's path class and a delay from the
       Liberty slopes, with the pin counts corrected.
     - ``make metal-touched`` (every net of the change, before and after,
       func and shift, SS and FF)
     - Fixed. R09 gives the measured changes: the tapped signals lost 28
       to 203 ps and keep 447 ps or more, ``s_axi_rvalid`` among them at
       -80 ps where the plan said 35, and the old read data nets lost 76 to
       109 ps and keep 254 ps.
   * - M3
     - The AO32x1's third input was not named. Left on the tie cell, it
       would clear the flag after any write with bit 9 or 10 set.
     - medium
     - The plan names it (``clear_n``), and the stage fails when a used
       spare keeps an input on its tie net.
     - ``make metal-check-layout`` (used spares wired); sign-off's
       equivalence
     - Fixed.
   * - M4
     - The interface notes said a lock loss between two reads is never
       missed, but a loss between a read and the clear that follows it is
       cleared with it.
     - medium
     - The notes state the guarantee from the clear on, and that firmware
       clears first and then polls.
     - reading of the interface notes
     - Fixed in the notes. The directed bench of LOCK_LOST
       (``eco/metal/lock_lost_tb.sv``, R09) reads, loses lock and clears.
   * - M5
     - The plan took the flow's hold gap as 3.4 ps, where R08 gives up to
       3.66 ps.
     - low
     - The change's endpoints are judged on sign-off's timer only.
     - ``make metal-touched``, hold at FF under 8 ps listed
     - Fixed. No endpoint of the change reads under 8 ps (R09).
   * - M6
     - ``_22499_`` need not be laid anew if it is tapped below M5, which
       would keep V4 and M5 and leave seven masks.
     - low
     - Tried in a second routing pass that kept the net's wires: the
       router tapped its M5 wire with a new VIA45, so V4 and M5 still
       change.
     - sign-off's frozen table (M6 to M9 and V5 to V8 held)
     - Open. Nine masks change (R09).
   * - M7
     - Random vectors meet a twelve-bit decode once in 4,096, so a decode
       of another address could pass for 0x00C.
     - low
     - The address registers were drawn near 0x00C, and sign-off's
       equivalence proves every net.
     - sign-off's equivalence check
     - Fixed in the method. No check ahead of routing was added.
   * - M8
     - A stuck-at pattern set of release 1.3 would see the flags in
       ``s_axi_rdata[11:8]`` and mismatch.
     - low
     - The project delivers no pattern set, only the chains and their
       shift test. The integration notes say so.
     - integration notes, Release 1.4
     - Fixed in the notes.
   * - M9
     - "A cycle in which the lane is locked" is ambiguous, since the bit
       follows the synchronized lock up to three cycles late.
     - low
     - The notes say "a cycle in which LANE_STATUS reads the lane locked"
       and that a write in the first cycles after the lock returns leaves
       the bit set.
     - reading of the interface notes
     - Fixed in the notes. The directed bench of LOCK_LOST (R09) clears in
       each of the three cycles before LANE_STATUS reads the lane locked.

Lesser notes that were taken: of the tapped nets only the reset net reaches a
port, ``s_axi_rvalid`` through its reset mask (M2); the kit has no
antenna rules, so the long new wires need no diode; sign-off's equivalence
check paired the flags' flops, the style B ones holding the inverse, with the
RTL's registers, and at patience 10 proved every register (R09).

Review of release 1.5
=====================

Release 1.5 lays release 1.4's function out on release 1.2's outline with
ten 256x128 macros (plan, Derivative with 256x128 macros). Before its layout
was accepted, the plan's section and the sections it rests on, the
derivative's limits, its floorplan script and the wrapper patch went to one
reviewer with the requirements. The reviewer read the kit's macro views and
the trial layout's reports, recomputed the plan's figures, and compared the
trial's final DEF with release 1.2's in small scripts of the reviewer's own
(cells and registers by region, wire by net class, hold buffers on macro
inputs, M9 straps over each macro). No layout stage, sign-off check, power
run or IR analysis was run.

.. list-table::
   :header-rows: 1
   :widths: 4 26 7 25 16 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - V1
     - The 0.8 mW left under 59.0 mW is 3.4 % of the standard cells'
       23.7 mW, and that figure assumes release 1.2's trees and hold
       buffers. The trial has 1,863 hold buffers against 1,640, 625 tree
       buffers against 703, and 39 SRAM clock cells against 14, of which
       10 drivers on wires of up to 88.5 um and 19 delay pads switch in
       every cycle. It also carries 513 spares and 4 % less signal wire.
       No power was read on it.
     - medium
     - The workload power is read on the trial's final netlist and
       parasitics, and the table gives the measured standard-cell figure
       beside the estimate.
     - sign-off power check on the trial, ``make m128-power-report``
     - Fixed in the plan (Power): sign-off's workload run on the trial read
       57.62 mW, with 23.18 mW of standard cells, 12.73 mW of macro Liberty
       power and the 21.72 mW allowance. The final layout's figure is in R10.
   * - V2
     - The early clock was argued for six macros. On the trial the line
       macros lead the core mean by 46.2 ps on average at SS, against
       60.9 ps on release 1.2. The taps are chosen against the mean at the
       tree stage (297.5 ps), which falls to 284.1 ps by the end, so
       ``g0_line_lo.u_ram0`` went from 43.9 to 35.2 ps. The 30 ps floor is
       checked at SS only, while hold binds at FF, where the leads are 0.70
       to 0.87 of those at SS (30.7 ps for that macro). Its inputs are 25
       of the 28 macro pins behind hold buffers (52 buffers, against one
       pin on release 1.2), a count that the plan does not give.
     - medium
     - The plan gives each macro's lead at SS and FF and the hold buffers
       on macro inputs. The lead is checked again on the routed database,
       at FF as well as SS.
     - hold stage's lead report at both corners, macro input buffers
       counted on the final DEF
     - Figures fixed in the plan (Clocks, Hold): the leads at SS and FF and the
       52 buffers on 28 macro inputs, 46 of them on ``g0_line_lo.u_ram0``.
       Open: the 30 ps floor is still checked at SS only, and no FF bound was
       added.
   * - V3
     - The IR estimate rests on the grid being the same, but the macros'
       feed is not. Each 16.72 um line macro is crossed by one M9 strap of
       one rail (VSS at 122.58, 165.78 and 198.18 um over columns 1, 3 and
       4, VDD at 149.58 um over column 2) and two of the other, where each
       256x256 had three of each. That strap's stacks carry 2.34 mW against
       1.33 mW, 1.76 times, and the macro load rises from 19.00 to
       21.72 mW. The block's 1.47 % leaves the chip 1.53 % (integration
       notes, Power and grid), so any rise is taken from the chip.
     - medium
     - The IR drop is read on the trial before acceptance, with its worst
       spot. If a macro sets it, the single-strap rail gets a second strap
       over each line macro.
     - sign-off ir check on the trial
     - Measured: sign-off's IR check on the trial read 1.98 % on VSS at (178.1,
       121.5) um in the high channel, and 0.92 % on VDD, against 3 % (release
       1.2: 1.47 %). The plan states where the drop rises. No strap was added.
   * - V4
     - The headers close the middle of columns 2 and 3, which form a wall
       33.44 um wide over the whole height with two row bands of 1.16 um.
       Half of each bus crosses it: the high halves of both groups' write
       data with group 1's header (576 bits) going east, and the low halves
       with group 0's header (576 bits) going to the output stage. The plan
       argues only for the openings in columns 1 and 4. On the trial 118 of
       the 133 congested global-route edges lie over that wall, 101 of them
       in the header band, and the tightest area (101 %) is beside
       ``g1_header``. The 15.794 um strip holds 1,760 of the output FIFO's
       2,880 registers (release 1.2: 2,483), and the plan gives no fill for
       it.
     - low
     - The plan states the crossing (M5 to M7 over the macros, at most
       37.4 um without a buffer) and the strip's fill from the output
       stage's area (about 1,060 um2 on 3,039 um2 of rows). Setting each
       header against one line macro would join the two bands into one of
       about 6.3 um at mid height.
     - global-route congestion report, output FIFO registers by region on
       the final DEF
     - Fixed in the plan (Floorplan): the crossing on M5 to M7, the congestion
       over the wall, and the east strip's fill. The headers were not moved.
   * - V5
     - The channel fill is computed over both channels' rows together and
       counts five BUFx2 on every macro input. If the store's logic landed
       in the low channel (8.096 um of rows), that channel would be 96 %
       full while the stage reads 40.8 % and passes. The trial buffered 28
       macro inputs, and its channels hold framer logic, write registers
       and 548 output FIFO registers instead, at 42 % in the low channel
       and 31 % in the high one.
     - low
     - The stage computes and bounds the fill of each channel from the
       pins that it faces and the trial's content, without the five-buffer
       term.
     - floorplan stage report, per channel
     - Fixed: the floorplan stage computes and bounds each channel's fill (47.9
       % low, 35.6 % high) with the same estimate as every release.
   * - V6
     - The only reason given for a gate per macro is the reuse of the tree
       stage. The two macros of a wrapper face each other across a channel
       with their clock pins at one height, and on the trial the two gates
       of ``g0_line_lo`` stand 3.2 um apart. Their drivers, at y = 168.5
       and 135.0 um, hang on different tree nets behind four pads and one,
       over 48 and 89 um of wire, and give leads of 35.2 and 57.0 ps. The
       shared ``ce``, ``we`` and address nets then take their hold from
       one macro and their setup from the other.
     - low
     - The plan compares one gate per wrapper, between the pair's clock
       pins with one driver, with the present choice by lead spread, SRAM
       clock cells and power, or feeds both gates of a wrapper from one
       tap.
     - macro leads of the tree stage, SRAM clock cells counted
     - Stated in the plan (Clocks) with the 35.2 and 57.0 ps leads. One tap for
       both gates is not tried, since it changes release 1.3's tree stage.
   * - V7
     - The skew estimate (25.4 ps) counts registers only. With the ten
       macro clock pins the ``core_clk`` sinks span 227.1 to 297.4 ps at SS
       (70.3 ps) and 128.3 to 176.9 ps at FF (48.6 ps), and release 1.2
       reads 83.6 ps by that count. The plan does not say that the macro
       pins are left out, or why.
     - low
     - The plan defines skew over the registers and gives the macro pins'
       lead as a planned offset with its own bounds at both corners.
     - clock tree report of the final layout
     - Open. Skew is now taken over every clock pin of the domain, the macro
       pins included, and the final layout spans 80.3 ps at SS, listed as a
       miss (R11).
   * - V8
     - The estimate reads hold 8 ps at FF. At the same 10 ps aim the 58G
       grade read 7.7 ps at sign-off (R08), and the gap that the plan
       quotes (largest 3.66 ps) allows 6.3 ps. The trial's flow reads
       10.03 ps.
     - low
     - The estimate gives about 7.7 ps with no endpoint under 6.3 ps, and
       the derivative's own gap is read after its first sign-off run.
     - ``make m128-hold-gap``
     - Fixed: the gap was measured on the trial (largest +3.86 ps, sign-off 7.3
       ps at FF), and the derivative's hold stage now aims at 12 ps. The final
       figure is in R10.
   * - V9
     - The 58G grade placed about 1 % of the cells as spares. The tile rule
       placed 27 groups on the derivative (513 cells, 1.19 % of the 43,149
       synthesized cells), 18 of them in the east half, which holds 36 %
       of the cell area (3,186 of 8,881 um2), and 9 in the northwest
       quarter, which holds 64 %. The plan does not say which rule sets the
       count, and the layout check takes 27 from what the stage placed, so
       nothing holds the count to either.
     - low
     - The plan names the tile and distance rule as what sets the count and
       derives 27 groups from the floorplan. The check takes the expected
       count from the tiles.
     - ``make m128-check-spares``
     - Fixed in the plan (Spares and scan): the tile rule sets the count. Open:
       the layout check holds the make file's 27 and does not derive it from
       the tiles.
   * - V10
     - Several figures do not match the trial's reports: synthesized cells
       7,057.7 um2 and 43,086 cells (the floorplan and synthesis reports
       give 7,055.6 um2 and 43,149), ``cfg_clk`` at 290.2 ps with 3.2 ps of
       skew (290.3 and 3.3 ps), the SLVT share about 12.2 % (5.0 % of
       standard cells) and the cell area about 8,950 um2 (8,881.1 um2 with
       the spares).
     - low
     - The plan quotes the trial's reports and names the netlist that they
       come from.
     - reading of the plan against the trial's reports
     - Fixed in the plan: figures now come from the derivative's netlist and
       the trial's reports.

Lesser notes that were taken: the macro estimate (12.79 mW), the allowance
(21.72 mW) and the total (58.2 mW) add up, as do the channel and strip widths
and the strap positions in each channel. The trial's signal wire and its
macro read nets are shorter than release 1.2's (83.9 against 91.3 mm on the
read data), so the longer way of the low half costs no wire, and the
global-route overflow fell from 1,476 to 137 tracks.
