diff -ruN a/rtl/cpr_commit_cdc.sv b/rtl/cpr_commit_cdc.sv
--- a/rtl/cpr_commit_cdc.sv
+++ b/rtl/cpr_commit_cdc.sv
@@ -15,6 +15,7 @@
   input  logic [7:0] kp_acq,
   input  logic [7:0] ki_acq,
   input  logic [LOCK_W-1:0] lock,
+  input  logic [5:0] votes,
   input  logic clk,
   input  logic core_reset,
   output logic commit_pulse,
@@ -27,7 +28,8 @@
   output logic [15:0] cfg_var_lo,
   output logic [7:0] cfg_kp_acq,
   output logic [7:0] cfg_ki_acq,
-  output logic [LOCK_W-1:0] cfg_lock
+  output logic [LOCK_W-1:0] cfg_lock,
+  output logic [5:0] cfg_votes
 );
 
   logic commit_request;
@@ -46,6 +48,7 @@
   logic [7:0] hold_kp_acq;
   logic [7:0] hold_ki_acq;
   logic [LOCK_W-1:0] hold_lock;
+  logic [5:0] hold_votes;
   logic [TEST_PHASES-1:0][TRIG_W-1:0] received_cos;
   logic [TEST_PHASES-1:0][TRIG_W-1:0] received_sin;
 
@@ -76,6 +79,7 @@
       hold_kp_acq <= kp_acq;
       hold_ki_acq <= ki_acq;
       hold_lock <= lock;
+      hold_votes <= votes;
     end
   end
 
@@ -123,6 +127,7 @@
       cfg_kp_acq <= KP_ACQ_RESET;
       cfg_ki_acq <= KI_ACQ_RESET;
       cfg_lock <= LOCK_RESET;
+      cfg_votes <= 6'd0;
       for (int b = 0; b < TEST_PHASES; b++) begin
         received_cos[b] <= test_cos_reset(b);
         received_sin[b] <= test_sin_reset(b);
@@ -136,6 +141,7 @@
       cfg_kp_acq <= hold_kp_acq;
       cfg_ki_acq <= hold_ki_acq;
       cfg_lock <= hold_lock;
+      cfg_votes <= hold_votes;
       received_cos <= hold_test_cos;
       received_sin <= hold_test_sin;
     end
diff -ruN a/rtl/cpr_config.sv b/rtl/cpr_config.sv
--- a/rtl/cpr_config.sv
+++ b/rtl/cpr_config.sv
@@ -14,6 +14,7 @@
   input  logic [7:0] received_kp_acq,
   input  logic [7:0] received_ki_acq,
   input  logic [LOCK_W-1:0] received_lock,
+  input  logic [5:0] received_votes,
   input  logic accept,
   input  logic second_pilot,
   output logic [THRESH_W-1:0] pending_threshold,
@@ -26,6 +27,7 @@
   output logic [7:0] pending_kp_acq,
   output logic [7:0] pending_ki_acq,
   output logic [LOCK_W-1:0] pending_lock,
+  output logic [5:0] pending_votes,
   output logic loop_load,
   output logic [7:0] commits
 );
@@ -79,6 +81,7 @@
       pending_kp_acq <= KP_ACQ_RESET;
       pending_ki_acq <= KI_ACQ_RESET;
       pending_lock <= LOCK_RESET;
+      pending_votes <= 6'd0;
     end else if (take) begin
       pending_threshold <= received_threshold;
       pending_kp <= received_kp;
@@ -88,6 +91,7 @@
       pending_kp_acq <= received_kp_acq;
       pending_ki_acq <= received_ki_acq;
       pending_lock <= received_lock;
+      pending_votes <= received_votes;
     end
   end
 
diff -ruN a/rtl/cpr_loop_filter.sv b/rtl/cpr_loop_filter.sv
--- a/rtl/cpr_loop_filter.sv
+++ b/rtl/cpr_loop_filter.sv
@@ -18,7 +18,9 @@
   input  logic [7:0] pending_kp_acq,
   input  logic [7:0] pending_ki_acq,
   input  logic [LOCK_W-1:0] pending_lock,
