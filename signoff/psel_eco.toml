# Sign-off configuration of release 1.4, the functional ECO on release 1.3's routed layout
# (doc/eco.rst); the limits are the specification's, and the settings those of psel.toml
include = ["signoff/psel.limits.toml", "signoff/psel_common.toml"]

# The start is release 1.3's routed DEF, rebuilt by make from its commit. The ECO adds the new
# register and the gates of the changed cones, and removes the gates of the old cones.
[frozen]
start = "build/start/build/psel/12_eco/psel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "EXCEPT_REASON"
except = []
