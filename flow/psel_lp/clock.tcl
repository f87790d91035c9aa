# psel_lp clock tree and hold settings: psel's
source [file join [file dirname [info script]] .. psel clock.tcl]
