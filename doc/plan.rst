Heilbronn-MSEQ design plan
==========================

Heilbronn-MSEQ is the long-delay memory sequencer of a GEO satellite channel emulator. It
takes four complex samples per cycle from the down-converter, compresses them, writes them
into a ring buffer in DDR3 through a 128-bit AXI4 master, reads them back along a
piecewise-linear delay trajectory and hands them to the interpolator with the fractional
delay in TUSER. The chip carries two instances, one for each link direction, each with its
own DDR3 channel. The block is built in sky130 with the sky130_fd_sc_hd cells and ten
sky130 SRAM macros, runs at 75 MHz and has about 35,000 cells.

This plan is the specification of the structure, the clocks, the floorplan and the timing
budgets. What is seen at the ports and registers is specified in the Heilbronn-MSEQ
interface document, and the figures there are not repeated here.

Data flow
---------

An input beat carries four samples of 16-bit I and Q. The compressor packs 12 samples
(three beats) into one 256-bit block, so a block leaves every three cycles as two 128-bit
staging beats. A 16-beat burst holds eight blocks, 96 samples, which is 24 input cycles.
The block therefore writes one 16-beat burst and reads one 16-beat burst every 24 cycles,
and W and R are 67% busy.

All timing inside the block is counted in accepted input beats (ticks). The write side,
the issue-side stepper and the output side advance together on each tick, so the output
stays locked to the input and the delay in samples is the programmed delay.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 50 18

   * - Unit
     - Module
     - Function
     - Macros
   * - Compressor
     - ``mseq_compress``
     - Input boundary register, block exponent, rounding and saturation, check field,
       write-side burst, ring index and lap counters, capture on the 24-beat grid
     -
   * - Write staging
     - ``mseq_wstage``
     - 32 burst buffers, burst descriptors, drops on the grid, W channel, write-completed
       count
     - 4 x 512x32
   * - Scheduler
     - ``mseq_sched``
     - 32-entry request queue, discards, write or read choice, bank window, AW, AR and B
       boundary registers
     -
   * - Trajectory
     - ``mseq_traj``
     - Segment table and valid bits, commit and read-back, issue-side stepper, sixteen-entry
       segment FIFO, output-side stepper, timeline
     - 2 x 256x32
   * - Reorder buffer
     - ``mseq_rob``
     - R boundary register, tag pool, ID-to-slot map, beat counters, 32 slots of 16
       beats, slot states
     - 4 x 512x32
   * - Decompressor
     - ``mseq_decomp``
     - 256-bit block to 12 samples
     -
   * - Aligner
     - ``mseq_align``
     - Descriptor delay line of 16 ticks, fetch on the spare read cycles, two block
       windows, check compare, four 4-sample selects, output register
     -
   * - Register file
     - ``mseq_regs``
     - Control and status registers, core half of the register handshake
     -
   * - Register port
     - ``mseq_cfg_port``
     - ``reg_`` port on ``cfg_clk``, four-phase handshake with ``mseq_regs``
     -
   * - Wrappers
     - ``mseq_sram_512x32``, ``mseq_sram_256x32``, ``mseq_clock_gate``, ``mseq_sync``,
       ``mseq_reset_sync``
     - Kit macros, ``sky130_fd_sc_hd__sdlclkp``, two-flop synchronizers, reset
       synchronizers
     -

The top module ``mseq`` instantiates the units and the three reset synchronizers. Its
sizing parameter NUM_TAGS (16 to 27, default 27) sets the tag pool, the ID-to-slot map and
the default READ_LEAD. The reorder buffer keeps its four macros and 32 slots at every
setting. The interface document derives why 27 is the largest useful value.

Pipeline
--------

Every stage is sized for about 10 ns of logic at the slow corner (see `Timing budgets`_).

- Write path. The input boundary register feeds a three-beat gather. The exponent takes
  one stage (OR of 24 magnitudes and a leading-one detect), and the shift, rounding and
  saturation of 24 values another. The block is written into staging through port 0 of
  the four macros, beat 0 and beat 1 in successive cycles.
- W path. Staging is read through port 1. The macro's data are captured in the half
  cycle after its falling-edge output and then move to the W boundary register, which
  has a skid buffer on ``ddr_wready``.
- Issue path. The issue-side stepper updates the delay in burst, offset and fraction form
  (no divide by 96), forms the position and compares it with the last requested burst.
  Requests go into the queue. The scheduler makes its bank check and its choice in one
  cycle and loads the AW or AR register. A request reaches ARVALID within seven cycles of
  its tick.
- R path. The R boundary register feeds the ID-to-slot map and the tag's beat counter,
  and the beat is written at row slot x 16 + beat through port 0 of the reorder macros.
- Output path. The output-side stepper makes one descriptor per tick. The aligner holds
  it for 16 ticks, in which the fetch logic reads the needed rows through port 1 on the
  cycles that the steady stream leaves free (one row in three), captures them in the half
  cycle after the macro's output, decompresses them and fills a block window. Before a
  boundary it fills the second window for the first beat after the jump. The four
  4-sample selects and the check compare feed the output register, and a fixed pipeline
  makes up the 8 cycles of OUT_LATENCY.

No logic stands between a macro's read data and its capture register.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 34 21 21

   * - Instances
     - Macro
     - Port 0
     - Port 1
   * - ``u_wstage.u_ram[0..3]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - Compressor writes
     - W reads
   * - ``u_rob.u_ram[0..3]``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - R writes
     - Output reads
   * - ``u_traj.u_table[0..1]``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - Commits and read-back
     - Issue-side stepper reads

The four macros of a group are used side by side as one 128-bit wide memory (64 bits for
the table). Port 0 of every macro has its data pins on the bottom edge in R0, and port 1
has its read data on the top edge. The kit ships only a typical Liberty view
(tt, 1.8 V, 25 C) of these macros, so every figure below that rests on SRAM timing or
power is an estimate, and sign-off derates the macros by 10%.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Clock
     - Functional
     - Shift
     - Domain
   * - ``core_clk``
     - 75 MHz (13.333 ns)
     - 25 MHz (40 ns)
     - Everything but ``mseq_cfg_port``
   * - ``cfg_clk``
     - 25 MHz (40 ns), asynchronous
     - 25 MHz (40 ns)
     - ``mseq_cfg_port``

