# psel_lp_order block settings: psel_lp's, with the chains ordered by clock gate

source [file join [file dirname [info script]] .. psel_lp setup.tcl]

set block(scan_order_by_gate) 1
