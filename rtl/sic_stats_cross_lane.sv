// Statistics cross lane

module sic_stats_cross_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic [1:0]  part,
  input  logic        flip,
  input  logic [6:0]  word,
  input  logic [15:0] x,
  input  logic [15:0] y,
  input  logic        first,
  input  logic        acc_half,
  input  logic        rb_go,
  input  logic [7:0]  rb_addr,
  output logic        busy_next,
  output logic        active,
  output logic        ram_en,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [47:0] ram_wdata,
  input  logic [47:0] ram_rdata
);

  logic signed [15:0] op_x;
  logic signed [15:0] op_y;
  logic               op_high;
  logic               op_flip;
  logic [24:0]        part_sum;
  logic [24:0]        part_carry;
  logic [24:0]        newer_bytes;
  logic [24:0]        older_bytes;
  logic [24:0]        part_base;
  logic [24:0]        part_next;
  logic [32:0]        word_value;
  logic               first_q;
  logic [47:0]        old_value;
  logic [24:0]        low_sum;
  logic [23:0]        low_q;
  logic               low_carry;
  logic [8:0]         word_high_q;
  logic [23:0]        old_high_q;
  logic [23:0]        high_q;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               valid4;
  logic               valid5;
  logic               valid6;
  logic [1:0]         part1;
  logic [1:0]         part2;
  logic [6:0]         word1;
  logic [6:0]         word2;
  logic [6:0]         word3;
  logic [6:0]         word4;
  logic [6:0]         word5;
  logic [6:0]         word6;
  logic               read_next;
  logic               low_clk;
  logic               high_clk;

  // register the operands, one byte of y a cycle
  always_ff @(posedge clk) begin
    op_x    <= x;
    op_y    <= y;
    op_high <= part[0];
    op_flip <= flip;
  end

  sic_stats_mult_half u_mult (
    .clk     (clk),
    .a       (op_x),
    .b       (op_y),
    .high    (op_high),
    .flip    (op_flip),
    .sum_q   (part_sum),
    .carry_q (part_carry)
  );

  // follow the four parts of a word, then the word through the split addition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2 && (part2 == 2'd3);
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    part1 <= part;
    part2 <= part1;
    word1 <= word;
    word2 <= word1;
    word3 <= word2;
    word4 <= word3;
    word5 <= word4;
    word6 <= word5;
  end

  // sum the low-byte and the high-byte parts apart, each within 25 bits; part k
  // adds to the result of part k - 2, which is one register further down
  assign part_base = part2[1] ? older_bytes : '0;
  assign part_next = part_base + part_sum + part_carry;

  always_ff @(posedge clk) begin
    newer_bytes <= part_next;
    older_bytes <= newer_bytes;
  end

  // word = low + 256 * high, with the high bytes in the newer register
  always_ff @(posedge clk) begin
    word_value <= {25'(signed'(older_bytes[24:8])) + newer_bytes, older_bytes[7:0]};
  end

  // first sample of a block writes, later ones add, low half then high half
  always_ff @(posedge clk) begin
    first_q <= first;
  end

  assign old_value = first_q ? '0 : ram_rdata;
  assign low_sum   = {1'b0, old_value[23:0]} + {1'b0, word_value[23:0]};

  sic_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (valid4),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (valid4) begin
      low_q       <= low_sum[23:0];
      low_carry   <= low_sum[24];
      word_high_q <= word_value[32:24];
      old_high_q  <= old_value[47:24];
    end
  end

  // a readback may reuse the read register, so the high half uses the copy
  sic_clock_gate u_high_gate (
    .clk     (clk),
    .enable  (valid5),
    .scan_en (scan_en),
    .gclk    (high_clk)
  );

  always_ff @(posedge high_clk) begin
    if (valid5) begin
      high_q <= old_high_q + 24'(signed'(word_high_q)) + 24'(low_carry);
    end
  end

  assign ram_wdata = {high_q, low_q};

  // read while the last part is in the operand stage, write two cycles after the
  // high half so that writes keep the other parity from reads
  assign read_next = valid1 && (part1 == 2'd3);
  assign busy_next = read_next | valid6;
  assign active    = valid1 | valid2 | valid3 | valid4 | valid5 | valid6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_en <= busy_next | rb_go;
      ram_we <= valid6;
      if (valid6) begin
        ram_addr <= {acc_half, word6};
      end else if (read_next) begin
        ram_addr <= {acc_half, word1};
      end else begin
        ram_addr <= rb_addr;
      end
    end
  end

endmodule
