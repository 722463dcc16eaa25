// Write staging of compressed bursts and the AXI write data channel.
module mseq_wstage
  import mseq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         block_valid,
  input  logic         block_first,
  input  logic [255:0] block_data,
  input  logic [23:0]  block_ring_index,
  input  logic [23:0]  ring_bursts,
  output logic         write_ready,
  output logic [23:0]  write_ring_index,
  output logic [5:0]   staged_bursts,
  output logic [47:0]  write_completed,
  input  logic         aw_issue,
  input  logic         b_done,
  output logic         staging_drop,
  output logic [127:0] ddr_wdata,
  output logic [15:0]  ddr_wstrb,
  output logic         ddr_wlast,
  output logic         ddr_wvalid,
  input  logic         ddr_wready
);

  localparam int SKID_DEPTH = 3;

  // BURST ADMISSION
  // After an overflow every burst is dropped until each burst staged before it
  // has its B response. The completion pointer then jumps over the whole run,
  // so no list of dropped bursts is kept. The jump waits a cycle when a burst
  // starts, so that it loads the started count without an adder.
  logic        burst_start;
  logic        admit;
  logic        burst_kept;
  logic [5:0]  slots_used;
  logic        slot_release;
  logic [4:0]  allocate_slot;
  logic [4:0]  burst_slot;
  logic [2:0]  block_count;
  logic [2:0]  block_index;
  logic        draining;
  logic        drain_done;
  logic [47:0] bursts_started;
  logic [47:0] drop_start;
  logic        burst_admit;
  logic        drop_first;
  logic        completed_load;

  assign burst_start = block_valid & block_first;
  assign admit = ~draining & ((slots_used != 6'(STAGING_BURSTS)) | slot_release);
  assign block_index = block_first ? 3'd0 : block_count;
  assign drain_done = draining & (write_completed == drop_start) & ~burst_start;
  assign burst_admit = burst_start & admit;
  assign drop_first = burst_start & ~admit & ~draining;
  assign completed_load = drain_done | b_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      slots_used <= '0;
      staging_drop <= 1'b0;
    end else begin
      staging_drop <= burst_start & ~admit;
      if (block_valid) begin
        block_count <= block_index + 3'd1;
      end
      slots_used <= slots_used + 6'(burst_admit) - 6'(slot_release);
    end
  end

  // BURST START GATES
  // Reset holds the gate open, so that the registers also clear in a simulation
  // whose reset is low from the start and never falls. They keep their load
  // conditions, so the edges that pass in reset change nothing.
  logic start_clk;
  logic admit_clk;

  mseq_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (burst_start || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (start_clk)
  );

  mseq_clock_gate u_admit_gate (
    .clk         (clk),
    .enable      (burst_admit || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (admit_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_kept <= 1'b0;
      bursts_started <= '0;
    end else if (burst_start) begin
      bursts_started <= bursts_started + 48'd1;
      burst_kept <= admit;
    end
  end

  always_ff @(posedge admit_clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_slot <= '0;
      burst_slot <= '0;
    end else if (burst_admit) begin
      burst_slot <= allocate_slot;
      allocate_slot <= allocate_slot + 5'd1;
    end
  end

  // COMPLETION POINTER
  logic drop_clk;
  logic completed_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
    end else if (drain_done) begin
      draining <= 1'b0;
    end else if (burst_start && !admit) begin
      draining <= 1'b1;
    end
  end

  mseq_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_first || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_start <= '0;
    end else if (drop_first) begin
      drop_start <= bursts_started;
    end
  end

  mseq_clock_gate u_completed_gate (
    .clk         (clk),
    .enable      (completed_load || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (completed_clk)
  );

  always_ff @(posedge completed_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_completed <= '0;
    end else if (drain_done) begin
      write_completed <= bursts_started;
    end else if (b_done) begin
      write_completed <= write_completed + 48'd1;
    end
  end

  // STAGING WRITE PORT
  logic         write_clk;
  logic         write_enable;
  logic         write_high;
  logic [8:0]   write_row;
  logic         write_block;
  logic [127:0] write_beat;

  assign write_block = block_valid & (block_first ? admit : burst_kept);
  assign write_beat = write_high ? block_data[255:128] : block_data[127:0];

  mseq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (block_valid | write_enable),
    .scan_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Each block goes in as two rows in the two cycles after block_valid, while
  // block_data is held for at least three cycles.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_high <= 1'b0;
      write_row <= '0;
    end else if (write_block) begin
      write_enable <= 1'b1;
      write_high <= 1'b0;
      write_row <= {(block_first ? allocate_slot : burst_slot), block_index, 1'b0};
    end else if (write_enable && !write_high) begin
      write_high <= 1'b1;
      write_row[0] <= 1'b1;
    end else begin
      write_enable <= 1'b0;
      write_high <= 1'b0;
    end
  end

  // STAGED BURSTS
  logic        burst_full;
  logic [5:0]  staged_after_issue;
  logic [5:0]  staged_next;
  logic [23:0] fill_ring_index;
  logic [23:0] head_ring_index_next;
  logic [23:0] ring_last;
  logic        head_refill;
  logic        head_clk;

  assign burst_full = write_high & (write_row[3:1] == 3'(BURST_BLOCKS - 1));
  assign staged_after_issue = staged_bursts - 6'(aw_issue);
  assign staged_next = staged_after_issue + 6'(burst_full);
  assign head_ring_index_next = (write_ring_index == ring_last) ? 24'd0 : write_ring_index + 24'd1;
  assign head_refill = burst_full & (staged_after_issue == 6'd0);

  always_ff @(posedge clk) begin
    ring_last <= ring_bursts - 24'd1;
  end

  always_ff @(posedge admit_clk) begin
    if (burst_admit) begin
      fill_ring_index <= block_ring_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_bursts <= '0;
      write_ready <= 1'b0;
    end else begin
      staged_bursts <= staged_next;
      write_ready <= burst_full | (staged_bursts > 6'd1) | ((staged_bursts == 6'd1) & ~aw_issue);
    end
  end

  // HEAD INDEX GATE
  // Kept bursts are consecutive while staging holds any, so the head index
  // steps by one and reloads only when staging was empty.
  mseq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_refill || aw_issue || !rst_n),
    .scan_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ring_index <= '0;
    end else if (head_refill) begin
      write_ring_index <= fill_ring_index;
    end else if (aw_issue) begin
      write_ring_index <= head_ring_index_next;
    end
  end

  // STAGING MACROS
  logic [127:0] read_data;
  logic         read_issue;
  logic [8:0]   read_row;

  mseq_sram_512x32 u_ram [3:0] (
    .clk              (clk),
    .scan_en          (scan_en),
    .port0_enable     (write_enable),
    .port0_write      (1'b1),
    .port0_address    (write_row),
    .port0_write_data (write_beat),
    .port0_read_data  (),
    .port1_enable     (read_issue),
    .port1_address    (read_row),
    .port1_read_data  (read_data)
  );

  // STAGING READ PORT
  // Reads run ahead of W only as far as the skid buffer can absorb, counting
  // the read in the macro and the capture register, so a stall on wready
  // never loses a beat and W never waits for data inside a burst.
  logic [5:0]   write_bursts;    // AW issued, rows still to read
  logic         read_last;
  logic         read_credit;
  logic         in_flight;
  logic         in_flight_last;
  logic [127:0] capture_data;
  logic         capture_valid;
  logic         capture_last;
  logic [1:0]   skid_count;

  assign read_last = (read_row[3:0] == 4'(BURST_BEATS - 1));
  assign read_credit = (3'(ddr_wvalid) + 3'(skid_count) + 3'(capture_valid) + 3'(in_flight)) < 3'(SKID_DEPTH + 1);
  assign read_issue = (write_bursts != 6'd0) & read_credit;
  assign slot_release = read_issue & read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bursts <= '0;
      read_row <= '0;
      in_flight <= 1'b0;
      in_flight_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      write_bursts <= write_bursts + 6'(aw_issue) - 6'(slot_release);
      if (read_issue) begin
        read_row <= read_row + 9'd1;
      end
      in_flight <= read_issue;
      in_flight_last <= slot_release;
      capture_valid <= in_flight;
      capture_last <= in_flight_last;
    end
  end

  // Macro read data is valid from the falling edge and taken with no logic
  // in front of the capture register.
  always_ff @(posedge clk) begin
    capture_data <= read_data;
  end

  // SKID BUFFER AND W REGISTER
  logic [SKID_DEPTH-1:0][127:0] skid_data;
  logic [SKID_DEPTH-1:0] skid_last;
  logic [1:0]   skid_read;
  logic [1:0]   skid_write;
  logic [127:0] skid_head_data;
  logic         skid_head_last;
  logic         skid_empty;
  logic         output_load;
  logic         take_capture;
  logic         take_skid;
  logic         skid_push;

  assign skid_empty = (skid_count == 2'd0);

  always_comb begin
    case (skid_read)
      2'd0:    skid_head_data = skid_data[0];
      2'd1:    skid_head_data = skid_data[1];
      default: skid_head_data = skid_data[2];
    endcase
    case (skid_read)
      2'd0:    skid_head_last = skid_last[0];
      2'd1:    skid_head_last = skid_last[1];
      default: skid_head_last = skid_last[2];
    endcase
  end

  assign output_load = ~ddr_wvalid | ddr_wready;
  assign take_skid = output_load & ~skid_empty;
  assign take_capture = output_load & skid_empty & capture_valid;
  assign skid_push = capture_valid & ~take_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read <= '0;
      skid_write <= '0;
      ddr_wvalid <= 1'b0;
      ddr_wlast <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(take_skid);
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (take_skid) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      if (output_load) begin
        ddr_wvalid <= ~skid_empty | capture_valid;
        ddr_wlast <= skid_empty ? capture_last : skid_head_last;
      end
    end
  end

  // Every captured beat is written to the free entry, and the pointer moves
  // only when the beat was not taken straight to W. The read credit keeps the
  // buffer from being full while a beat is captured, and ddr_wready reaches
  // only the pointers and the W register.
  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    logic skid_clk;

    mseq_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (capture_valid && skid_write == 2'(entry)),
      .scan_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data[entry] <= capture_data;
      skid_last[entry] <= capture_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      ddr_wdata <= skid_empty ? capture_data : skid_head_data;
    end
  end

  assign ddr_wstrb = '1;

endmodule
