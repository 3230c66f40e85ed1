module top (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clock;
 wire first;
 wire second;
 wire third;

 BUFx4_ASAP7_75t_L clock_root (.A(clk),
    .Y(clock));
 DFFHQNx1_ASAP7_75t_L launch (.CLK(clock),
    .D(d),
    .QN(first));
 block u_tile_0 (.clk(clock),
    .d(first),
    .q(second));
 block u_tile_1 (.clk(clock),
    .d(second),
    .q(third));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clock),
    .D(third),
    .QN(q));
endmodule
