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

  // bounds of the oldest segment and the one after it
  output logic [13:0]         head_start_chip,
  output logic [13:0]         head_end_chip,
  output logic [15:0]         head_pilot_index,
  output logic [13:0]         next_start_chip,
  output logic [13:0]         next_end_chip,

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


  // the output may read the longest backlog, 3,150 positions, at LANES chips
  // a cycle, while an off-grid strobe every 20 cycles leaves a closed
  // segment behind it; 50 cycles cover the read pipeline and the release
  localparam int BacklogPositions = 3150;
  localparam int StrobeCycles = 20;
  localparam int ReadCycles = (BacklogPositions + LANES - 1) / LANES + 50;
  localparam int Waiting = 2 + (ReadCycles + StrobeCycles - 1) / StrobeCycles;
  localparam int Released = 2 * ((Waiting + 1) / 2);
  localparam int BankDepth = Released / 2;
  localparam int BankBits = $clog2(BankDepth);
  localparam int Unreleased = 8;
  localparam int StepBits = 26;

  typedef logic [$clog2(Unreleased)-1:0] slot_t;
  typedef logic [BankBits-1:0]           bank_index_t;

  function automatic bank_index_t following(input bank_index_t index);
    following = index == bank_index_t'(BankDepth - 1) ? '0 : index + 1'b1;
  endfunction

  // ramps are kept half a table step ahead, so that their top ten bits are
  // the rounded table index
  localparam logic [31:0] IndexRounding = 32'h0020_0000;

  typedef struct packed {
    logic [13:0]         start_chip;
    logic [13:0]         end_chip;
    logic                start_odd;
    logic [15:0]         pilot_index;
    logic [31:0]         ramp;
    logic [StepBits-1:0] step;
  } descriptor_t;

  // segments not yet released, oldest at calc
  logic [Unreleased-1:0]             slot_live;
  logic [Unreleased-1:0]             slot_full;
  logic [Unreleased-1:0]             slot_closed;
  logic [Unreleased-1:0]             slot_start_known;
  logic [Unreleased-1:0]             slot_end_known;
  logic [Unreleased-1:0][13:0]       slot_start_chip;
  logic [Unreleased-1:0][13:0]       slot_end_chip;
  logic [Unreleased-1:0]             slot_start_odd;
  logic [Unreleased-1:0][15:0]       slot_pilot_index;
  logic [Unreleased-1:0][12:0]       slot_length;
  logic [Unreleased-1:0][6:0]        slot_pilot_length;
  logic [Unreleased-1:0][15:0]       slot_phase_start;
  logic [Unreleased-1:0][15:0]       slot_phase_end;

  slot_t      tail;
  slot_t      calc;
  slot_t      calc_next;
  logic [3:0] unreleased_count;

  assign calc_next = calc + 1'b1;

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
  slot_t       open_entry;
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
  slot_t       end_second_entry;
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
  slot_t       start_entry;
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
  logic        calc_live;

  assign calc_live = unreleased_count != 4'd0;
  assign release_closed = !divide_busy && calc_live && slot_start_known[calc] && slot_closed[calc];
  assign divide_start = !halt && !divide_busy && !divide_done && calc_live && slot_start_known[calc]
                        && slot_full[calc] && slot_end_known[calc];
  assign release_now = !halt && (release_closed || divide_done);

  // a closed segment keeps the phase of the block before it
  logic [31:0] release_ramp;
  logic [31:0] release_step;

  assign release_ramp = release_closed ? {slot_phase_start[calc], 16'd0} + IndexRounding : divide_ramp;
  assign release_step = release_closed ? 32'd0 : divide_step;

  tcr_buffer_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .flush          (halt),
    .start          (divide_start),
    .phase_start    (slot_phase_start[calc]),
    .phase_end      (slot_phase_end[calc]),
    .segment_length (slot_length[calc]),
    .pilot_length   (slot_pilot_length[calc]),
    .busy           (divide_busy),
    .done           (divide_done),
    .phase_step     (divide_step),
    .ramp_start     (divide_ramp)
  );

  logic [15:0] push_pilot;
  logic [13:0] push_end_chip;

  assign push_pilot = wr_n + push_offset + 16'(seg_n);
  assign push_end_chip = chip_count + 14'(!start[0]) + 14'(seg_len);

  for (genvar slot = 0; slot < Unreleased; slot++) begin : g_slot
    logic push_here;
    logic end_first_here;
    logic end_second_here;
    logic start_here;
    logic end_here;
    logic release_here;
    logic slot_load;
    logic slot_clk;

    assign push_here = push && tail == slot_t'(slot);
    assign end_first_here = end_first && open_entry == slot_t'(slot);
    assign end_second_here = end_second && end_second_entry == slot_t'(slot);
    assign start_here = start_watch && start_entry == slot_t'(slot);
    // a block that is not first ends the segment that filled before it
    assign end_here = blk_valid && !blk_first && slot_live[slot] && slot_full[slot] && !slot_end_known[slot];
    assign release_here = release_now && calc == slot_t'(slot);
    assign slot_load = !halt && (push_here || end_first_here || end_second_here || start_here || end_here);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_live[slot] <= 1'b0;
        slot_full[slot] <= 1'b0;
        slot_closed[slot] <= 1'b0;
        slot_start_known[slot] <= 1'b0;
        slot_end_known[slot] <= 1'b0;
      end else if (halt) begin
        slot_live[slot] <= 1'b0;
        slot_full[slot] <= 1'b0;
        slot_closed[slot] <= 1'b0;
        slot_start_known[slot] <= 1'b0;
        slot_end_known[slot] <= 1'b0;
      end else begin
        if (push_here) begin
          slot_live[slot] <= 1'b1;
          slot_full[slot] <= 1'b0;
          slot_closed[slot] <= 1'b0;
          slot_start_known[slot] <= 1'b0;
          slot_end_known[slot] <= 1'b0;
        end
        if (end_first_here) begin
          slot_full[slot] <= full_first;
          slot_closed[slot] <= !full_first;
        end
        if (end_second_here) begin
          slot_full[slot] <= full_second;
          slot_closed[slot] <= !full_second;
        end
        if (start_here) begin
          slot_start_known[slot] <= 1'b1;
        end
        if (end_here) begin
          slot_end_known[slot] <= 1'b1;
        end
        if (release_here) begin
          slot_live[slot] <= 1'b0;
        end
      end
    end

    tcr_clock_gate u_gate (
      .clk       (clk),
      .en        (slot_load),
      .scan_mode (scan_mode),
      .gclk      (slot_clk)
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

    always_ff @(posedge slot_clk) begin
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
    end

    assign slot_start_chip[slot] = start_chip;
    assign slot_end_chip[slot] = end_chip;
    assign slot_start_odd[slot] = start_odd;
    assign slot_pilot_index[slot] = pilot_index;
    assign slot_length[slot] = length;
    assign slot_pilot_length[slot] = pilot_length;
    assign slot_phase_start[slot] = phase_start;
    assign slot_phase_end[slot] = phase_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
      calc <= '0;
      unreleased_count <= '0;
    end else if (halt) begin
      tail <= '0;
      calc <= '0;
      unreleased_count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (release_now) begin
        calc <= calc + 1'b1;
      end
      unreleased_count <= unreleased_count + 4'(push) - 4'(release_now);
    end
  end

  // released segments wait in two banks of latches, even and odd positions,
  // so that the oldest two are read through one multiplexer each. A latch
  // opens in the cycle after the release, on a register that holds the
  // descriptor, and the output may read through it while it is open, as it
  // read the old entries in that cycle; the timer borrows for that path.
  // At the edge at which a latch opens it lies past the released count, so
  // no view takes it there.
  descriptor_t release_entry;
  descriptor_t written_entry;
  logic        written_clk;

  assign release_entry = '{
    start_chip:  slot_start_chip[calc],
    end_chip:    slot_end_chip[calc],
    start_odd:   slot_start_odd[calc],
    pilot_index: slot_pilot_index[calc],
    ramp:        release_ramp,
    step:        release_step[StepBits-1:0]
  };

  tcr_clock_gate u_written_gate (
    .clk       (clk),
    .en        (release_now),
    .scan_mode (scan_mode),
    .gclk      (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_entry <= release_entry;
  end

  logic        write_odd;
  bank_index_t write_index;
  logic        head_odd;
  bank_index_t even_index;
  bank_index_t odd_index;
  logic [$clog2(Released + 1)-1:0] released_count;

  logic [1:0][BankDepth-1:0] bank_write;
  descriptor_t [1:0]         bank_read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    descriptor_t [BankDepth-1:0] entries;
    bank_index_t                 read_index;

    assign read_index = bank == 0 ? even_index : odd_index;

    for (genvar entry = 0; entry < BankDepth; entry++) begin : g_entry
      logic        entry_clk;
      descriptor_t stored;

      tcr_clock_gate u_gate (
        .clk       (clk),
        .en        (bank_write[bank][entry]),
        .scan_mode (scan_mode),
        .gclk      (entry_clk)
      );

      always_latch begin
        if (entry_clk) begin
          stored = written_entry;
        end
      end

      assign entries[entry] = stored;
    end

    always_comb begin
      bank_read[bank] = '0;
      for (int entry = 0; entry < BankDepth; entry++) begin
        if (read_index == bank_index_t'(entry)) begin
          bank_read[bank] = entries[entry];
        end
      end
    end
  end

  for (genvar entry = 0; entry < BankDepth; entry++) begin : g_write
    assign bank_write[0][entry] = release_now && !write_odd && write_index == bank_index_t'(entry);
    assign bank_write[1][entry] = release_now && write_odd && write_index == bank_index_t'(entry);
  end

  // the oldest released segment lies in the even bank at even_index when
  // head_odd is low, else in the odd bank at odd_index; the one after it in
  // the other bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_odd <= 1'b0;
      write_index <= '0;
      head_odd <= 1'b0;
      even_index <= '0;
      odd_index <= '0;
      released_count <= '0;
    end else if (halt) begin
      write_odd <= 1'b0;
      write_index <= '0;
      head_odd <= 1'b0;
      even_index <= '0;
      odd_index <= '0;
      released_count <= '0;
    end else begin
      if (release_now) begin
        write_odd <= !write_odd;
        if (write_odd) begin
          write_index <= following(write_index);
        end
      end
      if (pop_count == 2'd2) begin
        even_index <= following(even_index);
        odd_index <= following(odd_index);
      end else if (pop_count == 2'd1) begin
        head_odd <= !head_odd;
        if (head_odd) begin
          odd_index <= following(odd_index);
        end else begin
          even_index <= following(even_index);
        end
      end
      released_count <= released_count + ($bits(released_count))'(release_now) - ($bits(released_count))'(pop_count);
    end
  end

  // the queues never overflow, and the output passes released segments only
  assert property (@(posedge clk) disable iff (!rst_n) (push && slot_live[tail]) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   (release_now && released_count == ($bits(released_count))'(Released)) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   (32'(pop_count) > 32'(released_count)) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   (release_now && release_step[31:StepBits-1] != '0 && release_step[31:StepBits-1] != '1) !== 1'b1);

  // views for the output: released segments first, then the unreleased
  descriptor_t released_head;
  descriptor_t released_next;
  logic        unreleased_one;
  logic        unreleased_two;

  assign released_head = head_odd ? bank_read[1] : bank_read[0];
  assign released_next = head_odd ? bank_read[0] : bank_read[1];
  assign unreleased_one = unreleased_count != 4'd0;
  assign unreleased_two = unreleased_count > 4'd1;

  always_comb begin
    if (released_count != '0) begin
      head_valid = 1'b1;
      head_released = 1'b1;
      head_start_chip = released_head.start_chip;
      head_end_chip = released_head.end_chip;
      head_start_odd = released_head.start_odd;
      head_pilot_index = released_head.pilot_index;
      head_ramp = released_head.ramp;
      head_step = 32'(signed'(released_head.step));
    end else begin
      head_valid = unreleased_one;
      head_released = 1'b0;
      head_start_chip = slot_start_chip[calc];
      head_end_chip = slot_end_chip[calc];
      head_start_odd = slot_start_odd[calc];
      head_pilot_index = slot_pilot_index[calc];
      head_ramp = '0;
      head_step = '0;
    end
  end

  always_comb begin
    if (released_count > ($bits(released_count))'(1)) begin
      next_valid = 1'b1;
      next_released = 1'b1;
      next_start_chip = released_next.start_chip;
      next_end_chip = released_next.end_chip;
      next_start_odd = released_next.start_odd;
      next_ramp = released_next.ramp;
      next_step = 32'(signed'(released_next.step));
    end else if (released_count != '0) begin
      next_valid = unreleased_one;
      next_released = 1'b0;
      next_start_chip = slot_start_chip[calc];
      next_end_chip = slot_end_chip[calc];
      next_start_odd = slot_start_odd[calc];
      next_ramp = '0;
      next_step = '0;
    end else begin
      next_valid = unreleased_two;
      next_released = 1'b0;
      next_start_chip = slot_start_chip[calc_next];
      next_end_chip = slot_end_chip[calc_next];
      next_start_odd = slot_start_odd[calc_next];
      next_ramp = '0;
      next_step = '0;
    end
  end

endmodule
