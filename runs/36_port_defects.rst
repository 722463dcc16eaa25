36: eight defects at the ports
=============================

A self-checking run against the interface specification found eight defects in the
RTL of release 2.1, which releases 3.0 and 4.0 shipped unchanged. Two put wrong samples
on the output with ``m_axis_tvalid`` high or dropped samples whose data closed in time;
the others delayed reads past their bound, applied segments late at a long lead, let a
stray B response complete a write, or read below RING_BASE above the maximum delay. We
mended each cause in one RTL change (commits 1231824 and c2bb93f), wrote a bench test
for each from the specification, and built the three layouts once from the mended RTL
as a trial before the release run.

Tests and results
-----------------

Each test runs after the present test of one of the twelve runs, after a core reset,
and alone with ``+test=NAME``. Each failed on release 2.1's RTL at both periods in
Verilator and in the four-state simulator, and passes on the mended RTL at seeds 1 to 5
at both periods.

.. list-table::
   :header-rows: 1

   * - Defect
     - Test (run)
     - First error on release 2.1's RTL (seed 1, 13.333 ns)
     - Mend
   * - A slot's record of request n - 64 serves request n's beats
     - slot_record (enables)
     - beat 1909 left valid at edge 2288 but its data were missing: requests 71 and 72
       not read and closed for it by the tick of beat 1925
     - A slot whose request the output has passed never answers a query. Each block
       is checked against the lap and burst that the output side computes for the
       beat, not against the slot's record
   * - Beats after a boundary dropped when the burst before it closes late
     - boundary_close (limit_jumps)
     - beat 1435 left invalid although its data closed in time (position 4246)
     - A beat whose blocks are not all ready places no orders, so late orders no
       longer take ticket entries from the beats after it
   * - Request n + 32, issued early, marked passed at issue
     - early_issue (boundaries)
     - beat 2916 left invalid although its data closed in time (position 3263)
     - The issue is compared with the release pointer forwards: up to 16 behind is
       passed, up to 47 ahead is ahead
   * - A full segment FIFO delays every application at a long lead
     - fifo_lead (reset_random)
     - beat 2604 TUSER a4f9, expected c962, the fraction of the segment in effect at
       the beat
     - Sixteen FIFO records of the fields the output side needs; the FIFO cannot fill
   * - A stray B completes a write
     - stray_b (resets)
     - AR for burst 0 (request 0) at edge 399 before its write completed
     - B responses count only while a write awaits one
   * - A read below RING_BASE above the maximum delay
     - ring_below (errors)
     - ARVALID rose at edge 2872 with ARADDR 248ffc00, ring index -4, outside the ring
       of 67 bursts at 24900000
     - The delay is divided into ring index and laps, one bit a cycle, when it is one
       ring or more
   * - A passed request waits for the output side's next request
     - discard_gap (delay_limits), gap_half_rate (workload)
     - request 30 (burst 0, made at edge 1403) not at ARVALID by edge 1643: the
       requests ahead of it, the last passed at edge 1617, must be discarded within
       four cycles
     - The request made as a gap without positions closes is marked, and the head is
       discarded once the output side has applied the segment that opened the gap
   * - Request 31 waits for the output side's first request
     - first_window (register)
     - request 31 (burst 31) did not reach AR within 7 cycles of its tick at edge 1399
     - Before its first request, a beat without a position leaves the low mark at 0

The bench's issue-bound check had to look past request n - 32 when the requests before
it on the slot were dropped or discarded, because the late burst of slot_record held the
slot; it now also looks at request n - 64 and earlier on the slot when the requests
between were dropped or discarded. The DDR model
can send a B that no write awaits, hold every B, and hold only the first read of a burst.

The twelve runs take 8.9 s together in Verilator (8.0 s before), well under the 40 s
that sign-off allows.

The check's independence
------------------------

After the first mend the aligner still took the expected lap and burst from the slot.
A throwaway copy of the RTL with the passed-slot condition taken out again showed the
same beats leaving valid on both versions of the check, because in slot_record the
stale record answers in the cycle after its RLAST while request n's own beats are
landing, and the block read is request n's. So no run shows a substitution that only
the new check catches; with a 256-burst ring, bursts n and n - 64 even share their
check field. The check is nevertheless built from the output side now, as the
specification states, and the reorder buffer no longer keeps a lap and burst per slot.

Mutants, coverage, proofs
-------------------------

``make bench-ci`` on commit ad244b2 passed: coverage 99.1% of lines and 98.5% of
branches by the design's own bench, and 47 of 50 mutants caught. Two new survivors
were answered:

- Mutant 104 (the issue side's gap flag updated on every cycle) showed only at half
  input rate, where stage 3 holds the next beat's position between ticks. Test
  gap_half_rate catches it at both periods in both simulators, and bench case
  ``gap_open_every_cycle`` keeps it caught in CI.
- Mutant 6 (the output side's low mark made valid on a beat that is not running)
  changes no port. The output stepper's first beat after any reset never runs, so the
  two versions differ only until its first application, while the low mark is 0; the
  window and the discard read the same either way. A bounded induction over the
  stepper and the scheduler, run outside the project, found no difference under those
  conditions; that the trajectory unit meets them rests on the reasoning above. It is
  listed under Open in the README.

``make equiv-rtl13`` proves six units against release 1.3's RTL as before (cfg_port,
regs, compress, wstage and both SRAM wrappers) and, for the six units that the mends
changed (top, traj, stepper, sched, rob, align), only the present RTL against its
synthesis. An attempt to use the present RTL without clock gates as their golden side
failed at once, as it must: the segment FIFO's records load only through their gates.
The first attempt also showed seven dead head bits in the scheduler (the queue
entry's gap fields), which the reference kept and synthesis removed; the head now holds
the read fields alone.

Trial layouts
-------------

``make final`` on commit 1231824 stopped in the antenna stage: sign-off's reading kept
``u_rob.u_ram[3].u_macro/addr1[1]`` violated after its diode (met4 side ratio 6,682
against 400), because the router joined the diode to the pin's met4 piece from the far
side of a net that drives two SRAMs. The stage now gives such a pin another diode and
routes its net again, up to three rounds; the base then needed two rounds and three
diodes (cff24f1).

The derivative's trial layout of that commit read -0.007 ns at 80 MHz in sign-off's
timing (ddr_rid[1] to ``u_sched.bank_timer[0][2]``), against +0.09 ns in the flow's own
timing. The layouts of the final RTL (c2bb93f), built the same way, pass:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow's own setup at 80 MHz
     - Sign-off setup at 80 MHz (parasitics and slack only)
     - Sign-off hold
   * - Base
     - +0.460 ns
     - +0.750 ns
     - +0.113 ns
   * - Revision B
     - +0.212 ns after repair
     - +0.228 ns
     - +0.113 ns
   * - Derivative
     - +0.188 ns
     - +0.102 ns
     - +0.121 ns

The flow's synthesized netlist of the final RTL holds 34,032 standard cells, 12,748 of
them flops (instances counted in the netlist). The segment FIFO's
sixteen records, the awaiting count and the output side's ring division add flops; the
slots' lap and burst records go.
