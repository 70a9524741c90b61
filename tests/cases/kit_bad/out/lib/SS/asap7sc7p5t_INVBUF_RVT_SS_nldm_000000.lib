library (bad_invbuf_rvt_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (INVx1_ASAP7_75t_R) {
    area : 0.05;
    pin (A) { direction : input; capacitance : 0.6; }
    pin (Y) { direction : output; function : "!A"; }
  }
}
