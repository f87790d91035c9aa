# psel_handoff clock tree settings (times in ps), as in the block. Hold takes the library's margins.

set block(clock_layer) M5
set block(clock_max_skew) 25
set block(clock_max_slew) 45
set block(clock_flavour) LVT
