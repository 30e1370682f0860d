module tcr_carrier_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 7.843;
  localparam int FIELDS = 39;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_mode = 1'b0;
  logic [LANES-1:0]     lane_pos = '0;
  logic [LANES-1:0]     lane_skip = '0;
  logic [16*LANES-1:0]  lane_on_i = '0;
  logic [16*LANES-1:0]  lane_on_q = '0;
  logic [LANES-1:0]     sel_pos = '0;
  logic [LANES-1:0]     sel_skip = '0;
  logic                 frm_strobe = 1'b0;
  logic [15:0]          out_q = '0;
  logic                 bist_hold = 1'b0;
  logic [4:0]           cfg_cl_kp = '0;
  logic [4:0]           cfg_cl_ki = '0;
  logic [23:0]          cfg_cl_f_init = '0;
  logic [6:0]           cfg_pl_len = '0;
  logic [11:0]          cfg_pl_interval = '0;
  logic [127:0]         cfg_pl_seq = '0;
  logic [5:0]           cfg_frm_delay = '0;
  logic [15:0]          cfg_frm_offset = '0;
  logic                 cfg_applied = 1'b0;
  logic                 frm_seen;
  logic [LANES-1:0]     wr_pos;
  logic [LANES-1:0]     wr_skip;
  logic [LANES-1:0]     wr_pass;
  logic [LANES-1:0]     wr_seg_start;
  logic [16*LANES-1:0]  wr_i;
  logic [16*LANES-1:0]  wr_q;
  logic [15:0]          wr_n;
  logic [12:0]          seg_len;
  logic [6:0]           seg_lp;
  logic [11:0]          seg_n;
  logic                 blk_valid;
  logic                 blk_first;
  logic [15:0]          blk_phase;
  logic [1:0]           st_state;
  logic [15:0]          st_offgrid;
  logic [15:0]          st_ongrid;
  logic [23:0]          st_freq;
  logic [15:0]          st_phase;

  tcr_carrier #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .lane_pos        (lane_pos),
    .lane_skip       (lane_skip),
    .lane_on_i       (lane_on_i),
    .lane_on_q       (lane_on_q),
    .sel_pos         (sel_pos),
    .sel_skip        (sel_skip),
    .frm_strobe      (frm_strobe),
    .out_q           (out_q),
    .bist_hold       (bist_hold),
    .cfg_cl_kp       (cfg_cl_kp),
    .cfg_cl_ki       (cfg_cl_ki),
    .cfg_cl_f_init   (cfg_cl_f_init),
    .cfg_pl_len      (cfg_pl_len),
    .cfg_pl_interval (cfg_pl_interval),
    .cfg_pl_seq      (cfg_pl_seq),
    .cfg_frm_delay   (cfg_frm_delay),
    .cfg_frm_offset  (cfg_frm_offset),
    .cfg_applied     (cfg_applied),
    .frm_seen        (frm_seen),
    .wr_pos          (wr_pos),
    .wr_skip         (wr_skip),
    .wr_pass         (wr_pass),
    .wr_seg_start    (wr_seg_start),
    .wr_i            (wr_i),
    .wr_q            (wr_q),
    .wr_n            (wr_n),
    .seg_len         (seg_len),
    .seg_lp          (seg_lp),
    .seg_n           (seg_n),
    .blk_valid       (blk_valid),
    .blk_first       (blk_first),
    .blk_phase       (blk_phase),
    .st_state        (st_state),
    .st_offgrid      (st_offgrid),
    .st_ongrid       (st_ongrid),
    .st_freq         (st_freq),
    .st_phase        (st_phase)
  );

  always #(PERIOD / 2) clk = ~clk;

  // one vector line
  int           vector_cycle;
  logic         vector_rst_n;
  logic [1:0]   vector_sel_pos;
  logic [1:0]   vector_sel_skip;
  logic [1:0]   vector_lane_pos;
  logic [1:0]   vector_lane_skip;
  logic [31:0]  vector_lane_on_i;
  logic [31:0]  vector_lane_on_q;
  logic         vector_frm_strobe;
  logic [15:0]  vector_out_q;
  logic         vector_bist_hold;
  logic [4:0]   vector_cl_kp;
  logic [4:0]   vector_cl_ki;
  logic [23:0]  vector_cl_f_init;
  logic [6:0]   vector_pl_len;
  logic [11:0]  vector_pl_interval;
  logic [127:0] vector_pl_seq;
  logic [5:0]   vector_frm_delay;
  logic [15:0]  vector_frm_offset;
  logic         vector_cfg_applied;
  logic [1:0]   expect_wr_pos;
  logic [1:0]   expect_wr_skip;
  logic [1:0]   expect_wr_pass;
  logic [1:0]   expect_wr_seg_start;
  logic [31:0]  expect_wr_i;
  logic [31:0]  expect_wr_q;
  logic [15:0]  expect_wr_n;
  logic [12:0]  expect_seg_len;
  logic [6:0]   expect_seg_lp;
  logic [11:0]  expect_seg_n;
  logic         expect_blk_valid;
  logic         expect_blk_first;
  logic [15:0]  expect_blk_phase;
  logic         expect_frm_seen;
  logic [1:0]   expect_st_state;
  logic [15:0]  expect_st_offgrid;
  logic [15:0]  expect_st_ongrid;
  logic [23:0]  expect_st_freq;
  logic [15:0]  expect_st_phase;

  string path;
  string text;
  int    file;
  int    total;
  int    line;
  int    fields;
  int    errors = 0;
  int    checks = 0;
  int    chip_checks = 0;
  int    block_checks = 0;

  // edges that the datapath clock gate held back
  int clock_edges = 0;
  int gated_edges = 0;
  int idle_cycles;

  always @(posedge clk) begin
    if (rst_n)
      clock_edges++;
  end

  always @(posedge dut.carrier_clk) begin
    if (rst_n)
      gated_edges++;
  end

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20)
        $display("cycle %0d: %s is %h, expected %h", line, what, seen, wanted);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "build/carrier/vectors/track.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    if ($fscanf(file, "%h\n", total) != 1 || total <= 0) begin
      $display("BENCH FAIL: no cycle count in %s", path);
      $fatal(1);
    end

    // the vectors start in the first cycle after the reset
    repeat (3) @(posedge clk);
    for (line = 0; line < total; line++) begin
      if ($fgets(text, file) == 0) begin
        $display("BENCH FAIL: %s ends after %0d of %0d cycles", path, line, total);
        $fatal(1);
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       vector_cycle, vector_rst_n, vector_sel_pos, vector_sel_skip, vector_lane_pos, vector_lane_skip,
                       vector_lane_on_i,
                       vector_lane_on_q, vector_frm_strobe, vector_out_q, vector_bist_hold, vector_cl_kp,
                       vector_cl_ki, vector_cl_f_init, vector_pl_len, vector_pl_interval, vector_pl_seq,
                       vector_frm_delay, vector_frm_offset, vector_cfg_applied,
                       expect_wr_pos, expect_wr_skip, expect_wr_pass, expect_wr_seg_start, expect_wr_i,
                       expect_wr_q, expect_wr_n, expect_seg_len, expect_seg_lp, expect_seg_n,
                       expect_blk_valid, expect_blk_first, expect_blk_phase, expect_frm_seen,
                       expect_st_state, expect_st_offgrid, expect_st_ongrid, expect_st_freq,
                       expect_st_phase);
      if (fields != FIELDS || vector_cycle != line) begin
        $display("BENCH FAIL: line %0d of %s is not cycle %0d with %0d fields", line + 2, path, line, FIELDS);
        $fatal(1);
      end
      if (LANES == 1 && (vector_lane_pos[1] || vector_sel_pos[1] || vector_lane_skip[1] || vector_sel_skip[1])) begin
        $display("BENCH FAIL: %s has two lanes", path);
        $fatal(1);
      end

      // drive just after the edge
      #1;
      rst_n = vector_rst_n;
      sel_pos = vector_sel_pos[LANES-1:0];
      sel_skip = vector_sel_skip[LANES-1:0];
      lane_pos = vector_lane_pos[LANES-1:0];
      lane_skip = vector_lane_skip[LANES-1:0];
      lane_on_i = vector_lane_on_i[16*LANES-1:0];
      lane_on_q = vector_lane_on_q[16*LANES-1:0];
      frm_strobe = vector_frm_strobe;
      out_q = vector_out_q;
      bist_hold = vector_bist_hold;
      cfg_cl_kp = vector_cl_kp;
      cfg_cl_ki = vector_cl_ki;
      cfg_cl_f_init = vector_cl_f_init;
      cfg_pl_len = vector_pl_len;
      cfg_pl_interval = vector_pl_interval;
      cfg_pl_seq = vector_pl_seq;
      cfg_frm_delay = vector_frm_delay;
      cfg_frm_offset = vector_frm_offset;
      cfg_applied = vector_cfg_applied;

      // compare in the low phase
      @(negedge clk);
      check("wr_pos", 128'(wr_pos), 128'(expect_wr_pos[LANES-1:0]));
      check("wr_skip", 128'(wr_skip), 128'(expect_wr_skip[LANES-1:0]));
      check("wr_pass", 128'(wr_pass), 128'(expect_wr_pass[LANES-1:0]));
      check("wr_seg_start", 128'(wr_seg_start), 128'(expect_wr_seg_start[LANES-1:0]));
      for (int lane = 0; lane < LANES; lane++) begin
        if (expect_wr_pos[lane]) begin
          chip_checks++;
          check($sformatf("wr_i of lane %0d", lane), 128'(wr_i[16*lane +: 16]), 128'(expect_wr_i[16*lane +: 16]));
          check($sformatf("wr_q of lane %0d", lane), 128'(wr_q[16*lane +: 16]), 128'(expect_wr_q[16*lane +: 16]));
        end
      end
      if (expect_wr_pos[0])
        check("wr_n", 128'(wr_n), 128'(expect_wr_n));
      check("seg_len", 128'(seg_len), 128'(expect_seg_len));
      check("seg_lp", 128'(seg_lp), 128'(expect_seg_lp));
      check("seg_n", 128'(seg_n), 128'(expect_seg_n));
      check("blk_valid", 128'(blk_valid), 128'(expect_blk_valid));
      if (expect_blk_valid) begin
        block_checks++;
        check("blk_first", 128'(blk_first), 128'(expect_blk_first));
      end
      check("blk_phase", 128'(blk_phase), 128'(expect_blk_phase));
      check("frm_seen", 128'(frm_seen), 128'(expect_frm_seen));
      check("st_freq", 128'(st_freq), 128'(expect_st_freq));
      check("st_phase", 128'(st_phase), 128'(expect_st_phase));
      check("st_state", 128'(st_state), 128'(expect_st_state));
      check("st_offgrid", 128'(st_offgrid), 128'(expect_st_offgrid));
      check("st_ongrid", 128'(st_ongrid), 128'(expect_st_ongrid));
      @(posedge clk);
    end

    if ($fgets(text, file) != 0) begin
      $display("BENCH FAIL: %s holds more than %0d cycles", path, total);
      $fatal(1);
    end
    $fclose(file);
    idle_cycles = clock_edges - gated_edges;

    $display("%0d cycles, %0d chip checks, %0d blocks, datapath clock off in %0d cycles", total, chip_checks,
             block_checks, idle_cycles);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0 || chip_checks == 0 || block_checks == 0 || idle_cycles == 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 80000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
