25: the burst-count wrap fix in metal on release 1.2's layouts
==============================================================

Release 1.2's commit (8d4e21d) was unpacked into ``build/start/`` and its ``make final
revb`` ran there at its default of 6 threads, in 5 min for both revisions. Both final
DEFs equal run 24's from the DIEAREA line on, and ``flow/start_layouts.sha256`` now
holds their checksums. A copy with one cell flipped fails the check.

The RTL took the fix (review row C3), and its synthesis gave 39,303 cells and 11,416
registers, ``u_traj.counts_high`` the one new register. The fix was then wired into each
start DEF from the table ``flow/burst_wrap_eco.csv`` (``make eco-base``, ``make
eco-revb``, about a minute each).

How the wiring was held
-----------------------

The router keeps the wires it finds but moves them to make way, so the session reads the
start DEF, turns every other signal net into a special net with its shapes as special
wiring, and routes only the fix's nets. The DEF writer could not give some patches of
odd width in both directions a centre line (ODB-0465 on ``ddr_wdata[34]``); each is
held as two overlapping boxes. Shrinking them by a grid step instead left 4,975 false
markers, and growing them by one unit put them off grid.

The router routes anew a net with wire above its top layer. With met1 and met2 as the
top, ``request_burst[47]`` and ``write_completed[47]``, which have wire on met3 and
met4, were routed anew and their old met3 and met4 went; with met4 as the top, the new
nets used met3 and met4 freely (9 changed layers). So ``write_completed[47]`` is taken
through its inverter's output, which has wire on met1 and met2 only, and
``request_burst[47]`` keeps its wire and gets its branch in a first pass with every layer
open but met3 and met4 obstructed over the branch's reach (10 um round the line from the
new pin to the net's nearest met1 or met2 shape). The rest is then routed on met1 and
met2 with that branch held.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flag's cluster
     - Layers changed (splice)
   * - Top met1-met3, every fix net routed anew
     - ``spare_sched_10``
     - li1 mcon met1 via met2 via2 met3 via3 met4
   * - Top met4, nets that gain a pin keep their wire
     - ``spare_sched_10``
     - li1 mcon met1 via met2 via2 met3 via3 met4
   * - Two passes, no reach closed
     - ``spare_sched_02``
     - li1 mcon met1 via met2 via2 met3
   * - Two passes, reach closed above met2
     - ``spare_sched_02``
     - li1 mcon met1 via met2
   * - The same, flag beside ``request_valid``, reach of 10, 30 and 50 um
     - ``spare_sched_10``
     - li1 mcon met1 via met2 via2 met3 via3 met4

With the flag beside ``request_valid``, the 280 um branch of ``request_burst[47]`` left
the closed reach and joined the net's met4 wire just north of it, so the flag stays
beside ``request_burst[47]`` in ``spare_sched_02``. The li1 that the splice lists is the
square of each new mcon contact, inside its cell's li1 pin.

Slew
----

Sign-off's electrical check on the first complete fix failed:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 6 pins over; worst spare_sched_02_aoi0/A1 0.9366 ns (at most 0.75)

``request_valid`` is driven by an ``sdfrtp_1`` and had gained a 266 um branch. The flow's
own report also read 0.78 to 0.82 ns on the flag's 944 um net at the buffer's output and
the two muxes. Two spare buffers mend both: ``spare_sched_10_buf0`` beside
``request_valid`` drives the branch, and ``spare_sched_07_buf0`` drives the flag's far
half to the output stepper. The finish stage now fails on any slew or load over its
limit. After the change it counts none, and sign-off's electrical check passes 19 of 19
on both revisions.

Result
------

.. code-block:: text

   nets whose wiring changed: 24
   other nets: 53880, wiring unchanged, 1582 clock nets among them
   router markers in eco_route_b_drc.rpt: 398, each between a held net and an obstruction
   router markers in eco_route_a_drc.rpt: 923, each between a held net and an obstruction
   keepout west_mouth:1280,880,1440,1190: no wire of the fix
   keepout notch_corner:1750,1750,1960,1960: no wire of the fix
   layers changed: li1 mcon met1 via met2

Revision B reads the same with 54,243 other nets. The 398 markers of the last pass are the
notch pins' contacts, as in every routed layout of the block; the 923 of the first pass
are held nets against the branch's closed reach. ``make check-masks`` compares each
fixed GDS with its start in windows round the 24 nets, cells included:

.. code-block:: text

   mask layers changed: mcon met1 via met2
   masks: 4
   PASS only allowed layers changed

Its case, which allows only mcon, met1 and via, fails on met2.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Revision B
   * - Sign-off frozen against release 1.2 (8 items), equiv, antenna, electrical, slack
     - pass
     - pass
   * - Sign-off setup at ss / hold at ff
     - +0.772 / +0.113 ns
     - +0.195 / +0.111 ns
   * - Flow's setup / hold, both modes, ss and ff
     - +0.405 / +0.017 ns
     - +0.202 / +0.017 ns
   * - Antenna check of the finish
     - 0
     - 0
   * - Spares marked used in ``mseq_spares.csv``
     - exactly the table's 10
     - exactly the table's 10
   * - ``make check-models``, three corners
     - 0 misses
     - 0 misses
   * - Equivalence, three jobs, registers paired by name
     - EQUIVALENT
     - EQUIVALENT
   * - burst_wrap and workload at gate level
     - BENCH PASS
     - BENCH PASS

The base's worst path in the flow is now the scheduler's fixed compare into
``u_sched.head_written`` (+0.405 ns), through the next head burst, the XOR and the mux's
select; release 1.2's was +1.25 ns in the same report. Sign-off reads that end at +0.772
ns. Revision B's worst stays its own R-channel path.

``make equiv-start-case`` compares release 1.2's netlists with the fixed RTL's, with the
flag paired to ``spare_sched_02_flop0``; both fail at exactly the four points of
``tests/cases/equiv_start_fix.expected``. ``make sim-gate-wrap-miss`` on release 1.2's
netlists ends in BENCH FAIL with exactly the RTL's 30 errors.

Congestion
----------

Every net routed again globally with the flow's reserve (``make congestion-fix``), each
layout read from its DEF with its detailed wires taken out. Reading a flow database
without taking them out gave 28 edges for the start base, as in run 23, but a database
from a DEF kept its wires as routes and wrote no report.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over the reserve
     - Tracks over
     - West mouth, edges (tracks)
     - Fix nets on those edges
   * - Base, release 1.2
     - 27
     - 31
     - 11 (13)
     - 
   * - Base, fixed
     - 35
     - 41
     - 14 (17)
     - none of 24
   * - Revision B, release 1.2
     - 31
     - 36
     - 16 (19)
     - 
   * - Revision B, fixed
     - 35
     - 43
     - 17 (22)
     - none of 24

These are the final layouts, measured at 2 threads here and at 6 in run 26 with the same
counts. The fix's first complete version, with 20 nets and no buffers, read 30 (16) and
29 (15).

No wire of the fix enters the mouth, and no fix net crosses an edge over the reserve
anywhere. The counts move because global routing negotiates over the whole die, and 24
changed nets west of the mouth change the order of its rip-up. The detailed wiring at the
mouth is release 1.2's, line for line. We leave the hot spot listed as open (review row
R16).

Not run
-------

The whole sign-off of this layout and the release runs are run 26. Verilator was not used
at gate level (tools/README.rst gives the reason).
