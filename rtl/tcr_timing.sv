module tcr_timing #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  // the unit has no clock gate
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_mode,
  // verilator lint_on UNUSEDSIGNAL

  // window and lanes
  input  logic                  in_valid,
  input  logic [LANES-1:0]      lane_pos,
  // the first flag already covers a skip mark
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0]      lane_skip,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0]      lane_first,
  input  logic [16*LANES-1:0]   lane_on_i,
  input  logic [16*LANES-1:0]   lane_on_q,
  input  logic [16*LANES-1:0]   lane_mid_i,
  input  logic [16*LANES-1:0]   lane_mid_q,

  // active configuration
  input  logic [21:0]           cfg_tl_t_nom,
  input  logic [3:0]            cfg_tl_kp,
  input  logic [4:0]            cfg_tl_ki,

  // read selects and lane controls
  output logic [48*LANES-1:0]   rd_sel,
  output logic [LANES-1:0]      sel_pos,
  output logic [LANES-1:0]      sel_skip,
  output logic [LANES-1:0]      sel_first,
  output logic [12*LANES-1:0]   sel_mu_on,
  output logic [12*LANES-1:0]   sel_mu_mid,

  // status
  output logic [21:0]           st_t,
  output logic [7:0]            st_lag,
  output logic [15:0]           st_slips,
  output logic [15:0]           st_overruns
);

  logic signed [19:0]   error;
  logic [21:0]          interval;
  logic signed [7:0]    lag;
  logic [LANES-1:0]     place_pos;
  logic [LANES-1:0]     place_skip;
  logic [LANES-1:0]     place_first;
  logic [6*LANES-1:0]   place_entry_on;
  logic [6*LANES-1:0]   place_entry_mid;
  logic [12*LANES-1:0]  place_mu_on;
  logic [12*LANES-1:0]  place_mu_mid;

  // gardner detector, stages 6 and 7
  tcr_timing_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_pos   (lane_pos),
    .lane_first (lane_first),
    .lane_on_i  (lane_on_i),
    .lane_on_q  (lane_on_q),
    .lane_mid_i (lane_mid_i),
    .lane_mid_q (lane_mid_q),
    .error      (error)
  );

  // loop filter, stage 8
  tcr_timing_filter u_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .error        (error),
    .cfg_tl_t_nom (cfg_tl_t_nom),
    .cfg_tl_kp    (cfg_tl_kp),
    .cfg_tl_ki    (cfg_tl_ki),
    .interval     (interval)
  );

  // timing nco, stage 9
  tcr_timing_nco #(
    .LANES (LANES)
  ) u_nco (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .interval        (interval),
    .place_pos       (place_pos),
    .place_skip      (place_skip),
    .place_first     (place_first),
    .place_entry_on  (place_entry_on),
    .place_entry_mid (place_entry_mid),
    .place_mu_on     (place_mu_on),
    .place_mu_mid    (place_mu_mid),
    .lag             (lag),
    .slips           (st_slips),
    .overruns        (st_overruns)
  );

  // read selects, stage 10
  tcr_timing_select #(
    .LANES (LANES)
  ) u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .place_pos       (place_pos),
    .place_skip      (place_skip),
    .place_first     (place_first),
    .place_entry_on  (place_entry_on),
    .place_entry_mid (place_entry_mid),
    .place_mu_on     (place_mu_on),
    .place_mu_mid    (place_mu_mid),
    .rd_sel          (rd_sel),
    .sel_pos         (sel_pos),
    .sel_skip        (sel_skip),
    .sel_first       (sel_first),
    .sel_mu_on       (sel_mu_on),
    .sel_mu_mid      (sel_mu_mid)
  );

  assign st_t = interval;
  assign st_lag = lag;

endmodule
