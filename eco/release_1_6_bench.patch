diff -ruN a/tb/sic_tb.sv b/tb/sic_tb.sv
--- a/tb/sic_tb.sv	2026-12-25 18:50:38.376736438 +0000
+++ b/tb/sic_tb.sv	2026-12-25 18:50:38.386919217 +0000
@@ -254,6 +254,7 @@
   `include "sic_tb_stream.svh"
   `include "sic_tb_tests.svh"
   `include "sic_tb_release.svh"
+  `include "sic_tb_edges.svh"
 
   // start
   initial begin
diff -ruN a/tb/sic_tb_edges.svh b/tb/sic_tb_edges.svh
--- a/tb/sic_tb_edges.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/sic_tb_edges.svh	2026-12-25 18:50:38.387086280 +0000
@@ -0,0 +1,630 @@
+// Timing edge cases
+
+  // Pairs at the line rate whose receive lags take turns: lag_even for the
+  // first pair, lag_odd for the next, and so on. With fixed set, every pair
+  // has x = 1000 + j0 and r = 1000 + j0.
+  function automatic int mixed_pairs(int count, int lag_even, int lag_odd, bit fixed);
+    int first = stream_next_cycle;
+    for (int k = 0; k < count; k++) begin
+      int lag = (k % 2 == 0) ? lag_even : lag_odd;
+      if (fixed) void'(schedule_values(stream_next_cycle, lag, 1000, 0, 1000, 0));
+      else void'(schedule_pair(stream_next_cycle, lag));
+      stream_next_cycle += 8;
+    end
+    return first;
+  endfunction
+
+  // Statistics with receive lags that change from pair to pair
+  // ----------------------------------------------------------
+
+  // With EN = 0, the identity images and subband 0, x = r = 1000 + j0 give
+  // u = 4000, E = 500 and UK = UN = 2000 in every decimated sample, so a block
+  // of one decimated sample holds R1[0] = R2[0] = 4,000,000 and
+  // X1[0] = 1,000,000, every imaginary part 0.
+  function automatic void check_fixed_block(int count);
+    sic_block_record record = model.stats.blocks[count];
+    if (record.ref_set[0] != 4000000 || record.ref_set[1] != 0 || record.ref_set[32] != 4000000 || record.ref_set[33] != 0 ||
+        record.cross_set[0] != 1000000 || record.cross_set[1] != 0)
+      fail($sformatf("model: block %0d of x = r = 1000 holds R1[0] %0d %0d, R2[0] %0d %0d, X1[0] %0d %0d, expected 4000000 0, 4000000 0, 1000000 0",
+                     count, record.ref_set[0], record.ref_set[1], record.ref_set[32], record.ref_set[33],
+                     record.cross_set[0], record.cross_set[1]));
+  endfunction
+
+  // Word i of the readback half, low word first
+  task automatic read_stats_word(int index, output longint value);
+    logic [31:0] low;
+    logic [31:0] high;
+    reg_read(READBACK + 12'(8 * index), low, 0);
+    reg_read(READBACK + 12'(8 * index + 4), high, 0);
+    value = {high[15:0], low};
+    value = (value << 16) >>> 16;
+  endtask
+
+  function automatic string complex_text(longint re, longint im);
+    return (im < 0) ? $sformatf("%0d - j%0d", re, -im) : $sformatf("%0d + j%0d", re, im);
+  endfunction
+
+  // R1[0], R2[0] and X1[0] of the held block against the model
+  task automatic check_lag_mix_words(string where);
+    int    index[3] = '{SET_WORDS, SET_WORDS + 32, 0};
+    string name[3] = '{"R1[0]", "R2[0]", "X1[0]"};
+    for (int k = 0; k < 3; k++) begin
+      longint seen_re;
+      longint seen_im;
+      longint want_re = model.stats.readback_word(index[k]);
+      longint want_im = model.stats.readback_word(index[k] + 1);
+      read_stats_word(index[k], seen_re);
+      read_stats_word(index[k] + 1, seen_im);
+      if (seen_re != want_re || seen_im != want_im)
+        fail($sformatf("%0s: %0s = %0s, expected %0s", where, name[k], complex_text(seen_re, seen_im), complex_text(want_re, want_im)));
+    end
+  endtask
+
+  // Waits while streaming for the next block end of the model, then for the
+  // rise of irq; count is the block count of the model after the block end
+  task automatic lag_mix_wait(output int count);
+    int last = model.stats.block_count;
+    while (model.stats.block_count == last && conv_cycle <= schedule_last + 40) @(conv_observe_point);
+    count = model.stats.block_count;
+    if (count == last) fail($sformatf("test: block %0d never ended in the model", last + 1));
+    else wait_irq(2 * BLOCK_END_CYCLES);
+  endtask
+
+  // A block read and released before the next block end: the fewest frames
+  // left in the next block when the service ended
+  int lag_mix_frames_left;
+
+  function automatic void lag_mix_served(int count);
+    if (model.stats.block_count != count) fail("test: a block read ran into the next block end");
+    if (block_frames() - block_position() < lag_mix_frames_left) lag_mix_frames_left = block_frames() - block_position();
+  endfunction
+
+  localparam int LAG_MIX_BURSTS = 8;
+  localparam int LAG_MIX_BLOCKS = 16;
+
+  // Turns the canceller off and sets the identity images, subband 0, lag
+  // base 0 and blocks of one decimated sample, then streams to the end of
+  // the block under way and frees the half. From there e[n] = r[n] and
+  // u[n] = 4 x[n], and the next pair starts a block with the new values.
+  task automatic lag_mix_setup();
+    reg_write(CTRL, 0);
+    reg_write(TX_IMG0, 32'h0000_4000);
+    reg_write(TX_IMG1, 32'h4000_0000);
+    reg_write(RX_IMG0, 32'h0000_4000);
+    reg_write(RX_IMG1, 32'h4000_0000);
+    reg_write(SUBBAND, 0);
+    reg_write(LAGBASE, 0);
+    reg_write(BLKLEN, 0);
+    reg_write(IRQ_EN, 32'h1);
+
+    // random receive samples, not the channel's
+    r_mode = 0;
+
+    // finish the block under way
+    if (block_position() != 0) stream_frames(block_frames() - block_position());
+    reg_write(STATUS, 32'h1F);
+    reg_write(RELEASE, 1);
+    reg_check(CTRL);
+    reg_check(TX_IMG0);
+    reg_check(TX_IMG1);
+    reg_check(RX_IMG0);
+    reg_check(RX_IMG1);
+    reg_expect(STATUS, 32'h0);
+    check_irq();
+    $display("stats_lag_mix: canceller off, identity images, blocks of one decimated sample from frame %0d", model.n);
+  endtask
+
+  task automatic edges_stats_lag_mix();
+    // receive lags of the even and the odd pairs of each burst
+    int lags[LAG_MIX_BURSTS][2] = '{'{0, 7}, '{7, 0}, '{7, 3}, '{6, 7}, '{0, 7}, '{7, 5}, '{1, 7}, '{7, 2}};
+    int count;
+    lag_mix_frames_left = 1000;
+    lag_mix_setup();
+
+    // one block of 32 pairs at a time, the first two of x = r = 1000 + j0;
+    // every written word of each block against the model
+    foreach (lags[k]) begin
+      bit fixed = k < 2;
+      count = model.stats.block_count;
+      next_free_cycle();
+      void'(mixed_pairs(32, lags[k][0], lags[k][1], fixed));
+      stream_stop();
+      $display("stats_lag_mix: block %0d, receive lags %0d and %0d in turn, %0s samples", count + 1, lags[k][0], lags[k][1],
+               fixed ? "fixed" : "random");
+      if (model.stats.block_count != count + 1 || !model.stats.held || !model.status[0])
+        fail($sformatf("test: burst of 32 pairs ended %0d blocks, HELD %0d, BLOCK_DONE %0d in the model",
+                       model.stats.block_count - count, model.stats.held, model.status[0]));
+      if (fixed) check_fixed_block(count + 1);
+      reg_check(STATUS);
+      check_lag_mix_words($sformatf("block %0d, receive lags %0d and %0d in turn", count + 1, lags[k][0], lags[k][1]));
+      read_block_full();
+      reg_write(RELEASE, 1);
+      check_irq();
+    end
+
+    // Blocks back to back at the line rate, lags 0 and 7 in turn. Each block
+    // is released after its end and before the next one ends, so that every
+    // block end raises irq, which the block-end monitor times; the last block
+    // is read whole.
+    next_free_cycle();
+    void'(mixed_pairs(32 * LAG_MIX_BLOCKS, 0, 7, 0));
+    for (int b = 0; b < LAG_MIX_BLOCKS; b++) begin
+      lag_mix_wait(count);
+      reg_check(BLKINFO);
+      if (b < LAG_MIX_BLOCKS - 1) reg_write(RELEASE, 1);
+      lag_mix_served(count);
+    end
+    stream_stop();
+    reg_check(STATUS);
+    check_lag_mix_words($sformatf("block %0d, the last of %0d back to back, receive lags 0 and 7 in turn", model.stats.info_count, LAG_MIX_BLOCKS));
+    read_block_full();
+    reg_write(RELEASE, 1);
+
+    // The same with blocks of two decimated samples, which leave the time to
+    // read R1[0], R2[0] and X1[0] of every block before the next one ends
+    reg_write(BLKLEN, 1);
+    next_free_cycle();
+    void'(mixed_pairs(64 * LAG_MIX_BLOCKS / 2, 7, 0, 0));
+    for (int b = 0; b < LAG_MIX_BLOCKS / 2; b++) begin
+      lag_mix_wait(count);
+      reg_check(STATUS);
+      reg_check(BLKINFO);
+      check_lag_mix_words($sformatf("block %0d of two decimated samples, back to back, receive lags 7 and 0 in turn", model.stats.info_count));
+      reg_write(RELEASE, 1);
+      lag_mix_served(count);
+    end
+    stream_stop();
+    reg_check(STATUS);
+    $display("stats_lag_mix: %0d blocks back to back, each released %0d or more frames before the next one ends",
+             LAG_MIX_BLOCKS + LAG_MIX_BLOCKS / 2, lag_mix_frames_left);
+  endtask
+
+  // Bus lines driven while the valids are low, across an AXI reset
+  // ---------------------------------------------------------------
+
+  // Every register and shadow coefficient word against the model, and the
+  // latched high word of the last low-word statistics read
+  task automatic check_bus_state();
+    logic [11:0] registers[18] = '{CTRL, SWAP, STATUS, IRQ_EN, TX_IMG0, TX_IMG1, RX_IMG0, RX_IMG1, DELAY0, DELAY0 + 12'd4,
+                                    DELAY0 + 12'd8, DELAY0 + 12'd12, PENDING, SUBBAND, BLKLEN, LAGBASE, BLKINFO, CONFIG};
+    reg_check(READBACK + 12'h7FC);
+    foreach (registers[k]) reg_check(registers[k]);
+    for (int w = 0; w < BANK_WORDS; w++) begin
+      for (int s = 0; s < 4; s++) reg_check(COEF + 12'(16 * w + 4 * s));
+    end
+    check_irq();
+  endtask
+
+  // New values on the address, data and strobe lines while the valids are low
+  task automatic drive_idle_lines(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
+    s_axi_awvalid = 0;
+    s_axi_wvalid  = 0;
+    s_axi_arvalid = 0;
+    s_axi_awaddr  = addr;
+    s_axi_wdata   = data;
+    s_axi_wstrb   = strb;
+    s_axi_araddr  = addr;
+  endtask
+
+  // A request is presented for one AXI cycle, so that the slave raises READY
+  // for the next one. The bus reset falls in that next cycle, where the
+  // master drops its valids, as AXI asks during a reset, and leaves line_addr,
+  // line_data and line_strb on the lines; the lines then take random values in
+  // every cycle of the reset. No transfer took place, so the presented write
+  // may be performed in full or not at all, and nothing else may change.
+  task automatic idle_lines_trial(bit write, logic [11:0] addr, logic [31:0] data,
+                                  logic [11:0] line_addr, logic [31:0] line_data, logic [3:0] line_strb);
+    logic [31:0] old_value;
+    logic [31:0] seen;
+    logic [31:0] line_old;
+    bit          known;
+    bit          line_known;
+    int          resp;
+    void'(model.read(addr, old_value, known));
+    line_known = 0;
+    if (line_addr < READBACK) void'(model.read(line_addr, line_old, line_known));
+    @(axi_drive_point);
+    if (write) begin
+      s_axi_awaddr  = addr;
+      s_axi_wdata   = data;
+      s_axi_wstrb   = 4'hF;
+      s_axi_awvalid = 1;
+      s_axi_wvalid  = 1;
+    end else begin
+      s_axi_araddr  = addr;
+      s_axi_arvalid = 1;
+    end
+    assert_axi_reset();
+    drive_idle_lines(line_addr, line_data, line_strb);
+    repeat (5) begin
+      @(axi_drive_point);
+      drive_idle_lines(12'(rng_next()), rng_next(), 4'(rng_next()));
+    end
+    release_axi_reset();
+    axi_wait(10);
+
+    // the presented write, in full or not at all
+    if (write) begin
+      axi_read(addr, seen, resp);
+      if (seen === data) void'(model.write(addr, data, 4'hF, frame_next()));
+      else if (seen !== old_value)
+        fail($sformatf("AXI reset over a write of %h to %h that was presented and not taken: %h reads %h, expected %h or %h",
+                       data, addr, addr, seen, old_value, data));
+    end
+    // a statistics low word that the lines named when the valid was low:
+    // had its read been taken, the latch would hold its high bits
+    if (!write && line_addr >= READBACK && !line_addr[2]) begin
+      axi_read(READBACK + 12'h7FC, seen, resp);
+      if (seen !== model.latched_high)
+        fail($sformatf("AXI reset over a read of %h that was presented and not taken: the high word reads %h, expected %h; with the valid low the lines held %h",
+                       addr, seen, model.latched_high, line_addr));
+    end
+    // the register that the lines named when the valids were low
+    if (line_known && !(write && (line_addr & 12'hFFC) == addr)) begin
+      axi_read(line_addr, seen, resp);
+      if (seen !== line_old)
+        fail($sformatf("AXI reset over %0s %h that was presented and not taken: %h reads %h, expected %h; with the valids low the lines held %h = %h (strobes %b)",
+                       write ? "a write to" : "a read of", addr, line_addr, seen, line_old, line_addr, line_data, line_strb));
+    end
+    $display("axi_reset_idle: %0s %h presented, lines %h = %h (strobes %b) across the reset", write ? "write to" : "read of",
+             addr, line_addr, line_data, line_strb);
+    check_bus_state();
+  endtask
+
+  // The index of a written statistics word whose bits [47:32] differ from
+  // those of word from
+  function automatic int stats_word_unlike(int from);
+    longint value = model.stats.readback_word(from);
+    for (int i = 0; i < 256; i++) begin
+      longint other = model.stats.readback_word(i);
+      if (sic_stats::word_written(i) && other[47:32] != value[47:32]) return i;
+    end
+    return -1;
+  endfunction
+
+  task automatic edges_axi_reset_idle();
+    int latched;
+    int other;
+    int count;
+
+    // Start from blocks of one decimated sample, STATUS clear and the half
+    // free. The limiter bank stays in with transmit samples within 2,000, so
+    // no pair sets CLIP.
+    reg_write(BLKLEN, 0);
+    reg_write(IRQ_EN, 32'h1);
+    reg_write(STATUS, 32'h1F);
+    reg_write(RELEASE, 1);
+
+    // the whole shadow bank known, a block held and an overrun, so that any
+    // write that was never taken shows
+    for (int w = 0; w < BANK_WORDS; w++) begin
+      for (int k = 0; k < 4; k++) reg_write(COEF + 12'(16 * w + 4 * k), rng_next());
+    end
+    count = model.stats.block_count;
+    next_free_cycle();
+    stream_start(3);
+    while (model.stats.block_count < count + 2 || !model.stats.held) @(conv_observe_point);
+    stream_stop();
+    reg_check(STATUS);
+    if (model.status_word() != 32'h0000_0103) fail($sformatf("test: STATUS %h before the bus resets, expected 00000103", model.status_word()));
+
+    // latch the high bits of ref word 0 (R1[0], at least zero) and find a
+    // word whose high bits differ
+    latched = SET_WORDS;
+    other = stats_word_unlike(latched);
+    if (other < 0) fail("test: every statistics word has the high bits of R1[0]");
+    reg_check(READBACK + 12'(8 * latched));
+    check_bus_state();
+
+    // writes presented to IRQ_EN, the lines naming other registers
+    idle_lines_trial(1, IRQ_EN, 32'h3, TX_IMG0, 32'h1234_5678, 4'hF);
+    idle_lines_trial(1, IRQ_EN, 32'h2, RELEASE, 32'h1, 4'hF);
+    idle_lines_trial(1, IRQ_EN, 32'h5, STATUS, 32'h1F, 4'hF);
+    idle_lines_trial(1, IRQ_EN, 32'h1, SWAP, 32'h1, 4'hF);
+    idle_lines_trial(1, IRQ_EN, 32'h4, CTRL, 32'h0, 4'hF);
+    idle_lines_trial(1, IRQ_EN, 32'h1, DELAY0 + 12'd8, 32'h155, 4'hF);
+    idle_lines_trial(1, IRQ_EN, 32'h3, BLKLEN, 32'h7, 4'hF);
+    idle_lines_trial(1, IRQ_EN, 32'h1, COEF + 12'h1A4, 32'hA5C3_3C5A, 4'h5);
+    // other registers presented, random lines
+    idle_lines_trial(1, TX_IMG1, 32'h4000_0100, 12'(rng_next()), rng_next(), 4'hF);
+    idle_lines_trial(1, COEF + 12'h0B8, rng_next(), COEF + 12'(rng_next()), rng_next(), 4'(rng_next()));
+    for (int k = 0; k < 6; k++) idle_lines_trial(1, RX_IMG0, 32'h0000_4000 + 32'(k), 12'(rng_next()), rng_next(), 4'(rng_next()));
+
+    // reads presented, the lines naming a statistics low word whose read
+    // would load other high bits into the latch
+    idle_lines_trial(0, CTRL, '0, READBACK + 12'(8 * other), rng_next(), 4'hF);
+    idle_lines_trial(0, STATUS, '0, READBACK + 12'(8 * other), rng_next(), 4'hF);
+    idle_lines_trial(0, COEF + 12'h010, '0, TX_IMG0, 32'h1234_5678, 4'hF);
+    for (int k = 0; k < 4; k++) idle_lines_trial(0, TX_IMG1, '0, 12'(rng_next()), rng_next(), 4'(rng_next()));
+
+    // the streams were never disturbed
+    reg_write(STATUS, 32'h3);
+    reg_write(RELEASE, 1);
+    stream_start(3);
+    wait_frames(80);
+    stream_stop();
+    reg_check(STATUS);
+    reg_check(BLKINFO);
+  endtask
+
+  // STATUS and RELEASE at a block end
+  // ---------------------------------
+
+  // HELD and BLOCK_DONE are set together at a block end and cleared together
+  // by a RELEASE, so with no STATUS write STATUS shows both or neither
+  function automatic void check_status_pair(logic [31:0] data, string where);
+    if (data !== 32'h0000_0000 && data !== 32'h0000_0101)
+      fail($sformatf("STATUS %h %0s: expected 00000000 or 00000101 (HELD and BLOCK_DONE set together at a block end, cleared together by RELEASE)",
+                     data, where));
+  endfunction
+
+  // Streams at spacing and reads STATUS back to back until blocks blocks
+  // have ended, with a RELEASE as soon as a read shows the block held. The
+  // gap between reads goes from zero to three AXI cycles and round again.
+  task automatic status_poll(int spacing, int blocks);
+    logic [31:0] data;
+    logic [31:0] last = '0;
+    int          resp;
+    int          seen = 0;
+    int          gap = 0;
+    int          reads = 0;
+    next_free_cycle();
+    stream_start(3, spacing);
+    while (seen < blocks) begin
+      axi_wait(gap);
+      gap = (gap + 1) % 4;
+      axi_read(STATUS, data, resp);
+      reads++;
+      check_status_pair(data, $sformatf("in a STATUS poll, the read before %h", last));
+      if (last === 32'h0000_0101 && data !== 32'h0000_0101) fail($sformatf("STATUS %h after 00000101 with no write between", data));
+      if (data === 32'h0000_0101 && last !== 32'h0000_0101) begin
+        if (!model.stats.held || !model.status[0]) fail("STATUS shows a block held before the model has ended one");
+        reg_check(BLKINFO);
+        reg_write(RELEASE, 1);
+        reg_expect(STATUS, 32'h0);
+        check_irq();
+        seen++;
+        data = '0;
+      end
+      last = data;
+    end
+    stream_stop();
+    reg_check(STATUS);
+    reg_check(BLKINFO);
+    $display("block_edge: %0d block ends at a pair spacing of %0d converter cycles, %0d STATUS reads", blocks, spacing, reads);
+  endtask
+
+  // What a block-end trial places near the block end
+  localparam int EDGE_NONE    = 0;
+  localparam int EDGE_STATUS  = 1;
+  localparam int EDGE_RELEASE = 2;
+
+  // One block of 32 pairs at the line rate, from phase converter cycles after
+  // the next free cycle, with the half free. A STATUS read or a RELEASE write
+  // starts offset AXI cycles after the transmit valid of the last pair; then
+  // STATUS and BLKINFO are read once the block has surely ended. The read
+  // must show 00000000 (before the block end) or 00000101 (after it). A
+  // RELEASE before the block end leaves the block held (00000101), one after
+  // it frees the block (00000000); the write bypasses the model until the
+  // outcome tells on which side of the block end it was taken. outcome is 1
+  // for a read or a write taken before the block end, 0 for one taken after
+  // it and -1 for any other value; rise counts the AXI cycles from the last
+  // transmit valid to the rise of irq.
+  task automatic block_edge_trial(int kind, int offset, int phase, output int outcome, output int rise);
+    logic [31:0] status_seen;
+    logic [31:0] early;
+    logic [31:0] info_seen;
+    logic [31:0] info_expected;
+    int          last_id;
+    int          resp;
+    int          waited = 0;
+    int          from;
+    bit          known;
+    string       what;
+    if (model.stats.held || model.status[0] || block_position() != 0)
+      fail($sformatf("test: trial starts at frame %0d of the block, HELD %0d, BLOCK_DONE %0d", block_position(), model.stats.held, model.status[0]));
+    next_free_cycle();
+    stream_next_cycle += phase;
+    void'(manual_pairs(32, 3));
+    last_id = pairs.size() - 1;
+    while (tx_driven_last < last_id) @(conv_observe_point);
+    from = axi_cycle;
+    irq_first_high = -1;
+    irq_watch_from = axi_cycle;
+    axi_wait(offset);
+    if (kind == EDGE_STATUS) begin
+      axi_read(STATUS, early, resp);
+    end else if (kind == EDGE_RELEASE) begin
+      axi_write(RELEASE, 32'h1, 4'hF, resp);
+      if (resp != RESP_OKAY) fail($sformatf("RELEASE at a block end: %0s", resp_name(resp)));
+    end
+    while (exp_q.size() > 0 && waited < 200) begin
+      @(conv_observe_point);
+      waited++;
+    end
+    core_wait(BLOCK_END_CYCLES);
+    axi_wait(4);
+    rise = (irq_first_high < 0) ? -1 : irq_first_high - from;
+    irq_watch_from = -1;
+    axi_read(STATUS, status_seen, resp);
+    axi_read(BLKINFO, info_seen, resp);
+    void'(model.read(BLKINFO, info_expected, known));
+
+    what = (kind == EDGE_STATUS) ? "STATUS read" : (kind == EDGE_RELEASE) ? "RELEASE" : "no access";
+    outcome = -1;
+    if (kind == EDGE_STATUS) begin
+      if (early === 32'h0000_0000) outcome = 1;
+      else if (early === 32'h0000_0101) outcome = 0;
+      else fail($sformatf("STATUS read %0d AXI cycles after the last pair of block %0d: %h, expected 00000000 (before the block end) or 00000101 (after it)",
+                          offset, model.stats.block_count, early));
+    end
+    if (kind == EDGE_RELEASE) begin
+      if (status_seen === 32'h0000_0000) begin
+        outcome = 0;
+        void'(model.write(RELEASE, 32'h1, 4'hF, 0));
+      end else if (status_seen === 32'h0000_0101) begin
+        outcome = 1;
+      end else begin
+        fail($sformatf("RELEASE %0d AXI cycles after the last pair of block %0d: STATUS %h, expected 00000000 (release after the block end) or 00000101 (release before it)",
+                       offset, model.stats.block_count, status_seen));
+        // carry on from what the block left
+        if (!status_seen[8]) model.stats.release_half();
+        model.status[0] = status_seen[0];
+      end
+    end else if (status_seen !== 32'h0000_0101) begin
+      fail($sformatf("%0s %0d AXI cycles after the last pair of block %0d: STATUS %h once the block has ended, expected 00000101",
+                     what, offset, model.stats.block_count, status_seen));
+    end
+    if (info_seen !== info_expected)
+      fail($sformatf("%0s %0d AXI cycles after the last pair of block %0d: BLKINFO %h, expected %h", what, offset, model.stats.block_count,
+                     info_seen, info_expected));
+    check_irq();
+    if (model.stats.held || model.status[0]) begin
+      reg_write(RELEASE, 1);
+      check_irq();
+    end
+  endtask
+
+  // STATUS reads and RELEASE writes swept over the block end: offsets from
+  // seven AXI cycles to one before the rise of irq, each at phases of the
+  // block against clk_axi step converter cycles apart
+  task automatic block_edge_sweep(int phases, int step);
+    int outcome;
+    int rise;
+    int calibrated;
+    int low;
+    int high;
+    int counts[3][2];
+    foreach (counts[k, o]) counts[k][o] = 0;
+    block_edge_trial(EDGE_NONE, 0, 0, outcome, calibrated);
+    if (calibrated < 0) begin
+      fail("irq never rose at a block end with the half free and IRQ_EN[0] = 1");
+      return;
+    end
+    low  = (calibrated > 7) ? calibrated - 7 : 0;
+    high = (calibrated > 1) ? calibrated - 1 : 0;
+    for (int offset = low; offset <= high; offset++) begin
+      for (int phase = 0; phase < phases; phase++) begin
+        for (int kind = EDGE_STATUS; kind <= EDGE_RELEASE; kind++) begin
+          block_edge_trial(kind, offset, step * phase, outcome, rise);
+          if (outcome >= 0) counts[kind][outcome]++;
+        end
+      end
+    end
+    $display("block_edge: accesses %0d to %0d AXI cycles after the last pair of a block (irq rises after %0d): STATUS read before the block end %0d, after it %0d; RELEASE before %0d, after %0d",
+             low, high, calibrated, counts[EDGE_STATUS][1], counts[EDGE_STATUS][0], counts[EDGE_RELEASE][1], counts[EDGE_RELEASE][0]);
+    if (counts[EDGE_STATUS][0] == 0 || counts[EDGE_STATUS][1] == 0 || counts[EDGE_RELEASE][0] == 0 || counts[EDGE_RELEASE][1] == 0)
+      fail("test: the block-end sweep did not cross the block end");
+  endtask
+
+  // A core reset with the streams stopped. The engine's even cycles take one
+  // phase of clk_axi when the reset is released after a clk_core edge that
+  // is not a clk_axi edge, and the other when it is released one core cycle
+  // later. The reset leaves the canceller off with the identity images,
+  // subband 0 and lag base 0.
+  task automatic block_edge_reset(bit late);
+    assert_core_reset();
+    plan_break(BREAK_CORE, conv_cycle + 1, conv_cycle + 1000);
+    axi_wait(6);
+    if (late) release_core_reset_late();
+    else release_core_reset();
+    axi_wait(10);
+    settle_break();
+    resync_limit = conv_cycle;
+    reg_write(BLKLEN, 0);
+    reg_write(IRQ_EN, 32'h1);
+    reg_check(CTRL);
+    reg_check(TX_IMG0);
+    reg_check(RX_IMG0);
+    reg_expect(STATUS, 32'h0);
+    $display("block_edge: core reset released %0s", late ? "one core cycle after an AXI drive point" : "at an AXI drive point");
+  endtask
+
+  task automatic edges_block_edge();
+    for (int late = 0; late < 2; late++) begin
+      block_edge_reset(late);
+      for (int spacing = 8; spacing <= 10; spacing++) status_poll(spacing, 12);
+      stream_frames(block_frames() - block_position());
+      if (model.stats.held) reg_write(RELEASE, 1);
+      block_edge_sweep(8, 2);
+    end
+  endtask
+
+  // Converter reset while the last output is written
+  // ------------------------------------------------
+
+  // The first cycle from earliest whose sampling edge of clk_conv falls in
+  // slot phase of slots equal parts of a clk_core period, counted from a
+  // rising edge of clk_core. One converter cycle moves that edge by 1.1 ns
+  // against clk_core, so eight cycles visit every one of eight slots.
+  function automatic int conv_cycle_at_phase(int earliest, int phase, int slots);
+    for (int cycle = earliest; cycle < earliest + 4 * slots; cycle++) begin
+      real edge_time = conv_drive_edge + (cycle - conv_cycle) * CONV_PERIOD;
+      real offset = (edge_time - core_period / 2.0) / core_period;
+      int  at = int'($floor((offset - $floor(offset)) * slots));
+      if (at == phase) return cycle;
+    end
+    return earliest;
+  endfunction
+
+  // After a converter reset the output FIFO starts empty. Five pairs at the
+  // line rate, the first sampled in slot phase of eight of a clk_core period
+  // and the last at lag, then the converter reset delay cycles after the
+  // transmit valid of the last pair, held for four cycles: the fifth output
+  // is written about then. left counts the outputs of the five that left;
+  // every output that leaves must be right, before the reset and after it.
+  task automatic conv_reset_trial(int lag, int delay, int phase, output int left);
+    int base;
+    int reset_cycle;
+    int seen = outputs_seen;
+    next_free_cycle();
+    if (stream_next_cycle < conv_reset_released + 18) stream_next_cycle = conv_reset_released + 18;
+    stream_next_cycle = conv_cycle_at_phase(stream_next_cycle, phase, 8);
+    base = manual_pairs(4, 2);
+    void'(manual_pairs(1, lag));
+    reset_cycle = base + 32 + delay;
+    plan_break(BREAK_CONV, reset_cycle, reset_cycle + 4 + 16);
+    while (conv_cycle < reset_cycle - 1) @(conv_drive_point);
+    assert_conv_reset();
+    while (conv_cycle < reset_cycle + 3) @(conv_drive_point);
+    release_conv_reset();
+    conv_wait(30);
+    settle_break();
+    // the next output names the first pair after the reset
+    if (exp_q.size() == 0) resync = 0;
+    left = outputs_seen - seen;
+  endtask
+
+  task automatic edges_conv_reset_out();
+    int left;
+    int counts[6] = '{0, 0, 0, 0, 0, 0};
+    reg_write(IRQ_EN, 32'hC);
+    check_irq();
+
+    // a first converter reset, so that the output FIFO starts from zero
+    conv_reset_trial(3, 60, 0, left);
+    for (int lag = 3; lag <= 6; lag++) begin
+      for (int phase = 0; phase < 8; phase++) begin
+        for (int delay = 9; delay <= 16; delay++) begin
+          conv_reset_trial(lag, delay, phase, left);
+          counts[left]++;
+          $display("conv_reset_out: lag %0d, phase %0d of 8, reset %0d cycles after the last transmit valid (%0d after its receive valid): %0d of 5 outputs left",
+                   lag, phase, delay, delay - lag, left);
+          reg_check(STATUS);
+        end
+      end
+    end
+    $display("conv_reset_out: 256 converter resets after five pairs: %0d, %0d, %0d, %0d, %0d and %0d times 0 to 5 outputs left",
+             counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
+    if (counts[5] == 0 || counts[5] == 256) fail("test: the converter resets did not span the way of the fifth output");
+
+    // the streams after the last reset
+    next_free_cycle();
+    stream_start(3);
+    wait_frames(60);
+    stream_stop();
+    reg_check(STATUS);
+    reg_check(CTRL);
+    reg_check(TX_IMG0);
+    check_irq();
+  endtask
diff -ruN a/tb/sic_tb_release.svh b/tb/sic_tb_release.svh
--- a/tb/sic_tb_release.svh	2026-12-25 18:50:38.377101352 +0000
+++ b/tb/sic_tb_release.svh	2026-12-25 18:50:38.387483023 +0000
@@ -186,6 +186,12 @@
         release_trial(order, offset, step * phase, writes_first, tie, irq_seen);
         if (writes_first < 0) continue;
         counts[writes_first][tie]++;
+
+        // A block end in the cycle of a write acts as if it came after the
+        // write, so no outcome may need the tie.
+        if (tie)
+          fail($sformatf("%0s %0d AXI cycles after the last pair of a block: STATUS matches only a block end tied with a write",
+                         order_name(order), offset));
         $display("release trial, %0s, offset %0d, phase %0d: block end after %0d of %0d writes, %0s, irq %0s",
                  order_name(order), offset - block_end_rise, phase, writes_first, writes, tie ? "tied" : "not tied", irq_seen ? "high" : "low");
         if (!held && !irq_seen)
diff -ruN a/tb/sic_tb_tests.svh b/tb/sic_tb_tests.svh
--- a/tb/sic_tb_tests.svh	2026-12-25 18:50:38.377637696 +0000
+++ b/tb/sic_tb_tests.svh	2026-12-25 18:50:46.323572492 +0000
@@ -748,7 +748,7 @@
     longint      held_before[256];
     int          count;
     int          index;
-    start_watchdog(3000.0);
+    start_watchdog(8000.0);
     s.irq_en = 4'h3;
     s.tx_img0 = 32'h0000_4000;
     s.tx_img1 = 32'h4000_0000;
@@ -829,6 +829,9 @@
 
     // release writes swept across block ends
     release_sweeps();
+
+    // STATUS and RELEASE at a block end
+    edges_block_edge();
   endtask
 
   // decimated samples of the blocks that look for the path at 700 samples
@@ -849,7 +852,7 @@
     real    base0_peak;
     real    magnitude[16];
     real    other;
-    start_watchdog(4000.0);
+    start_watchdog(6000.0);
     s.enable = 0;
     s.subband = 3;
     s.irq_en = 4'h1;
@@ -945,6 +948,9 @@
     stream_stop();
     if (model.stats.blocks[model.stats.info_count].lagbase != 18) fail("test: the dense block is not at lag base 18");
     read_block_full();
+
+    // receive lags that change from pair to pair
+    edges_stats_lag_mix();
   endtask
 
   // Register map
@@ -1479,7 +1485,7 @@
     int          resp;
     bit          taken;
     bit          answered;
-    start_watchdog(2000.0);
+    start_watchdog(4000.0);
     s.blklen = 3;
     bring_up(s);
     stream_start(3);
@@ -1539,7 +1545,14 @@
     for (int offset = -1; offset <= 5; offset++) begin
       logic [11:0] addr = (offset % 2 == 0) ? TX_IMG0 : COEF + 12'h0A4;
       int          unused;
-      void'(model.read(addr, old_value, taken));
+      bit          known;
+      void'(model.read(addr, old_value, known));
+      // A shadow coefficient word that no write has reached since power-up
+      // holds what the SRAM woke with, so give it a defined value first.
+      if (!known) begin
+        reg_write(addr, rng_next());
+        void'(model.read(addr, old_value, known));
+      end
       new_value = ~old_value ^ 32'h0101_0101 ^ (32'h1111_1111 * (offset + 2));
       if (offset < 0) begin
         @(axi_drive_point);
@@ -1622,6 +1635,9 @@
     reg_check(STATUS);
     clip_clear();
     check_irq();
+
+    // bus lines driven with the valids low
+    edges_axi_reset_idle();
   endtask
 
   // Converter reset in mid-traffic, between a transmit sample and its receive sample
@@ -1629,7 +1645,7 @@
     setup_t s = default_setup();
     int     base;
     int     release_cycle;
-    start_watchdog(2000.0);
+    start_watchdog(4000.0);
     s.lag = 7;
     s.irq_en = 4'hC;
     bring_up(s);
@@ -1769,4 +1785,7 @@
         fail("no limited pair discarded by a converter reset set CLIP, though the sweep spans its subtraction and its output");
       if (left == 0 || dropped == 0) fail("test: the converter reset sweep did not reach from before the subtraction to the output");
     end
+
+    // converter resets while the last output is written
+    edges_conv_reset_out();
   endtask
