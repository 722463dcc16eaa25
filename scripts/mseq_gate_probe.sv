module mseq_gate_probe (
  input logic clk,
  input logic gated_clk
);

  longint clock_edges = 0;
  longint gated_edges = 0;

  always @(posedge clk)
    if ($root.mseq_tb.window_open)
      clock_edges++;

  always @(posedge gated_clk)
    if ($root.mseq_tb.window_open)
      gated_edges++;

  final
    $display("GATE %m %0d %0d", clock_edges, gated_edges);

endmodule

bind mseq_clock_gate mseq_gate_probe u_probe (
  .clk       (clk),
  .gated_clk (gated_clk)
);
