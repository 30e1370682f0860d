module scan_bad_none (clk, cfg_clk, rst_n, cfg_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire low;
  wire q0;
  wire q1;

  // flops not yet swapped for scan flops
  sg13g2_tielo tie (.L_LO(low));
  sg13g2_dfrbpq_1 flop0 (.Q(q0), .CLK(clk), .D(q1), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 flop1 (.Q(q1), .CLK(cfg_clk), .D(q0), .RESET_B(cfg_rst_n));
  assign scan_out[0] = low;
  assign scan_out[1] = low;
endmodule
