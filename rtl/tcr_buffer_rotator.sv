module tcr_buffer_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               halt,
  input  logic               in_valid,
  input  logic               in_pass,
  input  logic               in_pilot,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic [9:0]         in_index,

  output logic               chp_valid,
  output logic               chp_pilot,
  output logic signed [15:0] chp_i,
  output logic signed [15:0] chp_q
);

  localparam logic signed [17:0] ChipHigh = 18'sd32767;
  localparam logic signed [17:0] ChipLow = -18'sd32767;

  // flags, on the free clock
  logic [2:1] stage_valid;
  logic [2:1] stage_pilot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pilot <= '0;
      chp_valid <= 1'b0;
      chp_pilot <= 1'b0;
    end else if (halt) begin
      stage_valid <= '0;
      stage_pilot <= '0;
      chp_valid <= 1'b0;
      chp_pilot <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1], in_valid};
      stage_pilot <= {stage_pilot[1], in_pilot};
      chp_valid <= stage_valid[2];
      chp_pilot <= stage_valid[2] && stage_pilot[2];
    end
  end

  // table
  logic signed [14:0] rom_cos;
  logic signed [14:0] rom_sin;
  logic               table_clk;
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [15:0] table_i;
  logic signed [15:0] table_q;

  tcr_sincos_rom u_table (
    .index     (in_index),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  tcr_clock_gate u_table_gate (
    .clk       (clk),
    .en        (in_valid),
    .scan_mode (scan_mode),
    .gclk      (table_clk)
  );

  // a pass chip takes c = 1.0 and s = 0, which returns it unchanged
  always_ff @(posedge table_clk) begin
    table_cos <= in_pass ? 16'sd16384 : 16'(rom_cos);
    table_sin <= in_pass ? 16'sd0 : 16'(rom_sin);
    table_i <= in_i;
    table_q <= in_q;
  end

  // products
  logic               product_clk;
  logic signed [31:0] i_cos;
  logic signed [31:0] q_sin;
  logic signed [31:0] q_cos;
  logic signed [31:0] i_sin;

  tcr_clock_gate u_product_gate (
    .clk       (clk),
    .en        (stage_valid[1]),
    .scan_mode (scan_mode),
    .gclk      (product_clk)
  );

  always_ff @(posedge product_clk) begin
    i_cos <= table_i * table_cos;
    q_sin <= table_q * table_sin;
    q_cos <= table_q * table_cos;
    i_sin <= table_i * table_sin;
  end

  // rounding and saturation into the port register
  logic signed [17:0] round_i;
  logic signed [17:0] round_q;

  assign round_i = 18'((i_cos + q_sin + 32'sd8192) >>> 14);
  assign round_q = 18'((q_cos - i_sin + 32'sd8192) >>> 14);

  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic               port_clk;

  always_comb begin
    if (round_i > ChipHigh) begin
      out_i = ChipHigh[15:0];
    end else if (round_i < ChipLow) begin
      out_i = ChipLow[15:0];
    end else begin
      out_i = round_i[15:0];
    end
  end

  always_comb begin
    if (round_q > ChipHigh) begin
      out_q = ChipHigh[15:0];
    end else if (round_q < ChipLow) begin
      out_q = ChipLow[15:0];
    end else begin
      out_q = round_q[15:0];
    end
  end

  tcr_clock_gate u_port_gate (
    .clk       (clk),
    .en        (stage_valid[2]),
    .scan_mode (scan_mode),
    .gclk      (port_clk)
  );

  always_ff @(posedge port_clk) begin
    chp_i <= out_i;
    chp_q <= out_q;
  end

endmodule
