# psel_lp_order ECO settings: psel_lp's
source [file join [file dirname [info script]] .. psel_lp eco.tcl]
