# psel scan shift mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en is held high in shift mode, so only the scan mux inputs of the flops are timed.
set_case_analysis 1 [get_ports scan_en]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The memories have a typical view only, so their arcs get twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# clk: scan chains 0 to 6, streams, reset and scan enable, at a quarter of the shift period
set outside_clk [at_mean_arrival clk]
set clk_inputs [get_ports {page_data[*] page_valid page_last tok_ready hist_ready rst_n scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {page_ready tok_data[*] tok_valid tok_last hist_data[*] hist_valid hist_last
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside_clk -max 2500 $clk_inputs
set_input_delay {*}$outside_clk -min 0 $clk_inputs
set_output_delay {*}$outside_clk -max 2500 $clk_outputs
set_output_delay {*}$outside_clk -min 0 $clk_outputs

# ring_clk: scan chain 7, register ring and its reset
set outside_ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[7]}]
set_input_delay {*}$outside_ring -max 2500 $ring_inputs
set_input_delay {*}$outside_ring -min 0 $ring_inputs
set_output_delay {*}$outside_ring -max 2500 $ring_outputs
set_output_delay {*}$outside_ring -min 0 $ring_outputs

# Crossings between clk and ring_clk
# The two shift clocks come from separate pins with no phase relation, and every functional
# crossing goes through a synchronizer or a toggle handshake, so the data path is bounded to one
# shift period and hold between the clocks is not checked. No chain crosses between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
