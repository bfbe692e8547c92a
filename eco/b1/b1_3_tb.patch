Release 4.1 testbench: ID revision 3, and HWCONFIG at 0x0A with its neighbours, a write, a read held through rst_cfg_n and reads in and between frames
--- a/tb/giraffine_dms_tb.sv
+++ b/tb/giraffine_dms_tb.sv
@@ -26,7 +26,9 @@
   localparam logic [7:0] REG_LINES = 8'h07;
   localparam logic [7:0] REG_ERRORS = 8'h08;
   localparam logic [7:0] REG_SIGNATURE = 8'h09;
-  localparam logic [31:0] ID_VALUE = 32'h0D15_0002;
+  localparam logic [7:0] REG_HWCONFIG = 8'h0A;
+  localparam logic [31:0] ID_VALUE = 32'h0D15_0003;
+  localparam logic [31:0] HWCONFIG_VALUE = 32'h0400_0012;
   localparam logic [31:0] BUSY = 32'h0001_0000;
 
   // Output signature
@@ -49,6 +51,7 @@
 
   // Bench limits
   localparam int CFG_TIMEOUT = 200;
+  localparam int HELD_ACK_EDGES = 5;
   localparam int END_TIMEOUT = 6000;
   localparam int MAX_ERRORS = 10;
 
@@ -151,6 +154,12 @@
     $finish;
   endtask
 
+  // A named check fails at once with $error, and is counted in the bench's verdict too
+  function automatic void check_failed(string check, string text);
+    report_error({check, ": ", text});
+    $error("%s: %s", check, text);
+  endfunction
+
   // Random numbers: xorshift64, one stream for each clock's noise and one for the tests
   logic [63:0] pix_noise = 64'h0;
   logic [63:0] cfg_noise = 64'h0;
@@ -601,9 +610,13 @@
 
   int signature_reads = 0;
 
