# small rc table for the bad case
set_layer_rc -layer M1 -resistance 5.00000E-02 -capacitance 1.10000E-01
set_layer_rc -layer M2 -resistance 4.00000E-02 -capacitance 2.20000E-01
set_layer_rc -layer M3 -resistance 3.00000E-02 -capacitance 1.50000E-01
set_layer_rc -layer M8 -resistance 1.00000E-02 -capacitance 1.20000E-01
set_wire_rc -signal -resistance 3.00000E-02 -capacitance 1.87000E-01
set_wire_rc -clock -resistance 5.00000E-02 -capacitance 1.54000E-01

set_layer_rc -via V1 -resistance 2.00E-02
