diff --git a/model/sic_model_pkg.sv b/model/sic_model_pkg.sv
index 393c21c..7958a46 100644
--- a/model/sic_model_pkg.sv
+++ b/model/sic_model_pkg.sv
@@ -217,11 +217,16 @@ package sic_model_pkg;
     endfunction
   endclass
 
-  // Subtractor
+  // Subtractor. limited is 1 when y - est lies outside -32768 to 32767 in I
+  // or Q, which only a frame with EN = 1 can give.
   class sic_subtractor;
-    static function cplx_t apply(bit enable, cplx_t y, cplx_t est);
+    static function cplx_t apply(bit enable, cplx_t y, cplx_t est, output bit limited);
+      longint diff_i = longint'(y.i) - est.i;
+      longint diff_q = longint'(y.q) - est.q;
+      limited = 0;
       if (!enable) return y;
-      return make_cplx(sat16(longint'(y.i) - est.i), sat16(longint'(y.q) - est.q));
+      limited = (diff_i != longint'(sat16(diff_i))) || (diff_q != longint'(sat16(diff_q)));
+      return make_cplx(sat16(diff_i), sat16(diff_q));
     endfunction
   endclass
 
@@ -523,8 +528,8 @@ package sic_model_pkg;
     int          shadow_subband;
     int          shadow_blklen;
     int          shadow_lagbase;
-    logic [3:0]  status;
-    logic [3:0]  irq_en;
+    logic [4:0]  status;
+    logic [4:0]  irq_en;
     bit          swap_pending;
     int          swap_frame;
     bit          bank_active;
@@ -548,6 +553,7 @@ package sic_model_pkg;
     cplx_t       last_u;
     cplx_t       last_y;
     cplx_t       last_est;
+    bit          last_limited;
 
     function new();
       tx_image = new();
@@ -594,7 +600,7 @@ package sic_model_pkg;
     endfunction
 
     function logic [31:0] status_word();
-      return {23'b0, stats.held, 4'b0, status};
+      return {23'b0, stats.held, 3'b0, status};
     endfunction
 
     function void flag_pair_error();
@@ -646,7 +652,8 @@ package sic_model_pkg;
 
       last_est = sic_mac::estimate(words, taps);
       y = rx_image.apply(r_i, r_q);
-      e = sic_subtractor::apply(en, y, last_est);
+      e = sic_subtractor::apply(en, y, last_est, last_limited);
+      if (last_limited) status[4] = 1;
       last_u = u;
       last_y = y;
 
@@ -692,8 +699,8 @@ package sic_model_pkg;
             swap_frame   = frame_next;
           end
         end
-        12'h008: status &= ~data[3:0];
-        12'h00C: irq_en = data[3:0];
+        12'h008: status &= ~data[4:0];
+        12'h00C: irq_en = data[4:0];
         12'h010: if (data[0]) stats.release_half();
         12'h014: tx_image.set_word(0, data);
         12'h018: tx_image.set_word(1, data);
@@ -752,7 +759,7 @@ package sic_model_pkg;
         12'h000: data = {31'b0, en};
         12'h004: data = {30'b0, bank_active, swap_pending};
         12'h008: data = status_word();
-        12'h00C: data = {28'b0, irq_en};
+        12'h00C: data = {27'b0, irq_en};
         12'h014: data = tx_image.word(0);
         12'h018: data = tx_image.word(1);
         12'h01C: data = rx_image.word(0);
@@ -792,6 +799,7 @@ package sic_model_pkg;
       copy.pend_delay     = pend_delay;
       copy.latched_high   = latched_high;
       copy.latched_known  = latched_known;
+      copy.last_limited   = last_limited;
       copy.bank           = bank;
       copy.bank_known     = bank_known;
       copy.n              = n;
diff --git a/tb/sic_tb.sv b/tb/sic_tb.sv
index 832e402..9d1e389 100644
--- a/tb/sic_tb.sv
+++ b/tb/sic_tb.sv
@@ -234,6 +234,20 @@ module sic_tb;
     // q: (-16384*1000 + 4096*-3000 + 1*-2000 - 1*500) / 2^15 = -875.1, floored
     if (est.i != -2750 || est.q != -876)
       fail($sformatf("model self-check: estimate %0d %0d, expected -2750 -876", est.i, est.q));
