// Transmit-image stage

module sic_tx_image (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_down,
  input  logic        frame_start,
  input  logic [27:0] tx_data,
  input  logic [63:0] cfg_tx_img,
  output logic [31:0] u_data
);

  logic        operand_clk;
  logic        sum_clk;
  logic        hold_clk;
  logic        result_clk;
  logic [27:0] sample;
  logic [63:0] matrix;
  logic [6:1]  step;
  logic        sum_take;
  logic        sum_clear;

  logic signed [15:0] coef;
  logic [13:0]        operand;
  logic signed [6:0]  operand_high;
  logic signed [7:0]  operand_low;
  logic signed [22:0] part_high;
  logic signed [22:0] part_low;
  logic signed [30:0] product;
  logic signed [30:0] sum;
  logic [15:0]        u_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (link_down) begin
      step <= '0;
    end else begin
      step <= {step[5:1], frame_start};
    end
  end

  // Shift the sample and matrix after the capture, so that the multiplier
  // reads fixed bits (A11 x_i, A12 x_q, A21 x_i, A22 x_q) without a select.
  sic_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (frame_start || step[1] || step[2] || step[3]),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (frame_start) begin
      sample <= {tx_data[13:0], tx_data[27:14]};
      matrix <= cfg_tx_img;
    end else begin
      sample <= {sample[13:0], sample[27:14]};
      matrix <= {16'd0, matrix[63:16]};
    end
  end

  assign coef    = signed'(matrix[15:0]);
  assign operand = sample[13:0];

  assign operand_high = signed'(operand[13:7]);
  assign operand_low  = signed'({1'b0, operand[6:0]});

  always_ff @(posedge clk) begin
    part_high <= coef * operand_high;
    part_low  <= 23'(coef * operand_low);
  end

  // decode the sum steps a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_take  <= 1'b0;
      sum_clear <= 1'b0;
    end else if (link_down) begin
      sum_take  <= 1'b0;
      sum_clear <= 1'b0;
    end else begin
      sum_take  <= step[1] || step[2] || step[3] || step[4];
      sum_clear <= step[1] || step[3];
    end
  end

  // sum pairs, then shift and saturate
  assign product = {{1{part_high[22]}}, part_high, 7'd0} + {{8{part_low[22]}}, part_low};

  sic_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_take),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (sum_take) begin
      sum <= (sum_clear ? 31'sd0 : sum) + product;
    end
  end

  function automatic logic [15:0] saturate(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  sic_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (step[4]),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (step[4]) begin
      u_i <= saturate(sum[30:12]);
    end
  end

  // hold u[n] until the next frame
  sic_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (step[6]),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (step[6]) begin
      u_data <= {u_i, saturate(sum[30:12])};
    end
  end

endmodule
