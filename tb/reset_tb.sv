`timescale 1ns/1ps

module reset_tb;

  localparam int LANES = 2;
  localparam int SRAMS = 8;
  localparam int ENABLES = 7;
  localparam real CLK_PERIOD_NS = 7.843;
  localparam real CLK_HIGH_NS = 3.922;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_START_NS = 3.7;
  localparam real RESET_NS = 80.0;
  localparam real EDGE_OFFSET_NS = 1.0;
  localparam int START_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam int HOLD_CYCLES = 200;

  localparam int START = 0;
  localparam int FIRST_RESET = 1;
  localparam int FIRST_RELEASE = 2;
  localparam int FIRST_RUN = 3;
  localparam int SECOND_RESET = 4;
  localparam int SECOND_RELEASE = 5;
  localparam int SECOND_RUN = 6;
  localparam int STRETCHES = 7;

  // control outputs and the macro enables must be known in every checked
  // cycle, and chp_valid, cfg_ack and the enables low while their reset pin
  // is low. chp_i and chp_q are data, checked only in a slot whose chp_valid
  // is high. cfg_rdata is data, checked only while cfg_ack is high.
  // bist_rdata is data, defined only after a BIST read, and none is made here.
  localparam int CHP_VALID = 0;
  localparam int CHP_PILOT = 1;
  localparam int SCAN_OUT = 2;
  localparam int CFG_ACK = 3;
  localparam int FIRST_ENABLE = 4;
  localparam int CONTROLS = FIRST_ENABLE + SRAMS * ENABLES;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic smp_valid = 1'b1;
  logic [47:0] smp_i = '0;
  logic [47:0] smp_q = '0;
  logic frm_strobe = 1'b0;

  logic [LANES-1:0] chp_valid;
  logic [LANES-1:0] chp_pilot;
  logic [16*LANES-1:0] chp_i;
  logic [16*LANES-1:0] chp_q;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic bist_en = 1'b0;
  logic [2:0] bist_bank = '0;
  logic [8:0] bist_addr = '0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_rdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tcr u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .frm_strobe(frm_strobe),
    .chp_valid (chp_valid),
    .chp_pilot (chp_pilot),
    .chp_i     (chp_i),
    .chp_q     (chp_q),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .bist_en   (bist_en),
    .bist_bank (bist_bank),
    .bist_addr (bist_addr),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // macro enables, read at the macro pins
  logic [ENABLES-1:0] enables [SRAMS];

`define MACRO_ENABLES(path) {path .A_BIST_REN, path .A_BIST_WEN, path .A_BIST_MEN, path .A_BIST_EN, \
                             path .A_REN, path .A_WEN, path .A_MEN}

`ifdef NETLIST
  assign enables[0] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram0.u_macro );
  assign enables[1] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram1.u_macro );
  assign enables[2] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram2.u_macro );
  assign enables[3] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram3.u_macro );
  assign enables[4] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram4.u_macro );
  assign enables[5] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram5.u_macro );
  assign enables[6] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram6.u_macro );
  assign enables[7] = `MACRO_ENABLES(u_dut.\u_buffer.u_sram7.u_macro );
`else
  assign enables[0] = `MACRO_ENABLES(u_dut.u_buffer.u_sram0.u_macro);
  assign enables[1] = `MACRO_ENABLES(u_dut.u_buffer.u_sram1.u_macro);
  assign enables[2] = `MACRO_ENABLES(u_dut.u_buffer.u_sram2.u_macro);
  assign enables[3] = `MACRO_ENABLES(u_dut.u_buffer.u_sram3.u_macro);
  assign enables[4] = `MACRO_ENABLES(u_dut.u_buffer.u_sram4.u_macro);
  assign enables[5] = `MACRO_ENABLES(u_dut.u_buffer.u_sram5.u_macro);
  assign enables[6] = `MACRO_ENABLES(u_dut.u_buffer.u_sram6.u_macro);
  assign enables[7] = `MACRO_ENABLES(u_dut.u_buffer.u_sram7.u_macro);
`endif

