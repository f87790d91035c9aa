# Sign-off configuration of the frozen design, release 1.3, built from the checkout's RTL
# (make signoff FROZEN=1); the limits are the specification's
include = ["signoff/psel.limits.toml", "signoff/psel_common.toml", "signoff/psel_build.toml"]
design = "design.json"
