# Babirusa-PSEL: the specification's limits for psel_a1, the first metal-only revision of
# psel_a0 at 800 MHz (FRAME_ERRORS saturates, REVISION 0x00A1). The function, clocks, outline
# and pin placement are psel_a0's, and no cell below the first metal changes.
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

# Outline at 53% utilization, about 2:1: 15,329 um2 of cells, taps and macros
# in the routed block at RTL freeze give a core of 28,923 um2 (240.5 x 120.3 um),
# and the die adds a 2.16 um margin on each side.
[[goal]]
figure = "die_area_um2"
max = 30500

# Power on the workload at TT, the specification's 2 mW for each macro included: psel_lp
# draws 37.24 mW with its memory clocks and idle banks gated, and the spare cells and the
# revision register may add about 1.25 mW to it.
[[goal]]
figure = "power_mw"
max = 38.5
