module qm_slice (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 INVx2_ASAP7_75t_SL u_first (.A(a), .Y(n1));
 BUFx2_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
 INVx2_ASAP7_75t_R u_third (.A(n2), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule
