# M4 and M6 capacitance 1.2 times the kit's values, read after build/tech/asap7/rc.tcl
set_layer_rc -layer M4 -capacitance 2.03858E-01
set_layer_rc -layer M6 -capacitance 1.82945E-01
