# Heilbronn-MSEQ

Heilbronn-MSEQ is the long-delay memory sequencer of a GEO satellite channel emulator.
It takes four complex samples per cycle from the down-converter on a 128-bit AXI4-Stream
input, compresses them in blocks of twelve, writes them into a ring buffer in DDR3
through a 128-bit AXI4 master, reads them back along a piecewise-linear delay trajectory
and hands them to the interpolator on a 128-bit AXI4-Stream output, with the fractional
delay in TUSER. The block is built in sky130 (sky130_fd_sc_hd cells and ten sky130 SRAM
macros), flat, on a notched outline under the DDR controller. It ships in two
revisions: the base, and revision B, an ECO on the base's routed database that moves the
sample output to the south edge and meets tighter port budgets. A rectangular
derivative, `mseq_rect`, lays the same netlist out anew for a plain rectangular slot
with the DDR controller to the north. Each layout is signed off in two speed grades:
75 MHz, the specification's, and 80 MHz, for the emulator's faster model. Release 2.0
added clock gates on most register groups and every SRAM port, release 2.1 proved that
RTL equal to release 1.3's, release 3.0 built both revisions anew at 12.5 ns, release
4.0 added the derivative, release 5.0 mended eight defects of the RTL seen at the ports,
and release 5.1 mends two more and lays all three layouts out again.

<img src="doc/images/mseq_routed.png" alt="Routed layout" width="400">

The routed base (run 38): macros (pink), standard cells (grey), and met3 (green) and
met4 (red) wires, drawn by `make picture`.

## Release 5.1

Release 5.1 is the commit of this README. It mends two more defects of the RTL that a
self-checking run against the interface specification found at the ports, and lays
every layout out again from the mended RTL (run 38):

- After a stretch of late beats (an AR hold, or reads waiting for their writes), the
  first beat of request n + 64 that started in the same block as the last ready beat
  left valid with request n's samples. The aligner's last-block key holds the request
  number modulo 64, and a beat that is not ready now clears it.
- A queued request that the output had passed across beats without a position was read
  instead of discarded when the request after it had been dropped. The dropped
  request's gap fields now travel with the next request taken, so the four-cycle
  discard bound holds in every case.

Each has a bench test written from the specification (late_stretch in run
limit_jumps, drop_discard in run register) that fails on release 5.0's RTL at both
periods in both simulators and passes on the mended RTL. The specification drops the
sentence that let a passed request with a dropped successor wait, and now gives when
the slot of the last request before beats without a position is free for issue.

Three flow stages changed with it. The root delay stage can now take the last root
buffer out where the routed tree overshoots the 3.5 ns target (the base's tree repair
kept three rounds and reached 3.716 ns). Revision B's decomposition pads its added
cells while they are legalized, because its copies packed the read band's west mouth
(12 gcell edges over the routing reserve there, now none). The routing stage reads
slews as sign-off does and buffers a net with a pin over 0.75 ns, because sign-off
failed the derivative at both grades on one SRAM data pin (0.855 ns) that the flow's
own check passed.

The release run went as follows, in a clean clone beside the locked copies with an
empty build folder. The recipe of `make signoff` ran step by step from commit f998cf4:
the three layouts, views and own checks, then the gate-level runs and the six sign-off
runs, two at a time. Three findings stopped it, and each fix was followed by the steps
that it touches: the base's clock tree check (3.684 ns; root delay fix 8168e80, base
and derivative routed again), revision B's west mouth in `make congestion` (padding
93600d3, revision B made again) and the derivative's slew in sign-off (slew stage
8e0c8b8 and 33d0656, derivative routed again, base unchanged). The aligner index case
also had to follow two new comment lines (5992845). Every configuration was recorded
again with `--record` on the final layouts before its sign-off run. The run record
lists each step and the commit it ran at. No commit after f998cf4 touches the RTL.

| Configuration | Sign-off (run 38) |
|---|---|
| `signoff/mseq.toml`, base, 75 MHz | SIGNOFF PASS, 30 checks (lock and record included) |
| `signoff/mseq_revb.toml`, revision B, 75 MHz | SIGNOFF PASS, 31 checks (lock, frozen and record included) |
| `signoff/mseq_80.toml`, base, 80 MHz | SIGNOFF PASS, 30 checks (lock and record included) |
| `signoff/mseq_revb_80.toml`, revision B, 80 MHz | SIGNOFF PASS, 31 checks (lock, frozen and record included) |
| `signoff/mseq_rect.toml`, derivative, 75 MHz | SIGNOFF PASS, 30 checks (lock and record included) |
| `signoff/mseq_rect_80.toml`, derivative, 80 MHz | SIGNOFF PASS, 30 checks (lock and record included) |

