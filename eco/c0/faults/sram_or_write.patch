Deliberate test bug: release 5.0's 256x64 model ORs a write into the old word, as the kit's model does

--- a/eco/c0/models/fakeram_256x64.v
+++ b/eco/c0/models/fakeram_256x64.v
@@ -56,7 +56,7 @@
 
       // A write replaces the word. The kit's model ORs it into the old word instead.
       if (we_in) begin
-        mem[addr_in] <= wd_in;
+        mem[addr_in] <= wd_in | mem[addr_in];
       end
     end else begin
       // Unknown control: the read is lost, and the whole array if a write may have happened
