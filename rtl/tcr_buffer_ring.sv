module tcr_buffer_ring #(
  parameter int QUEUE_WORDS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_mode,

  input  logic          halt,

  // completed words from the packer
  input  logic          word_done,
  input  logic [10:0]   word_address,
  input  logic [127:0]  word_data,

  // a word left the output queue
  input  logic          queue_pop,

  output logic          parity,

  // sram controls; one pair at most is accessed in a cycle, so the pairs
  // share the address and the write data
  output logic [3:0]    pair_men,
  output logic [3:0]    pair_wen,
  output logic [3:0]    pair_ren,
  output logic [8:0]    sram_addr,
  output logic [127:0]  sram_din
);

  localparam int CreditBits = 3;

  // access parity, 0 in even cycles. It resets to 1 because the input
  // registers hold every chip for a cycle, and the chips then meet the same
  // access phase as they have at the carrier's output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b1;
    end else begin
      parity <= !parity;
    end
  end

  // the controls loaded now act in the next cycle
  logic next_even;
  logic next_odd;

  assign next_even = parity;
  assign next_odd = !parity;

  // a completed word waits here for the next even cycle; words complete at
  // least two cycles apart, so it is written before the next one arrives
  logic         write_clk;
  logic [10:0]  write_address;
  logic         write_pending;
  logic         write_now;
  logic [10:0]  write_address_now;

  tcr_clock_gate u_write_gate (
    .clk       (clk),
    .en        (word_done),
    .scan_mode (scan_mode),
    .gclk      (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_din <= word_data;
    write_address <= word_address;
  end

  assign write_now = !halt && next_even && (write_pending || word_done);
  assign write_address_now = write_pending ? write_address : word_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (halt || write_now) begin
      write_pending <= 1'b0;
    end else if (word_done) begin
      write_pending <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (write_pending && word_done) !== 1'b1);

  // written words and reads, both in ring order
  logic [11:0]           written_word;
  logic [11:0]           read_word;
  logic [CreditBits-1:0] reserved;
  logic                  read_issue;

  assign read_issue = !halt && next_odd && read_word != written_word && reserved < CreditBits'(QUEUE_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_word <= '0;
      read_word <= '0;
      reserved <= '0;
    end else if (halt) begin
      written_word <= '0;
      read_word <= '0;
      reserved <= '0;
    end else begin
      if (write_now) begin
        written_word <= written_word + 12'd1;
      end
      if (read_issue) begin
        read_word <= read_word + 12'd1;
      end
      reserved <= reserved + CreditBits'(read_issue) - CreditBits'(queue_pop);
    end
  end

  // the ring holds 2,048 words, and every read has a queue word reserved
  assert property (@(posedge clk) disable iff (!rst_n) (12'(written_word - read_word) > 12'd2048) !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n) (reserved > CreditBits'(QUEUE_WORDS)) !== 1'b1);

  // sram controls
  for (genvar pair = 0; pair < 4; pair++) begin : g_control
    logic write_here;
    logic read_here;

    assign write_here = write_now && write_address_now[10:9] == 2'(pair);
    assign read_here = read_issue && read_word[10:9] == 2'(pair);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_men[pair] <= 1'b0;
        pair_wen[pair] <= 1'b0;
        pair_ren[pair] <= 1'b0;
      end else begin
        pair_men[pair] <= write_here || read_here;
        pair_wen[pair] <= write_here;
        pair_ren[pair] <= read_here;
      end
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= write_now ? write_address_now[8:0] : read_word[8:0];
  end

endmodule
