# psel's build: its files, modes and hand-off views, shared by psel.toml, psel_control.toml and
# psel_eco.toml

# The early run takes the placed DEF (build/psel/8_place/psel.def) by --early
[files]
synth = "build/psel/1_synth/psel.v"
def = "build/psel/12_eco/psel.def"
gds = "build/psel/13_gds/psel.gds"

[[mode]]
name = "func"
sdc = ["constraints/psel_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/psel_scan_shift.sdc"]

# Hand-off views, committed and written again by make views
[[rebuilt]]
committed = "views/psel.lef"
built = "build/psel/14_views/psel.lef"

[[rebuilt]]
committed = "views/psel_SS.lib"
built = "build/psel/14_views/psel_SS.lib"

[[rebuilt]]
committed = "views/psel_TT.lib"
built = "build/psel/14_views/psel_TT.lib"

[[rebuilt]]
committed = "views/psel_FF.lib"
built = "build/psel/14_views/psel_FF.lib"

[[rebuilt]]
committed = "views/psel_scan_shift_SS.lib"
built = "build/psel/14_views/psel_scan_shift_SS.lib"

[[rebuilt]]
committed = "views/psel_scan_shift_FF.lib"
built = "build/psel/14_views/psel_scan_shift_FF.lib"
