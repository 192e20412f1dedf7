// Stream driver, coupling channel, scoreboard and output monitor

  typedef struct {
    int  x_i;
    int  x_q;
    int  r_i;
    int  r_q;
    int  tx_cycle;
    int  rx_cycle;
    real tx_edge;
    bit  expected;
    bit  must_drop;
    bit  measure;
  } pair_t;

  // Core cycles from the output of a block's last frame to the block end, and
  // the first frame of a block by which the previous block has surely ended.
  // The extra frame covers the jitter of the output synchronizer.
  localparam int BLOCK_END_CYCLES = 350;
  localparam int SETTLED_FRAMES   = (BLOCK_END_CYCLES + 13) / 14 + 1;

  localparam int BREAK_FLUSH = 1;
  localparam int BREAK_CONV  = 2;
  localparam int BREAK_CORE  = 3;

  sic_model model;
  pair_t    pairs[$];
  int       tx_at[int];
  int       rx_at[int];
  int       exp_q[$];
  int       old_q[$];

  // scoreboard state
  bit       judge_conv;
  bit       break_open;
  bit       resync;
  int       break_kind;
  int       break_cycle;
  int       pending_break_cycle;
  int       pending_break_kind;
  int       pending_break_limit;
  int       resync_limit;
  int       outputs_seen;
  int       outputs_discarded;
  int       out_peak;
  real      latency_max;
  int       latency_count;
  real      out_edges[$];
  logic [15:0] hold_i;
  logic [15:0] hold_q;
  int       conv_reset_since;
  int       conv_reset_released;

  // block end timing
  bit       block_end_armed;
  real      block_end_edge;
  int       block_end_lagbase;
  int       block_end_reads;
  int       block_ends_timed;
  real      block_end_worst[int];
  real      axi_edge_time;

  // stream generator state
  bit       streaming;
  int       stream_lag;
  int       stream_spacing;
  real      stream_fraction;
  real      stream_accum;
  int       stream_next_cycle;
  int       schedule_last;
  int       stream_measure;

  // coupling channel
  int       x_amplitude;
  int       x_mode;
  int       r_mode;
  int       noise_amplitude;
  int       gen_index;
  cplx_t    chan_u[4096];
  sic_tx_image chan_image;
  int       path_delay[$];
  real      path_h_re[$];
  real      path_h_im[$];
  real      path_g_re[$];
  real      path_g_im[$];
  real      path_sign;

  task automatic stream_idle_inputs();
    cv_tx_valid = 0;
    cv_tx_i     = '0;
    cv_tx_q     = '0;
    cv_rx_valid = 0;
    cv_rx_i     = '0;
    cv_rx_q     = '0;
    model       = new();
    chan_image  = new();
    judge_conv  = 0;
    break_open  = 0;
    resync      = 0;
    pending_break_cycle = -1;
    outputs_seen      = 0;
    outputs_discarded = 0;
    latency_max   = 0.0;
    latency_count = 0;
    out_peak      = 0;
    hold_i = '0;
    hold_q = '0;
    conv_reset_since    = 0;
    conv_reset_released = 0;
    streaming       = 0;
    stream_lag      = 0;
    stream_spacing  = 8;
    stream_fraction = 0.0;
    stream_accum    = 0.0;
    stream_next_cycle = 0;
    schedule_last   = 0;
    stream_measure  = 0;
    x_amplitude     = 8191;
    x_mode          = 0;
    r_mode          = 0;
    noise_amplitude = 0;
    gen_index       = 0;
    path_sign       = 1.0;
  endtask

  // Channel: r = sum of h u[k - d] + g conj(u[k - d]) over the paths, plus noise
  function automatic int round_real(real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  function automatic void make_sample(output int x_i, output int x_q, output int r_i, output int r_q);
    cplx_t u;
    real   sum_i = 0.0;
    real   sum_q = 0.0;
    // x_mode 1: every 16th sample; 2: samples 0 and 16 of every 1,024
    if ((x_mode == 1 && gen_index % 16 != 0) || (x_mode == 2 && gen_index % 1024 != 0 && gen_index % 1024 != 16)) begin
      x_i = 0;
      x_q = 0;
    end else begin
      x_i = rng_range(-x_amplitude, x_amplitude);
      x_q = rng_range(-x_amplitude, x_amplitude);
    end
    u = chan_image.apply(x_i, x_q);
    chan_u[gen_index % 4096] = u;
    if (r_mode == 0) begin
      r_i = rng_range(-20000, 20000);
      r_q = rng_range(-20000, 20000);
    end else begin
      foreach (path_delay[p]) begin
        cplx_t s = (gen_index >= path_delay[p]) ? chan_u[(gen_index - path_delay[p]) % 4096] : make_cplx(0, 0);
        sum_i += path_sign * (path_h_re[p] * s.i - path_h_im[p] * s.q + path_g_re[p] * s.i + path_g_im[p] * s.q);
        sum_q += path_sign * (path_h_re[p] * s.q + path_h_im[p] * s.i + path_g_im[p] * s.i - path_g_re[p] * s.q);
      end
      r_i = sat16(round_real(sum_i) + ((noise_amplitude > 0) ? rng_range(-noise_amplitude, noise_amplitude) : 0));
      r_q = sat16(round_real(sum_q) + ((noise_amplitude > 0) ? rng_range(-noise_amplitude, noise_amplitude) : 0));
    end
    gen_index++;
  endfunction

  function automatic void clear_paths();
    path_delay.delete();
    path_h_re.delete();
    path_h_im.delete();
    path_g_re.delete();
    path_g_im.delete();
  endfunction

  function automatic void add_path(int delay, real h_re, real h_im, real g_re, real g_im);
    path_delay.push_back(delay);
    path_h_re.push_back(h_re);
    path_h_im.push_back(h_im);
    path_g_re.push_back(g_re);
    path_g_im.push_back(g_im);
  endfunction

  // Scheduling. A pair has its transmit valid at cycle and its receive valid lag cycles later.
  function automatic int schedule_pair(int cycle, int lag, bit expected = 1);
    pair_t pair;
    int    id = pairs.size();
    make_sample(pair.x_i, pair.x_q, pair.r_i, pair.r_q);
    pair.tx_cycle  = cycle;
    pair.rx_cycle  = cycle + lag;
    pair.tx_edge   = 0.0;
    pair.expected  = expected;
    pair.must_drop = 0;
    pair.measure   = stream_measure;
    pairs.push_back(pair);
    if (tx_at.exists(cycle) || rx_at.exists(cycle + lag)) $display("ERROR test schedules two valids of one stream in cycle %0d", cycle);
    tx_at[cycle] = id;
    rx_at[cycle + lag] = id;
    if (cycle + lag > schedule_last) schedule_last = cycle + lag;
    return id;
  endfunction

  // a transmit valid with no receive sample
  function automatic int schedule_tx_only(int cycle);
    pair_t pair;
    int    id = pairs.size();
    make_sample(pair.x_i, pair.x_q, pair.r_i, pair.r_q);
    pair.tx_cycle  = cycle;
    pair.rx_cycle  = -1;
    pair.expected  = 0;
    pair.must_drop = 0;
    pair.measure   = 0;
    pairs.push_back(pair);
    tx_at[cycle] = id;
    if (cycle > schedule_last) schedule_last = cycle;
    return id;
  endfunction

  // a receive valid with no transmit sample
  function automatic int schedule_rx_only(int cycle);
    pair_t pair;
    int    id = pairs.size();
    pair.x_i       = 0;
    pair.x_q       = 0;
    pair.r_i       = rng_range(-30000, 30000);
    pair.r_q       = rng_range(-30000, 30000);
    pair.tx_cycle  = -1;
    pair.rx_cycle  = cycle;
    pair.expected  = 0;
    pair.must_drop = 0;
    pair.measure   = 0;
    pairs.push_back(pair);
    rx_at[cycle] = id;
    if (cycle > schedule_last) schedule_last = cycle;
    return id;
  endfunction

  function automatic int next_spacing();
    if (stream_spacing > 0) return stream_spacing;
    stream_accum += stream_fraction;
    if (stream_accum >= 1.0) begin
      stream_accum -= 1.0;
      return 8;
    end
    return 7;
  endfunction

  // Keeps the schedule filled while streaming is set
  initial begin
    forever begin
      @(conv_observe_point);
      while (streaming && stream_next_cycle <= conv_cycle + 24) begin
        void'(schedule_pair(stream_next_cycle, stream_lag));
        stream_next_cycle += next_spacing();
      end
    end
  end

  task automatic stream_start(int lag, int spacing = 8, int delay_cycles = 4);
    stream_lag     = lag;
    stream_spacing = spacing;
    if (stream_next_cycle < conv_cycle + delay_cycles) stream_next_cycle = conv_cycle + delay_cycles;
    streaming = 1;
  endtask

  // Stops scheduling and waits until every output has left and the engine is idle
  task automatic stream_stop(bit drain = 1);
    int waited = 0;
    streaming = 0;
    while (conv_cycle <= schedule_last) @(conv_drive_point);
    if (!drain) return;
    while ((exp_q.size() > 0 || old_q.size() > 0) && waited < 200) begin
      @(conv_drive_point);
      waited++;
    end
    if (exp_q.size() > 0) fail($sformatf("%0d outputs missing after the streams stopped", exp_q.size()));
    core_wait(BLOCK_END_CYCLES);
  endtask

  // the first frame that can start now, counted from the last restart
  function automatic int frame_next();
    return model.n + exp_q.size();
  endfunction

  // Breaks: a flush, a converter reset or a core reset at a converter cycle.
  // Pairs with their transmit valid after limit must be accepted again.
  task automatic plan_break(int kind, int cycle, int limit);
    pending_break_kind  = kind;
    pending_break_cycle = cycle;
    pending_break_limit = limit;
  endtask

  // A reset acts two to three cycles after its input falls, so samples of those
  // cycles may still be taken; a flush drops the sample of the error cycle.
  function automatic void start_break();
    int kept[$];
    int slack = (pending_break_kind == BREAK_FLUSH) ? 0 : (pending_break_kind == BREAK_CONV) ? 3 : 6;
    if (break_open || resync) fail("test: a break before the last one was resolved");
    foreach (exp_q[k]) begin
      if (pairs[exp_q[k]].rx_cycle < pending_break_cycle + slack) kept.push_back(exp_q[k]);
      else outputs_discarded++;
    end
    old_q        = kept;
    exp_q.delete();
    break_open   = 1;
    resync       = 1;
    break_kind   = pending_break_kind;
    break_cycle  = pending_break_cycle;
    resync_limit = pending_break_limit;
    pending_break_cycle = -1;
  endfunction

  // Gives up the outputs of pairs from before the break and restarts the model
  function automatic void close_break();
    if (!break_open) return;
    outputs_discarded += old_q.size();
    old_q.delete();
    if (break_kind == BREAK_CORE) model.reset_core();
    else model.restart();
    break_open = 0;
  endfunction

  // Called by the test once the old outputs can no longer come
  task automatic settle_break();
    if (pending_break_cycle >= 0) fail("test: settle before the break cycle");
    close_break();
  endtask

  // Driver
  always @(conv_drive_point) begin
    int id;
    if (pending_break_cycle >= 0 && conv_cycle >= pending_break_cycle) start_break();
    if (tx_at.exists(conv_cycle)) begin
      id = tx_at[conv_cycle];
      cv_tx_valid = 1;
      cv_tx_i = 14'(pairs[id].x_i);
      cv_tx_q = 14'(pairs[id].x_q);
      pairs[id].tx_edge = conv_drive_edge;
      if (pairs[id].expected) exp_q.push_back(id);
      tx_at.delete(conv_cycle);
    end else begin
      cv_tx_valid = 0;
      cv_tx_i = 14'(rng_next());
      cv_tx_q = 14'(rng_next());
    end
    if (rx_at.exists(conv_cycle)) begin
      id = rx_at[conv_cycle];
      cv_rx_valid = 1;
      cv_rx_i = 16'(pairs[id].r_i);
      cv_rx_q = 16'(pairs[id].r_q);
      rx_at.delete(conv_cycle);
    end else begin
      cv_rx_valid = 0;
      cv_rx_i = 16'(rng_next());
      cv_rx_q = 16'(rng_next());
    end
  end

  function automatic string pair_text(int id);
    return $sformatf("pair %0d (tx cycle %0d, x %0d %0d, r %0d %0d)", id, pairs[id].tx_cycle,
                     pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q);
  endfunction

  function automatic bit same(cplx_t e, logic [15:0] out_i, logic [15:0] out_q);
    return e.i == signed16(out_i) && e.q == signed16(out_q);
  endfunction

  function automatic void record_output(int id, real out_edge, logic [15:0] out_i, logic [15:0] out_q);
    int magnitude_i = signed16(out_i);
    int magnitude_q = signed16(out_q);
    outputs_seen++;
    if (magnitude_i < 0) magnitude_i = -magnitude_i;
    if (magnitude_q < 0) magnitude_q = -magnitude_q;
    if (magnitude_i > out_peak) out_peak = magnitude_i;
    if (magnitude_q > out_peak) out_peak = magnitude_q;
    // a block end that must raise irq is timed from this output
    if (model.stats.event_done || model.stats.event_overrun) begin
      block_end_armed   = irq === 1'b0 && model.irq();
      block_end_edge    = out_edge;
      block_end_lagbase = model.stats.lagbase;
      block_end_reads   = 0;
    end
    if (pairs[id].measure) begin
      real latency = (out_edge - pairs[id].tx_edge) / core_period;
      if (latency > latency_max) latency_max = latency;
      latency_count++;
      out_edges.push_back(out_edge);
    end
  endfunction

  function automatic void check_known(sic_model trial, int id);
    if (!trial.estimate_known) fail($sformatf("test: the model has no coefficients for %s", pair_text(id)));
  endfunction

  // Scoreboard
  function automatic void score(logic [15:0] out_i, logic [15:0] out_q, real out_edge);
    sic_model trial;
    cplx_t    e;
    int       id;

    // outputs of pairs from before a break may still come, in order
    if (break_open && old_q.size() > 0) begin
      id = old_q[0];
      trial = model.clone();
      e = trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q);
      if (same(e, out_i, out_q)) begin
        check_known(trial, id);
        model = trial;
        void'(old_q.pop_front());
        record_output(id, out_edge, out_i, out_q);
        return;
      end
    end
    close_break();

    // the first output after a break names the first pair accepted
    if (resync) begin
      while (exp_q.size() > 0) begin
        id = exp_q[0];
        trial = model.clone();
        e = trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q);
        if (same(e, out_i, out_q)) begin
          if (pairs[id].must_drop) fail($sformatf("output for %s, which must be dropped", pair_text(id)));
          check_known(trial, id);
          model = trial;
          void'(exp_q.pop_front());
          resync = 0;
          record_output(id, out_edge, out_i, out_q);
          return;
        end
        if (pairs[id].tx_cycle > resync_limit) begin
          fail($sformatf("first output after the break (cycle %0d) is %0d %0d, expected %0d %0d for %s",
                         break_cycle, signed16(out_i), signed16(out_q), e.i, e.q, pair_text(id)));
          model = trial;
          void'(exp_q.pop_front());
          resync = 0;
          return;
        end
        void'(exp_q.pop_front());
        outputs_discarded++;
      end
      fail($sformatf("output %0d %0d after the break with no pair to match", signed16(out_i), signed16(out_q)));
      return;
    end

    if (exp_q.size() == 0) begin
      fail($sformatf("output %0d %0d with no pair outstanding", signed16(out_i), signed16(out_q)));
      return;
    end
    id = exp_q.pop_front();
    e = model.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q);
    check_known(model, id);
    if (!same(e, out_i, out_q))
      fail($sformatf("output %0d %0d, expected %0d %0d for %s, frame %0d (y %0d %0d, est %0d %0d)",
                     signed16(out_i), signed16(out_q), e.i, e.q, pair_text(id), model.n - 1,
                     model.last_y.i, model.last_y.q, model.last_est.i, model.last_est.q));
    record_output(id, out_edge, out_i, out_q);
  endfunction

  // Block end monitor. Each low-word statistics read adds two core cycles to
  // the bound, and irq follows the status within three AXI cycles.
  always @(posedge clk_axi) axi_edge_time = $realtime;

  always @(axi_observe_point) begin
    if (block_end_armed) begin
      real cycles;
      int  limit;
      if (s_axi_arvalid && s_axi_arready && s_axi_araddr >= READBACK && !s_axi_araddr[2]) block_end_reads++;
      cycles = (axi_edge_time - block_end_edge) / core_period;
      limit  = BLOCK_END_CYCLES + 2 * block_end_reads + 6;
      if (axi_reset_since >= 0 || core_reset_since >= 0 || !model.irq()) begin
        block_end_armed = 0;
      end else if (irq === 1'b1) begin
        block_ends_timed++;
        if (!block_end_worst.exists(block_end_lagbase) || cycles > block_end_worst[block_end_lagbase])
          block_end_worst[block_end_lagbase] = cycles;
        if (cycles > limit)
          fail($sformatf("block end at lag base %0d: irq rose %.1f core cycles after the last frame's output, above %0d",
                         block_end_lagbase, cycles, limit));
        block_end_armed = 0;
      end else if (cycles > limit) begin
        fail($sformatf("block end at lag base %0d: irq still low %.1f core cycles after the last frame's output",
                       block_end_lagbase, cycles));
        block_end_armed = 0;
      end
    end
  end

  function automatic bit conv_in_reset(int settle);
    return conv_reset_since >= 0 && conv_cycle - conv_reset_since >= settle;
  endfunction

  // Output monitor
  always @(conv_observe_point) begin
    if (judge_conv) begin
      if (conv_in_reset(3)) begin
        if (cv_out_valid !== 1'b0 || cv_out_i !== 16'h0 || cv_out_q !== 16'h0)
          fail($sformatf("output valid %b data %h %h during the converter reset", cv_out_valid, cv_out_i, cv_out_q));
        hold_i = '0;
        hold_q = '0;
      end else if (cv_out_valid === 1'b1) begin
        score(cv_out_i, cv_out_q, conv_edge_time + CONV_PERIOD);
        hold_i = cv_out_i;
        hold_q = cv_out_q;
      end else if (cv_out_valid !== 1'b0) begin
        fail("output valid is unknown");
      end else if (cv_out_i !== hold_i || cv_out_q !== hold_q) begin
        if (conv_reset_since >= 0 && cv_out_i === 16'h0 && cv_out_q === 16'h0) begin
          hold_i = '0;
          hold_q = '0;
        end else begin
          fail($sformatf("output data %h %h changed while valid is low (held %h %h)", cv_out_i, cv_out_q, hold_i, hold_q));
          hold_i = cv_out_i;
          hold_q = cv_out_q;
        end
      end
    end
  end

  task automatic assert_conv_reset();
    @(conv_drive_point);
    rst_conv_n = 0;
    conv_reset_since = conv_cycle;
  endtask

  task automatic release_conv_reset();
    @(conv_drive_point);
    rst_conv_n = 1;
    conv_reset_since = -1;
    conv_reset_released = conv_cycle;
  endtask

  // Position of the model in its current block, in frames
  function automatic int block_position();
    return model.n - model.stats.block_start;
  endfunction

  function automatic int block_frames();
    return 32 * (model.stats.blklen + 1);
  endfunction

  // Waits while streaming until the model is inside [low, block length - high_margin]
  task automatic wait_zone(int low, int high_margin);
    int waited = 0;
    forever begin
      @(conv_observe_point);
      if (block_position() >= low && block_position() <= block_frames() - high_margin) break;
      if (++waited > 20000) begin
        fail("test: no safe point in the block");
        break;
      end
    end
  endtask

  function automatic bit in_zone(int low, int high_margin);
    return block_position() >= low && block_position() <= block_frames() - high_margin;
  endfunction

  task automatic wait_frames(int count);
    int target = outputs_seen + count;
    int waited = 0;
    while (outputs_seen < target) begin
      @(conv_observe_point);
      if (++waited > 16 * count + 400) begin
        fail($sformatf("test: %0d outputs did not come", count));
        break;
      end
    end
  endtask

  task automatic wait_irq(int timeout_cycles);
    int waited = 0;
    while (irq !== 1'b1) begin
      @(axi_observe_point);
      if (++waited > timeout_cycles) begin
        fail("irq did not rise");
        break;
      end
    end
  endtask
