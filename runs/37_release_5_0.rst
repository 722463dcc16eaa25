37: release 5.0
===============

Release 5.0 was built by one ``make signoff`` from a clean clone of commit d5c8ed6,
made beside the locked copies so that sign-off's lock check finds them, with an empty
build folder under ``/var/cache``. It rebuilt the three layouts from synthesis on (the
base and the derivative side by side, then revision B's ECO on the new base), wrote the
views of each at both grades and ran the project's own checks on each final layout, in
about 70 minutes. It then stopped at the base's gate-level wrap runs:

.. code-block:: text

   python3 scripts/netlist_deposit.py tb/mseq_tb_deposit.svh build/mseq/final.v ... \
     --unused u_traj.u_output.beat_ring --unused u_traj.u_output.beat_lap
   u_traj.u_issue.beat_lap is not in the netlist

The check now takes its lap from the output side, so the output stepper's ring and lap
stay in the netlist and the issue stepper's lap goes. With the list of registers that a
netlist may lack corrected (086d3f0), the rest of the recipe ran by hand in the same
clone and build: the gate-level runs of the base, revision B and the derivative in that
order, side by side with the six sign-off runs, two at a time with 6 jobs each.

While it ran, the clone was brought forward, each time before the step that the commit
touches, and no commit changed a layout input:

- 8394f64 adds ``runs/signoff.csv``, recorded on the same layouts in the project's own
  build (before the sign-off runs).
- 636891a changes only ``tools/README.rst``.
- 5f0a0ee puts the hold arms of the two new division groups into the gated-branch proof
  and sign-off's coverage exclusions (before the unit proofs and the sign-off runs).
- 1bfc038 lists the derivative's utilization as an open check of the floorplan check and
  in ``signoff/pending`` (before ``check-rect`` reached its floorplan check; see below).
- 086d3f0 corrects the deposit list (before the rest of the recipe).

The first start, from da83a7c (brought to 97ab359, which adds the bench test newer_lap
and its bad case, before any step that runs the bench), built all three layouts and
their views and stopped after 33 minutes at the derivative's clock tree check:

.. code-block:: text

   FAIL  ss_100C_1v60   func   core_clk insertion mean 3.404 ns, target 3.50 +- 0.05 ns

The mended RTL's tree alone comes to 3.097 ns on the derivative's placement estimates,
over the tree step's target of 3.02 ns, so that step added no root buffer; the root delay
stage on the routed wires could only resize root buffers that were there, and logged
"no root buffer, 0.096 ns from the target". Raising the derivative's tree-step target
to 3.19 ns gave 3.506 ns, but it moved the whole routing, and one staging SRAM data pin
(``u_wstage.u_ram[2].u_macro/din0[5]``) then stayed violated in sign-off's antenna
reading after three rounds of diodes, so we kept the target and taught the root delay
stage to add a buffer at the clock pin instead (d5c8ed6): clkbuf_4, 0.014 ns from the
target on the estimates, routed mean 3.511 ns, antennas clean. Only the root nets were
routed again. The base and revision B, whose trees have root buffers, did not change.

Every final DEF is identical to the one on which its configurations were recorded:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - md5
     - Same as
   * - Base
     - 53f2e6a5beecd84cbcf84b24c05bcae2
     - run 36's trial of c2bb93f, and the first start of this run
   * - Revision B
     - 3e8c2f61599d23d31b53a3f77011a64b
     - run 36's trial of c2bb93f, and the first start of this run
   * - Derivative
     - 820eeff98fd9439f183fe0b44cfd7e02
     - the derivative built again in the project's build with the root delay fix

Results
-------

The layouts, views and the project's own checks took about 70 minutes, the gate-level
runs of the three netlists 43 minutes and the six sign-off runs, two at a time beside
them, 99 minutes.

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
     - +1.583 ns
     - +0.113 ns
     - 114.1 mW
     - 0.039%
   * - Revision B, 75 MHz
     - SIGNOFF PASS, 31 checks (lock, frozen and record included)
     - +0.605 ns
     - +0.113 ns
     - 115.0 mW
     - 0.039%
   * - Base, 80 MHz
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +0.750 ns
     - +0.113 ns
     - 118.5 mW
     - 0.040%
   * - Revision B, 80 MHz
     - SIGNOFF PASS, 31 checks (lock, frozen and record included)
     - +0.228 ns
     - +0.113 ns
     - 119.4 mW
     - 0.040%
   * - Derivative, 75 MHz
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +0.468 ns
     - +0.121 ns
     - 114.8 mW
     - 0.039%
   * - Derivative, 80 MHz
     - SIGNOFF PASS, 30 checks (lock and record included)
     - +0.091 ns
     - +0.121 ns
     - 119.3 mW
     - 0.040%

The project's own checks on the final layouts:

- Floorplan: base 46.35% utilization, inside the band; derivative 46.82%, printed OPEN
  as the listed miss (46.61% at placement in CI); every other rule passes on both.
- Clock tree at ss: base 3.493 ns mean, 0.319 ns window; revision B 3.495 ns, 0.320 ns;
  derivative 3.511 ns, 0.401 ns; every corner and mode passes.
- Scan: 12,868 flops in eight chains, shifted through every chain on the base, revision
  B and the derivative.
- Equivalence of the final netlists with the RTL, the placed derivative too, with the
  unused spares proved constant; revision B's pins and frozen tree; the derivative's pins.
- ``make congestion``: base 8 gcell edges over the reserve (11 tracks), all in the read
  band, none at its west mouth; revision B 9 edges (12 tracks), none at the west mouth,
  so release 3.0's one edge there is gone; derivative 5 edges (7 tracks), none in the
  north band, 4 at the read band's west mouth.
- ``make check-models``: no model more than 10 ps better than flat timing at any port
  bit, corner or grade, in all three layouts.
- Unit proofs: six units against release 1.3's RTL and all twelve against their own
  synthesis, EQUIVALENT; both bad cases and the gate-cell case fail as they must; the
  SRAM chip-select mutant is proved.
- ``make check-gated-branches``: 17 of 17 hold arms proved unreachable.
- ``make check-align-index``: 11 lines proved in range; its case fails.
- Gate level, each final netlist: 17 of 17 runs in the four-state simulator and 15 of
  15 in Verilator, with the states of the two simulators agreeing up to the sample data
  load; the deposit case fails as it must.

Sign-off's coverage is 98.9% of lines and 98.5% of branches, and it catches 28 of 30
mutants and 20 of 20 in control logic. The survivors are the aligner's capture flag
without reset (a listed miss since release 2.1) and the output side's low mark made
valid on a beat that is not running, which run 36 argues changes no port.

CI (``.ci/run``, clean clone of 1bfc038, empty HOME) passed in 26 min 8 s, side by side
with this run's layouts and checks. The commits after it change no target that CI runs:
the deposit list of the gate-level runs, ``signoff/pending``'s wording and documents.

The worst 10 setup and 5 hold paths of each sign-off run, with the worst 10 setup ends
timed again from sign-off's parasitics, are in ``runs/37_signoff_paths.md``. Every
Revision B's and the derivative's worst setup paths run from the R channel's
``ddr_rid`` into a bank timer of ``u_sched``; the base's from the register port into
``u_regs`` (``cfg_clk`` to ``core_clk``).

``signoff run --release`` was not run on these layouts.
