29: release 2.0
===============

Release 2.0 was built and signed off by one ``make signoff`` from a clean clone of commit
4df3091, made beside the locked copies so that sign-off's lock check finds them, with
an empty build folder under ``/var/cache``. It synthesized the gated RTL, built the base
by the flow and revision B by its ECO, wrote the views, ran the project's own checks on
both layouts and then the whole sign-off of each, one after the other with 12 jobs.
``signoff run --release`` then ran on each configuration, side by side with 6 jobs each,
on the same build folder and layouts. ``make signoff`` took 63 min; the clone was
brought to 8439b22 (``runs/signoff.csv`` renewed, nothing else) before its sign-off runs
began. An earlier clone of 0e4c8db stopped at the notch pin check, whose via reading is
fixed in 4df3091 (below). CI (``.ci/run`` in a clean clone of 1580339, empty HOME)
passed in 8 min.

The sign-off record (``runs/signoff.csv``) was renewed before, by ``signoff run
--record`` on both revisions' layouts built from an empty folder in another tree at the
same layout scripts (both SIGNOFF PASS, lock N/A there). The clone's final DEFs are
identical to those, so the record is of these layouts.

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
     - SIGNOFF PASS, 31 checks, 30 min

Figures
-------

Sign-off's figures of the clone's ``make signoff``, equal to the record runs':

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at ss (worst of both modes)
     - +0.681 ns
     - +0.496 ns
   * - Hold at ff
     - +0.118 ns
     - +0.118 ns
   * - Power on the workload at tt
     - 113.5 mW (160.0 in release 1.3, -29.0%)
     - 114.4 mW (160.8, -28.9%)
   * - Static IR drop, worst rail
     - 0.039% (0.70 mV)
     - 0.039%
   * - Synthesized cells, registers
     - 30,273, 11,416
     - the same netlist
   * - Disturbance against the base
     - 
     - 0.74% (123 added, 7 removed, 126 resized, 76 moved)
   * - Coverage, lines and branches
     - 99.5%, 96.2%
     - the same bench
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - the same bench
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0

Power by class, mW, from sign-off's power table (``make power-breakdown``):

.. code-block:: text

   class                        base 1.3  base 2.0  revb 1.3  revb 2.0
   flops                          37.203    14.044    37.215    14.047
   clock gates                     3.219     5.530     3.220     5.531
   tree buffers and inverters     17.254    11.346    17.256    11.346
   hold buffers                    0.119     0.084     0.119     0.092
   other logic                    12.932    10.145    13.799    10.978
   SRAMs, Liberty                 39.234    22.366    39.234    22.365
   SRAMs, specification           50.000    50.000    50.000    50.000
   total                         159.962   113.515   160.842   114.359

The project's own checks
------------------------

From the clone's ``make signoff`` unless a line says otherwise:

- Floorplan: utilization 45.50% of the final base (cells 0.564, taps 0.075, macros 2.658
  mm2 over 7.246 mm2 of notched core), 11,536 flops in 8 chains, pins and keep-outs.
- Clock tree, base: mean insertion 3.576 ns and window 0.420 ns at ss (3.411 to 3.832
  ns), 1,826 gate copies on ``core_clk`` from 3.033 to 3.288 ns; tt 1.966 ns and 0.244
  ns, ff 1.310 ns and 0.159 ns. Revision B: 3.575 ns and 0.421 ns at ss.
- Congestion, every net routed again from scratch: base 4 edges over the reserve, none in
  the read band or at its west mouth; revision B 3, none there (release 1.3: 35 each, 14
  and 17 at the mouth).
- The notch pin check counts each via with its own box on each layer. It had taken a
  via's whole box on both its metal layers and flagged the via stack of
  ``s_axis_tdata[79]`` beside pin ``s_axis_tdata[84]``, whose met3 keeps 0.305 um from
  the pin (0.3 um spacing); the bad case still fails as listed.
- Revision B: 6 registers decomposed (``bank_timer[4][0]`` to ``[4][4]``, ``[7][3]``),
  its pins, its clock tree, equivalence and scan chains.
- Equivalence: all six jobs EQUIVALENT (RTL against the synthesized netlist, that
  against each final netlist register by register, unused spare flops constant), for
  both revisions. Scan shift through all eight chains and the four-state reset check
  pass on both.
- Views of both revisions; ``make check-models``: 0 misses at every corner on both, and
  the broken model fails with its 3 misses. The notch pins and their abstract pass.
- Gate level in the four-state simulator: workload and burst_wrap pass on both final
  netlists, and the deposit case is refused.

Gate level in both simulators, on the same layouts in the record runs' tree: workload
passes on both final netlists in Verilator with ``scripts/kit_cell_models.v``; on the
base's netlist every port and flop of the two simulators is equal up to cycle 307, where
the design first loads the bench's random sample data (``tests/cases/gate_states_models
.expected``), and on the kit's models alone they part at cycle 1 on the 28 tied outputs
(``sim-gate-states-case``).

What was not run
----------------

The gate-level Verilator runs and the state comparison are not part of ``make signoff``,
because each netlist build takes 5 to 9 minutes; they ran on the identical layouts of
the record runs' tree. No gate-level run other than workload and burst_wrap was made.
