--- a/design.json
+++ b/design.json
@@ -59,7 +59,7 @@
       "sim/fakeram7_256x32.sv",
       "sim/fakeram_256x64.sv",
       "tb/dbf_ref.sv",
-      "tb/dbf_top_tb.sv"
+      "build/eco/src/tb/dbf_top_tb.sv"
     ],
     "inc": [],
     "data": [
