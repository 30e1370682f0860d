module tcr_buffer_segments #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  input  logic                halt,

  // chips and segment parameters from the carrier
  input  logic [LANES-1:0]    wr_pos,
  input  logic [LANES-1:0]    wr_skip,
  input  logic [LANES-1:0]    wr_pass,
  input  logic [LANES-1:0]    wr_seg_start,
  input  logic [15:0]         wr_n,
  input  logic [12:0]         seg_len,
  input  logic [6:0]          seg_lp,
  input  logic [11:0]         seg_n,
  input  logic [13:0]         chip_count,

  // block phases
  input  logic                blk_valid,
  input  logic                blk_first,
  input  logic [15:0]         blk_phase,

  // segments that the output has passed
  input  logic [1:0]          pop_count,

  // the bounds of all four entries, which the read side tests before it
  // picks the oldest segment by the head pointer
  output logic [1:0]          head,
  output logic [3:0][13:0]    bound_start_chip,
  output logic [3:0][13:0]    bound_end_chip,
  output logic [3:0][15:0]    bound_pilot_index,

  // oldest segment and the one after it
  output logic                head_valid,
  output logic                head_start_odd,
  output logic                head_released,
  output logic [31:0]         head_ramp,
  output logic [31:0]         head_step,
  output logic                next_valid,
  output logic                next_start_odd,
  output logic                next_released,
  output logic [31:0]         next_ramp,
  output logic [31:0]         next_step
);

  localparam int Entries = 4;

  // ramps are kept half a table step ahead, so that their top ten bits are
  // the rounded table index
  localparam logic [31:0] IndexRounding = 32'h0020_0000;

  // descriptor entries
  logic [Entries-1:0]        entry_valid;
  logic [Entries-1:0]        entry_full;
  logic [Entries-1:0]        entry_closed;
  logic [Entries-1:0]        entry_start_known;
  logic [Entries-1:0]        entry_end_known;
  logic [Entries-1:0]        entry_released;
  logic [Entries-1:0][13:0]  entry_start_chip;
  logic [Entries-1:0][13:0]  entry_end_chip;
  logic [Entries-1:0]        entry_start_odd;
  logic [Entries-1:0][15:0]  entry_pilot_index;
  logic [Entries-1:0][12:0]  entry_length;
  logic [Entries-1:0][6:0]   entry_pilot_length;
  logic [Entries-1:0][15:0]  entry_phase_start;
  logic [Entries-1:0][15:0]  entry_phase_end;
  logic [Entries-1:0][31:0]  entry_ramp;
  logic [Entries-1:0][31:0]  entry_step;

  logic [1:0] tail;
  logic [1:0] calc;

  // chips of this cycle, lane 0 first, with their indexes and ring addresses
  logic [1:0]       start;
  logic [1:0]       passing;
  logic [1:0]       inner;
  logic [1:0]       marked;
  logic [1:0][13:0] chip;

  for (genvar lane = 0; lane < 2; lane++) begin : g_class
    if (lane < LANES) begin : g_lane
      logic accept;

      assign accept = wr_pos[lane] && !halt;
      assign start[lane] = accept && wr_seg_start[lane];
      assign passing[lane] = accept && wr_pass[lane] && !wr_seg_start[lane];
      assign inner[lane] = accept && !wr_pass[lane] && !wr_seg_start[lane];
      assign marked[lane] = wr_skip[lane];
    end else begin : g_none
      assign start[lane] = 1'b0;
      assign passing[lane] = 1'b0;
      assign inner[lane] = 1'b0;
      assign marked[lane] = 1'b0;
    end
  end

  assign chip[0] = chip_count;
  assign chip[1] = chip_count + 14'd1;

  // a marked chip that starts a segment stands for two positions, and either
  // may be the first. Marks ride on lane 0 and a block's phase arrives one
  // cycle after the chip that completes the block, so a phase that has
  // arrived by the marked chip's cycle means that the skipped position
  // starts the segment.
  logic block_recent;
  logic block_before;
  logic skipped_start;

  assign block_before = blk_valid || block_recent;
  assign skipped_start = marked[0] && block_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_recent <= 1'b0;
    end else if (|(start | passing | inner)) begin
      block_recent <= 1'b0;
    end else if (blk_valid) begin
      block_recent <= 1'b1;
    end
  end

  // first position of a new segment, as an offset from wr_n: the lane 0 chip
  // or its skipped position, else the lane 1 chip
  logic [15:0] push_offset;
  logic [15:0] push_start;
  logic [13:0] push_chip;
  logic        push;

  assign push = start[0] || start[1];
  assign push_offset = start[0] ? -16'(skipped_start) : 16'd1 + 16'(marked[1]);
  assign push_start = wr_n + push_offset;
  assign push_chip = chip_count + 14'(!start[0]);

  // segment ends. Every test against the end is made on one difference,
  // distance = wr_n - segment_end, with the small steps to the lane 1 chip
  // folded into constant tests, so that no adder follows another. A segment
  // that lane 0 starts has its end seg_len positions on, which gives the
  // lane 1 test without wr_n.
  logic        segment_open;
  logic [15:0] segment_end;
  logic [1:0]  open_entry;
  logic [15:0] distance;
  logic [15:0] started_distance;

  assign distance = wr_n - segment_end;
  assign started_distance = 16'd1 + 16'(marked[1]) + 16'(skipped_start) - 16'(seg_len);

  // sign of value + step for a step of 0 to 3: the sum changes sign only
  // when the carry runs through bits 14 to 2
  function automatic logic negative_after(input logic [15:0] value, input logic [1:0] step);
    negative_after = value[15] ^ (&value[14:2] && 3'(value[1:0]) + 3'(step) >= 3'd4);
  endfunction

  logic first_reached;
  logic first_last;
  logic second_reached;
  logic second_last;

  assign first_reached = !distance[15];
  assign first_last = distance == 16'hFFFF;

  always_comb begin
    if (start[0]) begin
      second_reached = !started_distance[15];
      second_last = started_distance == 16'hFFFF;
    end else begin
      second_reached = !negative_after(distance, 2'd1 + 2'(marked[1]));
      second_last = distance == 16'hFFFE - 16'(marked[1]);
    end
  end

  logic        end_first;
  logic        full_first;
  logic [13:0] end_first_chip;
  logic        open_first;
  logic        end_second;
  logic        full_second;
  logic [13:0] end_second_chip;
  logic [1:0]  end_second_entry;
  logic        open_second;

  always_comb begin
    end_first = 1'b0;
    full_first = 1'b0;
    end_first_chip = chip[0];
    if (segment_open && (start[0] || passing[0])) begin
      end_first = 1'b1;
      full_first = first_reached;
    end else if (segment_open && inner[0] && first_last) begin
      end_first = 1'b1;
      full_first = 1'b1;
      end_first_chip = chip[1];
    end
  end

  assign open_first = start[0] || (segment_open && !end_first);
  assign end_second_entry = start[0] ? tail : open_entry;

  always_comb begin
    end_second = 1'b0;
    full_second = 1'b0;
    end_second_chip = chip[1];
    if (open_first && (start[1] || passing[1])) begin
      end_second = 1'b1;
      full_second = second_reached;
    end else if (open_first && inner[1] && second_last) begin
      end_second = 1'b1;
      full_second = 1'b1;
      end_second_chip = chip_count + 14'd2;
    end
  end

  assign open_second = start[1] || (open_first && !end_second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_open <= 1'b0;
      segment_end <= '0;
      open_entry <= '0;
    end else if (halt) begin
      segment_open <= 1'b0;
      segment_end <= '0;
      open_entry <= '0;
    end else begin
      segment_open <= LANES == 2 ? open_second : open_first;
      if (push) begin
        segment_end <= wr_n + push_offset + 16'(seg_len);
        open_entry <= tail;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (start[0] && start[1]) !== 1'b1);

  // block phases: a segment starts from the block before it, whose phase
  // arrives at most one cycle after the segment's first chip
  logic [15:0] chain_phase;
  logic        start_watch;
  logic [1:0]  start_entry;
  logic [15:0] push_phase;

  assign push_phase = blk_valid ? blk_phase : chain_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_phase <= '0;
      start_watch <= 1'b0;
      start_entry <= '0;
    end else begin
      if (blk_valid) begin
        chain_phase <= blk_phase;
      end
      start_watch <= push;
      if (push) begin
        start_entry <= tail;
      end
    end
  end

  // release, one segment at a time in index order
  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [31:0] divide_step;
  logic [31:0] divide_ramp;
  logic        release_closed;
  logic        release_now;

  assign release_closed = !divide_busy && entry_valid[calc] && entry_start_known[calc] && entry_closed[calc]
                          && !entry_released[calc];
  assign divide_start = !halt && !divide_busy && !divide_done && entry_valid[calc] && entry_start_known[calc]
                        && entry_full[calc] && entry_end_known[calc] && !entry_released[calc];
  assign release_now = !halt && (release_closed || divide_done);

  // a closed segment keeps the phase of the block before it
  logic [31:0] release_ramp;
  logic [31:0] release_step;

  assign release_ramp = release_closed ? {entry_phase_start[calc], 16'd0} + IndexRounding : divide_ramp;
  assign release_step = release_closed ? 32'd0 : divide_step;

  tcr_buffer_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .flush          (halt),
    .start          (divide_start),
    .phase_start    (entry_phase_start[calc]),
    .phase_end      (entry_phase_end[calc]),
    .segment_length (entry_length[calc]),
    .pilot_length   (entry_pilot_length[calc]),
    .busy           (divide_busy),
    .done           (divide_done),
    .phase_step     (divide_step),
    .ramp_start     (divide_ramp)
  );

  // entry updates
  logic [Entries-1:0] popped;

  always_comb begin
    popped = '0;
    if (pop_count != 2'd0) begin
      popped[head] = 1'b1;
    end
    if (pop_count == 2'd2) begin
      popped[2'(head + 2'd1)] = 1'b1;
    end
  end

  logic [15:0] push_pilot;
  logic [13:0] push_end_chip;

  assign push_pilot = wr_n + push_offset + 16'(seg_n);
  assign push_end_chip = chip_count + 14'(!start[0]) + 14'(seg_len);

  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic push_here;
    logic end_first_here;
    logic end_second_here;
    logic start_here;
    logic end_here;
    logic release_here;
    logic entry_load;
    logic entry_clk;

    assign push_here = push && tail == 2'(entry);
    assign end_first_here = end_first && open_entry == 2'(entry);
    assign end_second_here = end_second && end_second_entry == 2'(entry);
    assign start_here = start_watch && start_entry == 2'(entry);
    // a block that is not first ends the segment that filled before it
    assign end_here = blk_valid && !blk_first && entry_valid[entry] && entry_full[entry]
                      && !entry_end_known[entry];
    assign release_here = release_now && calc == 2'(entry);
    assign entry_load = !halt && (push_here || end_first_here || end_second_here || start_here || end_here
                                  || release_here);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
        entry_full[entry] <= 1'b0;
        entry_closed[entry] <= 1'b0;
        entry_start_known[entry] <= 1'b0;
        entry_end_known[entry] <= 1'b0;
        entry_released[entry] <= 1'b0;
      end else if (halt || popped[entry]) begin
        entry_valid[entry] <= 1'b0;
        entry_full[entry] <= 1'b0;
        entry_closed[entry] <= 1'b0;
        entry_start_known[entry] <= 1'b0;
        entry_end_known[entry] <= 1'b0;
        entry_released[entry] <= 1'b0;
      end else begin
        if (push_here) begin
          entry_valid[entry] <= 1'b1;
          entry_full[entry] <= 1'b0;
          entry_closed[entry] <= 1'b0;
          entry_start_known[entry] <= 1'b0;
          entry_end_known[entry] <= 1'b0;
          entry_released[entry] <= 1'b0;
        end
        if (end_first_here) begin
          entry_full[entry] <= full_first;
          entry_closed[entry] <= !full_first;
        end
        if (end_second_here) begin
          entry_full[entry] <= full_second;
          entry_closed[entry] <= !full_second;
        end
        if (start_here) begin
          entry_start_known[entry] <= 1'b1;
        end
        if (end_here) begin
          entry_end_known[entry] <= 1'b1;
        end
        if (release_here) begin
          entry_released[entry] <= 1'b1;
        end
      end
    end

    tcr_clock_gate u_gate (
      .clk       (clk),
      .en        (entry_load),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    // an open segment ends at the latest M chips after its first
    logic [13:0] start_chip;
    logic [13:0] end_chip;
    logic        start_odd;
    logic [15:0] pilot_index;
    logic [12:0] length;
    logic [6:0]  pilot_length;
    logic [15:0] phase_start;
    logic [15:0] phase_end;
    logic [31:0] ramp;
    logic [31:0] step;

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        start_chip <= push_chip;
        end_chip <= push_end_chip;
        start_odd <= push_start[0];
        pilot_index <= push_pilot;
        length <= seg_len;
        pilot_length <= seg_lp;
        phase_start <= push_phase;
      end
      if (end_first_here) begin
        end_chip <= end_first_chip;
      end
      if (end_second_here) begin
        end_chip <= end_second_chip;
      end
      if (start_here && blk_valid) begin
        phase_start <= blk_phase;
      end
      if (end_here) begin
        phase_end <= blk_phase;
      end
      if (release_here) begin
        ramp <= release_ramp;
        step <= release_step;
      end
    end

    assign entry_start_chip[entry] = start_chip;
    assign entry_end_chip[entry] = end_chip;
    assign entry_start_odd[entry] = start_odd;
    assign entry_pilot_index[entry] = pilot_index;
    assign entry_length[entry] = length;
    assign entry_pilot_length[entry] = pilot_length;
    assign entry_phase_start[entry] = phase_start;
    assign entry_phase_end[entry] = phase_end;
    assign entry_ramp[entry] = ramp;
    assign entry_step[entry] = step;
  end

  // queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      calc <= '0;
    end else if (halt) begin
      head <= '0;
      tail <= '0;
      calc <= '0;
    end else begin
      head <= head + pop_count;
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (release_now) begin
        calc <= calc + 2'd1;
      end
    end
  end

  // the queue never overflows: in tracking it holds at most three segments
  assert property (@(posedge clk) disable iff (!rst_n) (push && entry_valid[tail]) !== 1'b1);

  // views for the output
  logic [1:0] head_next;

  assign head_next = head + 2'd1;

  assign bound_start_chip = entry_start_chip;
  assign bound_end_chip = entry_end_chip;
  assign bound_pilot_index = entry_pilot_index;

  assign head_valid = entry_valid[head];
  assign head_start_odd = entry_start_odd[head];
  assign head_released = entry_released[head];
  assign head_ramp = entry_ramp[head];
  assign head_step = entry_step[head];
  assign next_valid = entry_valid[head_next];
  assign next_start_odd = entry_start_odd[head_next];
  assign next_released = entry_released[head_next];
  assign next_ramp = entry_ramp[head_next];
  assign next_step = entry_step[head_next];

endmodule
