// MAC lane

module sic_mac_lane (
  input  logic               clk,
  input  logic [15:0]        sample_next,
  input  logic               to_i,
  input  logic               to_q,
  input  logic [15:0]        coef,
  output logic signed [23:0] part_high,
  output logic signed [23:0] part_low,
  output logic               add_i,
  output logic               add_q
);

  logic [16:0]        bits;
  logic [7:0]         one_next;
  logic [7:0]         two_next;
  logic [7:0]         neg_next;
  logic [7:0]         one;
  logic [7:0]         two;
  logic [7:0]         neg;
  logic signed [16:0] row [8];
  logic [7:0]         fix_low;
  logic [7:0]         fix_high;

  // recode the sample into radix-4 Booth digits
  assign bits = {sample_next, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      one_next[digit] = bits[2*digit+1] ^ bits[2*digit];
      two_next[digit] = (bits[2*digit+2] && !bits[2*digit+1] && !bits[2*digit]) || (!bits[2*digit+2] && bits[2*digit+1] && bits[2*digit]);
      neg_next[digit] = bits[2*digit+2];
    end
  end

  // Keep lanes that share a sample on separate digit registers, because one
  // register would reach multipliers far apart through long wires.
  (* keep *)
  always_ff @(posedge clk) begin
    one <= one_next;
    two <= two_next;
    neg <= neg_next;
  end

  // select a multiple of the coefficient per digit
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      if (one[digit]) begin
        row[digit] = 17'(signed'(coef));
      end else if (two[digit]) begin
        row[digit] = {coef, 1'b0};
      end else begin
        row[digit] = '0;
      end
      if (neg[digit]) begin
        row[digit] = ~row[digit];
      end
    end
  end

  assign fix_low  = {1'b0, neg[3], 1'b0, neg[2], 1'b0, neg[1], 1'b0, neg[0]};
  assign fix_high = {1'b0, neg[7], 1'b0, neg[6], 1'b0, neg[5], 1'b0, neg[4]};

  // Sum four rows for each half. The low half holds the low byte as a signed
  // value and the high half carries its sign bit back, as Booth recoding does.
  always_ff @(posedge clk) begin
    part_low  <= 24'(row[0]) + (24'(row[1]) <<< 2) + (24'(row[2]) <<< 4) + (24'(row[3]) <<< 6) + 24'(fix_low);
    part_high <= 24'(row[4]) + (24'(row[5]) <<< 2) + (24'(row[6]) <<< 4) + (24'(row[7]) <<< 6) + 24'(fix_high);
    add_i     <= to_i;
    add_q     <= to_q;
  end

endmodule
