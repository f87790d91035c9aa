# Bad case for scripts/check_floorplan.tcl: the ring ports expected on the opposite edges, which
# the placed design must fail on ("ring_clk on the west edge, expected east").
set block(pins,west) {{ring_out_valid ring_out_data[31:0]}}
set block(pins,east) {{ring_clk ring_rst_n ring_in_valid ring_in_data[31:0]}}
