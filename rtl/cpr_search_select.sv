module cpr_search_select
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic second_valid,
  input  logic [TILES*TEST_PHASES*DIST_W-1:0] tile_dist_sum,
  output logic [CHOICE_W-1:0] choice
);

  logic [9:0] valid_line;
  logic [TEST_PHASES-1:0][HUB_DIST_W-1:0] distance;
  logic [TEST_PHASES-1:0] winner;
  logic [CHOICE_W-1:0] winner_index;
  logic [CHOICE_W-1:0] selected;
  logic select_clk;
  logic broadcast_clk;

  // valid flag of tile cycles 0 to 9
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[8:0], second_valid};
    end
  end

  // cycle 8: cross-tile distance sums
  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_phase
    logic [TILES*HUB_DIST_W-1:0] terms;
    logic [HUB_DIST_W-1:0] distance_next;

    for (genvar t = 0; t < TILES; t++) begin : g_term
      assign terms[t*HUB_DIST_W +: HUB_DIST_W] = HUB_DIST_W'(tile_dist_sum[(t*TEST_PHASES+b)*DIST_W +: DIST_W]);
    end

    cpr_sum_tree #(
      .WIDTH(HUB_DIST_W)
    ) u_tree (
      .operands(terms),
      .total(distance_next)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        distance[b] <= '0;
      end else begin
        distance[b] <= distance_next;
      end
    end
  end

  // cycle 9: least sum, ties to the candidate nearest zero and then the lower index
  function automatic bit preferred(input int b, input int c);
    int offset_b;
    int offset_c;
    offset_b = (b > ZERO_PHASE) ? b - ZERO_PHASE : ZERO_PHASE - b;
    offset_c = (c > ZERO_PHASE) ? c - ZERO_PHASE : ZERO_PHASE - c;
    return (offset_b < offset_c) || (offset_b == offset_c && b < c);
  endfunction

  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_winner
    logic [TEST_PHASES-1:0] beats;

    for (genvar c = 0; c < TEST_PHASES; c++) begin : g_rival
      if (c == b) begin : g_self
        assign beats[c] = 1'b1;
      end else if (preferred(b, c)) begin : g_preferred
        assign beats[c] = distance[b] <= distance[c];
      end else begin : g_other
        assign beats[c] = distance[b] < distance[c];
      end
    end

    assign winner[b] = &beats;
  end

  always_comb begin
    winner_index = '0;
    for (int b = 0; b < TEST_PHASES; b++) begin
      if (winner[b]) begin
        winner_index = winner_index | CHOICE_W'(b);
      end
    end
  end

  cpr_clock_gate u_select_gate (
    .clk(clk),
    .enable(valid_line[8]),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected <= winner_index;
  end

  // cycle 10: choice broadcast register
  cpr_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(valid_line[9]),
    .test_enable(scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    choice <= selected;
  end

endmodule
