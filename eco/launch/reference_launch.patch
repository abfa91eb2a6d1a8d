--- a/tb/dbf_ref.sv
+++ b/tb/dbf_ref.sv
@@ -917,6 +917,8 @@
   bit sample_reset_seen = 0;
   bit port_reset_seen = 0;
   bit sample_reset_ever = 0;
+  bit sample_reset_last_edge = 0;
+  bit sample_reset_this_edge = 0;
   bit cfg_armed = 0;
   int state = 0;
   bit req_before = 0;
@@ -997,6 +999,9 @@
       quiet_from = cfg_edges + 1;
     end
 
+    sample_reset_last_edge = sample_reset_this_edge;
+    sample_reset_this_edge = sample_reset_seen;
+
     ack_new = 0;
     if (port_reset_seen) begin
       state = IDLE;
@@ -1005,7 +1010,8 @@
         // The synchronized acknowledge is low whenever the port is idle: it
         // leaves drain only with it low, and a reset clears it.
         IDLE: begin
-          if (req && !sample_reset_seen) begin
+          // In test_mode no launch at the first edge after rst_n ends.
+          if (req && !sample_reset_seen && !(test_mode && sample_reset_last_edge)) begin
             state = BUSY;
             launches++;
             pin_reset_in_flight = 0;
