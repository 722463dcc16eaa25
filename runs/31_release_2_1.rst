31: release 2.1
===============

Release 2.1 was built and signed off by one ``make signoff`` from a clean clone of commit
e755cb6, made beside the locked copies so that sign-off's lock check finds them, with an
empty build folder under ``/var/cache``. It rebuilt both revisions from synthesis on,
wrote the views, ran the project's own checks on both layouts, the proof of release
1.3's RTL and its cases, the mutant and gated branch proofs, every bench run on both
final netlists, and then the whole sign-off of each, one after the other with 12 jobs.
``signoff run --release`` then ran on each configuration on the same build folder and
layouts: the base's with 6 jobs while ``make signoff`` ran revision B's sign-off, and
revision B's alone with 12 jobs after that, so that no more than two sign-off runs shared
the machine. ``make signoff`` took 94 min; CI ran beside its
first half and the base's release run beside its last. CI (``.ci/run`` in a clean clone
of e755cb6, empty HOME) passed in 19 min 39 s.

Neither the RTL nor a layout script changed since release 2.0, and both final DEFs are
identical to run 29's:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - Run 29 (release 2.0)
     - Run 31 (release 2.1)
   * - Base, md5
     - e7fca6bb0ba1138ba07d81137b45dc2a
     - e7fca6bb0ba1138ba07d81137b45dc2a
   * - Base, sha256
     - 1532acbf9a70150a...75dcbc7d06058550
     - 1532acbf9a70150a...75dcbc7d06058550
   * - Revision B, md5
     - 9a4c393ec8deb8c26ee5b430e2771752
     - 9a4c393ec8deb8c26ee5b430e2771752
   * - Revision B, sha256
     - 6f29ddf1e42d0460...3e848a4375137725
     - 6f29ddf1e42d0460...3e848a4375137725

The full sha256 sums are 1532acbf9a70150ae0be41ccb870c0092375dcbc7d0605855029b075bb6a73bd
(base) and 6f29ddf1e42d04609393e8b99e0b16042e943848a4375137725839d383d33eb6 (revision B).
Run 29's were read from its kept build folder. An early ``make final revb`` in a clone of
5bcc57e on this machine gave the same four sums before any work began, and a whole
sign-off of that base passed (SIGNOFF PASS, 30 checks, 34 min with 4 jobs).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``signoff run --release``
   * - ``signoff/mseq.toml``, base
     - SIGNOFF PASS, 30 checks, lock and record included
     - SIGNOFF PASS, 30 checks, 27 min
   * - ``signoff/mseq_revb.toml``, revision B
     - SIGNOFF PASS, 31 checks, lock, frozen and record included
     - SIGNOFF PASS, 31 checks, 25 min

Figures
-------

Every figure of ``runs/signoff.csv`` came out as in run 29, so the record was not
renewed. Coverage and mutant figures are not among the record's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at ss, hold at ff
     - +0.681 ns, +0.118 ns
     - +0.496 ns, +0.118 ns
   * - Power on the workload at tt
     - 113.5 mW
     - 114.4 mW
   * - Coverage, lines and branches
     - 99.81%, 99.34% (run 29: 99.54%, 96.23%)
     - the same bench, the same figures
   * - Mutants caught, all and control
     - 29 of 30, 20 of 20 (run 29: 29 of 30, 19 of 20)
     - the same bench, the same figures
   * - Bench runs, gate-level runs in sign-off
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24

The survivor is mutant 27, ``u_align.capture_valid`` never reset (run 30).

The project's own checks
------------------------

From the clone's ``make signoff``:

- Floorplan, clock tree, notch pins, the views' constraints case, the Liberty models
  against flat timing and their broken case, equivalence, scan shift and the four-state
  reset check of both revisions, revision B's pins, clock tree and decomposition, and the
  congestion measure: as in run 29.
- ``make equiv-rtl13``: 24 jobs equivalent; its three cases fail as expected; the SRAM
  chip select mutant is equivalent. ``make check-gated-branches``: 15 branches proved,
  13 exclusions checked in both configurations; its case fails at exactly
  ``rtl/mseq_wstage.sv:155``.
- Every bench run, held_responses and both wrap runs pass on both final netlists in the
  four-state simulator, and the deposit case is refused. Each run's wall time is in
  ``runs/31_gate_level.tsv``, which joins the two ``times.tsv`` files that ``make
  sim-gate-times`` wrote in this ``make signoff``: 0.8 to 8.7 s a run, 54.0 s for the
  base and 47.5 s for revision B.

What was not run
----------------

The gate-level runs in Verilator and the state comparison of the two simulators are not
part of ``make signoff``, and were not run for this release. The power breakdown, the
enable census and the gate duty were not run again; the layouts are run 29's.
