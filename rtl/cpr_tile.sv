module cpr_tile
  import cpr_pkg::*;
(
  input  logic in_valid,
  input  logic in_pilot,
  input  logic [LANES*2*SYM_W-1:0] in_data,
  output logic out_valid,
  output logic out_pilot,
  output logic [LANES*2*SYM_W-1:0] out_data,
  input  logic [TRIG_W-1:0] phase_cos,
  input  logic [TRIG_W-1:0] phase_sin,
  input  logic [CHOICE_W-1:0] choice_index,
  input  logic [THRESH_W-1:0] cfg_threshold,
  input  logic [TEST_PHASES*TRIG_W-1:0] cfg_test_cos,
  input  logic [TEST_PHASES*TRIG_W-1:0] cfg_test_sin,
  input  logic cfg_acquire,
  output logic [ERR_SUM_W-1:0] err_sum,
  output logic [ERR_COUNT_W-1:0] err_count,
  output logic [TEST_PHASES*DIST_W-1:0] dist_sum,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  // a lane error over 4 stays within 3840 and a squared distance within 9248
  localparam int LANE_ERROR_W = SYM_W + 5;
  localparam int LANE_DISTANCE_W = 14;

  logic rst_n_q;
  logic reset;
  logic [14:0] valid;
  logic [14:0] pilot;
  logic accepted_pilot;
  logic acquire;
  logic signed [TRIG_W-1:0] cos_q;
  logic signed [TRIG_W-1:0] sin_q;
  logic [THRESH_W-1:0] threshold;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] search_cos;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] search_sin;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] final_cos;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] final_sin;
  logic [LANES-1:0] contribute;
  logic [LANES-1:0][LANE_ERROR_W-1:0] error;
  logic [LANES-1:0][TEST_PHASES-1:0][LANE_DISTANCE_W-1:0] distance;

  // tile reset
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // beat flags
  assign accepted_pilot = in_valid & in_pilot;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      pilot <= '0;
    end else begin
      valid <= {valid[13:0], in_valid};
      pilot <= {pilot[13:0], accepted_pilot};
    end
  end

  assign out_valid = valid[14];
  assign out_pilot = pilot[14];

  // loop phase and acquisition
  always_ff @(posedge clk) begin
    cos_q <= phase_cos;
    sin_q <= phase_sin;
    acquire <= cfg_acquire;
  end

  // setting copies
  cpr_tile_config u_config (
    .clk(clk),
    .reset(reset),
    .load_entry(accepted_pilot),
    .load_search(pilot[1]),
    .load_final(pilot[10]),
    .cfg_threshold(cfg_threshold),
    .cfg_test_cos(cfg_test_cos),
    .cfg_test_sin(cfg_test_sin),
    .threshold(threshold),
    .search_cos(search_cos),
    .search_sin(search_sin),
    .final_cos(final_cos),
    .final_sin(final_sin)
  );

  // lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    cpr_lane #(
      .ERROR_W(LANE_ERROR_W),
      .DISTANCE_W(LANE_DISTANCE_W)
    ) u_lane (
      .clk(clk),
      .reset(reset),
      .scan_en(scan_en),
      .enable({valid[13:0], in_valid}),
      .pilot(pilot[3]),
      .acquire(acquire),
      .in_symbol(in_data[j*2*SYM_W +: 2*SYM_W]),
      .phase_cos(cos_q),
      .phase_sin(sin_q),
      .threshold(threshold),
      .search_cos(search_cos),
      .search_sin(search_sin),
      .final_cos(final_cos),
      .final_sin(final_sin),
      .choice_index(choice_index),
      .contribute(contribute[j]),
      .error(error[j]),
      .distance(distance[j]),
      .out_symbol(out_data[j*2*SYM_W +: 2*SYM_W])
    );
  end

  // tile sums
  cpr_tile_sums #(
    .ERROR_W(LANE_ERROR_W),
    .DISTANCE_W(LANE_DISTANCE_W)
  ) u_sums (
    .clk(clk),
    .reset(reset),
    .contribute(contribute),
    .error(error),
    .distance_valid(valid[6]),
    .distance(distance),
    .err_sum(err_sum),
    .err_count(err_count),
    .dist_sum(dist_sum)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
