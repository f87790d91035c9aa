# psel_a1 floorplan: psel_a0's, with the core that the settings give
source [file join [file dirname [info script]] .. psel_a0 floorplan.tcl]
