module cpr_feeder
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic eq_valid,
  input  logic eq_pilot,
  input  logic [SYMBOLS*2*SYM_W-1:0] eq_data,
  input  logic accept,
  output logic first_valid,
  output logic first_pilot,
  output logic second_valid,
  output logic second_pilot,
  output logic [SYMBOLS*2*SYM_W-1:0] second_data
);

  localparam int GROUP_W = LANES * 2 * SYM_W;

  // flags
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_pilot <= 1'b0;
      second_valid <= 1'b0;
      second_pilot <= 1'b0;
    end else begin
      first_valid <= eq_valid;
      first_pilot <= eq_pilot;
      second_valid <= first_valid;
      second_pilot <= accept;
    end
  end

  // data, one clock gate per tile and stage
  for (genvar t = 0; t < TILES; t++) begin : g_group
    logic first_clk;
    logic second_clk;
    logic [GROUP_W-1:0] first_group;
    logic [GROUP_W-1:0] second_group;

    cpr_clock_gate u_first_gate (
      .clk(clk),
      .enable(eq_valid),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_group <= eq_data[t*GROUP_W +: GROUP_W];
    end

    cpr_clock_gate u_second_gate (
      .clk(clk),
      .enable(first_valid),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_group <= first_group;
    end

    assign second_data[t*GROUP_W +: GROUP_W] = second_group;
  end

endmodule
