# Settings of psel's sign-off shared by the frozen design (psel.toml), the CONTROL change built from
# its RTL (psel_control.toml) and as a functional ECO (psel_eco.toml), and by the speed grade
# psel_937 (psel_937.toml); the build's files, modes and views are in psel_build.toml and psel_937.toml
patience = 3

# Macro models: the kit ships none for fakeram7_* and the wrong ports for the register files
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports in func: the limits give them a driver and load only; they are
# held to the same quarter-period budget as in scan_shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage1_q", "u_rst_sync_ring.stage1_q"]
modes = ["func"]
reason = "the engine reset pin, synchronized in assertion and release into clk and into ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1_q", "u_ring_rst_sync_clk.stage1_q"]
modes = ["func"]
reason = "the ring reset pin, synchronized in assertion and release into ring_clk and into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the register bridge, one two-flop synchronizer each"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "request held stable by the ring half while pending, loaded on clk after the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_error", "u_regs.rsp_data"]
to = ["u_ring.response_error", "u_ring.response_data"]
reason = "response held stable by the clk half until the next request, loaded on ring_clk after the synchronized acknowledge toggle changes"
