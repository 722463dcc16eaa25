Heilbronn-MSEQ integration notes
================================

Heilbronn-MSEQ (top module ``mseq``) is a hardened sky130hd block in two speed grades,
75 MHz and 80 MHz. It holds its own ten SRAM macros, clock trees, scan chains and power
grid up to met5, and it is placed under the DDR3 controller, which sits in the notch at
its northeast corner. The chip carries two instances, one for each link direction, each
on its own DDR3 channel.

We hand off two revisions of the same netlist, and a rectangular derivative of it
(section Rectangular derivative). The base revision has the sample output
on the east edge. Revision B is an ECO on the base's routed database that moves the
sample output to the east half of the south edge and meets tighter port budgets. Both
are signed off (see the README for the runs), and the chip floorplan chooses one. Each
revision has one layout, built with the 80 MHz constraints and signed off at both grades.
The chip chooses its grade by the constraints and views it takes.

Outline
-------

The die is 2,960 x 2,760 um with a 1,000 x 800 um notch at the northeast: the block
covers x from 0 to 2,960 um up to y = 1,960 um, and x from 0 to 1,960 um above that. The
notch's inner corner is at (1,960, 1,960) um. The core is inset 10 um from every edge,
the notch's edges included. Nothing of the block, obstructions included, lies in the
notch on any layer.

The LEF abstract gives the bounding box as SIZE and covers only the notched outline with
obstructions, each pin shape cut out. The technology LEF has no OVERLAP layer, so the
chip floorplan, not the abstract, must let the DDR controller into the notch. The pins
sit on the kit's routing tracks counted from the block's origin, so a placement at a
multiple of 78.2 um in x and y keeps them on the chip's tracks.

Pins
----

Signals use met2 on the horizontal edges and met3 on the vertical ones, each pin 2 um
deep. Within each group the pins follow the order given, and a bus runs from bit 0
upward.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Group
     - Pins
     - Edge and order
   * - ``s_axis_``
     - 130
     - West edge, met3, from y = 700 um upward at 6.12 um: ``s_axis_tvalid``,
       ``s_axis_tready``, ``s_axis_tdata[0:127]``
   * - ``m_axis_``, base
     - 145
     - East edge, met3, from y = 60 um upward at 6.12 um: ``m_axis_tvalid``,
       ``m_axis_tuser[0:15]``, ``m_axis_tdata[0:127]``
   * - ``m_axis_``, revision B
     - 145
     - South edge, met2, from x = 1,600.11 um eastward to x = 2,924.91 um at 9.2 um, in
       the same order
   * - ``ddr_b``, ``ddr_aw``, ``ddr_w``
     - 208
     - The notch's west-facing edge (x = 1,960 um), met3, from y = 1,970 um upward at
       3.4 um: B, AW, ``ddr_wvalid``, ``ddr_wready``, ``ddr_wlast``, ``ddr_wstrb``,
       ``ddr_wdata``
   * - ``ddr_ar``, ``ddr_r``
     - 190
     - The notch's north-facing edge (y = 1,960 um), met2, from x = 1,970 um eastward at
       4.6 um: AR, ``ddr_rvalid``, ``ddr_rready``, ``ddr_rlast``, ``ddr_rid``,
       ``ddr_rresp``, ``ddr_rdata``
   * - ``reg_``
     - 75
     - South edge, met2, from x = 100 um eastward at 8.28 um: ``reg_req``, ``reg_we``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``, ``reg_ack``
   * - Register clock and reset
     - 2
     - South edge, ``cfg_clk`` at x = 740 um and ``cfg_rst_n`` at 760 um
   * - Test
     - 18
     - South edge, from x = 800 um eastward at 8.28 um: ``scan_en``, ``test_mode``,
       ``scan_in[0:7]``, ``scan_out[0:7]``
   * - Core clock and reset
     - 2
     - South edge, ``core_rst_n`` at x = 1,410 um and ``core_clk`` at 1,430 um

