// Aligner that reads blocks from the reorder buffer ahead of their beats and drives the sample output.
module mseq_align
  import mseq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // TIMELINE AND CONTROL
  input  logic         tick,
  input  logic         ctrl_output,
  input  logic [11:0]  session,

  // DESCRIPTOR
  input  logic         desc_valid,
  input  logic         desc_active,
  input  logic [15:0]  desc_request,
  input  logic         desc_span,
  input  logic [6:0]   desc_offset,
  input  logic [15:0]  desc_fraction,
  input  logic [3:0]   desc_lap,
  input  logic [4:0]   desc_burst,
  input  logic         desc_wrap,

  // REORDER BUFFER
  output logic [5:0]   query_first_request,
  output logic [5:0]   query_second_request,
  input  logic         query_first_ready,
  input  logic         query_second_ready,
  output logic [5:0]   release_request,
  output logic         read_enable,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data,

  // SAMPLE OUTPUT
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tuser,
  output logic         m_axis_tvalid,

  // STATUS
  output logic         read_late,
  output logic         check_fail
);

  localparam int BLOCK_SAMPLES = BURST_SAMPLES / BURST_BLOCKS;
  localparam int SAMPLE_BITS = 20;                          // I and Q mantissas
  localparam int BLOCK_BITS = BLOCK_SAMPLES * SAMPLE_BITS + 4;  // mantissas and exponent
  localparam int ENTRIES = 5;                               // two in use, one ahead, a jump's pair
  localparam int ORDERS = 8;                                // block reads waiting for the port
  localparam int LINE_DEPTH = OUT_TICKS;
  localparam int SELECT_STAGES = 2;                         // select and output registers
  localparam int PAD_STAGES = OUT_LATENCY - 1 - SELECT_STAGES;

  // A ticket names one block read: {generation, entry}. Entries are used in
  // ticket order, and the generation tells a refilled entry from its last use.
  function automatic logic [3:0] ticket_step(input logic [3:0] ticket);
    if (ticket[2:0] == 3'(ENTRIES - 1))
      ticket_step = {!ticket[3], 3'd0};
    else
      ticket_step = {ticket[3], ticket[2:0] + 3'd1};
  endfunction

  typedef struct packed {
    logic [3:0]  ticket;     // first block
    logic        second;     // the beat also needs the next block
    logic        missing;    // a block was not ready at the decide
    logic [3:0]  sample;     // first sample within the first block
    logic [15:0] fraction;
  } beat_t;

  typedef struct packed {
    logic [5:0] request;
    logic [3:0] lap;
    logic [4:0] burst;       // low bits
    logic [2:0] block;
  } order_t;

  // BLOCKS OF THE BEAT
  logic [2:0] offset_block;
  logic [3:0] offset_sample;

  always_comb begin
    offset_block = '0;
    for (int block = 1; block < BURST_BLOCKS; block++)
      if (desc_offset >= 7'(block * BLOCK_SAMPLES))
        offset_block = 3'(block);
  end

  assign offset_sample = 4'(desc_offset - 7'(offset_block) * 7'(BLOCK_SAMPLES));

  // DESCRIPTOR REGISTER
  logic        decide_valid;
  logic        decide_active;
  logic [5:0]  decide_request;
  logic        decide_span;
  logic [2:0]  first_block;
  logic [3:0]  first_sample;
  logic        needs_second;
  logic [15:0] decide_fraction;
  logic [3:0]  decide_lap;
  logic [4:0]  decide_burst;
  logic        decide_wrap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else
      decide_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      decide_active <= desc_active;
      decide_request <= desc_request[5:0];
      decide_span <= desc_span;
      first_block <= offset_block;
      first_sample <= offset_sample;
      needs_second <= offset_sample > 4'(BLOCK_SAMPLES - 4);
      decide_fraction <= desc_fraction;
      decide_lap <= desc_lap;
      decide_burst <= desc_burst;
      decide_wrap <= desc_wrap;
    end
  end

  // SECOND BLOCK
  logic [5:0] second_request;
  logic [3:0] second_lap;
  logic [4:0] second_burst;
  logic [2:0] second_block;

  assign second_request = decide_request + 6'(decide_span);
  assign second_lap = decide_lap + 4'(decide_span && decide_wrap);
  assign second_burst = decide_burst + 5'(decide_span);
  assign second_block = decide_span ? 3'd0 : first_block + 3'd1;

  assign query_first_request = decide_request;
  assign query_second_request = second_request;

  // TICKETS
  // Only the last block read can serve the next beat again, because beats move
  // forward by three to five samples between jumps. A beat with a block whose
  // burst is not ready orders nothing and leaves late, so that such blocks take
  // no entries from the pair after a jump. The beat still carries the ticket
  // that its first block would take, so that entries are released as for a
  // ready beat, and the next beat that finds the burst closed orders the block
  // under that ticket. Where the ticket is a new one, the last block can serve
  // no later beat, because a request after its own has been made. Such a beat
  // also drops the last block, because its key holds the request number modulo
  // 64, which comes round again during a long stretch of late beats.
  logic       last_known;
  logic [8:0] last_key;
  logic [3:0] last_ticket;
  logic [5:0] decided_request;
  logic       decide_ready;
  logic       reuse_first;
  logic [3:0] first_ticket;
  logic [3:0] second_ticket;
  logic       push_first;
  logic       push_second;

  assign decide_ready = query_first_ready && (query_second_ready || !needs_second);
  assign reuse_first = last_known && last_key == {decide_request, first_block};
  assign first_ticket = reuse_first ? last_ticket : ticket_step(last_ticket);
  assign second_ticket = ticket_step(first_ticket);
  assign push_first = decide_valid && decide_active && decide_ready && !reuse_first;
  assign push_second = decide_valid && decide_active && decide_ready && needs_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_known <= 1'b0;
      last_key <= '0;
      last_ticket <= {1'b1, 3'(ENTRIES - 1)};
      decided_request <= '0;
    end else if (decide_valid && !decide_active) begin
      last_known <= 1'b0;
    end else if (decide_valid) begin
      decided_request <= decide_request;
      last_known <= decide_ready;
      if (decide_ready) begin
        if (needs_second) begin
          last_key <= {second_request, second_block};
          last_ticket <= second_ticket;
        end else begin
          last_key <= {decide_request, first_block};
          last_ticket <= first_ticket;
        end
      end
    end
  end

  // ORDER QUEUE
  // A beat adds up to two orders, the first block's ahead of the second's.
  order_t [ORDERS-1:0] orders;
  logic [3:0] order_write;
  logic [3:0] order_read;
  logic [2:0] order_after;
  logic       orders_empty;
  order_t     order_head;
  order_t     first_order;
  order_t     second_order;

  assign orders_empty = order_write == order_read;
  assign order_head = orders[order_read[2:0]];
  assign order_after = order_write[2:0] + 3'd1;
  assign first_order = '{request: decide_request, lap: decide_lap, burst: decide_burst, block: first_block};
  assign second_order = '{request: second_request, lap: second_lap, burst: second_burst, block: second_block};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      order_write <= '0;
    else
      order_write <= order_write + 4'(push_first) + 4'(push_second);
  end

  // An entry takes the first order at the write pointer, and the second order
  // there or one entry after it.
  for (genvar entry = 0; entry < ORDERS; entry++) begin : g_order
    logic at_write;
    logic order_load;
    logic order_clk;

    assign at_write = order_write[2:0] == 3'(entry);
    assign order_load = ((push_first || push_second) && at_write)
                        || (push_first && push_second && order_after == 3'(entry));

    mseq_clock_gate u_order_gate (
      .clk         (clk),
      .enable      (order_load),
      .scan_enable (scan_en),
      .gated_clk   (order_clk)
    );

    always_ff @(posedge order_clk)
      orders[entry] <= (push_first && at_write) ? first_order : second_order;
  end

  // DELAY LINE
  beat_t [LINE_DEPTH-1:0] line;
  logic [LINE_DEPTH-1:0] line_active;
  logic [3:0] line_write;
  logic [3:0] line_read;
  logic [4:0] ticks_seen;
  logic       pop;

  for (genvar entry = 0; entry < LINE_DEPTH; entry++) begin : g_line
    logic line_clk;

    mseq_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (decide_valid && line_write == 4'(entry)),
      .scan_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line[entry] <= '{ticket: first_ticket, second: needs_second, missing: !decide_ready,
                       sample: first_sample, fraction: decide_fraction};
      line_active[entry] <= decide_active;
    end
  end

  // The first OUT_TICKS ticks after reset have no beat to send.
  assign pop = tick && ticks_seen[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_write <= '0;
      line_read <= '0;
      ticks_seen <= '0;
    end else begin
      line_write <= line_write + 4'(decide_valid);
      line_read <= line_read + 4'(pop);
      if (tick && !ticks_seen[4])
        ticks_seen <= ticks_seen + 5'd1;
    end
  end

  // PAD STAGES
  // The popped beat waits here so that the receiver takes it exactly OUT_LATENCY
  // edges after the edge that accepted input beat t + OUT_TICKS.
  logic  pad_active [PAD_STAGES];
  logic  pad_enabled [PAD_STAGES];
  beat_t pad [PAD_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PAD_STAGES; stage++) begin
        pad_active[stage] <= 1'b0;
        pad_enabled[stage] <= 1'b0;
      end
    end else begin
      pad_active[0] <= pop && line_active[line_read];
      pad_enabled[0] <= ctrl_output;
      for (int stage = 1; stage < PAD_STAGES; stage++) begin
        pad_active[stage] <= pad_active[stage-1];
        pad_enabled[stage] <= pad_enabled[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pad[0] <= line[line_read];
    for (int stage = 1; stage < PAD_STAGES; stage++)
      pad[stage] <= pad[stage-1];
  end

  // ENTRY RELEASE
  // Entries before the first block of the beat in the select stage are free.
  beat_t      select_beat;
  logic       select_active;
  logic [3:0] head_ticket;
  logic [3:0] head_ticket_next;

  assign select_beat = pad[PAD_STAGES-1];
  assign select_active = pad_active[PAD_STAGES-1];
  assign head_ticket_next = select_active ? select_beat.ticket : head_ticket;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      head_ticket <= '0;
    else
      head_ticket <= head_ticket_next;
  end

  // FETCH
  // Each order reads its block as two rows on consecutive cycles once its entry
  // is free.
  logic [3:0] fill_ticket;
  logic       fill_room;
  logic       fetch_row;
  logic       fetch_read;
  logic       fetch_done;

  assign fill_room = !(fill_ticket[3] != head_ticket_next[3] && fill_ticket[2:0] == head_ticket_next[2:0]);
  assign fetch_read = !orders_empty && fill_room;
  assign fetch_done = fetch_read && fetch_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_read <= '0;
      fill_ticket <= '0;
      fetch_row <= 1'b0;
    end else begin
      order_read <= order_read + 4'(fetch_done);
      if (fetch_done)
        fill_ticket <= ticket_step(fill_ticket);
      if (fetch_read)
        fetch_row <= !fetch_row;
    end
  end

  // SLOT RELEASE
  // The reorder buffer may free every slot below release_request. The value is
  // registered, which only delays a release by a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_request <= '0;
    else
      release_request <= orders_empty ? decided_request : order_head.request;
  end

  // READ PIPELINE
  // The macro takes the address at the next edge and drives its data after the
  // falling edge, so the row reaches the capture register two edges after issue.
  logic         access_valid;
  logic         access_row;
  logic [3:0]   access_ticket;
  logic [11:0]  issue_check;
  logic [3:0]   issue_ticket;
  logic         issue_row;
  logic         capture_valid;
  logic         capture_row;
  logic [3:0]   capture_ticket;
  logic [11:0]  capture_check;
  logic [127:0] capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_enable <= fetch_read;
      access_valid <= read_enable;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      read_address <= {order_head.request[4:0], order_head.block, fetch_row};
      issue_ticket <= fill_ticket;
      issue_row <= fetch_row;
    end
    if (fetch_read && fetch_row)
      issue_check <= {order_head.lap, order_head.burst, order_head.block} ^ session;
    access_row <= issue_row;
    access_ticket <= issue_ticket;
    capture_row <= access_row;
    capture_ticket <= access_ticket;
    if (access_valid && access_row)
      capture_check <= issue_check;
  end

  // No logic stands between the macro outputs and this register.
  always_ff @(posedge clk)
    capture_data <= read_data;

  // ENTRIES
  logic [ENTRIES-1:0][BLOCK_BITS-1:0] entry_data;
  logic [ENTRIES-1:0]    entry_generation;
  logic [ENTRIES-1:0]    entry_ready;
  logic [ENTRIES-1:0]    entry_match;

  // Each entry fills as two rows, with a gate for each half.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic capture_here;
    logic low_clk;
    logic high_clk;

    assign capture_here = capture_valid && capture_ticket[2:0] == 3'(entry);

    mseq_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (capture_here && !capture_row),
      .scan_enable (scan_en),
      .gated_clk   (low_clk)
    );

    mseq_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (capture_here && capture_row),
      .scan_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk)
      entry_data[entry][127:0] <= capture_data;

    always_ff @(posedge high_clk)
      entry_data[entry][BLOCK_BITS-1:128] <= capture_data[BLOCK_BITS-129:0];
  end

  // The generations start at one, so no ticket of the first round finds its entry filled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_generation <= '1;
      entry_ready <= '0;
      entry_match <= '0;
    end else begin
      if (capture_valid && capture_row) begin
        entry_generation[capture_ticket[2:0]] <= capture_ticket[3];
        entry_ready[capture_ticket[2:0]] <= 1'b1;
        entry_match[capture_ticket[2:0]] <= capture_data[127:116] == capture_check;
      end
    end
  end

  // SELECT
  logic [3:0]             select_second_ticket;
  logic [BLOCK_BITS-1:0]  first_entry;
  logic [BLOCK_BITS-1:0]  second_entry;
  logic [SAMPLE_BITS-1:0] window [BLOCK_SAMPLES + 3];
  logic [3:0]             window_exponent [BLOCK_SAMPLES + 3];
  logic [79:0]            chosen_mantissas;
  logic [15:0]            chosen_exponents;

  assign select_second_ticket = ticket_step(select_beat.ticket);
  assign first_entry = entry_data[select_beat.ticket[2:0]];
  assign second_entry = entry_data[select_second_ticket[2:0]];

  always_comb begin
    for (int index = 0; index < BLOCK_SAMPLES; index++) begin
      window[index] = first_entry[SAMPLE_BITS*index +: SAMPLE_BITS];
      window_exponent[index] = first_entry[BLOCK_BITS-1 -: 4];
    end
    for (int index = 0; index < 3; index++) begin
      window[BLOCK_SAMPLES + index] = second_entry[SAMPLE_BITS*index +: SAMPLE_BITS];
      window_exponent[BLOCK_SAMPLES + index] = second_entry[BLOCK_BITS-1 -: 4];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      chosen_mantissas[SAMPLE_BITS*k +: SAMPLE_BITS] = window[k];
      chosen_exponents[4*k +: 4] = window_exponent[k];
      for (int start = 1; start < BLOCK_SAMPLES; start++) begin
        if (select_beat.sample == 4'(start)) begin
          chosen_mantissas[SAMPLE_BITS*k +: SAMPLE_BITS] = window[start + k];
          chosen_exponents[4*k +: 4] = window_exponent[start + k];
        end
      end
    end
  end

  // BEAT STATUS
  logic first_held;
  logic second_held;
  logic first_checked;
  logic second_checked;
  logic select_live;
  logic select_good;
  logic select_late;
  logic select_fail;

  assign first_held = entry_generation[select_beat.ticket[2:0]] == select_beat.ticket[3]
                   && entry_ready[select_beat.ticket[2:0]];
  assign second_held = entry_generation[select_second_ticket[2:0]] == select_second_ticket[3]
                    && entry_ready[select_second_ticket[2:0]];
  assign first_checked = entry_match[select_beat.ticket[2:0]];
  assign second_checked = entry_match[select_second_ticket[2:0]];

  assign select_live = select_active && pad_enabled[PAD_STAGES-1];
  assign select_late = select_beat.missing || !first_held || (select_beat.second && !second_held);
  assign select_fail = !select_beat.missing
                       && ((first_held && !first_checked) || (select_beat.second && second_held && !second_checked));
  assign select_good = !select_late && !select_fail;

  // OUTPUT ENABLE GATE
  // The select and output data registers load only for beats that will leave
  // with m_axis_tvalid high. CTRL.OUTPUT is taken with the beat at its pop.
  logic select_valid;
  logic output_gate_enable;
  logic output_clk;

  assign output_gate_enable = (select_live && select_good) || select_valid;

  mseq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_gate_enable),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // SELECT AND OUTPUT REGISTERS
  logic [79:0]  select_mantissas;
  logic [15:0]  select_exponents;
  logic [15:0]  select_fraction;
  logic [127:0] expanded;

  always_ff @(posedge output_clk) begin
    select_mantissas <= chosen_mantissas;
    select_exponents <= chosen_exponents;
    select_fraction <= select_beat.fraction;
  end

  mseq_decomp u_decomp (
    .mantissas (select_mantissas),
    .exponents (select_exponents),
    .samples   (expanded)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= expanded;
    m_axis_tuser <= select_fraction;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
      read_late <= 1'b0;
      check_fail <= 1'b0;
    end else begin
      select_valid <= select_live && select_good;
      m_axis_tvalid <= select_valid;
      read_late <= select_live && select_late;
      check_fail <= select_live && select_fail;
    end
  end

endmodule
