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

  // K1 products
  logic signed [30:0] i_cos;
  logic signed [30:0] q_sin;
  logic signed [30:0] q_cos;
  logic signed [30:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= y_i * cos_value;
    q_sin <= y_q * sin_value;
    q_cos <= y_q * cos_value;
    i_sin <= y_i * sin_value;
  end

  // K2 rounding and saturation
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;

  assign round_i = 18'((32'(i_cos) + 32'(q_sin) + 32'sd8192) >>> 14);
  assign round_q = 18'((32'(q_cos) - 32'(i_sin) + 32'sd8192) >>> 14);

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
