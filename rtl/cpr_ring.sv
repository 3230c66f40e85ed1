module cpr_ring
  import cpr_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic clk,
  input  logic core_reset,
  output logic commit_pulse,
  output logic [THRESH_W-1:0] cfg_threshold,
  output logic [TRIG_W*TEST_PHASES-1:0] cfg_test_cos,
  output logic [TRIG_W*TEST_PHASES-1:0] cfg_test_sin,
  output logic [7:0] cfg_kp,
  output logic [7:0] cfg_ki,
  output logic [5:0] cfg_count_hi,
  output logic [15:0] cfg_var_lo,
  output logic [7:0] cfg_kp_acq,
  output logic [7:0] cfg_ki_acq,
  output logic [LOCK_W-1:0] cfg_lock,
  output logic [5:0] cfg_votes,
  input  logic [7:0] status_commits,
  input  logic [3:0] status_state,
  input  logic [PHASE_W-1:0] status_phase,
  input  logic [15:0] status_slips,
  input  logic [15:0] status_missed,
  input  logic [15:0] status_offslot,
  input  logic [15:0] status_weak
);

  logic [6:0] access_address;
  logic [7:0] access_data;
  logic access_write;
  logic access_read;
  logic [7:0] read_data;
  logic access_error;
  logic commit_write;
  logic commit_busy;
  logic [THRESH_W-1:0] threshold;
  logic [TRIG_W*TEST_PHASES-1:0] test_cos;
  logic [TRIG_W*TEST_PHASES-1:0] test_sin;
  logic [7:0] kp;
  logic [7:0] ki;
  logic [5:0] count_hi;
  logic [15:0] var_lo;
  logic [7:0] kp_acq;
  logic [7:0] ki_acq;
  logic [LOCK_W-1:0] lock;
  logic [5:0] votes;
  logic status_take;
  logic [7:0] snapshot_commits;
  logic [3:0] snapshot_state;
  logic [PHASE_W-1:0] snapshot_phase;
  logic [15:0] snapshot_slips;
  logic [15:0] snapshot_missed;
  logic [15:0] snapshot_offslot;
  logic [15:0] snapshot_weak;

  cpr_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_address(access_address),
    .access_data(access_data),
    .access_write(access_write),
    .access_read(access_read),
    .read_data(read_data),
    .access_error(access_error)
  );

  cpr_ring_regs u_regs (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .access_address(access_address),
    .access_data(access_data),
    .access_write(access_write),
    .access_read(access_read),
    .read_data(read_data),
    .access_error(access_error),
    .commit_busy(commit_busy),
    .commit_write(commit_write),
    .threshold(threshold),
    .test_cos(test_cos),
    .test_sin(test_sin),
    .kp(kp),
    .ki(ki),
    .count_hi(count_hi),
    .var_lo(var_lo),
    .kp_acq(kp_acq),
    .ki_acq(ki_acq),
    .lock(lock),
    .votes(votes),
    .status_take(status_take),
    .snapshot_commits(snapshot_commits),
    .snapshot_state(snapshot_state),
    .snapshot_phase(snapshot_phase),
    .snapshot_slips(snapshot_slips),
    .snapshot_missed(snapshot_missed),
    .snapshot_offslot(snapshot_offslot),
    .snapshot_weak(snapshot_weak)
  );

  cpr_commit_cdc u_commit (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .commit_write(commit_write),
    .commit_busy(commit_busy),
    .threshold(threshold),
    .test_cos(test_cos),
    .test_sin(test_sin),
    .kp(kp),
    .ki(ki),
    .count_hi(count_hi),
    .var_lo(var_lo),
    .kp_acq(kp_acq),
    .ki_acq(ki_acq),
    .lock(lock),
    .votes(votes),
    .clk(clk),
    .core_reset(core_reset),
    .commit_pulse(commit_pulse),
    .cfg_threshold(cfg_threshold),
    .cfg_test_cos(cfg_test_cos),
    .cfg_test_sin(cfg_test_sin),
    .cfg_kp(cfg_kp),
    .cfg_ki(cfg_ki),
    .cfg_count_hi(cfg_count_hi),
    .cfg_var_lo(cfg_var_lo),
    .cfg_kp_acq(cfg_kp_acq),
    .cfg_ki_acq(cfg_ki_acq),
    .cfg_lock(cfg_lock),
    .cfg_votes(cfg_votes)
  );

  cpr_status_cdc u_status (
    .clk(clk),
    .core_reset(core_reset),
    .status_commits(status_commits),
    .status_state(status_state),
    .status_phase(status_phase),
    .status_slips(status_slips),
    .status_missed(status_missed),
    .status_offslot(status_offslot),
    .status_weak(status_weak),
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .status_take(status_take),
    .snapshot_commits(snapshot_commits),
    .snapshot_state(snapshot_state),
    .snapshot_phase(snapshot_phase),
    .snapshot_slips(snapshot_slips),
    .snapshot_missed(snapshot_missed),
    .snapshot_offslot(snapshot_offslot),
    .snapshot_weak(snapshot_weak)
  );

endmodule
