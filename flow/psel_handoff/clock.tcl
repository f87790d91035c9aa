# psel_handoff clock tree and hold settings (times in ps), as in the block

set block(clock_layer) M5
set block(clock_max_skew) 25
set block(clock_max_slew) 45
set block(clock_flavour) LVT
set block(hold_margin) 20
