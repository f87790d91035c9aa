# M4 and M6 capacitance raised by a fifth, read after the layer RC file
set_layer_rc -layer M4 -capacitance 2.03858E-01
set_layer_rc -layer M6 -capacitance 1.82945E-01
