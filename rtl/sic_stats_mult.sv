// Statistics multiplier

module sic_stats_mult (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic               flip,
  output logic signed [31:0] p
);

  // two's-complement sum of -2^(16+2i) over the eight rows
  localparam logic [31:0] ROW_BIAS = 32'hAAAB_0000;

  logic [16:0]      b_ext;
  logic [16:0]      a_single;
  logic [16:0]      a_double;
  logic [7:0][2:0]  triple;
  logic [7:0]       one;
  logic [7:0]       two;
  logic [7:0]       negate;
  logic [7:0][16:0] field;
  logic [8:0][31:0] rows;
  logic [31:0]      sum_a;
  logic [31:0]      carry_a;
  logic [31:0]      sum_b;
  logic [31:0]      carry_b;
  logic [31:0]      sum_c;
  logic [31:0]      carry_c;
  logic [31:0]      sum_d;
  logic [31:0]      carry_d;
  logic [31:0]      sum_e;
  logic [31:0]      carry_e;
  logic [31:0]      sum_f;
  logic [31:0]      carry_f;
  logic [31:0]      sum_g;
  logic [31:0]      carry_g;
  logic [31:0]      sum_q;
  logic [31:0]      carry_q;

  function automatic logic [31:0] majority(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  assign b_ext    = {b, 1'b0};
  assign a_single = {a[15], a};
  assign a_double = {a, 1'b0};

  // radix-4 Booth digits of b, negated on flip
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      triple[i] = b_ext[2*i +: 3];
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
    for (int i = 0; i < 8; i++) begin
      rows[i] = 32'({~field[i][16], field[i][15:0]}) << (2 * i);
    end
    for (int i = 1; i < 8; i++) begin
      rows[i][2*i-2] = negate[i-1];
    end
    rows[8]     = ROW_BIAS;
    rows[8][14] = negate[7];
  end

  // reduce nine rows to two
  assign sum_a   = rows[0] ^ rows[1] ^ rows[2];
  assign carry_a = majority(rows[0], rows[1], rows[2]) << 1;
  assign sum_b   = rows[3] ^ rows[4] ^ rows[5];
  assign carry_b = majority(rows[3], rows[4], rows[5]) << 1;
  assign sum_c   = rows[6] ^ rows[7] ^ rows[8];
  assign carry_c = majority(rows[6], rows[7], rows[8]) << 1;
  assign sum_d   = sum_a ^ carry_a ^ sum_b;
  assign carry_d = majority(sum_a, carry_a, sum_b) << 1;
  assign sum_e   = carry_b ^ sum_c ^ carry_c;
  assign carry_e = majority(carry_b, sum_c, carry_c) << 1;
  assign sum_f   = sum_d ^ carry_d ^ sum_e;
  assign carry_f = majority(sum_d, carry_d, sum_e) << 1;
  assign sum_g   = sum_f ^ carry_f ^ carry_e;
  assign carry_g = majority(sum_f, carry_f, carry_e) << 1;

  always_ff @(posedge clk) begin
    sum_q   <= sum_g;
    carry_q <= carry_g;
  end

  // carry-propagate in the second cycle
  always_ff @(posedge clk) begin
    p <= sum_q + carry_q;
  end

endmodule
