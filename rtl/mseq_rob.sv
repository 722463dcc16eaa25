// Reorder buffer that lands read bursts in 32 slots and keeps the read tags.
module mseq_rob
  import mseq_pkg::*;
#(
  parameter int NUM_TAGS = 27
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // R CHANNEL
  input  logic [4:0]   ddr_rid,
  input  logic [127:0] ddr_rdata,
  input  logic [1:0]   ddr_rresp,
  input  logic         ddr_rlast,
  input  logic         ddr_rvalid,
  output logic         ddr_rready,

  // READ ISSUE
  input  logic         ar_issue,
  input  logic         tag_take,
  input  logic [4:0]   ar_tag,
  input  logic [4:0]   take_slot,
  input  logic         ar_presented,         // ARVALID
  input  logic [4:0]   ar_presented_tag,     // ARID
  input  logic [5:0]   ar_request,
  output logic         tag_available,
  output logic [4:0]   tag_next,
  output logic         tag_closing,          // RLAST handshake of a busy tag now
  output logic         tag_may_close,        // a burst has landed 15 beats
  output logic [31:0]  slot_free,

  // SLOT QUERIES
  input  logic [5:0]   query_first_request,
  input  logic [5:0]   query_second_request,
  output logic         query_first_ready,
  output logic         query_second_ready,
  input  logic [5:0]   release_request,      // lowest request the aligner still reads

  // READ PORT
  input  logic         read_enable,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data,

  // STATUS
  output logic         r_protocol,
  output logic         rresp_error
);

  localparam int COUNT_PAST = SLOT_BEATS;  // beat counter value once beat 15 has landed

  // R BOUNDARY REGISTERS
  logic         beat_valid;
  logic [4:0]   beat_id;
  logic [127:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ddr_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ddr_rready <= 1'b1;
      beat_valid <= ddr_rvalid && ddr_rready;
    end
  end

  // TAG RELEASE
  // A burst frees its tag at the RLAST handshake itself, so that the AR
  // register can name that tag on the same edge. Whether the ID is outstanding
  // is looked up here, ahead of the boundary register. A tag named in the AR
  // register is outstanding only from its AR handshake, so a stray beat on it
  // before then is not taken into the new burst.
  logic [NUM_TAGS-1:0] tag_busy;
  logic                rid_busy;

  always_comb begin
    rid_busy = 1'b0;
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (ddr_rid == 5'(tag))
        rid_busy = tag_busy[tag];
    end
    if (ar_presented && ar_presented_tag == ddr_rid)
      rid_busy = 1'b0;
  end

  assign tag_closing = ddr_rvalid && ddr_rready && ddr_rlast && rid_busy;

  // BEAT GATE
  // RVALID alone enables this gate. No other gate takes its enable from the R
  // channel or the tag release, because revision B decomposes that cone
  // register by register.
  logic beat_known;
  logic beat_clk;

  mseq_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (ddr_rvalid),
    .scan_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id <= ddr_rid;
    beat_known <= rid_busy;
    beat_data <= ddr_rdata;
    beat_resp <= ddr_rresp;
    beat_last <= ddr_rlast;
  end

  // TAG LOOKUP
  logic [4:0] tag_slot [NUM_TAGS];
  logic [4:0] tag_count [NUM_TAGS];
  logic [4:0] beat_slot;
  logic [4:0] beat_count;

  always_comb begin
    beat_slot = '0;
    beat_count = '0;
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (beat_id == 5'(tag)) begin
        beat_slot = tag_slot[tag];
        beat_count = tag_count[tag];
      end
    end
  end

  // BEAT CLASSIFICATION
  logic beat_accept;
  logic beat_write;
  logic beat_fills;
  logic beat_closes;
  logic beat_bad_response;
  logic beat_protocol;

  assign beat_accept = beat_valid && beat_known;
  assign beat_write = beat_accept && beat_count != 5'(COUNT_PAST);
  assign beat_fills = beat_write && beat_count == 5'(SLOT_BEATS - 1);
  assign beat_closes = beat_accept && beat_last;
  assign beat_bad_response = beat_accept && beat_resp != AXI_RESP_OKAY;
  assign beat_protocol = beat_valid
                       && (!beat_known
                           || beat_count == 5'(COUNT_PAST)
                           || (beat_last && beat_count != 5'(SLOT_BEATS - 1)));

  // TAG STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_busy <= '0;
    end else begin
      for (int tag = 0; tag < NUM_TAGS; tag++) begin
        if (tag_take && ar_tag == 5'(tag))
          tag_busy[tag] <= 1'b1;
        else if (tag_closing && ddr_rid == 5'(tag))
          tag_busy[tag] <= 1'b0;
      end
    end
  end

  // A tag named at its own RLAST handshake still has that beat in the boundary
  // register for one cycle, so the new burst's slot and count are written one
  // edge after the naming. Its first beat arrives two edges after it at the
  // earliest.
  logic       record_write;
  logic [4:0] record_tag;
  logic [4:0] record_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_write <= 1'b0;
    else
      record_write <= tag_take;
  end

  always_ff @(posedge clk) begin
    if (tag_take) begin
      record_tag <= ar_tag;
      record_slot <= take_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (record_write && record_tag == 5'(tag)) begin
        tag_slot[tag] <= record_slot;
        tag_count[tag] <= '0;
      end else if (beat_write && beat_id == 5'(tag)) begin
        tag_count[tag] <= beat_count + 5'd1;
      end
    end
  end

  // A burst that has landed 15 beats, or has its 15th beat in the boundary
  // register, can close in this cycle. This is taken from registers alone.
  always_comb begin
    tag_may_close = beat_valid && beat_known && !beat_last && beat_count == 5'(SLOT_BEATS - 2);
    for (int tag = 0; tag < NUM_TAGS; tag++) begin
      if (tag_busy[tag] && tag_count[tag] == 5'(SLOT_BEATS - 1))
        tag_may_close = 1'b1;
    end
  end

  // NEXT FREE TAG
  // Both candidates come from registered state, so that tag_take, which names
  // a tag in the AR register, only selects between them. A tag that the
  // scheduler does not take at its RLAST handshake is offered from the cycle
  // after its busy bit clears.
  logic [NUM_TAGS-1:0] tag_open;
  logic [NUM_TAGS-1:0] tag_open_after_issue;
  logic                first_open_found;
  logic [4:0]          first_open;
  logic                second_open_found;
  logic [4:0]          second_open;

  always_comb begin
    tag_open = ~tag_busy;
    tag_open_after_issue = tag_open;
    for (int tag = 0; tag < NUM_TAGS; tag++)
      if (tag_next == 5'(tag))
        tag_open_after_issue[tag] = 1'b0;
  end

  always_comb begin
    first_open_found = 1'b0;
    first_open = '0;
    second_open_found = 1'b0;
    second_open = '0;
    for (int tag = NUM_TAGS - 1; tag >= 0; tag--) begin
      if (tag_open[tag]) begin
        first_open_found = 1'b1;
        first_open = 5'(tag);
      end
      if (tag_open_after_issue[tag]) begin
        second_open_found = 1'b1;
        second_open = 5'(tag);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_available <= 1'b1;
      tag_next <= '0;
    end else if (tag_take && tag_available) begin
      tag_available <= second_open_found;
      tag_next <= second_open;
    end else begin
      tag_available <= first_open_found;
      tag_next <= first_open;
    end
  end

  // SLOTS
  logic [NUM_SLOTS-1:0][5:0] slot_number;    // request number mod 64
  logic [31:0] slot_closed;
  logic [31:0] slot_filled;
  logic [31:0] slot_error;
  logic [31:0] slot_passed;

  // SLOT RELEASE POINTER
  // The pointer walks request numbers up to release_request and marks each slot
  // that holds its request as passed. It waits a cycle where the scheduler issues
  // the request that it points at, and a read issued after the pointer went by
  // its number is marked at issue, so that its slot still frees at RLAST.
  // The pointer trails the output-side stepper by the aligner's delay line,
  // while the scheduler admits reads up to 32 requests beyond that stepper, so
  // a read can issue more than 32 requests ahead of the pointer. Only the 16
  // numbers below the pointer count as passed at issue.
  logic [5:0] release_pointer;
  logic [5:0] release_distance;
  logic       release_behind;
  logic       release_step;
  logic [4:0] walk_slot;
  logic       walk_hit;
  logic [5:0] issue_distance;
  logic       issue_passed;

  assign release_distance = release_request - release_pointer;
  assign release_behind = release_distance != '0 && !release_distance[5];
  assign release_step = release_behind && !(ar_issue && ar_request == release_pointer);
  assign walk_slot = release_pointer[4:0];
  assign walk_hit = release_behind && !slot_free[walk_slot] && slot_number[walk_slot] == release_pointer;
  assign issue_distance = ar_request - release_pointer;
  assign issue_passed = issue_distance[5:4] == 2'b11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_pointer <= '0;
    else if (release_step)
      release_pointer <= release_pointer + 6'd1;
  end

  // SLOT UPDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= '1;
      slot_closed <= '0;
      slot_filled <= '0;
      slot_error <= '0;
      slot_passed <= '0;
    end else begin
      for (int slot = 0; slot < NUM_SLOTS; slot++) begin
        if (ar_issue && ar_request[4:0] == 5'(slot)) begin
          slot_free[slot] <= 1'b0;
          slot_closed[slot] <= 1'b0;
          slot_filled[slot] <= 1'b0;
          slot_error[slot] <= 1'b0;
          slot_passed[slot] <= issue_passed;
        end else begin
          if (!slot_free[slot] && slot_passed[slot] && slot_closed[slot])
            slot_free[slot] <= 1'b1;
          if (beat_closes && beat_slot == 5'(slot))
            slot_closed[slot] <= 1'b1;
          if (beat_fills && beat_slot == 5'(slot))
            slot_filled[slot] <= 1'b1;
          if (beat_accept && beat_bad_response && beat_slot == 5'(slot))
            slot_error[slot] <= 1'b1;
          if (walk_hit && walk_slot == 5'(slot))
            slot_passed[slot] <= 1'b1;
        end
      end
    end
  end

  // SLOT GATES
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    logic slot_clk;

    mseq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (ar_issue && ar_request[4:0] == 5'(slot)),
      .scan_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_number[slot] <= ar_request;
    end
  end

  // SLOT QUERIES
  // A slot is ready once it holds the request, closed with all 16 beats and no
  // error response. A passed record is never ready, because its number is kept
  // modulo 64 and would match a later request on the same slot in the cycle
  // between its RLAST and its release.
  logic [4:0] first_slot;
  logic [4:0] second_slot;

  assign first_slot = query_first_request[4:0];
  assign second_slot = query_second_request[4:0];
  assign query_first_ready = !slot_free[first_slot]
                          && slot_number[first_slot] == query_first_request
                          && slot_closed[first_slot]
                          && !slot_passed[first_slot]
                          && slot_filled[first_slot]
                          && !slot_error[first_slot];
  assign query_second_ready = !slot_free[second_slot]
                           && slot_number[second_slot] == query_second_request
                           && slot_closed[second_slot]
                           && !slot_passed[second_slot]
                           && slot_filled[second_slot]
                           && !slot_error[second_slot];

  // WRITE REGISTERS
  // R data takes one more register on its way to the macros, which sit on both
  // sides of the aligner band.
  logic         write_enable;
  logic [8:0]   write_address;
  logic [127:0] write_data;
  logic         write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_enable <= 1'b0;
    else
      write_enable <= beat_write;
  end

  mseq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_write),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {beat_slot, beat_count[3:0]};
    write_data <= beat_data;
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_protocol <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      r_protocol <= beat_protocol;
      rresp_error <= beat_bad_response;
    end
  end

  // MACROS
  mseq_sram_512x32 u_ram [3:0] (
    .clk              (clk),
    .scan_en          (scan_en),
    .port0_enable     (write_enable),
    .port0_write      (1'b1),
    .port0_address    (write_address),
    .port0_write_data (write_data),
    .port0_read_data  (),
    .port1_enable     (read_enable),
    .port1_address    (read_address),
    .port1_read_data  (read_data)
  );

endmodule
