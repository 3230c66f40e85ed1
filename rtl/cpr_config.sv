module cpr_config
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic commit_pulse,
  input  logic [THRESH_W-1:0] received_threshold,
  input  logic [TRIG_W*TEST_PHASES-1:0] received_test_cos,
  input  logic [TRIG_W*TEST_PHASES-1:0] received_test_sin,
  input  logic [7:0] received_kp,
  input  logic [7:0] received_ki,
  input  logic [5:0] received_count_hi,
  input  logic [15:0] received_var_lo,
  input  logic [7:0] received_kp_acq,
  input  logic [7:0] received_ki_acq,
  input  logic [LOCK_W-1:0] received_lock,
  input  logic [5:0] received_votes,
  input  logic accept,
  input  logic second_pilot,
  output logic [THRESH_W-1:0] pending_threshold,
  output logic [TRIG_W*TEST_PHASES-1:0] pending_test_cos,
  output logic [TRIG_W*TEST_PHASES-1:0] pending_test_sin,
  output logic [7:0] pending_kp,
  output logic [7:0] pending_ki,
  output logic [5:0] pending_count_hi,
  output logic [15:0] pending_var_lo,
  output logic [7:0] pending_kp_acq,
  output logic [7:0] pending_ki_acq,
  output logic [LOCK_W-1:0] pending_lock,
  output logic [5:0] pending_votes,
  output logic loop_load,
  output logic [7:0] commits
);

  logic [5:0] pilot_line;
  logic fresh;
  logic fresh_now;
  logic armed;
  logic busy;
  logic take;

  // accepted pilot in tile cycles 0 to 5
  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_line <= '0;
    end else begin
      pilot_line <= {pilot_line[4:0], second_pilot};
    end
  end

  // window rule
  assign fresh_now = commit_pulse | fresh;
  assign busy = accept | second_pilot | (|pilot_line[4:0]);
  assign take = fresh_now & !busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b0;
      armed <= 1'b0;
      commits <= '0;
    end else begin
      fresh <= fresh_now & busy;

      if (take) begin
        armed <= 1'b1;
      end else if (second_pilot && armed) begin
        armed <= 1'b0;
        commits <= commits + 8'd1;
      end
    end
  end

  // pending set
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_threshold <= THRESH_RESET;
      pending_kp <= KP_RESET;
      pending_ki <= KI_RESET;
      pending_count_hi <= COUNT_HI_RESET;
      pending_var_lo <= VAR_LO_RESET;
      pending_kp_acq <= KP_ACQ_RESET;
      pending_ki_acq <= KI_ACQ_RESET;
      pending_lock <= LOCK_RESET;
      pending_votes <= 6'd0;
    end else if (take) begin
      pending_threshold <= received_threshold;
      pending_kp <= received_kp;
      pending_ki <= received_ki;
      pending_count_hi <= received_count_hi;
      pending_var_lo <= received_var_lo;
      pending_kp_acq <= received_kp_acq;
      pending_ki_acq <= received_ki_acq;
      pending_lock <= received_lock;
      pending_votes <= received_votes;
    end
  end

  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_test_phase
    always_ff @(posedge clk) begin
      if (reset) begin
        pending_test_cos[b*TRIG_W +: TRIG_W] <= test_cos_reset(b);
        pending_test_sin[b*TRIG_W +: TRIG_W] <= test_sin_reset(b);
      end else if (take) begin
        pending_test_cos[b*TRIG_W +: TRIG_W] <= received_test_cos[b*TRIG_W +: TRIG_W];
        pending_test_sin[b*TRIG_W +: TRIG_W] <= received_test_sin[b*TRIG_W +: TRIG_W];
      end
    end
  end

  // the loop copy loads as a pilot's error sum enters the hub
  assign loop_load = pilot_line[5];

endmodule
