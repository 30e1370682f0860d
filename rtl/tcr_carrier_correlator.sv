module tcr_carrier_correlator #(
  parameter int LANES = 2
) (
  input  logic                       clk,

  input  logic [16*LANES-1:0]        z_i,
  input  logic [16*LANES-1:0]        z_q,
  input  logic [LANES-1:0]           pilot,
  input  logic [LANES-1:0]           reference_i_negative,
  input  logic [LANES-1:0]           reference_q_negative,
  input  logic [LANES-1:0]           block_start,

  output logic                       negative_i,
  output logic                       negative_q,
  output logic [21:0]                magnitude_i,
  output logic [21:0]                magnitude_q
);

  // at most 64 pilot chips of up to 2 (2^15 - 1) each keep the 24-bit sums
  // below 2^22 in magnitude, so 23 bits hold them exactly and the negated
  // copies keep only the 22 bits that the detector's magnitudes need

  // each chip times a reference of +1 or -1 is the chip, inverted for -1,
  // plus one. the inverted chips and the ones of all lanes go into one sum
  // per accumulator, so no lane needs a carry chain of its own. the
  // reference bits are low for a chip that is not a pilot
  logic signed [15:0] flip_i_by_i [LANES];
  logic signed [15:0] flip_q_by_q [LANES];
  logic signed [15:0] flip_q_by_i [LANES];
  logic signed [15:0] flip_i_by_q [LANES];
  logic signed [15:0] flip_i_by_i_negated [LANES];
  logic signed [15:0] flip_q_by_q_negated [LANES];
  logic signed [15:0] flip_q_by_i_negated [LANES];
  logic signed [15:0] flip_i_by_q_negated [LANES];
  logic [LANES-1:0]   positive_i;
  logic [LANES-1:0]   positive_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] chip_i;
    logic [15:0] chip_q;
    logic [15:0] negative_i;
    logic [15:0] negative_q;
    logic [15:0] flip_i;
    logic [15:0] flip_q;

    assign chip_i = pilot[lane] ? z_i[16*lane +: 16] : '0;
    assign chip_q = pilot[lane] ? z_q[16*lane +: 16] : '0;
    assign negative_i = {16{reference_i_negative[lane]}};
    assign negative_q = {16{reference_q_negative[lane]}};
    assign positive_i[lane] = pilot[lane] && !reference_i_negative[lane];
    assign positive_q[lane] = pilot[lane] && !reference_q_negative[lane];
    assign flip_i = {16{positive_i[lane]}};
    assign flip_q = {16{positive_q[lane]}};

    assign flip_i_by_i[lane] = chip_i ^ negative_i;
    assign flip_q_by_q[lane] = chip_q ^ negative_q;
    assign flip_q_by_i[lane] = chip_q ^ negative_i;
    assign flip_i_by_q[lane] = chip_i ^ flip_q;
    assign flip_i_by_i_negated[lane] = chip_i ^ flip_i;
    assign flip_q_by_q_negated[lane] = chip_q ^ flip_q;
    assign flip_q_by_i_negated[lane] = chip_q ^ flip_i;
    assign flip_i_by_q_negated[lane] = chip_i ^ negative_q;
  end

  // CI += zI pI + zQ pQ, CQ += zQ pI - zI pQ, and the negated sums take the
  // opposite signs
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic [21:0]        sum_i_negated;
  logic [21:0]        sum_q_negated;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    sum_i_negated = '0;
    sum_q_negated = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i = sum_i + 23'(flip_i_by_i[lane]) + 23'(flip_q_by_q[lane])
            + 23'(reference_i_negative[lane]) + 23'(reference_q_negative[lane]);
      sum_q = sum_q + 23'(flip_q_by_i[lane]) + 23'(flip_i_by_q[lane])
            + 23'(reference_i_negative[lane]) + 23'(positive_q[lane]);
      sum_i_negated = sum_i_negated + 22'(flip_i_by_i_negated[lane]) + 22'(flip_q_by_q_negated[lane])
                    + 22'(positive_i[lane]) + 22'(positive_q[lane]);
      sum_q_negated = sum_q_negated + 22'(flip_q_by_i_negated[lane]) + 22'(flip_i_by_q_negated[lane])
                    + 22'(positive_i[lane]) + 22'(reference_q_negative[lane]);
    end
  end

  // a block's first position clears the sums
  logic signed [22:0] corr_i;
  logic signed [22:0] corr_q;
  logic [21:0]        corr_i_negated;
  logic [21:0]        corr_q_negated;
  logic signed [22:0] corr_i_next;
  logic signed [22:0] corr_q_next;
  logic [21:0]        corr_i_negated_next;
  logic [21:0]        corr_q_negated_next;
  logic               clear;

  assign clear = |block_start;
  assign corr_i_next = (clear ? 23'sd0 : corr_i) + sum_i;
  assign corr_q_next = (clear ? 23'sd0 : corr_q) + sum_q;
  assign corr_i_negated_next = (clear ? 22'd0 : corr_i_negated) + sum_i_negated;
  assign corr_q_negated_next = (clear ? 22'd0 : corr_q_negated) + sum_q_negated;

  // the detector's magnitudes are taken here, from the negated sums, so K3
  // starts without a sign selection or an incrementer
  always_ff @(posedge clk) begin
    if (|pilot) begin
      corr_i <= corr_i_next;
      corr_q <= corr_q_next;
      corr_i_negated <= corr_i_negated_next;
      corr_q_negated <= corr_q_negated_next;
      negative_i <= corr_i_next[22];
      negative_q <= corr_q_next[22];
      magnitude_i <= corr_i_next[22] ? corr_i_negated_next : corr_i_next[21:0];
      magnitude_q <= corr_q_next[22] ? corr_q_negated_next : corr_q_next[21:0];
    end
  end

endmodule
