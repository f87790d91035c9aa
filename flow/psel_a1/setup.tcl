# psel_a1 block settings: psel_a0's

source [file join [file dirname [info script]] .. psel_a0 setup.tcl]
