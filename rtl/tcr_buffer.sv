module tcr_buffer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  // chips from the carrier
  input  logic [LANES-1:0]     wr_pos,
  input  logic [LANES-1:0]     wr_skip,
  input  logic [LANES-1:0]     wr_pass,
  input  logic [LANES-1:0]     wr_seg_start,
  input  logic [16*LANES-1:0]  wr_i,
  input  logic [16*LANES-1:0]  wr_q,
  input  logic [15:0]          wr_n,
  input  logic [12:0]          seg_len,
  input  logic [6:0]           seg_lp,
  input  logic [11:0]          seg_n,
  input  logic                 blk_valid,
  input  logic                 blk_first,
  input  logic [15:0]          blk_phase,

  // sram bist port
  input  logic                 bist_en,
  input  logic [2:0]           bist_bank,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [63:0]          bist_wdata,
  output logic [63:0]          bist_rdata,
  output logic                 bist_hold,

  // output index to the carrier
  output logic [15:0]          out_q,

  // chip port
  output logic [LANES-1:0]     chp_valid,
  output logic [LANES-1:0]     chp_pilot,
  output logic [16*LANES-1:0]  chp_i,
  output logic [16*LANES-1:0]  chp_q
);

  localparam int QueueWords = 3;

  // transport registers. The carrier is about 1 mm away, so all of its
  // outputs are registered here in the same cycle, and the buffer's logic
  // starts from these.
  logic [LANES-1:0]    in_pos;
  logic [LANES-1:0]    in_skip;
  logic [LANES-1:0]    in_pass;
  logic [LANES-1:0]    in_seg_start;
  logic [16*LANES-1:0] in_i;
  logic [16*LANES-1:0] in_q;
  logic [15:0]         in_n;
  logic [12:0]         in_seg_len;
  logic [6:0]          in_seg_lp;
  logic [11:0]         in_seg_n;
  logic                in_blk_valid;
  logic                in_blk_first;
  logic [15:0]         in_blk_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pos <= '0;
      in_blk_valid <= 1'b0;
    end else begin
      in_pos <= wr_pos;
      in_blk_valid <= blk_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_skip <= wr_skip;
    in_pass <= wr_pass;
    in_seg_start <= wr_seg_start;
    in_i <= wr_i;
    in_q <= wr_q;
    in_n <= wr_n;
    in_seg_len <= seg_len;
    in_seg_lp <= seg_lp;
    in_seg_n <= seg_n;
    in_blk_first <= blk_first;
    in_blk_phase <= blk_phase;
  end

  // bist port registers
  logic       bist_request;
  logic [7:0] bist_bank_write;
  logic [7:0] bist_bank_read;
  logic       bist_port_clk;
  logic [8:0] bist_address;
  logic [63:0] bist_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      bist_bank_write <= '0;
      bist_bank_read <= '0;
    end else begin
      bist_request <= bist_en;
      for (int bank = 0; bank < 8; bank++) begin
        bist_bank_write[bank] <= bist_en && bist_wen && bist_bank == 3'(bank);
        bist_bank_read[bank] <= bist_en && bist_ren && bist_bank == 3'(bank);
      end
    end
  end

  tcr_clock_gate u_bist_gate (
    .clk       (clk),
    .en        (bist_en),
    .scan_mode (scan_mode),
    .gclk      (bist_port_clk)
  );

  always_ff @(posedge bist_port_clk) begin
    bist_address <= bist_addr;
    bist_data <= bist_wdata;
  end

  // halt, held three cycles past bist: two so that the wrappers have
  // settled before the first functional access, and one more for the chips
  // in the transport registers, which reached the port while the carrier was
  // still held. The carrier's hold ends a cycle before the halt.
  logic [2:0] bist_leave;
  logic       halt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_leave <= '0;
    end else begin
      bist_leave <= {bist_leave[1:0], bist_request};
    end
  end

  assign halt = bist_request || (|bist_leave);
  assign bist_hold = bist_request || (|bist_leave[1:0]);

  // next position index, kept through bist
  logic [15:0] next_index;
  logic [15:0] next_index_new;
  logic [15:0] arriving;

  if (LANES == 2) begin : g_two_lanes
    assign arriving = in_pos[1] ? 16'd2 + 16'(in_skip[1]) : 16'd1;
  end else begin : g_one_lane
    assign arriving = 16'd1;
  end

  assign next_index_new = in_pos[0] ? in_n + arriving : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
    end else begin
      next_index <= next_index_new;
    end
  end

  // packer
  logic [13:0]  chip_count;
  logic         word_done;
  logic [10:0]  word_address;
  logic [127:0] word_data;

  tcr_buffer_packer #(.LANES(LANES)) u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .halt         (halt),
    .wr_pos       (in_pos),
    .wr_i         (in_i),
    .wr_q         (in_q),
    .chip_count   (chip_count),
    .word_done    (word_done),
    .word_address (word_address),
    .word_data    (word_data)
  );

  // skip marks by ring address
  logic [LANES-1:0] mark_lane;
  logic [1:0]       mark_pop_count;
  logic             mark_first_valid;
  logic [13:0]      mark_first_chip;
  logic             mark_second_valid;
  logic [13:0]      mark_second_chip;

  assign mark_lane = in_pos & in_skip;

  tcr_buffer_marks u_marks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .halt         (halt),
    .push         (|mark_lane),
    .push_chip    (mark_lane[0] ? chip_count : chip_count + 14'd1),
    .pop_count    (mark_pop_count),
    .first_valid  (mark_first_valid),
    .first_chip   (mark_first_chip),
    .second_valid (mark_second_valid),
    .second_chip  (mark_second_chip)
  );

  assert property (@(posedge clk) disable iff (!rst_n) (&mark_lane && LANES == 2) !== 1'b1);

  // ring control
  logic                parity;
  logic                queue_pop;
  logic [3:0]          pair_men;
  logic [3:0]          pair_wen;
  logic [3:0]          pair_ren;
  logic [8:0]          sram_addr;
  logic [127:0]        sram_din;

  tcr_buffer_ring #(.QUEUE_WORDS(QueueWords)) u_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .halt        (halt),
    .word_done   (word_done),
    .word_address (word_address),
    .word_data   (word_data),
    .queue_pop   (queue_pop),
    .parity      (parity),
    .pair_men    (pair_men),
    .pair_wen    (pair_wen),
    .pair_ren    (pair_ren),
    .sram_addr   (sram_addr),
    .sram_din    (sram_din)
  );

  // srams, k = 2 x pair + half
  logic [7:0][63:0] sram_dout;
  logic [7:0]       bist_ready;

  tcr_sram u_sram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[0]),
    .wen        (pair_wen[0]),
    .ren        (pair_ren[0]),
    .addr       (sram_addr),
    .din        (sram_din[63:0]),
    .dout       (sram_dout[0]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[0] || bist_bank_read[0]),
    .bist_wen   (bist_bank_write[0]),
    .bist_ren   (bist_bank_read[0]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[0])
  );

  tcr_sram u_sram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[0]),
    .wen        (pair_wen[0]),
    .ren        (pair_ren[0]),
    .addr       (sram_addr),
    .din        (sram_din[127:64]),
    .dout       (sram_dout[1]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[1] || bist_bank_read[1]),
    .bist_wen   (bist_bank_write[1]),
    .bist_ren   (bist_bank_read[1]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[1])
  );

  tcr_sram u_sram2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[1]),
    .wen        (pair_wen[1]),
    .ren        (pair_ren[1]),
    .addr       (sram_addr),
    .din        (sram_din[63:0]),
    .dout       (sram_dout[2]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[2] || bist_bank_read[2]),
    .bist_wen   (bist_bank_write[2]),
    .bist_ren   (bist_bank_read[2]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[2])
  );

  tcr_sram u_sram3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[1]),
    .wen        (pair_wen[1]),
    .ren        (pair_ren[1]),
    .addr       (sram_addr),
    .din        (sram_din[127:64]),
    .dout       (sram_dout[3]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[3] || bist_bank_read[3]),
    .bist_wen   (bist_bank_write[3]),
    .bist_ren   (bist_bank_read[3]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[3])
  );

  tcr_sram u_sram4 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[2]),
    .wen        (pair_wen[2]),
    .ren        (pair_ren[2]),
    .addr       (sram_addr),
    .din        (sram_din[63:0]),
    .dout       (sram_dout[4]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[4] || bist_bank_read[4]),
    .bist_wen   (bist_bank_write[4]),
    .bist_ren   (bist_bank_read[4]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[4])
  );

  tcr_sram u_sram5 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[2]),
    .wen        (pair_wen[2]),
    .ren        (pair_ren[2]),
    .addr       (sram_addr),
    .din        (sram_din[127:64]),
    .dout       (sram_dout[5]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[5] || bist_bank_read[5]),
    .bist_wen   (bist_bank_write[5]),
    .bist_ren   (bist_bank_read[5]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[5])
  );

  tcr_sram u_sram6 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[3]),
    .wen        (pair_wen[3]),
    .ren        (pair_ren[3]),
    .addr       (sram_addr),
    .din        (sram_din[63:0]),
    .dout       (sram_dout[6]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[6] || bist_bank_read[6]),
    .bist_wen   (bist_bank_write[6]),
    .bist_ren   (bist_bank_read[6]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[6])
  );

  tcr_sram u_sram7 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (pair_men[3]),
    .wen        (pair_wen[3]),
    .ren        (pair_ren[3]),
    .addr       (sram_addr),
    .din        (sram_din[127:64]),
    .dout       (sram_dout[7]),
    .bist_en    (bist_request),
    .bist_men   (bist_bank_write[7] || bist_bank_read[7]),
    .bist_wen   (bist_bank_write[7]),
    .bist_ren   (bist_bank_read[7]),
    .bist_addr  (bist_address),
    .bist_din   (bist_data),
    .bist_ready (bist_ready[7])
  );

  // a bist access is made only once the wrappers have switched, else the
  // wrapper drops it
  assert property (@(posedge clk) disable iff (!rst_n) (|((bist_bank_write | bist_bank_read) & ~bist_ready)) !== 1'b1);

  // read tracking: access, data at the pins, data in the capture register
  logic [7:0] read_access;
  logic [7:0] read_dout;
  logic [7:0] read_held;
  logic       bist_dout;
  logic       bist_held;
  logic       function_dout;
  logic       function_held;

  for (genvar sram = 0; sram < 8; sram++) begin : g_access
    assign read_access[sram] = pair_ren[sram / 2] || bist_bank_read[sram];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_dout <= '0;
      read_held <= '0;
      bist_dout <= 1'b0;
      bist_held <= 1'b0;
      function_dout <= 1'b0;
      function_held <= 1'b0;
    end else begin
      read_dout <= read_access;
      read_held <= read_dout;
      bist_dout <= |bist_bank_read;
      bist_held <= bist_dout;
      function_dout <= |pair_ren;
      function_held <= function_dout;
    end
  end

  // capture registers at the pins, no logic in front
  logic [7:0][63:0] capture_data;

  for (genvar sram = 0; sram < 8; sram++) begin : g_capture
    logic        capture_clk;
    logic [63:0] rd_capture;

    tcr_clock_gate u_gate (
      .clk       (clk),
      .en        (read_dout[sram]),
      .scan_mode (scan_mode),
      .gclk      (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      rd_capture <= sram_dout[sram];
    end

    assign capture_data[sram] = rd_capture;
  end

  // bank multiplexer between pairs, selected by the held read
  logic [127:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int sram = 0; sram < 8; sram++) begin
      if (read_held[sram]) begin
        bank_word[64*(sram % 2) +: 64] = bank_word[64*(sram % 2) +: 64] | capture_data[sram];
      end
    end
  end

  // bist read data, one half of the multiplexed word
  logic bist_read_clk;

  tcr_clock_gate u_bist_read_gate (
    .clk       (clk),
    .en        (bist_held),
    .scan_mode (scan_mode),
    .gclk      (bist_read_clk)
  );

  always_ff @(posedge bist_read_clk) begin
    bist_rdata <= bank_word[63:0] | bank_word[127:64];
  end

  // segments and release
  logic [1:0]       pop_count;
  logic [13:0]      head_start_chip;
  logic [13:0]      head_end_chip;
  logic [15:0]      head_pilot_index;
  logic [13:0]      next_start_chip;
  logic [13:0]      next_end_chip;
  logic             head_valid;
  logic             head_start_odd;
  logic             head_released;
  logic [31:0]      head_ramp;
  logic [31:0]      head_step;
  logic             next_valid;
  logic             next_start_odd;
  logic             next_released;
  logic [31:0]      next_ramp;
  logic [31:0]      next_step;

  tcr_buffer_segments #(.LANES(LANES)) u_segments (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .halt              (halt),
    .wr_pos            (in_pos),
    .wr_skip           (in_skip),
    .wr_pass           (in_pass),
    .wr_seg_start      (in_seg_start),
    .wr_n              (in_n),
    .seg_len           (in_seg_len),
    .seg_lp            (in_seg_lp),
    .seg_n             (in_seg_n),
    .chip_count        (chip_count),
    .blk_valid         (in_blk_valid),
    .blk_first         (in_blk_first),
    .blk_phase         (in_blk_phase),
    .pop_count         (pop_count),
    .head_start_chip   (head_start_chip),
    .head_end_chip     (head_end_chip),
    .head_pilot_index  (head_pilot_index),
    .next_start_chip   (next_start_chip),
    .next_end_chip     (next_end_chip),
    .head_valid        (head_valid),
    .head_start_odd    (head_start_odd),
    .head_released     (head_released),
    .head_ramp         (head_ramp),
    .head_step         (head_step),
    .next_valid        (next_valid),
    .next_start_odd    (next_start_odd),
    .next_released     (next_released),
    .next_ramp         (next_ramp),
    .next_step         (next_step)
  );

  // unpacker
  logic                   group_valid;
  logic [15:0]            group_index;
  logic [15:0]            pending_index;
  logic [LANES-1:0][15:0] slot_i;
  logic [LANES-1:0][15:0] slot_q;
  logic [LANES-1:0]       slot_pass;
  logic [LANES-1:0]       slot_pilot;
  logic [LANES-1:0][9:0]  slot_index;

  tcr_buffer_unpacker #(.LANES(LANES), .QUEUE_WORDS(QueueWords)) u_unpacker (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .halt              (halt),
    .start_index       (next_index_new),
    .queue_write       (function_held),
    .queue_word        (bank_word),
    .queue_pop         (queue_pop),
    .head_start_chip   (head_start_chip),
    .head_end_chip     (head_end_chip),
    .head_pilot_index  (head_pilot_index),
    .next_start_chip   (next_start_chip),
    .next_end_chip     (next_end_chip),
    .head_valid        (head_valid),
    .head_start_odd    (head_start_odd),
    .head_released     (head_released),
    .head_ramp         (head_ramp),
    .head_step         (head_step),
    .next_valid        (next_valid),
    .next_start_odd    (next_start_odd),
    .next_released     (next_released),
    .next_ramp         (next_ramp),
    .next_step         (next_step),
    .pop_count         (pop_count),
    .mark_first_valid  (mark_first_valid),
    .mark_first_chip   (mark_first_chip),
    .mark_second_valid (mark_second_valid),
    .mark_second_chip  (mark_second_chip),
    .mark_pop_count    (mark_pop_count),
    .group_valid       (group_valid),
    .group_index       (group_index),
    .pending_index     (pending_index),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .slot_pass         (slot_pass),
    .slot_pilot        (slot_pilot),
    .slot_index        (slot_index)
  );

  // output rotators
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rotator
    tcr_buffer_rotator u_rotator (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_mode (scan_mode),
      .halt      (halt),
      .in_valid  (group_valid),
      .in_pass   (slot_pass[lane]),
      .in_pilot  (slot_pilot[lane]),
      .in_i      (slot_i[lane]),
      .in_q      (slot_q[lane]),
      .in_index  (slot_index[lane]),
      .chp_valid (chp_valid[lane]),
      .chp_pilot (chp_pilot[lane]),
      .chp_i     (chp_i[16*lane +: 16]),
      .chp_q     (chp_q[16*lane +: 16])
    );
  end

  // Q(c) is the pair shown, else the oldest pair on its way to the port,
  // else the next chip in the queue
  logic [2:1]       stage_group;
  logic [2:1][15:0] stage_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_group <= '0;
      stage_index <= '0;
      out_q <= '0;
    end else if (halt) begin
      stage_group <= '0;
      out_q <= next_index_new;
    end else begin
      stage_group <= {stage_group[1], group_valid};
      stage_index <= {stage_index[1], group_index};
      if (stage_group[2]) begin
        out_q <= stage_index[2];
      end else if (stage_group[1]) begin
        out_q <= stage_index[1];
      end else if (group_valid) begin
        out_q <= group_index;
      end else begin
        out_q <= pending_index;
      end
    end
  end

  // access rule; the buffer's checks fail only on known values, so they
  // hold before the reset has acted
  for (genvar pair = 0; pair < 4; pair++) begin : g_access_rule
    assert property (@(posedge clk) disable iff (!rst_n) (pair_wen[pair] && pair_ren[pair]) !== 1'b1);
    assert property (@(posedge clk) disable iff (!rst_n) (pair_wen[pair] && parity) !== 1'b1);
    assert property (@(posedge clk) disable iff (!rst_n) (pair_ren[pair] && !parity) !== 1'b1);
  end

endmodule
