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
