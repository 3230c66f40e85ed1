module cpr_loop_filter
  import cpr_pkg::*;
#(
  parameter int RECIPROCAL_W = 12
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic signed [HUB_ERR_W-1:0] error_total,
  input  logic [HUB_COUNT_W-1:0] count_total,
  input  logic [RECIPROCAL_W-1:0] reciprocal,
  input  logic acquire,
  input  logic loop_load,
  input  logic [7:0] pending_kp,
  input  logic [7:0] pending_ki,
  input  logic [5:0] pending_count_hi,
  input  logic [15:0] pending_var_lo,
  input  logic [7:0] pending_kp_acq,
  input  logic [7:0] pending_ki_acq,
  input  logic [LOCK_W-1:0] pending_lock,
  input  logic [5:0] pending_votes,
  output logic [LOCK_W-1:0] lock,
  output logic [5:0] votes,
  output logic step_valid,
  output logic [ACC_W-1:0] step
);

  localparam int PRODUCT_W = HUB_ERR_W + RECIPROCAL_W + 1;
  localparam int ROUNDED_W = PRODUCT_W - 11;
  localparam int GAIN_PRODUCT_W = 24;

  logic [7:0] kp;
  logic [7:0] ki;
  logic [5:0] count_hi;
  logic [15:0] var_lo;
  logic [7:0] kp_acq;
  logic [7:0] ki_acq;
  logic [5:0] count_hi_ahead;
  logic [15:0] var_lo_ahead;
  logic update_7;
  logic update_8;
  logic signed [PRODUCT_W-1:0] product;
  logic signed [PRODUCT_W-1:0] bias;
  logic signed [PRODUCT_W-1:0] biased;
  logic signed [ROUNDED_W-1:0] rounded;
  logic signed [EN_W-1:0] normalized_next;
  logic signed [EN_W-1:0] normalized;
  logic high_count;
  logic low_variance;
  logic [7:0] kp_gain;
  logic [7:0] ki_gain;
  logic signed [GAIN_PRODUCT_W-1:0] proportional_next;
  logic signed [GAIN_PRODUCT_W-1:0] integral_step_next;
  logic signed [2*EN_W-1:0] square_full;
  logic signed [GAIN_PRODUCT_W-1:0] proportional;
  logic signed [GAIN_PRODUCT_W-1:0] integral_step;
  logic [VAR_W-1:0] square;
  logic signed [INTEG_W:0] integral_sum;
  logic signed [INTEG_W-1:0] integral_next;
  logic signed [INTEG_W-1:0] integral;
  logic signed [VAR_W:0] variance_delta;
  logic [VAR_W-1:0] variance_next;
  logic [VAR_W-1:0] variance_ahead;
  logic [VAR_W-1:0] variance;
  logic [ACC_W-1:0] step_next;
  logic normalize_clk;
  logic gain_clk;
  logic step_clk;

  // loop copy of the settings, loaded as a pilot's error sum enters the hub
  always_ff @(posedge clk) begin
    if (reset) begin
      kp <= KP_RESET;
      ki <= KI_RESET;
      count_hi <= COUNT_HI_RESET;
      var_lo <= VAR_LO_RESET;
      kp_acq <= KP_ACQ_RESET;
      ki_acq <= KI_ACQ_RESET;
      lock <= LOCK_RESET;
      votes <= 6'd0;
    end else if (loop_load) begin
      kp <= pending_kp;
      ki <= pending_ki;
      count_hi <= pending_count_hi;
      var_lo <= pending_var_lo;
      kp_acq <= pending_kp_acq;
      ki_acq <= pending_ki_acq;
      lock <= pending_lock;
      votes <= pending_votes;
    end
  end

  // cycle 7: error over count, rounded half away from zero
  assign product = error_total * $signed({1'b0, reciprocal});

  // the product takes the sign of E whenever N is not 0
  assign bias = error_total[HUB_ERR_W-1] ? PRODUCT_W'(1023) : PRODUCT_W'(1024);
  assign biased = product + bias;
  assign rounded = ROUNDED_W'(biased >>> 11);

  always_comb begin
    if (rounded > ROUNDED_W'(32767)) begin
      normalized_next = 16'sh7fff;
    end else if (rounded < -ROUNDED_W'(32768)) begin
      normalized_next = -16'sh8000;
    end else begin
      normalized_next = rounded[EN_W-1:0];
    end
  end

  // The gain tests are taken one cycle early from the values that the copy and
  // V will hold in cycle 7, to keep them out of the cycle-8 multiply.
  assign count_hi_ahead = loop_load ? pending_count_hi : count_hi;
  assign var_lo_ahead = loop_load ? pending_var_lo : var_lo;
  assign variance_ahead = update_8 ? variance_next : variance;

  cpr_clock_gate u_normalize_gate (
    .clk(clk),
    .enable(count_total != '0),
    .test_enable(scan_en),
    .gated_clk(normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    normalized <= normalized_next;
    high_count <= count_total >= HUB_COUNT_W'(count_hi_ahead);
    low_variance <= variance_ahead[VAR_W-1:4] < var_lo_ahead;
  end

  // cycle 8: gains and products
  always_comb begin
    if (acquire) begin
      kp_gain = kp_acq;
      ki_gain = ki_acq;
    end else if (high_count && low_variance) begin
      kp_gain = kp;
      ki_gain = ki;
    end else if (high_count || low_variance) begin
      kp_gain = kp >> 1;
      ki_gain = ki >> 2;
    end else begin
      kp_gain = kp >> 2;
      ki_gain = ki >> 4;
    end
  end

  assign proportional_next = normalized * $signed({1'b0, kp_gain});
  assign integral_step_next = normalized * $signed({1'b0, ki_gain});
  assign square_full = normalized * normalized;

  cpr_clock_gate u_gain_gate (
    .clk(clk),
    .enable(update_7),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  // the square stays below 2^28 because abs(E) <= 15360 N
  always_ff @(posedge gain_clk) begin
    proportional <= proportional_next;
    integral_step <= integral_step_next;
    square <= VAR_W'(square_full >>> 8);
  end

  // cycle 9: integrator, variance and filter output
  assign integral_sum = (INTEG_W+1)'(integral) + (INTEG_W+1)'(integral_step);

  always_comb begin
    if (integral_sum > (INTEG_W+1)'(2**(INTEG_W-1) - 1)) begin
      integral_next = {1'b0, {(INTEG_W-1){1'b1}}};
    end else if (integral_sum < -(INTEG_W+1)'(2**(INTEG_W-1))) begin
      integral_next = {1'b1, {(INTEG_W-1){1'b0}}};
    end else begin
      integral_next = integral_sum[INTEG_W-1:0];
    end
  end

  assign variance_delta = $signed({1'b0, square}) - $signed({1'b0, variance});
  assign variance_next = variance + VAR_W'(variance_delta >>> 4);
  assign step_next = ACC_W'(proportional) + ACC_W'(integral_next >>> 6);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_7 <= 1'b0;
      update_8 <= 1'b0;
      step_valid <= 1'b0;
      integral <= '0;
      variance <= '0;
    end else begin
      update_7 <= count_total != '0;
      update_8 <= update_7;
      step_valid <= update_8;
      integral <= update_8 ? integral_next : integral;
      variance <= variance_ahead;
    end
  end

  cpr_clock_gate u_step_gate (
    .clk(clk),
    .enable(update_8),
    .test_enable(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= step_next;
  end

endmodule
