module cpr_lane
  import cpr_pkg::*;
#(
  parameter int ERROR_W,
  parameter int DISTANCE_W
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [14:0] enable,
  input  logic pilot,
  input  logic acquire,
  input  logic [2*SYM_W-1:0] in_symbol,
  input  logic signed [TRIG_W-1:0] phase_cos,
  input  logic signed [TRIG_W-1:0] phase_sin,
  input  logic [THRESH_W-1:0] threshold,
  input  logic [TEST_PHASES-1:0][TRIG_W-1:0] search_cos,
  input  logic [TEST_PHASES-1:0][TRIG_W-1:0] search_sin,
  input  logic [TEST_PHASES-1:0][TRIG_W-1:0] final_cos,
  input  logic [TEST_PHASES-1:0][TRIG_W-1:0] final_sin,
  input  logic [CHOICE_W-1:0] choice_index,
  output logic contribute,
  output logic signed [ERROR_W-1:0] error,
  output logic [TEST_PHASES-1:0][DISTANCE_W-1:0] distance,
  output logic [2*SYM_W-1:0] out_symbol
);

  localparam int ENERGY_W = THRESH_W + 1;
  localparam int INDEX_W = SYM_W - 4;
  localparam int TOP_LEVEL = 60;

  logic [14:0] stage_clk;
  logic signed [SYM_W-1:0] symbol_i;
  logic signed [SYM_W-1:0] symbol_q;
  logic [ENERGY_W-1:0] energy;
  logic [3:1] outer;
  logic signed [SYM_W-1:0] residual_i [2:11];
  logic signed [SYM_W-1:0] residual_q [2:11];
  logic signed [INDEX_W-1:0] decision_i;
  logic signed [INDEX_W-1:0] decision_q;
  logic signed [INDEX_W-1:0] index_i;
  logic signed [INDEX_W-1:0] index_q;
  logic signed [INDEX_W:0] factor_i;
  logic signed [INDEX_W:0] factor_q;
  logic [CHOICE_W-1:0] choice;
  logic signed [TRIG_W-1:0] chosen_cos;
  logic signed [TRIG_W-1:0] chosen_sin;
  logic signed [SYM_W-1:0] final_i;
  logic signed [SYM_W-1:0] final_q;

  // slicer level 8k+4 kept as k, clamped to -8 .. 7
  function automatic logic signed [INDEX_W-1:0] slice_index(input logic signed [SYM_W-1:0] value);
    return (value[SYM_W-1] == value[SYM_W-2]) ? value[SYM_W-2:3] : {value[SYM_W-1], {(INDEX_W-1){~value[SYM_W-1]}}};
  endfunction

  // distance of one axis to its slicer level
  function automatic logic signed [SYM_W-1:0] axis_offset(input logic signed [SYM_W-1:0] value);
    logic signed [SYM_W-1:0] level;
    level = value[SYM_W-1] ? SYM_W'(TOP_LEVEL) : -SYM_W'(TOP_LEVEL);
    return (value[SYM_W-1] == value[SYM_W-2]) ? {{(SYM_W-2){~value[2]}}, value[1:0]} : value + level;
  endfunction

  // clock gates
  for (genvar k = 0; k <= 14; k++) begin : g_gate
    cpr_clock_gate u_gate (
      .clk(clk),
      .enable(enable[k]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[k])
    );
  end

  // input register
  always_ff @(posedge stage_clk[0]) begin
    symbol_i <= in_symbol[2*SYM_W-1:SYM_W];
    symbol_q <= in_symbol[SYM_W-1:0];
  end

  // ring classification
  assign energy = ENERGY_W'(symbol_i) * ENERGY_W'(symbol_i) + ENERGY_W'(symbol_q) * ENERGY_W'(symbol_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      outer <= '0;
      contribute <= 1'b0;
    end else begin
      outer <= {outer[2:1], enable[1] & (energy >= ENERGY_W'(threshold))};
      contribute <= acquire ? pilot : outer[3];
    end
  end

  // derotation
  cpr_rotator #(
    .CONJUGATE(1'b1),
    .STAGES(2)
  ) u_derotate (
    .stage_clk(stage_clk[2:1]),
    .in_i(symbol_i),
    .in_q(symbol_q),
    .cos_value(phase_cos),
    .sin_value(phase_sin),
    .out_i(residual_i[2]),
    .out_q(residual_q[2])
  );

  // residual delay line
  for (genvar k = 3; k <= 11; k++) begin : g_delay
    logic signed [SYM_W-1:0] held_i;
    logic signed [SYM_W-1:0] held_q;

    always_ff @(posedge stage_clk[k]) begin
      held_i <= residual_i[k-1];
      held_q <= residual_q[k-1];
    end

    assign residual_i[k] = held_i;
    assign residual_q[k] = held_q;
  end

  // slicer
  always_ff @(posedge stage_clk[3]) begin
    decision_i <= slice_index(residual_i[2]);
    decision_q <= slice_index(residual_q[2]);
  end

  // phase detector, error over 4 since every level is 8k+4
  assign index_i = acquire ? {residual_i[3][SYM_W-1], {(INDEX_W-1){~residual_i[3][SYM_W-1]}}} : decision_i;
  assign index_q = acquire ? {residual_q[3][SYM_W-1], {(INDEX_W-1){~residual_q[3][SYM_W-1]}}} : decision_q;
  assign factor_i = {index_i, 1'b1};
  assign factor_q = {index_q, 1'b1};

  always_ff @(posedge stage_clk[4]) begin
    error <= ERROR_W'(residual_q[3]) * ERROR_W'(factor_i) - ERROR_W'(residual_i[3]) * ERROR_W'(factor_q);
  end

  // blind phase search
  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_search
    logic signed [SYM_W-1:0] test_i;
    logic signed [SYM_W-1:0] test_q;
    logic signed [SYM_W-1:0] offset_i;
    logic signed [SYM_W-1:0] offset_q;
    logic [DISTANCE_W-1:0] squared;

    cpr_rotator #(
      .CONJUGATE(1'b0),
      .STAGES(2)
    ) u_rotate (
      .stage_clk(stage_clk[4:3]),
      .in_i(residual_i[2]),
      .in_q(residual_q[2]),
      .cos_value(search_cos[b]),
      .sin_value(search_sin[b]),
      .out_i(test_i),
      .out_q(test_q)
    );

    always_ff @(posedge stage_clk[5]) begin
      offset_i <= axis_offset(test_i);
      offset_q <= axis_offset(test_q);
    end

    always_ff @(posedge stage_clk[6]) begin
      squared <= DISTANCE_W'(offset_i) * DISTANCE_W'(offset_i) + DISTANCE_W'(offset_q) * DISTANCE_W'(offset_q);
    end

    assign distance[b] = squared;
  end

  // final rotation
  always_ff @(posedge stage_clk[11]) begin
    choice <= choice_index;
  end

  always_comb begin
    chosen_cos = final_cos[0];
    chosen_sin = final_sin[0];
    for (int b = 1; b < TEST_PHASES; b++) begin
      if (choice == CHOICE_W'(b)) begin
        chosen_cos = final_cos[b];
        chosen_sin = final_sin[b];
      end
    end
  end

  cpr_rotator #(
    .CONJUGATE(1'b0),
    .STAGES(3)
  ) u_final (
    .stage_clk(stage_clk[14:12]),
    .in_i(residual_i[11]),
    .in_q(residual_q[11]),
    .cos_value(chosen_cos),
    .sin_value(chosen_sin),
    .out_i(final_i),
    .out_q(final_q)
  );

  assign out_symbol = {final_i, final_q};

endmodule
