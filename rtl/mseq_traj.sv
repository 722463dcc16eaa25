// Segment table, timeline and the issue-side and output-side delay steppers.
module mseq_traj (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          tick,
  input  logic [11:0]   read_lead,
  input  logic [23:0]   ring_bursts,
  input  logic          seg_commit,
  input  logic          seg_readback,
  input  logic [6:0]    seg_index,
  input  logic [127:0]  seg_words,
  output logic          commit_refused,
  output logic          segment_late,
  output logic          readback_valid,
  output logic [127:0]  readback_words,
  output logic [31:0]   timeline,
  output logic          timeline_started,
  output logic [6:0]    traj_segment,
  output logic          traj_running,
  output logic          request_valid,
  output logic [15:0]   request_number,
  output logic [47:0]   request_burst,
  output logic [23:0]   request_ring_index,
  output logic          request_gap,
  output logic [5:0]    request_gap_start,
  output logic [5:0]    output_applications,
  output logic [15:0]   output_request_low,
  output logic          output_request_low_valid,
  output logic          desc_valid,
  output logic          desc_active,
  output logic [15:0]   desc_request,
  output logic          desc_span,
  output logic [6:0]    desc_offset,
  output logic [15:0]   desc_fraction,
  output logic [3:0]    desc_lap,
  output logic [4:0]    desc_burst,
  output logic          desc_wrap
);

  // Applications are at least 256 beats apart and READ_LEAD is at most
  // 4,095, so no more than 16 lie between the issue beat and the output beat.
  localparam int FIFO_DEPTH = 16;

  // TIMELINE
  logic tick_last;   // the beat counters moved at the last edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeline <= '0;
      timeline_started <= 1'b0;
      tick_last <= 1'b0;
    end else begin
      tick_last <= tick;
      if (tick) begin
        timeline <= timeline + 32'd1;
        timeline_started <= 1'b1;
      end
    end
  end

  // LEAD IN BURSTS
  // The issue beat starts at READ_LEAD. Its burst, phase, ring index and lap are
  // worked out in two register stages while the timeline waits for its first tick.
  logic [7:0]  lead_quotient;
  logic [4:0]  lead_phase;
  logic [11:0] lead_beats;
  logic        lead_past_once;
  logic        lead_past_twice;
  logic [7:0]  load_burst;
  logic [4:0]  load_phase;
  logic [7:0]  load_ring;
  logic [1:0]  load_lap;
  logic [11:0] load_beats;
  logic [8:0]  lead_blocks;

  assign lead_blocks = read_lead[11:3];
  assign lead_past_once = {16'd0, lead_quotient} >= ring_bursts;
  assign lead_past_twice = {17'd0, lead_quotient} >= {ring_bursts, 1'b0};

  always_ff @(posedge clk) begin
    lead_quotient <= 8'(lead_blocks / 9'd3);
    lead_phase <= {2'(lead_blocks % 9'd3), read_lead[2:0]};
    lead_beats <= read_lead;
    load_burst <= lead_quotient;
    load_phase <= lead_phase;
    load_beats <= lead_beats;
    if (lead_past_twice) begin
      load_ring <= lead_quotient - {ring_bursts[6:0], 1'b0};
      load_lap <= 2'd2;
    end else if (lead_past_once) begin
      load_ring <= lead_quotient - ring_bursts[7:0];
      load_lap <= 2'd1;
    end else begin
      load_ring <= lead_quotient;
      load_lap <= 2'd0;
    end
  end

  // BURST COUNT WRAP
  // The burst counts start from 0 at a core reset. Once a request has passed
  // burst 2^47, a borrow in a stepper means that its count wrapped, not that
  // its position lies before burst 0. The request burst is not reset, so only
  // a valid request counts.
  logic counts_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts_high <= 1'b0;
    end else if (request_valid && request_burst[47]) begin
      counts_high <= 1'b1;
    end
  end

  // TABLE MACROS
  // Row 2n holds words 0 and 1 of segment n, row 2n + 1 words 2 and 3. Word 0
  // and word 2 sit in u_table[0].
  logic        port0_enable;
  logic        port0_write;
  logic [7:0]  port0_address;
  logic [63:0] port0_write_data;
  logic [63:0] port0_read_data;
  logic        port1_enable;
  logic [7:0]  port1_address;
  logic [63:0] port1_read_data;
  logic [63:0] port0_capture;
  logic [63:0] port1_capture;

  assign port0_write_data = port0_address[0] ? seg_words[127:64] : seg_words[63:0];

  mseq_sram_256x32 u_table [1:0] (
    .clk              (clk),
    .scan_en          (scan_en),
    .port0_enable     (port0_enable),
    .port0_write      (port0_write),
    .port0_address    (port0_address),
    .port0_write_data (port0_write_data),
    .port0_read_data  (port0_read_data),
    .port1_enable     (port1_enable),
    .port1_address    (port1_address),
    .port1_read_data  (port1_read_data)
  );

  // Read data is valid only between the falling edge and the next rising edge,
  // so it is captured on every edge with no enable in front of the flops.
  always_ff @(posedge clk) begin
    port0_capture <= port0_read_data;
    port1_capture <= port1_read_data;
  end

  // SEGMENT STATE
  logic [127:0] entry_valid;
  logic [6:0]   next_index;
  logic         prefetch_ready;
  logic [2:0]   fetch_step;
  logic         fetch_start;
  logic         commit_take;
  logic         commit_next;
  logic         commit_busy;
  logic         issue_apply;
  logic         issue_running;

  // A commit may not replace the running entry or a next entry that is already
  // prefetched. A commit to the next entry before that restarts the prefetch.
  assign commit_next = seg_index == next_index;
  assign commit_take = seg_commit
                       && !(issue_running && seg_index == traj_segment)
                       && !(commit_next && prefetch_ready);
  assign fetch_start = fetch_step == 3'd0 && !prefetch_ready && entry_valid[next_index]
                       && !commit_busy && !commit_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      next_index <= '0;
      traj_segment <= '0;
      commit_refused <= 1'b0;
    end else begin
      commit_refused <= seg_commit && !commit_take;
      if (commit_take) begin
        entry_valid[seg_index] <= 1'b1;
      end
      if (issue_apply) begin
        entry_valid[next_index] <= 1'b0;
        traj_segment <= next_index;
        next_index <= next_index + 7'd1;
      end
    end
  end

  // PORT 0: COMMIT AND READ-BACK
  logic       port0_second;
  logic [3:0] readback_step;
  logic [63:0] readback_first;

  assign commit_busy = port0_enable && port0_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable <= 1'b0;
      port0_write <= 1'b0;
      port0_second <= 1'b0;
      readback_step <= '0;
    end else begin
      readback_step <= {readback_step[2:0], seg_readback};
      if (commit_take || seg_readback) begin
        port0_enable <= 1'b1;
        port0_write <= commit_take;
        port0_second <= 1'b1;
      end else if (port0_second) begin
        port0_second <= 1'b0;
      end else begin
        port0_enable <= 1'b0;
        port0_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_take || seg_readback) begin
      port0_address <= {seg_index, 1'b0};
    end else if (port0_second) begin
      port0_address[0] <= 1'b1;
    end
  end

  logic readback_clk;

  mseq_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_step[2]),
    .scan_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_first <= port0_capture;
  end

  assign readback_valid = readback_step[3];
  assign readback_words = {port0_capture, readback_first};

  // PORT 1: PREFETCH
  logic [31:0] prefetch_start;
  logic [31:0] prefetch_fraction;
  logic [6:0]  prefetch_offset;
  logic [23:0] prefetch_bursts;
  logic [27:0] prefetch_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_step <= '0;
      prefetch_ready <= 1'b0;
      port1_enable <= 1'b0;
    end else begin
      if (commit_take && commit_next) begin
        fetch_step <= '0;
        port1_enable <= 1'b0;
      end else if (fetch_start) begin
        fetch_step <= 3'd1;
        port1_enable <= 1'b1;
      end else if (fetch_step == 3'd4) begin
        fetch_step <= '0;
      end else if (fetch_step != 3'd0) begin
        fetch_step <= fetch_step + 3'd1;
        port1_enable <= fetch_step == 3'd1;
      end
      if (issue_apply || (commit_take && commit_next)) begin
        prefetch_ready <= 1'b0;
      end else if (fetch_step == 3'd4) begin
        prefetch_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      port1_address <= {next_index, 1'b0};
    end else if (fetch_step == 3'd1) begin
      port1_address[0] <= 1'b1;
    end
  end

  // PREFETCH GATES
  logic prefetch_first_clk;
  logic prefetch_second_clk;

  mseq_clock_gate u_prefetch_first_gate (
    .clk         (clk),
    .enable      (fetch_step == 3'd3),
    .scan_enable (scan_en),
    .gated_clk   (prefetch_first_clk)
  );

  mseq_clock_gate u_prefetch_second_gate (
    .clk         (clk),
    .enable      (fetch_step == 3'd4),
    .scan_enable (scan_en),
    .gated_clk   (prefetch_second_clk)
  );

  always_ff @(posedge prefetch_first_clk) begin
    prefetch_start <= port1_capture[31:0];
    prefetch_fraction <= port1_capture[63:32];
  end

  always_ff @(posedge prefetch_second_clk) begin
    prefetch_offset <= port1_capture[6:0];
    prefetch_bursts <= port1_capture[31:8];
    prefetch_rate <= port1_capture[59:32];
  end

  // DELAY IN RING BURSTS
  // The issue stepper takes the delay's bursts modulo RING_BURSTS as well.
  // A delay within the ring is its own index. A larger one, which only a delay
  // above the maximum has, is divided one bit per cycle after the prefetch,
  // and the application waits for the result. The division starts again if
  // RING_BURSTS is written while it waits for the first tick.
  logic [23:0] prefetch_ring;
  logic [3:0]  prefetch_laps;
  logic        bursts_in_ring;
  logic [23:0] divide_remainder;
  logic [3:0]  divide_quotient;
  logic [23:0] divide_divisor;
  logic [4:0]  divide_step;      // dividend bits still to take
  logic        divide_start;
  logic        divide_clk;
  logic [31:0] divide_bits;
  logic [24:0] divide_shifted;
  logic [25:0] divide_trial;
  logic        ring_ready;

  assign divide_start = fetch_step == 3'd4 || divide_divisor != ring_bursts;
  assign divide_bits = {8'd0, prefetch_bursts};
  assign divide_shifted = {divide_remainder, divide_bits[divide_step - 5'd1]};
  assign divide_trial = {1'b0, divide_shifted} - {2'b00, divide_divisor};
  assign prefetch_ring = bursts_in_ring ? prefetch_bursts : divide_remainder;
  assign prefetch_laps = bursts_in_ring ? 4'd0 : divide_quotient;
  assign ring_ready = bursts_in_ring || divide_step == 5'd0;

  always_ff @(posedge clk) begin
    bursts_in_ring <= prefetch_bursts < ring_bursts;
  end

  mseq_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_start || divide_step != 5'd0 || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_step <= '0;
      divide_divisor <= '0;
      divide_remainder <= '0;
      divide_quotient <= '0;
    end else if (divide_start) begin
      divide_step <= 5'd24;
      divide_divisor <= ring_bursts;
      divide_remainder <= '0;
      divide_quotient <= '0;
    end else if (divide_step != 5'd0) begin
      divide_step <= divide_step - 5'd1;
      if (divide_trial[25]) begin
        divide_remainder <= divide_shifted[23:0];
        divide_quotient <= {divide_quotient[2:0], 1'b0};
      end else begin
        divide_remainder <= divide_trial[23:0];
        divide_quotient <= {divide_quotient[2:0], 1'b1};
      end
    end
  end

  // ISSUE BEAT
  logic [31:0] issue_beat;   // ti = T + READ_LEAD
  logic [31:0] start_distance;
  logic        start_after_q;
  logic        start_equal_q;
  logic        start_next_q;
  logic        start_half_q;
  logic        ready_q;
  logic        start_reached;
  logic        start_on_time;
  logic [8:0]  apply_gap;    // beats since the last application, held at 256

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_beat <= '0;
    end else if (tick) begin
      issue_beat <= issue_beat + 32'd1;
    end else if (!timeline_started) begin
      issue_beat <= 32'(load_beats);
    end
  end

  // The start comparison is registered. After a tick the issue beat has moved on
  // by one, so the flags of the next beat are kept as well.
  assign start_distance = issue_beat - prefetch_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= prefetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    start_after_q <= !start_distance[31];
    start_equal_q <= start_distance == 32'd0;
    start_next_q <= start_distance == 32'hFFFF_FFFF;
    start_half_q <= start_distance == 32'h7FFF_FFFF;
  end

  assign start_reached = tick_last ? start_next_q || (start_after_q && !start_half_q) : start_after_q;
  assign start_on_time = tick_last ? start_next_q : start_equal_q;
  assign issue_apply = tick && prefetch_ready && ready_q && start_reached && apply_gap[8] && ring_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_gap <= 9'd256;
      segment_late <= 1'b0;
    end else begin
      segment_late <= issue_apply && !start_on_time;
      if (issue_apply) begin
        apply_gap <= 9'd1;
      end else if (tick && !apply_gap[8]) begin
        apply_gap <= apply_gap + 9'd1;
      end
    end
  end

  // SEGMENT FIFO
  typedef struct packed {
    logic [11:0] beat;
    logic [31:0] fraction;
    logic [6:0]  offset;
    logic [23:0] bursts;
    logic [27:0] rate;
  } record_t;

  record_t [FIFO_DEPTH-1:0] fifo;
  record_t     fifo_head;
  logic [3:0]  fifo_write;
  logic [3:0]  fifo_read;
  logic [4:0]  fifo_count;
  logic        output_apply;

  assign fifo_head = fifo[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (issue_apply) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (output_apply) begin
        fifo_read <= fifo_read + 4'd1;
      end
      if (issue_apply && !output_apply) begin
        fifo_count <= fifo_count + 5'd1;
      end else if (output_apply && !issue_apply) begin
        fifo_count <= fifo_count - 5'd1;
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    mseq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (issue_apply && fifo_write == 4'(entry)),
      .scan_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo[entry] <= '{
        beat: issue_beat[11:0],
        fraction: prefetch_fraction,
        offset: prefetch_offset,
        bursts: prefetch_bursts,
        rate: prefetch_rate
      };
    end
  end

  // OUTPUT BEAT
  // The record's beat is kept to 12 bits. It is less than READ_LEAD beats
  // ahead of the timeline, so the low bits decide the match. The match flags
  // are registered, which needs the record in the FIFO two ticks ahead of its
  // beat, so READ_LEAD must be 2 or more. They compare for equality, so that
  // the head's select is followed by no adder.
  logic [11:0] timeline_next;
  logic        record_valid_q;
  logic        record_now_q;
  logic        record_next_q;
  logic        record_match;
  logic        fifo_empty;

  assign fifo_empty = fifo_count == 5'd0;
  assign timeline_next = timeline[11:0] + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else begin
      record_valid_q <= !fifo_empty;
    end
  end

  always_ff @(posedge clk) begin
    record_now_q <= fifo_head.beat == timeline[11:0];
    record_next_q <= fifo_head.beat == timeline_next;
  end

  assign record_match = tick_last ? record_next_q : record_now_q;
  assign output_apply = tick && !fifo_empty && record_valid_q && record_match;

  // OUTPUT DELAY IN RING BURSTS
  // The output stepper takes the head record's delay as a ring index and laps
  // as well. A record that becomes the head as it is written takes the issue
  // side's result. A later head is divided here after the application before
  // its own, which lies at least 256 ticks earlier.
  logic [23:0] head_ring;
  logic [3:0]  head_laps;
  logic [4:0]  head_step;        // dividend bits still to take
  logic        head_take;
  logic        head_divide;
  logic        head_clk;
  logic [31:0] head_bits;
  logic [24:0] head_shifted;
  logic [25:0] head_trial;

  assign head_take = issue_apply && (fifo_empty || (fifo_count == 5'd1 && output_apply));
  assign head_divide = output_apply && fifo_count > 5'd1;
  assign head_bits = {8'd0, fifo_head.bursts};
  assign head_shifted = {head_ring, head_bits[head_step - 5'd1]};
  assign head_trial = {1'b0, head_shifted} - {2'b00, ring_bursts};

  mseq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take || head_divide || head_step != 5'd0 || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_step <= '0;
      head_ring <= '0;
      head_laps <= '0;
    end else if (head_take) begin
      head_step <= '0;
      head_ring <= prefetch_ring;
      head_laps <= prefetch_laps;
    end else if (head_divide) begin
      head_step <= 5'd24;
      head_ring <= '0;
      head_laps <= '0;
    end else if (head_step != 5'd0) begin
      head_step <= head_step - 5'd1;
      if (head_trial[25]) begin
        head_ring <= head_shifted[23:0];
        head_laps <= {head_laps[2:0], 1'b0};
      end else begin
        head_ring <= head_trial[23:0];
        head_laps <= {head_laps[2:0], 1'b1};
      end
    end
  end

  // ISSUE STEPPER
  // The issue side uses the stepper's requests and the output side its
  // descriptors. The other outputs are left unused.
  logic        unused_issue_valid;
  logic        unused_issue_active;
  logic [15:0] unused_issue_request;
  logic        unused_issue_span;
  logic [6:0]  unused_issue_offset;
  logic [15:0] unused_issue_fraction;
  logic [3:0]  unused_issue_lap;
  logic [4:0]  unused_issue_burst;
  logic        unused_issue_wrap;
  logic [15:0] unused_issue_low;
  logic        unused_issue_low_valid;
  logic [5:0]  unused_issue_applications;

  mseq_stepper u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ring_bursts        (ring_bursts),
    .counts_high        (counts_high),
    .beat_load          (!timeline_started),
    .beat_load_burst    (load_burst),
    .beat_load_phase    (load_phase),
    .beat_load_ring     (load_ring),
    .beat_load_lap      (load_lap),
    .tick               (tick),
    .apply              (issue_apply),
    .segment_fraction   (prefetch_fraction),
    .segment_offset     (prefetch_offset),
    .segment_bursts     (prefetch_bursts),
    .segment_rate       (prefetch_rate),
    .segment_ring       (prefetch_ring),
    .segment_laps       (prefetch_laps),
    .running            (issue_running),
    .applications       (unused_issue_applications),
    .request_valid      (request_valid),
    .request_number     (request_number),
    .request_burst      (request_burst),
    .request_ring_index (request_ring_index),
    .request_gap        (request_gap),
    .request_gap_start  (request_gap_start),
    .desc_valid         (unused_issue_valid),
    .desc_active        (unused_issue_active),
    .desc_request       (unused_issue_request),
    .desc_span          (unused_issue_span),
    .desc_offset        (unused_issue_offset),
    .desc_fraction      (unused_issue_fraction),
    .desc_lap           (unused_issue_lap),
    .desc_burst         (unused_issue_burst),
    .desc_wrap          (unused_issue_wrap),
    .request_low        (unused_issue_low),
    .request_low_valid  (unused_issue_low_valid)
  );

  assign traj_running = issue_running;

  // OUTPUT STEPPER
  logic        unused_output_running;
  logic        unused_output_valid;
  logic [15:0] unused_output_number;
  logic [47:0] unused_output_burst;
  logic [23:0] unused_output_ring_index;
  logic        unused_output_gap;
  logic [5:0]  unused_output_gap_start;

  mseq_stepper u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .ring_bursts        (ring_bursts),
    .counts_high        (counts_high),
    .beat_load          (1'b0),
    .beat_load_burst    (8'd0),
    .beat_load_phase    (5'd0),
    .beat_load_ring     (8'd0),
    .beat_load_lap      (2'd0),
    .tick               (tick),
    .apply              (output_apply),
    .segment_fraction   (fifo_head.fraction),
    .segment_offset     (fifo_head.offset),
    .segment_bursts     (fifo_head.bursts),
    .segment_rate       (fifo_head.rate),
    .segment_ring       (head_ring),
    .segment_laps       (head_laps),
    .running            (unused_output_running),
    .applications       (output_applications),
    .request_valid      (unused_output_valid),
    .request_number     (unused_output_number),
    .request_burst      (unused_output_burst),
    .request_ring_index (unused_output_ring_index),
    .request_gap        (unused_output_gap),
    .request_gap_start  (unused_output_gap_start),
    .desc_valid         (desc_valid),
    .desc_active        (desc_active),
    .desc_request       (desc_request),
    .desc_span          (desc_span),
    .desc_offset        (desc_offset),
    .desc_fraction      (desc_fraction),
    .desc_lap           (desc_lap),
    .desc_burst         (desc_burst),
    .desc_wrap          (desc_wrap),
    .request_low        (output_request_low),
    .request_low_valid  (output_request_low_valid)
  );

endmodule
