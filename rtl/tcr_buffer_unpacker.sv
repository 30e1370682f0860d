module tcr_buffer_unpacker #(
  parameter int LANES = 2,
  parameter int QUEUE_WORDS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_mode,

  input  logic                       halt,
  input  logic [15:0]                start_index,

  // words from the bank multiplexer
  input  logic                       queue_write,
  input  logic [127:0]               queue_word,
  output logic                       queue_pop,

  // segments
  input  logic [13:0]                head_start_chip,
  input  logic [13:0]                head_end_chip,
  input  logic [15:0]                head_pilot_index,
  input  logic [13:0]                next_start_chip,
  input  logic [13:0]                next_end_chip,
  input  logic                       head_valid,
  input  logic                       head_start_odd,
  input  logic                       head_released,
  input  logic [31:0]                head_ramp,
  input  logic [31:0]                head_step,
  input  logic                       next_valid,
  input  logic                       next_start_odd,
  input  logic                       next_released,
  input  logic [31:0]                next_ramp,
  input  logic [31:0]                next_step,
  output logic [1:0]                 pop_count,

  // skip marks, oldest first
  input  logic                       mark_first_valid,
  input  logic [13:0]                mark_first_chip,
  input  logic                       mark_second_valid,
  input  logic [13:0]                mark_second_chip,
  output logic [1:0]                 mark_pop_count,

  // chips leaving in ring order, LANES at a time
  output logic                       group_valid,
  output logic [15:0]                group_index,
  output logic [15:0]                pending_index,
  output logic [LANES-1:0][15:0]     slot_i,
  output logic [LANES-1:0][15:0]     slot_q,
  output logic [LANES-1:0]           slot_pass,
  output logic [LANES-1:0]           slot_pilot,
  output logic [LANES-1:0][9:0]      slot_index
);

  // output queue of words. The pointers are one-hot, one bit per word, so
  // the head is an and-or of the words and no pointer value lies past them.
  logic [QUEUE_WORDS-1:0][127:0] queue_entry;
  logic [QUEUE_WORDS-1:0]        queue_write_select;
  logic [QUEUE_WORDS-1:0]        queue_read_select;
  logic [2:0]                    queue_level;
  logic [127:0]                  queue_head;

  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_queue
    logic         entry_write;
    logic         entry_clk;
    logic [127:0] entry_word;

    assign entry_write = queue_write && !halt && queue_write_select[entry];

    tcr_clock_gate u_gate (
      .clk       (clk),
      .en        (entry_write),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= queue_word;
    end

    assign queue_entry[entry] = entry_word;
  end

  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
      if (queue_read_select[entry]) begin
        queue_head = queue_head | queue_entry[entry];
      end
    end
  end

  function automatic logic [QUEUE_WORDS-1:0] following(input logic [QUEUE_WORDS-1:0] select);
    following = {select[QUEUE_WORDS-2:0], select[QUEUE_WORDS-1]};
  endfunction

  // group classes by ring address; chip l of the group lies at or after a
  // bound when the group's first chip lies at most l before it
  logic [13:0]    out_chip;
  logic [LANES:0] head_start_reached;
  logic [LANES:0] head_end_reached;
  logic [LANES:0] next_start_reached;
  logic [LANES:0] next_end_reached;
  logic [LANES:0] in_head;
  logic [LANES:0] in_next;
  logic [LANES:0] past_head;
  logic [LANES:0] past_next;

  function automatic logic reached(input logic [13:0] difference, input int slot);
    reached = !difference[13] || (slot != 0 && difference >= 14'(-slot));
  endfunction

  logic [13:0] from_head_start;
  logic [13:0] from_head_end;
  logic [13:0] from_next_start;
  logic [13:0] from_next_end;

  assign from_head_start = out_chip - head_start_chip;
  assign from_head_end = out_chip - head_end_chip;
  assign from_next_start = out_chip - next_start_chip;
  assign from_next_end = out_chip - next_end_chip;

  for (genvar slot = 0; slot <= LANES; slot++) begin : g_class
    assign head_start_reached[slot] = reached(from_head_start, slot);
    assign head_end_reached[slot] = reached(from_head_end, slot);
    assign next_start_reached[slot] = reached(from_next_start, slot);
    assign next_end_reached[slot] = reached(from_next_end, slot);
    assign past_head[slot] = head_valid && head_end_reached[slot];
    assign past_next[slot] = next_valid && next_end_reached[slot];
    assign in_head[slot] = head_valid && head_start_reached[slot] && !head_end_reached[slot];
    assign in_next[slot] = next_valid && next_start_reached[slot] && !in_head[slot];
  end

  // skip marks of the group's chips, and their position indexes. The
  // indexes a few positions on are formed in parallel and picked by the
  // marks, which arrive late from the mark queue.
  logic [15:0]            read_index;
  logic [LANES-1:0]       marked;
  logic [LANES-1:0][15:0] chip_index;
  logic [15:0]            read_index_next;
  logic [4:0][15:0]       read_ahead;

  for (genvar step = 0; step < 5; step++) begin : g_ahead
    assign read_ahead[step] = read_index + 16'(step);
  end

  assign marked[0] = mark_first_valid && mark_first_chip == out_chip;
  assign chip_index[0] = marked[0] ? read_ahead[1] : read_ahead[0];

  if (LANES == 2) begin : g_second_mark
    logic [13:0] out_chip_second;

    assign out_chip_second = out_chip + 14'd1;
    assign marked[1] = marked[0] ? mark_second_valid && mark_second_chip == out_chip_second
                                 : mark_first_valid && mark_first_chip == out_chip_second;

    assign chip_index[1] = &marked ? read_ahead[3] : |marked ? read_ahead[2] : read_ahead[1];
    assign read_index_next = &marked ? read_ahead[4] : |marked ? read_ahead[3] : read_ahead[2];
  end else begin : g_one_mark_index
    assign read_index_next = marked[0] ? read_ahead[2] : read_ahead[1];
  end

  assign pending_index = chip_index[0];

  // readiness and pilot flags. A chip is a pilot from the head's pilot
  // index on. The test is made on read_index for the zero to three steps
  // that the marks can add, and then picked.
  logic [LANES-1:0] slot_ready;
  logic [LANES-1:0] in_pilot;
  logic [3:0]       pilot_reached;
  logic [15:0]      pilot_distance;

  // sign of value + step for a step of 0 to 3: the sum changes sign only
  // when the carry runs through bits 14 to 2
  function automatic logic negative_after(input logic [15:0] value, input logic [1:0] step);
    negative_after = value[15] ^ (&value[14:2] && 3'(value[1:0]) + 3'(step) >= 3'd4);
  endfunction

  assign pilot_distance = read_index - head_pilot_index;

  for (genvar step = 0; step < 4; step++) begin : g_step
    assign pilot_reached[step] = !negative_after(pilot_distance, 2'(step));
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_ready
    assign slot_ready[slot] = (!in_head[slot] || head_released) && (!in_next[slot] || next_released);
  end

  assign in_pilot[0] = in_head[0] && (marked[0] ? pilot_reached[1] : pilot_reached[0]);

  if (LANES == 2) begin : g_second_pilot
    assign in_pilot[1] = in_head[1] && (&marked ? pilot_reached[3] : |marked ? pilot_reached[2] : pilot_reached[1]);
  end

  logic show;
  logic last_group;
  logic head_done;
  logic next_done;

  assign show = !halt && queue_level != 3'd0 && (&slot_ready);
  assign last_group = out_chip[1:0] == 2'(4 - LANES);
  assign head_done = past_head[LANES];
  assign next_done = head_done && past_next[LANES];
  assign queue_pop = show && last_group;
  assign pop_count = !show ? 2'd0 : !head_done ? 2'd0 : next_done ? 2'd2 : 2'd1;

  logic [1:0] marks_shown;

  if (LANES == 2) begin : g_two_marks
    assign marks_shown = 2'(marked[0]) + 2'(marked[1]);
  end else begin : g_one_mark
    assign marks_shown = 2'(marked[0]);
  end

  assign mark_pop_count = show ? marks_shown : 2'd0;

  // ramp of the position after the last chip shown of the oldest segment;
  // a marked chip is two steps after the chip before it. The ramps of up to
  // four steps on are formed in parallel: head_ramps holds steps 0 to 3 for
  // the chips shown and head_after steps 1 to 4 for the next base.
  logic [31:0]      ramp;
  logic             ramp_loaded;
  logic [31:0]      ramp_base;
  logic [31:0]      head_step_two;
  logic [31:0]      head_step_four;
  logic [3:0][31:0] head_ramps;
  logic [3:0][31:0] head_after;
  logic [1:0][31:0] next_ramps;
  logic [1:0][31:0] next_after;

  assign ramp_base = ramp_loaded ? ramp : head_ramp;
  assign head_step_two = {head_step[30:0], 1'b0};
  assign head_step_four = {head_step[29:0], 2'b0};
  assign head_ramps[0] = ramp_base;
  assign head_ramps[1] = ramp_base + head_step;
  assign head_ramps[2] = ramp_base + head_step_two;
  assign head_ramps[3] = ramp_base + head_step + head_step_two;
  assign head_after[0] = head_ramps[1];
  assign head_after[1] = head_ramps[2];
  assign head_after[2] = head_ramps[3];
  assign head_after[3] = ramp_base + head_step_four;
  assign next_ramps[0] = next_ramp;
  assign next_ramps[1] = next_ramp + next_step;
  assign next_after[0] = next_ramps[1];
  assign next_after[1] = next_ramp + {next_step[30:0], 1'b0};

  // steps from the base for each chip: a first chip of the oldest segment is
  // one step in when its skipped position opened the segment, and the chip
  // after it one or two steps further. A chip of the next segment is its
  // first or second position.
  logic [LANES-1:0][1:0] head_steps;
  logic [LANES-1:0]      next_steps;

  assign head_steps[0] = ramp_loaded ? 2'(marked[0]) : 2'(chip_index[0][0] ^ head_start_odd);
  assign next_steps[0] = chip_index[0][0] ^ next_start_odd;

  if (LANES == 2) begin : g_second_steps
    assign head_steps[1] = in_head[0] ? head_steps[0] + 2'd1 + 2'(marked[1])
                                      : 2'(chip_index[1][0] ^ head_start_odd);
    assign next_steps[1] = chip_index[1][0] ^ next_start_odd;
  end

  logic [LANES-1:0][31:0] slot_ramp;

  for (genvar slot = 0; slot < LANES; slot++) begin : g_ramp
    assign slot_ramp[slot] = in_head[slot] ? head_ramps[head_steps[slot]] : next_ramps[next_steps[slot]];
  end

  logic [31:0] ramp_next;
  logic        ramp_loaded_next;

  always_comb begin
    ramp_next = ramp;
    ramp_loaded_next = ramp_loaded;
    if (show) begin
      if (head_done) begin
        ramp_next = next_after[next_steps[LANES-1]];
        ramp_loaded_next = in_next[LANES-1] && !next_done;
      end else if (in_head[LANES-1]) begin
        ramp_next = head_after[head_steps[LANES-1]];
        ramp_loaded_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_chip <= '0;
      read_index <= '0;
      ramp_loaded <= 1'b0;
      queue_write_select <= QUEUE_WORDS'(1);
      queue_read_select <= QUEUE_WORDS'(1);
      queue_level <= '0;
      group_valid <= 1'b0;
    end else if (halt) begin
      out_chip <= '0;
      read_index <= start_index;
      ramp_loaded <= 1'b0;
      queue_write_select <= QUEUE_WORDS'(1);
      queue_read_select <= QUEUE_WORDS'(1);
      queue_level <= '0;
      group_valid <= 1'b0;
    end else begin
      if (show) begin
        out_chip <= out_chip + 14'(LANES);
        read_index <= read_index_next;
      end
      ramp_loaded <= ramp_loaded_next;
      if (queue_write) begin
        queue_write_select <= following(queue_write_select);
      end
      if (queue_pop) begin
        queue_read_select <= following(queue_read_select);
      end
      queue_level <= queue_level + 3'(queue_write) - 3'(queue_pop);
      group_valid <= show;
    end
  end

  always_ff @(posedge clk) begin
    ramp <= ramp_next;
  end

  // registered group
  logic group_clk;

  tcr_clock_gate u_group_gate (
    .clk       (clk),
    .en        (show),
    .scan_mode (scan_mode),
    .gclk      (group_clk)
  );

  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    logic [1:0]  word_slot;
    logic [31:0] slot_data;

    assign word_slot = out_chip[1:0] + 2'(slot);
    assign slot_data = queue_head[32*word_slot +: 32];

    always_ff @(posedge group_clk) begin
      slot_i[slot] <= slot_data[31:16];
      slot_q[slot] <= slot_data[15:0];
      slot_pass[slot] <= !in_head[slot] && !in_next[slot];
      slot_pilot[slot] <= in_pilot[slot];
      slot_index[slot] <= slot_ramp[slot][31:22];
    end
  end

  always_ff @(posedge group_clk) begin
    group_index <= chip_index[0];
  end

  // the ring reserves a queue word for every read, and the oldest segment is
  // dropped with the group that holds its last chip
  assert property (@(posedge clk) disable iff (!rst_n) (queue_write && !halt && queue_level == 3'(QUEUE_WORDS)) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n) (show && in_next[0]) !== 1'b1);

endmodule
