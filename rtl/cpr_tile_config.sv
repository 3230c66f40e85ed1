module cpr_tile_config
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic load_entry,
  input  logic load_search,
  input  logic load_final,
  input  logic [THRESH_W-1:0] cfg_threshold,
  input  logic [TEST_PHASES*TRIG_W-1:0] cfg_test_cos,
  input  logic [TEST_PHASES*TRIG_W-1:0] cfg_test_sin,
  output logic [THRESH_W-1:0] threshold,
  output logic [TEST_PHASES-1:0][TRIG_W-1:0] search_cos,
  output logic [TEST_PHASES-1:0][TRIG_W-1:0] search_sin,
  output logic [TEST_PHASES-1:0][TRIG_W-1:0] final_cos,
  output logic [TEST_PHASES-1:0][TRIG_W-1:0] final_sin
);

  logic [TEST_PHASES-1:0][TRIG_W-1:0] entry_cos;
  logic [TEST_PHASES-1:0][TRIG_W-1:0] entry_sin;

  // threshold copy
  always_ff @(posedge clk) begin
    if (reset) begin
      threshold <= THRESH_RESET;
    end else if (load_entry) begin
      threshold <= cfg_threshold;
    end
  end

  // test phase copies of cycles 0, 2 and 11
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < TEST_PHASES; b++) begin
        entry_cos[b] <= test_cos_reset(b);
        entry_sin[b] <= test_sin_reset(b);
        search_cos[b] <= test_cos_reset(b);
        search_sin[b] <= test_sin_reset(b);
        final_cos[b] <= test_cos_reset(b);
        final_sin[b] <= test_sin_reset(b);
      end
    end else begin
      if (load_entry) begin
        entry_cos <= cfg_test_cos;
        entry_sin <= cfg_test_sin;
      end
      if (load_search) begin
        search_cos <= entry_cos;
        search_sin <= entry_sin;
      end
      if (load_final) begin
        final_cos <= search_cos;
        final_sin <= search_sin;
      end
    end
  end

endmodule
