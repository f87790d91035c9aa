# psel_937 block settings: psel's, with the grade's constraints and fixed outline

source [file join [file dirname [info script]] .. psel setup.tcl]

set block(sdc,func) constraints/psel_937_func.sdc
set block(sdc,scan_shift) constraints/psel_937_scan_shift.sdc

# The core of release 1.4.1, so that die, rows, macros and pins land where that release has them
# (doc/design_review.rst, G1): its abstract views/psel.lef is 244.944 by 124.470 um, which is this
# core with the die margin of 2.16 um on every side (runs/14_release.rst, floorplan report of the start)
set block(core_size) {240.624 120.150}
set block(core_size,source) "release 1.4.1, views/psel.lef less the die margin"

# Fast flavour by slack at placement, clock tree and global route, within block(fast_share_max):
# paths below the stage's own setup margin plus this (ps) are taken to SLVT
set block(fast_assign_margin) 0

# Memory straps on M6 at 2.7 um, a quarter of the M8 pitch, so that a strap lies every 1.35 um and each
# of the mesh's M8 lines falls midway between two of them: no memory loses a via stack to the top straps
# to an M8 strap (doc/design_review.rst, G2). M9 stays as released.
set block(strap,M6) {width 0.288 pitch 2.7}
set block(memory_m6_between_m8) 1
