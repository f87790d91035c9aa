# psel_handoff functional mode (times in ps, capacitance in fF)

# Clocks, as at the block
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment: the level's ports as the block's, and the block's output load on
# each net that the block drives, beside the wire and the register
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n scan_en}]
set_load 10 [get_nets -of_objects [get_pins -filter "direction == output" u_psel/*]]

# Derates, as at the block. The block's model is written without them, so they apply to its
# delay arcs here as to any cell. Its setup and hold arcs are not derated.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Resets: the block's bounds from the reset pins, which this level drives from its own ports.
# The model's reset arcs are counted from its clock pins, with each synchronizer's clock latency
# taken off, and a bound without clock latency never adds it back. This level therefore reads
# the resets loose by that latency, and the check takes it off again with the block's own figure.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk, as at the block. No register of this level crosses, but
# the block's model may time a port against either clock.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
