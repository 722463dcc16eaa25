20: Liberty models against flat timing
======================================

We compared the functional Liberty models of both revisions with the block's flat
timing, port bit by port bit, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The
views are release 1.0's, built from the base's ``6_final.odb`` and revision B's
``final.odb`` of that release. Revision B's layout will change with its ECO, so its
figures hold for release 1.0's layout only. The views were linked into
``build/views/``, named with ``make -o`` and read with the release's SRAM views, so
that nothing was rebuilt. ``make -j2 check-models check-models-case`` ran at commit
79aa01c, with 4 threads a session, in under 2 minutes.

Cause
-----

The models' arcs count from the block's clock pin and hold the insertion delay, while
the port budgets count from the clock edge at a reference register. A model is
therefore used with each budget moved by that register's arrival. Taken at the mean
arrival, as the Port budgets section gives it, the testbench read every input about
0.17 ns better than flat timing at ss (about 0.10 ns at tt and 0.065 ns at ff), in
setup and in hold. Flat timing launches an input from the reference's late arrival for setup and
its early one for hold, and the 5% derates put these 0.17 ns either side of the mean.
This is the ``ddr_rid[0]`` reading of revision B at ss: +0.187 ns in the model against
+0.017 ns flat. Both resets read 3.3 ns better still, because their 13.333 ns bound
ignores clock latency while the model's setup arcs have the capture insertion taken
off. That gave 650 or 651 misses at every corner of both revisions.

Fix
---

The views now hold ``mseq_model_CORNER.sdc``, written from a flat session on the
view's netlist, SPEF and functional constraints. Each input's ``-max`` delay counts
from the reference's late arrival and its ``-min`` delay from the early one. Each
output's ``-max`` delay counts from the early arrival and its ``-min`` delay from the
late one. Each bound that ignores clock latency is shortened by the latest insertion,
from the clock pin, among the registers that its port reaches (3.125 ns in the base
and 3.126 ns in revision B at ss, for the resets into ``core_clk``). The testbench reads this file unchanged.

.. code-block:: text

   # count from these arrivals at the reference registers (early, late, ns):
   #   cfg_clk u_cfg_port.reg_rdata[8]$_DFFE_PP0P_/CLK 0.842207 0.930860
   #   core_clk u_wstage.write_completed[24]$_DFFE_PP0P_/CLK 3.240366 3.581457
   set_input_delay 10.881457 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {ddr_rid[0]}]
   set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] -to [get_clocks {core_clk}] 10.067129

.. list-table:: Revision B at ss, slack (ns)
   :header-rows: 1

   * - Port, check
     - Flat
     - Model, mean arrival
     - Model, shipped constraints
   * - ``ddr_rid[0]``, setup
     - +0.017
     - +0.187
     - +0.017
   * - ``ddr_rid[0]``, hold
     - +0.576
     - +0.746
     - +0.575
   * - ``core_rst_n``, setup
     - +8.029
     - +11.325
     - +8.029
   * - ``ddr_arvalid``, setup
     - +2.914
     - not compared
     - +2.743

Result
------

Every corner of both revisions passes with no miss (1,398 port checks each). Inputs
agree to within about 10 ps either way. The largest margin toward the model is 8.7 ps,
on the hold check of ``ddr_rdata[50]`` at ss, where the driving cell's slew of about
0.25 ns falls between the model's table points. We did not trace it further. Outputs
read worse in the model by up to 0.216 ns at ss, 0.120 ns at tt and 0.078 ns at ff.
Flat timing credits the clock path that an output's register shares with the
reference register (0.206 ns for ``ddr_awaddr[14]`` at ss), which a model with a
single clock pin cannot see.

.. list-table:: Largest pessimism, flat slack minus model slack, setup / hold (ns)
   :header-rows: 1

   * - Revision, corner
     - ``ddr_``
     - ``s_axis_``
     - ``m_axis_``
     - ``reg_``
     - Others
   * - Base, ss
     - 0.216 / 0.204
     - 0.210 / 0.208
     - 0.179 / 0.171
     - 0.092 / 0.087
     - 0.211 / 0.207
   * - Base, tt
     - 0.120 / 0.111
     - 0.117 / 0.115
     - 0.096 / 0.097
     - 0.052 / 0.050
     - 0.117 / 0.113
   * - Base, ff
     - 0.078 / 0.075
     - 0.077 / 0.076
     - 0.065 / 0.063
     - 0.035 / 0.034
     - 0.077 / 0.076
   * - Revision B, ss
     - 0.216 / 0.204
     - 0.210 / 0.208
     - 0.188 / 0.173
     - 0.092 / 0.087
     - 0.211 / 0.207
   * - Revision B, tt
     - 0.120 / 0.111
     - 0.117 / 0.115
     - 0.102 / 0.095
     - 0.052 / 0.050
     - 0.117 / 0.113
   * - Revision B, ff
     - 0.078 / 0.075
     - 0.077 / 0.076
     - 0.067 / 0.064
     - 0.035 / 0.034
     - 0.077 / 0.076

Each figure over 50 ps is an output's (``s_axis_tready`` and ``scan_out`` among them),
from the shared clock path. The others column is the scan ports and ``scan_en``.

``check-models-case`` removed the arcs of ``s_axis_tdata[5]`` and cut the delays of
``m_axis_tvalid`` by a tenth in a copy of the base's ss model, and gave exactly its
three expected misses:

.. code-block:: text

   FAIL base-case m_axis_tvalid output core_clk setup: model slack 5.4624 is 411.8 ps better than flat 5.0506
   FAIL base-case s_axis_tdata[5] input core_clk setup: no path in the model, flat slack 5.8650
   FAIL base-case s_axis_tdata[5] input core_clk hold: no path in the model, flat slack 0.7275

What was not checked
--------------------

- The models were timed only in the flow's own timer, not in a chip's timing or
  another timer.
- Shift mode has no model and was not compared.
- Flat timing reads the view's netlist, which leaves out the antenna diodes that the
  SPEF and the model's database hold. Their pin load is missing from flat timing only.
- The mean-arrival figures came from one pass of the testbench with the reference's
  arrival set midway between early and late and the reset bounds as written. That
  pass is not a make target.
- With a view file missing and not named with ``make -o``, make goes back to the layout
  flow to rebuild it, as ``make signoff`` intends. A trial of this started synthesis in
  the worktree's build folder twice. It stopped at the flow's first step each time,
  and its output was removed.
