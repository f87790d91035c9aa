# psel_b0 floorplan settings: psel_a0's
source [file join [file dirname [info script]] .. psel_a0 floorplan.tcl]
