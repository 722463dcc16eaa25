38: two defects at the ports, release 5.1
=========================================

A self-checking run against the interface specification found two more defects in
release 5.0's RTL. One put another burst's samples on the output with ``m_axis_tvalid``
high after a stretch of late beats; the other read a request that the output had passed
when the request after it had been dropped. We mended both in one RTL change (commit
af09633), added a bench test for each, written from the specification by an engineer who
did not write the RTL, and laid the three layouts out once from the mended RTL.

Causes and mends
----------------

- Aligner, last block. A beat whose blocks were not all ready left the last-block key
  as it was, and the key holds the request number modulo 64. After 64 requests of late
  beats (an AR hold, or reads waiting for their writes at a delay below the minimum),
  the first beat of request n + 64 that started in the same block matched the key, took
  the old ticket, ordered nothing and was served request n's block. Its check field
  matched as well, because bursts 64 apart share the low burst bits, the block and,
  within one lap, the lap. Such a beat now clears the key. The other records kept
  modulo 64 (the slots' request numbers, the release pointer, the orders) are bounded
  by the window rule and the order queue, and were left as they are.
- Scheduler, discard. Across beats without a position the head is discarded when the
  request behind it, made as the gap closed, finds the segment that opened the gap
  applied on the output side. Where that request had been dropped, nothing carried its
  gap fields, and the head waited for the output side's next request and was read
  once ARREADY returned. The first dropped request's gap fields now wait in drop
  registers and travel with the next request taken (flag ``after_drop``); that request's
  own gap fields are needed by no queued request, because the request before it is not
  queued. Cost: 31 queue bits and 8 flops.
- Specification, Positions and read requests: the sentence on a dropped successor is
  removed, so the passed rule and its four-cycle bound hold for every case.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Defect
     - Test (run)
     - First error on release 5.0's RTL (seed 1, 13.333 ns)
   * - Request n + 64 served request n's block
     - late_stretch (limit_jumps)
     - beat 3172 sample 0 (position 9207) is 0d600040, expected 0000ffc0: it carries
       positions 3063-3066 of burst 31, 6144 samples older
   * - A passed request read because the request after it was dropped
     - drop_discard (register)
     - ARVALID for request 81 (burst 81) rose at edge 3406, but it counted as passed
       from the tick at edge 3364 (output beyond its last beat 3007, request 82 made)

late_stretch holds AR from a request n until the output is 15 beats before burst
n + 64, three times, and places that burst's RLAST 3, 2 and 4 cycles after the tick of
its first beat that uses block 7 alone (the DDR model sends the other 15 beats of that
read first). Offsets 3 and 4 show the defect; 2 does not. drop_discard fills the queue
behind an AR hold, opens 96 beats without a position after the last queued request, and
checks that the request made as they close is dropped (REQUEST_DROP, with the queue
full by the model) and that the last queued request is never read. A discard bound on
every AR now checks the four-cycle rule in all runs: a request counts as passed at the
later of the tick after its last beat and the tick of the next request, dropped or not;
a request that shares its ring index with a later one is left out, because the bench
cannot tell which of the two an AR reads.

Both tests fail on release 5.0's RTL at seeds 1 to 5 and both periods in Verilator,
and at seed 1 at both periods in the four-state simulator; both pass on the mended
RTL at seeds 1 to 5 and both periods in Verilator and at seed 1 in the four-state
simulator. Every run passes in both simulators on the mended RTL. limit_jumps grew from
139 to 250 us simulated and register from 277 to 325 us.

``make bench-ci`` and ``make bench-ci-80`` on commit 6a541ad passed: branch coverage
98.6% by the design's own bench (the same seven branches as release 5.0 uncovered),
and mutants 28 of 30, the same two survivors as release 5.0. The drop registers'
branches are reached by the overflow run.

Release run
-----------

The layouts were built in a clean clone of commit f998cf4, made beside the locked
copies, with an empty build folder under ``/var/cache``. The recipe of ``make signoff``
ran step by step from a script rather than as one call, so that the bench tests, which
were being written at the time, could join the clone before any step that runs the
bench. The base and the derivative were built side by side from synthesis on (5 minutes),
then revision B's ECO (1.3 minutes) and the views (3 minutes). The script's first call
of the floorplan check named no DEF, because of a quoting slip in the script itself,
and was run again with the base's final DEF. The checks then stopped at the base's clock
tree:

.. code-block:: text

   FAIL  ss_100C_1v60   func   core_clk insertion mean 3.684 ns, target 3.50 +- 0.05 ns

The tree step reached 3.226 ns on estimates with three root buffers (2.799 ns for the
tree alone, so 0.43 ns of root delay). The repair of the routed tree then kept three
rounds (core_clk skew 414, 335, 302, 288 ps), each delaying early sinks, and the routed
mean came to 3.716 ns; release 5.0's base kept one round and came to 3.313 ns. The root
delay stage could only resize the last two root buffers (best 3.684 ns). It now also
tries one buffer fewer where the routed mean is over the target (8168e80):

.. code-block:: text

   [INFO FLW-0930] core_clk root: routed mean 3.716 ns, 3.622 ns on estimates
   [INFO FLW-0939] core_clk root: 0.185 ns from the target with the buffers resized, 0.027 ns with one fewer
   [INFO FLW-0932] core_clk root: routed mean 3.527 ns

The base was routed again from that stage. The derivative's routing stage ran again as
well, since the stage is one of its inputs, and gave the same DEF byte for byte: its
tree needs no root buffer (3.067 ns alone, routed 3.547 ns). Revision B and the views
were made again, and every own check passed except the aligner index case, whose
expected list of failing lines had not followed the two comment lines added above them
(the same eleven reads failed, each two lines lower; 5992845).

``make congestion`` then showed revision B with 12 gcell edges over the routing reserve
(13 tracks), all at the read band's west mouth, where the base has none. On the mended
base the decomposition covers 50 bank timer bits (390 cells added, 117 removed; release
5.0's covered 43), and its copies start on their originals, packed around the bank
timers there. The added cells now take two sites of padding on each side while they are
legalized (93600d3). A trial on a copy of the release build gave 2 edges, none at the
west mouth; revision B was then made again in the release clone, with the same DEF as
the trial, and its views, models, tree, pin and equivalence checks and the congestion
run again.

The first pair of sign-off runs, the base and revision B at 75 MHz, had started on the
first revision B. The revision B run was stopped; the base's run, left to finish, passed
every check but record, because the layouts had moved the recorded figures (setup 1.305
against 1.583 ns, wire length 3.266 against 3.175 m). Each configuration was then
recorded again with ``--record`` on these layouts (5e88244), and the six sign-off runs
ran at that commit, two at a time with 7 jobs each. The gate-level runs of the three
netlists ran in order beside them; the base's ran before the revision B fix, and its
netlist did not change.

The four sign-off runs of the base and revision B passed. Both of the derivative's
failed one item of the electrical check, at ss in both modes:

.. code-block:: text

   slew/func/ss_100C_1v60 fail 1 pins over; worst u_rob.u_ram[3].u_macro/din0[8] 0.8552 ns (at most 0.75)

The pin is driven by an inv_12 1.7 mm away by wire (the net runs around the macro),
and the flow's own final report had no pin over the limit: the open extractor reads the
net heavier than the router's extraction. ``scripts/slew_pins.tcl`` reads a routed DEF
as sign-off does (open extractor at ss, SRAM pins held to the constraints' 0.75 ns in
place of their Liberty figures); on the derivative's DEF it printed that pin at 0.853
ns, and on the base's and revision B's none. The routing stage now runs it after the
root delay and gives each net with a pin over the limit a buf_8 halfway to that pin,
routed again (8e0c8b8; its first run stopped on a Tcl scoping slip, fixed in 33d0656).
The derivative needed one round; the base's routing stage ran again with no pin over
and gave the same DEF byte for byte, and revision B, made again, did too. The
derivative's views, checks (``make check-rect``, ``check-models``, ``check-clock-tree``,
``congestion``) and gate-level runs ran again, and its two configurations were recorded
again (59490cd) and signed off at that commit; the four other runs stand, on DEFs that
did not change. The slew reader was seen to fail on a bad input: the derivative's DEF
before the fix, where it printed the one pin.

.. list-table::
   :header-rows: 1

   * - Final DEF
     - md5
   * - Base
     - 4d63ca69feb897268a49d98f2641ff66
   * - Revision B
     - 2f12a7bab965070d9fadd4fc6a2c915d
   * - Derivative
     - e456d025c86578d6a85f34dbedde1ba0 (5302b977... before the slew stage)


Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at ss
     - Hold at ff
     - Power at tt
     - IR drop
   * - Base, 75 MHz
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +1.305 ns
     - +0.113 ns
     - 115.1 mW
     - 0.039%
   * - Revision B, 75 MHz
     - SIGNOFF PASS, 31 checks (lock, frozen and record included)
     - +0.607 ns
     - +0.113 ns
     - 115.9 mW
     - 0.039%
   * - Base, 80 MHz
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +0.472 ns
     - +0.113 ns
     - 119.5 mW
     - 0.040%
   * - Revision B, 80 MHz
     - SIGNOFF PASS, 31 checks (lock, frozen and record included)
     - +0.230 ns
     - +0.113 ns
     - 120.4 mW
     - 0.040%
   * - Derivative, 75 MHz
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +0.453 ns
     - +0.099 ns
     - 115.6 mW
     - 0.039%
   * - Derivative, 80 MHz
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +0.076 ns
     - +0.099 ns
     - 120.1 mW
     - 0.040%

Against release 5.0, the base's setup slack at 75 MHz fell from +1.583 to +1.305 ns and
at 80 MHz from +0.750 to +0.472 ns. Its worst path now runs from ``u_regs.ring_base``
through the AR address adder into ``u_sched.ddr_araddr`` (release 5.0's was the register
port into ``u_regs``), with the capturing clock 0.42 ns earlier than the launching one at
ss; the flow's own timing against revision B's 80 MHz budgets reads +0.23 ns. Revision B's ends are still the R channel's
into the bank timers (+0.607 and +0.230 ns). Revision B's disturbance is 1.58% (470
cells added, 117 removed, 140 resized, 63 moved), with 50 bank timer bits under its
frozen exceptions.

