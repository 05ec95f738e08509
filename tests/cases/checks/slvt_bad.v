module bloom_bank (a, b, y);
 input a;
 input b;
 output y;

 wire and_out;
 wire inv_out;

 AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(and_out));
 INVx1_ASAP7_75t_SL u_inv (.A(and_out), .Y(inv_out));
 BUFx2_ASAP7_75t_R u_buf (.A(inv_out), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
