diff -ruN a/model/sic_model_pkg.sv b/model/sic_model_pkg.sv
--- a/model/sic_model_pkg.sv	2026-12-24 20:49:56.071176706 +0000
+++ b/model/sic_model_pkg.sv	2026-12-24 20:54:35.557487820 +0000
@@ -664,8 +664,10 @@
       return e;
     endfunction
 
+    // From release 1.5 a release also clears BLOCK_DONE
     function void release_half();
       stats.release_half();
+      status[0] = 0;
     endfunction
 
     // Register write. frame_next is the first frame that can start after the response.
@@ -701,7 +703,7 @@
         end
         12'h008: status &= ~data[4:0];
         12'h00C: irq_en = data[4:0];
-        12'h010: if (data[0]) stats.release_half();
+        12'h010: if (data[0]) release_half();
         12'h014: tx_image.set_word(0, data);
         12'h018: tx_image.set_word(1, data);
         12'h01C: rx_image.set_word(0, data);
diff -ruN a/tb/sic_tb.sv b/tb/sic_tb.sv
--- a/tb/sic_tb.sv	2026-12-24 20:49:56.071437946 +0000
+++ b/tb/sic_tb.sv	2026-12-24 20:56:25.101289127 +0000
@@ -253,6 +253,7 @@
   `include "sic_tb_axi.svh"
   `include "sic_tb_stream.svh"
   `include "sic_tb_tests.svh"
+  `include "sic_tb_release.svh"
 
   // start
   initial begin
