// Two-state stand-ins for parts of the kit's functional cell models, which
// the netlist bench in Verilator reads ahead of the kit's own files.
`timescale 1ns/1ps
`default_nettype none

// TIE CELL
// The kit's tie cell drives HI from a pullup. In Verilator 5.046 a pullup on
// a bit of the enclosing module's vector output port reads 0 outside it, so
// every output bit tied high by synthesis reads low in the testbench.
module sky130_fd_sc_hd__conb_1 (output wire HI, output wire LO);
  assign HI = 1'b1;
  assign LO = 1'b0;
endmodule

// FLOP PRIMITIVES
// Release 5.046 turns each edge row of a sequential UDP into an always block
// on both edges of that input with a blocking assignment. The clock tree's
// buffers fold into core_clk, so the testbench's processes on the rising edge
// run after the flops have written their new outputs, and a flop evaluated
// with the clock logic, such as one that feeds a clock gate's enable, passes
// its new value to flops that read it on the same edge. These modules update
// on nonblocking assignments, as RTL flops do.
module sky130_fd_sc_hd__udp_dff$P (output reg Q, input wire D, input wire CLK);
  always @(posedge CLK) Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PR (output reg Q, input wire D, input wire CLK, input wire RESET);
  always @(posedge CLK or posedge RESET)
    if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__udp_dff$PS (output reg Q, input wire D, input wire CLK, input wire SET);
  always @(posedge CLK or posedge SET)
    if (SET) Q <= 1'b1;
    else Q <= D;
endmodule

// SET dominates RESET, as in the kit's table
module sky130_fd_sc_hd__udp_dff$NSR (output reg Q, input wire SET, input wire RESET, input wire CLK_N, input wire D);
  always @(posedge CLK_N or posedge SET or posedge RESET)
    if (SET) Q <= 1'b1;
    else if (RESET) Q <= 1'b0;
    else Q <= D;
endmodule

`default_nettype wire
