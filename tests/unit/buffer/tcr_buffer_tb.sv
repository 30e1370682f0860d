module tcr_buffer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 2;

  localparam real PERIOD = 7.843;
  localparam int INPUT_FIELDS = 15;
  localparam int EXPECT_FIELDS = 6;
  localparam int BIST_LATENCY = 4;
  localparam int BIST_FIRST_STEP = 4;
  localparam int MUST = 1;
  localparam int NEVER = 0;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b1;
  logic                 scan_mode = 1'b0;
  logic [LANES-1:0]     wr_pos = '0;
  logic [LANES-1:0]     wr_skip = '0;
  logic [LANES-1:0]     wr_pass = '0;
  logic [LANES-1:0]     wr_seg_start = '0;
  logic [16*LANES-1:0]  wr_i = '0;
  logic [16*LANES-1:0]  wr_q = '0;
  logic [15:0]          wr_n = '0;
  logic [12:0]          seg_len = '0;
  logic [6:0]           seg_lp = '0;
  logic [11:0]          seg_n = '0;
  logic                 blk_valid = 1'b0;
  logic                 blk_first = 1'b0;
  logic [15:0]          blk_phase = '0;
  logic                 bist_en = 1'b0;
  logic [2:0]           bist_bank = '0;
  logic [8:0]           bist_addr = '0;
  logic                 bist_wen = 1'b0;
  logic                 bist_ren = 1'b0;
  logic [63:0]          bist_wdata = '0;
  logic [63:0]          bist_rdata;
  logic                 bist_hold;
  logic [15:0]          out_q;
  logic [LANES-1:0]     chp_valid;
  logic [LANES-1:0]     chp_pilot;
  logic [16*LANES-1:0]  chp_i;
  logic [16*LANES-1:0]  chp_q;

  tcr_buffer #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .wr_pos       (wr_pos),
    .wr_skip      (wr_skip),
    .wr_pass      (wr_pass),
    .wr_seg_start (wr_seg_start),
    .wr_i         (wr_i),
    .wr_q         (wr_q),
    .wr_n         (wr_n),
    .seg_len      (seg_len),
    .seg_lp       (seg_lp),
    .seg_n        (seg_n),
    .blk_valid    (blk_valid),
    .blk_first    (blk_first),
    .blk_phase    (blk_phase),
    .bist_en      (bist_en),
    .bist_bank    (bist_bank),
    .bist_addr    (bist_addr),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_wdata   (bist_wdata),
    .bist_rdata   (bist_rdata),
    .bist_hold    (bist_hold),
    .out_q        (out_q),
    .chp_valid    (chp_valid),
    .chp_pilot    (chp_pilot),
    .chp_i        (chp_i),
    .chp_q        (chp_q)
  );

  always #(PERIOD / 2) clk = ~clk;

  // expected chips, in arrival order
  int expect_index[];
  int line_of[int];
  int expect_cycle[];
  int expect_show[];
  int expect_pilot[];
  int expect_i[];
  int expect_q[];
  int latency_limit;

  // bench state
  string test_name;
  string input_path;
  string expect_path;
  string text;
  int    file;
  int    fields;
  int    total;
  int    count;
  int    cycle;
  int    errors;
  int    last_shown;
  int    shown;
  int    latency_max;
  int    first_shown_cycle;
  int    last_shown_cycle;
  int    halted_recently;
  int    queue_known;

  // bist driver
  int          bist_step;
  logic [63:0] bist_memory [8][4];
  logic [63:0] bist_expect [$];
  int          bist_due [$];
  int          bist_reads;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("cycle %0d: %s", cycle, message);
  endtask

  task automatic read_expected(input string path);
    int index;
    int arrival;
    int show;
    int pilot;
    int value_i;
    int value_q;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    if ($fscanf(file, "%h %h\n", count, latency_limit) != 2 || count <= 0) begin
      $display("BENCH FAIL: no header in %s", path);
      $fatal(1);
    end
    expect_index = new[count];
    expect_cycle = new[count];
    expect_show = new[count];
    expect_pilot = new[count];
    expect_i = new[count];
    expect_q = new[count];
    for (int line = 0; line < count; line++) begin
      if ($fgets(text, file) == 0) begin
        $display("BENCH FAIL: %s ends after %0d of %0d positions", path, line, count);
        $fatal(1);
      end
      fields = $sscanf(text, "%h %h %h %h %h %h", index, arrival, show, pilot, value_i, value_q);
      if (fields != EXPECT_FIELDS || (line > 0 && index <= expect_index[line - 1])) begin
        $display("BENCH FAIL: line %0d of %s is not a chip in index order", line + 2, path);
        $fatal(1);
      end
      expect_index[line] = index;
      line_of[index] = line;
      expect_cycle[line] = arrival;
      expect_show[line] = show;
      expect_pilot[line] = pilot;
      expect_i[line] = value_i;
      expect_q[line] = value_q;
    end
    $fclose(file);
  endtask

  // one cycle of bist traffic: writes then reads of four words per sram
  task automatic bist_cycle();
    int operation;
    int sram;
    int word;

    bist_wen = 1'b0;
    bist_ren = 1'b0;
    operation = bist_step - BIST_FIRST_STEP;
    if (operation < 0 || operation >= 64)
      return;
    sram = (operation / 4) % 8;
    word = operation % 4;
    bist_bank = 3'(sram);
    bist_addr = 9'(word * 129 + sram * 7);
    if (operation < 32) begin
      bist_memory[sram][word] = {$urandom, $urandom};
      bist_wdata = bist_memory[sram][word];
      bist_wen = 1'b1;
    end else begin
      bist_ren = 1'b1;
      bist_expect.push_back(bist_memory[sram][word]);
      bist_due.push_back(cycle + BIST_LATENCY);
    end
  endtask

  // chip port, seen in the low phase; both chips of a pair are checked by
  // their arrival order, found from the index of the slot-0 chip
  task automatic check_port();
    int first;
    int number;

    if ($isunknown({chp_valid, chp_pilot, bist_hold, out_q}))
      fail("a control output is unknown");

    // the port register loaded before the halt is shown one cycle more
    if (bist_hold && halted_recently == 8 && chp_valid != '0)
      fail("a chip valid is high while bist runs");
    if (bist_hold) begin
      halted_recently = 8;
      queue_known = 0;
    end else if (halted_recently > 0) begin
      halted_recently--;
    end

    if (bist_due.size() > 0 && bist_due[0] == cycle) begin
      bist_reads++;
      if (bist_rdata !== bist_expect[0])
        fail($sformatf("bist_rdata is %h, expected %h", bist_rdata, bist_expect[0]));
      void'(bist_expect.pop_front());
      void'(bist_due.pop_front());
    end

    if (chp_valid == '0) begin
      // Q names the next chip, or the position after the last chip shown
      // while that chip has not arrived
      if (queue_known && last_shown + 1 < count && halted_recently == 0
          && int'(out_q) != (expect_index[last_shown + 1] & 16'hFFFF)
          && int'(out_q) != ((last_shown < 0 ? 0 : expect_index[last_shown] + 1) & 16'hFFFF))
        fail($sformatf("out_q is %0d with no pair shown after chip %0d", out_q, last_shown));
      return;
    end
    if (chp_valid != '1) begin
      fail($sformatf("chp_valid is %b", chp_valid));
      return;
    end
    if (!line_of.exists(int'(out_q))) begin
      fail($sformatf("out_q %0d names no chip", out_q));
      return;
    end
    first = line_of[int'(out_q)];
    queue_known = 1;

    for (int lane = 0; lane < LANES; lane++) begin
      number = first + lane;
      if (number <= last_shown || number >= count) begin
        fail($sformatf("slot %0d shows chip %0d after chip %0d", lane, number, last_shown));
        continue;
      end
      for (int skipped = last_shown + 1; skipped < number; skipped++) begin
        if (expect_show[skipped] == MUST)
          fail($sformatf("chip %0d (position %0d) is missing", skipped, expect_index[skipped]));
      end
      last_shown = number;
      shown++;
      if (first_shown_cycle < 0)
        first_shown_cycle = cycle;
      last_shown_cycle = cycle;
      if (expect_show[number] == NEVER)
        fail($sformatf("position %0d is shown before its release", expect_index[number]));
      if (chp_pilot[lane] !== expect_pilot[number][0])
        fail($sformatf("position %0d pilot is %b", expect_index[number], chp_pilot[lane]));
      if (chp_i[16*lane +: 16] !== 16'(expect_i[number]) || chp_q[16*lane +: 16] !== 16'(expect_q[number]))
        fail($sformatf("position %0d is %h %h, expected %h %h", expect_index[number], chp_i[16*lane +: 16],
                       chp_q[16*lane +: 16], 16'(expect_i[number]), 16'(expect_q[number])));
      if (cycle - expect_cycle[number] > latency_max)
        latency_max = cycle - expect_cycle[number];
    end
  endtask

  int vector_cycle;
  int vector_pos;
  int vector_skip;
  int vector_pass;
  int vector_start;
  logic [63:0] vector_i;
  logic [63:0] vector_q;
  int vector_n;
  int vector_len;
  int vector_lp;
  int vector_interval;
  int vector_blk_valid;
  int vector_blk_first;
  int vector_blk_phase;
  int vector_bist;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "pass";
    if (!$value$plusargs("vectors=%s", input_path))
      input_path = "build/buffer/vectors";
    expect_path = {input_path, "/", test_name, "_expected.txt"};
    input_path = {input_path, "/", test_name, "_inputs.txt"};
    read_expected(expect_path);

    file = $fopen(input_path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", input_path);
      $fatal(1);
    end
    if ($fscanf(file, "%h\n", total) != 1 || total <= 0) begin
      $display("BENCH FAIL: no cycle count in %s", input_path);
      $fatal(1);
    end

    errors = 0;
    last_shown = -1;
    shown = 0;
    latency_max = 0;
    first_shown_cycle = -1;
    halted_recently = 0;
    queue_known = 1;
    bist_step = 0;
    bist_reads = 0;

    // reset, asserted before the first edge
    #(PERIOD / 8);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (cycle = 0; cycle < total; cycle++) begin
      @(posedge clk);
      if ($fgets(text, file) == 0) begin
        $display("BENCH FAIL: %s ends after %0d of %0d cycles", input_path, cycle, total);
        $fatal(1);
      end
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       vector_cycle, vector_pos, vector_skip, vector_pass, vector_start, vector_i, vector_q,
                       vector_n, vector_len, vector_lp, vector_interval, vector_blk_valid, vector_blk_first,
                       vector_blk_phase, vector_bist);
      if (fields != INPUT_FIELDS || vector_cycle != cycle) begin
        $display("BENCH FAIL: line %0d of %s is not cycle %0d", cycle + 2, input_path, cycle);
        $fatal(1);
      end

      // drive just after the edge
      #1;
      wr_pos = LANES'(vector_pos);
      wr_skip = LANES'(vector_skip);
      wr_pass = LANES'(vector_pass);
      wr_seg_start = LANES'(vector_start);
      wr_i = (16*LANES)'(vector_i);
      wr_q = (16*LANES)'(vector_q);
      wr_n = 16'(vector_n);
      seg_len = 13'(vector_len);
      seg_lp = 7'(vector_lp);
      seg_n = 12'(vector_interval);
      blk_valid = vector_blk_valid[0];
      blk_first = vector_blk_first[0];
      blk_phase = 16'(vector_blk_phase);
      bist_en = vector_bist[0];
      bist_step = bist_en ? bist_step + 1 : 0;
      bist_cycle();

      @(negedge clk);
      check_port();
    end
    $fclose(file);

    for (int number = last_shown + 1; number < count; number++) begin
      if (expect_show[number] == MUST)
        fail($sformatf("position %0d never shown", expect_index[number]));
    end
    if (bist_due.size() != 0)
      fail("bist reads left unanswered");
    if (latency_limit > 0 && latency_max > latency_limit)
      fail($sformatf("latency %0d cycles above the limit of %0d", latency_max, latency_limit));

    $display("%s: %0d cycles, %0d chips shown, %0d bist reads, latency up to %0d cycles, %0d errors",
             test_name, total, shown, bist_reads, latency_max, errors);
    if (shown > 0)
      $display("FIGURE chips_per_cycle %0.4f", real'(shown) / real'(last_shown_cycle - first_shown_cycle + 1));
    if (errors != 0 || shown == 0) begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD * 40000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
