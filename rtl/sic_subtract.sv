// Subtractor

module sic_subtract (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        link_down,

  input  logic        est_valid,
  input  logic [21:0] est_i,
  input  logic [21:0] est_q,
  input  logic [31:0] u_data,
  input  logic        tag_en,
  input  logic        tag_dec_last,
  input  logic        tag_blk_first,
  input  logic        tag_blk_last,
  input  logic [4:0]  tag_subband,
  input  logic [4:0]  tag_lagbase,

  input  logic        y_valid,
  input  logic [31:0] y_data,
  output logic        y_taken,

  output logic        out_push,
  output logic [31:0] out_data,
  output logic [31:0] smp_u,
  output logic        smp_dec_last,
  output logic        smp_blk_first,
  output logic        smp_blk_last,
  output logic [4:0]  smp_subband,
  output logic [4:0]  smp_lagbase
);

  localparam int ENTRY = 90;

  logic [ENTRY-1:0] entry_in;
  logic             head_clk;
  logic [ENTRY-1:0] head;
  logic             head_valid;
  logic             compute;
  logic             out_clk;
  logic             out_valid;

  logic signed [21:0] head_est_i;
  logic signed [21:0] head_est_q;
  logic               head_en;
  logic [15:0]        e_i;
  logic [15:0]        e_q;

  // Hold one estimate in a fixed register. The receive sample of a pair
  // reaches the core at most 7 converter cycles after its transmit sample, so
  // y[n] is ready well before the estimate of the next frame.
  assign entry_in = {est_i, est_q, u_data, tag_en, tag_dec_last, tag_blk_first, tag_blk_last, tag_subband, tag_lagbase};

  sic_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (est_valid),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= entry_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (link_down) begin
      head_valid <= 1'b0;
    end else if (est_valid) begin
      head_valid <= 1'b1;
    end else if (compute) begin
      head_valid <= 1'b0;
    end
  end

  a_one_estimate: assert property (@(posedge clk) disable iff (link_down) !(est_valid && head_valid && !compute));

  // subtract when y[n] is ready
  assign compute    = head_valid && y_valid && !link_down;
  assign y_taken    = compute;
  assign head_est_i = signed'(head[89:68]);
  assign head_est_q = signed'(head[67:46]);
  assign head_en    = head[13];

  function automatic logic [15:0] difference(logic [15:0] y, logic signed [21:0] estimate);
    logic signed [22:0] value;
    value = 23'(signed'(y)) - 23'(estimate);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end else if (value < -23'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign e_i = head_en ? difference(y_data[31:16], head_est_i) : y_data[31:16];
  assign e_q = head_en ? difference(y_data[15:0], head_est_q) : y_data[15:0];

  // register the output
  sic_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (compute),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data      <= {e_i, e_q};
    smp_u         <= head[45:14];
    smp_dec_last  <= head[12];
    smp_blk_first <= head[11];
    smp_blk_last  <= head[10];
    smp_subband   <= head[9:5];
    smp_lagbase   <= head[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= compute;
    end
  end

  assign out_push = out_valid && !link_down;

endmodule
