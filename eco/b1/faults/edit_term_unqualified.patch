Deliberate test bug: the HWCONFIG term of the edit without its read enable, so that a write to 0x0A
puts bits 1, 4 and 26 on cfg_rdata at its acknowledge

--- a/eco/b1/1_edit.tcl
+++ b/eco/b1/1_edit.tcl
@@ -20,7 +20,7 @@
   addr_high     nor2  {A {net _013603_} B {net _013611_}}
   addr_low      nor2  {A {net cfg_addr[0]} B {net _013613_}}
   addr_off      nand2 {A {gate addr_high} B {gate addr_low}}
-  hwconfig      nor2  {A {gate addr_off} B {net _013628_}}
+  hwconfig      nor2  {A {gate addr_off} B low}
   hwconfig_off  inv   {A {gate hwconfig}}
   data_26       nand2 {A {data_low 26} B {gate hwconfig_off}}
   data_1_off    nor2  {A {data 1} B {gate hwconfig}}
