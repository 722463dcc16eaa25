27: power breakdown of release 1.3
==================================

Release 1.3's base took 160.0 mW on the workload at tt by sign-off (run 26), where the
plan estimated about 110 mW. This run reads that sign-off run's power table, activity
and netlist (``make power-breakdown POWER_RUN=...``) and takes the enable census of the
release 1.3 RTL in the same workload window (``make enable-census``), before any change
was made. No layout was built. The scripts are those of commit c41ffd7.

Sign-off's figures
------------------

.. code-block:: text

   clock 20.473   sequential 37.203   combinational 13.051   macro 89.234
   internal 84.826   switching 24.974   leakage 0.161   total 159.962 mW

The breakdown script sums the power table's rows to the same 159.962 mW, and it fails
where the sum misses sign-off's total by more than 0.1 mW or a row can't be read (its
two cases).

By unit and class
-----------------

Cells that carry no unit in their name take the unit of most of their loads, through
buffer chains. Cells on the clock nets from the clock ports to the sinks form the clock
tree row. Figures in mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Tree
     - Hold
     - Other logic
     - SRAMs (Liberty)
     - Total
   * - u_sched
     - 9.248
     -
     -
     -
     - 0.085
     -
     - 9.334
   * - u_traj
     - 7.075
     -
     -
     -
     - 0.214
     - 5.772
     - 13.061
   * - u_align
     - 7.928
     - 0.703
     -
     - 0.003
     - 4.187
     -
     - 12.821
   * - u_rob
     - 3.919
     - 0.248
     -
     - 0.095
     - 2.174
     - 16.733
     - 23.169
   * - u_compress
     - 4.324
     - 2.235
     -
     - 0.020
     - 2.580
     -
     - 9.158
   * - u_wstage
     - 3.264
     - 0.033
     -
     - 0.001
     - 3.334
     - 16.729
     - 23.361
   * - u_regs, u_cfg_port
     - 1.021
     -
     -
     -
     -
     -
     - 1.021
   * - spare pool
     - 0.425
     -
     -
     -
     - 0.015
     -
     - 0.440
   * - others
     -
     -
     -
     -
     - 0.343
     -
     - 0.343
   * - clock tree
     -
     -
     - 17.254
     -
     -
     -
     - 17.254
   * - SRAMs, specification (10 x 5 mW)
     -
     -
     -
     -
     -
     - 50.000
     - 50.000
   * - Total
     - 37.203
     - 3.219
     - 17.254
     - 0.119
     - 12.932
     - 89.234
     - 159.962

Flops and gates
---------------

1,356 flops were gated (4.828 mW) and 10,179 ungated (32.375 mW). The gates opened
almost every cycle:

.. code-block:: text

   Gate                               Copies  GATE duty  Flops  Gates mW  Flops mW
   u_compress.u_datapath_gate.u_gate  272     1.000      952    2.235     3.389
   u_align.u_output_gate.u_gate       91      1.000      256    0.703     1.002
   clockgate$_1 to $_9 (synthesis)    40      0.662      137    0.249     0.388
   u_wstage.u_write_gate.u_gate       4       1.000      11     0.033     0.049

Least-squares fits to the table's rows give the costs that the estimates below use:

.. code-block:: text

   sdfxtp_1 internal energy per clock transition      19.94 fJ  (9,670 flops, R2 0.996)
   sdfxtp_1 clocked in every cycle                    2.990 uW
   gate copy: fixed 2.001 uW + 3.837 uW x duty + 0.680 uW x flops x duty  (408 copies, R2 0.898)
   leaf clock buffer, per driven sink                 1.247 uW  (1,058 leaf cells, 10,607 sinks)
   SRAM port clock pin, every edge                    2.071 mW (2 KB), 1.438 mW (1 KB)

Register groups
---------------

The census groups the RTL's register bits by clock and load enable (432 groups) and
counts the share of ``core_clk`` edges in sign-off's window (15,900.8 to 55,902.8 ns,
3,000 edges) at which each group loads. By unit, in bits:

