module tcr (clk);
  input clk;
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_buffer.u_sram0.u_macro  (.A_CLK(clk));
  sg13g2_inv_1 \u_window.tap_0  (.A(clk));
endmodule
