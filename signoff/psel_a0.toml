# Sign-off configuration of the tape-out base psel_a0: psel_lp's design with the REVISION register of
# eco/a0 and spare cells, built from its RTL at 800 MHz (make signoff BLOCK=psel_a0); the limits are the
# specification's
include = ["signoff/psel_a0.limits.toml", "signoff/psel_common.toml"]

# The revision's design JSON, written by scripts/grade_design.py from the changed design's
design = "build/psel_a0/design.json"

# The early run takes the placed DEF (build/psel_a0/8_place/psel.def) by --early. The synthesized
# netlist is the one with the tie bits linked as cells.
[files]
synth = "build/psel_a0/1_synth/psel.v"
def = "build/psel_a0/12_eco/psel.def"
gds = "build/psel_a0/13_gds/psel.gds"

# psel's constraints
[[mode]]
name = "func"
sdc = ["constraints/psel_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/psel_scan_shift.sdc"]

# Hand-off views, committed in views/psel_lp (make views-commit) and written again by make views
[[rebuilt]]
committed = "views/psel_a0/psel.lef"
built = "build/psel_a0/14_views/psel.lef"

[[rebuilt]]
committed = "views/psel_a0/psel_SS.lib"
built = "build/psel_a0/14_views/psel_SS.lib"

[[rebuilt]]
committed = "views/psel_a0/psel_TT.lib"
built = "build/psel_a0/14_views/psel_TT.lib"

[[rebuilt]]
committed = "views/psel_a0/psel_FF.lib"
built = "build/psel_a0/14_views/psel_FF.lib"

[[rebuilt]]
committed = "views/psel_a0/psel_scan_shift_SS.lib"
built = "build/psel_a0/14_views/psel_scan_shift_SS.lib"

[[rebuilt]]
committed = "views/psel_a0/psel_scan_shift_FF.lib"
built = "build/psel_a0/14_views/psel_scan_shift_FF.lib"

[[rebuilt]]
committed = "views/psel_a0/psel.v.gz"
built = "build/psel_a0/14_views/psel.v.gz"

[[rebuilt]]
committed = "views/psel_a0/psel_SS.spef.gz"
built = "build/psel_a0/14_views/psel_SS.spef.gz"

[[rebuilt]]
committed = "views/psel_a0/psel_TT.spef.gz"
built = "build/psel_a0/14_views/psel_TT.spef.gz"

[[rebuilt]]
committed = "views/psel_a0/psel_FF.spef.gz"
built = "build/psel_a0/14_views/psel_FF.spef.gz"

[[rebuilt]]
committed = "views/psel_a0/psel_func.sdc"
built = "build/psel_a0/14_views/psel_func.sdc"

[[rebuilt]]
committed = "views/psel_a0/psel_scan_shift.sdc"
built = "build/psel_a0/14_views/psel_scan_shift.sdc"
