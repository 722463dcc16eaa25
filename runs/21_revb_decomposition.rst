21: revision B, the R channel's cone decomposed on the tag release
===================================================================

Release 1.0's revision B met setup by +0.046 ns in sign-off and missed by 0.012 ns in
the flow's own extraction, on the path from ``ddr_rid`` into the scheduler's bank
timers. This run reads that path on release 1.0's final layout (runs 18 and 19), and
records the ECO attempts that moved it. Each attempt ran the ECO's steps from revision
B's ``1_pins.odb`` of release 1.0 with 6 or 8 threads. The final one is commit 6a55be0,
built by ``make revb`` on the base's final layout of release 1.0.

The path in release 1.0
-----------------------

Sign-off's report at ss, func mode, ``ddr_rid[0]`` to ``u_sched.bank_timer[7][0]``. The
port budget counts from the reference register's late arrival (3.650 ns), so the input
arrives at 10.950 ns. The capture flop's clock arrives at 3.294 ns, 0.356 ns before the
reference's, and its setup time is 0.651 ns. Places are the cells' origins in um.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 10 28

   * - Stage
     - Cells
     - Delay (ns)
     - Arrival (ns)
     - Place
   * - Port wire from the notch pin
     - ``ddr_rid[0]``
     - 0.163
     - 11.113
     - pin at (2222.9, 1958.0)
   * - Port buffer
     - ``input678`` buf_6
     - 0.263
     - 11.376
     - (2217.2, 1947.5)
   * - Bit spread to the lookup, 251 fF over about 850 um
     - inv_8, inv_16
     - 0.347
     - 11.723
     - (2191.0, 1936.6)
   * - Tag lookup (busy bit of the beat's tag)
     - nor2, nand2, o22ai, a21oi, o2111ai, o211ai, a21oi
     - 1.721
     - 13.444
     - (1998 to 2039, 1077 to 1099)
   * - Handshake terms (``ddr_rvalid``, ``ddr_rlast`` enter here)
     - nand2, nand2
     - 0.227
     - 13.672
     - (2000.5, 1074.4)
   * - Tag release
     - ``_29433_`` and2_4
     - 0.296
     - 13.968
     - (1990.4, 1071.7)
   * - Release carried to the scheduler, about 970 um
     - inv_8, inv_16, inv_16
     - 0.522
     - 14.490
     - (1984 to 1588, 1050 to 1069)
   * - Issue choice (tag taken)
     - ``_29467_`` nor2b_4
     - 0.161
     - 14.651
     - (1244.8, 845.9)
   * - Bank enable
     - ``_52355_`` a32o_2
     - 0.472
     - 15.123
     - (1238.8, 848.6)
   * - Enable to the timer's six bits
     - ``_52384_`` clkinv_1
     - 0.208
     - 15.331
     - (1236.0, 851.4)
   * - Timer data (load or count down)
     - ``_52386_`` o22ai_1
     - 0.200
     - 15.530
     - (1216.7, 851.4), flop at (1211.2, 848.6)

The 20 stages are 2.47 ns of wire and logic up to the lookup's result, then 1.86 ns from
the tag release to the register. All five ``ddr_rid`` bits pass the whole lookup.
``ddr_rvalid`` and ``ddr_rlast`` join at the two nand2 gates after it (stages 12 and 13
of 20), and no R-channel input enters after the tag release. The flow's own timing on
its extraction gives the same stages, each within 0.02 ns, and 0.058 ns more in all.

The lookup sits in the channel between the reorder buffer's SRAMs, about 880 um south of
the R channel's pins, and the bank timers sit in the scheduler about 970 um west and
south of it. Both wires are in the path, and the ECO's rules keep the pins, the macros
and the flops where they are. Sizing and buffering had reached +0.013 ns on the flow's
estimates (run 17), so the part that can still change is the 1.86 ns behind the tag
release.

.. figure:: images/revb_cone_before.png

   Release 1.0's revision B: the R channel's pins (green), the busy lookup (yellow), the
   cone behind the tag release (cyan) and the 53 register inputs (red), over the placed
   cells and the SRAMs. Drawn with ``make cone-picture CONE_DEF=`` release 1.0's
   ``final.def`` (``scripts/cone_picture.py``).

Decomposition
-------------

A new ECO step (``flow/eco_decompose.tcl``) runs between the pin move and repair. It
finds the late net as the last net on the worst path from the R channel that reaches
every register input with less than 0.6 ns, and through which alone the worst input
depends on the R channel. That is the tag release (``_01540_``). It then copies the
cone between the late net and the chosen inputs once for each value of the late net,
propagates the value through each copy from the cells' Liberty functions, leaves out
gates that reduce to a constant or to one of their inputs, and puts a selector in front
of each input. Old gates that drive nothing are removed. Flops, clock tree, pins and
macros are untouched.

.. list-table:: Attempts, flow's timing at ss, worst setup over both modes (ns)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Attempt
     - After repair, estimates
     - After setup repair, estimates
     - Routed, extracted
   * - Release 1.0 (no decomposition)
     - -0.010
     - +0.002
     - -0.012
   * - Late net at the lookup's result, a plain mux2 at each of 84 inputs
     - -0.308
     - not run
     - not run
   * - Late net at the tag release, a plain mux2 at each of 84 inputs
     - -0.668
     - not run
     - not run
   * - Selectors at the nets that reach at most six of the inputs (bank enables)
     - -0.545
     - -0.026
     - not run
   * - Inverting selector at each of the 53 inputs that only the tag release reaches
     - +0.182
     - +0.441
     - +0.177

What each attempt decided:

- With the lookup's result as the late net, the handshake terms stay in both copies, so
  the path from ``ddr_rvalid`` through the whole tag-taken and bank-enable chain gained
  a selector. The late net must be the tag release, after which no R input enters.
- A plain mux2 from its select pin takes 0.78 ns at ss with a 0.2 ns input slew (0.61 ns
  for mux2_4), and 1.04 ns behind the slow edges of an 84-load tree. The inverting mux2i
  takes 0.41 ns. Its data inputs are early, so the two copies are inverted there.
- Inputs that the R channel also reaches around the tag release (the tag busy bits, whose
  clear decodes ``ddr_rid`` a second time) only got slower behind a selector. They are
  left out, which leaves 53 inputs: the 48 bank timer bits, ``ddr_arvalid``,
  ``record_slot[1]`` and ``[2]`` and ``tag_next[1]`` and ``[3]``.
- Selecting at the bank enables left the enable's fanout, its inverter and the timer's
  data gate behind the selector. That cost more than the selector saved.

The repair step also moved a bank timer flop by one site while it legalised its buffers,
which the clock tree check caught. The tree's cells and sinks are now locked in place
while the tree is held. The timing step now repairs setup below 0.2 ns rather than below
zero, because the two extractions read these paths up to 0.08 ns apart.

The path after the ECO
----------------------

Sign-off's report at ss, ``ddr_rid[0]`` to ``u_sched.bank_timer[4][5]``, the worst end:

.. code-block:: text

   13.9439 ^ _29433_/X (sky130_fd_sc_hd__and2_4)              tag release, as before
   14.3385 ^ load_slew19364/X (sky130_fd_sc_hd__buf_16)        268 fF, to the scheduler
   15.0222 ^ load_slew19367/X (sky130_fd_sc_hd__buf_16)        30 selectors
   15.2862 v decompose_select_33/Y (sky130_fd_sc_hd__mux2i_1)
   15.2863 v u_sched.bank_timer[4][5]$_DFFE_PP0P_/D            slack +0.2525

The stages up to the tag release are unchanged. Behind it, four stages of 1.86 ns
became three of 1.34 ns.

.. figure:: images/revb_cone_after.png

   Revision B after the ECO: the copies and selectors (cyan) now stand at the bank
   timers and at the reorder buffer's registers (``make cone-picture``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - After the ECO
   * - Setup at ss, func, sign-off (ns)
     - +0.046
     - +0.253
   * - Setup, flow's extraction, ss and ff, both modes (ns)
     - -0.012
     - +0.177
   * - Ends under +0.15 ns at ss, sign-off
     - 24
     - 0
   * - Next end, sign-off (ns)
     - +0.153 (``u_rob.record_slot[1]``)
     - +0.260 (``u_rob.tag_busy[0]``)
   * - Hold at ff, sign-off (ns)
     - +0.120
     - +0.119
   * - Cells added, removed, resized, moved (sign-off)
     - 109, 0, 181, 95
     - 463, 98, 159, 87
   * - Disturbance (sign-off, at most 5%)
     - 0.731%
     - 1.532%

The ECO's own counts are 348 cells added and 98 removed by the decomposition (175 gate
copies, 53 selectors, 104 inverters and 16 tie cells), 109 added, 155 resized and 92
moved by repair, 6 diodes by routing, and 5 resized and 4 moved by the timing step.

Checks run on this layout (``build`` of commit 6a55be0, not a clean checkout):

- ``make check-revb`` passed: pins and the bad case, the clock tree check at every
  corner and mode, both equivalence jobs (the RTL against the synthesized netlist, and
  that netlist against revision B's, ``Verdict: EQUIVALENT``), and the scan shift of all
  eight chains.
- A whole sign-off run passed every check but ``frozen``, whose logic item named 52
  registers as changed, and ``record``. The registers are now listed under revision B's
  frozen exceptions with their reason (commit dc2e906), and ``--only frozen`` then
  passed 7 of 7. The equiv and rtl checks of that run passed.
