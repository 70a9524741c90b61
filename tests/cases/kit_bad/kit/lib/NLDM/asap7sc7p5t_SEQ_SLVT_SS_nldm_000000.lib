library (bad_seq_slvt_ss) {
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.3;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (DLLx1_ASAP7_75t_SL) {
    area : 0.25;
    latch (IQ, IQN) { enable : "!CLK"; data_in : "D"; }
    pin (Q) { direction : output; function : "IQ"; }
  }
  cell (ICGx1_ASAP7_75t_SL) {
    area : 0.4;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
      table : "L L L : - : L , \
               H - - : - : N "; }
    pin (GCLK) { direction : output; clock_gate_out_pin : true; }
  }
  cell (TIEHIx1_ASAP7_75t_SL) {
    area : 0.05;
    pin (H) { direction : output; function : "1"; }
  }
}
