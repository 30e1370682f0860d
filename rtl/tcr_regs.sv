module tcr_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_mode,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // core events and status
  input  logic         frm_strobe_seen,
  input  logic [1:0]   st_state,
  input  logic [15:0]  st_slips,
  input  logic [15:0]  st_overruns,
  input  logic [15:0]  st_offgrid,
  input  logic [15:0]  st_ongrid,
  input  logic [21:0]  st_t,
  input  logic [7:0]   st_lag,
  input  logic [23:0]  st_freq,
  input  logic [15:0]  st_phase,

  // active configuration
  output logic [21:0]  cfg_tl_t_nom,
  output logic [3:0]   cfg_tl_kp,
  output logic [4:0]   cfg_tl_ki,
  output logic [4:0]   cfg_cl_kp,
  output logic [4:0]   cfg_cl_ki,
  output logic [23:0]  cfg_cl_f_init,
  output logic [6:0]   cfg_pl_len,
  output logic [11:0]  cfg_pl_interval,
  output logic [127:0] cfg_pl_seq,
  output logic [5:0]   cfg_frm_delay,
  output logic [15:0]  cfg_frm_offset,
  output logic         cfg_applied
);

  // reset values
  localparam logic [21:0]  TL_T_NOM_RESET    = 22'h200000;
  localparam logic [3:0]   TL_KP_RESET       = 4'd2;
  localparam logic [4:0]   TL_KI_RESET       = 5'd7;
  localparam logic [4:0]   CL_KP_RESET       = 5'd11;
  localparam logic [4:0]   CL_KI_RESET       = 5'd13;
  localparam logic [23:0]  CL_F_INIT_RESET   = 24'h000000;
  localparam logic [6:0]   PL_LEN_RESET      = 7'd36;
  localparam logic [11:0]  PL_INTERVAL_RESET = 12'd1440;
  localparam logic [127:0] PL_SEQ_RESET      = 128'h0;
  localparam logic [5:0]   FRM_DELAY_RESET   = 6'd0;
  localparam logic [15:0]  FRM_OFFSET_RESET  = 16'h0000;

  // limits
  localparam logic [21:0] TL_T_NOM_MIN    = 22'h1C0000;
  localparam logic [21:0] TL_T_NOM_MAX    = 22'h240000;
  localparam logic [6:0]  PL_LEN_MIN      = 7'd8;
  localparam logic [6:0]  PL_LEN_MAX      = 7'd64;
  localparam logic [11:0] PL_INTERVAL_MIN = 12'd64;
  localparam logic [11:0] PL_INTERVAL_MAX = 12'd3000;

  // register map
  localparam logic [7:0] ADDR_TL_T_NOM    = 8'h00;
  localparam logic [7:0] ADDR_TL_KP       = 8'h01;
  localparam logic [7:0] ADDR_TL_KI       = 8'h02;
  localparam logic [7:0] ADDR_CL_KP       = 8'h03;
  localparam logic [7:0] ADDR_CL_KI       = 8'h04;
  localparam logic [7:0] ADDR_CL_F_INIT   = 8'h05;
  localparam logic [7:0] ADDR_PL_LEN      = 8'h06;
  localparam logic [7:0] ADDR_PL_INTERVAL = 8'h07;
  localparam logic [7:0] ADDR_PL_SEQ0     = 8'h08;
  localparam logic [7:0] ADDR_PL_SEQ1     = 8'h09;
  localparam logic [7:0] ADDR_PL_SEQ2     = 8'h0A;
  localparam logic [7:0] ADDR_PL_SEQ3     = 8'h0B;
  localparam logic [7:0] ADDR_FRM_DELAY   = 8'h0C;
  localparam logic [7:0] ADDR_FRM_OFFSET  = 8'h0D;
  localparam logic [7:0] ADDR_COMMIT      = 8'h10;
  localparam logic [7:0] ADDR_STATUS      = 8'h11;
  localparam logic [7:0] ADDR_ST_STATE    = 8'h20;
  localparam logic [7:0] ADDR_ST_SLIPS    = 8'h21;
  localparam logic [7:0] ADDR_ST_OVERRUNS = 8'h22;
  localparam logic [7:0] ADDR_ST_OFFGRID  = 8'h23;
  localparam logic [7:0] ADDR_ST_ONGRID   = 8'h24;
  localparam logic [7:0] ADDR_ST_T        = 8'h25;
  localparam logic [7:0] ADDR_ST_LAG      = 8'h26;
  localparam logic [7:0] ADDR_ST_FREQ     = 8'h27;
  localparam logic [7:0] ADDR_ST_PHASE    = 8'h28;

  // a status read while the core is in reset returns only this bit
  localparam logic [31:0] CORE_RESET_WORD = 32'h8000_0000;

  // a crossed set or snapshot must stand this many cycles before use, which
  // covers a synchronizer's two flops and the cycle in which a reset arrives
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_COMMIT,
    PORT_SNAPSHOT,
    PORT_CHECK
  } port_state_t;

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_SETTLE,
    LOAD_DONE,
    LOAD_DROP
  } load_state_t;

  logic         cfg_rst_sync_n;

  logic [21:0]  shadow_tl_t_nom;
  logic [3:0]   shadow_tl_kp;
  logic [4:0]   shadow_tl_ki;
  logic [4:0]   shadow_cl_kp;
  logic [4:0]   shadow_cl_ki;
  logic [23:0]  shadow_cl_f_init;
  logic [6:0]   shadow_pl_len;
  logic [11:0]  shadow_pl_interval;
  logic [127:0] shadow_pl_seq;
  logic [5:0]   shadow_frm_delay;
  logic [15:0]  shadow_frm_offset;

  logic [21:0]  committed_tl_t_nom;
  logic [3:0]   committed_tl_kp;
  logic [4:0]   committed_tl_ki;
  logic [4:0]   committed_cl_kp;
  logic [4:0]   committed_cl_ki;
  logic [23:0]  committed_cl_f_init;
  logic [6:0]   committed_pl_len;
  logic [11:0]  committed_pl_interval;
  logic [127:0] committed_pl_seq;
  logic [5:0]   committed_frm_delay;
  logic [15:0]  committed_frm_offset;
  logic         committed_at_strobe;

  logic [21:0]  staged_tl_t_nom;
  logic [3:0]   staged_tl_kp;
  logic [4:0]   staged_tl_ki;
  logic [4:0]   staged_cl_kp;
  logic [4:0]   staged_cl_ki;
  logic [23:0]  staged_cl_f_init;
  logic [6:0]   staged_pl_len;
  logic [11:0]  staged_pl_interval;
  logic [127:0] staged_pl_seq;
  logic [5:0]   staged_frm_delay;
  logic [15:0]  staged_frm_offset;
  logic         staged_at_strobe;

  logic [1:0]   snapshot_state;
  logic [15:0]  snapshot_slips;
  logic [15:0]  snapshot_overruns;
  logic [15:0]  snapshot_offgrid;
  logic [15:0]  snapshot_ongrid;
  logic [21:0]  snapshot_t;
  logic [7:0]   snapshot_lag;
  logic [23:0]  snapshot_freq;
  logic [15:0]  snapshot_phase;

  port_state_t  port_state;
  logic [1:0]   check_count;
  logic         commit_req;
  logic         commit_pending;
  logic         snapshot_req;
  logic         clamped;

  logic         core_running;
  logic         commit_ack_seen;
  logic         snapshot_ack_seen;
  logic         apply_waiting_seen;
  logic         need_load_seen;
  logic         cfg_reset_seen_sync;

  load_state_t  load_state;
  logic [1:0]   settle_count;
  logic         commit_ack;
  logic         snapshot_ack;
  logic         apply_waiting;
  logic         need_load;
  logic         cfg_reset_seen;

  logic         commit_req_seen;
  logic         snapshot_req_seen;
  logic         cfg_alive;

  logic         new_request;
  logic         write_request;
  logic         core_status_addr;
  logic         commit_write;
  logic         commit_idle;
  logic         commit_load;
  logic         commit_done;
  logic         commit_start;

  logic [21:0]  limited_tl_t_nom;
  logic [6:0]   limited_pl_len;
  logic [11:0]  limited_pl_interval;
  logic         out_of_range;

  logic [31:0]  status_word;
  logic [31:0]  read_word;
  logic [31:0]  snapshot_word;

  logic         capture;
  logic         settle_ok;
  logic         apply_now;
  logic         apply;
  logic         sample;
  logic         core_gate_enable;
  logic         core_gated_clk;

  // configuration clock domain
  tcr_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // these two keep sampling through a configuration reset, so that the first
  // transfer after it sees the core as it is rather than a reset value.
  tcr_sync u_core_running_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  tcr_sync u_commit_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (commit_ack),
    .q     (commit_ack_seen)
  );

  tcr_sync u_snapshot_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  tcr_sync u_apply_waiting_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (apply_waiting),
    .q     (apply_waiting_seen)
  );

  tcr_sync u_need_load_sync (
    .clk   (cfg_clk),
    .rst_n (1'b1),
    .d     (need_load),
    .q     (need_load_seen)
  );

  tcr_sync #(.RESET_VALUE(1'b1)) u_cfg_reset_seen_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_sync_n),
    .d     (cfg_reset_seen),
    .q     (cfg_reset_seen_sync)
  );

  // request decode
  assign new_request = cfg_req && !cfg_ack && port_state == PORT_IDLE;
  assign write_request = new_request && cfg_we;
  assign core_status_addr = cfg_addr >= ADDR_ST_STATE && cfg_addr <= ADDR_ST_PHASE;
  assign commit_write = write_request && cfg_addr == ADDR_COMMIT;

  // the committed copy changes only while no transfer runs, or while the
  // core is in reset, where the same edge also drops the request
  assign commit_idle = !commit_req && !commit_ack_seen;
  assign commit_load = (commit_write || port_state == PORT_COMMIT) && (commit_idle || !core_running);
  assign commit_done = commit_req && commit_ack_seen && core_running;
  assign commit_start = commit_idle && core_running && (commit_pending || need_load_seen);

  // shadow set
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      shadow_tl_t_nom <= TL_T_NOM_RESET;
      shadow_tl_kp <= TL_KP_RESET;
      shadow_tl_ki <= TL_KI_RESET;
      shadow_cl_kp <= CL_KP_RESET;
      shadow_cl_ki <= CL_KI_RESET;
      shadow_cl_f_init <= CL_F_INIT_RESET;
      shadow_pl_len <= PL_LEN_RESET;
      shadow_pl_interval <= PL_INTERVAL_RESET;
      shadow_pl_seq <= PL_SEQ_RESET;
      shadow_frm_delay <= FRM_DELAY_RESET;
      shadow_frm_offset <= FRM_OFFSET_RESET;
    end else if (write_request) begin
      case (cfg_addr)
        ADDR_TL_T_NOM: shadow_tl_t_nom <= cfg_wdata[21:0];
        ADDR_TL_KP: shadow_tl_kp <= cfg_wdata[3:0];
        ADDR_TL_KI: shadow_tl_ki <= cfg_wdata[4:0];
        ADDR_CL_KP: shadow_cl_kp <= cfg_wdata[4:0];
        ADDR_CL_KI: shadow_cl_ki <= cfg_wdata[4:0];
        ADDR_CL_F_INIT: shadow_cl_f_init <= cfg_wdata[23:0];
        ADDR_PL_LEN: shadow_pl_len <= cfg_wdata[6:0];
        ADDR_PL_INTERVAL: shadow_pl_interval <= cfg_wdata[11:0];
        ADDR_PL_SEQ0: shadow_pl_seq[31:0] <= cfg_wdata;
        ADDR_PL_SEQ1: shadow_pl_seq[63:32] <= cfg_wdata;
        ADDR_PL_SEQ2: shadow_pl_seq[95:64] <= cfg_wdata;
        ADDR_PL_SEQ3: shadow_pl_seq[127:96] <= cfg_wdata;
        ADDR_FRM_DELAY: shadow_frm_delay <= cfg_wdata[5:0];
        ADDR_FRM_OFFSET: shadow_frm_offset <= cfg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // range limits
  always_comb begin
    limited_tl_t_nom = shadow_tl_t_nom;
    if (shadow_tl_t_nom < TL_T_NOM_MIN) begin
      limited_tl_t_nom = TL_T_NOM_MIN;
    end else if (shadow_tl_t_nom > TL_T_NOM_MAX) begin
      limited_tl_t_nom = TL_T_NOM_MAX;
    end
  end

  always_comb begin
    limited_pl_len = shadow_pl_len;
    if (shadow_pl_len < PL_LEN_MIN) begin
      limited_pl_len = PL_LEN_MIN;
    end else if (shadow_pl_len > PL_LEN_MAX) begin
      limited_pl_len = PL_LEN_MAX;
    end
  end

  always_comb begin
    limited_pl_interval = shadow_pl_interval;
    if (shadow_pl_interval < PL_INTERVAL_MIN) begin
      limited_pl_interval = PL_INTERVAL_MIN;
    end else if (shadow_pl_interval > PL_INTERVAL_MAX) begin
      limited_pl_interval = PL_INTERVAL_MAX;
    end
  end

  assign out_of_range = limited_tl_t_nom != shadow_tl_t_nom
                     || limited_pl_len != shadow_pl_len
                     || limited_pl_interval != shadow_pl_interval;

  // committed copy
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      committed_tl_t_nom <= TL_T_NOM_RESET;
      committed_tl_kp <= TL_KP_RESET;
      committed_tl_ki <= TL_KI_RESET;
      committed_cl_kp <= CL_KP_RESET;
      committed_cl_ki <= CL_KI_RESET;
      committed_cl_f_init <= CL_F_INIT_RESET;
      committed_pl_len <= PL_LEN_RESET;
      committed_pl_interval <= PL_INTERVAL_RESET;
      committed_pl_seq <= PL_SEQ_RESET;
      committed_frm_delay <= FRM_DELAY_RESET;
      committed_frm_offset <= FRM_OFFSET_RESET;
      committed_at_strobe <= 1'b0;
    end else if (commit_load) begin
      committed_tl_t_nom <= limited_tl_t_nom;
      committed_tl_kp <= shadow_tl_kp;
      committed_tl_ki <= shadow_tl_ki;
      committed_cl_kp <= shadow_cl_kp;
      committed_cl_ki <= shadow_cl_ki;
      committed_cl_f_init <= shadow_cl_f_init;
      committed_pl_len <= limited_pl_len;
      committed_pl_interval <= limited_pl_interval;
      committed_pl_seq <= shadow_pl_seq;
      committed_frm_delay <= shadow_frm_delay;
      committed_frm_offset <= shadow_frm_offset;
      committed_at_strobe <= cfg_wdata[0];
    end
  end

  // commit handshake, requesting side
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      commit_req <= 1'b0;
      commit_pending <= 1'b0;
      clamped <= 1'b0;
    end else begin
      if (commit_load) begin
        commit_req <= 1'b0;
        commit_pending <= 1'b1;
      end else if (!core_running) begin
        commit_req <= 1'b0;
      end else if (commit_done) begin
        commit_req <= 1'b0;
        commit_pending <= 1'b0;
      end else if (commit_start) begin
        commit_req <= 1'b1;
      end

      if (commit_load && out_of_range) begin
        clamped <= 1'b1;
      end else if (write_request && cfg_addr == ADDR_STATUS && cfg_wdata[2]) begin
        clamped <= 1'b0;
      end
    end
  end

  // read data
  assign status_word = {
    28'd0,
    cfg_reset_seen_sync,
    clamped,
    commit_pending || commit_req || commit_ack_seen || apply_waiting_seen || need_load_seen,
    !core_running
  };

  always_comb begin
    read_word = '0;
    case (cfg_addr)
      ADDR_TL_T_NOM: read_word[21:0] = shadow_tl_t_nom;
      ADDR_TL_KP: read_word[3:0] = shadow_tl_kp;
      ADDR_TL_KI: read_word[4:0] = shadow_tl_ki;
      ADDR_CL_KP: read_word[4:0] = shadow_cl_kp;
      ADDR_CL_KI: read_word[4:0] = shadow_cl_ki;
      ADDR_CL_F_INIT: read_word[23:0] = shadow_cl_f_init;
      ADDR_PL_LEN: read_word[6:0] = shadow_pl_len;
      ADDR_PL_INTERVAL: read_word[11:0] = shadow_pl_interval;
      ADDR_PL_SEQ0: read_word = shadow_pl_seq[31:0];
      ADDR_PL_SEQ1: read_word = shadow_pl_seq[63:32];
      ADDR_PL_SEQ2: read_word = shadow_pl_seq[95:64];
      ADDR_PL_SEQ3: read_word = shadow_pl_seq[127:96];
      ADDR_FRM_DELAY: read_word[5:0] = shadow_frm_delay;
      ADDR_FRM_OFFSET: read_word[15:0] = shadow_frm_offset;
      ADDR_STATUS: read_word = status_word;
      default: begin
        if (core_status_addr) begin
          read_word = CORE_RESET_WORD;
        end
      end
    endcase
  end

  // the snapshot is held by the handshake while it is read across
  always_comb begin
    snapshot_word = '0;
    case (cfg_addr)
      ADDR_ST_STATE: snapshot_word[1:0] = snapshot_state;
      ADDR_ST_SLIPS: snapshot_word[15:0] = snapshot_slips;
      ADDR_ST_OVERRUNS: snapshot_word[15:0] = snapshot_overruns;
      ADDR_ST_OFFGRID: snapshot_word[15:0] = snapshot_offgrid;
      ADDR_ST_ONGRID: snapshot_word[15:0] = snapshot_ongrid;
      ADDR_ST_T: snapshot_word[21:0] = snapshot_t;
      ADDR_ST_LAG: snapshot_word[7:0] = snapshot_lag;
      ADDR_ST_FREQ: snapshot_word[23:0] = snapshot_freq;
      ADDR_ST_PHASE: snapshot_word[15:0] = snapshot_phase;
      default: ;
    endcase
  end

  // port sequencing
  always_ff @(posedge cfg_clk or negedge cfg_rst_sync_n) begin
    if (!cfg_rst_sync_n) begin
      port_state <= PORT_IDLE;
      check_count <= 2'd0;
      snapshot_req <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      case (port_state)
        PORT_IDLE: begin
          if (new_request) begin
            if (!cfg_we) begin
              cfg_rdata <= read_word;
            end
            if (commit_write && !commit_load) begin
              port_state <= PORT_COMMIT;
            end else if (!cfg_we && core_status_addr && core_running) begin
              port_state <= PORT_SNAPSHOT;
            end else begin
              cfg_ack <= 1'b1;
            end
          end
        end
        PORT_COMMIT: begin
          if (commit_load) begin
            cfg_ack <= 1'b1;
            port_state <= PORT_IDLE;
          end
        end
        PORT_SNAPSHOT: begin
          if (!core_running) begin
            snapshot_req <= 1'b0;
            cfg_rdata <= CORE_RESET_WORD;
            cfg_ack <= 1'b1;
            port_state <= PORT_IDLE;
          end else if (!snapshot_req && !snapshot_ack_seen) begin
            snapshot_req <= 1'b1;
          end else if (snapshot_req && snapshot_ack_seen) begin
            snapshot_req <= 1'b0;
            cfg_rdata <= snapshot_word;
            check_count <= 2'd0;
            port_state <= PORT_CHECK;
          end
        end
        default: begin
          if (!core_running) begin
            cfg_rdata <= CORE_RESET_WORD;
            cfg_ack <= 1'b1;
            port_state <= PORT_IDLE;
          end else if (check_count == 2'(SETTLE_CYCLES - 1)) begin
            cfg_ack <= 1'b1;
            port_state <= PORT_IDLE;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end
      endcase
    end
  end

  // core clock domain
  tcr_sync u_commit_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (commit_req),
    .q     (commit_req_seen)
  );

  tcr_sync u_snapshot_req_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (snapshot_req),
    .q     (snapshot_req_seen)
  );

  tcr_sync #(.RESET_VALUE(1'b1)) u_cfg_alive_sync (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (cfg_rst_sync_n),
    .q     (cfg_alive)
  );

  assign capture = load_state == LOAD_IDLE && commit_req_seen && cfg_alive;
  assign settle_ok = load_state == LOAD_SETTLE && commit_req_seen && cfg_alive
                  && settle_count == 2'(SETTLE_CYCLES - 1);
  assign apply_now = settle_ok && (need_load || !staged_at_strobe);
  assign apply = apply_now || (apply_waiting && frm_strobe_seen && cfg_alive);
  assign sample = snapshot_req_seen && !snapshot_ack;

  // commit handshake, answering side
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      load_state <= LOAD_IDLE;
      settle_count <= 2'd0;
      commit_ack <= 1'b0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (capture) begin
            settle_count <= 2'd0;
            load_state <= LOAD_SETTLE;
          end
        end
        LOAD_SETTLE: begin
          if (!commit_req_seen || !cfg_alive) begin
            load_state <= LOAD_DROP;
          end else if (settle_ok) begin
            commit_ack <= 1'b1;
            load_state <= LOAD_DONE;
          end else begin
            settle_count <= settle_count + 2'd1;
          end
        end
        LOAD_DONE: begin
          if (!commit_req_seen) begin
            commit_ack <= 1'b0;
            load_state <= LOAD_IDLE;
          end
        end
        default: begin
          if (!commit_req_seen) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // apply and core flags
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      apply_waiting <= 1'b0;
      need_load <= 1'b1;
      cfg_reset_seen <= 1'b0;
      cfg_applied <= 1'b0;
      snapshot_ack <= 1'b0;
    end else begin
      cfg_applied <= apply;

      if (!cfg_alive || capture || apply) begin
        apply_waiting <= 1'b0;
      end else if (settle_ok) begin
        apply_waiting <= 1'b1;
      end

      if (apply) begin
        need_load <= 1'b0;
      end

      if (!cfg_alive) begin
        cfg_reset_seen <= 1'b1;
      end else if (apply) begin
        cfg_reset_seen <= 1'b0;
      end

      if (sample) begin
        snapshot_ack <= 1'b1;
      end else if (!snapshot_req_seen) begin
        snapshot_ack <= 1'b0;
      end
    end
  end

  // wide core registers load only on a capture, an apply or a sample
  assign core_gate_enable = capture || apply || sample;

  tcr_clock_gate u_core_gate (
    .clk       (clk),
    .en        (core_gate_enable),
    .scan_mode (scan_mode),
    .gclk      (core_gated_clk)
  );

  // staging set
  always_ff @(posedge core_gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      staged_tl_t_nom <= TL_T_NOM_RESET;
      staged_tl_kp <= TL_KP_RESET;
      staged_tl_ki <= TL_KI_RESET;
      staged_cl_kp <= CL_KP_RESET;
      staged_cl_ki <= CL_KI_RESET;
      staged_cl_f_init <= CL_F_INIT_RESET;
      staged_pl_len <= PL_LEN_RESET;
      staged_pl_interval <= PL_INTERVAL_RESET;
      staged_pl_seq <= PL_SEQ_RESET;
      staged_frm_delay <= FRM_DELAY_RESET;
      staged_frm_offset <= FRM_OFFSET_RESET;
      staged_at_strobe <= 1'b0;
    end else if (capture) begin
      staged_tl_t_nom <= committed_tl_t_nom;
      staged_tl_kp <= committed_tl_kp;
      staged_tl_ki <= committed_tl_ki;
      staged_cl_kp <= committed_cl_kp;
      staged_cl_ki <= committed_cl_ki;
      staged_cl_f_init <= committed_cl_f_init;
      staged_pl_len <= committed_pl_len;
      staged_pl_interval <= committed_pl_interval;
      staged_pl_seq <= committed_pl_seq;
      staged_frm_delay <= committed_frm_delay;
      staged_frm_offset <= committed_frm_offset;
      staged_at_strobe <= committed_at_strobe;
    end
  end

  // active set
  always_ff @(posedge core_gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_tl_t_nom <= TL_T_NOM_RESET;
      cfg_tl_kp <= TL_KP_RESET;
      cfg_tl_ki <= TL_KI_RESET;
      cfg_cl_kp <= CL_KP_RESET;
      cfg_cl_ki <= CL_KI_RESET;
      cfg_cl_f_init <= CL_F_INIT_RESET;
      cfg_pl_len <= PL_LEN_RESET;
      cfg_pl_interval <= PL_INTERVAL_RESET;
      cfg_pl_seq <= PL_SEQ_RESET;
      cfg_frm_delay <= FRM_DELAY_RESET;
      cfg_frm_offset <= FRM_OFFSET_RESET;
    end else if (apply) begin
      cfg_tl_t_nom <= staged_tl_t_nom;
      cfg_tl_kp <= staged_tl_kp;
      cfg_tl_ki <= staged_tl_ki;
      cfg_cl_kp <= staged_cl_kp;
      cfg_cl_ki <= staged_cl_ki;
      cfg_cl_f_init <= staged_cl_f_init;
      cfg_pl_len <= staged_pl_len;
      cfg_pl_interval <= staged_pl_interval;
      cfg_pl_seq <= staged_pl_seq;
      cfg_frm_delay <= staged_frm_delay;
      cfg_frm_offset <= staged_frm_offset;
    end
  end

  // status snapshot
  always_ff @(posedge core_gated_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_state <= '0;
      snapshot_slips <= '0;
      snapshot_overruns <= '0;
      snapshot_offgrid <= '0;
      snapshot_ongrid <= '0;
      snapshot_t <= '0;
      snapshot_lag <= '0;
      snapshot_freq <= '0;
      snapshot_phase <= '0;
    end else if (sample) begin
      snapshot_state <= st_state;
      snapshot_slips <= st_slips;
      snapshot_overruns <= st_overruns;
      snapshot_offgrid <= st_offgrid;
      snapshot_ongrid <= st_ongrid;
      snapshot_t <= st_t;
      snapshot_lag <= st_lag;
      snapshot_freq <= st_freq;
      snapshot_phase <= st_phase;
    end
  end

endmodule
