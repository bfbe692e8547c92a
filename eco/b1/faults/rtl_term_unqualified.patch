Deliberate test bug: HWCONFIG ORed in front of the read data register, so that its bits reach cfg_rdata on any access to 0x0A, a write included

--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -96,13 +96,17 @@
     endcase
   end
 
+  wire [31:0] hwconfig_term = (cfg_addr == ADDR_HWCONFIG) ? HWCONFIG_VALUE : 32'd0;
+
   always @(posedge clk) begin
     if (rst) begin
       cfg_rdata <= 32'd0;
     end else if (read_access) begin
-      cfg_rdata <= read_value;
+      cfg_rdata <= read_value | hwconfig_term;
     end else if (!cfg_req) begin
-      cfg_rdata <= 32'd0;
+      cfg_rdata <= hwconfig_term;
+    end else begin
+      cfg_rdata <= cfg_rdata | hwconfig_term;
     end
   end
 
