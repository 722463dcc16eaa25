// Register port on cfg_clk with a four-phase handshake to the core registers.
module mseq_cfg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  output logic        cfg_request,
  output logic        cfg_write,
  output logic [7:0]  cfg_address,
  output logic [31:0] cfg_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  // HANDSHAKE
  logic acknowledge_synced;
  logic request_start;

  mseq_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_synced)
  );

  assign request_start = reg_req & ~cfg_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      cfg_request <= reg_req;
      reg_ack <= acknowledge_synced;
    end
  end

  // ACCESS REGISTERS
  // No reset, so that a cfg reset during an access leaves the address and
  // data stable while the core finishes its half.
  logic access_clk;

  mseq_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (request_start),
    .scan_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    cfg_write <= reg_we;
    cfg_address <= reg_addr;
    cfg_write_data <= reg_wdata;
  end

  // READ DATA
  // Reset holds the gate open, so that the registers also clear in a simulation
  // whose reset is low from the start and never falls. They keep their load
  // conditions, so the edges that pass in reset change nothing.
  logic read_load;
  logic read_clk;

  assign read_load = acknowledge_synced & ~reg_ack;

  mseq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read_load) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
