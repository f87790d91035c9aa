rtl/psel.v
rtl/psel_cost.v
rtl/psel_histout.v
rtl/psel_icg.v
rtl/psel_ingress.v
rtl/psel_lengths.v
rtl/psel_ram_128x64.v
rtl/psel_ram_256x128.v
rtl/psel_ram_256x64.v
rtl/psel_ram_64x256.v
rtl/psel_regs.v
rtl/psel_reset_sync.v
rtl/psel_rf_128x64.v
rtl/psel_rf_64x64.v
rtl/psel_ring.v
rtl/psel_search.v
rtl/psel_seq.v
rtl/psel_sync.v
rtl/psel_tokout.v
rtl/psel_trace.v
models/fakeram7_128x64.v
models/fakeram7_64x256.v
models/fakeram_256x128.v
models/fakeram_256x64.v
models/fakeregfile_128x64.v
models/fakeregfile_64x64.v
tb/psel_tb.sv
