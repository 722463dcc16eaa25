// Long-delay memory sequencer between the down-converter, DDR3 and the interpolator.
module mseq
  import mseq_pkg::*;
#(
  parameter int NUM_TAGS = 27
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // SAMPLE INPUT
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // SAMPLE OUTPUT
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tvalid,

  // AXI4 MASTER WRITE
  output logic [4:0]   ddr_awid,
  output logic [31:0]  ddr_awaddr,
  output logic [7:0]   ddr_awlen,
  output logic [2:0]   ddr_awsize,
  output logic [1:0]   ddr_awburst,
  output logic         ddr_awvalid,
  input  logic         ddr_awready,
  output logic [127:0] ddr_wdata,
  output logic [15:0]  ddr_wstrb,
  output logic         ddr_wlast,
  output logic         ddr_wvalid,
  input  logic         ddr_wready,
  input  logic [4:0]   ddr_bid,
  input  logic [1:0]   ddr_bresp,
  input  logic         ddr_bvalid,
  output logic         ddr_bready,

  // AXI4 MASTER READ
  output logic [4:0]   ddr_arid,
  output logic [31:0]  ddr_araddr,
  output logic [7:0]   ddr_arlen,
  output logic [2:0]   ddr_arsize,
  output logic [1:0]   ddr_arburst,
  output logic         ddr_arvalid,
  input  logic         ddr_arready,
  input  logic [4:0]   ddr_rid,
  input  logic [127:0] ddr_rdata,
  input  logic [1:0]   ddr_rresp,
  input  logic         ddr_rlast,
  input  logic         ddr_rvalid,
  output logic         ddr_rready,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic core_reset_n;
  logic handshake_reset_n;
  logic cfg_reset_n;

  mseq_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  mseq_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_handshake_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (handshake_reset_n)
  );

  mseq_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_cfg_reset_sync (
    .clk         (cfg_clk),
    .reset_in_n  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (cfg_reset_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // REGISTER PORT
  logic        cfg_request;
  logic        cfg_write;
  logic [7:0]  cfg_address;
  logic [31:0] cfg_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;

  mseq_cfg_port u_cfg_port (
    .clk              (cfg_clk),
    .rst_n            (cfg_reset_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .cfg_request      (cfg_request),
    .cfg_write        (cfg_write),
    .cfg_address      (cfg_address),
    .cfg_write_data   (cfg_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  // REGISTERS
  logic         ctrl_capture;
  logic         ctrl_output;
  logic [31:8]  ring_base;
  logic [23:0]  ring_bursts;
  logic [11:0]  read_lead;
  logic [5:0]   write_priority;
  logic [5:0]   bank_busy;
  logic [11:0]  session;
  logic         seg_commit;
  logic         seg_readback;
  logic [6:0]   seg_index;
  logic [127:0] seg_words;
  logic         staging_drop;
  logic         commit_refused;
  logic         segment_late;
  logic         read_late;
  logic         check_fail;
  logic         r_protocol;
  logic         rresp_error;
  logic         bresp_error;
  logic         request_drop;
  logic         readback_valid;
  logic [127:0] readback_words;
  logic [31:0]  timeline;
  logic         timeline_started;
  logic [6:0]   traj_segment;
  logic         traj_running;

  mseq_regs #(
    .NUM_TAGS (NUM_TAGS)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .handshake_reset_n (handshake_reset_n),
    .cfg_request       (cfg_request),
    .cfg_write         (cfg_write),
    .cfg_address       (cfg_address),
    .cfg_write_data    (cfg_write_data),
    .core_acknowledge  (core_acknowledge),
    .core_read_data    (core_read_data),
    .staging_drop      (staging_drop),
    .commit_refused    (commit_refused),
    .segment_late      (segment_late),
    .read_late         (read_late),
    .check_fail        (check_fail),
    .r_protocol        (r_protocol),
    .rresp_error       (rresp_error),
    .bresp_error       (bresp_error),
    .request_drop      (request_drop),
    .readback_valid    (readback_valid),
    .readback_words    (readback_words),
    .timeline          (timeline),
    .timeline_started  (timeline_started),
    .traj_segment      (traj_segment),
    .traj_running      (traj_running),
    .ctrl_capture      (ctrl_capture),
    .ctrl_output       (ctrl_output),
    .ring_base         (ring_base),
    .ring_bursts       (ring_bursts),
    .read_lead         (read_lead),
    .write_priority    (write_priority),
    .bank_busy         (bank_busy),
    .session           (session),
    .seg_commit        (seg_commit),
    .seg_readback      (seg_readback),
    .seg_index         (seg_index),
    .seg_words         (seg_words)
  );

  // WRITE SIDE
  logic         tick;
  logic         block_valid;
  logic         block_first;
  logic [255:0] block_data;
  logic [23:0]  block_ring_index;
  logic         write_ready;
  logic [23:0]  write_ring_index;
  logic [5:0]   staged_bursts;
  logic [47:0]  write_completed;
  logic         aw_issue;
  logic         b_done;

  mseq_compress u_compress (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .ctrl_capture     (ctrl_capture),
    .session          (session),
    .ring_bursts      (ring_bursts),
    .tick             (tick),
    .block_valid      (block_valid),
    .block_first      (block_first),
    .block_data       (block_data),
    .block_ring_index (block_ring_index)
  );

  mseq_wstage u_wstage (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .block_valid      (block_valid),
    .block_first      (block_first),
    .block_data       (block_data),
    .block_ring_index (block_ring_index),
    .ring_bursts      (ring_bursts),
    .write_ready      (write_ready),
    .write_ring_index (write_ring_index),
    .staged_bursts    (staged_bursts),
    .write_completed  (write_completed),
    .aw_issue         (aw_issue),
    .b_done           (b_done),
    .staging_drop     (staging_drop),
    .ddr_wdata        (ddr_wdata),
    .ddr_wstrb        (ddr_wstrb),
    .ddr_wlast        (ddr_wlast),
    .ddr_wvalid       (ddr_wvalid),
    .ddr_wready       (ddr_wready)
  );

  // TRAJECTORY
  logic         request_valid;
  logic [15:0]  request_number;
  logic [47:0]  request_burst;
  logic [23:0]  request_ring_index;
  logic         request_gap;
  logic [5:0]   request_gap_start;
  logic [15:0]  output_request_low;
  logic         output_request_low_valid;
  logic [5:0]   output_applications;
  logic         desc_valid;
  logic         desc_active;
  logic [15:0]  desc_request;
  logic         desc_span;
  logic [6:0]   desc_offset;
  logic [15:0]  desc_fraction;
  logic [3:0]   desc_lap;
  logic [4:0]   desc_burst;
  logic         desc_wrap;

  mseq_traj u_traj (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .tick                     (tick),
    .read_lead                (read_lead),
    .ring_bursts              (ring_bursts),
    .seg_commit               (seg_commit),
    .seg_readback             (seg_readback),
    .seg_index                (seg_index),
    .seg_words                (seg_words),
    .commit_refused           (commit_refused),
    .segment_late             (segment_late),
    .readback_valid           (readback_valid),
    .readback_words           (readback_words),
    .timeline                 (timeline),
    .timeline_started         (timeline_started),
    .traj_segment             (traj_segment),
    .traj_running             (traj_running),
    .request_valid            (request_valid),
    .request_number           (request_number),
    .request_burst            (request_burst),
    .request_ring_index       (request_ring_index),
    .request_gap              (request_gap),
    .request_gap_start        (request_gap_start),
    .output_request_low       (output_request_low),
    .output_request_low_valid (output_request_low_valid),
    .output_applications      (output_applications),
    .desc_valid               (desc_valid),
    .desc_active              (desc_active),
    .desc_request             (desc_request),
    .desc_span                (desc_span),
    .desc_offset              (desc_offset),
    .desc_fraction            (desc_fraction),
    .desc_lap                 (desc_lap),
    .desc_burst               (desc_burst),
    .desc_wrap                (desc_wrap)
  );

  // SCHEDULER
  logic         tag_available;
  logic [4:0]   tag_next;
  logic         tag_closing;
  logic         tag_may_close;
  logic [31:0]  slot_free;
  logic         ar_issue;
  logic         tag_take;
  logic [4:0]   ar_tag;
  logic [4:0]   take_slot;
  logic [5:0]   ar_request;

  mseq_sched u_sched (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .write_ready              (write_ready),
    .write_ring_index         (write_ring_index),
    .staged_bursts            (staged_bursts),
    .write_completed          (write_completed),
    .aw_issue                 (aw_issue),
    .b_done                   (b_done),
    .bresp_error              (bresp_error),
    .ring_base                (ring_base),
    .write_priority           (write_priority),
    .bank_busy                (bank_busy),
    .request_drop             (request_drop),
    .request_valid            (request_valid),
    .request_number           (request_number),
    .request_burst            (request_burst),
    .request_ring_index       (request_ring_index),
    .request_gap              (request_gap),
    .request_gap_start        (request_gap_start),
    .output_request_low       (output_request_low),
    .output_request_low_valid (output_request_low_valid),
    .output_applications      (output_applications),
    .tag_available            (tag_available),
    .tag_next                 (tag_next),
    .tag_closing              (tag_closing),
    .tag_may_close            (tag_may_close),
    .ddr_rid                  (ddr_rid),
    .slot_free                (slot_free),
    .ar_issue                 (ar_issue),
    .tag_take                 (tag_take),
    .ar_tag                   (ar_tag),
    .take_slot                (take_slot),
    .ar_request               (ar_request),
    .ddr_awid                 (ddr_awid),
    .ddr_awaddr               (ddr_awaddr),
    .ddr_awlen                (ddr_awlen),
    .ddr_awsize               (ddr_awsize),
    .ddr_awburst              (ddr_awburst),
    .ddr_awvalid              (ddr_awvalid),
    .ddr_awready              (ddr_awready),
    .ddr_bresp                (ddr_bresp),
    .ddr_bvalid               (ddr_bvalid),
    .ddr_bready               (ddr_bready),
    .ddr_arid                 (ddr_arid),
    .ddr_araddr               (ddr_araddr),
    .ddr_arlen                (ddr_arlen),
    .ddr_arsize               (ddr_arsize),
    .ddr_arburst              (ddr_arburst),
    .ddr_arvalid              (ddr_arvalid),
    .ddr_arready              (ddr_arready)
  );

  // REORDER BUFFER
  logic [5:0]   query_first_request;
  logic [5:0]   query_second_request;
  logic         query_first_ready;
  logic         query_second_ready;
  logic [5:0]   release_request;
  logic         read_enable;
  logic [8:0]   read_address;
  logic [127:0] read_data;

  mseq_rob #(
    .NUM_TAGS (NUM_TAGS)
  ) u_rob (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .ddr_rid              (ddr_rid),
    .ddr_rdata            (ddr_rdata),
    .ddr_rresp            (ddr_rresp),
    .ddr_rlast            (ddr_rlast),
    .ddr_rvalid           (ddr_rvalid),
    .ddr_rready           (ddr_rready),
    .ar_issue             (ar_issue),
    .tag_take             (tag_take),
    .ar_tag               (ar_tag),
    .take_slot            (take_slot),
    .ar_presented         (ddr_arvalid),
    .ar_presented_tag     (ddr_arid),
    .ar_request           (ar_request),
    .tag_available        (tag_available),
    .tag_next             (tag_next),
    .tag_closing          (tag_closing),
    .tag_may_close        (tag_may_close),
    .slot_free            (slot_free),
    .query_first_request  (query_first_request),
    .query_second_request (query_second_request),
    .query_first_ready    (query_first_ready),
    .query_second_ready   (query_second_ready),
    .release_request      (release_request),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .r_protocol           (r_protocol),
    .rresp_error          (rresp_error)
  );

  // ALIGNER
  mseq_align u_align (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .tick                 (tick),
    .ctrl_output          (ctrl_output),
    .session              (session),
    .desc_valid           (desc_valid),
    .desc_active          (desc_active),
    .desc_request         (desc_request),
    .desc_span            (desc_span),
    .desc_offset          (desc_offset),
    .desc_fraction        (desc_fraction),
    .desc_lap             (desc_lap),
    .desc_burst           (desc_burst),
    .desc_wrap            (desc_wrap),
    .query_first_request  (query_first_request),
    .query_second_request (query_second_request),
    .query_first_ready    (query_first_ready),
    .query_second_ready   (query_second_ready),
    .release_request      (release_request),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tvalid        (m_axis_tvalid),
    .read_late            (read_late),
    .check_fail           (check_fail)
  );

endmodule
