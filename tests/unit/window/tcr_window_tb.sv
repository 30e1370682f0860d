module tcr_window_tb #(
  parameter int LANES = 2
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 7.843;
  localparam int PORTS = 8 * LANES;
  localparam int FIELDS = 9;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_mode = 1'b0;
  logic                 smp_valid = 1'b0;
  logic [47:0]          smp_i = '0;
  logic [47:0]          smp_q = '0;
  logic [48*LANES-1:0]  rd_sel = '0;
  logic                 in_valid;
  logic [192*LANES-1:0] rd_data;

  tcr_window #(
    .LANES (LANES)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .rd_sel    (rd_sel),
    .in_valid  (in_valid),
    .rd_data   (rd_data)
  );

  always #(PERIOD / 2) clk = ~clk;

  // vector fields
  int                   vector_cycle;
  logic                 vector_rst_n;
  logic                 vector_valid;
  logic [47:0]          vector_i;
  logic [47:0]          vector_q;
  logic [48*LANES-1:0]  vector_sel;
  logic [PORTS-1:0]     expect_check;
  logic                 expect_valid;
  logic [192*LANES-1:0] expect_data;

  string path;
  string text;
  int    file;
  int    lanes;
  int    total;
  int    line;
  int    fields;
  int    errors = 0;
  int    read_checks = 0;

  task automatic mismatch(input string what, input int port, input logic [23:0] seen, input logic [23:0] wanted);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s %0d is %h, expected %h", line, what, port, seen, wanted);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      path = "window_vectors.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    if ($fscanf(file, "%h %h\n", lanes, total) != 2 || lanes != LANES || total <= 0) begin
      $display("BENCH FAIL: %s is not for %0d lanes", path, LANES);
      $fatal(1);
    end

    @(posedge clk);
    for (line = 0; line < total; line++) begin
      if ($fgets(text, file) == 0) begin
        $display("BENCH FAIL: %s ends after %0d of %0d cycles", path, line, total);
        $fatal(1);
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h", vector_cycle, vector_rst_n, vector_valid,
                       vector_i, vector_q, vector_sel, expect_check, expect_valid, expect_data);
      if (fields != FIELDS || vector_cycle != line) begin
        $display("BENCH FAIL: line %0d of %s is not cycle %0d with %0d fields", line + 2, path, line, FIELDS);
        $fatal(1);
      end

      // drive just after the edge
      #1;
      rst_n = vector_rst_n;
      smp_valid = vector_valid;
      smp_i = vector_i;
      smp_q = vector_q;
      rd_sel = vector_sel;

      // compare in the low phase
      @(negedge clk);
      if (in_valid !== expect_valid)
        mismatch("in_valid", 0, 24'(in_valid), 24'(expect_valid));
      for (int port = 0; port < PORTS; port++) begin
        if (expect_check[port]) begin
          read_checks++;
          if (rd_data[24*port +: 24] !== expect_data[24*port +: 24])
            mismatch("read port", port, rd_data[24*port +: 24], expect_data[24*port +: 24]);
        end
      end
      @(posedge clk);
    end

    if ($fgets(text, file) != 0) begin
      $display("BENCH FAIL: %s holds more than %0d cycles", path, total);
      $fatal(1);
    end
    $fclose(file);

    $display("%0d cycles, %0d read checks, %0d errors", total, read_checks, errors);
    if (errors != 0 || read_checks == 0) begin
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
