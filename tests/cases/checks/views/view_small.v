module view_small (clk,
    rst_n,
    ready,
    d,
    q);
 input clk;
 input rst_n;
 output ready;
 input [1:0] d;
 output [1:0] q;

 wire clock;
 wire gated;
 wire held_0;
 wire held_1;
 wire inverted;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clock));
 AND2x2_ASAP7_75t_L gate (.A(d[0]),
    .B(rst_n),
    .Y(gated));
 DFFHQNx1_ASAP7_75t_L first_reg (.CLK(clock),
    .D(gated),
    .QN(held_0));
 DFFHQNx1_ASAP7_75t_L second_reg (.CLK(clock),
    .D(d[1]),
    .QN(held_1));
 INVx1_ASAP7_75t_L inverter (.A(held_0),
    .Y(inverted));
 DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clock),
    .D(inverted),
    .QN(q[0]));
 BUFx2_ASAP7_75t_L out_buffer (.A(held_1),
    .Y(q[1]));
 TIEHIx1_ASAP7_75t_L tie (.H(ready));
endmodule
