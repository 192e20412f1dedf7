// Statistics mixer and integrators

module sic_stats_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] u,
  input  logic [31:0] e,
  input  logic [4:0]  phase,
  input  logic        first,
  input  logic        last,
  output logic        dump,
  output logic [15:0] e_i,
  output logic [15:0] e_q,
  output logic [15:0] uk_i,
  output logic [15:0] uk_q,
  output logic [15:0] un_i,
  output logic [15:0] un_q
);

  logic [3:0]         step;
  logic [31:0]        u_q;
  logic [31:0]        e_q_reg;
  logic [4:0]         phase_q;
  logic               first_q;
  logic               last_q;
  logic               use_sin;
  logic [1:0]         operand_sel;
  logic               negate;
  logic               mul_flip;
  logic [4:0]         table_index;
  logic signed [15:0] table_value;
  logic signed [15:0] mul_a;
  logic signed [15:0] mul_b;
  logic signed [31:0] product;
  logic signed [31:0] held_product;
  logic signed [32:0] pair_sum;
  logic signed [18:0] mixed;
  logic               update;
  logic [5:0][21:0]   integ;
  logic [21:0]        integ_next;
  logic [5:0][15:0]   decimated;
  logic               sample_clk;
  logic               integ_clk;
  logic               dump_clk;
  logic               held_clk;

  // step through the frame, 1 to 14 after the sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 4'd1;
    end else if (step == 4'd14) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 4'd1;
    end
  end

  // capture the sample
  sic_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    u_q     <= u;
    e_q_reg <= e;
    phase_q <= phase;
    first_q <= first;
    last_q  <= last;
  end

  // operand order: ei.C eq.S eq.C -ei.S ui.C uq.S -uq.S uq.C -ui.S ui.S
  always_comb begin
    case (step)
      4'd1:    begin operand_sel = 2'd0; use_sin = 1'b0; negate = 1'b0; end
      4'd2:    begin operand_sel = 2'd1; use_sin = 1'b1; negate = 1'b0; end
      4'd3:    begin operand_sel = 2'd1; use_sin = 1'b0; negate = 1'b0; end
      4'd4:    begin operand_sel = 2'd0; use_sin = 1'b1; negate = 1'b1; end
      4'd5:    begin operand_sel = 2'd2; use_sin = 1'b0; negate = 1'b0; end
      4'd6:    begin operand_sel = 2'd3; use_sin = 1'b1; negate = 1'b0; end
      4'd7:    begin operand_sel = 2'd3; use_sin = 1'b1; negate = 1'b1; end
      4'd8:    begin operand_sel = 2'd3; use_sin = 1'b0; negate = 1'b0; end
      4'd9:    begin operand_sel = 2'd2; use_sin = 1'b1; negate = 1'b1; end
      default: begin operand_sel = 2'd2; use_sin = 1'b1; negate = 1'b0; end
    endcase
  end

  // S[p] is C[p - 8]
  assign table_index = use_sin ? phase_q - 5'd8 : phase_q;

  always_comb begin
    case (table_index)
      5'd0:    table_value = 16'sd16384;
      5'd1:    table_value = 16'sd16069;
      5'd2:    table_value = 16'sd15137;
      5'd3:    table_value = 16'sd13623;
      5'd4:    table_value = 16'sd11585;
      5'd5:    table_value = 16'sd9102;
      5'd6:    table_value = 16'sd6270;
      5'd7:    table_value = 16'sd3196;
      5'd8:    table_value = 16'sd0;
      5'd9:    table_value = -16'sd3196;
      5'd10:   table_value = -16'sd6270;
      5'd11:   table_value = -16'sd9102;
      5'd12:   table_value = -16'sd11585;
      5'd13:   table_value = -16'sd13623;
      5'd14:   table_value = -16'sd15137;
      5'd15:   table_value = -16'sd16069;
      5'd16:   table_value = -16'sd16384;
      5'd17:   table_value = -16'sd16069;
      5'd18:   table_value = -16'sd15137;
      5'd19:   table_value = -16'sd13623;
      5'd20:   table_value = -16'sd11585;
      5'd21:   table_value = -16'sd9102;
      5'd22:   table_value = -16'sd6270;
      5'd23:   table_value = -16'sd3196;
      5'd24:   table_value = 16'sd0;
      5'd25:   table_value = 16'sd3196;
      5'd26:   table_value = 16'sd6270;
      5'd27:   table_value = 16'sd9102;
      5'd28:   table_value = 16'sd11585;
      5'd29:   table_value = 16'sd13623;
      5'd30:   table_value = 16'sd15137;
      default: table_value = 16'sd16069;
    endcase
  end

  // register the operands
  always_ff @(posedge clk) begin
    case (operand_sel)
      2'd0:    mul_a <= e_q_reg[31:16];
      2'd1:    mul_a <= e_q_reg[15:0];
      2'd2:    mul_a <= u_q[31:16];
      default: mul_a <= u_q[15:0];
    endcase
    mul_b    <= table_value;
    mul_flip <= negate;
  end

  sic_stats_mult u_mult (
    .clk  (clk),
    .a    (mul_a),
    .b    (mul_b),
    .flip (mul_flip),
    .p    (product)
  );

  // hold the first product of each pair
  sic_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (step == 4'd4 || step == 4'd6 || step == 4'd8 || step == 4'd11),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (step == 4'd4 || step == 4'd6 || step == 4'd8 || step == 4'd11) begin
      held_product <= product;
    end
  end

  // combine the pair and drop 14 fraction bits
  assign pair_sum = 33'(held_product) + 33'(product);

  always_ff @(posedge clk) begin
    mixed <= 19'(pair_sum >>> 14);
  end

  // integrate in the order ek_i, ek_q, uk_i, un_i, uk_q, un_q
  assign update = (step == 4'd6) || (step == 4'd8) || (step == 4'd10) ||
                  (step == 4'd11) || (step == 4'd13) || (step == 4'd14);

  assign integ_next = first_q ? 22'(mixed) : integ[0] + 22'(mixed);

  sic_clock_gate u_integ_gate (
    .clk     (clk),
    .enable  (update),
    .scan_en (scan_en),
    .gclk    (integ_clk)
  );

  always_ff @(posedge integ_clk) begin
    integ <= {integ_next, integ[5:1]};
  end

  // dump the sums divided by 64 after the last sample
  sic_clock_gate u_dump_gate (
    .clk     (clk),
    .enable  (update && last_q),
    .scan_en (scan_en),
    .gclk    (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    decimated <= {integ_next[21:6], decimated[5:1]};
  end

  assign dump = (step == 4'd14) && last_q;

  assign e_i  = decimated[0];
  assign e_q  = decimated[1];
  assign uk_i = decimated[2];
  assign un_i = decimated[3];
  assign uk_q = decimated[4];
  assign un_q = decimated[5];

endmodule
