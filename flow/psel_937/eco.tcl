# psel_937 ECO settings: psel's
source [file join [file dirname [info script]] .. psel eco.tcl]
