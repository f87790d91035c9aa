# psel_lp_order floorplan: psel_lp's
source [file join [file dirname [info script]] .. psel_lp floorplan.tcl]
