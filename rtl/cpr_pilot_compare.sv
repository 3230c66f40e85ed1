module cpr_pilot_compare
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [SYMBOLS*2*SYM_W-1:0] capture,
  input  logic [TILES-1:0] capture_pilot,
  input  logic [2:0] pilot_stage,
  input  logic [LOCK_W-1:0] lock,
  input  logic [5:0] votes,
  output logic [1:0] decision,
  output logic acquire,
  output logic [15:0] slips,
  output logic [15:0] weak_count
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = SYMBOLS / GROUP_SIZE;
  localparam int COUNT_W = $clog2(SYMBOLS + 1);
  localparam int PARTIAL_W = SYM_W + $clog2(GROUP_SIZE);

  logic [SYMBOLS-1:0][1:0] offset;
  logic [SYMBOLS-1:0][SYM_W-1:0] spread;
  logic [3:0][COUNT_W-1:0] count_next;
  logic [3:0][COUNT_W-1:0] count;
  logic [GROUPS-1:0][PARTIAL_W-1:0] partial_next;
  logic [GROUPS-1:0][PARTIAL_W-1:0] partial;
  logic [1:0] lower_best;
  logic [1:0] upper_best;
  logic [1:0] decision_next;
  logic [3:0] below_votes;
  logic weak_pilot;
  logic [LOCK_W-1:0] metric_next;
  logic [LOCK_W-1:0] metric;
  logic disagree;
  logic disagree_run;
  logic count_clk;

  // cycle 16: quadrant offset against the known pilot, and corner distance
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic symbol_clk;

    cpr_clock_gate u_symbol_gate (
      .clk(clk),
      .enable(capture_pilot[t]),
      .test_enable(scan_en),
      .gated_clk(symbol_clk)
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      localparam int K = t * LANES + j;
      localparam logic [1:0] PILOT_QUADRANT = {PILOT_PATTERN[2*K+1], PILOT_PATTERN[2*K+1] ^ PILOT_PATTERN[2*K]};

      logic signed [SYM_W-1:0] in_phase;
      logic signed [SYM_W-1:0] quadrature;
      logic [1:0] quadrant;
      logic [SYM_W-1:0] in_phase_magnitude;
      logic [SYM_W-1:0] quadrature_magnitude;
      logic signed [SYM_W:0] difference;

      assign in_phase = capture[K*2*SYM_W+SYM_W +: SYM_W];
      assign quadrature = capture[K*2*SYM_W +: SYM_W];
      assign quadrant = {quadrature[SYM_W-1], quadrature[SYM_W-1] ^ in_phase[SYM_W-1]};
      assign in_phase_magnitude = in_phase[SYM_W-1] ? -in_phase : in_phase;
      assign quadrature_magnitude = quadrature[SYM_W-1] ? -quadrature : quadrature;
      assign difference = $signed({1'b0, in_phase_magnitude}) - $signed({1'b0, quadrature_magnitude});

      always_ff @(posedge symbol_clk) begin
        offset[K] <= quadrant - PILOT_QUADRANT;
        spread[K] <= difference[SYM_W] ? SYM_W'(-difference) : SYM_W'(difference);
      end
    end
  end

  // cycle 17: offset counts and partial sums
  function automatic logic [COUNT_W-1:0] population(input logic [SYMBOLS-1:0] hits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0] quads;
    logic [3:0][3:0] octets;
    logic [1:0][4:0] halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = 2'(hits[2*i]) + 2'(hits[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = 5'(octets[2*i]) + 5'(octets[2*i+1]);
    end
    return COUNT_W'(halves[0]) + COUNT_W'(halves[1]);
  endfunction

  for (genvar o = 0; o < 4; o++) begin : g_count
    logic [SYMBOLS-1:0] hits;

    for (genvar k = 0; k < SYMBOLS; k++) begin : g_hit
      assign hits[k] = offset[k] == 2'(o);
    end

    assign count_next[o] = population(hits);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_partial
    logic [GROUP_SIZE*PARTIAL_W-1:0] terms;

    for (genvar k = 0; k < GROUP_SIZE; k++) begin : g_term
      assign terms[k*PARTIAL_W +: PARTIAL_W] = PARTIAL_W'(spread[g*GROUP_SIZE+k]);
    end

    cpr_sum_tree #(
      .WIDTH(PARTIAL_W)
    ) u_tree (
      .operands(terms),
      .total(partial_next[g])
    );
  end

  cpr_clock_gate u_count_gate (
    .clk(clk),
    .enable(pilot_stage[0]),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    count <= count_next;
    partial <= partial_next;
  end

  // cycle 18: most frequent offset, ties to the lower one, and M
  assign lower_best = (count[1] > count[0]) ? 2'd1 : 2'd0;
  assign upper_best = (count[3] > count[2]) ? 2'd3 : 2'd2;
  assign decision_next = (count[upper_best] > count[lower_best]) ? upper_best : lower_best;
  assign metric_next = (LOCK_W'(partial[0]) + LOCK_W'(partial[1])) + (LOCK_W'(partial[2]) + LOCK_W'(partial[3]));

  // The winner holds the most votes, so it falls short of VOTES exactly when
  // every offset does. Testing all four keeps the test off the decision's compare chain.
  for (genvar o = 0; o < 4; o++) begin : g_votes
    assign below_votes[o] = count[o] < votes;
  end

  assign weak_pilot = &below_votes;

  // a weak pilot keeps the decision, as a missing one does
  always_ff @(posedge clk) begin
    if (reset) begin
      decision <= '0;
      metric <= '0;
      slips <= '0;
      weak_count <= '0;
    end else if (pilot_stage[1]) begin
      metric <= metric_next;

      if (weak_pilot) begin
        weak_count <= weak_count + 16'd1;
      end else begin
        decision <= decision_next;

        if (decision_next != decision) begin
          slips <= slips + 16'd1;
        end
      end
    end
  end

  // acquisition state, toggled by two disagreeing pilots in a row
  assign disagree = acquire ? metric < lock : metric >= lock;

  always_ff @(posedge clk) begin
    if (reset) begin
      acquire <= 1'b1;
      disagree_run <= 1'b0;
    end else if (pilot_stage[2]) begin
      if (disagree && disagree_run) begin
        acquire <= !acquire;
        disagree_run <= 1'b0;
      end else begin
        disagree_run <= disagree;
      end
    end
  end

endmodule