All six configurations pass sign-off. The base and revision B are signed off at both
grades, with every own check passing. The derivative passes sign-off at both grades and
every own check but one: its utilization misses the 46% target (46.84%), so it is not
signed off on that target. `signoff run --release` was not run on these layouts.

Final DEF md5: base 4d63ca69feb897268a49d98f2641ff66, revision B
2f12a7bab965070d9fadd4fc6a2c915d, derivative e456d025c86578d6a85f34dbedde1ba0. Every
figure in this README is run 38's unless it names another run; the sign-off path
excerpts are in [runs/38_signoff_paths.md](runs/38_signoff_paths.md). CI (`.ci/run`,
clean clone of 59490cd, empty HOME) passed in 28 min 55 s; the commits after it change
only documents, pictures and `signoff/pending`'s wording, which no CI target reads.
`signoff/pending` holds one row, the derivative's utilization, which the project's
floorplan check measures (under Open).

No ECO or metal-change script fell out of use: revision B is made again by its own
scripts as the ECO on the new base, and the derivative has no ECO.

Release 5.0 (533e156) mended eight defects of the RTL seen at the ports (runs 36 and
37): the slot record, the boundary close, the early issue, the segment FIFO, the stray
B, the ring index above the maximum delay, the discard across a gap and the window
before the first request, each with a bench test. Release 4.0 stays buildable from
commit 56f578a, whose README gives its runs (34 and 35). Release 3.0 is commit d029faf,
release 2.1 e4f8e4a, release 2.0 5bcc57e, release 1.3 407a5c7, release 1.2 8d4e21d,
release 1.1 115c2fb and release 1.0 81fbbf8.

## The rectangular derivative

<img src="doc/images/mseq_rect_routed.png" alt="Routed derivative" width="400">

The derivative's routed layout (run 38), drawn by `make rect-picture` like the picture
above. The die is 2,400 x 3,040 um. The whole AXI4 master stands on the north edge, the
sample input on the west edge, the sample output on the south edge's east half and the
register port, clocks, resets and test pins on its west half. Three columns of macros
take the staging array in the top row and the west column, and the reorder buffer's
2 x 2 array below the top row in the middle and east columns, with its read band
between its rows. The west column's bottom row stays free, so that the read band opens
onto the register port, the steppers and the output registers (run 34, review row D6).
`core_clk` and `scan_en` enter under the channel between the west and middle columns,
which runs clear from the south edge to the north channel (row D4). The specification's
section Rectangular derivative derives the sizes, and runs/34 shows the placement.

## Power

