`timescale 1ns/1ps

module tcr_regs_tb;

  localparam realtime CLK_PERIOD = 7.843ns;
  localparam realtime CFG_PERIOD = 20.0ns;
  localparam realtime RESET_MIN = 80.0ns;
  localparam int ACK_CYCLES_MAX = 12;
  localparam realtime APPLY_DELAY_MAX = 75.0ns;

  // register map
  localparam bit [7:0] A_TL_T_NOM    = 8'h00;
  localparam bit [7:0] A_TL_KP       = 8'h01;
  localparam bit [7:0] A_TL_KI       = 8'h02;
  localparam bit [7:0] A_CL_KP       = 8'h03;
  localparam bit [7:0] A_CL_KI       = 8'h04;
  localparam bit [7:0] A_CL_F_INIT   = 8'h05;
  localparam bit [7:0] A_PL_LEN      = 8'h06;
  localparam bit [7:0] A_PL_INTERVAL = 8'h07;
  localparam bit [7:0] A_PL_SEQ0     = 8'h08;
  localparam bit [7:0] A_FRM_DELAY   = 8'h0C;
  localparam bit [7:0] A_FRM_OFFSET  = 8'h0D;
  localparam bit [7:0] A_COMMIT      = 8'h10;
  localparam bit [7:0] A_STATUS      = 8'h11;
  localparam bit [7:0] A_ST_FIRST    = 8'h20;
  localparam bit [7:0] A_ST_LAST     = 8'h28;

  localparam bit [31:0] CORE_RESET_WORD = 32'h8000_0000;

  localparam int S_CORE_RESET = 0;
  localparam int S_PENDING = 1;
  localparam int S_CLAMPED = 2;
  localparam int S_CFG_RESET_SEEN = 3;

  typedef struct packed {
    logic [21:0]  tl_t_nom;
    logic [3:0]   tl_kp;
    logic [4:0]   tl_ki;
    logic [4:0]   cl_kp;
    logic [4:0]   cl_ki;
    logic [23:0]  cl_f_init;
    logic [6:0]   pl_len;
    logic [11:0]  pl_interval;
    logic [127:0] pl_seq;
    logic [5:0]   frm_delay;
    logic [15:0]  frm_offset;
  } set_t;

  localparam set_t DEFAULTS = '{
    tl_t_nom: 22'h200000,
    tl_kp: 4'd2,
    tl_ki: 5'd7,
    cl_kp: 5'd11,
    cl_ki: 5'd13,
    cl_f_init: 24'd0,
    pl_len: 7'd36,
    pl_interval: 12'd1440,
    pl_seq: 128'd0,
    frm_delay: 6'd0,
    frm_offset: 16'd0
  };

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         rst_core_n;

  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         frm_strobe_seen = 1'b0;
  logic [31:0]  status_count = 32'd1000;
  logic [1:0]   st_state;
  logic [15:0]  st_slips;
  logic [15:0]  st_overruns;
  logic [15:0]  st_offgrid;
  logic [15:0]  st_ongrid;
  logic [21:0]  st_t;
  logic [7:0]   st_lag;
  logic [23:0]  st_freq;
  logic [15:0]  st_phase;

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

  int           errors = 0;
  string        test = "basic";
  string        reset_kind = "cfg";
  string        transfer_kind = "commit";
  int           seed = 1;
  realtime      cfg_phase = 3.3ns;

  // model
  set_t         shadow;
  bit [31:0]    shadow_seq [4];
  bit           model_clamped;
  set_t         allowed [$];
  bit           checks_on = 1'b0;
  int           cfg_resets = 0;
  int           core_resets = 0;
  realtime      commit_edge;
  realtime      applied_edge;
  int           applied_count = 0;

  // clocks, asynchronous with a drifting phase
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(cfg_phase);
    forever #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  tcr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_core_n)
  );

  tcr_regs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_core_n      (rst_core_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .scan_mode       (scan_mode),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .frm_strobe_seen (frm_strobe_seen),
    .st_state        (st_state),
    .st_slips        (st_slips),
    .st_overruns     (st_overruns),
    .st_offgrid      (st_offgrid),
    .st_ongrid       (st_ongrid),
    .st_t            (st_t),
    .st_lag          (st_lag),
    .st_freq         (st_freq),
    .st_phase        (st_phase),
    .cfg_tl_t_nom    (cfg_tl_t_nom),
    .cfg_tl_kp       (cfg_tl_kp),
    .cfg_tl_ki       (cfg_tl_ki),
    .cfg_cl_kp       (cfg_cl_kp),
    .cfg_cl_ki       (cfg_cl_ki),
    .cfg_cl_f_init   (cfg_cl_f_init),
    .cfg_pl_len      (cfg_pl_len),
    .cfg_pl_interval (cfg_pl_interval),
    .cfg_pl_seq      (cfg_pl_seq),
    .cfg_frm_delay   (cfg_frm_delay),
    .cfg_frm_offset  (cfg_frm_offset),
    .cfg_applied     (cfg_applied)
  );

  // status inputs move every clk cycle and never read as zero
  function automatic bit [31:0] status_word(bit [7:0] addr, bit [31:0] count);
    bit [31:0] word;
    word = '0;
    case (addr)
      8'h20: word[1:0] = {count[0], 1'b1};
      8'h21: word[15:0] = {count[14:0], 1'b1};
      8'h22: word[15:0] = {count[14:0], 1'b1} ^ 16'h5A5A;
      8'h23: word[15:0] = {count[14:0], 1'b1} ^ 16'h3C3C;
      8'h24: word[15:0] = {count[14:0], 1'b1} ^ 16'h0FF0;
      8'h25: word[21:0] = {count[20:0], 1'b1} ^ 22'h2AAAAA;
      8'h26: word[7:0] = {count[6:0], 1'b1} ^ 8'h66;
      8'h27: word[23:0] = {count[22:0], 1'b1} ^ 24'h123456;
      8'h28: word[15:0] = {count[14:0], 1'b1} ^ 16'h7E7E;
      default: ;
    endcase
    return word;
  endfunction

  always @(posedge clk) begin
    status_count <= status_count + 32'd1;
  end

  always_comb begin
    st_state = status_word(8'h20, status_count)[1:0];
    st_slips = status_word(8'h21, status_count)[15:0];
    st_overruns = status_word(8'h22, status_count)[15:0];
    st_offgrid = status_word(8'h23, status_count)[15:0];
    st_ongrid = status_word(8'h24, status_count)[15:0];
    st_t = status_word(8'h25, status_count)[21:0];
    st_lag = status_word(8'h26, status_count)[7:0];
    st_freq = status_word(8'h27, status_count)[23:0];
    st_phase = status_word(8'h28, status_count)[15:0];
  end

  function automatic set_t active_set();
    set_t now;
    now.tl_t_nom = cfg_tl_t_nom;
    now.tl_kp = cfg_tl_kp;
    now.tl_ki = cfg_tl_ki;
    now.cl_kp = cfg_cl_kp;
    now.cl_ki = cfg_cl_ki;
    now.cl_f_init = cfg_cl_f_init;
    now.pl_len = cfg_pl_len;
    now.pl_interval = cfg_pl_interval;
    now.pl_seq = cfg_pl_seq;
    now.frm_delay = cfg_frm_delay;
    now.frm_offset = cfg_frm_offset;
    return now;
  endfunction

  function automatic set_t clamp(set_t raw);
    set_t limited;
    limited = raw;
    if (raw.tl_t_nom < 22'h1C0000) limited.tl_t_nom = 22'h1C0000;
    if (raw.tl_t_nom > 22'h240000) limited.tl_t_nom = 22'h240000;
    if (raw.pl_len < 7'd8) limited.pl_len = 7'd8;
    if (raw.pl_len > 7'd64) limited.pl_len = 7'd64;
    if (raw.pl_interval < 12'd64) limited.pl_interval = 12'd64;
    if (raw.pl_interval > 12'd3000) limited.pl_interval = 12'd3000;
    return limited;
  endfunction

  function automatic set_t random_set(bit in_range);
    set_t drawn;
    drawn.tl_t_nom = 22'($urandom);
    drawn.tl_kp = 4'($urandom);
    drawn.tl_ki = 5'($urandom);
    drawn.cl_kp = 5'($urandom);
    drawn.cl_ki = 5'($urandom);
    drawn.cl_f_init = 24'($urandom);
    drawn.pl_len = 7'($urandom);
    drawn.pl_interval = 12'($urandom);
    drawn.pl_seq = {$urandom, $urandom, $urandom, $urandom};
    drawn.frm_delay = 6'($urandom);
    drawn.frm_offset = 16'($urandom);
    if (in_range) begin
      drawn.tl_t_nom = 22'h1C0000 + 22'($urandom_range(0, 22'h80000));
      drawn.pl_len = 7'($urandom_range(8, 64));
      drawn.pl_interval = 12'($urandom_range(64, 3000));
    end
    return drawn;
  endfunction

  // a set that differs from the defaults and from the given one in every field
  function automatic set_t distinct_set(set_t other);
    set_t drawn;
    drawn = random_set(1'b1);
    while (drawn.tl_t_nom == other.tl_t_nom || drawn.tl_t_nom == DEFAULTS.tl_t_nom) begin
      drawn.tl_t_nom = drawn.tl_t_nom == 22'h240000 ? 22'h1C0000 : drawn.tl_t_nom + 22'd1;
    end
    while (drawn.tl_kp == other.tl_kp || drawn.tl_kp == DEFAULTS.tl_kp) drawn.tl_kp += 4'd3;
    while (drawn.tl_ki == other.tl_ki || drawn.tl_ki == DEFAULTS.tl_ki) drawn.tl_ki += 5'd3;
    while (drawn.cl_kp == other.cl_kp || drawn.cl_kp == DEFAULTS.cl_kp) drawn.cl_kp += 5'd3;
    while (drawn.cl_ki == other.cl_ki || drawn.cl_ki == DEFAULTS.cl_ki) drawn.cl_ki += 5'd3;
    while (drawn.cl_f_init == other.cl_f_init || drawn.cl_f_init == DEFAULTS.cl_f_init) drawn.cl_f_init += 24'd5;
    while (drawn.pl_len == other.pl_len || drawn.pl_len == DEFAULTS.pl_len) drawn.pl_len = 7'(8 + (drawn.pl_len - 7) % 57);
    while (drawn.pl_interval == other.pl_interval || drawn.pl_interval == DEFAULTS.pl_interval) drawn.pl_interval = 12'(64 + (drawn.pl_interval - 63) % 2937);
    while (drawn.pl_seq[31:0] == other.pl_seq[31:0] || drawn.pl_seq[31:0] == 32'd0) drawn.pl_seq[31:0] += 32'd9;
    while (drawn.pl_seq[63:32] == other.pl_seq[63:32] || drawn.pl_seq[63:32] == 32'd0) drawn.pl_seq[63:32] += 32'd9;
    while (drawn.pl_seq[95:64] == other.pl_seq[95:64] || drawn.pl_seq[95:64] == 32'd0) drawn.pl_seq[95:64] += 32'd9;
    while (drawn.pl_seq[127:96] == other.pl_seq[127:96] || drawn.pl_seq[127:96] == 32'd0) drawn.pl_seq[127:96] += 32'd9;
    while (drawn.frm_delay == other.frm_delay || drawn.frm_delay == DEFAULTS.frm_delay) drawn.frm_delay += 6'd5;
    while (drawn.frm_offset == other.frm_offset || drawn.frm_offset == DEFAULTS.frm_offset) drawn.frm_offset += 16'd5;
    return drawn;
  endfunction

  function automatic realtime random_skew(int limit);
    int drawn;
    drawn = $urandom_range(0, 2 * limit);
    return (drawn - limit) * 1ns;
  endfunction

  function automatic bit is_allowed(set_t candidate);
    foreach (allowed[index]) begin
      if (allowed[index] == candidate) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit [31:0] register_value(set_t values, bit [7:0] addr);
    case (addr)
      8'h00: return 32'(values.tl_t_nom);
      8'h01: return 32'(values.tl_kp);
      8'h02: return 32'(values.tl_ki);
      8'h03: return 32'(values.cl_kp);
      8'h04: return 32'(values.cl_ki);
      8'h05: return 32'(values.cl_f_init);
      8'h06: return 32'(values.pl_len);
      8'h07: return 32'(values.pl_interval);
      8'h08: return values.pl_seq[31:0];
      8'h09: return values.pl_seq[63:32];
      8'h0A: return values.pl_seq[95:64];
      8'h0B: return values.pl_seq[127:96];
      8'h0C: return 32'(values.frm_delay);
      8'h0D: return 32'(values.frm_offset);
      default: return 32'd0;
    endcase
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("%0t: %s", $realtime, message);
  endfunction

  // register port master, registered on cfg_clk
  task automatic access(input bit write, input bit [7:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit done, output int cycles);
    done = 1'b0;
    cycles = 0;
    rdata = '0;
    if (!cfg_rst_n) return;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    forever begin
      @(posedge cfg_clk);
      #1ns;
      cycles++;
      if (!cfg_rst_n) begin
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack) break;
      if (cycles > 400) begin
        fail($sformatf("no cfg_ack for address %02h", addr));
        cfg_req = 1'b0;
        return;
      end
    end
    rdata = cfg_rdata;
    done = 1'b1;
    @(posedge cfg_clk);
    #1ns;
    cfg_req = 1'b0;
  endtask

  task automatic write_reg(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit done;
    int cycles;
    int resets_before;
    resets_before = cfg_resets;
    access(1'b1, addr, data, unused, done, cycles);
    if (done && resets_before == cfg_resets && addr <= 8'h0D) begin
      shadow = shadow_after_write(shadow, addr, data);
    end
  endtask

  function automatic set_t shadow_after_write(set_t values, bit [7:0] addr, bit [31:0] data);
    set_t next;
    next = values;
    case (addr)
      8'h00: next.tl_t_nom = data[21:0];
      8'h01: next.tl_kp = data[3:0];
      8'h02: next.tl_ki = data[4:0];
      8'h03: next.cl_kp = data[4:0];
      8'h04: next.cl_ki = data[4:0];
      8'h05: next.cl_f_init = data[23:0];
      8'h06: next.pl_len = data[6:0];
      8'h07: next.pl_interval = data[11:0];
      8'h08: next.pl_seq[31:0] = data;
      8'h09: next.pl_seq[63:32] = data;
      8'h0A: next.pl_seq[95:64] = data;
      8'h0B: next.pl_seq[127:96] = data;
      8'h0C: next.frm_delay = data[5:0];
      8'h0D: next.frm_offset = data[15:0];
      default: ;
    endcase
    return next;
  endfunction

  task automatic read_reg(input bit [7:0] addr, output bit [31:0] data, output bit done);
    int cycles;
    access(1'b0, addr, 32'd0, data, done, cycles);
  endtask

  task automatic expect_reg(input bit [7:0] addr, input bit [31:0] expected);
    bit [31:0] data;
    bit done;
    read_reg(addr, data, done);
    if (done && data !== expected) begin
      fail($sformatf("address %02h reads %08h, expected %08h", addr, data, expected));
    end
  endtask

  task automatic write_set(input set_t values);
    for (int addr = 0; addr <= 8'h0D; addr++) begin
      write_reg(8'(addr), register_value(values, 8'(addr)) | (addr == 1 ? 32'hFFFF_FFF0 & $urandom : 32'd0));
    end
  endtask

  task automatic check_shadow();
    for (int addr = 0; addr <= 8'h0D; addr++) begin
      expect_reg(8'(addr), register_value(shadow, 8'(addr)));
    end
  endtask

  task automatic commit(input bit at_strobe, output bit done, output int cycles);
    bit [31:0] unused;
    set_t limited;
    int resets_before;
    int core_resets_before;
    resets_before = cfg_resets;
    core_resets_before = core_resets;
    limited = clamp(shadow);
    allowed.push_back(limited);
    access(1'b1, A_COMMIT, {31'($urandom), at_strobe}, unused, done, cycles);
    commit_edge = $realtime - CFG_PERIOD - 1ns;
    if (done && resets_before == cfg_resets && core_resets_before == core_resets && cycles > ACK_CYCLES_MAX) begin
      fail($sformatf("commit acknowledged after %0d cycles", cycles));
    end
    if (done && resets_before == cfg_resets && limited != shadow) begin
      model_clamped = 1'b1;
    end
  endtask

  task automatic commit_now(input bit at_strobe);
    bit done;
    int cycles;
    commit(at_strobe, done, cycles);
    if (!done) fail("commit was not acknowledged");
  endtask

  task automatic read_status(output bit [31:0] word);
    bit done;
    read_reg(A_STATUS, word, done);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #1ns;
  endtask

  task automatic wait_cfg(input int count);
    repeat (count) @(posedge cfg_clk);
    #1ns;
  endtask

  // pending clears once the set is in effect
  task automatic wait_settled();
    bit [31:0] word;
    int tries;
    tries = 0;
    do begin
      wait_cfg(4);
      read_status(word);
      tries++;
    end while (word[S_PENDING] && tries < 100);
    if (word[S_PENDING]) fail("commit still pending");
  endtask

  // poll on the clock, because Verilator 5.046 loses an asynchronous reset
  // edge when a wait on that reset runs in the same time step
  task automatic wait_out_resets();
    while (!rst_n || !cfg_rst_n) begin
      @(posedge cfg_clk);
    end
    #1ns;
  endtask

  task automatic strobe();
    @(posedge clk);
    #1ns;
    frm_strobe_seen = 1'b1;
    @(posedge clk);
    #1ns;
    frm_strobe_seen = 1'b0;
  endtask

  task automatic expect_active(input set_t expected, input string what);
    if (active_set() !== expected) begin
      fail($sformatf("%s: active set %h, expected %h", what, active_set(), expected));
    end
  endtask

  // a status read returns a word that the inputs held during the read
  task automatic status_read(input bit [7:0] addr, output bit [31:0] data, output bit done,
                             output bit in_reset);
    bit [31:0] first;
    bit [31:0] last;
    bit found;
    int cycles;
    int resets_before;
    int core_resets_before;
    first = status_count;
    resets_before = cfg_resets;
    core_resets_before = core_resets;
    access(1'b0, addr, 32'd0, data, done, cycles);
    last = status_count;
    if (done && resets_before == cfg_resets && core_resets_before == core_resets && cycles > ACK_CYCLES_MAX) begin
      fail($sformatf("status read acknowledged after %0d cycles", cycles));
    end
    in_reset = done && data == CORE_RESET_WORD;
    if (!done || in_reset) return;
    found = 1'b0;
    for (bit [31:0] count = first - 2; count != last + 2; count++) begin
      if (status_word(addr, count) == data) found = 1'b1;
    end
    if (!found) fail($sformatf("status %02h reads %08h, not held in [%0d, %0d]", addr, data, first, last));
  endtask

  task automatic pulse_cfg_reset(input realtime length);
    cfg_resets++;
    cfg_rst_n <= 1'b0;
    shadow = DEFAULTS;
    model_clamped = 1'b0;
    #(length);
    cfg_rst_n <= 1'b1;
  endtask

  task automatic pulse_core_reset(input realtime length);
    core_resets++;
    rst_n <= 1'b0;
    #(length);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_both_resets(input realtime length, input realtime skew);
    if (skew >= 0) begin
      fork
        pulse_cfg_reset(length);
        begin
          #(skew);
          pulse_core_reset(length);
        end
      join
    end else begin
      fork
        pulse_core_reset(length);
        begin
          #(-skew);
          pulse_cfg_reset(length);
        end
      join
    end
  endtask

  // port rules
  logic ack_before = 1'b0;
  int cfg_reset_age = 0;

  // checks look just after the edge, so that a reset arriving on it has acted
  always @(negedge cfg_clk) begin
    #1ps;
    if (!cfg_rst_n) begin
      cfg_reset_age = 0;
    end else if (cfg_reset_age < 100) begin
      cfg_reset_age++;
    end
    if (checks_on) begin
      if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
      if (cfg_ack && ack_before) fail("cfg_ack high for two cycles");
      if (cfg_ack && !cfg_req) fail("cfg_ack without a request");
      if (cfg_ack && (!cfg_rst_n || cfg_reset_age < 2)) fail("cfg_ack during configuration reset");
      if (cfg_ack && $isunknown(cfg_rdata)) fail("cfg_rdata unknown");
    end
    ack_before = cfg_ack;
  end

  // active set rules
  set_t set_before;

  always @(negedge clk) begin
    set_t now;
    #1ps;
    now = active_set();
    if (checks_on) begin
      if ($isunknown(now) || $isunknown(cfg_applied)) begin
        fail("active set unknown");
      end else if (!rst_core_n) begin
        if (now !== DEFAULTS) fail("active set not at reset values during core reset");
        if (cfg_applied) fail("cfg_applied during core reset");
      end else begin
        if (now !== set_before && !cfg_applied) fail("active set changed without cfg_applied");
        if (cfg_applied && !is_allowed(now)) fail($sformatf("applied set %h was never committed", now));
      end
    end
    if (cfg_applied) begin
      applied_count++;
      applied_edge = $realtime - CLK_PERIOD / 2 - 1ps;
    end
    set_before = now;
  end

  // both resets at their minimum length from whatever state the start left
  task automatic power_on();
    realtime skew;
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    allowed.delete();
    allowed.push_back(DEFAULTS);
    skew = random_skew(25);
    #($urandom_range(0, 100) * 1ns);
    pulse_both_resets(RESET_MIN, skew);
    checks_on = 1'b1;
    wait_cfg(2);
    wait_settled();
    expect_active(DEFAULTS, "after power-on");
  endtask

  task automatic test_basic();
    set_t first_set;
    set_t second_set;
    set_t third_set;
    set_t wild;
    bit [31:0] word;
    bit done;
    bit in_reset;
    int cycles;
    int applied_before;

    // reset values and readback
    check_shadow();
    expect_reg(A_STATUS, 32'd0);
    first_set = distinct_set(DEFAULTS);
    write_set(first_set);
    check_shadow();

    // reserved bits and unmapped addresses
    write_reg(A_TL_KP, 32'hFFFF_FFF5);
    expect_reg(A_TL_KP, 32'h0000_0005);
    write_reg(8'h0E, 32'hFFFF_FFFF);
    write_reg(8'h1F, 32'hFFFF_FFFF);
    write_reg(8'hFF, 32'hFFFF_FFFF);
    expect_reg(8'h0E, 32'd0);
    expect_reg(8'h12, 32'd0);
    expect_reg(8'h29, 32'd0);
    expect_reg(8'hFF, 32'd0);
    expect_reg(A_COMMIT, 32'd0);
    write_reg(A_TL_KP, 32'(first_set.tl_kp));
    check_shadow();

    // commit at once
    applied_before = applied_count;
    commit_now(1'b0);
    wait_settled();
    expect_active(first_set, "commit at once");
    if (applied_count != applied_before + 1) fail("commit at once gave no single cfg_applied");
    if (applied_edge - commit_edge > APPLY_DELAY_MAX) begin
      fail($sformatf("set took effect %0.1f ns after the commit", applied_edge - commit_edge));
    end

    // commit at the next frame strobe
    second_set = distinct_set(first_set);
    write_set(second_set);
    commit_now(1'b1);
    wait_clk(200);
    expect_active(first_set, "before the strobe");
    read_status(word);
    if (!word[S_PENDING]) fail("commit at strobe not pending");
    @(posedge clk);
    #1ns;
    frm_strobe_seen = 1'b1;
    @(posedge clk);
    #1ns;
    frm_strobe_seen = 1'b0;
    if (!cfg_applied) fail("cfg_applied not in the cycle after the strobe");
    expect_active(second_set, "at the strobe");
    wait_settled();

    // clamping and its sticky flag
    wild = distinct_set(second_set);
    wild.tl_t_nom = 22'h1BFFFF;
    wild.pl_len = 7'd100;
    wild.pl_interval = 12'd4000;
    write_set(wild);
    check_shadow();
    commit_now(1'b0);
    wait_settled();
    expect_active(clamp(wild), "clamped commit");
    read_status(word);
    if (!word[S_CLAMPED]) fail("clamped flag not set");
    write_reg(A_STATUS, 32'hFFFF_FFFB);
    read_status(word);
    if (!word[S_CLAMPED]) fail("clamped flag cleared by a zero");
    write_reg(A_STATUS, 32'h0000_0004);
    read_status(word);
    if (word[S_CLAMPED]) fail("clamped flag not cleared");
    wild.tl_t_nom = 22'h3FFFFF;
    wild.pl_len = 7'd2;
    wild.pl_interval = 12'd10;
    write_set(wild);
    commit_now(1'b0);
    wait_settled();
    expect_active(clamp(wild), "clamped at the low ends");
    read_status(word);
    if (!word[S_CLAMPED]) fail("clamped flag not set at the low ends");
    write_reg(A_STATUS, 32'h0000_0004);

    // a commit while a commit is in flight waits for it
    first_set = distinct_set(wild);
    write_set(first_set);
    commit_now(1'b0);
    second_set = first_set;
    second_set.tl_kp = first_set.tl_kp + 4'd1;
    write_reg(A_TL_KP, 32'(second_set.tl_kp));
    commit(1'b0, done, cycles);
    if (cycles < 3) fail("second commit did not wait for the first transfer");
    wait_settled();
    expect_active(second_set, "second of two commits");

    // a newer commit replaces a set that waits for its strobe
    first_set = distinct_set(second_set);
    write_set(first_set);
    commit_now(1'b1);
    wait_cfg(20);
    third_set = distinct_set(first_set);
    write_set(third_set);
    commit_now(1'b0);
    wait_settled();
    expect_active(third_set, "commit at once after a commit at strobe");
    applied_before = applied_count;
    strobe();
    wait_clk(4);
    if (applied_count != applied_before) fail("replaced set applied at the strobe");
    expect_active(third_set, "strobe after the replaced set");

    // a shadow write during a transfer stays in the shadow set
    first_set = distinct_set(third_set);
    write_set(first_set);
    commit_now(1'b0);
    write_reg(A_TL_KI, 32'(first_set.tl_ki + 5'd1));
    write_reg(A_PL_SEQ0, ~first_set.pl_seq[31:0]);
    wait_settled();
    expect_active(first_set, "write during transfer");
    check_shadow();

    // status reads, also during a transfer
    for (int addr = A_ST_FIRST; addr <= A_ST_LAST; addr++) begin
      status_read(8'(addr), word, done, in_reset);
      if (!done || in_reset) fail("status read failed with the core running");
    end
    write_set(distinct_set(first_set));
    commit_now(1'b0);
    status_read(8'h25, word, done, in_reset);
    if (!done || in_reset) fail("status read during a transfer failed");
    wait_settled();
    expect_active(clamp(shadow), "commit beside a status read");

    // the port while the core is in reset
    rst_n <= 1'b0;
    wait_cfg(4);
    read_status(word);
    if (!word[S_CORE_RESET]) fail("core reset not shown");
    for (int addr = A_ST_FIRST; addr <= A_ST_LAST; addr++) begin
      access(1'b0, 8'(addr), 32'd0, word, done, cycles);
      if (word != CORE_RESET_WORD) fail("status read in core reset not zero with the flag");
      if (cycles != 1) fail("status read in core reset not answered at once");
    end
    second_set = distinct_set(active_set());
    write_set(second_set);
    check_shadow();
    commit(1'b1, done, cycles);
    if (cycles != 1) fail("commit in core reset not answered at once");
    read_status(word);
    if (!word[S_PENDING]) fail("commit in core reset not pending");
    wait_cfg(10);
    rst_n <= 1'b1;
    wait_settled();
    expect_active(second_set, "committed set loaded after core reset");
  endtask

  // a delayed commit or a core reset loads only what was committed
  task automatic test_uncommitted();
    set_t committed_set;
    set_t stray;
    bit done;
    int cycles;

    committed_set = distinct_set(DEFAULTS);
    write_set(committed_set);
    commit_now(1'b1);
    stray = distinct_set(committed_set);
    write_set(stray);
    wait_clk(100);
    strobe();
    wait_clk(4);
    expect_active(committed_set, "strobe after uncommitted writes");

    pulse_core_reset(RESET_MIN);
    wait_settled();
    expect_active(committed_set, "core reset after uncommitted writes");

    committed_set = distinct_set(stray);
    write_set(committed_set);
    commit_now(1'b1);
    stray = distinct_set(committed_set);
    write_set(stray);
    pulse_core_reset(RESET_MIN);
    wait_settled();
    expect_active(committed_set, "pending commit loaded after core reset");

    for (int delay = 0; delay < 12; delay++) begin
      committed_set = distinct_set(active_set());
      write_set(committed_set);
      stray = distinct_set(committed_set);
      commit(1'b0, done, cycles);
      wait_cfg(delay);
      write_set(stray);
      wait_settled();
      expect_active(committed_set, $sformatf("writes %0d cycles into a transfer", delay));
    end
  endtask

  // a reset at every point of one transfer
  task automatic test_sweep();
    set_t old_set;
    set_t new_set;
    bit [31:0] word;
    bit done;
    bit in_reset;
    int cycles;
    bit [7:0] addr;
    realtime offset;
    realtime skew;
    int points;
    int early;
    int late;
    int applied_before;

    points = 0;
    early = 0;
    late = 0;
    for (offset = 0ns; offset < 340ns; offset += 3.1ns) begin
      points++;
      old_set = distinct_set(active_set());
      write_set(old_set);
      commit_now(1'b0);
      wait_settled();
      expect_active(old_set, "before the reset");
      new_set = distinct_set(old_set);
      write_set(new_set);
      allowed.delete();
      allowed.push_back(old_set);
      if (reset_kind == "both") allowed.push_back(DEFAULTS);
      skew = random_skew(30);
      addr = 8'($urandom_range(A_ST_FIRST, A_ST_LAST));

      applied_before = applied_count;
      fork
        begin
          #(offset);
          if (transfer_kind == "commit") begin
            if (applied_count == applied_before) begin
              early++;
            end else begin
              late++;
            end
          end
          case (reset_kind)
            "cfg": pulse_cfg_reset(RESET_MIN);
            "core": pulse_core_reset(RESET_MIN);
            default: pulse_both_resets(RESET_MIN, skew);
          endcase
        end
        begin
          if (transfer_kind == "commit") begin
            commit(1'b0, done, cycles);
          end else begin
            status_read(addr, word, done, in_reset);
            if (!done || in_reset) begin
              early++;
            end else begin
              late++;
            end
          end
        end
      join
      wait_out_resets();
      #400ns;
      wait_cfg(1);

      if (transfer_kind == "commit") begin
        case (reset_kind)
          "cfg": begin
            if (active_set() !== old_set && active_set() !== new_set) begin
              fail($sformatf("offset %0.1f ns: mixed set after configuration reset", offset));
            end
            read_status(word);
            if (!word[S_CFG_RESET_SEEN]) fail("configuration reset not seen by the core");
            check_shadow();
          end
          "core": begin
            wait_settled();
            expect_active(new_set, $sformatf("offset %0.1f ns, core reset", offset));
          end
          default: begin
            wait_settled();
            expect_active(DEFAULTS, $sformatf("offset %0.1f ns, both resets", offset));
          end
        endcase
      end else begin
        status_read(addr, word, done, in_reset);
        if (!done || in_reset) fail("status read after the reset failed");
      end

      // the handshakes must work again
      allowed.push_back(new_set);
      new_set = distinct_set(active_set());
      write_set(new_set);
      commit_now(1'b0);
      wait_settled();
      expect_active(new_set, "first commit after the reset");
      status_read(addr, word, done, in_reset);
      if (!done || in_reset) fail("status read after the reset failed");
    end
    $display("%0d reset points over one transfer, %0d before and %0d after it took effect", points, early, late);
    if (early == 0 || late == 0) begin
      fail("the reset points do not span the transfer");
    end
  endtask

  // random traffic with one reset kind at random times
  task automatic test_traffic();
    bit [31:0] word;
    bit done;
    bit in_reset;
    int cycles;
    int resets;
    int operations;
    bit stop;

    stop = 1'b0;
    resets = 0;
    operations = 0;
    fork
      begin
        while (!stop) begin
          realtime length;
          length = RESET_MIN + $urandom_range(0, 200) * 1ns;
          #($urandom_range(800, 3000) * 1ns);
          if (stop) break;
          resets++;
          if (reset_kind == "cfg") begin
            pulse_cfg_reset(length);
          end else begin
            pulse_core_reset(length);
          end
        end
      end
      begin
        while (!stop) begin
          #($urandom_range(100, 2000) * 1ns);
          strobe();
        end
      end
      begin
        repeat (1500) begin
          operations++;
          case ($urandom_range(0, 9))
            0, 1, 2: begin
              int addr = $urandom_range(0, 15);
              write_reg(8'(addr), $urandom);
            end
            3, 4: begin
              int addr = $urandom_range(0, 13);
              int resets_before = cfg_resets;
              bit [31:0] expected = register_value(shadow, 8'(addr));
              read_reg(8'(addr), word, done);
              if (done && resets_before == cfg_resets && word !== expected) begin
                fail($sformatf("address %02h reads %08h, expected %08h", addr, word, expected));
              end
            end
            5: commit(1'($urandom), done, cycles);
            6, 7: status_read(8'($urandom_range(A_ST_FIRST, A_ST_LAST)), word, done, in_reset);
            8: begin
              int resets_before = cfg_resets;
              bit expected = model_clamped;
              read_reg(A_STATUS, word, done);
              if (done && resets_before == cfg_resets && word[S_CLAMPED] != expected) fail("clamped flag wrong");
            end
            default: begin
              write_reg(A_STATUS, 32'h4);
              model_clamped = 1'b0;
            end
          endcase
          if (!cfg_rst_n) begin
            wait_out_resets();
          end
        end
        stop = 1'b1;
      end
    join
    wait_out_resets();
    wait_cfg(10);
    $display("%0d operations, %0d resets", operations, resets);
  endtask

  // an access in the first cycle after each reset ends
  task automatic first_access_after(input string kind);
    bit [31:0] word;
    bit done;
    bit in_reset;
    int cycles;

    write_set(distinct_set(active_set()));
    @(posedge cfg_clk);
    #($urandom_range(1, 18) * 1ns);
    if (kind == "cfg") begin
      pulse_cfg_reset(RESET_MIN);
    end else if (kind == "core") begin
      pulse_core_reset(RESET_MIN);
    end else begin
      pulse_both_resets(RESET_MIN, 0ns);
    end
    @(posedge cfg_clk);
    #1ns;
    case ($urandom_range(0, 3))
      0: begin
        read_reg(A_TL_T_NOM, word, done);
        if (!done || word != 32'(shadow.tl_t_nom)) fail("first read after reset");
      end
      1: begin
        access(1'b1, A_PL_SEQ0, 32'h1234_5678, word, done, cycles);
        if (done) shadow.pl_seq[31:0] = 32'h1234_5678;
      end
      2: status_read(8'h21, word, done, in_reset);
      default: begin
        commit(1'b0, done, cycles);
        if (!done) fail("first commit after reset");
      end
    endcase
    if (!done) fail($sformatf("first access after %s reset not answered", kind));
    check_shadow();
    commit_now(1'b0);
    wait_settled();
    expect_active(clamp(shadow), $sformatf("commit after %s reset", kind));
  endtask

  // both resets at their minimum length, alone and together
  task automatic test_minimum();
    bit [31:0] word;
    set_t kept;
    realtime skew;

    for (int round = 0; round < 4; round++) begin
      kept = distinct_set(active_set());
      write_set(kept);
      commit_now(1'b0);
      wait_settled();

      pulse_cfg_reset(RESET_MIN);
      wait_cfg(3);
      expect_active(kept, "configuration reset alone");
      read_status(word);
      if (!word[S_CFG_RESET_SEEN]) fail($sformatf("configuration reset not reported, status %08h", word));
      check_shadow();

      pulse_core_reset(RESET_MIN);
      wait_settled();
      expect_active(DEFAULTS, "core reset reloads the committed defaults");
      read_status(word);
      if (word[S_CFG_RESET_SEEN]) fail("reload did not clear the configuration reset flag");

      kept = distinct_set(active_set());
      write_set(kept);
      commit_now(1'b0);
      wait_settled();
      skew = random_skew(40);
      pulse_both_resets(RESET_MIN, skew);
      wait_settled();
      expect_active(DEFAULTS, "both resets");
      read_status(word);
      if (word != 32'd0) fail($sformatf("status %08h after both resets", word));

      first_access_after("cfg");
      first_access_after("core");
      first_access_after("both");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("transfer=%s", transfer_kind));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cfg_phase = (1 + $urandom_range(0, 180)) * 0.1ns;

    power_on();
    case (test)
      "basic": test_basic();
      "uncommitted": test_uncommitted();
      "sweep": test_sweep();
      "traffic": test_traffic();
      "minimum": test_minimum();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // every run ends on a clean transfer
    commit_now(1'b0);
    wait_settled();
    expect_active(clamp(shadow), "final commit");
    checks_on = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
