// Statistics ref lane

module sic_stats_ref_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic        second,
  input  logic        subtract,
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
  logic signed [31:0] product;
  logic signed [31:0] held_product;
  logic [47:0]        old_value;
  logic [47:0]        first_term;
  logic [47:0]        second_term;
  logic [47:0]        partial_sum;
  logic [47:0]        partial_carry;
  logic [47:0]        new_value;
  logic               first_q;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               second1;
  logic               second2;
  logic               second3;
  logic               subtract1;
  logic               subtract2;
  logic               subtract3;
  logic [6:0]         word1;
  logic [6:0]         word2;
  logic [6:0]         word3;
  logic               read_next;
  logic               write_next;

  // register the operands
  always_ff @(posedge clk) begin
    op_x <= x;
    op_y <= y;
  end

  sic_stats_mult u_mult (
    .clk (clk),
    .a   (op_x),
    .b   (op_y),
    .p   (product)
  );

  // follow each product through the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    second1   <= second;
    second2   <= second1;
    second3   <= second2;
    subtract1 <= subtract;
    subtract2 <= subtract1;
    subtract3 <= subtract2;
    word1     <= word;
    word2     <= word1;
    word3     <= word2;
  end

  // add both products of the word to the stored sum, or write them on the first sample
  always_ff @(posedge clk) begin
    held_product <= product;
  end

  always_ff @(posedge clk) begin
    first_q <= first;
  end

  assign old_value   = first_q ? '0 : ram_rdata;
  assign first_term  = 48'(held_product);
  assign second_term = subtract3 ? ~48'(product) : 48'(product);

  // carry-save the three terms; the +1 of a subtraction goes in as carry
  assign partial_sum   = old_value ^ first_term ^ second_term;
  assign partial_carry = {(old_value[46:0] & first_term[46:0]) |
                          (old_value[46:0] & second_term[46:0]) |
                          (first_term[46:0] & second_term[46:0]), 1'b0};

  sic_stats_add #(
    .WIDTH (48),
    .BLOCK (12)
  ) u_add (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (subtract3),
    .sum      (new_value)
  );

  always_ff @(posedge clk) begin
    ram_wdata <= new_value;
  end

  // read while the first product is in the operand stage, write after the sum
  assign read_next  = valid1 & ~second1;
  assign write_next = valid3 & second3;
  assign busy_next  = read_next | write_next;
  assign active     = valid1 | valid2 | valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_en <= busy_next | rb_go;
      ram_we <= write_next;
      if (write_next) begin
        ram_addr <= {acc_half, word3};
      end else if (read_next) begin
        ram_addr <= {acc_half, word1};
      end else begin
        ram_addr <= rb_addr;
      end
    end
  end

endmodule
