# Sign-off configuration of psel built from its RTL; the limits are the specification's
include = ["signoff/psel.limits.toml", "signoff/psel_common.toml"]
