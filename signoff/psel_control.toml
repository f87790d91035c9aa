# Sign-off configuration of the CONTROL change built from its RTL, with no start
# (make signoff FROM_RTL=1); the limits are the specification's
include = ["signoff/psel.limits.toml", "signoff/psel_common.toml", "signoff/psel_build.toml"]

# The changed design's sources, as make eco-copy writes them from eco/control
design = "build/psel/eco/control.json"
