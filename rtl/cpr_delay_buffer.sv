module cpr_delay_buffer
  import cpr_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [TILES-1:0] tile_out_valid,
  input  logic [TILES-1:0] tile_out_pilot,
  input  logic [SYMBOLS*2*SYM_W-1:0] tile_out_data,
  input  logic mark,
  input  logic [1:0] decision,
  output logic [SYMBOLS*2*SYM_W-1:0] capture,
  output logic [TILES-1:0] capture_pilot,
  output logic [2:0] pilot_stage,
  output logic [1:0] correction,
  output logic fec_valid,
  output logic fec_pilot,
  output logic fec_slip,
  output logic [SYMBOLS*2*SYM_W-1:0] fec_data
);

  localparam int GROUP_W = SRAM_WIDTH;

  logic [96:15] valid_line;
  logic [96:16] pilot_line;
  logic [96:0] mark_line;
  logic [SRAM_ADDR_W-1:0] write_address;
  logic [SRAM_ADDR_W-1:0] read_address;
  logic slip;

  function automatic logic [SYM_W-1:0] negate(input logic [SYM_W-1:0] value);
    return (value == {1'b1, {(SYM_W-1){1'b0}}}) ? {1'b0, {(SYM_W-1){1'b1}}} : -value;
  endfunction

  function automatic logic [2*SYM_W-1:0] correct_quadrant(input logic [2*SYM_W-1:0] symbol, input logic [1:0] rotation);
    logic [SYM_W-1:0] in_phase;
    logic [SYM_W-1:0] quadrature;
    in_phase = symbol[2*SYM_W-1:SYM_W];
    quadrature = symbol[SYM_W-1:0];
    case (rotation)
      2'd1: return {quadrature, negate(in_phase)};
      2'd2: return {negate(in_phase), negate(quadrature)};
      2'd3: return {negate(quadrature), in_phase};
      default: return symbol;
    endcase
  endfunction

  // flag delay lines
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_line <= '0;
      capture_pilot <= '0;
      pilot_line <= '0;
      mark_line <= '0;
    end else begin
      valid_line <= {valid_line[95:15], tile_out_valid[0]};
      capture_pilot <= tile_out_pilot;
      pilot_line <= {pilot_line[95:16], capture_pilot[0]};
      mark_line <= {mark_line[95:0], mark};
    end
  end

  assign pilot_stage = pilot_line[18:16];

  // memory addresses
  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address - SRAM_ADDR_W'(DELAY);

  // active correction and slip flag, switched by the frame mark on the read side
  always_ff @(posedge clk) begin
    if (reset) begin
      correction <= '0;
      slip <= 1'b0;
    end else if (mark_line[96]) begin
      correction <= decision;
      slip <= decision != correction;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fec_valid <= 1'b0;
      fec_pilot <= 1'b0;
      fec_slip <= 1'b0;
    end else begin
      fec_valid <= valid_line[96];
      fec_pilot <= pilot_line[96];
      fec_slip <= slip & valid_line[96];
    end
  end

  // capture, memory and output register of each tile
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic capture_clk;
    logic output_clk;
    logic [GROUP_W-1:0] capture_group;
    logic [GROUP_W-1:0] read_data;
    logic [GROUP_W-1:0] output_group;

    cpr_clock_gate u_capture_gate (
      .clk(clk),
      .enable(tile_out_valid[t]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_group <= tile_out_data[t*GROUP_W +: GROUP_W];
    end

    assign capture[t*GROUP_W +: GROUP_W] = capture_group;

    cpr_sram_1r1w u_sram (
      .clk(clk),
      .write_enable(!reset),
      .write_address(write_address),
      .write_data(capture_group),
      .read_enable(!reset),
      .read_address(read_address),
      .read_data(read_data)
    );

    cpr_clock_gate u_output_gate (
      .clk(clk),
      .enable(valid_line[96]),
      .test_enable(scan_en),
      .gated_clk(output_clk)
    );

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      always_ff @(posedge output_clk) begin
        output_group[j*2*SYM_W +: 2*SYM_W] <= correct_quadrant(read_data[j*2*SYM_W +: 2*SYM_W], correction);
      end
    end

    assign fec_data[t*GROUP_W +: GROUP_W] = output_group;
  end

endmodule