There are two modes. In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift``, case
analysis holds ``scan_en`` and ``test_mode`` at 1, both clocks run at 25 MHz, and every
scan port has 40% of the period outside the block. The two clocks are asynchronous in
both modes. Every crossing goes through ``mseq_sync`` and has a bounded delay in the
constraints, with no false path on data.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` reach the ``core_clk`` flops through ``mseq_reset_sync``
instances that assert and release synchronously to ``core_clk``. One gives the core reset
to every core unit. A second gives ``cfg_rst_n`` to the core half of the register
handshake in ``mseq_regs``, so that a core reset never cuts an acknowledge short, and so
that no asynchronous assertion in one reset domain can tear a register write made in the
other on the same clock. The ``cfg_clk`` flops take ``cfg_rst_n`` through a synchronizer
that asserts at once and releases on ``cfg_clk``. ``test_mode`` bypasses all three.
The address and write-data registers on the ``cfg_clk`` side have no reset, so they stay
stable through an access. The behaviour at the ports, the minimum reset length of 320 ns
and its derivation stand in the interface document.

Scan and clock gating
---------------------

Scan is full. Every flop is a scan flop, swapped in after the floorplan, and the chains
are stitched by location after a first global placement. ``scan_in[7:0]`` and
``scan_out[7:0]`` carry eight chains. Chains 0 to 6 hold the ``core_clk`` flops in
roughly equal lengths, and chain 7 holds the ``cfg_clk`` flops. No chain mixes clock
domains, so no lockup latch is needed, and no chain ends on the first stage of a
synchronizer. ``scan_en`` has its own buffer tree. A short simulation of our own shifts a
pattern through every chain of the final netlist.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``mseq_clock_gate``, with SCE on
``scan_en`` so that every gate is open in shift mode. Every gate stands in the RTL, and
synthesis infers none.

- Every register group of 16 bits or more that loads in well under most cycles has its
  own gate, at its natural granularity: each queue, FIFO, skid, line, order and aligner
  entry, each slot, each gather beat of the compressor, each configuration register,
  and the burst, delay, numbering and request registers of each stepper.
- A gate's enable is exactly the load condition of its registers, or the OR of those
  conditions, so a register loads the same values on the same cycles as without the
  gate. Equivalence of the RTL with its netlists proves it.
- A register with an asynchronous reset keeps its load condition, and reset also holds
  its gate open, so that a reset that is low from time zero clears it in simulation.
- Each SRAM port is gated on its own port enable. A deselected port sees no edge, and
  its read data keep their last value. Its chip select still follows the enable, so
  that a port whose gate scan holds open neither reads nor writes.
- No gate takes its enable from the R channel or the tag release, because revision B
  decomposes that cone register input by register input. The one exception is the R
  beat register, gated on RVALID alone, as synthesis gated it before.
- AXI valid and ready flops, the tag registers, the bank timers and every group that
  loads in most cycles (the head, the capture registers, the output beat) stay on the
  core clock.

Up to release 1.3 no gate covered an AXI handshake, the tags, the slots, the steppers or
the beat counters, so that the timeline and the AXI protocol could never stop for an
enable. A gate whose enable is the load condition itself cannot stop a register that
would have loaded, so the rule now keeps only the handshakes, the tags, the bank timers
and the R channel's cone on the core clock. The reason for the change is the power
report of release 1.3 (section Power below).

Floorplan
---------

The outline is a rectangle of 2,900 x 2,700 um with a 1,000 x 800 um notch at its
northeast corner (x above 1,900 um and y above 1,900 um), where the DDR controller sits.
This is the trial outline, and its size is fixed at RTL freeze from the measured cell
area. The core is inset 5 um from the outline on every side, including the notch.

Utilization
~~~~~~~~~~~

Utilization is (standard cells + tap cells + macros) / core area of the notched outline.
Fill cells are not counted.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Figure
     - Basis
   * - 2 KB macro, 683.10 x 416.54 um
     - 0.2845 mm2 each
     - kit LEF
   * - 1 KB macro, 479.78 x 397.50 um
     - 0.1907 mm2 each
     - kit LEF
   * - Macros, 8 + 2
     - 2.658 mm2
     -
   * - Standard cells after scan and repair
     - 0.50 mm2
     - estimate
   * - Tap cells, one per 28 um of row (about 54,000)
     - 0.07 mm2
     - estimate
   * - Core, 2,890 x 2,690 um less the 1,000 x 800 um notch
     - 6.974 mm2
     -
   * - Utilization
     - 46.3%
     - estimate

Taps are placed in a checkerboard at 14 um, so each row carries one tap (0.46 x 2.72 um)
every 28 um. About 4.1 mm2 of the core is left for rows once the macros and their halos
are taken out, which gives about 54,000 taps. At RTL freeze the measured cell and tap
areas set the core to (cells + taps + 2.658 mm2) / 0.46, and both sides of the bounding
box are scaled by the same factor around a fixed 1,000 x 800 um notch.

Macro placement
~~~~~~~~~~~~~~~

::

  y=2700 +--------------------------------------------+
         |  north channel (W read data of WS0, WS1)   |   notch
         | [WS0 R0]         [WS1 R0]      W regs      |   (DDR controller)
         |  band: WS0/WS1 writes, WS2/WS3 reads sched |
         | [WS2 R0]         [WS3 R0]                  +----------------------+ y=1900
         |                              corner keep-out     R regs           |
  s_axis |  compressor                [ROB0 MX]             [ROB1 MX]        |
  ====>  |  trajectory steppers        band: capture, decompressor, aligner   | m_axis
         |  regs, cfg port            [ROB2 R0]             [ROB3 R0]        | ====>
         | [TT0 R0] [TT1 R0]                          output regs            |
  y=0    +--------------------------------------------+----------------------+
          reg_, clocks, resets, test (x 0 to 1450)     m_axis (revision B)

.. list-table::
   :header-rows: 1
   :widths: 28 22 14 36

   * - Instance
     - Lower left (um)
     - Orient
     - Reason
   * - ``u_wstage.u_ram[0]`` (WS0)
     - 60, 2163.5
     - R0
     - Reads into the north channel
   * - ``u_wstage.u_ram[1]`` (WS1)
     - 803.1, 2163.5
     - R0
     - Reads into the north channel
   * - ``u_wstage.u_ram[2]`` (WS2)
     - 60, 1607.0
     - R0
     - Reads into the band, writes face the compressor
   * - ``u_wstage.u_ram[3]`` (WS3)
     - 803.1, 1607.0
     - R0
     - Reads into the band, writes face the compressor
   * - ``u_rob.u_ram[0]`` (ROB0)
     - 1353.8, 1063.5
     - MX
     - Reads face the band, writes face the R registers
   * - ``u_rob.u_ram[1]`` (ROB1)
     - 2116.9, 1063.5
     - MX
     - Reads face the band, writes face the R registers
   * - ``u_rob.u_ram[2]`` (ROB2)
     - 1353.8, 446.9
     - R0
     - Reads face the band
   * - ``u_rob.u_ram[3]`` (ROB3)
     - 2116.9, 446.9
     - R0
     - Reads face the band
   * - ``u_traj.u_table[0]`` (TT0)
     - 60, 120.0
     - R0
     - Commits from the register port below
   * - ``u_traj.u_table[1]`` (TT1)
     - 619.8, 120.0
     - R0
     - Stepper reads face north

The flow snaps these positions to the placement grid and to the power straps, and finds
the instances by name.

- Staging is a 2 x 2 array in the northwest. WS0 and WS1 read through their top edges
  into a 120 um north channel, and WS2 and WS3 into the 140 um band between the rows.
  Both lead east to the W registers beside the notch's west-facing edge, about 400 um
  away.
- The reorder buffer is a 2 x 2 array under the notch, shifted west. The top row is MX
  and the bottom row R0, so all four read ports face the 260 um band between the rows,
  where capture, decompressor and aligner sit. The band was 200 um up to release 1.3,
  where global routing ran over the reserve at its west opening in every layout
  (review row R23). The half-cycle read path is the tightest
  path of the block, so the read ports get the short side. The top row's write ports face
  the R registers under the notch's north-facing edge. The bottom row's write data take a
  registered detour down the west side, which costs a cycle of R latency but leaves the
  read side alone.
- The output registers sit near the southeast corner, within about 1 mm of both the east
  pins and the revision B pins on the south edge.
- The table macros sit in the southwest beside the register port, with both steppers
  north of them. Only burst requests (about 30 bits) go to the scheduler, and only
  offset and fraction (about 40 bits) to the aligner.

Keep-outs and channels
~~~~~~~~~~~~~~~~~~~~~~

- No macro lies within 400 um of the notch's inner corner (1,900, 1,900). The nearest are
  WS3 at 414 um and ROB0 at 420 um. Both 128-bit AXI data buses converge there. The
  plan first put a partial placement blockage at 60% density over the 300 um square
  southwest of the corner. The flow never built it, and the detailed placer takes a
  partial blockage for a full one, so the corner has the macro keep-out alone; global
  routing has not run over the reserve there in any layout (review row R26).
- Every macro has a channel of at least 60 um on each side, and none is flush with the
  outline. The channel between WS0 and WS1 (and WS2 and WS3) is 60 um wide and carries
  their address pins. Channels narrower than 100 um get a soft placement blockage, so that
  the placer does not fill their mouths.
- A soft placement blockage covers the read band's west opening, from 60 um west of the
  macros' edge to 40 um inside the band. The band's wires to the rest of the core all
  leave there, between two macro corners.
- Each macro has a 10 um placement halo, in which rows are cut.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Interface
     - Pins
     - Edge and order
   * - ``s_axis_``
     - 130
     - West edge, y about 900 to 1,500 um, beside the compressor
   * - ``m_axis_``
     - 145
     - East edge below the notch, y about 150 to 900 um. Revision B moves them, in the
       same order, to the south edge's east half (see `Revision B`_).
   * - ``ddr_aw``, ``ddr_w``, ``ddr_b``
     - 208
     - Notch's west-facing edge (x = 1,900 um). W data take the north part, AW and B the
       pins nearest the corner.
   * - ``ddr_ar``, ``ddr_r``
     - 190
     - Notch's north-facing edge (y = 1,900 um). R data take the east part, AR the pins
       nearest the corner.
   * - ``reg_``
     - 75
     - South edge, west half, under the table macros
   * - Clocks and resets
     - 4
     - South edge, west half. ``core_clk`` at its east end, about x = 1,400 um.
   * - Test
     - 18
     - South edge, west half

The east half of the south edge carries no pin in the base revision, because revision B
puts ``m_axis_`` there. Pins use met3 on the vertical edges and met2 on the horizontal
ones. Signals route on met1 to met4.

Power grid
~~~~~~~~~~

- met1 rails (0.48 um) on every cell row.
- met4 vertical straps, 1.6 um wide at a 50 um pitch, in the standard-cell areas only,
  because the macros use met4 for their own pins and rings.
- met5 horizontal straps, 3.2 um wide at a 100 um pitch, over the whole core. They reach
  each SRAM's met4 ring (``vccd1``, ``vssd1``) through via4 wherever they cross it, at
  least four times for each macro.
- The block's supply pins are its met5 straps, where the chip grid lands.

The grid is sized for the block's power on the workload at tt (section Power below),
160 mW in release 1.3 and 113.5 mW in release 2.0. At 160 mW that is 89 mA, or
12.3 mA/mm2 over the core. A met5 strap fed at both ends of a 2,900 um run with a 100 um
band drops 1.23e-8 A/um2 x 100 um x (0.0285 ohm / 3.2 um) x 2,900^2 / 8 um2, about
12 mV, or 0.6% of 1.8 V. The met4 straps and met1 rails add well under 1 mV at these
pitches. This leaves most of the 3% per rail for the vias and for the chip grid above,
since the drops of the two levels add. Sign-off feeds the grid at the met5 pins and
reads 0.046% in release 1.3 and 0.039% in release 2.0.

Power
~~~~~

The first estimate was about 110 mW at tt: 60 mW of logic, half of it the clock, and
5 mW for each SRAM as the specification's limits take it. Sign-off measured 160.0 mW on
the workload at tt in release 1.3 (run 26), 45% more. The breakdown of that run (run 27,
``make power-breakdown``) shows where the estimate went wrong.

.. list-table:: Release 1.3, base, workload at tt (sign-off's power table)
   :header-rows: 1
   :widths: 44 14 42

   * - Class
     - mW
     - Note
   * - Flops
     - 37.2
     - 11,535 flops, 10,179 of them on an ungated clock (32.4 mW)
   * - Clock gates
     - 3.2
     - 408 copies of 12 gates, whose enables were high in nearly every cycle
   * - Clock tree buffers and inverters
     - 17.3
     - 1.25 uW for each sink of a leaf buffer
   * - Hold buffers
     - 0.1
     -
   * - Other logic
     - 12.9
     - hold multiplexers, repair buffers, data path
   * - SRAMs, Liberty
     - 39.2
     - 13.8 pJ per edge on each port's clock pin, selected or not
   * - SRAMs, specification figure
     - 50.0
     - 5 mW for each macro, added by sign-off
   * - Total
     - 160.0
     -

The estimate left out the SRAMs' own clock energy, which their Liberty charges on every
edge of both ports, and it took the clock as half of the logic where it is three
quarters of it. An sdfxtp_1 takes 19.9 fJ on each clock transition, 2.99 uW when it is
clocked in every cycle, whether or not it loads. The enable census (``make
enable-census``) finds 9,504 of the 11,396 register bits of the RTL behind a load
enable. 7,496 of those bits load in under a tenth of the workload's cycles, and 4,401 of
them never do, yet only 1,356 flops sat behind a gate, and those gates opened in every
cycle.

From release 2.0 on every such group has its own gate (section Scan and clock gating),
each SRAM port is gated on its enable, and a gate copy drives up to 16 flops as the
clock-pin slew allows (section Clock tree). The estimate of each change before its run, from the measured costs, and
its measure afterwards:

.. list-table:: Savings at tt, release 1.3 to release 2.0, base, mW
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Estimate
     - Measured
     - 1.3 to 2.0
   * - Flops, under gates of their own groups
     - 18.9, and up to 1.9 more behind the compressor
     - 23.2
     - 37.2 to 14.0
   * - Clock tree, fewer leaf sinks
     - 7.5
     - 5.9
     - 17.3 to 11.3
   * - Clock gates, larger copies
     - 1.2
     - -2.3
     - 3.2 to 5.5
   * - SRAMs, each port gated on its enable
     - 16.8
     - 16.9
     - 39.2 to 22.4
   * - Other logic and hold, the hold multiplexers gone
     - not estimated
     - 2.8
     - 13.1 to 10.2
   * - Total
     - 44.4
     - 46.4
     - 160.0 to 113.5

The copies cost more than the estimate, which took copies of 16 flops within a small
box: sign-off's clock-pin slew at tt (section Clock tree) needs 1,826 copies. The flops
saved more, because every group of 16 bits or more with an enable has a gate, not only
those that load in under half of the cycles. Revision B goes from 160.8 to 114.4 mW
(run 29).

The specification's 50 mW for the SRAMs stays as it is. Power is measured by sign-off on
the final layout, with activity from the netlist's own workload run and without glitch
power. The SRAM figures rest on the kit's typical view and are estimates.

Clock tree
~~~~~~~~~~

The ``core_clk`` tree starts at its pin near the middle of the south edge. The top's
budgets assume an insertion delay of 3.5 ns and a skew of 0.6 ns, so the tree is built
to:

- a mean insertion delay of 3.5 ns at ss within 0.05 ns, over the register clock pins and
  the 20 SRAM clock pins,
- all of those pins inside a 0.6 ns window, at every corner.

The top times its paths to and from our ports against a clock at 3.5 ns. An error in
the mean is lost in full on each of those paths, on setup one way and on hold the other,
so the mean is held to 0.05 ns (0.1 ns up to release 2.1).

A clock gate is a node of the tree, not an end point. Its clock pin leads its flops by
the gate delay, about 0.46 ns at ss, so it is left out of the mean and the window and
reported on its own. The tree builder balances the lead.

The tree is built as follows:

- Every clock gate is copied until each copy drives at most 16 flops, and the half
  perimeter of their box plus 16 um for each flop comes to no more than 235 um. The
  copies are leaves of the tree and are not resized by it. A copy's clock pin costs
  about as much power in each cycle as two flops' clock pins, so copies should be large,
  but sign-off holds every register clock pin to 150 ps of slew at tt. Over 940 copies
  of a first gated layout an ``sdlclkp_4`` copy's edge at tt came to 18 ps, 6.8 ps a
  flop and 0.44 ps an um of half perimeter (R2 0.93), and the rule aims at 120 ps. The
  flops of one gated group lie along their readers, so the rule takes 1,826 copies for
  8,722 flops on the final base. Up to release 1.3 a copy drove at most four flops
  within 40 um, where the gates saved nothing once their enables were high half the
  time. The copies lead their flops by about 0.46 ns on the mean at ss, and the window
  is 0.420 ns (run 29). A gate in front of an SRAM port sits at the port's clock pin.
- Inverters (``inv_4`` to ``inv_16``) form the trunk and the branches, and clock buffers
  (``clkbuf_2`` to ``clkbuf_16``) drive the leaf clusters. A buffer stage costs about
  0.4 ns at ss and an inverter stage 0.2 to 0.3 ns.
- The trunk climbs 1.4 mm from the pin to the middle of the sinks, and every path has
  13 to 15 levels below the root. The tree comes out at about 2.9 ns at ss on the
  placement estimates.
- ``clkbuf_8`` cells between the pin and the root bring the mean on the estimates to
  a target below 3.5 ns, where the tree alone falls short of it: 3.22 ns on the base,
  whose tree alone comes to 2.80 ns at 12.5 ns, and 3.02 ns on the rectangular
  derivative. The last of them takes the size, of five, that lands nearest, which has
  been within 0.06 ns. Every sink gets the same delay, so the window does not change.
  The derivative's tree alone now comes to 3.07 ns, over its target, so it gets no
  root buffer at this step.
- Routing and the repair of the tree on the routed wires add 0.07 to 0.49 ns to the
  mean; the repair raises it most where it keeps several rounds, because it delays the
  early sinks. So once the routed tree is repaired, the mean is measured again on the
  extracted wires, and the last two root buffers are resized, or one more is added,
  or, over the target, the last one is taken out, whichever lands nearest 3.5 ns. A
  tree without root buffers gets one at the clock pin, sized, where the routed mean
  falls short. Only the changed buffers' nets are routed again. The stage reads the
  mean by running the tree check itself, because the router's own extraction read it
  0.027 ns low (review row R46): 3.527 ns on the base, with one of its three root
  buffers taken out, and 3.547 ns on the derivative, whose tree needs none.
- After the root delay, the routed design is read as sign-off reads slews (the open
  extractor at ss, the SRAM pins held to the constraints' 0.75 ns), because that
  extractor reads some long nets heavier than the router's own. A net with a pin over
  the limit gets a buffer halfway between its driver and that pin and is routed again.
  The derivative needed one, on a 1.7 mm net to an SRAM data pin.

The clock tree script of the project measures the mean and the window at every corner
and mode on the routed design, because sign-off's figures leave out macro clock pins.
It is run after every change of RTL or layout. The SRAM clock pin loads come from the
typical view, so their arrival is an estimate. The ``cfg_clk`` tree is small and has no
insertion target.

Timing budgets
--------------

Budgets are at ss, 1.60 V, 100 C with 5% derates on cells and nets, early and late, and a
setup uncertainty of 0.4 ns. Port budgets count from the mean clock arrival at the
registers. A register can sit up to 0.3 ns from that mean inside the 0.6 ns window, and
its own clock arrival is derated by 5% of 3.5 ns (0.175 ns), so every port path loses
0.475 ns to the clock. We use the scan flop ``sky130_fd_sc_hd__sdfrtp_1`` at ss, with a
setup time of about 0.65 ns and a clock-to-output delay of about 0.6 ns at low load.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Path
     - Outside
     - Left for the clock period
     - Left for logic and wire
   * - ``s_axis_`` input to flop
     - 5.3 ns
     - 13.333 - 5.3 - 0.4 - 0.475 = 7.16 ns
     - (7.16 - 0.65) / 1.05 = 6.20 ns
   * - Flop to ``m_axis_`` output, base
     - 5.3 ns
     - 7.16 ns
     - 7.16 / 1.05 - 0.6 = 6.22 ns
   * - Flop to ``m_axis_`` output, revision B
     - 6.7 ns
     - 5.76 ns
     - 4.88 ns
   * - ``ddr_`` input to flop, base
     - 6.0 ns
     - 6.46 ns
     - 5.53 ns
   * - ``ddr_`` input to flop, revision B
     - 7.3 ns
     - 5.16 ns
     - 4.29 ns
   * - Flop to ``ddr_`` output, base
     - 6.0 ns
     - 6.46 ns
     - 5.55 ns
   * - Flop to ``ddr_`` output, revision B
     - 7.3 ns
     - 5.16 ns
     - 4.31 ns
   * - ``reg_`` port on ``cfg_clk`` (40 ns)
     - 16 ns
     - 40 - 16 - 0.4 - 0.1 = 23.5 ns
     - 21.7 ns
   * - Flop to flop on ``core_clk``
     -
     - 13.333 - 0.4 - 0.35 = 12.58 ns
     - 10.8 ns less local skew
   * - SRAM read data to capture flop
     - half a period
     - 6.667 - 0.4 - 0.35 - 0.58 = 5.34 ns
     - 4.5 ns for wire (estimate)

- The ``cfg_clk`` tree is small, so its clock term is about 0.1 ns.
- A flop-to-flop path loses up to 0.35 ns to the 5% derates on the parts of launch and
  capture clock that they do not share.
- The SRAM launches at the falling edge of its clock. Its typical view gives 0.53 ns from
  that edge to the read data, 0.58 ns with sign-off's 10% derate. The macro's real read
  time at ss is not characterized, so the figure is an estimate.
- Revision B takes 1.3 ns more on ``ddr_`` and 1.4 ns more on ``m_axis_``. Every AXI and
  sample port is registered at the boundary with only a skid buffer between pin and flop.
  The one exception is the RLAST handshake, whose ID names a freed tag in the AR register
  on the same edge. That path looks up the tag's busy bit and ends at the AR register,
  the tag records and the bank timers, about 60 flops. It had 1.5 ns of slack at the
  base budget after the tree (placement estimates).
  A ready input fans out to a 128-bit enable through a buffer tree of about 1.5 ns, which
  fits the 4.3 ns of revision B without a new flop.

Hold is checked at ff with 50 ps of uncertainty, in both modes. Inputs may change at the
mean clock arrival (a minimum input delay of 0), so a pin-to-flop path into a register
that is clocked late in the window needs up to about 0.4 ns of delay, which hold repair
adds. The static IR drop limit is 3% on each rail with 5 mW for each SRAM.

Spare cells
-----------

Both revisions carry a pool of spare cells, so that a late change of function can be
wired in metal alone. The pool is added in the base's flow right after global placement
(``flow/spares.tcl``), before the resizer, the clock tree and routing, so that the tree
reaches the spare flops and the resizer sees their loads. Revision B leaves the pool in
place and unused.

Content
~~~~~~~

Every cluster holds the same 15 cells, 152.7 um2:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Cell
     - Count
     - Reason
   * - ``sdfrtp_1``
     - 2
     - Scan flop with an asynchronous reset, the design's usual register. A fix that adds
       state takes it without a new scan or reset scheme.
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - Any function can be built from them. Drive 2 carries the 100 to 300 um that a
       fix's net may span to the next cluster.
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - An enable or a set term in one stage.
   * - ``mux2_2``
     - 1
     - Selects an old or a new value at a register input, the commonest small fix.
   * - ``xor2_1``
     - 2
     - Compares and the carry terms of counters. Drive 1, because an XOR's loads are
       local.
   * - ``inv_2``
     - 2
     - Polarity.
   * - ``buf_4``
     - 1
     - Drives a new net of more than about 300 um or a fanout.
   * - ``conb_1``
     - 1
     - The cluster's own tie cell.

Count and spread
~~~~~~~~~~~~~~~~

There are 60 clusters, 900 cells and 9,159 um2. That is 1.6% of the 0.583 mm2 of
standard cells at placement without the pool, in the middle of the usual 1 to 2%, and
it takes utilization from 45.76% to 45.89%, under the specification's 46%. The 17,000
um2 left to 46% would have allowed 2.9%, but the tree and repair grow with every flop,
and the known fix (below) needs a small part of four clusters. From release 2.0 the
clock gates remove the hold multiplexers of the gated groups, and the final base comes
to 45.50% with the same pool.

Clusters follow the logic. Synthesis is flat, so only the registers keep their unit's
name, and the clusters of a unit go by its core flops:

- A unit with 200 core flops or more gets a share of the 60 clusters in proportion to
  its flops (largest remainder). The register port, the reset synchronizers and the
  ``cfg_clk`` side get none.
- A unit's flops are halved across the longer side of their box, largest part first,
  until there is a part for each cluster. The cluster sits at the flop of its part that
  lies nearest the part's centre.
- No cluster is centred in a routing hot spot: the reorder buffer's read band at its
  west mouth (from 100 um west of the macros' edge to 60 um inside) and where the
  channel between its columns crosses it (40 um either side), over the band's height
  and 60 and 50 um beyond, where global routing ran over the reserve up to release 1.3,
  and the notch's inner corner (x and y 1,750 to 1,960 um). The boxes follow the macros.
  Where every flop of a unit's part lies in them, the cluster goes to the unit's flop
  outside them that lies nearest the part's centre.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Clusters
     - Core flops
   * - ``u_sched``
     - 16
     - 3,074
   * - ``u_align``
     - 13
     - 2,395
   * - ``u_traj`` (both steppers)
     - 12
     - 2,253
   * - ``u_rob``
     - 7
     - 1,239
   * - ``u_compress``
     - 6
     - 1,178
   * - ``u_wstage``
     - 5
     - 926
   * - ``u_regs``
     - 1
     - 267

The cells of a cluster are laid out in rows of about 20 um at the anchor flop, and
legalized with the design. They are then held in place (FIRM), so the tree, repair and
the ECO of revision B move none of them.

Tie-off
~~~~~~~

Every input of a spare gate, and D of a spare flop, is tied low by the cluster's own
``conb_1`` on the net ``spare_UNIT_NN_low``. Its HI output is left open for a fix that
needs a 1. A fix therefore rewires an input in metal without a new cell. The gates, the
tie cell and its net are dont_touch, so repair neither sizes nor removes them. Their
outputs drive nothing.

Clock, reset and scan of the spare flops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix must change no cell of the clock tree, so the spare flops are sinks of the
``core_clk`` tree from the start. They are not dont_touch, because the tree builder must
reach them, but they are held in place like the gates.

- CLK is on ``core_clk`` before the tree is built, and the tree's leaf nets reach it.
  The clock tree script counts them with the other sinks.
- RESET_B is on the nearest leaf net of the core reset tree (the net with the most reset
  pins), so a used flop resets with its neighbours and its recovery and removal are
  timed now. A fix that wants another reset rewires that pin.
- SCE is on the nearest scan enable net. SCD and Q join the chain: the two flops of a
  cluster stand just ahead of the nearest chain flop. A fix rewires D only, and the
  chain stays whole.

Naming
~~~~~~

A cluster is ``spare_UNIT_NN``, with ``NN`` counting the unit's clusters from west to east
(for example ``spare_sched_11``). Its cells are ``spare_UNIT_NN_ROLE``, where ROLE is
``flop0``, ``flop1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``aoi0``, ``oai0``,
``mux0``, ``xor0``, ``xor1``, ``inv0``, ``inv1``, ``buf0`` or ``tie``. The flops' chain
nets are ``spare_UNIT_NN_flop0_q`` and ``_flop1_q``. The placement stage writes each
cluster's anchor to ``spares.rpt``, and ``make views`` lists every spare cell with its
place and whether it is used (``mseq_spares.csv``).

The known fix
~~~~~~~~~~~~~

The RTL carries the fix for the wrap of the 48-bit burst counts (review row C3), and
release 1.3 wired it into release 1.2's layouts from the pool in metal alone. From
release 2.0 on the flow builds it into the base layers with the rest of the RTL, and the
pool is unused again in both revisions. The mapping below is release 1.3's.

- A stepper takes a position as lying before burst 0 when the subtraction of the delay
  from the beat's burst count borrows. After the wrap the subtraction borrows again, as
  at start-up. A flag in ``mseq_traj`` (``counts_high``) tells the two cases apart and
  masks the borrow in both steppers. It is set by the first valid request whose burst
  has bit 47 set, and only the core reset clears it. The request burst register has no
  reset, so the set term includes ``request_valid``.
- The scheduler issues a read only once its burst lies below the write-completed count.
  A queued burst lies far within 2^46 bursts of that count, so where bit 47 of the two
  differs, bit 46 of the burst gives the order, and the plain compare decides otherwise.

Synthesis adds the flag as one register, ``u_traj.counts_high``, and remaps the changed
logic. The netlist has 39,303 cells and 11,416 registers, against 39,307 and 11,415
without the fix. Bench run burst_wrap starts the counts 30 bursts before the wrap and
passes with the other runs in both simulators. CI runs it on the RTL with timeline_wrap,
because sign-off's netlists lack the counters that the wrap runs set by name.

Against release 1.2's netlist the fix needs 8 logic cells and two buffers. The netlist
already holds each next head burst bit (the D input of ``u_sched.head[75]`` and
``[74]``) and the inverse of the completed count's bit 47, so the scheduler's change is
one XOR and one mux. The stepper mux takes its select from the flag, with A1 left tied
low, so the flag needs no inverse.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - Cells
     - Function
     - Cluster
     - Next to
   * - 1 ``sdfrtp_1``, 1 ``a21oi_2``, 1 ``inv_2``, 1 ``buf_4``
     - Flag, its set term, and its drive
     - ``spare_sched_02``
     - ``request_burst[47]``
   * - 1 ``buf_4``
     - ``request_valid`` to the set term
     - ``spare_sched_10``
     - ``request_valid``
   * - 1 ``buf_4``
     - The flag on to the output stepper
     - ``spare_sched_07``
     - halfway
   * - 1 ``mux2_2``
     - Issue stepper's borrow
     - ``spare_compress_05``
     - its ``stage2_negative``
   * - 1 ``mux2_2``
     - Output stepper's borrow
     - ``spare_traj_11``
     - its ``stage2_negative``
   * - 1 ``xor2_1``, 1 ``mux2_2``
     - Write-completed compare
     - ``spare_sched_11``
     - ``head_written``

The flag sits beside ``request_burst[47]`` rather than ``request_valid``, because every
copy of that bit has wire on met3 and met4, and only a short branch stays on met1 and
met2. With the flag beside ``request_valid``, the long branch from ``request_burst[47]``
found the net's met4 wire and would have changed four more masks. ``request_valid`` is
driven by an ``sdfrtp_1`` and its branch of about 270 um took 0.94 ns of slew against the
0.75 ns limit, so it goes through a buffer beside its register. The flag's own net reached
both steppers in about 940 um, and the flow read up to 0.82 ns of slew at the output
stepper's mux, so a second buffer halfway drives that part. Release 1.2's plan put the
flag in ``spare_sched_10`` and assumed a multiplexed burst net; the netlist has none, and
the head register's D inputs serve instead.

After routing, the scheduler's compare is the base's worst path at ss in the flow's own
timing (+0.405 ns), through the next head burst, the XOR and the mux's select. Revision
B's worst path stays its own (+0.202 ns in the flow). The integration notes (section
Spare cells) record the fix of each revision.

Rectangular derivative
----------------------

The derivative, ``mseq_rect``, is the same RTL and synthesized netlist laid out anew on
a plain rectangle, for a top floorplan that gives the block a rectangular slot with the
DDR3 controller along its north side, the down-converter to the west and the
interpolator to the south. It is not an ECO of the base and has no revision B. Every
target of the base holds unless this section says otherwise.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The die is 2,400 x 3,040 um with the core 10 um inside every edge, so the core is
2,380 x 3,020 um (7.188 mm2). The base's measured content (cells 0.560, taps 0.075,
macros 2.658 mm2, 3.293 mm2 in all) gives 45.8%. Exactly 46% would need a 3,028 um die,
so the outline keeps about 0.015 mm2 for the repair of a new placement. The floorplan
check takes the same band of 42 to 46.5% over the rectangle's rows.

The mends of release 5.0 raised the cells to 0.614 mm2 placed and 0.630 mm2 final
(mostly the segment FIFO's sixteen records), which gives 46.61% placed and 46.82% final
on this outline, over the band. The outline fixed here stays inside the band only up
to about 0.606 mm2 of cells, and the present content would need a die of about 3,060 um for
46.5% and 3,090 um for 46%. The miss stands in
``signoff/pending``.

Budgets
~~~~~~~

This top also puts the interpolator south, so the derivative takes revision B's budgets.
At the 80 MHz grade each ``core_clk`` budget keeps its share of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Budget
     - 75 MHz (13.333 ns)
     - 80 MHz (12.5 ns)
     - Left for logic and wire at 80 MHz
   * - ``ddr_`` input and output
     - 7.3 ns
     - 6.844 ns
     - 3.93 ns in, 3.95 ns out
   * - ``m_axis_`` output
     - 6.7 ns
     - 6.281 ns
     - 4.49 ns
   * - ``s_axis_`` input
     - 5.3 ns
     - 4.969 ns
     - 5.72 ns
   * - ``reg_`` on ``cfg_clk``
     - 16 ns
     - 16 ns
     - 21.7 ns
   * - ``scan_`` and the shift mode
     - 40% of the period
     - 40% of the period
     -

The last column follows `Timing budgets`_: the period less the budget, 0.4 ns of
uncertainty and 0.475 ns of clock, then the flop's setup (0.65 ns) or clock-to-output
delay (0.6 ns) and the 5% derate. The layout is timed against the 80 MHz budgets from
placement on, since nothing is built on it later.

Data flow
~~~~~~~~~

Both 128-bit AXI data buses now enter from the north. Write data leave the staging
macros through their read ports, which face north in R0, and read data enter the
reorder buffer through its write ports, which face north in MX. The reorder buffer's
read side feeds capture, decompressor and aligner, and then the output registers near
the sample output pins in the southeast. The table macros feed only the steppers
(about 30 bits of burst requests go on to the scheduler and about 40 bits of offset and
fraction to the aligner), so they stay beside the register port in the southwest.

The width takes three 512x32 macros side by side (3 x 683.1 um) with 350.7 um of the die
left for four channels, so the eight large macros need at least three rows. Turned by 90
degrees a macro's met4 supply bars would run beside the met5 straps and its met4 data
pins would face sideways, so every macro is unrotated or mirrored.

Macro placement
~~~~~~~~~~~~~~~

::

  y=3040 +--------------------------------------------------------+
         | ddr_w lanes 2, 0, AW, B  ddr_w lane 1  AR, R data  lane 3 |
         | [WS0 R0]            [WS1 R0]            [WS3 R0]      |
         |  band: compressor, staging writes, WS2 reads, R regs    |
  s_axis | [WS2 R0]            [ROB0 MX]           [ROB1 MX]     |
  ====>  |                     read band: capture, decompressor,   |
         |  regs, steppers     [ROB2 R0]           [ROB3 R0]     |
         |                     ROB2/ROB3 writes    output regs     |
         | [TT0 R0]      [TT1 R0]                                  |
  y=0    +--------------------------------------------------------+
          reg_, clocks, resets, test (x below 1,200)  m_axis (x above 1,200)

.. list-table::
   :header-rows: 1
   :widths: 28 22 14 36

   * - Instance
     - Lower left (um)
     - Orient
     - Reason
   * - ``u_wstage.u_ram[0]`` (WS0)
     - 78.2, 2516.76
     - R0
     - Reads into the north channel
   * - ``u_wstage.u_ram[1]`` (WS1)
     - 857.44, 2516.76
     - R0
     - Reads into the north channel
   * - ``u_wstage.u_ram[2]`` (WS2)
     - 78.2, 1447.26
     - R0
     - Reads into the band above it, writes from the read band's row
   * - ``u_wstage.u_ram[3]`` (WS3)
     - 1636.68, 2516.76
     - R0
     - Reads into the north channel
   * - ``u_rob.u_ram[0]`` (ROB0)
     - 857.44, 1447.26
     - MX
     - Reads face the read band, writes face north
   * - ``u_rob.u_ram[1]`` (ROB1)
     - 1636.68, 1447.26
     - MX
     - Reads face the read band, writes face north
   * - ``u_rob.u_ram[2]`` (ROB2)
     - 857.44, 764.16
     - R0
     - Reads face the read band
   * - ``u_rob.u_ram[3]`` (ROB3)
     - 1636.68, 764.16
     - R0
     - Reads face the read band
   * - ``u_traj.u_table[0]`` (TT0)
     - 100.28, 100.10
     - R0
     - Commits from the register port below
   * - ``u_traj.u_table[1]`` (TT1)
     - 880.44, 100.10
     - R0
     - Stepper reads face north

- Three macro columns at x = 78.2, 857.44 and 1,636.68 um leave channels of 78.2 um to
  the west edge, 96.1 um between the columns and 80.2 um to the east edge. Each is
  over the 60 um minimum of the base's rules and under 100 um, so each gets a soft
  placement blockage beside the macros.
- Staging fills the top row and the west column's second row. WS0, WS1 and WS3 read
  straight into the north channel (106.7 um), under their W data pins. WS2 reads into
  the band above it and reaches the W registers up the west channel, about 1.2 mm. The
  compressor sits in the 653 um band under the top row, where the ``s_axis_`` pins
  enter and every staging macro takes its writes.
- The west column's bottom row stays free. With WS3 there in the first layout, the read
  band reached the register port, the steppers and the output registers only through
  the 96 um channels of row 3, and global routing ran 859 gcell edges over the reserve
  around the channel west of ROB2 (run 34). Without it the read band opens west and
  south across a whole column.
- The reorder buffer is the base's 2 x 2 array in the middle and east columns of rows 2
  and 3, with the top row MX and the bottom row R0, so all four read ports face the
  266.6 um read band between them, as in the base. The half-cycle read path keeps the
  short side. ROB0 and ROB1 write from the band above, ROB2 and ROB3 through the
  registered detour below their row.
- The R registers and the tag records sit in the band above ROB0 and ROB1, whose write
  ports face them. The R data reach them from the north edge down the 96 um channel
  between WS1 and WS3 and the 80 um east channel.
- The output registers sit under ROB2 and ROB3, within about 0.7 mm of the read band and
  0.3 mm of the ``m_axis_`` pins.
- The table macros sit in the southwest, 100 um from the south and west edges, with
  266.6 um between them and row 3 for the register port and the steppers. TT1 starts
  23 um east of the middle column's edge, so the 300 um gap between the tables lies
  under the channel between the west and middle columns, and that channel is clear of
  macros from the south edge to the north channel.

The read band's west opening lies beside ROB0 and ROB2 and carries the band's wires to
the west of the core, so it gets the base's soft blockage from 60 um west of the macros'
edge to 40 um inside the band, and no spare cluster is centred in it. The spare
clusters keep out of the same boxes around the read band as in the base, found from the
reorder buffer's macros. There is no notch corner and no corner keep-out.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Interface
     - Pins
     - Edge and order
   * - ``ddr_``
     - 398
     - North edge, met2, 5.52 um apart from x = 100 um. From west to east: W data
       lanes 2 and 0 (WS2 and WS0 in the west column, x 100 to 448 um), ``ddr_wstrb``,
       ``ddr_wvalid``, ``ddr_wready``, ``ddr_wlast``, AW, B, W data lane 1 (x 895 to
       1,066 um, over WS1), AR, the R handshake, ID and response, R data lanes 0, 2, 1 and
       3 (x 1,413 to 2,114 um, over the channel between WS1 and WS3 and over WS3), and W
       data lane 3 (x 2,120 to 2,291 um, over WS3's read port). Lane k is bits 32k to
       32k + 31.
   * - ``s_axis_``
     - 130
     - West edge, met3, 4.76 um apart from y = 1,880 um, beside the compressor's band
   * - ``m_axis_``
     - 145
     - South edge's east half, met2, 7.36 um apart from x = 1,260 um, in the base's
       order (``m_axis_tvalid``, ``m_axis_tuser[0]`` to ``[15]``, ``m_axis_tdata[0]``
       to ``[127]``) from west to east
   * - ``reg_``
     - 75
     - South edge's west half, under the table macros, as in the base
   * - Test
     - 18
     - South edge's west half, from x = 880 um, with ``scan_en`` beside ``core_clk``
   * - Clocks and resets
     - 4
     - South edge's west half. ``cfg_clk`` and ``cfg_rst_n`` at x = 730 and 750 um,
       ``core_rst_n``, ``core_clk`` and ``scan_en`` at x = 789, 809 and 829 um under the
       channel between the west and middle columns

The derivative's pin check holds every pin to its edge, its layer and its order above.

Power grid
~~~~~~~~~~

The base's grid scripts serve unchanged, since they find the macros by query: met1
rails, met4 straps over the standard cells, met5 straps over the whole core that drop
via4 onto every SRAM's met4 supply bars, and the block's supply pins on met5. At 119 mW
on 2,400 um met5 runs the strap drop is below the base's estimate, which scales with the
square of the run.

Clock and scan enable roots
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flops' centre lies near the middle of the die, about 1.5 mm above the south edge,
but the middle column's macros stand over the middle of the south edge. ``core_clk``
therefore enters at x = 809 um, under the channel between the west and middle columns,
which runs clear of macros from the south edge to the north channel, and the trunk
climbs that channel. Its root lies about 1.6 to 1.9 mm from the pin, against 1.4 mm in
the base. On the base's final layout the tree alone came to 2.79 ns at ss on placement
estimates, and root buffers made up the rest, so a trunk up to 0.5 mm longer still
leaves root delay to trim with. The tree is built and brought to a mean insertion of
3.5 ns at ss within 0.05 ns and a window of 0.6 ns as in the base, by the same stages.

``scan_en`` reaches every flop and clock gate. In the base its worst ends take 4.6 to
4.8 ns in 14 cells, and the derivative's farthest flops lie up to 3.0 mm north of the
pin and 1.6 mm to either side. So ``scan_en`` enters beside ``core_clk`` and climbs the
same channel, which keeps its farthest load within about 4.6 mm (Manhattan), against
3.8 mm in the base. On this outline the repair's buffering of ``scan_en`` first left
one net of its tree with 71 loads, over the tree guard's 64, so the derivative's repair
works to a fanout limit of 64 on every net.

Revision B
----------

Revision B is an ECO on the base's routed database. It moves ``m_axis_`` to the east half
of the south edge in the same pin order and takes 7.3 ns on ``ddr_`` and 6.7 ns on
``m_axis_`` in the functional mode (see `Timing budgets`_). Every other budget, the shift
mode, the RTL and its synthesized netlist, the clock tree (its buffers, gates, places and
sink connections), the macros, the outline and every other pin stay as in the base. No
flop is added. Its sign-off configuration reads its own targets ahead of the locked
limits, because the first matching budget binds.

Pins
~~~~

In the base the ``m_axis_`` pins stand on the east edge from y = 60 um upward in the
order ``m_axis_tvalid``, ``m_axis_tuser[0]`` to ``[15]``, ``m_axis_tdata[0]`` to
``[127]``. Revision B keeps that sequence increasing along the south edge from west to
east, so that the bus reads the same way on both edges, with ``m_axis_tvalid`` the
westmost pin.

- 145 met2 pins, 2 um long, on the met2 track grid of the base's pin plan.
- 9.2 um apart (20 tracks), from x = 1,600.11 to 2,924.91 um. The row starts 120 um east
  of the middle of the edge and ends 35 um from the southeast corner, near the output
  registers.
- The ECO finds the pins by name pattern and takes their order from their places in the
  base's database, not from a list.

Disturbance
~~~~~~~~~~~

At most 5% of the base's standard cells may be added, removed, resized or moved. We
count against the standard cells of the base's final layout, buffers, clock tree cells
and antenna diodes included, without fill cells, tap cells and the ten macros. That was
52,031 cells in the base of run 06 and 52,867 after the tag release change (run 15), so
the ECO may touch about 2,600. A removed cell counts like an added one, and a cell that
is resized and moved counts twice. Sign-off gives the four counts against the base's
final DEF, and a goal of revision B's targets bounds their sum. Sign-off's count of
added cells leaves out antenna diodes, so the record of each run also gives the diodes
that the ECO added.

ECO steps
~~~~~~~~~

Each step reads the database of the step before and saves its own, so a changed step
restarts from there.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Step
     - What it does
     - Database
   * - Pins
     - Takes out the fill, moves the pins, removes the old wires of their nets and routes
       those nets again globally.
     - ``1_pins.odb``
   * - Decompose
     - Finds the late net of the R channel (the tag release, on the worst path from
       ``ddr_rid``) and the register inputs behind it with less than 0.6 ns that depend on
       the R channel only through it, among the registers that release 1.1 decomposed
       (the bank timers, ``ddr_arvalid``, ``record_slot``, ``tag_next[1]`` and ``[3]``),
       so that sign-off's frozen exceptions do not grow. On the base of release 2.0,
       which its flow times against revision B's budgets, no input comes within the
       0.6 ns, and the step changes nothing. Otherwise their cone is copied once for each value of the late
       net, with the value propagated, and each input selects between its two copies by
       the late net. The old cone's gates that drive nothing are removed. New cells are
       legalized around the others with two sites of padding on each side, because the
       copies start on their originals around the bank timers at the read band's west
       mouth, and routed globally.
     - ``2_decompose.odb``
   * - Repair
     - Repairs slew, capacitance and the hold ends that miss, by sizing and buffering
       alone, with the clock tree and its sinks held. New and resized cells are
       legalized around the others, which are locked for that step. The wires of every
       net whose pins changed or moved are removed, and the nets are routed globally.
     - ``3_repair.odb``
   * - Route
     - Detailed routing of the nets without wires, then antenna checks, each failing one
       followed by diodes and another detailed route, three rounds at most.
     - ``4_route.odb``
   * - Timing
     - Repairs setup below 0.2 ns and the hold ends that miss, on extracted wires, by
       sizing and buffering alone, as in the repair step. Global routes read the R
       channel's paths about 0.1 ns better than the routed wires, so setup waits for this
       step.
     - ``5_timing.odb``
   * - Route again
     - As the route step, for the nets that the timing step changed.
     - ``6_route.odb``
   * - Finish
     - Fill, supply connections, timing on extracted wires, then DEF, netlist and GDS.
     - ``final.odb``

Every step fails if a cell, place or connection of the clock tree differs at its end.
Our own checks on the result are the pin check against the base's DEF, the clock tree
check, the equivalence of the final netlist with the RTL and the scan shift through
every chain.
