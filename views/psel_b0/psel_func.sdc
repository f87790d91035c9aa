# psel functional mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is held low in functional mode, so the scan mux data inputs are not timed here.
set_case_analysis 0 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their arcs get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# clk: page stream from the page buffer
set outside_clk [at_mean_arrival clk]
set page_inputs [get_ports {page_data[*] page_valid page_last}]
set_input_delay {*}$outside_clk -max 500 $page_inputs
set_input_delay {*}$outside_clk -min 0 $page_inputs
set_output_delay {*}$outside_clk -max 500 [get_ports page_ready]
set_output_delay {*}$outside_clk -min 0 [get_ports page_ready]

# clk: token stream to the entropy coder
set_input_delay {*}$outside_clk -max 500 [get_ports tok_ready]
set_input_delay {*}$outside_clk -min 0 [get_ports tok_ready]
set token_outputs [get_ports {tok_data[*] tok_valid tok_last}]
set_output_delay {*}$outside_clk -max 500 $token_outputs
set_output_delay {*}$outside_clk -min 0 $token_outputs

# clk: histogram stream to the entropy coder
set_input_delay {*}$outside_clk -max 625 [get_ports hist_ready]
set_input_delay {*}$outside_clk -min 0 [get_ports hist_ready]
set histogram_outputs [get_ports {hist_data[*] hist_valid hist_last}]
set_output_delay {*}$outside_clk -max 625 $histogram_outputs
set_output_delay {*}$outside_clk -min 0 $histogram_outputs

# clk: scan chains 0 to 6, idle in this mode, at a quarter of the period as in shift
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside_clk -max 312.5 $clk_scan_inputs
set_input_delay {*}$outside_clk -min 0 $clk_scan_inputs
set_output_delay {*}$outside_clk -max 312.5 $clk_scan_outputs
set_output_delay {*}$outside_clk -min 0 $clk_scan_outputs

# ring_clk: register ring in and out
set outside_ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$outside_ring -max 2250 $ring_inputs
set_input_delay {*}$outside_ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$outside_ring -max 2250 $ring_outputs
set_output_delay {*}$outside_ring -min 0 $ring_outputs

# ring_clk: scan chain 7, idle in this mode, at a quarter of the period as in shift
set_input_delay {*}$outside_ring -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$outside_ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside_ring -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$outside_ring -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers in both domains. Their
# paths are bounded to one period of the reset's own domain, and hold is not checked because
# every reset is resynchronized before use.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# Every crossing goes through a synchronizer or is held stable by a toggle handshake, so the data
# path is bounded to one clk period and hold between the unrelated clocks is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
