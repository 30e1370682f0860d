module tcr #(
  parameter int LANES = 2
) (
  // clocks and resets
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,

  // samples from the decimator
  input  logic                 smp_valid,
  input  logic [47:0]          smp_i,
  input  logic [47:0]          smp_q,

  // frame strobe from the header detector
  input  logic                 frm_strobe,

  // chips to the despreader
  output logic [LANES-1:0]     chp_valid,
  output logic [LANES-1:0]     chp_pilot,
  output logic [16*LANES-1:0]  chp_i,
  output logic [16*LANES-1:0]  chp_q,

  // register port
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // sram bist port
  input  logic                 bist_en,
  input  logic [2:0]           bist_bank,
  input  logic [8:0]           bist_addr,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [63:0]          bist_wdata,
  output logic [63:0]          bist_rdata,

  // scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // core reset
  logic rst_core_n;

  tcr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(rst_core_n)
  );

  // active configuration
  logic [21:0]  cfg_tl_t_nom;
  logic [3:0]   cfg_tl_kp;
  logic [4:0]   cfg_tl_ki;
  logic [4:0]   cfg_cl_kp;
  logic [4:0]   cfg_cl_ki;
  logic [23:0]  cfg_cl_f_init;
  logic [6:0]   cfg_pl_len;
  logic [11:0]  cfg_pl_interval;
  logic [127:0] cfg_pl_seq;
  logic [5:0]   cfg_frm_delay;
  logic [15:0]  cfg_frm_offset;
  logic         cfg_applied;

  // status
  logic [1:0]   st_state;
  logic [15:0]  st_slips;
  logic [15:0]  st_overruns;
  logic [15:0]  st_offgrid;
  logic [15:0]  st_ongrid;
  logic [21:0]  st_t;
  logic [7:0]   st_lag;
  logic [23:0]  st_freq;
  logic [15:0]  st_phase;
  logic         frm_seen;

  // window and read ports
  logic                  in_valid;
  logic [48*LANES-1:0]   rd_sel;
  logic [192*LANES-1:0]  rd_data;

  // timing to lanes
  logic [LANES-1:0]      sel_pos;
  logic [LANES-1:0]      sel_skip;
  logic [LANES-1:0]      sel_first;
  logic [12*LANES-1:0]   sel_mu_on;
  logic [12*LANES-1:0]   sel_mu_mid;

  // lanes out
  logic [LANES-1:0]      lane_pos;
  logic [LANES-1:0]      lane_skip;
  logic [LANES-1:0]      lane_first;
  logic [16*LANES-1:0]   lane_on_i;
  logic [16*LANES-1:0]   lane_on_q;
  logic [16*LANES-1:0]   lane_mid_i;
  logic [16*LANES-1:0]   lane_mid_q;

  // carrier to buffer
  logic [LANES-1:0]      wr_pos;
  logic [LANES-1:0]      wr_skip;
  logic [LANES-1:0]      wr_pass;
  logic [LANES-1:0]      wr_seg_start;
  logic [16*LANES-1:0]   wr_i;
  logic [16*LANES-1:0]   wr_q;
  logic [15:0]           wr_n;
  logic [12:0]           seg_len;
  logic [6:0]            seg_lp;
  logic [11:0]           seg_n;
  logic                  blk_valid;
  logic                  blk_first;
  logic [15:0]           blk_phase;
  logic [15:0]           out_q;
  logic                  bist_hold;

  tcr_window #(.LANES(LANES)) u_window (
    .clk      (clk),
    .rst_n    (rst_core_n),
    .scan_mode(scan_mode),
    .smp_valid(smp_valid),
    .smp_i    (smp_i),
    .smp_q    (smp_q),
    .rd_sel   (rd_sel),
    .in_valid (in_valid),
    .rd_data  (rd_data)
  );

  tcr_farrow u_lane0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .rd_data   (rd_data[191:0]),
    .sel_pos   (sel_pos[0]),
    .sel_skip  (sel_skip[0]),
    .sel_first (sel_first[0]),
    .sel_mu_on (sel_mu_on[11:0]),
    .sel_mu_mid(sel_mu_mid[11:0]),
    .out_pos   (lane_pos[0]),
    .out_skip  (lane_skip[0]),
    .out_first (lane_first[0]),
    .out_on_i  (lane_on_i[15:0]),
    .out_on_q  (lane_on_q[15:0]),
    .out_mid_i (lane_mid_i[15:0]),
    .out_mid_q (lane_mid_q[15:0])
  );

  if (LANES == 2) begin : g_lane1
    tcr_farrow u_lane1 (
      .clk       (clk),
      .rst_n     (rst_core_n),
      .scan_mode (scan_mode),
      .rd_data   (rd_data[383:192]),
      .sel_pos   (sel_pos[1]),
      .sel_skip  (sel_skip[1]),
      .sel_first (sel_first[1]),
      .sel_mu_on (sel_mu_on[23:12]),
      .sel_mu_mid(sel_mu_mid[23:12]),
      .out_pos   (lane_pos[1]),
      .out_skip  (lane_skip[1]),
      .out_first (lane_first[1]),
      .out_on_i  (lane_on_i[31:16]),
      .out_on_q  (lane_on_q[31:16]),
      .out_mid_i (lane_mid_i[31:16]),
      .out_mid_q (lane_mid_q[31:16])
    );
  end

  tcr_timing #(.LANES(LANES)) u_timing (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_mode   (scan_mode),
    .in_valid    (in_valid),
    .lane_pos    (lane_pos),
    .lane_skip   (lane_skip),
    .lane_first  (lane_first),
    .lane_on_i   (lane_on_i),
    .lane_on_q   (lane_on_q),
    .lane_mid_i  (lane_mid_i),
    .lane_mid_q  (lane_mid_q),
    .cfg_tl_t_nom(cfg_tl_t_nom),
    .cfg_tl_kp   (cfg_tl_kp),
    .cfg_tl_ki   (cfg_tl_ki),
    .rd_sel      (rd_sel),
    .sel_pos     (sel_pos),
    .sel_skip    (sel_skip),
    .sel_first   (sel_first),
    .sel_mu_on   (sel_mu_on),
    .sel_mu_mid  (sel_mu_mid),
    .st_t        (st_t),
    .st_lag      (st_lag),
    .st_slips    (st_slips),
    .st_overruns (st_overruns)
  );

  tcr_carrier #(.LANES(LANES)) u_carrier (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .scan_mode      (scan_mode),
    .lane_pos       (lane_pos),
    .lane_skip      (lane_skip),
    .lane_on_i      (lane_on_i),
    .lane_on_q      (lane_on_q),
    .sel_pos        (sel_pos),
    .sel_skip       (sel_skip),
    .frm_strobe     (frm_strobe),
    .out_q          (out_q),
    .bist_hold      (bist_hold),
    .cfg_cl_kp      (cfg_cl_kp),
    .cfg_cl_ki      (cfg_cl_ki),
    .cfg_cl_f_init  (cfg_cl_f_init),
    .cfg_pl_len     (cfg_pl_len),
    .cfg_pl_interval(cfg_pl_interval),
    .cfg_pl_seq     (cfg_pl_seq),
    .cfg_frm_delay  (cfg_frm_delay),
    .cfg_frm_offset (cfg_frm_offset),
    .cfg_applied    (cfg_applied),
    .frm_seen       (frm_seen),
    .wr_pos         (wr_pos),
    .wr_skip        (wr_skip),
    .wr_pass        (wr_pass),
    .wr_seg_start   (wr_seg_start),
    .wr_i           (wr_i),
    .wr_q           (wr_q),
    .wr_n           (wr_n),
    .seg_len        (seg_len),
    .seg_lp         (seg_lp),
    .seg_n          (seg_n),
    .blk_valid      (blk_valid),
    .blk_first      (blk_first),
    .blk_phase      (blk_phase),
    .st_state       (st_state),
    .st_offgrid     (st_offgrid),
    .st_ongrid      (st_ongrid),
    .st_freq        (st_freq),
    .st_phase       (st_phase)
  );

  tcr_buffer #(.LANES(LANES)) u_buffer (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_mode   (scan_mode),
    .wr_pos      (wr_pos),
    .wr_skip     (wr_skip),
    .wr_pass     (wr_pass),
    .wr_seg_start(wr_seg_start),
    .wr_i        (wr_i),
    .wr_q        (wr_q),
    .wr_n        (wr_n),
    .seg_len     (seg_len),
    .seg_lp      (seg_lp),
    .seg_n       (seg_n),
    .blk_valid   (blk_valid),
    .blk_first   (blk_first),
    .blk_phase   (blk_phase),
    .bist_en     (bist_en),
    .bist_bank   (bist_bank),
    .bist_addr   (bist_addr),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata),
    .bist_hold   (bist_hold),
    .out_q       (out_q),
    .chp_valid   (chp_valid),
    .chp_pilot   (chp_pilot),
    .chp_i       (chp_i),
    .chp_q       (chp_q)
  );

  tcr_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_core_n     (rst_core_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .frm_strobe_seen(frm_seen),
    .cfg_tl_t_nom   (cfg_tl_t_nom),
    .cfg_tl_kp      (cfg_tl_kp),
    .cfg_tl_ki      (cfg_tl_ki),
    .cfg_cl_kp      (cfg_cl_kp),
    .cfg_cl_ki      (cfg_cl_ki),
    .cfg_cl_f_init  (cfg_cl_f_init),
    .cfg_pl_len     (cfg_pl_len),
    .cfg_pl_interval(cfg_pl_interval),
    .cfg_pl_seq     (cfg_pl_seq),
    .cfg_frm_delay  (cfg_frm_delay),
    .cfg_frm_offset (cfg_frm_offset),
    .cfg_applied    (cfg_applied),
    .st_state       (st_state),
    .st_slips       (st_slips),
    .st_overruns    (st_overruns),
    .st_offgrid     (st_offgrid),
    .st_ongrid      (st_ongrid),
    .st_t           (st_t),
    .st_lag         (st_lag),
    .st_freq        (st_freq),
    .st_phase       (st_phase)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
