# Heilbronn-MSEQ

Heilbronn-MSEQ is the long-delay memory sequencer of a GEO satellite channel emulator.
It takes four complex samples per cycle from the down-converter on a 128-bit AXI4-Stream
input, compresses them in blocks of twelve, writes them into a ring buffer in DDR3
through a 128-bit AXI4 master, reads them back along a piecewise-linear delay trajectory
and hands them to the interpolator on a 128-bit AXI4-Stream output, with the fractional
delay in TUSER. The block is built in sky130 (sky130_fd_sc_hd cells and ten sky130 SRAM
macros) for 75 MHz, flat, on a notched outline under the DDR controller. It ships in two
revisions: the base, and revision B, an ECO on the base's routed database that moves the
sample output to the south edge and meets tighter port budgets. Release 2.0 respins
every layer of both revisions with clock gates on most register groups and every SRAM
port, which takes the workload's power from 160 mW to 113 mW. Release 2.1 proves that
gated RTL equal to release 1.3's and closes the bench's open items, on the same layouts.

![Routed layout](doc/images/mseq_routed.png)

The routed base of release 2.0 (run 29's layout): macros (pink), standard cells (grey),
and met3 (green) and met4 (red) wires, drawn by `make picture`.

![Clock gates](doc/images/mseq_gates.png)

The base's clock gates, drawn by `make gate-picture` from the same layout. Every clock
gate copy is a white square and its flops share one colour. Large white squares are the
gates in front of SRAM clock pins. Blue-grey flops run on the ungated clock and grey dots
are other cells. The right panel enlarges the yellow window, with a line from each copy
to each of its flops.

## Release 2.1

Release 2.1 is the commit of this README. It changes neither the RTL nor a layout: its
layouts are release 2.0's, rebuilt by one `make signoff` from a clean clone of commit
e755cb6, standing in the project's folder where sign-off's lock check finds the
locked copies (run 31), and both revisions' final DEFs are identical to run 29's:

| Final DEF | Run 29 (release 2.0) | Run 31 (release 2.1) |
|---|---|---|
| Base, md5 | e7fca6bb0ba1138ba07d81137b45dc2a | e7fca6bb0ba1138ba07d81137b45dc2a (identical) |
| Revision B, md5 | 9a4c393ec8deb8c26ee5b430e2771752 | 9a4c393ec8deb8c26ee5b430e2771752 (identical) |

| Configuration | `make signoff` (run 31) | `signoff run --release` (run 31) |
|---|---|---|
| `signoff/mseq.toml`, base | SIGNOFF PASS, 30 checks (lock and record included) | SIGNOFF PASS, 30 checks (27 min) |
| `signoff/mseq_revb.toml`, revision B | SIGNOFF PASS, 31 checks (lock, frozen and record included) | SIGNOFF PASS, 31 checks (25 min) |

`make signoff` took 94 min. The commits after e755cb6 change only `doc/`,
`runs/`, this file and one comment in `tb/mseq_tb_tests.svh`, which changes no run. CI (`.ci/run`, clean clone of e755cb6, empty HOME) passed in
19 min 39 s. Nothing stands in `signoff/pending`. `runs/signoff.csv` is release 2.0's:
none of its figures moved, and coverage and mutant figures are not among them.

Changes since release 2.0 (5bcc57e), in runs 30 and 31:

- Release 1.3's RTL is proved equal to the present RTL (`make equiv-rtl13`, in CI and
  `make signoff`): every unit and the top, every register paired by name, every clock
  gate read as the load enable of its flops, and the SRAMs as a cycle model that holds
  read data while a port is deselected. 24 jobs, all equivalent. The gate cell is
  checked apart in the four-state simulator, and a narrowed gate enable, a port gated on
  the other port's enable and a gate without its latch each fail.
- Branch coverage 99.3% (was 96.2%). The hold arms of gated register groups are proved
  unreachable (`make check-gated-branches`) and left out of sign-off's coverage with that
  reason; delay_limits now runs a read lead past one ring.
- Bench: the AR-wait check now judges every read named by an RLAST and is reached by the
  new run held_responses, which also holds back the last beat of every burst for 600
  cycles while writes wait on the same bank and checks the write bound (review rows C9,
  R8). Run resets ends with a reset pulse between two clock edges in test mode, which
  catches the lost reset of the segment read-back. Bad design cases ar_read_not_due,
  write_bank_any and seg_readback_no_reset fail in CI. No check was removed or
  loosened, and the reference model is unchanged.
