module cpr_tile_sums
  import cpr_pkg::*;
#(
  parameter int ERROR_W,
  parameter int DISTANCE_W
) (
  input  logic clk,
  input  logic reset,
  input  logic [LANES-1:0] contribute,
  input  logic [LANES-1:0][ERROR_W-1:0] error,
  input  logic distance_valid,
  input  logic [LANES-1:0][TEST_PHASES-1:0][DISTANCE_W-1:0] distance,
  output logic [ERR_SUM_W-1:0] err_sum,
  output logic [ERR_COUNT_W-1:0] err_count,
  output logic [TEST_PHASES*DIST_W-1:0] dist_sum
);

  localparam int QUARTER_W = ERR_SUM_W - 2;

  logic signed [QUARTER_W-1:0] error_total;
  logic [ERR_COUNT_W-1:0] count_total;
  logic signed [QUARTER_W-1:0] error_sum;

  // phase error sum and count
  always_comb begin
    error_total = '0;
    count_total = '0;
    for (int j = 0; j < LANES; j++) begin
      if (contribute[j]) begin
        error_total = error_total + QUARTER_W'($signed(error[j]));
        count_total = count_total + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_sum <= '0;
      err_count <= '0;
    end else begin
      error_sum <= error_total;
      err_count <= count_total;
    end
  end

  // lane errors carry two zero LSB
  assign err_sum = {error_sum, 2'b00};

  // distance sums
  for (genvar b = 0; b < TEST_PHASES; b++) begin : g_distance
    logic [DIST_W-1:0] total;
    logic [DIST_W-1:0] sum;

    always_comb begin
      total = '0;
      for (int j = 0; j < LANES; j++) begin
        total = total + DIST_W'(distance[j][b]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        sum <= '0;
      end else begin
        sum <= distance_valid ? total : '0;
      end
    end

    assign dist_sum[b*DIST_W +: DIST_W] = sum;
  end

endmodule
