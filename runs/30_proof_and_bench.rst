30: release 1.3 against the gated RTL, and the bench's open items
==================================================================

Release 2.0 changed the RTL after freeze: 165 clock gates on register groups and a gate
on every SRAM port. Its function rested on both simulators and on proofs of each netlist
against the same gated RTL. This run proves the gated RTL against release 1.3's RTL,
accounts for every branch that the bench leaves unreached, answers the bench's listed
misses and runs every bench run on both revisions' final netlists. Neither the RTL nor a
layout changed. The figures below come from commits e755cb6 and earlier, on release
2.0's final netlists (their DEFs are identical to run 29's).

Release 1.3 against the present RTL
-----------------------------------

A single proof of the whole design did not decide. Against a synthesis of the present
RTL with the SRAM cycle model (about 553,000 cells), release 1.3's reference ended
INCONCLUSIVE after 707 s on unmatched registers, and the present reference after about
10 min on an unknown value at ``u_align.read_late``. ``make equiv-rtl13`` therefore
proves the design unit by unit (tools/README.rst, section Release 1.3 against the
present RTL):

- Release 1.3's RTL is read from commit 407a5c7. Both releases are elaborated with a
  read past the end of an array given 0, because the aligner's five-entry arrays read
  with three-bit tickets otherwise leave unknown values that block register pairing.
- Each unit (the top, cfg_port, regs, compress, wstage, traj, the stepper, sched, rob,
  align and both SRAM wrappers) runs two strict jobs against a synthesis of the present
  unit: one with release 1.3's reference and one with the present reference. Every
  register is paired one to one by name, and a census fails on any bit left without a
  partner. Units below are black boxes compared at their pins, so by induction over the
  clock edges the composed designs are equal. The reset synchronizers are proved in
  the top, ``mseq_sync`` in cfg_port and regs, and the decompressor in align.
- Every ``mseq_clock_gate`` is read as the load enable of its flops: 166 instances in
  the present RTL and 3 in release 1.3. A separate simulation of the kit's functional
  model of ``sdlclkp_2`` with its scan enable low covers all 8,192 input sequences of
  three cycles (24,576 edges): the gated clock rises exactly at the edges with the
  enable high, and a flop behind it equals a flop with that load enable.
- The SRAM macros are replaced in both releases by a cycle model: a selected write loads
  the word at the rising edge, a selected read loads the port's read register, and the
  read data hold while the port is deselected or its clock is stopped. Every word pairs
  by name inside the wrapper jobs, so each port reads and writes the same words on the
  same cycles in both releases, and its read data agree at the parent's capture register.

Result: 24 jobs, all EQUIVALENT in mode strict, register by register. Over the hierarchy
that pairs 159,855 register bits, 11,759 of the design and 148,096 of the ten SRAM
models.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``gate_enable_narrowed``
     - ``u_head_gate`` of ``mseq_wstage`` without its ``aw_issue`` term
     - NOT-EQUIVALENT, ``Found difference for PO: write_ring_index[0]``
   * - ``sram_port_enable_swapped``
     - port 1's gate of ``mseq_sram_256x32`` on port 0's enable
     - NOT-EQUIVALENT, ``port1_read_data[10]``, suspect ``u_port1_gate.u_gate``
   * - ``gate_cell_and``
     - the gate cell replaced by an AND gate
     - ``GATE ERROR gated clock rises at 41.0 ns away from a clock edge``

``make equiv-rtl13``, ``equiv-rtl13-cases`` and ``equiv-rtl13-mutant`` took 9 min 44 s
together at 4 threads beside other runs, most of it in the 512 x 32 wrapper jobs (about
96 s each). The proof and its cases run in CI, and all three in ``make signoff``.

Coverage
--------

Sign-off's coverage left 18 branches of the gated RTL unreached (96.2%, 460 of 478).

