32: the 80 MHz grade
====================

The emulator's faster model runs ``core_clk`` at 12.5 ns. We added the grade to the
specification (section Speed grades of the interface document) and as two limits files
that come ahead of the specification's: ``signoff/mseq_80.limits.toml`` and
``signoff/mseq_revb_80.limits.toml``. Each sets ``core_clk`` to 12.5 ns in functional
mode and every ``core_clk`` budget to its 75 MHz value times 12.5 / 13.333, in ns.
``signoff/mseq_80.toml`` and ``signoff/mseq_revb_80.toml`` sign off the same layouts as
the 75 MHz configurations, with the bench at 12.5 ns (``design_80.json``). The 75 MHz
configurations gained goals for workload power (119.2 and 120.1 mW) and revision B's
0.15 ns of setup.

Release 2.1 at the grade
------------------------

Sign-off's timing checks (``signoff run ... --only timing``) on release 2.1's final
layouts (run 31's build), with the grade's configurations, failed one end in each
revision:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.15238 ns (at least 0), u_regs.ring_base[8]$_DFFE_PP0P_/Q to
   u_sched.ddr_araddr[31]$_DFFE_PP0P_/D; 1 of 38675 endpoints miss, by 0.1524 ns in all

``scripts/grade_timing.tcl`` reads the final DEF with sign-off's ss parasitics and the
grade's constraints, and gave the same slack to 0.01 ps. ``scripts/grade_paths.py``
sorts its failing ends by class and splits each of the worst 20 paths into its stages
(`base <32_release_2_1_base_at_80.md>`_, `revision B <32_release_2_1_revb_at_80.md>`_).
Both revisions have the same single class, and the same 20 worst paths:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Worst
     - What the path spends
     - Change needed
   * - Register to register, ``u_regs.ring_base`` into the AR address adder of
       ``u_sched``
     - 1
     - -0.152 ns
     - 10.62 ns (85% of the cycle) in 33 cells, 5.4 ns of it in a ripple of seven
       ``fa_2`` carries at 0.72 to 0.85 ns each; clock to Q 0.76 ns, setup 0.63 ns
     - Synthesis, placement and repair at 12.5 ns. The path had 0.68 ns at 75 MHz and
       its adder was mapped for 13.333 ns; no placement or tree change gains 0.15 ns on a
       path whose wires take 0.03 ns.

The next classes lie between +0.03 and +0.8 ns: the AW address adder from
``u_wstage.write_ring_index``, the trajectory's output and issue steppers in ``u_traj``,
and ``u_sched``'s queue count. None of them needed a change of its own. Release 2.1's
insertion read 3.576 ns at the tree check, outside the grade's 3.45 to 3.55 ns.

Closure
-------

The base was built by the flow from synthesis on at 12.5 ns: synthesis and placement
against the base's 80 MHz constraints, and every repair from the tree on against
revision B's, as at 75 MHz. Revision B is its ECO on that base, timed against its own
80 MHz constraints. No RTL changed.

Synthesis at 12.5 ns mapped 66 full adders where release 2.1 had 85, and 30,165 cells
where it had 30,273. The AR address path now has +1.72 ns at 12.5 ns.

The insertion took three runs of the routing stage, each restarted from the tree
stage's database:

.. list-table::
   :header-rows: 1

   * - Root delay stage
     - Router's timer
     - Tree check
   * - Target 3.40 ns, last buffer sized or one buffer added: the gap of 0.07 ns was
       over the 0.02 ns step, and a whole buffer overshot
     - 3.523 ns
     - not run
   * - Last two buffers sized together, one more only where nearer
     - 3.389 ns
     - 3.418 ns
   * - Target 3.47 ns, as the check read 0.03 ns above the router's timer
     - 3.475 ns
     - 3.503 ns

Release 2.0's base had the check 0.10 ns above the router's timer, so the offset
follows the layout, and the root delay stage's target holds for this one. The check now
allows 0.05 ns and fails outside it.

Results of this build
---------------------

Final DEFs of this build (NUM_CORES = 6): base md5 042ce7c34f075e8f38fdec109d38c5ff,
revision B b47196159d59c47c27b4e570cdf8d350. A second build of commit 6eba2f0 in a
worktree of its own gave the same two sums.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 75 MHz
     - Base, 80 MHz
     - Revision B, 75 MHz
     - Revision B, 80 MHz
   * - Setup at ss, sign-off
     - +1.655 ns
     - +1.155 ns
     - +0.657 ns
     - +0.280 ns
   * - Hold at ff, sign-off
     - +0.110 ns
     - +0.110 ns
     - +0.110 ns
     - +0.110 ns
   * - Worst setup in the flow's own timing, ss and ff, both modes
     - against revision B's 80 MHz budgets: +0.57 ns
     -
     - +0.366 ns (revision B's 80 MHz budgets)
     -
   * - Mean insertion and window at ss, tree check
     - 3.503 and 0.328 ns
     - same layout
     - 3.505 and 0.328 ns
     - same layout
   * - Utilization, floorplan check
     - 45.45%
     -
     - base placement
     -

Sign-off's timing and clocks checks passed for all four configurations (``--only
timing,clocks``). Whole sign-off runs of the two 80 MHz configurations then passed
every check but record, which had no rows for them yet (``mseq-80``: 29 passed;
``mseq-revb-80``: 30 passed, frozen included). Workload power at 80 MHz was 117.6 mW for
the base and 118.5 mW for revision B, against 136.0 and 136.7 mW.

The slowest paths at 80 MHz are the R channel's in revision B, from ``ddr_rid`` through
the tag release to the bank timers, with 6.844 ns of the 12.5 ns outside the block, and
``u_sched``'s queue count in the base.

Also run on this build
----------------------

- The gate-level runs in Verilator (every run of ``GATE_RUNS``) and the comparison of the
  two simulators' states, on both final netlists. The comparison's expected result was
  release 1.3's exact list of differing bits, which follows the random values each
  simulator draws and so changes with the netlist. It now asks for the first difference
  at the cycle of the first load of the sample data (307) and in the compressor's beat
  register alone, and the kit-model case must fail that rule.
- ``make check-align-index`` (review row R42): every index in the RTL that can pass the
  end of its array, 14 lines in the aligner, is proved below 5 whenever a write takes
  place or a read's value is stored (induction length 6, about 20 s). Without that
  condition the reads pass the end at the first cycle out of reset, on power-up contents
  of the pad stages, and those traces are listed as OPEN. A ticket that wraps one entry
  late fails every index check.
- The views at both grades (``make views``, ``make check-models``): one Liberty model a
  corner serves both grades. Written again from the 80 MHz constraints, five of the six
  models are byte-identical, and the base's tt model differs in two minimum pulse width
  entries by 0.00001 ns, the rounding of the period. ``make views`` now requires that
  agreement. Every model agrees with flat timing at every port bit, corner and grade
  within 2.8 ps of optimism.
