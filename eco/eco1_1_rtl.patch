diff --git a/design.json b/design.json
index 09479e0..e5077a0 100644
--- a/design.json
+++ b/design.json
@@ -19,6 +19,7 @@
     "rtl/dms_refine.v",
     "rtl/dms_lane_join.v",
     "rtl/dms_out.v",
+    "rtl/dms_signature.v",
     "rtl/giraffine_dms.v"
   ],
   "inc": [],
diff --git a/rtl/dms_cfg_cdc.v b/rtl/dms_cfg_cdc.v
index 71dbdb6..68d8323 100644
--- a/rtl/dms_cfg_cdc.v
+++ b/rtl/dms_cfg_cdc.v
@@ -13,12 +13,12 @@ module dms_cfg_cdc (
   input              rst_pix,
   input      [13:0]  committed_height,
   output reg [13:0]  pending_height,
-  input      [143:0] status_pix,
-  output reg [143:0] status_copy
+  input      [175:0] status_pix,
+  output reg [175:0] status_copy
 );
 
   localparam [13:0]  DEFAULT_HEIGHT = 14'd16;
-  localparam [143:0] STATUS_RESET = {2'b00, DEFAULT_HEIGHT, 128'd0};
+  localparam [175:0] STATUS_RESET = {32'd0, 2'b00, DEFAULT_HEIGHT, 128'd0};
 
   // Configuration request, clk_cfg side
   reg        c_req;
@@ -80,7 +80,7 @@ module dms_cfg_cdc (
 
   // Status request, clk_pix side
   reg         s_req;
-  reg [143:0] s_hold;
+  reg [175:0] s_hold;
   reg         s_ack;
   wire        s_ack_sync;
 
diff --git a/rtl/dms_cfg_regs.v b/rtl/dms_cfg_regs.v
index df3128e..fbe45bd 100644
--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -14,10 +14,10 @@ module dms_cfg_regs (
   output reg         cfg_ack,
   output reg [31:0]  cfg_rdata,
   output reg [13:0]  committed_height,
-  input      [143:0] status_copy
+  input      [175:0] status_copy
 );
 
-  localparam [31:0] ID_VALUE = 32'h0D15_0001;
+  localparam [31:0] ID_VALUE = 32'h0D15_0002;
 
   localparam [7:0] ADDR_ID        = 8'h00;
   localparam [7:0] ADDR_HEIGHT    = 8'h01;
@@ -28,6 +28,7 @@ module dms_cfg_regs (
   localparam [7:0] ADDR_DROPS     = 8'h06;
   localparam [7:0] ADDR_LINES     = 8'h07;
   localparam [7:0] ADDR_ERRORS    = 8'h08;
+  localparam [7:0] ADDR_SIGNATURE = 8'h09;
 
   localparam [13:0] DEFAULT_HEIGHT = 14'd16;
 
@@ -74,6 +75,7 @@ module dms_cfg_regs (
       ADDR_DROPS:     read_value = status_copy[63:32];
       ADDR_LINES:     read_value = status_copy[95:64];
       ADDR_ERRORS:    read_value = status_copy[127:96];
+      ADDR_SIGNATURE: read_value = status_copy[175:144];
       default:        read_value = 32'd0;
     endcase
   end
diff --git a/rtl/dms_signature.v b/rtl/dms_signature.v
new file mode 100644
index 0000000..657cc51
--- /dev/null
+++ b/rtl/dms_signature.v
@@ -0,0 +1,48 @@
+// Signature of the RGB output stream
+//
+// We fold every beat that left the block into a 32-bit MISR with the CRC-32 polynomial, reading the
+// port registers' outputs one cycle after the beat. The middle word is folded at two adjacent
+// columns and the top byte at two columns two apart, so no two bit errors of one beat cancel. A beat
+// with sof starts from all ones, and the beat with eof copies the new value to the frame signature.
+module dms_signature (
+  input             clk,
+  input             rst,
+  input             in_valid,
+  input             in_sof,
+  input             in_eof,
+  input      [71:0] in_pix,
+  output reg [31:0] frame_signature
+);
+
+  localparam [31:0] POLYNOMIAL = 32'h04C1_1DB7;
+  localparam [31:0] SEED = 32'hFFFF_FFFF;
+
+  // Beat fold
+  wire [31:0] low = in_pix[31:0];
+  wire [31:0] mid = in_pix[63:32];
+  wire [31:0] high = {24'd0, in_pix[71:64]};
+  wire [31:0] fold = low ^ mid ^ {mid[30:0], mid[31]} ^ high ^ (high << 2);
+
+  // State update
+  reg  [31:0] misr;
+  wire [31:0] shifted = {misr[30:0], 1'b0} ^ (misr[31] ? POLYNOMIAL : 32'd0);
+  wire [31:0] misr_next = (in_sof ? SEED : shifted) ^ fold;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      misr <= 32'd0;
+    end else if (in_valid) begin
+      misr <= misr_next;
+    end
+  end
+
+  // Frame signature
+  always @(posedge clk) begin
+    if (rst) begin
+      frame_signature <= 32'd0;
+    end else if (in_valid && in_eof) begin
+      frame_signature <= misr_next;
+    end
+  end
+
+endmodule
diff --git a/rtl/giraffine_dms.v b/rtl/giraffine_dms.v
index dbcbe96..726baf1 100644
--- a/rtl/giraffine_dms.v
+++ b/rtl/giraffine_dms.v
@@ -81,8 +81,8 @@ module giraffine_dms #(
   // Configuration and status
   wire [13:0]  committed_height;
   wire [13:0]  pending_height;
-  wire [143:0] status_pix;
-  wire [143:0] status_copy;
+  wire [175:0] status_pix;
+  wire [175:0] status_copy;
 
   dms_cfg_regs u_cfg_regs (
     .clk              (clk_cfg),
@@ -109,6 +109,11 @@ module giraffine_dms #(
   );
 
   // Frame control
+  wire [143:0] frame_status;
+  wire [31:0]  frame_signature;
+
+  assign status_pix = {frame_signature, frame_status};
+
   wire        raw_valid;
   wire        raw_sol;
   wire [23:0] raw_pair;
@@ -136,7 +141,7 @@ module giraffine_dms #(
     .s2_flags       (s2_flags),
     .s3_sel         (s3_sel),
     .s3_flags       (s3_flags),
-    .status         (status_pix)
+    .status         (frame_status)
   );
 
   // Stage 1: raw rows and green
@@ -373,4 +378,15 @@ module giraffine_dms #(
     .rgb_pix   (rgb_pix)
   );
 
+  // Output signature
+  dms_signature u_signature (
+    .clk             (clk_pix),
+    .rst             (rst_pix),
+    .in_valid        (rgb_valid),
+    .in_sof          (rgb_sof),
+    .in_eof          (rgb_eof),
+    .in_pix          (rgb_pix),
+    .frame_signature (frame_signature)
+  );
+
 endmodule