`undef MACRO_ENABLES

  // unequal halves keep the period at exactly 7.843 ns on a 1 ps grid
  initial begin
    forever begin
      #(CLK_PERIOD_NS - CLK_HIGH_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(CFG_START_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // bookkeeping
  string stretch_name [STRETCHES] = '{"start", "first reset", "first release", "first run", "second reset",
                                      "second release", "second run"};
  string control_name [CONTROLS];
  string enable_name [ENABLES] = '{"A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN",
                                   "A_BIST_REN"};

  int stretch = START;
  longint unsigned cycle = 0;
  longint unsigned cfg_cycle = 0;
  longint unsigned stretch_start [STRETCHES];
  int core_samples [STRETCHES];
  int cfg_samples [STRETCHES];
  int unknown_samples [STRETCHES];
  int high_samples [STRETCHES];
  int data_unknown [STRETCHES];
  int control_unknown [CONTROLS];
  int control_high [CONTROLS];
  int chips_checked = 0;
  int reads_checked = 0;
  int errors = 0;
  int start_unknown = 0;
  bit core_reset_held = 1'b0;
  bit cfg_reset_held = 1'b0;
  int unsigned seed;

  initial begin
    control_name[CHP_VALID] = "chp_valid";
    control_name[CHP_PILOT] = "chp_pilot";
    control_name[SCAN_OUT] = "scan_out";
    control_name[CFG_ACK] = "cfg_ack";
    for (int sram = 0; sram < SRAMS; sram++)
      for (int pin = 0; pin < ENABLES; pin++)
        control_name[FIRST_ENABLE + sram * ENABLES + pin] =
          $sformatf("u_buffer.u_sram%0d.u_macro %s", sram, enable_name[pin]);
  end

  function automatic string pad(string text);
    string padded = text;
    while (padded.len() < 16)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string stretch_place();
    return $sformatf("%s, clk cycle %0d (%0d into the stretch, %0.1f ns)", stretch_name[stretch], cycle,
                     cycle - stretch_start[stretch], $realtime);
  endfunction

  // one control output: known, and low where a reset holds it
  function automatic void check_control(int index, logic [7:0] value, bit low);
    if (stretch == START) begin
      start_unknown += $isunknown(value);
    end else if ($isunknown(value)) begin
      unknown_samples[stretch]++;
      errors++;
      if (control_unknown[index]++ == 0)
        $error("unknown control output %s = %0b in %s", control_name[index], value, stretch_place());
    end else if (low && value != '0) begin
      high_samples[stretch]++;
      errors++;
      if (control_high[index]++ == 0)
        $error("control output %s = %0b in reset, in %s", control_name[index], value, stretch_place());
    end
  endfunction

  function automatic void check_data(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      data_unknown[stretch]++;
      errors++;
      if (data_unknown[stretch] == 1)
        $error("unknown data output %s = %h while valid, in %s", name, value, stretch_place());
    end
  endfunction

  always @(posedge clk)
    cycle++;

  always @(posedge cfg_clk)
    cfg_cycle++;

  // clk side: check at the falling edge, then drive the next samples
  always @(negedge clk) begin
    core_samples[stretch]++;
    check_control(CHP_VALID, chp_valid, core_reset_held && !rst_n);
    check_control(CHP_PILOT, chp_pilot, 1'b0);
    check_control(SCAN_OUT, scan_out, 1'b0);
    for (int sram = 0; sram < SRAMS; sram++)
      for (int pin = 0; pin < ENABLES; pin++)
        check_control(FIRST_ENABLE + sram * ENABLES + pin, enables[sram][pin], core_reset_held && !rst_n);
    for (int slot = 0; slot < LANES; slot++) begin
      if (stretch != START && chp_valid[slot] === 1'b1) begin
        chips_checked++;
        check_data($sformatf("chp_i[%0d]", slot), chp_i[16*slot +: 16]);
        check_data($sformatf("chp_q[%0d]", slot), chp_q[16*slot +: 16]);
      end
    end
    core_reset_held = !rst_n;
    smp_i = {$urandom(), $urandom()};
    smp_q = {$urandom(), $urandom()};
  end

  // cfg_clk side
  always @(negedge cfg_clk) begin
    cfg_samples[stretch]++;
    check_control(CFG_ACK, cfg_ack, cfg_reset_held && !cfg_rst_n);
    if (stretch != START && cfg_ack === 1'b1) begin
      reads_checked++;
      check_data("cfg_rdata[15:0]", cfg_rdata[15:0]);
      check_data("cfg_rdata[31:16]", cfg_rdata[31:16]);
    end
    cfg_reset_held = !cfg_rst_n;
  end

  task automatic enter(int next);
    stretch = next;
    stretch_start[next] = cycle;
  endtask

  // both pins change together, 1 ns after a clk edge and away from the checks
  task automatic set_resets(logic level);
    @(posedge clk);
    #(EDGE_OFFSET_NS);
    rst_n = level;
    cfg_rst_n = level;
  endtask

  // the core leaves reset at the second clk edge, the port can begin a
  // transfer at the third cfg_clk edge
  task automatic wait_release();
    fork
      repeat (3) @(posedge cfg_clk);
      repeat (2) @(posedge clk);
    join
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("reset simulation, seed %0d, clk %0.3f ns, cfg_clk %0.1f ns", seed, CLK_PERIOD_NS, CFG_PERIOD_NS);

    // registers start unknown, with the resets released
    repeat (START_CYCLES) @(posedge clk);

    // both resets at their minimum length
    set_resets(1'b0);
    enter(FIRST_RESET);
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    enter(FIRST_RELEASE);
    wait_release();
    enter(FIRST_RUN);
    repeat (RUN_CYCLES) @(posedge clk);

    // both resets from a running state
    set_resets(1'b0);
    enter(SECOND_RESET);
    repeat (HOLD_CYCLES) @(posedge clk);
    set_resets(1'b1);
    enter(SECOND_RELEASE);
    wait_release();
    enter(SECOND_RUN);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge cfg_clk);
    @(negedge clk);
    #(EDGE_OFFSET_NS);

    $display("before the first reset %0d of %0d control samples were unknown", start_unknown,
             core_samples[START] * (CONTROLS - 1) + cfg_samples[START]);
    $display("stretch          clk samples  cfg_clk samples  unknown  high in reset  unknown data");
    for (int index = FIRST_RESET; index < STRETCHES; index++)
      $display("%s %11d %16d %8d %14d %13d", pad(stretch_name[index]), core_samples[index], cfg_samples[index],
               unknown_samples[index], high_samples[index], data_unknown[index]);
    for (int index = 0; index < CONTROLS; index++)
      if (control_unknown[index] > 0 || control_high[index] > 0)
        $display("  %s unknown in %0d samples, high in reset in %0d", control_name[index],
                 control_unknown[index], control_high[index]);
    $display("%0d control outputs and macro enables in every sample, %0d chips and %0d reads checked as data",
             CONTROLS, chips_checked, reads_checked);
    $display("%0d clk and %0d cfg_clk cycles in %0.3f ns", cycle, cfg_cycle, $realtime);
    if (errors == 0) begin
      $display("RESET SIM PASS");
      $finish(0);
    end
    $fatal(1, "RESET SIM FAIL, %0d errors", errors);
  end

endmodule
