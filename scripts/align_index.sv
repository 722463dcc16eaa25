  // INDEX PROOF INVARIANTS
  // The last five ticks, which ticks_seen has counted before their
  // descriptors reach the delay line. The traj stepper takes five edges from a
  // tick to decide_valid, and the history is reset with the aligner.
  logic [4:0] tick_history;
  logic [2:0] ticks_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tick_history <= '0;
    else
      tick_history <= {tick_history[3:0], tick};
  end

  assign ticks_in_flight = 3'(tick_history[0]) + 3'(tick_history[1]) + 3'(tick_history[2])
                         + 3'(tick_history[3]) + 3'(tick_history[4]);

  always_comb begin
    last_ticket_valid: assert (last_ticket[2:0] < 3'(ENTRIES));
    fill_ticket_valid: assert (fill_ticket[2:0] < 3'(ENTRIES));
    descriptor_delay: assert (decide_valid == tick_history[4]);
    if (ticks_seen[4])
      line_count_running: assert (4'(line_write + 4'(ticks_in_flight)) == line_read);
    else
      line_count_filling: assert (line_read == '0 && 5'(line_write) + 5'(ticks_in_flight) == ticks_seen);
  end

  // A line entry written since reset and not yet popped holds a ticket below
  // ENTRIES. The others may still hold their power-up contents.
  for (genvar entry = 0; entry < LINE_DEPTH; entry++) begin : g_line_check
    logic [3:0] distance;
    logic       pending;

    assign distance = 4'(entry) - line_read;
    assign pending = ticks_seen[4] ? 5'(distance) + 5'(ticks_in_flight) < 5'(LINE_DEPTH) : 4'(entry) < line_write;

    always_comb
      if (pending)
        line_ticket_valid: assert (line[entry].ticket[2:0] < 3'(ENTRIES));
  end

  // The entry reads reach only the select registers, behind the output gate,
  // and the status flags, which take select_live. Neither takes a read's value
  // outside the read guard.
  always_comb
    if (!(select_active || select_valid))
      read_dropped: assert (!output_gate_enable);
