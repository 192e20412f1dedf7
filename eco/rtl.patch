diff -ru a/rtl/sic.sv b/rtl/sic.sv
--- a/rtl/sic.sv	2026-12-24 07:15:11.038029076 +0000
+++ b/rtl/sic.sv	2026-12-24 07:15:11.213110013 +0000
@@ -72,6 +72,7 @@
   logic        link_down;
   logic        evt_pair_err;
   logic        evt_overflow;
+  logic        evt_clip;
   logic        tx_avail;
   logic [27:0] tx_data;
   logic        tx_pop;
@@ -362,6 +363,7 @@
     .info_count   (info_count),
     .evt_pair_err (evt_pair_err),
     .evt_overflow (evt_overflow),
+    .evt_clip     (evt_clip),
     .irq_core     (irq_core)
   );
 
@@ -408,7 +410,8 @@
     .smp_blk_first (smp_blk_first),
     .smp_blk_last  (smp_blk_last),
     .smp_subband   (smp_subband),
-    .smp_lagbase   (smp_lagbase)
+    .smp_lagbase   (smp_lagbase),
+    .clip          (evt_clip)
   );
 
   // statistics engine
diff -ru a/rtl/sic_datapath.sv b/rtl/sic_datapath.sv
--- a/rtl/sic_datapath.sv	2026-12-24 07:15:11.038435048 +0000
+++ b/rtl/sic_datapath.sv	2026-12-24 07:15:11.212828615 +0000
@@ -48,7 +48,8 @@
   output logic         smp_blk_first,
   output logic         smp_blk_last,
   output logic [4:0]   smp_subband,
-  output logic [4:0]   smp_lagbase
+  output logic [4:0]   smp_lagbase,
+  output logic         clip
 );
 
   localparam int TAPS    = (14 * LANES) / 4;
@@ -316,7 +317,8 @@
     .smp_blk_first (smp_blk_first),
     .smp_blk_last  (smp_blk_last),
     .smp_subband   (smp_subband),
-    .smp_lagbase   (smp_lagbase)
+    .smp_lagbase   (smp_lagbase),
+    .clip          (clip)
   );
 
   assign smp_valid = out_push;
diff -ru a/rtl/sic_regs.sv b/rtl/sic_regs.sv
--- a/rtl/sic_regs.sv	2026-12-24 07:15:11.038801195 +0000
+++ b/rtl/sic_regs.sv	2026-12-24 07:15:11.213375020 +0000
@@ -57,6 +57,7 @@
   // events and interrupt
   input  logic        evt_pair_err,
   input  logic        evt_overflow,
+  input  logic        evt_clip,
   output logic        irq_core
 );
 
@@ -98,8 +99,8 @@
   logic [31:0] rx_img0;
   logic [31:0] rx_img1;
   logic [9:0]  delay [4];
-  logic [3:0]  status;
-  logic [3:0]  irq_en;
+  logic [4:0]  status;
+  logic [4:0]  irq_en;
   logic [15:0] rb_high;
   logic        irq_settle;
   logic        access_clk;
@@ -120,8 +121,8 @@
   logic        delay_write;
   logic        swap_write;
   logic        swap_take;
-  logic [3:0]  status_clear;
-  logic [3:0]  status_set;
+  logic [4:0]  status_clear;
+  logic [4:0]  status_set;
   logic        irq_pending;
 
   // decode the request
@@ -163,8 +164,8 @@
     case (index)
       REG_CTRL:    read_data[0]     = cfg_en;
       REG_SWAP:    read_data[1:0]   = {cfg_bank, swap_pending};
-      REG_STATUS:  read_data        = {23'd0, held, 4'd0, status};
-      REG_IRQ_EN:  read_data[3:0]   = irq_en;
+      REG_STATUS:  read_data        = {23'd0, held, 3'd0, status};
+      REG_IRQ_EN:  read_data[4:0]   = irq_en;
       REG_RELEASE: read_data        = 32'd0;
       REG_TX_IMG0: read_data        = tx_img0;
       REG_TX_IMG1: read_data        = tx_img1;
@@ -287,7 +288,7 @@
   always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_en      <= 1'b0;
-      irq_en      <= 4'd0;
+      irq_en      <= 5'd0;
       tx_img0     <= 32'h0000_4000;
       tx_img1     <= 32'h4000_0000;
       rx_img0     <= 32'h0000_4000;
@@ -298,7 +299,7 @@
     end else if (commit) begin
       case (index)
         REG_CTRL:    cfg_en      <= req_wdata[0];
-        REG_IRQ_EN:  irq_en      <= req_wdata[3:0];
+        REG_IRQ_EN:  irq_en      <= req_wdata[4:0];
         REG_TX_IMG0: tx_img0     <= req_wdata;
         REG_TX_IMG1: tx_img1     <= req_wdata;
         REG_RX_IMG0: rx_img0     <= req_wdata;
@@ -381,12 +382,12 @@
   end
 
   // sticky status, a new event wins over a clear
-  assign status_set   = {evt_overflow, evt_pair_err, blk_overrun, blk_done};
-  assign status_clear = (commit & (index == REG_STATUS)) ? req_wdata[3:0] : 4'd0;
+  assign status_set   = {evt_clip, evt_overflow, evt_pair_err, blk_overrun, blk_done};
+  assign status_clear = (commit & (index == REG_STATUS)) ? req_wdata[4:0] : 5'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status <= 4'd0;
+      status <= 5'd0;
     end else begin
       status <= (status & ~status_clear) | status_set;
     end
diff -ru a/rtl/sic_subtract.sv b/rtl/sic_subtract.sv
--- a/rtl/sic_subtract.sv	2026-12-24 07:15:11.039519832 +0000
+++ b/rtl/sic_subtract.sv	2026-12-24 07:15:11.212558889 +0000
@@ -28,7 +28,8 @@
   output logic        smp_blk_first,
   output logic        smp_blk_last,
   output logic [4:0]  smp_subband,
-  output logic [4:0]  smp_lagbase
+  output logic [4:0]  smp_lagbase,
+  output logic        clip
 );
 
   localparam int ENTRY = 90;
@@ -46,6 +47,8 @@
   logic               head_en;
   logic [15:0]        e_i;
   logic [15:0]        e_q;
+  logic               limit_i;
+  logic               limit_q;
 
   // Hold one estimate in a fixed register. The receive sample of a pair
   // reaches the core at most 7 converter cycles after its transmit sample, so
@@ -95,6 +98,15 @@
     return value[15:0];
   endfunction
 
+  function automatic logic outside(logic [15:0] y, logic signed [21:0] estimate);
+    logic signed [22:0] value;
+    value = 23'(signed'(y)) - 23'(estimate);
+    return (value > 23'sd32767) || (value < -23'sd32768);
+  endfunction
+
+  assign limit_i = head_en & outside(y_data[31:16], head_est_i);
+  assign limit_q = head_en & outside(y_data[15:0], head_est_q);
+
   assign e_i = head_en ? difference(y_data[31:16], head_est_i) : y_data[31:16];
   assign e_q = head_en ? difference(y_data[15:0], head_est_q) : y_data[15:0];
 
@@ -126,4 +138,13 @@
 
   assign out_push = out_valid && !link_down;
 
+  // flag a limited difference
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip <= 1'b0;
+    end else begin
+      clip <= compute & (limit_i | limit_q);
+    end
+  end
+
 endmodule
