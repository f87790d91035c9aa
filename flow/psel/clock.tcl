# psel clock tree and hold settings (times in ps)

# Clock wires are estimated on M5 (19 ohm/um), not at the platform's 51 ohm/um
set block(clock_layer) M5
set block(clock_max_skew) 25
set block(clock_max_slew) 45
set block(clock_flavour) LVT

# Hold is repaired at SS and FF with the constraints' 8 ps uncertainty and this margin on top.
# Detailed routing takes about 8 ps of hold slack at FF from the global route's estimate, and a
# block timed inside its top loses another 4 to 6 ps, so the kit's 10 ps is raised to 20.
set block(hold_margin) 20
