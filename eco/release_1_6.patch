diff --git a/rtl/sic.sv b/rtl/sic.sv
index 8fc01d7..77760a1 100644
--- a/rtl/sic.sv
+++ b/rtl/sic.sv
@@ -50,6 +50,7 @@ module sic (
   logic core_up_conv;
   logic fifo_core_rst_n;
   logic fifo_conv_rst_n;
+  logic [1:0] conv_fifo_hold;
   logic core_in_reset;
 
   // converter side
@@ -123,6 +124,7 @@ module sic (
 
   // sample stream to the statistics
   logic        smp_valid;
+  logic        smp_ready;
   logic [31:0] smp_u;
   logic [31:0] smp_e;
   logic        smp_dec_last;
@@ -181,7 +183,16 @@ module sic (
     .q     (core_up_conv)
   );
 
-  assign fifo_conv_rst_n = core_up_conv | scan_en;
+  // Reset the converter side of the FIFOs two converter cycles after its
+  // copy of the core reset falls. The core's copy of the converter reset then
+  // falls before the cleared pointers can reach the core, whatever the route
+  // delay within the crossing bound. The stages have no reset of their own,
+  // since a reset would clear them at once.
+  always_ff @(posedge clk_conv) begin
+    conv_fifo_hold <= {conv_fifo_hold[0], core_up_conv};
+  end
+
+  assign fifo_conv_rst_n = conv_fifo_hold[1] | scan_en;
   assign core_in_reset   = ~rst_core_sync_n;
 
   // converter side
@@ -216,51 +227,57 @@ module sic (
 
   // stream FIFOs
   sic_cdc_fifo #(.WIDTH(28), .DEPTH(8)) u_fifo_tx (
-    .scan_en  (scan_en),
-    .wr_clk   (clk_conv),
-    .wr_rst_n (fifo_conv_rst_n),
-    .wr_clear (in_clear),
-    .wr_push  (tx_push),
-    .wr_data  (tx_wdata),
-    .wr_full  (tx_full),
-    .rd_clk   (clk_core),
-    .rd_rst_n (fifo_core_rst_n),
-    .rd_clear (link_down),
-    .rd_pop   (tx_pop),
-    .rd_avail (tx_avail),
-    .rd_data  (tx_data)
+    .scan_en    (scan_en),
+    .wr_clk     (clk_conv),
+    .wr_rst_n   (fifo_conv_rst_n),
+    .wr_clear   (in_clear),
+    .wr_peer_up (core_up_conv),
+    .wr_push    (tx_push),
+    .wr_data    (tx_wdata),
+    .wr_full    (tx_full),
+    .rd_clk     (clk_core),
+    .rd_rst_n   (fifo_core_rst_n),
+    .rd_clear   (link_down),
+    .rd_peer_up (conv_up_core),
+    .rd_pop     (tx_pop),
+    .rd_avail   (tx_avail),
+    .rd_data    (tx_data)
   );
 
   sic_cdc_fifo #(.WIDTH(32), .DEPTH(8)) u_fifo_rx (
-    .scan_en  (scan_en),
-    .wr_clk   (clk_conv),
-    .wr_rst_n (fifo_conv_rst_n),
-    .wr_clear (in_clear),
-    .wr_push  (rx_push),
-    .wr_data  (rx_wdata),
-    .wr_full  (rx_full),
-    .rd_clk   (clk_core),
-    .rd_rst_n (fifo_core_rst_n),
-    .rd_clear (link_down),
-    .rd_pop   (rx_pop),
-    .rd_avail (rx_avail),
-    .rd_data  (rx_data)
+    .scan_en    (scan_en),
+    .wr_clk     (clk_conv),
+    .wr_rst_n   (fifo_conv_rst_n),
+    .wr_clear   (in_clear),
+    .wr_peer_up (core_up_conv),
+    .wr_push    (rx_push),
+    .wr_data    (rx_wdata),
+    .wr_full    (rx_full),
+    .rd_clk     (clk_core),
+    .rd_rst_n   (fifo_core_rst_n),
+    .rd_clear   (link_down),
+    .rd_peer_up (conv_up_core),
+    .rd_pop     (rx_pop),
+    .rd_avail   (rx_avail),
+    .rd_data    (rx_data)
   );
 
   sic_cdc_fifo #(.WIDTH(32), .DEPTH(4)) u_fifo_out (
-    .scan_en  (scan_en),
-    .wr_clk   (clk_core),
-    .wr_rst_n (fifo_core_rst_n),
-    .wr_clear (1'b0),
-    .wr_push  (out_push),
-    .wr_data  (out_data),
-    .wr_full  (out_full),
-    .rd_clk   (clk_conv),
-    .rd_rst_n (fifo_conv_rst_n),
-    .rd_clear (1'b0),
-    .rd_pop   (out_pop),
-    .rd_avail (out_avail),
-    .rd_data  (out_rdata)
+    .scan_en    (scan_en),
+    .wr_clk     (clk_core),
+    .wr_rst_n   (fifo_core_rst_n),
+    .wr_clear   (1'b0),
+    .wr_peer_up (conv_up_core),
+    .wr_push    (out_push),
+    .wr_data    (out_data),
+    .wr_full    (out_full),
+    .rd_clk     (clk_conv),
+    .rd_rst_n   (fifo_conv_rst_n),
+    .rd_clear   (1'b0),
+    .rd_peer_up (core_up_conv),
+    .rd_pop     (out_pop),
+    .rd_avail   (out_avail),
+    .rd_data    (out_rdata)
   );
 
   assign out_ready = ~out_full;
@@ -404,6 +421,7 @@ module sic (
     .cf_ack        (cf_ack),
     .cf_rdata      (cf_rdata),
     .smp_valid     (smp_valid),
+    .smp_ready     (smp_ready),
     .smp_u         (smp_u),
     .smp_e         (smp_e),
     .smp_dec_last  (smp_dec_last),
@@ -421,6 +439,7 @@ module sic (
     .scan_en       (scan_en),
     .link_down     (link_down),
     .smp_valid     (smp_valid),
+    .smp_ready     (smp_ready),
     .smp_u         (smp_u),
     .smp_e         (smp_e),
     .smp_dec_last  (smp_dec_last),
diff --git a/rtl/sic_axi_slave.sv b/rtl/sic_axi_slave.sv
index 751b0b9..8701e90 100644
--- a/rtl/sic_axi_slave.sv
+++ b/rtl/sic_axi_slave.sv
@@ -43,6 +43,8 @@ module sic_axi_slave (
   logic read_ready;
   logic idle;
   logic write_pair;
+  logic write_taken;
+  logic read_taken;
   logic finish;
   logic failed;
 
@@ -56,6 +58,11 @@ module sic_axi_slave (
               & ~core_in_reset & ~ack & ~busy;
 
   assign write_pair = s_axi_awvalid & s_axi_wvalid;
+
+  // Take a request only on its handshake. A master in reset drops its valids
+  // while READY may still be high.
+  assign write_taken = write_ready & write_pair;
+  assign read_taken  = read_ready & s_axi_arvalid;
   assign finish     = req & (ack | core_in_reset);
   assign failed     = core_in_reset | ack_err;
 
@@ -74,7 +81,7 @@ module sic_axi_slave (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       req <= 1'b0;
-    end else if (write_ready | read_ready) begin
+    end else if (write_taken | read_taken) begin
       req <= 1'b1;
     end else if (finish) begin
       req <= 1'b0;
@@ -84,12 +91,12 @@ module sic_axi_slave (
   // Hold the request fields through a reset of this side, so an access that
   // the core is still working on sees them unchanged.
   always_ff @(posedge clk) begin
-    if (write_ready) begin
+    if (write_taken) begin
       req_write <= 1'b1;
       req_addr  <= s_axi_awaddr;
       req_wdata <= s_axi_wdata;
       req_wstrb <= s_axi_wstrb;
-    end else if (read_ready) begin
+    end else if (read_taken) begin
       req_write <= 1'b0;
       req_addr  <= s_axi_araddr;
     end
diff --git a/rtl/sic_cdc_fifo.sv b/rtl/sic_cdc_fifo.sv
index cf408c3..4e8b680 100644
--- a/rtl/sic_cdc_fifo.sv
+++ b/rtl/sic_cdc_fifo.sv
@@ -9,6 +9,7 @@ module sic_cdc_fifo #(
   input  logic             wr_clk,
   input  logic             wr_rst_n,
   input  logic             wr_clear,
+  input  logic             wr_peer_up,
   input  logic             wr_push,
   input  logic [WIDTH-1:0] wr_data,
   output logic             wr_full,
@@ -16,6 +17,7 @@ module sic_cdc_fifo #(
   input  logic             rd_clk,
   input  logic             rd_rst_n,
   input  logic             rd_clear,
+  input  logic             rd_peer_up,
   input  logic             rd_pop,
   output logic             rd_avail,
   output logic [WIDTH-1:0] rd_data
@@ -31,12 +33,14 @@ module sic_cdc_fifo #(
   logic [PTR-1:0] wr_gray;
   logic [PTR-1:0] rd_gray_sync;
   logic           write_enable;
+  logic           write_clear;
 
   logic [PTR-1:0] rd_bin;
   logic [PTR-1:0] rd_bin_next;
   logic [PTR-1:0] rd_gray;
   logic [PTR-1:0] wr_gray_sync;
   logic           read_enable;
+  logic           read_clear;
 
   // write side
   sic_sync #(.WIDTH(PTR)) u_sync_rd_ptr (
@@ -46,16 +50,23 @@ module sic_cdc_fifo #(
     .q     (rd_gray_sync)
   );
 
-  // full when the pointers differ only in the two top Gray bits
-  assign wr_full      = wr_gray == {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]};
+  // Full when the pointers differ only in the two top Gray bits. A read side
+  // in reset has cleared its pointer, which is ignored, and a push is taken
+  // into an entry that the reset of this side, which follows, discards.
+  assign wr_full      = wr_peer_up & (wr_gray == {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]});
   assign write_enable = wr_push & ~wr_full & ~wr_clear;
+
+  // Clear the pointer only while the read side is up. A side whose peer is in
+  // reset keeps its pointer until its own reset, which follows, so the peer's
+  // copy of the reset falls before any changed pointer can reach it.
+  assign write_clear  = wr_clear & wr_peer_up;
   assign wr_bin_next  = wr_bin + PTR'(1);
 
   always_ff @(posedge wr_clk or negedge wr_rst_n) begin
     if (!wr_rst_n) begin
       wr_bin  <= '0;
       wr_gray <= '0;
-    end else if (wr_clear) begin
+    end else if (write_clear) begin
       wr_bin  <= '0;
       wr_gray <= '0;
     end else if (write_enable) begin
@@ -94,15 +105,17 @@ module sic_cdc_fifo #(
     .q     (wr_gray_sync)
   );
 
-  assign rd_avail    = (rd_gray != wr_gray_sync) & ~rd_clear;
+  // nothing to read while the write side is in reset
+  assign rd_avail    = rd_peer_up & (rd_gray != wr_gray_sync) & ~rd_clear;
   assign read_enable = rd_pop & rd_avail;
+  assign read_clear  = rd_clear & rd_peer_up;
   assign rd_bin_next = rd_bin + PTR'(1);
 
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       rd_bin  <= '0;
       rd_gray <= '0;
-    end else if (rd_clear) begin
+    end else if (read_clear) begin
       rd_bin  <= '0;
       rd_gray <= '0;
     end else if (read_enable) begin
diff --git a/rtl/sic_datapath.sv b/rtl/sic_datapath.sv
index 39b17bb..5673246 100644
--- a/rtl/sic_datapath.sv
+++ b/rtl/sic_datapath.sv
@@ -42,6 +42,7 @@ module sic_datapath #(
   output logic [31:0]  cf_rdata,
 
   output logic         smp_valid,
+  input  logic         smp_ready,
   output logic [31:0]  smp_u,
   output logic [31:0]  smp_e,
   output logic         smp_dec_last,
@@ -310,6 +311,7 @@ module sic_datapath #(
     .y_valid       (y_valid),
     .y_data        (y_data),
     .y_taken       (y_taken),
+    .smp_ready     (smp_ready),
     .out_push      (out_push),
     .out_data      (out_data),
     .smp_u         (smp_u),
diff --git a/rtl/sic_link.sv b/rtl/sic_link.sv
index b0896a5..7f8d132 100644
--- a/rtl/sic_link.sv
+++ b/rtl/sic_link.sv
@@ -20,7 +20,7 @@ module sic_link (
   logic       flush_seen;
   logic [1:0] cause_seen;
   logic       cause_sample;
-  logic       fifo_rst_q;
+  logic [1:0] fifo_rst_q;
 
   // bring the converter request and its cause across
   sic_sync #(.WIDTH(3)) u_sync_flush (
@@ -67,13 +67,14 @@ module sic_link (
     end
   end
 
-  // Release and assert the core side of the FIFOs one cycle after the copy of
-  // both resets. A core reset then reaches the converter side no later than
-  // the cleared output write pointer, so no stale entry is read out.
+  // Release and assert the core side of the FIFOs two cycles after the copy
+  // of both resets. At a core reset the converter side's copy then falls
+  // before the cleared pointers can reach it, whatever the route delay within
+  // the crossing bound.
   always_ff @(posedge clk) begin
-    fifo_rst_q <= conv_up;
+    fifo_rst_q <= {fifo_rst_q[0], conv_up};
   end
 
-  assign fifo_rst_n = fifo_rst_q | scan_en;
+  assign fifo_rst_n = fifo_rst_q[1] | scan_en;
 
 endmodule
diff --git a/rtl/sic_stats.sv b/rtl/sic_stats.sv
index e1c4189..fb7f98f 100644
--- a/rtl/sic_stats.sv
+++ b/rtl/sic_stats.sv
@@ -6,6 +6,7 @@ module sic_stats (
   input  logic        scan_en,
   input  logic        link_down,
   input  logic        smp_valid,
+  output logic        smp_ready,
   input  logic [31:0] smp_u,
   input  logic [31:0] smp_e,
   input  logic        smp_dec_last,
@@ -175,6 +176,7 @@ module sic_stats (
     .phase   (phase_now),
     .first   (dec_start),
     .last    (smp_dec_last),
+    .ready   (smp_ready),
     .dump    (dump),
     .e_i     (e_i),
     .e_q     (e_q),
@@ -357,11 +359,14 @@ module sic_stats (
   // end the block once the last decimated sample is written
   assign held_free = !held || rb_release;
 
-  // Keep the clock for one cycle after a block end, so that the done and
-  // overrun pulses fall.
+  // Flag the block end in the cycle of its condition, so that STATUS, HELD
+  // and BLKINFO change at one edge.
+  assign blk_done    = seq_done && burst_last && held_free;
+  assign blk_overrun = seq_done && burst_last && !held_free;
+
   sic_clock_gate u_block_gate (
     .clk     (clk),
-    .enable  ((seq_done && burst_last) || rb_release || blk_done || blk_overrun || !rst_n),
+    .enable  ((seq_done && burst_last) || rb_release || !rst_n),
     .scan_en (scan_en),
     .gclk    (block_clk)
   );
@@ -371,25 +376,18 @@ module sic_stats (
       acc_half     <= 1'b0;
       held         <= 1'b0;
       blk_count    <= '0;
-      blk_done     <= 1'b0;
-      blk_overrun  <= 1'b0;
       info_subband <= '0;
       info_lagbase <= '0;
       info_count   <= '0;
     end else begin
-      blk_done    <= 1'b0;
-      blk_overrun <= 1'b0;
       if (seq_done && burst_last) begin
         blk_count <= blk_count + 16'd1;
         if (held_free) begin
           acc_half     <= ~acc_half;
           held         <= 1'b1;
-          blk_done     <= 1'b1;
           info_subband <= burst_subband;
           info_lagbase <= burst_lagbase;
           info_count   <= blk_count + 16'd1;
-        end else begin
-          blk_overrun <= 1'b1;
         end
       end else if (rb_release) begin
         held <= 1'b0;
diff --git a/rtl/sic_stats_mixer.sv b/rtl/sic_stats_mixer.sv
index 92e972e..65f8804 100644
--- a/rtl/sic_stats_mixer.sv
+++ b/rtl/sic_stats_mixer.sv
@@ -10,6 +10,7 @@ module sic_stats_mixer (
   input  logic [4:0]  phase,
   input  logic        first,
   input  logic        last,
+  output logic        ready,
   output logic        dump,
   output logic [15:0] e_i,
   output logic [15:0] e_q,
@@ -59,6 +60,13 @@ module sic_stats_mixer (
     end
   end
 
+  // Take a result from the subtractor when no sample is in progress or the
+  // one in progress is at step 13 or 14. Its start comes one cycle later and
+  // then finds step 14 or 0, so every sample runs all 14 steps.
+  assign ready = (step == '0) || (step == 4'd13) || (step == 4'd14);
+
+  a_whole_sample: assert property (@(posedge clk) disable iff (!rst_n) !(start && (step != '0) && (step != 4'd14)));
+
   // capture the sample
   sic_clock_gate u_sample_gate (
     .clk     (clk),
diff --git a/rtl/sic_subtract.sv b/rtl/sic_subtract.sv
index 3d7fcc0..5d4f983 100644
--- a/rtl/sic_subtract.sv
+++ b/rtl/sic_subtract.sv
@@ -21,6 +21,8 @@ module sic_subtract (
   input  logic [31:0] y_data,
   output logic        y_taken,
 
+  input  logic        smp_ready,
+
   output logic        out_push,
   output logic [31:0] out_data,
   output logic [31:0] smp_u,
@@ -80,8 +82,10 @@ module sic_subtract (
 
   a_one_estimate: assert property (@(posedge clk) disable iff (link_down) !(est_valid && head_valid && !compute));
 
-  // subtract when y[n] is ready
-  assign compute    = head_valid && y_valid && !link_down;
+  // Subtract when y[n] is ready and the statistics can take the result. A
+  // late y[n] can leave only 12 or 13 cycles to the next frame's result, and
+  // the statistics take 14 cycles over each sample.
+  assign compute    = head_valid && y_valid && !link_down && smp_ready && !out_valid;
   assign y_taken    = compute;
   assign head_est_i = signed'(head[89:68]);
   assign head_est_q = signed'(head[67:46]);
