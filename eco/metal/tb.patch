diff -ruN a/tb/cpr_top_tb.sv b/tb/cpr_top_tb.sv
--- a/tb/cpr_top_tb.sv
+++ b/tb/cpr_top_tb.sv
@@ -11,6 +11,7 @@
   localparam int MAX_FRAMES = 4096;
   localparam int MAX_COMMITS = 64;
   localparam int MAX_WRITES = 9;
+  localparam int MAX_RING_CYCLES = 1024;
   localparam int RING_READY = 9;
   localparam int SETTLE_CYCLES = 300;
   localparam real RING_PERIOD = 10.0;
@@ -49,6 +50,7 @@
   localparam int ADDRESS_WEAK_LO = 'h4A;
   localparam int ADDRESS_WEAK_HI = 'h4B;
   localparam int ADDRESS_ID = 'h7F;
+  localparam logic [7:0] EXPECTED_ID = 8'hC8;
   localparam int STATUS_COUNT = 12;
   localparam int FINALS = 7;
   localparam int FINALS_REQUIRED = 6;
@@ -211,6 +213,15 @@
   int frame_seen [MAX_FRAMES];
   bit frame_lost [MAX_FRAMES];
   logic [7:0] register_model [128];
+  bit model_refused;
+
+  // release 1.5 case: ring traffic replayed cycle by cycle
+  logic [11:0] ring_stim_memory [MAX_RING_CYCLES];
+  logic [11:0] ring_expect_memory [MAX_RING_CYCLES];
+  int metal_ring_cycles;
+  int metal_ring_base;
+  real metal_ring_start;
+  bit metal_active;
 
   function automatic void report(string text);
     failures++;
@@ -426,7 +437,7 @@
       'h49: return 8'(model_offslot >> 8);
       'h4A: return 8'(model_weak);
       'h4B: return 8'(model_weak >> 8);
-      'h7F: return RING_ID;
+      'h7F: return EXPECTED_ID;
       default: return 8'h00;
     endcase
   endfunction
@@ -434,6 +445,7 @@
   function automatic void register_model_reset();
     for (int address = 0; address < 128; address++)
       register_model[address] = setting_reset(address);
+    model_refused = 1'b0;
   endfunction
 
   // clocks
@@ -933,10 +945,23 @@
     ring_record[wrap(cycle, RING_HISTORY)] = record;
   endfunction
 
+  function automatic void metal_sample();
+    logic [11:0] line;
+    line = ring_expect_memory[ring_cycle - metal_ring_base];
+    if (!line[9])
+      return;
+    checks++;
+    if (ring_out_valid !== line[8] || (line[8] && ring_out_data !== line[7:0]))
+      report($sformatf("ring cycle %0d of the case: ring_out_valid %b, ring_out_data %h, model %b, %h", ring_cycle - metal_ring_base,
+                       ring_out_valid, ring_out_data, line[8], line[7:0]));
+  endfunction
+
   function automatic void ring_sample();
     ring_record_t record;
     logic [7:0] wanted;
     int frame;
+    if (metal_active && ring_cycle >= metal_ring_base && ring_cycle < metal_ring_base + metal_ring_cycles)
+      metal_sample();
     if (ring_cycle < 2)
       return;
     record = ring_record[wrap(ring_cycle - 2, RING_HISTORY)];
