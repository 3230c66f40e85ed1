diff -ruN a/tb/cpr_top_tb.sv b/tb/cpr_top_tb.sv
--- a/tb/cpr_top_tb.sv
+++ b/tb/cpr_top_tb.sv
@@ -34,13 +34,24 @@
   localparam int ADDRESS_COUNT_HI = 'h16;
   localparam int ADDRESS_KP_ACQ = 'h19;
   localparam int ADDRESS_KI_ACQ = 'h1A;
+  localparam int ADDRESS_LOCK_LO = 'h1B;
   localparam int ADDRESS_LOCK_HI = 'h1C;
+  localparam int ADDRESS_VOTES = 'h1D;
   localparam int ADDRESS_COMMIT = 'h20;
   localparam int ADDRESS_COMMITS = 'h40;
   localparam int ADDRESS_STATE = 'h41;
+  localparam int ADDRESS_SLIPS_LO = 'h44;
+  localparam int ADDRESS_SLIPS_HI = 'h45;
+  localparam int ADDRESS_MISSED_LO = 'h46;
+  localparam int ADDRESS_MISSED_HI = 'h47;
   localparam int ADDRESS_OFFSLOT_LO = 'h48;
   localparam int ADDRESS_OFFSLOT_HI = 'h49;
+  localparam int ADDRESS_WEAK_LO = 'h4A;
+  localparam int ADDRESS_WEAK_HI = 'h4B;
   localparam int ADDRESS_ID = 'h7F;