-  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata, input logic [31:0] ignored = 32'h0);
+  task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata, input logic [31:0] ignored = 32'h0,
+                          input string where = "");
     cfg_access(1'b0, addr, ignored, rdata);
     signature_reads += (addr == REG_SIGNATURE) ? 1 : 0;
+    if (addr == REG_HWCONFIG && rdata !== HWCONFIG_VALUE) begin
+      check_failed("hwconfig_read", $sformatf("HWCONFIG reads %h, expected %h%s", rdata, HWCONFIG_VALUE, where));
+    end
     @(posedge clk_pix);
   endtask
 
@@ -615,6 +628,83 @@
     end
   endtask
 
+  task automatic hwconfig_check(string where);
+    logic [31:0] rdata;
+    reg_read(REG_HWCONFIG, rdata, 32'h0, where);
+  endtask
+
+  // Each address one bit away from HWCONFIG reads its own register, so a compare that leaves out a
+  // bit of cfg_addr shows.
+  task automatic hwconfig_neighbours(logic [31:0] errors_expected);
+    logic [7:0]  address;
+    logic [31:0] expected;
+    logic [31:0] rdata;
+    for (int index = 0; index < 8; index++) begin
+      address = REG_HWCONFIG ^ (8'h01 << index);
+      expected = (address == REG_ERRORS) ? errors_expected : 32'h0;
+      reg_read(address, rdata);
+      if (rdata !== expected) begin
+        check_failed("hwconfig_neighbour", $sformatf("address %h, one bit away from HWCONFIG, reads %h, expected %h",
+                                                     address, rdata, expected));
+      end
+    end
+  endtask
+
+  // The staged and committed heights must differ here, so that a write taken as HEIGHT or COMMIT shows
+  task automatic hwconfig_write(logic [31:0] staged, logic [31:0] committed);
+    logic [31:0] rdata;
+    cfg_access(1'b1, REG_HWCONFIG, 32'hFFFF_FFFF, rdata);
+    if (rdata !== 32'h0) begin
+      check_failed("hwconfig_write", $sformatf("cfg_rdata is %h at the acknowledge of a write to HWCONFIG, not 0", rdata));
+    end
+    @(posedge clk_pix);
+    reg_check(REG_HEIGHT, staged, " after a write to HWCONFIG");
+    reg_check(REG_COMMITTED, committed, " after a write to HWCONFIG");
+    hwconfig_check(" after a write to it");
+  endtask
+
+  // A read of HWCONFIG raised with rst_cfg_n and held through the reset is performed as soon as the
+  // internal reset ends, two edges after rst_cfg_n rises. The read data monitor holds cfg_rdata at 0
+  // until then.
+  task automatic hwconfig_held_read();
+    logic [31:0] rdata;
+    int          edges;
+    @(negedge clk_cfg);
+    cfg_req = 1'b1;
+    cfg_write = 1'b0;
+    cfg_addr = REG_HWCONFIG;
+    cfg_wdata = 32'hFFFF_FFFF;
+    rst_cfg_n = 1'b0;
+    repeat (cfg_reset_min + 2) @(negedge clk_cfg);
+    rst_cfg_n = 1'b1;
+
+    edges = 0;
+    do begin
+      @(posedge clk_cfg);
+      edges++;
+    end while (cfg_ack !== 1'b1 && edges < HELD_ACK_EDGES);
+    rdata = cfg_rdata;
+    if (cfg_ack !== 1'b1) begin
+      check_failed("hwconfig_held_read", $sformatf("no cfg_ack within %0d clk_cfg edges after rst_cfg_n rose", edges));
+    end else if (rdata !== HWCONFIG_VALUE) begin
+      check_failed("hwconfig_held_read", $sformatf("HWCONFIG reads %h, expected %h, on a read held through rst_cfg_n",
+                                                   rdata, HWCONFIG_VALUE));
+    end
+
+    @(negedge clk_cfg);
+    cfg_req = 1'b0;
+    edges = 0;
+    while (cfg_ack !== 1'b0 && edges < CFG_TIMEOUT) begin
+      @(posedge clk_cfg);
+      edges++;
+    end
+    if (cfg_ack !== 1'b0) begin
+      report_error("cfg_ack stays high after the held request fell");
+    end
+    @(posedge clk_pix);
+    hwconfig_check(" after a read held through rst_cfg_n");
+  endtask
+
   // Waits, beats and resets. Every step of a test starts and ends on a rising clk_pix edge.
   task automatic idle(longint cycles);
     lane0_valid = 1'b0;
@@ -704,6 +794,7 @@
       end
     join
     wait_cfg(64);
+    hwconfig_check(" after both resets at the start");
   endtask
 
   // Own frames: flat colour planes, which the three stages give back unchanged
@@ -968,6 +1059,11 @@
     reg_write(REG_HEIGHT, 32'hFFFF_C005);
     reg_check(REG_HEIGHT, 32'h0000_0005);
     reg_check(REG_COMMITTED, HEIGHT_RESET);
+
+    // HWCONFIG
+    hwconfig_neighbours(0);
+    hwconfig_write(32'h0000_0005, HEIGHT_RESET);
+
     reg_write(8'h80, 32'hFFFF_FFFF);
     reg_check(8'h80, 0);
     reg_check(8'hFF, 0);
@@ -991,10 +1087,24 @@
     wait_cfg(64);
 
     // A frame, then rst_pix_n inside the next one while its beats keep coming
-    send_frame(4, random_colour(), 1'b1);
+    frame_sent = 1'b0;
+    fork
+      begin
+        send_frame(4, random_colour(), 1'b1);
+        frame_sent = 1'b1;
+      end
+      begin
+        wait_pix(pick(ROW_BEATS, 3 * ROW_BEATS));
+        hwconfig_check(" during a frame");
+        if (frame_sent) begin
+          report_error("bench: the read of HWCONFIG did not happen inside the frame");
+        end
+      end
+    join
     wait_flush();
     reg_check(REG_STATUS, 4);
     reg_check(REG_FRAMES, 1);
+    hwconfig_check(" between frames");
     check_signature(" after the first frame");
     sent_edges.delete();
     fork
@@ -1107,6 +1217,8 @@
     join
     reg_check(REG_HEIGHT, 9, " after a write held across the end of rst_cfg_n");
     reg_check(REG_COMMITTED, HEIGHT_RESET);
+    hwconfig_held_read();
+    reg_check(REG_HEIGHT, HEIGHT_RESET, " after a read held through rst_cfg_n");
     @(posedge clk_pix);
 
     // Both resets together at their minimum lengths