+  input  logic [5:0] pending_votes,
   output logic [LOCK_W-1:0] lock,
+  output logic [5:0] votes,
   output logic step_valid,
   output logic [ACC_W-1:0] step
 );
@@ -75,6 +77,7 @@
       kp_acq <= KP_ACQ_RESET;
       ki_acq <= KI_ACQ_RESET;
       lock <= LOCK_RESET;
+      votes <= 6'd0;
     end else if (loop_load) begin
       kp <= pending_kp;
       ki <= pending_ki;
@@ -83,6 +86,7 @@
       kp_acq <= pending_kp_acq;
       ki_acq <= pending_ki_acq;
       lock <= pending_lock;
+      votes <= pending_votes;
     end
   end
 
diff -ruN a/rtl/cpr_pilot_compare.sv b/rtl/cpr_pilot_compare.sv
--- a/rtl/cpr_pilot_compare.sv
+++ b/rtl/cpr_pilot_compare.sv
@@ -8,9 +8,11 @@
   input  logic [TILES-1:0] capture_pilot,
   input  logic [2:0] pilot_stage,
   input  logic [LOCK_W-1:0] lock,
+  input  logic [5:0] votes,
   output logic [1:0] decision,
   output logic acquire,
-  output logic [15:0] slips
+  output logic [15:0] slips,
+  output logic [15:0] weak_count
 );
 
   localparam int GROUP_SIZE = 8;
@@ -27,6 +29,8 @@
   logic [1:0] lower_best;
   logic [1:0] upper_best;
   logic [1:0] decision_next;
+  logic [3:0] below_votes;
+  logic weak_pilot;
   logic [LOCK_W-1:0] metric_next;
   logic [LOCK_W-1:0] metric;
   logic disagree;
@@ -133,17 +137,32 @@
   assign decision_next = (count[upper_best] > count[lower_best]) ? upper_best : lower_best;
   assign metric_next = (LOCK_W'(partial[0]) + LOCK_W'(partial[1])) + (LOCK_W'(partial[2]) + LOCK_W'(partial[3]));
 
+  // The winner holds the most votes, so it falls short of VOTES exactly when
+  // every offset does. Testing all four keeps the test off the decision's compare chain.
+  for (genvar o = 0; o < 4; o++) begin : g_votes
+    assign below_votes[o] = count[o] < votes;
+  end
+
+  assign weak_pilot = &below_votes;
+
+  // a weak pilot keeps the decision, as a missing one does
   always_ff @(posedge clk) begin
     if (reset) begin
       decision <= '0;
       metric <= '0;
       slips <= '0;
+      weak_count <= '0;
     end else if (pilot_stage[1]) begin
-      decision <= decision_next;
       metric <= metric_next;
 
-      if (decision_next != decision) begin
-        slips <= slips + 16'd1;
+      if (weak_pilot) begin
+        weak_count <= weak_count + 16'd1;
+      end else begin
+        decision <= decision_next;
+
+        if (decision_next != decision) begin
+          slips <= slips + 16'd1;
+        end
       end
     end
   end
diff -ruN a/rtl/cpr_ring.sv b/rtl/cpr_ring.sv
--- a/rtl/cpr_ring.sv
+++ b/rtl/cpr_ring.sv
@@ -20,12 +20,14 @@
   output logic [7:0] cfg_kp_acq,
   output logic [7:0] cfg_ki_acq,
   output logic [LOCK_W-1:0] cfg_lock,
+  output logic [5:0] cfg_votes,
   input  logic [7:0] status_commits,
   input  logic [3:0] status_state,
   input  logic [PHASE_W-1:0] status_phase,
   input  logic [15:0] status_slips,
   input  logic [15:0] status_missed,
-  input  logic [15:0] status_offslot
+  input  logic [15:0] status_offslot,
+  input  logic [15:0] status_weak
 );
 
   logic [6:0] access_address;
@@ -46,6 +48,7 @@
   logic [7:0] kp_acq;
   logic [7:0] ki_acq;
   logic [LOCK_W-1:0] lock;