+    // the subtractor's limit: 32767 and -32768 pass, one beyond is limited,
+    // and EN = 0 is never limited
+    begin
+      cplx_t e;
+      bit    limited[4];
+      e = sic_subtractor::apply(1, make_cplx(32767, -32768), make_cplx(0, 0), limited[0]);
+      e = sic_subtractor::apply(1, make_cplx(32767, 0), make_cplx(-1, 0), limited[1]);
+      if (e.i != 32767) fail($sformatf("model self-check: limited difference %0d, expected 32767", e.i));
+      e = sic_subtractor::apply(1, make_cplx(0, -32768), make_cplx(0, 1), limited[2]);
+      if (e.q != -32768) fail($sformatf("model self-check: limited difference %0d, expected -32768", e.q));
+      e = sic_subtractor::apply(0, make_cplx(32767, -32768), make_cplx(-30000, 30000), limited[3]);
+      if (limited[0] || !limited[1] || !limited[2] || limited[3] || e.i != 32767 || e.q != -32768)
+        fail($sformatf("model self-check: limited %b %b %b %b, expected 0 1 1 0", limited[0], limited[1], limited[2], limited[3]));
+    end
   endfunction
 
   `include "sic_tb_axi.svh"
diff --git a/tb/sic_tb_axi.svh b/tb/sic_tb_axi.svh
index 3006870..74ddc02 100644
--- a/tb/sic_tb_axi.svh
+++ b/tb/sic_tb_axi.svh
@@ -339,10 +339,18 @@
       logic [31:0] data;
       logic [31:0] expected;
       bit          known;
+      bit          clip_unsure;
+      int          scores_before;
       @(reg_start);
+      // CLIP as the core may hold it when it takes the access
+      scores_before = clip_scores;
+      clip_unsure = 0;
+      if (reg_kind != REG_WRITE && (reg_addr & 12'hFFC) == STATUS)
+        clip_unsure = !model.status[4] && (clip_open || clip_in_flight());
       if (reg_kind == REG_WRITE) begin
         axi_write(reg_addr, reg_data, reg_strb, resp);
         model_resp = model.write(reg_addr, reg_data, reg_strb, frame_next());
+        if ((reg_addr & 12'hFFC) == STATUS && model_resp == RESP_OKAY && reg_data[4]) clip_cleared(scores_before);
         if (reg_resp_expected != -2 && model_resp != reg_resp_expected)
           fail($sformatf("model answers write %h = %h with %s, the test expects %s", reg_addr, reg_data,
                          resp_name(model_resp), resp_name(reg_resp_expected)));
@@ -356,6 +364,11 @@
           if (data !== reg_data) fail($sformatf("read %h: %h, expected %h", reg_addr, data, reg_data));
         end else begin
           model_resp = model.read(reg_addr, expected, known);
+          // where the model is not sure of CLIP, the read tells it
+          if (clip_unsure && resp == RESP_OKAY && !$isunknown(data[4])) begin
+            clip_settle(data[4]);
+            expected[4] = data[4];
+          end
           if (reg_compare) begin
             if (model_resp != RESP_UNKNOWN && resp != model_resp)
               fail($sformatf("read %h: %s, expected %s", reg_addr, resp_name(resp), resp_name(model_resp)));
@@ -399,7 +412,8 @@
   task automatic check_irq();
     axi_wait(3);
     @(axi_observe_point);
-    if (irq !== model.irq()) fail($sformatf("irq is %b, expected %b (status %h, enables %h)", irq, model.irq(), model.status, model.irq_en));
+    if (!irq_unsure() && irq !== model.irq())
+      fail($sformatf("irq is %b, expected %b (status %h, enables %h)", irq, model.irq(), model.status, model.irq_en));
   endtask
 
   // Resets of the bus and the core, applied at AXI drive points
diff --git a/tb/sic_tb_stream.svh b/tb/sic_tb_stream.svh
index 8ce50b2..c6f8c0a 100644
--- a/tb/sic_tb_stream.svh
+++ b/tb/sic_tb_stream.svh
@@ -51,6 +51,17 @@
   int       conv_reset_since;
   int       conv_reset_released;
 
+  // CLIP bookkeeping. The core sets CLIP when it subtracts a sample, which is
+  // before the bench sees the output, and a clear acts when the core takes
+  // the write. So around a clear or a break the bench may not know the flag:
+  // clip_open says that the core may hold CLIP = 1 where the model holds 0,
+  // until a STATUS read settles it.
+  bit       clip_open;
+  int       clip_fuzzy_last;
+  int       clip_scores;
+  int       clip_rise_axi;
+  int       tx_driven_last;
+
   // block end timing
   bit       block_end_armed;
   real      block_end_edge;
@@ -107,6 +118,11 @@
     hold_q = '0;
     conv_reset_since    = 0;
     conv_reset_released = 0;
+    clip_open       = 0;
+    clip_fuzzy_last = -1;
+    clip_scores     = 0;
+    clip_rise_axi   = -100;
+    tx_driven_last  = -1;
     streaming       = 0;
     stream_lag      = 0;
     stream_spacing  = 8;
@@ -305,13 +321,104 @@
   // Gives up the outputs of pairs from before the break and restarts the model
   function automatic void close_break();
     if (!break_open) return;
+    // A limited sample that a flush or a converter reset discards after its
+    // subtraction sets CLIP, one discarded before it sets nothing, and the
+    // bench cannot tell which pairs were subtracted.
+    if (break_kind != BREAK_CORE && !model.status[4]) begin
+      sic_model trial = model.clone();
+      foreach (old_q[k]) begin
+        int id = old_q[k];
+        if (pairs[id].must_drop) continue;
+        void'(trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q));
+        if (trial.last_limited) clip_open = 1;
+      end
+    end
     outputs_discarded += old_q.size();
     old_q.delete();
-    if (break_kind == BREAK_CORE) model.reset_core();
-    else model.restart();
+    if (break_kind == BREAK_CORE) begin
+      // a core reset clears CLIP, and no sample subtracted before it sets it afterwards
+      model.reset_core();
+      clip_open = 0;
+    end else begin
+      model.restart();
+    end
     break_open = 0;
   endfunction
 
+  // After the model has taken the frame of pair id, with CLIP at clip_before. A
+  // limited pair that the core may have subtracted before the last clear was
+  // taken leaves CLIP open instead of set.
+  function automatic void clip_scored(int id, bit clip_before);
+    if (!model.last_limited) return;
+    clip_scores++;
+    if (clip_before) return;
+    if (id <= clip_fuzzy_last) begin
+      model.status[4] = 0;
+      clip_open = 1;
+    end else begin
+      clip_rise_axi = axi_cycle;
+    end
+  endfunction
+
+  // A clear of CLIP was taken. Pairs whose transmit valid has been driven may
+  // have been subtracted on either side of it, and a limited frame scored
+  // while the write was under way leaves the flag open.
+  function automatic void clip_cleared(int scores_before);
+    clip_fuzzy_last = tx_driven_last;
+    clip_open = (clip_scores != scores_before);
+  endfunction
+
+  // A pair not yet scored that is limited, in the order the core takes them
+  function automatic bit clip_in_flight();
+    sic_model trial;
+    if (model.status[4]) return 0;
+    if (exp_q.size() == 0 && old_q.size() == 0) return 0;
+    trial = model.clone();
+    foreach (old_q[k]) begin
+      int id = old_q[k];
+      if (pairs[id].must_drop) continue;
+      void'(trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q));
+      if (trial.last_limited) return 1;
+    end
+    if (break_open) begin
+      if (break_kind == BREAK_CORE) trial.reset_core();
+      else trial.restart();
+    end
+    foreach (exp_q[k]) begin
+      int id = exp_q[k];
+      if (pairs[id].must_drop) continue;
+      void'(trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q));
+      if (trial.last_limited) return 1;
+    end
+    return 0;
+  endfunction
+
+  // A pair not yet scored that may have been subtracted before the last clear
+  function automatic bit clip_fuzzy_pending();
+    foreach (old_q[k]) if (old_q[k] <= clip_fuzzy_last && !pairs[old_q[k]].must_drop) return 1;
+    foreach (exp_q[k]) if (exp_q[k] <= clip_fuzzy_last && !pairs[exp_q[k]].must_drop) return 1;
+    return 0;
+  endfunction
+
+  // A STATUS read returned value in bit 4 where the model was not sure
+  function automatic void clip_settle(bit value);
+    if (value) begin
+      if (!model.status[4]) clip_rise_axi = axi_cycle;
+      model.status[4] = 1;
+      clip_open = 0;
+    end else if (!clip_fuzzy_pending()) begin
+      clip_open = 0;
+    end
+  endfunction
+
+  // irq cannot be judged while it hangs on a CLIP that the bench does not
+  // know, or on one that the model set less than four AXI cycles ago
+  function automatic bit irq_unsure();
+    if (!model.irq_en[4] || (|(model.status[3:0] & model.irq_en[3:0]))) return 0;
+    if (model.status[4]) return axi_cycle - clip_rise_axi < 5;
+    return clip_open || clip_in_flight();
+  endfunction
+
   // Called by the test once the old outputs can no longer come
   task automatic settle_break();
     if (pending_break_cycle >= 0) fail("test: settle before the break cycle");
@@ -329,6 +436,7 @@
       cv_tx_q = 14'(pairs[id].x_q);
       pairs[id].tx_edge = conv_drive_edge;
       if (pairs[id].expected) exp_q.push_back(id);
+      tx_driven_last = id;
       tx_at.delete(conv_cycle);
     end else begin
       cv_tx_valid = 0;
@@ -389,15 +497,19 @@
     sic_model trial;
     cplx_t    e;
     int       id;
+    bit       clip_before;
 
     // outputs of pairs from before a break may still come, in order
     if (break_open && old_q.size() > 0) begin
       id = old_q[0];
+      clip_before = model.status[4];
       trial = model.clone();
       e = trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q);
       if (same(e, out_i, out_q)) begin
+        if (pairs[id].must_drop) fail($sformatf("output for %s, which must be dropped", pair_text(id)));
         check_known(trial, id);
         model = trial;
+        clip_scored(id, clip_before);
         void'(old_q.pop_front());
         record_output(id, out_edge, out_i, out_q);
         return;
@@ -409,12 +521,14 @@
     if (resync) begin
       while (exp_q.size() > 0) begin
         id = exp_q[0];
+        clip_before = model.status[4];
         trial = model.clone();
         e = trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q);
         if (same(e, out_i, out_q)) begin
           if (pairs[id].must_drop) fail($sformatf("output for %s, which must be dropped", pair_text(id)));
           check_known(trial, id);
           model = trial;
+          clip_scored(id, clip_before);
           void'(exp_q.pop_front());
           resync = 0;
           record_output(id, out_edge, out_i, out_q);
@@ -424,6 +538,7 @@
           fail($sformatf("first output after the break (cycle %0d) is %0d %0d, expected %0d %0d for %s",
                          break_cycle, signed16(out_i), signed16(out_q), e.i, e.q, pair_text(id)));
           model = trial;
+          clip_scored(id, clip_before);
           void'(exp_q.pop_front());
           resync = 0;
           return;
@@ -440,7 +555,9 @@
       return;
     end
     id = exp_q.pop_front();
+    clip_before = model.status[4];
     e = model.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q);
+    clip_scored(id, clip_before);
     check_known(model, id);
     if (!same(e, out_i, out_q))
       fail($sformatf("output %0d %0d, expected %0d %0d for %s, frame %0d (y %0d %0d, est %0d %0d)",
diff --git a/tb/sic_tb_tests.svh b/tb/sic_tb_tests.svh
index daf9567..81f4932 100644
--- a/tb/sic_tb_tests.svh
+++ b/tb/sic_tb_tests.svh
@@ -4,7 +4,7 @@
     int          blklen;
     int          subband;
     int          lagbase;
-    logic [3:0]  irq_en;
+    logic [4:0]  irq_en;
     logic [31:0] tx_img0;
     logic [31:0] tx_img1;
     logic [31:0] rx_img0;
@@ -109,7 +109,7 @@
     logic [31:0] data;
     wait_zone(SETTLED_FRAMES, 6);
     reg_check(STATUS);
-    if (irq !== model.irq()) fail($sformatf("irq is %b, expected %b", irq, model.irq()));
+    if (!irq_unsure() && irq !== model.irq()) fail($sformatf("irq is %b, expected %b", irq, model.irq()));
     reg_check(BLKINFO);
     for (int k = 0; k < words; k++) begin
       service_index = (service_index + 37) % 256;
@@ -181,6 +181,66 @@
     streaming = 0;
   endfunction
 
+  // Moves the next free cycle past the present one, after the streams stopped
+  function automatic void next_free_cycle();
+    if (stream_next_cycle < conv_cycle + 4) stream_next_cycle = conv_cycle + 4;
+  endfunction
+
+  // A pair with the given samples, its transmit valid at cycle
+  function automatic int schedule_values(int cycle, int lag, int x_i, int x_q, int r_i, int r_q);
+    int id = schedule_pair(cycle, lag);
+    pairs[id].x_i = x_i;
+    pairs[id].x_q = x_q;
+    pairs[id].r_i = r_i;
+    pairs[id].r_q = r_q;
+    return id;
+  endfunction
+
+  // A bank whose only coefficients are Cii = Cqq = -1.0 on tap 24 (cluster 0,
+  // window position 0), so that est = -h(n, D_0) exactly. At D_0 = 0 with the
+  // identity images, u = 4x, y = r and e = sat16(r + 4x) in I and in Q.
+  function automatic coef_set_t limiter_coefs();
+    coef_set_t set;
+    foreach (set[w]) set[w] = '0;
+    set[12][15:0]  = 16'h8000;
+    set[12][63:48] = 16'h8000;
+    return set;
+  endfunction
+
+  // Swaps the limiter bank in with the streams running at lag, then, with the
+  // streams stopped, sets the identity images and the canceller on. Transmit
+  // samples stay within 2,000 from here, so that no random pair is limited
+  // (|r + 4x| <= 28,000): a test places its limited pairs itself.
+  task automatic limiter_on_body(int lag);
+    if (model.delay[0] != 0) begin
+      if (model.en || model.swap_pending) fail("test: the limiter bank needs cluster 0 at delay 0");
+      else reg_write(DELAY0, 0, 4'hF, RESP_OKAY);
+    end
+    write_bank_body(limiter_coefs());
+    x_amplitude = 2000;
+    stream_start(lag);
+    request_swap_safely_body();
+    while (model.swap_pending) @(conv_observe_point);
+    wait_frames(4);
+    stream_stop();
+    reg_write(TX_IMG0, 32'h0000_4000);
+    reg_write(TX_IMG1, 32'h4000_0000);
+    reg_write(RX_IMG0, 32'h0000_4000);
+    reg_write(RX_IMG1, 32'h4000_0000);
+    chan_image.reset();
+    reg_write(CTRL, 1);
+    reg_check(STATUS);
+    if (model.status[4] || clip_open) fail("test: a pair was limited while the limiter bank came in");
+    $display("limiter bank active at frame %0d, canceller on", model.n);
+  endtask
+
+  // Clears CLIP with nothing limited in flight and checks it is clear
+  task automatic clip_clear_checked();
+    reg_write(STATUS, 32'h10);
+    reg_check(STATUS);
+    if (model.status[4] || clip_open) fail("test: CLIP not known to be clear after a clear");
+  endtask
+
 
   // Shared procedures each run in a process of their own, so that Verilator
   // inlines their bodies once rather than at every call.
@@ -190,6 +250,7 @@
   setup_t    helper_setup;
   int        helper_words;
   coef_set_t helper_set;
+  int        limiter_lag;
 
   initial begin
     forever begin
@@ -200,6 +261,8 @@
         2: read_block_full_body();
         3: write_bank_body(helper_set);
         4: request_swap_safely_body();
+        5: limiter_on_body(limiter_lag);
+        6: clip_clear_checked();
         default: ;
       endcase
       ->helper_done;
@@ -235,6 +298,15 @@
     helper(4);
   endtask
 
+  task automatic limiter_on(int lag);
+    limiter_lag = lag;
+    helper(5);
+  endtask
+
+  task automatic clip_clear();
+    helper(6);
+  endtask
+
   task automatic start_watchdog(real limit_us);
     fork
       begin
@@ -446,6 +518,72 @@
     wait_frames(100);
     stream_stop();
     reg_check(STATUS);
+
+    // Flushes leave CLIP set: a pairing error, then an overflow
+    limiter_on(2);
+    reg_write(IRQ_EN, 32'h1C);
+    next_free_cycle();
+    void'(manual_pairs(2, 2));
+    void'(schedule_values(stream_next_cycle, 2, 8191, 8191, 20000, 20000));
+    stream_next_cycle += 8;
+    stream_start(2);
+    wait_frames(12);
+    wait_zone(SETTLED_FRAMES, 6);
+    reg_check(STATUS);
+    if (!model.status[4]) fail("test: CLIP clear before the flushes");
+    hold_feeder();
+    base = manual_pairs(2, 2);
+    $display("pairing: receive valid with no partner at cycle %0d, CLIP set", base + 12);
+    void'(schedule_rx_only(base + 12));
+    plan_break(BREAK_FLUSH, base + 12, base + 12 + 16);
+    stream_start(2);
+    conv_wait(base + 40 - conv_cycle);
+    settle_break();
+    model.flag_pair_error();
+    wait_frames(20);
+    wait_zone(SETTLED_FRAMES, 6);
+    reg_check(STATUS);
+    if (model.status[4:2] != 3'b101 || clip_open) fail("test: status after the pairing error is not CLIP and PAIR_ERR");
+    check_irq();
+    hold_feeder();
+    base = manual_pairs(16, 0, 1);
+    $display("pairing: burst of 16 pairs from cycle %0d, CLIP set", base);
+    plan_break(BREAK_FLUSH, base + 16, base + 32);
+    stream_next_cycle = base + 60;
+    stream_start(2);
+    conv_wait(base + 50 - conv_cycle);
+    settle_break();
+    model.flag_overflow();
+    wait_frames(30);
+    wait_zone(SETTLED_FRAMES, 6);
+    reg_check(STATUS);
+    if (model.status[4:2] != 3'b111 || clip_open) fail("test: status after the overflow is not CLIP, OVERFLOW and PAIR_ERR");
+    check_irq();
+
+    // CLIP clear, and limited pairs in the three cycles after a pairing error:
+    // any that the flush drops sets nothing
+    reg_write(STATUS, 32'h1C);
+    reg_check(STATUS);
+    check_irq();
+    hold_feeder();
+    base = manual_pairs(2, 2);
+    void'(schedule_rx_only(base + 12));
+    for (int k = 1; k <= 3; k++) void'(schedule_values(base + 12 + k, 0, -8192, -8192, -20000, -20000));
+    stream_next_cycle = base + 40;
+    $display("pairing: receive valid with no partner at cycle %0d, limited pairs after it, CLIP clear", base + 12);
+    plan_break(BREAK_FLUSH, base + 12, base + 12 + 16);
+    stream_start(2);
+    conv_wait(base + 50 - conv_cycle);
+    settle_break();
+    model.flag_pair_error();
+    wait_frames(20);
+    wait_zone(SETTLED_FRAMES, 6);
+    reg_check(STATUS);
+    if (clip_open) fail("test: CLIP open after the flush");
+    $display("pairing: limited pairs after the pairing error %s", model.status[4] ? "taken" : "dropped");
+    check_irq();
+    stream_stop();
+    reg_check(STATUS);
   endtask
 
   // Purely conjugate coupling: statistics words and the one-tap least squares
@@ -874,7 +1012,7 @@
     reg_write(BLKLEN, 32'hFFFF_FFFF);
     reg_expect(BLKLEN, 32'hFFF);
     reg_write(IRQ_EN, 32'hFFFF_FFFF);
-    reg_expect(IRQ_EN, 32'hF);
+    reg_expect(IRQ_EN, 32'h1F);
     reg_write(LAGBASE, 18, 4'hF, RESP_OKAY);
     reg_expect(LAGBASE, 18);
     reg_write(LAGBASE, 19, 4'hF, RESP_SLVERR);
@@ -914,7 +1052,7 @@
     reg_check(COEF + 12'h3F0);
     reg_check(COEF + 12'h3FC);
 
-    // status bits from traffic: block done, overrun, pairing error, overflow
+    // status bits from traffic: block done, overrun, pairing error, overflow, limiting
     begin
       setup_t s = default_setup();
       reg_write(TX_IMG0, s.tx_img0);
@@ -932,7 +1070,7 @@
     wait_zone(SETTLED_FRAMES, 6);
     reg_check(STATUS);
     reg_check(BLKINFO);
-    for (int enables = 0; enables < 16; enables++) begin
+    for (int enables = 0; enables < 32; enables++) begin
       reg_write(IRQ_EN, enables);
       check_irq();
     end
@@ -954,18 +1092,28 @@
     settle_break();
     model.flag_overflow();
     wait_frames(10);
+
+    // a limited pair: the limiter bank, then one pair out of range in I
+    stream_stop();
+    limiter_on(2);
+    next_free_cycle();
+    void'(manual_pairs(2, 2));
+    void'(schedule_values(stream_next_cycle, 2, 8191, 1000, 20000, -3000));
+    stream_next_cycle += 8;
+    stream_start(2);
+    wait_frames(10);
     wait_zone(SETTLED_FRAMES, 6);
     reg_check(STATUS);
-    if (model.status != 4'hF) fail($sformatf("test: status %h, expected all four bits", model.status));
-    for (int enables = 0; enables < 16; enables++) begin
+    if (model.status != 5'h1F) fail($sformatf("test: status %h, expected all five bits", model.status));
+    for (int enables = 0; enables < 32; enables++) begin
       reg_write(IRQ_EN, enables);
       check_irq();
     end
 
     // RW1C, one bit at a time, HELD read-only, partial strobes refused
-    reg_write(STATUS, 32'h0000_010F, 4'h1, RESP_SLVERR);
+    reg_write(STATUS, 32'h0000_011F, 4'h1, RESP_SLVERR);
     reg_check(STATUS);
-    for (int bit_index = 0; bit_index < 4; bit_index++) begin
+    for (int bit_index = 0; bit_index < 5; bit_index++) begin
       reg_write(IRQ_EN, 32'h1 << bit_index);
       check_irq();
       wait_zone(SETTLED_FRAMES, 6);
@@ -980,11 +1128,226 @@
     reg_check(STATUS);
     stream_stop();
     reg_check(BLKINFO);
+
+    // the limiting flag on its own
+    clip_registers();
+    clip_values();
+    clip_clear_sweep();
+  endtask
+
+  // CLIP at bit 4 beside HELD at bit 8, cleared by writing 1 alone, and irq
+  // under each enable with CLIP the only status bit set
+  task automatic clip_registers();
+    // blocks of 4,096 decimated samples from the next block start, so that no
+    // block ends from then on
+    reg_write(BLKLEN, 32'hFFF);
+    reg_write(IRQ_EN, 32'h10);
+    next_free_cycle();
+    stream_start(2);
+    while (model.stats.blklen != 12'hFFF) @(conv_observe_point);
+    hold_feeder();
+    void'(schedule_values(stream_next_cycle, 2, -8192, 0, -20000, 0));
+    stream_next_cycle += 8;
+    stream_stop();
+    reg_check(STATUS);
+    if (!model.stats.held || !model.status[4]) fail("test: no block held or CLIP clear before the STATUS writes");
+    reg_write(STATUS, 32'h0000_000F);
+    reg_expect(STATUS, 32'h0000_0110);
+    check_irq();
+
+    // writing 0, writing 1 elsewhere, and partial strobes leave CLIP set
+    reg_write(STATUS, 32'h0000_0000, 4'hF, RESP_OKAY);
+    reg_expect(STATUS, 32'h0000_0110);
+    reg_write(STATUS, 32'hFFFF_FFEF, 4'hF, RESP_OKAY);
+    reg_expect(STATUS, 32'h0000_0110);
+    reg_write(STATUS, 32'h0000_0010, 4'hE, RESP_SLVERR);
+    reg_write(STATUS, 32'h0000_0010, 4'h3, RESP_SLVERR);
+    reg_write(STATUS, 32'hFFFF_FFFF, 4'h7, RESP_SLVERR);
+    reg_write(STATUS, 32'h0000_0010, 4'h0, RESP_SLVERR);
+    reg_expect(STATUS, 32'h0000_0110);
+    reg_write(RELEASE, 1);
+    reg_expect(STATUS, 32'h0000_0010);
+    check_irq();
+
+    // each enable with CLIP alone, IRQ_EN read back
+    for (int enables = 0; enables < 32; enables++) begin
+      reg_write(IRQ_EN, enables);
+      reg_expect(IRQ_EN, enables);
+      check_irq();
+    end
+    reg_write(IRQ_EN, 32'hFFFF_FFF0);
+    reg_expect(IRQ_EN, 32'h10);
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with CLIP set and IRQ_EN[4] = 1");
+    reg_write(IRQ_EN, 32'h0000_000F, 4'hE, RESP_SLVERR);
+    reg_expect(IRQ_EN, 32'h10);
+    reg_write(IRQ_EN, 32'h0000_000F);
+    check_irq();
+    if (irq !== 1'b0) fail("irq high with CLIP the only status bit and IRQ_EN[4] = 0");
+    reg_write(IRQ_EN, 32'h10);
+    check_irq();
+
+    // writing 1 clears it, and clearing a clear flag changes nothing
+    reg_write(STATUS, 32'h0000_0010);
+    reg_expect(STATUS, 32'h0);
+    check_irq();
+    if (irq !== 1'b0) fail("irq high after CLIP was cleared");
+    reg_write(STATUS, 32'h0000_0010);
+    reg_expect(STATUS, 32'h0);
+    reg_check(STATUS);
+  endtask
+
+  // The limits of the subtractor with the limiter bank (e = sat16(r + 4x) with
+  // the identity images), then the same pairs with EN = 0, where CLIP is never
+  // set. The last three go through an image stage of gain 2, which limits y
+  // itself: that is not the subtractor's limit.
+  localparam int CLIP_CASES = 17;
+
+  task automatic clip_values();
+    // x_i, x_q, r_i, r_q, CLIP with EN = 1, gain 2 in the receive image
+    int cases[CLIP_CASES][6] = '{
+      '{ 8191,   100,      4,   -200, 1, 0},   // I 32768, Q 200
+      '{-8192,   -50,     -1,   1000, 1, 0},   // I -32769, Q 800
+      '{  100,  8191,   -300,      4, 1, 0},   // I 100, Q 32768
+      '{  -60, -8192,    500,     -1, 1, 0},   // I 260, Q -32769
+      '{ 8191,     0,      3,      0, 0, 0},   // I exactly 32767
+      '{-8192,     0,      0,      0, 0, 0},   // I exactly -32768
+      '{-8000,    25,   -768,     10, 0, 0},   // I exactly -32768 with y nonzero
+      '{    0,  8191,      0,      3, 0, 0},   // Q exactly 32767
+      '{   10, -8000,    -40,   -768, 0, 0},   // Q exactly -32768
+      '{ 8191, -8192,      3,      0, 0, 0},   // I 32767 and Q -32768 together
+      '{ 8191, -8192,  32767, -32768, 1, 0},   // I 65531, Q -65536
+      '{-8192,  8191, -32768,  32767, 1, 0},   // I -65536, Q 65531
+      '{    0,     0,  32767, -32768, 0, 0},   // extreme y, no estimate
+      '{    1,    -1,  32767, -32768, 1, 0},   // extreme y and the smallest estimate: 32771, -32772
+      '{    0,     0,  20000, -20000, 0, 1},   // y limited to 32767 and -32768 by the image stage
+      '{   -1,     1,  20000, -20000, 0, 1},   // I 32763, Q -32764
+      '{    1,     0,  20000,      0, 1, 1}    // I 32771
+    };
+    int gain = 0;
+    int limited = 0;
+    bit expected;
+    for (int pass = 0; pass < 2; pass++) begin
+      reg_write(CTRL, pass == 0);
+      for (int k = 0; k < CLIP_CASES; k++) begin
+        expected = pass == 0 && cases[k][4] != 0;
+        if (cases[k][5] != gain) begin
+          gain = cases[k][5];
+          reg_write(RX_IMG0, gain ? 32'h0000_7FFF : 32'h0000_4000);
+          reg_write(RX_IMG1, gain ? 32'h7FFF_0000 : 32'h4000_0000);
+        end
+        next_free_cycle();
+        void'(schedule_values(stream_next_cycle, 2, 300, -200, 1000, -1000));
+        void'(schedule_values(stream_next_cycle + 8, 2, cases[k][0], cases[k][1], cases[k][2], cases[k][3]));
+        void'(schedule_values(stream_next_cycle + 16, 2, -300, 200, -1000, 1000));
+        stream_next_cycle += 24;
+        stream_stop();
+        reg_check(STATUS);
+        if (model.status[4] != expected || clip_open)
+          fail($sformatf("test: pair %0d %0d %0d %0d with EN = %0d gives CLIP %0d in the model, expected %0d", cases[k][0],
+                         cases[k][1], cases[k][2], cases[k][3], pass == 0, model.status[4], expected));
+        check_irq();
+        if (model.status[4]) begin
+          limited++;
+          reg_expect(STATUS, 32'h0000_0010);
+          clip_clear();
+          check_irq();
+        end
+      end
+    end
+
+    // random traffic of full-scale transmit samples with EN = 0 and gain 2
+    x_amplitude = 8191;
+    next_free_cycle();
+    stream_start(2);
+    wait_frames(60);
+    stream_stop();
+    x_amplitude = 2000;
+    reg_expect(STATUS, 32'h0);
+    check_irq();
+    reg_write(RX_IMG0, 32'h0000_4000);
+    reg_write(RX_IMG1, 32'h4000_0000);
+    reg_write(CTRL, 1);
+    $display("clip values: %0d of %0d pairs limited", limited, 2 * CLIP_CASES);
+  endtask
+
+  // A clear of CLIP swept across the cycle in which a limited pair sets it.
+  // Whatever the timing, irq must be high for at least one AXI cycle after
+  // the pair: a clear taken first leaves CLIP set, one taken later clears it
+  // after irq has shown it, and one in the same core cycle loses.
+  int irq_watch_from = -1;
+  int irq_first_high;
+
+  always @(axi_observe_point) begin
+    if (irq_watch_from >= 0 && irq_first_high < 0 && irq === 1'b1) irq_first_high = axi_cycle;
+  end
+
+  task automatic clip_trial(int offset, int phase, output int rise, output bit kept);
+    int id;
+    int waited = 0;
+    if (model.status[4] || clip_open || irq !== 1'b0) fail("test: CLIP or irq not clear before a limited pair");
+    next_free_cycle();
+    id = schedule_values(stream_next_cycle + phase, 0, 8191, 0, 20000, 0);
+    stream_next_cycle += phase + 8;
+    while (tx_driven_last < id) @(conv_observe_point);
+    irq_first_high = -1;
+    irq_watch_from = axi_cycle;
+    if (offset >= 0) begin
+      axi_wait(offset);
+      reg_write(STATUS, 32'h10);
+    end
+    while (exp_q.size() > 0 && waited < 200) begin
+      @(conv_observe_point);
+      waited++;
+    end
+    axi_wait(8);
+    rise = (irq_first_high < 0) ? -1 : irq_first_high - irq_watch_from;
+    irq_watch_from = -1;
+    reg_check(STATUS);
+    if (clip_open) fail("test: CLIP still open after the limited pair left");
+    kept = model.status[4];
+    check_irq();
+    if (kept) begin
+      clip_clear();
+      check_irq();
+    end
+  endtask
+
+  task automatic clip_clear_sweep();
+    int rise;
+    bit kept;
+    int first_rise = 1000;
+    int low;
+    int high;
+    int kept_count = 0;
+    int cleared_count = 0;
+    reg_write(IRQ_EN, 32'h10);
+    check_irq();
+    for (int phase = 0; phase < 4; phase++) begin
+      clip_trial(-1, phase, rise, kept);
+      if (rise < 0) fail("irq never rose after a limited pair");
+      else if (rise < first_rise) first_rise = rise;
+      if (!kept) fail("CLIP clear after a limited pair with no clear");
+    end
+    low = (first_rise > 12) ? first_rise - 12 : 0;
+    high = first_rise + 1;
+    for (int offset = low; offset <= high; offset++) begin
+      for (int phase = 0; phase < 8; phase++) begin
+        clip_trial(offset, phase, rise, kept);
+        if (rise < 0) fail($sformatf("irq stayed low after a limited pair, clear offered %0d AXI cycles after its transmit valid", offset));
+        if (kept) kept_count++;
+        else cleared_count++;
+      end
+    end
+    $display("clip clear sweep: irq first high %0d AXI cycles after the transmit valid; clears offered %0d to %0d cycles after it: CLIP kept %0d times, cleared after irq showed it %0d times",
+             first_rise, low, high, kept_count, cleared_count);
+    if (kept_count == 0 || cleared_count == 0) fail("test: the clear sweep did not cross the cycle in which CLIP is set");
   endtask
 
   // Core reset in mid-traffic, with a statistics read waiting
   task automatic test_reset_core();
     setup_t      s = default_setup();
+    int          base;
     logic [31:0] data;
     int          resp;
     bit          taken;
@@ -1058,6 +1421,46 @@
     reg_check(STATUS);
     check_irq();
     stream_stop();
+
+    // CLIP set and enabled in mid-traffic, with limited pairs in flight: the
+    // core reset clears CLIP, irq falls, and no pair subtracted before the
+    // reset sets CLIP afterwards. A STATUS read offered in the first cycle
+    // after the release is taken once the core is out of reset and returns 0.
+    limiter_on(3);
+    reg_write(IRQ_EN, 32'h10);
+    next_free_cycle();
+    stream_start(3);
+    wait_zone(SETTLED_FRAMES, 24);
+    hold_feeder();
+    base = stream_next_cycle;
+    for (int k = 0; k < 5; k++) void'(schedule_values(base + 8 * k, 3, 8191, -8192, 20000, -20000));
+    stream_next_cycle = base + 40;
+    stream_start(3);
+    while (model.status[4] == 0 && conv_cycle < base + 60) @(conv_observe_point);
+    if (!model.status[4]) fail("test: no limited pair left before the core reset");
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with CLIP set and IRQ_EN[4] = 1 before the core reset");
+    while (conv_cycle < base + 26) @(conv_drive_point);
+    assert_core_reset();
+    plan_break(BREAK_CORE, conv_cycle + 1, conv_cycle + 1000);
+    $display("reset_core: core reset at converter cycle %0d, limited pairs from cycle %0d to %0d", conv_cycle, base, base + 32);
+    axi_wait(8);
+    release_core_reset();
+    resync_limit = conv_cycle + 40;
+    axi_read_request(STATUS, 60, taken);
+    if (!taken) fail("STATUS read offered in the first cycle after the core reset not accepted");
+    axi_read_response(REG_TIMEOUT, data, resp, answered);
+    if (!answered || resp != RESP_OKAY || data !== 32'h0)
+      fail($sformatf("STATUS after the core reset with CLIP set: %s %h, expected OKAY 00000000", resp_name(resp), data));
+    conv_wait(30);
+    settle_break();
+    reg_check(STATUS);
+    reg_write(IRQ_EN, 32'h10);
+    check_irq();
+    wait_frames(30);
+    stream_stop();
+    reg_expect(STATUS, 32'h0);
+    check_irq();
   endtask
 
   // AXI reset: bus state only, configuration written whole or not at all
@@ -1176,6 +1579,39 @@
     stream_stop();
     reg_check(TX_IMG0);
     reg_check(STATUS);
+
+    // CLIP set and enabled, then an AXI reset in mid-traffic with no limited
+    // pair about: CLIP is kept, irq falls during the reset and rises again
+    // after it, and a STATUS read offered in the first cycle after the
+    // release returns CLIP
+    limiter_on(3);
+    reg_write(IRQ_EN, 32'h10);
+    next_free_cycle();
+    void'(manual_pairs(2, 3));
+    void'(schedule_values(stream_next_cycle, 3, -8192, 8191, -20000, 20000));
+    stream_next_cycle += 8;
+    stream_start(3);
+    wait_frames(12);
+    wait_zone(SETTLED_FRAMES, 40);
+    reg_check(STATUS);
+    if (!model.status[4]) fail("test: CLIP clear before the AXI reset");
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with CLIP set and IRQ_EN[4] = 1 before the AXI reset");
+    assert_axi_reset();
+    axi_wait(6);
+    release_axi_reset();
+    axi_read_request(STATUS, 60, taken);
+    axi_read_response(REG_TIMEOUT, data, resp, answered);
+    if (!taken || !answered) fail("STATUS read after the AXI reset with CLIP set not served");
+    else if (resp != RESP_OKAY || data[4] !== 1'b1 || data !== model.status_word())
+      fail($sformatf("STATUS after the AXI reset with CLIP set: %s %h, expected %h", resp_name(resp), data, model.status_word()));
+    check_irq();
+    if (irq !== 1'b1) fail("irq not high again after the AXI reset with CLIP set and IRQ_EN[4] = 1");
+    wait_frames(20);
+    stream_stop();
+    reg_check(STATUS);
+    clip_clear();
+    check_irq();
   endtask
 
   // Converter reset in mid-traffic, between a transmit sample and its receive sample
@@ -1221,4 +1657,103 @@
     end
     wait_frames(60);
     stream_stop();
+
+    // The same converter reset with the limiter bank and IRQ_EN[4]. First with
+    // CLIP set, which the reset keeps; then with CLIP clear, where a limited
+    // pair in the first cycle after the release is dropped and sets nothing.
+    // A STATUS read is offered in the first AXI cycle after each release.
+    limiter_on(7);
+    reg_write(IRQ_EN, 32'h10);
+    for (int phase = 0; phase < 2; phase++) begin
+      logic [31:0] data;
+      int          resp;
+      bit          taken;
+      bit          answered;
+      bit          unsure;
+      next_free_cycle();
+      if (phase == 0) begin
+        void'(manual_pairs(1, 7));
+        void'(schedule_values(stream_next_cycle, 7, 8191, 0, 20000, 0));
+        stream_next_cycle += 8;
+      end
+      stream_start(7);
+      wait_frames(12);
+      wait_zone(SETTLED_FRAMES, 6);
+      reg_check(STATUS);
+      if (model.status[4] != (phase == 0) || clip_open) fail($sformatf("test: CLIP %0d before the converter reset", model.status[4]));
+      check_irq();
+      hold_feeder();
+      base = manual_pairs(1, 7);
+      release_cycle = base + 3 + 8;
+      plan_break(BREAK_CONV, base + 3, release_cycle + 16);
+      while (conv_cycle < base + 2) @(conv_drive_point);
+      assert_conv_reset();
+      while (conv_cycle < release_cycle - 1) @(conv_drive_point);
+      release_conv_reset();
+      begin
+        int id = schedule_values(release_cycle + 1, 0, 8191, -8192, 20000, -20000);
+        pairs[id].must_drop = 1;
+      end
+      stream_next_cycle = release_cycle + 9;
+      stream_start(7);
+      unsure = clip_open || clip_in_flight();
+      axi_read_request(STATUS, 8, taken);
+      axi_read_response(REG_TIMEOUT, data, resp, answered);
+      if (!taken || !answered || resp != RESP_OKAY) fail("STATUS read in the first AXI cycle after the converter reset not served");
+      else if (!unsure && data[4] !== model.status[4])
+        fail($sformatf("STATUS after the converter reset: CLIP %b, expected %b", data[4], model.status[4]));
+      conv_wait(30);
+      settle_break();
+      wait_frames(20);
+      wait_zone(SETTLED_FRAMES, 6);
+      reg_check(STATUS);
+      if (model.status[4] != (phase == 0) || clip_open) fail($sformatf("test: CLIP %0d after the converter reset", model.status[4]));
+      check_irq();
+      stream_stop();
+      if (phase == 0) clip_clear();
+    end
+
+    // A converter reset swept over the way of one limited pair through the
+    // core: the pair leaves, or is discarded after its subtraction and sets
+    // CLIP, or is discarded before it and sets nothing
+    begin
+      int left = 0;
+      int set_after = 0;
+      int dropped = 0;
+      for (int offset = 1; offset <= 24; offset++) begin
+        int seen = outputs_seen;
+        next_free_cycle();
+        base = stream_next_cycle;
+        void'(schedule_values(base, 0, 8191, -8192, 20000, -20000));
+        stream_next_cycle = base + 8;
+        plan_break(BREAK_CONV, base + offset, base + offset + 8 + 16);
+        while (conv_cycle < base + offset - 1) @(conv_drive_point);
+        assert_conv_reset();
+        while (conv_cycle < base + offset + 7) @(conv_drive_point);
+        release_conv_reset();
+        conv_wait(30);
+        settle_break();
+        // with the one pair gone, the next output is the next pair's
+        if (exp_q.size() == 0) resync = 0;
+        reg_check(STATUS);
+        if (clip_open) fail("test: CLIP still open after the converter reset");
+        if (outputs_seen > seen) left++;
+        else if (model.status[4]) set_after++;
+        else dropped++;
+        if (outputs_seen > seen) $display("reset_conv: reset %0d cycles after a limited pair: output left", offset);
+        else $display("reset_conv: reset %0d cycles after a limited pair: discarded, CLIP %s", offset, model.status[4] ? "set" : "clear");
+        check_irq();
+        if (model.status[4]) begin
+          clip_clear();
+          check_irq();
+        end
+      end
+      $display("reset_conv: a limited pair with the reset %0d to %0d cycles after it: left %0d times, discarded and CLIP set %0d times, discarded and CLIP clear %0d times",
+               1, 24, left, set_after, dropped);
+      // Some reset in the sweep falls between the subtraction and the output,
+      // ahead of which the flag is set; that pair must leave CLIP set.
+      if (set_after == 0)
+        fail("no limited pair discarded by a converter reset set CLIP, though the sweep spans its subtraction and its output");
+      if (left == 0 || dropped == 0) fail("test: the converter reset sweep did not reach from before the subtraction to the output");
+    end
   endtask
