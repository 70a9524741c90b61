library (bad_seq_rvt_ss) {
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_R) {
    area : 0.3;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1_ASAP7_75t_R) {
    area : 0.4;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
      table : "L L L : - : L , \
               H - - : - : N "; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
}