.. list-table::
   :header-rows: 1

   * - Branch
     - Why it was unreached
     - Now
   * - ``cfg_port.sv:80``, ``compress.sv:116``, ``regs.sv:186``, ``:194``, ``:254``,
       ``sched.sv:347``, ``stepper.sv:78``, ``:327``, ``wstage.sv:98``, ``:108``,
       ``:138``, ``:155``, ``:249`` (else)
     - The group's clock gate opens only on the condition of this if, so the hold arm
       is never taken outside scan
     - Proved and left out of coverage
   * - ``sched.sv:296``, ``stepper.sv:87`` (else)
     - The same
     - Proved; still counted, because sign-off matches an exclusion by the line's text
       and the same text stands on a covered line
   * - ``reset_sync.sv:33`` (test-mode arm)
     - No run raised ``test_mode``
     - Reached by run resets (test-mode reset, below)
   * - ``traj.sv:84`` (if)
     - No run used a read lead longer than the ring
     - Reached by delay_limits (lead of 1,560 beats on a 64-burst ring)
   * - ``traj.sv:103`` (if)
     - A valid request for burst 2\ :sup:`47` or later, about 1,400 years at full rate
     - Reached only by burst_wrap, which presets the counts and runs outside sign-off

``make check-gated-branches`` proves each hold arm unreachable. For each branch it adds
two assertions after the process in a copy of the RTL: on the path to the if, its
condition equals the enable of the gate that clocks the process, and the gate's scan
enable is low. Yosys proves them over every state and input with ``scan_en`` and
``test_mode`` low. The target also requires that every exclusion naming it match exactly
one proved line, in both configurations. Its case narrows the enable of
``u_completed_gate`` and fails at exactly ``rtl/mseq_wstage.sv:155``. That the gate
passes an edge only with its enable high is the gate cell check above.

.. list-table::
   :header-rows: 1

   * - Sign-off coverage
     - Release 2.0 (run 29)
     - Now
   * - Lines
     - 99.54% (1,082 of 1,087)
     - 99.81% (1,054 of 1,056)
   * - Branches
     - 96.23% (460 of 478)
     - 99.34% (449 of 452)

Mutants and the bench's listed misses
-------------------------------------

- ``u_regs.seg_readback`` never reset (mutant 100): row C5's reasoning holds with
  ``test_mode`` low, where the core reset always covers a clock edge. With ``test_mode``
  high the reset comes straight from the pin. Run resets now ends with a 4 ns core reset
  pulse between two edges in test mode, one cycle after a read-back, and then checks
  every output and register read-back against the specification's reset table. The
  mutant fails it: ``register 09 reads 00000060, expected 00000000``. Bad design case
  ``seg_readback_no_reset``, in CI.
- ``u_align.capture_valid`` never reset (mutant 27) survives, and a port does show it.
  A bench run built in a scratch worktree for this search (not committed; seed 24,
  functional mode) drops the core reset for 320 ns while the aligner reads row 1 of a
  block into entry 1. The mutant's flag is still high in the cycle after the reset
  asserts and writes that row into ``entry_data[1]``, which has no reset. A new session
  then jumps to a segment that leaves the beats after it without a position. The select
  registers load in the cycle after every valid beat, whatever beat then stands in the
  select stage, so the stray row reaches ``m_axis_tdata`` at edge 1,740 (23,194.5 ns)
  with ``m_axis_tvalid`` low: ``000000807a00ffc08000800000000080`` in the design against
  ``03400000000019c000006480ff800000``. No valid beat, status bit or register read
  differs. The specification leaves ``m_axis_tdata`` undefined while ``m_axis_tvalid``
  is low, so no check drawn from it can catch the mutant, and no proof that no port
  shows it can exist. Row C5's reason (overwritten before anything reads it) is
  therefore wrong for this flop. The test-mode reset of run resets, 12 pulses timed at
  capture cycles and 400 random test-mode pulses were tried and showed nothing at a
  port while ``m_axis_tvalid`` was high. It stays a listed miss
  (``capture_valid_no_reset``, which ``make sim-bench-cases`` fails on).
