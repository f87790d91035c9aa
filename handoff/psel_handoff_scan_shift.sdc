# psel_handoff scan shift mode (times in ps, capacitance in fF)

# Clocks, as at the block in shift
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment: the level's ports as the block's, and the block's output load on
# each net that the block drives, beside the wire and the register
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n scan_en}]
set_load 10 [get_nets -of_objects [get_pins -filter "direction == output" u_psel/*]]

# Derates, as at the block. The block's model is written without them, so they apply to its
# delay arcs here as to any cell. Its setup and hold arcs are not derated.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Resets: in shift the block times each reset as an input of its own clock, and the model has
# setup and hold arcs on it, which the level reaches only from a clocked port
set_input_delay -clock clk -max 2500 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ring_clk -max 2500 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]

# Crossings between clk and ring_clk, as at the block in shift. No register of this level
# crosses, but each reset also reaches the other clock's synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