- Sign-off's mutant check catches 29 of 30 and 20 of 20 (was 29 and 19). The SRAM read
  port's chip select stuck selected, which sign-off sets aside, is proved equivalent
  outside scan (`make equiv-rtl13-mutant`). The survivor, the aligner's capture flag
  without its reset, shows only at output data that the specification leaves undefined
  (Open, below).
- The specification says what a reset does in test mode, and that the core's read-data
  hold register is reloaded by every access rather than cleared (review rows R36, R40).
- Every bench run passes on both revisions' final netlists in the four-state simulator,
  in `make signoff`, with each run's time listed (1 to 10 s).

Release 2.0 stays buildable from commit 5bcc57e, whose README gives its runs (27 to 29)
and changes. Release 1.3 is commit 407a5c7 (runs 25 and 26), release 1.2 8d4e21d,
release 1.1 115c2fb and release 1.0 81fbbf8.

## Power

Sign-off's power on the workload at tt_025C_1v80, in mW (runs 26 and 29):

| Group | Base 1.3 | Base 2.0 | Revision B 1.3 | Revision B 2.0 |
|---|---|---|---|---|
| Flops | 37.2 | 14.0 | 37.2 | 14.0 |
| Clock gates | 3.2 | 5.5 | 3.2 | 5.5 |
| Clock tree buffers and inverters | 17.3 | 11.3 | 17.3 | 11.3 |
| Hold buffers and other logic | 13.1 | 10.2 | 13.9 | 11.1 |
| SRAMs, their Liberty (clock pins) | 39.2 | 22.4 | 39.2 | 22.4 |
| SRAMs, the specification's 5 mW each | 50.0 | 50.0 | 50.0 | 50.0 |
| Total | 160.0 | 113.5 | 160.8 | 114.4 |
| Against release 1.3 | | -29.0% | | -28.9% |

The target is 15% below release 1.3: at most 136.0 mW for the base and 136.7 mW for
revision B. The breakdown of release 1.3 and the estimate of each change are in run 27
and the design plan (section Power); the measure beside each estimate is in run 28.

## Targets and results

Figures are sign-off's, from the whole runs of `make signoff` in run 31, with extracted
parasitics and 5% derates, unless a row says otherwise. The project's own checks ran in
the same `make signoff`. The layouts are run 29's, and so are their figures.

