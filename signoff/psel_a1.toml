# Sign-off configuration of psel_a1, the first metal-only revision of psel_a0: the change of eco/a1
# (FRAME_ERRORS saturates, REVISION reads 0x00A1) on psel_a0's spare cells, at 800 MHz (make signoff
# BLOCK=psel_a1); the limits are the specification's
include = ["signoff/psel_a1.limits.toml", "signoff/psel_common.toml"]

# The revision's design JSON, written by scripts/grade_design.py from the changed design's
design = "build/psel_a1/design.json"

# The synthesized netlist is psel_a1's RTL synthesized again, with the tie bits linked as cells
[files]
synth = "build/psel_a1/1_synth/psel.v"
def = "build/psel_a1/12_eco/psel.def"
gds = "build/psel_a1/13_gds/psel.gds"

# The start is psel_a0's final routed layout, rebuilt by make in psel_a1's build folder. The change
# is metal alone: the same cells in the same places, fill too, the same pins, outline and clock tree,
# and the supply layers above the signal layers untouched.
[frozen]
start = "build/psel_a1/start/psel_a0/12_eco/psel.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "V8", "M9"]
reason = "a metal-only ECO on spare cells keeps every cell, pin and clock tree cell of psel_a0"

# psel's constraints
[[mode]]
name = "func"
sdc = ["constraints/psel_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/psel_scan_shift.sdc"]

# Hand-off views, committed in views/psel_lp (make views-commit) and written again by make views
[[rebuilt]]
committed = "views/psel_a1/psel.lef"
built = "build/psel_a1/14_views/psel.lef"

[[rebuilt]]
committed = "views/psel_a1/psel_SS.lib"
built = "build/psel_a1/14_views/psel_SS.lib"

[[rebuilt]]
committed = "views/psel_a1/psel_TT.lib"
built = "build/psel_a1/14_views/psel_TT.lib"

[[rebuilt]]
committed = "views/psel_a1/psel_FF.lib"
built = "build/psel_a1/14_views/psel_FF.lib"

[[rebuilt]]
committed = "views/psel_a1/psel_scan_shift_SS.lib"
built = "build/psel_a1/14_views/psel_scan_shift_SS.lib"

[[rebuilt]]
committed = "views/psel_a1/psel_scan_shift_FF.lib"
built = "build/psel_a1/14_views/psel_scan_shift_FF.lib"

[[rebuilt]]
committed = "views/psel_a1/psel.v.gz"
built = "build/psel_a1/14_views/psel.v.gz"

[[rebuilt]]
committed = "views/psel_a1/psel_SS.spef.gz"
built = "build/psel_a1/14_views/psel_SS.spef.gz"

[[rebuilt]]
committed = "views/psel_a1/psel_TT.spef.gz"
built = "build/psel_a1/14_views/psel_TT.spef.gz"

[[rebuilt]]
committed = "views/psel_a1/psel_FF.spef.gz"
built = "build/psel_a1/14_views/psel_FF.spef.gz"

[[rebuilt]]
committed = "views/psel_a1/psel_func.sdc"
built = "build/psel_a1/14_views/psel_func.sdc"

[[rebuilt]]
committed = "views/psel_a1/psel_scan_shift.sdc"
built = "build/psel_a1/14_views/psel_scan_shift.sdc"
