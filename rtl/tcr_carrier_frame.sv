module tcr_carrier_frame #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,

  input  logic               frm_strobe,
  input  logic [15:0]        out_q,
  input  logic               bist_hold,
  input  logic [LANES-1:0]   position,
  input  logic [LANES-1:0]   skip,
  input  logic [15:0]        next_index,
  input  logic [5:0]         cfg_frm_delay,
  input  logic [15:0]        cfg_frm_offset,
  input  logic [6:0]         cfg_pl_len,
  input  logic [11:0]        cfg_pl_interval,

  output logic               frm_seen,
  output logic               busy,
  output logic               decide,
  output logic [12:0]        expected,
  output logic [12:0]        expected_marked
);

  localparam int HistoryDepth = 64;
  localparam int GroupSize = 8;
  localparam int Groups = HistoryDepth / GroupSize;

  // cycles since the strobe, 1 to 20 while it is decided, where step 20
  // waits for the first chip because its skip mark changes m
  logic [4:0] step;
  logic       accept;

  assign decide = step == 5'd20 && position[0];
  assign accept = frm_strobe && !bist_hold && (step == 5'd0 || decide);
  assign busy = step != 5'd0;
  assign frm_seen = step == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (accept) begin
      step <= 5'd1;
    end else if (bist_hold || decide) begin
      step <= '0;
    end else if (step != 5'd0 && step != 5'd20) begin
      step <= step + 5'd1;
    end
  end

  // out_q history, one increment of 0 to 6 positions per cycle
  logic [15:0]                  q_last;
  logic [1:0]                   pairs_advanced;
  logic [HistoryDepth-1:0][1:0] history;

  assign pairs_advanced = 2'((out_q - q_last) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_last <= '0;
      history <= '0;
    end else begin
      q_last <= out_q;
      history <= {history[HistoryDepth-2:0], pairs_advanced};
    end
  end

  // step 1: pairs advanced in the last FRM_DELAY cycles, in groups
  logic [Groups-1:0][4:0] group_sum_next;
  logic [Groups-1:0][4:0] group_sum;
  logic [15:0]            q_strobe;

  always_comb begin
    for (int group = 0; group < Groups; group++) begin
      group_sum_next[group] = '0;
      for (int entry = 0; entry < GroupSize; entry++) begin
        if (group * GroupSize + entry < int'(cfg_frm_delay)) begin
          group_sum_next[group] = group_sum_next[group] + 5'(history[group * GroupSize + entry]);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step == 5'd1) begin
      group_sum <= group_sum_next;
      q_strobe <= q_last;
    end
  end

  // step 2: F and the period
  logic [8:0]  pairs_back;
  logic [15:0] frame_start;
  logic [12:0] period;

  always_comb begin
    pairs_back = '0;
    for (int group = 0; group < Groups; group++) begin
      pairs_back = pairs_back + 9'(group_sum[group]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step == 5'd2) begin
      frame_start <= q_strobe - {6'd0, pairs_back, 1'b0} + cfg_frm_offset;
      period <= 13'(cfg_pl_len) + 13'(cfg_pl_interval);
    end
  end

  // positions entering the derotator from step 3 to step 19, skipped ones
  // with the chips that carry their marks
  logic [2:0] position_count;

  always_comb begin
    position_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      position_count = position_count + 3'(position[lane]) + 3'(skip[lane]);
    end
  end

  // step 3: distance from F to the next position
  logic [15:0] distance;
  logic [15:0] distance_now;

  assign distance_now = next_index - frame_start;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd3) begin
      distance <= distance_now;
    end
  end

  // positions are only counted while the division runs
  logic [5:0] entered;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd3) begin
      entered <= 6'(position_count);
    end else if (step >= 5'd4 && step <= 5'd13) begin
      entered <= entered + 6'(position_count);
    end
  end

  // when F lies between the step 3 position and m, the distance wraps
  // around 2^16 and m - F is itself the small expected value
  logic       near_wrap;
  logic [7:0] wrap_sum;
  logic [7:0] wrap_sum_next;

  assign wrap_sum_next = wrap_sum + 8'(position_count);

  always_ff @(posedge gated_clk) begin
    if (step == 5'd3) begin
      near_wrap <= &distance_now[15:7];
      wrap_sum <= 8'(distance_now[6:0]) + 8'(position_count);
    end else if (step >= 5'd4 && step <= 5'd18) begin
      wrap_sum <= wrap_sum_next;
    end
  end


  // steps 4 to 13 divide a bit per cycle and steps 14 to 19 add the
  // positions that entered meanwhile. the period is at least 72, so the top
  // six bits of the distance never reach it and the division starts at bit 9
  logic [12:0] remainder;
  logic [13:0] remainder_shifted;
  logic [3:0]  dividend_bit;
  logic [13:0] remainder_step;
  logic [13:0] remainder_sum;
  logic [12:0] remainder_next;

  assign dividend_bit = 4'(5'd13 - step);
  assign remainder_shifted = {remainder, distance[dividend_bit]};
  assign remainder_step = 14'(position_count) + (step == 5'd14 ? 14'(entered) : 14'd0);
  assign remainder_sum = 14'(remainder) + remainder_step;
  assign remainder_next = remainder_sum >= 14'(period) ? 13'(remainder_sum - 14'(period)) : remainder_sum[12:0];

  always_ff @(posedge gated_clk) begin
    if (step == 5'd3) begin
      remainder <= 13'(distance_now[15:10]);
    end else if (step >= 5'd4 && step <= 5'd13) begin
      if (remainder_shifted >= 14'(period)) begin
        remainder <= 13'(remainder_shifted - 14'(period));
      end else begin
        remainder <= remainder_shifted[12:0];
      end
    end else if (step == 5'd19 && near_wrap && wrap_sum_next[7]) begin
      remainder <= 13'(wrap_sum_next[6:0]);
    end else if (step >= 5'd14 && step <= 5'd19) begin
      remainder <= remainder_next;
    end
  end

  assign expected = remainder;

  // the same one position later, for a first chip that carries a skip mark
  logic [13:0] marked_sum;

  assign marked_sum = remainder_sum + 14'd1;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd19) begin
      if (near_wrap && wrap_sum_next[7]) begin
        expected_marked <= 13'(wrap_sum_next[6:0]) + 13'd1;
      end else if (near_wrap && wrap_sum_next == 8'd127) begin
        expected_marked <= '0;
      end else if (marked_sum >= 14'(period)) begin
        expected_marked <= 13'(marked_sum - 14'(period));
      end else begin
        expected_marked <= marked_sum[12:0];
      end
    end
  end

endmodule
