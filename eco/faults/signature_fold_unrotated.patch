deliberate test bug: signature_fold_unrotated

--- a/rtl/dms_signature.v
+++ b/rtl/dms_signature.v
@@ -21,7 +21,7 @@
   wire [31:0] low = in_pix[31:0];
   wire [31:0] mid = in_pix[63:32];
   wire [31:0] high = {24'd0, in_pix[71:64]};
-  wire [31:0] fold = low ^ mid ^ {mid[30:0], mid[31]} ^ high ^ (high << 2);
+  wire [31:0] fold = low ^ mid ^ high;
 
   // State update
   reg  [31:0] misr;
