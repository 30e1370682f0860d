module tcr_carrier_nco #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [2:0]            steps_total,
  input  logic [LANES-1:0][2:0] steps_before,
  input  logic [23:0]           frequency,

  output logic [15*LANES-1:0]   cos_value,
  output logic [15*LANES-1:0]   sin_value
);

  // K5 phase of the next position
  logic [23:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + frequency * 24'(steps_total);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [23:0] lane_phase;
    logic [9:0]  table_index;

    assign lane_phase = phase + frequency * 24'(steps_before[lane]);

    always_ff @(posedge clk) begin
      table_index <= 10'((lane_phase + 24'h002000) >> 14);
    end

    // K6 table
    logic signed [14:0] table_cos;
    logic signed [14:0] table_sin;
    logic signed [14:0] table_cos_k6;
    logic signed [14:0] table_sin_k6;

    tcr_sincos_rom u_table (
      .index     (table_index),
      .cos_value (table_cos),
      .sin_value (table_sin)
    );

    always_ff @(posedge clk) begin
      table_cos_k6 <= table_cos;
      table_sin_k6 <= table_sin;
    end

    // K7 copy at the derotator
    always_ff @(posedge clk) begin
      cos_value[15*lane +: 15] <= table_cos_k6;
      sin_value[15*lane +: 15] <= table_sin_k6;
    end
  end

endmodule
