diff -ruN a/rtl/cpr_pkg.sv b/rtl/cpr_pkg.sv
--- a/rtl/cpr_pkg.sv
+++ b/rtl/cpr_pkg.sv
@@ -41,7 +41,7 @@
   parameter int PILOT_LEVEL = 60;
 
   // ring
-  parameter logic [7:0] RING_ID = 8'hC7;
+  parameter logic [7:0] RING_ID = 8'hC8;
 
   // setting reset values
   parameter logic [THRESH_W-1:0] THRESH_RESET = 16'd6724;
diff -ruN a/rtl/cpr_ring_regs.sv b/rtl/cpr_ring_regs.sv
--- a/rtl/cpr_ring_regs.sv
+++ b/rtl/cpr_ring_regs.sv
@@ -79,6 +79,7 @@
   logic [7:0] weak_high;
   logic mapped;
   logic writable;
+  logic commit_refused;
 
   // pending settings
   always_ff @(posedge ring_clk) begin
@@ -143,6 +144,15 @@
   // commit request
   assign commit_write = access_write && access_address == COMMIT_ADDRESS;
 
+  // refused commit, kept until an accepted commit or the ring reset
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      commit_refused <= 1'b0;
+    end else if (commit_write) begin
+      commit_refused <= commit_busy;
+    end
+  end
+
   // status view from the core
   always_ff @(posedge ring_clk) begin
     if (ring_reset) begin
@@ -240,7 +250,7 @@
         writable = 1'b1;
       end
       COMMIT_ADDRESS: begin
-        read_data = {7'd0, commit_busy};
+        read_data = {6'd0, commit_refused, commit_busy};
         writable = 1'b1;
       end
       COMMITS_ADDRESS: read_data = view_commits;
