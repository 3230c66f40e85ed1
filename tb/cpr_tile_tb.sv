`timescale 1ns/1ps

module cpr_tile_tb;

  import cpr_pkg::*;

  localparam int TP = TEST_PHASES;
  localparam int CW = CHOICE_W;
  localparam int MAX_CYCLES = 16384;
  localparam int HISTORY = 64;
  localparam int OUT_LATENCY = 15;
  localparam int ERR_LATENCY = 6;
  localparam int DIST_LATENCY = 8;

  // stim.hex fields, from bit 0 up
  localparam int S_ACQUIRE = 0;
  localparam int S_TEST_SIN = 1;
  localparam int S_TEST_COS = S_TEST_SIN + 10 * TP;
  localparam int S_THRESHOLD = S_TEST_COS + 10 * TP;
  localparam int S_CHOICE = S_THRESHOLD + 16;
  localparam int S_SIN = S_CHOICE + CW;
  localparam int S_COS = S_SIN + 10;
  localparam int S_DATA = S_COS + 10;
  localparam int S_PILOT = S_DATA + 64;
  localparam int S_VALID = S_PILOT + 1;
  localparam int S_RESET = S_VALID + 1;
  localparam int STIM_BITS = S_RESET + 1;
  localparam int STIM_W = (STIM_BITS + 3) / 4 * 4;

  // expect.hex fields, from bit 0 up
  localparam int E_DIST = 0;
  localparam int E_COUNT = 16 * TP;
  localparam int E_SUM = E_COUNT + 3;
  localparam int E_DATA = E_SUM + 17;
  localparam int E_PILOT = E_DATA + 64;
  localparam int E_VALID = E_PILOT + 1;
  localparam int E_DATA_KNOWN = E_VALID + 1;
  localparam int E_FLAGS_KNOWN = E_DATA_KNOWN + 1;
  localparam int EXPECT_BITS = E_FLAGS_KNOWN + 3;
  localparam int EXPECT_W = (EXPECT_BITS + 3) / 4 * 4;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic in_pilot;
  logic [63:0] in_data;
  logic out_valid;
  logic out_pilot;
  logic [63:0] out_data;
  logic [9:0] phase_cos;
  logic [9:0] phase_sin;
  logic [CW-1:0] choice_index;
  logic [15:0] cfg_threshold;
  logic [10*TP-1:0] cfg_test_cos;
  logic [10*TP-1:0] cfg_test_sin;
  logic cfg_acquire;
  logic [16:0] err_sum;
  logic [2:0] err_count;
  logic [16*TP-1:0] dist_sum;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  cpr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_pilot(in_pilot),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_pilot(out_pilot),
    .out_data(out_data),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice_index),
    .cfg_threshold(cfg_threshold),
    .cfg_test_cos(cfg_test_cos),
    .cfg_test_sin(cfg_test_sin),
    .cfg_acquire(cfg_acquire),
    .err_sum(err_sum),
    .err_count(err_count),
    .dist_sum(dist_sum),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  real period_ns;
  int cycle;
  int total_cycles;
  int checks = 0;
  int failures = 0;
  int unsigned random_state;

  logic [STIM_W-1:0] stim_memory [MAX_CYCLES];
  logic [EXPECT_W-1:0] expect_memory [MAX_CYCLES];

  // port history and the setting copies as they stand in each cycle, for the directed runs
  logic [STIM_W-1:0] port [HISTORY];
  logic [15:0] threshold_copy [HISTORY];
  logic [10*TP-1:0] search_cos [HISTORY];
  logic [10*TP-1:0] search_sin [HISTORY];
  logic [10*TP-1:0] test_cos_copy [HISTORY];
  logic [10*TP-1:0] test_sin_copy [HISTORY];
  logic [10*TP-1:0] final_cos [HISTORY];
  logic [10*TP-1:0] final_sin [HISTORY];
  int first_reset;

  // directed stimulus state
  logic [15:0] next_threshold;
  logic [10*TP-1:0] next_test_cos;
  logic [10*TP-1:0] next_test_sin;
  logic acquire_level;

  function automatic void report(string text);
    failures++;
    if (failures <= 40)
      $display("mismatch: cycle %0d: %s", cycle, text);
    else if (failures == 41)
      $display("mismatch: further mismatches are counted only");
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // arithmetic of the specification

  function automatic int rnd9(int product);
    int magnitude;
    magnitude = (product < 0) ? -product : product;
    magnitude = (magnitude + 256) >>> 9;
    return (product < 0) ? -magnitude : magnitude;
  endfunction

  function automatic int sat8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  function automatic int slice_axis(int value);
    int level;
    level = 8 * (value >>> 3) + 4;
    if (level > 60)
      level = 60;
    if (level < -60)
      level = -60;
    return level;
  endfunction

  function automatic int field(logic [STIM_W-1:0] line, int low, int width);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < width; i++)
      value[i] = line[low + i];
    return int'(value);
  endfunction

  function automatic int signed_field(logic [STIM_W-1:0] line, int low, int width);
    int value;
    value = field(line, low, width);
    if (line[low + width - 1])
      value -= 1 << width;
    return value;
  endfunction

  function automatic int trig_of(logic [10*TP-1:0] packed_trig, int b);
    return int'($signed(packed_trig[10*b +: 10]));
  endfunction

  // the beat uses the threshold copy in its cycle 0, the search copy in
  // cycle 2 and the final rotation's copy in cycle 11
  function automatic int history(int beat, int stage);
    return (beat + 1 + stage) % HISTORY;
  endfunction

  // reference outputs of the beat whose port cycle is given
  function automatic void evaluate(int beat, output logic [63:0] rotated, output logic [16:0] error_total,
                                   output logic [2:0] error_lanes, output logic [16*TP-1:0] distances);
    logic [STIM_W-1:0] line;
    int index;
    int xi;
    int xq;
    int c;
    int s;
    int yi;
    int yq;
    int di;
    int dq;
    int zi;
    int zq;
    int u;
    int v;
    int choice;
    int total;
    int lanes;
    int distance [TP];
    bit acquire;
    bit valid;
    bit pilot;
    index = beat % HISTORY;
    line = port[index];
    valid = line[S_VALID];
    pilot = line[S_PILOT] && valid;
    c = signed_field(line, S_COS, 10);
    s = signed_field(line, S_SIN, 10);
    acquire = port[(beat + 3) % HISTORY][S_ACQUIRE];
    choice = field(port[(beat + 11) % HISTORY], S_CHOICE, CW);
    total = 0;
    lanes = 0;
    for (int b = 0; b < TP; b++)
      distance[b] = 0;
    rotated = '0;
    for (int j = 0; j < LANES; j++) begin
      xi = signed_field(line, S_DATA + 16 * j + 8, 8);
      xq = signed_field(line, S_DATA + 16 * j, 8);
      yi = sat8(rnd9(xi * c + xq * s));
      yq = sat8(rnd9(xq * c - xi * s));
      if (acquire) begin
        di = (yi >= 0) ? PILOT_LEVEL : -PILOT_LEVEL;
        dq = (yq >= 0) ? PILOT_LEVEL : -PILOT_LEVEL;
        if (pilot) begin
          total += yq * di - yi * dq;
          lanes++;
        end
      end else begin
        di = slice_axis(yi);
        dq = slice_axis(yq);
        if (valid && xi * xi + xq * xq >= int'(threshold_copy[history(beat, 0)])) begin
          total += yq * di - yi * dq;
          lanes++;
        end
      end
      for (int b = 0; b < TP; b++) begin
        zi = sat8(rnd9(yi * trig_of(search_cos[history(beat, 2)], b) - yq * trig_of(search_sin[history(beat, 2)], b)));
        zq = sat8(rnd9(yi * trig_of(search_sin[history(beat, 2)], b) + yq * trig_of(search_cos[history(beat, 2)], b)));
        u = zi - slice_axis(zi);
        v = zq - slice_axis(zq);
        if (valid)
          distance[b] += u * u + v * v;
      end
      if (choice < TP) begin
        zi = sat8(rnd9(yi * trig_of(final_cos[history(beat, 11)], choice) - yq * trig_of(final_sin[history(beat, 11)], choice)));
        zq = sat8(rnd9(yi * trig_of(final_sin[history(beat, 11)], choice) + yq * trig_of(final_cos[history(beat, 11)], choice)));
        rotated[16*j +: 16] = {8'(zi), 8'(zq)};
      end
    end
    error_total = 17'(total);
    error_lanes = 3'(lanes);
    for (int b = 0; b < TP; b++)
      distances[16*b +: 16] = 16'(distance[b]);
  endfunction

  // the tile registers its rst_n port, so the port level of cycle k resets
  // the registers at the end of cycle k + 1. A beat survives to the output
  // only when the port stayed high from the cycle before it until two
  // cycles before the output.
  function automatic bit alive(int beat, int output_cycle);
    if (beat - 1 < 0)
      return 1'b0;
    for (int k = beat - 1; k <= output_cycle - 2; k++)
      if (!port[k % HISTORY][S_RESET])
        return 1'b0;
    return port[beat % HISTORY][S_VALID];
  endfunction

  function automatic bit pilot_in_stage(int stage, int now);
    int beat;
    beat = now - 1 - stage;
    return beat >= 1 && alive(beat, now) && port[beat % HISTORY][S_PILOT];
  endfunction

  // each copy loads at the edge where an accepted pilot enters its stage:
  // cycle 0 from cfg_*, cycle 2 from the cycle-0 copy, cycle 11 from the
  // search copy. A reset returns all of them to their reset values.
  function automatic void record_port(logic [STIM_W-1:0] line);
    int now;
    int previous;
    now = cycle % HISTORY;
    previous = (cycle + HISTORY - 1) % HISTORY;
    port[now] = line;
    if (cycle < 2 || !port[(cycle + HISTORY - 2) % HISTORY][S_RESET]) begin
      threshold_copy[now] = THRESH_RESET;
      for (int b = 0; b < TP; b++) begin
        test_cos_copy[now][10*b +: 10] = test_cos_reset(b);
        test_sin_copy[now][10*b +: 10] = test_sin_reset(b);
      end
      search_cos[now] = test_cos_copy[now];
      search_sin[now] = test_sin_copy[now];
      final_cos[now] = test_cos_copy[now];
      final_sin[now] = test_sin_copy[now];
      if (first_reset < 0 && cycle >= 2)
        first_reset = cycle;
      return;
    end
    threshold_copy[now] = threshold_copy[previous];
    test_cos_copy[now] = test_cos_copy[previous];
    test_sin_copy[now] = test_sin_copy[previous];
    search_cos[now] = search_cos[previous];
    search_sin[now] = search_sin[previous];
    final_cos[now] = final_cos[previous];
    final_sin[now] = final_sin[previous];
    if (pilot_in_stage(-1, cycle - 1)) begin
      threshold_copy[now] = 16'(field(port[previous], S_THRESHOLD, 16));
      for (int i = 0; i < 10 * TP; i++) begin
        test_cos_copy[now][i] = port[previous][S_TEST_COS + i];
        test_sin_copy[now][i] = port[previous][S_TEST_SIN + i];
      end
    end
    if (pilot_in_stage(1, cycle - 1)) begin
      search_cos[now] = test_cos_copy[previous];
      search_sin[now] = test_sin_copy[previous];
    end
    if (pilot_in_stage(10, cycle - 1)) begin
      final_cos[now] = search_cos[previous];
      final_sin[now] = search_sin[previous];
    end
  endfunction

  function automatic void drive(logic [STIM_W-1:0] line);
    rst_n = line[S_RESET];
    in_valid = line[S_VALID];
    in_pilot = line[S_PILOT];
    in_data = line[S_DATA +: 64];
    phase_cos = line[S_COS +: 10];
    phase_sin = line[S_SIN +: 10];
    choice_index = line[S_CHOICE +: CW];
    cfg_threshold = line[S_THRESHOLD +: 16];
    cfg_test_cos = line[S_TEST_COS +: 10 * TP];
    cfg_test_sin = line[S_TEST_SIN +: 10 * TP];
    cfg_acquire = line[S_ACQUIRE];
  endfunction

  // model case

  function automatic void check_model();
    logic [EXPECT_W-1:0] line;
    logic [EXPECT_BITS-5:0] wanted;
    logic [EXPECT_BITS-5:0] got;
    line = expect_memory[cycle];
    if (line[E_FLAGS_KNOWN]) begin
      checks++;
      got = {out_valid, out_pilot, 64'h0, err_sum, err_count, dist_sum};
      wanted = line[EXPECT_BITS-5:0];
      wanted[E_DATA +: 64] = 64'h0;
      if ($isunknown(got) || got !== wanted)
        report($sformatf("valid %b pilot %b err_sum %0d err_count %0d dist_sum %h, model %b %b %0d %0d %h", out_valid, out_pilot,
                         $signed(err_sum), err_count, dist_sum, line[E_VALID], line[E_PILOT], $signed(line[E_SUM +: 17]),
                         line[E_COUNT +: 3], line[E_DIST +: 16 * TP]));
    end
    if (line[E_DATA_KNOWN]) begin
      checks++;
      if (out_data !== line[E_DATA +: 64])
        report($sformatf("out_data %h, model %h", out_data, line[E_DATA +: 64]));
    end
  endfunction

  task automatic load_case(string folder);
    int descriptor;
    int code;
    int phases;
    string line;
    string key;
    string value;
    total_cycles = 0;
    phases = 0;
    descriptor = $fopen({folder, "meta.txt"}, "r");
    if (descriptor == 0) begin
      report({"cannot open ", folder, "meta.txt"});
      return;
    end
    while (!$feof(descriptor)) begin
      line = "";
      code = $fgets(line, descriptor);
      if (code == 0)
        break;
      if ($sscanf(line, "%s %s", key, value) != 2)
        continue;
      if (key == "cycles")
        total_cycles = value.atoi();
      if (key == "test_phases")
        phases = value.atoi();
    end
    $fclose(descriptor);
    if (phases != TP)
      report($sformatf("case made for %0d test phases, package has %0d", phases, TP));
    if (total_cycles <= 0 || total_cycles >= MAX_CYCLES) begin
      report($sformatf("meta.txt gives %0d cycles, which the bench cannot hold", total_cycles));
      total_cycles = 0;
      return;
    end
    foreach (stim_memory[i]) begin
      stim_memory[i] = '1;
      expect_memory[i] = '1;
    end
    descriptor = $fopen({folder, "stim.hex"}, "r");
    if (descriptor == 0) begin
      report({"cannot open ", folder, "stim.hex"});
      total_cycles = 0;
      return;
    end
    $fclose(descriptor);
    descriptor = $fopen({folder, "expect.hex"}, "r");
    if (descriptor == 0) begin
      report({"cannot open ", folder, "expect.hex"});
      total_cycles = 0;
      return;
    end
    $fclose(descriptor);
    $readmemh({folder, "stim.hex"}, stim_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    for (int i = 0; i < total_cycles; i++)
      if (stim_memory[i][STIM_W-1:STIM_BITS] !== '0 || expect_memory[i][EXPECT_W-1:EXPECT_BITS-2] !== '0) begin
        report($sformatf("stim.hex or expect.hex has no proper line %0d", i));
        total_cycles = 0;
        return;
      end
    if (stim_memory[total_cycles] !== '1 || expect_memory[total_cycles] !== '1)
      report("stim.hex or expect.hex is longer than meta.txt says");
  endtask

  // directed stimulus

  function automatic logic [9:0] trig_level(real angle, bit sine);
    return 10'($rtoi($floor((sine ? $sin(angle) : $cos(angle)) * 511.0 + 0.5)));
  endfunction

  function automatic logic [7:0] random_symbol_level();
    case (random_below(4))
      0: return 8'(random_below(256));
      1: return (random_below(2) == 1) ? 8'h80 : 8'h7F;
      default: return 8'(8 * random_below(16) - 60);
    endcase
  endfunction

  function automatic void new_settings();
    real angle;
    next_threshold = 16'(1000 + random_below(9000));
    for (int b = 0; b < TP; b++) begin
      if (random_below(4) == 0) begin
        next_test_cos[10*b +: 10] = 10'(random_next());
        next_test_sin[10*b +: 10] = 10'(random_next());
      end else begin
        angle = (random_below(2001) - 1000) * 0.0003;
        next_test_cos[10*b +: 10] = trig_level(angle, 1'b0);
        next_test_sin[10*b +: 10] = trig_level(angle, 1'b1);
      end
    end
  endfunction

  // settings change only where no pilot stands within two cycles, and the
  // acquisition level only inside a run of bubbles, so that the checks do
  // not rest on which edge a copy is taken at.
  function automatic logic [STIM_W-1:0] directed_line(int n);
    logic [STIM_W-1:0] line;
    real angle;
    bit reset;
    bit valid;
    bit pilot;
    int phase_slot;
    int acquire_slot;
    line = '0;
    reset = n < 4;
    if (test_name == "reset")
      reset = reset || (n >= 700 && n < 704) || (n >= 1300 && n < 1304) || (n >= 1700 && n < 1701);
    phase_slot = n % 64;
    acquire_slot = n % 400;
    valid = random_below(100) < 85;
    pilot = valid && random_below(10) == 0 && (phase_slot < 38 || phase_slot > 42);
    if (test_name == "reset" && (n == 704 || n == 705 || n == 1304 || n == 1305 || n == 1701 || n == 1702)) begin
      valid = 1'b1;
      pilot = 1'b1;
    end
    if (acquire_slot >= 190 && acquire_slot < 210) begin
      valid = 1'b0;
      pilot = 1'b0;
    end
    if (acquire_slot == 200)
      acquire_level = (test_name == "settings") ? random_below(2) == 1 : 1'b0;
    if (phase_slot == 40)
      new_settings();

    line[S_RESET] = !reset;
    line[S_VALID] = valid;
    line[S_PILOT] = pilot;
    for (int j = 0; j < LANES; j++)
      line[S_DATA + 16 * j +: 16] = {random_symbol_level(), random_symbol_level()};
    angle = random_below(3600) * 3.14159265358979 / 1800.0;
    line[S_COS +: 10] = trig_level(angle, 1'b0);
    line[S_SIN +: 10] = trig_level(angle, 1'b1);
    if (random_below(8) == 0) begin
      line[S_COS +: 10] = 10'(random_next());
      line[S_SIN +: 10] = 10'(random_next());
    end
    line[S_CHOICE +: CW] = CW'(random_below(TP));
    line[S_THRESHOLD +: 16] = next_threshold;
    line[S_TEST_COS +: 10 * TP] = next_test_cos;
    line[S_TEST_SIN +: 10 * TP] = next_test_sin;
    line[S_ACQUIRE] = acquire_level;
    return line;
  endfunction

  function automatic void check_reference();
    logic [63:0] rotated;
    logic [16:0] error_total;
    logic [2:0] error_lanes;
    logic [16*TP-1:0] distances;
    bit live;
    if (first_reset < 0 || cycle < first_reset + 1)
      return;

    // output register, cycle 14
    checks++;
    live = cycle >= OUT_LATENCY && alive(cycle - OUT_LATENCY, cycle);
    if ($isunknown({out_valid, out_pilot}) || out_valid !== live)
      report($sformatf("out_valid %b, expected %b", out_valid, live));
    else if (live) begin
      evaluate(cycle - OUT_LATENCY, rotated, error_total, error_lanes, distances);
      if (out_pilot !== port[(cycle - OUT_LATENCY) % HISTORY][S_PILOT])
        report($sformatf("out_pilot %b, expected %b", out_pilot, port[(cycle - OUT_LATENCY) % HISTORY][S_PILOT]));
      if (out_data !== rotated)
        report($sformatf("out_data %h, expected %h", out_data, rotated));
    end else if (out_pilot !== 1'b0)
      report("out_pilot high on a bubble");

    // error sums, cycle 5
    checks++;
    live = cycle >= ERR_LATENCY && alive(cycle - ERR_LATENCY, cycle);
    error_total = '0;
    error_lanes = '0;
    if (live)
      evaluate(cycle - ERR_LATENCY, rotated, error_total, error_lanes, distances);
    if ($isunknown({err_sum, err_count}) || err_sum !== error_total || err_count !== error_lanes)
      report($sformatf("err_sum %0d err_count %0d, expected %0d %0d", $signed(err_sum), err_count, $signed(error_total), error_lanes));

    // distance sums, cycle 7
    checks++;
    live = cycle >= DIST_LATENCY && alive(cycle - DIST_LATENCY, cycle);
    distances = '0;
    if (live)
      evaluate(cycle - DIST_LATENCY, rotated, error_total, error_lanes, distances);
    if ($isunknown(dist_sum) || dist_sum !== distances)
      report($sformatf("dist_sum %h, expected %h", dist_sum, distances));
  endfunction

  // clock and cycle loop

  task automatic core_clock();
    longint edge_index;
    real next;
    edge_index = 0;
    forever begin
      next = 1.0 + edge_index * period_ns;
      #(next - $realtime);
      clk = 1'b1;
      #(next + period_ns / 2.0 - $realtime);
      clk = 1'b0;
      edge_index++;
    end
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    report("watchdog: the run did not finish in time");
    $display("BENCH FAIL watchdog after %0.1f ns", limit_ns);
    $finish;
  endtask

  task automatic run_cycles(bit from_model);
    logic [STIM_W-1:0] line;
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      @(posedge clk);
      #(period_ns / 4.0);
      line = from_model ? stim_memory[cycle] : directed_line(cycle);
      drive(line);
      record_port(line);
      #(period_ns / 2.0);
      if (from_model)
        check_model();
      else
        check_reference();
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_pilot = 1'b0;
    in_data = '0;
    phase_cos = '0;
    phase_sin = '0;
    choice_index = '0;
    cfg_threshold = '0;
    cfg_test_cos = '0;
    cfg_test_sin = '0;
    cfg_acquire = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    first_reset = -1;
    foreach (port[i])
      port[i] = '0;
    acquire_level = 1'b0;
    for (int b = 0; b < TP; b++) begin
      next_test_cos[10*b +: 10] = test_cos_reset(b);
      next_test_sin[10*b +: 10] = test_sin_reset(b);
    end
    next_threshold = THRESH_RESET;

    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_F491;
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B1 + 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tile_random";
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 33 + test_name.getc(i);
    $display("test %s, clk period %0.4f ns, %0d test phases", test_name, period_ns, TP);

    if (test_name == "reset" || test_name == "settings") begin
      total_cycles = 2400;
    end else begin
      load_case({"tests/cases/tile/", test_name, "/"});
    end
    fork
      core_clock();
      watchdog(1.0 + (total_cycles + 100) * period_ns * 2.0);
    join_none
    if (total_cycles > 0)
      run_cycles(test_name != "reset" && test_name != "settings");

    $display("FIGURE cycles %0d", total_cycles);
    $display("summary: test %s, %0d checks, %0d mismatches", test_name, checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
