# psel_lp floorplan: psel's, with the core that the settings give
source [file join [file dirname [info script]] .. psel floorplan.tcl]
