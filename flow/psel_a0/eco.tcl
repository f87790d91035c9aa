# psel_a0 ECO settings: psel_lp's
source [file join [file dirname [info script]] .. psel_lp eco.tcl]
