module tcr_carrier #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // lanes and timing
  input  logic [LANES-1:0]     lane_pos,
  input  logic [LANES-1:0]     lane_skip,
  input  logic [16*LANES-1:0]  lane_on_i,
  input  logic [16*LANES-1:0]  lane_on_q,
  input  logic [LANES-1:0]     sel_pos,
  input  logic [LANES-1:0]     sel_skip,

  // frame strobe and buffer
  input  logic                 frm_strobe,
  input  logic [15:0]          out_q,
  input  logic                 bist_hold,

  // active configuration
  input  logic [4:0]           cfg_cl_kp,
  input  logic [4:0]           cfg_cl_ki,
  input  logic [23:0]          cfg_cl_f_init,
  input  logic [6:0]           cfg_pl_len,
  input  logic [11:0]          cfg_pl_interval,
  input  logic [127:0]         cfg_pl_seq,
  input  logic [5:0]           cfg_frm_delay,
  input  logic [15:0]          cfg_frm_offset,
  input  logic                 cfg_applied,

  output logic                 frm_seen,

  // positions to the buffer, end of K2
  output logic [LANES-1:0]     wr_pos,
  output logic [LANES-1:0]     wr_skip,
  output logic [LANES-1:0]     wr_pass,
  output logic [LANES-1:0]     wr_seg_start,
  output logic [16*LANES-1:0]  wr_i,
  output logic [16*LANES-1:0]  wr_q,
  output logic [15:0]          wr_n,
  output logic [12:0]          seg_len,
  output logic [6:0]           seg_lp,
  output logic [11:0]          seg_n,

  // block phases, end of K3
  output logic                 blk_valid,
  output logic                 blk_first,
  output logic [15:0]          blk_phase,

  // status
  output logic [1:0]           st_state,
  output logic [15:0]          st_offgrid,
  output logic [15:0]          st_ongrid,
  output logic [23:0]          st_freq,
  output logic [15:0]          st_phase
);

  // positions ahead of the derotator, on the free clock. the third stage
  // holds the phase nco's steps of w for K5, a skipped position taking a
  // step of its own. table_busy covers K6 and K7: without it two lone chips
  // after an idle stretch would meet a stale table value
  logic [LANES-1:0]      position_ahead_1;
  logic [LANES-1:0]      position_ahead_2;
  logic [LANES-1:0]      skip_ahead_1;
  logic [LANES-1:0]      skip_ahead_2;
  logic [2:0]            steps_ahead;
  logic [LANES-1:0][2:0] steps_before_ahead;
  logic [2:0]            steps_total;
  logic [LANES-1:0][2:0] steps_before;
  logic [1:0]            table_busy;

  always_comb begin
    steps_ahead = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      steps_before_ahead[lane] = steps_ahead + 3'(skip_ahead_2[lane]);
      steps_ahead = steps_ahead + 3'(position_ahead_2[lane]) + 3'(skip_ahead_2[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_ahead_1 <= '0;
      position_ahead_2 <= '0;
      skip_ahead_1 <= '0;
      skip_ahead_2 <= '0;
      steps_total <= '0;
      steps_before <= '0;
      table_busy <= '0;
    end else begin
      position_ahead_1 <= sel_pos;
      position_ahead_2 <= position_ahead_1;
      skip_ahead_1 <= sel_skip;
      skip_ahead_2 <= skip_ahead_1;
      steps_total <= steps_ahead;
      steps_before <= steps_before_ahead;
      table_busy <= {table_busy[0], steps_total != '0};
    end
  end

  // transport registers. the lanes sit up to 2 mm away, so K1 and the
  // control logic start from these, and only the position count is decoded
  // on the way in
  logic [LANES-1:0]    position_k1;
  logic [LANES-1:0]    skip_k1;
  logic [2:0]          count_k1;
  logic [2:0]          lane_count;
  logic [16*LANES-1:0] on_i_k1;
  logic [16*LANES-1:0] on_q_k1;

  always_comb begin
    lane_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_count = lane_count + 3'(lane_pos[lane]) + 3'(lane_skip[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_k1 <= '0;
      skip_k1 <= '0;
      count_k1 <= '0;
    end else begin
      position_k1 <= lane_pos;
      skip_k1 <= lane_skip;
      count_k1 <= lane_count;
    end
  end

  // stage registers that also drive the clock enable
  logic [LANES-1:0] position_k2;
  logic [LANES-1:0] skip_k2;
  logic [LANES-1:0] pass_k2;
  logic [LANES-1:0] seg_start_k2;
  logic [LANES-1:0] pilot_k2;
  logic [LANES-1:0] reference_i_negative_k2;
  logic [LANES-1:0] reference_q_negative_k2;
  logic [LANES-1:0] block_start_k2;
  logic             block_done_k2;
  logic             block_first_k2;
  logic [15:0]      index_k2;

  // datapath clock
  logic carrier_busy;
  logic carrier_clk;
  logic frame_busy;
  logic measure;
  logic load_frequency;

  // a lane shows its chip in the cycle of K7, so table_busy[1] also loads
  // the transport registers and the far lane flags stay out of the enable
  assign carrier_busy = (|sel_pos) | (|position_ahead_1) | (|position_ahead_2) | (steps_total != '0)
                      | (|table_busy) | (|position_k1) | (|position_k2) | (|wr_pos) | measure | blk_valid
                      | load_frequency | frame_busy;

  // transport data
  always_ff @(posedge carrier_clk) begin
    on_i_k1 <= lane_on_i;
    on_q_k1 <= lane_on_q;
  end

  tcr_clock_gate u_gate (
    .clk       (clk),
    .en        (carrier_busy),
    .scan_mode (scan_mode),
    .gclk      (carrier_clk)
  );

  // K5 to K7 phase nco and table
  logic signed [23:0]  frequency;
  logic [15*LANES-1:0] cos_value;
  logic [15*LANES-1:0] sin_value;

  tcr_carrier_nco #(
    .LANES (LANES)
  ) u_nco (
    .clk          (carrier_clk),
    .rst_n        (rst_n),
    .steps_total  (steps_total),
    .steps_before (steps_before),
    .frequency    (frequency),
    .cos_value    (cos_value),
    .sin_value    (sin_value)
  );

  // K1 and K2 derotators
  logic [16*LANES-1:0] z_i;
  logic [16*LANES-1:0] z_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_derotator
    tcr_carrier_derotator u_derotator (
      .clk       (carrier_clk),
      .y_i       (on_i_k1[16*lane +: 16]),
      .y_q       (on_q_k1[16*lane +: 16]),
      .cos_value (cos_value[15*lane +: 15]),
      .sin_value (sin_value[15*lane +: 15]),
      .z_i       (z_i[16*lane +: 16]),
      .z_q       (z_q[16*lane +: 16])
    );
  end

  // K1 index of the next position, skipped ones counted with their marks
  logic [15:0] next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else begin
      next_index <= next_index + 16'(count_k1);
    end
  end

  // K1 frame strobe and pilot counter
  logic                decide;
  logic [12:0]         expected;
  logic [12:0]         expected_marked;
  logic [LANES-1:0]    pass;
  logic [LANES-1:0]    seg_start;
  logic [LANES-1:0]    pilot;
  logic [LANES-1:0]    reference_i_negative;
  logic [LANES-1:0]    reference_q_negative;
  logic [LANES-1:0]    block_start;
  logic                block_done;
  logic                block_first;
  logic [6:0]          pilot_len;
  logic [11:0]         pilot_interval;

  tcr_carrier_frame #(
    .LANES (LANES)
  ) u_frame (
    .clk             (clk),
    .gated_clk       (carrier_clk),
    .rst_n           (rst_n),
    .frm_strobe      (frm_strobe),
    .out_q           (out_q),
    .bist_hold       (bist_hold),
    .position_first  (position_k1[0]),
    .position_count  (count_k1),
    .next_index      (next_index),
    .cfg_frm_delay   (cfg_frm_delay),
    .cfg_frm_offset  (cfg_frm_offset),
    .cfg_pl_len      (cfg_pl_len),
    .cfg_pl_interval (cfg_pl_interval),
    .frm_seen        (frm_seen),
    .busy            (frame_busy),
    .decide          (decide),
    .expected        (expected),
    .expected_marked (expected_marked)
  );

  tcr_carrier_pilot #(
    .LANES (LANES)
  ) u_pilot (
    .clk                  (clk),
    .rst_n                (rst_n),
    .position             (position_k1),
    .skip                 (skip_k1),
    .bist_hold            (bist_hold),
    .decide               (decide),
    .expected             (expected),
    .expected_marked      (expected_marked),
    .cfg_pl_len           (cfg_pl_len),
    .cfg_pl_interval      (cfg_pl_interval),
    .cfg_pl_seq           (cfg_pl_seq),
    .pass                 (pass),
    .seg_start            (seg_start),
    .pilot                (pilot),
    .reference_i_negative (reference_i_negative),
    .reference_q_negative (reference_q_negative),
    .block_start          (block_start),
    .block_done           (block_done),
    .block_first          (block_first),
    .pilot_len            (pilot_len),
    .pilot_interval       (pilot_interval),
    .st_state             (st_state),
    .st_offgrid           (st_offgrid),
    .st_ongrid            (st_ongrid)
  );

  // K1 flags
  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_k2 <= '0;
      skip_k2 <= '0;
      pass_k2 <= '0;
      seg_start_k2 <= '0;
      pilot_k2 <= '0;
      block_done_k2 <= 1'b0;
    end else begin
      position_k2 <= position_k1;
      skip_k2 <= skip_k1;
      pass_k2 <= pass;
      seg_start_k2 <= seg_start;
      pilot_k2 <= pilot;
      block_done_k2 <= block_done;
    end
  end

  always_ff @(posedge carrier_clk) begin
    reference_i_negative_k2 <= reference_i_negative;
    reference_q_negative_k2 <= reference_q_negative;
    block_start_k2 <= block_start;
    block_first_k2 <= block_first;
    index_k2 <= next_index + 16'(skip_k1[0]);
  end

  // K2 outputs to the buffer
  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pos <= '0;
      wr_skip <= '0;
      wr_pass <= '0;
      wr_seg_start <= '0;
      seg_len <= '0;
      seg_lp <= '0;
      seg_n <= '0;
    end else begin
      wr_pos <= position_k2;
      wr_skip <= skip_k2;
      wr_pass <= pass_k2;
      wr_seg_start <= seg_start_k2;
      if (|seg_start_k2) begin
        seg_len <= 13'(pilot_len) + 13'(pilot_interval);
        seg_lp <= pilot_len;
        seg_n <= pilot_interval;
      end
    end
  end

  always_ff @(posedge carrier_clk) begin
    wr_i <= z_i;
    wr_q <= z_q;
    wr_n <= index_k2;
  end

  // K2 correlator
  logic        negative_i;
  logic        negative_q;
  logic [21:0] magnitude_i;
  logic [21:0] magnitude_q;
  logic        block_first_k3;

  tcr_carrier_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk                  (carrier_clk),
    .z_i                  (z_i),
    .z_q                  (z_q),
    .pilot                (pilot_k2),
    .reference_i_negative (reference_i_negative_k2),
    .reference_q_negative (reference_q_negative_k2),
    .block_start          (block_start_k2),
    .negative_i           (negative_i),
    .negative_q           (negative_q),
    .magnitude_i          (magnitude_i),
    .magnitude_q          (magnitude_q)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      measure <= 1'b0;
    end else begin
      measure <= block_done_k2;
    end
  end

  always_ff @(posedge carrier_clk) begin
    block_first_k3 <= block_first_k2;
  end

  // K3 phase detector
  logic [15:0] phase;

  tcr_carrier_phase_detector u_detector (
    .negative_i  (negative_i),
    .negative_q  (negative_q),
    .magnitude_i (magnitude_i),
    .magnitude_q (magnitude_q),
    .phase       (phase)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_first <= 1'b0;
      blk_phase <= '0;
    end else begin
      blk_valid <= measure;
      if (measure) begin
        blk_first <= block_first_k3;
        blk_phase <= phase;
      end
    end
  end

  assign st_phase = blk_phase;

  // K4 loop filter
  logic signed [23:0] integral;

  assign load_frequency = cfg_applied && st_state == 2'd0;

  tcr_carrier_loop_filter u_filter (
    .clk           (carrier_clk),
    .rst_n         (rst_n),
    .update        (blk_valid),
    .phase         (blk_phase),
    .load          (load_frequency),
    .cfg_cl_f_init (cfg_cl_f_init),
    .cfg_cl_kp     (cfg_cl_kp),
    .cfg_cl_ki     (cfg_cl_ki),
    .integral      (integral),
    .frequency     (frequency)
  );

  assign st_freq = integral;

endmodule
