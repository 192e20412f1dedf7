--- a/rtl/sic_regs.sv
+++ b/rtl/sic_regs.sv
@@ -382,8 +382,9 @@
   end
 
   // sticky status, a new event wins over a clear
+  // A release also clears BLOCK_DONE, in the cycle in which it frees the half.
   assign status_set   = {evt_clip, evt_overflow, evt_pair_err, blk_overrun, blk_done};
-  assign status_clear = (commit & (index == REG_STATUS)) ? req_wdata[4:0] : 5'd0;
+  assign status_clear = ((commit & (index == REG_STATUS)) ? req_wdata[4:0] : 5'd0) | {4'd0, rb_release};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
