// Queues read requests and issues reads and writes to the DDR controller around its bank window.
module mseq_sched
  import mseq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_ready,
  input  logic [23:0] write_ring_index,
  input  logic [5:0]  staged_bursts,
  input  logic [47:0] write_completed,
  output logic        aw_issue,
  output logic        b_done,
  output logic        bresp_error,
  input  logic [31:8] ring_base,
  input  logic [5:0]  write_priority,
  input  logic [5:0]  bank_busy,
  output logic        request_drop,
  input  logic        request_valid,
  input  logic [15:0] request_number,
  input  logic [47:0] request_burst,
  input  logic [23:0] request_ring_index,
  input  logic        request_gap,
  input  logic [5:0]  request_gap_start,
  input  logic [15:0] output_request_low,
  input  logic        output_request_low_valid,
  input  logic [5:0]  output_applications,
  input  logic        tag_available,
  input  logic [4:0]  tag_next,
  input  logic        tag_closing,
  input  logic        tag_may_close,
  input  logic [4:0]  ddr_rid,
  input  logic [31:0] slot_free,
  output logic        ar_issue,
  output logic        tag_take,
  output logic [4:0]  ar_tag,
  output logic [4:0]  take_slot,
  output logic [5:0]  ar_request,
  output logic [4:0]  ddr_awid,
  output logic [31:0] ddr_awaddr,
  output logic [7:0]  ddr_awlen,
  output logic [2:0]  ddr_awsize,
  output logic [1:0]  ddr_awburst,
  output logic        ddr_awvalid,
  input  logic        ddr_awready,
  input  logic [1:0]  ddr_bresp,
  input  logic        ddr_bvalid,
  output logic        ddr_bready,
  output logic [4:0]  ddr_arid,
  output logic [31:0] ddr_araddr,
  output logic [7:0]  ddr_arlen,
  output logic [2:0]  ddr_arsize,
  output logic [1:0]  ddr_arburst,
  output logic        ddr_arvalid,
  input  logic        ddr_arready
);

  localparam int QUEUE_DEPTH = 31;   // entries behind the head register

  // REQUEST QUEUE
  typedef struct packed {
    logic [15:0] number;
    logic [47:0] burst;
    logic [23:0] ring_index;
  } read_t;

  typedef struct packed {
    read_t       read;
    logic        after_drop;   // the request before it was dropped
    logic        gap;
    logic [5:0]  gap_start;
  } request_t;

  request_t [QUEUE_DEPTH-1:0] queue;
  request_t    queue_oldest;
  request_t    incoming;
  request_t    candidate;
  read_t       head;
  logic [4:0]  queue_read;
  logic [4:0]  queue_write;
  logic [4:0]  queue_count;
  logic        head_valid;
  logic        head_written;   // its burst is below the write-completed count
  logic        queue_empty;
  logic        queue_full;
  logic        request_take;
  logic        head_pop;
  logic        head_load;
  logic        queue_push;
  logic        queue_pop;
  logic        read_issue;
  logic        discard;
  logic        drop_pending;
  logic        drop_gap;
  logic [5:0]  drop_gap_start;

  // A queued burst lies within 2^46 bursts of the write-completed count. Where
  // bit 47 of the two differs, they straddle 2^47 or the wrap of the count,
  // and bit 46 of the burst gives the order.
  function automatic logic burst_written(input logic [47:0] burst, input logic [47:0] completed);
    return (burst[47] ^ completed[47]) ? burst[46] : burst < completed;
  endfunction

  assign incoming.read.number = request_number;
  assign incoming.read.burst = request_burst;
  assign incoming.read.ring_index = request_ring_index;
  assign incoming.after_drop = drop_pending;
  assign incoming.gap = drop_pending ? drop_gap : request_gap;
  assign incoming.gap_start = drop_pending ? drop_gap_start : request_gap_start;

  always_comb begin
    queue_oldest = queue[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (queue_read == 5'(entry)) begin
        queue_oldest = queue[entry];
      end
    end
  end

  assign queue_empty = queue_count == 5'd0;
  assign queue_full = head_valid && queue_count == 5'(QUEUE_DEPTH);
  assign request_take = request_valid && !queue_full;

  // The head takes the oldest queued entry, or a new request straight away
  // when the queue behind it is empty.
  assign head_pop = read_issue || discard;
  assign head_load = !head_valid || head_pop;
  assign queue_pop = head_load && !queue_empty;
  assign queue_push = request_take && !(head_load && queue_empty);
  assign candidate = queue_empty ? incoming : queue_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
      head_written <= 1'b0;
      request_drop <= 1'b0;
      drop_pending <= 1'b0;
      drop_gap <= 1'b0;
      drop_gap_start <= '0;
    end else begin
      request_drop <= request_valid && queue_full;
      if (request_valid && queue_full && !drop_pending) begin
        drop_pending <= 1'b1;
        drop_gap <= request_gap;
        drop_gap_start <= request_gap_start;
      end else if (request_take) begin
        drop_pending <= 1'b0;
      end
      if (queue_push) begin
        queue_write <= queue_write == 5'(QUEUE_DEPTH - 1) ? 5'd0 : queue_write + 5'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 5'(QUEUE_DEPTH - 1) ? 5'd0 : queue_read + 5'd1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 5'd1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 5'd1;
      end
      if (head_load) begin
        head_valid <= !queue_empty || request_take;
        head_written <= burst_written(candidate.read.burst, write_completed);
      end else begin
        head_written <= burst_written(head.burst, write_completed);
      end
    end
  end

  // QUEUE GATES
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic entry_clk;

    mseq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == 5'(entry)),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[entry] <= incoming;
    end
  end

  // The head loads in every cycle in which it is empty, so it stays on the
  // core clock.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= candidate.read;
    end
  end

  // Requests that the output has already passed leave without a read. Across
  // beats without a position the low mark stays on the output's last request.
  // That request is passed as well once the next one, made as a gap closed,
  // finds the segment that opened the gap applied on the output side. The
  // check reads the entry behind the head, or the request on its way there,
  // and is registered, so it holds for one head only.
  // Where the next request was dropped, the first request taken after it
  // carries the dropped one's gap fields in place of its own, which no queued
  // request needs. Until then they wait in the drop registers.
  logic [15:0] low_distance;
  logic [5:0]  gap_distance;
  logic        head_passed;

  assign low_distance = head.number - output_request_low;
  assign gap_distance = output_applications - candidate.gap_start;
  assign discard = head_valid && output_request_low_valid && (low_distance >= 16'h8000 || head_passed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_passed <= 1'b0;
    end else begin
      head_passed <= !head_load && (!queue_empty || request_take || drop_pending) && candidate.gap
                     && !gap_distance[5] && (candidate.after_drop || candidate.read.number == head.number + 16'd1);
    end
  end

  // A read waits until its number lies within one round of slots ahead of the
  // output. Where the two requests before it on its slot were dropped or
  // discarded, the slot is free, and its record would otherwise match an
  // older request of the same number modulo 64.
  logic [15:0] window_distance;
  logic        in_window;

  assign window_distance = output_request_low_valid ? low_distance : head.number;
  assign in_window = window_distance < 16'(NUM_SLOTS);

  // BANK WINDOW
  // A read's bank turns busy when its AR is presented. While a read waits in
  // the AR register for its tag, its bank is held too.
  logic [5:0]  bank_timer [8];
  logic [7:0]  bank_free;
  logic [23:0] read_address;   // AXI address bits [31:8]
  logic [2:0]  read_bank;
  logic [23:0] write_address;
  logic [2:0]  write_bank;
  logic        write_issue;
  logic        ar_loaded;      // the AR register holds a read
  logic        ar_waiting;     // that read has no tag yet
  logic [2:0]  ar_bank;
  logic [2:0]  present_bank;

  assign read_address = ring_base + head.ring_index;
  assign read_bank = read_address[2:0];
  assign write_address = ring_base + write_ring_index;
  assign write_bank = write_address[2:0];
  assign ar_bank = ddr_araddr[10:8];
  assign ar_waiting = ar_loaded && !ddr_arvalid;
  assign present_bank = ar_waiting ? ar_bank : read_bank;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign bank_free[bank] = bank_timer[bank] == 6'd0 && !(ar_waiting && ar_bank == 3'(bank));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_timer[bank] <= '0;
      end else if ((write_issue && write_bank == 3'(bank)) || (tag_take && present_bank == 3'(bank))) begin
        bank_timer[bank] <= bank_busy;
      end else if (bank_timer[bank] != 6'd0) begin
        bank_timer[bank] <= bank_timer[bank] - 6'd1;
      end
    end
  end

  // CHOICE
  // An issue needs an empty address register, so a channel issues again two
  // cycles after its pulse at the earliest. That gives the reorder buffer two
  // edges to take the slot, and staging two edges to reach its next burst.
  // A read that waits only for a tag is issued while an outstanding burst has
  // received 15 beats, because that burst's RLAST can free a tag in the cycle
  // after. The choice reads registers alone.
  logic read_ready;
  logic write_ok;
  logic writes_first;
  logic [4:0] issue_tag;

  assign read_ready = head_valid && !discard && in_window && head_written
                      && (tag_available || tag_may_close)
                      && slot_free[head.number[4:0]] && bank_free[read_bank] && !ar_loaded;
  assign write_ok = write_ready && bank_free[write_bank] && !ddr_awvalid;
  assign writes_first = staged_bursts >= write_priority;
  assign write_issue = write_ok && (writes_first || !read_ready);
  assign read_issue = read_ready && !write_issue;

  // TAG NAMING
  // The AR register names a tag as it is loaded, or later while its read
  // waits. A tag whose RLAST handshake is on this edge can be named, so that a
  // tag is busy only from its AR handshake to its RLAST handshake and one cycle
  // more. Only this step reads the R channel's inputs.
  assign tag_take = (read_issue || ar_waiting) && (tag_available || tag_closing);
  assign issue_tag = tag_available ? tag_next : ddr_rid;

  assign aw_issue = write_issue;
  assign ar_issue = read_issue;
  assign ar_tag = issue_tag;
  assign ar_request = head.number[5:0];

  // WRITE ADDRESS CHANNEL
  assign ddr_awid = 5'd0;
  assign ddr_awlen = AXI_LEN;
  assign ddr_awsize = AXI_SIZE;
  assign ddr_awburst = AXI_BURST_INCR;
  assign ddr_awaddr[7:0] = 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ddr_awvalid <= 1'b0;
    end else if (write_issue) begin
      ddr_awvalid <= 1'b1;
    end else if (ddr_awready) begin
      ddr_awvalid <= 1'b0;
    end
  end

  // AW ADDRESS GATE
  // Reset holds the gate open, so that the registers also clear in a simulation
  // whose reset is low from the start and never falls. They keep their load
  // conditions, so the edges that pass in reset change nothing.
  logic aw_clk;

  mseq_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (write_issue || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      ddr_awaddr[31:8] <= '0;
    end else if (write_issue) begin
      ddr_awaddr[31:8] <= write_address;
    end
  end

  // READ ADDRESS CHANNEL
  assign ddr_arlen = AXI_LEN;
  assign ddr_arsize = AXI_SIZE;
  assign ddr_arburst = AXI_BURST_INCR;
  assign ddr_araddr[7:0] = 8'd0;

  logic [4:0] ar_slot;

  assign take_slot = ar_waiting ? ar_slot : head.number[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_loaded <= 1'b0;
      ddr_arvalid <= 1'b0;
      ddr_arid <= '0;
    end else begin
      if (read_issue) begin
        ar_loaded <= 1'b1;
      end else if (ddr_arvalid && ddr_arready) begin
        ar_loaded <= 1'b0;
      end
      if (tag_take) begin
        ddr_arvalid <= 1'b1;
        ddr_arid <= issue_tag;
      end else if (ddr_arready) begin
        ddr_arvalid <= 1'b0;
      end
    end
  end

  // AR ADDRESS GATE
  // ARID loads with tag_take, which the R channel reaches, so it stays on the
  // core clock with ARVALID.
  logic ar_clk;

  mseq_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (read_issue || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      ddr_araddr[31:8] <= '0;
      ar_slot <= '0;
    end else if (read_issue) begin
      ddr_araddr[31:8] <= read_address;
      ar_slot <= head.number[4:0];
    end
  end

  // WRITE RESPONSE CHANNEL
  // A B response that no burst awaits is taken and ignored. The count takes
  // an AW a cycle after its issue, which keeps the issue choice's load low,
  // and its B follows 16 W beats later at the earliest.
  logic [47:0] writes_awaiting;   // AWs issued without their B response
  logic        write_issued;
  logic        b_awaited;
  logic        awaiting_clk;

  assign b_awaited = ddr_bvalid && ddr_bready && writes_awaiting != 48'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ddr_bready <= 1'b0;
      b_done <= 1'b0;
      bresp_error <= 1'b0;
      write_issued <= 1'b0;
    end else begin
      ddr_bready <= 1'b1;
      write_issued <= write_issue;
      b_done <= b_awaited;
      bresp_error <= b_awaited && ddr_bresp != AXI_RESP_OKAY;
    end
  end

  // AWAITING COUNT GATE
  mseq_clock_gate u_awaiting_gate (
    .clk         (clk),
    .enable      (write_issued || b_awaited || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (awaiting_clk)
  );

  always_ff @(posedge awaiting_clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_awaiting <= '0;
    end else if (write_issued && !b_awaited) begin
      writes_awaiting <= writes_awaiting + 48'd1;
    end else if (b_awaited && !write_issued) begin
      writes_awaiting <= writes_awaiting - 48'd1;
    end
  end

endmodule
