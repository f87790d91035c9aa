# Sign-off configuration of the speed grade psel_937: the CONTROL change built from its RTL with clk at
# 1.0666 ns (make signoff BLOCK=psel_937); the limits are the specification's
include = ["signoff/psel_937.limits.toml", "signoff/psel_common.toml"]

# The grade's design JSON, written by scripts/grade_design.py from the changed design's
design = "build/psel_937/design.json"

# The early run takes the placed DEF (build/psel_937/8_place/psel.def) by --early
[files]
synth = "build/psel_937/1_synth/psel.v"
def = "build/psel_937/12_eco/psel.def"
gds = "build/psel_937/13_gds/psel.gds"

# Constraints written by scripts/grade_sdc.py from psel's
[[mode]]
name = "func"
sdc = ["constraints/psel_937_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/psel_937_scan_shift.sdc"]

# Hand-off views, committed in views/psel_937 (make views-commit) and written again by make views
[[rebuilt]]
committed = "views/psel_937/psel.lef"
built = "build/psel_937/14_views/psel.lef"

[[rebuilt]]
committed = "views/psel_937/psel_SS.lib"
built = "build/psel_937/14_views/psel_SS.lib"

[[rebuilt]]
committed = "views/psel_937/psel_TT.lib"
built = "build/psel_937/14_views/psel_TT.lib"

[[rebuilt]]
committed = "views/psel_937/psel_FF.lib"
built = "build/psel_937/14_views/psel_FF.lib"

[[rebuilt]]
committed = "views/psel_937/psel_scan_shift_SS.lib"
built = "build/psel_937/14_views/psel_scan_shift_SS.lib"

[[rebuilt]]
committed = "views/psel_937/psel_scan_shift_FF.lib"
built = "build/psel_937/14_views/psel_scan_shift_FF.lib"

[[rebuilt]]
committed = "views/psel_937/psel.v.gz"
built = "build/psel_937/14_views/psel.v.gz"

[[rebuilt]]
committed = "views/psel_937/psel_SS.spef.gz"
built = "build/psel_937/14_views/psel_SS.spef.gz"

[[rebuilt]]
committed = "views/psel_937/psel_TT.spef.gz"
built = "build/psel_937/14_views/psel_TT.spef.gz"

[[rebuilt]]
committed = "views/psel_937/psel_FF.spef.gz"
built = "build/psel_937/14_views/psel_FF.spef.gz"

[[rebuilt]]
committed = "views/psel_937/psel_func.sdc"
built = "build/psel_937/14_views/psel_func.sdc"

[[rebuilt]]
committed = "views/psel_937/psel_scan_shift.sdc"
built = "build/psel_937/14_views/psel_scan_shift.sdc"
