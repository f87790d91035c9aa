# psel_lp_order clock tree and hold settings: psel_lp's
source [file join [file dirname [info script]] .. psel_lp clock.tcl]
