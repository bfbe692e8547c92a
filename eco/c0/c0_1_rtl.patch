Release 5.0's RTL: revision 4 from the tie pairs, and a clock gate for each SRAM macro with an enable register of its own

--- a/rtl/dms_cfg_regs.v
+++ b/rtl/dms_cfg_regs.v
@@ -19,7 +19,7 @@
   input      [175:0] status_copy
 );
 
-  localparam [31:0] ID_VALUE = 32'h0D15_0003;
+  localparam [31:0] ID_VALUE = 32'h0D15_0004;
 
   localparam [7:0] ADDR_ID        = 8'h00;
   localparam [7:0] ADDR_HEIGHT    = 8'h01;
--- a/rtl/dms_linebuf.v
+++ b/rtl/dms_linebuf.v
@@ -56,7 +56,8 @@
 
   // SRAM access
   // An even pair reads every row, an odd pair writes the oldest one.
-  reg [DEPTH-1:0] ram_ce;
+  wire [DEPTH-1:0] ram_ce_next = {DEPTH{in_valid}} & ({DEPTH{~odd_pair}} | pair_oldest);
+  reg  [DEPTH-1:0] ram_ce;
   reg             ram_we;
   reg             read_issued;
   reg             read_done;
@@ -68,7 +69,7 @@
       read_issued <= 1'b0;
       read_done <= 1'b0;
     end else begin
-      ram_ce <= {DEPTH{in_valid}} & ({DEPTH{~odd_pair}} | pair_oldest);
+      ram_ce <= ram_ce_next;
       ram_we <= in_valid & odd_pair;
       read_issued <= in_valid & ~odd_pair;
       read_done <= read_issued;
@@ -130,7 +131,9 @@
         if (MACRO_BITS == 128) begin : g_128
           dms_sram_256x128 u_sram (
             .clk     (clk),
+            .rst     (rst),
             .scan_en (scan_en),
+            .ce_next (ram_ce_next[row]),
             .ce      (ram_ce[row]),
             .we      (ram_we),
             .addr    (ram_addr),
@@ -140,7 +143,9 @@
         end else begin : g_64
           dms_sram_256x64 u_sram (
             .clk     (clk),
+            .rst     (rst),
             .scan_en (scan_en),
+            .ce_next (ram_ce_next[row]),
             .ce      (ram_ce[row]),
             .we      (ram_we),
             .addr    (ram_addr),
--- a/rtl/dms_revision.v
+++ b/rtl/dms_revision.v
@@ -6,15 +6,15 @@
   // The other tie of each pair
   wire [7:0] unused;
 
-  // Revision 3
-  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (unused[0]));
-  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (revision[0]));
+  // Revision 4
+  TIELOx1_ASAP7_75t_R u_bit0_low  (.L (revision[0]));
+  TIEHIx1_ASAP7_75t_R u_bit0_high (.H (unused[0]));
 
-  TIELOx1_ASAP7_75t_R u_bit1_low  (.L (unused[1]));
-  TIEHIx1_ASAP7_75t_R u_bit1_high (.H (revision[1]));
+  TIELOx1_ASAP7_75t_R u_bit1_low  (.L (revision[1]));
+  TIEHIx1_ASAP7_75t_R u_bit1_high (.H (unused[1]));
 
-  TIELOx1_ASAP7_75t_R u_bit2_low  (.L (revision[2]));
-  TIEHIx1_ASAP7_75t_R u_bit2_high (.H (unused[2]));
+  TIELOx1_ASAP7_75t_R u_bit2_low  (.L (unused[2]));
+  TIEHIx1_ASAP7_75t_R u_bit2_high (.H (revision[2]));
 
   TIELOx1_ASAP7_75t_R u_bit3_low  (.L (revision[3]));
   TIEHIx1_ASAP7_75t_R u_bit3_high (.H (unused[3]));
--- a/rtl/dms_sram_256x128.v
+++ b/rtl/dms_sram_256x128.v
@@ -1,7 +1,9 @@
-// 256 x 128 single-port SRAM, the kit's fakeram_256x128 macro
+// 256 x 128 single-port SRAM, the kit's fakeram_256x128 macro, clocked only at its accesses
 module dms_sram_256x128 (
   input          clk,
+  input          rst,
   input          scan_en,
+  input          ce_next,
   input          ce,
   input          we,
   input  [7:0]   addr,
@@ -12,12 +14,22 @@
   // No access during scan shift
   wire macro_ce = ce & ~scan_en;
 
+  wire macro_clk;
+
+  dms_sram_gate u_clock_gate (
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce_next (ce_next),
+    .gclk    (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce)
   );
 
--- a/rtl/dms_sram_256x64.v
+++ b/rtl/dms_sram_256x64.v
@@ -1,7 +1,9 @@
-// 256 x 64 single-port SRAM, the kit's fakeram_256x64 macro
+// 256 x 64 single-port SRAM, the kit's fakeram_256x64 macro, clocked only at its accesses
 module dms_sram_256x64 (
   input         clk,
+  input         rst,
   input         scan_en,
+  input         ce_next,
   input         ce,
   input         we,
   input  [7:0]  addr,
@@ -12,12 +14,22 @@
   // No access during scan shift
   wire macro_ce = ce & ~scan_en;
 
+  wire macro_clk;
+
+  dms_sram_gate u_clock_gate (
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .ce_next (ce_next),
+    .gclk    (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (macro_ce)
   );
 
--- a/rtl/dms_sram_gate.v
+++ b/rtl/dms_sram_gate.v
@@ -0,0 +1,29 @@
+// Clock gate of one SRAM macro: the macro's clock pin sees an edge only where its chip enable is high.
+// The enable register loads the same value as the row's chip-enable register, and is a copy of its own
+// so that the layout can place it beside the gate, which is clocked well ahead of the registers.
+module dms_sram_gate (
+  input  clk,
+  input  rst,
+  input  scan_en,
+  input  ce_next,
+  output gclk
+);
+
+  reg enable;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      enable <= 1'b0;
+    end else begin
+      enable <= ce_next;
+    end
+  end
+
+  ICGx1_ASAP7_75t_R u_cell (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gclk)
+  );
+
+endmodule
--- a/design.json
+++ b/design.json
@@ -7,6 +7,7 @@
     "rtl/dms_revision.v",
     "rtl/dms_lane_pipe.v",
     "rtl/dms_recip.v",
+    "rtl/dms_sram_gate.v",
     "rtl/dms_sram_256x64.v",
     "rtl/dms_sram_256x128.v",
     "rtl/dms_stripe_port.v",
