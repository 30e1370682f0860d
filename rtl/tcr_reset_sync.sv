module tcr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic release_meta;
  logic release_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_out <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_out <= release_meta;
    end
  end

  // scan takes the reset straight from the pin so that it stays controllable
  assign rst_sync_n = scan_mode ? rst_n : release_out;

endmodule