In the base revision the east half of the south edge is free. In revision B every pin
but the 145 ``m_axis_`` pins stands where the base has it.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, shared by the cells and the
SRAMs (their ``vccd1`` and ``vssd1``). The supply pins are the block's met5 straps:
horizontal, 1.6 um wide at a 27.2 um pitch across the whole core, macros included, VDD
and VSS alternating. The chip grid must land on them from above with vias on every
strap it crosses, as evenly along them as it can. The block's own grid is met1 rails,
met4 straps 1.6 um wide at a 27.14 um pitch in the standard-cell areas, and the met5
straps, which also drop onto the SRAMs' met4 rings. Signals use met1 to met4 only.

Fed at all its met5 pin shapes, the block's own static drop on the sign-off workload is
0.039% (0.70 mV) on the worse rail in both revisions at 75 MHz and 0.040% (0.72 mV) at 80
MHz (run 38), against the specification's 3% per rail. That is the block's share
only: the chip grid's drop adds to it, so the chip can spend nearly all of the 3% above
the block. The SRAMs are taken at 5 mW each, as the specification's limits take them.

Power on the workload
---------------------

Sign-off simulates the bench run workload (full rate both ways, 4 samples per cycle) on
the final netlist with its parasitics at tt_025C_1v80. From release 2.0 on most
register groups and every SRAM port have their own clock gate, which took a third off
the block's power. Figures in mW, from sign-off's power table (run 38):

.. list-table::
   :header-rows: 1

   * - Class
     - Base, 75 MHz
     - Base, 80 MHz
     - Revision B, 75 MHz
     - Revision B, 80 MHz
   * - Flops
     - 14.5
     - 15.4
     - 14.5
     - 15.5
   * - Clock gates
     - 5.8
     - 6.2
     - 5.8
     - 6.2
   * - Clock tree buffers and inverters
     - 11.7
     - 12.5
     - 11.7
     - 12.5
   * - Hold buffers and other logic
     - 10.7
     - 11.4
     - 11.5
     - 12.3
   * - SRAMs, their Liberty (clock pins)
     - 22.4
     - 24.0
     - 22.4
     - 24.0
   * - SRAMs, the specification's 5 mW each
     - 50.0
     - 50.0
     - 50.0
     - 50.0
   * - Total
     - 115.1
     - 119.5
     - 115.9
     - 120.4

The SRAMs' share rests on the kit's typical-only view and the 5 mW figure, so the total
is an estimate, and sign-off leaves glitch power out. The chip's own estimate should
take the figures of its grade with the workload's activity: at lower rates the gated groups load
less often and the block draws less.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``core_clk``
     - 75 MHz (13.333 ns) or 80 MHz (12.5 ns), by grade
     - 25 MHz (40 ns)
     - Every flop but the register port's, and the 20 SRAM clock pins
   * - ``cfg_clk``
     - 25 MHz (40 ns), asynchronous
     - 25 MHz (40 ns)
     - The register port (79 flops)

The two clocks are asynchronous in both modes. The only crossing is the register
handshake, through two-flop synchronizers in both directions.

The grades differ only in the functional period of ``core_clk`` and in the ``core_clk``
budgets and bounds, which at 80 MHz are the 75 MHz figures times 12.5/13.333. The
``cfg_clk`` budgets, the clock uncertainty, the derates and the whole shift mode are the
same at both grades.

The top's budgets assume a ``core_clk`` insertion delay of 3.5 ns and a skew of 0.6 ns
at ss, at both grades. We measure insertion from the ``core_clk`` pin to the register and
SRAM clock pins on the routed, extracted layout, without derates (``make
check-clock-tree``). The clock gates, 1,977 copies on ``core_clk`` and 8 on ``cfg_clk``,
are nodes of the tree and are given apart. The 20 SRAM clock
pins each sit behind their port's gate. Both revisions have the same tree.

.. list-table:: Core clock tree, measured (base, run 38)
   :header-rows: 1

   * - Corner
     - Mean insertion (ns)
     - Window (ns)
     - Earliest to latest (ns)
     - Clock gates (ns)
   * - ss_100C_1v60
     - 3.527
     - 0.322
     - 3.356 to 3.678
     - 3.031 to 3.257
   * - tt_025C_1v80
     - 1.919
     - 0.179
     - 1.839 to 2.017
     - 1.661 to 1.794
   * - ff_n40C_1v95
     - 1.274
     - 0.117
     - 1.219 to 1.336
     - 1.110 to 1.196

