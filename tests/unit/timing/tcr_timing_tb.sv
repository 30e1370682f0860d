module tcr_timing_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 7.843;
  localparam int FIELDS = 23;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_mode = 1'b0;
  logic                 in_valid = 1'b0;
  logic [LANES-1:0]     lane_pos = '0;
  logic [LANES-1:0]     lane_skip = '0;
  logic [LANES-1:0]     lane_first = '0;
  logic [16*LANES-1:0]  lane_on_i = '0;
  logic [16*LANES-1:0]  lane_on_q = '0;
  logic [16*LANES-1:0]  lane_mid_i = '0;
  logic [16*LANES-1:0]  lane_mid_q = '0;
  logic [21:0]          cfg_tl_t_nom = 22'h200000;
  logic [3:0]           cfg_tl_kp = 4'd8;
  logic [4:0]           cfg_tl_ki = 5'd16;
  logic [48*LANES-1:0]  rd_sel;
  logic [LANES-1:0]     sel_pos;
  logic [LANES-1:0]     sel_skip;
  logic [LANES-1:0]     sel_first;
  logic [12*LANES-1:0]  sel_mu_on;
  logic [12*LANES-1:0]  sel_mu_mid;
  logic [21:0]          st_t;
  logic [7:0]           st_lag;
  logic [15:0]          st_slips;
  logic [15:0]          st_overruns;

  tcr_timing #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .in_valid     (in_valid),
    .lane_pos     (lane_pos),
    .lane_skip    (lane_skip),
    .lane_first   (lane_first),
    .lane_on_i    (lane_on_i),
    .lane_on_q    (lane_on_q),
    .lane_mid_i   (lane_mid_i),
    .lane_mid_q   (lane_mid_q),
    .cfg_tl_t_nom (cfg_tl_t_nom),
    .cfg_tl_kp    (cfg_tl_kp),
    .cfg_tl_ki    (cfg_tl_ki),
    .rd_sel       (rd_sel),
    .sel_pos      (sel_pos),
    .sel_skip     (sel_skip),
    .sel_first    (sel_first),
    .sel_mu_on    (sel_mu_on),
    .sel_mu_mid   (sel_mu_mid),
    .st_t         (st_t),
    .st_lag       (st_lag),
    .st_slips     (st_slips),
    .st_overruns  (st_overruns)
  );

  always #(PERIOD / 2) clk = ~clk;

  // vector fields, at the width of two lanes
  int           vector_cycle;
  logic         vector_rst_n;
  logic         vector_valid;
  logic [1:0]   vector_pos;
  logic [1:0]   vector_skip;
  logic [1:0]   vector_first;
  logic [31:0]  vector_on_i;
  logic [31:0]  vector_on_q;
  logic [31:0]  vector_mid_i;
  logic [31:0]  vector_mid_q;
  logic [21:0]  vector_t_nom;
  logic [3:0]   vector_kp;
  logic [4:0]   vector_ki;
  logic [1:0]   expect_pos;
  logic [1:0]   expect_skip;
  logic [1:0]   expect_first;
  logic [95:0]  expect_sel;
  logic [23:0]  expect_mu_on;
  logic [23:0]  expect_mu_mid;
  logic [21:0]  expect_t;
  logic [7:0]   expect_lag;
  logic [15:0]  expect_slips;
  logic [15:0]  expect_overruns;

  string path;
  string text;
  int    file;
  int    total;
  int    line;
  int    fields;
  int    errors = 0;
  int    select_checks = 0;
  int    status_checks = 0;

  task automatic mismatch(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s is %h, expected %h", line, what, seen, wanted);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "timing_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    if ($fscanf(file, "%h\n", total) != 1 || total <= 0) begin
      $display("BENCH FAIL: no cycle count in %s", path);
      $fatal(1);
    end

    @(posedge clk);
    for (line = 0; line < total; line++) begin
      if ($fgets(text, file) == 0) begin
        $display("BENCH FAIL: %s ends after %0d of %0d cycles", path, line, total);
        $fatal(1);
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       vector_cycle, vector_rst_n, vector_valid, vector_pos, vector_skip, vector_first,
                       vector_on_i, vector_on_q, vector_mid_i, vector_mid_q, vector_t_nom, vector_kp, vector_ki,
                       expect_pos, expect_skip, expect_first, expect_sel, expect_mu_on, expect_mu_mid,
                       expect_t, expect_lag, expect_slips, expect_overruns);
      if (fields != FIELDS || vector_cycle != line) begin
        $display("BENCH FAIL: line %0d of %s is not cycle %0d with %0d fields", line + 2, path, line, FIELDS);
        $fatal(1);
      end

      // drive just after the edge
      #1;
      rst_n = vector_rst_n;
      in_valid = vector_valid;
      lane_pos = vector_pos[LANES-1:0];
      lane_skip = vector_skip[LANES-1:0];
      lane_first = vector_first[LANES-1:0];
      lane_on_i = vector_on_i[16*LANES-1:0];
      lane_on_q = vector_on_q[16*LANES-1:0];
      lane_mid_i = vector_mid_i[16*LANES-1:0];
      lane_mid_q = vector_mid_q[16*LANES-1:0];
      cfg_tl_t_nom = vector_t_nom;
      cfg_tl_kp = vector_kp;
      cfg_tl_ki = vector_ki;

      // compare in the low phase
      @(negedge clk);
      if ({sel_pos, sel_skip, sel_first} !== {expect_pos[LANES-1:0], expect_skip[LANES-1:0], expect_first[LANES-1:0]})
        mismatch("sel_pos, sel_skip, sel_first", 64'({sel_pos, sel_skip, sel_first}),
                 64'({expect_pos[LANES-1:0], expect_skip[LANES-1:0], expect_first[LANES-1:0]}));
      for (int lane = 0; lane < LANES; lane++) begin
        if (expect_pos[lane]) begin
          select_checks++;
          if (rd_sel[48*lane +: 48] !== expect_sel[48*lane +: 48])
            mismatch($sformatf("rd_sel of lane %0d", lane), 64'(rd_sel[48*lane +: 48]), 64'(expect_sel[48*lane +: 48]));
          if (sel_mu_on[12*lane +: 12] !== expect_mu_on[12*lane +: 12])
            mismatch($sformatf("sel_mu_on of lane %0d", lane), 64'(sel_mu_on[12*lane +: 12]), 64'(expect_mu_on[12*lane +: 12]));
          if (sel_mu_mid[12*lane +: 12] !== expect_mu_mid[12*lane +: 12])
            mismatch($sformatf("sel_mu_mid of lane %0d", lane), 64'(sel_mu_mid[12*lane +: 12]), 64'(expect_mu_mid[12*lane +: 12]));
        end
      end
      status_checks++;
      if (st_t !== expect_t)
        mismatch("st_t", 64'(st_t), 64'(expect_t));
      if (st_lag !== expect_lag)
        mismatch("st_lag", 64'(st_lag), 64'(expect_lag));
      if (st_slips !== expect_slips)
        mismatch("st_slips", 64'(st_slips), 64'(expect_slips));
      if (st_overruns !== expect_overruns)
        mismatch("st_overruns", 64'(st_overruns), 64'(expect_overruns));
      @(posedge clk);
    end

    if ($fgets(text, file) != 0) begin
      $display("BENCH FAIL: %s holds more than %0d cycles", path, total);
      $fatal(1);
    end
    $fclose(file);

    $display("%0d cycles, %0d select checks, %0d status checks, %0d errors", total, select_checks, status_checks, errors);
    if (errors != 0 || select_checks == 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    wait (total > 0);
    #(PERIOD * (total + 100));
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
