module scan_small (clk,
    ring_clk,
    scan_en,
    enable,
    data,
    scan_in,
    scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input enable;
 input [1:0] data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated;
 wire ring_buffered;
 wire a0;
 wire a1;
 wire a2;
 wire b0;
 wire b1;

 ICGx1_ASAP7_75t_L gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated));
 BUFx2_ASAP7_75t_SL ring_buffer (.A(ring_clk),
    .Y(ring_buffered));
 SDFHx1_ASAP7_75t_L first_a (.CLK(gated),
    .D(data[0]),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0));
 SDFHx1_ASAP7_75t_L second_a (.CLK(clk),
    .D(data[1]),
    .SE(scan_en),
    .SI(a0),
    .QN(a1));
 SDFHx2_ASAP7_75t_SL third_a (.CLK(gated),
    .D(a0),
    .SE(scan_en),
    .SI(a1),
    .QN(a2));
 BUFx2_ASAP7_75t_L out_a (.A(a2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L first_b (.CLK(ring_buffered),
    .D(data[1]),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0));
 SDFHx1_ASAP7_75t_L second_b (.CLK(ring_buffered),
    .D(b0),
    .SE(scan_en),
    .SI(b0),
    .QN(b1));
 BUFx2_ASAP7_75t_L out_b (.A(b1),
    .Y(scan_out[1]));
endmodule
