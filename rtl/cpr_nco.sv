module cpr_nco
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic step_valid,
  input  logic [ACC_W-1:0] step,
  output logic [PHASE_W-1:0] phase,
  output logic signed [TRIG_W-1:0] phase_cos,
  output logic signed [TRIG_W-1:0] phase_sin
);

  localparam int QUARTER = 1024;
  localparam int MAGNITUDE_W = TRIG_W - 1;

  typedef logic [QUARTER-1:0][MAGNITUDE_W-1:0] quarter_table_t;

  // round(511 sin(2 pi i / 4096)) for i from 0 to 1024, as a Taylor series in 2^-30 units
  function automatic logic [MAGNITUDE_W-1:0] quarter_sine(input int index);
    longint angle;
    longint square;
    longint term;
    longint total;
    angle = (64'sd3373259426 * index) >>> 11;
    square = (angle * angle) >>> 30;
    term = angle;
    total = angle;
    for (int k = 1; k <= 6; k++) begin
      term = ((term * square) >>> 30) / ((2 * k) * (2 * k + 1));
      if (k % 2 == 1) begin
        total = total - term;
      end else begin
        total = total + term;
      end
    end
    return MAGNITUDE_W'((511 * total + (64'sd1 <<< 29)) >>> 30);
  endfunction

  function automatic quarter_table_t rising_table();
    quarter_table_t table_value;
    for (int i = 0; i < QUARTER; i++) begin
      table_value[i] = quarter_sine(i);
    end
    return table_value;
  endfunction

  function automatic quarter_table_t falling_table();
    quarter_table_t table_value;
    for (int i = 0; i < QUARTER; i++) begin
      table_value[i] = quarter_sine(QUARTER - i);
    end
    return table_value;
  endfunction

  // Q[i] and Q[1024 - i], both indexed by i
  localparam quarter_table_t RISING = rising_table();
  localparam quarter_table_t FALLING = falling_table();

  logic [ACC_W-1:0] accumulator;
  logic [1:0] quadrant;
  logic [9:0] index;
  logic [MAGNITUDE_W-1:0] rising;
  logic [MAGNITUDE_W-1:0] falling;
  logic [MAGNITUDE_W-1:0] sine_magnitude;
  logic [MAGNITUDE_W-1:0] cosine_magnitude;
  logic sine_negative;
  logic cosine_negative;
  logic signed [TRIG_W-1:0] sine;
  logic signed [TRIG_W-1:0] cosine;

  // cycle 10: phase accumulator
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= '0;
    end else if (step_valid) begin
      accumulator <= accumulator + step;
    end
  end

  assign phase = accumulator[ACC_W-1:ACC_W-PHASE_W];
  assign quadrant = phase[PHASE_W-1:PHASE_W-2];
  assign index = phase[PHASE_W-3:0];

  // cycle 11: table look-up
  assign rising = RISING[index];
  assign falling = FALLING[index];

  // The table stages have no reset and run on the free clock, so a core reset
  // of minimum length leaves them holding the values of phase 0.
  always_ff @(posedge clk) begin
    sine_magnitude <= quadrant[0] ? falling : rising;
    cosine_magnitude <= quadrant[0] ? rising : falling;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  // cycle 12: signed values
  always_ff @(posedge clk) begin
    sine <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

  // cycle 13: broadcast register
  always_ff @(posedge clk) begin
    phase_sin <= sine;
    phase_cos <= cosine;
  end

endmodule
