module tcr_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  // dout comes straight from the macro pins and must be registered right at
  // the macro with no logic in front, because the read leaves about 0.45 ns
  // at the slow corner
  output logic [63:0] dout,

  // bist port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic        bist_ready
);

  logic       access_on;
  logic       bist_mode;
  logic [1:0] switch_step;
  logic       settled;
  logic       functional_allowed;
  logic       bist_allowed;

  // the macro allows no access in the cycle before and after A_BIST_EN
  // changes, so both enables stay low for the edge before and the edge after
  // the switch. A request that turns back before A_BIST_EN changes cancels
  // the switch, and one that turns back in the cycle after it starts the
  // next switch at once, so that a short gap in bist_en delays no access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_on <= 1'b0;
      bist_mode <= 1'b0;
      switch_step <= 2'd0;
    end else begin
      access_on <= 1'b1;
      case (switch_step)
        2'd0: begin
          if (bist_en != bist_mode) begin
            switch_step <= 2'd2;
          end
        end
        2'd2: begin
          if (bist_en != bist_mode) begin
            bist_mode <= !bist_mode;
            switch_step <= 2'd1;
          end else begin
            switch_step <= 2'd0;
          end
        end
        default: begin
          switch_step <= bist_en != bist_mode ? 2'd2 : 2'd0;
        end
      endcase
    end
  end

  assign settled = access_on && switch_step == 2'd0 && !scan_mode;
  assign functional_allowed = settled && !bist_mode;
  assign bist_allowed = settled && bist_mode;
  assign bist_ready = bist_allowed;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_DLY       (1'b1),
    .A_MEN       (men && functional_allowed),
    .A_WEN       (wen && functional_allowed),
    .A_REN       (ren && functional_allowed),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_BM        ({64{1'b1}}),
    .A_DOUT      (dout),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode && !scan_mode),
    .A_BIST_MEN  (bist_men && bist_allowed),
    .A_BIST_WEN  (bist_wen && bist_allowed),
    .A_BIST_REN  (bist_ren && bist_allowed),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
