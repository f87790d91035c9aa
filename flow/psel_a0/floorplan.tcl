# psel_a0 floorplan: psel_lp's, with the core that the settings give
source [file join [file dirname [info script]] .. psel_lp floorplan.tcl]
