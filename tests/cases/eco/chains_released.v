module chains (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire q0a;
  wire q0b;
  wire q1a;
  wire q1b;
  wire q1c;

  sg13g2_sdfrbpq_1 \flop0a$_DFF_PP0_  (.Q(q0a), .CLK(clk), .D(q0b), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \flop0b$_DFF_PP1_  (.Q(q0b), .CLK(clk), .D(q0a), .RESET_B(rst_n), .SCD(q0a), .SCE(scan_en));
  sg13g2_buf_1 chain0_buffer (.A(q0b), .X(scan_out[0]));
  sg13g2_sdfrbpq_1 flop1a (.Q(q1a), .CLK(clk), .D(q1c), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop1b (.Q(q1b), .CLK(clk), .D(q1a), .RESET_B(rst_n), .SCD(q1a), .SCE(scan_en));
  sg13g2_sdfrbpq_1 flop1c (.Q(q1c), .CLK(clk), .D(q1b), .RESET_B(rst_n), .SCD(q1b), .SCE(scan_en));
  sg13g2_buf_1 chain1_buffer (.A(q1c), .X(scan_out[1]));
endmodule
