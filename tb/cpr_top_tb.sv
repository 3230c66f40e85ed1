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
  localparam int MAX_RING_CYCLES = 1024;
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
  localparam logic [1:0] BYTE_DROP = 2'd3;

  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_FRAMED = 1;

  localparam int ADDRESS_KP = 'h14;
  localparam int ADDRESS_KI = 'h15;
  localparam int ADDRESS_COUNT_HI = 'h16;
  localparam int ADDRESS_KP_ACQ = 'h19;
  localparam int ADDRESS_KI_ACQ = 'h1A;
  localparam int ADDRESS_LOCK_LO = 'h1B;
  localparam int ADDRESS_LOCK_HI = 'h1C;
  localparam int ADDRESS_VOTES = 'h1D;
  localparam int ADDRESS_COMMIT = 'h20;
  localparam int ADDRESS_COMMITS = 'h40;
  localparam int ADDRESS_STATE = 'h41;
  localparam int ADDRESS_SLIPS_LO = 'h44;
  localparam int ADDRESS_SLIPS_HI = 'h45;
  localparam int ADDRESS_MISSED_LO = 'h46;
  localparam int ADDRESS_MISSED_HI = 'h47;
  localparam int ADDRESS_OFFSLOT_LO = 'h48;
  localparam int ADDRESS_OFFSLOT_HI = 'h49;
  localparam int ADDRESS_WEAK_LO = 'h4A;
  localparam int ADDRESS_WEAK_HI = 'h4B;
  localparam int ADDRESS_ID = 'h7F;
  localparam logic [7:0] EXPECTED_ID = 8'hC8;
  localparam int STATUS_COUNT = 12;
  localparam int FINALS = 7;
  localparam int FINALS_REQUIRED = 6;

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
  int case_base;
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
  logic [15:0] final_value [FINALS];
  bit final_given [FINALS];
  int commit_total;
  int commit_cycle [MAX_COMMITS];
  int commit_writes [MAX_COMMITS];
  int commit_position [MAX_COMMITS];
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
  int model_weak;
  int core_votes;
  int votes_at;
  int votes_next;
  logic [23:0] split_queue [$];
  logic [23:0] split_at [int];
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
  bit ring_last_valid;
  bit ring_aligned;
  bit ring_unsure;
  logic [7:0] ring_hop;
  logic [7:0] ring_command;
  int frame_next;
  logic [7:0] frame_back [MAX_FRAMES][4];
  int frame_length [MAX_FRAMES];
  int frame_seen [MAX_FRAMES];
  bit frame_lost [MAX_FRAMES];
  logic [7:0] register_model [128];
  bit model_refused;

  // release 1.5 case: ring traffic replayed cycle by cycle
  logic [11:0] ring_stim_memory [MAX_RING_CYCLES];
  logic [11:0] ring_expect_memory [MAX_RING_CYCLES];
  int metal_ring_cycles;
  int metal_ring_base;
  real metal_ring_start;
  bit metal_active;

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
    if (address >= 'h14 && address <= ADDRESS_VOTES)
      return 1;
    if (address == ADDRESS_COMMIT)
      return 2;
    if ((address >= 'h40 && address <= ADDRESS_WEAK_HI) || address == ADDRESS_ID)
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
    if (address == ADDRESS_VOTES)
      return 8'h3F;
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
      'h4A: return 8'(model_weak);
      'h4B: return 8'(model_weak >> 8);
      'h7F: return EXPECTED_ID;
      default: return 8'h00;
    endcase
  endfunction

  function automatic void register_model_reset();
    for (int address = 0; address < 128; address++)
      register_model[address] = setting_reset(address);
    model_refused = 1'b0;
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
    model_weak = 0;
    core_votes = 0;
    votes_at = -1;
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

  function automatic int quadrant(int i, int q);
    if (i >= 0)
      return (q >= 0) ? 0 : 3;
    return (q >= 0) ? 1 : 2;
  endfunction

  // votes of a pilot beat as it leaves the tiles, ties to the lowest offset
  function automatic void count_votes(logic [511:0] beat, output int winner, output int votes);
    int count [4];
    int offset;
    count = '{0, 0, 0, 0};
    for (int k = 0; k < SYMBOLS; k++) begin
      offset = quadrant(symbol_i(beat, k), symbol_q(beat, k)) - quadrant(pilot_level(2 * k), pilot_level(2 * k + 1));
      count[wrap(offset, 4)]++;
    end
    winner = 0;
    for (int o = 1; o < 4; o++)
      if (count[o] > count[winner])
        winner = o;
    votes = count[winner];
  endfunction

  function automatic logic [23:0] split(int zero, int one, int two, int three);
    return {6'(three), 6'(two), 6'(one), 6'(zero)};
  endfunction

  // pilot whose symbols are turned by 0 to 3 quarters, as many of each as the
  // split gives, in a random order so that every tile's group of votes varies
  function automatic logic [511:0] split_pilot_beat(logic [23:0] counts);
    logic [511:0] beat;
    logic [511:0] pilot;
    logic [511:0] turned [4];
    int turns [SYMBOLS];
    int position;
    int other;
    int swap;
    pilot = pilot_beat();
    position = 0;
    for (int o = 0; o < 4; o++)
      for (int n = 0; n < int'(counts[6*o +: 6]); n++) begin
        if (position < SYMBOLS)
          turns[position] = o;
        position++;
      end
    if (position != SYMBOLS) begin
      report($sformatf("bench schedule: a split pilot of %0d symbols", position));
      return pilot;
    end
    for (int k = SYMBOLS - 1; k > 0; k--) begin
      other = random_below(k + 1);
      swap = turns[k];
      turns[k] = turns[other];
      turns[other] = swap;
    end
    for (int o = 0; o < 4; o++)
      turned[o] = turn_beat(pilot, o);
    for (int k = 0; k < SYMBOLS; k++)
      beat[16*k +: 16] = turned[turns[k]][16*k +: 16];
    return beat;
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
    bit framed_pilot;
    int winner;
    int votes;
    logic [511:0] data;
    logic [1:0] kind;
    cycle = core_cycle;
    framed_pilot = 1'b0;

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
            framed_pilot = 1'b1;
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
            framed_pilot = 1'b1;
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
    if (framed_pilot && split_at.exists(cycle)) begin
      data = split_pilot_beat(split_at[cycle]);
      split_at.delete(cycle);
    end else if (framed_pilot && split_queue.size() > 0) begin
      data = split_pilot_beat(split_queue.pop_front());
    end
    eq_valid = valid;
    eq_pilot = pilot;
    eq_data = data;

    index = wrap(cycle + LATENCY, HISTORY);
    if (cycle == turn_at)
      tile_turn = turn_next;
    if (cycle == votes_at)
      core_votes = votes_next;
    beat_kind[index] = kind;
    beat_pilot[index] = accepted;
    beat_tile[index] = turn_beat(data, tile_turn);
    beat_data[index] = correct_beat(beat_tile[index], read_correction);
    beat_slip[index] = 1'b0;
    if (kind != BEAT_FREE && kind != BEAT_IDLE)
      beat_group.push_back(index);
    if (event_kind == 1 || event_kind == 2)
      count_votes(beat_tile[index], winner, votes);
    case (event_kind)
      1: begin
        if (votes < core_votes) begin
          model_weak++;
          close_group(last_decision);
        end else begin
          close_group(winner);
          decide(winner);
        end
      end
      2: begin
        close_group(read_correction);
        if (votes < core_votes)
          model_weak++;
        else
          decide(winner);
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
      if (item.valid && !(metal_active && !item.in_frame))
        report("bench schedule: a ring byte stands in the cycle whose acceptance is uncertain");
    end

    // after a ring reset a byte is taken only as the first byte of a frame that follows a
    // cycle with ring_in_valid low, in the reset or after it; a byte in the uncertain third
    // cycle behind an idle one leaves the bytes up to the next idle cycle uncertain too
    if (!item.reset_n || cycle - ring_rise < 2) begin
      ring_aligned = 1'b0;
      ring_unsure = 1'b0;
    end else if (cycle - ring_rise == 2) begin
      ring_aligned = 1'b0;
      ring_unsure = item.valid && !ring_last_valid;
      if (item.valid && ring_last_valid)
        record.mode = BYTE_DROP;
    end else if (ring_unsure) begin
      if (item.valid)
        record.mode = BYTE_FREE;
      else
        ring_unsure = 1'b0;
    end else begin
      if (item.valid && !ring_aligned && ring_last_valid && record.mode == BYTE_CHECK)
        record.mode = BYTE_DROP;
      if (!ring_last_valid)
        ring_aligned = 1'b1;
    end
    ring_last_valid = item.valid;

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

  function automatic void metal_sample();
    logic [11:0] line;
    line = ring_expect_memory[ring_cycle - metal_ring_base];
    if (!line[9])
      return;
    checks++;
    if (ring_out_valid !== line[8] || (line[8] && ring_out_data !== line[7:0]))
      report($sformatf("ring cycle %0d of the case: ring_out_valid %b, ring_out_data %h, model %b, %h", ring_cycle - metal_ring_base,
                       ring_out_valid, ring_out_data, line[8], line[7:0]));
  endfunction

  function automatic void ring_sample();
    ring_record_t record;
    logic [7:0] wanted;
    int frame;
    if (metal_active && ring_cycle >= metal_ring_base && ring_cycle < metal_ring_base + metal_ring_cycles)
      metal_sample();
    if (ring_cycle < 2)
      return;
    record = ring_record[wrap(ring_cycle - 2, RING_HISTORY)];
    if (record.mode == BYTE_QUIET) begin
      checks++;
      if (ring_out_valid !== 1'b0)
        report("ring_out_valid high while the ring is in reset");
    end else if (record.mode == BYTE_DROP) begin
      checks++;
      if (ring_out_valid !== 1'b0)
        report("ring byte forwarded after a ring reset before the first frame behind an idle cycle");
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
    if (address == ADDRESS_COMMIT)
      model_refused = 1'b0;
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
        2: expect_value(frames[address], {6'b0, model_refused, 1'b0}, $sformatf("%s, COMMIT", label));
        default: expect_value(frames[address], status_expected(address), $sformatf("%s, status %h", label, address));
      endcase
    end
  endtask

  task automatic expect_status(string label);
    int frames [STATUS_COUNT];
    for (int i = 0; i < STATUS_COUNT; i++)
      frames[i] = ring_read_frame(ADDRESS_COMMITS + i);
    for (int i = 0; i < STATUS_COUNT; i++)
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
    model_refused = 1'b0;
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
    int votes;
    votes = int'(register_model[ADDRESS_VOTES]);
    for (int i = 0; i < plan_count && plan_address[i] != ADDRESS_COMMIT; i++)
      if (plan_address[i] == ADDRESS_VOTES)
        votes = plan_value[i] & 'h3F;
    for (int i = 0; i < plan_count; i++)
      frames[i] = ring_write_frame(plan_address[i], 8'(plan_value[i]));
    turn_at = apply_at;
    turn_next = quarters;
    if (votes != core_votes || (votes_at > core_cycle && votes != votes_next)) begin
      if (apply_at < 0)
        report($sformatf("bench schedule: %s changes VOTES at no known pilot", label));
      votes_at = apply_at;
      votes_next = votes;
    end
    commits_applied++;
    for (int i = 0; i < plan_count; i++) begin
      expect_answer(frames[i], 1'b0, $sformatf("%s, write %0d", label, i));
      if (register_kind(plan_address[i]) == 1)
        register_model[plan_address[i]] = 8'(plan_value[i]) & setting_mask(plan_address[i]);
      if (plan_address[i] == ADDRESS_COMMIT)
        model_refused = 1'b0;
    end
  endtask

  // sends the planned writes so that the core takes the COMMIT a given
  // number of cycles after a pilot at least two frames ahead
  task automatic send_planned_at(int offset, int quarters, int frames_later, output int pilot, input string label);
    int data_cycle;
    if (!commit_slot(offset, pilot, data_cycle)) begin
      report("bench schedule: no ring cycle fits the commit");
      return;
    end
    wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
    if (ring_queue.size() != 0)
      report("bench schedule: ring queue not empty at a commit");
    send_planned(quarters, pilot + FRAME * frames_later, label);
  endtask

  // pilot at least two frames ahead, and the ring cycle of the COMMIT's data byte, for a take offset cycles after it
  function automatic bit commit_slot(int offset, output int pilot, output int data_cycle);
    int next_slot;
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
    return found;
  endfunction

  task automatic wait_commit_done(string label);
    logic [7:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(ADDRESS_COMMIT, value);
      if (value[0] == 1'b0) begin
        checks++;
        if (value !== {6'b0, model_refused, 1'b0})
          report($sformatf("%s: COMMIT reads %h after the commit, REFUSED expected %b", label, value, model_refused));
        return;
      end
    end
    report($sformatf("%s: COMMIT still reads %h after 40 polls", label, value));
  endtask

  // a commit of the lock threshold in use, with a refused COMMIT in the next frame
  task automatic commit_refused(string label);
    int frames [3];
    frames[0] = ring_write_frame(ADDRESS_LOCK_HI, 8'(core_lock >> 8));
    frames[1] = ring_write_frame(ADDRESS_COMMIT, 8'h01);
    frames[2] = ring_write_frame(ADDRESS_COMMIT, 8'h01);
    expect_answer(frames[0], 1'b0, $sformatf("%s, LOCK_HI write", label));
    expect_answer(frames[1], 1'b0, $sformatf("%s, COMMIT", label));
    expect_answer(frames[2], 1'b1, $sformatf("%s, COMMIT right behind a commit", label));
    register_model[ADDRESS_LOCK_HI] = 8'(core_lock >> 8);
    commits_applied++;
    model_refused = 1'b1;
    wait_commit_done(label);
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

  task automatic load_case(string folder);
    int descriptor;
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
    for (int i = 0; i < FINALS_REQUIRED; i++)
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
    int number;
    string line;
    string key;
    string value;
    string names [FINALS];
    names = '{"final_COMMITS", "final_STATE", "final_PHASE", "final_SLIPS", "final_MISSED", "final_OFFSLOT", "final_WEAK"};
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
      else if (key == "ring_cycles")
        metal_ring_cycles = value.atoi();
      else if (key == "ring_start_ps" && $sscanf(value, "%d", number) == 1)
        metal_ring_start = number / 1000.0;
      else if (key == "sustained_first")
        sustained_start = value.atoi();
      else if (key == "sustained_last")
        sustained_end = value.atoi() + 1;
      for (int i = 0; i < FINALS; i++)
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
      commit_position[commit_total] = -1;
      for (int i = 0; i < writes; i++)
        if (commit_address[commit_total][i] == ADDRESS_COMMIT && commit_value[commit_total][i] == 1 && commit_position[commit_total] < 0)
          commit_position[commit_total] = i;
      if (commit_position[commit_total] < 0) begin
        report({"commits.txt line without a COMMIT: ", line});
        commit_position[commit_total] = writes - 1;
      end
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
    return clock_start + (case_base + preroll + commit_cycle[index] - 1.5) * period_ns - RING_PERIOD;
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
      place_commits();
      if (commit_start[0] >= RING_READY + 1)
        break;
      preroll += 16;
    end
    check_commit_spacing();
    $display("ring phase %0.1f ns, preroll %0d cycles, commit take within %0.2f core cycles of its target", ring_phase, preroll,
             best / period_ns);
  endtask

  function automatic void place_commits();
    for (int i = 0; i < commit_total; i++) begin
      commit_start[i] = commit_edge(i, ring_phase) - 1 - 2 - 4 * commit_position[i];
      commit_offset[i] = (commit_target(i) - (ring_phase + commit_edge(i, ring_phase) * RING_PERIOD)) / period_ns;
    end
  endfunction

  function automatic void check_commit_spacing();
    for (int i = 1; i < commit_total; i++)
      if (commit_start[i] < commit_start[i - 1] + 4 * commit_writes[i - 1] + 4)
        report($sformatf("commits %0d and %0d are too close to send over the ring", i - 1, i));
  endfunction

  // With the clocks running, a following case keeps the ring phase, so its first cycle is
  // chosen to bring its commits close to their targets.
  task automatic plan_next_commits(int base, int first_ring_cycle);
    real best;
    real worst;
    real offset;
    int chosen;
    case_base = base;
    preroll = 96;
    if (commit_total == 0)
      return;
    best = 1.0e9;
    chosen = preroll;
    for (int candidate = 96; candidate < 96 + 64; candidate++) begin
      preroll = candidate;
      worst = 0.0;
      for (int i = 0; i < commit_total; i++) begin
        offset = commit_target(i) - (ring_phase + commit_edge(i, ring_phase) * RING_PERIOD);
        if (offset < 0.0)
          offset = -offset;
        if (offset > worst)
          worst = offset;
      end
      place_commits();
      if (worst < best && commit_start[0] >= first_ring_cycle) begin
        best = worst;
        chosen = candidate;
      end
    end
    preroll = chosen;
    place_commits();
    if (commit_start[0] < first_ring_cycle)
      report("bench schedule: no first cycle fits the commits of the following case");
    check_commit_spacing();
    $display("following case: preroll %0d cycles, commit take within %0.2f core cycles of its target", preroll, best / period_ns);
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
      model_refused = 1'b0;
    end
  endtask

  task automatic read_finals();
    int frames [STATUS_COUNT];
    logic [15:0] value;
    string names [FINALS];
    names = '{"COMMITS", "STATE", "PHASE", "SLIPS", "MISSED", "OFFSLOT", "WEAK"};
    while (core_cycle < case_cycles + 120)
      @(posedge clk);
    for (int i = 0; i < STATUS_COUNT; i++)
      frames[i] = ring_read_frame(ADDRESS_COMMITS + i);
    for (int i = 0; i < STATUS_COUNT; i++)
      expect_answer(frames[i], 1'b0, $sformatf("final read of %h", ADDRESS_COMMITS + i));
    for (int i = 0; i < FINALS; i++) begin
      if (i < 2)
        value = {8'h00, frame_back[frames[i]][2]};
      else
        value = {frame_back[frames[2 * i - 1]][2], frame_back[frames[2 * i - 2]][2]};
      checks++;
      if ((final_given[i] || i >= FINALS_REQUIRED) && value !== final_value[i])
        report($sformatf("final %s %h, model %h", names[i], value, final_value[i]));
    end
  endtask

  // figures of the sustained workload

  function automatic real port_time(int cycle);
    return clock_start + (case_base + preroll + cycle) * period_ns;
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
    string next_name;
    string metal_name;
    bit next_given;
    bit metal_given;
    int total_cycles;
    next_given = $value$plusargs("then=%s", next_name);
    metal_given = $value$plusargs("metal=%s", metal_name);
    load_case({"tests/cases/top/", test_name, "/"});
    if (case_cycles == 0)
      return;
    plan_commits();
    core_cycle = -preroll - 1;
    fork
      core_loop();
      ring_loop();
      core_clock();
      ring_clock();
      watchdog(port_time(case_cycles) + 5000.0 + (next_given ? (MAX_CYCLES + 1000) * period_ns : 0.0)
               + (metal_given ? (MAX_CYCLES + 1500) * period_ns : 0.0));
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
    total_cycles = case_cycles;
    if (next_given) begin
      run_next_case(next_name);
      total_cycles += case_cycles;
    end
    if (metal_given) begin
      run_metal_case(metal_name);
      total_cycles += case_cycles;
    end
    $display("FIGURE cycles %0d", total_cycles);
  endtask

  // a release 1.2 case after the first one, in the same run: both resets together, as at the start
  task automatic run_next_case(string name);
    int base;
    $display("following case %s", name);
    // the core is held in reset from the next cycle on, which is cycle -preroll of this case
    @(core_driven);
    base = core_cycle + case_base + preroll + 1;
    commit_total = 0;
    foreach (final_given[i]) begin
      final_given[i] = 1'b0;
      final_value[i] = 16'h0;
    end
    load_case({"tests/cases/eco/", name, "/"});
    if (case_cycles == 0)
      return;
    plan_next_commits(base, ring_cycle + RING_READY + 2);
    core_cycle = -preroll - 1;
    ring_idle(1);
    ring_idle(4, 1'b0);
    ring_idle(4);
    register_model_reset();
    send_commits();
    read_finals();
  endtask

  task automatic load_ring(string folder);
    foreach (ring_stim_memory[i]) begin
      ring_stim_memory[i] = '1;
      ring_expect_memory[i] = '1;
    end
    if (metal_ring_cycles <= 0 || metal_ring_cycles >= MAX_RING_CYCLES) begin
      report($sformatf("meta.txt gives %0d ring cycles, which the bench cannot hold", metal_ring_cycles));
      metal_ring_cycles = 0;
      return;
    end
    $readmemh({folder, "ring.hex"}, ring_stim_memory);
    $readmemh({folder, "ring_expect.hex"}, ring_expect_memory);
    for (int cycle = 0; cycle < metal_ring_cycles; cycle++)
      if (ring_stim_memory[cycle][11:10] !== 2'b0 || ring_expect_memory[cycle][11:10] !== 2'b0) begin
        report($sformatf("ring.hex or ring_expect.hex has no proper line %0d", cycle));
        metal_ring_cycles = 0;
        return;
      end
    if (ring_stim_memory[metal_ring_cycles] !== '1 || ring_expect_memory[metal_ring_cycles] !== '1)
      report("ring.hex or ring_expect.hex is longer than meta.txt says");
  endtask

  // A release 1.5 case after the run's own cases, both resets at its start. Its ring bytes are
  // replayed cycle by cycle, so its core cycle 0 is placed where the case's ring cycles fall within
  // half a core cycle of the bench's. The core's reset starts ahead of the ring's.
  task automatic run_metal_case(string name);
    int base;
    int first;
    int ring_base;
    real wanted;
    real error;
    real best;
    $display("following case %s", name);
    @(core_driven);
    base = core_cycle + case_base + preroll + 1;
    commit_total = 0;
    metal_ring_cycles = 0;
    metal_ring_start = 0.0;
    foreach (final_given[i]) begin
      final_given[i] = 1'b0;
      final_value[i] = 16'h0;
    end
    load_case({"tests/cases/metal/", name, "/"});
    if (case_cycles == 0)
      return;
    load_ring({"tests/cases/metal/", name, "/"});
    if (metal_ring_cycles == 0)
      return;
    case_base = base;
    first = int'($ceil((40.0 - metal_ring_start) / period_ns));
    if (first < 96)
      first = 96;
    best = 1.0e9;
    for (int candidate = first; candidate < first + 16; candidate++) begin
      wanted = clock_start + (base + candidate) * period_ns + metal_ring_start;
      ring_base = int'($floor((wanted - ring_phase) / RING_PERIOD + 0.5));
      error = ring_phase + ring_base * RING_PERIOD - wanted;
      if (error < 0.0)
        error = -error;
      if (ring_base > ring_driven_cycle + 2 && error < best) begin
        best = error;
        preroll = candidate;
        metal_ring_base = ring_base;
      end
    end
    core_cycle = -preroll - 1;
    if (best > period_ns / 2.0) begin
      report("bench schedule: no first cycle brings the ring cycles of the case within half a core cycle");
      return;
    end
    $display("following case: preroll %0d cycles, ring cycle 0 at %0d, %0.3f ns from its place", preroll, metal_ring_base, best);
    wait_ring_driven(metal_ring_base - 1);
    if (ring_queue.size() != 0)
      report("bench schedule: ring queue not empty at the case's ring traffic");
    for (int i = 0; i < metal_ring_cycles; i++)
      ring_queue.push_back('{reset_n: ring_stim_memory[i][9], valid: ring_stim_memory[i][8], data: ring_stim_memory[i][7:0],
                             in_frame: 1'b0, frame: 16'h0});
    metal_active = 1'b1;
    read_finals();
    metal_active = 1'b0;
    register_model_reset();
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
    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier");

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
    model_refused = 1'b0;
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
    model_refused = 1'b1;
    wait_commit_done("second commit");
    settle();
    expect_status("lock threshold restored");
    sweep_registers(1'b1, "after a refused COMMIT");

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
    run_votes();
  endtask

  // a planned set whose COMMIT the core takes offset cycles from a pilot, with
  // split pilots placed one frame before, at and after the pilot that applies it
  task automatic send_split_plan(int offset, int frames_later, int quarters, logic [23:0] leading, logic [23:0] applying, logic [23:0] trailing,
                                 string label, output int apply);
    int pilot;
    int data_cycle;
    apply = -1;
    if (!commit_slot(offset, pilot, data_cycle)) begin
      report($sformatf("bench schedule: no ring cycle fits %s", label));
      return;
    end
    apply = pilot + FRAME * frames_later;
    if (leading != '0)
      split_at[apply - FRAME] = leading;
    if (applying != '0)
      split_at[apply] = applying;
    if (trailing != '0)
      split_at[apply + FRAME] = trailing;
    wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
    if (ring_queue.size() != 0)
      report("bench schedule: ring queue not empty at a commit");
    send_planned(quarters, apply, label);
    core_lock = int'({register_model[ADDRESS_LOCK_HI][4:0], register_model[ADDRESS_LOCK_LO]});
    wait_commit_done(label);
    wait_core(apply + 2 * FRAME);
  endtask

  task automatic commit_votes(logic [7:0] value, int offset, logic [23:0] leading, logic [23:0] applying, logic [23:0] trailing,
                              string label);
    int apply;
    plan_count = 0;
    plan_write(ADDRESS_VOTES, value);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(offset, 0, tile_turn, leading, applying, trailing, label, apply);
  endtask

  task automatic drain_splits();
    while (split_queue.size() > 0)
      @(posedge clk);
    settle();
  endtask

  // winning counts around VOTES, ties, VOTES above 32 and weak pilots in acquisition
  task automatic run_votes();
    int apply;
    int pilot;
    int data_cycle;
    int latched;
    pilot_metric = 1'b0;

    // 0xD4 keeps bits 5:0, so VOTES is 20 from the pilot that follows the take
    commit_votes(8'hD4, -10, split(13, 19, 0, 0), split(13, 0, 19, 0), '0, "VOTES of 20 taken before a pilot");
    settle();
    expect_status("VOTES of 20 applied by the pilot after the take");

    split_queue = '{split(13, 19, 0, 0), split(12, 20, 0, 0), split(13, 0, 19, 0), split(32, 0, 0, 0), split(0, 0, 11, 21),
                    split(19, 0, 0, 13), split(20, 12, 0, 0)};
    drain_splits();
    expect_status("winning counts of 19, 20 and 21 against VOTES of 20");

    // a take while a pilot is in the feeders waits for the next pilot
    plan_count = 0;
    plan_write(ADDRESS_VOTES, 8'h00);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(4, 1, tile_turn, split(13, 19, 0, 0), split(13, 0, 19, 0), '0, "VOTES of 0 taken while a pilot is in the feeders", apply);
    settle();
    expect_status("VOTES of 0 applied one pilot later");
    plan_count = 0;
    plan_write(ADDRESS_VOTES, 8'd20);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(1, 1, tile_turn, split(13, 0, 19, 0), split(13, 19, 0, 0), '0, "VOTES of 20 taken as a pilot enters", apply);
    settle();
    expect_status("VOTES of 20 applied one pilot later");

    // a VOTES write right behind the COMMIT changes only the ring's pending copy
    plan_count = 0;
    plan_write(ADDRESS_VOTES, 8'd21);
    plan_write(ADDRESS_COMMIT, 8'h01);
    plan_write(ADDRESS_VOTES, 8'd33);
    send_split_plan(-10, 0, tile_turn, '0, split(11, 21, 0, 0), split(12, 0, 20, 0), "VOTES of 21 with 33 written in flight", apply);
    settle();
    expect_status("VOTES written while its commit is in flight");
    expect_register(ADDRESS_VOTES, 8'd33, "pending VOTES written in flight");

    // two commits before one pilot, with two pilots missing between them: the later VOTES applies
    plan_count = 0;
    plan_write(ADDRESS_VOTES, 8'd33);
    plan_write(ADDRESS_COMMIT, 8'h01);
    if (!commit_slot(10, pilot, data_cycle)) begin
      report("bench schedule: no ring cycle fits the first of two commits");
    end else begin
      split_at[pilot + 3 * FRAME] = split(11, 21, 0, 0);
      split_at[pilot + 4 * FRAME] = split(10, 0, 22, 0);
      wait_ring_driven(data_cycle - 2 - 4 * (plan_count - 1) - 1);
      send_planned(tile_turn, pilot + 3 * FRAME, "VOTES of 33, first of two commits");
      wait_core(pilot + 2);
      skip_left = 2;
      plan_count = 0;
      plan_write(ADDRESS_VOTES, 8'd22);
      plan_write(ADDRESS_COMMIT, 8'h01);
      send_planned(tile_turn, pilot + 3 * FRAME, "VOTES of 22, second of two commits");
      commits_applied--;
      wait_core(pilot + 5 * FRAME);
    end
    settle();
    expect_status("two VOTES commits before one pilot");

    // ties go to the lowest offset, whose count meets VOTES or not
    commit_votes(8'd8, -10, split(0, 0, 0, 32), split(8, 8, 8, 8), split(0, 12, 8, 12), "VOTES of 8");
    settle();
    expect_status("four-way tie of 8 against VOTES of 8");
    commit_votes(8'd9, -10, split(0, 0, 0, 32), split(8, 8, 8, 8), split(0, 12, 8, 12), "VOTES of 9");
    settle();
    expect_status("four-way tie of 8 against VOTES of 9");
    commit_votes(8'd12, -10, split(0, 0, 0, 32), split(0, 12, 8, 12), '0, "VOTES of 12");
    settle();
    expect_status("tie of 12 against VOTES of 12");
    commit_votes(8'd13, -10, split(0, 0, 0, 32), split(0, 12, 8, 12), '0, "VOTES of 13");
    settle();
    expect_status("tie of 12 against VOTES of 13");

    // 32 votes against 32, then every pilot weak above 32 (0xE1 is 33, 0x40 is 0)
    commit_votes(8'd32, -10, split(0, 0, 0, 32), split(0, 32, 0, 0), split(1, 31, 0, 0), "VOTES of 32");
    settle();
    expect_status("32 and 31 votes against VOTES of 32");
    commit_votes(8'hE1, -10, split(0, 32, 0, 0), split(0, 32, 0, 0), split(0, 0, 32, 0), "VOTES of 33");
    commit_votes(8'h3F, -10, split(0, 0, 0, 32), '0, '0, "VOTES of 63");
    expect_register(ADDRESS_STATE, status_expected(ADDRESS_STATE), "every pilot weak");
    commit_votes(8'h40, -10, '0, split(0, 0, 32, 0), '0, "VOTES of 0 written as 0x40");
    settle();
    expect_status("after VOTES of 33 and 63");

    // weak pilots in acquisition keep A, and count toward leaving it and returning to it
    plan_count = 0;
    plan_write(ADDRESS_LOCK_LO, 8'h00);
    plan_write(ADDRESS_LOCK_HI, 8'h00);
    plan_write(ADDRESS_VOTES, 8'd20);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(-10, 0, tile_turn, '0, '0, '0, "acquisition with VOTES of 20", apply);
    settle();
    expect_status("acquisition with VOTES of 20");
    split_queue = '{split(13, 19, 0, 0), split(12, 20, 0, 0), split(13, 0, 19, 0), split(32, 0, 0, 0), split(0, 0, 11, 21),
                    split(19, 0, 0, 13), split(32, 0, 0, 0)};
    drain_splits();
    expect_status("winning counts of 19, 20 and 21 in acquisition");
    plan_count = 0;
    plan_write(ADDRESS_LOCK_HI, setting_reset(ADDRESS_LOCK_HI));
    plan_write(ADDRESS_VOTES, 8'd40);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(-10, 0, tile_turn, '0, '0, '0, "lock threshold 1024 with VOTES of 40", apply);
    settle();
    expect_register(ADDRESS_STATE, status_expected(ADDRESS_STATE), "weak pilots leave acquisition");
    plan_count = 0;
    plan_write(ADDRESS_LOCK_HI, 8'h00);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(-10, 0, tile_turn, '0, '0, '0, "lock threshold 0 with VOTES of 40", apply);
    settle();
    expect_register(ADDRESS_STATE, status_expected(ADDRESS_STATE), "weak pilots return to acquisition");
    plan_count = 0;
    plan_write(ADDRESS_LOCK_HI, setting_reset(ADDRESS_LOCK_HI));
    plan_write(ADDRESS_VOTES, 8'h00);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(-10, 0, tile_turn, '0, split(0, 32, 0, 0), '0, "lock threshold and VOTES back to reset", apply);
    settle();
    expect_status("lock threshold and VOTES back to reset");

    // a latched high byte holds through reads of other registers
    expect_register(ADDRESS_OFFSLOT_LO, 8'(model_offslot), "OFFSLOT below its next carry");
    latched = model_offslot >> 8;
    offslot_left = 512 + 2 - model_offslot;
    while (offslot_left > 0)
      @(posedge clk);
    settle();
    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of OFFSLOT");
    expect_register(ADDRESS_OFFSLOT_HI, 8'(latched), "OFFSLOT_HI latched by the low byte's read");
    expect_register(ADDRESS_OFFSLOT_LO, 8'(model_offslot), "OFFSLOT above its carry");
    expect_register(ADDRESS_OFFSLOT_HI, 8'(model_offslot >> 8), "OFFSLOT_HI after the next low read");
    sweep_registers(1'b1, "end of the vote cases");
  endtask

  // WEAK across its carry, read byte by byte, then a ring reset alone with every pilot weak
  task automatic run_weak_ring();
    int frames [2];
    int apply;
    commit_votes(8'd20, -10, '0, '0, '0, "VOTES of 20 for the carry");
    for (int i = model_weak; i < 255; i++)
      split_queue.push_back(split(19, 13, 0, 0));
    drain_splits();
    expect_register(ADDRESS_WEAK_LO, 8'hFF, "WEAK below its carry");
    split_queue = '{split(19, 0, 13, 0), split(19, 0, 0, 13)};
    drain_splits();
    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of WEAK");
    expect_register(ADDRESS_WEAK_HI, 8'h00, "WEAK_HI latched by the low byte's read");
    expect_register(ADDRESS_WEAK_LO, 8'(model_weak), "WEAK above its carry");
    expect_register(ADDRESS_WEAK_HI, 8'(model_weak >> 8), "WEAK_HI after the next low read");
    expect_status("WEAK across its carry");

    commit_votes(8'd40, -10, '0, '0, '0, "VOTES of 40 before a ring reset");
    if (ring_queue.size() != 0)
      report("bench schedule: ring queue not empty");
    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_VOTES)}, 8'h05, 8'h00, 4, 1'b0));
    void'(ring_frame(8'h00, {1'b1, 7'(ADDRESS_VOTES)}, 8'h06, 8'h00, 2));
    ring_idle(1);
    frames[0] = ring_read_frame(ADDRESS_VOTES);
    frames[1] = ring_read_frame(ADDRESS_VOTES);
    expect_value(frames[0], 8'h00, "VOTES read in the fourth ring cycle after a ring reset");
    register_model_reset();
    expect_value(frames[1], 8'h00, "VOTES read right behind");

    // the core keeps VOTES of 40 until a commit brings the ring's 0
    plan_count = 0;
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(-10, 0, tile_turn, split(0, 32, 0, 0), split(0, 32, 0, 0), '0, "commit after a ring reset", apply);
    settle();
    expect_status("ring reset alone with VOTES of 40");
    sweep_registers(1'b1, "end of the ring reset with VOTES");
  endtask

  // core reset alone with every pilot weak and the stream turned by committed test phases; the
  // first beat after it locks with a split that VOTES of 0 decides at the reset test phases
  task automatic run_weak_core();
    int apply;
    int latched;
    plan_turn(3);
    plan_count--;
    plan_write(ADDRESS_VOTES, 8'd40);
    plan_write(ADDRESS_COMMIT, 8'h01);
    send_split_plan(-10, 0, 3, '0, split(0, 32, 0, 0), '0, "turn of -90 degrees and VOTES of 40 before a core reset", apply);
    wait_core(frame_origin + FRAME * ((core_cycle - frame_origin) / FRAME + 1) + 20);
    split_queue.delete();
    split_queue.push_back(split(12, 20, 0, 0));
    core_reset_left = 4;
    drain_splits();
    expect_status("core reset alone with VOTES of 40");
    expect_register(ADDRESS_VOTES, 8'd40, "ring keeps VOTES through a core reset");

    plan_turn(0);
    send_split_plan(-10, 0, 0, split(0, 32, 0, 0), split(0, 32, 0, 0), '0, "VOTES of 40 again after a core reset", apply);

    // four missing pilots unlock the frame, and a weak pilot locks it again
    skip_left = 4;
    split_queue.push_back(split(0, 32, 0, 0));
    split_queue.push_back(split(0, 0, 32, 0));
    while (split_queue.size() > 0)
      @(posedge clk);
    commit_votes(8'h00, -10, '0, split(0, 0, 32, 0), '0, "VOTES of 0 after a core reset");
    settle();
    expect_status("VOTES of 40 and 0 after a core reset");

    // SLIPS across its carry, with a read of another register between its bytes
    for (int i = model_slips; i < 254; i += 2) begin
      split_queue.push_back(split(0, 32, 0, 0));
      split_queue.push_back(split(32, 0, 0, 0));
    end
    drain_splits();
    expect_register(ADDRESS_SLIPS_LO, 8'(model_slips), "SLIPS below its carry");
    latched = model_slips >> 8;
    split_queue = '{split(0, 32, 0, 0), split(32, 0, 0, 0), split(0, 0, 32, 0), split(32, 0, 0, 0)};
    drain_splits();
    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of SLIPS");
    expect_register(ADDRESS_SLIPS_HI, 8'(latched), "SLIPS_HI latched by the low byte's read");
    expect_register(ADDRESS_SLIPS_LO, 8'(model_slips), "SLIPS above its carry");
    expect_register(ADDRESS_SLIPS_HI, 8'(model_slips >> 8), "SLIPS_HI after the next low read");
    expect_status("SLIPS across its carry");
    sweep_registers(1'b1, "end of the core reset with VOTES");
  endtask

  // WEAK through its wrap, which takes 65,536 weak pilots or 4.2 M cycles
  task automatic run_weak_wrap();
    start_resets();
    traffic_mode = TRAFFIC_FRAMED;
    valid_percent = 0;
    settle();
    commit_votes(8'd33, -10, '0, '0, '0, "VOTES of 33");
    while (model_weak < 65500)
      @(posedge clk);
    commit_votes(8'd0, -10, '0, '0, '0, "VOTES of 0 below the wrap");
    settle();
    expect_status("below the wrap");
    commit_votes(8'd33, -10, '0, '0, '0, "VOTES of 33 again");
    while (model_weak < 65536 + 8)
      @(posedge clk);
    commit_votes(8'd0, -10, '0, '0, '0, "VOTES of 0 above the wrap");
    settle();
    expect_register(ADDRESS_WEAK_HI, 8'hFF, "WEAK_HI latched below the wrap");
    expect_register(ADDRESS_WEAK_LO, 8'(model_weak), "WEAK_LO above the wrap");
    expect_register(ADDRESS_WEAK_HI, 8'(model_weak >> 8), "WEAK_HI above the wrap");
    expect_status("above the wrap");
    $display("FIGURE weak_pilots %0d", model_weak);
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

    // ring reset in the middle of back-to-back frames, after a refused COMMIT
    commit_refused("before a ring reset");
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
      expect_value(identifier, EXPECTED_ID, $sformatf("ID read in the fourth ring cycle after a reset at handshake cycle %0d", offset));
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
    run_weak_ring();
    run_missed_carry();
  endtask

  // MISSED across its carry, with a read of another register between its bytes (missing pilots
  // come four in a row, then the frame relocks)
  task automatic run_missed_carry();
    skip_left = 255 - model_missed;
    while (skip_left > 0)
      @(posedge clk);
    settle();
    expect_register(ADDRESS_MISSED_LO, 8'hFF, "MISSED below its carry");
    skip_left = 2;
    while (skip_left > 0)
      @(posedge clk);
    settle();
    expect_register(ADDRESS_ID, EXPECTED_ID, "identifier between the bytes of MISSED");
    expect_register(ADDRESS_MISSED_HI, 8'h00, "MISSED_HI latched by the low byte's read");
    expect_register(ADDRESS_MISSED_LO, 8'(model_missed), "MISSED above its carry");
    expect_register(ADDRESS_MISSED_HI, 8'(model_missed >> 8), "MISSED_HI after the next low read");
    expect_status("MISSED across its carry");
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
      model_refused = 1'b0;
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
    run_weak_core();
  endtask

  function automatic real watchdog_ns(string name);
    case (name)
      "ring": return 120000.0;
      "reset_ring": return 110000.0;
      "weak_wrap": return 4.0e6;
      default: return 60000.0;
    endcase
  endfunction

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
      "weak_wrap": run_weak_wrap();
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
    case_base = 0;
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
    ring_last_valid = 1'b0;
    ring_aligned = 1'b0;
    ring_unsure = 1'b0;
    ring_hop = 8'h00;
    ring_command = 8'h00;
    frame_next = 0;
    register_model_reset();
    metal_ring_cycles = 0;
    metal_ring_base = 0;
    metal_ring_start = 0.0;
    metal_active = 1'b0;

    period_ns = 0.8888;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h1234_5677;
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B1 + 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model_run = !(test_name == "ring" || test_name == "reset_ring" || test_name == "reset_both" || test_name == "weak_wrap");
    $display("test %s, clk period %0.4f ns, ring_clk period %0.1f ns", test_name, period_ns, RING_PERIOD);

    if (model_run)
      run_model();
    else
      run_own(watchdog_ns(test_name));

    $display("summary: test %s, %0d checks, %0d mismatches", test_name, checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
