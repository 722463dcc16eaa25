28: release 2.0 respin, clock gates and the read band
=====================================================

Both revisions were built again from the gated RTL (commit e5f5258 and later), the base
by the flow from synthesis on and revision B by its ECO on the base's routed database.
Each layout took about 3 min from synthesis to GDS and revision B's ECO about 1.5 min
(15 cores, the layout at 6 threads). Each attempt below was judged on the flow's own
reports, the project's clock tree check and sign-off's clocks, slack, electrical and
power checks (``signoff run ... --only``), before any whole sign-off. The final layouts
come from the scripts of commit 0e4c8db; later commits change no script of the layout.

Read band mouth
---------------

The hot spot sat at the reorder buffer's west mouth, x 1,331 to 1,380 um at the band's
lower and upper macro corners, where the congestion report names the band's own nets
(``u_rob.slot_number``, ``u_align.entry_data``, aligner and decompressor nets). The band's
capture, decompressor and aligner cells crowd the 200 um band and its opening, through
which all of the band's wires leave. Each row routes every net of the final base again
from scratch (``flow/congestion.tcl``); the first four used release 1.3's RTL.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Edges over the reserve
     - Read band
     - West mouth (tracks)
   * - 200 um band, as release 1.3
     - 35
     - 34
     - 19 (22)
   * - partial blockage at 40% over the mouth
     - detailed placement refused the taps under it (DPL-0033)
     -
     -
   * - soft blockage over the mouth
     - 22
     - 16
     - 0
   * - soft blockages over the mouth and the column crossing
     - 23
     - 22 (moved 100 um east, inside the band)
     - 0
   * - 260 um band, soft blockage over the mouth
     - 1
     - 0
     - 0
   * - the same, gated RTL, final base
     - 3
     - 0
     - 0
   * - the same, gated RTL, final revision B
     - 1
     - 0
     - 0

The second blockage only pushed the crowd into the band. The wider band is the cure: the
macros' lower row moves 60 um south, which the floorplan check passes (channels at least
64.4 um, corner keep-out 404.7 um). The spare pool's keep-outs now follow the macros,
and where every flop of a unit's part lies in them the cluster goes to the unit's
nearest flop outside (one part of ``u_align``). Release 1.3's fixed layouts counted 35
edges in both revisions, 14 and 17 of them at the mouth (run 26).

Clock gates and their copies
----------------------------

The gated RTL synthesizes to 30,283 cells (39,303 in release 1.3) with the same 11,416
registers; the hold multiplexers of the gated groups are gone. 165 gates stand in the
RTL. Their copies, each a leaf of the tree:

.. list-table::
   :header-rows: 1

   * - Copies of
     - Copies
     - Window at ss (ns)
     - Outcome
   * - 16 flops within 80 um
     - 2,585, mean 3.4 flops
     - 0.874, FAIL
     - a queue entry's 92 flops lie along their readers and took 45 copies; the SRAM
       ports' gates sat at the macros' centres, so the SRAM clock pins came at 3.74 to
       4.19 ns
   * - 16 flops within 250 um, SRAM gates at the pin
     - 946
     - 0.384
     - sign-off power 111.3 mW; sign-off clocks FAIL: 5,319 register clock pins over
       150 ps of slew at tt, 265 ps at worst
   * - 16 flops, 235 um of half perimeter plus 16 um a flop
     - 1,765 (1,826 on the final base)
     - 0.384, then 0.341 (0.420 on the final base)
     - sign-off clocks PASS

The third rule comes from the second layout: over its 940 copies the slew at tt was 18 ps
+ 6.8 ps a flop + 0.44 ps an um of half perimeter (R2 0.93), and the rule aims at 120
ps. With most flops behind gates the tree alone reached the insertion target, so the
clock tree step added no root buffer and the routed root step (``flow/root_delay.tcl``)
stopped on the missing buffer; it now leaves the root as it is. Gated flops arrive at
3.573 ns on the mean at ss and ungated ones at 3.542 ns: the tree builder balances the
copies' lead.

Each gate's enable in the workload window (``make sim-gate-duty``, all 165 gates in
``runs/28_gate_duty.tsv``) is high in 0.112 of the cycles on the flop-weighted mean: the
queue, FIFO, configuration and prefetch gates never open, the aligner's entries and lines
in 0.062 to 0.067, the steppers' and counters' gates in 0.042, the compressor's beats,
shift and block in 0.333, the R beat and ROB write gates in 0.662, the first skid entry in
0.667, and the aligner's output gate in every cycle. The SRAM ports open in 0.66 to 0.67
of the cycles and the trajectory tables' never.

Revision B's margin
-------------------

On the first slew-safe base, revision B's ECO ended at +0.129 ns in the flow and +0.096 ns
by sign-off, under its +0.15 ns target:

