22: release 1.1, one make signoff of both revisions and the release runs
=========================================================================

A clean clone of commit eed63a3, with an empty build folder under ``/var/cache``,
ran ``make signoff`` once (15 cores, the layout at its default of 6 threads and
sign-off at 12 jobs). The one ``make signoff`` built the base, revision B and the views
of both. It then ran the project's own checks on both, the model check with its broken
case, and the whole sign-off of each configuration. After it, ``signoff run --release``
ran on each configuration, on the same layouts and build folder, with 4 jobs each.
``make signoff`` took 1 h 28 min. The release run of revision B (36 min) ran beside the
base's sign-off in ``make signoff``, and the base's (31 min) beside revision B's.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mseq-revb: 31 passed; not applicable: rebuilt, levels, faults

   signoff run --release:
   SIGNOFF PASS mseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mseq-revb: 31 passed; not applicable: rebuilt, levels, faults

The lock check compared the limits, the testbench and the reference model with the
specification's lock (3 of 3 items for the base configuration) and passed. Both record
checks passed: the base against release 1.0's figures, and revision B against those
renewed in commit eed63a3 from the layout of run 21, which this run rebuilt cell for
cell.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at ss, func (ns)
     - +1.262
     - +0.253 (``ddr_rid[0]`` to ``u_sched.bank_timer[4][5]``)
   * - Hold at ff (ns)
     - +0.119
     - +0.119
   * - Setup, flow's final report, ss and ff, both modes (ns)
     - not read
     - +0.177
   * - Power on the workload (mW)
     - 160.3
     - 161.2
   * - Cell area (um2)
     - 598,271
     - 601,626
   * - Wire length (m)
     - 3.283
     - 3.455
   * - Utilization, sign-off (bounding box)
     - 41.42%
     - 41.46%
   * - Cells added, removed, resized, moved
     -
     - 463, 98, 159, 87 (1.532%)
   * - Core clock at ss, mean insertion and window (ns)
     - 3.473, 0.262
     - 3.474, 0.248
   * - Liberty models against flat timing
     - 0 misses at 3 corners
     - 0 misses at 3 corners

The base's figures equal release 1.0's (run 18): its scripts did not change.

Own checks in the same make signoff
-----------------------------------

- Floorplan, clock tree at every corner and mode, notch pins with the abstract and pin
  access, the hand-off constraints' read-back and its bad case: pass.
- ``check-models`` for both revisions at every corner: pass, 0 misses. Its broken case
  failed with exactly the three expected lines (``m_axis_tvalid`` 411.8 ps better,
  ``s_axis_tdata[5]`` without a path in setup and hold).
- Equivalence of the base's final netlist with the RTL, the scan shift of all eight
  chains (11,415 flops) and the four-state reset check: pass.
- ``check-revb``: the pin check and its bad case, the clock tree check, both equivalence
  jobs on revision B's netlist and the scan shift: pass.

CI (``.ci/run`` from a clean clone of eed63a3, empty HOME) passed in 9 min 55 s, at a
low priority beside this run.
