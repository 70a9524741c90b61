// a slice with one cell of each banned class among allowed ones, and a top with a banned buffer
module gpf_slice (clk, a, y);
  input clk;
  input a;
  output y;
  wire gated;
  wire n1;
  wire n2;
  wire q;
  ICGx1_ASAP7_75t_SL u_gate (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(gated), .D(n1), .QN(q));
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(q), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_out (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule

module gpf_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  gpf_slice u_slice0 (.clk(clk), .a(a), .y(n1));
  HB1xp67_ASAP7_75t_R u_hold (.A(n1), .Y(y));
endmodule