``cfg_clk`` has a mean insertion of 1.218 ns at ss with a 0.095 ns window. Revision B
keeps the tree cell for cell; its wires around the moved pins give 3.528 ns and a
0.324 ns window at ss. The tree check reads the same figures under the 75 MHz, 80 MHz and shift
constraints, because insertion does not depend on the period. The chip should assume
3.5 ns of insertion at ss at either grade. Sign-off holds every register
clock pin to 150 ps of slew at tt, which the gate copies are sized for.

Port budgets
------------

Every budget is a ``-max`` delay. The ``-min`` delay of every port is 0 ns, at both
grades.

.. list-table:: Port budgets (ns)
   :header-rows: 1
   :widths: 32 12 12 12 12 20

   * - Ports
     - Base, 75 MHz
     - Base, 80 MHz
     - Revision B, 75 MHz
     - Revision B, 80 MHz
     - Clock
   * - ``ddr_`` inputs and outputs
     - 6.0
     - 5.625
     - 7.3
     - 6.844
     - ``core_clk``
   * - ``m_axis_`` outputs
     - 5.3
     - 4.969
     - 6.7
     - 6.281
     - ``core_clk``
   * - ``s_axis_`` inputs and ``s_axis_tready``
     - 5.3
     - 4.969
     - 5.3
     - 4.969
     - ``core_clk``
   * - ``reg_`` inputs and outputs
     - 16
     - 16
     - 16
     - 16
     - ``cfg_clk``
   * - ``scan_en``, ``scan_in[0:6]``, ``scan_out[0:6]``, functional mode
     - 5.333
     - 5.0
     - 5.333
     - 5.0
     - ``core_clk``
   * - ``scan_in[7]``, ``scan_out[7]``, functional mode
     - 16
     - 16
     - 16
     - 16
     - ``cfg_clk``
   * - Scan ports, shift mode
     - 16
     - 16
     - 16
     - 16
     - the chain's clock

The functional scan budgets and the shift budgets are 40% of the period of the chain's
clock. ``core_rst_n`` and ``cfg_rst_n`` have no budget. They are bounded to one
``core_clk`` period from the pin (13.333 ns at 75 MHz, 12.5 ns at 80 MHz) with no hold
check, and so is ``scan_en`` where it reaches the ``cfg_clk`` flops of chain 7.

Each budget is the time outside the block: an input arrives that long after the clock
edge, and an output is needed that long before the next one. Every budget counts from
the clock edge as it arrives at the block's registers, not from the edge at the block's
clock pin: the delivered constraints name, with ``-clock`` and ``-reference_pin``, one
register's clock pin whose arrival is the mean of its clock's registers at every corner
(in the present views ``u_align.entry_data[1064]$_DFF_P_/CLK`` for ``core_clk`` and
``u_cfg_port.cfg_write_data[16]$_DFF_P_/CLK`` for ``cfg_clk``, in both revisions and at
both grades). The ``ddr_`` budget thus already includes the block's insertion delay of
about 3.5 ns, and the chip's tree is balanced to it. With the 5% derates, setup counts
from the late arrival and hold from the early one. In flat timing the common-path credit
between the reference register and a port's own register can move an output's slack by
up to 0.09 ns from sign-off's figures. The Liberty models' arcs count from the block's
clock pin and include the insertion delay, so a model is used with the budgets of its
own corner and grade, which count from the reference register's measured arrival
(below, under Hand-off views).

Every AXI and sample port is registered at the boundary. The one exception is the RLAST
handshake: ``ddr_rvalid``, ``ddr_rlast`` and ``ddr_rid`` also name a freed read tag in the
AR register, through a lookup of the tag's busy bit that ends at about 60 flops. Up to
release 1.3, revision B decomposed the cone behind that lookup, so that the tag release
selected directly in front of 52 of those flops (run 21). From release 2.0 the base's
layout is timed against revision B's budgets, and revision B needs no decomposition.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous. Both are asserted and
released synchronously to ``core_clk`` inside the block. ``cfg_rst_n`` also clears the
``cfg_clk`` flops at once and is released there through a synchronizer. With
``test_mode`` low, each reset must be held for at least 8 ``cfg_clk`` cycles (320 ns),
alone or together, with both clocks running. The specification's section Resets gives
what each reset clears and what the ports do meanwhile.

