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

  logic [12:0] count;
  logic [12:0] period;
  logic        block_open;

  // decision on a frame strobe, with the first chip after it and none while
  // BIST runs. a skipped position ahead of that chip still counts on the old
  // grid, so the count after it is compared, found in parallel to save time
  logic [12:0] count_after_skip;
  logic [12:0] expected_now;
  logic        on_grid;
  logic        restart;
  logic [12:0] start_period;

  assign count_after_skip = count == period - 13'd1 ? '0 : count + 13'd1;
  assign expected_now = skip[0] ? expected_marked : expected;
  assign on_grid = decide && !bist_hold && st_state != Acquisition
                   && (skip[0] ? count_after_skip == expected_marked : count == expected);
  assign restart = decide && !bist_hold && !on_grid;
  assign start_period = 13'(cfg_pl_len) + 13'(cfg_pl_interval);

  // positions in index order, a skipped one before the chip with its mark,
  // while BIST holds the counter and passes every chip
  logic [1:0]  state_next;
  logic [12:0] count_next;
  logic [12:0] period_next;
  logic [6:0]  len_next;
  logic        open_next;
  logic        counted;

  always_comb begin
    state_next = bist_hold ? Acquisition : st_state;
    count_next = count;
    period_next = period;
    len_next = pilot_len;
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
      for (int slot = 0; slot < 2; slot++) begin
        if (lane == 0 && slot == 1 && restart) begin
          state_next = Synchronizing;
          count_next = expected_now;
          period_next = start_period;
          len_next = cfg_pl_len;
          open_next = 1'b0;
        end
        counted = position[lane] && state_next != Acquisition && (slot == 1 || skip[lane]);
        if (counted) begin
          seg_start[lane] = seg_start[lane] || (state_next == Tracking && count_next == 13'(len_next));
          block_start[lane] = block_start[lane] || count_next == '0;
          if (slot == 1) begin
            pass[lane] = state_next != Tracking;
            pilot[lane] = count_next < 13'(len_next);
            reference_i_negative[lane] = cfg_pl_seq[{count_next[5:0], 1'b0}];
            reference_q_negative[lane] = cfg_pl_seq[{count_next[5:0], 1'b1}];
          end
          if (count_next == '0) begin
            open_next = 1'b1;
          end
          if (open_next && count_next == 13'(len_next) - 13'd1) begin
            block_done = 1'b1;
            block_first = state_next == Synchronizing;
            state_next = Tracking;
          end
          if (count_next == period_next - 13'd1) begin
            count_next = '0;
          end else begin
            count_next = count_next + 13'd1;
          end
        end else if (position[lane] && slot == 1) begin
          pass[lane] = 1'b1;
        end
        // a pass chip starts no segment, even after a skipped start
        if (slot == 1 && pass[lane]) begin
          seg_start[lane] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_state <= Acquisition;
      count <= '0;
      period <= '0;
      pilot_len <= '0;
      pilot_interval <= '0;
      block_open <= 1'b0;
    end else begin
      st_state <= state_next;
      count <= count_next;
      period <= period_next;
      pilot_len <= len_next;
      block_open <= open_next;
      if (restart) begin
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
