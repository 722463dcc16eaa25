35: release 4.0
===============

Release 4.0 was built and signed off by one ``make signoff`` from a clean clone of
commit 2a6d1bb, made beside the locked copies so that sign-off's lock check finds them,
with an empty build folder under ``/var/cache``. Before it, the build folders of
release 3.0 and of earlier helpers were deleted, which left 98 GB free. It rebuilt the
three layouts from synthesis on (the base and the derivative side by side, then revision
B's ECO), wrote the views of each at both grades, ran the project's own checks on each
final layout and then the sign-off of all six configurations, two at a time with 7 jobs
each. ``signoff run --release`` then ran on the derivative's two configurations, side by
side with 7 jobs each, on the same build folder and layout.

The first start of ``make signoff``, from 174382d, stopped within a minute: the base's
and the derivative's layouts were built side by side under ``make -j 2``, and the
flow's ``do-1_synth`` and ``do-floorplan``, named in one call, then ran at once, so the
floorplan found no database. Each flow step is now called on its own (2a6d1bb), and
``make signoff`` was started again in a fresh build folder. The clone was brought to
11b45a4 before its sign-off runs began; that commit adds only the derivative's rows of
``runs/signoff.csv``, recorded in run 34 on the same layout.

Every final DEF is identical to the one built before the release:

.. list-table::
   :header-rows: 1

   * - Final DEF
     - md5
     - sha256
     - Same as
   * - Base
     - 042ce7c34f075e8f38fdec109d38c5ff
     - 9ce11ca2b0f983baf0b81ebebbafc36d03b562f3fe4a2647bf9e0c4adf124cb2
     - release 3.0 (runs 32 and 33)
   * - Revision B
     - b47196159d59c47c27b4e570cdf8d350
     - fac0c1b8dbbe311dd7a7f3dd2c661699600ffc48a18f46f4f69e80f8edbd4333
     - release 3.0 (runs 32 and 33)
   * - Derivative
     - 704e8497d9e8f51f84715a92e45741d3
     - 502c4eb1fb40a51e0312cdb7ef398dde9dfe0996055fda65a59b4a7338d9fe9d
     - run 34

So the shared scripts that changed (the root delay stage's reading, the flow settings
that the derivative uses, the macro helpers taken into a file of their own) moved
neither revision, and their rows of ``runs/signoff.csv`` were not renewed.

Results
-------

``make signoff`` took 150 min: the layouts, views and the project's own checks on all
three layouts about 75 min, and the six sign-off runs 75 min.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - Setup at ss
     - Hold at ff
     - Power at tt
   * - ``signoff/mseq.toml``
     - SIGNOFF PASS, 30 checks
     - +1.655 ns
     - +0.110 ns
     - 113.3 mW
   * - ``signoff/mseq_revb.toml``
     - SIGNOFF PASS, 31 checks
     - +0.657 ns
     - +0.110 ns
     - 114.1 mW
   * - ``signoff/mseq_80.toml``
     - SIGNOFF PASS, 30 checks
     - +1.155 ns
     - +0.110 ns
     - 117.6 mW
   * - ``signoff/mseq_revb_80.toml``
     - SIGNOFF PASS, 31 checks
     - +0.280 ns
     - +0.110 ns
     - 118.5 mW
   * - ``signoff/mseq_rect.toml``
     - SIGNOFF PASS, 30 checks
     - +0.730 ns
     - +0.088 ns
     - 114.2 mW
   * - ``signoff/mseq_rect_80.toml``
     - SIGNOFF PASS, 30 checks
     - +0.353 ns
     - +0.088 ns
     - 118.6 mW

Every configuration includes the lock and record checks; revision B's include its
frozen check. ``signoff run --release`` on the derivative's two
configurations, side by side with 7 jobs each on the same layout: SIGNOFF PASS for both,
30 checks each, in 24 min 50 s (75 MHz) and 24 min 37 s (80 MHz).

The project's own checks on the derivative in the same ``make signoff``: the floorplan
check on its final DEF (45.97%), its pin check and case, the tree check at every corner
and mode (3.494 ns mean and 0.443 ns window at ss), equivalence of its placed and final
netlists with the RTL, the scan shift through all eight chains, its views and ``make
check-models`` at both grades (0 misses), every bench run on its final netlist in the
four-state simulator (17 of 17) and in Verilator (15 of 15) with the state comparison,
and ``make congestion`` (36 edges over the reserve, none in the north band). The
four-state reset check ran on the synthesized netlist that all three layouts share.

The derivative's worst setup ends at both grades are those of revision B, from
``ddr_rid`` through the tag release into ``u_sched.bank_timer`` (54.8% of the cycle
outside), with no decomposition of that cone. The excerpts of its sign-off reports are
in ``35_signoff_paths.md``.

CI (``.ci/run`` in a clean clone of 11b45a4, empty HOME) passed in 19 min 19 s, with
both placements and both early checks side by side. The commits after 11b45a4 change
only ``doc/``, ``runs/``, ``tools/README.rst`` and the README.
