# Heilbronn-MSEQ

Heilbronn-MSEQ is the long-delay memory sequencer of a GEO satellite channel emulator.
It takes four complex samples per cycle from the down-converter on a 128-bit AXI4-Stream
input, compresses them in blocks of twelve, writes them into a ring buffer in DDR3
through a 128-bit AXI4 master, reads them back along a piecewise-linear delay trajectory
and hands them to the interpolator on a 128-bit AXI4-Stream output, with the fractional
delay in TUSER. The block is built in sky130 (sky130_fd_sc_hd cells and ten sky130 SRAM
macros) for 75 MHz, flat, on a notched outline under the DDR controller. It ships in two
revisions: the base, and revision B, an ECO on the base's routed database that moves the
sample output to the south edge and meets tighter port budgets.

![Routed layout](doc/images/mseq_routed.png)

The routed base revision with the spare pool, of run 24's layout (run 23 built the same):
macros (pink), standard cells (grey), and met3 (green) and met4 (red) wires, drawn by
`make picture` from the final DEF.

![Spare clusters](doc/images/mseq_spares.png)

The same base with its 60 spare clusters in cyan over the other cells (grey), drawn by
`make spare-picture`.

## Release 1.2

Release 1.2 is the commit of this README. Its layouts are those that one `make signoff`
built from a clean clone of commit c622b9c (run 24), with the project's own checks on
both revisions. While it signed off, the clone was brought to commit 77fd6dc, which
renews the recorded figures, and to 275f0c5, after which `make views` wrote the spare
lists again with the tie cells marked. No layout or check reads what those commits
changed. The commits after 275f0c5 change only `runs/`, `doc/` and this file.

| Configuration | `make signoff` (run 24) | `signoff run --release` (run 24) |
|---|---|---|
| `signoff/mseq.toml`, base | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| `signoff/mseq_revb.toml`, revision B | SIGNOFF PASS, 31 checks (frozen included) | SIGNOFF PASS, 31 checks |

Nothing stands in `signoff/pending`. The SRAM figures are estimates on the kit's
typical-only view.

Changes since release 1.1:

- Both revisions carry a pool of 60 spare clusters, 900 cells and 9,159 um2 (1.6% of
  the standard cells), so that a change of function can be wired in metal alone. Each
  cluster holds two scan flops with reset, two NAND2, two NOR2, an AOI21, an OAI21, a
  MUX2, two XOR2, two inverters, a buffer and its own tie cell. The clusters follow the
  units' flops and keep out of the reorder buffer's hot spots and the notch's inner
  corner. The spare flops are sinks of the core tree from the start, on the reset tree
  and in the scan chains (design plan, section Spare cells; run 23).
- The base was closed again from global placement with the pool, and revision B rebuilt
  on it by its own ECO. The decomposition keeps to the registers that release 1.1
  listed, so revision B's frozen exceptions are unchanged.
- The smallest RTL fix for the burst-count wrap (bench run burst_wrap) is designed and
  kept as `doc/burst_wrap_fix.patch`, not applied. It needs 8 cells from four clusters
  (design plan, section Spare cells).
- `make views` lists the spare cells of each revision (`mseq_spares.csv`), and the
  integration notes describe how a metal fix uses them.
- The Liberty models are timed without the antenna diodes, which the hand-off netlist
  leaves out (review row R13).
- The project's equivalence job of the final netlist matches registers freely, since
  the spare flops have no partner (review row R12).
- A bad design case loads a read into the AR register before it is due. The locked
  bench misses it, so it stays a listed miss (review row R8).

Release 1.1 stays buildable from commit 115c2fb, whose README gives its runs (20 to 22)
and figures. Release 1.0 is commit 81fbbf8.

## Targets and results

Figures are sign-off's, from the whole runs of `make signoff` in run 24 (commit
c622b9c) and its release runs, with extracted parasitics and 5% derates,
unless a row says otherwise. The project's own checks ran in the same `make signoff`.

