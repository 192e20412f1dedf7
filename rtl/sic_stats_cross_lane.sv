// Statistics cross lane

module sic_stats_cross_lane (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [32:0]        part_sum;
  logic [32:0]        part_carry;
  logic [32:0]        word_sum;
  logic [32:0]        word_base;
  logic [32:0]        parts_sum;
  logic [32:0]        parts_carry;
  logic [32:0]        word_next;
  logic [47:0]        old_value;
  logic [47:0]        new_value;
  logic               first_q;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic [1:0]         part1;
  logic [1:0]         part2;
  logic [6:0]         word1;
  logic [6:0]         word2;
  logic [6:0]         word3;
  logic               read_next;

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

  // follow the four parts of a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2 && (part2 == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    part1 <= part;
    part2 <= part1;
    word1 <= word;
    word2 <= word1;
    word3 <= word2;
  end

  // accumulate the parts modulo 2^33, which holds the word exactly
  assign word_base = (part2 == 2'd0) ? '0 : word_sum;

  assign parts_sum   = word_base ^ part_sum ^ part_carry;
  assign parts_carry = {(word_base[31:0] & part_sum[31:0]) |
                        (word_base[31:0] & part_carry[31:0]) |
                        (part_sum[31:0] & part_carry[31:0]), 1'b0};

  sic_stats_add #(
    .WIDTH (33),
    .BLOCK (12)
  ) u_word_add (
    .a        (parts_sum),
    .b        (parts_carry),
    .carry_in (1'b0),
    .sum      (word_next)
  );

  always_ff @(posedge clk) begin
    word_sum <= word_next;
  end

  // first sample of a block writes, later ones add
  always_ff @(posedge clk) begin
    first_q <= first;
  end

  assign old_value = first_q ? '0 : ram_rdata;

  sic_stats_add #(
    .WIDTH (48),
    .BLOCK (12)
  ) u_sum_add (
    .a        (old_value),
    .b        (48'(signed'(word_sum))),
    .carry_in (1'b0),
    .sum      (new_value)
  );

  always_ff @(posedge clk) begin
    ram_wdata <= new_value;
  end

  // read while the third part is in the operand stage, write after the sum
  assign read_next = valid1 && (part1 == 2'd2);
  assign busy_next = read_next | valid3;
  assign active    = valid1 | valid2 | valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_en <= busy_next | rb_go;
      ram_we <= valid3;
      if (valid3) begin
        ram_addr <= {acc_half, word3};
      end else if (read_next) begin
        ram_addr <= {acc_half, word1};
      end else begin
        ram_addr <= rb_addr;
      end
    end
  end

endmodule
