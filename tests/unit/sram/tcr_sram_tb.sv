`timescale 1ns/1ps

module tcr_sram_tb;

  localparam realtime CLK_PERIOD = 7.843ns;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;

  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] din = '0;
  logic [63:0] dout;

  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic        bist_ready;

  int          errors = 0;
  int          seed = 1;
  int          reads_checked = 0;
  int          switches = 0;
  bit          traffic_on = 1'b1;
  bit          checks_on = 1'b0;
  int          address_span = 16;

  // runs of one bist_en level since reset
  logic        level_before = 1'b0;
  int          run_length = 0;
  int          previous_run = 0;
  int          since_reset = 0;
  bit          low_since_reset = 1'b0;
  int          first_access = 0;

  logic [63:0] memory [512];
  bit          written [512];
  bit          read_due = 1'b0;
  logic [63:0] read_expected;
  logic [8:0]  read_address;
  logic [8:0]  directed_address = '1;
  int          directed_reads = 0;

  always #(CLK_PERIOD / 2) clk = !clk;

  tcr_sram dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .men        (men),
    .wen        (wen),
    .ren        (ren),
    .addr       (addr),
    .din        (din),
    .dout       (dout),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_ready (bist_ready)
  );

  function automatic string cycles_text(int count, string level);
    if (count == 1) return $sformatf("1 cycle %s", level);
    return $sformatf("%0d cycles %s", count, level);
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%0t: %s", $realtime, message);
  endfunction

  // requests change just after each edge, on both ports at once
  always @(posedge clk) begin
    #1ns;
    if (traffic_on) begin
      men = $urandom_range(0, 3) != 0;
      wen = $urandom_range(0, 2) == 0;
      ren = $urandom_range(0, 1) == 0;
      addr = 9'($urandom_range(0, address_span - 1));
      din = {$urandom, $urandom};
      bist_men = $urandom_range(0, 3) != 0;
      bist_wen = $urandom_range(0, 2) == 0;
      bist_ren = $urandom_range(0, 1) == 0;
      bist_addr = 9'($urandom_range(0, address_span - 1));
      bist_din = {$urandom, $urandom};
    end
  end

  // access rule around A_BIST_EN on the macro pins
  logic bist_en_pin_before = 1'b0;
  logic enabled_before = 1'b0;
  bit   forced = 1'b0;

  // a reset or scan entry drops A_BIST_EN at once and aborts the access in progress
  always @(negedge rst_n or posedge scan_mode) begin
    forced = 1'b1;
  end

  always @(posedge clk) begin
    logic enabled_now;
    enabled_now = dut.u_macro.A_MEN || dut.u_macro.A_BIST_MEN;
    if (checks_on && !forced) begin
      if ($isunknown({dut.u_macro.A_MEN, dut.u_macro.A_BIST_MEN, dut.u_macro.A_BIST_EN, bist_ready})) begin
        fail("macro enable or bist_ready unknown");
      end
      if (dut.u_macro.A_BIST_EN !== bist_en_pin_before) switches++;
      if (dut.u_macro.A_BIST_EN !== bist_en_pin_before && (enabled_now || enabled_before)) begin
        fail("access in the cycle before or after A_BIST_EN changed");
      end
      if (dut.u_macro.A_DLY !== 1'b1 || dut.u_macro.A_BM !== '1 || dut.u_macro.A_BIST_BM !== '1) begin
        fail("tied pins wrong");
      end
    end
    bist_en_pin_before = dut.u_macro.A_BIST_EN;
    enabled_before = enabled_now;
    forced = !rst_n || scan_mode;
  end

  // quiet pins in reset and scan
  task automatic check_quiet(string why);
    if ({dut.u_macro.A_MEN, dut.u_macro.A_WEN, dut.u_macro.A_REN, dut.u_macro.A_BIST_MEN,
         dut.u_macro.A_BIST_WEN, dut.u_macro.A_BIST_REN, dut.u_macro.A_BIST_EN} !== 7'b0) begin
      fail($sformatf("macro enables not low %s", why));
    end
  endtask

  always @(negedge clk or negedge rst_n or posedge scan_mode) begin
    #1ps;
    if (checks_on && !rst_n) check_quiet("in reset");
    if (checks_on && scan_mode) check_quiet("in scan mode");
  end

  // pins and data at each edge, from the requests and the runs of bist_en
  always @(posedge clk) begin
    bit func_access;
    bit bist_access;
    bit functional_passes;
    string after;

    if (!rst_n || scan_mode) begin
      run_length = 0;
      previous_run = 0;
      since_reset = 0;
      low_since_reset = 1'b1;
    end else begin
      since_reset++;
      if (run_length > 0 && bist_en == level_before) begin
        run_length++;
      end else begin
        previous_run = run_length;
        run_length = 1;
        first_access = 0;
      end
      level_before = bist_en;
      low_since_reset = low_since_reset && !bist_en;
      if (first_access == 0 && (bist_en ? bist_ready : dut.u_macro.A_MEN) === 1'b1) first_access = run_length;
    end

    if (checks_on && rst_n && !scan_mode) begin
      functional_passes = dut.u_macro.A_MEN === men;
      if (previous_run == 0) begin
        after = "reset";
      end else if (bist_en) begin
        after = cycles_text(previous_run, "low");
      end else begin
        after = cycles_text(previous_run, "high");
      end

      // a request passes whole or is dropped
      if (dut.u_macro.A_BIST_MEN !== (bist_ready && bist_men)) fail("A_BIST_MEN does not follow bist_ready");
      if (bist_ready && {dut.u_macro.A_BIST_WEN, dut.u_macro.A_BIST_REN} !== {bist_wen, bist_ren}) fail("bist enables not passed");
      if (dut.u_macro.A_MEN === 1'b1 && !men) fail("A_MEN without a request");
      if (dut.u_macro.A_MEN === 1'b1 && {dut.u_macro.A_WEN, dut.u_macro.A_REN} !== {wen, ren}) fail("functional enables not passed");

      // each port in its own mode only
      if (bist_ready && dut.u_macro.A_BIST_EN !== 1'b1) fail("bist_ready with A_BIST_EN low");
      if (dut.u_macro.A_MEN === 1'b1 && dut.u_macro.A_BIST_EN !== 1'b0) fail("functional access with A_BIST_EN high");

      // first cycles after reset
      if (since_reset == 1) begin
        if ({dut.u_macro.A_MEN, dut.u_macro.A_BIST_MEN, dut.u_macro.A_BIST_EN, bist_ready} !== 4'b0) fail("access or bist mode in the first cycle after reset");
      end else if (low_since_reset && !functional_passes) begin
        fail($sformatf("functional request dropped in cycle %0d after reset", since_reset));
      end

      // from the fourth cycle of a level on, its own port passes every request.
      // bist_en and the bist requests pass the same register in the buffer, so
      // this is also the fourth cycle of the level at the pin.
      if (run_length >= 4 && bist_en && (bist_ready !== 1'b1 || dut.u_macro.A_BIST_EN !== 1'b1)) begin
        fail($sformatf("bist_ready low in cycle %0d with bist_en high, after %s", run_length, after));
      end
      if (run_length >= 4 && !bist_en && (!functional_passes || dut.u_macro.A_BIST_EN !== 1'b0 || bist_ready !== 1'b0)) begin
        fail($sformatf("functional request dropped in cycle %0d with bist_en low, after %s", run_length, after));
      end

      // a switch from a settled mode drops the requests of its first three cycles
      if (run_length < 4 && previous_run >= 4 && bist_en && bist_ready !== 1'b0) begin
        fail($sformatf("bist_ready in cycle %0d with bist_en high", run_length));
      end
      if (run_length < 4 && previous_run >= 4 && !bist_en && dut.u_macro.A_MEN !== 1'b0) begin
        fail($sformatf("functional access in cycle %0d with bist_en low", run_length));
      end
    end

    // the read of the last edge is on dout now
    if (read_due && checks_on) begin
      if (dout !== read_expected) begin
        fail($sformatf("dout %h at address %0d, expected %h", dout, read_address, read_expected));
      end else if (read_address == directed_address) begin
        directed_reads++;
      end
      reads_checked++;
    end
    read_due = 1'b0;

    // accesses that reached the macro
    func_access = rst_n && !scan_mode && dut.u_macro.A_MEN === 1'b1;
    bist_access = rst_n && !scan_mode && dut.u_macro.A_BIST_MEN === 1'b1;
    if (func_access && wen) begin
      memory[addr] = din;
      written[addr] = 1'b1;
      if (ren) begin
        read_due = 1'b1;
        read_expected = din;
        read_address = addr;
      end
    end else if (func_access && ren && written[addr]) begin
      read_due = 1'b1;
      read_expected = memory[addr];
      read_address = addr;
    end
    if (bist_access && bist_wen) begin
      memory[bist_addr] = bist_din;
      written[bist_addr] = 1'b1;
      if (bist_ren) begin
        read_due = 1'b1;
        read_expected = bist_din;
        read_address = bist_addr;
      end
    end else if (bist_access && bist_ren && written[bist_addr]) begin
      read_due = 1'b1;
      read_expected = memory[bist_addr];
      read_address = bist_addr;
    end
  end

  always @(negedge rst_n) begin
    read_due = 1'b0;
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #2ns;
  endtask

  task automatic set_bist(input bit level);
    @(posedge clk);
    #1.5ns;
    bist_en = level;
  endtask

  task automatic pulse_reset(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic request(input bit bist_port, input bit write, input logic [8:0] where, input logic [63:0] value);
    {men, wen, ren, bist_men, bist_wen, bist_ren} = 6'b0;
    if (bist_port) begin
      {bist_men, bist_wen, bist_ren} = {1'b1, write, !write};
      bist_addr = where;
      bist_din = value;
    end else begin
      {men, wen, ren} = {1'b1, write, !write};
      addr = where;
      din = value;
    end
  endtask

  // switch to a level with reads held on its port from the first cycle, a
  // write in the fourth and reads again after it, which must return the write
  task automatic switch_with_write(input bit level, input string label, input logic [8:0] where);
    logic [63:0] value;
    int reads_before;
    value = {$urandom, $urandom};
    reads_before = directed_reads;
    directed_address = where;
    set_bist(level);
    for (int cycle = 1; cycle <= 8; cycle++) begin
      request(level, cycle == 4, where, value);
      @(posedge clk);
      #1ns;
    end
    {men, bist_men} = 2'b00;
    @(posedge clk);
    #1ns;
    $display("%s: first access in cycle %0d", label, first_access);
    if (directed_reads == reads_before) fail($sformatf("%s: write of cycle 4 not read back", label));
    directed_address = '1;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-on reset
    #($urandom_range(1, 20) * 1ns);
    checks_on = 1'b1;
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;

    // functional traffic
    cycles(600);

    // bist entry and exit in mid-traffic
    for (int round = 0; round < 6; round++) begin
      set_bist(1'b1);
      cycles($urandom_range(20, 200));
      set_bist(1'b0);
      cycles($urandom_range(20, 200));
    end

    // requests that change back before the switch has settled
    for (int hold = 1; hold <= 6; hold++) begin
      set_bist(1'b1);
      cycles(hold - 1);
      set_bist(1'b0);
      cycles(10);
    end
    set_bist(1'b1);
    cycles(12);
    for (int gap = 1; gap <= 6; gap++) begin
      set_bist(1'b0);
      cycles(gap - 1);
      set_bist(1'b1);
      cycles(10);
    end
    set_bist(1'b0);
    cycles(12);

    // bist_en toggled in runs of one to five cycles
    for (int run = 0; run < 120; run++) begin
      set_bist(!bist_en);
      cycles($urandom_range(0, 4));
    end
    set_bist(1'b0);
    cycles(12);

    // a write in the fourth cycle after each short run, both ways
    traffic_on = 1'b0;
    @(posedge clk);
    #1ns;
    {men, bist_men} = 2'b00;
    for (int hold = 1; hold <= 6; hold++) begin
      set_bist(1'b1);
      cycles(hold - 1);
      switch_with_write(1'b0, {"bist_en low after ", cycles_text(hold, "high")}, 9'(96 + hold));
      cycles(8);
    end
    set_bist(1'b1);
    cycles(12);
    for (int gap = 1; gap <= 6; gap++) begin
      set_bist(1'b0);
      cycles(gap - 1);
      switch_with_write(1'b1, {"bist_en high after ", cycles_text(gap, "low")}, 9'(64 + gap));
      cycles(8);
    end
    set_bist(1'b0);
    cycles(12);
    traffic_on = 1'b1;

    // a reset in each cycle of a switch, both ways
    for (int level = 0; level < 2; level++) begin
      for (int delay = 0; delay < 6; delay++) begin
        realtime length;
        length = $urandom_range(2, 6) * CLK_PERIOD;
        set_bist(level == 0);
        cycles(12);
        set_bist(level != 0);
        cycles(delay);
        #($urandom_range(0, 6) * 1ns);
        pulse_reset(length);
        cycles(12);
      end
    end

    // scan mode in mid-traffic, left under reset
    set_bist(1'b1);
    cycles(30);
    scan_mode = 1'b1;
    cycles(20);
    rst_n = 1'b0;
    cycles(2);
    scan_mode = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    cycles(50);
    set_bist(1'b0);
    cycles(50);

    // the bist port reads what the functional port wrote
    traffic_on = 1'b0;
    address_span = 4;
    @(posedge clk);
    #1ns;
    {men, wen, ren, bist_men, bist_wen, bist_ren} = 6'b110_000;
    for (int word = 0; word < 4; word++) begin
      addr = 9'(word);
      din = {2{32'hA5A5_0000 | word}};
      @(posedge clk);
      #1ns;
    end
    {men, wen, ren} = 3'b000;
    set_bist(1'b1);
    cycles(4);
    @(posedge clk);
    #1ns;
    {bist_men, bist_wen, bist_ren} = 3'b101;
    for (int word = 0; word < 4; word++) begin
      bist_addr = 9'(word);
      @(posedge clk);
      #1ns;
    end
    {bist_men, bist_ren} = 2'b00;
    cycles(2);
    traffic_on = 1'b1;
    cycles(300);

    checks_on = 1'b0;
    $display("%0d reads checked, %0d mode switches", reads_checked, switches);
    if (reads_checked < 500) fail("too few reads checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