Sign-off's power on the workload at tt_025C_1v80, in mW, by class (`make
power-breakdown` on the sign-off runs of run 38's layouts):

| Class | Base, 75 MHz | Base, 80 MHz | Revision B, 75 MHz | Revision B, 80 MHz | Derivative, 75 MHz | Derivative, 80 MHz |
|---|---|---|---|---|---|---|
| Flops | 14.5 | 15.4 | 14.5 | 15.5 | 14.5 | 15.5 |
| Clock gates | 5.8 | 6.2 | 5.8 | 6.2 | 5.9 | 6.3 |
| Clock tree buffers and inverters | 11.7 | 12.5 | 11.7 | 12.5 | 12.1 | 12.9 |
| Hold buffers and other logic | 10.7 | 11.4 | 11.5 | 12.3 | 10.8 | 11.5 |
| SRAMs, their Liberty (clock pins) | 22.4 | 24.0 | 22.4 | 24.0 | 22.4 | 23.9 |
| SRAMs, the specification's 5 mW each | 50.0 | 50.0 | 50.0 | 50.0 | 50.0 | 50.0 |
| Total | 115.1 | 119.5 | 115.9 | 120.4 | 115.6 | 120.1 |
| Limit | 119.2 | 136.0 | 120.1 | 136.7 | 119.8 | 124.4 |

Release 5.1 costs the base 1.0 mW at 75 MHz against release 5.0's 114.1 mW (+0.9%).
The flops take 0.1 mW more (12,907 against 12,868), the clock gates 0.3 mW (1,977
copies on `core_clk` against 1,819; the gate-copy step gives each copy a few nearby
flops, so the count follows the placement), the tree 0.3 mW and other logic 0.3 mW.
Every configuration stays under its limit, the derivative by 4.2 mW at 75 MHz and
4.3 mW at 80 MHz.

<img src="doc/images/mseq_gates.png" alt="Clock gates" width="600">

The base's clock gates, drawn by `make gate-picture` from its routed layout. Every clock
gate copy is a white square and its flops share one colour. Large white squares are the
gates in front of SRAM clock pins. Blue-grey flops run on the ungated clock and grey dots
are other cells. The right panel enlarges the yellow window, with a line from each copy
to each of its flops.

## Targets and results

Figures are sign-off's, from the whole sign-off runs of run 38, with extracted
parasitics and 5% derates, unless a row says otherwise. The project's own checks ran in
the same release run. Both grades judge the same layout of each revision and of the
derivative. The derivative takes revision B's budgets.

| Target | Specification | Base, 75 MHz | Base, 80 MHz | Revision B, 75 MHz | Revision B, 80 MHz | Derivative, 75 MHz | Derivative, 80 MHz | Source |
|---|---|---|---|---|---|---|---|---|
| Setup at ss_100C_1v60 | met, with the grade's and revision's budgets | +1.305 ns | +0.472 ns | +0.607 ns | +0.230 ns | +0.453 ns | +0.076 ns | sign-off |
| Setup margin at 75 MHz, revision B and the derivative | +0.15 ns | | | +0.607 ns | | +0.453 ns | | sign-off goal |
| Hold at ff_n40C_1v95, both modes | met | +0.113 ns | +0.113 ns | +0.113 ns | +0.113 ns | +0.099 ns | +0.099 ns | sign-off |
| Setup and hold in the flow's own timing, ss and ff | no negative end | +0.23 ns setup, +0.16 ns hold, against revision B's 80 MHz budgets, which bind every path tighter | same layout | +0.203 ns setup, +0.057 ns hold, both modes, at 80 MHz | same layout | +0.13 ns setup, +0.18 ns hold, at 80 MHz | same layout | the flow's final reports |
| AXI4 master budget, in and out | 6.0, 5.625, 7.3, 6.844 ns | met | met | met | met | met (7.3 ns) | met (6.844 ns) | sign-off (port budgets) |
| Sample output budget | 5.3, 4.969, 6.7, 6.281 ns | met | met | met | met | met (6.7 ns) | met (6.281 ns) | sign-off (port budgets) |
| Sample input, register port, shift | 5.3 or 4.969 ns; 16 ns; 40% | met | met | met | met | met | met | sign-off (port budgets) |
| Slew and load limits, clock-pin slew at tt under 150 ps | met | met | met | met | met | met | met | sign-off electrical and clocks |
| Core insertion delay at ss (register, spare flop and SRAM clock pins) | 3.5 ns within 0.05 ns | 3.527 ns | same layout | 3.528 ns | same layout | 3.547 ns | same layout | `make check-clock-tree` |
| Sink window at ss | at most 0.6 ns | 0.322 ns | same layout | 0.324 ns | same layout | 0.351 ns | same layout | `make check-clock-tree` |
| Utilization (cells, taps, macros over the notched core) | 46%; the floorplan check passes 42.0 to 46.5% | 46.40% | same layout | base placement | same layout | 46.60% placed, 46.84% final (rectangular core): missed, in `signoff/pending` | same layout | floorplan check |
| Scan | eight chains, every flop in one | 12,907 flops in 8 chains | same | the same chains | same | 12,907 flops in 8 chains | same | floorplan check, scan shift |
| Spare pool | 60 clusters, all free | 60 clusters, 900 cells, none in use | same | the same, in place | same | 60 clusters, 900 cells, none in use | same | `mseq_spares.csv` of `make views` |
| Outline (die area, width, height), pin sides and order | 8,169,600 um2, 2,960 um, 2,760 um | met | met | met, frozen tree and pins | met | 7,296,000 um2, 2,400 um, 3,040 um; met, own pin check | met | sign-off goals and frozen, own pin check |
| Static IR drop per rail, 5 mW per SRAM | 3% | 0.039% | 0.040% | 0.039% | 0.040% | 0.039% | 0.040% | sign-off, fed at the met5 pins |
| Workload power at tt | 119.2, 136.0, 120.1, 136.7 mW at most (base, revision B) | 115.1 mW | 119.5 mW | 115.9 mW | 120.4 mW | 115.6 mW (limit 119.8) | 120.1 mW (limit 124.4) | sign-off (estimate) |
| Disturbance against the base (cells added, removed, resized, moved) | at most 5% | | | 1.58% (470, 117, 140, 63) | same layout |  |  | sign-off goal |
| DRC, LVS, antennas | clean | clean | clean | clean | clean | clean | clean | sign-off |
| Liberty models against flat timing, every port bit, setup and hold, three corners | model never more than 10 ps better | 0 misses | 0 misses | 0 misses | 0 misses | 0 misses | 0 misses | `make check-models` |
| Throughput, input and output | 4.0 samples per cycle each | 4.0 and 4.0 | 4.0 and 4.0 | 4.0 and 4.0 | 4.0 and 4.0 | 4.0 and 4.0 | 4.0 and 4.0 | bench run workload at each grade's period |
| Full rate up to a read latency of | 24 x NUM_TAGS - 1 (647) cycles | 647 cycles | same | same RTL | same | same RTL | same | bench run tag_limit |
| Standard cells | about 35,000 | 34,080 after synthesis | same netlist | same netlist | same | same netlist | same | synthesis at 12.5 ns, NUM_TAGS 27 |
| Gcell edges over the routing reserve, every net routed again | none at the west mouth | 3 edges (3 tracks), 2 in the read band, 0 at its west mouth | same layout | 2 edges (2 tracks), 1 in the read band, 0 at its west mouth | same layout | 7 edges (7 tracks), none in the north band where the AXI data buses enter, none in the read band | same layout | `make congestion` |
| Coverage, lines and branches | 90% | 98.9% and 98.6% | 98.9% and 98.6% | same bench | same bench | same bench | same bench | sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | same bench | same bench | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off |
| Every bench run on the final netlist, four-state and Verilator | pass | 17 of 17 four-state, 15 of 15 in Verilator, states agree to the sample data load | same netlist | 17 of 17 four-state, 15 of 15 in Verilator, states agree to the sample data load | same netlist | 17 of 17 four-state, 15 of 15 in Verilator, states agree to the sample data load | same netlist | `make signoff` |
| Aligner indices below the arrays' size | proved | proved, 11 lines | same RTL | same RTL | same RTL | same RTL | same RTL | `make check-align-index` |

Sign-off counts utilization over the core's bounding box; the floorplan check counts the
notched core, as the plan defines it, and the derivative's rectangular core.

## The next grade

We timed release 3.0's final layouts at 83.3 MHz (12.0 ns), with every `core_clk` budget
at the same share of the cycle as at 75 MHz, at ss with sign-off's parasitics (`make
grade-analysis`, run 33; the tables are in [runs/33_grade_next.md](runs/33_grade_next.md)).
No layout was built for it, the derivative was not timed at it, and the analysis was
not run again on release 5.0's or 5.1's layouts, whose 80 MHz slacks differ (+0.472 ns
base, +0.230 ns revision B on release 5.1's).

| | Base | Revision B |
|---|---|---|
| Failing setup ends at 12.0 ns | none | none |
| Worst setup slack at 12.0 ns | +0.670 ns | +0.054 ns |
| Shortest period that meets setup | 11.331 ns (88.25 MHz); 11.328 ns misses by 1.6 ps | 11.882 ns (84.16 MHz); 11.879 ns misses by 0.7 ps |
| The end that limits it | `u_sched.queue_count` to `u_sched.head_written` | `ddr_rid` to `u_sched.bank_timer` |

The worst 20 paths of each revision at 12.0 ns fall into these classes:

| Class | Paths (base, revision B) | Slack at 12.0 ns | What the path spends | Change it would need |
|---|---|---|---|---|
| `ddr_rid` through the tag release into the bank timers of `u_sched` (revision B) | 0, 20 | +0.054 to +0.337 ns | 6.57 ns outside (55%), 3.72 ns in 21 cells | Placement and sizing of the decomposed cone gain tenths of a ns at most. Past 84 MHz the path has no fix that keeps the requirements. A register stage on the R channel ahead of the tag lookup would name the freed tag in the AR register one edge later, so full rate would hold only to 24 x NUM_TAGS - 2 (646) cycles of read latency. The requirements ask for full rate under 24 x NUM_TAGS cycles, to 647 with 27 tags, so the stage misses a requirement at every tag count (review row R47). 28 tags, within the accepted 16 to 32 and the reorder buffer's 32 slots, would keep full rate to 670 cycles, past today's 647, but short of the 671 that 28 tags are held to. |
| Register to register in `u_sched`, the request queue's count into the head flags | 1, 0 | +0.670 ns | 9.16 ns (76%) in 30 cells | Sizing and placement, which the flow did not need at 12.5 ns; the path limits the base at 11.33 ns. |
| Register to register in the steppers of `u_traj` (delay offset into the burst and ring adders) | 8, 0 | +0.793 to +0.929 ns | 9.2 to 9.5 ns (77 to 79%) in 25 to 28 cells | Sizing and placement. |
| `scan_en` into the scan enables of `u_rob` and `u_sched` flops | 10, 0 | +0.855 to +0.934 ns | 4.80 ns outside (40%), 4.6 to 4.8 ns in the scan enable tree of 14 cells | The tree: the scan enable tree's buffering and placement. The port keeps its 40% at every grade. |
| Register to register in `u_align`, the block decision into the ticket | 1, 0 | +0.872 ns | 9.19 ns (77%) in 22 cells | Sizing and placement. |

The shortest periods were found by bisection: each step writes the revision's 75 MHz
constraints at the trial period with every `core_clk` budget and one-period bound scaled
(`scripts/grade_sdc.py`), times the final DEF with sign-off's ss parasitics
(`scripts/grade_timing.tcl`), and halves the interval between a failing and a passing
period until it is under 5 ps (`scripts/grade_search.py`). The same timing gives
sign-off's worst slack at 12.5 ns to 0.01 ps. Only setup at ss in functional mode moves
with the period; hold, shift mode and the register port do not.


## RTL freeze

The RTL was frozen at commit a407cf1 and changed five times after that. The first change
was for a stated requirement: a read tag freed at its RLAST handshake is named in the AR
register on the same edge, so that full rate holds to 24 x NUM_TAGS - 1 cycles of read
latency (design review rows A2 and C1 to C10). The second fixes the wrap of the 48-bit
burst counts, because bench run burst_wrap failed there (design review row C3). The
third gates the clocks of the register groups and of every SRAM port, because release
1.3's power report put 32.4 mW in 10,179 flops on an ungated clock, 17.3 mW in the clock
tree and 38.9 mW in the SRAMs' clock pins, selected or not (review row R24, run 27). Its
gates take their enable from the registers' own load conditions, so no register loads on
another cycle; `make equiv-rtl13` proved that RTL equal to release 1.3's (run 30). The
fourth change, in release 5.0, mends eight defects that a self-checking run against the
interface specification found at the ports (run 36), each with a bench test. It changes
the function of six units, so `make equiv-rtl13` now proves only the other six against
release 1.3's RTL, and the six against their own synthesis. The fifth change, in
release 5.1, mends two more defects found the same way (run 38), in the aligner and the
scheduler, which were among those six. Sign-off's equiv and rtl checks and the
project's own equivalence prove the netlists against the present RTL.
The outline that 46% gives is the one in use: a 2,960 x
2,760 um die with a 1,000 x 800 um notch at the northeast corner, whose inner corner is
at (1,960, 1,960) um, and a core 10 um inside every edge. The specification's limits
carry it as goals on die area, width and height.

Releases 3.0 and 4.0 changed no RTL. The 80 MHz grade closed by synthesis, placement and
repair at 12.5 ns alone (run 32), and the derivative by its floorplan (run 34). Release
5.0's RTL closed both grades on all three layouts with the same flow, after two fixes to
its stages: the antenna stage's further rounds of diodes (run 36) and a root buffer at
the clock pin where the tree step added none (run 37). Release 5.1's RTL closed them
after two more: the root delay stage takes a root buffer out where the routed tree
overshoots, and revision B's decomposition pads its added cells (run 38).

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
  1.3's, unit by unit with every register paired (`make equiv-rtl13`, run 30), for the
  six units that the mends of release 5.0 left unchanged.
- The eight defects that a self-checking run against the specification found at the
  ports, each mended where its cause lay and each with a bench test that fails on
  release 2.1's RTL at both periods in both simulators and passes on the mended RTL
  (run 36). Each block is checked against the lap and burst that the output side
  computes for its beat.
- The two defects of release 5.0 found the same way (another burst's block served after
  a stretch of late beats, and a passed request read when the request after it was
  dropped), each mended at its cause and each with a bench test that fails on release
  5.0's RTL at both periods in both simulators and passes on the mended RTL (run 38).
  A discard bound on every AR now checks the four-cycle rule in every bench run.
- Each hold arm of a gated register group that `make check-gated-branches` lists is
  proved unreachable (review row R34).
- A long hold of the last beats while a read waits: run held_responses holds back the
  last beat of every burst for 600 cycles at the tag limit and checks each WLAST against
  the write bound grown by the wait on its bank (row C9, R37).
- The check that a read named by an RLAST was due is reached, and
  `tests/cases/ar_read_not_due.patch` fails it in CI (rows R5, R8, R35).
- A reset pulse between two clock edges in test mode, checked at every output and
  register read-back; it catches the lost reset of `u_regs.seg_readback` (row R36). The
  SRAM read port's chip select stuck selected is proved equivalent outside scan (row
  R38).
- Every bench run on both revisions' final netlists in the four-state simulator, and
  every run of `GATE_RUNS` in Verilator with the two simulators' states compared (rows
  R39 and R43).
- Both revisions at 80 MHz as well as 75 MHz, on one layout each, with the grade's
  budgets, and the next grade analysed on the final layouts (runs 32 and 33).
- The aligner's entry indices proved below the arrays' size whenever a write takes place
  or a read's value is stored (`make check-align-index`, row R42).
- Core clock tree at 3.527 ns mean insertion and a 0.322 ns window at ss, over register,
  spare flop and SRAM clock pins, with the 1,977 gate copies given apart and every
  register clock pin under 150 ps of slew at tt; the derivative's at 3.547 ns and 0.351
  ns (run 38).
- The root delay stage reads the routed mean as the tree check does, by running the
  check, and aims at 3.5 ns on every layout: it resizes the last two root buffers, adds
  one, adds one at the clock pin where the tree step added none, or takes the last one
  out where the routed tree overshoots. The stage and the check agree on the base (3.527
  ns, one of three root buffers taken out) and the derivative (3.547 ns) (review row
  R46, run 38).
- The rectangular derivative at both grades: its own floorplan, pins and macro
  placement from the data flow, reviewed before placement (rows D1 to D5), closed at
  placement and global route (rows D6 and D7, run 34), with the project's own checks,
  all but its utilization since release 5.0 (under Open), and SIGNOFF PASS at both
  grades, lock and record included (runs 35, 37 and 38), and the whole `--release` runs
  on release 4.0's layout (run 35).
- The read band's west mouth: no gcell edge over the routing reserve there in either
  revision, routed again from scratch (review row R23, run 38). Revision B's
  decomposition pads the cells it adds, without which it left 12 edges there on release
  5.1's base.
- A pool of 60 spare clusters in both revisions (900 cells), placed with the design,
  reset, clocked by the core tree and in the scan chains, listed with the views, all
  free.
- Every layout from a clean checkout beside the locked copies, by the recipe of `make
  signoff` run step by step, with the project's own checks on each and the six
  sign-off runs (run 38; the steps, the two flow fixes and the steps repeated after them
  are listed in the run record).
- Revision B as a scripted ECO on the base's routed database, made again on release
  5.1's base by the same scripts: pins moved in order to the south edge's east half, the
  R channel's cone decomposed on the tag release (50 bank timer bits), setup repaired on
  extracted wires, clock tree unchanged and logic proved equal.
- The Liberty models of both revisions agree with flat timing at every port bit and
  corner within 10 ps at both grades, used with the model constraints that the views
  ship.
- Hand-off views of both revisions and the derivative (`make views`), with a LEF
  abstract that leaves the notch free and plain SDC for each mode and grade.
- The gate-level workload in Verilator: it failed on two of the kit's cell models, not
  on the design, and passes with the project's replacements (review row R22).
- The project's own checks: floorplan and utilization, clock tree at every corner and
  mode, notch pins, revision B's pins, the derivative's pins, scan shift through all
  eight chains, four-state
  reset check, equivalence of the placed and final netlists of both revisions with the
  RTL (registers paired, unused spares proved constant), every bench run at gate level
  in the four-state simulator and workload in Verilator, the hand-off constraints read
  back alone. Each is seen to fail on a bad input.

Open:

- The derivative misses the 46% utilization target since release 5.0's RTL: 46.60% at
  placement and 46.84% final, over the floorplan check's ceiling of 46.5%. Release 5.0's
  mends added about 0.07 mm2 of cells, mostly the segment FIFO's sixteen records that a
  READ_LEAD of 4,095 beats needs (release 5.1's add 39 flops), and the 2,400 x 3,040 um outline that the specification fixes for
  the derivative stays inside the band only up to about 0.606 mm2 of cells; the
  present content would need a die of about 3,060 um. The miss stands in
  `signoff/pending`, and the floorplan check prints it as OPEN (it fails if the listed
  check passes). The derivative is therefore not signed off on this target. The base
  gives 46.40%.

- Sign-off's frozen logic item admits only sizes, buffers, inverter pairs, cloned gates
  and pin swaps. Revision B lists the bank timer bits behind its decomposition under
  its frozen exceptions (`u_sched.bank_timer*`, 50 bits on release 5.1's base); their
  next state is proved by sign-off's equiv and rtl checks and by `make equiv-revb`, not by
  the frozen check (review row R6). The set follows the timing of each base, so the exceptions follow the ECO's
  `decompose_registers.txt`, and an exception that matches no change fails.
- Revision B's worst ends are still the R channel's. The tag busy bits keep their cone,
  because the R channel reaches them around the tag release too.
- Sign-off's structure check does not list the spare cells as constant outputs or
  unread inputs, so the configurations name none under `[[allow]]`.
- Two mutants survive sign-off's draw. `u_align.capture_valid` never reset (mutant 29)
  writes a stray row into an aligner entry in the cycle after a core reset asserts, and
  a search run found that row at `m_axis_tdata` one cycle while `m_axis_tvalid` was
  low, with no valid beat, status bit or register read different (run 30; that search
  run was built outside the repository and is not kept). The specification leaves the
  data undefined then, so no check drawn from it can catch the mutant, and no proof that
  no port shows it exists. It stays a listed miss: `make sim-bench-cases` fails on
  `tests/cases/capture_valid_no_reset.patch`, and CI runs the other cases (review row
  R36). The output side's low mark made valid on a beat that is not running (mutant 6)
  changes no port: that stepper's first beat after any reset never runs, and until its
  first application the low mark is 0, where the window and the discard read the same
  either way. A bounded induction over the stepper and the scheduler, run outside the
  repository under those conditions, found no difference; that the trajectory unit
  meets them rests on reasoning (run 36).
- Branch coverage leaves seven branches. `rtl/mseq_sched.sv:335` and
  `rtl/mseq_stepper.sv:94` are proved unreachable but can't be left out, because
  sign-off matches an exclusion by the line's text and the same text stands on a covered
  line. `rtl/mseq_traj.sv:110` needs a burst count past 2^47, which only burst_wrap
  reaches by presetting the counts, outside sign-off's runs. `rtl/mseq_traj.sv:568` and
  `rtl/mseq_stepper.sv:190` need a FIFO record or a falling delay at one ring or more,
  and `rtl/mseq_stepper.sv:174` a delay that wraps the 24-bit burst field, all above
  the maximum delay, and `rtl/mseq_stepper.sv:414` a gap without positions across more
  than 16 applications (4,352 beats or more); no run makes these. Sign-off's runs reach
  98.9% of the lines and 98.6% of the branches.
- held_responses, which reaches the AR-wait check and holds the last beats back, runs
  outside design.json, which allows twelve runs, so sign-off's mutant and coverage
  checks don't use it; CI runs it with its bad design cases, and `make signoff` on both
  final netlists.
- The six units that the mends of release 5.0 changed (top, traj, stepper, sched, rob,
  align) are proved against their own synthesis only: their function differs from
  release 1.3's, and an ungated golden side of them does not exist, because the
  segment FIFO's records, for one, load only through their clock gates. The bench and
  sign-off's equivalence checks of the netlists stand for them.
- The proof of release 1.3's RTL is split by unit, because a single job on the whole
  design did not decide, and both releases are read with a read past the end of an
  array given 0 (row R41). `make check-align-index` proves that no such read is stored
  or written, but right after power-up, before the first descriptor, the aligner's select
  stage does read past the end on its power-up contents; no register takes those values
  (row R42). The SRAMs are proved as a cycle model that holds read data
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
- The derivative's layout, with every net routed again from scratch (`make
  congestion`), has 7 gcell edges over the routing reserve (7 tracks), none in the north
  band where both AXI data buses enter and none in the read band, one track each. The
  layout as routed passes sign-off's routing, DRC and LVS checks, and the
  specification's target for the derivative names only the AXI bands, so no further
  layout was built for them.
- The four-state reset check runs on the synthesized netlist, which the derivative
  shares with the revisions; the derivative's final netlist runs every bench run in the
  four-state simulator and Verilator.
- The stepped delay's ring index is kept for every delay, but a delay stepped down past
  0 bursts takes the ring index of burst -1 rather than of 2^24 - 1, and a gap that such
  a wrap opens is not marked for the discard. Both need a negative delay, which the
  specification does not allow.
- The root delay stage now reads the mean by running the tree check in an open timer on
  a DEF of its session, which doubles the routing stage's time (about 1.2 min more). The
  cause of the router's extraction offset on the clock nets is measured, not removed.
  Its finest step is a pair of buffer sizes, and the base lands 0.027 ns above 3.5 ns,
  the derivative, without root buffers, 0.047 ns above, both inside the check's 0.05 ns.
- `signoff run --release` was not run on release 5.1's layouts; its sign-off runs are
  the whole runs of the release run (run 38).
- Sign-off's timing reports keep five paths of each path group, so the committed
  excerpts add the worst ten setup ends timed again from sign-off's parasitics by the
  project's script (row R44).

## Use

The test command, which CI runs:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the bench at 12.5
ns, the bench's runs through the wraps of the timeline and of the burst counts and with
held responses, the unit proofs (every unit against its synthesis, and the six that
the mends left unchanged against release 1.3's RTL), the proofs of the gated hold arms
and of the aligner's entry indices, synthesis and the placements of the base
and the derivative side by side, the floorplan check of each and the derivative's pin
check, equivalence of the base's placed netlist with the RTL, the scan shift and reset
checks, sign-off's early check on each placed design, side by side, the bad design cases that the bench catches, and the bad cases of the
project's own checks.

`make signoff` builds every layout from an empty build folder (`make final`, `make
rect-final`, `make revb`), writes the hand-off views, runs the project's own checks on
each final layout (`make check-revb` and `make check-rect` among them) and then the
whole sign-off of each layout at each grade, two configurations at a time. `make grade-analysis` times each final layout at the next grade and bisects for
its shortest period, and `make signoff-excerpts` writes the worst paths of each sign-off
run; both read a finished `make signoff`. `make views` writes the hand-off views of
every layout to `build/views/base`, `build/views/revb` and `build/views/rect` (GDS, LEF, a Liberty model and
SPEF for each corner with the constraints to use it with at each grade, netlist, plain
SDC for each mode and grade, the list of spare cells), and `make check-models` holds
each model to flat timing at both grades.
`make power-breakdown POWER_RUN=build/signoff/mseq` sums sign-off's power table by unit
and class, lists the clock gates and the flops behind them, and estimates the savings of
further gating from the enable census that `make enable-census` takes in the workload
run; `make sim-gate-duty` counts each gate's enable there. `make congestion` routes each
final layout again from scratch. `make picture`, `make gate-picture`, `make
rect-picture` and `make cone-picture` draw the base, its clock gates, the derivative and
revision B's R-channel cone. `make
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

`make signoff` runs all of them on each final netlist, both revisions' and the
derivative's, in both simulators, with the state comparison.

## Tools

The project needs the installed sign-off command (`signoff`), which judges the design;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the tools named in [tools/README.rst](tools/README.rst), with the
OpenROAD flow scripts, OpenROAD, Verilator, Rumur, KLayout and the sky130 PDK.
