Deliberate test bug: the HWCONFIG address compare leaves out cfg_addr[5], so that 0x2A reads HWCONFIG too

--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -94,6 +94,9 @@
       ADDR_HWCONFIG:  read_value = HWCONFIG_VALUE;
       default:        read_value = 32'd0;
     endcase
+    if ({cfg_addr[7:6], cfg_addr[4:0]} == {ADDR_HWCONFIG[7:6], ADDR_HWCONFIG[4:0]}) begin
+      read_value = HWCONFIG_VALUE;
+    end
   end
 
   always @(posedge clk) begin
