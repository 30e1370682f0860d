module tcr_timing_nco #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [21:0]           interval,

  output logic [LANES-1:0]      place_pos,
  output logic [LANES-1:0]      place_skip,
  output logic [LANES-1:0]      place_first,
  output logic [6*LANES-1:0]    place_entry_on,
  output logic [6*LANES-1:0]    place_entry_mid,
  output logic [12*LANES-1:0]   place_mu_on,
  output logic [12*LANES-1:0]   place_mu_mid,

  output logic signed [7:0]     lag,
  output logic [15:0]           slips,
  output logic [15:0]           overruns
);

  localparam int Entries = 48;
  localparam int Behind = 2;
  localparam int Near = 10;
  localparam int Steps = LANES + 2;

  logic [5:0]         base;
  logic [19:0]        fraction;
  logic               skip_mark;
  logic               started;

  logic [20:0]        half;
  logic [22:0]        advance [Steps];
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0]        midpoint [Steps-1];
  // verilator lint_on UNUSEDSIGNAL
  logic [5:0]         base_near [Near];
  logic [7:0]         lag_in_band;
  logic               skip;
  logic [LANES:0]     placed;
  logic [1:0]         steps_taken;
  logic [22:0]        advance_taken;
  logic [2:0]         step_total;

  logic [5:0]         candidate_entry_on [LANES];
  logic [5:0]         candidate_entry_mid [LANES];
  logic [11:0]        candidate_mu_on [LANES];
  logic [11:0]        candidate_mu_mid [LANES];

  // candidate k of a cycle stands at P + (s + k) T, with s = 1 after a skip,
  // so every point comes from the sums f + j T, all taken in parallel. the
  // interval is at most 2.25 samples, so f + 3 T fits 23 bits. a midpoint
  // keeps only the fraction of P - half and its borrow
  assign half = interval[21:1];

  always_comb begin
    for (int step = 0; step < Steps; step++) begin
      advance[step] = 23'(fraction) + 23'(interval) * 23'(step);
    end
    for (int step = 0; step < Steps - 1; step++) begin
      midpoint[step] = {1'b0, advance[step][19:0]} - {1'b0, half[19:0]};
    end
  end

  // entries from base - 2 to base + 7, so the carries only steer multiplexers
  always_comb begin
    for (int index = 0; index < Near; index++) begin
      if (int'(base) + index - Behind >= Entries) begin
        base_near[index] = 6'(int'(base) + index - Behind - Entries);
      end else if (int'(base) + index - Behind < 0) begin
        base_near[index] = 6'(int'(base) + index - Behind + Entries);
      end else begin
        base_near[index] = 6'(int'(base) + index - Behind);
      end
    end
  end

  // lag band after each possible integer advance, ready before the advance is
  always_comb begin
    for (int advanced = 0; advanced < 8; advanced++) begin
      lag_in_band[advanced] = int'(lag) >= 3 + advanced && int'(lag) <= 37 + advanced;
    end
  end

  // slip, at most one a cycle
  assign skip = lag > 8'sd37;
  assign placed[0] = 1'b1;

  // candidates
  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    // verilator lint_off UNUSEDSIGNAL
    logic [22:0] point;
    logic [20:0] point_mid;
    // verilator lint_on UNUSEDSIGNAL
    logic [3:0]  mid_index;

    assign point = skip ? advance[lane + 1] : advance[lane];
    assign point_mid = skip ? midpoint[lane + 1] : midpoint[lane];
    assign placed[lane + 1] = placed[lane] && lag_in_band[point[22:20]];

    // entry of the midpoint, b + a - (half >> 20) - borrow, from base - 2 on
    assign mid_index = 4'(point[22:20]) + 4'(Behind) - 4'(half[20]) - 4'(point_mid[20]);

    assign candidate_entry_on[lane] = base_near[Behind + int'(point[22:20])];
    assign candidate_entry_mid[lane] = base_near[mid_index];
    assign candidate_mu_on[lane] = point[19:8];
    assign candidate_mu_mid[lane] = point_mid[19:8];
  end

  // advance of the cycle: the skip and every chip placed
  always_comb begin
    steps_taken = 2'(skip);
    for (int lane = 0; lane < LANES; lane++) begin
      steps_taken = steps_taken + 2'(placed[lane + 1]);
    end
  end

  always_comb begin
    advance_taken = advance[0];
    for (int step = 1; step < Steps; step++) begin
      if (int'(steps_taken) == step) begin
        advance_taken = advance[step];
      end
    end
  end

  assign step_total = advance_taken[22:20];

  // position state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 6'd3;
      fraction <= '0;
      lag <= -8'sd3;
      skip_mark <= 1'b0;
      started <= 1'b0;
    end else begin
      base <= base_near[Behind + int'(step_total)];
      fraction <= advance_taken[19:0];
      lag <= lag - signed'(8'(step_total)) + (in_valid ? 8'sd4 : 8'sd0);
      skip_mark <= (skip_mark || skip) && !placed[1];
      started <= started || placed[1];
    end
  end

  // status counters, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slips <= '0;
      overruns <= '0;
    end else begin
      if (skip && slips != 16'hFFFF) begin
        slips <= slips + 16'd1;
      end
      if (lag > 8'sd41 && overruns != 16'hFFFF) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

  // placed chips. the skip mark and the first chip after reset only ever
  // fall to lane 0, and either makes the chip's gardner error 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_pos <= '0;
      place_skip <= '0;
      place_first <= '0;
    end else begin
      place_pos <= placed[LANES:1];
      place_skip <= LANES'(placed[1] && (skip_mark || skip));
      place_first <= LANES'(placed[1] && (skip_mark || skip || !started));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_place
    always_ff @(posedge clk) begin
      place_entry_on[6*lane +: 6] <= candidate_entry_on[lane];
      place_entry_mid[6*lane +: 6] <= candidate_entry_mid[lane];
      place_mu_on[12*lane +: 12] <= candidate_mu_on[lane];
      place_mu_mid[12*lane +: 12] <= candidate_mu_mid[lane];
    end
  end

endmodule
