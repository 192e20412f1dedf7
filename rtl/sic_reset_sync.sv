// Reset synchronizer

module sic_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Assert and release on the clock edge. An asynchronous assertion would clear
  // registers that feed the other synchronous domain at an arbitrary time.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // hold reset inactive while shifting
  assign rst_out_n = stage2 | scan_en;

endmodule
