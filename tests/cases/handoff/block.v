module tcr (clk, rst_n, smp_valid, chp_valid);
  input clk;
  input rst_n;
  input smp_valid;
  output chp_valid;

  wire valid_q;

  sg13g2_dfrbpq_1 valid_reg (.CLK(clk), .D(smp_valid), .RESET_B(rst_n), .Q(valid_q));
  sg13g2_buf_2 valid_out (.A(valid_q), .X(chp_valid));
endmodule
