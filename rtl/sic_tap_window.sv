// Tap window

module sic_tap_window #(
  parameter int LENGTH = 7
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     shift,
  input  logic                     copy,
  input  logic [(LENGTH-1)*32-1:0] copy_taps,
  input  logic                     head_load,
  input  logic [31:0]              head_data,
  output logic [LENGTH*32-1:0]     taps
);

  logic                     body_clk;
  logic                     head_clk;
  logic [(LENGTH-1)*32-1:0] body;
  logic [31:0]              head;

  // gate body and head clocks
  sic_clock_gate u_body_gate (
    .clk     (clk),
    .enable  (shift),
    .scan_en (scan_en),
    .gclk    (body_clk)
  );

  sic_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  // shift or take the shadow
  always_ff @(posedge body_clk) begin
    if (copy) begin
      body <= copy_taps;
    end else begin
      body <= taps[(LENGTH-1)*32-1:0];
    end
  end

  // load h(n, D) into position 0
  always_ff @(posedge head_clk) begin
    head <= head_data;
  end

  assign taps = {body, head};

endmodule
