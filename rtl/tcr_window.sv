module tcr_window #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  input  logic                 smp_valid,
  input  logic [47:0]          smp_i,
  input  logic [47:0]          smp_q,

  input  logic [48*LANES-1:0]  rd_sel,

  output logic                 in_valid,
  output logic [192*LANES-1:0] rd_data
);

  localparam int ENTRIES = 48;
  localparam int GROUPS = ENTRIES / 4;
  localparam int PORTS = 8 * LANES;

  // input register
  logic [47:0] in_i;
  logic [47:0] in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= smp_valid;
  end

  always_ff @(posedge clk) begin
    in_i <= smp_i;
    in_q <= smp_q;
  end

  // write pointer, one bit per group of four entries (wp = 4 x group)
  logic [GROUPS-1:0] write_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_group <= GROUPS'(1);
    else if (in_valid)
      write_group <= {write_group[GROUPS-2:0], write_group[GROUPS-1]};
  end

  // entries, written by gated clock only
  logic [ENTRIES-1:0][23:0] entry;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_write;
    logic group_clk;
    logic [3:0][23:0] group_entry;

    assign group_write = in_valid & write_group[group];

    tcr_clock_gate u_gate (
      .clk       (clk),
      .en        (group_write),
      .scan_mode (scan_mode),
      .gclk      (group_clk)
    );

    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      always_ff @(posedge group_clk) begin
        group_entry[sample] <= {in_i[12*sample +: 12], in_q[12*sample +: 12]};
      end
    end

    assign entry[4*group +: 4] = group_entry;
  end

  // read ports
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [5:0] select;
    logic [2:0][23:0] bank_data;

    assign select = rd_sel[6*port +: 6];

    // 16:1 on the low select bits in each bank of sixteen entries
    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
      logic [15:0][23:0] bank_entry;

      assign bank_entry = entry[16*bank +: 16];
      assign bank_data[bank] = bank_entry[select[3:0]];
    end

    // 3:1 on the high select bits, select values 48 to 63 never occur
    always_comb begin
      case (select[5:4])
        2'd0:    rd_data[24*port +: 24] = bank_data[0];
        2'd1:    rd_data[24*port +: 24] = bank_data[1];
        default: rd_data[24*port +: 24] = bank_data[2];
      endcase
    end
  end

endmodule
