# The floorplan of psel_b0, read with the bad settings beside this file
source [file join [file dirname [info script]] .. .. .. flow psel_b0 floorplan.tcl]
