module cpr_top
  import cpr_pkg::*;
(
  input  logic eq_valid,
  input  logic eq_pilot,
  input  logic [SYMBOLS*2*SYM_W-1:0] eq_data,
  output logic fec_valid,
  output logic fec_pilot,
  output logic fec_slip,
  output logic [SYMBOLS*2*SYM_W-1:0] fec_data,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0] scan_out
);

  localparam int GROUP_W = LANES * 2 * SYM_W;
  localparam int RECIPROCAL_W = 12;

  logic core_reset_n;
  logic core_reset;
  logic tile_reset_n;
  logic ring_reset_n;
  logic ring_reset;
  logic first_valid;
  logic first_pilot;
  logic second_valid;
  logic second_pilot;
  logic [SYMBOLS*2*SYM_W-1:0] second_data;
  logic accept;
  logic mark;
  logic locked;
  logic [15:0] missed;
  logic [15:0] offslot;
  logic commit_pulse;
  logic [THRESH_W-1:0] received_threshold;
  logic [TRIG_W*TEST_PHASES-1:0] received_test_cos;
  logic [TRIG_W*TEST_PHASES-1:0] received_test_sin;
  logic [7:0] received_kp;
  logic [7:0] received_ki;
  logic [5:0] received_count_hi;
  logic [15:0] received_var_lo;
  logic [7:0] received_kp_acq;
  logic [7:0] received_ki_acq;
  logic [LOCK_W-1:0] received_lock;
  logic [5:0] received_votes;
  logic [THRESH_W-1:0] pending_threshold;
  logic [TRIG_W*TEST_PHASES-1:0] pending_test_cos;
  logic [TRIG_W*TEST_PHASES-1:0] pending_test_sin;
  logic [7:0] pending_kp;
  logic [7:0] pending_ki;
  logic [5:0] pending_count_hi;
  logic [15:0] pending_var_lo;
  logic [7:0] pending_kp_acq;
  logic [7:0] pending_ki_acq;
  logic [LOCK_W-1:0] pending_lock;
  logic [5:0] pending_votes;
  logic loop_load;
  logic [LOCK_W-1:0] lock;
  logic [5:0] votes;
  logic [7:0] commits;
  logic [TILES-1:0] tile_out_valid;
  logic [TILES-1:0] tile_out_pilot;
  logic [SYMBOLS*2*SYM_W-1:0] tile_out_data;
  logic [TILES*ERR_SUM_W-1:0] tile_err_sum;
  logic [TILES*ERR_COUNT_W-1:0] tile_err_count;
  logic [TILES*TEST_PHASES*DIST_W-1:0] tile_dist_sum;
  logic signed [HUB_ERR_W-1:0] error_total;
  logic [HUB_COUNT_W-1:0] count_total;
  logic [RECIPROCAL_W-1:0] reciprocal;
  logic step_valid;
  logic [ACC_W-1:0] step;
  logic [PHASE_W-1:0] phase;
  logic signed [TRIG_W-1:0] phase_cos;
  logic signed [TRIG_W-1:0] phase_sin;
  logic [CHOICE_W-1:0] choice;
  logic [1:0] decision;
  logic acquire;
  logic [15:0] slips;
  logic [15:0] weak_count;
  logic [SYMBOLS*2*SYM_W-1:0] capture;
  logic [TILES-1:0] capture_pilot;
  logic [2:0] pilot_stage;
  logic [1:0] correction;

  // reset synchronizers
  cpr_sync u_core_reset_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(core_reset_n)
  );

  assign core_reset = !core_reset_n;

  always_ff @(posedge clk) begin
    tile_reset_n <= core_reset_n;
  end

  cpr_sync u_ring_reset_sync (
    .clk(ring_clk),
    .async_in(ring_rst_n),
    .sync_out(ring_reset_n)
  );

  assign ring_reset = !ring_reset_n;

  // feeders and pilot frame
  cpr_feeder u_feeder (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .eq_valid(eq_valid),
    .eq_pilot(eq_pilot),
    .eq_data(eq_data),
    .accept(accept),
    .first_valid(first_valid),
    .first_pilot(first_pilot),
    .second_valid(second_valid),
    .second_pilot(second_pilot),
    .second_data(second_data)
  );

  cpr_frame u_frame (
    .clk(clk),
    .reset(core_reset),
    .first_valid(first_valid),
    .first_pilot(first_pilot),
    .accept(accept),
    .mark(mark),
    .locked(locked),
    .missed(missed),
    .offslot(offslot)
  );

  // register ring
  cpr_ring u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .core_reset(core_reset),
    .commit_pulse(commit_pulse),
    .cfg_threshold(received_threshold),
    .cfg_test_cos(received_test_cos),
    .cfg_test_sin(received_test_sin),
    .cfg_kp(received_kp),
    .cfg_ki(received_ki),
    .cfg_count_hi(received_count_hi),
    .cfg_var_lo(received_var_lo),
    .cfg_kp_acq(received_kp_acq),
    .cfg_ki_acq(received_ki_acq),
    .cfg_lock(received_lock),
    .cfg_votes(received_votes),
    .status_commits(commits),
    .status_state({correction, acquire, locked}),
    .status_phase(phase),
    .status_slips(slips),
    .status_missed(missed),
    .status_offslot(offslot),
    .status_weak(weak_count)
  );

  // settings
  cpr_config u_config (
    .clk(clk),
    .reset(core_reset),
    .commit_pulse(commit_pulse),
    .received_threshold(received_threshold),
    .received_test_cos(received_test_cos),
    .received_test_sin(received_test_sin),
    .received_kp(received_kp),
    .received_ki(received_ki),
    .received_count_hi(received_count_hi),
    .received_var_lo(received_var_lo),
    .received_kp_acq(received_kp_acq),
    .received_ki_acq(received_ki_acq),
    .received_lock(received_lock),
    .received_votes(received_votes),
    .accept(accept),
    .second_pilot(second_pilot),
    .pending_threshold(pending_threshold),
    .pending_test_cos(pending_test_cos),
    .pending_test_sin(pending_test_sin),
    .pending_kp(pending_kp),
    .pending_ki(pending_ki),
    .pending_count_hi(pending_count_hi),
    .pending_var_lo(pending_var_lo),
    .pending_kp_acq(pending_kp_acq),
    .pending_ki_acq(pending_ki_acq),
    .pending_lock(pending_lock),
    .pending_votes(pending_votes),
    .loop_load(loop_load),
    .commits(commits)
  );

  // tiles
  cpr_tile u_tile_0 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[0*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[0]),
    .out_pilot(tile_out_pilot[0]),
    .out_data(tile_out_data[0*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[0*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[0*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[0*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  cpr_tile u_tile_1 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[1*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[1]),
    .out_pilot(tile_out_pilot[1]),
    .out_data(tile_out_data[1*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[1*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[1*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[1*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  cpr_tile u_tile_2 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[2*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[2]),
    .out_pilot(tile_out_pilot[2]),
    .out_data(tile_out_data[2*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[2*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[2*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[2*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  cpr_tile u_tile_3 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[3*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[3]),
    .out_pilot(tile_out_pilot[3]),
    .out_data(tile_out_data[3*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[3*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[3*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[3*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  cpr_tile u_tile_4 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[4*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[4]),
    .out_pilot(tile_out_pilot[4]),
    .out_data(tile_out_data[4*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[4*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[4*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[4*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  cpr_tile u_tile_5 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[5*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[5]),
    .out_pilot(tile_out_pilot[5]),
    .out_data(tile_out_data[5*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[5*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[5*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[5*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  cpr_tile u_tile_6 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[6*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[6]),
    .out_pilot(tile_out_pilot[6]),
    .out_data(tile_out_data[6*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[6*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[6*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[6*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  cpr_tile u_tile_7 (
    .in_valid(second_valid),
    .in_pilot(second_pilot),
    .in_data(second_data[7*GROUP_W +: GROUP_W]),
    .out_valid(tile_out_valid[7]),
    .out_pilot(tile_out_pilot[7]),
    .out_data(tile_out_data[7*GROUP_W +: GROUP_W]),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin),
    .choice_index(choice),
    .cfg_threshold(pending_threshold),
    .cfg_test_cos(pending_test_cos),
    .cfg_test_sin(pending_test_sin),
    .cfg_acquire(acquire),
    .err_sum(tile_err_sum[7*ERR_SUM_W +: ERR_SUM_W]),
    .err_count(tile_err_count[7*ERR_COUNT_W +: ERR_COUNT_W]),
    .dist_sum(tile_dist_sum[7*TEST_PHASES*DIST_W +: TEST_PHASES*DIST_W]),
    .clk(clk),
    .rst_n(tile_reset_n),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // phase loop
  cpr_error_sum #(
    .RECIPROCAL_W(RECIPROCAL_W)
  ) u_error_sum (
    .clk(clk),
    .reset(core_reset),
    .tile_err_sum(tile_err_sum),
    .tile_err_count(tile_err_count),
    .error_total(error_total),
    .count_total(count_total),
    .reciprocal(reciprocal)
  );

  cpr_loop_filter #(
    .RECIPROCAL_W(RECIPROCAL_W)
  ) u_loop_filter (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .error_total(error_total),
    .count_total(count_total),
    .reciprocal(reciprocal),
    .acquire(acquire),
    .loop_load(loop_load),
    .pending_kp(pending_kp),
    .pending_ki(pending_ki),
    .pending_count_hi(pending_count_hi),
    .pending_var_lo(pending_var_lo),
    .pending_kp_acq(pending_kp_acq),
    .pending_ki_acq(pending_ki_acq),
    .pending_lock(pending_lock),
    .pending_votes(pending_votes),
    .lock(lock),
    .votes(votes),
    .step_valid(step_valid),
    .step(step)
  );

  cpr_nco u_nco (
    .clk(clk),
    .reset(core_reset),
    .step_valid(step_valid),
    .step(step),
    .phase(phase),
    .phase_cos(phase_cos),
    .phase_sin(phase_sin)
  );

  // blind phase search
  cpr_search_select u_search_select (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .second_valid(second_valid),
    .tile_dist_sum(tile_dist_sum),
    .choice(choice)
  );

  // pilots and delay buffer
  cpr_pilot_compare u_pilot_compare (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .capture(capture),
    .capture_pilot(capture_pilot),
    .pilot_stage(pilot_stage),
    .lock(lock),
    .votes(votes),
    .decision(decision),
    .acquire(acquire),
    .slips(slips),
    .weak_count(weak_count)
  );

  cpr_delay_buffer u_delay_buffer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .tile_out_valid(tile_out_valid),
    .tile_out_pilot(tile_out_pilot),
    .tile_out_data(tile_out_data),
    .mark(mark),
    .decision(decision),
    .capture(capture),
    .capture_pilot(capture_pilot),
    .pilot_stage(pilot_stage),
    .correction(correction),
    .fec_valid(fec_valid),
    .fec_pilot(fec_pilot),
    .fec_slip(fec_slip),
    .fec_data(fec_data)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[34:32] = '0;

endmodule
