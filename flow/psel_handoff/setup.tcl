# psel_handoff settings: the hand-off check's integrating level around the psel abstract

set block(top) psel_handoff
set block(netlist_name) psel_handoff

# Cell flavours as in the block
set block(flavours) {LVT RVT SLVT}
set block(main_flavour) LVT
set block(fast_flavour) SLVT
set block(fast_share_max) 0.28
set block(buffer_flavours) {LVT RVT}

# Modes and corners
set block(modes) {func}
set block(sdc,func) handoff/psel_handoff.sdc
# A speed grade's level is timed at the grade's clock, from its own SDC
if {[info exists ::env(HANDOFF_LEVEL_SDC)]} { set block(sdc,func) $::env(HANDOFF_LEVEL_SDC) }
set block(setup_corner) SS
set block(hold_corners) {SS FF}

# The block under test, from its committed views
set block(macros) {psel}
# The views of psel, or of a speed grade of it whose folder HANDOFF_VIEWS_DIR names
set views [expr {[info exists ::env(HANDOFF_VIEWS_DIR)] ? $::env(HANDOFF_VIEWS_DIR) : "views"}]
set block(macro_lef,psel) $views/psel.lef
foreach corner {SS TT FF} { set block(macro_lib,psel,$corner) $views/psel_$corner.lib }

# Floorplan: a ring of rows around the block for the port registers
set block(die_margin) 2.16
set block(ring_depth) 12.0
set block(halo) 2.0
# The block's pins stand on the M4 and M5 tracks of its own origin, whose pitch is 48 nm
set block(track_step) 0.048
set block(pins,north) {{clk rst_n scan_en}}
set block(pins,west) {{ring_clk ring_rst_n}}

# Routing and supply, as in the block
set block(signal_layers) {M2 M7}
set block(supply_layers) {M8 M9}
set block(pin_layer,south_north) M5
set block(pin_layer,west_east) M4
set block(rail_width) 0.018
set block(strap,M8) {width 0.15 pitch 10.8}
set block(strap,M9) {width 0.8 pitch 8.0}

# The block's model gives the latency of its own clock tree, so its clock pins stay on the
# tree and the tree builder balances them against this level's registers
set block(clock_tree_macros) {psel}

# Placement
set block(place_density) 0.5
set block(tap_distance) 25

# No scan, no port strip and no asynchronous inputs at this level
set block(scan_chains) 0
set block(strip_ports) {}
set block(async_inputs) {}
