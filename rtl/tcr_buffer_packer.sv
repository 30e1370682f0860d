module tcr_buffer_packer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  input  logic                 halt,
  input  logic [LANES-1:0]     wr_pos,
  input  logic [16*LANES-1:0]  wr_i,
  input  logic [16*LANES-1:0]  wr_q,

  // ring address of the lane 0 chip of this cycle
  output logic [13:0]          chip_count,

  output logic                 word_done,
  output logic [10:0]          word_address,
  output logic [127:0]         word_data
);

  // ring address, counted from 0 whenever the ring is emptied
  logic [LANES-1:0] accept;
  logic [1:0]       arriving;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_accept
    assign accept[lane] = wr_pos[lane] && !halt;
  end

  if (LANES == 2) begin : g_two
    assign arriving = accept[1] ? 2'd2 : 2'(accept[0]);
  end else begin : g_one
    assign arriving = 2'(accept[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else if (halt) begin
      chip_count <= '0;
    end else begin
      chip_count <= chip_count + 14'(arriving);
    end
  end

  // assembly word, one gated slot at a time
  logic [3:0][31:0] assembly;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [LANES-1:0] target;
    logic             slot_clk;
    logic [31:0]      slot_word;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_target
      assign target[lane] = accept[lane] && 2'(chip_count[1:0] + 2'(lane)) == 2'(slot);
    end

    tcr_clock_gate u_gate (
      .clk       (clk),
      .en        (|target),
      .scan_mode (scan_mode),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (target[0]) begin
        slot_word <= {wr_i[15:0], wr_q[15:0]};
      end else begin
        slot_word <= {wr_i[16*LANES-1 -: 16], wr_q[16*LANES-1 -: 16]};
      end
    end

    assign assembly[slot] = slot_word;

    // a lane 1 chip in slot 0 already belongs to the next word
    logic in_done_word;

    if (LANES == 2) begin : g_two_lanes
      assign in_done_word = target[1] && slot != 0;
    end else begin : g_one_lane
      assign in_done_word = 1'b0;
    end

    always_comb begin
      if (target[0]) begin
        word_data[32*slot +: 32] = {wr_i[15:0], wr_q[15:0]};
      end else if (in_done_word) begin
        word_data[32*slot +: 32] = {wr_i[16*LANES-1 -: 16], wr_q[16*LANES-1 -: 16]};
      end else begin
        word_data[32*slot +: 32] = assembly[slot];
      end
    end
  end

  // a word is complete when its slot 3 is written; lane 1 can only fill
  // slot 3 of lane 0's word
  logic [LANES-1:0] last_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_last
    assign last_slot[lane] = accept[lane] && 2'(chip_count[1:0] + 2'(lane)) == 2'd3;
  end

  assign word_done = |last_slot;
  assign word_address = chip_count[12:2];

endmodule
