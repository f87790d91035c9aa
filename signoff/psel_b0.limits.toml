# Babirusa-PSEL: the specification's limits for psel_b0, the base of the second die: psel_a1's
# function with its metal fix in the RTL and REVISION 0x00B0, in the second die's narrower tile at
# 800 MHz, with psel_a0's clocks, port budgets, pin edges and spare cells.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is taken with 2 mW for each macro.
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram_256x64 = 2.0
fakeram_256x128 = 2.0
fakeram7_128x64 = 2.0
fakeregfile_64x64 = 2.0
fakeregfile_128x64 = 2.0

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Page stream from the page buffer
[[timing.port]]
name = ["page_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Token stream to the entropy coder
[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Histogram stream to the entropy coder
[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clocks, resets and scan ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Every port in scan shift, at a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: cycles that a page occupies the engine, printed by the workload run
[[goal]]
figure = "bench_page_cycles"
max = 17500

# Outline: the second die's tile is 215.0 um wide and psel_a0's 124.47 um high, about 60%
# utilization with psel_a0's 15,173 um2 of cells, taps and macros (routed).
[[goal]]
figure = "die_area_um2"
max = 26762

# Power on the workload at TT, the specification's 2 mW for each macro included: psel_a0
# draws 37.25 mW with its memory clocks and idle banks gated, its spares and revision register.
[[goal]]
figure = "power_mw"
max = 38.5
