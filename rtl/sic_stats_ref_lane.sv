// Statistics ref lane

module sic_stats_ref_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  logic               op_flip;
  logic signed [31:0] product;
  logic signed [31:0] held_product;
  logic               first_q;
  logic [47:0]        old_value;
  logic [25:0]        low_sum;
  logic [23:0]        low_q;
  logic [1:0]         low_carry;
  logic signed [9:0]  high_terms;
  logic signed [9:0]  high_terms_q;
  logic [23:0]        old_high_q;
  logic [23:0]        high_q;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               valid4;
  logic               valid5;
  logic               second1;
  logic               second2;
  logic               second3;
  logic [6:0]         word1;
  logic [6:0]         word2;
  logic [6:0]         word3;
  logic [6:0]         word4;
  logic [6:0]         word5;
  logic               read_next;
  logic               low_clk;

  // register the operands; a subtracted product is negated in the multiplier
  always_ff @(posedge clk) begin
    op_x    <= x;
    op_y    <= y;
    op_flip <= second & subtract;
  end

  sic_stats_mult u_mult (
    .clk  (clk),
    .a    (op_x),
    .b    (op_y),
    .flip (op_flip),
    .p    (product)
  );

  // follow each product, then the word through the split addition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3 & second3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    second1 <= second;
    second2 <= second1;
    second3 <= second2;
    word1   <= word;
    word2   <= word1;
    word3   <= word2;
    word4   <= word3;
    word5   <= word4;
  end

  always_ff @(posedge clk) begin
    held_product <= product;
    first_q      <= first;
  end

  // first sample of a block writes, later ones add
  assign old_value = first_q ? '0 : ram_rdata;

  // low 24 bits of stored value and both products, with a carry of up to 2
  assign low_sum    = {2'b00, old_value[23:0]} + {2'b00, held_product[23:0]} + {2'b00, product[23:0]};
  assign high_terms = 10'(signed'(held_product[31:24])) + 10'(signed'(product[31:24]));

  always_ff @(posedge clk) begin
    low_carry    <= low_sum[25:24];
    high_terms_q <= high_terms;
  end

  // keep the read word, because a readback may reuse the read register
  sic_clock_gate u_low_gate (
    .clk     (clk),
    .enable  (valid3 && second3),
    .scan_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (valid3 && second3) begin
      low_q      <= low_sum[23:0];
      old_high_q <= old_value[47:24];
    end
  end

  // high 24 bits in the next cycle
  always_ff @(posedge clk) begin
    high_q <= old_high_q + 24'(high_terms_q) + 24'(low_carry);
  end

  // a third cycle keeps writes on the other parity from reads
  always_ff @(posedge clk) begin
    ram_wdata <= {high_q, low_q};
  end

  assign read_next = valid1 & ~second1;
  assign busy_next = read_next | valid5;
  assign active    = valid1 | valid2 | valid3 | valid4 | valid5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en   <= 1'b0;
      ram_we   <= 1'b0;
      ram_addr <= '0;
    end else begin
      ram_en <= busy_next | rb_go;
      ram_we <= valid5;
      if (valid5) begin
        ram_addr <= {acc_half, word5};
      end else if (read_next) begin
        ram_addr <= {acc_half, word1};
      end else begin
        ram_addr <= rb_addr;
      end
    end
  end

endmodule
