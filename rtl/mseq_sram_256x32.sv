// Dual-port 256 x 32 SRAM macro with port 0 for read and write and port 1 for read.
module mseq_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // PORT CLOCK GATES
  // A port whose clock is held low neither reads nor writes, and its read data
  // keep their last value.
  logic port0_clk;
  logic port1_clk;

  mseq_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .scan_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  mseq_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_enable),
    .scan_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  // MACRO
  // Read data changes after the falling edge of clk. Capture it in a flop at the
  // next rising edge with no logic in between.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
