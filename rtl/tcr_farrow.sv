module tcr_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic [191:0]       rd_data,
  input  logic               sel_pos,
  input  logic               sel_skip,
  input  logic               sel_first,
  input  logic [11:0]        sel_mu_on,
  input  logic [11:0]        sel_mu_mid,

  output logic               out_pos,
  output logic               out_skip,
  output logic               out_first,
  output logic signed [15:0] out_on_i,
  output logic signed [15:0] out_on_q,
  output logic signed [15:0] out_mid_i,
  output logic signed [15:0] out_mid_q
);

  // flags, on the free clock
  logic [4:1] pos_stage;
  logic [4:1] skip_stage;
  logic [4:1] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_stage <= '0;
      skip_stage <= '0;
      first_stage <= '0;
      out_pos <= 1'b0;
      out_skip <= 1'b0;
      out_first <= 1'b0;
    end else begin
      pos_stage <= {pos_stage[3:1], sel_pos};
      skip_stage <= {skip_stage[3:1], sel_skip};
      first_stage <= {first_stage[3:1], sel_first};
      out_pos <= pos_stage[4];
      out_skip <= skip_stage[4];
      out_first <= first_stage[4];
    end
  end

  // pipeline clock
  logic lane_busy;
  logic lane_clk;

  assign lane_busy = sel_pos | (|pos_stage);

  tcr_clock_gate u_gate (
    .clk       (clk),
    .en        (lane_busy),
    .scan_mode (scan_mode),
    .gclk      (lane_clk)
  );

  // T1 tap registers, loaded straight from the window read
  logic [7:0][23:0] tap;

  always_ff @(posedge lane_clk) begin
    tap <= rd_data;
  end

  // mu down to T4, shared by the I and Q interpolators of each point
  logic [4:1][11:0] mu_on_stage;
  logic [4:1][11:0] mu_mid_stage;

  always_ff @(posedge lane_clk) begin
    mu_on_stage <= {mu_on_stage[3:1], sel_mu_on};
    mu_mid_stage <= {mu_mid_stage[3:1], sel_mu_mid};
  end

  // interpolators, each read port split into I and Q
  logic [47:0] on_tap_i;
  logic [47:0] on_tap_q;
  logic [47:0] mid_tap_i;
  logic [47:0] mid_tap_q;

  for (genvar k = 0; k < 4; k++) begin : g_tap
    assign on_tap_i[12*k +: 12] = tap[k][23:12];
    assign on_tap_q[12*k +: 12] = tap[k][11:0];
    assign mid_tap_i[12*k +: 12] = tap[4+k][23:12];
    assign mid_tap_q[12*k +: 12] = tap[4+k][11:0];
  end

  tcr_farrow_cubic u_on_i (
    .clk   (lane_clk),
    .tap   (on_tap_i),
    .mu_h2 (mu_on_stage[2]),
    .mu_h1 (mu_on_stage[3]),
    .mu_z  (mu_on_stage[4]),
    .y     (out_on_i)
  );

  tcr_farrow_cubic u_on_q (
    .clk   (lane_clk),
    .tap   (on_tap_q),
    .mu_h2 (mu_on_stage[2]),
    .mu_h1 (mu_on_stage[3]),
    .mu_z  (mu_on_stage[4]),
    .y     (out_on_q)
  );

  tcr_farrow_cubic u_mid_i (
    .clk   (lane_clk),
    .tap   (mid_tap_i),
    .mu_h2 (mu_mid_stage[2]),
    .mu_h1 (mu_mid_stage[3]),
    .mu_z  (mu_mid_stage[4]),
    .y     (out_mid_i)
  );

  tcr_farrow_cubic u_mid_q (
    .clk   (lane_clk),
    .tap   (mid_tap_q),
    .mu_h2 (mu_mid_stage[2]),
    .mu_h1 (mu_mid_stage[3]),
    .mu_z  (mu_mid_stage[4]),
    .y     (out_mid_q)
  );

endmodule