``test_mode`` takes every reset straight from its pin for scan. Each reset then acts at
once, with no minimum length and no clock edge needed, so a scan tester may pulse it
between two edges.

Scan
----

Scan is full, with eight chains. In shift mode ``scan_en`` and ``test_mode`` are 1, both
clocks run at 25 MHz, and every clock gate is open.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``core_clk``
     - 1,828 to 1,838 each (12,828 together, the 120 spare flops included)
   * - 7
     - ``cfg_clk``
     - 79

No chain mixes clocks, and none ends on a synchronizer's first stage. ``scan_out`` is
driven low in functional mode. The chain lengths are those of the base's final layout
(run 38); revision B keeps them, and a fix that uses a spare flop does not change them.

Spare cells
-----------

Both revisions carry 60 clusters of spare cells for a change of function in metal alone.
They are placed with the design and held in place (FIRM). From release 2.0 on every
spare is unused again; release 1.3 used 10 of them in each revision for the burst-count
wrap fix (below), which the base layers now carry. The
rule behind them is in the design plan, section Spare cells. The picture of the base
(``doc/images/mseq_spares.png``) shows the clusters in cyan.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Cell of each cluster
     - Count
     - Inputs at hand-off
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 2
     - D tied low, CLK on the ``core_clk`` tree, RESET_B on the core reset tree, SCE on
       the scan enable, SCD and Q in a scan chain
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - Tied low
   * - ``a21oi_2``, ``o21ai_2``, ``mux2_2``
     - 1 each
     - Tied low
   * - ``xor2_1``, ``inv_2``
     - 2 each
     - Tied low
   * - ``buf_4``
     - 1
     - Tied low
   * - ``conb_1``
     - 1
     - LO drives the cluster's tie net ``spare_UNIT_NN_low``, HI is open

.. list-table::
   :header-rows: 1

   * - Unit
     - Clusters
   * - ``u_sched``
     - ``spare_sched_00`` to ``_15``
   * - ``u_align``
     - ``spare_align_00`` to ``_12``
   * - ``u_traj``
     - ``spare_traj_00`` to ``_11``
   * - ``u_rob``
     - ``spare_rob_00`` to ``_06``
   * - ``u_compress``
     - ``spare_compress_00`` to ``_05``
   * - ``u_wstage``
     - ``spare_wstage_00`` to ``_04``
   * - ``u_regs``
     - ``spare_regs_00``

``make views`` writes ``mseq_spares.csv`` into each revision's folder. It lists every
spare cell with its cluster, cell, place (lower left corner, um), orientation and state
(free, used or tie). A gate counts as used once an input leaves its tie net or its output
drives a load, and a flop once D leaves the tie net.

Using a spare
~~~~~~~~~~~~~

- A metal fix keeps every cell, its place and the base layers (diffusion, poly, contacts
  and li1). It may change mcon, met1 to met4 and their vias. met5 and the supply grid on
  met4 stay as they are.
- A gate input is freed by cutting it from the tie net and wired to its new source. An
  unused output is left open.
- A spare flop is already clocked, reset and in its chain, so a fix changes only D (and
  RESET_B, for another reset). Its clock pin is a sink of the tree today, so the tree
  and its insertion delay do not change. Q may take new loads beside the chain.
- A used spare flop stays in its chain. Scan chain lengths therefore do not change with
  a fix.
- Gates, tie cells and tie nets are dont_touch in the database, so the layout tool's
  repairs leave them alone. The flag must be cleared on the spare and on its tie net
  before a pin is rewired, or the database refuses the change. The flops are not
  dont_touch, because the tree builder must reach them.
- The list marks each tie cell as ``tie``. In release 2.0 it marks no spare as used.
- A fix read from the DEF, as ours is, meets no dont_touch flag, since DEF does not
  carry it.
- The project's equivalence job pairs a used spare flop with its register by a list
  (``EQUIV_PAIRS``, a file of register and spare flop, one pair a line) and proves every
  unused spare flop constant.

Metal fix of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

