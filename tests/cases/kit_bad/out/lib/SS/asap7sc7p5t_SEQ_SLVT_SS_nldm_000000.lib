library (bad_seq_slvt_ss) {
  time_unit : "1ps";
  cell (DFFHQNx1_ASAP7_75t_SL) {
    area : 0.3;
    ff (IQN, IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (TIEHIx1_ASAP7_75t_SL) {
    area : 0.05;
    pin (H) { direction : output; function : "1"; }
  }
}
