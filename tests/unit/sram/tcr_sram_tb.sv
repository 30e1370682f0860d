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

  // model of the wrapper as specified
  bit          model_mode = 1'b0;
  int          model_step = 0;
  bit          model_on = 1'b0;
  logic [63:0] memory [512];
  bit          written [512];
  bit          read_due = 1'b0;
  logic [63:0] read_expected;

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
      if ($isunknown({dut.u_macro.A_MEN, dut.u_macro.A_BIST_MEN, dut.u_macro.A_BIST_EN})) begin
        fail("macro enable unknown");
      end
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

  // expected pins and data at each edge, from the state before it
  always @(posedge clk) begin
    bit allowed;
    bit func_access;
    bit bist_access;
    allowed = model_on && model_step == 0 && !scan_mode && rst_n;

    if (checks_on && rst_n && !scan_mode) begin
      if (dut.u_macro.A_BIST_EN !== model_mode) fail("A_BIST_EN not as specified");
      if (bist_ready !== (allowed && model_mode)) fail("bist_ready not as specified");
      if (dut.u_macro.A_MEN !== (allowed && !model_mode && men)) fail("A_MEN not as specified");
      if (dut.u_macro.A_BIST_MEN !== (allowed && model_mode && bist_men)) fail("A_BIST_MEN not as specified");
      if (allowed && !model_mode && {dut.u_macro.A_WEN, dut.u_macro.A_REN} !== {wen, ren}) fail("functional enables not passed");
      if (allowed && model_mode && {dut.u_macro.A_BIST_WEN, dut.u_macro.A_BIST_REN} !== {bist_wen, bist_ren}) fail("bist enables not passed");
    end

    // the read of the last edge is on dout now
    if (read_due && checks_on) begin
      if (dout !== read_expected) fail($sformatf("dout %h, expected %h", dout, read_expected));
      reads_checked++;
    end
    read_due = 1'b0;

    func_access = allowed && !model_mode && men;
    bist_access = allowed && model_mode && bist_men;
    if (func_access && wen) begin
      memory[addr] = din;
      written[addr] = 1'b1;
      if (ren) begin
        read_due = 1'b1;
        read_expected = din;
      end
    end else if (func_access && ren && written[addr]) begin
      read_due = 1'b1;
      read_expected = memory[addr];
    end
    if (bist_access && bist_wen) begin
      memory[bist_addr] = bist_din;
      written[bist_addr] = 1'b1;
      if (bist_ren) begin
        read_due = 1'b1;
        read_expected = bist_din;
      end
    end else if (bist_access && bist_ren && written[bist_addr]) begin
      read_due = 1'b1;
      read_expected = memory[bist_addr];
    end

    // sequencer as specified, enables low for two edges and A_BIST_EN switched between them
    if (!rst_n) begin
      model_on = 1'b0;
      model_mode = 1'b0;
      model_step = 0;
    end else begin
      model_on = 1'b1;
      if (model_step == 2) begin
        model_mode = !model_mode;
        model_step = 1;
      end else if (model_step == 1) begin
        model_step = 0;
      end else if (bist_en != model_mode) begin
        model_step = 2;
        switches++;
      end
    end
  end

  always @(negedge rst_n) begin
    model_on = 1'b0;
    model_mode = 1'b0;
    model_step = 0;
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