| Target | Specification | Base | Revision B | Source |
|---|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz (13.333 ns) | met, with the revision's budgets | +0.681 ns | +0.496 ns | sign-off |
| Revision B's setup margin | +0.15 ns in sign-off, no end negative in the flow's timing at ss or ff | not set | +0.496 ns; flow +0.485 ns | sign-off, revision B's final report |
| Hold at ff_n40C_1v95, both modes | met | +0.118 ns | +0.118 ns | sign-off |
| Setup in the flow's own timing, both modes, ss and ff | met | +0.68 ns (against revision B's budgets) | +0.485 ns | the flow's final reports |
| Slew and load limits, clock-pin slew at tt under 150 ps | met | met | met | sign-off electrical and clocks |
| AXI4 master budget, input and output | 6.0 ns; 7.3 ns | met | met | sign-off (port budgets) |
| Sample output budget | 5.3 ns; 6.7 ns | met | met | sign-off (port budgets) |
| Sample input 5.3 ns, register port 16 ns, shift 40% | met | met | met | sign-off (port budgets) |
| Core insertion delay at ss (register, spare flop and SRAM clock pins) | 3.5 ns within 0.1 ns | 3.576 ns | 3.575 ns | clock tree script |
| Sink window at ss | 0.6 ns | 0.420 ns | 0.421 ns | clock tree script |
| Utilization (cells, taps, macros over the notched core) | 46% (the outline's sizing) | 45.50% of the final layout, inside the check's 42.0 to 46.5% | base placement | floorplan check |
| Spare pool | 60 clusters, spread by unit | 60 clusters, 900 cells, all free | the same, in place | `mseq_spares.csv` of `make views` |
| Scan | eight chains, every flop in one | 11,536 flops in 8 chains | the same chains | floorplan check, scan shift |
| Outline (die area, width, height), pin sides and order | 8,169,600 um2, 2,960 um, 2,760 um | met | met | sign-off goals, frozen, own pin check |
| Static IR drop per rail, 5 mW per SRAM | 3% | 0.039% (0.70 mV) | 0.039% | sign-off, fed at the met5 pins |
| Power on the workload, tt | at most 136.0 mW (base), 136.7 mW (revision B) | 113.5 mW | 114.4 mW | sign-off (estimate) |
| Liberty models against flat timing, every port bit, setup and hold, three corners | model never more than 10 ps better | met (0 misses) | met (0 misses) | `make check-models` |
| Throughput, input and output | 4.0 samples per cycle each | 4.0 and 4.0 | 4.0 and 4.0 | bench run workload |
| Full rate up to a read latency of | under 24 x NUM_TAGS (648) | 647 cycles | same RTL | bench run tag_limit |
| Burst counts across their wrap | no beat lost | burst_wrap passes | burst_wrap passes | RTL in both simulators; each final netlist at gate level |
| Standard cells | about 35,000 | 30,273 after synthesis (sign-off's count) | same netlist | synthesis, NUM_TAGS 27 |
| Read tags | 16 to 32 accepted | 27 | 27 | the specification's slot analysis |
| Disturbance against the base (cells added, removed, resized, moved) | at most 5% | none | 0.74% (123, 7, 126, 76) | sign-off goal |
| Gcell edges over the routing reserve, every net routed again (west mouth) | none at the mouth | 4 (0), was 35 (14) | 3 (0), was 35 (17) | `make congestion`, runs 26 and 29 |
| Coverage, lines and branches | 90% | 99.8% and 99.3% (were 99.5% and 96.2%) | same bench | sign-off, run 31 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (were 29 and 19); the survivor is listed under Open | same bench | sign-off, run 31 |
| Release 1.3's RTL against the present RTL | a decided proof of every unit | 24 jobs equivalent, registers paired, clock gates as enables, SRAMs modelled | same RTL | `make equiv-rtl13`, run 30 |
| Every bench run on the final netlist, four-state | pass | 17 of 17 | 17 of 17 | `make sim-gate sim-gate-wrap`, run 31 |

Sign-off counts utilization over the core's bounding box; the floorplan check counts the
notched core, as the plan defines it.

## RTL freeze

The RTL was frozen at commit a407cf1 and changed three times after that. The first change
was for a stated requirement: a read tag freed at its RLAST handshake is named in the AR
register on the same edge, so that full rate holds to 24 x NUM_TAGS - 1 cycles of read
latency (design review rows A2 and C1 to C10). The second fixes the wrap of the 48-bit
burst counts, because bench run burst_wrap failed there (design review row C3). The
third gates the clocks of the register groups and of every SRAM port, because release
1.3's power report put 32.4 mW in 10,179 flops on an ungated clock, 17.3 mW in the clock
tree and 38.9 mW in the SRAMs' clock pins, selected or not (review row R24, run 27). Its
gates take their enable from the registers' own load conditions, so no register loads on
another cycle; `make equiv-rtl13` proves this RTL equal to release 1.3's, and sign-off's
equiv and rtl checks and the project's own equivalence prove the netlists against it. The outline that 46% gives is the one in use: a 2,960 x
2,760 um die with a 1,000 x 800 um notch at the northeast corner, whose inner corner is
at (1,960, 1,960) um, and a core 10 um inside every edge. The specification's limits
carry it as goals on die area, width and height.

## What is closed and what is open

Closed:

- Specification, plan, review table, integration notes and protocol models (`doc/`,
  `model/murphi`).
- RTL of every unit at full size, with the ten macros; testbench and reference model.
- Full rate up to 24 x NUM_TAGS - 1 (647) cycles of read latency (bench runs tag_limit
  and tag_shortfall, review rows A2 and C1 to C10, pipeline model).
- The wrap of the 48-bit burst counts: burst_wrap passes on the RTL in both simulators
  and in CI, and on each revision's final netlist at gate level (review row C3).
- Workload power 29% below release 1.3 in both revisions, by clock gates whose enables
  are the load conditions (runs 27 to 29), and the gated RTL proved equal to release
  1.3's, unit by unit with every register paired (`make equiv-rtl13`, run 30).
- Every branch that a functional input can reach in the sign-off runs is reached, and
  each hold arm of a gated register group is proved unreachable (`make
  check-gated-branches`); branch coverage 99.3% (review row R34).
- A long hold of the last beats while a read waits: run held_responses holds back the
  last beat of every burst for 600 cycles at the tag limit and checks each WLAST against
  the write bound grown by the wait on its bank (row C9, R37).
- The check that a read named by an RLAST was due is reached, and
  `tests/cases/ar_read_not_due.patch` fails it in CI (rows R5, R8, R35).
- A reset pulse between two clock edges in test mode, checked at every output and
  register read-back; it catches the lost reset of `u_regs.seg_readback` (row R36). The
  SRAM read port's chip select stuck selected is proved equivalent outside scan (row
  R38).
- Every bench run on both revisions' final netlists in the four-state simulator (row
  R39).
