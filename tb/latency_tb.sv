`timescale 1ns/1ps

module latency_tb;

  localparam int LANES = 2;
  localparam int TIMING_LOOP_LIMIT = 10;
  localparam int CARRIER_LOOP_LIMIT = 7;

  tcr_tb bench ();

  // changed samples: bench cycle, slot, value, and the modelled start and end cycles
  logic [127:0] changes [2];

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    $readmemh({cases, "/latency.chg.hex"}, changes);
  end

  longint unsigned cycle = 0;

  always @(posedge bench.clk)
    cycle <= cycle + 1;

  function automatic logic [47:0] patch(logic [47:0] bus, logic [127:0] change, bit rail_q);
    logic [47:0] result;
    result = bus;
    result[12 * int'(change[95:88]) +: 12] = rail_q ? change[75:64] : change[87:76];
    return result;
  endfunction

  logic [47:0] timing_i;
  logic [47:0] timing_q;
  logic [47:0] carrier_i;
  logic [47:0] carrier_q;

  assign timing_i = cycle == longint'(changes[0][127:96]) ? patch(bench.smp_i, changes[0], 1'b0) : bench.smp_i;
  assign timing_q = cycle == longint'(changes[0][127:96]) ? patch(bench.smp_q, changes[0], 1'b1) : bench.smp_q;
  assign carrier_i = cycle == longint'(changes[1][127:96]) ? patch(bench.smp_i, changes[1], 1'b0) : bench.smp_i;
  assign carrier_q = cycle == longint'(changes[1][127:96]) ? patch(bench.smp_q, changes[1], 1'b1) : bench.smp_q;

  // two more copies of the design see the bench's inputs with one sample
  // changed each; the first cycle in which a copy differs from the design at a
  // loop's start and at its end gives the loop's latency
  logic [LANES-1:0] unused_valid [2];
  logic [LANES-1:0] unused_pilot [2];
  logic [16*LANES-1:0] unused_i [2];
  logic [16*LANES-1:0] unused_q [2];
  logic unused_ack [2];
  logic [31:0] unused_rdata [2];
  logic [63:0] unused_bist [2];
  logic [7:0] unused_scan [2];

  tcr dut_timing (
    .clk(bench.clk),
    .rst_n(bench.rst_n),
    .cfg_clk(bench.cfg_clk),
    .cfg_rst_n(bench.cfg_rst_n),
    .smp_valid(bench.smp_valid),
    .smp_i(timing_i),
    .smp_q(timing_q),
    .frm_strobe(bench.frm_strobe),
    .chp_valid(unused_valid[0]),
    .chp_pilot(unused_pilot[0]),
    .chp_i(unused_i[0]),
    .chp_q(unused_q[0]),
    .cfg_req(bench.cfg_req),
    .cfg_we(bench.cfg_we),
    .cfg_addr(bench.cfg_addr),
    .cfg_wdata(bench.cfg_wdata),
    .cfg_ack(unused_ack[0]),
    .cfg_rdata(unused_rdata[0]),
    .bist_en(bench.bist_en),
    .bist_bank(bench.bist_bank),
    .bist_addr(bench.bist_addr),
    .bist_wen(bench.bist_wen),
    .bist_ren(bench.bist_ren),
    .bist_wdata(bench.bist_wdata),
    .bist_rdata(unused_bist[0]),
    .scan_en(bench.scan_en),
    .scan_mode(bench.scan_mode),
    .scan_in(bench.scan_in),
    .scan_out(unused_scan[0])
  );

  tcr dut_carrier (
    .clk(bench.clk),
    .rst_n(bench.rst_n),
    .cfg_clk(bench.cfg_clk),
    .cfg_rst_n(bench.cfg_rst_n),
    .smp_valid(bench.smp_valid),
    .smp_i(carrier_i),
    .smp_q(carrier_q),
    .frm_strobe(bench.frm_strobe),
    .chp_valid(unused_valid[1]),
    .chp_pilot(unused_pilot[1]),
    .chp_i(unused_i[1]),
    .chp_q(unused_q[1]),
    .cfg_req(bench.cfg_req),
    .cfg_we(bench.cfg_we),
    .cfg_addr(bench.cfg_addr),
    .cfg_wdata(bench.cfg_wdata),
    .cfg_ack(unused_ack[1]),
    .cfg_rdata(unused_rdata[1]),
    .bist_en(bench.bist_en),
    .bist_bank(bench.bist_bank),
    .bist_addr(bench.bist_addr),
    .bist_wen(bench.bist_wen),
    .bist_ren(bench.bist_ren),
    .bist_wdata(bench.bist_wdata),
    .bist_rdata(unused_bist[1]),
    .scan_en(bench.scan_en),
    .scan_mode(bench.scan_mode),
    .scan_in(bench.scan_in),
    .scan_out(unused_scan[1])
  );

  // events, in the cycle that ends at this edge
  longint signed timing_read = -1;
  longint signed timing_select = -1;
  longint signed carrier_k1 = -1;
  longint signed carrier_table = -1;

  always @(posedge bench.clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (timing_read < 0 && bench.dut.u_timing.sel_pos[lane]
          && bench.dut.u_window.rd_data[192*lane +: 192] != dut_timing.u_window.rd_data[192*lane +: 192])
        timing_read = longint'(cycle);
      if (carrier_k1 < 0 && bench.dut.u_carrier.position_k1[lane]
          && (bench.dut.u_carrier.on_i_k1[16*lane +: 16] != dut_carrier.u_carrier.on_i_k1[16*lane +: 16]
              || bench.dut.u_carrier.on_q_k1[16*lane +: 16] != dut_carrier.u_carrier.on_q_k1[16*lane +: 16]))
        carrier_k1 = longint'(cycle);
    end
    if (timing_select < 0 && (bench.dut.u_timing.rd_sel != dut_timing.u_timing.rd_sel
                              || bench.dut.u_timing.sel_mu_on != dut_timing.u_timing.sel_mu_on
                              || bench.dut.u_timing.sel_mu_mid != dut_timing.u_timing.sel_mu_mid))
      timing_select = longint'(cycle);
    if (carrier_table < 0 && (bench.dut.u_carrier.cos_value != dut_carrier.u_carrier.cos_value
                              || bench.dut.u_carrier.sin_value != dut_carrier.u_carrier.sin_value))
      carrier_table = longint'(cycle);
  end

  // a loop's latency counts its first cycle and its last, the one that loads the result
  function automatic bit report(string name, longint signed first, longint signed result,
                                logic [127:0] change, int limit);
    longint signed cycles;
    if (first < 0 || result < 0) begin
      $display("ERROR %s: no event (start %0d, end %0d)", name, first, result);
      return 1'b0;
    end
    cycles = result - first;
    $display("%s: start in cycle %0d (modelled %0d), result held from cycle %0d (modelled %0d)", name, first,
             change[63:32], result, change[31:0]);
    $display("FIGURE %s %0d", name, cycles);
    if (first != longint'(change[63:32])) begin
      $display("ERROR %s: the changed sample reached the loop in another cycle than modelled", name);
      return 1'b0;
    end
    if (cycles > limit) begin
      $display("ERROR %s: %0d cycles, above the limit of %0d", name, cycles, limit);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a tighter limit by plusarg shows the comparison failing
  final begin
    bit timing_ok;
    bit carrier_ok;
    int timing_limit;
    int carrier_limit;
    if (!$value$plusargs("timing_limit=%d", timing_limit) || timing_limit > TIMING_LOOP_LIMIT)
      timing_limit = TIMING_LOOP_LIMIT;
    if (!$value$plusargs("carrier_limit=%d", carrier_limit) || carrier_limit > CARRIER_LOOP_LIMIT)
      carrier_limit = CARRIER_LOOP_LIMIT;
    timing_ok = report("timing_loop_cycles", timing_read, timing_select, changes[0], timing_limit);
    carrier_ok = report("carrier_loop_cycles", carrier_k1, carrier_table, changes[1], carrier_limit);
    if (timing_ok && carrier_ok)
      $display("LATENCY PASS");
    else
      $display("LATENCY FAIL");
  end

endmodule
