// a slice whose ready input reaches a NAND gate before its register, beside clean ports of either direction
module gpf_slice (clk, data_in, ready_in, listed_in, data_out);
  input clk;
  input [1:0] data_in;
  input ready_in;
  input listed_in;
  output data_out;
  wire n_data;
  wire n_ready;
  wire n_listed;
  wire q_data;
  wire q_ready;
  wire q_listed;
  BUFx2_ASAP7_75t_R u_data_buffer (.A(data_in[0]), .Y(n_data));
  DFFHQNx1_ASAP7_75t_R u_data_reg (.CLK(clk), .D(n_data), .QN(q_data));
  DFFHQNx1_ASAP7_75t_R u_data_high_reg (.CLK(clk), .D(data_in[1]), .QN());
  NAND2xp5_ASAP7_75t_R u_ready_gate (.A(ready_in), .B(q_data), .Y(n_ready));
  DFFHQNx1_ASAP7_75t_R u_ready_reg (.CLK(clk), .D(n_ready), .QN(q_ready));
  AND2x2_ASAP7_75t_R u_listed_gate (.A(listed_in), .B(q_ready), .Y(n_listed));
  DFFHQNx1_ASAP7_75t_R u_listed_reg (.CLK(clk), .D(n_listed), .QN(q_listed));
  INVx1_ASAP7_75t_R u_out_inverter (.A(q_data), .Y(data_out));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
