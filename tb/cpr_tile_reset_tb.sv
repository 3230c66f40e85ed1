`timescale 1ns/1ps

module cpr_tile_reset_tb;

  import cpr_pkg::*;

  localparam int TP = TEST_PHASES;
  localparam int CW = CHOICE_W;
  localparam realtime CLK_HALF = 0.4444;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 20;
  localparam int TRAFFIC_CYCLES = 200;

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
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  cpr_tile dut (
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
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // counts of each watched output
  typedef enum int {
    OUT_VALID,
    OUT_PILOT,
    ERR_COUNT,
    ERR_SUM,
    DIST_SUM,
    OUT_DATA,
    WATCHED
  } watched_t;

  string watched_name [WATCHED] = '{"out_valid", "out_pilot", "err_count", "err_sum", "dist_sum", "out_data"};
  int checked [WATCHED];
  int unknown [WATCHED];
  realtime first_unknown [WATCHED];
  int valid_beats;
  bit released;
  bit done;
  int unsigned random_state = 32'h8765_4321;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void watch(watched_t index, logic value_known_wanted, logic [63:0] value);
    if (!value_known_wanted) begin
      return;
    end
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end
  end

  // Every input is unknown until the reset starts. From then on the top holds the settings
  // at their reset values and the loop phase at zero, and in_valid is clear until the tile
  // has left reset.
  initial begin
    rst_n = 1'bx;
    in_valid = 1'bx;
    in_pilot = 1'bx;
    in_data = 'x;
    phase_cos = 'x;
    phase_sin = 'x;
    choice_index = 'x;
    cfg_threshold = 'x;
    cfg_test_cos = 'x;
    cfg_test_sin = 'x;
    cfg_acquire = 1'bx;
    scan_en = 1'b0;
    scan_in = 'x;

    repeat (IDLE_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    phase_cos = 10'sd511;
    phase_sin = 10'sd0;
    choice_index = CW'(ZERO_PHASE);
    cfg_threshold = THRESH_RESET;
    for (int b = 0; b < TP; b++) begin
      cfg_test_cos[10*b+:10] = test_cos_reset(b);
      cfg_test_sin[10*b+:10] = test_sin_reset(b);
    end
    cfg_acquire = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    released = 1'b1;

    in_valid = 1'b0;
    in_pilot = 1'b0;
    @(negedge clk);
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      in_pilot = (cycle % FRAME) == 0;
      in_valid = in_pilot || (next_random() % 4 != 0);
      in_data = in_valid ? {next_random(), next_random()} : 'x;
      choice_index = CW'(next_random() % TP);
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_pilot = 1'b0;
    in_data = 'x;
    repeat (30) @(negedge clk);
    done = 1'b1;
  end

  // outputs, sampled in the middle of each cycle
  always @(negedge clk) begin
    if (released) begin
      watch(OUT_VALID, 1'b1, out_valid);
      watch(OUT_PILOT, 1'b1, out_pilot);
      watch(ERR_COUNT, 1'b1, err_count);
      watch(ERR_SUM, 1'b1, err_sum);
      watch(DIST_SUM, 1'b1, dist_sum);
      watch(OUT_DATA, out_valid === 1'b1, out_data);
      if (out_valid === 1'b1) begin
        valid_beats++;
      end
    end
  end

  initial begin
    wait (done);
    for (int index = 0; index < WATCHED; index++) begin
      $display("X_CHECK %s CHECKED %0d UNKNOWN %0d FIRST_NS %0.3f", watched_name[index], checked[index],
               unknown[index], unknown[index] ? first_unknown[index] : -1.0);
    end
    $display("X_SEEN out_valid %0d", valid_beats);
    $display("X_DONE");
    $finish;
  end

  initial begin
    #(5us);
    $display("X_TIMEOUT");
    $finish;
  end

endmodule
