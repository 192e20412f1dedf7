// Test runs

  typedef struct {
    int          blklen;
    int          subband;
    int          lagbase;
    logic [3:0]  irq_en;
    logic [31:0] tx_img0;
    logic [31:0] tx_img1;
    logic [31:0] rx_img0;
    logic [31:0] rx_img1;
    int          delays[4];
    int          lag;
    bit          enable;
    int          coef_range;
    bit          rx_lead;
  } setup_t;

  typedef logic [127:0] coef_set_t[COEF_WORDS];

  function automatic setup_t default_setup();
    setup_t s;
    s.blklen     = 1;
    s.subband    = 3;
    s.lagbase    = 0;
    s.irq_en     = 4'h1;
    s.tx_img0    = 32'h0123_3F00;
    s.tx_img1    = 32'h4100_FE00;
    s.rx_img0    = 32'hFF80_4300;
    s.rx_img1    = 32'h3E00_0100;
    s.delays     = '{0, 5, 60, 300};
    s.lag        = 3;
    s.enable     = 1;
    s.coef_range = 600;
    s.rx_lead    = 0;
    return s;
  endfunction

  function automatic coef_set_t random_coefs(int range);
    coef_set_t set;
    foreach (set[w]) begin
      for (int lane = 0; lane < LANES; lane++) set[w][16 * lane +: 16] = 16'(rng_range(-range, range));
    end
    return set;
  endfunction

  task automatic write_bank_body(coef_set_t set);
    for (int w = 0; w < COEF_WORDS; w++) begin
      for (int s = 0; s < 4; s++) reg_write(COEF + 12'(16 * w + 4 * s), set[w][32 * s +: 32]);
    end
  endtask

  // Resets at time zero, configuration, a first swap with the streams running at EN = 0
  task automatic bring_up_body(setup_t s);
    int waited = 0;
    axi_reset_since  = 0;
    core_reset_since = 0;
    conv_reset_since = 0;
    axi_wait(6);
    judge_axi  = 1;
    judge_conv = 1;
    axi_wait(6);
    release_conv_reset();
    release_core_reset();
    release_axi_reset();
    axi_wait(8);
    $display("bring-up: resets released");

    reg_check(CONFIG);
    reg_write(IRQ_EN, 32'(s.irq_en));
    reg_write(BLKLEN, s.blklen);
    reg_write(SUBBAND, s.subband);
    reg_write(LAGBASE, s.lagbase);
    reg_write(TX_IMG0, s.tx_img0);
    reg_write(TX_IMG1, s.tx_img1);
    reg_write(RX_IMG0, s.rx_img0);
    reg_write(RX_IMG1, s.rx_img1);
    for (int c = 0; c < 4; c++) reg_write(DELAY0 + 12'(4 * c), s.delays[c]);
    chan_image.set_word(0, s.tx_img0);
    chan_image.set_word(1, s.tx_img1);
    write_bank_body(random_coefs(s.coef_range));
    reg_write(SWAP, 1);
    $display("bring-up: bank B written, swap requested");

    if (s.rx_lead) begin
      int first = conv_cycle + 6;
      void'(schedule_rx_only(first));
      stream_next_cycle = first + 8;
    end
    stream_start(s.lag);
    while (model.swap_pending && waited < 40000) begin
      @(conv_observe_point);
      waited++;
    end
    if (model.swap_pending) fail("test: the first swap never came");
    wait_frames(8);
    stream_stop();
    reg_check(SWAP);
    reg_check(PENDING);
    reg_check(STATUS);
    if (s.enable) reg_write(CTRL, 1);
    $display("bring-up: done after %0d frames, canceller %s", outputs_seen, s.enable ? "on" : "off");
  endtask

  // Statistics service while streaming: check status and a few words, then release
  int service_index;

  task automatic service_block_body(int words);
    logic [31:0] data;
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    if (irq !== model.irq()) fail($sformatf("irq is %b, expected %b", irq, model.irq()));
    reg_check(BLKINFO);
    for (int k = 0; k < words; k++) begin
      service_index = (service_index + 37) % 256;
      if (!sic_stats::word_written(service_index)) service_index = (service_index + 1) % 64;
      reg_check(READBACK + 12'(8 * service_index));
      reg_check(READBACK + 12'(8 * service_index + 4));
    end
    if (!in_zone(SETTLED_FRAMES, 6)) fail("test: statistics service left the safe part of the block");
    reg_write(STATUS, 32'h0000_000F);
    reg_write(RELEASE, 1);
    if (!in_zone(SETTLED_FRAMES, 5)) fail("test: release left the safe part of the block");
    check_irq();
  endtask

  // Every written word of the held half, with the streams stopped
  longint block_words[256];
  longint cross_words[SET_WORDS];
  longint ref_words[SET_WORDS];

  task automatic read_block_full_body();
    logic [31:0] low;
    logic [31:0] high;
    reg_check(BLKINFO);
    for (int i = 0; i < 256; i++) begin
      if (!sic_stats::word_written(i)) continue;
      reg_read(READBACK + 12'(8 * i), low);
      if (i % 9 == 4) reg_read(READBACK + 12'(8 * ((i + 77) % 256) + 4), high);
      else reg_read(READBACK + 12'(8 * i + 4), high);
      if (high !== {{16{high[15]}}, high[15:0]}) fail($sformatf("high word %0d is not sign-extended: %h", i, high));
      block_words[i] = {high[15:0], low};
      block_words[i] = (block_words[i] << 16) >>> 16;
    end
    for (int i = 0; i < SET_WORDS; i++) begin
      cross_words[i] = block_words[i];
      ref_words[i]   = block_words[SET_WORDS + i];
    end
  endtask

  // Swap request placed so that every possible frame r gives the same swap frame
  function automatic int swap_frame_for(int request);
    int start = model.stats.block_start;
    while (start < request + 7) start += block_frames();
    return start;
  endfunction

  task automatic request_swap_safely_body();
    int waited = 0;
    while (swap_frame_for(frame_next() - 3) != swap_frame_for(frame_next() + 2) || block_position() < 2) begin
      @(conv_observe_point);
      if (++waited > 20000) break;
    end
    reg_write(SWAP, 1, 4'hF, RESP_OKAY);
    if (swap_frame_for(model.swap_frame - 3) != swap_frame_for(model.swap_frame + 1))
      fail("test: swap request landed near a block boundary");
    $display("swap requested, frame r about %0d, swap at frame %0d", model.swap_frame, swap_frame_for(model.swap_frame));
  endtask

  // Pairs at a fixed spacing, scheduled by hand from the next free cycle
  function automatic int manual_pairs(int count, int lag, int spacing = 8);
    int first = stream_next_cycle;
    for (int k = 0; k < count; k++) begin
      void'(schedule_pair(stream_next_cycle, lag));
      stream_next_cycle += spacing;
    end
    return first;
  endfunction

  function automatic void hold_feeder();
    streaming = 0;
  endfunction


  // Shared procedures each run in a process of their own, so that Verilator
  // inlines their bodies once rather than at every call.
  event      helper_start;
  event      helper_done;
  int        helper_kind;
  setup_t    helper_setup;
  int        helper_words;
  coef_set_t helper_set;

  initial begin
    forever begin
      @(helper_start);
      case (helper_kind)
        0: bring_up_body(helper_setup);
        1: service_block_body(helper_words);
        2: read_block_full_body();
        3: write_bank_body(helper_set);
        4: request_swap_safely_body();
        default: ;
      endcase
      ->helper_done;
    end
  end

  task automatic helper(int kind);
    helper_kind = kind;
    ->helper_start;
    @(helper_done);
  endtask

  task automatic bring_up(setup_t s);
    helper_setup = s;
    helper(0);
  endtask

  task automatic service_block(int words);
    helper_words = words;
    helper(1);
  endtask

  task automatic read_block_full();
    helper(2);
  endtask

  task automatic write_bank(coef_set_t set);
    helper_set = set;
    helper(3);
  endtask

  task automatic request_swap_safely();
    helper(4);
  endtask

  task automatic start_watchdog(real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %.0f us", test_name, limit_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
  endtask

  // Each test runs in a process of its own
  event test_go;
  event test_finished;

  task automatic run_test(string name);
    service_index = 0;
    if (!(name inside {"workload", "line_lag0", "line_lag7", "reset_core", "reset_axi", "reset_conv",
                       "pairing", "conjugate", "swap", "readback", "subband", "regs"})) begin
      fail($sformatf("unknown test %s", name));
      return;
    end
    ->test_go;
    @(test_finished);
    $display("outputs checked %0d, discarded at breaks %0d", outputs_seen, outputs_discarded);
    foreach (block_end_worst[lagbase])
      $display("block ends at lag base %0d: irq at most %.1f core cycles after the last frame's output (at most %0d without reads)",
               lagbase, block_end_worst[lagbase], BLOCK_END_CYCLES + 6);
    $display("block ends timed %0d", block_ends_timed);
    $display("statistics reads timed %0d, slowest %0d AXI cycles from the address handshake to RVALID (at most %0d)",
             stats_reads, stats_read_slowest, STATS_READ_CYCLES);
  endtask

  initial begin @(test_go); if (test_name == "workload")   begin test_workload();   ->test_finished; end end
  initial begin @(test_go); if (test_name == "line_lag0")  begin test_line(0);      ->test_finished; end end
  initial begin @(test_go); if (test_name == "line_lag7")  begin test_line(7);      ->test_finished; end end
  initial begin @(test_go); if (test_name == "reset_core") begin test_reset_core(); ->test_finished; end end
  initial begin @(test_go); if (test_name == "reset_axi")  begin test_reset_axi();  ->test_finished; end end
  initial begin @(test_go); if (test_name == "reset_conv") begin test_reset_conv(); ->test_finished; end end
  initial begin @(test_go); if (test_name == "pairing")    begin test_pairing();    ->test_finished; end end
  initial begin @(test_go); if (test_name == "conjugate")  begin test_conjugate();  ->test_finished; end end
  initial begin @(test_go); if (test_name == "swap")       begin test_swap();       ->test_finished; end end
  initial begin @(test_go); if (test_name == "readback")   begin test_readback();   ->test_finished; end end
  initial begin @(test_go); if (test_name == "subband")    begin test_subband();    ->test_finished; end end
  initial begin @(test_go); if (test_name == "regs")       begin test_regs();       ->test_finished; end end

  // Sustained workload: a standing backlog, frames back to back
  task automatic test_workload();
    setup_t s = default_setup();
    int     first;
    int     target;
    int     from;
    real    per_sample;
    start_watchdog(2000.0);
    s.blklen = 3;
    s.delays = '{0, 9, 37, 150};
    bring_up(s);

    // preload one sample, then pace just faster than 14 core cycles a sample
    stream_fraction = 14.0 * core_period / CONV_PERIOD - 0.003 - 7.0;
    stream_accum = 0.0;
    $display("workload: mean input period %.4f converter cycles", 7.0 + stream_fraction);
    stream_measure = 1;
    first = conv_cycle + 4;
    void'(schedule_pair(first, 0));
    stream_next_cycle = first + 1;
    stream_start(3, 0);
    target = pairs.size() + 1400;
    while (pairs.size() < target) begin
      wait_irq(4000);
      service_block(2);
    end
    stream_stop();
    reg_check(STATUS);

    // spacing of outputs while the backlog is held
    from = 20;
    if (out_edges.size() < from + 100) fail("workload: too few outputs measured");
    else begin
      per_sample = (out_edges[out_edges.size() - 1] - out_edges[from]) / (out_edges.size() - 1 - from) / core_period;
      $display("workload: %0d outputs, %.4f core cycles a sample", out_edges.size() - from, per_sample);
      $display("FIGURE cycles_per_sample %.2f", per_sample);
      if (per_sample > 14.05) fail($sformatf("workload: %.3f core cycles a sample, above 14", per_sample));
    end
  endtask

  // Line rate at one receive lag
  task automatic test_line(int lag);
    setup_t s = default_setup();
    int     target;
    start_watchdog(2000.0);
    s.lag = lag;
    bring_up(s);
    stream_measure = 1;
    stream_start(lag, 8);
    target = pairs.size() + 500;
    while (pairs.size() < target) begin
      wait_irq(4000);
      service_block(3);
    end
    stream_stop();
    $display("line rate, lag %0d: %0d samples, worst latency %.2f core cycles", lag, latency_count, latency_max);
    $display("FIGURE latency_cycles %.2f", latency_max);
    if (latency_count < 400) fail("line rate: too few samples measured");
    if (latency_max > 42.0) fail($sformatf("latency %.2f core cycles, above 42", latency_max));
  endtask

  // Pairing errors, streams one sample apart, overflow
  task automatic test_pairing();
    setup_t s = default_setup();
    int     base;
    int     first;
    start_watchdog(2000.0);
    s.lag = 7;
    s.rx_lead = 1;
    s.irq_en = 4'hC;
    bring_up(s);
    reg_check(STATUS);

    // lag 7, then an unpaired receive valid while paired
    stream_start(7);
    wait_frames(40);
    hold_feeder();
    stream_lag = 2;
    base = manual_pairs(2, 2);
    $display("pairing: receive valid with no partner at cycle %0d", base + 12);
    void'(schedule_rx_only(base + 12));
    plan_break(BREAK_FLUSH, base + 12, base + 12 + 16);
    stream_start(2);
    conv_wait(base + 40 - conv_cycle);
    settle_break();
    model.flag_pair_error();
    wait_frames(20);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    check_irq();
    reg_write(STATUS, 32'h4);
    check_irq();

    // a transmit valid with no partner while paired
    hold_feeder();
    base = manual_pairs(1, 2);
    $display("pairing: transmit valid with no partner at cycle %0d", base + 4);
    void'(schedule_tx_only(base + 4));
    plan_break(BREAK_FLUSH, base + 8, base + 8 + 16);
    stream_start(2);
    conv_wait(base + 40 - conv_cycle);
    settle_break();
    model.flag_pair_error();
    wait_frames(20);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    reg_write(STATUS, 32'h4);

    // a lost receive sample, the streams going on at the line rate
    hold_feeder();
    base = manual_pairs(1, 7);
    first = stream_next_cycle;
    void'(schedule_tx_only(first));
    stream_next_cycle = first + 16;
    $display("pairing: receive sample of cycle %0d lost", first);
    plan_break(BREAK_FLUSH, first + 8, first + 8 + 16);
    stream_start(7);
    conv_wait(first + 40 - conv_cycle);
    settle_break();
    model.flag_pair_error();
    wait_frames(20);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    reg_write(STATUS, 32'h4);

    // transmit stream one sample ahead of the receive stream
    hold_feeder();
    first = stream_next_cycle;
    void'(schedule_tx_only(first));
    stream_next_cycle = first + 8;
    $display("pairing: transmit stream starts one sample early at cycle %0d", first);
    plan_break(BREAK_FLUSH, first + 8, first + 8 + 16);
    stream_start(0);
    conv_wait(first + 40 - conv_cycle);
    settle_break();
    model.flag_pair_error();
    wait_frames(20);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    reg_write(STATUS, 32'h4);
    check_irq();

    // overflow: pairs in every cycle
    hold_feeder();
    base = manual_pairs(16, 0, 1);
    $display("pairing: burst of 16 pairs from cycle %0d", base);
    plan_break(BREAK_FLUSH, base + 16, base + 16 + 16);
    stream_next_cycle = base + 16 + 40;

    // receive stream one sample ahead after the flush
    void'(schedule_rx_only(stream_next_cycle));
    stream_next_cycle += 8;
    stream_start(5);
    conv_wait(base + 50 - conv_cycle);
    settle_break();
    model.flag_overflow();
    wait_frames(30);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    check_irq();
    reg_write(STATUS, 32'h8);
    check_irq();
    wait_frames(100);
    stream_stop();
    reg_check(STATUS);
  endtask

  // Purely conjugate coupling: statistics words and the one-tap least squares
  task automatic check_coupling(string where, real g_true_re, real g_true_im);
    real h_re, h_im, g_re, g_im;
    one_tap_lsq(cross_words, ref_words, 0, h_re, h_im, g_re, g_im);
    $display("conjugate, %s: g %.4f %.4f (coupling %.4f %.4f), h %.4f %.4f", where, g_re, g_im, g_true_re, g_true_im, h_re, h_im);
    if ($sqrt((g_re - g_true_re) ** 2 + (g_im - g_true_im) ** 2) > 0.01) fail($sformatf("conjugate, %s: g not within 0.01", where));
    if ($sqrt(h_re ** 2 + h_im ** 2) > 0.01) fail($sformatf("conjugate, %s: h not within 0.01 of zero", where));
  endtask

  task automatic test_conjugate();
    setup_t    s = default_setup();
    coef_set_t set;
    real       g_true_re = 0.55;
    real       g_true_im = -0.35;
    start_watchdog(2000.0);
    s.enable  = 0;
    s.blklen  = 3;
    s.subband = 5;
    s.tx_img0 = 32'h0000_4000;
    s.tx_img1 = 32'h4000_0000;
    s.rx_img0 = 32'h0000_4000;
    s.rx_img1 = 32'h4000_0000;
    s.lag     = 1;
    x_amplitude = 4000;
    r_mode = 1;
    clear_paths();
    add_path(0, 0.0, 0.0, g_true_re, g_true_im);
    bring_up(s);

    // the first block holds the coupling alone
    $display("conjugate: reading block %0d", model.stats.info_count);
    read_block_full();
    check_coupling("subband 5", g_true_re, g_true_im);

    // subband 27 from the block after next
    reg_write(SUBBAND, 27);
    reg_write(STATUS, 32'hF);
    reg_write(RELEASE, 1);
    stream_start(1);
    while (model.stats.info_count < 2) @(conv_observe_point);
    wait_zone(SETTLED_FRAMES, 6);
    reg_write(STATUS, 32'hF);
    reg_write(RELEASE, 1);
    while (model.stats.info_count < 3) @(conv_observe_point);
    stream_stop();
    read_block_full();
    check_coupling("subband 27", g_true_re, g_true_im);
    reg_write(STATUS, 32'hF);
    reg_write(RELEASE, 1);

    // cancel it with the conjugate half of tap 24 (cluster 0, position 0)
    foreach (set[w]) set[w] = '0;
    set[12][15:0]  = 16'(round_real(g_true_re * 32768.0));
    set[12][31:16] = 16'(round_real(g_true_im * 32768.0));
    set[12][47:32] = 16'(round_real(g_true_im * 32768.0));
    set[12][63:48] = 16'(round_real(-g_true_re * 32768.0));
    write_bank(set);
    stream_start(1);
    request_swap_safely();
    while (model.swap_pending) @(conv_observe_point);
    stream_stop();
    reg_write(CTRL, 1);
    out_peak = 0;
    stream_start(1);
    wait_frames(200);
    stream_stop();
    $display("conjugate: canceller on, largest residual %0d", out_peak);
    if (out_peak > 3) fail($sformatf("conjugate: residual %0d after cancelling the coupling", out_peak));
  endtask

  // Moving one cluster by a swap, pending delays
  task automatic test_swap();
    setup_t      s = default_setup();
    logic [31:0] data;
    int          swap_at;
    start_watchdog(2000.0);
    s.delays = '{0, 20, 40, 300};
    r_mode = 1;
    clear_paths();
    add_path(0, 0.3, 0.1, 0.02, -0.01);
    add_path(42, -0.2, 0.25, 0.0, 0.03);
    add_path(101, 0.15, -0.1, 0.01, 0.0);
    noise_amplitude = 20;
    bring_up(s);
    stream_start(3);
    wait_frames(30);

    // delay writes with the canceller on are held as the pending delay
    wait_zone(4, 12);
    reg_write(DELAY0 + 12'd8, 100, 4'hF, RESP_OKAY);
    reg_check(PENDING);
    reg_expect(PENDING, 32'h0001_2064);
    reg_expect(DELAY0 + 12'd8, 40);
    reg_write(DELAY0 + 12'd4, 55, 4'hF, RESP_SLVERR);
    reg_write(DELAY0 + 12'd8, 101, 4'hF, RESP_OKAY);
    reg_expect(PENDING, 32'h0001_2065);
    reg_write(DELAY0 + 12'd8, 100, 4'hF, RESP_OKAY);
    reg_check(DELAY0 + 12'd4);
    write_bank(random_coefs(500));

    // the swap, and every write it refuses while pending
    request_swap_safely();
    swap_at = swap_frame_for(model.swap_frame);
    reg_expect(SWAP, 32'h3);
    reg_write(DELAY0, 3, 4'hF, RESP_SLVERR);
    reg_write(DELAY0 + 12'd8, 100, 4'hF, RESP_SLVERR);
    reg_write(COEF + 12'h10, 32'h1234_5678, 4'hF, RESP_SLVERR);
    reg_write(SWAP, 1, 4'hF, RESP_SLVERR);
    reg_expect(PENDING, 32'h0001_2064);
    while (model.n < swap_at + 24) @(conv_observe_point);
    $display("swap: taken at frame %0d, now at frame %0d", swap_at, model.n);
    wait_zone(SETTLED_FRAMES, 6);
    reg_expect(SWAP, 32'h0);
    reg_expect(PENDING, 32'h0);
    reg_expect(DELAY0 + 12'd8, 100);

    // a swap with a flush between request and swap counts r again from 0
    write_bank(random_coefs(700));
    request_swap_safely();
    hold_feeder();
    begin
      int first = stream_next_cycle;
      void'(schedule_tx_only(first));
      stream_next_cycle = first + 16;
      plan_break(BREAK_FLUSH, first + 8, first + 8 + 16);
      stream_start(3);
      conv_wait(first + 40 - conv_cycle);
      settle_break();
      model.flag_pair_error();
    end
    while (model.swap_pending) @(conv_observe_point);
    $display("swap: second swap after the restart at frame %0d", model.n - 1);
    wait_frames(40);
    reg_write(STATUS, 32'h4);

    // with the canceller off a delay write applies at once and drops the pending one
    wait_zone(4, 12);
    reg_write(DELAY0 + 12'd12, 222, 4'hF, RESP_OKAY);
    reg_expect(PENDING, 32'h0001_30DE);
    stream_stop();
    reg_write(CTRL, 0);
    reg_write(DELAY0, 3, 4'hF, RESP_OKAY);
    reg_expect(DELAY0, 3);
    reg_expect(PENDING, 32'h0);
    reg_expect(DELAY0 + 12'd12, 300);
    stream_start(3);
    wait_frames(12);
    stream_stop();
    reg_write(CTRL, 1);
    stream_start(3);
    wait_frames(100);
    stream_stop();
  endtask

  // Late release, overrun, words read across a block end
  task automatic test_readback();
    setup_t      s = default_setup();
    logic [31:0] low;
    logic [31:0] high;
    longint      held_before[256];
    int          count;
    int          index;
    start_watchdog(2000.0);
    s.irq_en = 4'h3;
    s.tx_img0 = 32'h0000_4000;
    s.tx_img1 = 32'h4000_0000;
    s.rx_img0 = 32'h0000_4000;
    s.rx_img1 = 32'h4000_0000;
    s.subband = 0;
    r_mode = 1;
    clear_paths();
    add_path(0, -0.7, 0.0, 0.0, 0.0);
    add_path(3, -0.2, 0.3, 0.1, 0.0);
    noise_amplitude = 200;
    bring_up(s);

    // statistics reads while the engine is updating
    stream_start(3);
    wait_frames(10);
    for (int i = 0; i < 24; i++) begin
      index = (i * 11) % 64;
      reg_check(READBACK + 12'(8 * index));
      reg_check(READBACK + 12'(8 * index + 4));
    end

    // ref-set reads among the ref-set updates, which at lag base 0 fill that
    // memory's cycles from about 30 to 270 core cycles after a decimated sample
    for (int k = 0; k < 4; k++) begin
      int target = (model.n / 32 + 1) * 32;
      while (model.n < target) @(conv_observe_point);
      axi_wait(15 + 10 * k);
      index = SET_WORDS + 5 + 29 * k;
      reg_check(READBACK + 12'(8 * index));
      reg_check(READBACK + 12'(8 * index + 4));
    end
    $display("readback: ref-set reads during the ref-set updates, slowest read so far %0d AXI cycles", stats_read_slowest);

    // no release: two more blocks end and are discarded
    count = model.stats.info_count;
    while (model.stats.block_count < count + 2) @(conv_observe_point);
    wait_zone(SETTLED_FRAMES, 6);
    $display("readback: held block %0d, %0d blocks ended", count, model.stats.block_count);
    if (!model.status[1]) fail("test: no overrun happened");
    reg_check(STATUS);
    reg_check(BLKINFO);
    if (irq !== 1'b1) fail("irq low after an overrun");
    stream_stop();
    read_block_full();
    held_before = block_words;
    reg_write(STATUS, 32'h2);
    check_irq();
    reg_write(STATUS, 32'h1);
    check_irq();

    // the sign of the coupling turns at a block start
    stream_start(3);
    while (block_position() != 0) @(conv_observe_point);
    path_sign = -path_sign;

    // low word before the block end, high word after it
    wait_zone(SETTLED_FRAMES, 12);
    index = 0;
    reg_read(READBACK + 12'(8 * index), low);
    reg_write(RELEASE, 1);
    if (!in_zone(SETTLED_FRAMES, 6)) fail("test: release left the safe part of the block");
    while (model.stats.info_count == count) @(conv_observe_point);
    wait_zone(SETTLED_FRAMES, 6);
    reg_read(READBACK + 12'(8 * 5 + 4), high);
    if (high !== {{16{held_before[index][47]}}, held_before[index][47:32]})
      fail($sformatf("high word after the block end is %h, expected the latched %h", high, held_before[index][47:32]));
    if (model.stats.blocks[model.stats.info_count].cross_set[index][47:32] == held_before[index][47:32])
      fail("test: word 0 kept its high bits, so the latch was not exercised");
    reg_check(READBACK + 12'(8 * index));
    reg_check(READBACK + 12'(8 * index + 4));
    reg_check(BLKINFO);
    stream_stop();
    read_block_full();
    reg_write(STATUS, 32'hF);
    reg_write(RELEASE, 1);
    check_irq();
  endtask

  // decimated samples of the blocks that look for the path at 700 samples
  localparam int LONG_BLOCK = 64;

  // Subband and block length changed mid-block, then lag base 18 for a path at
  // 700 samples (review case R-1: 700 = 32 * 21 + 28 shows at lags 21 and 22).
  // For the lag checks the transmit sample is nonzero only in frames n with
  // n mod 1024 = 0 or 16, so one decimated sample in 32 holds two impulses, at
  // offsets 0 and 16. The echo of the first lands at offset 28 of the decimated
  // sample 21 later, that of the second at offset 12 of the one 22 later: both
  // lags carry the path (a transmit sample in every frame would give lag 21
  // only 4 of its 32 samples), and no other lag from 0 to 33 pairs an echo
  // with a transmit impulse, so the other lags hold the receive noise alone.
  task automatic test_subband();
    setup_t s = default_setup();
    int     count;
    real    base0_peak;
    real    magnitude[16];
    real    other;
    start_watchdog(4000.0);
    s.enable = 0;
    s.subband = 3;
    s.irq_en = 4'h1;
    r_mode = 1;
    x_mode = 1;
    clear_paths();
    add_path(700, 0.6, -0.3, 0.0, 0.0);
    noise_amplitude = 20;
    bring_up(s);
    if (gen_index != model.n) fail($sformatf("test: sample %0d is frame %0d, so the impulses are not at n mod 16 = 0", gen_index, model.n));
    reg_write(STATUS, 32'hF);
    reg_write(RELEASE, 1);

    // new subband and block length written in the middle of a block
    stream_start(3);
    wait_frames(5);
    wait_zone(10, 20);
    count = model.stats.block_count;
    reg_write(SUBBAND, 11);
    reg_write(BLKLEN, 2);
    if (!in_zone(10, 12)) fail("test: shadow writes left the middle of the block");
    $display("subband: 11 and block length 3 written at frame %0d of block %0d", block_position(), count + 1);
    for (int b = 1; b <= 3; b++) begin
      while (model.stats.block_count < count + b) @(conv_observe_point);
      stream_stop();
      $display("subband: block %0d, subband %0d, lag base %0d, %0d decimated samples", model.stats.info_count,
               model.stats.blocks[model.stats.info_count].subband, model.stats.blocks[model.stats.info_count].lagbase,
               model.stats.blklen + 1);
      read_block_full();
      reg_write(STATUS, 32'h1);
      reg_write(RELEASE, 1);
      stream_start(3);
    end

    // The sounding transmit for the lag checks. The echoes of the earlier
    // transmit leave the receive stream before the first long block starts.
    x_mode = 2;
    wait_frames(800);

    // a long block at lag base 0, then one at lag base 18
    wait_zone(6, 20);
    reg_write(BLKLEN, LONG_BLOCK - 1);
    count = model.stats.block_count;
    while (model.stats.block_count < count + 1) @(conv_observe_point);
    wait_zone(30, 40);
    reg_write(LAGBASE, 18);
    reg_write(STATUS, 32'h1);
    reg_write(RELEASE, 1);
    while (model.stats.block_count < count + 2) @(conv_observe_point);
    stream_stop();
    read_block_full();
    base0_peak = 0.0;
    for (int k = 0; k < 16; k++) begin
      real value = $sqrt(real'(cross_words[2 * k]) ** 2 + real'(cross_words[2 * k + 1]) ** 2);
      if (value > base0_peak) base0_peak = value;
    end
    $display("subband: block %0d at lag base %0d, largest |X1| %.3e", model.stats.info_count,
             model.stats.blocks[model.stats.info_count].lagbase, base0_peak);
    reg_write(STATUS, 32'h1);
    reg_write(RELEASE, 1);
    stream_start(3);
    while (model.stats.block_count < count + 3) @(conv_observe_point);
    stream_stop();
    read_block_full();
    $display("subband: block %0d at lag base %0d", model.stats.info_count, model.stats.blocks[model.stats.info_count].lagbase);
    other = 0.0;
    for (int k = 0; k < 16; k++) begin
      magnitude[k] = $sqrt(real'(cross_words[2 * k]) ** 2 + real'(cross_words[2 * k + 1]) ** 2);
      $display("subband: lag %0d |X1| %.3e", 18 + k, magnitude[k]);
      if (k != 3 && k != 4 && magnitude[k] > other) other = magnitude[k];
    end
    $display("subband: |X1| at lags 21 and 22 %.3e %.3e, largest at another lag %.3e, at lag base 0 %.3e",
             magnitude[3], magnitude[4], other, base0_peak);
    if (model.stats.blocks[model.stats.info_count].lagbase != 18) fail("test: the last block is not at lag base 18");
    if (other <= 0.0 || base0_peak <= 0.0) fail("test: the receive noise left no trace at the other lags");
    if (magnitude[3] < 10.0 * other || magnitude[4] < 10.0 * other)
      fail("subband: the path at 700 samples does not stand out at lags 21 and 22");
    if (base0_peak > 0.1 * magnitude[3] || base0_peak > 0.1 * magnitude[4])
      fail("subband: the path at 700 samples shows at lag base 0");

    // a transmit sample in every frame, at lag base 18: the block after next has
    // dense values in all 34 places of the lines, every word against the model
    x_mode = 0;
    reg_write(STATUS, 32'h1);
    reg_write(RELEASE, 1);
    count = model.stats.block_count;
    stream_start(3);
    while (model.stats.block_count < count + 1) @(conv_observe_point);
    wait_zone(SETTLED_FRAMES, 20);
    reg_write(STATUS, 32'h1);
    reg_write(RELEASE, 1);
    while (model.stats.block_count < count + 2) @(conv_observe_point);
    stream_stop();
    if (model.stats.blocks[model.stats.info_count].lagbase != 18) fail("test: the dense block is not at lag base 18");
    read_block_full();
  endtask

  // Register map
  task automatic test_regs();
    logic [31:0] data;
    int          base;
    start_watchdog(2000.0);
    axi_reset_since  = 0;
    core_reset_since = 0;
    conv_reset_since = 0;
    axi_wait(6);
    judge_axi  = 1;
    judge_conv = 1;
    axi_wait(6);
    release_conv_reset();
    release_core_reset();
    release_axi_reset();
    axi_wait(8);

    // reset values
    reg_expect(CTRL, 32'h0);
    reg_expect(SWAP, 32'h0);
    reg_expect(STATUS, 32'h0);
    reg_expect(IRQ_EN, 32'h0);
    reg_expect(TX_IMG0, 32'h0000_4000);
    reg_expect(TX_IMG1, 32'h4000_0000);
    reg_expect(RX_IMG0, 32'h0000_4000);
    reg_expect(RX_IMG1, 32'h4000_0000);
    reg_expect(DELAY0, 0);
    reg_expect(DELAY0 + 12'd4, 7);
    reg_expect(DELAY0 + 12'd8, 14);
    reg_expect(DELAY0 + 12'd12, 21);
    reg_expect(PENDING, 32'h0);
    reg_expect(SUBBAND, 32'h0);
    reg_expect(BLKLEN, 32'hFF);
    reg_expect(LAGBASE, 32'h0);
    reg_expect(BLKINFO, 32'h0);
    reg_expect(CONFIG, 32'h0010_1C08);
    if (irq !== 1'b0) fail("irq high after reset");

    // WSTRB rule on every writable register
    begin
      logic [11:0] writable[13] = '{CTRL, SWAP, STATUS, IRQ_EN, RELEASE, TX_IMG0, TX_IMG1, RX_IMG0, RX_IMG1, DELAY0 + 12'd12, SUBBAND, BLKLEN, LAGBASE};
      logic [3:0]  partial[4] = '{4'h7, 4'hE, 4'h1, 4'h0};
      foreach (writable[k]) begin
        reg_write(writable[k], 32'h0000_0001 | 32'(k), partial[k % 4], RESP_SLVERR);
        reg_check(writable[k] == RELEASE ? CTRL : writable[k]);
      end
    end

    // fields, and bits outside them
    reg_write(TX_IMG0, 32'hDEAD_BEEF);
    reg_check(TX_IMG0);
    reg_write(TX_IMG1, 32'h1357_9BDF);
    reg_write(RX_IMG0, 32'h2468_ACE0);
    reg_write(RX_IMG1, 32'hFEDC_BA98);
    reg_check(TX_IMG1);
    reg_check(RX_IMG0);
    reg_check(RX_IMG1);
    for (int c = 0; c < 4; c++) begin
      reg_write(DELAY0 + 12'(4 * c), 32'hFFFF_FC00 | 32'(100 * c + 1));
      reg_check(DELAY0 + 12'(4 * c));
    end
    reg_write(DELAY0 + 12'd4, 32'hFFFF_FFFF);
    reg_expect(DELAY0 + 12'd4, 32'h3FF);
    reg_write(SUBBAND, 32'hFFFF_FFFF);
    reg_expect(SUBBAND, 32'h1F);
    reg_write(BLKLEN, 32'hFFFF_FFFF);
    reg_expect(BLKLEN, 32'hFFF);
    reg_write(IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(IRQ_EN, 32'hF);
    reg_write(LAGBASE, 18, 4'hF, RESP_OKAY);
    reg_expect(LAGBASE, 18);
    reg_write(LAGBASE, 19, 4'hF, RESP_SLVERR);
    reg_write(LAGBASE, 31, 4'hF, RESP_SLVERR);
    reg_expect(LAGBASE, 18);
    reg_write(LAGBASE, 0);
    reg_write(CTRL, 32'hFFFF_FFFF);
    reg_expect(CTRL, 32'h1);
    reg_write(CTRL, 32'h0);
    reg_write(SWAP, 32'hFFFF_FFFE);
    reg_expect(SWAP, 32'h0);

    // read-only registers, unlisted addresses, the statistics window
    reg_write(PENDING, 32'h1_0000, 4'hF, RESP_SLVERR);
    reg_write(BLKINFO, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    reg_write(CONFIG, 32'h0, 4'hF, RESP_SLVERR);
    reg_expect(CONFIG, 32'h0010_1C08);
    reg_expect(PENDING, 32'h0);
    reg_expect(BLKINFO, 32'h0);
    begin
      logic [11:0] unlisted[5] = '{12'h04C, 12'h050, 12'h0FC, 12'h200, 12'h3FC};
      foreach (unlisted[k]) reg_expect(unlisted[k], 32'h0, RESP_SLVERR);
    end
    reg_write(READBACK, 32'h1, 4'hF, RESP_SLVERR);
    reg_write(12'hFFC, 32'h1, 4'hF, RESP_SLVERR);

    // coefficient bank: byte strobes, every word stored
    for (int w = 0; w < BANK_WORDS; w += 9) begin
      for (int k = 0; k < 4; k++) reg_write(COEF + 12'(16 * w + 4 * k), rng_next());
    end
    reg_write(COEF + 12'h3F0, 32'hA5A5_5A5A);
    reg_write(COEF + 12'h3FC, 32'h0F0F_F0F0);
    for (int strobe = 0; strobe < 16; strobe++) reg_write(COEF + 12'h3F0, rng_next(), 4'(strobe));
    for (int w = 0; w < BANK_WORDS; w += 9) begin
      for (int k = 0; k < 4; k++) reg_check(COEF + 12'(16 * w + 4 * k));
    end
    reg_check(COEF + 12'h3F0);
    reg_check(COEF + 12'h3FC);

    // status bits from traffic: block done, overrun, pairing error, overflow
    begin
      setup_t s = default_setup();
      reg_write(TX_IMG0, s.tx_img0);
      reg_write(TX_IMG1, s.tx_img1);
      reg_write(RX_IMG0, s.rx_img0);
      reg_write(RX_IMG1, s.rx_img1);
      reg_write(BLKLEN, 1);
      reg_write(IRQ_EN, 0);
      chan_image.set_word(0, s.tx_img0);
      chan_image.set_word(1, s.tx_img1);
    end
    check_irq();
    stream_start(2);
    while (model.stats.block_count < 2) @(conv_observe_point);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    reg_check(BLKINFO);
    for (int enables = 0; enables < 16; enables++) begin
      reg_write(IRQ_EN, enables);
      check_irq();
    end
    hold_feeder();
    base = manual_pairs(2, 0);
    void'(schedule_rx_only(base + 4));
    plan_break(BREAK_FLUSH, base + 4, base + 4 + 16);
    stream_start(2);
    conv_wait(base + 40 - conv_cycle);
    settle_break();
    model.flag_pair_error();
    wait_frames(10);
    hold_feeder();
    base = manual_pairs(16, 0, 1);
    plan_break(BREAK_FLUSH, base + 16, base + 32);
    stream_next_cycle = base + 60;
    stream_start(2);
    conv_wait(base + 50 - conv_cycle);
    settle_break();
    model.flag_overflow();
    wait_frames(10);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(STATUS);
    if (model.status != 4'hF) fail($sformatf("test: status %h, expected all four bits", model.status));
    for (int enables = 0; enables < 16; enables++) begin
      reg_write(IRQ_EN, enables);
      check_irq();
    end

    // RW1C, one bit at a time, HELD read-only, partial strobes refused
    reg_write(STATUS, 32'h0000_010F, 4'h1, RESP_SLVERR);
    reg_check(STATUS);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      reg_write(IRQ_EN, 32'h1 << bit_index);
      check_irq();
      wait_zone(SETTLED_FRAMES, 6);
      reg_write(STATUS, 32'h100 | (32'h1 << bit_index));
      reg_check(STATUS);
      check_irq();
    end
    wait_zone(SETTLED_FRAMES, 6);
    reg_write(RELEASE, 0);
    reg_check(STATUS);
    reg_write(RELEASE, 1);
    reg_check(STATUS);
    stream_stop();
    reg_check(BLKINFO);
  endtask

  // Core reset in mid-traffic, with a statistics read waiting
  task automatic test_reset_core();
    setup_t      s = default_setup();
    logic [31:0] data;
    int          resp;
    bit          taken;
    bit          answered;
    start_watchdog(2000.0);
    bring_up(s);
    stream_start(3);
    wait_frames(40);
    check_irq();

    // a statistics read issued just after a decimated sample, then the reset
    while (model.n % 32 != 0) @(conv_observe_point);
    axi_read_request(READBACK + 12'h100, 8, taken);
    if (!taken) fail("statistics read not accepted");
    assert_core_reset();
    plan_break(BREAK_CORE, conv_cycle + 1, conv_cycle + 1000);
    $display("reset_core: core reset at AXI cycle %0d with a statistics read waiting", axi_cycle);
    axi_read_response(40, data, resp, answered);
    if (!answered) fail("read waiting at the core reset was never answered");
    else if (resp != RESP_SLVERR || data !== 32'h0) fail($sformatf("read waiting at the core reset: %s %h, expected SLVERR 0", resp_name(resp), data));
    axi_wait(8);

    // an access in the first cycle after the release
    release_core_reset();
    resync_limit = conv_cycle + 40;
    axi_read_request(CTRL, 60, taken);
    if (!taken) fail("read after the core reset not accepted");
    axi_read_response(REG_TIMEOUT, data, resp, answered);
    if (!answered || resp != RESP_OKAY || data !== 32'h0) fail($sformatf("CTRL after the core reset: %s %h", resp_name(resp), data));
    conv_wait(30);
    settle_break();
    begin
      logic [11:0] registers[17] = '{CTRL, SWAP, STATUS, IRQ_EN, TX_IMG0, TX_IMG1, RX_IMG0, RX_IMG1, DELAY0, DELAY0 + 12'd4,
                                      DELAY0 + 12'd8, DELAY0 + 12'd12, PENDING, SUBBAND, BLKLEN, LAGBASE, BLKINFO};
      foreach (registers[k]) reg_check(registers[k]);
    end
    if (irq !== 1'b0) fail("irq high after the core reset");
    wait_frames(60);

    // A write in flight at a second reset, with the streams stopped. A register
    // write is answered about two AXI cycles after its handshake, so the reset
    // falls in the cycle in which the write is offered: the slave, idle and
    // with the core not yet in reset, raises READY at the next edge, the core
    // is in reset from the edge after it, and the write must get SLVERR.
    stream_stop();
    reg_write(TX_IMG0, s.tx_img0);
    reg_write(TX_IMG1, s.tx_img1);
    fork
      axi_write_request(IRQ_EN, 32'h3, 4'hF, 8, taken);
      assert_core_reset();
    join
    if (!taken) fail("write offered as the core reset fell not accepted");
    plan_break(BREAK_CORE, conv_cycle + 1, conv_cycle + 1000);
    axi_write_response(40, resp, answered);
    if (!answered || resp != RESP_SLVERR) fail($sformatf("write at the core reset: %s, expected SLVERR", resp_name(resp)));
    axi_wait(6);
    release_core_reset();
    axi_wait(10);
    settle_break();
    resync_limit = conv_cycle;
    reg_check(IRQ_EN);
    reg_check(TX_IMG0);

    // block count restarts at the core reset
    reg_write(BLKLEN, 1);
    reg_write(IRQ_EN, 1);
    stream_start(3);
    while (model.stats.block_count < 1) @(conv_observe_point);
    wait_zone(SETTLED_FRAMES, 6);
    reg_check(BLKINFO);
    reg_check(STATUS);
    check_irq();
    stream_stop();
  endtask

  // AXI reset: bus state only, configuration written whole or not at all
  task automatic test_reset_axi();
    setup_t      s = default_setup();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          resp;
    bit          taken;
    bit          answered;
    start_watchdog(2000.0);
    s.blklen = 3;
    bring_up(s);
    stream_start(3);
    wait_frames(20);

    // irq and READY low during the reset, an access in the first cycle after it
    wait_zone(SETTLED_FRAMES, 40);
    check_irq();
    assert_axi_reset();
    axi_wait(6);
    release_axi_reset();
    axi_read_request(STATUS, 60, taken);
    axi_read_response(REG_TIMEOUT, data, resp, answered);
    if (!taken || !answered) fail("STATUS read after the AXI reset not served");
    else if (resp != RESP_OKAY || data !== model.status_word()) fail($sformatf("STATUS after the AXI reset: %s %h, expected %h", resp_name(resp), data, model.status_word()));
    check_irq();

    // the configuration survives the bus reset
    begin
      logic [11:0] registers[17] = '{CTRL, SWAP, STATUS, IRQ_EN, TX_IMG0, TX_IMG1, RX_IMG0, RX_IMG1, DELAY0, DELAY0 + 12'd4,
                                      DELAY0 + 12'd8, DELAY0 + 12'd12, PENDING, SUBBAND, BLKLEN, LAGBASE, BLKINFO};
      foreach (registers[k]) reg_check(registers[k]);
      for (int w = 0; w < COEF_WORDS; w += 5) reg_check(COEF + 12'(16 * w + 4));
    end

    // a statistics read waiting at the reset; the next read returns status
    wait_zone(SETTLED_FRAMES, 40);
    // The read is placed among the ref-set updates of a decimated sample,
    // which at lag base 0 use that memory in every cycle for about 250 core
    // cycles. The engine holds back its next word for the read, so the read
    // ends within a few core cycles and the reset outlasts it. Were the read
    // to wait for the updates instead, READY must stay low after the release
    // until the core has finished it. The reset falls at several points of
    // the read, and the next read must return its own register.
    for (int offset = 0; offset <= 3; offset++) begin
      int released;
      wait_zone(SETTLED_FRAMES, 40);
      while (model.n % 32 != 0) @(conv_observe_point);
      axi_wait(20);
      axi_read_request(READBACK + 12'h400 + 12'(8 * (40 + offset)), 8, taken);
      if (!taken) fail("statistics read before the AXI reset not accepted");
      axi_wait(offset);
      assert_axi_reset();
      axi_wait(5);
      release_axi_reset();
      released = axi_cycle;
      axi_read_request(STATUS, 200, taken);
      $display("reset_axi: reset %0d cycles into a ref-set read, next read taken %0d cycles after the release", offset, axi_cycle - released);
      axi_read_response(REG_TIMEOUT, data, resp, answered);
      if (!taken || !answered) fail("STATUS read after the reset during a statistics read not served");
      else if (resp != RESP_OKAY || data !== model.status_word()) fail($sformatf("STATUS after the reset %0d cycles into a statistics read: %s %h, expected %h", offset, resp_name(resp), data, model.status_word()));
      if (!in_zone(SETTLED_FRAMES, 6)) fail("test: status read left the safe part of the block");
    end
    stream_stop();

    // writes cut by the reset at several points
    for (int offset = -1; offset <= 5; offset++) begin
      logic [11:0] addr = (offset % 2 == 0) ? TX_IMG0 : COEF + 12'h0A4;
      int          unused;
      void'(model.read(addr, old_value, taken));
      new_value = ~old_value ^ 32'h0101_0101 ^ (32'h1111_1111 * (offset + 2));
      if (offset < 0) begin
        @(axi_drive_point);
        s_axi_awaddr  = addr;
        s_axi_wdata   = new_value;
        s_axi_wstrb   = 4'hF;
        s_axi_awvalid = 1;
        s_axi_wvalid  = 1;
        assert_axi_reset();
        s_axi_awvalid = 0;
        s_axi_wvalid  = 0;
      end else begin
        axi_write_request(addr, new_value, 4'hF, 8, taken);
        axi_wait(offset);
        assert_axi_reset();
      end
      axi_wait(5);
      release_axi_reset();
      axi_read_request(addr, 200, taken);
      axi_read_response(REG_TIMEOUT, data, resp, answered);
      if (!answered) fail("read back after the AXI reset not answered");
      else if (data === new_value) unused = model.write(addr, new_value, 4'hF, frame_next());
      else if (data !== old_value) fail($sformatf("AXI reset %0d cycles after a write to %h left %h, neither %h nor %h",
                                                  offset, addr, data, old_value, new_value));
      $display("reset_axi: write to %h cut %0d cycles after its request: %s", addr, offset, data === new_value ? "done" : "not done");
    end

    // a pending response is lost
    axi_write_request(IRQ_EN, 32'h3, 4'hF, 8, taken);
    void'(model.write(IRQ_EN, 32'h3, 4'hF, 0));
    while (!s_axi_bvalid) @(axi_observe_point);
    assert_axi_reset();
    axi_wait(5);
    release_axi_reset();
    repeat (10) begin
      @(axi_observe_point);
      if (s_axi_bvalid) fail("write response kept over the AXI reset");
    end
    reg_check(IRQ_EN);
    check_irq();
    // the streams were never disturbed
    stream_start(3);
    wait_frames(60);
    stream_stop();
    reg_check(TX_IMG0);
    reg_check(STATUS);
  endtask

  // Converter reset in mid-traffic, between a transmit sample and its receive sample
  task automatic test_reset_conv();
    setup_t s = default_setup();
    int     base;
    int     release_cycle;
    start_watchdog(2000.0);
    s.lag = 7;
    s.irq_en = 4'hC;
    bring_up(s);
    stream_start(7);
    wait_frames(40);

    for (int phase = 0; phase < 3; phase++) begin
      int assert_offset = (phase == 0) ? 3 : (phase == 1) ? 0 : 7;
      hold_feeder();
      base = manual_pairs(1, 7);
      release_cycle = base + assert_offset + 8;
      $display("reset_conv: reset from cycle %0d to %0d, pair at %0d", base + assert_offset, release_cycle, base);
      plan_break(BREAK_CONV, base + assert_offset, release_cycle + 16);
      while (conv_cycle < base + assert_offset - 1) @(conv_drive_point);
      assert_conv_reset();
      while (conv_cycle < release_cycle - 1) @(conv_drive_point);
      release_conv_reset();

      // a sample in the first cycle after the release is dropped
      begin
        int id = schedule_pair(release_cycle + 1, 0);
        pairs[id].must_drop = 1;
      end
      stream_next_cycle = release_cycle + 9;
      stream_start(7);
      conv_wait(30);
      settle_break();
      wait_frames(40);
      wait_zone(SETTLED_FRAMES, 6);
      reg_check(STATUS);
      reg_check(CTRL);
      reg_check(TX_IMG0);
      reg_check(DELAY0 + 12'd8);
      check_irq();
    end
    wait_frames(60);
    stream_stop();
  endtask
