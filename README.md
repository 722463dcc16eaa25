# Heilbronn-MSEQ

Heilbronn-MSEQ is the long-delay memory sequencer of a GEO satellite channel emulator.
It takes four complex samples per cycle from the down-converter on a 128-bit AXI4-Stream
input, compresses them in blocks of twelve, writes them into a ring buffer in DDR3
through a 128-bit AXI4 master, reads them back along a piecewise-linear delay trajectory
and hands them to the interpolator on a 128-bit AXI4-Stream output, with the fractional
delay in TUSER. The block is built in sky130 (sky130_fd_sc_hd cells and ten sky130 SRAM
macros) for 75 MHz, flat, on a notched outline under the DDR controller. It ships in two
revisions: the base, and revision B, an ECO on the base's routed database that moves the
sample output to the south edge and meets tighter port budgets. Release 1.3 wires a fix
of the burst counts' wrap into both revisions' release 1.2 layouts in metal alone, from
the spare pool.

![Metal fix](doc/images/mseq_fix.png)

The base of release 1.3 (run 26's layout): the whole die with the box of the fix (left),
and in that box the 10 spares that the fix uses (cyan), the rest of their clusters (blue)
and the fix's wires on met1 (orange) and met2 (green) over the other cells, drawn by
`make fix-picture` from the final DEF. The white stub is `request_burst[47]`'s own met3
and met4 wire, which the fix keeps.

![Routed layout](doc/images/mseq_routed.png)

The routed base with the spare pool, of run 24's layout: macros (pink), standard cells
(grey), and met3 (green) and met4 (red) wires, drawn by `make picture`. Release 1.3
changes met1 and met2 only, which this picture leaves out.

![Spare clusters](doc/images/mseq_spares.png)

The base's 60 spare clusters in cyan over the other cells (grey), drawn by
`make spare-picture`.

## Release 1.3

Release 1.3 is the commit of this README. Its layouts are those that one `make signoff`
built from a clean clone of commit fe56ec2 (run 26): release 1.2's layouts of both
revisions rebuilt from release 1.2's commit, the fix wired into each in metal, the views,
the project's own checks on both revisions, and sign-off.
`make signoff` took 1 h 25 min. The clone stood outside the project's folder, so
sign-off's lock check had no copy to compare there (N/A); the clone was then moved beside
the lock, and the release runs, on the same build folder and layouts, passed it. The final
DEFs are identical to run 25's. The commits after fe56ec2 change only `runs/`, `doc/` and
this file.

| Configuration | `make signoff` (run 26) | `signoff run --release` (run 26) |
|---|---|---|
| `signoff/mseq.toml`, base | SIGNOFF PASS, 30 checks (frozen and record included) | SIGNOFF PASS, 31 checks |
| `signoff/mseq_revb.toml`, revision B | SIGNOFF PASS, 30 checks (frozen and record included) | SIGNOFF PASS, 31 checks |

Nothing stands in `signoff/pending`. The SRAM figures are estimates on the kit's
typical-only view.

The signed-off layouts are release 1.2's, built again by `make check-start` from its
commit 8d4e21d in `build/start/` (its final DEFs must equal run 24's by
`flow/start_layouts.sha256`), with the fix wired in by `make eco-base` and
`make eco-revb`. The base's own flow in this tree (`make final`, and `make revb-flow`
for revision B) now builds the fixed RTL from scratch; CI places it, but no such layout
is signed off or part of this release.

Changes since release 1.2:

- The RTL fixes the wrap of the 48-bit burst counts, a change after RTL freeze because
  bench run burst_wrap failed (review row C3). A flag `u_traj.counts_high` masks both
  steppers' borrow once a request has passed burst 2^47, and the scheduler's
  write-completed compare is safe across the wrap. burst_wrap passes in both simulators
  and in CI.
- Each revision's release 1.2 layout takes the fix in metal alone: 10 spares of six
  clusters and 24 rewired nets, on mcon, met1, via and met2 (four masks). No cell is
  added, removed, moved or resized, every other net keeps its wiring line for line, and
  the clock tree is untouched (integration notes, section Spare cells; run 25).