+  localparam int STATUS_COUNT = 12;
+  localparam int FINALS = 7;
+  localparam int FINALS_REQUIRED = 6;
 
   typedef struct packed {
     logic reset_n;
@@ -108,6 +119,7 @@
   real clock_start;
   real ring_phase;
   int preroll;
+  int case_base;
   int core_cycle;
   int core_driven_cycle;
   int ring_cycle;
@@ -129,11 +141,12 @@
   int kick_latency;
   int sustained_start;
   int sustained_end;
-  logic [15:0] final_value [6];
-  bit final_given [6];
+  logic [15:0] final_value [FINALS];
+  bit final_given [FINALS];
   int commit_total;
   int commit_cycle [MAX_COMMITS];
   int commit_writes [MAX_COMMITS];
+  int commit_position [MAX_COMMITS];
   int commit_address [MAX_COMMITS][MAX_WRITES];
   int commit_value [MAX_COMMITS][MAX_WRITES];
   int commit_start [MAX_COMMITS];
@@ -172,6 +185,12 @@
   int model_slips;
   bit pilot_metric;
   int offslot_cycle;
+  int model_weak;
+  int core_votes;
+  int votes_at;
+  int votes_next;
+  logic [23:0] split_queue [$];
+  logic [23:0] split_at [int];
   int plan_count;
   int plan_address [16];
   int plan_value [16];
@@ -351,11 +370,11 @@
       return 1;
     if (address >= 4 && address < 4 + 4 * TEST_PHASES)
       return 1;
-    if (address >= 'h14 && address <= 'h1C)
+    if (address >= 'h14 && address <= ADDRESS_VOTES)
       return 1;
     if (address == ADDRESS_COMMIT)
       return 2;
-    if ((address >= 'h40 && address <= 'h49) || address == ADDRESS_ID)
+    if ((address >= 'h40 && address <= ADDRESS_WEAK_HI) || address == ADDRESS_ID)
       return 3;
     return 0;
   endfunction
@@ -390,6 +409,8 @@
       return 8'h3F;
     if (address == ADDRESS_LOCK_HI)
       return 8'h1F;
+    if (address == ADDRESS_VOTES)
+      return 8'h3F;
     return 8'hFF;
   endfunction
 
@@ -403,6 +424,8 @@
       'h47: return 8'(model_missed >> 8);
       'h48: return 8'(model_offslot);
       'h49: return 8'(model_offslot >> 8);
+      'h4A: return 8'(model_weak);
+      'h4B: return 8'(model_weak >> 8);
       'h7F: return RING_ID;
       default: return 8'h00;
     endcase
@@ -532,6 +555,9 @@
     read_correction = 0;
     last_decision = 0;
     model_slips = 0;
+    model_weak = 0;
+    core_votes = 0;
+    votes_at = -1;
     beat_group.delete();
   endfunction
 
@@ -582,6 +608,67 @@
     last_decision = decision;
   endfunction
 
+  function automatic int quadrant(int i, int q);
+    if (i >= 0)
+      return (q >= 0) ? 0 : 3;
+    return (q >= 0) ? 1 : 2;
+  endfunction
+
+  // votes of a pilot beat as it leaves the tiles, ties to the lowest offset
+  function automatic void count_votes(logic [511:0] beat, output int winner, output int votes);
+    int count [4];
+    int offset;
+    count = '{0, 0, 0, 0};
+    for (int k = 0; k < SYMBOLS; k++) begin
+      offset = quadrant(symbol_i(beat, k), symbol_q(beat, k)) - quadrant(pilot_level(2 * k), pilot_level(2 * k + 1));
+      count[wrap(offset, 4)]++;
+    end
+    winner = 0;
+    for (int o = 1; o < 4; o++)
+      if (count[o] > count[winner])
+        winner = o;
+    votes = count[winner];
+  endfunction
+
+  function automatic logic [23:0] split(int zero, int one, int two, int three);
+    return {6'(three), 6'(two), 6'(one), 6'(zero)};
+  endfunction
+
+  // pilot whose symbols are turned by 0 to 3 quarters, as many of each as the
+  // split gives, in a random order so that every tile's group of votes varies
+  function automatic logic [511:0] split_pilot_beat(logic [23:0] counts);
+    logic [511:0] beat;
+    logic [511:0] pilot;
+    logic [511:0] turned [4];
+    int turns [SYMBOLS];
+    int position;
+    int other;
+    int swap;
+    pilot = pilot_beat();
+    position = 0;
+    for (int o = 0; o < 4; o++)
+      for (int n = 0; n < int'(counts[6*o +: 6]); n++) begin
+        if (position < SYMBOLS)
+          turns[position] = o;
+        position++;
+      end
+    if (position != SYMBOLS) begin
+      report($sformatf("bench schedule: a split pilot of %0d symbols", position));
+      return pilot;
+    end
+    for (int k = SYMBOLS - 1; k > 0; k--) begin
+      other = random_below(k + 1);
+      swap = turns[k];
+      turns[k] = turns[other];
+      turns[other] = swap;
+    end
+    for (int o = 0; o < 4; o++)
+      turned[o] = turn_beat(pilot, o);
+    for (int k = 0; k < SYMBOLS; k++)
+      beat[16*k +: 16] = turned[turns[k]][16*k +: 16];
+    return beat;
+  endfunction
+
   function automatic void kill_beats(int fall);
     int index;
     for (int cycle = fall + 1; cycle < fall + LATENCY; cycle++) begin
@@ -602,9 +689,13 @@
     bit valid;
     bit pilot;
     bit accepted;
+    bit framed_pilot;
+    int winner;
+    int votes;
     logic [511:0] data;
     logic [1:0] kind;
     cycle = core_cycle;
+    framed_pilot = 1'b0;
 
     // reset pin
     if (core_reset_left > 0) begin
@@ -644,6 +735,7 @@
           end else begin
             valid = 1'b1;
             pilot = 1'b1;
+            framed_pilot = 1'b1;
           end
         end else if (wrap(cycle - frame_origin, FRAME) == 0) begin
           if (skip_left > 0) begin
@@ -654,6 +746,7 @@
           end else begin
             valid = 1'b1;
             pilot = 1'b1;
+            framed_pilot = 1'b1;
           end
         end else if (offslot_left > 0) begin
           offslot_left--;
@@ -670,6 +763,12 @@
     end
     if (pilot)
       data = pilot_metric ? metric_pilot_beat() : pilot_beat();
+    if (framed_pilot && split_at.exists(cycle)) begin
+      data = split_pilot_beat(split_at[cycle]);
+      split_at.delete(cycle);
+    end else if (framed_pilot && split_queue.size() > 0) begin
+      data = split_pilot_beat(split_queue.pop_front());
+    end
     eq_valid = valid;
     eq_pilot = pilot;
     eq_data = data;
@@ -677,6 +776,8 @@
     index = wrap(cycle + LATENCY, HISTORY);
     if (cycle == turn_at)
       tile_turn = turn_next;
+    if (cycle == votes_at)
+      core_votes = votes_next;
     beat_kind[index] = kind;
     beat_pilot[index] = accepted;
     beat_tile[index] = turn_beat(data, tile_turn);
@@ -684,14 +785,24 @@
     beat_slip[index] = 1'b0;
     if (kind != BEAT_FREE && kind != BEAT_IDLE)
       beat_group.push_back(index);
+    if (event_kind == 1 || event_kind == 2)
+      count_votes(beat_tile[index], winner, votes);
     case (event_kind)
       1: begin
-        close_group(tile_turn);
-        decide(tile_turn);
+        if (votes < core_votes) begin
+          model_weak++;
+          close_group(last_decision);
+        end else begin
+          close_group(winner);
+          decide(winner);
+        end
       end
       2: begin
         close_group(read_correction);
-        decide(tile_turn);
+        if (votes < core_votes)
+          model_weak++;
+        else
+          decide(winner);
       end
       3: close_group(last_decision);
       default: ;
@@ -959,10 +1070,10 @@
   endtask
 
   task automatic expect_status(string label);
-    int frames [10];
-    for (int i = 0; i < 10; i++)
+    int frames [STATUS_COUNT];
+    for (int i = 0; i < STATUS_COUNT; i++)
       frames[i] = ring_read_frame(ADDRESS_COMMITS + i);
-    for (int i = 0; i < 10; i++)
+    for (int i = 0; i < STATUS_COUNT; i++)
       expect_value(frames[i], status_expected(ADDRESS_COMMITS + i), $sformatf("%s, status %h", label, ADDRESS_COMMITS + i));
   endtask
 
@@ -1029,10 +1140,21 @@
   // the expected turn is scheduled before the answers come back, since the applying pilot may pass first
   task automatic send_planned(int quarters, int apply_at, string label);
     int frames [16];
+    int votes;
+    votes = int'(register_model[ADDRESS_VOTES]);
+    for (int i = 0; i < plan_count && plan_address[i] != ADDRESS_COMMIT; i++)
+      if (plan_address[i] == ADDRESS_VOTES)
+        votes = plan_value[i] & 'h3F;
     for (int i = 0; i < plan_count; i++)
       frames[i] = ring_write_frame(plan_address[i], 8'(plan_value[i]));
     turn_at = apply_at;
     turn_next = quarters;
+    if (votes != core_votes || (votes_at > core_cycle && votes != votes_next)) begin
+      if (apply_at < 0)
+        report($sformatf("bench schedule: %s changes VOTES at no known pilot", label));
+      votes_at = apply_at;
+      votes_next = votes;
+    end
     commits_applied++;
     for (int i = 0; i < plan_count; i++) begin
       expect_answer(frames[i], 1'b0, $sformatf("%s, write %0d", label, i));
@@ -1044,8 +1166,20 @@
   // sends the planned writes so that the core takes the COMMIT a given
   // number of cycles after a pilot at least two frames ahead
   task automatic send_planned_at(int offset, int quarters, int frames_later, output int pilot, input string label);
-    int next_slot;
     int data_cycle;
+    if (!commit_slot(offset, pilot, data_cycle)) begin
+      report("bench schedule: no ring cycle fits the commit");
+      return;
+    end
+    wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
+    if (ring_queue.size() != 0)
+      report("bench schedule: ring queue not empty at a commit");
+    send_planned(quarters, pilot + FRAME * frames_later, label);
+  endtask
+
+  // pilot at least two frames ahead, and the ring cycle of the COMMIT's data byte, for a take offset cycles after it
+  function automatic bit commit_slot(int offset, output int pilot, output int data_cycle);
+    int next_slot;
     int error;
     bit found;
     found = 1'b0;
@@ -1058,15 +1192,8 @@
       if (error >= -1 && error <= 1 && data_cycle - 2 - 4 * (plan_count - 1) > ring_driven_cycle + 1)
         found = 1'b1;
     end
-    if (!found) begin
-      report("bench schedule: no ring cycle fits the commit");
-      return;
-    end
-    wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
-    if (ring_queue.size() != 0)
-      report("bench schedule: ring queue not empty at a commit");
-    send_planned(quarters, pilot + FRAME * frames_later, label);
-  endtask
+    return found;
+  endfunction
 
   task automatic wait_commit_done(string label);
     logic [7:0] value;
@@ -1122,10 +1249,8 @@
 
   // model case files
 
-  task automatic load_case();
-    string folder;
+  task automatic load_case(string folder);
     int descriptor;
-    folder = {"tests/cases/top/", test_name, "/"};
     foreach (stim_memory[i]) begin
       stim_memory[i] = '1;
       expect_memory[i] = '1;
@@ -1137,7 +1262,7 @@
     end
     if (case_phases != TEST_PHASES)
       report($sformatf("case made for %0d test phases, package has %0d", case_phases, TEST_PHASES));
-    foreach (final_given[i])
+    for (int i = 0; i < FINALS_REQUIRED; i++)
       if (!final_given[i])
         report($sformatf("meta.txt lacks final value %0d", i));
 
@@ -1175,8 +1300,8 @@
     string line;
     string key;
     string value;
-    string names [6];
-    names = '{"final_COMMITS", "final_STATE", "final_PHASE", "final_SLIPS", "final_MISSED", "final_OFFSLOT"};
+    string names [FINALS];
+    names = '{"final_COMMITS", "final_STATE", "final_PHASE", "final_SLIPS", "final_MISSED", "final_OFFSLOT", "final_WEAK"};
     descriptor = $fopen(path, "r");
     if (descriptor == 0) begin
       report({"cannot open ", path});
@@ -1204,7 +1329,7 @@
         sustained_start = value.atoi();
       else if (key == "sustained_last")
         sustained_end = value.atoi() + 1;
-      for (int i = 0; i < 6; i++)
+      for (int i = 0; i < FINALS; i++)
         if (key == names[i]) begin
           final_value[i] = 16'(value.atohex());
           final_given[i] = 1'b1;
@@ -1268,8 +1393,14 @@
         writes++;
       end
       commit_writes[commit_total] = writes;
-      if (writes == 0 || commit_address[commit_total][writes - 1] != ADDRESS_COMMIT || commit_value[commit_total][writes - 1] != 1)
-        report({"commits.txt line does not end with the COMMIT: ", line});
+      commit_position[commit_total] = -1;
+      for (int i = 0; i < writes; i++)
+        if (commit_address[commit_total][i] == ADDRESS_COMMIT && commit_value[commit_total][i] == 1 && commit_position[commit_total] < 0)
+          commit_position[commit_total] = i;
+      if (commit_position[commit_total] < 0) begin
+        report({"commits.txt line without a COMMIT: ", line});
+        commit_position[commit_total] = writes - 1;
+      end
       if (commit_total > 0 && commit_cycle[commit_total] <= commit_cycle[commit_total - 1])
         report("commits.txt is not in cycle order");
       commit_total++;
@@ -1283,7 +1414,7 @@
   // core's take in the commit's cycle. The ring phase is chosen to keep every
   // commit of the case close to that target.
   function automatic real commit_target(int index);
-    return clock_start + (preroll + commit_cycle[index] - 1.5) * period_ns - RING_PERIOD;
+    return clock_start + (case_base + preroll + commit_cycle[index] - 1.5) * period_ns - RING_PERIOD;
   endfunction
 
   function automatic int commit_edge(int index, real phase);
@@ -1317,19 +1448,64 @@
           ring_phase = phase;
         end
       end
-      for (int i = 0; i < commit_total; i++) begin
-        commit_start[i] = commit_edge(i, ring_phase) - 1 - 2 - 4 * (commit_writes[i] - 1);
-        commit_offset[i] = (commit_target(i) - (ring_phase + commit_edge(i, ring_phase) * RING_PERIOD)) / period_ns;
-      end
+      place_commits();
       if (commit_start[0] >= RING_READY + 1)
         break;
       preroll += 16;
     end
+    check_commit_spacing();
+    $display("ring phase %0.1f ns, preroll %0d cycles, commit take within %0.2f core cycles of its target", ring_phase, preroll,
+             best / period_ns);
+  endtask
+
+  function automatic void place_commits();
+    for (int i = 0; i < commit_total; i++) begin
+      commit_start[i] = commit_edge(i, ring_phase) - 1 - 2 - 4 * commit_position[i];
+      commit_offset[i] = (commit_target(i) - (ring_phase + commit_edge(i, ring_phase) * RING_PERIOD)) / period_ns;
+    end
+  endfunction
+
+  function automatic void check_commit_spacing();
     for (int i = 1; i < commit_total; i++)
       if (commit_start[i] < commit_start[i - 1] + 4 * commit_writes[i - 1] + 4)
         report($sformatf("commits %0d and %0d are too close to send over the ring", i - 1, i));
-    $display("ring phase %0.1f ns, preroll %0d cycles, commit take within %0.2f core cycles of its target", ring_phase, preroll,
-             best / period_ns);
+  endfunction
+
+  // With the clocks running, a following case keeps the ring phase, so its first cycle is
+  // chosen to bring its commits close to their targets.
+  task automatic plan_next_commits(int base, int first_ring_cycle);
+    real best;
+    real worst;
+    real offset;
+    int chosen;
+    case_base = base;
+    preroll = 96;
+    if (commit_total == 0)
+      return;
+    best = 1.0e9;
+    chosen = preroll;
+    for (int candidate = 96; candidate < 96 + 64; candidate++) begin
+      preroll = candidate;
+      worst = 0.0;
+      for (int i = 0; i < commit_total; i++) begin
+        offset = commit_target(i) - (ring_phase + commit_edge(i, ring_phase) * RING_PERIOD);
+        if (offset < 0.0)
+          offset = -offset;
+        if (offset > worst)
+          worst = offset;
+      end
+      place_commits();
+      if (worst < best && commit_start[0] >= first_ring_cycle) begin
+        best = worst;
+        chosen = candidate;
+      end
+    end
+    preroll = chosen;
+    place_commits();
+    if (commit_start[0] < first_ring_cycle)
+      report("bench schedule: no first cycle fits the commits of the following case");
+    check_commit_spacing();
+    $display("following case: preroll %0d cycles, commit take within %0.2f core cycles of its target", preroll, best / period_ns);
   endtask
 
   task automatic send_commits();
@@ -1346,23 +1522,23 @@
   endtask
 
   task automatic read_finals();
-    int frames [10];
+    int frames [STATUS_COUNT];
     logic [15:0] value;
-    string names [6];
-    names = '{"COMMITS", "STATE", "PHASE", "SLIPS", "MISSED", "OFFSLOT"};
+    string names [FINALS];
+    names = '{"COMMITS", "STATE", "PHASE", "SLIPS", "MISSED", "OFFSLOT", "WEAK"};
     while (core_cycle < case_cycles + 120)
       @(posedge clk);
-    for (int i = 0; i < 10; i++)
+    for (int i = 0; i < STATUS_COUNT; i++)
       frames[i] = ring_read_frame(ADDRESS_COMMITS + i);
-    for (int i = 0; i < 10; i++)
+    for (int i = 0; i < STATUS_COUNT; i++)
       expect_answer(frames[i], 1'b0, $sformatf("final read of %h", ADDRESS_COMMITS + i));
-    for (int i = 0; i < 6; i++) begin
+    for (int i = 0; i < FINALS; i++) begin
       if (i < 2)
         value = {8'h00, frame_back[frames[i]][2]};
       else
         value = {frame_back[frames[2 * i - 1]][2], frame_back[frames[2 * i - 2]][2]};
       checks++;
-      if (final_given[i] && value !== final_value[i])
+      if ((final_given[i] || i >= FINALS_REQUIRED) && value !== final_value[i])
         report($sformatf("final %s %h, model %h", names[i], value, final_value[i]));
     end
   endtask
@@ -1370,7 +1546,7 @@
   // figures of the sustained workload
 
   function automatic real port_time(int cycle);
-    return clock_start + (preroll + cycle) * period_ns;
+    return clock_start + (case_base + preroll + cycle) * period_ns;
   endfunction
 
   task automatic workload_figures();
@@ -1580,7 +1756,11 @@
   // runs
 
   task automatic run_model();
-    load_case();
+    string next_name;
+    bit next_given;
+    int total_cycles;
+    next_given = $value$plusargs("then=%s", next_name);
+    load_case({"tests/cases/top/", test_name, "/"});
     if (case_cycles == 0)
       return;
     plan_commits();
@@ -1590,7 +1770,7 @@
       ring_loop();
       core_clock();
       ring_clock();
-      watchdog(port_time(case_cycles) + 5000.0);
+      watchdog(port_time(case_cycles) + 5000.0 + (next_given ? (MAX_CYCLES + 1000) * period_ns : 0.0));
     join_none
     ring_idle(1);
     ring_idle(4, 1'b0);
@@ -1602,7 +1782,37 @@
       workload_figures();
     if (test_name == "static_phase" || test_name == "acquire")
       symbol_errors();
-    $display("FIGURE cycles %0d", case_cycles);
+    total_cycles = case_cycles;
+    if (next_given) begin
+      run_next_case(next_name);
+      total_cycles += case_cycles;
+    end
+    $display("FIGURE cycles %0d", total_cycles);
+  endtask
+
+  // a release 1.2 case after the first one, in the same run: both resets together, as at the start
+  task automatic run_next_case(string name);
+    int base;
+    $display("following case %s", name);
+    // the core is held in reset from the next cycle on, which is cycle -preroll of this case
+    @(core_driven);
+    base = core_cycle + case_base + preroll + 1;
+    commit_total = 0;
+    foreach (final_given[i]) begin
+      final_given[i] = 1'b0;
+      final_value[i] = 16'h0;
+    end
+    load_case({"tests/cases/eco/", name, "/"});
+    if (case_cycles == 0)
+      return;
+    plan_next_commits(base, ring_cycle + RING_READY + 2);
+    core_cycle = -preroll - 1;
+    ring_idle(1);
+    ring_idle(4, 1'b0);
+    ring_idle(4);
+    register_model_reset();
+    send_commits();
+    read_finals();
   endtask
 
   task automatic run_ring();
@@ -1836,6 +2046,298 @@
     expect_register(ADDRESS_OFFSLOT_HI, 8'(model_offslot >> 8), "OFFSLOT_HI after the next low read");
     expect_status("end");
     sweep_registers(1'b1, "end");
+    run_votes();
+  endtask
+
+  // a planned set whose COMMIT the core takes offset cycles from a pilot, with
+  // split pilots placed one frame before, at and after the pilot that applies it
+  task automatic send_split_plan(int offset, int frames_later, int quarters, logic [23:0] leading, logic [23:0] applying, logic [23:0] trailing,
+                                 string label, output int apply);
+    int pilot;
+    int data_cycle;
+    apply = -1;
+    if (!commit_slot(offset, pilot, data_cycle)) begin
+      report($sformatf("bench schedule: no ring cycle fits %s", label));
+      return;
+    end
+    apply = pilot + FRAME * frames_later;
+    if (leading != '0)
+      split_at[apply - FRAME] = leading;
+    if (applying != '0)
+      split_at[apply] = applying;
+    if (trailing != '0)
+      split_at[apply + FRAME] = trailing;
+    wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
+    if (ring_queue.size() != 0)
+      report("bench schedule: ring queue not empty at a commit");
+    send_planned(quarters, apply, label);
+    core_lock = int'({register_model[ADDRESS_LOCK_HI][4:0], register_model[ADDRESS_LOCK_LO]});
+    wait_commit_done(label);
+    wait_core(apply + 2 * FRAME);
+  endtask
+
+  task automatic commit_votes(logic [7:0] value, int offset, logic [23:0] leading, logic [23:0] applying, logic [23:0] trailing,
+                              string label);
+    int apply;
+    plan_count = 0;
+    plan_write(ADDRESS_VOTES, value);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(offset, 0, tile_turn, leading, applying, trailing, label, apply);
+  endtask
+
+  task automatic drain_splits();
+    while (split_queue.size() > 0)
+      @(posedge clk);
+    settle();
+  endtask
+
+  // winning counts around VOTES, ties, VOTES above 32 and weak pilots in acquisition
+  task automatic run_votes();
+    int apply;
+    int pilot;
+    int data_cycle;
+    int latched;
+    pilot_metric = 1'b0;
+
+    // 0xD4 keeps bits 5:0, so VOTES is 20 from the pilot that follows the take
+    commit_votes(8'hD4, -10, split(13, 19, 0, 0), split(13, 0, 19, 0), '0, "VOTES of 20 taken before a pilot");
+    settle();
+    expect_status("VOTES of 20 applied by the pilot after the take");
+
+    split_queue = '{split(13, 19, 0, 0), split(12, 20, 0, 0), split(13, 0, 19, 0), split(32, 0, 0, 0), split(0, 0, 11, 21),
+                    split(19, 0, 0, 13), split(20, 12, 0, 0)};
+    drain_splits();
+    expect_status("winning counts of 19, 20 and 21 against VOTES of 20");
+
+    // a take while a pilot is in the feeders waits for the next pilot
+    plan_count = 0;
+    plan_write(ADDRESS_VOTES, 8'h00);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(4, 1, tile_turn, split(13, 19, 0, 0), split(13, 0, 19, 0), '0, "VOTES of 0 taken while a pilot is in the feeders", apply);
+    settle();
+    expect_status("VOTES of 0 applied one pilot later");
+    plan_count = 0;
+    plan_write(ADDRESS_VOTES, 8'd20);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(1, 1, tile_turn, split(13, 0, 19, 0), split(13, 19, 0, 0), '0, "VOTES of 20 taken as a pilot enters", apply);
+    settle();
+    expect_status("VOTES of 20 applied one pilot later");
+
+    // a VOTES write right behind the COMMIT changes only the ring's pending copy
+    plan_count = 0;
+    plan_write(ADDRESS_VOTES, 8'd21);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    plan_write(ADDRESS_VOTES, 8'd33);
+    send_split_plan(-10, 0, tile_turn, '0, split(11, 21, 0, 0), split(12, 0, 20, 0), "VOTES of 21 with 33 written in flight", apply);
+    settle();
+    expect_status("VOTES written while its commit is in flight");
+    expect_register(ADDRESS_VOTES, 8'd33, "pending VOTES written in flight");
+
+    // two commits before one pilot, with two pilots missing between them: the later VOTES applies
+    plan_count = 0;
+    plan_write(ADDRESS_VOTES, 8'd33);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    if (!commit_slot(10, pilot, data_cycle)) begin
+      report("bench schedule: no ring cycle fits the first of two commits");
+    end else begin
+      split_at[pilot + 3 * FRAME] = split(11, 21, 0, 0);
+      split_at[pilot + 4 * FRAME] = split(10, 0, 22, 0);
+      wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
+      send_planned(tile_turn, pilot + 3 * FRAME, "VOTES of 33, first of two commits");
+      wait_core(pilot + 2);
+      skip_left = 2;
+      plan_count = 0;
+      plan_write(ADDRESS_VOTES, 8'd22);
+      plan_write(ADDRESS_COMMIT, 8'h01);
+      send_planned(tile_turn, pilot + 3 * FRAME, "VOTES of 22, second of two commits");
+      commits_applied--;
+      wait_core(pilot + 5 * FRAME);
+    end
+    settle();
+    expect_status("two VOTES commits before one pilot");
+
+    // ties go to the lowest offset, whose count meets VOTES or not
+    commit_votes(8'd8, -10, split(0, 0, 0, 32), split(8, 8, 8, 8), split(0, 12, 8, 12), "VOTES of 8");
+    settle();
+    expect_status("four-way tie of 8 against VOTES of 8");
+    commit_votes(8'd9, -10, split(0, 0, 0, 32), split(8, 8, 8, 8), split(0, 12, 8, 12), "VOTES of 9");
+    settle();
+    expect_status("four-way tie of 8 against VOTES of 9");
+    commit_votes(8'd12, -10, split(0, 0, 0, 32), split(0, 12, 8, 12), '0, "VOTES of 12");
+    settle();
+    expect_status("tie of 12 against VOTES of 12");
+    commit_votes(8'd13, -10, split(0, 0, 0, 32), split(0, 12, 8, 12), '0, "VOTES of 13");
+    settle();
+    expect_status("tie of 12 against VOTES of 13");
+
+    // 32 votes against 32, then every pilot weak above 32 (0xE1 is 33, 0x40 is 0)
+    commit_votes(8'd32, -10, split(0, 0, 0, 32), split(0, 32, 0, 0), split(1, 31, 0, 0), "VOTES of 32");
+    settle();
+    expect_status("32 and 31 votes against VOTES of 32");
+    commit_votes(8'hE1, -10, split(0, 32, 0, 0), split(0, 32, 0, 0), split(0, 0, 32, 0), "VOTES of 33");
+    commit_votes(8'h3F, -10, split(0, 0, 0, 32), '0, '0, "VOTES of 63");
+    expect_register(ADDRESS_STATE, status_expected(ADDRESS_STATE), "every pilot weak");
+    commit_votes(8'h40, -10, '0, split(0, 0, 32, 0), '0, "VOTES of 0 written as 0x40");
+    settle();
+    expect_status("after VOTES of 33 and 63");
+
+    // weak pilots in acquisition keep A, and count toward leaving it and returning to it
+    plan_count = 0;
+    plan_write(ADDRESS_LOCK_LO, 8'h00);
+    plan_write(ADDRESS_LOCK_HI, 8'h00);
+    plan_write(ADDRESS_VOTES, 8'd20);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(-10, 0, tile_turn, '0, '0, '0, "acquisition with VOTES of 20", apply);
+    settle();
+    expect_status("acquisition with VOTES of 20");
+    split_queue = '{split(13, 19, 0, 0), split(12, 20, 0, 0), split(13, 0, 19, 0), split(32, 0, 0, 0), split(0, 0, 11, 21),
+                    split(19, 0, 0, 13), split(32, 0, 0, 0)};
+    drain_splits();
+    expect_status("winning counts of 19, 20 and 21 in acquisition");
+    plan_count = 0;
+    plan_write(ADDRESS_LOCK_HI, setting_reset(ADDRESS_LOCK_HI));
+    plan_write(ADDRESS_VOTES, 8'd40);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(-10, 0, tile_turn, '0, '0, '0, "lock threshold 1024 with VOTES of 40", apply);
+    settle();
+    expect_register(ADDRESS_STATE, status_expected(ADDRESS_STATE), "weak pilots leave acquisition");
+    plan_count = 0;
+    plan_write(ADDRESS_LOCK_HI, 8'h00);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(-10, 0, tile_turn, '0, '0, '0, "lock threshold 0 with VOTES of 40", apply);
+    settle();
+    expect_register(ADDRESS_STATE, status_expected(ADDRESS_STATE), "weak pilots return to acquisition");
+    plan_count = 0;
+    plan_write(ADDRESS_LOCK_HI, setting_reset(ADDRESS_LOCK_HI));
+    plan_write(ADDRESS_VOTES, 8'h00);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(-10, 0, tile_turn, '0, split(0, 32, 0, 0), '0, "lock threshold and VOTES back to reset", apply);
+    settle();
+    expect_status("lock threshold and VOTES back to reset");
+
+    // a latched high byte holds through reads of other registers
+    expect_register(ADDRESS_OFFSLOT_LO, 8'(model_offslot), "OFFSLOT below its next carry");
+    latched = model_offslot >> 8;
+    offslot_left = 512 + 2 - model_offslot;
+    while (offslot_left > 0)
+      @(posedge clk);
+    settle();
+    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of OFFSLOT");
+    expect_register(ADDRESS_OFFSLOT_HI, 8'(latched), "OFFSLOT_HI latched by the low byte's read");
+    expect_register(ADDRESS_OFFSLOT_LO, 8'(model_offslot), "OFFSLOT above its carry");
+    expect_register(ADDRESS_OFFSLOT_HI, 8'(model_offslot >> 8), "OFFSLOT_HI after the next low read");
+    sweep_registers(1'b1, "end of the vote cases");
+  endtask
+
+  // WEAK across its carry, read byte by byte, then a ring reset alone with every pilot weak
+  task automatic run_weak_ring();
+    int frames [2];
+    int apply;
+    commit_votes(8'd20, -10, '0, '0, '0, "VOTES of 20 for the carry");
+    for (int i = model_weak; i < 255; i++)
+      split_queue.push_back(split(19, 13, 0, 0));
+    drain_splits();
+    expect_register(ADDRESS_WEAK_LO, 8'hFF, "WEAK below its carry");
+    split_queue = '{split(19, 0, 13, 0), split(19, 0, 0, 13)};
+    drain_splits();
+    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of WEAK");
+    expect_register(ADDRESS_WEAK_HI, 8'h00, "WEAK_HI latched by the low byte's read");
+    expect_register(ADDRESS_WEAK_LO, 8'(model_weak), "WEAK above its carry");
+    expect_register(ADDRESS_WEAK_HI, 8'(model_weak >> 8), "WEAK_HI after the next low read");
+    expect_status("WEAK across its carry");
+
+    commit_votes(8'd40, -10, '0, '0, '0, "VOTES of 40 before a ring reset");
+    if (ring_queue.size() != 0)
+      report("bench schedule: ring queue not empty");
+    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_VOTES)}, 8'h05, 8'h00, 4, 1'b0));
+    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_VOTES)}, 8'h06, 8'h00, 2));
+    ring_idle(1);
+    frames[0] = ring_read_frame(ADDRESS_VOTES);
+    frames[1] = ring_read_frame(ADDRESS_VOTES);
+    expect_value(frames[0], 8'h00, "VOTES read in the fourth ring cycle after a ring reset");
+    register_model_reset();
+    expect_value(frames[1], 8'h00, "VOTES read right behind");
+
+    // the core keeps VOTES of 40 until a commit brings the ring's 0
+    plan_count = 0;
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(-10, 0, tile_turn, split(0, 32, 0, 0), split(0, 32, 0, 0), '0, "commit after a ring reset", apply);
+    settle();
+    expect_status("ring reset alone with VOTES of 40");
+    sweep_registers(1'b1, "end of the ring reset with VOTES");
+  endtask
+
+  // core reset alone with every pilot weak and the stream turned by committed test phases; the
+  // first beat after it locks with a split that VOTES of 0 decides at the reset test phases
+  task automatic run_weak_core();
+    int apply;
+    int latched;
+    plan_turn(3);
+    plan_count--;
+    plan_write(ADDRESS_VOTES, 8'd40);
+    plan_write(ADDRESS_COMMIT, 8'h01);
+    send_split_plan(-10, 0, 3, '0, split(0, 32, 0, 0), '0, "turn of -90 degrees and VOTES of 40 before a core reset", apply);
+    wait_core(frame_origin + FRAME * ((core_cycle - frame_origin) / FRAME + 1) + 20);
+    split_queue.delete();
+    split_queue.push_back(split(12, 20, 0, 0));
+    core_reset_left = 4;
+    drain_splits();
+    expect_status("core reset alone with VOTES of 40");
+    expect_register(ADDRESS_VOTES, 8'd40, "ring keeps VOTES through a core reset");
+
+    plan_turn(0);
+    send_split_plan(-10, 0, 0, split(0, 32, 0, 0), split(0, 32, 0, 0), '0, "VOTES of 40 again after a core reset", apply);
+
+    // four missing pilots unlock the frame, and a weak pilot locks it again
+    skip_left = 4;
+    split_queue.push_back(split(0, 32, 0, 0));
+    split_queue.push_back(split(0, 0, 32, 0));
+    while (split_queue.size() > 0)
+      @(posedge clk);
+    commit_votes(8'h00, -10, '0, split(0, 0, 32, 0), '0, "VOTES of 0 after a core reset");
+    settle();
+    expect_status("VOTES of 40 and 0 after a core reset");
+
+    // SLIPS across its carry, with a read of another register between its bytes
+    for (int i = model_slips; i < 254; i += 2) begin
+      split_queue.push_back(split(0, 32, 0, 0));
+      split_queue.push_back(split(32, 0, 0, 0));
+    end
+    drain_splits();
+    expect_register(ADDRESS_SLIPS_LO, 8'(model_slips), "SLIPS below its carry");
+    latched = model_slips >> 8;
+    split_queue = '{split(0, 32, 0, 0), split(32, 0, 0, 0), split(0, 0, 32, 0), split(32, 0, 0, 0)};
+    drain_splits();
+    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of SLIPS");
+    expect_register(ADDRESS_SLIPS_HI, 8'(latched), "SLIPS_HI latched by the low byte's read");
+    expect_register(ADDRESS_SLIPS_LO, 8'(model_slips), "SLIPS above its carry");
+    expect_register(ADDRESS_SLIPS_HI, 8'(model_slips >> 8), "SLIPS_HI after the next low read");
+    expect_status("SLIPS across its carry");
+    sweep_registers(1'b1, "end of the core reset with VOTES");
+  endtask
+
+  // WEAK through its wrap, which takes 65,536 weak pilots or 4.2 M cycles
+  task automatic run_weak_wrap();
+    start_resets();
+    traffic_mode = TRAFFIC_FRAMED;
+    valid_percent = 0;
+    settle();
+    commit_votes(8'd33, -10, '0, '0, '0, "VOTES of 33");
+    while (model_weak < 65500)
+      @(posedge clk);
+    commit_votes(8'd0, -10, '0, '0, '0, "VOTES of 0 below the wrap");
+    settle();
+    expect_status("below the wrap");
+    commit_votes(8'd33, -10, '0, '0, '0, "VOTES of 33 again");
+    while (model_weak < 65536 + 8)
+      @(posedge clk);
+    commit_votes(8'd0, -10, '0, '0, '0, "VOTES of 0 above the wrap");
+    settle();
+    expect_register(ADDRESS_WEAK_HI, 8'hFF, "WEAK_HI latched below the wrap");
+    expect_register(ADDRESS_WEAK_LO, 8'(model_weak), "WEAK_LO above the wrap");
+    expect_register(ADDRESS_WEAK_HI, 8'(model_weak >> 8), "WEAK_HI above the wrap");
+    expect_status("above the wrap");
+    $display("FIGURE weak_pilots %0d", model_weak);
   endtask
 
   task automatic run_reset_ring();
@@ -1902,6 +2404,27 @@
       expect_status($sformatf("commit after a ring reset at handshake cycle %0d", offset));
     end
     sweep_registers(1'b1, "end");
+    run_weak_ring();
+    run_missed_carry();
+  endtask
+
+  // MISSED across its carry, with a read of another register between its bytes (missing pilots
+  // come four in a row, then the frame relocks)
+  task automatic run_missed_carry();
+    skip_left = 255 - model_missed;
+    while (skip_left > 0)
+      @(posedge clk);
+    settle();
+    expect_register(ADDRESS_MISSED_LO, 8'hFF, "MISSED below its carry");
+    skip_left = 2;
+    while (skip_left > 0)
+      @(posedge clk);
+    settle();
+    expect_register(ADDRESS_ID, RING_ID, "identifier between the bytes of MISSED");
+    expect_register(ADDRESS_MISSED_HI, 8'h00, "MISSED_HI latched by the low byte's read");
+    expect_register(ADDRESS_MISSED_LO, 8'(model_missed), "MISSED above its carry");
+    expect_register(ADDRESS_MISSED_HI, 8'(model_missed >> 8), "MISSED_HI after the next low read");
+    expect_status("MISSED across its carry");
   endtask
 
   task automatic run_reset_both();
@@ -1965,8 +2488,18 @@
       expect_status($sformatf("commit after a core reset at offset %0d", offset));
     end
     sweep_registers(1'b1, "end");
+    run_weak_core();
   endtask
 
+  function automatic real watchdog_ns(string name);
+    case (name)
+      "ring": return 120000.0;
+      "reset_ring": return 110000.0;
+      "weak_wrap": return 4.0e6;
+      default: return 60000.0;
+    endcase
+  endfunction
+
   task automatic run_own(real limit_ns);
     fork
       core_loop();
@@ -1978,6 +2511,7 @@
     case (test_name)
       "ring": run_ring();
       "reset_ring": run_reset_ring();
+      "weak_wrap": run_weak_wrap();
       default: run_reset_both();
     endcase
     $display("FIGURE cycles %0d", core_cycle);
@@ -2000,6 +2534,7 @@
     ring_cycle = -1;
     ring_driven_cycle = -1;
     preroll = 0;
+    case_base = 0;
     clock_start = 1.0;
     ring_phase = 3.3;
     case_cycles = 0;
@@ -2059,13 +2594,13 @@
       random_state = random_state * 32'h9E37_79B1 + 1;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
-    model_run = !(test_name == "ring" || test_name == "reset_ring" || test_name == "reset_both");
+    model_run = !(test_name == "ring" || test_name == "reset_ring" || test_name == "reset_both" || test_name == "weak_wrap");
     $display("test %s, clk period %0.4f ns, ring_clk period %0.1f ns", test_name, period_ns, RING_PERIOD);
 
     if (model_run)
       run_model();
     else
-      run_own(test_name == "ring" ? 40000.0 : 30000.0);
+      run_own(watchdog_ns(test_name));
 
     $display("summary: test %s, %0d checks, %0d mismatches", test_name, checks, failures);
     if (failures == 0 && checks > 0)
