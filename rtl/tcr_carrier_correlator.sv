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

  output logic signed [22:0]         corr_i,
  output logic signed [22:0]         corr_q,
  output logic [21:0]                corr_i_negated,
  output logic [21:0]                corr_q_negated
);

  // at most 64 pilot chips of up to 2 (2^15 - 1) each keep the 24-bit sums
  // below 2^22 in magnitude, so 23 bits hold them exactly and the negated
  // copies keep only the 22 bits that the detector's magnitudes need

  // z times the conjugate reference, per lane
  logic signed [17:0] term_i [LANES];
  logic signed [17:0] term_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [17:0] chip_i;
    logic signed [17:0] chip_q;
    logic signed [17:0] chip_i_by_i;
    logic signed [17:0] chip_q_by_q;
    logic signed [17:0] chip_q_by_i;
    logic signed [17:0] chip_i_by_q;

    assign chip_i = 18'(signed'(z_i[16*lane +: 16]));
    assign chip_q = 18'(signed'(z_q[16*lane +: 16]));
    assign chip_i_by_i = reference_i_negative[lane] ? -chip_i : chip_i;
    assign chip_q_by_q = reference_q_negative[lane] ? -chip_q : chip_q;
    assign chip_q_by_i = reference_i_negative[lane] ? -chip_q : chip_q;
    assign chip_i_by_q = reference_q_negative[lane] ? -chip_i : chip_i;
    assign term_i[lane] = pilot[lane] ? chip_i_by_i + chip_q_by_q : '0;
    assign term_q[lane] = pilot[lane] ? chip_q_by_i - chip_i_by_q : '0;
  end

  // a block's first position clears the sums
  logic signed [22:0] base_i;
  logic signed [22:0] base_q;
  logic [21:0]        base_i_negated;
  logic [21:0]        base_q_negated;
  logic signed [22:0] step_i;
  logic signed [22:0] step_q;

  assign base_i = (|block_start) ? '0 : corr_i;
  assign base_q = (|block_start) ? '0 : corr_q;
  assign base_i_negated = (|block_start) ? '0 : corr_i_negated;
  assign base_q_negated = (|block_start) ? '0 : corr_q_negated;

  always_comb begin
    step_i = '0;
    step_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      step_i = step_i + 23'(term_i[lane]);
      step_q = step_q + 23'(term_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (|pilot) begin
      corr_i <= base_i + step_i;
      corr_q <= base_q + step_q;
      corr_i_negated <= base_i_negated - 22'(step_i);
      corr_q_negated <= base_q_negated - 22'(step_q);
    end
  end

endmodule