- The SRAM read port's chip select stuck selected (the third survivor of one draw, set
  aside by sign-off): ``make equiv-rtl13-mutant`` proves the wrapper with ``csb1`` tied
  low equivalent to the present one in functional mode, because port 1's clock runs only
  while its enable is high. With ``scan_en`` free the same job finds a difference at
  ``port1_read_data[10]`` in 29 s.
- The AR-wait check (rows R5 and R8) now judges every read named by an RLAST, and a
  burst whose write has not completed counts as not due. New run held_responses first
  holds one B back until its read has reached the head of the queue, and
  ``ar_read_not_due`` ends in BENCH FAIL: ``AR named by the RLAST before edge 2439:
  request 59 was not due while a read could wait for a tag``. The case runs in CI. Five
  seeds each of edge_cases, tag_limit and tag_shortfall (about 12,000 named reads) gave
  no false report.
- C9: held_responses then holds back the last beat of every read burst for 600 cycles
  at the tag limit, with input gaps so that each burst's older bursts are written out by
  its last input beat. A new check holds each WLAST to the specification's write bound
  grown by the time that a read waited on the burst's bank. At seed 17 one read waited
  604 edges and the write it held back finished 384 edges after its last input beat,
  inside its bound; after the holds all 1,545 beats with a position were valid. Bad
  design case ``write_bank_any``, which holds every bank while a read waits, fails with
  ``WLAST of burst 98 (bank 2) 612 edges after its last input beat, beyond the write
  bound of 53``. The run is outside design.json, which has no thirteenth run, and runs
  in ``make sim``, in CI (``make sim-held``) and at gate level in ``make signoff``.

Sign-off's mutant check at the default seed, with design.json's runs: all 29 of 30 (was
29; 1 proved equivalent, 1 set aside), control 20 of 20 (was 19). The survivor is
mutant 27.

Gate level
----------

Every bench run passes on both revisions' final netlists in the four-state simulator
(``make sim-gate sim-gate-wrap sim-gate-times``, 4 threads each). The reset run starts
the netlist from random two-state values, as it starts the RTL. Wall times in seconds,
compilation included; ``make signoff`` runs all of them on both revisions:

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Revision B
   * - workload
     - 1.8
     - 1.6
   * - limit_jumps
     - 1.7
     - 1.3
   * - boundaries
     - 2.4
     - 1.9
   * - delay_limits
     - 2.9
     - 1.9
   * - errors
     - 2.5
     - 1.7
   * - overflow
     - 4.8
     - 4.5
   * - table
     - 6.4
     - 8.1
   * - resets
     - 2.8
     - 2.6
   * - reset_random
     - 9.5
     - 7.5
   * - register
     - 2.1
     - 2.0
   * - enables
     - 1.3
     - 1.4
   * - edge_cases
     - 3.0
     - 4.5
   * - tag_limit
     - 6.7
     - 6.0
   * - tag_shortfall
     - 4.7
     - 9.1
   * - held_responses
     - 1.5
     - 1.5
   * - timeline_wrap
     - 2.6
     - 1.9
   * - burst_wrap
     - 2.5
     - 1.5

Bench changes
-------------

No check was removed or loosened, and every run of release 2.0 stays. The reference
model is unchanged. The changes and their reasons are rows R34 to R37 of the review
table. The 12 runs of design.json took 10.6 s one after another in Verilator (11.4 s
before).

Not done
--------

- Mutant 27 is neither caught nor provably hidden (see above); the run that found its
  difference is not in the repository.
- ``sched.sv:296`` and ``stepper.sv:87`` are proved unreachable but stay in the
  coverage figure, and ``traj.sv:103`` is reached only by burst_wrap.
- The gate-level runs in Verilator (``make sim-gate-verilator``) were run for
  delay_limits only.
