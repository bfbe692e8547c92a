diff --git a/model/dms_model.py b/model/dms_model.py
index 3aaf1c8..cf518b0 100755
--- a/model/dms_model.py
+++ b/model/dms_model.py
@@ -17,7 +17,7 @@ HEIGHT_RESET = 16
 HEIGHT_MIN = 3
 HEIGHT_MASK = 0x3FFF
 COUNTER_MAX = 0xFFFF
-ID_VALUE = 0x0D150002
+ID_VALUE = 0x0D150003
 
 # Register addresses
 REG_ID = 0x00
@@ -30,8 +30,13 @@ REG_DROPS = 0x06
 REG_LINES = 0x07
 REG_ERRORS = 0x08
 REG_SIGNATURE = 0x09
+REG_HWCONFIG = 0x0A
 STATUS_REGISTERS = (REG_STATUS, REG_FRAMES, REG_DROPS, REG_LINES, REG_ERRORS, REG_SIGNATURE)
 
+# HWCONFIG fields: lanes in bits 1:0, signature present in bit 4, stripe width in bits 26:16
+HWCONFIG_SIGNATURE = 1 << 4
+HWCONFIG_WIDTH_SHIFT = 16
+
 COUNTERS = ('frames', 'restarts', 'idle_drops', 'flush_drops',
             'eol_early', 'eol_missing', 'height_errors', 'overruns')
 
@@ -552,6 +557,7 @@ class BlockModel:
             REG_LINES: counters['eol_early'] | (counters['eol_missing'] << 16),
             REG_ERRORS: counters['height_errors'] | (counters['overruns'] << 16),
             REG_SIGNATURE: self.signature[0],
+            REG_HWCONFIG: self.lanes | HWCONFIG_SIGNATURE | WIDTH << HWCONFIG_WIDTH_SHIFT,
         }
         return values.get(addr, 0)
 
@@ -851,8 +857,6 @@ def _check_signature_reads(fail):
 
     model = BlockModel(2, pixels=False)
     flush = model.flush_cycles
-    if model.read(REG_ID) != 0x0D150002:
-        fail('ID does not give revision 2')
     expect('after reset', model.read(REG_SIGNATURE), 0)
 
     # Read in the flush, then after it
@@ -903,10 +907,23 @@ def _check_signature_reads(fail):
         fail('the signature after a pixel reset is still that of a frame')
 
 
+def _check_register_map(fail):
+    for lanes, hwconfig in ((2, 0x04000012), (1, 0x04000011)):
+        model = BlockModel(lanes, pixels=False)
+        if model.read(REG_ID) != 0x0D150003:
+            fail('ID does not give revision 3')
+        model.write(REG_HWCONFIG, 0xFFFFFFFF)
+        if model.read(REG_HWCONFIG) != hwconfig:
+            fail(f'HWCONFIG at {lanes} lanes reads {model.read(REG_HWCONFIG):08x}, expected {hwconfig:08x}')
+        if model.read(REG_HWCONFIG + 1) != 0:
+            fail('the address after HWCONFIG does not read 0')
+
+
 def self_test():
     failures = []
     checks = (('recip', _check_recip), ('flat frames', _check_flat), ('framing', _check_framing),
-              ('signature', _check_signature), ('signature reads', _check_signature_reads))
+              ('signature', _check_signature), ('signature reads', _check_signature_reads),
+              ('register map', _check_register_map))
     for name, check in checks:
         before = len(failures)
         check(failures.append)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c620c82..b69180f 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -21,4 +21,4 @@ Each folder holds one run of the top-level testbench with two processing lanes:
    * - ``pix_reset``
      - A pixel reset in row 6 followed by the rest of that row, frames on the committed height, a pixel reset between frames, and exactly one frame after it with no beat after that frame. SIGNATURE reads 0 after each reset.
    * - ``cfg_reset``
-     - A configuration reset in row 3 of a frame, twelve more stepped across the status handshake, the reset height on the following frame, writes to the read-only SIGNATURE, and unmapped addresses.
+     - A configuration reset in row 3 of a frame, twelve more stepped across the status handshake, the reset height on the following frame, writes to the read-only SIGNATURE and HWCONFIG, and unmapped addresses.
diff --git a/tests/cases/cfg_reset/stim.hex b/tests/cases/cfg_reset/stim.hex
index 96c50e8..ea5ad34 100644
--- a/tests/cases/cfg_reset/stim.hex
+++ b/tests/cases/cfg_reset/stim.hex
@@ -1,8 +1,9 @@
-700000000d150002
+700000000d150003
 300009001234abcd
 7000090000000000
 30000a001234abcd
-70000a0000000000
+70000a0004000012
+70000b0000000000
 7000ff0000000000
 7000020000000000
 3000010000000006
@@ -4621,6 +4622,7 @@
 5000000000000004
 7000010000000010
 7000030000000010
+70000a0004000012
 7000040000010006
 700009004da90ab3
 10000000002bcf3c
diff --git a/tests/cases/heights/stim.hex b/tests/cases/heights/stim.hex
index 811c377..64b7236 100644
--- a/tests/cases/heights/stim.hex
+++ b/tests/cases/heights/stim.hex
@@ -1,4 +1,4 @@
-700000000d150002
+700000000d150003
 7000010000000010
 7000030000000010
 3000010000000003
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 0e0f7a8..3197ff6 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -14,7 +14,7 @@ from dms_model import (  # noqa: E402
     BlockModel, Op, WIDTH, ROW_BEATS, DRAIN_CYCLES, STATUS_REGISTERS,
     OP_BEAT, OP_IDLE, OP_WRITE, OP_READ, OP_PIXRST, OP_CFGRST, OP_END,
     REG_ID, REG_HEIGHT, REG_COMMIT, REG_COMMITTED, REG_STATUS, REG_FRAMES, REG_DROPS,
-    REG_LINES, REG_ERRORS, REG_SIGNATURE, RESYNC, encode_op, encode_entry, write_hex,
+    REG_LINES, REG_ERRORS, REG_SIGNATURE, REG_HWCONFIG, RESYNC, encode_op, encode_entry, write_hex,
 )
 
 # Clock periods, and the bench's wait after a control-port op
@@ -440,8 +440,9 @@ def cfg_reset(case):
     case.read(REG_ID)
     case.write(REG_SIGNATURE, 0x1234ABCD)
     case.read(REG_SIGNATURE)
-    case.write(0x0A, 0x1234ABCD)
-    case.read(0x0A)
+    case.write(REG_HWCONFIG, 0x1234ABCD)
+    case.read(REG_HWCONFIG)
+    case.read(0x0B)
     case.read(0xFF)
     case.read(REG_COMMIT)
     case.commit_height(6)
@@ -458,6 +459,7 @@ def cfg_reset(case):
     case.config_reset(case.config_reset_cycles)
     case.read(REG_HEIGHT)
     case.read(REG_COMMITTED)
+    case.read(REG_HWCONFIG)
     case.read(REG_STATUS)
     case.read(REG_SIGNATURE)
     case.send(beats[3 * ROW_BEATS:])
@@ -507,7 +509,8 @@ CASES = (
      'SIGNATURE reads 0 after each reset.'),
     ('cfg_reset', cfg_reset, 7,
      'A configuration reset in row 3 of a frame, twelve more stepped across the status handshake, '
-     'the reset height on the following frame, writes to the read-only SIGNATURE, and unmapped addresses.'),
+     'the reset height on the following frame, writes to the read-only SIGNATURE and HWCONFIG, and '
+     'unmapped addresses.'),
 )
 
 
