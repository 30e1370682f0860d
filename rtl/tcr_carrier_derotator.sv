module tcr_carrier_derotator (
  input  logic               clk,

  input  logic signed [15:0] y_i,
  input  logic signed [15:0] y_q,
  input  logic signed [14:0] cos_value,
  input  logic signed [14:0] sin_value,

  output logic signed [15:0] z_i,
  output logic signed [15:0] z_q
);

  localparam logic signed [17:0] ChipHigh = 18'sd32767;
  localparam logic signed [17:0] ChipLow = -18'sd32767;
  localparam logic signed [31:0] Round = 32'sd8192;

  // K1 sums of products with the rounding constant, one carry chain each
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= 32'(y_i * cos_value) + 32'(y_q * sin_value) + Round;
    sum_q <= 32'(y_q * cos_value) - 32'(y_i * sin_value) + Round;
  end

  // K2 rounding and saturation
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;

  assign round_i = sum_i[31:14];
  assign round_q = sum_q[31:14];

  always_comb begin
    if (round_i > ChipHigh) begin
      z_i = ChipHigh[15:0];
    end else if (round_i < ChipLow) begin
      z_i = ChipLow[15:0];
    end else begin
      z_i = round_i[15:0];
    end
  end

  always_comb begin
    if (round_q > ChipHigh) begin
      z_q = ChipHigh[15:0];
    end else if (round_q < ChipLow) begin
      z_q = ChipLow[15:0];
    end else begin
      z_q = round_q[15:0];
    end
  end

endmodule