- Core clock tree at 3.576 ns mean insertion and a 0.420 ns window at ss, over register,
  spare flop and SRAM clock pins, with the 1,826 gate copies given apart and every
  register clock pin under 150 ps of slew at tt (run 28).
- The read band's west mouth: no gcell edge over the routing reserve there in either
  revision, routed again from scratch (review row R23).
- A pool of 60 spare clusters in both revisions (900 cells), placed with the design,
  reset, clocked by the core tree and in the scan chains, listed with the views, all
  free.
- Both revisions from one `make signoff` on a clean checkout beside the locked copies,
  with the project's own checks on both, each SIGNOFF PASS with the lock check, and the
  whole `--release` runs of both on the same layouts (runs 29 and 31).
- Revision B as a scripted ECO on the base's routed database: pins moved in order to the
  south edge's east half, the R channel's cone decomposed on the tag release (6 bank
  timer bits), setup repaired on extracted wires, clock tree unchanged and logic proved
  equal.
- The Liberty models of both revisions agree with flat timing at every port bit and
  corner within 10 ps, used with the model constraints that the views ship.
- Hand-off views of both revisions (`make views`), with a LEF abstract that leaves the
  notch free and plain SDC for each mode.
- The gate-level workload in Verilator: it failed on two of the kit's cell models, not
  on the design, and passes with the project's replacements (review row R22).
- The project's own checks: floorplan and utilization, clock tree at every corner and
  mode, notch pins, revision B's pins, scan shift through all eight chains, four-state
  reset check, equivalence of the placed and final netlists of both revisions with the
  RTL (registers paired, unused spares proved constant), every bench run at gate level
  in the four-state simulator and workload in Verilator, the hand-off constraints read
  back alone. Each is seen to fail on a bad input.

Open:

- Sign-off's frozen logic item admits only sizes, buffers, inverter pairs, cloned gates
  and pin swaps. Revision B lists the 6 bank timer bits behind its decomposition under
  its frozen exceptions (`u_sched.bank_timer*`); their next state is proved by sign-off's
  equiv and rtl checks and by `make equiv-revb`, not by the frozen check (review row
  R6). The set follows the timing of each base, so the exceptions follow the ECO's
  `decompose_registers.txt`, and an exception that matches no change fails.
- Revision B's worst ends are still the R channel's. The tag busy bits keep their cone,
  because the R channel reaches them around the tag release too.
- Sign-off's structure check does not list the spare cells as constant outputs or
  unread inputs, so the configurations name none under `[[allow]]`.