.. code-block:: text

   unit        bits   gated  load duty (bit mean)  no enable  duty < 0.1  duty >= 0.1
   u_sched     3068       0  0.035                          7        2920          141
   u_align     2395     256  0.317                        578        1722           95
   u_traj      2262       0  0.460                        871        1235          156
   u_rob       1244       0  0.310                        199         771          274
   u_compress  1151     951  0.417                         31          57         1063
   u_wstage     926      11  0.448                        182         465          279
   u_regs       267       0  0.052                         14         253            0
   u_cfg_port    77       0  0.052                          4          73            0
   all        11396    1218  0.282                       1892        7496         2008

4,401 bits of 77 groups never loaded in the window (every scheduler queue entry, the
trajectory FIFO, two of the three skid entries, the configuration registers); 3,095 bits
of 140 groups loaded in under a tenth of the cycles (the aligner's entries at 0.067, its
lines at 0.062, the steppers' counts at 0.042). The largest ungated groups:

.. code-block:: text

   Group  Bits  Load duty  Enable                                Registers
   G003   137   0.662      u_rob.beat_write                      u_rob.write_data, write_address
   G004   130   1.000      u_wstage.output_load                  u_wstage.ddr_wdata, ddr_wlast, ddr_wvalid
   G005   129   0.667      write of u_wstage.skid_data[0]        u_wstage.skid_data, skid_last
   G006   129   0.000      write of u_wstage.skid_data[1]        u_wstage.skid_data, skid_last
   G008   128   1.000      (none)                                u_align.capture_data
   G009   128   0.067      write of u_align.entry_data[0]        u_align.entry_data
   G015   128   1.000      u_compress.s_axis_tready              u_compress.beat_data
   G022   116   0.067      write of u_align.entry_data[0] (top)  u_align.entry_data
   G027   107   0.000      write of u_traj.fifo[0]               u_traj.fifo
   G032    93   1.000      u_sched.head_load                     u_sched.head, head_valid
   G033    92   0.000      write of u_sched.queue[0]             u_sched.queue

The full table, every group with its bits, registers, gate and duties, is
``runs/27_enable_census.tsv``, which ``make enable-census`` wrote from release 1.3's RTL.
The census script groups registers by a clock port and an enable, so on the gated RTL of
release 2.0 it misses the registers behind a gate that lost their enable. The duty of
each gate of release 2.0 comes from ``make sim-gate-duty`` instead (run 28).

Estimates before the respin
---------------------------

Each estimate uses only the fitted costs above.

- Gating the 94 groups of 16 bits or more with a load duty under 0.5 (6,466 ungated
  flops): the flops save 6,466 x 2.990 uW x (1 - d), 18.9 mW, and the leaf buffers
  lose those sinks and gain the copies. With copies of at most N flops: N = 4, 1,633
  copies, 21.5 mW net; N = 8, 24.1 mW; N = 16, 436 copies, 25.5 mW; N = 32, 26.2 mW.
  The 942 flops behind the compressor's gate, which opened every cycle, could save up
  to 1.9 mW more under gates of their own.
- Gating each SRAM port on its enable: the trajectory tables are never accessed in the
  workload and the other ports are deselected a third of the cycles, so 16.8 mW, less
  0.09 mW for 20 one-pin gates. The specification's 50 mW stays.
- The present gates in copies of 16 flops: 2.2 mW.

Together about 44 mW, so the 15% target (at most 136.0 mW) needed either change alone
to land. Run 28 sets the measure beside each.

What was not run
----------------

No layout, no sign-off run. The census runs the RTL's workload in Verilator on a
flattened copy of the RTL; it ends on BENCH PASS. 29 census bits have no flop in the
netlist and 48 netlist flops belong to no group (registers that synthesis keeps apart and
Yosys merges), and the packed tag arrays are matched by register name alone. Glitch
power is left out, as in sign-off.
