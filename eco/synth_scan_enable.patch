--- a/flow/synth.tcl
+++ b/flow/synth.tcl
@@ -49,19 +49,19 @@
 techmap -map $::env(LATCH_MAP_FILE)
 
 # clock gates
-# The gate's test enable must follow test_mode, so that test_mode forces every
-# gate open. clockgate can only tie it, so we tie it low and then move every
-# gate's SE pin onto the test_mode port.
+# The gate's test enable follows scan_en, so that every gate is open in shift
+# and follows its own enable in capture. clockgate can only tie it, so we tie
+# it low and then move every gate's SE pin onto the scan_en port.
 set gate_cell [lindex $::env(CLOCK_GATE_CELL) 0]
 clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE
 yosys cd $::env(DESIGN_NAME)
 set gates [tee -q -s result.string select -list t:$gate_cell]
 foreach gate $gates {
     set name [string range $gate [expr {[string first / $gate] + 1}] end]
-    yosys connect -port $name SE test_mode
+    yosys connect -port $name SE scan_en
 }
 yosys cd ..
-puts "Clock gates: [llength $gates], test enables on test_mode"
+puts "Clock gates: [llength $gates], test enables on scan_en"
 
 # flip-flops and logic
 dfflibmap {*}$lib_args {*}$lib_dont_use_args
