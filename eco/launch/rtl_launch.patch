--- a/rtl/cfg_port_host.sv
+++ b/rtl/cfg_port_host.sv
@@ -9,6 +9,7 @@
   input  logic                  cfg_clk,
   input  logic                  cfg_rst_n,
   input  logic                  clk_rst_n,
+  input  logic                  clk_rst_released,
 
   input  logic                  cfg_req,
   input  logic                  cfg_write,
@@ -108,7 +109,10 @@
   assign req_level = state[0];
 
   // held request
-  assign launch = (state == IDLE) & cfg_req & !ack_sync & clk_rst_n;
+  // In test_mode clk_rst_n is rst_n itself, and the clk side leaves its reset
+  // a register later and must then see the request level low. A launch
+  // therefore waits for clk_rst_released, one cfg_clk edge past the release.
+  assign launch = (state == IDLE) & cfg_req & !ack_sync & clk_rst_n & clk_rst_released;
   assign request_load = launch | !cfg_rst_n;
 
   always_ff @(posedge cfg_clk) begin
--- a/rtl/dbf_top.sv
+++ b/rtl/dbf_top.sv
@@ -44,6 +44,7 @@
   logic sync_rst_n;
   logic logic_rst_n;
   logic host_clk_rst_n;
+  logic host_clk_rst_released;
   logic host_cfg_rst_n;
 
   // samples
@@ -109,21 +110,24 @@
     .clk(clk),
     .rst_in_n(rst_n),
     .test_mode(test_mode),
-    .rst_out_n(sync_rst_n)
+    .rst_out_n(sync_rst_n),
+    .released()
   );
 
   reset_sync u_host_clk_rst_sync (
     .clk(cfg_clk),
     .rst_in_n(rst_n),
     .test_mode(test_mode),
-    .rst_out_n(host_clk_rst_n)
+    .rst_out_n(host_clk_rst_n),
+    .released(host_clk_rst_released)
   );
 
   reset_sync u_host_rst_sync (
     .clk(cfg_clk),
     .rst_in_n(cfg_rst_n),
     .test_mode(test_mode),
-    .rst_out_n(host_cfg_rst_n)
+    .rst_out_n(host_cfg_rst_n),
+    .released()
   );
 
   always_ff @(posedge clk) begin
@@ -168,6 +172,7 @@
     .cfg_clk(cfg_clk),
     .cfg_rst_n(host_cfg_rst_n),
     .clk_rst_n(host_clk_rst_n),
+    .clk_rst_released(host_clk_rst_released),
     .cfg_req(cfg_req),
     .cfg_write(cfg_write),
     .cfg_addr(cfg_addr),
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic clk,
   input  logic rst_in_n,
   input  logic test_mode,
-  output logic rst_out_n
+  output logic rst_out_n,
+  output logic released
 );
 
   logic [1:0] capture;
@@ -25,4 +26,9 @@
 
   assign rst_out_n = test_mode ? rst_in_n : release_delay[1];
 
+  // In test_mode, high from the first clk edge after rst_in_n rises, and
+  // cleared with it; always high otherwise. Logic on this clock can so wait
+  // one edge past a release that rst_out_n passes straight through.
+  assign released = !test_mode | capture[0];
+
 endmodule