- Each configuration's `[frozen]` compares with its release 1.2 layout. Revision B's
  comparison with the base (disturbance 1.4925%: 462 added, 95 removed, 164 resized,
  81 moved; the pins; the 52 decomposed registers) was signed off in release 1.2, and
  the fix adds no cell, so it carries over. Its disturbance goal now measures the fix
  against revision B's own release 1.2 layout (0 cells), which is no new comparison
  with the base.
- The project's equivalence job pairs registers one to one again, with the unused spare
  flops proved constant and the fix's spare flop paired with `counts_high` (review row
  R15). burst_wrap runs on each fixed netlist at gate level and passes; it fails on
  release 1.2's netlists (row R14).
- `make check-masks` compares each fixed GDS with its start, mask by mask; the floorplan
  check runs on the final DEF; the congestion measure reads start and fix alike.

Release 1.2 stays buildable from commit 8d4e21d, whose README gives its runs (23 and
24) and figures. Release 1.1 is commit 115c2fb and release 1.0 commit 81fbbf8.

## Targets and results

Figures are sign-off's, from the whole runs of `make signoff` in run 26 (commit
fe56ec2) and its release runs, with extracted parasitics and 5% derates, unless
a row says otherwise. The project's own checks ran in the same `make signoff`.

| Target | Specification | Base | Revision B | Source |
|---|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz (13.333 ns) | met, with the revision's budgets | +0.772 ns | +0.195 ns | sign-off |
| Revision B's setup margin | +0.15 ns in sign-off, no end negative in the flow's timing at ss or ff | not set | +0.195 ns; flow +0.202 ns | sign-off, the fix's finish report |
| Hold at ff_n40C_1v95, both modes | met | +0.113 ns | +0.111 ns | sign-off |
| Setup in the flow's own timing, both modes, ss and ff | met | +0.405 ns (the fixed compare into `head_written`) | +0.202 ns | the fix's finish report |
| Slew and load limits | met, no cell resized | met | met | sign-off electrical, the fix's finish |
| AXI4 master budget, input and output | 6.0 ns; 7.3 ns | met | met | sign-off (port budgets) |
| Sample output budget | 5.3 ns; 6.7 ns | met | met | sign-off (port budgets) |
| Sample input 5.3 ns, register port 16 ns, shift 40% | met | met | met | sign-off (port budgets) |
| Core insertion delay at ss (register, spare flop and SRAM clock pins) | 3.5 ns within 0.1 ns | 3.520 ns | 3.520 ns | clock tree script |
| Sink window at ss | 0.6 ns | 0.358 ns | 0.356 ns | clock tree script |
| Utilization (cells, taps, macros over the notched core) | 46% | 45.89% at placement (release 1.2); 46.07% of the final layout | base placement | floorplan check |
| Metal fix: cells added, removed, moved, resized | none | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen (base layers) |
| Metal fix: spares used | from the pool | 10 of 900, in 6 clusters | the same | spare lists of `make views` |
| Metal fix: nets rewired | only the fix's | 24 (9 new, 6 tie nets, 9 gaining or losing a pin) | the same 24 | the splice's report, sign-off frozen |
| Metal fix: layers changed | mcon, met1 to met4 and their vias | mcon, met1, via, met2 (4 masks) | the same | `make check-masks` (GDS against GDS) |
| Clock tree, ports, pins, pin order, outline, via4 and met5 | unchanged from release 1.2 | unchanged | unchanged | sign-off frozen |
| Antennas | by the routing alone | met | met | sign-off antenna, the fix's finish |
| Outline (die area, width, height) | 8,169,600 um2, 2,960 um, 2,760 um | met | met | sign-off goals |
| Static IR drop per rail, 5 mW per SRAM | 3% | 0.046% (0.82 mV) | 0.046% | sign-off, fed at the met5 pins |
| Power on the workload, tt | none | 160.0 mW | 160.8 mW | sign-off (estimate) |
| Liberty models against flat timing, every port bit, setup and hold, three corners | model never more than 10 ps better | met (0 misses) | met (0 misses) | `make check-models` |
| Throughput, input and output | 4.0 samples per cycle each | 4.0 and 4.0 | 4.0 and 4.0 | bench run workload |
| Full rate up to a read latency of | under 24 x NUM_TAGS (648) | 647 cycles | same RTL | bench run tag_limit |
| Burst counts across their wrap | no beat lost | burst_wrap passes | burst_wrap passes | RTL in both simulators; each fixed netlist at gate level |
| Standard cells | about 35,000 | 39,303 after synthesis | same netlist | synthesis, NUM_TAGS 27 |
| Read tags | 16 to 32 accepted | 27 | 27 | the specification's slot analysis |
| Disturbance against the base (cells added, removed, resized, moved) | at most 5% | none | 1.49% (462, 95, 164, 81), release 1.2 | sign-off goal, run 24 |
| Gcell edges over the routing reserve, every net routed again (west mouth) | the fix kept out of the mouth | 27 (11) before, 35 (14) after | 31 (16) before, 35 (17) after | `make congestion-fix`, run 26 |
| Coverage, lines and branches | 90% | 99.5% and 99.4% | same bench | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same bench | sign-off |