+  logic [5:0] votes;
   logic status_take;
   logic [7:0] snapshot_commits;
   logic [3:0] snapshot_state;
@@ -53,6 +56,7 @@
   logic [15:0] snapshot_slips;
   logic [15:0] snapshot_missed;
   logic [15:0] snapshot_offslot;
+  logic [15:0] snapshot_weak;
 
   cpr_ring_node u_node (
     .ring_clk(ring_clk),
@@ -90,13 +94,15 @@
     .kp_acq(kp_acq),
     .ki_acq(ki_acq),
     .lock(lock),
+    .votes(votes),
     .status_take(status_take),
     .snapshot_commits(snapshot_commits),
     .snapshot_state(snapshot_state),
     .snapshot_phase(snapshot_phase),
     .snapshot_slips(snapshot_slips),
     .snapshot_missed(snapshot_missed),
-    .snapshot_offslot(snapshot_offslot)
+    .snapshot_offslot(snapshot_offslot),
+    .snapshot_weak(snapshot_weak)
   );
 
   cpr_commit_cdc u_commit (
@@ -114,6 +120,7 @@
     .kp_acq(kp_acq),
     .ki_acq(ki_acq),
     .lock(lock),
+    .votes(votes),
     .clk(clk),
     .core_reset(core_reset),
     .commit_pulse(commit_pulse),
@@ -126,7 +133,8 @@
     .cfg_var_lo(cfg_var_lo),
     .cfg_kp_acq(cfg_kp_acq),
     .cfg_ki_acq(cfg_ki_acq),
-    .cfg_lock(cfg_lock)
+    .cfg_lock(cfg_lock),
+    .cfg_votes(cfg_votes)
   );
 
   cpr_status_cdc u_status (
@@ -138,6 +146,7 @@
     .status_slips(status_slips),
     .status_missed(status_missed),
     .status_offslot(status_offslot),
+    .status_weak(status_weak),
     .ring_clk(ring_clk),
     .ring_reset(ring_reset),
     .status_take(status_take),
@@ -146,7 +155,8 @@
     .snapshot_phase(snapshot_phase),
     .snapshot_slips(snapshot_slips),
     .snapshot_missed(snapshot_missed),
-    .snapshot_offslot(snapshot_offslot)
+    .snapshot_offslot(snapshot_offslot),
+    .snapshot_weak(snapshot_weak)
   );
 
 endmodule
diff -ruN a/rtl/cpr_ring_regs.sv b/rtl/cpr_ring_regs.sv
--- a/rtl/cpr_ring_regs.sv
+++ b/rtl/cpr_ring_regs.sv
@@ -21,13 +21,15 @@
   output logic [7:0] kp_acq,
   output logic [7:0] ki_acq,
   output logic [LOCK_W-1:0] lock,
+  output logic [5:0] votes,
   input  logic status_take,
   input  logic [7:0] snapshot_commits,
   input  logic [3:0] snapshot_state,
   input  logic [PHASE_W-1:0] snapshot_phase,
   input  logic [15:0] snapshot_slips,
   input  logic [15:0] snapshot_missed,
-  input  logic [15:0] snapshot_offslot
+  input  logic [15:0] snapshot_offslot,
+  input  logic [15:0] snapshot_weak
 );
 
   localparam logic [6:0] THRESH_LO_ADDRESS = 7'h00;
@@ -42,6 +44,7 @@
   localparam logic [6:0] KI_ACQ_ADDRESS = 7'h1A;
   localparam logic [6:0] LOCK_LO_ADDRESS = 7'h1B;
   localparam logic [6:0] LOCK_HI_ADDRESS = 7'h1C;
+  localparam logic [6:0] VOTES_ADDRESS = 7'h1D;
   localparam logic [6:0] COMMIT_ADDRESS = 7'h20;
   localparam logic [6:0] COMMITS_ADDRESS = 7'h40;
   localparam logic [6:0] STATE_ADDRESS = 7'h41;
