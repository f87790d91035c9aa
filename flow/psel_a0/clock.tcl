# psel_a0 clock tree and hold settings: psel_lp's
source [file join [file dirname [info script]] .. psel_lp clock.tcl]
