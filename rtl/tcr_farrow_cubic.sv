module tcr_farrow_cubic (
  input  logic               clk,

  input  logic [47:0]        tap,
  input  logic [11:0]        mu_h2,
  input  logic [11:0]        mu_h1,
  input  logic [11:0]        mu_z,

  output logic signed [15:0] y
);

  // taps x_-1, x_0, x_1, x_2
  logic signed [11:0] x_m1;
  logic signed [11:0] x_0;
  logic signed [11:0] x_1;
  logic signed [11:0] x_2;

  assign x_m1 = tap[11:0];
  assign x_0 = tap[23:12];
  assign x_1 = tap[35:24];
  assign x_2 = tap[47:36];

  // T2 coefficients, c2 and c3 share x_0 - x_1
  logic signed [12:0] difference;
  logic signed [12:0] c1_next;
  logic signed [15:0] c2_next;
  logic signed [15:0] c3_next;

  assign difference = 13'(x_0) - 13'(x_1);
  assign c1_next = 13'(x_1) - 13'(x_m1);
  assign c2_next = (16'(x_m1) <<< 1) - 16'(x_0) - (16'(difference) <<< 2) - 16'(x_2);
  assign c3_next = (16'(difference) <<< 1) + 16'(difference) + 16'(x_2) - 16'(x_m1);

  logic signed [12:0] c1_t2;
  logic signed [15:0] c2_t2;
  logic signed [15:0] c3_t2;
  logic signed [11:0] x0_t2;

  always_ff @(posedge clk) begin
    c1_t2 <= c1_next;
    c2_t2 <= c2_next;
    c3_t2 <= c3_next;
    x0_t2 <= x_0;
  end

  // T3 h2 = 16 c2 + ((mu c3) >>> 8)
  // each stage adds its term before the shift, which equals truncating the
  // product first because the term has no bits below the shift
  logic signed [28:0] h2_sum;

  assign h2_sum = 29'($signed({1'b0, mu_h2})) * 29'(c3_t2) + (29'(c2_t2) <<< 12);

  logic signed [20:0] h2_t3;
  logic signed [12:0] c1_t3;
  logic signed [11:0] x0_t3;

  always_ff @(posedge clk) begin
    h2_t3 <= 21'(h2_sum >>> 8);
    c1_t3 <= c1_t2;
    x0_t3 <= x0_t2;
  end

  // T4 h1 = 16 c1 + ((mu h2) >>> 12)
  logic signed [32:0] h1_sum;

  assign h1_sum = 33'($signed({1'b0, mu_h1})) * 33'(h2_t3) + (33'(c1_t3) <<< 16);

  logic signed [20:0] h1_t4;
  logic signed [11:0] x0_t4;

  always_ff @(posedge clk) begin
    h1_t4 <= 21'(h1_sum >>> 12);
    x0_t4 <= x0_t3;
  end

  // T5 z = 32 x_0 + ((mu h1) >>> 12), y = sat_16(rnd(z, 2)), rounding constant included
  logic signed [32:0] z_sum;
  logic signed [19:0] z_rounded;
  logic signed [15:0] y_next;

  assign z_sum = 33'($signed({1'b0, mu_z})) * 33'(h1_t4) + (((33'(x0_t4) <<< 5) + 33'sd2) <<< 12);
  assign z_rounded = 20'(z_sum >>> 14);

  // 12-bit taps keep |y| below 20,500, so the saturation never acts and stays
  // only as the output rule of every unit
  always_comb begin
    if (z_rounded > 20'sd32767)
      y_next = 16'sd32767;
    else if (z_rounded < -20'sd32767)
      y_next = -16'sd32767;
    else
      y_next = z_rounded[15:0];
  end

  always_ff @(posedge clk) begin
    y <= y_next;
  end

endmodule
