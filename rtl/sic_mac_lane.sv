// MAC lane

module sic_mac_lane (
  input  logic               clk,
  input  logic [15:0]        coef,
  input  logic [15:0]        sample,
  input  logic               to_i,
  input  logic               to_q,
  output logic signed [23:0] part_high,
  output logic signed [23:0] part_low,
  output logic               add_i,
  output logic               add_q
);

  logic signed [15:0] coef_value;
  logic signed [7:0]  sample_high;
  logic signed [8:0]  sample_low;

  assign coef_value  = signed'(coef);
  assign sample_high = signed'(sample[15:8]);
  assign sample_low  = signed'({1'b0, sample[7:0]});

  // form two 16x8 partial products
  always_ff @(posedge clk) begin
    part_high <= coef_value * sample_high;
    part_low  <= 24'(coef_value * sample_low);
    add_i     <= to_i;
    add_q     <= to_q;
  end

endmodule
