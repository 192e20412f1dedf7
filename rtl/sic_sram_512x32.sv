// SRAM wrapper, 512x32

module sic_sram_512x32 (
  input  logic          clk,
  input  logic          en,
  input  logic          we,
  input  logic [8:0]   addr,
  input  logic [31:0]  wdata,
  input  logic [31:0]  wmask,
  output logic [31:0]  rdata
);

  logic [31:0] dout;
  logic        read_d;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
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

  // capture read data next to the macro pins
  always_ff @(posedge clk) begin
    read_d <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_d) begin
      rdata <= dout;
    end
  end

endmodule