The project's own checks on the final layouts:

- Floorplan: base 46.40% utilization, inside the band (46.14% at placement in CI);
  derivative 46.84% final and 46.60% at placement, printed OPEN as the listed miss;
  every other rule passes on both; 12,907 flops in eight chains.
- Clock tree at ss: base 3.527 ns mean, 0.322 ns window; revision B 3.528 ns, 0.324 ns;
  derivative 3.547 ns, 0.351 ns; every corner and mode passes.
- Scan shift through every chain, equivalence of the final netlists with the RTL (the
  placed derivative too, unused spares proved constant), revision B's pins and frozen
  tree, the derivative's pins, notch pins, the view constraints and model cases.
- ``make congestion``: base 3 gcell edges over the reserve (3 tracks), 2 in the read
  band, none at its west mouth; revision B 2 edges, none at the west mouth;
  derivative 7 edges (7 tracks), none in the north band and none in the read band.
- ``make check-models``: no model more than 10 ps better than flat timing at any port
  bit, corner or grade, in all three layouts.
- Unit proofs (``make equiv-rtl13`` and its cases and mutant), ``make
  check-gated-branches`` (17 of 17 hold arms) and ``make check-align-index`` (11 lines,
  its case failing on the eleven reads) pass.
- Gate level, each final netlist: 17 of 17 runs in the four-state simulator and 15 of
  15 in Verilator, with the two simulators' states agreeing up to the sample data load;
  the deposit case fails as it must.

Sign-off's coverage is 98.9% of lines and 98.6% of branches (the same seven branches as
release 5.0 left out), and it catches 28 of 30 mutants and 20 of 20 in control logic,
with the same two survivors as release 5.0.

CI (``.ci/run``, clean clone of 59490cd, empty HOME) passed in 28 min 55 s, beside the
derivative's sign-off runs; an earlier CI run on 5e88244 passed in 34 min 42 s. The
commits after 59490cd change only documents, pictures and ``signoff/pending``'s wording.

The worst 10 setup and 5 hold paths of each sign-off run, with the worst 10 setup ends
timed again from sign-off's parasitics, are in ``runs/38_signoff_paths.md``.

``signoff run --release`` was not run on these layouts.