@@ -53,6 +56,8 @@
   localparam logic [6:0] MISSED_HI_ADDRESS = 7'h47;
   localparam logic [6:0] OFFSLOT_LO_ADDRESS = 7'h48;
   localparam logic [6:0] OFFSLOT_HI_ADDRESS = 7'h49;
+  localparam logic [6:0] WEAK_LO_ADDRESS = 7'h4A;
+  localparam logic [6:0] WEAK_HI_ADDRESS = 7'h4B;
   localparam logic [6:0] ID_ADDRESS = 7'h7F;
 
   // frame unlocked, acquisition, correction 0
@@ -66,10 +71,12 @@
   logic [15:0] view_slips;
   logic [15:0] view_missed;
   logic [15:0] view_offslot;
+  logic [15:0] view_weak;
   logic [PHASE_W-9:0] phase_high;
   logic [7:0] slips_high;
   logic [7:0] missed_high;
   logic [7:0] offslot_high;
+  logic [7:0] weak_high;
   logic mapped;
   logic writable;
 
@@ -84,6 +91,7 @@
       kp_acq <= KP_ACQ_RESET;
       ki_acq <= KI_ACQ_RESET;
       lock <= LOCK_RESET;
+      votes <= 6'd0;
     end else if (access_write) begin
       case (access_address)
         THRESH_LO_ADDRESS: threshold[7:0] <= access_data;
@@ -97,6 +105,7 @@
         KI_ACQ_ADDRESS: ki_acq <= access_data;
         LOCK_LO_ADDRESS: lock[7:0] <= access_data;
         LOCK_HI_ADDRESS: lock[LOCK_W-1:8] <= access_data[LOCK_W-9:0];
+        VOTES_ADDRESS: votes <= access_data[5:0];
         default: begin
         end
       endcase
@@ -143,6 +152,7 @@
       view_slips <= 16'd0;
       view_missed <= 16'd0;
       view_offslot <= 16'd0;
+      view_weak <= 16'd0;
     end else if (status_take) begin
       view_commits <= snapshot_commits;
       view_state <= snapshot_state;
@@ -150,6 +160,7 @@
       view_slips <= snapshot_slips;
       view_missed <= snapshot_missed;
       view_offslot <= snapshot_offslot;
+      view_weak <= snapshot_weak;
     end
   end
 
@@ -160,12 +171,14 @@
       slips_high <= 8'd0;
       missed_high <= 8'd0;
       offslot_high <= 8'd0;
+      weak_high <= 8'd0;
     end else if (access_read) begin
       case (access_address)
         PHASE_LO_ADDRESS: phase_high <= view_phase[PHASE_W-1:8];
         SLIPS_LO_ADDRESS: slips_high <= view_slips[15:8];
         MISSED_LO_ADDRESS: missed_high <= view_missed[15:8];
         OFFSLOT_LO_ADDRESS: offslot_high <= view_offslot[15:8];
+        WEAK_LO_ADDRESS: weak_high <= view_weak[15:8];
         default: begin
         end
       endcase
@@ -222,6 +235,10 @@
         read_data = 8'(lock[LOCK_W-1:8]);
         writable = 1'b1;
       end
