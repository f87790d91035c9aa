# psel clock tree and hold settings (times in ps)

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um
set block(clock_layer) M5
set block(clock_max_skew) 25
set block(clock_max_slew) 45
set block(clock_flavour) LVT

# Hold is repaired at SS and FF with the constraints' 8 ps uncertainty and this margin on top.
# The library's margins (12 ps at the clock tree, 9 ps at global route on psel) cover what
# routing takes from the steps' estimates. A block timed inside its top loses another 4 to 6 ps, and psel keeps
# the 20 ps that release 1.0 was built with, which covers both.
set block(hold_margin) 20
