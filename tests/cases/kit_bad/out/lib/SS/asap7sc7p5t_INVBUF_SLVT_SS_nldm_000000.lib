library (bad_invbuf_slvt_ss) {
  time_unit : "1ps";
  /* a brace in a comment } is not a group's end */
  cell (BUFx2_ASAP7_75t_SL) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      function : "A";
      comment : "nor is { in a string";
    }
  }
}
