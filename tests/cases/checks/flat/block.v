module block (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clock;
 wire held;
 wire inverted;

 BUFx2_ASAP7_75t_L clock_buffer (.A(clk),
    .Y(clock));
 DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clock),
    .D(d),
    .QN(held));
 INVx1_ASAP7_75t_L inverter (.A(held),
    .Y(inverted));
 DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clock),
    .D(inverted),
    .QN(q));
endmodule
