Release 6.0's model and cases: ID revision 5

--- a/model/dms_model.py
+++ b/model/dms_model.py
@@ -17,7 +17,7 @@
 HEIGHT_MIN = 3
 HEIGHT_MASK = 0x3FFF
 COUNTER_MAX = 0xFFFF
-ID_VALUE = 0x0D150004
+ID_VALUE = 0x0D150005
 
 # Register addresses
 REG_ID = 0x00
@@ -910,8 +910,8 @@
 def _check_register_map(fail):
     for lanes, hwconfig in ((2, 0x04000012), (1, 0x04000011)):
         model = BlockModel(lanes, pixels=False)
-        if model.read(REG_ID) != 0x0D150004:
-            fail('ID does not give revision 4')
+        if model.read(REG_ID) != 0x0D150005:
+            fail('ID does not give revision 5')
         model.write(REG_HWCONFIG, 0xFFFFFFFF)
         if model.read(REG_HWCONFIG) != hwconfig:
             fail(f'HWCONFIG at {lanes} lanes reads {model.read(REG_HWCONFIG):08x}, expected {hwconfig:08x}')
--- a/tests/cases/cfg_reset/stim.hex
+++ b/tests/cases/cfg_reset/stim.hex
@@ -1,4 +1,4 @@
-700000000d150004
+700000000d150005
 300009001234abcd
 7000090000000000
 30000a001234abcd
--- a/tests/cases/heights/stim.hex
+++ b/tests/cases/heights/stim.hex
@@ -1,4 +1,4 @@
-700000000d150004
+700000000d150005
 7000010000000010
 7000030000000010
 3000010000000003
