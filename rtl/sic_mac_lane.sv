// MAC lane

module sic_mac_lane #(
  parameter bit ADD_I = 1'b1,
  parameter bit ADD_Q = 1'b0
) (
  input  logic               clk,
  input  logic               acc_clk,
  input  logic [15:0]        coef,
  input  logic [15:0]        sample,
  input  logic               to_i,
  input  logic               to_q,
  input  logic               acc_first,
  output logic signed [34:0] acc_i,
  output logic signed [34:0] acc_q
);

  logic signed [15:0] coef_value;
  logic signed [7:0]  sample_high;
  logic signed [8:0]  sample_low;
  logic signed [23:0] part_high;
  logic signed [23:0] part_low;
  logic signed [34:0] product;

  assign coef_value  = signed'(coef);
  assign sample_high = signed'(sample[15:8]);
  assign sample_low  = signed'({1'b0, sample[7:0]});

  // form two 16x8 partial products
  always_ff @(posedge clk) begin
    part_high <= coef_value * sample_high;
    part_low  <= 24'(coef_value * sample_low);
  end

  // add both into the accumulator
  assign product = {{3{part_high[23]}}, part_high, 8'd0} + {{11{part_low[23]}}, part_low};

  if (ADD_I) begin : g_acc_i
    logic add_i;

    always_ff @(posedge clk) begin
      add_i <= to_i;
    end

    always_ff @(posedge acc_clk) begin
      acc_i <= (acc_first ? 35'sd0 : acc_i) + (add_i ? product : 35'sd0);
    end
  end else begin : g_no_i
    logic unused_to_i;
    assign unused_to_i = to_i;
    assign acc_i = '0;
  end

  if (ADD_Q) begin : g_acc_q
    logic add_q;

    always_ff @(posedge clk) begin
      add_q <= to_q;
    end

    always_ff @(posedge acc_clk) begin
      acc_q <= (acc_first ? 35'sd0 : acc_q) + (add_q ? product : 35'sd0);
    end
  end else begin : g_no_q
    logic unused_to_q;
    assign unused_to_q = to_q;
    assign acc_q = '0;
  end

endmodule
