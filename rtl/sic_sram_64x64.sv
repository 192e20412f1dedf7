// SRAM wrapper, 64x64

module sic_sram_64x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          en,
  input  logic          we,
  input  logic [5:0]   addr,
  input  logic [63:0]  wdata,
  input  logic [63:0]  wmask,
  output logic [63:0]  rdata
);

  logic [63:0] dout;
  logic        access_q;
  logic        capture_clk;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture the read data next to the macro pins in the cycle after each
  // access. The macro output changes only on an access and holds otherwise, so
  // the register holds what a capture in every cycle would.
  always_ff @(posedge clk) begin
    access_q <= en;
  end

  sic_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (access_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= dout;
  end

endmodule