This section records release 1.3, whose commit 407a5c7 rebuilds it; from release 2.0
the flow builds the fix into the base layers. Release 1.3 wires the fix for the wrap of
the 48-bit burst counts (design review row
C3) into release 1.2's layout of each revision, with no cell added, removed, moved or
resized. Both revisions use the same 10 spares of six clusters and rewire the same 24
nets. The fix's table
is ``flow/burst_wrap_eco.csv``, and ``make eco-base`` and ``make eco-revb`` apply it.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Spare
     - Cell
     - New connections
   * - ``spare_sched_10_buf0``
     - buf_4
     - A ``u_traj.u_issue.request_valid``, X ``eco_request_valid`` to ``aoi0`` of
       ``spare_sched_02``, about 270 um away
   * - ``spare_sched_02_flop0``
     - sdfrtp_1
     - The register ``counts_high``. D from ``eco_counts_high_next``. Q (on
       ``spare_sched_02_flop0_q``, its chain net) also drives ``aoi0`` B1 and ``buf0`` A.
       CLK, RESET_B, SCE and the chain stay.
   * - ``spare_sched_02_aoi0``
     - a21oi_2
     - A1 ``eco_request_valid``, A2 ``u_traj.u_issue.request_burst[47]``, B1 the flag; Y
       ``eco_counts_high_next_n``
   * - ``spare_sched_02_inv0``
     - inv_2
     - A ``eco_counts_high_next_n``, Y ``eco_counts_high_next``
   * - ``spare_sched_02_buf0``
     - buf_4
     - A the flag, X ``eco_counts_high`` to the issue stepper's mux and ``buf0`` of
       ``spare_sched_07``
   * - ``spare_sched_07_buf0``
     - buf_4
     - A ``eco_counts_high``, X ``eco_counts_high_east`` to the output stepper's mux
   * - ``spare_compress_05_mux0``
     - mux2_2
     - S ``eco_counts_high``, A0 the issue stepper's borrow (``_28385_``), A1 tied low; X
       ``eco_issue_negative_next`` to D of ``u_traj.u_issue.stage2_negative``
   * - ``spare_traj_11_mux0``
     - mux2_2
     - S ``eco_counts_high_east``, A0 the output stepper's borrow (``_28490_``), A1 tied
       low; X ``eco_output_negative_next`` to D of ``u_traj.u_output.stage2_negative``
   * - ``spare_sched_11_xor0``
     - xor2_1
     - A the next head burst's bit 47 (``_04830_``, D of ``u_sched.head[75]``), B the
       inverse of ``u_wstage.write_completed[47]`` (``_04156_``); X
       ``eco_head_order_kept``, high where bit 47 of both is equal
   * - ``spare_sched_11_mux0``
     - mux2_2
     - S ``eco_head_order_kept``, A1 the plain compare (``_26569_``), A0 the next head
       burst's bit 46 (``_04806_``, D of ``u_sched.head[74]``); X
       ``eco_head_written_next`` to D of ``u_sched.head_written``

Nets rewired, the same in both revisions:

- Nine new nets: ``eco_request_valid``, ``eco_counts_high_next_n``,
  ``eco_counts_high_next``, ``eco_counts_high``, ``eco_counts_high_east``,
  ``eco_issue_negative_next``, ``eco_output_negative_next``, ``eco_head_order_kept``
  and ``eco_head_written_next``.
- Six tie nets that lose pins: ``spare_sched_02_low``, ``spare_sched_07_low``,
  ``spare_sched_10_low``, ``spare_sched_11_low``, ``spare_compress_05_low`` and
  ``spare_traj_11_low``.
- Nine nets that gain a load or lose one to a mux: ``u_traj.u_issue.request_valid``,
  ``u_traj.u_issue.request_burst[47]``, ``spare_sched_02_flop0_q``, ``_28385_``,
  ``_28490_``, ``_04830_``, ``_04806_``, ``_04156_`` and ``_26569_``.

``request_burst[47]`` keeps all of its wire on met1 to met4 and gains a branch on met1
and met2. The others are routed anew on met1 and met2. Every other net keeps its wiring
line for line in the DEF, the 1,582 clock nets among them, and no wire of the fix enters
the reorder buffer's west mouth or the notch's inner corner. The masks that change are
mcon, met1, via and met2 (four), in both revisions; li1 under the new contacts stays
inside the cells' own pins, so its mask is unchanged (``make check-masks``).

