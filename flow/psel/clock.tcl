# psel clock tree and hold settings (times in ps)

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um
set block(clock_layer) M5
set block(clock_max_skew) 25
set block(clock_max_slew) 45
set block(clock_flavour) LVT

# Hold is repaired at SS and FF with the constraints' 8 ps uncertainty and this margin on top.
# The library's hold margins (6 ps at the clock tree, 5 ps at global route) fall short of what
# routing took at FF (6.3 ps after global route in run 09, 8.7 and 9.7 ps on the rc build), and a
# block timed inside its top loses another 4 to 6 ps, so psel keeps 20 ps, which covers both.
set block(hold_margin) 20
