--- a/tb/dbf_top_tb.sv
+++ b/tb/dbf_top_tb.sv
@@ -1458,6 +1458,124 @@
     cycles(300);
   endtask
 
+  // rst_n over one or two cfg_clk edges with a write held across it, in
+  // test_mode from power-up, released at points swept over a cfg_clk period
+  realtime last_clk_rise = 0;
+
+  always @(posedge clk) begin
+    last_clk_rise = $realtime;
+  end
+
+  task automatic recover_port();
+    port_drop();
+    @(negedge cfg_clk);
+    rst_n = 0;
+    cfg_rst_n = 0;
+    cfg_cycles(3);
+    rst_n = 1;
+    cfg_rst_n = 1;
+    cfg_cycles(3);
+  endtask
+
+  task automatic run_test_mode_rst();
+    bit [31:0] data;
+    bit [11:0] addr;
+    bit [31:0] value;
+    real fall_ns [3];
+    int release_ps [$];
+    realtime clk_period;
+    realtime cfg_period;
+    realtime edge_time;
+    realtime launch;
+    realtime release_time;
+    realtime gap;
+    int waited;
+    int slowest;
+    int missed;
+    string missed_points;
+    fall_ns = '{0.35, 2.6, 6.1};
+
+    power_on();
+    sample_mode = SAMPLES_RANDOM;
+    up_mode = UP_RANDOM;
+    valid_mode = VALID_HIGH;
+    @(posedge clk);
+    edge_time = $realtime;
+    @(posedge clk);
+    clk_period = $realtime - edge_time;
+    @(posedge cfg_clk);
+    edge_time = $realtime;
+    @(posedge cfg_clk);
+    cfg_period = $realtime - edge_time;
+
+    // Release points in ps before the cfg_clk edge: every 100 ps over the
+    // last 1.8 ns, then every 500 ps to a whole period. With cfg_clk locked to
+    // clk, each point is at least 33 ps from a clk edge.
+    for (int point = 75; point < 1800; point += 100) begin
+      release_ps.push_back(point);
+    end
+    for (int point = 2075; point < 10000; point += 500) begin
+      release_ps.push_back(point);
+    end
+
+    slowest = 0;
+    missed = 0;
+    missed_points = "";
+    foreach (release_ps[index]) begin
+      addr = STEER + 12'(index % 16);
+      value = 32'(4096 + 97 * index);
+
+      // the write launches at L and rst_n falls after it
+      port_idle();
+      port_raise(1, addr, value);
+      @(posedge cfg_clk);
+      launch = $realtime;
+      #(fall_ns[index % 3] * 1ns);
+      rst_n = 0;
+      release_time = launch + (2 + index % 2) * cfg_period - release_ps[index] * 1ps;
+      #(release_time - $realtime);
+      rst_n = 1;
+      gap = release_time - last_clk_rise;
+      if (gap < 30ps || clk_period - gap < 30ps) begin
+        tb_fail($sformatf("bench: rst_n released %0.0f ps after a clk edge", gap / 1ps));
+      end
+
+      // The cfg_clk side sees the reset end at the next edge, so the bound
+      // counts from there
+      @(posedge cfg_clk);
+      waited = -1;
+      while (cfg_ack !== 1'b1 && waited < 40) begin
+        @(negedge cfg_clk);
+        waited++;
+      end
+      if (cfg_ack !== 1'b1) begin
+        tb_fail($sformatf("rst_n released %0d ps before a cfg_clk edge: no cfg_ack for the held write to %03h",
+                          release_ps[index], addr));
+        missed++;
+        missed_points = $sformatf("%s %0d", missed_points, release_ps[index]);
+        recover_port();
+        continue;
+      end
+      slowest = waited > slowest ? waited : slowest;
+      if (waited > 12) begin
+        tb_fail($sformatf("rst_n released %0d ps before a cfg_clk edge: cfg_ack %0d cfg_clk cycles after the reset ended",
+                          release_ps[index], waited));
+      end
+      port_drop();
+
+      read_reg(addr, data);
+      if (data !== value) begin
+        tb_fail($sformatf("rst_n released %0d ps before a cfg_clk edge: register %03h reads %08h, written %08h",
+                          release_ps[index], addr, data, value));
+      end
+    end
+    $display("test_mode_rst: %0d releases from %0d to %0d ps before a cfg_clk edge, %0d without cfg_ack%s",
+             release_ps.size(), release_ps[0], release_ps[release_ps.size() - 1], missed,
+             missed == 0 ? "" : {" (ps:", missed_points, ")"});
+    $display("test_mode_rst: slowest cfg_ack %0d cfg_clk cycles after the reset ended, %0.1f us simulated",
+             slowest, $realtime / 1us);
+  endtask
+
   // Main
 
   initial begin
@@ -1480,7 +1598,10 @@
       "loop_limit": run_loop_limit();
       "limits": run_limits();
       "registers": run_registers();
-      "test_mode": run_test_mode();
+      "test_mode": begin
+        run_test_mode();
+        run_test_mode_rst();
+      end
       default: tb_fail($sformatf("unknown test %s", test));
     endcase
     port_idle();
