module tcr_timing_filter (
  input  logic                clk,
  input  logic                rst_n,

  input  logic signed [19:0]  error,
  input  logic [21:0]         cfg_tl_t_nom,
  input  logic [3:0]          cfg_tl_kp,
  input  logic [4:0]          cfg_tl_ki,

  output logic [21:0]         interval
);

  localparam logic signed [28:0] IntegralHigh = 29'sd134217727;
  localparam logic signed [28:0] IntegralLow = -29'sd134217727;
  localparam logic signed [24:0] IntervalShortest = 25'sh1C0000;
  localparam logic signed [24:0] IntervalLongest = 25'sh240000;

  logic signed [27:0] integral;
  logic signed [19:0] integral_step;
  logic signed [19:0] proportional_step;
  logic signed [28:0] integral_sum;
  logic               integral_high;
  logic               integral_low;
  logic signed [29:0] control_scaled;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [30:0] interval_scaled;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [24:0] interval_direct;
  logic [21:0]        interval_next;

  assign integral_step = error >>> cfg_tl_ki;
  assign proportional_step = error >>> cfg_tl_kp;

  // integral
  assign integral_sum = 29'(integral) + 29'(integral_step);
  assign integral_high = integral_sum > IntegralHigh;
  assign integral_low = integral_sum < IntegralLow;

  // interval from the control word in one sum beside the integral's own,
  // as TL_T_NOM - floor((integral + step + 64 p) / 64)
  assign control_scaled = 30'(integral) + 30'(integral_step) + 30'(proportional_step) * 64;
  assign interval_scaled = 31'(cfg_tl_t_nom) * 64 + 31'sd63 - 31'(control_scaled);
  assign interval_direct = interval_scaled[30:6];

  // the nominal interval lies within 1.75 to 2.25 samples, so a saturated
  // integral or a control word beyond sat_22 always takes the interval to one
  // of its limits, and the control word needs no saturation of its own
  always_comb begin
    if (integral_high || interval_direct < IntervalShortest) begin
      interval_next = IntervalShortest[21:0];
    end else if (integral_low || interval_direct > IntervalLongest) begin
      interval_next = IntervalLongest[21:0];
    end else begin
      interval_next = interval_direct[21:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      interval <= 22'h200000;
    end else begin
      if (integral_high) begin
        integral <= IntegralHigh[27:0];
      end else if (integral_low) begin
        integral <= IntegralLow[27:0];
      end else begin
        integral <= integral_sum[27:0];
      end
      interval <= interval_next;
    end
  end

endmodule
