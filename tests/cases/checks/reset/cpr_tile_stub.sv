module cpr_tile
  import cpr_pkg::*;
(
  input  logic in_valid,
  input  logic in_pilot,
  input  logic [63:0] in_data,
  output logic out_valid,
  output logic out_pilot,
  output logic [63:0] out_data,
  input  logic [9:0] phase_cos,
  input  logic [9:0] phase_sin,
  input  logic [CHOICE_W-1:0] choice_index,
  input  logic [15:0] cfg_threshold,
  input  logic [TEST_PHASES*10-1:0] cfg_test_cos,
  input  logic [TEST_PHASES*10-1:0] cfg_test_sin,
  input  logic cfg_acquire,
  output logic [16:0] err_sum,
  output logic [2:0] err_count,
  output logic [TEST_PHASES*16-1:0] dist_sum,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_pilot <= 1'b0;
      err_sum <= '0;
      err_count <= '0;
      dist_sum <= '0;
    end else begin
      out_valid <= in_valid;
      out_pilot <= in_valid && in_pilot;
      err_sum <= in_valid ? {1'b0, in_data[15:0]} : '0;
      err_count <= in_valid ? 3'd4 : 3'd0;
      dist_sum <= in_valid ? {TEST_PHASES{in_data[31:16]}} : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_data <= in_data;
    end
  end

  assign scan_out = scan_in;

endmodule
