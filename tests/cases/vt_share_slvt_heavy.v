// two of the five counted cells are SLVT (40%), over the limit, and the tap cell is not counted
module vt_share_slvt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_L tap_0 ();
 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2),
    .Y(n3));
 AND2x2_ASAP7_75t_L u_and (.A(n3),
    .B(a),
    .Y(y));
 TIEHIx1_ASAP7_75t_L u_tie (.H());
endmodule
