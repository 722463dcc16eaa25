// Steps the delay one beat per tick and numbers the bursts that each beat needs.
module mseq_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] ring_bursts,
  input  logic        counts_high,
  input  logic        beat_load,
  input  logic [7:0]  beat_load_burst,
  input  logic [4:0]  beat_load_phase,
  input  logic [7:0]  beat_load_ring,
  input  logic [1:0]  beat_load_lap,
  input  logic        tick,
  input  logic        apply,
  input  logic [31:0] segment_fraction,
  input  logic [6:0]  segment_offset,
  input  logic [23:0] segment_bursts,
  input  logic [27:0] segment_rate,
  input  logic [23:0] segment_ring,    // bursts mod RING_BURSTS
  input  logic [3:0]  segment_laps,    // bursts div RING_BURSTS, low bits
  output logic        running,
  output logic [5:0]  applications,
  output logic        request_valid,
  output logic [15:0] request_number,
  output logic [47:0] request_burst,
  output logic [23:0] request_ring_index,
  output logic        request_gap,         // made as a gap closed
  output logic [5:0]  request_gap_start,   // applications up to the gap's opening
  output logic        desc_valid,
  output logic        desc_active,
  output logic [15:0] desc_request,
  output logic        desc_span,
  output logic [6:0]  desc_offset,
  output logic [15:0] desc_fraction,
  output logic [3:0]  desc_lap,
  output logic [4:0]  desc_burst,        // burst pb, low bits
  output logic        desc_wrap,         // pb is the last burst of its lap
  output logic [15:0] request_low,
  output logic        request_low_valid
);

  // BEAT COUNTERS
  logic [47:0] beat_burst;   // burst that holds input samples 4t..4t+3
  logic [4:0]  beat_phase;   // t mod 24
  logic [23:0] beat_ring;
  logic [3:0]  beat_lap;
  logic        burst_step;
  logic        burst_clk;

  assign burst_step = tick ? beat_phase == 5'd23 : beat_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_phase <= '0;
    end else if (tick) begin
      beat_phase <= (beat_phase == 5'd23) ? 5'd0 : beat_phase + 5'd1;
    end else if (beat_load) begin
      beat_phase <= beat_load_phase;
    end
  end

  // BURST GATE
  // The burst, ring and lap move once in 24 ticks, or load while the timeline
  // waits. Reset holds the gate open, so that the registers also clear in a
  // simulation whose reset is low from the start and never falls. They keep
  // their load conditions, so the edges that pass in reset change nothing.
  mseq_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_step || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  // The bench presets these counters and timeline_started on a falling edge
  // while this gate is open. Verilator then lets one more pulse through the
  // gate, which the load conditions turn into a hold, and a continuous
  // assignment that only gated processes read keeps its value from before the
  // preset. The next ring index is therefore formed inside the process.
  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_burst <= '0;
      beat_ring <= '0;
      beat_lap <= '0;
    end else if (tick) begin
      if (beat_phase == 5'd23) begin
        beat_burst <= beat_burst + 48'd1;
        if (beat_ring + 24'd1 == ring_bursts) begin
          beat_ring <= '0;
          beat_lap <= beat_lap + 4'd1;
        end else begin
          beat_ring <= beat_ring + 24'd1;
        end
      end
    end else if (beat_load) begin
      beat_burst <= 48'(beat_load_burst);
      beat_ring <= 24'(beat_load_ring);
      beat_lap <= 4'(beat_load_lap);
    end
  end

  // DELAY
  logic [31:0] delay_fraction;
  logic [6:0]  delay_offset;
  logic [23:0] delay_bursts;
  logic [23:0] delay_ring;
  logic [3:0]  delay_laps;
  logic [27:0] delay_rate;
  logic [32:0] fraction_sum;
  logic        sample_up;
  logic        sample_down;
  logic        segment_load;
  logic        sample_step;
  logic        segment_clk;
  logic        step_clk;

  // Bit 32 of the sum marks a fraction that passed a whole sample, upward for a
  // positive rate and downward for a negative one.
  assign fraction_sum = {1'b0, delay_fraction} + {{5{delay_rate[27]}}, delay_rate};
  assign sample_up = fraction_sum[32] && !delay_rate[27];
  assign sample_down = fraction_sum[32] && delay_rate[27];
  assign segment_load = tick && apply;
  assign sample_step = tick && running && (sample_up || sample_down);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      applications <= '0;
    end else if (tick && apply) begin
      running <= 1'b1;
      applications <= applications + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_load) begin
      delay_fraction <= segment_fraction;
    end else if (tick && running) begin
      delay_fraction <= fraction_sum[31:0];
    end
  end

  // DELAY GATES
  mseq_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_load),
    .scan_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  mseq_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (segment_load || sample_step),
    .scan_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge segment_clk) begin
    delay_rate <= segment_rate;
  end

  // The delay is also kept as a ring index and laps, so that the position's
  // ring index needs one correction at most. A step down from 0 bursts takes
  // the ring index of burst -1, not of 2^24 - 1.
  always_ff @(posedge step_clk) begin
    if (segment_load) begin
      delay_offset <= segment_offset;
      delay_bursts <= segment_bursts;
      delay_ring <= segment_ring;
      delay_laps <= segment_laps;
    end else if (sample_up) begin
      if (delay_offset == 7'd95) begin
        delay_offset <= '0;
        delay_bursts <= delay_bursts + 24'd1;
        if (&delay_bursts) begin
          delay_ring <= '0;
          delay_laps <= '0;
        end else if (delay_ring + 24'd1 == ring_bursts) begin
          delay_ring <= '0;
          delay_laps <= delay_laps + 4'd1;
        end else begin
          delay_ring <= delay_ring + 24'd1;
        end
      end else begin
        delay_offset <= delay_offset + 7'd1;
      end
    end else begin
      if (delay_offset == 7'd0) begin
        delay_offset <= 7'd95;
        delay_bursts <= delay_bursts - 24'd1;
        if (delay_ring == 24'd0) begin
          delay_ring <= ring_bursts - 24'd1;
          delay_laps <= delay_laps - 4'd1;
        end else begin
          delay_ring <= delay_ring - 24'd1;
        end
      end else begin
        delay_offset <= delay_offset - 7'd1;
      end
    end
  end

  // STAGE 1: BEAT OF THE DELAY JUST STEPPED
  logic        stage1_valid;
  logic        stage1_running;
  logic        stage1_applied;
  logic [47:0] stage1_burst;
  logic [4:0]  stage1_phase;
  logic [23:0] stage1_ring;
  logic [3:0]  stage1_lap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_running <= 1'b0;
      stage1_applied <= 1'b0;
    end else begin
      stage1_valid <= tick;
      stage1_running <= running || apply;
      stage1_applied <= tick && apply;
    end
  end

  always_ff @(posedge clk) begin
    stage1_burst <= beat_burst;
    stage1_phase <= beat_phase;
    stage1_ring <= beat_ring;
    stage1_lap <= beat_lap;
  end

  // STAGE 2: POSITION 4t - Di
  logic [6:0]  beat_quad;
  logic        offset_borrow;
  logic [6:0]  offset_difference;
  logic [48:0] burst_difference;
  logic [24:0] ring_difference;

  logic        stage2_valid;
  logic        stage2_running;
  logic        stage2_applied;
  logic [47:0] stage2_burst;
  logic        stage2_negative;
  logic [6:0]  stage2_offset;
  logic [23:0] stage2_ring;
  logic        stage2_wrap;
  logic [3:0]  stage2_lap;
  logic [15:0] stage2_fraction;

  assign beat_quad = {stage1_phase, 2'b00};
  assign offset_borrow = delay_offset > beat_quad;
  assign offset_difference = beat_quad - delay_offset;
  assign burst_difference = {1'b0, stage1_burst} - {25'd0, delay_bursts} - {48'd0, offset_borrow};
  assign ring_difference = {1'b0, stage1_ring} - {1'b0, delay_ring} - {24'd0, offset_borrow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_running <= 1'b0;
      stage2_applied <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_running <= stage1_running;
      stage2_applied <= stage1_applied;
    end
  end

  always_ff @(posedge clk) begin
    stage2_burst <= burst_difference[47:0];
    stage2_negative <= burst_difference[48] && !counts_high;
    stage2_offset <= offset_borrow ? offset_difference + 7'd96 : offset_difference;
    stage2_ring <= ring_difference[23:0];
    stage2_wrap <= ring_difference[24];
    stage2_lap <= stage1_lap - delay_laps;
    stage2_fraction <= delay_fraction[31:16];
  end

  // STAGE 3: RING INDEX AND SPAN
  logic        stage3_valid;
  logic        stage3_running;
  logic        stage3_applied;
  logic [47:0] stage3_burst;
  logic        stage3_negative;
  logic        stage3_minus_one;  // burst -1, so the span reaches burst 0
  logic        stage3_zero;
  logic        stage3_span;
  logic [6:0]  stage3_offset;
  logic [23:0] stage3_ring;
  logic [3:0]  stage3_lap;
  logic [15:0] stage3_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_running <= 1'b0;
      stage3_applied <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_running <= stage2_running;
      stage3_applied <= stage2_applied;
    end
  end

  always_ff @(posedge clk) begin
    stage3_burst <= stage2_burst;
    stage3_negative <= stage2_negative;
    stage3_minus_one <= stage2_negative && (&stage2_burst);
    stage3_zero <= !stage2_negative && (stage2_burst == 48'd0);
    stage3_span <= stage2_offset > 7'd92;
    stage3_offset <= stage2_offset;
    stage3_ring <= stage2_wrap ? stage2_ring + ring_bursts : stage2_ring;
    stage3_lap <= stage2_lap - {3'd0, stage2_wrap};
    stage3_fraction <= stage2_fraction;
  end

  // REQUEST NUMBERING
  logic        last_valid;
  logic [47:0] last_burst;
  logic        last_zero;
  logic [15:0] request_count;   // number of the next request
  logic [15:0] count_minus;
  logic [47:0] next_burst;
  logic [23:0] next_ring_count;
  logic        next_ring_wrap;
  logic [23:0] next_ring;
  logic        same_burst;
  logic        request_first;
  logic        request_second;
  logic [15:0] beat_number;
  logic        beat_active;
  logic        pending_valid;
  logic [23:0] pending_ring;

  assign count_minus = request_count - 16'd1;
  assign next_burst = stage3_burst + 48'd1;
  assign next_ring_count = stage3_ring + 24'd1;
  assign next_ring_wrap = next_ring_count == ring_bursts;
  assign next_ring = next_ring_wrap ? 24'd0 : next_ring_count;

  // The first request covers burst pb, the second burst pb + 1 of a beat whose
  // samples reach into the next burst. Burst 0 can be the second request of a
  // beat at burst -1, which itself gets no request.
  assign same_burst = last_valid && (stage3_burst == last_burst);
  assign request_first = stage3_valid && stage3_running && !stage3_negative && !same_burst;
  assign request_second = stage3_valid && stage3_running && stage3_span
                          && (!stage3_negative || (stage3_minus_one && !(last_valid && last_zero)));
  assign beat_number = request_first ? request_count : count_minus;
  assign beat_active = stage3_running && !stage3_negative;

  // NUMBERING GATE
  // Reset holds the gate open, as for the beat counters. The bench presets the
  // count, so the next count is formed inside the process.
  logic count_clk;

  mseq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (request_first || request_second || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      request_count <= '0;
    end else if (request_first || request_second) begin
      last_valid <= 1'b1;
      request_count <= request_count + ((request_first && request_second) ? 16'd2 : 16'd1);
    end
  end

  always_ff @(posedge count_clk) begin
    if (request_second) begin
      last_burst <= next_burst;
      last_zero <= stage3_minus_one;
    end else if (request_first) begin
      last_burst <= stage3_burst;
      last_zero <= stage3_zero;
    end
  end

  // GAP BEFORE A REQUEST
  // A gap opens at an application whose beat uses no burst while the beat
  // before it did, and the next beat that uses a burst closes it. A request
  // made as it closes is marked with the application that opened it, because
  // the output passes the request before it once it has applied that
  // segment. The application kept is never more than 16 behind the count,
  // so that the scheduler can compare it modulo 64 however long the gap.
  logic       beat_used;
  logic       used_last;
  logic       gap_open;
  logic [5:0] gap_application;
  logic [5:0] gap_age;

  assign beat_used = beat_active || (stage3_minus_one && stage3_span);
  assign gap_age = applications - gap_application;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_last <= 1'b0;
      gap_open <= 1'b0;
    end else if (stage3_valid && stage3_running) begin
      used_last <= beat_used;
      if (beat_used) begin
        gap_open <= 1'b0;
      end else if (used_last && stage3_applied) begin
        gap_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_running && stage3_applied && !beat_used) begin
      if (used_last) begin
        gap_application <= applications;
      end else if (gap_age == 6'd17) begin
        gap_application <= gap_application + 6'd1;
      end
    end
  end

  // REQUEST OUTPUT
  // A beat with two new bursts sends the second one a cycle later. The beats
  // that follow such a beat need no new burst, so one pending entry is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      request_valid <= request_first || request_second || pending_valid;
      pending_valid <= request_first && request_second;
    end
  end

  always_ff @(posedge clk) begin
    pending_ring <= next_ring;
  end

  logic request_clk;

  mseq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_first || request_second || pending_valid),
    .scan_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_first) begin
      request_number <= request_count;
      request_burst <= stage3_burst;
      request_ring_index <= stage3_ring;
      request_gap <= gap_open;
    end else if (request_second) begin
      request_number <= request_count;
      request_burst <= next_burst;
      request_ring_index <= next_ring;
      request_gap <= gap_open;
    end else begin
      request_number <= count_minus;
      request_burst <= last_burst;
      request_ring_index <= pending_ring;
      request_gap <= 1'b0;
    end
    request_gap_start <= gap_application;
  end

  // DESCRIPTOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_active <= 1'b0;
    end else begin
      desc_valid <= stage3_valid;
      desc_active <= stage3_valid && beat_active;
    end
  end

  always_ff @(posedge clk) begin
    desc_request <= beat_number;
    desc_span <= stage3_span;
    desc_offset <= stage3_offset;
    desc_fraction <= stage3_fraction;
    desc_lap <= stage3_lap;
    desc_burst <= stage3_burst[4:0];
    desc_wrap <= next_ring_wrap;
  end

  // Requests below the low mark are no longer needed by this stepper's beats.
  // Before the first request the mark is the next number, 0 after a reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_low_valid <= 1'b0;
    end else if (stage3_valid && stage3_running) begin
      request_low_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      if (beat_active) begin
        request_low <= beat_number;
      end else if (request_second || !last_valid) begin
        request_low <= request_count;
      end else begin
        request_low <= count_minus;
      end
    end
  end

endmodule
