module tcr_timing_select #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [LANES-1:0]      place_pos,
  input  logic [LANES-1:0]      place_skip,
  input  logic [LANES-1:0]      place_first,
  input  logic [6*LANES-1:0]    place_entry_on,
  input  logic [6*LANES-1:0]    place_entry_mid,
  input  logic [12*LANES-1:0]   place_mu_on,
  input  logic [12*LANES-1:0]   place_mu_mid,

  output logic [48*LANES-1:0]   rd_sel,
  output logic [LANES-1:0]      sel_pos,
  output logic [LANES-1:0]      sel_skip,
  output logic [LANES-1:0]      sel_first,
  output logic [12*LANES-1:0]   sel_mu_on,
  output logic [12*LANES-1:0]   sel_mu_mid
);

  // tap k of a point reads entry - 1 + k, modulo 48
  function automatic logic [5:0] tap_entry(input logic [5:0] entry, input int tap);
    int sum;
    sum = int'(entry) + tap - 1;
    if (sum < 0) begin
      sum = sum + 48;
    end else if (sum >= 48) begin
      sum = sum - 48;
    end
    return 6'(sum);
  endfunction

  // one register and one adder per read port
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      always_ff @(posedge clk) begin
        rd_sel[48*lane + 6*tap +: 6] <= tap_entry(place_entry_on[6*lane +: 6], tap);
        rd_sel[48*lane + 24 + 6*tap +: 6] <= tap_entry(place_entry_mid[6*lane +: 6], tap);
      end
    end
  end

  // lane flags and fractions travel with the selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_pos <= '0;
      sel_skip <= '0;
      sel_first <= '0;
    end else begin
      sel_pos <= place_pos;
      sel_skip <= place_skip;
      sel_first <= place_first;
    end
  end

  always_ff @(posedge clk) begin
    sel_mu_on <= place_mu_on;
    sel_mu_mid <= place_mu_mid;
  end

endmodule
