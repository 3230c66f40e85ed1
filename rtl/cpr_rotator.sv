module cpr_rotator
  import cpr_pkg::*;
#(
  parameter bit CONJUGATE = 1'b0,
  parameter int STAGES = 2
) (
  input  logic [STAGES-1:0] stage_clk,
  input  logic signed [SYM_W-1:0] in_i,
  input  logic signed [SYM_W-1:0] in_q,
  input  logic signed [TRIG_W-1:0] cos_value,
  input  logic signed [TRIG_W-1:0] sin_value,
  output logic signed [SYM_W-1:0] out_i,
  output logic signed [SYM_W-1:0] out_q
);

  localparam int PRODUCT_W = SYM_W + TRIG_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int SHIFT = TRIG_W - 1;
  localparam int ROUNDED_W = SUM_W - SHIFT;

  logic signed [PRODUCT_W-1:0] i_cos;
  logic signed [PRODUCT_W-1:0] q_sin;
  logic signed [PRODUCT_W-1:0] i_sin;
  logic signed [PRODUCT_W-1:0] q_cos;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [SUM_W-1:0] held_i;
  logic signed [SUM_W-1:0] held_q;

  // the bias is half an LSB less for a negative sum, so ties round away from zero
  function automatic logic signed [SYM_W-1:0] round_saturate(input logic signed [SUM_W-1:0] sum);
    logic negative;
    logic [ROUNDED_W-1:0] rounded;
    logic in_range;
    negative = sum[SUM_W-1];
    rounded = ROUNDED_W'((sum + SUM_W'({~negative, {(SHIFT-1){negative}}})) >> SHIFT);
    in_range = (&rounded[ROUNDED_W-1:SYM_W-1]) | ~(|rounded[ROUNDED_W-1:SYM_W-1]);
    return in_range ? rounded[SYM_W-1:0] : {rounded[ROUNDED_W-1], {(SYM_W-1){~rounded[ROUNDED_W-1]}}};
  endfunction

  // products
  always_ff @(posedge stage_clk[0]) begin
    i_cos <= PRODUCT_W'(in_i) * PRODUCT_W'(cos_value);
    q_sin <= PRODUCT_W'(in_q) * PRODUCT_W'(sin_value);
    i_sin <= PRODUCT_W'(in_i) * PRODUCT_W'(sin_value);
    q_cos <= PRODUCT_W'(in_q) * PRODUCT_W'(cos_value);
  end

  // sums
  if (CONJUGATE) begin : g_conjugate
    assign sum_i = SUM_W'(i_cos) + SUM_W'(q_sin);
    assign sum_q = SUM_W'(q_cos) - SUM_W'(i_sin);
  end else begin : g_direct
    assign sum_i = SUM_W'(i_cos) - SUM_W'(q_sin);
    assign sum_q = SUM_W'(i_sin) + SUM_W'(q_cos);
  end

  if (STAGES == 3) begin : g_sum_register
    always_ff @(posedge stage_clk[1]) begin
      held_i <= sum_i;
      held_q <= sum_q;
    end
  end else begin : g_sum_direct
    assign held_i = sum_i;
    assign held_q = sum_q;
  end

  // rounding
  always_ff @(posedge stage_clk[STAGES-1]) begin
    out_i <= round_saturate(held_i);
    out_q <= round_saturate(held_q);
  end

endmodule
