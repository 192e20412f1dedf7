// Canceller top-level testbench

`timescale 1ns/1ps

module sic_tb;
  import sic_model_pkg::*;

  localparam real CONV_PERIOD = 16.276;

  // clocks and resets
  real  core_period;
  logic clk_core;
  logic clk_axi;
  logic clk_conv;
  logic rst_core_n;
  logic rst_axi_n;
  logic rst_conv_n;

  // converter streams
  logic        cv_tx_valid;
  logic [13:0] cv_tx_i;
  logic [13:0] cv_tx_q;
  logic        cv_rx_valid;
  logic [15:0] cv_rx_i;
  logic [15:0] cv_rx_q;
  logic        cv_out_valid;
  logic [15:0] cv_out_i;
  logic [15:0] cv_out_q;

  // AXI4-Lite
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        irq;

  // scan
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  sic dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .clk_conv      (clk_conv),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_conv_n    (rst_conv_n),
    .cv_tx_valid   (cv_tx_valid),
    .cv_tx_i       (cv_tx_i),
    .cv_tx_q       (cv_tx_q),
    .cv_rx_valid   (cv_rx_valid),
    .cv_rx_i       (cv_rx_i),
    .cv_rx_q       (cv_rx_q),
    .cv_out_valid  (cv_out_valid),
    .cv_out_i      (cv_out_i),
    .cv_out_q      (cv_out_q),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict
  int    errors;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %.1f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("test %s done", test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // deterministic stimulus, so that every start of a gate-level run sees the same data
  int unsigned rng_state;

  function automatic int unsigned rng_next();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng_next() % (high - low + 1));
  endfunction

  // core and AXI clocks, generated together so that their edges coincide
  real core_edge_time;
  real conv_edge_time;

  initial begin
    real next_edge;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    clk_core = 0;
    clk_axi  = 0;
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk_core = 1;
      clk_axi  = !clk_axi;
      core_edge_time = $realtime;
      next_edge += core_period / 2.0;
      #(next_edge - $realtime);
      clk_core = 0;
      next_edge += core_period / 2.0;
    end
  end

  // converter clock, asynchronous to the others
  initial begin
    real next_edge;
    clk_conv  = 0;
    next_edge = 3.1;
    forever begin
      #(next_edge - $realtime);
      clk_conv = 1;
      conv_edge_time = $realtime;
      next_edge += CONV_PERIOD / 2.0;
      #(next_edge - $realtime);
      clk_conv = 0;
      next_edge += CONV_PERIOD / 2.0;
    end
  end

  // Drive and observe points. Inputs change a quarter core cycle after the core
  // edge in the middle of an AXI cycle, and outputs are judged a quarter core
  // cycle before the next AXI edge, so no input moves on a clock edge.
  event axi_drive_point;
  event axi_observe_point;
  event conv_drive_point;
  event conv_observe_point;
  int   axi_cycle;
  int   conv_cycle;
  real  conv_drive_edge;

  always @(posedge clk_axi) begin
    #(1.25 * core_period);
    axi_cycle++;
    ->axi_drive_point;
    #(0.5 * core_period);
    ->axi_observe_point;
  end

  always @(posedge clk_conv) begin
    real edge_time;
    edge_time = $realtime;
    #(0.25 * CONV_PERIOD);
    conv_cycle++;
    conv_drive_edge = edge_time + CONV_PERIOD;
    ->conv_drive_point;
    #(0.25 * CONV_PERIOD);
    ->conv_observe_point;
  end

  task automatic axi_wait(int cycles);
    repeat (cycles) @(axi_drive_point);
  endtask

  task automatic conv_wait(int cycles);
    repeat (cycles) @(conv_drive_point);
  endtask

  task automatic core_wait(int cycles);
    #(cycles * core_period);
  endtask

  // Known answers of the model's estimate. Verilator 5.046 once compiled the
  // estimate loop so that its real sum was always zero, which every run then
  // blamed on the RTL; this catches such a miscompilation before any run.
  function automatic void model_self_check();
    logic [127:0] words[COEF_WORDS];
    cplx_t        taps[4][CLUSTER_TAPS];
    cplx_t        est;
    foreach (words[w]) words[w] = '0;
    foreach (taps[c, j]) taps[c][j] = make_cplx(0, 0);
    taps[0][0] = make_cplx(1000, -3000);
    taps[3][6] = make_cplx(-2000, 500);
    // tap 24 (cluster 0, j = 0) in word 12, lanes 0 to 3: Cii, Ciq, Cqi, Cqq
    words[12][15:0]  = 16'sd16384;
    words[12][31:16] = 16'sd8192;
    words[12][47:32] = -16'sd16384;
    words[12][63:48] = 16'sd4096;
    // tap 3 (cluster 3, j = 6) in word 1, lanes 4 to 7
    words[1][79:64]   = 16'sd32767;
    words[1][95:80]   = -16'sd32768;
    words[1][111:96]  = 16'sd1;
    words[1][127:112] = -16'sd1;
    est = sic_mac::estimate(words, taps);
    // i: (16384*1000 + 8192*-3000 + 32767*-2000 - 32768*500) / 2^15 = -2749.9, floored
    // q: (-16384*1000 + 4096*-3000 + 1*-2000 - 1*500) / 2^15 = -875.1, floored
    if (est.i != -2750 || est.q != -876)
      fail($sformatf("model self-check: estimate %0d %0d, expected -2750 -876", est.i, est.q));
  endfunction

  `include "sic_tb_axi.svh"
  `include "sic_tb_stream.svh"
  `include "sic_tb_tests.svh"

  // start
  initial begin
    errors      = 0;
    rng_state   = 32'h1F2E_3D4C;
    axi_cycle   = 0;
    conv_cycle  = 0;
    rst_core_n  = 0;
    rst_axi_n   = 0;
    rst_conv_n  = 0;
    scan_en     = 0;
    scan_in     = '0;
    axi_idle_inputs();
    stream_idle_inputs();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, core period %.3f ns", test_name, core_period);
    model_self_check();
    run_test(test_name);
    finish_bench();
  end

endmodule