@@ -1047,6 +1072,8 @@
   task automatic write_register(int address, logic [7:0] value);
     expect_answer(ring_write_frame(address, value), 1'b0, $sformatf("write of %h to %h", value, address));
     register_model[address] = value & setting_mask(address);
+    if (address == ADDRESS_COMMIT)
+      model_refused = 1'b0;
   endtask
 
   // every address, or the mapped ones, read back to back against the bench's copy
@@ -1063,7 +1090,7 @@
       case (kind)
         0: expect_answer(frames[address], 1'b1, $sformatf("%s, unmapped %h", label, address));
         1: expect_value(frames[address], register_model[address], $sformatf("%s, setting %h", label, address));
-        2: expect_value(frames[address], 8'h00, $sformatf("%s, COMMIT", label));
+        2: expect_value(frames[address], {6'b0, model_refused, 1'b0}, $sformatf("%s, COMMIT", label));
         default: expect_value(frames[address], status_expected(address), $sformatf("%s, status %h", label, address));
       endcase
     end
@@ -1090,6 +1117,7 @@
     expect_answer(write_frame, 1'b0, $sformatf("%s, LOCK_HI write", label));
     expect_answer(commit_frame, 1'b0, $sformatf("%s, COMMIT", label));
     register_model[ADDRESS_LOCK_HI] = lock_high;
+    model_refused = 1'b0;
     commits_applied++;
     core_lock = int'(lock_high) << 8;
   endtask
@@ -1160,6 +1188,8 @@
       expect_answer(frames[i], 1'b0, $sformatf("%s, write %0d", label, i));
       if (register_kind(plan_address[i]) == 1)
         register_model[plan_address[i]] = 8'(plan_value[i]) & setting_mask(plan_address[i]);
+      if (plan_address[i] == ADDRESS_COMMIT)
+        model_refused = 1'b0;
     end
   endtask
 
@@ -1199,12 +1229,31 @@
     logic [7:0] value;
     for (int poll = 0; poll < 40; poll++) begin
       read_register(ADDRESS_COMMIT, value);
-      if (value == 8'h00)
+      if (value[0] == 1'b0) begin
+        checks++;
+        if (value !== {6'b0, model_refused, 1'b0})
+          report($sformatf("%s: COMMIT reads %h after the commit, REFUSED expected %b", label, value, model_refused));
         return;
+      end
     end
     report($sformatf("%s: COMMIT still reads %h after 40 polls", label, value));
   endtask
 
+  // a commit of the lock threshold in use, with a refused COMMIT in the next frame
+  task automatic commit_refused(string label);
+    int frames [3];
+    frames[0] = ring_write_frame(ADDRESS_LOCK_HI, 8'(core_lock >> 8));
+    frames[1] = ring_write_frame(ADDRESS_COMMIT, 8'h01);
+    frames[2] = ring_write_frame(ADDRESS_COMMIT, 8'h01);
+    expect_answer(frames[0], 1'b0, $sformatf("%s, LOCK_HI write", label));
+    expect_answer(frames[1], 1'b0, $sformatf("%s, COMMIT", label));
+    expect_answer(frames[2], 1'b1, $sformatf("%s, COMMIT right behind a commit", label));
+    register_model[ADDRESS_LOCK_HI] = 8'(core_lock >> 8);
+    commits_applied++;
+    model_refused = 1'b1;
+    wait_commit_done(label);
+  endtask
+
   // resets
 
   // the core pin rises with the ring pin, so that a request left by a random
@@ -1297,6 +1346,7 @@
   task automatic load_meta(string path);
     int descriptor;
     int code;
+    int number;
     string line;
     string key;
     string value;
@@ -1325,6 +1375,10 @@
         kick_cycle = value.atoi();
       else if (key == "kick_latency")
         kick_latency = value.atoi();
+      else if (key == "ring_cycles")
+        metal_ring_cycles = value.atoi();
+      else if (key == "ring_start_ps" && $sscanf(value, "%d", number) == 1)
+        metal_ring_start = number / 1000.0;
       else if (key == "sustained_first")
         sustained_start = value.atoi();
       else if (key == "sustained_last")
@@ -1518,6 +1572,7 @@
         frames[j] = ring_write_frame(commit_address[i][j], 8'(commit_value[i][j]));
       for (int j = 0; j < commit_writes[i]; j++)
         expect_answer(frames[j], 1'b0, $sformatf("commit %0d at cycle %0d, write %0d", i, commit_cycle[i], j));
+      model_refused = 1'b0;
     end
   endtask
 
@@ -1757,9 +1812,12 @@
 
   task automatic run_model();
     string next_name;
+    string metal_name;
     bit next_given;
+    bit metal_given;
     int total_cycles;
     next_given = $value$plusargs("then=%s", next_name);
+    metal_given = $value$plusargs("metal=%s", metal_name);
     load_case({"tests/cases/top/", test_name, "/"});
     if (case_cycles == 0)
       return;
@@ -1770,7 +1828,8 @@
       ring_loop();
       core_clock();
       ring_clock();
-      watchdog(port_time(case_cycles) + 5000.0 + (next_given ? (MAX_CYCLES + 1000) * period_ns : 0.0));
+      watchdog(port_time(case_cycles) + 5000.0 + (next_given ? (MAX_CYCLES + 1000) * period_ns : 0.0)
+               + (metal_given ? (MAX_CYCLES + 1500) * period_ns : 0.0));
     join_none
     ring_idle(1);
     ring_idle(4, 1'b0);
@@ -1787,6 +1846,10 @@
       run_next_case(next_name);
       total_cycles += case_cycles;
     end
+    if (metal_given) begin
+      run_metal_case(metal_name);
+      total_cycles += case_cycles;
+    end
     $display("FIGURE cycles %0d", total_cycles);
   endtask
 
@@ -1815,6 +1878,89 @@
     read_finals();
   endtask
 
+  task automatic load_ring(string folder);
+    foreach (ring_stim_memory[i]) begin
+      ring_stim_memory[i] = '1;
+      ring_expect_memory[i] = '1;
+    end
+    if (metal_ring_cycles <= 0 || metal_ring_cycles >= MAX_RING_CYCLES) begin
+      report($sformatf("meta.txt gives %0d ring cycles, which the bench cannot hold", metal_ring_cycles));
+      metal_ring_cycles = 0;
+      return;
+    end
+    $readmemh({folder, "ring.hex"}, ring_stim_memory);
+    $readmemh({folder, "ring_expect.hex"}, ring_expect_memory);
+    for (int cycle = 0; cycle < metal_ring_cycles; cycle++)
+      if (ring_stim_memory[cycle][11:10] !== 2'b0 || ring_expect_memory[cycle][11:10] !== 2'b0) begin
+        report($sformatf("ring.hex or ring_expect.hex has no proper line %0d", cycle));
+        metal_ring_cycles = 0;
+        return;
+      end
+    if (ring_stim_memory[metal_ring_cycles] !== '1 || ring_expect_memory[metal_ring_cycles] !== '1)
+      report("ring.hex or ring_expect.hex is longer than meta.txt says");
+  endtask
+
+  // A release 1.5 case after the run's own cases, both resets at its start. Its ring bytes are
+  // replayed cycle by cycle, so its core cycle 0 is placed where the case's ring cycles fall within
+  // half a core cycle of the bench's. The core's reset starts ahead of the ring's.
+  task automatic run_metal_case(string name);
+    int base;
+    int first;
+    int ring_base;
+    real wanted;
+    real error;
+    real best;
+    $display("following case %s", name);
+    @(core_driven);
+    base = core_cycle + case_base + preroll + 1;
+    commit_total = 0;
+    metal_ring_cycles = 0;
+    metal_ring_start = 0.0;
+    foreach (final_given[i]) begin
+      final_given[i] = 1'b0;
+      final_value[i] = 16'h0;
+    end
+    load_case({"tests/cases/metal/", name, "/"});
+    if (case_cycles == 0)
+      return;
+    load_ring({"tests/cases/metal/", name, "/"});
+    if (metal_ring_cycles == 0)
+      return;
+    case_base = base;
+    first = int'($ceil((40.0 - metal_ring_start) / period_ns));
+    if (first < 96)
+      first = 96;
+    best = 1.0e9;
+    for (int candidate = first; candidate < first + 16; candidate++) begin
+      wanted = clock_start + (base + candidate) * period_ns + metal_ring_start;
+      ring_base = int'($floor((wanted - ring_phase) / RING_PERIOD + 0.5));
+      error = ring_phase + ring_base * RING_PERIOD - wanted;
+      if (error < 0.0)
+        error = -error;
+      if (ring_base > ring_driven_cycle + 2 && error < best) begin
+        best = error;
+        preroll = candidate;
+        metal_ring_base = ring_base;
+      end
+    end
+    core_cycle = -preroll - 1;
+    if (best > period_ns / 2.0) begin
+      report("bench schedule: no first cycle brings the ring cycles of the case within half a core cycle");
+      return;
+    end
+    $display("following case: preroll %0d cycles, ring cycle 0 at %0d, %0.3f ns from its place", preroll, metal_ring_base, best);
+    wait_ring_driven(metal_ring_base - 1);
+    if (ring_queue.size() != 0)
+      report("bench schedule: ring queue not empty at the case's ring traffic");
+    for (int i = 0; i < metal_ring_cycles; i++)
+      ring_queue.push_back('{reset_n: ring_stim_memory[i][9], valid: ring_stim_memory[i][8], data: ring_stim_memory[i][7:0],
+                             in_frame: 1'b0, frame: 16'h0});
+    metal_active = 1'b1;
+    read_finals();
+    metal_active = 1'b0;
+    register_model_reset();
+  endtask
+
   task automatic run_ring();
     int pilot;
     int data_cycle;
@@ -1888,7 +2034,7 @@
     register_model[ADDRESS_KI] = 8'h3C;
     expect_register(ADDRESS_KI, 8'h3C, "after a three-byte partial write");
     write_register(ADDRESS_KI, setting_reset(ADDRESS_KI));
-    expect_register(ADDRESS_ID, RING_ID, "identifier");
+    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier");
 
     // framed traffic at the equalizer port
     traffic_mode = TRAFFIC_FRAMED;
@@ -1903,6 +2049,7 @@
     expect_answer(frames[0], 1'b0, "LOCK_HI write");
     expect_answer(frames[1], 1'b0, "COMMIT");
     expect_value(frames[2], 8'h01, "COMMIT read right behind the commit");
+    model_refused = 1'b0;
     register_model[ADDRESS_LOCK_HI] = 8'h00;
     commits_applied++;
     core_lock = 0;
@@ -1920,9 +2067,11 @@
     register_model[ADDRESS_LOCK_HI] = 8'h04;
     commits_applied++;
     core_lock = int'(LOCK_RESET);
+    model_refused = 1'b1;
     wait_commit_done("second commit");
     settle();
     expect_status("lock threshold restored");
+    sweep_registers(1'b1, "after a refused COMMIT");
 
     // missing pilots, four of them unlock the frame
     skip_left = 1;
@@ -2222,7 +2371,7 @@
     while (offslot_left > 0)
       @(posedge clk);
     settle();
-    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of OFFSLOT");
+    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of OFFSLOT");
     expect_register(ADDRESS_OFFSLOT_HI, 8'(latched), "OFFSLOT_HI latched by the low byte's read");
     expect_register(ADDRESS_OFFSLOT_LO, 8'(model_offslot), "OFFSLOT above its carry");
     expect_register(ADDRESS_OFFSLOT_HI, 8'(model_offslot >> 8), "OFFSLOT_HI after the next low read");
@@ -2240,7 +2389,7 @@
     expect_register(ADDRESS_WEAK_LO, 8'hFF, "WEAK below its carry");
     split_queue = '{split(19, 0, 13, 0), split(19, 0, 0, 13)};
     drain_splits();
-    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of WEAK");
+    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of WEAK");
     expect_register(ADDRESS_WEAK_HI, 8'h00, "WEAK_HI latched by the low byte's read");
     expect_register(ADDRESS_WEAK_LO, 8'(model_weak), "WEAK above its carry");
     expect_register(ADDRESS_WEAK_HI, 8'(model_weak >> 8), "WEAK_HI after the next low read");
@@ -2308,7 +2457,7 @@
     latched = model_slips >> 8;
     split_queue = '{split(0, 32, 0, 0), split(32, 0, 0, 0), split(0, 0, 32, 0), split(32, 0, 0, 0)};
     drain_splits();
-    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of SLIPS");
+    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of SLIPS");
     expect_register(ADDRESS_SLIPS_HI, 8'(latched), "SLIPS_HI latched by the low byte's read");
     expect_register(ADDRESS_SLIPS_LO, 8'(model_slips), "SLIPS above its carry");
     expect_register(ADDRESS_SLIPS_HI, 8'(model_slips >> 8), "SLIPS_HI after the next low read");
@@ -2353,7 +2502,8 @@
     settle();
     expect_status("before ring resets");
 
-    // ring reset in the middle of back-to-back frames
+    // ring reset in the middle of back-to-back frames, after a refused COMMIT
+    commit_refused("before a ring reset");
     write_register(ADDRESS_KI_ACQ, 8'h5C);
     if (ring_queue.size() != 0)
       report("bench schedule: ring queue not empty");
@@ -2381,7 +2531,7 @@
                                data: (position == 1) ? 8'(8'h80 | ADDRESS_COMMIT) : ((position == 2) ? 8'h01 : 8'h00),
                                in_frame: position < 4, frame: 16'(commit_frame)});
       identifier = ring_read_frame(ADDRESS_ID);
-      expect_value(identifier, RING_ID, $sformatf("ID read in the fourth ring cycle after a reset at handshake cycle %0d", offset));
+      expect_value(identifier, EXPECTED_ID, $sformatf("ID read in the fourth ring cycle after a reset at handshake cycle %0d", offset));
       register_model_reset();
       settle();
       read_register(ADDRESS_COMMITS, count);
@@ -2420,7 +2570,7 @@
     while (skip_left > 0)
       @(posedge clk);
     settle();
-    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of MISSED");
+    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of MISSED");
     expect_register(ADDRESS_MISSED_HI, 8'h00, "MISSED_HI latched by the low byte's read");
     expect_register(ADDRESS_MISSED_LO, 8'(model_missed), "MISSED above its carry");
     expect_register(ADDRESS_MISSED_HI, 8'(model_missed >> 8), "MISSED_HI after the next low read");
@@ -2469,6 +2619,7 @@
       expect_answer(frames[0], 1'b0, "LOCK_HI write");
       expect_answer(commit_frame, 1'b0, "COMMIT");
       register_model[ADDRESS_LOCK_HI] = value;
+      model_refused = 1'b0;
       wait_commit_done("commit around a core reset");
       settle();
       read_register(ADDRESS_COMMITS, count);
@@ -2586,6 +2737,10 @@
     ring_command = 8'h00;
     frame_next = 0;
     register_model_reset();
+    metal_ring_cycles = 0;
+    metal_ring_base = 0;
+    metal_ring_start = 0.0;
+    metal_active = 1'b0;
 
     period_ns = 0.8888;
     void'($value$plusargs("period_ns=%f", period_ns));
