// Statistics lag lines

module sic_stats_lines (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift,
  input  logic        rotate,
  input  logic [31:0] uk_in,
  input  logic [31:0] un_in,
  output logic [31:0] uk_out,
  output logic [31:0] un_out
);

  localparam int DEPTH = 34;

  logic                  gclk;
  logic [DEPTH*32-1:0]   uk_line;
  logic [DEPTH*32-1:0]   un_line;

  // clock only on a shift or a rotation
  sic_clock_gate u_gate (
    .clk     (clk),
    .enable  (shift | rotate),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // insert at lag 0, or close the ring so that the read port walks the lags
  always_ff @(posedge gclk) begin
    uk_line <= {uk_line[(DEPTH-1)*32-1:0], shift ? uk_in : uk_out};
    un_line <= {un_line[(DEPTH-1)*32-1:0], shift ? un_in : un_out};
  end

  assign uk_out = uk_line[DEPTH*32-1 -: 32];
  assign un_out = un_line[DEPTH*32-1 -: 32];

endmodule