A chip built with release 1.2's masks takes the fix by making those four masks again
from release 1.3's GDS of its revision and keeping every other mask of release 1.2,
from diffusion to li1 and from via2 to met5. Release 1.3's views (GDS, LEF abstract,
netlist, Liberty, SPEF, constraints) replace release 1.2's. The LEF abstract, the pins
and the clock tree do not change, so the top level's floorplan and routing stand. In the
netlist the register keeps the spare's instance name, ``spare_sched_02_flop0``, and its
place in its scan chain, so the chain lengths and the scan order stay.

Hand-off views
--------------

``make views`` rebuilds the views of both revisions from a clean checkout into
``build/views/base/`` and ``build/views/revb/`` (``make views-base`` or ``make
views-revb`` for one). Each folder holds:

- ``mseq.gds``, with pins on datatypes 16 and 20,
- ``mseq.lef``, the abstract described under Outline,
- ``mseq.v``, the final netlist without fill and tap cells,
- ``mseq_func.sdc``, ``mseq_func_80.sdc`` and ``mseq_shift.sdc``, the functional
  constraints of each grade and the shift constraints, written as plain SDC with the
  measured reference pins, and read back alone to the same slack at every corner,
- for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, a Liberty model of the
  functional mode (``mseq_CORNER.lib``), the constraints that go with it at each grade
  (``mseq_model_CORNER.sdc`` and ``mseq_model_CORNER_80.sdc``) and the SPEF extracted
  with the kit's max, nom and min rules (``mseq_CORNER.spef``),
- ``mseq_spares.csv``, the list of spare cells (under Spare cells).

Files of the 80 MHz grade end in ``_80``. The others serve both grades:

.. list-table:: View files by grade
   :header-rows: 1
   :widths: 34 33 33

   * - View
     - 75 MHz
     - 80 MHz
   * - Functional constraints
     - ``mseq_func.sdc``
     - ``mseq_func_80.sdc``
   * - Model constraints, each corner
     - ``mseq_model_CORNER.sdc``
     - ``mseq_model_CORNER_80.sdc``
   * - Liberty model, each corner
     - ``mseq_CORNER.lib``
     - ``mseq_CORNER.lib``
   * - Shift constraints
     - ``mseq_shift.sdc``
     - ``mseq_shift.sdc``
   * - GDS, LEF, netlist, SPEF, spare list
     - ``mseq.gds``, ``mseq.lef``, ``mseq.v``, ``mseq_CORNER.spef``, ``mseq_spares.csv``
     - the same

