module tcr_carrier_pilot #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES-1:0]   position,
  input  logic [LANES-1:0]   skip,
  input  logic               bist_hold,
  input  logic               decide,
  input  logic [12:0]        expected,
  input  logic [12:0]        expected_marked,
  input  logic [6:0]         cfg_pl_len,
  input  logic [11:0]        cfg_pl_interval,
  input  logic [127:0]       cfg_pl_seq,

  output logic [LANES-1:0]   pass,
  output logic [LANES-1:0]   seg_start,
  output logic [LANES-1:0]   pilot,
  output logic [LANES-1:0]   reference_i_negative,
  output logic [LANES-1:0]   reference_q_negative,
  output logic [LANES-1:0]   block_start,
  output logic               block_done,
  output logic               block_first,

  output logic [6:0]         pilot_len,
  output logic [11:0]        pilot_interval,
  output logic [1:0]         st_state,
  output logic [15:0]        st_offgrid,
  output logic [15:0]        st_ongrid
);

  localparam logic [1:0] Acquisition = 2'd0;
  localparam logic [1:0] Synchronizing = 2'd1;
  localparam logic [1:0] Tracking = 2'd2;

  // a lane has a slot for a skipped position and one for its chip, in
  // index order
  localparam int Slots = 2 * LANES;

  // count is the value of the next position. room (P - 1 - count) and
  // to_len (Lp - 1 - count) turn every test on the next few values into a
  // comparison with a small constant
  logic [12:0]        count;
  logic [12:0]        room;
  logic signed [13:0] to_len;
  logic [12:0]        period_last;
  logic               block_open;

  // positions in this cycle
  logic [Slots-1:0] present;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_present
    assign present[2*lane] = position[lane] && skip[lane];
    assign present[2*lane+1] = position[lane];
  end

  // values k positions on from the running count, with at most one wrap
  // since the period is at least 72
  logic [Slots:0]       run_wraps;
  logic [Slots:0][2:0]  run_wrapped;
  logic [Slots:0][12:0] run_value;
  logic [Slots:0][5:0]  run_index;
  logic [Slots:0]       run_zero;
  logic [Slots:0]       run_pilot;
  logic [Slots:0]       run_last;
  logic [Slots:0]       run_len;

  always_comb begin
    for (int k = 0; k <= Slots; k++) begin
      run_wraps[k] = room < 13'(k);
      run_wrapped[k] = 3'(k - 1) - room[2:0];
      run_value[k] = run_wraps[k] ? 13'(run_wrapped[k]) : count + 13'(k);
      run_index[k] = run_wraps[k] ? 6'(run_wrapped[k]) : count[5:0] + 6'(k);
      run_zero[k] = k == 0 ? count == '0 : run_wraps[k] && run_wrapped[k] == '0;
      run_pilot[k] = run_wraps[k] || to_len >= 14'(k);
      run_last[k] = to_len == 14'(k);
      run_len[k] = to_len == 14'(k - 1);
    end
  end

  // a restart gives the first chip E, or E one position on if it carries a
  // skip mark, and takes Lp and N from the configuration in the same cycle.
  // the configuration is only compared with start + k, which comes from
  // registers, and a wrapped value needs the low two bits alone. a start
  // value beyond the new period wraps at the next position
  logic [12:0]            start;
  logic                   start_beyond;
  logic [Slots:0][12:0]   start_plus;
  logic [Slots-1:0]       start_wraps;
  logic [Slots-1:0][1:0]  start_wrapped;
  logic [Slots-1:0][12:0] start_value;
  logic [Slots-1:0][5:0]  start_index;
  logic [Slots-1:0]       start_zero;
  logic [Slots-1:0]       start_pilot;
  logic [Slots-1:0]       start_last;
  logic [Slots-1:0]       start_len;

  assign start = skip[0] ? expected_marked : expected;
  assign start_beyond = 14'(start) >= 14'(cfg_pl_len) + 14'(cfg_pl_interval);

  always_comb begin
    for (int k = 0; k <= Slots; k++) begin
      start_plus[k] = start + 13'(k);
    end
    for (int k = 0; k < Slots; k++) begin
      start_wraps[k] = k != 0 && 14'(start_plus[k]) >= 14'(cfg_pl_len) + 14'(cfg_pl_interval);
      start_wrapped[k] = start_beyond ? 2'(k - 1) : start_plus[k][1:0] - cfg_pl_len[1:0] - cfg_pl_interval[1:0];
      start_value[k] = start_wraps[k] ? 13'(start_wrapped[k]) : start_plus[k];
      start_index[k] = start_wraps[k] ? 6'(start_wrapped[k]) : start_plus[k][5:0];
      start_zero[k] = k == 0 ? start == '0 : start_wraps[k] && start_wrapped[k] == '0;
      start_pilot[k] = start_wraps[k] || start_plus[k] < 13'(cfg_pl_len);
      start_last[k] = start_plus[k+1] == 13'(cfg_pl_len);
      start_len[k] = start_plus[k] == 13'(cfg_pl_len);
    end
  end

  // decision on a frame strobe, with the first chip after it and none while
  // BIST runs. a skipped position ahead of that chip still counts on the old
  // grid, so the value one position on is compared
  logic running;
  logic on_grid;
  logic restart;

  assign running = !bist_hold && st_state != Acquisition;
  assign on_grid = decide && running && (skip[0] ? run_value[1] == expected_marked : count == expected);
  assign restart = decide && !bist_hold && !on_grid;

  // offsets of each slot from the running count and from the start value
  logic [Slots-1:0][2:0] run_offset;
  logic [Slots-1:0][2:0] start_offset;
  logic [2:0]            run_total;
  logic [2:0]            start_total;

  always_comb begin
    for (int slot = 0; slot < Slots; slot++) begin
      run_offset[slot] = '0;
      start_offset[slot] = '0;
      for (int earlier = 0; earlier < slot; earlier++) begin
        run_offset[slot] = run_offset[slot] + 3'(present[earlier]);
        if (earlier >= 1) begin
          start_offset[slot] = start_offset[slot] + 3'(present[earlier]);
        end
      end
    end
    run_total = run_offset[Slots-1] + 3'(present[Slots-1]);
    start_total = start_offset[Slots-1] + 3'(present[Slots-1]);
  end

  // flags of each slot, taken from the start value after a restart
  logic [Slots-1:0]      slot_zero;
  logic [Slots-1:0]      slot_pilot;
  logic [Slots-1:0]      slot_last;
  logic [Slots-1:0]      slot_len;
  logic [Slots-1:0][5:0] slot_index;

  always_comb begin
    for (int slot = 0; slot < Slots; slot++) begin
      if (restart && slot >= 1) begin
        slot_zero[slot] = start_zero[start_offset[slot]];
        slot_pilot[slot] = start_pilot[start_offset[slot]];
        slot_last[slot] = start_last[start_offset[slot]];
        slot_len[slot] = start_len[start_offset[slot]];
        slot_index[slot] = start_index[start_offset[slot]];
      end else begin
        slot_zero[slot] = run_zero[run_offset[slot]];
        slot_pilot[slot] = run_pilot[run_offset[slot]];
        slot_last[slot] = run_last[run_offset[slot]];
        slot_len[slot] = run_len[run_offset[slot]];
        slot_index[slot] = run_index[run_offset[slot]];
      end
    end
  end

  // positions in index order, while BIST holds the counter and passes every chip
  logic [1:0] state_next;
  logic       open_next;
  logic       counted;

  always_comb begin
    state_next = bist_hold ? Acquisition : st_state;
    open_next = bist_hold ? 1'b0 : block_open;
    pass = '0;
    seg_start = '0;
    pilot = '0;
    reference_i_negative = '0;
    reference_q_negative = '0;
    block_start = '0;
    block_done = 1'b0;
    block_first = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 2 * lane; slot < 2 * lane + 2; slot++) begin
        if (slot == 1 && restart) begin
          state_next = Synchronizing;
          open_next = 1'b0;
        end
        counted = present[slot] && state_next != Acquisition;
        if (counted) begin
          seg_start[lane] = seg_start[lane] || (state_next == Tracking && slot_len[slot]);
          block_start[lane] = block_start[lane] || slot_zero[slot];
          if (slot % 2 == 1) begin
            pass[lane] = state_next != Tracking;
            pilot[lane] = slot_pilot[slot];
            reference_i_negative[lane] = slot_pilot[slot] && cfg_pl_seq[{slot_index[slot], 1'b0}];
            reference_q_negative[lane] = slot_pilot[slot] && cfg_pl_seq[{slot_index[slot], 1'b1}];
          end
          if (slot_zero[slot]) begin
            open_next = 1'b1;
          end
          if (open_next && slot_last[slot]) begin
            block_done = 1'b1;
            block_first = state_next == Synchronizing;
            state_next = Tracking;
          end
        end else if (present[slot] && slot % 2 == 1) begin
          pass[lane] = 1'b1;
        end
        // a pass chip starts no segment, even after a skipped start
        if (slot % 2 == 1 && pass[lane]) begin
          seg_start[lane] = 1'b0;
        end
      end
    end
  end

  // next count, from the start value after a restart, where both the
  // wrapped and the unwrapped room are summed before the choice
  logic [2:0]         run_step;
  logic [2:0]         start_step;
  logic [12:0]        count_next;
  logic [12:0]        room_next;
  logic signed [13:0] to_len_next;
  logic [12:0]        start_room_plain;
  logic [12:0]        start_room_wrapped;
  logic signed [13:0] start_to_len_plain;
  logic signed [13:0] start_to_len_wrapped;

  assign run_step = running ? run_total : 3'd0;
  assign start_step = start_total;
  assign start_room_plain = 13'(cfg_pl_len) + 13'(cfg_pl_interval) + ~start_plus[start_step];
  assign start_room_wrapped = 13'(cfg_pl_len) + 13'(cfg_pl_interval) + ~13'(start_wrapped[start_step]);
  assign start_to_len_plain = 14'(cfg_pl_len) + ~14'(start_plus[start_step]);
  assign start_to_len_wrapped = 14'(cfg_pl_len) + ~14'(start_wrapped[start_step]);

  always_comb begin
    if (restart) begin
      count_next = start_value[start_step];
      if (start_wraps[start_step]) begin
        room_next = start_room_wrapped;
        to_len_next = start_to_len_wrapped;
      end else begin
        room_next = start_room_plain;
        to_len_next = start_to_len_plain;
      end
    end else begin
      count_next = run_value[run_step];
      if (run_wraps[run_step]) begin
        room_next = period_last - 13'(run_wrapped[run_step]);
        to_len_next = 14'(pilot_len) - 14'sd1 - 14'(run_wrapped[run_step]);
      end else begin
        room_next = room - 13'(run_step);
        to_len_next = to_len - 14'(run_step);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_state <= Acquisition;
      count <= '0;
      room <= '0;
      to_len <= '0;
      period_last <= '0;
      pilot_len <= '0;
      pilot_interval <= '0;
      block_open <= 1'b0;
    end else begin
      st_state <= state_next;
      count <= count_next;
      room <= room_next;
      to_len <= to_len_next;
      block_open <= open_next;
      if (restart) begin
        period_last <= 13'(cfg_pl_len) + 13'(cfg_pl_interval) - 13'd1;
        pilot_len <= cfg_pl_len;
        pilot_interval <= cfg_pl_interval;
      end
    end
  end

  // strobe counters, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_ongrid <= '0;
      st_offgrid <= '0;
    end else begin
      if (on_grid && st_ongrid != 16'hFFFF) begin
        st_ongrid <= st_ongrid + 16'd1;
      end
      if (restart && st_state != Acquisition && st_offgrid != 16'hFFFF) begin
        st_offgrid <= st_offgrid + 16'd1;
      end
    end
  end

endmodule
