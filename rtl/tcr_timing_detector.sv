module tcr_timing_detector #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        lane_pos,
  input  logic [LANES-1:0]        lane_first,
  input  logic [16*LANES-1:0]     lane_on_i,
  input  logic [16*LANES-1:0]     lane_on_q,
  input  logic [16*LANES-1:0]     lane_mid_i,
  input  logic [16*LANES-1:0]     lane_mid_q,

  output logic signed [19:0]      error
);

  localparam logic signed [21:0] ErrorHigh = 22'sd524287;
  localparam logic signed [21:0] ErrorLow = -22'sd524287;

  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [33:0] error_terms [LANES];
  logic [LANES-1:0]   product_valid;
  logic signed [33:0] error_sum;
  logic signed [21:0] error_scaled;

  // previous on-time chip
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_pos[lane]) begin
        previous_i <= lane_on_i[16*lane +: 16];
        previous_q <= lane_on_q[16*lane +: 16];
      end
    end
  end

  // gardner products
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] earlier_i;
    logic signed [15:0] earlier_q;
    logic signed [23:0] upper_i;
    logic signed [23:0] upper_q;
    logic signed [24:0] lower_i;
    logic signed [24:0] lower_q;
    logic signed [23:0] masked_upper_i;
    logic signed [23:0] masked_upper_q;
    logic signed [24:0] masked_lower_i;
    logic signed [24:0] masked_lower_q;

    // lane 1 takes lane 0's chip of the same cycle as its previous chip
    if (lane == 0) begin : g_held
      assign earlier_i = previous_i;
      assign earlier_q = previous_q;
    end else begin : g_beside
      assign earlier_i = lane_on_i[16*lane-16 +: 16];
      assign earlier_q = lane_on_q[16*lane-16 +: 16];
    end

    tcr_timing_product u_product_i (
      .clk      (clk),
      .chip     (lane_on_i[16*lane +: 16]),
      .earlier  (earlier_i),
      .midpoint (lane_mid_i[16*lane +: 16]),
      .upper    (upper_i),
      .lower    (lower_i)
    );

    tcr_timing_product u_product_q (
      .clk      (clk),
      .chip     (lane_on_q[16*lane +: 16]),
      .earlier  (earlier_q),
      .midpoint (lane_mid_q[16*lane +: 16]),
      .upper    (upper_q),
      .lower    (lower_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_valid[lane] <= 1'b0;
      end else begin
        product_valid[lane] <= lane_pos[lane] && !lane_first[lane];
      end
    end

    // the products are masked rather than the sums chosen, so that all
    // terms enter one adder tree
    assign masked_upper_i = upper_i & {24{product_valid[lane]}};
    assign masked_upper_q = upper_q & {24{product_valid[lane]}};
    assign masked_lower_i = lower_i & {25{product_valid[lane]}};
    assign masked_lower_q = lower_q & {25{product_valid[lane]}};
    assign error_terms[lane] = 34'(masked_upper_i) * 256 + 34'(masked_lower_i) + 34'(masked_upper_q) * 256 + 34'(masked_lower_q);
  end

  // error sum and scaling
  always_comb begin
    error_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      error_sum = error_sum + error_terms[lane];
    end
  end

  assign error_scaled = error_sum[33:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (error_scaled > ErrorHigh) begin
      error <= ErrorHigh[19:0];
    end else if (error_scaled < ErrorLow) begin
      error <= ErrorLow[19:0];
    end else begin
      error <= error_scaled[19:0];
    end
  end

endmodule
