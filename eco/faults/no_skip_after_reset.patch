deliberate test bug: no_skip_after_reset

--- a/rtl/dms_cfg_cdc.v
+++ b/rtl/dms_cfg_cdc.v
@@ -65,7 +65,7 @@
   always @(posedge clk_pix) begin
     if (rst_pix) begin
       p_ack <= 1'b0;
-      p_skip <= 1'b1;
+      p_skip <= 1'b0;
       pending_height <= DEFAULT_HEIGHT;
     end else if (p_req_sync && !p_ack) begin
       if (!p_skip) begin
