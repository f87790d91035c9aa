# psel_lp ECO settings: psel's
source [file join [file dirname [info script]] .. psel eco.tcl]