| Target | Specification | Base | Revision B | Source |
|---|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz (13.333 ns) | met, with the revision's budgets | +1.419 ns | +0.195 ns | sign-off |
| Revision B's setup margin | +0.15 ns in sign-off, no end negative in the flow's timing at ss or ff | not set | +0.195 ns; flow +0.202 ns | sign-off, flow's final report |
| Hold at ff_n40C_1v95, both modes | met | +0.113 ns | +0.111 ns | sign-off |
| AXI4 master budget, input and output | 6.0 ns; 7.3 ns | met | met | sign-off (port budgets) |
| Sample output budget | 5.3 ns; 6.7 ns | met | met | sign-off (port budgets) |
| Sample input 5.3 ns, register port 16 ns, shift 40% | met | met | met | sign-off (port budgets) |
| Core insertion delay at ss (register, spare flop and SRAM clock pins) | 3.5 ns within 0.1 ns | 3.520 ns | 3.520 ns | clock tree script |
| Sink window at ss | 0.6 ns | 0.358 ns | 0.356 ns | clock tree script |
| Utilization (cells, taps, macros over the notched core) | 46% | 45.89% | base placement | floorplan check |
| Spare pool | none; aimed at 1 to 2% of the standard cells | 60 clusters, 900 cells, 9,159 um2 (1.6%) | the same cells, unused and in place | spare list of `make views` |
| Outline (die area, width, height) | 8,169,600 um2, 2,960 um, 2,760 um | met | met | sign-off goals |
| Static IR drop per rail, 5 mW per SRAM | 3% | 0.046% (0.82 mV) | 0.046% | sign-off, fed at the met5 pins |
| Power on the workload, tt | none | 160.0 mW | 160.8 mW | sign-off (estimate) |
| Liberty models against flat timing, every port bit, setup and hold, three corners | model never more than 10 ps better | met (0 misses) | met (0 misses) | `make check-models` |
| Throughput, input and output | 4.0 samples per cycle each | 4.0 and 4.0 | 4.0 and 4.0 | bench run workload |
| Full rate up to a read latency of | under 24 x NUM_TAGS (648) | 647 cycles | same RTL | bench run tag_limit |
| Standard cells | about 35,000 | 39,297 after synthesis | same netlist | synthesis, NUM_TAGS 27 |
| Read tags | 16 to 32 accepted | 27 | 27 | the specification's slot analysis |
| Disturbance (cells added, removed, resized, moved) | at most 5% | none | 1.49% (462, 95, 164, 81) | sign-off goal |
| Clock tree, macros, logic, outline, other pins | frozen | none | unchanged; the same 52 decomposed registers proved equal | sign-off frozen, equiv and rtl checks, pin check |
| Gcell edges over the routing reserve, whole layout routed again (west mouth) | must not grow with the pool | 28 (12), was 28 (11) | 12 (7), was 3 (0) | `flow/congestion.tcl`, run 23 |
| Coverage, lines and branches | 90% | 99.7% and 99.6% | same bench | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | same bench | sign-off |

Sign-off counts utilization over the core's bounding box; the floorplan check counts the
notched core, as the plan defines it.

## RTL freeze

The RTL was frozen at commit a407cf1 and changed once after that, for a stated
requirement: a read tag freed at its RLAST handshake is named in the AR register on the
same edge, so that full rate holds to 24 x NUM_TAGS - 1 cycles of read latency (design
review rows A2 and C1 to C10). The outline that 46% gives is the one in use: a 2,960 x
2,760 um die with a 1,000 x 800 um notch at the northeast corner, whose inner corner is
at (1,960, 1,960) um, and a core 10 um inside every edge. The specification's limits
carry it as goals on die area, width and height.

## What is closed and what is open

Closed:

- Specification, plan, review table, integration notes and protocol models (`doc/`,
  `model/murphi`).
- RTL of every unit at full size, with the ten macros; testbench and reference model.
- Full rate up to 24 x NUM_TAGS - 1 (647) cycles of read latency, which meets the
  requirement's "under 24 x the tag count": a read tag freed at its RLAST handshake is
  named in the AR register on the same edge (bench runs tag_limit and tag_shortfall,
  review rows A2 and C1 to C10, pipeline model).
- Core clock tree at 3.520 ns mean insertion and a 0.358 ns window at ss, over register,
  spare flop and SRAM clock pins, with the 408 clock gates given apart (runs 07 to 11
  and 23).
- A pool of 60 spare clusters in both revisions (900 cells, 1.6% of the standard cells),
  placed with the design, reset, clocked by the core tree and in the scan chains, and
  listed with the views (run 23). The known burst-wrap fix fits it: 8 cells from four
  clusters (design plan, section Spare cells).
