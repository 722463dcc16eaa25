34: the rectangular derivative's floorplan
=========================================

The derivative, ``mseq_rect``, lays release 3.0's netlist (synthesis at 12.5 ns, 30,165
cells) out anew on a 2,400 x 3,040 um rectangle, with the AXI4 master on the north edge
and revision B's budgets. The plan's section Rectangular derivative gives the floorplan
that this run arrived at. Every layout below was built from synthesis's netlist by the
flow at ``NUM_CORES=6``, timed against revision B's 80 MHz budgets from placement on,
and judged at placement and global route before detailed routing.

Review before placement
-----------------------

The plan's section was reviewed from the requirements and the section alone. The review
found two faults (rows D4 and D5): ``core_clk`` at x = 1,170 um stood under the middle
macro column, so its trunk could not climb straight up, and the north edge's pin order
did not put W lane 1 or R lanes 0 and 2 where the text said. We moved TT1 east so that
the channel between the west and middle columns runs clear from the south edge to the
north channel, put ``core_clk`` and ``scan_en`` under it, and put lane 1 after AW and B.

One trial placement of the floorplan as first written ran before the review's findings
came back. We did not use it for any decision, and it is not in the table below.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement, worst setup (ideal clock)
     - Tree alone, after root buffers (ss, estimates)
     - Setup after the tree's repair
     - Global route, edges over the reserve (first, after repair)
     - Routed
   * - A: review fixes, WS3 in the west column's bottom row
     - -1.416 ns, ``ddr_rid`` to ``u_sched.bank_timer``
     - 2.926, 3.254 ns (2 root buffers)
     - +0.12 ns
     - 930, 859 (max 3 H, 4 V)
     - 0 DRC, mean insertion 3.677 ns, setup +0.21 ns
   * - B: WS3 in the east column's top row, tree target 3.02 ns
     - -1.514 ns, the same path
     - 2.906, 3.050 ns (1 root buffer)
     - +0.02 ns
     - 40, 21 (max 2 H, 3 V)
     - 0 DRC, mean insertion 3.494 ns, setup +0.40 ns

Layout A placed its scan enable tree with one net of 71 loads, and the placement stage's
guard (at most 64) stopped it. The derivative's repair now works to a fanout limit of 64
on every net (row D7); the largest net of the tree then drove 49 loads, and 45 in layout
B. The base keeps its settings.

Layout A's overflow lay around the channel between WS3 and ROB2 and under row 3 (x 600
to 1,000 um, y 600 to 1,200 um), 700 of its 859 edges. The placement picture showed why:
the read band's logic and the cells below row 3 (register port, steppers, scheduler and
output registers) met only through the two 96 um channels of a row of three macros. In
layout B WS3 stands in the east column's top row, reading straight into the north
channel, and the west column's bottom row is free, so the read band opens west and
south across a whole column (row D6). Its remaining edges are one or two tracks over,
west of ROB2 (the scheduler's bank timers and the reorder buffer's slot flags) and at
the channel between ROB2 and ROB3 where it meets the read band.

.. image:: images/34_rect_placed.png
   :width: 480

Layout B, placed (``make rect-picture``). The logic gathers in the read band, in the
free bottom row of the west column and around the compressor beside the ``s_axis_``
pins; the band under the top row is sparse.

Insertion delay
---------------

On layout A the root delay stage found 3.70 ns on the routed wires, with its two root
buffers at their smallest sizes already. Routing and the repair of the routed tree added
0.45 ns to the mean here, against 0.13 ns on the base (the window repair took 0.447 ns
of routed skew down to 0.233 ns), so the tree step's target of 3.22 ns left nothing to
trim. The tree step's target is now a setting, 3.02 ns on the derivative (its tree alone
is 2.91 ns), and the base keeps 3.22 ns. On layout B the root stage read 3.277 ns after
routing, resized its one root buffer and read 3.494 ns. The stage now takes its reading
from the tree check (row R46), and ``make check-rect-clock-tree`` reads the same 3.494 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion (func and shift)
     - Window
   * - ss_100C_1v60
     - 3.494 ns
     - 0.443 ns (3.330 to 3.773)
   * - tt_025C_1v80
     - 1.918 ns
     - 0.266 ns
   * - ff_n40C_1v95
     - 1.272 ns
     - 0.170 ns (1.204 to 1.374)

Result
------

Layout B is the derivative's layout. ``make congestion`` routed every net again from
scratch: 36 edges over the reserve (43 tracks), none in the north band where both AXI
data buses enter, 4 in the read band and 1 at its west mouth. A first full sign-off of
``signoff/mseq_rect.toml`` on it passed every check but the record, which had no row
yet: setup at ss +0.730 ns, hold at ff +0.088 ns, power 114.17 mW, utilization 45.7%.
Both configurations were then run again on the same layout with ``--record`` (8 jobs
each, side by side), which wrote their rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at ss
     - Hold at ff
     - Power at tt
     - IR drop
   * - ``signoff/mseq_rect.toml``
     - SIGNOFF PASS, 29 checks
     - +0.730 ns
     - +0.088 ns
     - 114.17 mW
     - 0.039%
   * - ``signoff/mseq_rect_80.toml``
     - SIGNOFF PASS, 29 checks
     - +0.353 ns
     - +0.088 ns
     - 118.56 mW
     - 0.040%

The views and ``make check-models`` at both grades, ``make check-rect`` (pins, floorplan
of the final DEF, tree, equivalence of the placed and final netlists, scan shift) and
the gate-level runs in Verilator with the state comparison passed on this layout
before the release run. Its final DEF has md5 704e8497d9e8f51f84715a92e45741d3.
