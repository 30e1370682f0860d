module tcr_carrier_frame #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst_n,

  input  logic               frm_strobe,
  input  logic [15:0]        out_q,
  input  logic               bist_hold,
  input  logic               position_first,
  input  logic [2:0]         position_count,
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

  assign decide = step == 5'd20 && position_first;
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

  // steps 16 to 19 are decoded a cycle early, since no strobe is accepted
  // while they run and only BIST can stop them
  logic fold_first;
  logic folding;
  logic fold_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_first <= 1'b0;
      folding <= 1'b0;
      fold_last <= 1'b0;
    end else begin
      fold_first <= !bist_hold && step == 5'd15;
      folding <= !bist_hold && step >= 5'd15 && step <= 5'd17;
      fold_last <= !bist_hold && step == 5'd18;
    end
  end

  // out_q history, one increment of 0 to 6 positions per cycle
  logic [15:0]                  q_last;
  logic [2:0]                   advanced;
  logic [HistoryDepth-1:0][2:0] history;

  // the increment is kept whole, since a skipped position makes it odd
  assign advanced = 3'(out_q - q_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_last <= '0;
      history <= '0;
    end else begin
      q_last <= out_q;
      history <= {history[HistoryDepth-2:0], advanced};
    end
  end

  // step 1: positions advanced in the last FRM_DELAY cycles, in groups
  logic [Groups-1:0][5:0] group_sum_next;
  logic [Groups-1:0][5:0] group_sum;
  logic [15:0]            q_strobe;

  always_comb begin
    for (int group = 0; group < Groups; group++) begin
      group_sum_next[group] = '0;
      for (int entry = 0; entry < GroupSize; entry++) begin
        if (group * GroupSize + entry < int'(cfg_frm_delay)) begin
          group_sum_next[group] = group_sum_next[group] + 6'(history[group * GroupSize + entry]);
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

  // step 2: the positions in total, Q plus FRM_OFFSET, and the period
  logic [8:0]  positions_total;
  logic [8:0]  positions_back;
  logic [15:0] offset_start;
  logic [12:0] period;

  always_comb begin
    positions_total = '0;
    for (int group = 0; group < Groups; group++) begin
      positions_total = positions_total + 9'(group_sum[group]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step == 5'd2) begin
      positions_back <= positions_total;
      offset_start <= q_strobe + cfg_frm_offset;
      period <= 13'(cfg_pl_len) + 13'(cfg_pl_interval);
    end
  end

  // step 3: F
  logic [15:0] frame_start;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd3) begin
      frame_start <= offset_start - {7'd0, positions_back};
    end
  end

  // step 4: distance from F to the next position
  logic [15:0] distance;
  logic [15:0] distance_now;

  assign distance_now = next_index - frame_start;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd4) begin
      distance <= distance_now;
    end
  end

  // positions entering the derotator from step 4 to step 15, skipped ones
  // with the chips that carry their marks
  logic [5:0] entered;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd4) begin
      entered <= 6'(position_count);
    end else if (step >= 5'd5 && step <= 5'd15) begin
      entered <= entered + 6'(position_count);
    end
  end

  // when F lies between the step 4 position and m, the distance wraps
  // around 2^16 and m - F is itself the small expected value
  logic       near_wrap;
  logic [7:0] wrap_sum;
  logic [7:0] wrap_sum_next;
  logic       wrap_taken;

  assign wrap_sum_next = wrap_sum + 8'(position_count);
  assign wrap_taken = near_wrap && wrap_sum_next[7];

  always_ff @(posedge gated_clk) begin
    if (step == 5'd4) begin
      near_wrap <= &distance_now[15:7];
      wrap_sum <= 8'(distance_now[6:0]) + 8'(position_count);
    end else if (step >= 5'd5 && step <= 5'd18) begin
      wrap_sum <= wrap_sum_next;
    end
  end

  // steps 5 to 14 divide a bit per cycle. the period is at least 72, so the
  // top six bits of the distance never reach it and the division starts at bit 9
  logic [12:0] remainder;
  logic [12:0] room;
  logic [13:0] remainder_shifted;
  logic [3:0]  dividend_bit;

  assign dividend_bit = 4'(5'd14 - step);
  assign remainder_shifted = {remainder, distance[dividend_bit]};

  // room is P - 1 - remainder from step 15 on. each of steps 16 to 19 adds
  // the positions that entered meanwhile modulo P, and room tells whether
  // the sum wraps without a comparison against the period
  logic [5:0]  addend;
  logic        addend_wraps;
  logic [5:0]  wrapped_sum;

  assign addend = fold_first ? entered + 6'(position_count) : 6'(position_count);
  assign addend_wraps = room < 13'(addend);
  assign wrapped_sum = addend - 6'(room) - 6'd1;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd4) begin
      remainder <= 13'(distance_now[15:10]);
    end else if (step >= 5'd5 && step <= 5'd14) begin
      if (remainder_shifted >= 14'(period)) begin
        remainder <= 13'(remainder_shifted - 14'(period));
      end else begin
        remainder <= remainder_shifted[12:0];
      end
    end else if (folding) begin
      remainder <= addend_wraps ? 13'(wrapped_sum) : remainder + 13'(addend);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step == 5'd15) begin
      room <= period - 13'd1 - remainder;
    end else if (folding) begin
      room <= addend_wraps ? room + period - 13'(addend) : room - 13'(addend);
    end
  end

  // step 19: the last positions before m, and the same one position later
  // for a first chip that carries a skip mark
  logic [5:0]  marked_addend;
  logic        marked_wraps;
  logic [5:0]  marked_wrapped_sum;
  logic [7:0]  wrap_marked;

  assign marked_addend = addend + 6'd1;
  assign marked_wraps = room < 13'(marked_addend);
  assign marked_wrapped_sum = addend - 6'(room);
  assign wrap_marked = wrap_sum_next + 8'd1;

  always_ff @(posedge gated_clk) begin
    if (fold_last) begin
      if (wrap_taken) begin
        expected <= 13'(wrap_sum_next[6:0]);
      end else if (addend_wraps) begin
        expected <= 13'(wrapped_sum);
      end else begin
        expected <= remainder + 13'(addend);
      end

      if (wrap_taken) begin
        expected_marked <= 13'(wrap_marked[6:0]);
      end else if (near_wrap && wrap_marked == 8'd128) begin
        expected_marked <= '0;
      end else if (marked_wraps) begin
        expected_marked <= 13'(marked_wrapped_sum);
      end else begin
        expected_marked <= remainder + 13'(marked_addend);
      end
    end
  end

endmodule
