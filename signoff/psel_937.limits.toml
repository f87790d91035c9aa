# Babirusa-PSEL: the specification's limits for psel_937, the faster speed grade of the flat
# block psel, with its core clock at 937.5 MHz for an LPDDR5X-7500 controller's own clock.
# The function, ports, outline and pin placement are those of release 1.4.1 (psel with the
# CONTROL register); only the core clock and what follows from it differ.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is taken with 2 mW for each macro at 800 MHz, scaled with the clock:
# 2.0 x 937.5 / 800 = 2.34 mW, rounded up.
[power.macro_mw]
fakeram7_64x256 = 2.35
fakeram_256x64 = 2.35
fakeram_256x128 = 2.35
fakeram7_128x64 = 2.35
fakeregfile_64x64 = 2.35
fakeregfile_128x64 = 2.35

# Clocks: the core clock at 937.5 MHz (1.0666 ns, a little under 1/937.5 MHz);
# the register ring and scan shift as in psel.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0666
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

# The neighbours' budgets stay in absolute time, as in psel: the page buffer's and
# the entropy coder's own delays do not shrink with the period.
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

# Throughput: cycles that a page occupies the engine, printed by the workload run.
# At 937.5 MHz, 17,500 cycles is 18.7 us a page, about 219 MB/s.
[[goal]]
figure = "bench_page_cycles"
max = 17500

# The outline of psel (release 1.4.1), so that the chip's floorplan takes either grade.
[[goal]]
figure = "die_area_um2"
max = 30500
