// a slice with three SLVT cells among five standard cells, and a top of two slices that adds one RVT cell
module gpf_slice (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n2), .B(a), .Y(n3));
  INVx1_ASAP7_75t_R u_inv2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeregfile_64x64 u_macro ();
endmodule

module gpf_top (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  gpf_slice u_slice0 (.a(a), .y(n1));
  gpf_slice u_slice1 (.a(n1), .y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
endmodule
