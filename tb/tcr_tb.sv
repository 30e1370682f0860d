`timescale 1ns/1ps

module tcr_tb;

  localparam int LANES = 2;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_PROGRAM = 2048;
  localparam int MAX_TABLE = 512;
  localparam int MAX_ARMS = 128;
  localparam int REPORT_LIMIT = 32;

  // program operations, as written by tests/gen_cases.py
  localparam int OP_END = 0;
  localparam int OP_WAIT = 1;
  localparam int OP_STREAM = 2;
  localparam int OP_EXPECT = 3;
  localparam int OP_WRITE = 4;
  localparam int OP_READ = 5;
  localparam int OP_ARM = 6;
  localparam int OP_RESET = 8;
  localparam int OP_BIST = 9;
  localparam int OP_WINDOW = 10;
  localparam int OP_BOUNDARY = 11;
  localparam int OP_DRAIN = 12;
  localparam int OP_IDLE = 13;
  localparam int OP_READ_EITHER = 14;
  localparam int OP_SETTLE = 15;
  localparam int OP_WATCHDOG = 16;
  localparam int OP_RELEASE = 17;
  localparam int OP_OVERLAP = 18;
  localparam int OP_REFERENCE = 19;

  // expected chip kinds and stream flags
  localparam logic [3:0] EXACT = 4'd0;
  localparam logic [3:0] CLOSED = 4'd1;
  localparam logic [3:0] PASSED = 4'd2;
  localparam int RESYNC = 2;

  // reset and stream flags
  localparam int AFTER_WRITE = 1;
  localparam int NO_WAIT = 2;
  localparam int EARLY_REQUEST = 4;
  localparam int AFTER_REQUEST = 8;
  localparam int SCAN_ENTRY = 16;
  localparam int HOLD_CORE = 32;
  localparam int AFTER_RESET = 1;
  localparam int LATE_START = 2;
  localparam int ACK_LIMIT = 64;
  localparam int ARM_RELATIVE = 32'h10000;
  localparam int ARM_LATE = 32'h20000;

  // register addresses that the port answers by a handshake
  localparam logic [7:0] COMMIT_ADDRESS = 8'h10;
  localparam logic [7:0] STATUS_FIRST = 8'h20;
  localparam logic [7:0] STATUS_LAST = 8'h28;
  localparam logic [7:0] STATUS_ADDRESS = 8'h11;

  // cfg_clk runs at 20 ns from a start 3.7 ns after clk's, so the phase
  // between the clocks moves through every value in a run
  localparam real CFG_PERIOD_NS = 20.0;
  localparam real CFG_START_NS = 3.7;

  real period_ns;
  string test_name;
  string cases;
  int unsigned seed;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic smp_valid = 1'b0;
  logic [47:0] smp_i = '0;
  logic [47:0] smp_q = '0;
  logic frm_strobe = 1'b0;

  logic [LANES-1:0] chp_valid;
  logic [LANES-1:0] chp_pilot;
  logic [16*LANES-1:0] chp_i;
  logic [16*LANES-1:0] chp_q;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  logic bist_en = 1'b0;
  logic [2:0] bist_bank = '0;
  logic [8:0] bist_addr = '0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_rdata;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tcr dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .frm_strobe(frm_strobe),
    .chp_valid(chp_valid),
    .chp_pilot(chp_pilot),
    .chp_i(chp_i),
    .chp_q(chp_q),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .bist_en(bist_en),
    .bist_bank(bist_bank),
    .bist_addr(bist_addr),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_wdata(bist_wdata),
    .bist_rdata(bist_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.843;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(CFG_START_NS);
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // vectors
  logic [99:0] samples [MAX_SAMPLES];
  logic [63:0] expected [MAX_EXPECTED];
  logic [159:0] program_words [MAX_PROGRAM];

  int errors = 0;
  int chips_checked = 0;
  longint unsigned now = 0;
  bit between_cases = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", now, message);
  endfunction

  // sample stream
  longint unsigned stream_start = 0;
  int stream_first = 0;
  int stream_count = 0;
  longint unsigned early_sample = '1;
  bit stream_staged = 1'b0;
  int staged_first = 0;
  int staged_count = 0;

  // expected chips
  int expect_pointer = 0;
  int expect_base = 0;
  int expect_end = 0;
  int expect_required = 0;
  int expect_window = 0;
  bit resync_pending = 1'b0;

  // off-grid close: held-phase chips, then pass chips
  bit in_alternatives = 1'b0;
  bit boundary_switched = 1'b0;
  int boundary_seen = -1;
  int table_count = 0;
  longint unsigned table_time [MAX_TABLE];
  int table_chip [MAX_TABLE];

  // frame strobe: the header detector's queue
  int arm_count = 0;
  int arm_next = 0;
  int arm_chip [MAX_ARMS];
  longint unsigned arm_low [MAX_ARMS];
  longint unsigned arm_high [MAX_ARMS];
  int arm_delay [MAX_ARMS];
  int arm_echo [MAX_ARMS];
  bit arm_relative [MAX_ARMS];
  bit arm_late [MAX_ARMS];
  longint unsigned detector_strobe = '1;
  longint unsigned detector_echo = '1;
  int strobe_count = 0;
  longint unsigned strobe_times [MAX_ARMS];

  // reference chip: a late stream and late strobe ranges move by as many
  // cycles as it is shown after its earliest modelled cycle
  int reference_chip = -1;
  longint unsigned reference_low = 0;
  longint unsigned reference_high = 0;
  longint unsigned reference_seen = '1;

  // throughput window
  int window_record = -1;
  int window_length = 0;
  longint unsigned window_start = 0;
  bit window_open = 1'b0;
  bit window_done = 1'b0;
  longint unsigned window_chips = 0;

  function automatic logic [15:0] chip_index(logic [63:0] record);
    return record[47:32];
  endfunction

  function automatic bit chip_matches(logic [63:0] record, logic pilot, logic [15:0] value_i,
                                      logic [15:0] value_q);
    return pilot === record[56] && value_i === record[31:16] && value_q === record[15:0];
  endfunction

  function automatic string chip_text(logic pilot, logic [15:0] value_i, logic [15:0] value_q);
    string flag;
    flag = "";
    if (pilot)
      flag = ", pilot";
    return $sformatf("(%0d, %0d%s)", $signed(value_i), $signed(value_q), flag);
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("chip %0d %s", chip_index(record), chip_text(record[56], record[31:16], record[15:0]));
  endfunction

  function automatic longint unsigned lateness(string waiting);
    if (reference_seen == '1) begin
      fail($sformatf("the %s waits for reference chip %0d, which has not been shown", waiting, reference_chip));
      return 0;
    end
    return reference_seen > reference_low ? reference_seen - reference_low : 0;
  endfunction

  function automatic int table_lookup(longint unsigned time_value);
    for (int k = 0; k < table_count; k++)
      if (table_time[k] == time_value)
        return table_chip[k];
    return -1;
  endfunction

  // the off-grid boundary must fall on the first chip decided at t + 20
  function automatic void check_boundary();
    int expected_chip;
    expected_chip = -1;
    for (int k = 0; k < strobe_count; k++)
      if (table_lookup(strobe_times[k]) >= 0)
        expected_chip = table_lookup(strobe_times[k]);
    if (expected_chip < 0)
      fail($sformatf("off-grid close at chip %0d, but no strobe fell in the modelled range", boundary_seen));
    else if (boundary_seen != expected_chip)
      fail($sformatf("off-grid close at chip %0d, expected at chip %0d", boundary_seen, expected_chip));
    else
      $display("cycle %0d: off-grid close at chip %0d", now, boundary_seen);
  endfunction

  function automatic int resync_search(logic [1:0] pilot, logic [31:0] value_i, logic [31:0] value_q);
    for (int k = expect_pointer; k + 1 < expect_end && k < expect_pointer + expect_window; k++)
      if (expected[k][63:60] == EXACT && expected[k + 1][63:60] == EXACT
          && chip_matches(expected[k], pilot[0], value_i[15:0], value_q[15:0])
          && chip_matches(expected[k + 1], pilot[1], value_i[31:16], value_q[31:16]))
        return k;
    return -1;
  endfunction

  // one chip of a shown pair against the next expected chip; returns its index
  function automatic int take_chip(logic pilot, logic [15:0] value_i, logic [15:0] value_q);
    logic [63:0] record;
    bit closed_match;
    bit passed_match;
    int index;
    if (expect_pointer >= expect_end) begin
      fail($sformatf("chip %s beyond the expected stream", chip_text(pilot, value_i, value_q)));
      return -1;
    end
    record = expected[expect_pointer];
    index = int'(chip_index(record));
    chips_checked++;
    if (record[63:60] == EXACT) begin
      if (in_alternatives) begin
        in_alternatives = 1'b0;
        if (!boundary_switched)
          boundary_seen = index;
        check_boundary();
      end
      if (!chip_matches(record, pilot, value_i, value_q))
        fail($sformatf("got %s, expected %s", chip_text(pilot, value_i, value_q), record_text(record)));
      expect_pointer++;
      return index;
    end
    in_alternatives = 1'b1;
    closed_match = chip_matches(record, pilot, value_i, value_q);
    passed_match = chip_matches(expected[expect_pointer + 1], pilot, value_i, value_q);
    if (!boundary_switched && !closed_match && passed_match) begin
      boundary_switched = 1'b1;
      boundary_seen = index;
    end
    if (boundary_switched ? !passed_match : !closed_match)
      fail($sformatf("got %s for chip %0d, held phase %s, pass %s, in the order held then pass",
                     chip_text(pilot, value_i, value_q), index, record_text(record),
                     record_text(expected[expect_pointer + 1])));
    expect_pointer += 2;
    return index;
  endfunction

  task automatic check_pair();
    int found;
    int shown;
    longint unsigned late;
    if (resync_pending) begin
      found = resync_search(chp_pilot, chp_i, chp_q);
      resync_pending = 1'b0;
      if (found < 0) begin
        fail($sformatf("first pair after BIST, %s %s, is none of the next %0d expected chips",
                       chip_text(chp_pilot[0], chp_i[15:0], chp_q[15:0]),
                       chip_text(chp_pilot[1], chp_i[31:16], chp_q[31:16]), expect_window));
        expect_pointer = expect_end;
        return;
      end
      $display("cycle %0d: chips resume at chip %0d", now, chip_index(expected[found]));
      expect_pointer = found;
      expect_required = expect_required > found ? expect_required : found;
    end
    shown = take_chip(chp_pilot[0], chp_i[15:0], chp_q[15:0]);
    void'(take_chip(chp_pilot[1], chp_i[31:16], chp_q[31:16]));

    if (reference_chip >= 0 && shown == reference_chip) begin
      reference_seen = now;
      reference_chip = -1;
      if (now < reference_low || now > reference_high)
        fail($sformatf("reference chip %0d shown in cycle %0d, outside the modelled cycles %0d to %0d", shown, now,
                       reference_low, reference_high));
      else
        $display("cycle %0d: reference chip %0d shown, %0d cycles after its earliest cycle", now, shown,
                 now - reference_low);
    end

    // header detector
    if (arm_next < arm_count && shown == arm_chip[arm_next]) begin
      // a range relative to the stream's first cycle, for a stream that starts after a reset
      if (arm_relative[arm_next]) begin
        arm_low[arm_next] += stream_start;
        arm_high[arm_next] += stream_start;
      end
      if (arm_late[arm_next]) begin
        late = lateness("strobe");
        arm_low[arm_next] += late;
        arm_high[arm_next] += late;
      end
      detector_strobe = now + longint'(arm_delay[arm_next]);
      detector_echo = arm_echo[arm_next] > 0 ? detector_strobe + longint'(arm_echo[arm_next]) : '1;
      if (detector_strobe < arm_low[arm_next] || detector_strobe > arm_high[arm_next])
        fail($sformatf("strobe on chip %0d in cycle %0d is outside the modelled cycles %0d to %0d", shown,
                       detector_strobe, arm_low[arm_next], arm_high[arm_next]));
      $display("cycle %0d: chip %0d shown in slot 0, strobe in cycle %0d", now, shown, detector_strobe);
      if (strobe_count < MAX_ARMS)
        strobe_times[strobe_count++] = detector_strobe;
      arm_next++;
    end

    if (window_record >= 0 && !window_open && !window_done && expect_pointer > window_record) begin
      window_open = 1'b1;
      window_start = now;
    end
  endtask

  // clocked bench: the outputs of the cycle that ends, then the inputs of the next
  always @(posedge clk) begin
    logic [99:0] line;
    if (now < 2 || between_cases)
      ;
    else if ($isunknown(chp_valid) && rst_n)
      fail("chip valid is unknown");
    else if (chp_valid != '0 && !rst_n)
      fail($sformatf("chip valid %b while rst_n is low", chp_valid));
    else if (chp_valid != '0 && bist_en && now >= bist_quiet_from)
      fail($sformatf("chip valid %b during BIST", chp_valid));
    else if (chp_valid != '0 && chp_valid != '1)
      fail($sformatf("chip valid %b, a pair is shown whole", chp_valid));
    else if (chp_valid == '1)
      check_pair();

    if (window_open) begin
      window_chips += longint'(chp_valid[0]) + longint'(chp_valid[1]);
      if (now + 1 >= window_start + longint'(window_length)) begin
        window_open = 1'b0;
        window_done = 1'b1;
        $display("FIGURE chips_per_cycle %0.4f", real'(window_chips) / real'(window_length));
      end
    end

    now = now + 1;

    if (now >= stream_start && now < stream_start + longint'(stream_count)) begin
      line = samples[stream_first + int'(now - stream_start)];
      smp_valid <= line[96];
      smp_i <= line[95:48];
      smp_q <= line[47:0];
    end else begin
      // a sample in the first cycle after a core reset, which must not be accepted
      smp_valid <= now == early_sample;
      smp_i <= {$urandom(), $urandom()};
      smp_q <= {$urandom(), $urandom()};
    end
    frm_strobe <= now == detector_strobe || now == detector_echo;
  end

  // register port
  event write_done;
  event request_presented;
  bit early_request = 1'b0;

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int edges;
    bit at_once;
    bit early;
    // only a commit and a core status read may wait for a handshake
    at_once = write ? address != COMMIT_ADDRESS : address < STATUS_FIRST || address > STATUS_LAST;
    early = early_request;
    if (early_request) begin
      early_request = 1'b0;
      if (write || cfg_addr != address)
        fail($sformatf("program asks for 0x%02h, but 0x%02h was presented after the reset", address, cfg_addr));
    end else begin
      // inputs change 2 ns after the edge, inside the port's window
      @(posedge cfg_clk);
      #(2.0);
      cfg_req = 1'b1;
      cfg_we = write;
      cfg_addr = address;
      cfg_wdata = data;
      ->request_presented;
    end
    edges = 0;
    do begin
      @(posedge cfg_clk);
      edges++;
    end while (cfg_ack !== 1'b1 && edges < ACK_LIMIT);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for 0x%02h after %0d cfg_clk edges", address, edges));
    else if (!early && at_once && edges != 2)
      fail($sformatf("transfer at 0x%02h acknowledged at edge %0d, not at once", address, edges - 1));
    else if (!early && edges > 13)
      fail($sformatf("transfer at 0x%02h acknowledged at edge %0d, after edge 12", address, edges - 1));
    read_data = cfg_rdata;
    if (write)
      ->write_done;
    #(2.0);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
  endtask

  // acknowledge rules
  logic ack_before = 1'b0;

  // with a random start the reset acts at the first edge at the latest, so
  // the outputs are judged from the second edge on
  int cfg_edges = 0;

  always @(posedge cfg_clk) begin
    if (cfg_edges < 2) begin
      cfg_edges++;
    end else begin
      if (cfg_ack === 1'b1 && !cfg_rst_n)
        fail("cfg_ack high while cfg_rst_n is low");
      if (cfg_ack === 1'b1 && ack_before)
        fail("cfg_ack high for more than one cycle");
      if ($isunknown(cfg_ack) && cfg_rst_n)
        fail("cfg_ack is unknown");
    end
    ack_before <= cfg_ack === 1'b1;
  end

  // resets: each pin low for its length in ns, asserted and released between
  // the edges of its own clock
  event reset_request;
  int reset_core_ns = 0;
  int reset_cfg_ns = 0;
  int reset_offset = 0;
  int reset_flags = 0;
  logic [7:0] reset_read_address = '0;
  int resets_running = 0;
  longint unsigned core_release = 0;

  task automatic pulse_core(int length_ns, bit hold);
    real phase;
    // placed so that the release falls in mid-cycle
    phase = period_ns / 2.0 - (real'(length_ns) - period_ns * $floor(real'(length_ns) / period_ns));
    if (phase < 0.5)
      phase = phase + period_ns;
    @(posedge clk);
    #(phase);
    rst_n = 1'b0;
    if (hold)
      return;
    #(real'(length_ns));
    release_core();
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    core_release = now;
    // the core leaves reset at the second edge, so the sample of the first
    // cycle is dropped and the stream's first sample is taken at the third
    if (stream_staged) begin
      stream_staged = 1'b0;
      early_sample = now + 1;
      stream_first = staged_first;
      stream_count = staged_count;
      stream_start = now + 2;
    end
  endtask

  task automatic pulse_cfg(int length_ns, bit request, logic [7:0] address);
    @(negedge cfg_clk);
    #(1.0);
    cfg_rst_n = 1'b0;
    #(real'(length_ns));
    if (request) begin
      // a read presented in the first cycle after the reset ends
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = address;
      early_request = 1'b1;
    end
    cfg_rst_n = 1'b1;
  endtask

  // scan mode may change only while both resets are asserted
  task automatic scan_entry();
    wait (!rst_n && !cfg_rst_n);
    #(10.0);
    scan_mode = 1'b1;
    #(20.0);
    if (rst_n || cfg_rst_n)
      fail("a reset ended while scan_mode was high");
    scan_mode = 1'b0;
  endtask

  initial forever begin
    @(reset_request);
    if ((reset_flags & AFTER_WRITE) != 0) begin
      @(write_done);
      repeat (reset_offset) @(posedge clk);
    end else if ((reset_flags & AFTER_REQUEST) != 0) begin
      @(request_presented);
      repeat (reset_offset) @(posedge clk);
    end
    fork
      if (reset_core_ns > 0)
        pulse_core(reset_core_ns, (reset_flags & HOLD_CORE) != 0);
      if (reset_cfg_ns > 0)
        pulse_cfg(reset_cfg_ns, (reset_flags & EARLY_REQUEST) != 0, reset_read_address);
      if ((reset_flags & SCAN_ENTRY) != 0)
        scan_entry();
    join
    resets_running--;
  end

  // overlapping resets: rst_n and cfg_rst_n low together and released in a
  // given order, or cfg_rst_n alone, with STATUS read at every transfer after
  // the first one
  localparam int FIRST_AT_FOUR = 1;
  localparam int STATE_READ_FIRST = 2;
  localparam int CORE_RAN = 4;
  localparam int CORE_WAITED = 8;
  localparam int COMMIT_FIRST = 16;
  localparam int CONFIGURATION_ALONE = 32;
  localparam int OVERLAP_EDGES = 48;
  localparam int ALONE_EDGES = 16;
  localparam real RESET_MIN_NS = 80.0;
  localparam real RACE_NS = 0.5;
  localparam real SHIFT_STEP_NS = 0.37;
  localparam int SHIFT_TRIES = 640;
  localparam logic [31:0] CORE_RESET_WORD = 32'h8000_0000;
  localparam logic [31:0] RESET_SEEN = 32'h8;
  localparam logic [31:0] PENDING = 32'h2;

  realtime clk_times [2] = '{0.0, 0.0};
  realtime cfg_times [2] = '{0.0, 0.0};

  always @(posedge clk)
    clk_times = '{clk_times[1], $realtime};

  always @(posedge cfg_clk)
    cfg_times = '{cfg_times[1], $realtime};

  // the count-th edge after a time, and the distance to the nearest edge
  function automatic realtime edge_after(realtime moment, realtime edges [2], int count);
    real period;
    period = edges[1] - edges[0];
    return edges[1] + period * ($floor((moment - edges[1]) / period) + real'(count));
  endfunction

  function automatic real edge_distance(realtime moment, realtime edges [2]);
    real period;
    real phase;
    period = edges[1] - edges[0];
    phase = moment - edges[1] - period * $floor((moment - edges[1]) / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  // Every transfer that begins at edge n sees rst_n and the core's load
  // request as they were at edge n - 2. CFG_RESET_SEEN reads 1 at edges 3 and 4
  // by the reset value of its synchronizer.
  task automatic overlap(int core_ps, int gap_ps, int shift_ps, int flags, int step);
    real core_ns;
    real core_fall;
    real cfg_fall;
    real shift;
    realtime start;
    realtime core_rise;
    realtime cfg_rise;
    realtime core_sample;
    realtime cfg_leaves;
    realtime sample_seen;
    logic core_pin [OVERLAP_EDGES + 1];
    logic [31:0] expected;
    int begin_edge;
    int first_edge;
    int ack_edge;
    bit alone;
    bit reload;
    bit commit_first;
    bit commit_at_once;
    bit committed;
    bit found;
    bit ran;
    bit done;
    bit acked;
    bit pending_cleared;
    bit seen_cleared;
    string trace;
    string order;

    alone = (flags & CONFIGURATION_ALONE) != 0;
    reload = !alone;
    commit_first = (flags & COMMIT_FIRST) != 0;
    core_ns = real'(core_ps) / 1000.0;
    core_fall = 0.0;
    cfg_fall = core_ns + real'(gap_ps) / 1000.0 - RESET_MIN_NS;
    if (cfg_fall < 0.0) begin
      core_fall = -cfg_fall;
      cfg_fall = 0.0;
    end
    first_edge = (flags & FIRST_AT_FOUR) != 0 ? 4 : 3;
    commit_at_once = 1'b1;
    committed = 1'b0;
    done = 1'b0;
    pending_cleared = 1'b0;
    seen_cleared = 1'b0;
    trace = "";

    // move the start until no release falls within RACE_NS of an edge that
    // samples it, and the core's first sample after its release falls on the
    // side of the configuration release that the program asks for
    @(posedge clk);
    start = $realtime;
    found = 1'b0;
    ran = alone;
    core_sample = 0.0;
    for (int k = 0; k < SHIFT_TRIES && !found; k++) begin
      shift = real'(shift_ps) / 1000.0 + SHIFT_STEP_NS * real'(k);
      cfg_rise = start + shift + cfg_fall + RESET_MIN_NS;
      if (alone) begin
        found = edge_distance(cfg_rise, cfg_times) > RACE_NS;
      end else begin
        core_rise = start + shift + core_fall + core_ns;
        core_sample = edge_after(core_rise, clk_times, 3);
        cfg_leaves = edge_after(cfg_rise, cfg_times, 2);
        ran = core_sample < cfg_leaves;
        found = edge_distance(core_rise, clk_times) > RACE_NS && edge_distance(core_rise, cfg_times) > RACE_NS
             && edge_distance(cfg_rise, cfg_times) > RACE_NS
             && (core_sample > cfg_leaves + RACE_NS || cfg_leaves > core_sample + RACE_NS)
             && ((flags & CORE_RAN) == 0 || ran) && ((flags & CORE_WAITED) == 0 || !ran);
      end
    end
    if (!found) begin
      fail($sformatf("overlap step %0d: no start within %0d tries gives the asked-for release", step, SHIFT_TRIES));
      return;
    end
    #(shift);

    fork
      if (!alone) begin
        #(core_fall);
        rst_n = 1'b0;
        #(core_ns);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        sample_seen = $realtime;
      end

      begin
        #(cfg_fall);
        cfg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        cfg_rst_n = 1'b1;
      end

      begin
        wait (!cfg_rst_n);
        @(posedge cfg_clk);
        #(2.0);
        // a commit at edge 3 always begins before the reload, so AT_STROBE = 1
        // shows that the reload carries it whatever that bit says
        cfg_req = first_edge == 3;
        cfg_we = commit_first;
        cfg_addr = commit_first ? COMMIT_ADDRESS : (flags & STATE_READ_FIRST) != 0 ? STATUS_FIRST : STATUS_ADDRESS;
        cfg_wdata = {31'd0, commit_first && reload};
        wait (cfg_rst_n);
        begin_edge = first_edge;

        for (int n = 1; n <= OVERLAP_EDGES && !done; n++) begin
          @(posedge cfg_clk);
          core_pin[n] = rst_n;
          acked = cfg_ack === 1'b1;
          ack_edge = n - 1;

          if (acked && ack_edge < first_edge) begin
            fail($sformatf("overlap step %0d: cfg_ack at edge %0d after cfg_rst_n rises", step, ack_edge));
          end else if (acked && cfg_we) begin
            trace = {trace, $sformatf(" %0d:commit", ack_edge)};
            if (commit_at_once && ack_edge != begin_edge)
              fail($sformatf("overlap step %0d: commit from edge %0d acknowledged at edge %0d, expected at once", step,
                             begin_edge, ack_edge));
            else if (!commit_at_once && (ack_edge == begin_edge || ack_edge > begin_edge + 11))
              fail($sformatf("overlap step %0d: commit from edge %0d acknowledged at edge %0d, expected after the reload and by edge %0d",
                             step, begin_edge, ack_edge, begin_edge + 11));
            committed = 1'b1;
            begin_edge = n + 1;
          end else if (acked && cfg_addr == STATUS_FIRST) begin
            trace = {trace, $sformatf(" %0d:%h", ack_edge, cfg_rdata)};
            if (!core_pin[begin_edge - 2] && (ack_edge != begin_edge || cfg_rdata !== CORE_RESET_WORD))
              fail($sformatf("overlap step %0d: state read from edge %0d gives 0x%08h at edge %0d, expected 0x%08h at once",
                             step, begin_edge, cfg_rdata, ack_edge, CORE_RESET_WORD));
            else if (core_pin[begin_edge - 2] && (ack_edge > begin_edge + 11 || cfg_rdata !== 32'h0))
              fail($sformatf("overlap step %0d: state read from edge %0d gives 0x%08h at edge %0d, expected 0 by edge %0d",
                             step, begin_edge, cfg_rdata, ack_edge, begin_edge + 11));
            begin_edge = n + 1;
          end else if (acked) begin
            trace = {trace, $sformatf(" %0d:%h", ack_edge, cfg_rdata[3:0])};
            if (ack_edge != begin_edge) begin
              fail($sformatf("overlap step %0d: STATUS read from edge %0d acknowledged at edge %0d", step, begin_edge,
                             ack_edge));
            end else if (begin_edge <= 4) begin
              expected = RESET_SEEN | (reload ? PENDING : 32'h0) | {31'd0, !core_pin[begin_edge - 2]};
              if (cfg_rdata !== expected)
                fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h, expected 0x%08h", step, begin_edge,
                               cfg_rdata, expected));
            end else if (!core_pin[begin_edge - 2]) begin
              if (cfg_rdata !== 32'h3)
                fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h with rst_n low at edge %0d, expected 0x00000003",
                               step, begin_edge, cfg_rdata, begin_edge - 2));
            end else if (!reload && !committed) begin
              // the core runs on its set from before the reset and owes no load
              if (cfg_rdata !== RESET_SEEN)
                fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h after a configuration reset alone, expected 0x%08h",
                               step, begin_edge, cfg_rdata, RESET_SEEN));
              done = begin_edge >= ALONE_EDGES;
            end else begin
              // CFG_RESET_SEEN holds until the set takes effect only if the core ran while the configuration side was
              // in reset
              if (cfg_rdata[31:4] != '0 || cfg_rdata[0] || cfg_rdata[2])
                fail($sformatf("overlap step %0d: STATUS at edge %0d reads 0x%08h with the core out of reset", step,
                               begin_edge, cfg_rdata));
              if (begin_edge <= 6 && !cfg_rdata[1])
                fail($sformatf("overlap step %0d: COMMIT_PENDING is 0 at edge %0d, before the reload", step, begin_edge));
              if (pending_cleared && cfg_rdata[1])
                fail($sformatf("overlap step %0d: COMMIT_PENDING is 1 again at edge %0d", step, begin_edge));
              if (cfg_rdata[3] && (!ran || seen_cleared || !cfg_rdata[1]))
                fail($sformatf("overlap step %0d: CFG_RESET_SEEN is 1 at edge %0d, expected 0", step, begin_edge));
              if (!cfg_rdata[3] && ran && begin_edge <= 6)
                fail($sformatf("overlap step %0d: CFG_RESET_SEEN is 0 at edge %0d, though the core ran before the configuration side",
                               step, begin_edge));
              pending_cleared |= !cfg_rdata[1];
              seen_cleared |= !cfg_rdata[3];
              done = cfg_rdata == 32'h0;
            end
            begin_edge = n + 1;
          end

          #(2.0);
          if (n == 3 && first_edge == 4) begin
            // the reload has begun at edge 3 if rst_n was high at edge 1, and
            // a commit at edge 4 then waits for it and takes its own AT_STROBE
            commit_at_once = !reload || !core_pin[1];
            cfg_wdata = {31'd0, commit_first && reload && commit_at_once};
            cfg_req = 1'b1;
          end
          if (acked) begin
            cfg_we = 1'b0;
            cfg_addr = STATUS_ADDRESS;
            cfg_wdata = '0;
          end
        end
        cfg_req = 1'b0;
        if (!done)
          fail($sformatf("overlap step %0d: STATUS is not 0 by edge %0d after cfg_rst_n rises", step, OVERLAP_EDGES));
      end
    join

    if (alone) begin
      $display("cycle %0d: rst_n high, configuration reset alone, STATUS by edge:%s", now, trace);
      return;
    end
    if (sample_seen > core_sample + 0.01 || core_sample > sample_seen + 0.01)
      fail($sformatf("overlap step %0d: the core's first sample came at %0.3f ns, not at %0.3f ns", step, sample_seen,
                     core_sample));
    if (cfg_rise > core_rise)
      order = $sformatf("%0.1f ns before", cfg_rise - core_rise);
    else
      order = $sformatf("%0.1f ns after", core_rise - cfg_rise);
    if (ran)
      order = {order, " cfg_rst_n, the core runs while the configuration side is in reset"};
    else
      order = {order, " cfg_rst_n, the core leaves reset after the configuration side"};
    $display("cycle %0d: rst_n low %0.0f ns, rises %s, STATUS by edge:%s", now, core_ns, order, trace);
  endtask

  // BIST port
  localparam int BIST_ENTER = 0;
  localparam int BIST_WRITE = 1;
  localparam int BIST_READ = 2;
  localparam int BIST_LEAVE = 3;
  localparam int BIST_WRITE_READ = 4;
  localparam int BIST_READ_LIMIT = 10;
  localparam int BIST_SETTLE = 3;

  longint unsigned bist_quiet_from = '1;
  int bist_latency = -1;

  function automatic logic [63:0] bist_pattern(logic [31:0] seed);
    return {seed ^ 32'hA5C3_5A3C, ~seed};
  endfunction

  task automatic bist_step(int action, logic [31:0] address, logic [31:0] seed, int step);
    int waited;
    case (action)
      BIST_ENTER: begin
        wait_until(longint'(address), step);
        @(negedge clk);
        bist_en = 1'b1;
        bist_quiet_from = now + BIST_SETTLE;
      end
      BIST_WRITE, BIST_READ, BIST_WRITE_READ: begin
        @(negedge clk);
        bist_bank = address[11:9];
        bist_addr = address[8:0];
        bist_wdata = bist_pattern(seed);
        bist_wen = action != BIST_READ;
        bist_ren = action == BIST_READ;
        // the same row read back in the next cycle
        if (action == BIST_WRITE_READ) begin
          @(negedge clk);
          bist_wen = 1'b0;
          bist_ren = 1'b1;
        end
        @(negedge clk);
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        if (action != BIST_WRITE) begin
          waited = 0;
          while (bist_rdata !== bist_pattern(seed) && waited < BIST_READ_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          if (bist_rdata !== bist_pattern(seed))
            fail($sformatf("BIST read of SRAM %0d row %0d gives 0x%016h, written 0x%016h", address[11:9],
                           address[8:0], bist_rdata, bist_pattern(seed)));
          else if (bist_latency < 0)
            bist_latency = waited;
          else if (waited != bist_latency)
            fail($sformatf("BIST read of SRAM %0d row %0d takes %0d cycles, the first took %0d", address[11:9],
                           address[8:0], waited + 1, bist_latency + 1));
        end
      end
      BIST_LEAVE: begin
        wait_until(longint'(address), step);
        @(negedge clk);
        bist_en = 1'b0;
        bist_quiet_from = '1;
        $display("cycle %0d: BIST ends, read data %0d cycles after the read request", now, bist_latency + 1);
      end
      default: fail($sformatf("unknown BIST step %0d", action));
    endcase
  endtask

  task automatic wait_until(longint unsigned time_value, int step);
    if (now > time_value)
      fail($sformatf("program step %0d is %0d cycles late", step, now - time_value));
    while (now < time_value)
      @(negedge clk);
  endtask

  task automatic run_program();
    logic [159:0] word;
    int code;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] read_data;
    int either_choice;
    either_choice = -1;
    for (int step = 0; step < MAX_PROGRAM; step++) begin
      word = program_words[step];
      code = int'(word[159:128]);
      a = word[127:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      case (code)
        OP_END: return;
        OP_WAIT: wait_until(longint'(a), step);
        OP_STREAM: begin
          if ((d & AFTER_RESET) != 0) begin
            // starts when the next core reset ends
            staged_first = int'(b);
            staged_count = int'(c);
            stream_staged = 1'b1;
          end else begin
            longint unsigned late;
            late = 0;
            if ((d & LATE_START) != 0) begin
              wait_until(longint'(a) - 1, step);
              late = lateness("stream");
            end
            wait_until(longint'(a) + late - 1, step);
            stream_start = longint'(a) + late;
            stream_first = int'(b);
            stream_count = int'(c);
          end
        end
        OP_WATCHDOG: watchdog_limit = longint'(a);
        OP_EXPECT: begin
          if (expect_pointer < expect_required)
            fail($sformatf("only %0d of %0d required chips were shown", expect_pointer - expect_base,
                           expect_required - expect_base));
          expect_base = int'(a);
          expect_pointer = int'(a);
          expect_end = int'(a + b);
          expect_required = int'(a + c);
          expect_window = int'(d[31:8]);
          resync_pending = (d[7:0] & RESYNC) != 0;
          in_alternatives = 1'b0;
          boundary_switched = 1'b0;
        end
        OP_DRAIN: begin
          int waited;
          waited = 0;
          while (expect_pointer < expect_required && waited < int'(a)) begin
            @(negedge clk);
            waited++;
          end
          if (expect_pointer < expect_required)
            fail($sformatf("only %0d of %0d required chips after %0d more cycles", expect_pointer - expect_base,
                           expect_required - expect_base, a));
        end
        OP_WRITE: register_access(1'b1, a[7:0], b, read_data);
        OP_READ: begin
          register_access(1'b0, a[7:0], 32'h0, read_data);
          if ((read_data & c) !== (b & c))
            fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", a[7:0],
                           read_data, b, c));
        end
        OP_READ_EITHER: begin
          logic [31:0] mask;
          int choice;
          mask = {d[1] ? 8'h80 : 8'h00, d[31:8]};
          register_access(1'b0, a[7:0], 32'h0, read_data);
          choice = (read_data & mask) == (b & mask) ? 0 : (read_data & mask) == (c & mask) ? 1 : -1;
          if (choice < 0 || (d[0] && choice != either_choice))
            fail($sformatf("register 0x%02h reads 0x%08h, expected the %s of 0x%08h and 0x%08h", a[7:0], read_data,
                           d[0] ? "same choice" : "one", b & mask, c & mask));
          either_choice = choice;
        end
        OP_ARM: begin
          if (arm_count < MAX_ARMS) begin
            arm_chip[arm_count] = int'(a);
            arm_low[arm_count] = longint'(b);
            arm_high[arm_count] = longint'(c);
            arm_relative[arm_count] = (d & ARM_RELATIVE) != 0;
            arm_late[arm_count] = (d & ARM_LATE) != 0;
            arm_delay[arm_count] = int'(d[7:0]);
            arm_echo[arm_count] = int'(d[15:8]);
            arm_count++;
          end
        end
        OP_BOUNDARY: begin
          if (table_count < MAX_TABLE) begin
            table_time[table_count] = longint'(a);
            table_chip[table_count] = int'(b);
            table_count++;
          end
        end
        OP_REFERENCE: begin
          reference_chip = int'(a);
          reference_low = longint'(b);
          reference_high = longint'(c);
          reference_seen = '1;
        end
        OP_WINDOW: begin
          window_record = int'(a);
          window_length = int'(b);
        end
        OP_RESET: begin
          if ((d & (AFTER_WRITE | AFTER_REQUEST)) == 0)
            wait_until(longint'(a), step);
          reset_offset = int'(a);
          reset_core_ns = int'(b);
          reset_cfg_ns = int'(c);
          reset_flags = int'(d[7:0]);
          reset_read_address = d[15:8];
          resets_running++;
          ->reset_request;
          if ((d & NO_WAIT) == 0)
            wait (resets_running == 0);
        end
        OP_SETTLE: wait (resets_running == 0);
        OP_RELEASE: begin
          wait_until(longint'(a), step);
          @(posedge clk);
          #(period_ns / 2.0);
          release_core();
          if ((d & EARLY_REQUEST) != 0) begin
            // a read in the first cfg_clk cycle after the release, presented
            // while cfg_clk is high to keep the port's input window
            if (!cfg_clk) begin
              @(posedge cfg_clk);
              #(1.0);
            end
            cfg_req = 1'b1;
            cfg_we = 1'b0;
            cfg_addr = d[15:8];
            early_request = 1'b1;
          end
        end
        OP_IDLE: repeat (int'(a)) @(negedge clk);
        OP_OVERLAP: overlap(int'(a), int'(b), int'(c), int'(d), step);
        OP_BIST: bist_step(int'(a), b, c, step);
        default: fail($sformatf("unknown program operation %0d at step %0d", code, step));
      endcase
    end
  endtask

  longint unsigned watchdog_limit = 40000;

  initial begin
    wait (now >= watchdog_limit);
    fail($sformatf("watchdog after %0d cycles", watchdog_limit));
    $display("BENCH FAIL");
    $finish(0);
  end

  // the end of one case's program
  task automatic close_case(string name);
    if (expect_pointer < expect_required)
      fail($sformatf("only %0d of %0d required chips were shown", expect_pointer - expect_base,
                     expect_required - expect_base));
    if (in_alternatives)
      fail("the run ended inside the off-grid close");
    if (arm_next < arm_count)
      fail($sformatf("chip %0d, which the header detector waits for, was never shown in slot 0",
                     arm_chip[arm_next]));
    if (window_record >= 0 && !window_done)
      fail("the throughput window did not complete");
    $display("case %s: %0d chips checked, %0d errors so far", name, chips_checked, errors);
  endtask

  // a later case of the same run starts from the bench's first state, with its
  // cycle count from zero; the design keeps its state until both resets
  task automatic open_case(string name);
    between_cases = 1'b1;
    @(negedge clk);
    now = 0;
    stream_start = 0;
    stream_first = 0;
    stream_count = 0;
    early_sample = '1;
    stream_staged = 1'b0;
    staged_first = 0;
    staged_count = 0;
    expect_pointer = 0;
    expect_base = 0;
    expect_end = 0;
    expect_required = 0;
    expect_window = 0;
    resync_pending = 1'b0;
    in_alternatives = 1'b0;
    boundary_switched = 1'b0;
    boundary_seen = -1;
    table_count = 0;
    arm_count = 0;
    arm_next = 0;
    detector_strobe = '1;
    detector_echo = '1;
    strobe_count = 0;
    reference_chip = -1;
    reference_low = 0;
    reference_high = 0;
    reference_seen = '1;
    window_record = -1;
    window_length = 0;
    window_start = 0;
    window_open = 1'b0;
    window_done = 1'b0;
    window_chips = 0;
    core_release = 0;
    bist_quiet_from = '1;
    watchdog_limit = 40000;
    $readmemh({cases, "/", name, ".smp.hex"}, samples);
    $readmemh({cases, "/", name, ".exp.hex"}, expected);
    $readmemh({cases, "/", name, ".prg.hex"}, program_words);
    $display("case %s", name);
  endtask

  initial begin
    string next_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    void'($urandom(seed));
    $readmemh({cases, "/", test_name, ".smp.hex"}, samples);
    $readmemh({cases, "/", test_name, ".exp.hex"}, expected);
    $readmemh({cases, "/", test_name, ".prg.hex"}, program_words);
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);

    // both resets together at the start, asserted by an edge rather than
    // from time 0 so that the asynchronous resets act before the first clock
    #(0.5);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      pulse_core(80, 1'b0);
      pulse_cfg(80, 1'b0, 8'h0);
    join
    repeat (3) @(posedge cfg_clk);

    run_program();

    // +then=NAME runs another case after this one, from both resets
    if ($value$plusargs("then=%s", next_name)) begin
      close_case(test_name);
      open_case(next_name);
      #(0.5);
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      between_cases = 1'b0;
      fork
        pulse_core(80, 1'b0);
        pulse_cfg(80, 1'b0, 8'h0);
      join
      repeat (3) @(posedge cfg_clk);
      run_program();
    end

    if (expect_pointer < expect_required)
      fail($sformatf("only %0d of %0d required chips were shown", expect_pointer - expect_base,
                     expect_required - expect_base));
    if (in_alternatives)
      fail("the run ended inside the off-grid close");
    if (arm_next < arm_count)
      fail($sformatf("chip %0d, which the header detector waits for, was never shown in slot 0",
                     arm_chip[arm_next]));
    if (window_record >= 0 && !window_done)
      fail("the throughput window did not complete");
    $display("%0d chips checked, %0d errors", chips_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish(0);
  end

endmodule
