module cpr_error_sum
  import cpr_pkg::*;
#(
  parameter int RECIPROCAL_W = 12
) (
  input  logic clk,
  input  logic reset,
  input  logic [TILES*ERR_SUM_W-1:0] tile_err_sum,
  input  logic [TILES*ERR_COUNT_W-1:0] tile_err_count,
  output logic signed [HUB_ERR_W-1:0] error_total,
  output logic [HUB_COUNT_W-1:0] count_total,
  output logic [RECIPROCAL_W-1:0] reciprocal
);

  logic [TILES*HUB_ERR_W-1:0] error_terms;
  logic [TILES*HUB_COUNT_W-1:0] count_terms;
  logic [HUB_ERR_W-1:0] error_next;
  logic [HUB_COUNT_W-1:0] count_next;
  logic [RECIPROCAL_W-1:0] reciprocal_next;

  for (genvar t = 0; t < TILES; t++) begin : g_term
    assign error_terms[t*HUB_ERR_W +: HUB_ERR_W] = HUB_ERR_W'($signed(tile_err_sum[t*ERR_SUM_W +: ERR_SUM_W]));
    assign count_terms[t*HUB_COUNT_W +: HUB_COUNT_W] = HUB_COUNT_W'(tile_err_count[t*ERR_COUNT_W +: ERR_COUNT_W]);
  end

  cpr_sum_tree #(
    .WIDTH(HUB_ERR_W)
  ) u_error_tree (
    .operands(error_terms),
    .total(error_next)
  );

  cpr_sum_tree #(
    .WIDTH(HUB_COUNT_W)
  ) u_count_tree (
    .operands(count_terms),
    .total(count_next)
  );

  // R[N] = round(2048 / N) is looked up beside the sum to keep it out of the cycle-7 multiply
  always_comb begin
    reciprocal_next = '0;
    for (int n = 1; n <= SYMBOLS; n++) begin
      if (count_next == HUB_COUNT_W'(n)) begin
        reciprocal_next = RECIPROCAL_W'((4096 + n) / (2 * n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_total <= '0;
      count_total <= '0;
      reciprocal <= '0;
    end else begin
      error_total <= error_next;
      count_total <= count_next;
      reciprocal <= reciprocal_next;
    end
  end

endmodule
