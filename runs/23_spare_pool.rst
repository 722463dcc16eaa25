23: spare pool in both revisions
================================

Both revisions were rebuilt with the pool of spare cells of the design plan (section
Spare cells), from the base's global placement on, in a build folder under
``/var/cache`` that kept synthesis and the floorplan of run 22. The base took 3 min from
placement to GDS and revision B's ECO 2 min (15 cores, the layout at 6 threads). The
sign-off runs below read those layouts. The scripts that built them are those of
commit c622b9c.

Pool
----

``flow/spares.tcl`` placed 60 clusters and 900 cells after global placement, 9,159 um2
in all. The floorplan check read the placed design:

.. code-block:: text

   PASS  utilization            45.89% (target 46%, pass 42.0 to 46.5): cells 0.592, taps 0.075, macros 2.658, notched core 7.246 mm2
   PASS  scan_flops             11535 flops, 0 without scan
   PASS  scan_chains            11535 of 11535 flops in 8 chains

The clock tree script counts the 120 spare flops among the sinks (11,456 ``core_clk``
flops at every corner and mode), and the scan shift simulation passes 11,535 flops in
eight chains of up to 1,644 in both revisions. In revision B every spare cell stands
where it stood in the base and is free (``mseq_spares.csv``). Sign-off's structure
check lists no spare cell as a constant output or an unread input, so the configurations
name none under ``[[allow]]``; a name that matches nothing would fail there.

Two of the project's own checks changed with the pool:

- The equivalence job of the final netlist refused to pair the spare flops, which have
  no partner (``registers without partner: candidate spare_align_00_flop0 ...``). Its
  rule for spare registers needs every register to have a reset. The job now matches
  registers freely and compares them once settled, and passes on both revisions. Its
  bad case still fails, on the differing points (review row R12).
- The base's ss model read the hold of ``ddr_rdata[9]`` and ``[22]`` 14.5 and 12.9 ps
  better than flat timing. The model had been timed on the database with its 140
  antenna diodes, which the flat timing of the views' netlist leaves out. It is now
  timed without them, and both revisions pass at every corner (review row R13).

Revision B
----------

On the new base the decomposition found 54 register inputs behind the tag release, two
more than release 1.1 (``u_rob.tag_available`` and ``u_rob.tag_next[4]``). Sign-off's
frozen logic item failed on exactly those two. The step now keeps to the registers that
release 1.1 decomposed (52 inputs), and frozen passes 7 of 7 with release 1.1's
exceptions (review row R9).

.. code-block:: text

   [INFO FLW-0959] 54 of them depend on the R channel only through the late net
   [INFO FLW-0964] 52 of them are registers that may be decomposed
   worst setup 0.202 ns, worst hold 0.017 ns, both modes

Sign-off's worst ends at ss:

.. code-block:: text

   0.1952 ddr_rid[1] u_rob.tag_busy[16]$_DFFE_PP0P_
   0.2558 ddr_rid[1] u_rob.tag_busy[0]$_DFFE_PP0P_
   0.2582 ddr_rid[1] u_sched.bank_timer[6][5]$_DFFE_PP0P_

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.1
     - Base, pool
     - Revision B, release 1.1
     - Revision B, pool
   * - Setup at ss, func (ns)
     - +1.262
     - +1.419
     - +0.253
     - +0.195
   * - Setup, flow's final report, ss and ff, both modes (ns)
     - not read
     - +1.39 (ss)
     - +0.177
     - +0.202
   * - Hold at ff (ns)
     - +0.119
     - +0.113
     - +0.119
     - +0.111
   * - Core clock at ss, mean insertion and window (ns)
     - 3.473, 0.262
     - 3.520, 0.358
     - 3.474, 0.248
     - 3.520, 0.356
   * - Utilization, floorplan check
     - 45.76%
     - 45.89%
     - base placement
     - base placement
   * - Cell area (um2)
     - 598,271
     - 605,105
     - 601,626
     - 608,470
   * - Power on the workload (mW)
     - 160.3
     - 160.0
     - 161.2
     - 160.8
   * - Cells added, removed, resized, moved
     -
     -
     - 463, 98, 159, 87 (1.532%)
     - 462, 95, 164, 81 (1.49%)
   * - Liberty models against flat timing
     - 0 misses
     - 0 misses
     - 0 misses
     - 0 misses

The window grew from 0.262 to 0.358 ns with the new tree, well inside 0.6 ns.

Global routing before and after the pool
----------------------------------------

Every net of each final layout was routed again globally with the flow's layer reserve
(``flow/congestion.tcl``), before the pool on run 22's layouts and after it on these.
The read band is x 1,250 to 2,250 um and y 850 to 1,250 um; its west mouth is x 1,250 to
1,450 um.

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over the reserve
     - Tracks over
     - West mouth, edges (tracks)
     - Rest of the band
     - Elsewhere
   * - Base, release 1.1
     - 28
     - 33
     - 11 (14)
     - 13
     - 4
   * - Base, pool
     - 28
     - 35
     - 12 (13)
     - 15
     - 1
   * - Revision B, release 1.1
     - 3
     - 3
     - 0
     - 3
     - 0
   * - Revision B, pool
     - 12
     - 12
     - 7 (7)
     - 3
     - 2

The flow's own global routing of the base ends 34 edges over the reserve, against 35
in run 22. At the base's west mouth the count rose by one edge and fell by one track.
In revision B it rose from 0 to 7 edges of one track each. No spare net and no net of the
decomposition is among the nets that cross those edges. The clusters nearest the mouth
(``spare_rob_01`` and ``spare_align_00``) stand 70 to 80 um from the edges over the
reserve, and their nets are short. The rise follows the new placement of the design's own
cells around the mouth, which a fresh global route reads differently from run to run.
We list it as open rather than claim it closed. Detailed routing of both revisions ends
with no violation, and sign-off's routing and DRC checks pass.

Sign-off
--------

The whole of ``signoff run`` on the base, with 6 jobs, then both configurations again
with ``--record``:

.. code-block:: text

   SIGNOFF PASS mseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mseq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mseq-revb: 30 passed; not applicable: rebuilt, levels, faults, record

The record check of the base passed against run 22's figures, within 2%. The figures of
both configurations were recorded all the same, because the pool moves cell area, wire
length, setup slack and revision B's disturbance (1.532% to 1.4925%), and release 1.2
must be judged against its own layouts. A whole run of revision B without ``--record``
was stopped in its DRC step once the recording run had passed.

Not run here: the clean-checkout ``make signoff`` and the release runs, which run 24
records.
