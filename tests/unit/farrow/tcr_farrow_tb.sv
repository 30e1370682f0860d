module tcr_farrow_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 7.843;
  localparam int FIELDS = 16;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_mode = 1'b0;
  logic [191:0]       rd_data = '0;
  logic               sel_pos = 1'b0;
  logic               sel_skip = 1'b0;
  logic               sel_first = 1'b0;
  logic [11:0]        sel_mu_on = '0;
  logic [11:0]        sel_mu_mid = '0;
  logic               out_pos;
  logic               out_skip;
  logic               out_first;
  logic signed [15:0] out_on_i;
  logic signed [15:0] out_on_q;
  logic signed [15:0] out_mid_i;
  logic signed [15:0] out_mid_q;

  tcr_farrow dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rd_data    (rd_data),
    .sel_pos    (sel_pos),
    .sel_skip   (sel_skip),
    .sel_first  (sel_first),
    .sel_mu_on  (sel_mu_on),
    .sel_mu_mid (sel_mu_mid),
    .out_pos    (out_pos),
    .out_skip   (out_skip),
    .out_first  (out_first),
    .out_on_i   (out_on_i),
    .out_on_q   (out_on_q),
    .out_mid_i  (out_mid_i),
    .out_mid_q  (out_mid_q)
  );

  always #(PERIOD / 2) clk = ~clk;

  // vector fields
  int           vector_cycle;
  logic         vector_rst_n;
  logic         vector_pos;
  logic         vector_skip;
  logic         vector_first;
  logic [11:0]  vector_mu_on;
  logic [11:0]  vector_mu_mid;
  logic [191:0] vector_data;
  logic         expect_pos;
  logic         expect_skip;
  logic         expect_first;
  logic         expect_hold;
  logic [15:0]  expect_on_i;
  logic [15:0]  expect_on_q;
  logic [15:0]  expect_mid_i;
  logic [15:0]  expect_mid_q;
  logic [2:0]   expect_flags;
  logic [63:0]  expect_values;

  logic [63:0]  shown_values;
  logic [63:0]  previous_values;
  logic [2:0]   shown_flags;

  string path;
  string text;
  int    file;
  int    total;
  int    line;
  int    fields;
  int    errors = 0;
  int    value_checks = 0;
  int    hold_checks = 0;

  task automatic mismatch(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s is %h, expected %h", line, what, seen, wanted);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "farrow_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    if ($fscanf(file, "%h\n", total) != 1 || total <= 0) begin
      $display("BENCH FAIL: no cycle count in %s", path);
      $fatal(1);
    end

    previous_values = 'x;
    @(posedge clk);
    for (line = 0; line < total; line++) begin
      if ($fgets(text, file) == 0) begin
        $display("BENCH FAIL: %s ends after %0d of %0d cycles", path, line, total);
        $fatal(1);
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       vector_cycle, vector_rst_n, vector_pos, vector_skip, vector_first, vector_mu_on, vector_mu_mid,
                       vector_data, expect_pos, expect_skip, expect_first, expect_hold,
                       expect_on_i, expect_on_q, expect_mid_i, expect_mid_q);
      if (fields != FIELDS || vector_cycle != line) begin
        $display("BENCH FAIL: line %0d of %s is not cycle %0d with 16 fields", line + 2, path, line);
        $fatal(1);
      end

      // drive just after the edge
      #1;
      rst_n = vector_rst_n;
      sel_pos = vector_pos;
      sel_skip = vector_skip;
      sel_first = vector_first;
      sel_mu_on = vector_mu_on;
      sel_mu_mid = vector_mu_mid;
      rd_data = vector_data;

      // compare in the low phase
      @(negedge clk);
      expect_flags = {expect_pos, expect_skip, expect_first};
      expect_values = {expect_on_i, expect_on_q, expect_mid_i, expect_mid_q};
      shown_flags = {out_pos, out_skip, out_first};
      shown_values = {out_on_i, out_on_q, out_mid_i, out_mid_q};
      if (shown_flags !== expect_flags)
        mismatch("flags pos, skip, first", 64'(shown_flags), 64'(expect_flags));
      if (expect_flags[2]) begin
        value_checks++;
        if (shown_values !== expect_values)
          mismatch("on_i, on_q, mid_i, mid_q", shown_values, expect_values);
      end
      if (expect_hold) begin
        hold_checks++;
        if (shown_values !== previous_values)
          mismatch("held on_i, on_q, mid_i, mid_q", shown_values, previous_values);
      end
      previous_values = shown_values;
      @(posedge clk);
    end

    if ($fgets(text, file) != 0) begin
      $display("BENCH FAIL: %s holds more than %0d cycles", path, total);
      $fatal(1);
    end
    $fclose(file);

    $display("%0d cycles, %0d interpolant checks, %0d hold checks, %0d errors", total, value_checks, hold_checks, errors);
    if (errors != 0 || value_checks == 0 || hold_checks == 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 100000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
