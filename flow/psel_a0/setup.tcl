# psel_a0 block settings: psel_lp's, with the revision's tie bits

source [file join [file dirname [info script]] .. psel_lp setup.tcl]

# Each REVISION bit is a black box to synthesis, linked after it as a tie-high and a tie-low cell
set block(tie_bit_module) psel_tiebit
set block(tie_bit_cells) u_regs/u_revision/bit_*
