# switching activity of one time window of a VCD, with the nets' own toggles: the router's read_vcd takes
# the window and the net option directly
proc read_activity_window {vcd scope begin end} {
  read_vcd -nets -scope $scope -begin_time $begin -end_time $end $vcd
}
