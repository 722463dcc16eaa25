// Exhaustive check that the kit's scan clock gate acts as a load enable in functional mode.
`timescale 1ns / 1ps
module gate_cell_tb;

  localparam int CYCLES = 3;
  localparam int PERIOD = 10;

  logic clk = 1'b1;
  logic enable = 1'b0;
  logic data = 1'b0;
  logic gated_clk;
  logic gated_q;
  logic enabled_q;

  // CELL AND FLOPS
  sky130_fd_sc_hd__sdlclkp_2 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (1'b0),
    .GCLK (gated_clk)
  );

  always @(posedge gated_clk)
    gated_q <= data;

  always @(posedge clk)
    if (enable)
      enabled_q <= data;

  // EDGE WATCH
  // Every rise of the gated clock must fall on a rise of the free clock. The
  // time of each rise is noted by the process that drives the clock, ahead of
  // the edge, so that no order of events at the edge can hide a stray rise.
  realtime last_rise;
  int      gated_rises;
  int      errors;

  always @(posedge gated_clk) begin
    gated_rises++;
    if ($realtime != last_rise) begin
      errors++;
      $display("GATE ERROR gated clock rises at %0t away from a clock edge", $realtime);
    end
  end

  // SEQUENCES
  // Each cycle takes four inputs: enable and data set in the high phase after
  // the edge, and set again in the low phase before the next edge. The latch
  // is open in the low phase, so the cell's state at an edge is fixed by the
  // low phase before it. Three cycles from either flop value therefore meet
  // every latch state with every input and cover every transition of the
  // cell and flop pair.
  int sequences;
  int edges;

  task automatic run_cycle(input logic [3:0] inputs, input bit check);
    bit expect_rise;

    enable = inputs[0];
    data = inputs[1];
    #(PERIOD / 2 - 2) clk = 1'b0;
    #2;
    enable = inputs[2];
    data = inputs[3];
    expect_rise = inputs[2];
    gated_rises = 0;
    #(PERIOD / 2 - 2);
    last_rise = $realtime;
    clk = 1'b1;
    #1;
    if (check) begin
      edges++;
      if (gated_rises != int'(expect_rise)) begin
        errors++;
        $display("GATE ERROR %0d rises of the gated clock at %0t with enable %b", gated_rises, $realtime,
                 expect_rise);
      end
      if (gated_q !== enabled_q) begin
        errors++;
        $display("GATE ERROR gated flop %b, enabled flop %b at %0t", gated_q, enabled_q, $realtime);
      end
      if (gated_clk !== expect_rise) begin
        errors++;
        $display("GATE ERROR gated clock %b in the high phase at %0t with enable %b", gated_clk, $realtime,
                 expect_rise);
      end
    end
    #1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Open the latch once, so that the first window starts from a known state.
    #1;
    run_cycle(4'b0000, 1'b0);

    for (int start = 0; start < 2; start++) begin
      for (int pattern = 0; pattern < (1 << (4 * CYCLES)); pattern++) begin
        gated_q = 1'(start);
        enabled_q = 1'(start);
        for (int cycle = 0; cycle < CYCLES; cycle++)
          run_cycle(4'(pattern >> (4 * cycle)), 1'b1);
        sequences++;
      end
    end

    $display("GATE %0d sequences, %0d edges, %0d errors", sequences, edges, errors);
    if (errors == 0)
      $display("GATE PASS");
    else
      $error("GATE FAIL");
    $finish;
  end

endmodule
