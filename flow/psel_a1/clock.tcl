# psel_a1 clock tree and hold settings: psel_a0's
source [file join [file dirname [info script]] .. psel_a0 clock.tcl]