+      VOTES_ADDRESS: begin
+        read_data = {2'd0, votes};
+        writable = 1'b1;
+      end
       COMMIT_ADDRESS: begin
         read_data = {7'd0, commit_busy};
         writable = 1'b1;
@@ -236,6 +253,8 @@
       MISSED_HI_ADDRESS: read_data = missed_high;
       OFFSLOT_LO_ADDRESS: read_data = view_offslot[7:0];
       OFFSLOT_HI_ADDRESS: read_data = offslot_high;
+      WEAK_LO_ADDRESS: read_data = view_weak[7:0];
+      WEAK_HI_ADDRESS: read_data = weak_high;
       ID_ADDRESS: read_data = RING_ID;
       default: mapped = 1'b0;
     endcase
diff -ruN a/rtl/cpr_status_cdc.sv b/rtl/cpr_status_cdc.sv
--- a/rtl/cpr_status_cdc.sv
+++ b/rtl/cpr_status_cdc.sv
@@ -9,6 +9,7 @@
   input  logic [15:0] status_slips,
   input  logic [15:0] status_missed,
   input  logic [15:0] status_offslot,
+  input  logic [15:0] status_weak,
   input  logic ring_clk,
   input  logic ring_reset,
   output logic status_take,
@@ -17,7 +18,8 @@
   output logic [PHASE_W-1:0] snapshot_phase,
   output logic [15:0] snapshot_slips,
   output logic [15:0] snapshot_missed,
-  output logic [15:0] snapshot_offslot
+  output logic [15:0] snapshot_offslot,
+  output logic [15:0] snapshot_weak
 );
 
   logic [5:0] settle_count;
@@ -62,6 +64,7 @@
       snapshot_slips <= status_slips;
       snapshot_missed <= status_missed;
       snapshot_offslot <= status_offslot;
+      snapshot_weak <= status_weak;
     end
   end
 
diff -ruN a/rtl/cpr_top.sv b/rtl/cpr_top.sv
--- a/rtl/cpr_top.sv
+++ b/rtl/cpr_top.sv
@@ -52,6 +52,7 @@
   logic [7:0] received_kp_acq;
   logic [7:0] received_ki_acq;
   logic [LOCK_W-1:0] received_lock;
+  logic [5:0] received_votes;
   logic [THRESH_W-1:0] pending_threshold;
   logic [TRIG_W*TEST_PHASES-1:0] pending_test_cos;
   logic [TRIG_W*TEST_PHASES-1:0] pending_test_sin;
@@ -62,8 +63,10 @@
   logic [7:0] pending_kp_acq;
   logic [7:0] pending_ki_acq;
   logic [LOCK_W-1:0] pending_lock;
+  logic [5:0] pending_votes;
   logic loop_load;
   logic [LOCK_W-1:0] lock;
+  logic [5:0] votes;
   logic [7:0] commits;
   logic [TILES-1:0] tile_out_valid;
   logic [TILES-1:0] tile_out_pilot;
@@ -83,6 +86,7 @@
   logic [1:0] decision;
   logic acquire;
   logic [15:0] slips;
+  logic [15:0] weak_count;
   logic [SYMBOLS*2*SYM_W-1:0] capture;
   logic [TILES-1:0] capture_pilot;
   logic [2:0] pilot_stage;
@@ -158,12 +162,14 @@
     .cfg_kp_acq(received_kp_acq),
     .cfg_ki_acq(received_ki_acq),
     .cfg_lock(received_lock),
+    .cfg_votes(received_votes),
     .status_commits(commits),
     .status_state({correction, acquire, locked}),
     .status_phase(phase),
     .status_slips(slips),
     .status_missed(missed),
-    .status_offslot(offslot)
+    .status_offslot(offslot),
+    .status_weak(weak_count)
   );
 
   // settings
@@ -181,6 +187,7 @@
     .received_kp_acq(received_kp_acq),
     .received_ki_acq(received_ki_acq),
     .received_lock(received_lock),
+    .received_votes(received_votes),
     .accept(accept),
     .second_pilot(second_pilot),
     .pending_threshold(pending_threshold),
@@ -193,6 +200,7 @@
     .pending_kp_acq(pending_kp_acq),
     .pending_ki_acq(pending_ki_acq),
     .pending_lock(pending_lock),
+    .pending_votes(pending_votes),
     .loop_load(loop_load),
     .commits(commits)
   );
@@ -421,7 +429,9 @@
     .pending_kp_acq(pending_kp_acq),
     .pending_ki_acq(pending_ki_acq),
     .pending_lock(pending_lock),
+    .pending_votes(pending_votes),
     .lock(lock),
+    .votes(votes),
     .step_valid(step_valid),
     .step(step)
   );
@@ -455,9 +465,11 @@
     .capture_pilot(capture_pilot),
     .pilot_stage(pilot_stage),
     .lock(lock),
+    .votes(votes),
     .decision(decision),
     .acquire(acquire),
-    .slips(slips)
+    .slips(slips),
+    .weak_count(weak_count)
   );
 
   cpr_delay_buffer u_delay_buffer (