Sign-off counts utilization over the core's bounding box; the floorplan check counts the
notched core, as the plan defines it.

## RTL freeze

The RTL was frozen at commit a407cf1 and changed twice after that. The first change was
for a stated requirement: a read tag freed at its RLAST handshake is named in the AR
register on the same edge, so that full rate holds to 24 x NUM_TAGS - 1 cycles of read
latency (design review rows A2 and C1 to C10). The second fixes the wrap of the 48-bit
burst counts, because bench run burst_wrap failed there (design review row C3). It adds
one register, `u_traj.counts_high`, which masks the steppers' borrow once a request has
passed burst 2^47, and makes the scheduler's write-completed compare safe across the
wrap. Release 1.3's layouts take it from the spare pool in metal alone. The outline that
46% gives is the one in use: a 2,960 x 2,760 um die with a 1,000 x 800 um notch at the
northeast corner, whose inner corner is at (1,960, 1,960) um, and a core 10 um inside
every edge. The specification's limits carry it as goals on die area, width and height.

## What is closed and what is open

Closed:

- Specification, plan, review table, integration notes and protocol models (`doc/`,
  `model/murphi`).
- RTL of every unit at full size, with the ten macros; testbench and reference model.
- Full rate up to 24 x NUM_TAGS - 1 (647) cycles of read latency, which meets the
  requirement's "under 24 x the tag count": a read tag freed at its RLAST handshake is
  named in the AR register on the same edge (bench runs tag_limit and tag_shortfall,
  review rows A2 and C1 to C10, pipeline model).
- The wrap of the 48-bit burst counts: burst_wrap passes on the RTL in both simulators
  and in CI, and on each revision's fixed netlist at gate level (review rows C3 and R14).
- The fix in metal alone on both revisions' release 1.2 layouts: 10 spares, 24 nets, 4
  masks, no cell changed, every other wire kept, clock tree untouched, timing closed
  without resizing (runs 25 and 26).
- Core clock tree at 3.520 ns mean insertion and a 0.358 ns window at ss, over register,
  spare flop and SRAM clock pins, with the 408 clock gates given apart (runs 07 to 11
  and 23).
- A pool of 60 spare clusters in both revisions (900 cells, 1.6% of the standard cells),
  placed with the design, reset, clocked by the core tree and in the scan chains, and
  listed with the views (run 23); 890 stay free after the fix.
- Both revisions from one `make signoff` on a clean checkout, with the project's own
  checks on both, each SIGNOFF PASS, and the whole `--release` runs of both on the same
  layouts (run 26).
