--- a/tb/dbf_top_tb.sv
+++ b/tb/dbf_top_tb.sv
@@ -1357,9 +1357,9 @@
   endtask
 
   // test_mode high from power-up. The reset synchronizers pass rst_n and
-  // cfg_rst_n straight through, which the reference follows. Every clock gate
-  // is open, so registers with an enable load in every cycle and only the
-  // resets, dn_valid and the handshake keep their function.
+  // cfg_rst_n straight through, which the reference follows. With scan_en low
+  // every clock gate follows its own enable, so sums and register values are
+  // checked as in operation.
   task automatic zero_within_two(input string why);
     repeat (2) begin
       @(posedge clk);
@@ -1376,7 +1376,6 @@
     phases = '{0.97, 0.03, 0.5};
 
     power_on();
-    model.values_defined = 0;
     load_band(48, 28);
     load_word(0, 0, 70, 200, 20, -30, 0);
     load_word(1, 0, -20, 90, 190, 5, 0);
