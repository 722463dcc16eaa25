Heilbronn-MSEQ design review
============================

The plan review took place before any design work and worked from the requirements and
the plan alone. A second review of the plan worked further cases. Every finding below was
shown with a concrete failing case, and the plan and the interface document carry the
fixes. Rows P1 to P13 come from the plan review (P13 was not taken), S1 to S6 from the
second review, and A1 and A2 were found while the interface document was derived. Rows
C1 to C10 come from the closure of the base revision: a review of the tag release that
fixed A2, the protocol model, and bench runs written from the specification. Rows R1 to
R6 come from the review of release 1.0, R7 to R13 from that of release 1.1, R14 to
R20 from that of release 1.2 and the work on release 1.3, R21 to R32 from that of
release 1.3 and the work on release 2.0, R33 to R41 from the work on release 2.1,
R42 to R45 from the review of release 2.1 and the work on release 3.0, and R46 and R47
from the review of release 3.0. Rows D1 to D3 come from the review of the plan's section
on the rectangular derivative, D4 and D5 from a second review of that section before
the derivative's first placement, and D6 and D7 from its first layouts.

Testbench runs are named as the testbench names them (workload, limit_jumps,
boundaries, delay_limits, errors, overflow, table, resets, reset_random, register,
enables, edge_cases, and tag_limit, tag_shortfall, held_responses, timeline_wrap and
burst_wrap).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Firmware rewrites segment 6 while the output runs segment 4. The issue side has
       already used the old values and the output side reads the new ones, so every later
       slot pairs with the wrong burst until reset. A prefetch between two of the four
       register writes reads a torn segment.
     - High
     - Only the issue-side stepper reads the table, and applied segments reach the output
       side through a sixteen-entry FIFO. A segment is committed whole from a holding
       register. A commit to the running or prefetched entry is refused with a sticky
       bit. Segments are applied at least 256 beats apart.
     - Bench run table: commits at every distance from the issue-side stepper and during
       a prefetch
   * - P2
     - With tags tied to slots, each slot is also held for the 24 beats of its read-out,
       so 32 tags tolerate about 712 cycles instead of 768. A jump that straddles two
       bursts waits up to 24 cycles for a tag and misses the seven-cycle bound.
     - High
     - Tags (ARID, freed at RLAST) are separate from the 32 slots (freed after their last
       use). NUM_TAGS is limited as in S5.
     - Bench run workload at the specified latency. Bench run limit_jumps with jumps at
       the latency given for them. Bench run boundaries with jumps at every window phase
       and the seven-cycle assertion.
   * - P3
     - An RLAST on beat 15 or an unknown RID leaves the head slot incomplete. In-order
       release stops, the slots fill and AR stops, so every later beat leaves invalid.
     - High
     - A burst closes at RLAST whatever its count. A slot is released at its last use,
       complete or not, and its beats leave invalid with READ_LATE. A tag is reused only
       after its RLAST, and a slot only after its burst closed.
     - Bench run errors: short burst, long burst and unknown RID in mid-traffic, with
       recovery checked
   * - P4
     - AW blocked for 1,000 cycles drops about 77 blocks, so later bursts sit off the
       96-sample grid and the delay is wrong until reset. Or skipped bursts send no AW,
       no B returns, and the completion pointer holds every later read.
     - High
     - Whole bursts are dropped on the 24-beat grid. AWADDR follows the timeline. The
       write-completed count steps over dropped bursts in order. The check field carries
       lap and block index, so stale data are caught.
     - Bench run overflow: AW stall past the staging depth, then the delay and full rate
       checked
   * - P5
     - Capture starts with a 120 ms delay. The first read's burst was never written, so
       the interlock blocks the read queue, or uninitialized DRAM leaves with TVALID
       high.
     - High
     - Positions before burst 0 get no request and leave invalid without an error bit.
       The read-after-write interlock compares unwrapped counts.
     - Bench run delay_limits: start with a delay above the lead and with one below the
       minimum
   * - P6
     - Beat S - 1 uses blocks 1 and 2 of burst k and beat S needs blocks 0 and 1 of burst
       m. Four new rows would have to be read and decoded in one cycle, so the beats after
       every straddling jump leave invalid.
     - Medium
     - The aligner fills a second window for the first beat after the jump before the
       boundary, on the spare read cycles of its 16-tick lookahead.
     - Bench run boundaries: a jump at each of the 12 window phases, both ways
   * - P7
     - The acknowledge rises, the cfg side catches it, and a core reset clears the
       read-data hold register 2 ns later, so the read returns zero or torn data.
     - Medium
     - The core half of the handshake is reset by the cfg reset through a core_clk
       synchronizer. An access starts only with the core out of reset, and a request
       that meets a core reset waits for it.
     - Bench run register: a core reset in every core cycle of each handshake phase,
       reads and writes
   * - P8
     - Output enable cleared for 2,000 beats stops slot release while the issue side
       runs, so the delay grows by 8,000 samples. Capture disabled inside a burst freezes
       WVALID on one beat.
     - Medium
     - Output enable only forces TVALID low, and its gate covers the aligner data
       registers alone. Capture changes on the burst grid and gates only the compressor
       and staging write side. No gate covers an AXI handshake, tags, slots, steppers or
       beat counters.
     - Bench run enables: each enable toggled mid-stream and mid-burst, with the delay
       checked after
   * - P9
     - About 55,700 tap cells (0.07 mm2) make the placed utilization 46.8% on the planned
       core, against a target of 46%.
     - Medium
     - Utilization is (cells + taps + macros) / notched core area, and the outline is
       sized from it.
     - Utilization script on the placed design in CI
   * - P10
     - The insertion delay is read as at most 3.5 ns. A 2.6 ns tree passes, and the top,
       which assumes 3.5 ns, loses 0.9 ns on its paths into the ``ddr_`` inputs and on
       hold from the outputs.
     - Medium
     - The tree targets a mean of 3.5 ns at ss within 0.3 ns, with every sink, SRAM clock
       pins included, inside a 0.6 ns window.
     - Clock tree script at every corner and mode on the routed design
   * - P11
     - A delay step of 200 samples moves the position back into bursts that were
       requested earlier and already freed. The rule "request bursts not yet requested"
       then issues nothing.
     - Medium
     - A request is made whenever the needed burst differs from the last one requested.
       An older slot is never reused.
     - Bench run boundaries: forward and backward jumps from 1 sample to several bursts
   * - P12
     - The register port has 1 + 1 + 8 + 32 + 32 + 1 = 75 pins, not 74.
     - Low
     - Corrected.
     - None needed
   * - P13
     - Proposed: lower the locked cell ceiling to 35,000 cells and lock insertion delay
       and skew goals.
     - Not taken
     - The locked count is a ceiling of twice the planned size, because synthesis
       settings alone move it by half. The planned size is held by the project's own
       count and by NUM_TAGS. Sign-off's clock figures leave out macro clock pins, so the
       project measures insertion delay and skew itself (P10).
     - Cell count at each synthesis. Clock tree script.
   * - S1
     - 32-bit burst counts wrap after 1,374 s. With a modular compare, every position
       appears to lie before burst 0 from 687 s on and the output falls silent without an
       error bit. With a plain compare the completion pointer returns to 0 and holds the
       reads, and with a ring size that is not a power of two the ring index jumps.
     - High
     - Burst counts and their compares are 48 bits wide (2.8 years). Ring index and lap
       are separate counters that step with the timeline.
     - Bench run delay_limits covers ring index and lap over many laps at RING_BURSTS =
       64. Bench run timeline_wrap starts the counters just before the 32-bit timeline
       and the request numbers wrap. Bench run burst_wrap starts them just before the
       48-bit wrap and passes since the fix of row C3.
   * - S2
     - The lead is 696 beats and arready stays low for 1,000 cycles. The output passes
       about 12 bursts whose AR never issued. When arready rises they take slots that
       nothing frees, or the slot order shifts and every later beat fails its check.
     - High
     - Requests are numbered when made, and a slot is matched to the output by number.
       A queued request whose beats the output has passed is discarded without AR. A
       queue that holds 32 requests drops the new one with REQUEST_DROP.
     - Bench run overflow: AR stall past the lead, with recovery checked
   * - S3
     - All 128 entries are loaded and the refill is late. The stepper runs entry 127,
       prefetches entry 0 with its old, passed segment and applies it, and entries 1, 2
       and 3 follow within a few cycles. The segment FIFO overflows and the two steppers
       part.
     - High
     - Each entry has a valid bit, set by a commit and cleared by reset and by its
       application. The current segment continues while the next entry is invalid.
       Applications are at least 256 beats apart.
     - Bench run table: late refill after the table wraps, and a partly loaded table
   * - S4
     - Run A is reset at burst 500,000 and DRAM keeps its contents. Run B drops burst
       300,000 after a long stall, and one delay later its read returns run A's burst
       300,000, with the same lap and block index. The check passes and old samples leave
       valid.
     - High
     - The check field is XORed with SESSION on write and on read. Firmware changes
       SESSION after every core reset, before capture is enabled.
     - Bench run resets: a core reset in mid-traffic, a new SESSION and a dropped burst
       over old data
   * - S5
     - With 32 tags the slots allow a lead of about 696 beats and a latency near 680
       cycles. At a steady 720 cycles every burst is late, although the requirement
       promises full rate up to 768.
     - High
     - NUM_TAGS is limited to 27, which is lower than the 28 that the review proposed.
       The 16-tick output lookahead, the bank window and four cycles of turnaround take
       32 beats from the slots, so a jump at the latency limit finds a free slot only up
       to 658 cycles. 27 tags need 647.
     - Bench run workload at up to 647 cycles. Bench run tag_limit at a constant 647
       cycles. Bench run limit_jumps at the latency given for jumps.
   * - S6
     - A write to RING_BASE is in the cycle where the request synchronizer enables the 32
       bits, and the cfg reset clears that synchronizer asynchronously inside the setup
       window. Some bits take the new value and some keep the old one.
     - High
     - Both resets are asserted and released synchronously to core_clk for every
       core_clk flop. The cfg-side address and write-data registers have no reset.
     - Bench run reset_random: resets at their minimum length in each cycle of a
       register transfer, from a random start. Bench run register.
   * - A1
     - At 27 tags, segments of 256 beats that each jump back by a few samples make two
       extra reads per segment. The tags then carry only 542 cycles of latency, and at 640
       cycles beats leave invalid.
     - Medium
     - None in the design, because every extra read needs tag time. The interface
       document gives the latency for each jump spacing, and the default READ_LEAD keeps
       48 cycles for the extra reads of one jump.
     - Bench run limit_jumps at the latency given for jumps 256 beats apart
   * - A2
     - A tag is busy for three cycles beyond the read latency (R register, tag release,
       AR register). At a steady latency of 24 x NUM_TAGS - 1 cycles the reads fall
       behind, although the requirement promises full rate below 24 x NUM_TAGS.
     - High
     - A read that waits only for a tag is issued while an outstanding burst has
       received 15 beats and waits in the AR register. The RLAST handshake names its tag
       in the AR register on the same edge, so a tag is busy for the latency and one
       cycle, and full rate holds up to 24 x NUM_TAGS - 1 (647) cycles.
     - Bench run tag_limit: a constant 647 cycles over 2,400 bursts, every beat with a
       position valid and no status bit. Bench run tag_shortfall at 656 cycles. Pipeline
       model with the release at the RLAST handshake.
   * - C1
     - The first fix of row A2 let the issue choice count a tag whose RLAST handshake
       is in the same cycle. ``ddr_rid``, ``ddr_rvalid`` and ``ddr_rlast`` then reached
       the queue, the head register, the bank timers and the staging counts through about
       20 logic levels, 1.67 ns short at the base budget before repair.
     - High
     - The choice reads registers alone, and the tag is named in the AR register (row
       A2). The R inputs reach about 60 flops.
     - Timing of the ``ddr_`` inputs after the tree (1.5 ns of slack at the base budget)
       and sign-off's port budgets
   * - C2
     - Tag 0's RLAST comes on beat 15 and names tag 0 for the waiting read. A stray beat
       on tag 0 in the next cycle finds the tag busy and lands as beat 0 of the new
       burst, whose slot then closes filled with shifted data.
     - Medium
     - A tag is outstanding only from its AR handshake. A beat whose ID is the ARID of a
       presented AR is dropped with R_PROTOCOL and closes nothing.
     - Pipeline model with stray beats in every run (the early RLAST only with
       EARLY_RLAST set, 9.6 million states). Bench run edge_cases at the
       tag limit: a stray beat on the tag that a waiting read has just named, after an
       RLAST on beat 15 or 16, with and without RLAST, before the AR handshake and on its
       edge, each kind seen twice, with R_PROTOCOL and the following bursts checked.
   * - C3
     - Burst counts started at 2^48 - 30. After the wrap both steppers take the next
       bursts as lying before burst 0, so 288 beats leave invalid without a status bit.
     - Low
     - Fixed in the RTL after RTL freeze, because bench run burst_wrap failed. A flag
       (``u_traj.counts_high``), set by the first valid request at burst 2^47 or above
       and cleared only by the core reset, masks the borrow in both steppers. Where bit
       47 of a queued burst and of the write-completed count differ, the scheduler takes
       the order from bit 46 of the burst. Release 1.3 wires the fix into both
       revisions' release 1.2 layouts from the spare pool (row R14).
     - Bench run burst_wrap in both simulators (``make sim``) and in CI with
       timeline_wrap (``make sim-wrap``). Sign-off does not run it, because its netlists
       lack the counters that it sets. At gate level on both revisions (row R14)
   * - C4
     - The bench judged ``reg_ack`` only from the second ``cfg_clk`` edge of a register
       port reset. The mutant that never resets ``u_cfg_reset_sync.synced`` survived.
       The simulator applies a reset that passes through a gate one clock edge late when
       a class method of the bench writes the reset pin.
     - Medium
     - ``reg_ack`` is judged from 1 ns after the reset pin falls. The bench drives both
       reset pins from a process of the bench module.
     - Bench run reset_random. ``make sim-gated-reset-case`` shows the late reset.
   * - C5
     - The mutants that never reset ``u_align.capture_valid`` and ``u_regs.seg_readback``
       survive every run.
     - Low
     - None. Each flop takes an input that is itself reset, so it differs from the
       design only in the cycle after the core reset asserts, and that value is
       overwritten before anything reads it. The resets stay.
     - The reasoning stands beside bench run resets. Release 2.1 found it wrong for
       ``capture_valid`` and catches ``seg_readback`` (row R36).
   * - C6
     - A tag whose RLAST comes while no read waits is offered by the registered offer one
       cycle later than the busy bit shows, so a read that becomes ready in the next cycle
       presents it only from the third cycle after the RLAST.
     - Low
     - None in the design. The specification's Reads section states the two cases.
     - Bench run edge_cases (last tag). ``make sim-bench-cases`` (tag_offered_early)
   * - C7
     - At 24 x NUM_TAGS + 8 (656) cycles the reads fall behind by a third of a cycle a
       burst. Once the lead's margin is spent, about 190 bursts in, nearly every beat
       leaves invalid with READ_LATE until requests start to be discarded.
     - Low
     - None. The latency is above the specified limit.
     - Bench run tag_shortfall
   * - C8
     - A read waiting in the AR register takes a tag offered two cycles after its RLAST
       in the cycle that the scheduler loads an AW, so AWVALID and ARVALID rise together.
       The bench allowed this only after an RLAST.
     - Low
     - The specification states both ways of naming and that naming is not an issue.
       The bench works out from the ports where a read could be loaded without a tag,
       allows the joint rise only for such a read, and reports a tag presented in the
       second cycle after its RLAST.
     - Bench run edge_cases at seeds 1 to 30. ``make sim-bench-cases``
       (issue_aw_with_ar, tag_offered_early)
   * - C9
     - All tags are busy. A read loaded on a predicted close waits in the AR register
       while the controller holds back the 16th beat. The next staged burst maps to the
       same bank, and its AW waits until the naming and BANK_BUSY more, so WLAST misses
       40 + BANK_BUSY cycles from its tick by the length of the hold.
     - Medium
     - The specification's write bound now excludes a read waiting on the burst's bank,
       and says that the minimum delay grows by the controller's hold. No data is lost.
     - Pipeline model (a write held off its bank by a waiting read). No bench run holds
       back a last beat for long.
   * - C10
     - Tag T's RLAST comes with no read waiting. A read loaded one cycle later on a
       predicted close takes T from the offer, and the next request, whose tick finds the
       queue empty and T free, waits for the following RLAST beyond seven cycles.
     - Low
     - The seven-cycle bound of the specification's Issue section now requires the queue
       and the AR register ahead of the request to be empty.
     - The bench's seven-cycle assertion, which does not judge this case
   * - R1
     - Revision B's flow timing read -0.012 ns at ss on the path from ``ddr_rid`` into
       the bank timers, where sign-off read +0.046 ns. The pass rested on the 0.058 ns
       between the two extractions.
     - High
     - The ECO decomposes the cone behind the tag release: each of the 53 register
       inputs that depend on the R channel only through it selects between two copies
       of its cone by the tag release. Setup is repaired below 0.2 ns after routing.
     - Run 21: flow +0.177 ns at ss and ff, sign-off +0.253 ns. ``make check-revb``
       (equivalence), sign-off's equiv, rtl and frozen checks
   * - R2
     - The Liberty models were never compared with flat timing. Used with the budgets
       counted from the mean clock arrival, revision B's ss model read ``ddr_rid[0]``
       0.17 ns better than flat timing.
     - High
     - The views hold a constraints file for each model and corner that counts each
       budget from the reference register's late or early arrival, as flat timing does.
       ``make check-models`` compares every port bit at every corner with a 10 ps
       tolerance.
     - Run 20, ``make check-models`` and ``make check-models-case`` (a model with one
       input's arcs removed and one output's delays scaled)
   * - R3
     - Release 1.0's own ``make signoff`` (run 18) failed revision B's record check.
     - Medium
     - The figures of the changed layout were recorded before the release run, and one
       ``make signoff`` from a clean checkout builds, checks and signs off both.
     - Run 22
   * - R4
     - In release 1.0, 24 endpoints of revision B had less than +0.15 ns at ss, all from
       ``ddr_rid[0]`` or ``ddr_rid[1]`` into the bank timers, with ``u_rob.record_slot[1]``
       next at +0.153 ns. A fix of the worst seven alone would leave the rest.
     - Medium
     - The decomposition covers every register input behind the tag release with less
       than 0.6 ns, not only the worst. The inputs that the R channel also reaches around
       the tag release (the tag busy bits) keep their cone.
     - Run 21: worst end +0.253 ns at sign-off, the busy bits at +0.260 ns
   * - R5
     - The bench's check that a read waiting in the AR register was due was never seen to
       fail on a bad input.
     - Low
     - None in this release. The bench is held by the specification's lock, so it stays
       listed as open. A bad design case now shows the miss (row R8).
     - Bad design case ar_read_not_due, a listed miss (row R8)
   * - R6
     - Sign-off's frozen logic item admits only sizes, buffers, inverter pairs, cloned gates
       and pin swaps, so it reads the decomposition of row R1 as changed logic.
     - Low
     - The 52 registers whose logic it names (the bank timers, ``ddr_arvalid``,
       ``record_slot[1]``, ``tag_next[1]`` and ``[3]``) are listed under revision B's
       frozen exceptions with the reason. Their next state is proved equal to the
       synthesized netlist and the RTL.
     - Sign-off's equiv and rtl checks, ``make equiv-revb``
   * - R7
     - Neither layout of release 1.1 holds a spare cell, so a change of function after
       the base layers are made would need every mask again.
     - Medium
     - Both revisions carry 60 clusters of 15 spare cells (9,159 um2, 1.6% of the
       standard cells), placed after global placement by unit and outside the routing
       hot spots. The spare flops are sinks of the core tree, reset and in the chains.
       The known fix for row C3 needs 8 cells from four clusters (design plan, section
       Spare cells).
     - Run 23: floorplan check, clock tree script, scan shift (11,535 flops in eight
       chains), ``make views`` (``mseq_spares.csv``), sign-off
   * - R8
     - The bench's check that a read waiting in the AR register was due has never been
       seen to fail (row R5).
     - Low
     - A bad design case loads a read into the AR register before its write has
       completed (``read_ready`` without ``head_written``). Edge_cases at its seed still
       ends in BENCH PASS: the check fires only for an AR that rises with AWVALID within
       about two edges of its request's acceptance or its write's B response, and the
       design issues a read at least 7 edges after acceptance and, in edge_cases and
       tag_shortfall, at least 32 edges after the write. Runs delay_limits, limit_jumps
       and overflow catch the same fault through the AR-before-write check, but they
       have no tag waits. The bench is locked, so the miss stays listed.
     - Bad design case ar_read_not_due, a listed miss outside CI (``make
       sim-bench-cases`` fails on it). The cases that the bench catches run in ``make
       ci``.
   * - R9
     - On the base with the spare pool, revision B's decomposition also took the
       ``tag_available`` and ``tag_next[4]`` inputs, which sign-off's frozen logic item
       then read as changed: the frozen exceptions would have grown.
     - Medium
     - The decomposition is held to the registers that release 1.1 listed. The two
       inputs keep their cone, and repair closes them.
     - Run 23: frozen passes 7 of 7 with the exceptions of release 1.1. Sign-off setup
       at ss +0.195 ns
   * - R10
     - The routing hot spot at the reorder buffer's west mouth must not grow with the
       pool.
     - Medium
     - No cluster is centred in the read band's mouths or at the notch's inner corner,
       and no spare net crosses an edge over the reserve there. Every net of each final
       layout was routed again globally before and after the pool
       (``flow/congestion.tcl``).
     - Run 23, table of edges over the reserve for both revisions
   * - R11
     - The integration notes must describe the pool for the chip's ECO owner.
     - Low
     - The integration notes give the clusters, their content, the tie-off, the layers
       that a metal fix may change, how a spare flop reaches clock, reset and scan, and
       the list of spares that ``make views`` writes.
     - Integration notes, section Spare cells
   * - R12
     - With the pool, the project's equivalence of the final netlist with the
       synthesized one no longer pairs registers one to one, because the spare flops
       have no partner.
     - Low
     - The job matches registers freely and compares them once settled, and passes with
       the checker's certificate. Sign-off's equiv check still compares register by
       register. The job's bad case (a NAND made a NOR) must now give the differing
       points, as this mode names no suspect cell.
     - ``make equiv``, ``make equiv-revb``, ``make equiv-case``, sign-off's equiv.
       Replaced by row R15 in release 1.3
   * - R13
     - The base's ss Liberty model read two ``ddr_rdata`` hold checks 13 and 15 ps better
       than flat timing, over the 10 ps tolerance.
     - Low
     - The models were timed on the database with its antenna diodes, which the hand-off
       netlist and the flat timing of the views leave out. They are now timed without
       them. The diodes' pin load (about 1 fF each) is left out of both.
     - Run 23, ``make check-models`` (0 misses on both revisions at every corner) and
       its broken case
   * - R14
     - The fix for row C3 is designed, but neither layout carries it, and burst_wrap still
       fails.
     - Medium
     - The RTL takes the fix. Each revision's release 1.2 layout, rebuilt from that
       release's commit and held to its checksums, takes it in metal: 10 spares of six
       clusters (``spare_sched_02``, ``_07``, ``_10``, ``_11``, ``spare_compress_05``
       and ``spare_traj_11``) and 24 rewired nets, on mcon, met1, via and met2. No cell
       is added, removed, moved or resized, and every other net keeps its wiring. Two
       of the spares are buffers, which sign-off's slew limit asked for.
     - Run 25: sign-off's frozen (against release 1.2's layout), equiv, rtl, routing,
       antenna and slack checks on both revisions. burst_wrap on each fixed netlist
       passes at gate level (``make sim-gate-wrap``) and fails on release 1.2's with
       exactly the RTL's errors (``make sim-gate-wrap-miss``). ``make check-masks`` and
       its case
   * - R15
     - The project's equivalence job of the final netlists matches registers freely and
       compares them settled (row R12), which is weak for a functional fix.
     - Medium
     - The layout job pairs registers one to one by name again, on a copy of the
       netlist whose unused spare flops are tied low; a third job proves them constant
       after one tick of each clock. The fix's spare flop takes its register's name by
       a list. A pair by behaviour alone fails the job. The checker pairs the raw
       netlist only when every register has a partner, and its rule for spare
       registers wants free pairing, so the copy stands between.
     - ``make equiv`` and ``make equiv-revb`` on the fixed netlists (11,416 registers
       by name). ``make equiv-start-case``: release 1.2's netlists against the fixed
       RTL fail at exactly the fix's four registers. ``make equiv-case``: a NAND made a
       NOR is named as suspect, and a spare flop given data fails the third job
   * - R16
     - Revision B's west-mouth count rose from 0 to 7 edges in the re-route measure of
       release 1.2 (row R10). The fix must keep out of the mouth and the notch corner.
     - Medium
     - The splice fails if a wire of the fix enters the mouth or the corner, and none
       does. Every other net keeps its wiring, so the detailed wiring at the mouth is
       release 1.2's. The re-route measure now reads both layouts from their DEFs, with
       the detailed wires taken out, so that start and fix route on equal terms. It
       moves with any change of the netlist, since global routing negotiates over the
       whole die: base 11 to 14 west-mouth edges, revision B 16 to 17, with no fix net
       on any edge over the reserve. The hot spot is left as open, as release 1.2
       left it.
     - Runs 25 and 26, ``make congestion-fix`` (table in run 25's record)
   * - R17
     - A release run of revision B was killed for memory beside three other sign-off
       runs (run 24).
     - Low
     - The release runs go one configuration at a time or two side by side with
       nothing else on the machine, and the free memory is watched; run 26 records the
       peak.
     - Run 26
   * - R18
     - The integration notes have no record of a fix made in metal.
     - Low
     - The integration notes record the fix of each revision: spares with their cluster,
       cell and new connections, the nets rewired, the layers changed and how a chip
       with release 1.2's masks takes it.
     - Integration notes, section Spare cells
   * - R19
     - Sign-off's frozen layer item counts the li1 square of each new mcon contact as a
       change of li1, so li1 can't stand among the frozen layers of a metal fix.
     - Low
     - ``layers`` names via4 and met5. ``make check-masks`` compares both GDS files,
       cells included, in windows around the changed nets, and finds li1 unchanged and
       only mcon, met1, via and met2 changed; it fails when met2 is left out of the
       allowed layers.
     - ``make check-masks`` and ``check-masks-case`` (release 1.3; from release 2.0 no
       configuration freezes layers)
   * - R20
     - The floorplan check stopped on a final DEF: the router's antenna-load buffers
       have an open output, and the scan walk followed them.
     - Low
     - The walk passes over a repeater whose output is open. The check now runs on the
       fixed layout of the base.
     - ``make check-floorplan`` on the final DEF, ``check-floorplan-case``
   * - R21
     - The clean clone of release 1.3's ``make signoff`` stood outside the project's
       folder, so sign-off's lock check had no locked copy to compare and read N/A.
     - Medium
     - Release 2.0's clean clone stands in the project's folder beside the locked
       copies, and its one ``make signoff`` must pass the lock check with every other.
     - Run 29, lock check PASS in both configurations
   * - R22
     - The gate-level workload failed in Verilator with thousands of errors where the
       four-state simulator and the RTL passed, and more gates make such runs matter
       more.
     - Medium
     - Not the design. Verilator reads the kit's tie cell (``conb_1``, a ``pullup``) as 0
       behind a vector output port, so the two simulators part at cycle 1 on the 28
       tied outputs, and it writes the kit's flop primitives as blocking assignments that
       run before the bench's own process on the same edge.
       ``scripts/kit_cell_models.v`` replaces both in Verilator only; the workload then
       passes on the netlist, and every port and flop equals the four-state run's up
       to the design's first load of the bench's random sample data.
     - ``make sim-gate-verilator``, ``sim-gate-states``, ``sim-gate-states-case``,
       ``sim-gate-models-case``; runs 28 and 29
   * - R23
     - The reorder buffer's west mouth stayed the routing hot spot (rows R10, R16): the
       band's capture, decompressor and aligner cells crowd the 200 um band and its
       opening, where all of the band's wires leave between two macro corners.
     - Medium
     - The band is 260 um and a soft blockage keeps global placement out of its west
       opening. Edges over the reserve at the mouth after global routing of every
       net: base 14 and revision B 17 in release 1.3 (run 26), 0 and 0 in release 2.0.
     - ``make congestion``; runs 28 and 29
   * - R24
     - The plan's power estimate (110 mW) was 45% low against sign-off's 160.0 mW.
     - Medium
     - The estimate left out the SRAMs' clock energy in their Liberty (38.9 mW) and took
       the clock as half of the logic. The plan's section Power gives the measured
       breakdown, and the integration notes the figures by revision.
     - Run 27 (breakdown), runs 28 and 29 (release 2.0)
   * - R25
     - The two surviving mutants, the unreached AR-wait check (row R8) and C9.
     - Low
     - Open. The bench is locked in this release, so no test was added. The SRAM
       ports' chip select, which now duplicates the port's clock gate outside shift
       mode, gives a third survivor (``port1_enable`` stuck) where sign-off's draw
       falls on it. Release 2.1 answers these in rows R35 to R38.
     - Sign-off's mutants check, run 29
   * - R26
     - The plan put a partial placement blockage at 60% over the notch corner, which
       the flow never built; the detailed placer takes a partial blockage for a full
       one and refuses the taps under it.
     - Low
     - The plan now says so. Global routing has not run over the reserve at the corner in
       any layout.
     - Run 28, ``make congestion``
   * - R27
     - An SRAM port's gate went to the macro's centre, far from the port's clock pin:
       the SRAM clock pins came 0.3 to 0.7 ns late (window 0.874 ns at ss).
     - High
     - A gate in front of an SRAM port is placed at the port's clock pin. Window 0.384
       ns at ss.
     - Run 28, ``make check-clock-tree``
   * - R28
     - Copies of four flops within 40 um cost more than they save, and the flops of a
       gated group lie along their readers (2,585 copies within 80 um).
     - Medium
     - Copies of up to 16 flops within 250 um: 946 copies, window under 0.4 ns, the
       lead balanced by the tree builder.
     - Run 28, ``make check-clock-tree``
   * - R29
     - A change after RTL freeze: the clocks of 8,722 flops and the 20 SRAM clock pins
       go behind 165 new gates. A gate whose enable were wider or narrower than its
       registers' load condition would change when they load.
     - High
     - Reason for the change: release 1.3's power report (10,179 flops on an ungated
       clock, 32.4 mW; SRAM clock pins 38.9 mW; run 27). Each enable is the load
       condition or the OR of them, and registers with an asynchronous reset keep
       theirs. Both simulators pass every bench run, sign-off's equiv and rtl checks
       and the project's equivalence jobs pass on both revisions, and release 1.3's
       netlist was proved against the gated netlist before the compressor's gate was
       split. A direct proof of the two RTLs did not finish.
     - Runs 28 and 29, ``make sim``, ``make equiv``, ``make equiv-revb``
   * - R30
     - Sign-off's antenna check reads the met4 piece at an SRAM input pin as
       unprotected where the router's own check finds the net's driver below it
       (net10791, met4 side ratio 4995 against 400), so a layout that the flow passes
       can fail sign-off.
     - High
     - The route stage writes the routed design, reads it with the open timer's antenna
       check, and gives each pin that it finds violated a diode beside it, routed again
       alone; it stops if any remains.
     - Run 28, ``FLW-0970`` in the route log, sign-off's antenna check in run 29
   * - R31
     - Timing repair can take the first gate behind an input onto the port's own net,
       around the port buffer, which sign-off's electrical check refuses
       (``ddr_rvalid``).
     - Medium
     - The base is placed against its own constraints, and the net between each input
       port and its buffers is held once buffered.
     - Run 28, sign-off's electrical check in run 29
   * - R32
     - The copy of the layout constraints into the flow's results was made by date, so
       a build that kept an older copy placed the design against other constraints than
       a build from an empty folder.
     - Medium
     - The copy is compared by content on every run. The final layouts come from an
       empty build folder in a clean clone.
     - Run 29, the clone's final DEFs against the record runs'
   * - R33
     - Release 2.0 changed the RTL after freeze (row R29), and no decided proof showed
       it equal to release 1.3's RTL; a single job on the whole design did not finish.
     - High
     - ``make equiv-rtl13`` proves release 1.3's RTL (407a5c7) against the present RTL
       unit by unit, every register paired by name, every ``mseq_clock_gate`` read as
       the load enable of its flops, the SRAMs as a cycle model that holds read data
       while a port is deselected or stopped. 24 jobs, all equivalent. The gate cell
       is checked apart over every three-cycle input sequence with its scan enable low.
       A narrowed gate enable, a port gated on the other port's enable and a gate cell
       without its latch each fail.
     - Run 30, ``make equiv-rtl13 equiv-rtl13-cases`` (CI and ``make signoff``)
   * - R34
     - Branch coverage fell from 99.4% to 96.2% with the gates. The hold arm of a
       register group whose gate opens only on its load condition can't be taken, no run
       raised ``test_mode``, no run used a read lead past one ring, and one branch needs
       a burst count past 2\ :sup:`47`.
     - Low
     - Each hold arm is proved unreachable (its condition equals its gate's enable with
       scan enable low), and the 13 whose line text is unique are left out of sign-off's
       coverage with that reason. delay_limits ends with a lead of 1,560 beats on a
       64-burst ring, and run resets raises ``test_mode`` (row R36). Branches 99.3%.
       ``sched.sv:296`` and ``stepper.sv:87`` are proved but still counted, and
       ``traj.sv:103`` is reached only by burst_wrap.
     - Run 30, ``make check-gated-branches`` and its case, sign-off's coverage check
   * - R35
     - The bench's check that a read waiting in the AR register was due fired only for
       an AR that rose with AWVALID, so it was never reached (rows R5 and R8).
     - Medium
     - Bench: the check judges every read named by an RLAST, and a burst whose write has
       not completed counts as not due. New run held_responses holds one B back until
       its read has reached the head of the queue. ``ar_read_not_due`` ends in BENCH FAIL
       and runs in CI.
     - Run 30, run held_responses, bad design case ar_read_not_due
   * - R36
     - Two mutants survive (row C5). With ``test_mode`` high a core reset pulse between
       two edges resets no synchronizer stage, so the flops without their reset keep
       their old value, which row C5 did not consider. The specification did not say
       what a reset does in test mode.
     - Medium
     - The specification now says that with ``test_mode`` high each reset acts at once
       from its pin, with no minimum length and no clock edge. Bench: run resets ends
       with such a pulse one cycle after a read-back and checks every output and
       register read-back at its reset value; ``test_mode`` is driven from a module
       process, as the reset pins are (``make sim-gated-reset-case``); the DDR model
       keeps a reset that falls between edges for the next edge, and the bench treats
       the next edge as a reset edge. The lost reset of ``u_regs.seg_readback`` is
       caught. That of ``u_align.capture_valid`` is not. It writes a stray row into an
       aligner entry in the cycle after a functional reset asserts, and that row can
       reach ``m_axis_tdata`` while ``m_axis_tvalid`` is low (run 30), where the
       specification leaves the data undefined, so row C5's reason does not hold for it
       and no check drawn from the specification can catch it.
     - Run 30, bad design cases seg_readback_no_reset (caught, CI) and
       capture_valid_no_reset (a listed miss)
   * - R37
     - No bench run held back a burst's last beat for long while a read waited on the
       same bank (row C9), and the bench did not check the write bound.
     - Medium
     - Bench: the DDR model can hold the last beat of every read burst to a given edge,
       and held_responses holds it 600 cycles at the tag limit. A check, on in that run,
       holds each WLAST to the write bound grown by the time that a read waited on the
       burst's bank. Outside design.json, which has no thirteenth run.
     - Run 30, run held_responses (``make sim``, CI, gate level in ``make signoff``),
       bad design case write_bank_any
   * - R38
     - The SRAM read port's chip select stuck selected survived one draw: outside scan
       it repeats the port's clock gate.
     - Low
     - ``make equiv-rtl13-mutant`` proves the wrapper with ``csb1`` tied low equal to
       the present one in functional mode. With ``scan_en`` free it differs.
     - Run 30, ``make equiv-rtl13-mutant`` (``make signoff``)
   * - R39
     - Only workload and burst_wrap had run on a gated netlist.
     - Medium
     - Every bench run, held_responses and both wrap runs, on both revisions' final
       netlists in the four-state simulator, the reset run from a random start. 1 to 10
       s each.
     - Runs 30 and 31, ``make sim-gate sim-gate-wrap sim-gate-times`` in ``make
       signoff``
   * - R40
     - The specification's reset table said that ``cfg_rst_n`` clears the core's
       read-data hold register, which has no reset in the RTL.
     - Low
     - None in the design: every access loads the register on the edge at which its
       acknowledge rises, so no port shows its old value. The table now says so.
     - Run resets (register read-back after each reset)
   * - R41
     - A single equivalence job on the whole design ended INCONCLUSIVE, on unmatched
       registers and on unknown values from reads past the end of the aligner's arrays.
     - Low
     - The proof is split by unit with boxes compared at their pins, and both releases
       are elaborated with such reads given 0, so the claim holds under that rule in
       both.
     - Run 30
   * - R42
     - Row R41 left open whether the aligner reads past the end of its five-entry
       arrays, whose indices are the entry bits of four-bit tickets and can reach 7.
     - Low
     - None in the RTL. ``make check-align-index`` finds 14 lines that can index past
       the end, all in the aligner (six flag writes, eight reads), and proves by
       induction from reset, with ``scan_en`` and ``test_mode`` low, that each index
       stays below 5 whenever a write takes place or a read's value is stored. Seven
       invariants are proved with it. Outside those cycles the select stage can hold
       power-up contents and the reads do pass the end, listed as OPEN with traces, but
       no register takes their value, so the rule of row R41 changes no register.
     - ``make check-align-index`` and its case align_ticket_wraps_late (CI, ``make
       signoff``), run 32
   * - R43
     - The gate-level runs in Verilator and the comparison of the two simulators' states
       did not run for release 2.1. Run again, the comparison failed on a new netlist:
       its expected result was release 1.3's exact list of differing bits, which
       follows the random values each simulator draws.
     - Low
     - The comparison now asks for the first difference at the cycle of the first load
       of the sample data and only in the compressor's beat register, and the kit-model
       case must fail that rule. Both run on both final netlists in ``make signoff``.
     - ``make sim-gate-verilator sim-gate-states sim-gate-states-case``, runs 32 and 33
   * - R44
     - Sign-off's timing reports were not in the repository. They keep the five worst
       paths of each path group, so the worst ten setup paths of a run need not all be
       in them.
     - Low
     - ``make signoff-excerpts`` writes the worst ten setup and five hold paths of each
       configuration's reports, says where a group's reported paths run out, and times
       the worst ten setup ends again from sign-off's parasitics and constraints. The
       excerpts of release 3.0 are committed with run 33.
     - Run 33
   * - R45
     - The root delay stage aims at the tree check's 3.5 ns through the router's own
       timer, which read the mean 0.10 ns below the check on release 2.0's base and
       0.03 ns below it on the 80 MHz base. The tree check's window is now 0.05 ns.
     - Medium
     - The stage's target (3.47 ns) is set for this layout and sizes the last two root
       buffers together. The tree check fails any layout outside 3.45 to 3.55 ns, so a
       layout whose offset moves is caught, not shipped.
     - ``make check-clock-tree``, run 32
   * - R46
     - The root delay stage's target was set per layout (3.47 ns for the check's 3.5 ns),
       because its reading of the mean differed from the tree check's by 0.03 to 0.10 ns
       for no known reason, so every new layout would need its own figure.
     - Medium
     - Measured factor by factor on the 80 MHz base: sinks, edge, scenes, derates,
       constraints and the stages after it change nothing. The router's own extraction
       gives the clock nets other capacitances than the open extractor with the same
       rules (0.187 against 0.200 pF on the root net) and puts the mean 0.027 ns low;
       each timer gives the other's reading from the other's parasitics. The stage now
       takes its routed mean from the tree check itself and aims at 3.5 ns on every
       layout. Readings after the change: base 3.503 ns by both, derivative 3.494 ns by
       both. The base's final DEF came out byte-identical.
     - ``make check-clock-tree`` on the base and ``make check-rect-clock-tree``, run 34
   * - R47
     - Release 3.0's next-grade analysis offered a register stage on the R channel ahead
       of the tag lookup, which leaves full rate to 646 cycles of read latency. With 27
       tags the requirements ask for full rate under 24 x 27 = 648 cycles, so to 647.
     - Medium
     - The stage would miss a requirement, not merely cost a cycle. No tag count mends
       that: the requirement scales with the tag count, and the stage leaves full rate
       to 24 x NUM_TAGS - 2 cycles at every count. 28 tags, inside both the accepted 16
       to 32 and the reorder buffer's 32 slots, would keep full rate to 670 cycles, above
       the 647 that 27 tags give now, but not to the 671 that 28 tags would then be held
       to. The stage is therefore not offered; the README and the analysis say so.
     - README (The next grade), runs/33_grade_next.md
   * - D1
     - A 512x32 macro turned by 90 degrees has its met4 supply bars beside every met5
       strap, so no via4 lands on a regular grid, and its met4 data pins face sideways;
       five across leave 49.6 um channels, under the 60 um minimum.
     - Medium
     - The eight large macros are unrotated or mirrored, at most three per row.
     - ``make check-floorplan-rect`` (macro_rows, orientations) and sign-off's grid check
       on the derivative, run 34
   * - D2
     - Read at every corner, the insertion tolerance of 3.5 ns within 0.05 ns fails at
       ff, where the same tree is about 1.2 ns.
     - Low
     - The tolerance applies at ss, as the tree check applies it, and the window holds at
       every corner.
     - ``make check-rect-clock-tree`` at every corner and mode, run 34
   * - D3
     - The derivative's core of 2,380 x 3,020 um gives 45.8% on the base's content, not
       45.9%, and 46% would need a 3,028 um die.
     - Low
     - The plan gives the corrected figures.
     - ``make check-floorplan-rect`` on the placed and final DEF (45.7%), run 34
   * - D4
     - ``core_clk`` at x = 1,170 um stands under the middle macro column (x 857 to
       1,541 um), so its trunk cannot climb straight up, and the stated sink centre lies
       inside ROB0. Every route jogs to a channel, about 1.9 mm against the 1.4 mm that
       the plan assumed.
     - Medium
     - TT1 moves east so that the gap between the table macros lies under the channel
       between the west and middle columns, which then runs clear from the south edge
       to the north channel. ``core_clk`` and ``scan_en`` enter under it (x = 809 and
       829 um). The plan's figure of 3.43 ns for the tree alone was release 2.0's; the
       80 MHz base's tree alone is 2.79 ns, the derivative's 2.93 ns, so root delay
       keeps room to trim.
     - ``make check-rect-pins`` (root_channel), ``make check-rect-clock-tree``, run 34
   * - D5
     - The north edge's pin order did not put W lane 1 over WS1 or R lanes 0 and 2 over
       the middle column, as the plan's text claimed: at 5.52 um from x = 100 um lane 1
       ended 95 to 653 um west of WS1's read data.
     - Low
     - Lane 1 follows AW and B and stands over WS1. The R data stand together beside
       the R registers, and the plan says where each lane stands.
     - ``make check-rect-pins`` (ddr_order, ddr_spacing), ``make check-floorplan-rect``
       (pin_order), run 34
   * - D6
     - With WS3 in the west column's bottom row, row 3 was a wall of three macros: the
       read band reached the register port, the steppers and the output registers only
       through two 96 um channels, and global routing ran 859 gcell edges over the
       reserve around the channel west of ROB2.
     - Medium
     - WS3 moves to the east column's top row, and the west column's bottom row stays
       free. Global routing then ran 21 edges over by one or two tracks, none in the
       north band where the AXI data buses enter.
     - ``make congestion`` on the derivative, run 34
   * - D7
     - On the derivative's outline repair's buffering of ``scan_en`` left one net of its
       tree with 71 loads, over the tree guard's 64, and placement stopped.
     - Low
     - The derivative's repair works to a fanout limit of 64 on every net.
     - The placement stage's scan enable guard, run 34
