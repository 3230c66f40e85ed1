`timescale 1ns/1ps

module cpr_top_tb;

  import cpr_pkg::*;

  localparam int MAX_CYCLES = 8192;
  localparam int LATENCY = 100;
  localparam int HISTORY = 256;
  localparam int RING_HISTORY = 64;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_COMMITS = 64;
  localparam int MAX_WRITES = 9;
  localparam int RING_READY = 9;
  localparam int SETTLE_CYCLES = 300;
  localparam real RING_PERIOD = 10.0;

  // expected beat at the fec port
  localparam logic [1:0] BEAT_FREE = 2'd0;
  localparam logic [1:0] BEAT_VALID = 2'd1;
  localparam logic [1:0] BEAT_IDLE = 2'd2;
  localparam logic [1:0] BEAT_EITHER = 2'd3;

  // expected byte at the ring output
  localparam logic [1:0] BYTE_CHECK = 2'd0;
  localparam logic [1:0] BYTE_FREE = 2'd1;
  localparam logic [1:0] BYTE_QUIET = 2'd2;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_FRAMED = 1;

  localparam int ADDRESS_KP = 'h14;
  localparam int ADDRESS_KI = 'h15;
  localparam int ADDRESS_COUNT_HI = 'h16;
  localparam int ADDRESS_KP_ACQ = 'h19;
  localparam int ADDRESS_KI_ACQ = 'h1A;
  localparam int ADDRESS_LOCK_HI = 'h1C;
  localparam int ADDRESS_COMMIT = 'h20;
  localparam int ADDRESS_COMMITS = 'h40;
  localparam int ADDRESS_STATE = 'h41;
  localparam int ADDRESS_OFFSLOT_LO = 'h48;
  localparam int ADDRESS_OFFSLOT_HI = 'h49;
  localparam int ADDRESS_ID = 'h7F;

  typedef struct packed {
    logic reset_n;
    logic valid;
    logic [7:0] data;
    logic in_frame;
    logic [15:0] frame;
  } ring_item_t;

  typedef struct packed {
    logic [1:0] mode;
    logic valid;
    logic [7:0] data;
    logic [1:0] position;
    logic addressed;
    logic read;
    logic in_frame;
    logic [15:0] frame;
  } ring_record_t;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic eq_valid;
  logic eq_pilot;
  logic [511:0] eq_data;
  logic fec_valid;
  logic fec_pilot;
  logic fec_slip;
  logic [511:0] fec_data;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  cpr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .eq_valid(eq_valid),
    .eq_pilot(eq_pilot),
    .eq_data(eq_data),
    .fec_valid(fec_valid),
    .fec_pilot(fec_pilot),
    .fec_slip(fec_slip),
    .fec_data(fec_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  bit model_run;
  real period_ns;
  real clock_start;
  real ring_phase;
  int preroll;
  int core_cycle;
  int core_driven_cycle;
  int ring_cycle;
  int ring_driven_cycle;
  int checks = 0;
  int failures = 0;
  int unsigned random_state;
  event core_driven;
  event ring_driven;
  event ring_sampled;

  // model case
  logic [519:0] stim_memory [MAX_CYCLES];
  logic [519:0] expect_memory [MAX_CYCLES];
  logic [514:0] output_memory [MAX_CYCLES];
  int case_cycles;
  int case_phases;
  int kick_cycle;
  int kick_latency;
  int sustained_start;
  int sustained_end;
  logic [15:0] final_value [6];
  bit final_given [6];
  int commit_total;
  int commit_cycle [MAX_COMMITS];
  int commit_writes [MAX_COMMITS];
  int commit_address [MAX_COMMITS][MAX_WRITES];
  int commit_value [MAX_COMMITS][MAX_WRITES];
  int commit_start [MAX_COMMITS];
  real commit_offset [MAX_COMMITS];

  // own traffic at the equalizer port
  logic [1:0] beat_kind [HISTORY];
  logic beat_pilot [HISTORY];
  logic [511:0] beat_data [HISTORY];
  bit core_reset_seen;
  int core_fall;
  int core_rise;
  int core_reset_left;
  int traffic_mode;
  int valid_percent;
  int offslot_left;
  int skip_left;
  int relock_wait;
  bit frame_locked;
  int frame_origin;
  int missed_in_row;
  int model_missed;
  int model_offslot;
  int model_accepted;
  int commits_applied;
  int core_lock;
  bit model_acquisition;
  logic [511:0] beat_tile [HISTORY];
  logic beat_slip [HISTORY];
  int beat_group [$];
  int tile_turn;
  int turn_at;
  int turn_next;
  int read_correction;
  int last_decision;
  int model_slips;
  bit pilot_metric;
  int offslot_cycle;
  int plan_count;
  int plan_address [16];
  int plan_value [16];

  // ring
  ring_item_t ring_queue [$];
  ring_record_t ring_record [RING_HISTORY];
  bit ring_reset_seen;
  bit ring_pin;
  int ring_fall;
  int ring_rise;
  int ring_counter;
  logic [7:0] ring_hop;
  logic [7:0] ring_command;
  int frame_next;
  logic [7:0] frame_back [MAX_FRAMES][4];
  int frame_length [MAX_FRAMES];
  int frame_seen [MAX_FRAMES];
  bit frame_lost [MAX_FRAMES];
  logic [7:0] register_model [128];

  function automatic void report(string text);
    failures++;
    if (failures <= 40)
      $display("mismatch: %s (%0.3f ns, core cycle %0d, ring cycle %0d)", text, $realtime, core_cycle, ring_cycle);
    else if (failures == 41)
      $display("mismatch: further mismatches are counted only");
  endfunction

  function automatic void check(bit ok, string text);
    checks++;
    if (!ok)
      report(text);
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

  function automatic int wrap(int value, int size);
    return ((value % size) + size) % size;
  endfunction

  // symbols

  function automatic logic [7:0] random_level();
    return 8'(8 * random_below(16) - 60);
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] beat;
    for (int k = 0; k < SYMBOLS; k++)
      beat[16*k +: 16] = {random_level(), random_level()};
    return beat;
  endfunction

  function automatic int pilot_level(int index);
    return PILOT_PATTERN[index] ? -PILOT_LEVEL : PILOT_LEVEL;
  endfunction

  function automatic logic [511:0] pilot_beat();
    logic [511:0] beat;
    for (int k = 0; k < SYMBOLS; k++)
      beat[16*k +: 16] = {8'(pilot_level(2 * k)), 8'(pilot_level(2 * k + 1))};
    return beat;
  endfunction

  // quadrant turn by a multiple of 90 degrees, and the read side's correction of it
  function automatic logic [511:0] turn_beat(logic [511:0] beat, int quarters);
    logic [511:0] turned;
    logic [7:0] i;
    logic [7:0] q;
    for (int k = 0; k < SYMBOLS; k++) begin
      i = beat[16*k+8 +: 8];
      q = beat[16*k +: 8];
      case (quarters % 4)
        1: turned[16*k +: 16] = {negate(q), i};
        2: turned[16*k +: 16] = {negate(i), negate(q)};
        3: turned[16*k +: 16] = {q, negate(i)};
        default: turned[16*k +: 16] = {i, q};
      endcase
    end
    return turned;
  endfunction

  function automatic logic [7:0] negate(logic [7:0] value);
    return (value == 8'h80) ? 8'h7F : -value;
  endfunction

  function automatic logic [511:0] correct_beat(logic [511:0] beat, int correction);
    logic [511:0] corrected;
    logic [7:0] i;
    logic [7:0] q;
    for (int k = 0; k < SYMBOLS; k++) begin
      i = beat[16*k+8 +: 8];
      q = beat[16*k +: 8];
      case (correction % 4)
        1: corrected[16*k +: 16] = {q, negate(i)};
        2: corrected[16*k +: 16] = {negate(i), negate(q)};
        3: corrected[16*k +: 16] = {negate(q), i};
        default: corrected[16*k +: 16] = {i, q};
      endcase
    end
    return corrected;
  endfunction

  // pilot symbols with one axis moved in by 1, 3, 5 or 7, in pairs whose
  // phase errors cancel in acquisition and tracking, so M is 128 with odd
  // terms and the zero candidate still wins
  function automatic logic [511:0] metric_pilot_beat();
    logic [511:0] beat;
    int a;
    int b;
    int step;
    bit move_i;
    bit previous_i;
    previous_i = 1'b0;
    for (int k = 0; k < SYMBOLS; k++) begin
      a = pilot_level(2 * k) / PILOT_LEVEL;
      b = pilot_level(2 * k + 1) / PILOT_LEVEL;
      step = 2 * ((k / 2) % 4) + 1;
      if (k % 2 == 0)
        move_i = 1'b1;
      else
        move_i = (a * b * pilot_level(2 * k - 2) * pilot_level(2 * k - 1) / (PILOT_LEVEL * PILOT_LEVEL)) == -1;
      beat[16*k +: 16] = move_i ? {8'((60 - step) * a), 8'(60 * b)} : {8'(60 * a), 8'((60 - step) * b)};
    end
    return beat;
  endfunction

  function automatic int symbol_i(logic [511:0] beat, int k);
    return int'($signed(beat[16*k+8 +: 8]));
  endfunction

  function automatic int symbol_q(logic [511:0] beat, int k);
    return int'($signed(beat[16*k +: 8]));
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

  function automatic string beat_difference(logic [511:0] got, logic [511:0] wanted);
    int first;
    int count;
    first = -1;
    count = 0;
    for (int k = 0; k < SYMBOLS; k++)
      if (got[16*k +: 16] !== wanted[16*k +: 16]) begin
        count++;
        if (first < 0)
          first = k;
      end
    if (first < 0)
      return "no symbol differs";
    return $sformatf("%0d symbols differ, first symbol %0d is (%0d, %0d), expected (%0d, %0d)", count, first,
                     symbol_i(got, first), symbol_q(got, first), symbol_i(wanted, first), symbol_q(wanted, first));
  endfunction

  // register map

  function automatic int register_kind(int address);
    if (address <= 1)
      return 1;
    if (address >= 4 && address < 4 + 4 * TEST_PHASES)
      return 1;
    if (address >= 'h14 && address <= 'h1C)
      return 1;
    if (address == ADDRESS_COMMIT)
      return 2;
    if ((address >= 'h40 && address <= 'h49) || address == ADDRESS_ID)
      return 3;
    return 0;
  endfunction

  function automatic logic [7:0] setting_reset(int address);
    logic [TRIG_W-1:0] trig;
    if (address >= 4 && address < 4 + 4 * TEST_PHASES) begin
      trig = (address % 4 < 2) ? test_cos_reset((address - 4) / 4) : test_sin_reset((address - 4) / 4);
      return (address % 2 == 0) ? trig[7:0] : {6'b0, trig[9:8]};
    end
    case (address)
      'h00: return THRESH_RESET[7:0];
      'h01: return THRESH_RESET[15:8];
      'h14: return KP_RESET;
      'h15: return KI_RESET;
      'h16: return {2'b0, COUNT_HI_RESET};
      'h17: return VAR_LO_RESET[7:0];
      'h18: return VAR_LO_RESET[15:8];
      'h19: return KP_ACQ_RESET;
      'h1A: return KI_ACQ_RESET;
      'h1B: return LOCK_RESET[7:0];
      'h1C: return {3'b0, LOCK_RESET[12:8]};
      default: return 8'h00;
    endcase
  endfunction

  // unused bits of a setting read as zero
  function automatic logic [7:0] setting_mask(int address);
    if (address >= 4 && address < 4 + 4 * TEST_PHASES && address % 2 == 1)
      return 8'h03;
    if (address == ADDRESS_COUNT_HI)
      return 8'h3F;
    if (address == ADDRESS_LOCK_HI)
      return 8'h1F;
    return 8'hFF;
  endfunction

  function automatic logic [7:0] status_expected(int address);
    case (address)
      'h40: return 8'(commits_applied);
      'h41: return {4'b0, 2'(read_correction), model_acquisition, frame_locked};
      'h44: return 8'(model_slips);
      'h45: return 8'(model_slips >> 8);
      'h46: return 8'(model_missed);
      'h47: return 8'(model_missed >> 8);
      'h48: return 8'(model_offslot);
      'h49: return 8'(model_offslot >> 8);
      'h7F: return RING_ID;
      default: return 8'h00;
    endcase
  endfunction

  function automatic void register_model_reset();
    for (int address = 0; address < 128; address++)
      register_model[address] = setting_reset(address);
  endfunction

  // clocks

  task automatic core_clock();
    longint edge_index;
    real next;
    edge_index = 0;
    forever begin
      next = clock_start + edge_index * period_ns;
      #(next - $realtime);
      clk = 1'b1;
      #(next + period_ns / 2.0 - $realtime);
      clk = 1'b0;
      edge_index++;
    end
  endtask

  task automatic ring_clock();
    longint edge_index;
    real next;
    edge_index = 0;
    forever begin
      next = ring_phase + edge_index * RING_PERIOD;
      #(next - $realtime);
      ring_clk = 1'b1;
      #(next + RING_PERIOD / 2.0 - $realtime);
      ring_clk = 1'b0;
      edge_index++;
    end
  endtask

  task automatic watchdog(real limit_ns);
    #(limit_ns);
    report("watchdog: the run did not finish in time");
    $display("BENCH FAIL watchdog after %0.1f ns", limit_ns);
    $finish;
  endtask

  // core port, one cycle at a time

  task automatic core_loop();
    forever begin
      @(posedge clk);
      core_cycle++;
      #(period_ns / 4.0);
      if (model_run)
        model_drive();
      else
        traffic_drive();
      core_driven_cycle = core_cycle;
      -> core_driven;
      #(period_ns / 2.0);
      if (model_run)
        model_sample();
      else
        traffic_sample();
    end
  endtask

  task automatic wait_core_driven(int cycle);
    while (core_driven_cycle < cycle)
      @(core_driven);
  endtask

  function automatic void model_drive();
    logic [519:0] line;
    if (core_cycle < 0) begin
      rst_n = 1'b0;
      eq_valid = 1'b0;
      eq_pilot = 1'b0;
      eq_data = '0;
    end else if (core_cycle < case_cycles) begin
      line = stim_memory[core_cycle];
      rst_n = line[514];
      eq_valid = line[513];
      eq_pilot = line[512];
      eq_data = line[511:0];
    end else begin
      eq_valid = 1'b0;
      eq_pilot = 1'b0;
    end
  endfunction

  function automatic void model_sample();
    logic [519:0] line;
    logic [2:0] flags;
    if (core_cycle < 0 || core_cycle >= case_cycles)
      return;
    line = expect_memory[core_cycle];
    flags = {fec_valid, fec_pilot, fec_slip};
    output_memory[core_cycle] = {flags, fec_data};
    if (line[516]) begin
      checks++;
      if ($isunknown(flags) || flags !== line[514:512])
        report($sformatf("cycle %0d fec_valid/fec_pilot/fec_slip %b, model %b", core_cycle, flags, line[514:512]));
    end
    if (line[515]) begin
      checks++;
      if (fec_data !== line[511:0])
        report($sformatf("cycle %0d fec_data: %s", core_cycle, beat_difference(fec_data, line[511:0])));
    end
  endfunction

  // own traffic: exact constellation points at zero carrier phase leave the block unchanged

  function automatic void frame_restart();
    frame_locked = 1'b0;
    missed_in_row = 0;
    model_missed = 0;
    model_offslot = 0;
    model_accepted = 0;
    relock_wait = 0;
    commits_applied = 0;
    core_lock = int'(LOCK_RESET);
    model_acquisition = 1'b1;
    tile_turn = 0;
    turn_at = -1;
    read_correction = 0;
    last_decision = 0;
    model_slips = 0;
    beat_group.delete();
  endfunction

  // frame events: 0 none, 1 accepted pilot, 2 pilot that locks the frame, 3 missing pilot
  function automatic int frame_step(int cycle, bit valid, bit pilot);
    if (!frame_locked) begin
      if (valid && pilot) begin
        frame_locked = 1'b1;
        frame_origin = cycle;
        missed_in_row = 0;
        model_accepted++;
        return 2;
      end
      return 0;
    end
    if (wrap(cycle - frame_origin, FRAME) == 0) begin
      if (valid && pilot) begin
        missed_in_row = 0;
        model_accepted++;
        return 1;
      end
      model_missed++;
      missed_in_row++;
      if (missed_in_row == MISS_LIMIT)
        frame_locked = 1'b0;
      return 3;
    end
    if (valid && pilot)
      model_offslot++;
    return 0;
  endfunction

  // the beats up to a frame mark leave with the correction that the next decision sets
  function automatic void close_group(int correction);
    bit slip;
    slip = correction != read_correction;
    foreach (beat_group[i]) begin
      beat_data[beat_group[i]] = correct_beat(beat_tile[beat_group[i]], correction);
      beat_slip[beat_group[i]] = slip;
    end
    beat_group.delete();
    read_correction = correction;
  endfunction

  function automatic void decide(int decision);
    if (decision != last_decision)
      model_slips++;
    last_decision = decision;
  endfunction

  function automatic void kill_beats(int fall);
    int index;
    for (int cycle = fall + 1; cycle < fall + LATENCY; cycle++) begin
      index = wrap(cycle, HISTORY);
      if (cycle <= fall + 4) begin
        if (beat_kind[index] == BEAT_VALID)
          beat_kind[index] = BEAT_EITHER;
      end else begin
        beat_kind[index] = BEAT_IDLE;
      end
    end
  endfunction

  function automatic void traffic_drive();
    int cycle;
    int index;
    int event_kind;
    bit valid;
    bit pilot;
    bit accepted;
    logic [511:0] data;
    logic [1:0] kind;
    cycle = core_cycle;

    // reset pin
    if (core_reset_left > 0) begin
      if (rst_n !== 1'b0) begin
        core_fall = cycle;
        core_reset_seen = 1'b1;
        kill_beats(cycle);
        frame_restart();
      end
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      if (rst_n === 1'b0)
        core_rise = cycle;
      rst_n = 1'b1;
    end

    // beat
    valid = 1'b0;
    pilot = 1'b0;
    accepted = 1'b0;
    event_kind = 0;
    data = random_beat();
    if (!core_reset_seen || rst_n == 1'b0 || cycle - core_rise < 2) begin
      valid = random_below(2) == 1;
      pilot = random_below(2) == 1;
      kind = core_reset_seen ? BEAT_IDLE : BEAT_FREE;
    end else if (cycle - core_rise == 2) begin
      valid = 1'b1;
      kind = BEAT_EITHER;
    end else begin
      if (traffic_mode == TRAFFIC_FRAMED) begin
        if (!frame_locked) begin
          if (relock_wait > 0) begin
            relock_wait--;
            valid = random_below(100) < valid_percent;
          end else begin
            valid = 1'b1;
            pilot = 1'b1;
          end
        end else if (wrap(cycle - frame_origin, FRAME) == 0) begin
          if (skip_left > 0) begin
            skip_left--;
            valid = random_below(2) == 1;
            if (missed_in_row == MISS_LIMIT - 1)
              relock_wait = 1 + random_below(30);
          end else begin
            valid = 1'b1;
            pilot = 1'b1;
          end
        end else if (offslot_left > 0) begin
          offslot_left--;
          offslot_cycle = cycle;
          valid = 1'b1;
          pilot = 1'b1;
        end else begin
          valid = random_below(100) < valid_percent;
        end
      end
      event_kind = frame_step(cycle, valid, pilot);
      accepted = event_kind == 1 || event_kind == 2;
      kind = valid ? BEAT_VALID : BEAT_IDLE;
    end
    if (pilot)
      data = pilot_metric ? metric_pilot_beat() : pilot_beat();
    eq_valid = valid;
    eq_pilot = pilot;
    eq_data = data;

    index = wrap(cycle + LATENCY, HISTORY);
    if (cycle == turn_at)
      tile_turn = turn_next;
    beat_kind[index] = kind;
    beat_pilot[index] = accepted;
    beat_tile[index] = turn_beat(data, tile_turn);
    beat_data[index] = correct_beat(beat_tile[index], read_correction);
    beat_slip[index] = 1'b0;
    if (kind != BEAT_FREE && kind != BEAT_IDLE)
      beat_group.push_back(index);
    case (event_kind)
      1: begin
        close_group(tile_turn);
        decide(tile_turn);
      end
      2: begin
        close_group(read_correction);
        decide(tile_turn);
      end
      3: close_group(last_decision);
      default: ;
    endcase
  endfunction

  function automatic void traffic_sample();
    int index;
    logic [1:0] kind;
    index = wrap(core_cycle, HISTORY);
    kind = beat_kind[index];
    beat_kind[index] = BEAT_FREE;
    if (kind == BEAT_FREE)
      return;
    checks++;
    if ($isunknown({fec_valid, fec_pilot, fec_slip})) begin
      report($sformatf("fec flags unknown: valid %b pilot %b slip %b", fec_valid, fec_pilot, fec_slip));
      return;
    end
    case (kind)
      BEAT_VALID: begin
        if (fec_valid !== 1'b1)
          report("fec_valid low for a beat that was taken");
        else if (fec_pilot !== beat_pilot[index] || fec_slip !== beat_slip[index])
          report($sformatf("fec_pilot %b fec_slip %b, expected %b %b", fec_pilot, fec_slip, beat_pilot[index], beat_slip[index]));
        else if (fec_data !== beat_data[index])
          report($sformatf("fec_data: %s", beat_difference(fec_data, beat_data[index])));
      end
      BEAT_IDLE: begin
        if (fec_valid !== 1'b0 || fec_pilot !== 1'b0 || fec_slip !== 1'b0)
          report($sformatf("fec valid/pilot/slip %b%b%b where no beat may leave", fec_valid, fec_pilot, fec_slip));
      end
      default: begin
        if (fec_slip !== (fec_valid === 1'b1 && beat_slip[index]))
          report($sformatf("fec_slip %b near a reset", fec_slip));
        else if (fec_valid === 1'b1 && (fec_pilot !== beat_pilot[index] || fec_data !== beat_data[index]))
          report($sformatf("beat near a reset leaves changed: pilot %b, %s", fec_pilot, beat_difference(fec_data, beat_data[index])));
        else if (fec_valid !== 1'b1 && fec_pilot !== 1'b0)
          report("fec_pilot high on a bubble");
      end
    endcase
  endfunction

  // ring port, one cycle at a time

  task automatic ring_loop();
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(RING_PERIOD / 4.0);
      ring_drive();
      ring_driven_cycle = ring_cycle;
      -> ring_driven;
      #(RING_PERIOD / 2.0);
      ring_sample();
      -> ring_sampled;
    end
  endtask

  task automatic wait_ring_driven(int cycle);
    while (ring_driven_cycle < cycle)
      @(ring_driven);
  endtask

  function automatic void release_record(int cycle);
    int index;
    if (cycle < 0)
      return;
    index = wrap(cycle, RING_HISTORY);
    if (ring_record[index].mode == BYTE_CHECK)
      ring_record[index].mode = BYTE_FREE;
  endfunction

  // bytes near a reset edge may be taken or lost, so they are not checked
  function automatic void ring_drive();
    ring_item_t item;
    ring_record_t record;
    int cycle;
    cycle = ring_cycle;
    if (ring_queue.size() > 0)
      item = ring_queue.pop_front();
    else
      item = '{reset_n: 1'b1, valid: 1'b0, data: 8'h00, in_frame: 1'b0, frame: 16'h0};
    ring_rst_n = item.reset_n;
    ring_in_valid = item.valid;
    ring_in_data = item.data;

    if (!item.reset_n && ring_pin) begin
      ring_fall = cycle;
      ring_reset_seen = 1'b1;
      release_record(cycle - 1);
      release_record(cycle - 2);
    end
    if (item.reset_n && !ring_pin)
      ring_rise = cycle;
    ring_pin = item.reset_n;

    record = '0;
    record.mode = BYTE_CHECK;
    if (!ring_reset_seen)
      record.mode = BYTE_FREE;
    else if (!item.reset_n)
      record.mode = (cycle - ring_fall < 2) ? BYTE_FREE : BYTE_QUIET;
    else if (cycle - ring_rise < 2)
      record.mode = BYTE_QUIET;
    else if (cycle - ring_rise == 2) begin
      record.mode = BYTE_FREE;
      if (item.valid)
        report("bench schedule: a ring byte stands in the cycle whose acceptance is uncertain");
    end

    if (record.mode == BYTE_CHECK && item.valid) begin
      record.position = 2'(ring_counter);
      if (ring_counter == 0)
        ring_hop = item.data;
      if (ring_counter == 1)
        ring_command = item.data;
      ring_counter = (ring_counter + 1) % 4;
    end else begin
      ring_counter = 0;
    end
    record.valid = item.valid;
    record.data = item.data;
    record.addressed = (record.position == 0) ? (item.data == 8'h00) : (ring_hop == 8'h00);
    record.read = !ring_command[7];
    record.in_frame = item.in_frame;
    record.frame = item.frame;
    ring_record[wrap(cycle, RING_HISTORY)] = record;
  endfunction

  function automatic void ring_sample();
    ring_record_t record;
    logic [7:0] wanted;
    int frame;
    if (ring_cycle < 2)
      return;
    record = ring_record[wrap(ring_cycle - 2, RING_HISTORY)];
    if (record.mode == BYTE_QUIET) begin
      checks++;
      if (ring_out_valid !== 1'b0)
        report("ring_out_valid high while the ring is in reset");
    end else if (record.mode == BYTE_CHECK) begin
      checks++;
      if (ring_out_valid !== record.valid)
        report($sformatf("ring_out_valid %b two cycles after ring_in_valid %b", ring_out_valid, record.valid));
      else if (record.valid) begin
        wanted = record.data;
        if (record.position == 0)
          wanted = record.data - 8'd1;
        if (record.position == 2 && record.addressed && record.read)
          wanted = ring_out_data;
        if (record.position == 3 && record.addressed)
          wanted = {record.data[7:2], ring_out_data[1], 1'b1};
        if (ring_out_data !== wanted)
          report($sformatf("ring byte %0d of a frame forwarded as %h, expected %h", record.position, ring_out_data, wanted));
      end
    end
    if (record.in_frame) begin
      frame = int'(record.frame);
      if (record.mode != BYTE_CHECK || ring_out_valid !== 1'b1)
        frame_lost[frame] = 1'b1;
      if (frame_seen[frame] < 4)
        frame_back[frame][frame_seen[frame]] = ring_out_data;
      frame_seen[frame]++;
    end
  endfunction

  // ring frames

  function automatic int ring_new_frame(int length);
    int frame;
    frame = frame_next;
    frame_next = (frame_next + 1) % MAX_FRAMES;
    frame_length[frame] = length;
    frame_seen[frame] = 0;
    frame_lost[frame] = 1'b0;
    for (int i = 0; i < 4; i++)
      frame_back[frame][i] = 8'h00;
    return frame;
  endfunction

  function automatic int ring_frame(logic [7:0] hop, logic [7:0] command, logic [7:0] data, logic [7:0] status,
                                    int length = 4, logic reset_n = 1'b1);
    int frame;
    logic [7:0] bytes [4];
    frame = ring_new_frame(length);
    bytes[0] = hop;
    bytes[1] = command;
    bytes[2] = data;
    bytes[3] = status;
    for (int i = 0; i < length; i++)
      ring_queue.push_back('{reset_n: reset_n, valid: 1'b1, data: bytes[i], in_frame: 1'b1, frame: 16'(frame)});
    return frame;
  endfunction

  function automatic void ring_idle(int cycles, logic reset_n = 1'b1);
    for (int i = 0; i < cycles; i++)
      ring_queue.push_back('{reset_n: reset_n, valid: 1'b0, data: 8'h00, in_frame: 1'b0, frame: 16'h0});
  endfunction

  function automatic int ring_read_frame(int address);
    return ring_frame(8'h00, {1'b0, 7'(address)}, 8'h00, 8'h00);
  endfunction

  function automatic int ring_write_frame(int address, logic [7:0] value);
    return ring_frame(8'h00, {1'b1, 7'(address)}, value, 8'h00);
  endfunction

  task automatic ring_wait(int frame);
    while (frame_seen[frame] < frame_length[frame])
      @(ring_sampled);
  endtask

  // answer of an addressed frame: acknowledged, error bit as expected
  task automatic expect_answer(int frame, bit error, string label);
    ring_wait(frame);
    checks++;
    if (frame_lost[frame])
      report($sformatf("%s: frame lost", label));
    else if (frame_back[frame][3][1] !== error)
      report($sformatf("%s: status byte %h, error bit expected %b", label, frame_back[frame][3], error));
  endtask

  task automatic expect_value(int frame, logic [7:0] wanted, string label);
    expect_answer(frame, 1'b0, label);
    checks++;
    if (!frame_lost[frame] && frame_back[frame][2] !== wanted)
      report($sformatf("%s: read %h, expected %h", label, frame_back[frame][2], wanted));
  endtask

  task automatic read_register(int address, output logic [7:0] value);
    int frame;
    frame = ring_read_frame(address);
    expect_answer(frame, 1'b0, $sformatf("read of %h", address));
    value = frame_back[frame][2];
  endtask

  task automatic expect_register(int address, logic [7:0] wanted, string label);
    expect_value(ring_read_frame(address), wanted, $sformatf("%s, register %h", label, address));
  endtask

  task automatic write_register(int address, logic [7:0] value);
    expect_answer(ring_write_frame(address, value), 1'b0, $sformatf("write of %h to %h", value, address));
    register_model[address] = value & setting_mask(address);
  endtask

  // every address, or the mapped ones, read back to back against the bench's copy
  task automatic sweep_registers(bit mapped_only, string label);
    int frames [128];
    int kind;
    for (int address = 0; address < 128; address++)
      if (!mapped_only || register_kind(address) != 0)
        frames[address] = ring_read_frame(address);
    for (int address = 0; address < 128; address++) begin
      kind = register_kind(address);
      if (mapped_only && kind == 0)
        continue;
      case (kind)
        0: expect_answer(frames[address], 1'b1, $sformatf("%s, unmapped %h", label, address));
        1: expect_value(frames[address], register_model[address], $sformatf("%s, setting %h", label, address));
        2: expect_value(frames[address], 8'h00, $sformatf("%s, COMMIT", label));
        default: expect_value(frames[address], status_expected(address), $sformatf("%s, status %h", label, address));
      endcase
    end
  endtask

  task automatic expect_status(string label);
    int frames [10];
    for (int i = 0; i < 10; i++)
      frames[i] = ring_read_frame(ADDRESS_COMMITS + i);
    for (int i = 0; i < 10; i++)
      expect_value(frames[i], status_expected(ADDRESS_COMMITS + i), $sformatf("%s, status %h", label, ADDRESS_COMMITS + i));
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(posedge clk);
    model_acquisition = (model_accepted >= 2) ? (core_lock == 0) : 1'b1;
  endtask

  task automatic commit_lock(logic [7:0] lock_high, string label);
    int write_frame;
    int commit_frame;
    write_frame = ring_write_frame(ADDRESS_LOCK_HI, lock_high);
    commit_frame = ring_write_frame(ADDRESS_COMMIT, 8'h01);
    expect_answer(write_frame, 1'b0, $sformatf("%s, LOCK_HI write", label));
    expect_answer(commit_frame, 1'b0, $sformatf("%s, COMMIT", label));
    register_model[ADDRESS_LOCK_HI] = lock_high;
    commits_applied++;
    core_lock = int'(lock_high) << 8;
  endtask

  task automatic wait_core(int cycle);
    while (core_cycle < cycle)
      @(posedge clk);
  endtask

  function automatic void plan_write(int address, logic [7:0] value);
    plan_address[plan_count] = address;
    plan_value[plan_count] = int'(value);
    plan_count++;
  endfunction

  // the candidate below zero turned by a multiple of 90 degrees and the zero
  // candidate at (0, 0), which no symbol fits, or every candidate at reset
  function automatic void plan_turn(int quarters);
    logic [TRIG_W-1:0] cosine [2];
    logic [TRIG_W-1:0] sine [2];
    int b;
    plan_count = 0;
    for (int i = 0; i < 2; i++) begin
      cosine[i] = test_cos_reset(ZERO_PHASE - 1 + i);
      sine[i] = test_sin_reset(ZERO_PHASE - 1 + i);
    end
    if (quarters != 0) begin
      cosine[0] = (quarters == 2) ? -10'sd511 : 10'sd0;
      sine[0] = (quarters == 1) ? 10'sd511 : ((quarters == 3) ? -10'sd511 : 10'sd0);
      cosine[1] = '0;
      sine[1] = '0;
    end
    for (int i = 0; i < 2; i++) begin
      b = ZERO_PHASE - 1 + i;
      plan_write(4 + 4 * b, cosine[i][7:0]);
      plan_write(5 + 4 * b, {6'b0, cosine[i][9:8]});
      plan_write(6 + 4 * b, sine[i][7:0]);
      plan_write(7 + 4 * b, {6'b0, sine[i][9:8]});
    end
    plan_write(ADDRESS_COMMIT, 8'h01);
  endfunction

  // core cycle in which the core should take a COMMIT whose data byte stands in the given ring cycle
  function automatic int take_cycle(int data_cycle);
    return int'($floor((ring_phase + (data_cycle + 2) * RING_PERIOD - clock_start) / period_ns + 1.5 + 0.5)) - preroll;
  endfunction

  // the expected turn is scheduled before the answers come back, since the applying pilot may pass first
  task automatic send_planned(int quarters, int apply_at, string label);
    int frames [16];
    for (int i = 0; i < plan_count; i++)
      frames[i] = ring_write_frame(plan_address[i], 8'(plan_value[i]));
    turn_at = apply_at;
    turn_next = quarters;
    commits_applied++;
    for (int i = 0; i < plan_count; i++) begin
      expect_answer(frames[i], 1'b0, $sformatf("%s, write %0d", label, i));
      if (register_kind(plan_address[i]) == 1)
        register_model[plan_address[i]] = 8'(plan_value[i]) & setting_mask(plan_address[i]);
    end
  endtask

  // sends the planned writes so that the core takes the COMMIT a given
  // number of cycles after a pilot at least two frames ahead
  task automatic send_planned_at(int offset, int quarters, int frames_later, output int pilot, input string label);
    int next_slot;
    int data_cycle;
    int error;
    bit found;
    found = 1'b0;
    next_slot = frame_origin + FRAME * ((core_cycle - frame_origin) / FRAME + 1);
    for (int j = 2; j < 40 && !found; j++) begin
      pilot = next_slot + FRAME * j;
      data_cycle = int'($floor((clock_start + (preroll + pilot + offset - 1.5) * period_ns - RING_PERIOD - ring_phase) / RING_PERIOD
                               + 0.5)) - 1;
      error = take_cycle(data_cycle) - (pilot + offset);
      if (error >= -1 && error <= 1 && data_cycle - 2 - 4 * (plan_count - 1) > ring_driven_cycle + 1)
        found = 1'b1;
    end
    if (!found) begin
      report("bench schedule: no ring cycle fits the commit");
      return;
    end
    wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
    if (ring_queue.size() != 0)
      report("bench schedule: ring queue not empty at a commit");
    send_planned(quarters, pilot + FRAME * frames_later, label);
  endtask

  task automatic wait_commit_done(string label);
    logic [7:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(ADDRESS_COMMIT, value);
      if (value == 8'h00)
        return;
    end
    report($sformatf("%s: COMMIT still reads %h after 40 polls", label, value));
  endtask

  // resets

  // the core pin rises with the ring pin, so that a request left by a random
  // start is cleared on the ring side before the core can take it.
  task automatic start_resets();
    int target;
    real rise_time;
    wait_ring_driven(0);
    ring_idle(4, 1'b0);
    ring_idle(4);
    rise_time = ring_phase + 5 * RING_PERIOD + RING_PERIOD / 4.0;
    target = int'($floor((rise_time - clock_start - period_ns / 4.0) / period_ns + 0.5)) - preroll;
    wait_core_driven(target - 7);
    core_reset_left = 6;
    wait_ring_driven(RING_READY);
    register_model_reset();
  endtask

  // both reset pins rise in the same core cycle; ring bytes and beats are offered while they are low
  task automatic reset_both_pins(logic [7:0] first_value, string label);
    int base;
    int rise;
    int target;
    int frame;
    real rise_time;
    base = ring_driven_cycle;
    if (ring_queue.size() != 0)
      report("bench schedule: ring queue not empty before a reset");
    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_KP)}, 8'h99, 8'h00, 4, 1'b0));
    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_COMMIT)}, 8'h01, 8'h00, 2, 1'b1));
    ring_idle(1);
    frame = ring_write_frame(ADDRESS_KP, first_value);
    rise = base + 1 + 4;
    rise_time = ring_phase + rise * RING_PERIOD + RING_PERIOD / 4.0;
    target = int'($floor((rise_time - clock_start - period_ns / 4.0) / period_ns + 0.5)) - preroll;
    wait_core_driven(target - 5);
    core_reset_left = 4;
    expect_answer(frame, 1'b0, $sformatf("%s, write in the fourth ring cycle after reset", label));
    register_model_reset();
    register_model[ADDRESS_KP] = first_value;
  endtask

  // model case files

  task automatic load_case();
    string folder;
    int descriptor;
    folder = {"tests/cases/top/", test_name, "/"};
    foreach (stim_memory[i]) begin
      stim_memory[i] = '1;
      expect_memory[i] = '1;
    end
    load_meta({folder, "meta.txt"});
    if (case_cycles <= 0 || case_cycles >= MAX_CYCLES) begin
      report($sformatf("meta.txt gives %0d cycles, which the bench cannot hold", case_cycles));
      return;
    end
    if (case_phases != TEST_PHASES)
      report($sformatf("case made for %0d test phases, package has %0d", case_phases, TEST_PHASES));
    foreach (final_given[i])
      if (!final_given[i])
        report($sformatf("meta.txt lacks final value %0d", i));

    descriptor = $fopen({folder, "stim.hex"}, "r");
    if (descriptor == 0) begin
      report({"cannot open ", folder, "stim.hex"});
      case_cycles = 0;
      return;
    end
    $fclose(descriptor);
    descriptor = $fopen({folder, "expect.hex"}, "r");
    if (descriptor == 0) begin
      report({"cannot open ", folder, "expect.hex"});
      case_cycles = 0;
      return;
    end
    $fclose(descriptor);
    $readmemh({folder, "stim.hex"}, stim_memory);
    $readmemh({folder, "expect.hex"}, expect_memory);
    for (int cycle = 0; cycle < case_cycles; cycle++) begin
      if (stim_memory[cycle][519:515] !== 5'b0 || expect_memory[cycle][519:517] !== 3'b0) begin
        report($sformatf("stim.hex or expect.hex has no proper line %0d", cycle));
        case_cycles = 0;
        return;
      end
    end
    if (stim_memory[case_cycles] !== '1 || expect_memory[case_cycles] !== '1)
      report("stim.hex or expect.hex is longer than meta.txt says");
    load_commits({folder, "commits.txt"});
  endtask

  task automatic load_meta(string path);
    int descriptor;
    int code;
    string line;
    string key;
    string value;
    string names [6];
    names = '{"final_COMMITS", "final_STATE", "final_PHASE", "final_SLIPS", "final_MISSED", "final_OFFSLOT"};
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      report({"cannot open ", path});
      return;
    end
    while (!$feof(descriptor)) begin
      line = "";
      code = $fgets(line, descriptor);
      if (code == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      code = $sscanf(line, "%s %s", key, value);
      if (code != 2)
        continue;
      if (key == "cycles")
        case_cycles = value.atoi();
      else if (key == "test_phases")
        case_phases = value.atoi();
      else if (key == "kick_cycle")
        kick_cycle = value.atoi();
      else if (key == "kick_latency")
        kick_latency = value.atoi();
      else if (key == "sustained_first")
        sustained_start = value.atoi();
      else if (key == "sustained_last")
        sustained_end = value.atoi() + 1;
      for (int i = 0; i < 6; i++)
        if (key == names[i]) begin
          final_value[i] = 16'(value.atohex());
          final_given[i] = 1'b1;
        end
    end
    $fclose(descriptor);
  endtask

  task automatic load_commits(string path);
    int descriptor;
    int code;
    int split;
    int writes;
    string line;
    string word;
    string words [$];
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      report({"cannot open ", path});
      return;
    end
    while (!$feof(descriptor)) begin
      line = "";
      code = $fgets(line, descriptor);
      if (code == 0)
        break;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      words.delete();
      word = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line.getc(i) == " " || line.getc(i) == "\t" || line.getc(i) == "\n" || line.getc(i) == "\r") begin
          if (word.len() > 0)
            words.push_back(word);
          word = "";
        end else begin
          word = {word, string'(line.getc(i))};
        end
      end
      if (word.len() > 0)
        words.push_back(word);
      if (words.size() == 0)
        continue;
      if (commit_total == MAX_COMMITS || words.size() > MAX_WRITES + 1) begin
        report({"commits.txt line beyond the bench's limits: ", line});
        continue;
      end
      commit_cycle[commit_total] = words[0].atoi();
      writes = 0;
      for (int i = 1; i < words.size(); i++) begin
        split = -1;
        for (int j = 0; j < words[i].len(); j++)
          if (words[i].getc(j) == "=")
            split = j;
        if (split <= 0 || split == words[i].len() - 1) begin
          report({"commits.txt word without ADDR=VALUE: ", words[i]});
          continue;
        end
        commit_address[commit_total][writes] = words[i].substr(0, split - 1).atohex();
        commit_value[commit_total][writes] = words[i].substr(split + 1, words[i].len() - 1).atohex();
        writes++;
      end
      commit_writes[commit_total] = writes;
      if (writes == 0 || commit_address[commit_total][writes - 1] != ADDRESS_COMMIT || commit_value[commit_total][writes - 1] != 1)
        report({"commits.txt line does not end with the COMMIT: ", line});
      if (commit_total > 0 && commit_cycle[commit_total] <= commit_cycle[commit_total - 1])
        report("commits.txt is not in cycle order");
      commit_total++;
    end
    $fclose(descriptor);
  endtask

  // the COMMIT's data byte is taken at the ring edge that ends its cycle, the
  // request level follows one ring cycle later, and the core's synchronizer
  // shows it about 1.5 core cycles after that, so the byte is timed to put the
  // core's take in the commit's cycle. The ring phase is chosen to keep every
  // commit of the case close to that target.
  function automatic real commit_target(int index);
    return clock_start + (preroll + commit_cycle[index] - 1.5) * period_ns - RING_PERIOD;
  endfunction

  function automatic int commit_edge(int index, real phase);
    return int'($floor((commit_target(index) - phase) / RING_PERIOD + 0.5));
  endfunction

  task automatic plan_commits();
    real best;
    real worst;
    real phase;
    real offset;
    // the core stays in reset until the ring's reset has acted
    preroll = 96;
    ring_phase = 3.0;
    if (commit_total == 0)
      return;
    forever begin
      best = 1.0e9;
      for (int step = 0; step < 100; step++) begin
        phase = 1.0 + 0.1 * step;
        worst = 0.0;
        for (int i = 0; i < commit_total; i++) begin
          offset = commit_target(i) - (phase + commit_edge(i, phase) * RING_PERIOD);
          if (offset < 0.0)
            offset = -offset;
          if (offset > worst)
            worst = offset;
        end
        if (worst < best) begin
          best = worst;
          ring_phase = phase;
        end
      end
      for (int i = 0; i < commit_total; i++) begin
        commit_start[i] = commit_edge(i, ring_phase) - 1 - 2 - 4 * (commit_writes[i] - 1);
        commit_offset[i] = (commit_target(i) - (ring_phase + commit_edge(i, ring_phase) * RING_PERIOD)) / period_ns;
      end
      if (commit_start[0] >= RING_READY + 1)
        break;
      preroll += 16;
    end
    for (int i = 1; i < commit_total; i++)
      if (commit_start[i] < commit_start[i - 1] + 4 * commit_writes[i - 1] + 4)
        report($sformatf("commits %0d and %0d are too close to send over the ring", i - 1, i));
    $display("ring phase %0.1f ns, preroll %0d cycles, commit take within %0.2f core cycles of its target", ring_phase, preroll,
             best / period_ns);
  endtask

  task automatic send_commits();
    int frames [MAX_WRITES];
    for (int i = 0; i < commit_total; i++) begin
      wait_ring_driven(commit_start[i] - 1);
      if (ring_queue.size() != 0)
        report("bench schedule: ring queue not empty at a commit");
      for (int j = 0; j < commit_writes[i]; j++)
        frames[j] = ring_write_frame(commit_address[i][j], 8'(commit_value[i][j]));
      for (int j = 0; j < commit_writes[i]; j++)
        expect_answer(frames[j], 1'b0, $sformatf("commit %0d at cycle %0d, write %0d", i, commit_cycle[i], j));
    end
  endtask

  task automatic read_finals();
    int frames [10];
    logic [15:0] value;
    string names [6];
    names = '{"COMMITS", "STATE", "PHASE", "SLIPS", "MISSED", "OFFSLOT"};
    while (core_cycle < case_cycles + 120)
      @(posedge clk);
    for (int i = 0; i < 10; i++)
      frames[i] = ring_read_frame(ADDRESS_COMMITS + i);
    for (int i = 0; i < 10; i++)
      expect_answer(frames[i], 1'b0, $sformatf("final read of %h", ADDRESS_COMMITS + i));
    for (int i = 0; i < 6; i++) begin
      if (i < 2)
        value = {8'h00, frame_back[frames[i]][2]};
      else
        value = {frame_back[frames[2 * i - 1]][2], frame_back[frames[2 * i - 2]][2]};
      checks++;
      if (final_given[i] && value !== final_value[i])
        report($sformatf("final %s %h, model %h", names[i], value, final_value[i]));
    end
  endtask

  // figures of the sustained workload

  function automatic real port_time(int cycle);
    return clock_start + (preroll + cycle) * period_ns;
  endfunction

  task automatic workload_figures();
    int run;
    int best;
    int first;
    int last;
    int beats;
    int count;
    logic [514:0] steady;
    logic [514:0] steady_pilot;
    logic [514:0] beat;
    bit found;
    if (sustained_end <= sustained_start) begin
      run = 0;
      best = 0;
      for (int cycle = 0; cycle < case_cycles; cycle++) begin
        run = (stim_memory[cycle][514] && stim_memory[cycle][513]) ? run + 1 : 0;
        if (run > best) begin
          best = run;
          sustained_end = cycle + 1;
          sustained_start = cycle + 1 - run;
        end
      end
    end
    first = sustained_start + LATENCY;
    last = sustained_end + LATENCY;
    if (last > case_cycles)
      last = case_cycles;
    checks++;
    if (last - first < 1000) begin
      report($sformatf("sustained part of %0d cycles is too short to measure", last - first));
    end else begin
      beats = 0;
      for (int cycle = first; cycle < last; cycle++)
        if (output_memory[cycle][514])
          beats++;
      $display("FIGURE symbols_per_cycle %0.3f", real'(SYMBOLS * beats) / real'(last - first));
      $display("FIGURE sustained_start_ns %0.1f", port_time(first));
      $display("FIGURE sustained_end_ns %0.1f", port_time(last));
    end

    // loop latency: valid beats from the kick's output to the first that differs from the steady output
    checks++;
    found = 1'b0;
    if (kick_cycle <= 0 || kick_cycle + LATENCY >= case_cycles || !output_memory[kick_cycle + LATENCY][514]) begin
      report("kick beat not found at the output");
    end else begin
      steady = '0;
      steady_pilot = '0;
      for (int cycle = LATENCY; cycle < kick_cycle + LATENCY; cycle++)
        if (output_memory[cycle][514]) begin
          if (output_memory[cycle][513])
            steady_pilot = output_memory[cycle];
          else
            steady = output_memory[cycle];
        end
      count = 0;
      for (int cycle = kick_cycle + LATENCY + 1; cycle < case_cycles && count < 64 && !found; cycle++) begin
        beat = output_memory[cycle];
        if (!beat[514])
          continue;
        count++;
        if (beat[511:0] !== (beat[513] ? steady_pilot[511:0] : steady[511:0]))
          found = 1'b1;
      end
      if (!found)
        report("no output beat after the kick differs from the steady output");
      else begin
        $display("FIGURE loop_latency_cycles %0d", count);
        if (kick_latency >= 0 && kick_latency != count)
          $display("note: the case gives kick_latency %0d", kick_latency);
      end
    end
  endtask

  // symbol errors against the sent symbols, which are recovered from the
  // noise-free input with the carrier phase of the pilot before or after each
  // beat, whichever puts the beat on the grid
  task automatic symbol_errors();
    int start;
    int errors;
    int symbols;
    int total_errors;
    int total_symbols;
    start = -1;
    total_errors = 0;
    total_symbols = 0;
    for (int cycle = 0; cycle <= case_cycles; cycle++) begin
      if (cycle < case_cycles && stim_memory[cycle][514]) begin
        if (start < 0)
          start = cycle;
      end else if (start >= 0) begin
        segment_errors(start, cycle, cycle == case_cycles, errors, symbols);
        total_errors += errors;
        total_symbols += symbols;
        start = -1;
      end
    end
    checks++;
    $display("FIGURE symbol_errors %0d", total_errors);
    if (total_symbols == 0)
      report("no symbols to count errors on");
    else if (total_errors != 0)
      report($sformatf("%0d symbol errors in %0d symbols after lock", total_errors, total_symbols));
  endtask

  function automatic real pilot_angle(logic [511:0] data);
    real sum_real;
    real sum_imag;
    int ri;
    int rq;
    sum_real = 0.0;
    sum_imag = 0.0;
    for (int k = 0; k < SYMBOLS; k++) begin
      ri = symbol_i(data, k);
      rq = symbol_q(data, k);
      sum_real += ri * pilot_level(2 * k) + rq * pilot_level(2 * k + 1);
      sum_imag += rq * pilot_level(2 * k) - ri * pilot_level(2 * k + 1);
    end
    return $atan2(sum_imag, sum_real);
  endfunction

  function automatic real grid_distance(logic [511:0] data, real angle);
    real total;
    real x;
    real y;
    total = 0.0;
    for (int k = 0; k < SYMBOLS; k++) begin
      x = symbol_i(data, k) * $cos(angle) + symbol_q(data, k) * $sin(angle);
      y = symbol_q(data, k) * $cos(angle) - symbol_i(data, k) * $sin(angle);
      total += (x - slice_axis(int'($floor(x + 0.5)))) ** 2 + (y - slice_axis(int'($floor(y + 0.5)))) ** 2;
    end
    return total;
  endfunction

  task automatic segment_errors(int first, int stop, bit last_segment, output int errors, output int symbols);
    int pilot_cycle [$];
    real pilot_phase [$];
    real angle;
    real other;
    int next;
    int beats;
    int counted;
    int limit;
    int sent_i;
    int sent_q;
    real x;
    real y;
    logic [511:0] data;
    logic [514:0] beat;
    errors = 0;
    symbols = 0;
    for (int cycle = first; cycle < stop; cycle++)
      if (stim_memory[cycle][513] && stim_memory[cycle][512]) begin
        pilot_cycle.push_back(cycle);
        pilot_phase.push_back(pilot_angle(stim_memory[cycle][511:0]));
      end
    if (pilot_cycle.size() == 0) begin
      report($sformatf("segment from cycle %0d has no pilot to find its carrier phase", first));
      return;
    end

    // the second half of the beats that leave before the segment ends
    limit = last_segment ? case_cycles - LATENCY : stop - LATENCY - 5;
    beats = 0;
    for (int cycle = first; cycle < limit; cycle++)
      if (stim_memory[cycle][513] && !stim_memory[cycle][512])
        beats++;
    counted = 0;
    next = 0;
    for (int cycle = first; cycle < limit; cycle++) begin
      if (!stim_memory[cycle][513] || stim_memory[cycle][512])
        continue;
      counted++;
      while (next < pilot_cycle.size() && pilot_cycle[next] <= cycle)
        next++;
      if (counted <= beats / 2)
        continue;
      data = stim_memory[cycle][511:0];
      angle = pilot_phase[(next > 0) ? next - 1 : 0];
      if (next > 0 && next < pilot_cycle.size()) begin
        other = pilot_phase[next];
        if (grid_distance(data, other) < grid_distance(data, angle))
          angle = other;
      end
      beat = output_memory[cycle + LATENCY];
      if (!beat[514]) begin
        errors += SYMBOLS;
        symbols += SYMBOLS;
        continue;
      end
      for (int k = 0; k < SYMBOLS; k++) begin
        x = symbol_i(data, k) * $cos(angle) + symbol_q(data, k) * $sin(angle);
        y = symbol_q(data, k) * $cos(angle) - symbol_i(data, k) * $sin(angle);
        sent_i = slice_axis(int'($floor(x + 0.5)));
        sent_q = slice_axis(int'($floor(y + 0.5)));
        if (slice_axis(symbol_i(beat[511:0], k)) != sent_i || slice_axis(symbol_q(beat[511:0], k)) != sent_q)
          errors++;
        symbols++;
      end
    end
    $display("segment from cycle %0d: %0d pilots, %0d symbols counted, %0d symbol errors", first, pilot_cycle.size(), symbols,
             errors);
  endtask

  // runs

  task automatic run_model();
    load_case();
    if (case_cycles == 0)
      return;
    plan_commits();
    core_cycle = -preroll - 1;
    fork
      core_loop();
      ring_loop();
      core_clock();
      ring_clock();
      watchdog(port_time(case_cycles) + 5000.0);
    join_none
    ring_idle(1);
    ring_idle(4, 1'b0);
    ring_idle(4);
    register_model_reset();
    send_commits();
    read_finals();
    if (test_name == "workload")
      workload_figures();
    if (test_name == "static_phase" || test_name == "acquire")
      symbol_errors();
    $display("FIGURE cycles %0d", case_cycles);
  endtask

  task automatic run_ring();
    int pilot;
    int data_cycle;
    int frames [16];
    int frames128 [128];
    logic [7:0] values [128];
    logic [7:0] value;
    start_resets();

    // reset values of every address, with the core idle
    sweep_registers(1'b0, "after reset");

    // every setting written and read back, read-only and unmapped writes refused
    for (int address = 0; address < 128; address++)
      values[address] = 8'(random_next());
    for (int address = 0; address < 128; address++) begin
      frames128[address] = -1;
      case (register_kind(address))
        1: frames128[address] = ring_write_frame(address, values[address]);
        3: frames128[address] = ring_write_frame(address, values[address]);
        0: if (address % 5 == 0)
             frames128[address] = ring_write_frame(address, values[address]);
        default: ;
      endcase
    end
    for (int address = 0; address < 128; address++) begin
      if (frames128[address] < 0)
        continue;
      expect_answer(frames128[address], register_kind(address) != 1, $sformatf("write to %h", address));
      if (register_kind(address) == 1)
        register_model[address] = values[address] & setting_mask(address);
    end
    sweep_registers(1'b1, "written");

    // back to reset values, one idle cycle between frames
    for (int address = 0; address < 128; address++) begin
      frames128[address] = -1;
      if (register_kind(address) == 1) begin
        frames128[address] = ring_write_frame(address, setting_reset(address));
        ring_idle(1);
      end
    end
    for (int address = 0; address < 128; address++)
      if (frames128[address] >= 0) begin
        expect_answer(frames128[address], 1'b0, $sformatf("restore of %h", address));
        register_model[address] = setting_reset(address);
      end
    sweep_registers(1'b1, "restored");

    // frames for other nodes pass with the hop count less one
    for (int i = 0; i < 16; i++)
      frames[i] = ring_frame(8'(1 + random_below(255)), (i % 2 == 0) ? {1'b1, 7'(ADDRESS_KP)} : 8'(random_next()),
                             8'(random_next()), 8'(random_next()));
    for (int i = 0; i < 16; i++) begin
      ring_wait(frames[i]);
      check(!frame_lost[frames[i]], "frame for another node lost");
    end
    expect_register(ADDRESS_KP, register_model[ADDRESS_KP], "after frames for other nodes");

    // partial frames end at an idle cycle
    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_KP)}, 8'h00, 8'h00, 1));
    ring_idle(2);
    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_KP)}, 8'h5A, 8'h00, 2));
    ring_idle(1);
    void'(ring_frame(8'h00, {1'b0, 7'(ADDRESS_ID)}, 8'h00, 8'h00, 3));
    ring_idle(1);
    frames[0] = ring_frame(8'h00, {1'b1, 7'(ADDRESS_KI)}, 8'h3C, 8'h00, 3);
    ring_idle(1);
    ring_wait(frames[0]);
    expect_register(ADDRESS_KP, register_model[ADDRESS_KP], "after a two-byte partial write");
    register_model[ADDRESS_KI] = 8'h3C;
    expect_register(ADDRESS_KI, 8'h3C, "after a three-byte partial write");
    write_register(ADDRESS_KI, setting_reset(ADDRESS_KI));
    expect_register(ADDRESS_ID, RING_ID, "identifier");

    // framed traffic at the equalizer port
    traffic_mode = TRAFFIC_FRAMED;
    valid_percent = 80;
    settle();
    expect_status("framed traffic");

    // the COMMIT reads as in flight right behind the commit, then clears
    frames[0] = ring_write_frame(ADDRESS_LOCK_HI, 8'h00);
    frames[1] = ring_write_frame(ADDRESS_COMMIT, 8'h01);
    frames[2] = ring_read_frame(ADDRESS_COMMIT);
    expect_answer(frames[0], 1'b0, "LOCK_HI write");
    expect_answer(frames[1], 1'b0, "COMMIT");
    expect_value(frames[2], 8'h01, "COMMIT read right behind the commit");
    register_model[ADDRESS_LOCK_HI] = 8'h00;
    commits_applied++;
    core_lock = 0;
    wait_commit_done("first commit");
    settle();
    expect_status("lock threshold 0 committed");

    // a COMMIT while one is in flight is refused
    frames[0] = ring_write_frame(ADDRESS_LOCK_HI, 8'h04);
    frames[1] = ring_write_frame(ADDRESS_COMMIT, 8'h01);
    frames[2] = ring_write_frame(ADDRESS_COMMIT, 8'h01);
    expect_answer(frames[0], 1'b0, "LOCK_HI write");
    expect_answer(frames[1], 1'b0, "COMMIT");
    expect_answer(frames[2], 1'b1, "COMMIT right behind a commit");
    register_model[ADDRESS_LOCK_HI] = 8'h04;
    commits_applied++;
    core_lock = int'(LOCK_RESET);
    wait_commit_done("second commit");
    settle();
    expect_status("lock threshold restored");

    // missing pilots, four of them unlock the frame
    skip_left = 1;
    settle();
    expect_status("one missing pilot");
    skip_left = 4;
    settle();
    settle();
    expect_status("four missing pilots and relock");

    // pilots with M = 128 against lock thresholds of 128 and 129
    pilot_metric = 1'b1;
    plan_count = 0;
    plan_write('h1B, 8'h80);
    plan_write(ADDRESS_LOCK_HI, 8'h00);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_planned(0, -1, "lock threshold 128");
    core_lock = 128;
    wait_commit_done("lock threshold 128");
    settle();
    model_acquisition = 1'b1;
    expect_status("pilots with M of 128 and lock threshold 128");
    plan_count = 0;
    plan_write('h1B, 8'h81);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_planned(0, -1, "lock threshold 129");
    core_lock = 129;
    wait_commit_done("lock threshold 129");
    settle();
    model_acquisition = 1'b0;
    expect_status("pilots with M of 128 and lock threshold 129");
    plan_count = 0;
    plan_write('h1B, setting_reset('h1B));
    plan_write(ADDRESS_LOCK_HI, setting_reset(ADDRESS_LOCK_HI));
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_planned(0, -1, "lock threshold back to reset");
    core_lock = int'(LOCK_RESET);
    pilot_metric = 1'b0;
    wait_commit_done("lock threshold back to reset");
    settle();

    // quadrant turns by committed test phases, where the slipped period shows which pilot applied each set
    plan_turn(3);
    send_planned_at(-10, 3, 0, pilot, "turn of -90 degrees taken before a pilot");
    wait_core(pilot + 2 * FRAME);
    settle();
    expect_status("turn of -90 degrees applied");

    // the zero candidate turned by +90 degrees ties with the -90 degree one and wins
    plan_count = 0;
    plan_write(4 + 4 * ZERO_PHASE, 8'h00);
    plan_write(5 + 4 * ZERO_PHASE, 8'h00);
    plan_write(6 + 4 * ZERO_PHASE, 8'hFF);
    plan_write(7 + 4 * ZERO_PHASE, 8'h01);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_planned_at(-10, 1, 0, pilot, "zero candidate turned by +90 degrees");
    wait_core(pilot + 2 * FRAME);
    settle();
    expect_status("zero candidate turned by +90 degrees");

    // and back to the -90 degree candidate alone, where a search copy taken early shows before the pilot
    plan_count = 0;
    plan_write(6 + 4 * ZERO_PHASE, 8'h00);
    plan_write(7 + 4 * ZERO_PHASE, 8'h00);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_planned_at(-10, 3, 0, pilot, "zero candidate off again");
    wait_core(pilot + 2 * FRAME);
    settle();
    expect_status("zero candidate off again");

    plan_turn(0);
    send_planned_at(4, 0, 1, pilot, "turn back taken while a pilot is in the feeders");
    wait_core(pilot + 3 * FRAME);
    settle();
    expect_status("turn back applied at the next pilot");

    // two commits before one pilot, with two pilots missing between them: the later set applies and counts once
    plan_turn(3);
    send_planned_at(10, 3, 3, pilot, "first of two commits");
    wait_core(pilot + 2);
    skip_left = 2;
    plan_count = 0;
    plan_write(6 + 4 * (ZERO_PHASE - 1), 8'hFF);
    plan_write(7 + 4 * (ZERO_PHASE - 1), 8'h01);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_planned(1, pilot + 3 * FRAME, "second of two commits");
    commits_applied--;
    wait_core(pilot + 5 * FRAME);
    settle();
    expect_status("two commits before one pilot");

    plan_turn(0);
    send_planned_at(-10, 0, 0, pilot, "turn back");
    wait_core(pilot + 2 * FRAME);
    settle();
    expect_status("turn back applied");

    // a count change shows in its status register within about 60 ns
    for (int trial = 0; trial < 4; trial++) begin
      offslot_left = 1;
      while (offslot_left > 0)
        @(posedge clk);
      data_cycle = int'($ceil((clock_start + (offslot_cycle + 1) * period_ns + 60.0 - ring_phase) / RING_PERIOD)) - 1;
      wait_ring_driven(data_cycle - 3);
      expect_value(ring_read_frame(ADDRESS_OFFSLOT_LO), 8'(model_offslot), "OFFSLOT_LO read 60 ns after a change");
      repeat (100) @(posedge clk);
    end

    // a 16-bit count read across its carry
    offslot_left = 255 - model_offslot;
    while (offslot_left > 0)
      @(posedge clk);
    settle();
    expect_register(ADDRESS_OFFSLOT_LO, 8'hFF, "OFFSLOT below its carry");
    offslot_left = 2;
    while (offslot_left > 0)
      @(posedge clk);
    settle();
    expect_register(ADDRESS_OFFSLOT_HI, 8'h00, "OFFSLOT_HI latched by the low byte's read");
    expect_register(ADDRESS_OFFSLOT_LO, 8'(model_offslot), "OFFSLOT above its carry");
    expect_register(ADDRESS_OFFSLOT_HI, 8'(model_offslot >> 8), "OFFSLOT_HI after the next low read");
    expect_status("end");
    sweep_registers(1'b1, "end");
  endtask

  task automatic run_reset_ring();
    int frames [4];
    int commit_frame;
    int identifier;
    int applied;
    logic [7:0] value;
    logic [7:0] count;
    start_resets();
    traffic_mode = TRAFFIC_FRAMED;
    valid_percent = 90;
    settle();
    expect_status("before ring resets");

    // ring reset in the middle of back-to-back frames
    write_register(ADDRESS_KI_ACQ, 8'h5C);
    if (ring_queue.size() != 0)
      report("bench schedule: ring queue not empty");
    void'(ring_write_frame(ADDRESS_KP, 8'h11));
    void'(ring_write_frame(ADDRESS_KI, 8'h22));
    void'(ring_frame(8'h00, {1'b1, 7'h00}, 8'h33, 8'h00, 2));
    void'(ring_frame(8'h00, {1'b1, 7'h01}, 8'h44, 8'h00, 4, 1'b0));
    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_KP_ACQ)}, 8'h55, 8'h00, 2));
    ring_idle(1);
    frames[0] = ring_write_frame(ADDRESS_COUNT_HI, 8'h2A);
    expect_answer(frames[0], 1'b0, "write in the fourth ring cycle after reset");
    register_model_reset();
    register_model[ADDRESS_COUNT_HI] = 8'h2A;
    sweep_registers(1'b1, "after a ring reset in mid-traffic");
    write_register(ADDRESS_COUNT_HI, setting_reset(ADDRESS_COUNT_HI));

    // ring reset in each cycle of a commit handshake, from the COMMIT's data byte on
    for (int offset = 0; offset < 8; offset++) begin
      value = (core_lock == 0) ? 8'h04 : 8'h00;
      frames[0] = ring_write_frame(ADDRESS_LOCK_HI, value);
      expect_answer(frames[0], 1'b0, "LOCK_HI write");
      commit_frame = ring_new_frame(4);
      for (int position = 0; position < 2 + offset + 4 + 3; position++)
        ring_queue.push_back('{reset_n: !(position >= 2 + offset && position < 2 + offset + 4), valid: position < 4,
                               data: (position == 1) ? 8'(8'h80 | ADDRESS_COMMIT) : ((position == 2) ? 8'h01 : 8'h00),
                               in_frame: position < 4, frame: 16'(commit_frame)});
      identifier = ring_read_frame(ADDRESS_ID);
      expect_value(identifier, RING_ID, $sformatf("ID read in the fourth ring cycle after a reset at handshake cycle %0d", offset));
      register_model_reset();
      settle();
      read_register(ADDRESS_COMMITS, count);
      applied = int'(count) - (commits_applied % 256);
      checks++;
      if (applied == 1) begin
        commits_applied++;
        core_lock = int'(value) << 8;
      end else if (applied != 0) begin
        report($sformatf("COMMITS moved by %0d after a ring reset at handshake cycle %0d", applied, offset));
        commits_applied = int'(count);
      end
      model_acquisition = (core_lock == 0);
      expect_register(ADDRESS_STATE, status_expected(ADDRESS_STATE), $sformatf("ring reset at handshake cycle %0d", offset));

      // the next commit goes through exactly once
      commit_lock((core_lock == 0) ? 8'h04 : 8'h00, "commit after a ring reset");
      wait_commit_done("commit after a ring reset");
      settle();
      expect_status($sformatf("commit after a ring reset at handshake cycle %0d", offset));
    end
    sweep_registers(1'b1, "end");
  endtask

  task automatic run_reset_both();
    int frames [4];
    int commit_frame;
    int target;
    int applied;
    logic [7:0] value;
    logic [7:0] count;
    real request_time;

    // from a random start, both resets together
    traffic_mode = TRAFFIC_FRAMED;
    valid_percent = 75;
    ring_idle(2);
    wait_ring_driven(1);
    reset_both_pins(8'h42, "both resets from a random start");
    settle();
    sweep_registers(1'b1, "after both resets");
    commit_lock(8'h00, "commit after both resets");
    wait_commit_done("commit after both resets");
    settle();
    expect_status("commit after both resets");

    // both resets in mid-traffic, behind a frame on the ring
    frames[0] = ring_write_frame(ADDRESS_KI, 8'h66);
    expect_answer(frames[0], 1'b0, "KI write");
    reset_both_pins(8'h24, "both resets in mid-traffic");
    settle();
    sweep_registers(1'b1, "after both resets in mid-traffic");

    // core reset alone around the core's side of a commit handshake
    for (int offset = -3; offset <= 9; offset += 4) begin
      value = (core_lock == 0) ? 8'h04 : 8'h00;
      wait_ring_driven(ring_driven_cycle + 1);
      frames[0] = ring_write_frame(ADDRESS_LOCK_HI, value);
      commit_frame = ring_write_frame(ADDRESS_COMMIT, 8'h01);
      request_time = ring_phase + (ring_driven_cycle + 8) * RING_PERIOD + RING_PERIOD;
      target = int'($floor((request_time - clock_start) / period_ns)) - preroll + offset;
      wait_core_driven(target - 1);
      core_reset_left = 4;
      expect_answer(frames[0], 1'b0, "LOCK_HI write");
      expect_answer(commit_frame, 1'b0, "COMMIT");
      register_model[ADDRESS_LOCK_HI] = value;
      wait_commit_done("commit around a core reset");
      settle();
      read_register(ADDRESS_COMMITS, count);
      applied = int'(count);
      checks++;
      if (applied == 1) begin
        commits_applied = 1;
        core_lock = int'(value) << 8;
      end else if (applied != 0) begin
        report($sformatf("COMMITS reads %0d after a core reset at offset %0d", applied, offset));
      end
      model_acquisition = (core_lock == 0);
      expect_status($sformatf("core reset at offset %0d of a commit", offset));
      commit_lock((core_lock == 0) ? 8'h04 : 8'h00, "commit after a core reset");
      wait_commit_done("commit after a core reset");
      settle();
      expect_status($sformatf("commit after a core reset at offset %0d", offset));
    end
    sweep_registers(1'b1, "end");
  endtask

  task automatic run_own(real limit_ns);
    fork
      core_loop();
      ring_loop();
      core_clock();
      ring_clock();
      watchdog(limit_ns);
    join_none
    case (test_name)
      "ring": run_ring();
      "reset_ring": run_reset_ring();
      default: run_reset_both();
    endcase
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    eq_valid = 1'b0;
    eq_pilot = 1'b0;
    eq_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycle = -1;
    core_driven_cycle = -1000;
    ring_cycle = -1;
    ring_driven_cycle = -1;
    preroll = 0;
    clock_start = 1.0;
    ring_phase = 3.3;
    case_cycles = 0;
    case_phases = 0;
    kick_cycle = 0;
    kick_latency = -1;
    sustained_start = 0;
    sustained_end = 0;
    commit_total = 0;
    foreach (final_given[i]) begin
      final_given[i] = 1'b0;
      final_value[i] = 16'h0;
    end
    foreach (beat_kind[i]) begin
      beat_kind[i] = BEAT_FREE;
      beat_pilot[i] = 1'b0;
      beat_data[i] = '0;
    end
    foreach (ring_record[i])
      ring_record[i] = '{mode: BYTE_FREE, default: '0};
    foreach (frame_seen[i]) begin
      frame_seen[i] = 0;
      frame_length[i] = 0;
      frame_lost[i] = 1'b0;
    end
    core_reset_seen = 1'b0;
    core_fall = -1000;
    core_rise = -1000;
    core_reset_left = 0;
    traffic_mode = TRAFFIC_IDLE;
    valid_percent = 0;
    offslot_left = 0;
    skip_left = 0;
    frame_origin = 0;
    plan_count = 0;
    pilot_metric = 1'b0;
    offslot_cycle = 0;
    foreach (beat_tile[i]) begin
      beat_tile[i] = '0;
      beat_slip[i] = 1'b0;
    end
    frame_restart();
    ring_reset_seen = 1'b0;
    ring_pin = 1'b1;
    ring_fall = -1000;
    ring_rise = -1000;
    ring_counter = 0;
    ring_hop = 8'h00;
    ring_command = 8'h00;
    frame_next = 0;
    register_model_reset();

    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h1234_5677;
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B1 + 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model_run = !(test_name == "ring" || test_name == "reset_ring" || test_name == "reset_both");
    $display("test %s, clk period %0.4f ns, ring_clk period %0.1f ns", test_name, period_ns, RING_PERIOD);

    if (model_run)
      run_model();
    else
      run_own(test_name == "ring" ? 40000.0 : 30000.0);

    $display("summary: test %s, %0d checks, %0d mismatches", test_name, checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
