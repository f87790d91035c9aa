# Sign-off configuration of psel_b0, the second die's base: psel_a1's function with the saturation of
# FRAME_ERRORS in the RTL and REVISION 0x00B0 (eco/b0), built from its RTL at 800 MHz in the second
# die's tile (make signoff BLOCK=psel_b0); the limits are the specification's
include = ["signoff/psel_b0.limits.toml", "signoff/psel_common.toml"]

# The revision's design JSON, written by scripts/grade_design.py from the changed design's
design = "build/psel_b0/design.json"

# The early run takes the placed DEF (build/psel_b0/8_place/psel.def) by --early. The synthesized
# netlist is the one with the tie bits linked as cells.
[files]
synth = "build/psel_b0/1_synth/psel.v"
def = "build/psel_b0/12_eco/psel.def"
gds = "build/psel_b0/13_gds/psel.gds"

# psel's constraints
[[mode]]
name = "func"
sdc = ["constraints/psel_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/psel_scan_shift.sdc"]

# Hand-off views, committed in views/psel_b0 (make views-commit) and written again by make views
[[rebuilt]]
committed = "views/psel_b0/psel.lef"
built = "build/psel_b0/14_views/psel.lef"

[[rebuilt]]
committed = "views/psel_b0/psel_SS.lib"
built = "build/psel_b0/14_views/psel_SS.lib"

[[rebuilt]]
committed = "views/psel_b0/psel_TT.lib"
built = "build/psel_b0/14_views/psel_TT.lib"

[[rebuilt]]
committed = "views/psel_b0/psel_FF.lib"
built = "build/psel_b0/14_views/psel_FF.lib"

[[rebuilt]]
committed = "views/psel_b0/psel_scan_shift_SS.lib"
built = "build/psel_b0/14_views/psel_scan_shift_SS.lib"

[[rebuilt]]
committed = "views/psel_b0/psel_scan_shift_FF.lib"
built = "build/psel_b0/14_views/psel_scan_shift_FF.lib"

[[rebuilt]]
committed = "views/psel_b0/psel.v.gz"
built = "build/psel_b0/14_views/psel.v.gz"

[[rebuilt]]
committed = "views/psel_b0/psel_SS.spef.gz"
built = "build/psel_b0/14_views/psel_SS.spef.gz"

[[rebuilt]]
committed = "views/psel_b0/psel_TT.spef.gz"
built = "build/psel_b0/14_views/psel_TT.spef.gz"

[[rebuilt]]
committed = "views/psel_b0/psel_FF.spef.gz"
built = "build/psel_b0/14_views/psel_FF.spef.gz"

[[rebuilt]]
committed = "views/psel_b0/psel_func.sdc"
built = "build/psel_b0/14_views/psel_func.sdc"

[[rebuilt]]
committed = "views/psel_b0/psel_scan_shift.sdc"
built = "build/psel_b0/14_views/psel_scan_shift.sdc"
