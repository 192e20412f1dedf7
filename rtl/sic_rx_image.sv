// Receive-image stage

module sic_rx_image (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_down,
  input  logic        frame_start,
  input  logic        rx_avail,
  input  logic [31:0] rx_data,
  output logic        rx_pop,
  input  logic [63:0] cfg_rx_img,
  output logic        y_valid,
  output logic [31:0] y_data,
  input  logic        y_taken
);

  logic [2:0]  credit;
  logic [6:1]  step;
  logic        operand_clk;
  logic        sum_clk;
  logic        hold_clk;
  logic        result_clk;
  logic [31:0] sample;
  logic [63:0] matrix;

  logic signed [15:0] coef;
  logic [15:0]        operand;
  logic signed [7:0]  operand_high;
  logic signed [8:0]  operand_low;
  logic signed [23:0] part_high;
  logic signed [23:0] part_low;
  logic signed [32:0] product;
  logic signed [32:0] sum;
  logic               sum_first;
  logic [15:0]        y_i;

  // pop one sample per started frame
  assign rx_pop = rx_avail && (credit != 3'd0) && (step == 6'd0) && !y_valid && !link_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 3'd0;
    end else if (link_down) begin
      credit <= 3'd0;
    end else if (frame_start && !rx_pop) begin
      credit <= credit + 3'd1;
    end else if (rx_pop && !frame_start) begin
      credit <= credit - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (link_down) begin
      step <= '0;
    end else begin
      step <= {step[5:1], rx_pop};
    end
  end

  // Shift the sample and matrix after the capture, so that the multiplier
  // reads fixed bits (B11 r_i, B12 r_q, B21 r_i, B22 r_q) without a select.
  sic_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (rx_pop || step[1] || step[2] || step[3]),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rx_pop) begin
      sample <= {rx_data[15:0], rx_data[31:16]};
      matrix <= cfg_rx_img;
    end else begin
      sample <= {sample[15:0], sample[31:16]};
      matrix <= {16'd0, matrix[63:16]};
    end
  end

  assign coef    = signed'(matrix[15:0]);
  assign operand = sample[15:0];

  assign operand_high = signed'(operand[15:8]);
  assign operand_low  = signed'({1'b0, operand[7:0]});

  always_ff @(posedge clk) begin
    part_high <= coef * operand_high;
    part_low  <= 24'(coef * operand_low);
  end

  // sum pairs, then shift and saturate
  assign product   = {{1{part_high[23]}}, part_high, 8'd0} + {{9{part_low[23]}}, part_low};
  assign sum_first = step[2] || step[4];

  sic_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (step[2] || step[3] || step[4] || step[5]),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (step[2] || step[3] || step[4] || step[5]) begin
      sum <= (sum_first ? 33'sd0 : sum) + product;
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
      y_i <= saturate(sum[32:14]);
    end
  end

  sic_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (step[6]),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (step[6]) begin
      y_data <= {y_i, saturate(sum[32:14])};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else if (link_down) begin
      y_valid <= 1'b0;
    end else if (step[6]) begin
      y_valid <= 1'b1;
    end else if (y_taken) begin
      y_valid <= 1'b0;
    end
  end

endmodule
