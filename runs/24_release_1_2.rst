24: release 1.2, one make signoff of both revisions and the release runs
=========================================================================

A clean clone of commit c622b9c, with an empty build folder under ``/var/cache``, ran
``make signoff`` once (15 cores, the layout at its default of 6 threads and sign-off at
12 jobs). It built the base and revision B with the spare pool, the views of both, ran
the project's own checks on both, the model check with its broken case, and the whole
sign-off of each configuration. ``make signoff`` took 1 h 30 min.

While it signed off, the clone was brought forward to commit 77fd6dc, which renews
``runs/signoff.csv`` from run 23 and changes nothing else that the build or sign-off
reads, so that the record checks compare with the renewed figures. It was then brought
to commit 275f0c5, and ``make views`` wrote the two spare lists again with the tie cells
marked as such (only ``flow/spare_list.tcl`` had changed, so nothing else was remade).
``signoff run --release`` ran on each configuration, on the same layouts and build
folder. The base's (4 jobs, 35 min) ran beside the sign-off of ``make signoff``. The
first release run of revision B, started beside both, was killed by the kernel for want
of memory after 9 min 30 s, in its timing step, with four sign-off runs and CI on the
machine. It was run again alone once ``make signoff`` had ended (6 jobs, 35 min).

The final DEFs of both revisions are identical to those of run 23, line for line past
the header.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mseq-revb: 31 passed; not applicable: rebuilt, levels, faults

   signoff run --release:
   SIGNOFF PASS mseq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mseq-revb: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed against the figures recorded in run 23.

Own checks in the same make signoff
-----------------------------------

- Floorplan (utilization 45.89%, 11,535 scan flops in eight chains), clock tree at every
  corner and mode for both revisions (3.520 ns mean and a 0.358 ns window at ss in the
  base), notch pins with the abstract and pin access, revision B's pins and their bad
  case, the hand-off constraints' read-back and its bad case: pass.
- ``check-models`` for both revisions at every corner: pass, 0 misses. Its broken case
  failed with exactly the three expected lines.
- Equivalence of both revisions' final netlists with the synthesized netlist and the
  RTL: EQUIVALENT in both jobs of each. Scan shift: 11,535 flops in eight chains in
  both revisions. Four-state reset checks: pass.

CI
--

``.ci/run`` on a clean clone of commit 77fd6dc with an empty HOME passed in 9 min 31 s.
It now runs the bench's bad design cases that the bench catches (issue_aw_with_ar,
tag_offered_early). The case ar_read_not_due, which the bench misses, runs only in
``make sim-bench-cases`` (review row R8).

Not run
-------

The burst-wrap fix was not applied to either layout; its cells were counted and placed
against the pool in the design plan only.