Each Liberty model is written in a session with its corner alone, from the 75 MHz
functional constraints without driving cells. The models leave out the exceptions that
end inside the block (the register handshake's bounded crossings), so they may be tighter
than the block on those paths.

One model of each corner serves both grades, because its arcs do not depend on the
clock period. Written from the 80 MHz constraints instead, every model of both revisions
comes out with the same text and the same values, except two entries of the base's
``core_clk`` pulse width table at tt, which differ by 0.00001 ns in their last printed
digit. That is the rounding of the period, far below any timing figure. ``make views``
writes each corner's model from the 80 MHz constraints again and fails if it differs
from the shipped model in text or by more than 0.00001 ns in any value. The grade enters
a chip's timing through the model constraints, which carry the grade's period, budgets
and bounds.

Using the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~

A model has one clock pin for each clock and no tree behind it. The port budgets, which
count from the edge at a reference register, must therefore be given as plain delays from
the clock pin, and these depend on the corner. The model constraints of each corner and
grade hold them, written from flat timing of the view's netlist and SPEF, together with
the clocks, uncertainty, derates, driving cell and loads of the grade's functional
constraints. A chip that uses a model must add the same to its own constraints:

- An input's ``-max`` delay is its budget plus the reference's late arrival, and its
  ``-min`` delay (0 ns in the budgets) plus the early arrival.
- An output's ``-max`` delay is its budget minus the early arrival, and its ``-min``
  delay (0 ns) minus the late arrival.
- The bounds that ignore clock latency (both resets and ``scan_en`` into ``cfg_clk``)
  are shortened by the latest insertion, from the clock pin, among the registers that
  each port reaches, because the model's setup arcs already have that insertion taken
  off.
- The 5% derates apply to the model's delay arcs, which carry none. Its setup and hold
  arcs already hold them.

The reference arrivals are the same at both grades, so only the budgets and bounds
differ between ``mseq_model_CORNER.sdc`` and ``mseq_model_CORNER_80.sdc``.

.. list-table:: Reference arrivals in the model constraints, early / late (ns, both grades)
   :header-rows: 1

   * - Corner
     - ``core_clk``, base
     - ``core_clk``, revision B
     - ``cfg_clk``, both
   * - ss_100C_1v60
     - 3.300 / 3.648
     - 3.301 / 3.649
     - 1.281 / 1.415
   * - tt_025C_1v80
     - 1.812 / 2.003
     - 1.813 / 2.004
     - 0.680 / 0.751
   * - ff_n40C_1v95
     - 1.215 / 1.343
     - 1.215 / 1.343
     - 0.441 / 0.487

The arrivals include the 5% derates and the driving cell at the clock pin. Counting every
budget from the mean arrival instead reads each input about 0.17 ns better than the block
at ss, in setup and in hold, and the reset bounds as written read the resets 3.3 ns
better (run 20).

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-models`` times each model alone in a testbench under the model constraints
of each grade, and the block flat from ``mseq.v``, the corner's SPEF and the grade's
functional constraints (``mseq_func.sdc`` or ``mseq_func_80.sdc``). For every port bit
and clock it compares the worst setup and hold slack. The model fails if it reads more
than 10 ps better than the block anywhere, or has no path where the block has one. Both
revisions pass at every corner and at both grades, with 1,398 checks each. The table
gives the worst difference, model slack minus flat slack, over each interface's inputs
and outputs. A positive figure is a model that reads better than the block, and a
negative one pessimism. The figures are from run 38's layouts. The two grades give the
same figures to the picosecond, although the flat setup slacks of the 80 MHz grade are
smaller.

.. list-table:: Worst model minus flat slack, setup / hold (ns, both grades)
   :header-rows: 1

   * - Revision, corner
     - ``ddr_``
     - ``s_axis_``
     - ``m_axis_``
     - ``reg_``
     - Others
   * - Base, ss
     - +0.001 / +0.002
     - +0.001 / +0.001
     - -0.233 / -0.230
     - +0.000 / +0.000
     - +0.000 / +0.000
   * - Base, tt
     - +0.001 / +0.002
     - +0.001 / +0.002
     - -0.123 / -0.124
     - +0.001 / +0.000
     - +0.001 / +0.001
   * - Base, ff
     - +0.001 / +0.001
     - +0.000 / +0.001
     - -0.082 / -0.081
     - +0.000 / +0.000
     - +0.000 / +0.000
   * - Revision B, ss
     - +0.001 / +0.002
     - +0.001 / +0.001
     - -0.140 / -0.144
     - +0.000 / +0.000
     - +0.000 / +0.000
   * - Revision B, tt
     - +0.001 / +0.002
     - +0.001 / +0.002
     - -0.075 / -0.077
     - +0.001 / +0.000
     - +0.001 / +0.001
   * - Revision B, ff
     - +0.001 / +0.001
     - +0.000 / +0.001
     - -0.049 / -0.051
     - +0.000 / +0.000
     - +0.000 / +0.000

Inputs agree with the block to within 3 ps either way, except the bound from
``scan_en`` into ``cfg_clk``, which the model reads up to 178 ps worse at ss (31 ps at tt
and 33 ps at ff). Every output reads worse in the model, by up to 0.299 ns at ss, 0.161
ns at tt and 0.109 ns at ff (``scan_out[3]`` of revision B), in both revisions and at
both grades. Flat timing credits the clock path that an output's register shares with the
reference register. The model has a single clock pin and cannot see that shared path.
The ``reg_`` outputs, on the short ``cfg_clk`` tree, lose at most 0.076 ns.

Rectangular derivative
----------------------

The derivative, ``mseq_rect``, is the same netlist laid out anew for a chip floorplan
that gives the block a plain rectangular slot, with the DDR3 controller along its north
side. It has its own layout and views (``build/views/rect``, the same files as the
revisions') and its own sign-off configurations, ``signoff/mseq_rect.toml`` and
``signoff/mseq_rect_80.toml``. Everything the sections above say of the ports, resets,
scan, spares and the models' use holds for it, except where this section differs.

- The die is 2,400 x 3,040 um, a plain rectangle, with the core 10 um inside every edge.
  The LEF abstract's SIZE is the die, and it has no notch.
- The supply pins are the met5 straps at the revisions' width and pitch, over the whole
  core.
- The budgets are revision B's: ``ddr_`` 7.3 ns (6.844 ns at 80 MHz), ``m_axis_``
  6.7 ns (6.281 ns), ``s_axis_`` 5.3 ns (4.969 ns), ``reg_`` 16 ns, scan 40%. Its
  constraints are revision B's files.

.. list-table:: Derivative's pins
   :header-rows: 1
   :widths: 22 8 70

   * - Group
     - Pins
     - Edge and order
   * - ``ddr_``
     - 398
     - North edge, met2, from x = 100 um eastward at 5.52 um: ``ddr_wdata[64:95]``,
       ``ddr_wdata[0:31]``, ``ddr_wstrb``, ``ddr_wvalid``, ``ddr_wready``, ``ddr_wlast``,
       AW, B, ``ddr_wdata[32:63]``, AR, ``ddr_rvalid``, ``ddr_rready``, ``ddr_rlast``,
       ``ddr_rid``, ``ddr_rresp``, ``ddr_rdata[0:31]``, ``[64:95]``, ``[32:63]``,
       ``[96:127]``, ``ddr_wdata[96:127]`` (to x = 2,291.49 um)
   * - ``s_axis_``
     - 130
     - West edge, met3, from y = 1,880 um upward at 4.76 um, in the revisions' order
   * - ``m_axis_``
     - 145
     - South edge, met2, from x = 1,260 um eastward at 7.36 um to x = 2,320 um, in the
       revisions' order
   * - ``reg_``
     - 75
     - South edge, from x = 100 um eastward at 8.28 um, as in the revisions
   * - Register clock and reset
     - 2
     - South edge, ``cfg_clk`` at x = 730 um and ``cfg_rst_n`` at 750 um
   * - Core clock, reset and scan enable
     - 3
     - South edge, ``core_rst_n`` at x = 789.6 um, ``core_clk`` at 809.4 um and
       ``scan_en`` at 829.2 um
   * - Test
     - 17
     - South edge, from x = 880 um eastward at 8.28 um: ``test_mode``,
       ``scan_in[0:7]``, ``scan_out[0:7]``

.. list-table:: Derivative's core clock tree, measured (run 38)
   :header-rows: 1

   * - Corner
     - Mean insertion (ns)
     - Window (ns)
     - Earliest to latest (ns)
     - Clock gates (ns)
   * - ss_100C_1v60
     - 3.547
     - 0.351
     - 3.322 to 3.673
     - 2.989 to 3.233
   * - tt_025C_1v80
     - 1.939
     - 0.177
     - 1.831 to 2.008
     - 1.661 to 1.784
   * - ff_n40C_1v95
     - 1.288
     - 0.118
     - 1.214 to 1.332
     - 1.110 to 1.196

``cfg_clk`` has a mean insertion of 1.201 ns at ss with a 0.061 ns window. The tree has
2,001 gate copies on ``core_clk``. The chip should assume 3.5 ns of insertion at ss at
either grade, as for the revisions.

Sign-off gives the derivative, on the workload at tt, 115.6 mW at 75 MHz and 120.1 mW at
80 MHz, and a worst setup slack at ss of +0.453 and +0.076 ns (run 38). Its Liberty
models serve both grades, and ``make check-models`` finds no port of either grade more
than 10 ps better in the model than in flat timing. Its delivered constraints name
``u_sched.queue[1657]$_DFF_P_/CLK`` and ``u_cfg_port.reg_rdata[17]$_DFFE_PP0P_/CLK`` as
the reference registers.

What is estimated or not signed off
-----------------------------------

- SRAM timing, power and IR drop rest on the kit's typical-only Liberty view and the
  5 mW figure, so they are estimates at every corner.
- The Liberty models are compared with the block's flat timing at its own ports (under
  Hand-off views), not in a chip's timing.
- The LEF abstract was checked for pin access, not routed to at a chip level.