- Revision B as a scripted ECO on the base's routed database in release 1.2 (`make
  revb-flow` builds it on the base of this tree's flow): pins moved in order to the
  south edge's east half, the R channel's cone decomposed on the tag release, setup
  repaired on extracted wires, 1.49% of the cells touched, clock tree unchanged and
  logic proved equal (runs 13 to 17, 21 and 23).
- The Liberty models of both revisions agree with flat timing at every port bit and
  corner within 10 ps, used with the model constraints that the views ship (runs 20, 23
  and 26).
- Hand-off views of both revisions (`make views`), with a LEF abstract that leaves the
  notch free and plain SDC for each mode (run 10).
- The project's own checks: the start layouts' checksums, floorplan and utilization,
  clock tree at every corner and mode, notch pins, revision B's pins, scan shift through
  all eight chains, four-state reset check, equivalence of the placed and final netlists
  of both revisions with the RTL (registers paired, unused spares proved constant),
  release 1.2's netlists failing against the fixed RTL at exactly the fix's registers,
  the masks of each fix, the spares in use, gate-level burst_wrap and its miss on
  release 1.2, the hand-off constraints read back alone. Each is seen to fail on a bad
  input.

Open:

- Sign-off's frozen layer item counts the li1 square of each new mcon contact as a
  change of li1, although it lies inside the cell's own li1 pin. The configurations
  therefore freeze via4 and met5 as wiring layers and leave li1 to the base layers item
  and to `make check-masks`, which compares the merged li1 of both GDS files around the
  fix and finds it unchanged (review row R19).
- Sign-off's frozen logic item admits only sizes, buffers, inverter pairs, cloned gates
  and pin swaps. Release 1.2 listed the 52 registers behind revision B's decomposition
  under its frozen exceptions; their next state is proved by sign-off's equiv and rtl
  checks and by `make equiv-revb`, not by the frozen check (review row R6).
- Revision B's worst ends are still the R channel's (+0.195 ns into a tag busy bit).
  The tag busy bits keep their cone, because the R channel reaches them around the tag
  release too.
- The routing hot spot at the reorder buffer's west mouth stays as release 1.2 left it:
  detailed routing there is unchanged, and no wire of the fix enters it or crosses an
  edge over the reserve. Routed again from scratch, the mouth counts 11 edges before
  the fix and 14 after in the base, and 16 and 17 in revision B; global routing
  negotiates over the whole die, so the count moves with any change of the nets
  (review rows R10 and R16).
- Sign-off's structure check does not list the spare cells as constant outputs or
  unread inputs, so the configurations name none under `[[allow]]`; a name there that
  matches nothing would fail the check.
- The gate-level bench runs use the four-state simulator only. Verilator took ten
  minutes to build the netlist bench, and its workload run then failed with thousands of
  errors that the other simulator and the RTL do not show; the cause was not found.
- Two mutants survive (`u_align.capture_valid` and `u_regs.seg_readback` never reset).
  No port shows them, as the bench records beside run reset_random (row C5). The bench
  drives its reset pins from a process of the bench module, because the simulator
  applies a gated reset written by a class method one clock edge late
  (`make sim-gated-reset-case`).
- No bench run holds back a burst's last beat for long while a read waits on the same
  bank (row C9); the pipeline model covers it.
- The bench's check that a read waiting in the AR register was due is never reached by
  a bad design case: `tests/cases/ar_read_not_due.patch` loads such a read before its
  write has completed, and edge_cases still ends in BENCH PASS. It stays a listed miss,
  run by `make sim-bench-cases` and not by CI; the bench is locked (review rows R5 and
  R8).
- SRAM timing and power rest on the kit's typical-only view, so those figures are
  estimates. The IR drop is the block's own share, fed at its met5 pins; the chip
  grid's drop adds to it.
- The LEF abstract's SIZE is the bounding box, because the kit has no OVERLAP layer;
  the chip floorplan must let the DDR controller into the notch.
- The Liberty models are checked in the layout tool's own timer only, in the functional
  mode only. Their outputs read up to 0.245 ns worse than flat timing at ss, because a
  model cannot credit the clock path that an output's register shares with the
  reference register. Their clock-to-output arcs carry no derate, so a chip must apply
  its own 5% to them, as the model constraints do. The models and the flat timing of
  the views' netlist leave out the antenna diodes' pin load (runs 20 and 23).
- The router's own checker marks the 398 pins on the notch's inner edges; each marker
  is the pin touching the database's notch obstruction, and the notch pin check shows
  every pin reachable (run 10). Sign-off counts none.
- Sign-off assigns each pin to the nearest edge of the die's bounding box, so release
  1.2's frozen comparison of revision B with the base excepted `ddr_arlen[3]`, which
  only loses a moved neighbour in that order; the project's pin check holds every pin
  in place.

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the bench's runs
through the wraps of the timeline and of the burst counts, synthesis through global
placement, the floorplan check, equivalence of the placed netlist with the RTL, the scan
shift and reset checks, sign-off's early check on the placed design, the bad design cases
that the bench catches, and the bad cases of the project's own checks.

`make signoff` rebuilds release 1.2's layouts of both revisions from that release's
commit and checks them against their checksums, synthesizes the present RTL, wires the
fix into each layout in metal (`make eco-base`, `make eco-revb`), writes the hand-off
views, runs the project's own checks on each final layout and then the whole sign-off of
each. `make views` writes the hand-off views of both revisions to `build/views/base` and
`build/views/revb` (GDS, LEF, a Liberty model and SPEF for each corner with the
constraints to use it with, netlist, plain SDC for each mode, the list of spare cells),
and `make check-models` holds each model to flat timing. `make fix-picture` draws the
base's fix, `make cone-picture` revision B's R-channel cone and `make spare-picture` the
base's spare clusters. `make sim-bench-cases` runs every bad design case, the listed
miss included. `make model` runs the protocol models, and `make help` lists the
targets. The integration notes are in [doc/integration.rst](doc/integration.rst).

## Gate-level bench runs

The bench also runs on a flat netlist with the kit's cell models, in the four-state
simulator named in tools/README.rst:

    make sim-gate GATE_NETLIST=build/mseq/final.v GATE_NAME=base
    make sim-gate-wrap GATE_NETLIST=build/mseq/final.v GATE_NAME=base

`sim-gate` makes bench run workload and `sim-gate-wrap` makes burst_wrap (`GATE_RUNS` and
`GATE_WRAP_RUNS` choose others), in `build/sim/gate/NAME`. The wrap runs preset the
design's counters through the bench's deposit include, which names RTL registers. For a
netlist, `scripts/netlist_deposit.py` writes a copy of that include for the flops, which
synthesis names after their register bits (such as
`u_traj.u_issue.beat_burst[47]$_DFFE_PP0P_`). The copy stands ahead of `tb/` on the
include path, so no locked file changes. A cell model keeps its state in a primitive
that the bench cannot write, so the copy forces each flop's inner output net to its bit
and releases it 1 ps after that flop's next clock edge, by which time the flop holds the
preset value as the RTL register would.

- The output stepper's ring and lap are not preset; they are unread, and synthesis
  removes them. The script refuses a netlist that lacks a bit of any other preset
  register (`make sim-gate-deposit-case`).
- `make sim-gate-wrap-miss` is for a netlist without the fix: burst_wrap must end in
  BENCH FAIL with exactly the error and summary lines of the release 1.2 RTL
  (`tests/cases/burst_wrap_miss.expected`), so that a netlist fails for the bug and not
  for a lost preset.
- The fix's register (the spare flop `spare_sched_02_flop0`) is not preset. A core reset
  clears it, and the session's first request, 30 bursts before the wrap, sets it before
  any count wraps.

`make signoff` runs workload and burst_wrap on each revision's fixed netlist (both pass)
and the miss check on release 1.2's netlists (both fail burst_wrap with the RTL's 30
errors), each in a few seconds.

## Tools

The project needs the installed sign-off command (`signoff`), which judges the design;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the tools named in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts, OpenROAD, Verilator, Rumur, KLayout and the sky130 PDK.
