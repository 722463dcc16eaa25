33: release 3.0
===============

Release 3.0 was built and signed off by one ``make signoff`` from a clean clone of commit
1f290a0, made beside the locked copies so that sign-off's lock check finds them, with an
empty build folder under ``/var/cache``. It rebuilt both revisions from synthesis on at
the 80 MHz grade, wrote the views at both grades, ran the project's own checks on both
layouts (the model check at both grades, the proof of release 1.3's RTL and its cases,
the gated branch and aligner index proofs, every bench run on both final netlists in
both simulators with the state comparison), and then the whole sign-off of each revision
at each grade, two configurations at a time with 7 jobs each. ``signoff run --release``
then ran on the two 80 MHz configurations, side by side, on the same build folder and
layouts. The layouts, views and the project's own checks took about 57 min, the four sign-off runs 48 min, and the two release runs 23 min and 24 min, side by side with 7 jobs each. CI (``.ci/run`` in a clean clone of 1f290a0, empty HOME) passed in 20 min 55 s, beside the first half of ``make signoff``.

The first sign-off runs of ``make signoff`` failed part way: the machine's disk filled up
with the build folders of this session's earlier work, and every sign-off job that wrote
a file then stopped with "No space left on device". No check failed on its own. We
deleted the stale build folders of earlier releases and helpers (none of this run's) and
ran the same sign-off rule of the Makefile again in the same clone and build folder
(``make -k -j 2 signoff-run-mseq_80 signoff-run-mseq_revb_80 signoff-run-mseq
signoff-run-mseq_revb SIGNOFF_JOBS=7``), the 80 MHz pair first. The layouts, views and
the project's own checks of ``make signoff`` had all finished before the disk filled,
and the final DEFs were checked unchanged before the sign-off runs started again.

Both final DEFs are identical to run 32's:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Run 32
     - Run 33
   * - Base, md5
     - 042ce7c34f075e8f38fdec109d38c5ff
     - 042ce7c34f075e8f38fdec109d38c5ff (identical)
   * - Revision B, md5
     - b47196159d59c47c27b4e570cdf8d350
     - b47196159d59c47c27b4e570cdf8d350 (identical)



Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``signoff/mseq.toml``, base, 75 MHz
     - SIGNOFF PASS, 30 checks, lock and record included
     - not run
   * - ``signoff/mseq_revb.toml``, revision B, 75 MHz
     - SIGNOFF PASS, 31 checks, lock, frozen and record included
     - not run
   * - ``signoff/mseq_80.toml``, base, 80 MHz
     - SIGNOFF PASS, 30 checks, lock and record included
     - SIGNOFF PASS, 30 checks, 23 min
   * - ``signoff/mseq_revb_80.toml``, revision B, 80 MHz
     - SIGNOFF PASS, 31 checks, lock, frozen and record included
     - SIGNOFF PASS, 31 checks, 24 min

runs/signoff.csv was renewed before this run (commit 1f290a0) by one ``--record`` run
of each configuration on run 32's build: the layouts are new, so the 75 MHz
configurations' figures moved (base setup +0.681 to +1.655 ns, revision B +0.496 to
+0.657 ns, 30,273 to 30,165 cells), and the 80 MHz configurations had no rows. The
record check of every configuration here compares against those rows.

Figures
-------

From the sign-off runs of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 75 MHz
     - Base, 80 MHz
     - Revision B, 75 MHz
     - Revision B, 80 MHz
   * - Setup at ss
     - +1.655 ns
     - +1.155 ns
     - +0.657 ns
     - +0.280 ns
   * - Hold at ff
     - +0.110 ns
     - +0.110 ns
     - +0.110 ns
     - +0.110 ns
   * - Mean clock latency (sign-off)
     - 3.507 ns
     - 3.507 ns
     - 3.509 ns
     - 3.509 ns
   * - Workload power at tt
     - 113.28 mW
     - 117.59 mW
     - 114.11 mW
     - 118.47 mW
   * - IR drop, worse rail
     - 0.039%
     - 0.040%
     - 0.039%
     - 0.040%
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Disturbance against the base
     -
     -
     - 1.44% (377 added, 86 removed, 124 resized, 63 moved)
     - same

Coverage is 99.8% of lines and 99.3% of branches in every configuration, the bench
giving 4.0 samples per cycle each way at both periods. Every figure equals run 32's
``--record`` runs, so the record check passed in all four.

The power breakdown by class (``make power-breakdown`` on each run) is in the README
(section Power).

The project's own checks
------------------------

Every step of ``make signoff`` before the sign-off runs passed in the clean clone:

- The floorplan check on the final DEF (utilization 45.45%, 11,536 flops in 8 chains),
  the clock tree check at every corner and mode on both revisions (60 items each, ss
  insertion 3.503 ns base and 3.505 ns revision B, window 0.328 ns), the notch pins, the
  view constraints case, the model grade case, and ``check-models`` at both grades with
  0 misses for every revision and corner, and its case.
- Equivalence of the final netlists with the RTL, scan shift through all eight chains,
  the four-state reset check, and revision B's pins, clock tree, equivalence and chains.
- ``make congestion``: base 2 edges over the reserve, none at the read band's west
  mouth; revision B 1 edge, at the west mouth, one track over (on nets of the ECO's
  decomposed tag release cone). Release 2.0's target was none at the mouth, so this is
  listed as not met.
- ``make equiv-rtl13``, its cases and the mutant proof; ``check-gated-branches`` and its
  case; ``check-align-index`` (36 assertions, induction length 6) and its case.
- Every bench run on both final netlists in the four-state simulator (17 of 17 each, 0.7
  to 7.3 s a run), every run of ``GATE_RUNS`` in Verilator (15 of 15 each), and the
  comparison of the two simulators' states (first difference at cycle 307 in the
  compressor's beat register, as expected, on both), with the kit-model case.

Sign-off's worst paths
----------------------

``make signoff-excerpts`` wrote the worst ten setup and five hold paths of each
configuration's reports, and the worst ten setup ends timed again from sign-off's
parasitics: `33_signoff_paths.md <33_signoff_paths.md>`_. Sign-off's reports keep five
paths of each path group, and every list of the worst ten setup paths takes all five of
the core clock group, so the second table of each configuration gives the ends that the
report leaves out.

The next grade
--------------

``make grade-analysis`` on this build: `33_grade_next.md <33_grade_next.md>`_. The README
(section The next grade) sums it up.

Not run or not met
------------------

- Revision B's congestion target (none at the read band's west mouth) is not met: one
  edge, one track over, when every net is routed again from scratch. The routed layout
  passes sign-off. Listed under Open in the README.
- ``signoff run --release`` was not run on the 75 MHz configurations; the release asked
  for it on the 80 MHz ones.
- The first sign-off runs of ``make signoff`` were lost to the full disk, as above; the
  four that count are the second ones.
