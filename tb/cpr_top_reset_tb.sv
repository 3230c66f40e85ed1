`timescale 1ns/1ps

module cpr_top_reset_tb;

  import cpr_pkg::*;

  localparam realtime CLK_HALF = 0.4444;
  localparam realtime RING_HALF = 5.0;
  localparam realtime RING_OFFSET = 0.3;
  localparam int RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int FIRST_TAKEN = 4;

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
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  cpr_top dut (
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
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // counts of each watched output
  typedef enum int {
    FEC_VALID,
    FEC_PILOT,
    FEC_SLIP,
    FEC_DATA,
    RING_OUT_VALID,
    RING_OUT_DATA,
    WATCHED
  } watched_t;

  string watched_name [WATCHED] = '{"fec_valid", "fec_pilot", "fec_slip", "fec_data", "ring_out_valid", "ring_out_data"};
  int checked [WATCHED];
  int unknown [WATCHED];
  realtime first_unknown [WATCHED];
  int valid_beats;
  int ring_bytes;
  bit core_released;
  bit ring_released;
  bit core_done;
  bit ring_done;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void watch(watched_t index, logic value_known_wanted, logic [511:0] value);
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

  // clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever begin
      #(RING_HALF) ring_clk = 1'b1;
      #(RING_HALF) ring_clk = 1'b0;
    end
  end

  // Every input but the clocks is unknown until its reset starts. The ring reset holds for
  // four ring_clk cycles from the start and the core reset for the last four clk cycles of
  // that time, so both end together.
  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'b0;
    eq_valid = 1'bx;
    eq_pilot = 1'bx;
    eq_data = 'x;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
  end

  // ring reset and one read of ID, then a read of STATE
  initial begin
    logic [7:0] frame [8];
    frame = '{8'h00, 8'h7F, 8'h00, 8'h00, 8'h00, 8'h41, 8'h00, 8'h00};
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;

    // The bytes of the first two cycles are ignored, and the third one may be taken.
    repeat (FIRST_TAKEN - 2) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    for (int index = 0; index < 8; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (8) @(negedge ring_clk);
    ring_done = 1'b1;
  end

  // core reset and traffic, with a pilot beat every 64 cycles
  initial begin
    @(posedge ring_clk);
    repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b0;
    eq_valid = 1'bx;
    eq_pilot = 1'bx;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;

    repeat (FIRST_TAKEN - 2) @(negedge clk);
    eq_valid = 1'b0;
    eq_pilot = 1'b0;
    @(negedge clk);
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      eq_pilot = (cycle % FRAME) == 0;
      eq_valid = eq_pilot || (next_random() % 4 != 0);
      if (eq_valid) begin
        for (int word = 0; word < 16; word++) begin
          eq_data[32*word+:32] = next_random();
        end
      end else begin
        eq_data = 'x;
      end
      @(negedge clk);
    end
    eq_valid = 1'b0;
    eq_pilot = 1'b0;
    eq_data = 'x;
    repeat (120) @(negedge clk);
    core_done = 1'b1;
  end

  // outputs, sampled in the middle of each cycle
  always @(negedge clk) begin
    if (core_released) begin
      watch(FEC_VALID, 1'b1, fec_valid);
      watch(FEC_PILOT, 1'b1, fec_pilot);
      watch(FEC_SLIP, 1'b1, fec_slip);
      watch(FEC_DATA, fec_valid === 1'b1, fec_data);
      if (fec_valid === 1'b1) begin
        valid_beats++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      watch(RING_OUT_VALID, 1'b1, ring_out_valid);
      watch(RING_OUT_DATA, ring_out_valid === 1'b1, ring_out_data);
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
      end
    end
  end

  initial begin
    wait (core_done && ring_done);
    for (int index = 0; index < WATCHED; index++) begin
      $display("X_CHECK %s CHECKED %0d UNKNOWN %0d FIRST_NS %0.3f", watched_name[index], checked[index],
               unknown[index], unknown[index] ? first_unknown[index] : -1.0);
    end
    $display("X_SEEN fec_valid %0d", valid_beats);
    $display("X_SEEN ring_out_valid %0d", ring_bytes);
    $display("X_DONE");
    $finish;
  end

  initial begin
    #(20us);
    $display("X_TIMEOUT");
    $finish;
  end

endmodule
