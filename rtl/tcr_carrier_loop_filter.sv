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

  // integral, and the frequency word from the new integral. the word is
  // summed for the unsaturated integral and for both of its limits at once,
  // and the integral's own saturation only picks one of the three
  logic signed [24:0] integral_sum;
  logic               integral_high;
  logic               integral_low;
  logic signed [23:0] integral_next;
  logic signed [25:0] frequency_sum;
  logic signed [25:0] frequency_sum_high;
  logic signed [25:0] frequency_sum_low;
  logic signed [25:0] frequency_chosen;
  logic signed [23:0] frequency_next;

  assign integral_sum = 25'(integral) + 25'(integral_step);
  assign integral_high = integral_sum > WordHigh;
  assign integral_low = integral_sum < WordLow;

  always_comb begin
    if (integral_high) begin
      integral_next = WordHigh[23:0];
    end else if (integral_low) begin
      integral_next = WordLow[23:0];
    end else begin
      integral_next = integral_sum[23:0];
    end
  end

  assign frequency_sum = 26'(integral) + 26'(integral_step) + 26'(proportional_step);
  assign frequency_sum_high = 26'(WordHigh) + 26'(proportional_step);
  assign frequency_sum_low = 26'(WordLow) + 26'(proportional_step);

  always_comb begin
    if (integral_high) begin
      frequency_chosen = frequency_sum_high;
    end else if (integral_low) begin
      frequency_chosen = frequency_sum_low;
    end else begin
      frequency_chosen = frequency_sum;
    end
  end

  always_comb begin
    if (frequency_chosen > 26'(WordHigh)) begin
      frequency_next = WordHigh[23:0];
    end else if (frequency_chosen < 26'(WordLow)) begin
      frequency_next = WordLow[23:0];
    end else begin
      frequency_next = frequency_chosen[23:0];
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
