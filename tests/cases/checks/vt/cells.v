module vt_small (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 NAND2xp5_ASAP7_75t_L first (.A(a),
    .B(b),
    .Y(n1));
 INVx2_ASAP7_75t_L second (.A(n1),
    .Y(n2));
 BUFx4_ASAP7_75t_SL third (.A(n2),
    .Y(n3));
 BUFx4_ASAP7_75t_L fourth (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_SL TAP_0 ();
 TAPCELL_ASAP7_75t_SL TAP_1 ();
endmodule
