module cpr_commit_cdc
  import cpr_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic commit_write,
  output logic commit_busy,
  input  logic [THRESH_W-1:0] threshold,
  input  logic [TRIG_W*TEST_PHASES-1:0] test_cos,
  input  logic [TRIG_W*TEST_PHASES-1:0] test_sin,
  input  logic [7:0] kp,
  input  logic [7:0] ki,
  input  logic [5:0] count_hi,
  input  logic [15:0] var_lo,
  input  logic [7:0] kp_acq,
  input  logic [7:0] ki_acq,
  input  logic [LOCK_W-1:0] lock,
  input  logic [5:0] votes,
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
  output logic [5:0] cfg_votes
);

  logic commit_request;
  logic acknowledge_sync;
  logic load;
  logic request_sync;
  logic commit_acknowledge;
  logic take;
  logic [THRESH_W-1:0] hold_threshold;
  logic [TRIG_W*TEST_PHASES-1:0] hold_test_cos;
  logic [TRIG_W*TEST_PHASES-1:0] hold_test_sin;
  logic [7:0] hold_kp;
  logic [7:0] hold_ki;
  logic [5:0] hold_count_hi;
  logic [15:0] hold_var_lo;
  logic [7:0] hold_kp_acq;
  logic [7:0] hold_ki_acq;
  logic [LOCK_W-1:0] hold_lock;
  logic [5:0] hold_votes;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] received_cos;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] received_sin;

  // ring side request
  assign commit_busy = commit_request || acknowledge_sync;
  assign load = commit_write && !commit_busy;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_request <= 1'b0;
    end else if (load) begin
      commit_request <= 1'b1;
    end else if (acknowledge_sync) begin
      commit_request <= 1'b0;
    end
  end

  // holding register
  always_ff @(posedge ring_clk) begin
    if (load) begin
      hold_threshold <= threshold;
      hold_test_cos <= test_cos;
      hold_test_sin <= test_sin;
      hold_kp <= kp;
      hold_ki <= ki;
      hold_count_hi <= count_hi;
      hold_var_lo <= var_lo;
      hold_kp_acq <= kp_acq;
      hold_ki_acq <= ki_acq;
      hold_lock <= lock;
      hold_votes <= votes;
    end
  end

  cpr_sync u_acknowledge_sync (
    .clk(ring_clk),
    .async_in(commit_acknowledge),
    .sync_out(acknowledge_sync)
  );

  // core side acknowledge
  cpr_sync u_request_sync (
    .clk(clk),
    .async_in(commit_request),
    .sync_out(request_sync)
  );

  // The acknowledge is held low in core reset, so the ring keeps its request
  // up and a commit that arrives during the reset is taken when it ends.
  assign take = request_sync && !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_acknowledge <= 1'b0;
    end else begin
      commit_acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_pulse <= 1'b0;
    end else begin
      commit_pulse <= take;
    end
  end

  // received set
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_threshold <= THRESH_RESET;
      cfg_kp <= KP_RESET;
      cfg_ki <= KI_RESET;
      cfg_count_hi <= COUNT_HI_RESET;
      cfg_var_lo <= VAR_LO_RESET;
      cfg_kp_acq <= KP_ACQ_RESET;
      cfg_ki_acq <= KI_ACQ_RESET;
      cfg_lock <= LOCK_RESET;
      cfg_votes <= 6'd0;
      for (int b = 0; b < TEST_PHASES; b++) begin
        received_cos[b] <= test_cos_reset(b);
        received_sin[b] <= test_sin_reset(b);
      end
    end else if (take) begin
      cfg_threshold <= hold_threshold;
      cfg_kp <= hold_kp;
      cfg_ki <= hold_ki;
      cfg_count_hi <= hold_count_hi;
      cfg_var_lo <= hold_var_lo;
      cfg_kp_acq <= hold_kp_acq;
      cfg_ki_acq <= hold_ki_acq;
      cfg_lock <= hold_lock;
      cfg_votes <= hold_votes;
      received_cos <= hold_test_cos;
      received_sin <= hold_test_sin;
    end
  end

  assign cfg_test_cos = received_cos;
  assign cfg_test_sin = received_sin;

endmodule
