// Control and status registers with the core half of the register port handshake.
module mseq_regs
  import mseq_pkg::*;
#(
  parameter int NUM_TAGS = 27
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         handshake_reset_n,
  input  logic         cfg_request,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_address,
  input  logic [31:0]  cfg_write_data,
  output logic         core_acknowledge,
  output logic [31:0]  core_read_data,
  input  logic         staging_drop,
  input  logic         commit_refused,
  input  logic         segment_late,
  input  logic         read_late,
  input  logic         check_fail,
  input  logic         r_protocol,
  input  logic         rresp_error,
  input  logic         bresp_error,
  input  logic         request_drop,
  input  logic         readback_valid,
  input  logic [127:0] readback_words,
  input  logic [31:0]  timeline,
  input  logic         timeline_started,
  input  logic [6:0]   traj_segment,
  input  logic         traj_running,
  output logic         ctrl_capture,
  output logic         ctrl_output,
  output logic [31:8]  ring_base,
  output logic [23:0]  ring_bursts,
  output logic [11:0]  read_lead,
  output logic [5:0]   write_priority,
  output logic [5:0]   bank_busy,
  output logic [11:0]  session,
  output logic         seg_commit,
  output logic         seg_readback,
  output logic [6:0]   seg_index,
  output logic [127:0] seg_words
);

  // HANDSHAKE
  // This half runs on its own reset, so a core reset cannot cut an acknowledge
  // short. An access waits while the core is in reset.
  logic request_synced;
  logic access;
  logic write_strobe;

  mseq_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_reset_n),
    .d     (cfg_request),
    .q     (request_synced)
  );

  assign access = request_synced & ~core_acknowledge & rst_n;
  assign write_strobe = access & cfg_write;

  always_ff @(posedge clk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      core_acknowledge <= 1'b0;
    end else if (access) begin
      core_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      core_acknowledge <= 1'b0;
    end
  end

  // READ MUX
  logic [STATUS_WIDTH-1:0] status;
  logic [31:0] read_value;

  always_comb begin
    case (cfg_address)
      ADDR_CTRL:           read_value = {30'd0, ctrl_output, ctrl_capture};
      ADDR_STATUS:         read_value = 32'(status);
      ADDR_RING_BASE:      read_value = {ring_base, 8'd0};
      ADDR_RING_BURSTS:    read_value = {8'd0, ring_bursts};
      ADDR_READ_LEAD:      read_value = {20'd0, read_lead};
      ADDR_WRITE_PRIORITY: read_value = {26'd0, write_priority};
      ADDR_BANK_BUSY:      read_value = {26'd0, bank_busy};
      ADDR_SESSION:        read_value = {20'd0, session};
      ADDR_SEG_INDEX:      read_value = {25'd0, seg_index};
      ADDR_SEG_WORD0:      read_value = seg_words[31:0];
      ADDR_SEG_WORD1:      read_value = seg_words[63:32];
      ADDR_SEG_WORD2:      read_value = seg_words[95:64];
      ADDR_SEG_WORD3:      read_value = seg_words[127:96];
      ADDR_TIMELINE:       read_value = timeline;
      ADDR_TRAJ_STATE:     read_value = {23'd0, traj_running, 1'b0, traj_segment};
      ADDR_ID:             read_value = ID_VALUE;
      default:             read_value = 32'd0;
    endcase
  end

  // A write returns the value that the register held before it
  logic read_clk;

  mseq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .scan_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= read_value;
  end

  // CONTROL REGISTERS
  logic address_ctrl;
  logic address_status;
  logic address_seg_cmd;
  logic write_ctrl;
  logic write_ring_base;
  logic write_ring_bursts;
  logic write_read_lead;
  logic write_write_priority;
  logic write_bank_busy;
  logic write_session;
  logic write_seg_index;
  logic setting_write;

  assign address_ctrl = (cfg_address == ADDR_CTRL);
  assign address_status = (cfg_address == ADDR_STATUS);
  assign address_seg_cmd = (cfg_address == ADDR_SEG_CMD);

  // Ring size and lead are fixed once the timeline has started
  assign write_ctrl = write_strobe && address_ctrl;
  assign write_ring_base = write_strobe && cfg_address == ADDR_RING_BASE;
  assign write_ring_bursts = write_strobe && cfg_address == ADDR_RING_BURSTS && !timeline_started;
  assign write_read_lead = write_strobe && cfg_address == ADDR_READ_LEAD && !timeline_started;
  assign write_write_priority = write_strobe && cfg_address == ADDR_WRITE_PRIORITY;
  assign write_bank_busy = write_strobe && cfg_address == ADDR_BANK_BUSY;
  assign write_session = write_strobe && cfg_address == ADDR_SESSION;
  assign write_seg_index = write_strobe && cfg_address == ADDR_SEG_INDEX;
  assign setting_write = write_ctrl || write_read_lead || write_write_priority || write_bank_busy
                         || write_session || write_seg_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_commit <= 1'b0;
      seg_readback <= 1'b0;
    end else begin
      seg_commit <= write_strobe & address_seg_cmd & cfg_write_data[SEG_CMD_COMMIT];
      seg_readback <= write_strobe & address_seg_cmd & cfg_write_data[SEG_CMD_READBACK] & ~cfg_write_data[SEG_CMD_COMMIT];
    end
  end

  // CONFIGURATION GATES
  // The ring registers have a gate each, and the smaller settings share one.
  // Reset holds the gate open, so that the registers also clear in a simulation
  // whose reset is low from the start and never falls. They keep their load
  // conditions, so the edges that pass in reset change nothing.
  logic ring_base_clk;
  logic ring_bursts_clk;
  logic setting_clk;

  mseq_clock_gate u_ring_base_gate (
    .clk         (clk),
    .enable      (write_ring_base || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (ring_base_clk)
  );

  mseq_clock_gate u_ring_bursts_gate (
    .clk         (clk),
    .enable      (write_ring_bursts || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (ring_bursts_clk)
  );

  mseq_clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (setting_write || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge ring_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_base <= '0;
    end else if (write_ring_base) begin
      ring_base <= cfg_write_data[31:8];
    end
  end

  always_ff @(posedge ring_bursts_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_bursts <= RING_BURSTS_RESET;
    end else if (write_ring_bursts) begin
      ring_bursts <= cfg_write_data[23:0];
    end
  end

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_capture <= 1'b0;
      ctrl_output <= 1'b0;
      read_lead <= read_lead_default(NUM_TAGS);
      write_priority <= WRITE_PRIORITY_RESET;
      bank_busy <= BANK_BUSY_RESET;
      session <= '0;
      seg_index <= '0;
    end else begin
      if (write_ctrl) begin
        ctrl_capture <= cfg_write_data[CTRL_CAPTURE];
        ctrl_output <= cfg_write_data[CTRL_OUTPUT];
      end
      // A lead under two beats is taken as two, because the segment record
      // needs two ticks to pass from the issue side to the output side.
      if (write_read_lead) begin
        read_lead <= cfg_write_data[11:1] == 11'd0 ? 12'd2 : cfg_write_data[11:0];
      end
      if (write_write_priority) begin
        write_priority <= cfg_write_data[5:0];
      end
      if (write_bank_busy) begin
        bank_busy <= cfg_write_data[5:0];
      end
      if (write_session) begin
        session <= cfg_write_data[11:0];
      end
      if (write_seg_index) begin
        seg_index <= cfg_write_data[6:0];
      end
    end
  end

  // SEGMENT HOLDING REGISTER
  // Each word has its own gate, which reset holds open as above. A firmware
  // write in the same cycle as a read-back keeps its own word.
  for (genvar word = 0; word < 4; word++) begin : g_seg_word
    logic word_write;
    logic word_clk;

    assign word_write = write_strobe && cfg_address == ADDR_SEG_WORD0 + 8'(word);

    mseq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (readback_valid || word_write || !rst_n),
      .scan_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        seg_words[32*word +: 32] <= '0;
      end else if (word_write) begin
        seg_words[32*word +: 32] <= cfg_write_data;
      end else if (readback_valid) begin
        seg_words[32*word +: 32] <= readback_words[32*word +: 32];
      end
    end
  end

  // STATUS
  // A pulse in the same cycle as a write-one-to-clear keeps its bit set
  logic [STATUS_WIDTH-1:0] status_set;
  logic [STATUS_WIDTH-1:0] status_clear;

  always_comb begin
    status_set = '0;
    status_set[STATUS_STAGING_DROP] = staging_drop;
    status_set[STATUS_COMMIT_REFUSED] = commit_refused;
    status_set[STATUS_SEGMENT_LATE] = segment_late;
    status_set[STATUS_READ_LATE] = read_late;
    status_set[STATUS_CHECK_FAIL] = check_fail;
    status_set[STATUS_R_PROTOCOL] = r_protocol;
    status_set[STATUS_RRESP_ERROR] = rresp_error;
    status_set[STATUS_BRESP_ERROR] = bresp_error;
    status_set[STATUS_REQUEST_DROP] = request_drop;
  end

  assign status_clear = (write_strobe && address_status) ? cfg_write_data[STATUS_WIDTH-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

endmodule
