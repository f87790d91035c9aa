# M6 capacitance 1.2 times the kit's value, read after build/tech/asap7/rc.tcl
set_layer_rc -layer M6 -capacitance 2.11375E-01
