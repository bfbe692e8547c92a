diff --git a/tb/dms_cfg_cdc_hold_check.sv b/tb/dms_cfg_cdc_hold_check.sv
index dae3d52..d749087 100644
--- a/tb/dms_cfg_cdc_hold_check.sv
+++ b/tb/dms_cfg_cdc_hold_check.sv
@@ -5,7 +5,7 @@ module dms_cfg_cdc_hold_check (
   input         c_req,
   input [13:0]  c_hold,
   input         s_req,
-  input [143:0] s_hold
+  input [175:0] s_hold
 );
 
   // An edge reads the values that the edge before it left
@@ -14,7 +14,7 @@ module dms_cfg_cdc_hold_check (
   logic [13:0]  c_hold_before;
   bit           s_started = 1'b0;
   logic         s_req_before;
-  logic [143:0] s_hold_before;
+  logic [175:0] s_hold_before;
 
   // Each holding register may load only on the edge that raises its request, so it never changes
   // while the other side may be copying it
diff --git a/tb/giraffine_dms_tb.sv b/tb/giraffine_dms_tb.sv
index a7a4676..25db8cb 100644
--- a/tb/giraffine_dms_tb.sv
+++ b/tb/giraffine_dms_tb.sv
@@ -25,9 +25,14 @@ module giraffine_dms_tb;
   localparam logic [7:0] REG_DROPS = 8'h06;
   localparam logic [7:0] REG_LINES = 8'h07;
   localparam logic [7:0] REG_ERRORS = 8'h08;
-  localparam logic [31:0] ID_VALUE = 32'h0D15_0001;
+  localparam logic [7:0] REG_SIGNATURE = 8'h09;
+  localparam logic [31:0] ID_VALUE = 32'h0D15_0002;
   localparam logic [31:0] BUSY = 32'h0001_0000;
 
+  // Output signature
+  localparam logic [31:0] SIGNATURE_SEED = 32'hFFFF_FFFF;
+  localparam logic [31:0] SIGNATURE_POLY = 32'h04C1_1DB7;
+
   // Case files
   localparam int STIM_WORDS = 1 << 18;
   localparam int EXPECT_WORDS = 1 << 18;
@@ -40,6 +45,7 @@ module giraffine_dms_tb;
   localparam int OP_READ = 7;
   localparam int KIND_BEAT = 1;
   localparam int KIND_RESYNC = 2;
+  localparam int KIND_SIGNATURE = 3;
 
   // Bench limits
   localparam int CFG_TIMEOUT = 200;
@@ -393,6 +399,50 @@ module giraffine_dms_tb;
     expect_entry += missing;
   endfunction
 
+  // Signature of the beats that left, kept beside the DUT's own. In a case run every frame's value
+  // must also match the model's, which expect.hex gives after the frame's last beat.
+  logic [31:0] signature_state = '0;
+  logic [31:0] frame_signature = '0;
+  int          frames_signed = 0;
+  logic [31:0] model_signatures[$];
+  bit          model_signed = 1'b0;
+
+  function automatic logic [31:0] signature_fold(logic [71:0] pixels);
+    logic [31:0] middle;
+    logic [31:0] high;
+    middle = pixels[63:32];
+    high = {24'h0, pixels[71:64]};
+    return pixels[31:0] ^ middle ^ {middle[30:0], middle[31]} ^ high ^ (high << 2);
+  endfunction
+
+  function automatic logic [31:0] signature_step(logic [31:0] state, bit sof, logic [71:0] pixels);
+    logic [31:0] shifted;
+    shifted = sof ? SIGNATURE_SEED : ({state[30:0], 1'b0} ^ (state[31] ? SIGNATURE_POLY : 32'h0));
+    return shifted ^ signature_fold(pixels);
+  endfunction
+
+  function automatic void sign_rgb_beat();
+    logic [31:0] expected;
+    signature_state = signature_step(signature_state, rgb_sof === 1'b1, rgb_pix);
+    if (rgb_eof !== 1'b1) begin
+      return;
+    end
+    frame_signature = signature_state;
+    frames_signed++;
+    if (!model_signed) begin
+      return;
+    end
+    if (model_signatures.size() == 0) begin
+      report_error($sformatf("rgb_eof of frame %0d, for which the model gives no signature", frames_signed));
+      return;
+    end
+    expected = model_signatures.pop_front();
+    if (frame_signature !== expected) begin
+      report_error($sformatf("frame %0d leaves with signature %h, the model gives %h", frames_signed,
+                             frame_signature, expected));
+    end
+  endfunction
+
   always @(posedge clk_pix) begin : watch_rgb
     if (pix_checks) begin
       if ($isunknown({rgb_valid, rgb_sof, rgb_eol, rgb_eof})) begin
@@ -401,11 +451,16 @@ module giraffine_dms_tb;
         report_error("rgb_valid high while the pixel reset is asserted");
       end else if (rgb_valid === 1'b1) begin
         take_rgb_beat();
+        sign_rgb_beat();
       end
       if (rst_pix_n === 1'b0 && rst_pix_before === 1'b1) begin
         rgb_reset_started();
       end
     end
+    if (rst_pix_n === 1'b0) begin
+      signature_state = '0;
+      frame_signature = '0;
+    end
     rst_pix_before = rst_pix_n;
     pix_low_edges = (rst_pix_n === 1'b0) ? pix_low_edges + 1 : 0;
   end
@@ -461,6 +516,7 @@ module giraffine_dms_tb;
                             output logic [31:0] rdata, input bit at_once = 1'b0, input int linger = 0);
     int  edges;
     int  hold;
+    int  held;
     bit  quiet;
     if (!at_once) begin
       @(negedge clk_cfg);
@@ -493,11 +549,14 @@ module giraffine_dms_tb;
       report_error($sformatf("cfg_ack came %0d clk_cfg edges after the request", edges));
     end
 
-    // A master may take up to three more cycles to drop the request
+    // A master may take up to three more cycles to drop the request. A configuration reset in that
+    // time clears cfg_ack, which is no error.
     hold = (linger > 0) ? 0 : int'(cfg_noise[42:41]);
+    held = 0;
     repeat (hold) begin
       @(posedge clk_cfg);
-      if (cfg_ack !== 1'b1) begin
+      held++;
+      if (cfg_ack !== 1'b1 && cfg_high_edges >= edges + held + 3) begin
         report_error("cfg_ack fell while the request was still up");
       end
     end
@@ -540,8 +599,11 @@ module giraffine_dms_tb;
     @(posedge clk_pix);
   endtask
 
+  int signature_reads = 0;
+
   task automatic reg_read(logic [7:0] addr, output logic [31:0] rdata, input logic [31:0] ignored = 32'h0);
     cfg_access(1'b0, addr, ignored, rdata);
+    signature_reads += (addr == REG_SIGNATURE) ? 1 : 0;
     @(posedge clk_pix);
   endtask
 
@@ -711,6 +773,12 @@ module giraffine_dms_tb;
     wait_cfg(64);
   endtask
 
+  // The last rgb_eof must have crossed with the status before SIGNATURE is read
+  task automatic check_signature(string where = "");
+    wait_cfg(32);
+    reg_check(REG_SIGNATURE, frame_signature, where);
+  endtask
+
   // Wait for every expected beat, then make sure that nothing follows
   task automatic drain_output();
     longint last_progress;
@@ -730,6 +798,9 @@ module giraffine_dms_tb;
       end
     end
     idle(4 * DRAIN_CYCLES);
+    if (model_signatures.size() > 0) begin
+      report_error($sformatf("%0d frame signatures of the model never met an rgb_eof", model_signatures.size()));
+    end
   endtask
 
   // Case replay
@@ -761,9 +832,14 @@ module giraffine_dms_tb;
     end
     count = 0;
     while (count < EXPECT_WORDS && expected_beats[count][79:76] != 4'h0) begin
-      push_expect(expected_beats[count]);
+      if (expected_beats[count][79:76] == 4'(KIND_SIGNATURE)) begin
+        model_signatures.push_back(expected_beats[count][31:0]);
+      end else begin
+        push_expect(expected_beats[count]);
+      end
       count++;
     end
+    model_signed = 1'b1;
     if (stim_count == 0) begin
       report_error($sformatf("no stimulus in %s/stim.hex", folder));
     end
@@ -773,6 +849,24 @@ module giraffine_dms_tb;
     $display("case %s: %0d stimulus words, %0d expected entries", name, stim_count, count);
   endtask
 
+  // A READ with bit 56 set runs beside the stimulus, which goes on with its beats and idles. Every
+  // other op waits for it, so the control port has one master at a time.
+  bit          overlap_busy = 1'b0;
+  int          overlap_index = 0;
+  logic [63:0] overlap_word = '0;
+
+  always begin : overlapped_read
+    logic [31:0] rdata;
+    wait (overlap_busy);
+    repeat (64) @(posedge clk_cfg);
+    reg_read(overlap_word[47:40], rdata);
+    if (rdata !== overlap_word[31:0]) begin
+      report_error($sformatf("overlapped READ at stimulus word %0d: register %h reads %h, expected %h",
+                             overlap_index, overlap_word[47:40], rdata, overlap_word[31:0]));
+    end
+    overlap_busy = 1'b0;
+  end
+
   task automatic replay_case();
     logic [63:0] word;
     logic [31:0] rdata;
@@ -780,6 +874,11 @@ module giraffine_dms_tb;
     ended = 1'b0;
     for (int i = 0; i < stim_count && !ended; i++) begin
       word = stim[i];
+      if (!(int'(word[63:60]) inside {OP_BEAT, OP_IDLE})) begin
+        while (overlap_busy) begin
+          idle(1);
+        end
+      end
       case (int'(word[63:60]))
         OP_BEAT: begin
           idle(longint'(word[59:44]));
@@ -811,11 +910,17 @@ module giraffine_dms_tb;
           ended = 1'b1;
         end
         OP_READ: begin
-          wait_cfg(64);
-          reg_read(word[47:40], rdata);
-          if (rdata !== word[31:0]) begin
-            report_error($sformatf("READ at stimulus word %0d: register %h reads %h, expected %h",
-                                   i, word[47:40], rdata, word[31:0]));
+          if (word[56]) begin
+            overlap_index = i;
+            overlap_word = word;
+            overlap_busy = 1'b1;
+          end else begin
+            wait_cfg(64);
+            reg_read(word[47:40], rdata);
+            if (rdata !== word[31:0]) begin
+              report_error($sformatf("READ at stimulus word %0d: register %h reads %h, expected %h",
+                                     i, word[47:40], rdata, word[31:0]));
+            end
           end
         end
         default: report_error($sformatf("stimulus word %0d has the unknown op %h", i, word[63:60]));
@@ -859,6 +964,7 @@ module giraffine_dms_tb;
     reg_check(REG_DROPS, 0);
     reg_check(REG_LINES, 0);
     reg_check(REG_ERRORS, 0);
+    reg_check(REG_SIGNATURE, 0);
     reg_write(REG_HEIGHT, 32'hFFFF_C005);
     reg_check(REG_HEIGHT, 32'h0000_0005);
     reg_check(REG_COMMITTED, HEIGHT_RESET);
@@ -872,8 +978,10 @@ module giraffine_dms_tb;
     reg_check(REG_COMMITTED, HEIGHT_RESET, " after a read of COMMIT with bit 0 of the write data set");
     reg_write(REG_ID, 32'h0);
     reg_write(REG_COMMITTED, 32'h3);
+    reg_write(REG_SIGNATURE, 32'hFFFF_FFFF);
     reg_check(REG_ID, ID_VALUE);
     reg_check(REG_COMMITTED, HEIGHT_RESET);
+    reg_check(REG_SIGNATURE, 0, " after a write to it");
     cfg_access(1'b1, REG_HEIGHT, 32'h4, rdata, 1'b0, 3);
     reg_check(REG_HEIGHT, 32'h4, " after a request that stayed up with new data");
     reg_write(REG_COMMIT, 32'hFFFF_FFFE);
@@ -887,6 +995,7 @@ module giraffine_dms_tb;
     wait_flush();
     reg_check(REG_STATUS, 4);
     reg_check(REG_FRAMES, 1);
+    check_signature(" after the first frame");
     sent_edges.delete();
     fork
       send_frame(4, random_colour(), 1'b0);
@@ -899,9 +1008,11 @@ module giraffine_dms_tb;
     reg_check(REG_FRAMES, 0, " after rst_pix_n in a frame");
     reg_check(REG_DROPS, beats_since(release_edge + PIX_GATED_CYCLES), " after rst_pix_n in a frame, whose beats went on");
     reg_check(REG_STATUS, HEIGHT_RESET, " after rst_pix_n in a frame");
+    reg_check(REG_SIGNATURE, 0, " after rst_pix_n in a frame");
     send_frame(4, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, 4, " on the frame after rst_pix_n");
+    check_signature(" on the frame after rst_pix_n");
 
     // rst_pix_n inside a frame whose beats stop, so that only the reset opens the clock gates
     send_frame(4, random_colour(), 1'b0, pick(ROW_BEATS, 3 * ROW_BEATS));
@@ -913,6 +1024,7 @@ module giraffine_dms_tb;
     send_frame(4, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, 4, " on the frame after rst_pix_n in a frame whose beats stopped");
+    check_signature(" on the frame after rst_pix_n in a frame whose beats stopped");
 
     // rst_cfg_n inside a frame: the frame goes on, the next one takes the reset height
     commit_height(5);
@@ -928,10 +1040,28 @@ module giraffine_dms_tb;
     reg_check(REG_COMMITTED, HEIGHT_RESET, " after rst_cfg_n");
     reg_check(REG_STATUS, 5, " after rst_cfg_n in a frame");
     reg_check(REG_FRAMES, 2, " after rst_cfg_n in a frame");
+    check_signature(" after rst_cfg_n in a frame");
     send_frame(HEIGHT_RESET, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, HEIGHT_RESET, " on the frame after rst_cfg_n");
     reg_check(REG_FRAMES, 3);
+    check_signature(" on the frame after rst_cfg_n");
+
+    // rst_cfg_n near rgb_eof, while the new signature crosses. The copy reads 0 until a transfer after
+    // the reset refills it. The status synchronizer leaves reset with the port, so no transfer can end
+    // before a read made at once.
+    commit_height(3);
+    for (int step = 0; step < 4; step++) begin
+      send_frame(3, random_colour(), 1'b1);
+      idle(flush_cycles + pick(20 * step + 20, 20 * step + 40));
+      cfg_reset(cfg_reset_min);
+      cfg_access(1'b0, REG_SIGNATURE, 32'h0, rdata, 1'b1);
+      if (rdata !== 32'h0) begin
+        report_error($sformatf("SIGNATURE reads %h at once after rst_cfg_n near rgb_eof, not 0", rdata));
+      end
+      check_signature(" after rst_cfg_n near rgb_eof");
+      commit_height(3);
+    end
 
     // rst_pix_n in the flush, while rows still leave
     commit_height(3);
@@ -941,11 +1071,13 @@ module giraffine_dms_tb;
     pix_reset(pix_reset_min);
     resync_lenient = 1'b0;
     wait_cfg(64);
+    reg_check(REG_SIGNATURE, 0, " after rst_pix_n in a flush");
     send_frame(3, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, 3, " on the frame after rst_pix_n in a flush");
     reg_check(REG_FRAMES, 1);
     reg_check(REG_DROPS, 0);
+    check_signature(" on the frame after rst_pix_n in a flush");
 
     // A sof in each of the first two cycles after rst_pix_n; the frame runs on the reset height
     pix_reset(pix_reset_min);
@@ -955,9 +1087,11 @@ module giraffine_dms_tb;
     reg_check(REG_STATUS, HEIGHT_RESET, " on a frame that starts right after rst_pix_n");
     reg_check(REG_FRAMES, (PIX_GATED_CYCLES > 0) ? 32'h1 : 32'h0001_0002, " after a sof in each of the first two cycles after rst_pix_n");
     reg_check(REG_DROPS, 0, " after a sof in each of the first two cycles after rst_pix_n");
+    check_signature(" on the only frame after rst_pix_n");
     send_frame(3, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, 3);
+    check_signature();
 
     // A request in the first cycle after rst_cfg_n, and one held across its end
     cfg_reset(cfg_reset_min);
@@ -983,10 +1117,12 @@ module giraffine_dms_tb;
     reg_check(REG_COMMITTED, HEIGHT_RESET, " after both resets");
     reg_check(REG_STATUS, HEIGHT_RESET, " after both resets");
     reg_check(REG_FRAMES, 0, " after both resets");
+    reg_check(REG_SIGNATURE, 0, " after both resets");
     commit_height(3);
     send_frame(3, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, 3);
+    check_signature(" on the frame after both resets");
 
     // A commit while rst_pix_n is low reaches the first frame 60 clk_cfg cycles after the reset
     height = pick(4, 7);
@@ -1006,6 +1142,7 @@ module giraffine_dms_tb;
     send_frame(height, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, height, " on the first frame after a commit inside rst_pix_n");
+    check_signature(" on the first frame after a commit inside rst_pix_n");
 
     // A burst of commits at random spacing while a frame streams in, so that they land in different
     // phases of the crossing's handshake. The frame keeps its height and the next one takes the last.
@@ -1025,6 +1162,7 @@ module giraffine_dms_tb;
           repeat (pick(0, 7)) @(posedge clk_cfg);
         end
         reg_check(REG_STATUS, BUSY | 6, " in a frame after a burst of commits");
+        reg_check(REG_SIGNATURE, frame_signature, " in a frame after a burst of commits");
         if (frame_sent) begin
           report_error("bench: the burst of commits did not end inside the frame");
         end
@@ -1032,11 +1170,13 @@ module giraffine_dms_tb;
     join
     wait_flush();
     reg_check(REG_COMMITTED, height, " after a burst of commits in a frame");
+    check_signature(" on the frame with a burst of commits");
     send_frame(height, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, height, " on the frame after a burst of commits in the one before");
     reg_check(REG_LINES, 0);
     reg_check(REG_ERRORS, 0);
+    check_signature(" on the frame after a burst of commits in the one before");
     drain_output();
   endtask
 
@@ -1080,6 +1220,7 @@ module giraffine_dms_tb;
     int          new_height;
     int          frames;
     int          restarts;
+    bit          running;
     int          seen;
     logic [31:0] rdata;
     string       where;
@@ -1087,8 +1228,16 @@ module giraffine_dms_tb;
     measure_lanes();
     pix_reset(pix_reset_min);
     wait_cfg(64);
-    frames = 0;
+
+    // A whole frame, whose signature the restarts below must keep and a pixel reset must clear
+    commit_height(3);
+    send_frame(3, random_colour(), 1'b1);
+    wait_flush();
+    check_signature(" before the sweep");
+
+    frames = 1;
     restarts = 0;
+    running = 1'b0;
     new_height = HEIGHT_B;
     if (!reset_cfg) begin
       commit_height(new_height);
@@ -1105,10 +1254,12 @@ module giraffine_dms_tb;
       if (reset_pix) begin
         frames = 0;
         restarts = 0;
+        running = 1'b0;
       end
       for (int taken = (reset_pix && !reset_cfg) ? PIX_GATED_CYCLES : 0; taken < 2; taken++) begin
-        restarts += (frames > 0) ? 1 : 0;
+        restarts += running ? 1 : 0;
         frames++;
+        running = 1'b1;
       end
       wait_cfg(64);
       reg_read(REG_STATUS, rdata);
@@ -1129,6 +1280,7 @@ module giraffine_dms_tb;
       wait_cfg(64);
       reg_check(REG_STATUS, BUSY | (reset_cfg ? HEIGHT_RESET : new_height), where);
       reg_check(REG_FRAMES, {16'(restarts), 16'(frames)}, where);
+      reg_check(REG_SIGNATURE, frame_signature, where);
       if (reset_cfg) begin
         reg_check(REG_HEIGHT, HEIGHT_RESET, where);
         reg_check(REG_COMMITTED, HEIGHT_RESET, where);
@@ -1175,6 +1327,7 @@ module giraffine_dms_tb;
     send_frame(3, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, 3);
+    check_signature(" on the frame after the sweep");
     drain_output();
   endtask
 
@@ -1190,9 +1343,11 @@ module giraffine_dms_tb;
     reg_check(REG_COMMITTED, HEIGHT_RESET);
     reg_check(REG_STATUS, HEIGHT_RESET);
     reg_check(REG_FRAMES, 0);
+    reg_check(REG_SIGNATURE, 0);
     commit_height(3);
     send_frame(3, random_colour(), 1'b1);
     wait_flush();
+    check_signature(" on the first frame from a random start");
     send_frame(3, random_colour(), 1'b1);
     wait_flush();
     reg_check(REG_STATUS, 3);
@@ -1200,9 +1355,20 @@ module giraffine_dms_tb;
     reg_check(REG_DROPS, 0);
     reg_check(REG_LINES, 0);
     reg_check(REG_ERRORS, 0);
+    check_signature();
     drain_output();
   endtask
 
+  // The bench's own signature against the two beats worked in the interface specification. This
+  // check stays out of main because one more branch there makes Verilator's coverage build split
+  // main's forks into C++ functions that do not compile.
+  initial begin : check_signature_example
+    if (signature_step(signature_step(32'h5A5A_5A5A, 1'b1, 72'hAB_CDEF_0121_2345_6789), 1'b0,
+                       72'hFF_F000_0018_0080_0800) !== 32'h0156_24BB) begin
+      report_error("the bench's signature of the two example beats is not 015624bb");
+    end
+  end
+
   // Main
   longint watchdog_cycles = 0;
   bit     replay = 1'b0;
@@ -1284,6 +1450,7 @@ module giraffine_dms_tb;
       report_error($sformatf("unknown test %s", test_name));
     end
     $display("%0d RGB beats checked, %0d skipped after a cut, %0d clk_pix cycles", expect_taken, rgb_skipped, pix_cycle);
+    $display("%0d frames reached rgb_eof, %0d reads of SIGNATURE", frames_signed, signature_reads);
     finish_run();
   end
 
