`timescale 1ns/1ps
module kit_models_tie (output wire [1:0] tied);
  sky130_fd_sc_hd__conb_1 tie (.HI(tied[1]), .LO(tied[0]));
endmodule

module kit_models_case;
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  always #5 clock = ~clock;

  initial begin
    #22 reset_n = 1'b1;
    #40 $finish;
  end

  // TIE CELL THROUGH A PORT
  wire [1:0] tied;
  kit_models_tie tie (.tied(tied));

  // ENABLE FLOP AND ITS READER
  // enable toggles on a leaf of its own and feeds a clock gate. follower takes
  // enable on another leaf and must lag it by one cycle. behind_gate takes
  // enable_n when the gate opens, which is when enable_n is low.
  wire leaf_enable, leaf_follower, gated;
  wire enable, enable_n, follower, behind_gate;
  sky130_fd_sc_hd__clkbuf_4 buffer_enable (.A(clock), .X(leaf_enable));
  sky130_fd_sc_hd__clkbuf_4 buffer_follower (.A(clock), .X(leaf_follower));
  sky130_fd_sc_hd__inv_1 toggle (.A(enable), .Y(enable_n));
  sky130_fd_sc_hd__sdfrtp_1 enable_flop (.CLK(leaf_enable), .D(enable_n), .SCD(1'b0), .SCE(1'b0), .RESET_B(reset_n),
    .Q(enable));
  sky130_fd_sc_hd__sdfrtp_1 follower_flop (.CLK(leaf_follower), .D(enable), .SCD(1'b0), .SCE(1'b0), .RESET_B(reset_n),
    .Q(follower));
  sky130_fd_sc_hd__sdlclkp_4 gate (.CLK(leaf_follower), .GATE(enable), .SCE(1'b0), .GCLK(gated));
  sky130_fd_sc_hd__sdfrtp_1 gated_flop (.CLK(gated), .D(enable_n), .SCD(1'b0), .SCE(1'b0), .RESET_B(reset_n),
    .Q(behind_gate));

  // SAMPLES
  always @(posedge clock) $display("CASE %0t edge enable=%b", $time, enable);
  always @(negedge clock)
    if (reset_n) $display("CASE %0t tied=%b enable=%b follower=%b behind_gate=%b", $time, tied, enable, follower, behind_gate);
endmodule
