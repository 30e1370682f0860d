module scan_bad_short (clk, cfg_clk, rst_n, cfg_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire enable;
  wire gated_clk;
  wire cfg_clk_n;
  wire chain0_in;
  wire q0a;
  wire q0a_n;
  wire q0b;
  wire q0c;
  wire q1a;
  wire q1b;
  wire q1c;

  // chain 0 through a clock gate, with one inverter
  sg13g2_tielo tie (.L_LO(enable));
  sg13g2_slgcp_1 gate (.GCLK(gated_clk), .GATE(enable), .CLK(clk), .SCE(scan_mode));
  sg13g2_buf_1 chain0_buffer (.A(scan_in[0]), .X(chain0_in));
  sg13g2_sdfrbpq_1 flop0a (.Q(q0a), .CLK(clk), .D(q0c), .RESET_B(rst_n), .SCD(chain0_in), .SCE(scan_en));
  sg13g2_inv_1 chain0_inverter (.A(q0a), .Y(q0a_n));
  sg13g2_sdfrbpq_1 flop0b (.Q(q0b), .CLK(gated_clk), .D(q0a), .RESET_B(rst_n), .SCD(q0a_n), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop0c (.Q(q0c), .CLK(clk), .D(q0b), .RESET_B(rst_n), .SCD(q0b), .SCE(scan_en));
  assign scan_out[0] = q0c;

  // chain 1 with its middle flop on the falling edge, so the data passes it in half a cycle
  sg13g2_inv_1 cfg_clk_inverter (.A(cfg_clk), .Y(cfg_clk_n));
  sg13g2_sdfrbpq_1 flop1a (.Q(q1a), .CLK(cfg_clk), .D(q1c), .RESET_B(cfg_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop1b (.Q(q1b), .CLK(cfg_clk_n), .D(q1a), .RESET_B(cfg_rst_n), .SCD(q1a), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop1c (.Q(q1c), .CLK(cfg_clk), .D(q1b), .RESET_B(cfg_rst_n), .SCD(q1b), .SCE(scan_en));
  sg13g2_buf_1 chain1_buffer (.A(q1c), .X(scan_out[1]));
endmodule
