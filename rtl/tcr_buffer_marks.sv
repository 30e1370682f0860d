module tcr_buffer_marks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        halt,

  // ring address of a chip with a skip mark, from the write side
  input  logic        push,
  input  logic [13:0] push_chip,

  // marks taken back by the read side, oldest first
  input  logic [1:0]  pop_count,

  output logic        first_valid,
  output logic [13:0] first_chip,
  output logic        second_valid,
  output logic [13:0] second_chip
);

  localparam int Entries = 16;

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] level;
  logic       store;

  // a mark that finds the queue full is lost
  assign store = push && !halt && level != 5'(Entries);

  logic [Entries-1:0][13:0] entry_chip;

  for (genvar entry = 0; entry < Entries; entry++) begin : g_entry
    logic        entry_clk;
    logic [13:0] mark_chip;

    tcr_clock_gate u_gate (
      .clk       (clk),
      .en        (store && write_pointer == 4'(entry)),
      .scan_mode (scan_mode),
      .gclk      (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mark_chip <= push_chip;
    end

    assign entry_chip[entry] = mark_chip;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else if (halt) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(store);
      read_pointer <= read_pointer + 4'(pop_count);
      level <= level + 5'(store) - 5'(pop_count);
    end
  end

  assign first_valid = level != 5'd0;
  assign first_chip = entry_chip[read_pointer];
  assign second_valid = level > 5'd1;
  assign second_chip = entry_chip[4'(read_pointer + 4'd1)];

  assert property (@(posedge clk) disable iff (!rst_n) (5'(pop_count) > level) !== 1'b1);

endmodule
