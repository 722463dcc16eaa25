// Block floating-point compressor from the sample input to 256-bit blocks.
module mseq_compress
  import mseq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         ctrl_capture,
  input  logic [11:0]  session,
  input  logic [23:0]  ring_bursts,
  output logic         tick,
  output logic         block_valid,
  output logic         block_first,
  output logic [255:0] block_data,
  output logic [23:0]  block_ring_index
);

  // SAMPLE INPUT
  logic         accept;
  logic [4:0]   grid_phase;      // beats accepted at the port, modulo 24
  logic         grid_phase_zero;
  logic         grid_phase_last;
  logic [127:0] beat_data;

  assign accept = s_axis_tvalid & s_axis_tready;
  assign grid_phase_zero = (grid_phase == 5'd0);
  assign grid_phase_last = (grid_phase == 5'(BURST_TICKS - 1));

  // Capture turns off only once the last beat of a burst is accepted, and turns
  // on only between bursts, so staging never holds part of a burst.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
      grid_phase <= '0;
      tick <= 1'b0;
    end else begin
      tick <= accept;
      if (accept) begin
        grid_phase <= grid_phase_last ? 5'd0 : grid_phase + 5'd1;
      end
      if (accept) begin
        s_axis_tready <= ctrl_capture | ~grid_phase_last;
      end else begin
        s_axis_tready <= ctrl_capture | ~grid_phase_zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      beat_data <= s_axis_tdata;
    end
  end

  // BLOCK COUNTERS
  logic [1:0]  beat_in_block;
  logic [2:0]  block_in_burst;
  logic [4:0]  burst_low;
  logic [3:0]  lap;
  logic [23:0] ring_index;
  logic [23:0] ring_last;
  logic [23:0] ring_index_next;
  logic        ring_wrap;
  logic        block_ready;
  logic        last_beat;
  logic        burst_done;

  assign last_beat = (beat_in_block == 2'd2);
  assign ring_wrap = (ring_index == ring_last);
  assign burst_done = block_ready && block_in_burst == 3'(BURST_BLOCKS - 1);

  // Both are ready a cycle ahead, because the index moves only once a burst
  // and the ring size is static while bursts are counted.
  always_ff @(posedge clk) begin
    ring_last <= ring_bursts - 24'd1;
    ring_index_next <= ring_index + 24'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_in_block <= '0;
      block_in_burst <= '0;
      block_ready <= 1'b0;
    end else begin
      block_ready <= tick & last_beat;
      if (tick) begin
        beat_in_block <= last_beat ? 2'd0 : beat_in_block + 2'd1;
      end
      if (block_ready) begin
        block_in_burst <= block_in_burst + 3'd1;
      end
    end
  end

  // BURST COUNTER GATE
  // Reset holds the gate open, so that the registers also clear in a simulation
  // whose reset is low from the start and never falls. They keep their load
  // conditions, so the edges that pass in reset change nothing.
  logic burst_clk;

  mseq_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_done || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_low <= '0;
      lap <= '0;
      ring_index <= '0;
    end else if (burst_done) begin
      burst_low <= burst_low + 5'd1;
      ring_index <= ring_wrap ? 24'd0 : ring_index_next;
      lap <= lap + 4'(ring_wrap);
    end
  end

  // EXPONENT
  // Only magnitude bits 14 to 9 decide the exponent, because mantissas keep
  // nine magnitude bits and a sign.
  logic [5:0]   beat_top;
  logic [5:0]   block_top;
  logic [5:0]   top_accumulated;
  logic [2:0]   exponent;
  logic [2:0]   shift_exponent;
  logic [2:0][127:0] gather;

  always_comb begin
    beat_top = '0;
    for (int value = 0; value < 8; value++) begin
      beat_top = beat_top | (beat_data[16*value+9 +: 6] ^ {6{beat_data[16*value+15]}});
    end
  end

  assign block_top = top_accumulated | beat_top;

  // GATHER GATES
  // Each beat of a block has its own register and gate, so each loads in one
  // cycle of three.
  for (genvar beat = 0; beat < 3; beat++) begin : g_gather
    logic gather_clk;

    mseq_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      (tick && beat_in_block == 2'(beat)),
      .scan_enable (scan_en),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      gather[beat] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (tick) begin
      top_accumulated <= (beat_in_block == 2'd0) ? beat_top : block_top;
    end
    if (tick && last_beat) begin
      casez (block_top)
        6'b1?????: exponent <= 3'd6;
        6'b01????: exponent <= 3'd5;
        6'b001???: exponent <= 3'd4;
        6'b0001??: exponent <= 3'd3;
        6'b00001?: exponent <= 3'd2;
        6'b000001: exponent <= 3'd1;
        default:   exponent <= 3'd0;
      endcase
    end
  end

  // SHIFT
  // The value is doubled and shifted right by the exponent, which leaves the
  // rounding bit at the bottom for every exponent including 0. The result is
  // within [-1024, 1023].
  logic [383:0] block_values;
  logic [263:0] shifted;
  logic [11:0]  check;
  logic         shift_ready;

  assign block_values = {gather[2], gather[1], gather[0]};

  logic shift_clk;

  mseq_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (block_ready),
    .scan_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    for (int value = 0; value < 24; value++) begin
      shifted[11*value +: 11] <= 11'(($signed({block_values[16*value +: 16], 1'b0})) >>> exponent);
    end
    check <= {lap, burst_low, block_in_burst} ^ session;
    shift_exponent <= exponent;
  end

  // ROUND AND SATURATE
  // Rounding half up only overflows for +512, which saturates to 511
  function automatic logic [9:0] mantissa(input logic [10:0] half);
    if (half == 11'h3FF) begin
      mantissa = 10'h1FF;
    end else begin
      mantissa = half[10:1] + 10'(half[0]);
    end
  endfunction

  logic [239:0] mantissas;

  always_comb begin
    for (int value = 0; value < 24; value++) begin
      mantissas[10*value +: 10] = mantissa(shifted[11*value +: 11]);
    end
  end

  logic block_clk;
  logic first_block_clk;

  mseq_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (shift_ready),
    .scan_enable (scan_en),
    .gated_clk   (block_clk)
  );

  mseq_clock_gate u_first_block_gate (
    .clk         (clk),
    .enable      (block_ready && block_in_burst == 3'd0),
    .scan_enable (scan_en),
    .gated_clk   (first_block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_data <= {check, 1'b0, shift_exponent, mantissas};
  end

  always_ff @(posedge first_block_clk) begin
    block_ring_index <= ring_index;
  end

  // BLOCK OUTPUT
  logic shift_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_ready <= 1'b0;
      shift_first <= 1'b0;
      block_valid <= 1'b0;
      block_first <= 1'b0;
    end else begin
      shift_ready <= block_ready;
      shift_first <= block_ready & (block_in_burst == 3'd0);
      block_valid <= shift_ready;
      block_first <= shift_first;
    end
  end

endmodule