- One mutant survives sign-off's draw: `u_align.capture_valid` never reset (mutant 27).
  In the cycle after a core reset asserts it writes a stray row into an aligner entry,
  and a search run found that row at `m_axis_tdata` one cycle while `m_axis_tvalid` was
  low, with no valid beat, status bit or register read different (run 30; that search
  run was built outside the repository and is not kept). The
  specification leaves the data undefined then, so no check drawn from it can catch the
  mutant, and no proof that no port shows it exists. It stays a listed miss: `make
  sim-bench-cases` fails on `tests/cases/capture_valid_no_reset.patch`, and CI runs the
  other cases (review row R36; row C5's reason does not hold for this flop).
- Branch coverage leaves three branches: `rtl/mseq_sched.sv:296` and
  `rtl/mseq_stepper.sv:87` are proved unreachable but can't be left out, because
  sign-off matches an exclusion by the line's text and the same text stands on a covered
  line; `rtl/mseq_traj.sv:103` needs a burst count past 2^47, which only burst_wrap
  reaches by presetting the counts, outside sign-off's runs.
- held_responses, which reaches the AR-wait check and holds the last beats back, runs
  outside design.json, which allows twelve runs, so sign-off's mutant and coverage
  checks don't use it; CI runs it with its bad design cases, and `make signoff` on both
  final netlists.
- The gate-level runs in Verilator and the comparison of the two simulators' states were
  not run for release 2.1 (run 31).
- The proof of release 1.3's RTL is split by unit, because a single job on the whole
  design did not decide, and both releases are read with a read past the end of an
  array given 0 (row R41). The SRAMs are proved as a cycle model that holds read data
  while a port is deselected; the kit's own Verilog model drives unknown data after
  every clock edge instead.
- SRAM timing and power rest on the kit's typical-only view, so those figures are
  estimates; sign-off leaves glitch power out. The IR drop is the block's own share, fed
  at its met5 pins; the chip grid's drop adds to it.
- The LEF abstract's SIZE is the bounding box, because the kit has no OVERLAP layer;
  the chip floorplan must let the DDR controller into the notch.
- The Liberty models are checked in the layout tool's own timer only, in the functional
  mode only. Their clock-to-output arcs carry no derate, so a chip must apply its own 5%
  to them, as the model constraints do. The models and the flat timing of the views'
  netlist leave out the antenna diodes' pin load.
- The router's own checker marks the pins on the notch's inner edges; each marker is the
  pin touching the database's notch obstruction, and the notch pin check shows every pin
  reachable. Sign-off counts none.
- Sign-off assigns each pin to the nearest edge of the die's bounding box, so revision
  B's frozen comparison with the base excepts `ddr_arlen[3]`, which only loses a moved
  neighbour in that order; the project's pin check holds every pin in place.

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the bench's runs
through the wraps of the timeline and of the burst counts and with held responses, the
proofs of release 1.3's RTL against the present RTL and of the gated hold arms,
synthesis through global placement, the floorplan check, equivalence of the placed
netlist with the RTL, the scan shift and reset checks, sign-off's early check on the
placed design, the bad design cases that the bench catches, and the bad cases of the
project's own checks.

`make signoff` builds both revisions from an empty build folder (`make final`, `make
revb`), writes the hand-off views, runs the project's own checks on each final layout
and then the whole sign-off of each. `make views` writes the hand-off views of both
revisions to `build/views/base` and `build/views/revb` (GDS, LEF, a Liberty model and
SPEF for each corner with the constraints to use it with at each grade, netlist, plain
SDC for each mode and grade, the list of spare cells), and `make check-models` holds
each model to flat timing at both grades.
`make power-breakdown POWER_RUN=build/signoff/mseq` sums sign-off's power table by unit
and class, lists the clock gates and the flops behind them, and estimates the savings of
further gating from the enable census that `make enable-census` takes in the workload
run; `make sim-gate-duty` counts each gate's enable there. `make congestion` routes both
final layouts again from scratch. `make picture`, `make gate-picture` and `make
cone-picture` draw the base, its clock gates and revision B's R-channel cone. `make
sim-bench-cases` runs every bad design case, the listed miss included. `make
equiv-rtl13-mutant` proves the SRAM chip select mutant. `make model` runs
the protocol models, and `make help` lists the targets. The integration notes are in
[doc/integration.rst](doc/integration.rst).

## Gate-level bench runs

The bench also runs on a flat netlist with the kit's cell models, in the four-state
simulator and in Verilator, named in tools/README.rst:

    make sim-gate GATE_NETLIST=build/mseq/final.v GATE_NAME=base
    make sim-gate-wrap GATE_NETLIST=build/mseq/final.v GATE_NAME=base
    make sim-gate-verilator GATE_NETLIST=build/mseq/final.v GATE_NAME=base

`sim-gate` makes every bench run and held_responses, and `sim-gate-wrap` both wrap runs,
in the four-state simulator (`GATE_RUNS` and `GATE_WRAP_RUNS` choose others), in
`build/sim/gate/NAME`; `sim-gate-times` lists each run's time. The wrap runs preset the design's counters through the bench's
deposit include, which names RTL registers. For a netlist, `scripts/netlist_deposit.py`
writes a copy of that include for the flops, which synthesis names after their register
bits (such as `u_traj.u_issue.beat_burst[47]$_DFFE_PP0P_`). The copy stands ahead of
`tb/` on the include path, so no locked file changes. A cell model keeps its state in a
primitive that the bench cannot write, so the copy forces each flop's inner output net to
its bit and releases it 1 ps after that flop's next clock edge, by which time the flop
holds the preset value as the RTL register would. The output stepper's ring and lap are
not preset; they are unread, and synthesis removes them. The script refuses a netlist
that lacks a bit of any other preset register (`make sim-gate-deposit-case`).

In Verilator the kit's tie cell drives its output from a `pullup`, which reads as 0
behind a vector port, and its flop primitives take blocking assignments that run before
the bench's own process on the same edge. `scripts/kit_cell_models.v` replaces both, in
Verilator only. `make sim-gate-states` prints every port and flop at each falling edge in
both simulators and names the first cycle where they part: the design's first load of
the bench's random sample data, which the two simulators draw differently. On the kit's
models alone they part at cycle 1 on the 28 tied outputs (`make sim-gate-states-case`),
and `make sim-gate-models-case` shows the faults in a few cells.

`make signoff` runs all of them on each revision's final netlist in the four-state
simulator.

## Tools

The project needs the installed sign-off command (`signoff`), which judges the design;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the tools named in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts, OpenROAD, Verilator, Rumur, KLayout and the sky130 PDK.
