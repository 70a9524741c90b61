# a clock on the reset port, which reaches no clock pin
create_clock -name stray -period 909 [get_ports rst_n]