.. code-block:: text

   u_sched.bank_timer[3][0]  ss  func  slack +0.0958 (sign-off)
   ddr_rid[1] in at 11.19 ns, lookup and tag release to 14.41 ns, late net buffered to
   55 selects by 15.14 ns, decompose_select_25 (mux2i_2) 0.42 ns, setup 0.667 ns

The ECO's setup repair stopped at +0.089 ns (RSZ-9933: further steps gained less than
they cost). A repair that also cloned gates and moved cells, and one with area priced
seven times lower, both ended within 0.01 ns of it. The R channel's cone had been placed
and sized for the base's 6.0 ns budget. The base's layout flow now reads revision B's
functional constraints (7.3 ns on the DDR ports, 6.7 ns on the sample output), while
synthesis and the base's sign-off keep the base's own. Revision B then ended at +0.366 ns
in the flow and +0.399 ns by sign-off, and its decomposition took 36 bank timer bits
(55 on the base before, and 52 in release 1.2).

Packed arrays and the final build
---------------------------------

The first whole sign-off runs stopped at the RTL check (ERROR): sign-off reads the RTL
with read_slang and maps memories to flops, and twelve arrays whose entries are written
on the clocks of their own gates stayed memories (``$mem_v2``). The arrays are declared
packed from commit 95b4988 on. Synthesis gives the same 30,283 cells and 11,416
registers, but each array's registers now take one flat bit index, so every layout was
built again, and three more faults showed on the way:

- The copy of the layout constraints into the flow's results was made by date. The
  builds above had kept the base's constraints for placement, while the repairs from the
  clock tree on read revision B's. A build from an empty folder, which placed against
  revision B's as well, gave a different layout. The copy is now compared by content.
- Placed against revision B's constraints, the placer's own repair took the R channel's
  first gate onto the ``ddr_rvalid`` port net, around its buffer, which sign-off's
  electrical check refused (``port_buffers``), and revision B decomposed 52 registers.
  Placement is now timed against the base's constraints on purpose, the repairs after
  the tree against revision B's, and the input port nets are held once buffered.
- Sign-off's antenna check failed on one net (net10791 at ``u_rob.u_ram[2]`` addr1[1],
  met4 side ratio 4995 against 400), where the router's check passed it. The route stage
  now reads the routed design with the open timer's check and puts a diode beside any
  pin that it finds violated (none on the final layouts).
- Revision B's moved sample outputs came up to 0.04 ns over the 0.75 ns slew limit at
  ss. Its repairs of slew now keep 10% inside the limit, before and after routing.

On the final base revision B's ECO decomposes 6 bank timer bits (``bank_timer[4][0]`` to
``[4][4]`` and ``[7][3]``), the only registers that its frozen exceptions name. Release
1.2 decomposed 52 registers of the same kinds; the base's repairs against revision B's
budgets leave the R channel's other register inputs with more than the 0.6 ns margin.
Revision B's flow ends at +0.485 ns and the base's at +0.68 ns against revision B's
budgets. Run 29 gives the sign-off figures of these layouts.

Results
-------

Sign-off's clocks, slack, electrical and power checks on the layouts before the arrays
were packed (above); run 29 gives the final layouts' figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup at ss (sign-off)
     - +0.949 ns
     - +0.399 ns
   * - Hold at ff (sign-off)
     - +0.078 ns
     - +0.079 ns
   * - Setup in the flow's final report
     - +0.67 ns against revision B's budgets
     - +0.366 ns
   * - Power on the workload at tt
     - 113.0 mW (160.0 in release 1.3)
     - 113.9 mW (160.8)
   * - Mean insertion and window at ss
     - 3.529 ns, 0.341 ns
     - the same tree
   * - Utilization of the final base
     - 45.44%
     - base placement

Power by class against run 27's estimate, base, mW:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3
     - 2.0
     - Saved
     - Estimated
   * - Flops
     - 37.2
     - 14.1
     - 23.1
     - 18.9, and up to 1.9 behind the compressor
   * - Clock tree
     - 17.3
     - 11.1
     - 6.2
     - 7.5
   * - Clock gates
     - 3.2
     - 5.3
     - -2.0
     - +1.2 (fewer, larger copies)
   * - SRAMs (Liberty)
     - 39.2
     - 22.4
     - 16.9
     - 16.8
   * - Other logic and hold
     - 13.1
     - 10.2
     - 2.8
     - not estimated
   * - Total
     - 160.0
     - 113.0
     - 47.0
     - 44.4

The copies cost more than estimated because the slew rule needs 1,741 of them, where the
estimate took 436 copies of 16 flops. The flops saved more than estimated, since every
group of 16 bits and more with an enable got a gate, not only those under a load duty of
0.5, and the compressor's beats loaded in a third of the cycles.

What was not run here
---------------------

The whole sign-off of both revisions, the project's own checks, views and models, and
the gate-level runs are run 29's.