- Both revisions from one `make signoff` on a clean checkout, with the project's own
  checks on both, each SIGNOFF PASS, and the whole `--release` runs of both on
  the same layouts (run 24).
- Revision B as a scripted ECO on the base's routed database (`make revb`): pins moved
  in order to the south edge's east half, the R channel's cone decomposed on the tag
  release, setup repaired on extracted wires, 1.49% of the cells touched,
  spares in place and unused, clock tree unchanged and logic proved equal (runs 13 to
  17, 21 and 23). Setup at ss is +0.195 ns in sign-off and +0.202 ns in the flow's own
  extraction.
- The Liberty models of both revisions agree with flat timing at every port bit and
  corner within 10 ps, used with the model constraints that the views ship (runs 20 and
  23).
- Hand-off views of both revisions (`make views`), with a LEF abstract that leaves the
  notch free and plain SDC for each mode (run 10).
- The project's own checks: floorplan and utilization, clock tree at every corner and
  mode, notch pins, revision B's pins, scan shift through all eight chains, four-state
  reset check, equivalence of the placed and final netlists of both revisions with the
  RTL, the hand-off constraints read back alone. Each is seen to fail on a bad input.

Open:

- Sign-off's frozen logic item admits only sizes, buffers, inverter pairs, cloned gates
  and pin swaps. Revision B lists the 52 registers behind its decomposition under the
  frozen exceptions with that reason; their next state is proved by sign-off's equiv and
  rtl checks and by `make equiv-revb`, not by the frozen check (review row R6).
- Revision B's worst ends are still the R channel's (+0.195 ns into a tag busy bit,
  +0.258 ns into a bank timer). The tag busy bits keep their cone, because the R channel
  reaches them around the tag release too.
- Global routing of the base ends 34 gcell edges over the routing reserve at the mouths
  of the reorder buffer's read band, all with free tracks; detailed routing closes them
  (runs 11 and 23). Routed again from scratch, the west mouth counts 12 edges in the
  base (11 before the pool) and 7 in revision B (0 before). No spare net crosses them,
  and the rise follows the new placement of the design's own cells, but the hot spot did
  not stay as it was (review row R10).
- Sign-off's structure check does not list the spare cells as constant outputs or
  unread inputs, so the configurations name none under `[[allow]]`; a name there that
  matches nothing would fail the check.
- The project's equivalence of the final netlists matches registers freely and compares
  them once settled, because the spare flops have no partner. Sign-off's equiv check
  compares register by register (review row R12).
- At the wrap of the 48-bit burst counts, which the specification keeps out of service
  (2.8 years), 288 beats leave invalid without a status bit. Bench run burst_wrap stays
  in as a listed miss, run by `make sim` and not by sign-off (review row C3). Its fix is
  designed and tried in a scratch build only (`doc/burst_wrap_fix.patch`), for a later
  metal-only ECO.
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
- Sign-off assigns each pin to the nearest edge of the die's bounding box, so revision
  B's frozen pin order excepts `ddr_arlen[3]`, which only loses a moved neighbour in
  that order; the project's pin check holds every pin in place.

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the bench's run
through the wrap of the timeline, synthesis through global placement, the floorplan
check, equivalence of the placed netlist with the RTL, the scan shift and reset checks,
sign-off's early check on the placed design, the bad design cases that the bench
catches, and the bad cases of the project's own checks. `make signoff` rebuilds both revisions from an empty build folder to GDS and
the hand-off views, runs the project's own checks on each final layout and then the
whole sign-off of each. `make revb` runs the ECO of revision B on the base's routed
database. `make views` writes the hand-off views of both revisions to
`build/views/base` and `build/views/revb` (GDS, LEF, a Liberty model and SPEF for each
corner with the constraints to use it with, netlist, plain SDC for each mode, the list
of spare cells), and `make check-models` holds each model to flat timing.
`make cone-picture` draws revision B's R-channel cone and `make spare-picture` the
base's spare clusters. `make sim-bench-cases` runs every bad design case, the listed
miss included. `make model` runs the protocol models, and
`make help` lists the targets. The integration notes are in
[doc/integration.rst](doc/integration.rst).

## Tools

The project needs the installed sign-off command (`signoff`), which judges the design;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the tools named in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts, OpenROAD, Verilator, Rumur, KLayout and the sky130 PDK.
