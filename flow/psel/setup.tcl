# psel block settings

set block(top) psel
set block(netlist_name) psel

# Cell flavours: LVT gives the flops and clock cells, SLVT is held to a share of the cells
set block(flavours) {LVT RVT SLVT}
set block(main_flavour) LVT
set block(fast_flavour) SLVT
set block(fast_share_max) 0.28
# Buffers and inverters that layout adds come in the slower flavours only, because repair
# otherwise pushed SLVT from 19% of the cells after synthesis to 30% after placement
set block(buffer_flavours) {LVT RVT}

# Modes and corners
set block(modes) {func scan_shift}
set block(sdc,func) constraints/psel_func.sdc
set block(sdc,scan_shift) constraints/psel_scan_shift.sdc
set block(setup_corner) SS
set block(hold_corners) {SS FF}

# Memories, as LEF masters
set block(macros) {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}

# Floorplan
set block(utilization) 0.53
set block(aspect) 2.0

# The routed layout must come within half a point of the target. Placement may read up to
# 1.5 points below it, about twice the 0.5 to 0.7 points that the clock tree, hold and route
# repair added in runs 03 and 04.
set block(utilization_tolerance) 0.005
set block(utilization_placed_below) 0.015

# Cell area that placement, the clock tree and repair add to the synthesized cells with their
# scan twins, from run 03 (4,206.5 um2 after the scan swap, 4,589.0 um2 routed without taps)
set block(growth) 0.091
set block(die_margin) 2.16

# Die area goal of the locked limits (die_area_um2)
set block(die_goal) 30500
set block(halo) 2.0
set block(strip_depth) 10.0
set block(ingress_depth) 10.0
set block(ring_width) 8.0

# Macro arrangement and the depth of each pin channel clear of the halos, as derived from
# run 03 in doc/floorplan.rst. The outline's remaining width widens the channels in proportion.
set block(arrangement) east
set block(channels) {
    search {depth 15.0 macros {u_win0_even u_win0_odd u_win1_even u_win1_odd}}
    head {depth 4.5 macros u_head}
    parse {depth 13.0 macros {u_cand0 u_cand1}}
    trace {depth 6.0 macros {u_choice u_seg_hist u_page_hist}}
}

# Pins by edge: groups in order from west to east on the south and north edges, from south to
# north on the west and east edges. A bus name[31:0] stands for its bits from bit 0 up.
set block(pins,south) {
    {page_data[127:0] page_valid page_last page_ready}
    {tok_data[31:0] tok_valid tok_last tok_ready}
    {hist_data[63:0] hist_valid hist_last hist_ready}
}
set block(pins,north) {{clk rst_n scan_en scan_in[7:0] scan_out[7:0]}}
set block(pins,west) {{ring_clk ring_rst_n ring_in_valid ring_in_data[31:0]}}
set block(pins,east) {{ring_out_valid ring_out_data[31:0]}}

# Routing and supply
set block(signal_layers) {M2 M7}
set block(supply_layers) {M8 M9}
set block(pin_layer,south_north) M5
set block(pin_layer,west_east) M4

# Placement
set block(place_density) 0.65
set block(tap_distance) 25

# Scan: eight chains, the last of them for the ring_clk registers
set block(scan_chains) 8
set block(scan_enable) scan_en
set block(scan_in) scan_in
set block(scan_out) scan_out
set block(scan_own_chain) ring_clk
# Inputs that enter through synchronizers, whose first stages may not end a chain
set block(async_inputs) {rst_n ring_rst_n}

# Supply grid: rails on M1 and M2, a mesh on M8 and M9, and M5 and M6 straps over the memories
# from their M4 supply pins up to M9. The M9 pitch puts both nets over the narrowest memory (8.36 um).
# The M8 straps run midway between two rails, so their width is a row less the landing of a rail's
# via stack and twice the M8 spacing, and their pitch is an even number of rows (40).
set block(rail_width) 0.018
set block(strap,M8) {width 0.15 pitch 10.8}
set block(strap,M9) {width 0.8 pitch 8.0}
set block(strap,M5) {width 0.12 pitch 2.0}
set block(strap,M6) {width 0.288 pitch 4.32}
set block(strip_ports) {page_* tok_* hist_*}
