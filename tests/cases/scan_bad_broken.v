module scan_bad_broken (clk, cfg_clk, rst_n, cfg_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input rst_n;
  input cfg_rst_n;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire low;
  wire q0a;
  wire q0b;
  wire q0c;
  wire q1a;
  wire q1b;
  wire q1c;

  sg13g2_tielo tie (.L_LO(low));

  // chain 0 with the scan enable of its middle flop tied low
  sg13g2_sdfrbpq_1 flop0a (.Q(q0a), .CLK(clk), .D(q0c), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop0b (.Q(q0b), .CLK(clk), .D(), .RESET_B(rst_n), .SCD(q0a), .SCE(low));
  sg13g2_sdfrbpq_1 flop0c (.Q(q0c), .CLK(clk), .D(q0b), .RESET_B(rst_n), .SCD(q0b), .SCE(scan_en));
  assign scan_out[0] = q0c;

  // chain 1 open after its second flop
  sg13g2_sdfrbpq_1 flop1a (.Q(q1a), .CLK(cfg_clk), .D(q1c), .RESET_B(cfg_rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop1b (.Q(q1b), .CLK(cfg_clk), .D(q1a), .RESET_B(cfg_rst_n), .SCD(q1a), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop1c (.Q(q1c), .CLK(cfg_clk), .D(q1b), .RESET_B(cfg_rst_n), .SCD(low), .SCE(scan_en));
  assign scan_out[1] = q1c;
endmodule
