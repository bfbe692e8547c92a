Release 5.0 testbench: ID revision 4

--- a/tb/giraffine_dms_tb.sv
+++ b/tb/giraffine_dms_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [7:0] REG_ERRORS = 8'h08;
   localparam logic [7:0] REG_SIGNATURE = 8'h09;
   localparam logic [7:0] REG_HWCONFIG = 8'h0A;
-  localparam logic [31:0] ID_VALUE = 32'h0D15_0003;
+  localparam logic [31:0] ID_VALUE = 32'h0D15_0004;
   localparam logic [31:0] HWCONFIG_VALUE = 32'h0400_0012;
   localparam logic [31:0] BUSY = 32'h0001_0000;
 
