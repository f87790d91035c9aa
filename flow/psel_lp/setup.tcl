# psel_lp block settings: psel's, with the fixed outline and the memory grid of psel_937

source [file join [file dirname [info script]] .. psel setup.tcl]

# The core of release 1.4.1, so that die, rows, macros and pins land where that release has them
# (doc/design_review.rst, G1 and L1)
set block(core_size) {240.624 120.150}
set block(core_size,source) "release 1.4.1, views/psel.lef less the die margin"

# Memory straps on M6 at 2.7 um, a quarter of the M8 pitch, each M8 line midway between two of them,
# as psel_937 has them
# (doc/design_review.rst, G2)
set block(strap,M6) {width 0.288 pitch 2.7}
set block(memory_m6_between_m8) 1

# The core is release 1.4.1's, and the gated banks' flops need no hold mux, so the cells take about
# 250 um2 less than psel's: the routed layout is held to 52.5% within psel's half point
set block(utilization) 0.525
