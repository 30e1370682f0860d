module tcr_carrier_loop_filter (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               update,
  input  logic signed [15:0] phase,
  input  logic               load,
  input  logic [23:0]        cfg_cl_f_init,
  input  logic [4:0]         cfg_cl_kp,
  input  logic [4:0]         cfg_cl_ki,

  output logic signed [23:0] integral,
  output logic signed [23:0] frequency
);

  localparam logic signed [24:0] WordHigh = 25'sd8388607;
  localparam logic signed [24:0] WordLow = -25'sd8388607;

  // phase error in frequency units, shifted per gain
  logic signed [23:0] error;
  logic signed [23:0] integral_step;
  logic signed [23:0] proportional_step;

  assign error = {phase, 8'd0};
  assign integral_step = error >>> cfg_cl_ki;
  assign proportional_step = error >>> cfg_cl_kp;

  // integral, then frequency word from the new integral
  logic signed [24:0] integral_sum;
  logic signed [23:0] integral_next;
  logic signed [24:0] frequency_sum;
  logic signed [23:0] frequency_next;

  assign integral_sum = 25'(integral) + 25'(integral_step);

  always_comb begin
    if (integral_sum > WordHigh) begin
      integral_next = WordHigh[23:0];
    end else if (integral_sum < WordLow) begin
      integral_next = WordLow[23:0];
    end else begin
      integral_next = integral_sum[23:0];
    end
  end

  assign frequency_sum = 25'(integral_next) + 25'(proportional_step);

  always_comb begin
    if (frequency_sum > WordHigh) begin
      frequency_next = WordHigh[23:0];
    end else if (frequency_sum < WordLow) begin
      frequency_next = WordLow[23:0];
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      frequency <= '0;
    end else if (load) begin
      integral <= signed'(cfg_cl_f_init);
      frequency <= signed'(cfg_cl_f_init);
    end else if (update) begin
      integral <= integral_next;
      frequency <= frequency_next;
    end
  end

endmodule
