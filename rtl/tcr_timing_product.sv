module tcr_timing_product (
  input  logic                clk,

  input  logic signed [15:0]  chip,
  input  logic signed [15:0]  earlier,
  input  logic signed [15:0]  midpoint,

  output logic signed [23:0]  upper,
  output logic signed [24:0]  lower
);

  logic signed [7:0] midpoint_upper;
  logic signed [8:0] midpoint_lower;

  assign midpoint_upper = midpoint[15:8];
  assign midpoint_lower = signed'({1'b0, midpoint[7:0]});

  // (chip - earlier) * midpoint is kept as two halves, split at bit 8 of the
  // midpoint, which the error sum joins in T7. the difference is taken inside
  // the partial products, so no adder stands in front of either multiplier
  always_ff @(posedge clk) begin
    upper <= chip * midpoint_upper - earlier * midpoint_upper;
    lower <= chip * midpoint_lower - earlier * midpoint_lower;
  end

endmodule
