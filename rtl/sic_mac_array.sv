// MAC array

module sic_mac_array #(
  parameter  int LANES  = 8,
  localparam int TAPS   = (14 * LANES) / 4,
  localparam int WINDOW = (TAPS + 3) / 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    link_down,
  input  logic                    sel_valid,
  input  logic [3:0]              sel_cycle,
  input  logic [13:0]             sel_hot,
  input  logic [2:0]              sel_fill,
  input  logic [4*WINDOW*32-1:0]  windows,
  input  logic [16*LANES-1:0]     coef_word,
  output logic                    est_valid,
  output logic [21:0]             est_i,
  output logic [21:0]             est_q
);

  localparam int CYCLES   = 14;
  localparam int PRODUCTS = 4 * TAPS;

  // order taps from the top position
  function automatic int cluster_taps(int cluster);
    return TAPS / 4 + ((cluster < (TAPS % 4)) ? 1 : 0);
  endfunction

  function automatic int tap_cluster(int tap);
    int index;
    index = 0;
    for (int position = WINDOW - 1; position >= 0; position--) begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (position < cluster_taps(cluster)) begin
          if (index == tap) begin
            return cluster;
          end
          index++;
        end
      end
    end
    return 0;
  endfunction

  function automatic int tap_position(int tap);
    int index;
    index = 0;
    for (int position = WINDOW - 1; position >= 0; position--) begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (position < cluster_taps(cluster)) begin
          if (index == tap) begin
            return position;
          end
          index++;
        end
      end
    end
    return 0;
  endfunction

  // map products to taps
  function automatic bit product_valid(int cycle, int lane);
    return (cycle < CYCLES) && (cycle * LANES + lane < PRODUCTS);
  endfunction

  function automatic int first_tap(int cycle);
    return (cycle * LANES) / 4;
  endfunction

  // code a lane operand as slot * 2 + q
  function automatic int lane_code(int cycle, int lane);
    int product;
    product = cycle * LANES + lane;
    return 2 * (product / 4 - first_tap(cycle)) + (product % 2);
  endfunction

  function automatic bit lane_to_q(int cycle, int lane);
    return ((cycle * LANES + lane) % 4) >= 2;
  endfunction

  logic                     m1_valid;
  logic [3:0]               m1_cycle;
  logic                     m2_valid;
  logic                     m2_first;
  logic                     m2_last;
  logic                     acc_clk;
  logic [WINDOW-1:0]        live;
  logic signed [23:0]       part_high [LANES];
  logic signed [23:0]       part_low [LANES];
  logic [LANES-1:0]         add_i;
  logic [LANES-1:0]         add_q;
  logic signed [36:0]       acc_i;
  logic signed [36:0]       acc_q;
  logic signed [36:0]       sum_i;
  logic signed [36:0]       sum_q;

  // Select each lane's sample a cycle ahead of its multiply. Positions above
  // the number of frames since the restart still hold samples from before it,
  // so they are zeroed here instead of clearing the windows.
  always_comb begin
    for (int position = 0; position < WINDOW; position++) begin
      live[position] = (3'(position) <= sel_fill);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_operand
    logic [15:0] term [CYCLES];
    logic [15:0] sample;

    for (genvar cycle = 0; cycle < CYCLES; cycle++) begin : g_cycle
      if (product_valid(cycle, lane)) begin : g_used
        localparam int CODE     = lane_code(cycle, lane);
        localparam int TAP      = first_tap(cycle) + CODE / 2;
        localparam int INDEX    = tap_cluster(TAP) * WINDOW + tap_position(TAP);
        localparam int HALF     = (CODE % 2 == 1) ? 0 : 16;
        localparam int POSITION = tap_position(TAP);
        assign term[cycle] = (sel_hot[cycle] && live[POSITION]) ? windows[32*INDEX + HALF +: 16] : 16'd0;
      end else begin : g_unused
        assign term[cycle] = 16'd0;
      end
    end

    always_comb begin
      sample = 16'd0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sample = sample | term[cycle];
      end
    end
  end

  // ignore positions without a tap
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_short
    if (cluster_taps(cluster) < WINDOW) begin : g_pad
      logic unused_pad;
      assign unused_pad = ^windows[32*(WINDOW*cluster + cluster_taps(cluster)) +: 32*(WINDOW - cluster_taps(cluster))];
    end
  end

  // track the stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid  <= 1'b0;
      m1_cycle  <= 4'd0;
      m2_valid  <= 1'b0;
      m2_first  <= 1'b0;
      m2_last   <= 1'b0;
    end else begin
      m1_valid  <= sel_valid && !link_down;
      m1_cycle  <= sel_cycle;
      m2_valid  <= m1_valid && !link_down;
      m2_first  <= (m1_cycle == 4'd0);
      m2_last   <= m1_valid && (m1_cycle == 4'(CYCLES - 1)) && !link_down;
    end
  end

  // multiply in the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] to_i_source;
    logic [15:0] to_q_source;

    for (genvar cycle = 0; cycle < 16; cycle++) begin : g_cycle
      assign to_i_source[cycle] = !lane_to_q(cycle, lane);
      assign to_q_source[cycle] = lane_to_q(cycle, lane);
    end

    sic_mac_lane u_lane (
      .clk         (clk),
      .sample_next (g_operand[lane].sample),
      .to_i        (to_i_source[m1_cycle]),
      .to_q        (to_q_source[m1_cycle]),
      .coef        (coef_word[16*lane +: 16]),
      .part_high   (part_high[lane]),
      .part_low    (part_low[lane]),
      .add_i       (add_i[lane]),
      .add_q       (add_q[lane])
    );
  end

  // Sum the lanes into one accumulator per component. The terms are masked
  // rather than skipped, so that synthesis builds one adder tree, not a chain.
  always_comb begin
    sum_i = m2_first ? 37'sd0 : acc_i;
    sum_q = m2_first ? 37'sd0 : acc_q;
    for (int lane = 0; lane < LANES; lane++) begin
      sum_i = sum_i + (37'(add_i[lane] ? part_high[lane] : 24'sd0) <<< 8) + 37'(add_i[lane] ? part_low[lane] : 24'sd0);
      sum_q = sum_q + (37'(add_q[lane] ? part_high[lane] : 24'sd0) <<< 8) + 37'(add_q[lane] ? part_low[lane] : 24'sd0);
    end
  end

  sic_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (m2_valid),
    .scan_en (scan_en),
    .gclk    (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  // send the sum of the last product as the estimate
  assign est_valid = m2_last && !link_down;
  assign est_i     = sum_i[36:15];
  assign est_q     = sum_q[36:15];

endmodule
