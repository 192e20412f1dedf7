// Statistics half-rate multiplier

module sic_stats_mult_half (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic               high,
  input  logic               flip,
  output logic [24:0]        sum_q,
  output logic [24:0]        carry_q
);

  // -sum(2^(16+2i)) over the four rows, modulo 2^25
  localparam logic [24:0] ROW_BIAS = 25'h1AB_0000;

  logic [16:0]      b_ext;
  logic [16:0]      a_single;
  logic [16:0]      a_double;
  logic [3:0][2:0]  triple;
  logic [3:0]       one;
  logic [3:0]       two;
  logic [3:0]       negate;
  logic [3:0][16:0] field;
  logic [4:0][24:0] rows;
  logic [24:0]      sum_a;
  logic [24:0]      carry_a;
  logic [24:0]      sum_b;
  logic [24:0]      carry_b;
  logic [24:0]      sum_c;
  logic [24:0]      carry_c;

  function automatic logic [24:0] majority(input logic [24:0] x, input logic [24:0] y, input logic [24:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  assign b_ext    = {b, 1'b0};
  assign a_single = {a[15], a};
  assign a_double = {a, 1'b0};

  // radix-4 Booth digits of the selected byte of b, negated on flip
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      triple[i] = high ? b_ext[2*i+8 +: 3] : b_ext[2*i +: 3];
      one[i]    = triple[i][1] ^ triple[i][0];
      two[i]    = (triple[i] == 3'b100) || (triple[i] == 3'b011);
      negate[i] = (triple[i][2] && (triple[i] != 3'b111)) ^ flip;
      if (one[i]) begin
        field[i] = a_single;
      end else if (two[i]) begin
        field[i] = a_double;
      end else begin
        field[i] = '0;
      end
      if (negate[i]) begin
        field[i] = ~field[i];
      end
    end
  end

  // rows with inverted sign bits; the +1 of a negated row sits in the gap of the next row
  always_comb begin
    rows = '0;
    for (int i = 0; i < 4; i++) begin
      rows[i] = 25'({~field[i][16], field[i][15:0]}) << (2 * i);
    end
    for (int i = 1; i < 4; i++) begin
      rows[i][2*i-2] = negate[i-1];
    end
    rows[4]    = ROW_BIAS;
    rows[4][6] = negate[3];
  end

  // reduce five rows to two
  assign sum_a   = rows[0] ^ rows[1] ^ rows[2];
  assign carry_a = majority(rows[0], rows[1], rows[2]) << 1;
  assign sum_b   = sum_a ^ carry_a ^ rows[3];
  assign carry_b = majority(sum_a, carry_a, rows[3]) << 1;
  assign sum_c   = sum_b ^ carry_b ^ rows[4];
  assign carry_c = majority(sum_b, carry_b, rows[4]) << 1;

  always_ff @(posedge clk) begin
    sum_q   <= sum_c;
    carry_q <= carry_c;
  end

endmodule
