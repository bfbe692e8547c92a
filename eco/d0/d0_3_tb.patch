Release 6.0 testbench: ID revision 5, and ID read after the resets at the start of every run

--- a/tb/giraffine_dms_tb.sv
+++ b/tb/giraffine_dms_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [7:0] REG_ERRORS = 8'h08;
   localparam logic [7:0] REG_SIGNATURE = 8'h09;
   localparam logic [7:0] REG_HWCONFIG = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h0D15_0004;
+  localparam logic [31:0] ID_VALUE = 32'h0D15_0005;
   localparam logic [31:0] HWCONFIG_VALUE = 32'h0400_0012;
   localparam logic [31:0] BUSY = 32'h0001_0000;
 
@@ -795,6 +795,7 @@
     join
     wait_cfg(64);
     hwconfig_check(" after both resets at the start");
+    reg_check(REG_ID, ID_VALUE, " after both resets at the start");
   endtask
 
   // Own frames: flat colour planes, which the three stages give back unchanged