diff -ruN a/tb/sic_tb_release.svh b/tb/sic_tb_release.svh
--- a/tb/sic_tb_release.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/sic_tb_release.svh	2026-12-24 21:46:37.546760147 +0000
@@ -0,0 +1,491 @@
+// Release write cases
+
+  // Writes placed around one block end
+  localparam int ORDER_NONE           = 0;
+  localparam int ORDER_RELEASE        = 1;
+  localparam int ORDER_STATUS_RELEASE = 2;
+  localparam int ORDER_RELEASE_STATUS = 3;
+
+  function automatic string order_name(int order);
+    case (order)
+      ORDER_RELEASE:        return "RELEASE";
+      ORDER_STATUS_RELEASE: return "STATUS then RELEASE";
+      ORDER_RELEASE_STATUS: return "RELEASE then STATUS";
+      default:              return "no write";
+    endcase
+  endfunction
+
+  function automatic int order_writes(int order, output logic [11:0] addr[2]);
+    addr = '{RELEASE, RELEASE};
+    case (order)
+      ORDER_RELEASE:        return 1;
+      ORDER_STATUS_RELEASE: addr[0] = STATUS;
+      ORDER_RELEASE_STATUS: addr[1] = STATUS;
+      default:              return 0;
+    endcase
+    return 2;
+  endfunction
+
+  // Streams count pairs and waits until the engine is idle
+  task automatic stream_frames(int count);
+    hold_feeder();
+    next_free_cycle();
+    void'(manual_pairs(count, 3));
+    stream_stop();
+  endtask
+
+  // Streams pairs until one frame is left in the block, with the readback
+  // half held and BLOCK_DONE set, or with both clear. The half is freed by a
+  // STATUS write and a RELEASE together, so that the setup does not rest on
+  // the clear under test.
+  task automatic release_trial_setup(bit held);
+    int frames;
+    if (model.status[1]) reg_write(STATUS, 32'h2);
+    if (held && model.stats.held && model.status[0]) begin
+      frames = block_frames() - block_position() - 1;
+    end else begin
+      if (model.stats.held || model.status[0]) begin
+        reg_write(STATUS, 32'h1);
+        reg_write(RELEASE, 1);
+      end
+      frames = block_frames() - block_position() - 1;
+      if (held) frames += 32 * (model.shadow_blklen + 1);
+    end
+    if (frames > 0) stream_frames(frames);
+    if (block_position() != block_frames() - 1 || model.stats.held != held || model.status[0] != held)
+      fail($sformatf("test: release trial setup ends at frame %0d of %0d, HELD %0d, BLOCK_DONE %0d",
+                     block_position(), block_frames(), model.stats.held, model.status[0]));
+  endtask
+
+  // One pair ends the block, and the writes of order start offset AXI cycles
+  // after its transmit valid. They bypass the model, because the core may
+  // take each one before or after the block end. STATUS and BLKINFO then tell
+  // where: the model is rebuilt with the block end at each place among the
+  // writes, then tied with each write (the block end keeps BLOCK_DONE), and
+  // the first rebuild that matches takes over.
+  int trial_rise;
+
+  task automatic release_trial(int order, int offset, int phase, output int writes_first, output bit tie, output bit irq_seen);
+    sic_model    base;
+    sic_model    trial;
+    logic [11:0] addr[2];
+    logic [31:0] status_seen;
+    logic [31:0] info_seen;
+    logic [31:0] info_expected;
+    logic [31:0] mask;
+    string       tried;
+    int          writes;
+    int          id;
+    int          resp;
+    int          waited = 0;
+    bit          known;
+    bit          found = 0;
+
+    writes = order_writes(order, addr);
+    base = model.clone();
+    next_free_cycle();
+    id = schedule_pair(stream_next_cycle + phase, 0);
+    stream_next_cycle += phase + 8;
+    while (tx_driven_last < id) @(conv_observe_point);
+    irq_first_high = -1;
+    irq_watch_from = axi_cycle;
+
+    // place the writes
+    axi_wait(offset);
+    for (int w = 0; w < writes; w++) begin
+      axi_write(addr[w], 32'h1, 4'hF, resp);
+      if (resp != RESP_OKAY) fail($sformatf("write %h in a release trial: %0s", addr[w], resp_name(resp)));
+    end
+
+    // wait for the block end, then read what it left
+    while (exp_q.size() > 0 && waited < 200) begin
+      @(conv_observe_point);
+      waited++;
+    end
+    core_wait(BLOCK_END_CYCLES);
+    axi_wait(4);
+    irq_seen = irq_first_high >= 0;
+    trial_rise = irq_seen ? irq_first_high - irq_watch_from : -1;
+    irq_watch_from = -1;
+    axi_read(STATUS, status_seen, resp);
+    axi_read(BLKINFO, info_seen, resp);
+
+    // find the order of the block end and the writes
+    mask = (clip_open || clip_in_flight()) ? 32'hFFFF_FFEF : 32'hFFFF_FFFF;
+    tried = "";
+    for (int tied = 0; tied < 2 && !found; tied++) begin
+      for (int place = 0; place <= writes && !found; place++) begin
+        if (tied == 1 && place == writes) continue;
+        trial = base.clone();
+        for (int w = 0; w < place; w++) void'(trial.write(addr[w], 32'h1, 4'hF, 0));
+        void'(trial.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q));
+        for (int w = place; w < writes; w++) begin
+          void'(trial.write(addr[w], 32'h1, 4'hF, 0));
+          if (tied == 1 && w == place && trial.stats.event_done) trial.status[0] = 1;
+        end
+        void'(trial.read(BLKINFO, info_expected, known));
+        if (((status_seen ^ trial.status_word()) & mask) == 0 && info_seen === info_expected) begin
+          found        = 1;
+          writes_first = place;
+          tie          = tied;
+          model        = trial;
+        end else begin
+          tried = {tried, (tried == "") ? " " : ", ", tied ? $sformatf("%0d tied", place) : $sformatf("%0d", place),
+                   $sformatf(": %h %h", trial.status_word(), info_expected)};
+        end
+      end
+    end
+    if (!found) begin
+      fail($sformatf("%0s %0d AXI cycles after the last pair of a block: STATUS %h BLKINFO %h, expected one of (block end after n writes: STATUS BLKINFO)%0s",
+                     order_name(order), offset, status_seen, info_seen, tried));
+      writes_first = -1;
+      tie          = 0;
+      model        = base;
+      void'(model.frame(pairs[id].x_i, pairs[id].x_q, pairs[id].r_i, pairs[id].r_q));
+      model.status = status_seen[4:0];
+      model.stats.held = status_seen[8];
+    end
+    check_irq();
+  endtask
+
+  // AXI cycles from the transmit valid of a block's last pair to the rise of
+  // irq at its block end, with the half free and BLOCK_DONE enabled alone
+  int block_end_rise;
+
+  task automatic release_calibrate();
+    int writes_first;
+    bit tie;
+    bit irq_seen;
+    release_trial_setup(0);
+    release_trial(ORDER_NONE, 0, 0, writes_first, tie, irq_seen);
+    block_end_rise = trial_rise;
+    $display("release sweep: irq rises %0d AXI cycles after the last pair of a block", block_end_rise);
+    if (block_end_rise < 0) fail("irq never rose at a block end with the half free and IRQ_EN[0] = 1");
+  endtask
+
+  // Moves the writes of order across the block end, over offsets low to
+  // high from block_end_rise and over phases of the pair against clk_axi. A
+  // phase step delays the pair by step converter cycles, and one converter
+  // cycle moves it by 1.1 ns against clk_axi. Each outcome must be one that
+  // the specification allows, and the sweep must see the block end on both
+  // sides of the writes. With the half free before the block end the block
+  // is always kept and BLOCK_DONE is set for at least a cycle, so irq must
+  // rise in every trial.
+  task automatic release_sweep(int order, bit held, int low, int high, int phases, int step);
+    int          counts[3][2];
+    int          writes_first;
+    bit          tie;
+    bit          irq_seen;
+    int          writes;
+    logic [11:0] addr[2];
+    writes = order_writes(order, addr);
+    foreach (counts[p, t]) counts[p][t] = 0;
+    for (int offset = block_end_rise + low; offset <= block_end_rise + high; offset++) begin
+      for (int phase = 0; phase < phases; phase++) begin
+        release_trial_setup(held);
+        release_trial(order, offset, step * phase, writes_first, tie, irq_seen);
+        if (writes_first < 0) continue;
+        counts[writes_first][tie]++;
+        $display("release trial, %0s, offset %0d, phase %0d: block end after %0d of %0d writes, %0s, irq %0s",
+                 order_name(order), offset - block_end_rise, phase, writes_first, writes, tie ? "tied" : "not tied", irq_seen ? "high" : "low");
+        if (!held && !irq_seen)
+          fail($sformatf("%0s %0d AXI cycles after the last pair of a block: the block was kept but irq never rose",
+                         order_name(order), offset));
+
+        // a half freed with BLOCK_DONE still set: a release clears it
+        if (!model.stats.held && model.status[0]) begin
+          reg_write(RELEASE, 1);
+          reg_check(STATUS);
+          check_irq();
+        end
+      end
+    end
+    $display("release sweep, %0s, half %0s: block end before the writes %0d, tied with the first %0d, between %0d, tied with the second %0d, after %0d",
+             order_name(order), held ? "held" : "free", counts[0][0], counts[0][1], (writes > 1) ? counts[1][0] : 0,
+             (writes > 1) ? counts[1][1] : 0, counts[writes][0]);
+    if (counts[0][0] + counts[0][1] == 0 || counts[writes][0] == 0)
+      fail($sformatf("test: the %0s sweep did not cross the block end", order_name(order)));
+    if (order == ORDER_RELEASE_STATUS && held && counts[1][0] + counts[1][1] == 0)
+      fail("test: no block end fell between RELEASE and STATUS");
+  endtask
+
+  // Releases the core reset one core cycle after an AXI drive point, so that
+  // the engine's even cycles take the other phase of clk_axi
+  task automatic release_core_reset_late();
+    @(axi_drive_point);
+    core_wait(1);
+    rst_core_n = 1;
+    core_reset_since = -1;
+    core_reset_released = axi_cycle;
+  endtask
+
+  // Release writes across a block end, with the streams stopped and blocks
+  // of one decimated sample. A STATUS or RELEASE write is taken on a fixed
+  // phase of clk_axi and the block end on the engine's even cycles, whose
+  // phase the core reset sets, so the sweeps run on both phases.
+  task automatic release_sweeps();
+    reg_write(IRQ_EN, 32'h1);
+    reg_write(BLKLEN, 0);
+    stream_frames(block_frames() - block_position() + 1);
+
+    // engine on the phase of the first core reset
+    release_calibrate();
+    release_sweep(ORDER_RELEASE, 1, -7, -2, 2, 8);
+    release_sweep(ORDER_RELEASE, 0, -6, -4, 8, 2);
+    release_sweep(ORDER_STATUS_RELEASE, 1, -13, -3, 1, 0);
+    release_sweep(ORDER_RELEASE_STATUS, 1, -13, -3, 1, 0);
+
+    // a core reset with the streams stopped, released on the other phase
+    assert_core_reset();
+    plan_break(BREAK_CORE, conv_cycle + 1, conv_cycle + 1000);
+    axi_wait(6);
+    release_core_reset_late();
+    axi_wait(10);
+    settle_break();
+    resync_limit = conv_cycle;
+    reg_write(IRQ_EN, 32'h1);
+    reg_write(BLKLEN, 0);
+    $display("release sweep: core reset released one core cycle after an AXI drive point");
+    release_calibrate();
+    release_sweep(ORDER_RELEASE, 0, -6, -4, 4, 4);
+    release_sweep(ORDER_RELEASE_STATUS, 1, -13, -3, 1, 0);
+  endtask
+
+  // A release with every other status bit set: [0] = 0 changes nothing,
+  // [0] = 1 clears BLOCK_DONE and HELD alone, and irq falls where BLOCK_DONE
+  // was the only enabled bit. A second release with the half free changes
+  // nothing either.
+  task automatic release_status_bits();
+    stream_stop();
+    reg_check(STATUS);
+    if (!model.stats.held || model.status != 5'h1F) fail("test: release cases need a held block and all five status bits");
+    reg_write(IRQ_EN, 32'h1);
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with BLOCK_DONE set and IRQ_EN[0] = 1");
+
+    reg_write(RELEASE, 32'h0);
+    reg_write(RELEASE, 32'hFFFF_FFFE);
+    reg_expect(STATUS, 32'h0000_011F);
+    reg_check(BLKINFO);
+    reg_check(READBACK + 12'h28);
+    reg_check(READBACK + 12'h2C);
+    check_irq();
+    if (irq !== 1'b1) fail("irq low after a release with [0] = 0");
+
+    reg_write(RELEASE, 32'h1);
+    reg_expect(STATUS, 32'h0000_001E);
+    check_irq();
+    if (irq !== 1'b0) fail("irq high after a release with BLOCK_DONE the only enabled bit");
+    reg_check(BLKINFO);
+    reg_write(IRQ_EN, 32'h1E);
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with the other four status bits set and enabled");
+
+    reg_write(RELEASE, 32'hFFFF_FFFF);
+    reg_expect(STATUS, 32'h0000_001E);
+    reg_check(BLKINFO);
+    check_irq();
+    reg_write(IRQ_EN, 32'h1);
+    check_irq();
+    next_free_cycle();
+    stream_start(2);
+  endtask
+
+  // Streams until a block is held with BLOCK_DONE set, then waits for the
+  // middle of a block
+  task automatic hold_block_done(int lag, int margin);
+    int count;
+    next_free_cycle();
+    stream_start(lag);
+    forever begin
+      wait_zone(SETTLED_FRAMES, margin);
+      if (model.stats.held && model.status[0]) break;
+      if (model.stats.held) begin
+        reg_write(STATUS, 32'h1);
+        reg_write(RELEASE, 1);
+      end
+      count = model.stats.block_count;
+      while (model.stats.block_count == count) @(conv_observe_point);
+    end
+  endtask
+
+  // A core reset in mid-traffic with a block held clears BLOCK_DONE and
+  // HELD. A RELEASE offered in the first AXI cycle after the reset ends is
+  // taken once the core is out of reset and changes nothing, and the first
+  // block after the reset is kept.
+  task automatic release_reset_core();
+    int resp;
+    bit taken;
+    bit answered;
+    reg_write(IRQ_EN, 32'h1);
+    hold_block_done(3, 24);
+    reg_check(STATUS);
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with a block held and IRQ_EN[0] = 1 before the core reset");
+
+    // the reset with the last frames in flight
+    hold_feeder();
+    while (conv_cycle < schedule_last) @(conv_drive_point);
+    assert_core_reset();
+    plan_break(BREAK_CORE, conv_cycle + 1, conv_cycle + 1000);
+    $display("reset_core: core reset at converter cycle %0d with block %0d held", conv_cycle, model.stats.info_count);
+    axi_wait(8);
+    release_core_reset();
+    resync_limit = conv_cycle;
+    axi_write_request(RELEASE, 1, 4'hF, 60, taken);
+    axi_write_response(REG_TIMEOUT, resp, answered);
+    if (!taken || !answered || resp != RESP_OKAY)
+      fail($sformatf("RELEASE offered in the first cycle after the core reset: taken %0d, answered %0d, %0s", taken, answered, resp_name(resp)));
+    conv_wait(30);
+    settle_break();
+    void'(model.write(RELEASE, 1, 4'hF, 0));
+    reg_expect(STATUS, 32'h0);
+    reg_expect(BLKINFO, 32'h0);
+    if (irq !== 1'b0) fail("irq high after the core reset");
+
+    // the first block after the reset is kept, and a release clears it
+    reg_write(BLKLEN, 1);
+    reg_write(IRQ_EN, 32'h1);
+    next_free_cycle();
+    stream_start(3);
+    while (model.stats.block_count < 1) @(conv_observe_point);
+    wait_zone(SETTLED_FRAMES, 6);
+    reg_check(STATUS);
+    reg_check(BLKINFO);
+    check_irq();
+    if (!model.stats.held || irq !== 1'b1) fail("first block after the core reset not kept, or irq low");
+    reg_write(RELEASE, 1);
+    reg_check(STATUS);
+    check_irq();
+    if (irq !== 1'b0) fail("irq high after a release with BLOCK_DONE the only enabled bit");
+    stream_stop();
+  endtask
+
+  // An AXI reset in mid-traffic with a block held keeps BLOCK_DONE and HELD,
+  // and a RELEASE offered in the first AXI cycle after it clears both. A
+  // RELEASE cut by the reset is performed in full or not at all.
+  task automatic release_reset_axi();
+    logic [31:0] data;
+    int          resp;
+    bit          taken;
+    bit          answered;
+    reg_write(IRQ_EN, 32'h1);
+    hold_block_done(3, 40);
+    reg_check(STATUS);
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with a block held and IRQ_EN[0] = 1 before the AXI reset");
+    assert_axi_reset();
+    axi_wait(6);
+    release_axi_reset();
+    axi_write_request(RELEASE, 1, 4'hF, 60, taken);
+    axi_write_response(REG_TIMEOUT, resp, answered);
+    if (!taken || !answered || resp != RESP_OKAY)
+      fail($sformatf("RELEASE offered in the first cycle after the AXI reset: taken %0d, answered %0d, %0s", taken, answered, resp_name(resp)));
+    void'(model.write(RELEASE, 1, 4'hF, 0));
+    check_irq();
+    if (irq !== 1'b0) fail("irq high after a release with BLOCK_DONE the only enabled bit");
+    reg_check(STATUS);
+    reg_check(BLKINFO);
+    if (!in_zone(SETTLED_FRAMES, 6)) fail("test: release after the AXI reset left the safe part of the block");
+    stream_stop();
+
+    // a RELEASE cut at several points, with the streams stopped; at -1 the
+    // reset falls in the cycle in which the write is offered
+    for (int offset = -1; offset <= 4; offset++) begin
+      if (!model.stats.held) begin
+        next_free_cycle();
+        stream_start(3);
+        while (!model.stats.held) @(conv_observe_point);
+        stream_stop();
+      end
+      if (offset < 0) begin
+        @(axi_drive_point);
+        s_axi_awaddr  = RELEASE;
+        s_axi_wdata   = 32'h1;
+        s_axi_wstrb   = 4'hF;
+        s_axi_awvalid = 1;
+        s_axi_wvalid  = 1;
+        assert_axi_reset();
+        s_axi_awvalid = 0;
+        s_axi_wvalid  = 0;
+      end else begin
+        axi_write_request(RELEASE, 1, 4'hF, 8, taken);
+        axi_wait(offset);
+        assert_axi_reset();
+      end
+      axi_wait(5);
+      release_axi_reset();
+      axi_read_request(STATUS, 200, taken);
+      axi_read_response(REG_TIMEOUT, data, resp, answered);
+      if (!answered || resp != RESP_OKAY) begin
+        fail("STATUS read after a RELEASE cut by the AXI reset not served");
+        continue;
+      end
+      if (data[8] === 1'b0 && data[0] === 1'b0) void'(model.write(RELEASE, 1, 4'hF, 0));
+      else if (data[8] !== 1'b1 || data[0] !== 1'b1)
+        fail($sformatf("RELEASE cut by the AXI reset %0d cycles after its request performed in part: STATUS %h", offset, data));
+      if (data !== model.status_word()) fail($sformatf("STATUS after a RELEASE cut by the AXI reset: %h, expected %h", data, model.status_word()));
+      $display("reset_axi: RELEASE cut %0d cycles after its request: %0s", offset, model.stats.held ? "not done" : "done");
+      check_irq();
+    end
+  endtask
+
+  // A converter reset in mid-traffic with a block held keeps BLOCK_DONE and
+  // HELD. A RELEASE offered in the first AXI cycle after it clears both, and
+  // the first block after the restart is kept.
+  task automatic release_reset_conv();
+    int base;
+    int release_cycle;
+    int count;
+    int resp;
+    bit taken;
+    bit answered;
+    reg_write(IRQ_EN, 32'h1);
+    hold_block_done(7, 24);
+    reg_check(STATUS);
+    check_irq();
+    if (irq !== 1'b1) fail("irq low with a block held and IRQ_EN[0] = 1 before the converter reset");
+
+    hold_feeder();
+    base = manual_pairs(1, 7);
+    release_cycle = base + 3 + 8;
+    $display("reset_conv: reset from cycle %0d to %0d with block %0d held", base + 3, release_cycle, model.stats.info_count);
+    plan_break(BREAK_CONV, base + 3, release_cycle + 16);
+    while (conv_cycle < base + 2) @(conv_drive_point);
+    assert_conv_reset();
+    while (conv_cycle < release_cycle - 1) @(conv_drive_point);
+    release_conv_reset();
+    begin
+      int id = schedule_pair(release_cycle + 1, 0);
+      pairs[id].must_drop = 1;
+    end
+    stream_next_cycle = release_cycle + 9;
+    stream_start(7);
+    axi_write_request(RELEASE, 1, 4'hF, 8, taken);
+    axi_write_response(REG_TIMEOUT, resp, answered);
+    if (!taken || !answered || resp != RESP_OKAY)
+      fail($sformatf("RELEASE offered in the first cycle after the converter reset: taken %0d, answered %0d, %0s", taken, answered, resp_name(resp)));
+    void'(model.write(RELEASE, 1, 4'hF, 0));
+    check_irq();
+    if (irq !== 1'b0) fail("irq high after a release with BLOCK_DONE the only enabled bit");
+    conv_wait(30);
+    settle_break();
+    wait_frames(20);
+    wait_zone(SETTLED_FRAMES, 6);
+    reg_check(STATUS);
+    reg_check(BLKINFO);
+
+    // the first block after the restart is kept
+    count = model.stats.block_count;
+    while (model.stats.block_count == count) @(conv_observe_point);
+    wait_zone(SETTLED_FRAMES, 6);
+    reg_check(STATUS);
+    reg_check(BLKINFO);
+    check_irq();
+    if (!model.stats.held || irq !== 1'b1) fail("first block after the converter reset not kept, or irq low");
+    reg_write(RELEASE, 1);
+    reg_check(STATUS);
+    check_irq();
+    stream_stop();
+    reg_write(IRQ_EN, 32'hC);
+  endtask
diff -ruN a/tb/sic_tb_tests.svh b/tb/sic_tb_tests.svh
--- a/tb/sic_tb_tests.svh	2026-12-24 20:49:56.072156855 +0000
+++ b/tb/sic_tb_tests.svh	2026-12-24 21:29:25.156258932 +0000
@@ -748,7 +748,7 @@
     longint      held_before[256];
     int          count;
     int          index;
-    start_watchdog(2000.0);
+    start_watchdog(3000.0);
     s.irq_en = 4'h3;
     s.tx_img0 = 32'h0000_4000;
     s.tx_img1 = 32'h4000_0000;
@@ -826,6 +826,9 @@
     reg_write(STATUS, 32'hF);
     reg_write(RELEASE, 1);
     check_irq();
+
+    // release writes swept across block ends
+    release_sweeps();
   endtask
 
   // decimated samples of the blocks that look for the path at 700 samples
@@ -1109,6 +1112,7 @@
       reg_write(IRQ_EN, enables);
       check_irq();
     end
+    release_status_bits();
 
     // RW1C, one bit at a time, HELD read-only, partial strobes refused
     reg_write(STATUS, 32'h0000_011F, 4'h1, RESP_SLVERR);
@@ -1422,6 +1426,9 @@
     check_irq();
     stream_stop();
 
+    // release around a core reset
+    release_reset_core();
+
     // CLIP set and enabled in mid-traffic, with limited pairs in flight: the
     // core reset clears CLIP, irq falls, and no pair subtracted before the
     // reset sets CLIP afterwards. A STATUS read offered in the first cycle
@@ -1580,6 +1587,9 @@
     reg_check(TX_IMG0);
     reg_check(STATUS);
 
+    // release around an AXI reset
+    release_reset_axi();
+
     // CLIP set and enabled, then an AXI reset in mid-traffic with no limited
     // pair about: CLIP is kept, irq falls during the reset and rises again
     // after it, and a STATUS read offered in the first cycle after the
@@ -1658,6 +1668,9 @@
     wait_frames(60);
     stream_stop();
 
+    // release around a converter reset
+    release_reset_conv();
+
     // The same converter reset with the limiter bank and IRQ_EN[4]. First with
     // CLIP set, which the reset keeps; then with CLIP clear, where a limited
     // pair in the first cycle after the release is dropped and sets nothing.
