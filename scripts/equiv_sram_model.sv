// Cycle model of the kit's dual-port SRAM macros, read by the RTL equivalence proof.
module mseq_sram_model #(
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk0,
  input  logic                    csb0,
  input  logic                    web0,
  input  logic [3:0]              wmask0,
  input  logic [ADDRESS_BITS-1:0] addr0,
  input  logic [31:0]             din0,
  output logic [31:0]             dout0,
  input  logic                    clk1,
  input  logic                    csb1,
  input  logic [ADDRESS_BITS-1:0] addr1,
  output logic [31:0]             dout1
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // ARRAY
  // One register a word, so that every word pairs by name. A byte is written
  // at the rising edge of a selected write with its mask bit set.
  logic [DEPTH-1:0][31:0] words;

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic [31:0] word;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      always_ff @(posedge clk0)
        if (!csb0 && !web0 && wmask0[lane] && addr0 == ADDRESS_BITS'(row))
          word[8*lane +: 8] <= din0[8*lane +: 8];
    end

    assign words[row] = word;
  end

  // READ PORTS
  // The macro drives read data after the falling edge. Taking it at the rising
  // edge instead gives the same value at the next rising edge, where the
  // capture registers sample it. Data hold while a port is deselected, writes
  // or has its clock stopped. A read of the row that port 0 writes in the same
  // cycle gives the old word.
  always_ff @(posedge clk0)
    if (!csb0 && web0)
      dout0 <= words[addr0];

  always_ff @(posedge clk1)
    if (!csb1)
      dout1 <= words[addr1];

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  mseq_sram_model #(.ADDRESS_BITS(9)) u_model (.*);

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  mseq_sram_model #(.ADDRESS_BITS(8)) u_model (.*);

endmodule
