--- a/design.json
+++ b/design.json
@@ -15,9 +15,9 @@
     "rtl/tile_weight.sv",
     "rtl/tile_beam.sv",
     "rtl/dbf_tile.sv",
-    "rtl/reset_sync.sv",
+    "build/eco_launch/src/rtl/reset_sync.sv",
     "rtl/sync_bit.sv",
-    "rtl/cfg_port_host.sv",
+    "build/eco_launch/src/rtl/cfg_port_host.sv",
     "rtl/cfg_regs.sv",
     "rtl/track_loop.sv",
     "rtl/delay_ram.sv",
@@ -26,7 +26,7 @@
     "rtl/coef_engine.sv",
     "rtl/adder_tree.sv",
     "rtl/chain_stage.sv",
-    "rtl/dbf_top.sv"
+    "build/eco_launch/src/rtl/dbf_top.sv"
   ],
   "inc": [],
   "clocks": [
@@ -59,7 +59,7 @@
       "sim/fakeram7_256x32.sv",
       "sim/fakeram_256x64.sv",
-      "tb/dbf_ref.sv",
-      "build/eco/src/tb/dbf_top_tb.sv"
+      "build/eco_launch/src/tb/dbf_ref.sv",
+      "build/eco_launch/src/tb/dbf_top_tb.sv"
     ],
     "inc": [],
     "data": [

