26: release 1.3, one make signoff of both fixed revisions and the release runs
==============================================================================

A clean clone of commit fe56ec2, with an empty build folder under ``/var/cache``, ran
``make signoff`` once (15 cores, the layout at 6 threads and sign-off at 12 jobs). It
unpacked release 1.2's commit and built both of its layouts (checksums pass, the flipped
case fails), synthesized the present RTL, wired the fix into both revisions, wrote the
views and ran the project's own checks on both, then the whole sign-off of each
configuration, one after the other. It took 1 h 25 min. The final DEFs of both revisions
are identical to run 25's.

The clone stood in a folder without the locked copies beside it, so sign-off's lock check
had nothing to compare in ``make signoff`` and read N/A. It was then moved next to them,
and ``signoff run --release`` ran on each configuration from there, on the same build
folder and layouts, where the lock check passed.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mseq: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS mseq-revb: 30 passed; not applicable: lock, rebuilt, levels, faults

   signoff run --release:
   SIGNOFF PASS mseq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mseq-revb: 31 passed; not applicable: rebuilt, levels, faults

Frozen passes 8 of 8 items on both (base layers, clock tree, ports, pins, pin order,
outline, via4, met5) with 0 cells added, removed, resized or moved and 24 nets rerouted.
Both record checks pass against the figures recorded in run 25.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at ss / hold at ff (sign-off)
     - +0.772 / +0.113 ns
     - +0.195 / +0.111 ns
   * - Power on the workload, tt
     - 160.0 mW
     - 160.8 mW
   * - IR drop
     - 0.82 mV (0.046%)
     - 0.82 mV (0.046%)
   * - Coverage, lines and branches
     - 99.5%, 99.4%
     - the same
   * - Mutants, all and control
     - 96.7%, 95.0%
     - the same

Own checks in the same make signoff
-----------------------------------

- Start layouts against ``flow/start_layouts.sha256``: pass; the flipped case fails.
- Floorplan check on the fixed base's DEF (utilization 46.07% of the final layout,
  11,535 scan flops in eight chains), clock tree at every corner and mode for both
  revisions (3.520 ns mean and a 0.358 ns window at ss in the base), notch pins with the
  abstract and pin access, revision B's pins and their bad case, the hand-off
  constraints' read-back and its bad case: pass.
- ``check-models`` for both revisions at every corner: 0 misses. Its broken case fails as
  expected.
- Equivalence of both fixed netlists: EQUIVALENT in all three jobs, registers paired by
  name, the fix's spare flop paired with ``counts_high``. ``equiv-start-case``: release
  1.2's netlists fail against the fixed RTL at exactly the four expected points.
- ``check-masks``: mcon, met1, via and met2 in both revisions; the case fails on met2.
- ``check-spares-used``: each list marks exactly the table's 10 spares; its case fails.
- Scan shift of both revisions (11,535 flops) and the four-state reset checks: pass.
- Gate level: workload and burst_wrap pass on both fixed netlists; burst_wrap fails on
  both release 1.2 netlists with exactly the RTL's lines; the preset generator refuses a
  netlist with a flop renamed.
- ``congestion-fix``: 27 (11) to 35 (14) edges over the reserve (west mouth) in the base,
  31 (16) to 35 (17) in revision B, no fix net on any of them.

Memory
------

A release run of revision B was killed for memory in run 24 beside three other sign-off
runs (review row R17). Here ``make signoff`` ran its two sign-off runs one after the
other, and the two release runs then ran side by side at 6 jobs each with nothing else on
the machine. ``free`` sampled every 20 s gave at most 23.2 GB used during ``make signoff``
(with CI beside it for its first 9 minutes) and at most 38.8 GB of 47 GB during the two
release runs, which took 32 min each and ended once.

CI
--

``.ci/run`` on a clean clone of commit fe56ec2 with an empty HOME passed in 9 min 7 s. It
now runs burst_wrap with timeline_wrap.

Not run
-------

No layout of the fixed RTL from scratch was signed off; ``make final`` builds one, and CI
places it.
