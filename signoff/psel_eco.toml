# Sign-off configuration of the CONTROL change as a functional ECO on release 1.3's routed layout
# (doc/eco.rst); the limits are the specification's, and the settings those of psel.toml
include = ["signoff/psel.limits.toml", "signoff/psel_common.toml", "signoff/psel_build.toml"]

# The changed design's sources, as make eco-copy writes them from eco/control
design = "build/psel/eco/control.json"

# The start is release 1.3's routed DEF, the frozen design rebuilt by make. The except list is
# written by 'make frozen-except-write' from the ECO's report, and 'make frozen-except' checks it.
[frozen]
start = "build/psel/start/psel/12_eco/psel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the functional ECO removes the gates that only the changed registers' old fan-in cones used (placement counts a removed cell) and adds the CONTROL register u_regs.control_fixed_pass_a as a new clock sink (clock_tree)"
except = [
    "_42347_",
    "_42351_",
    "_42352_",
    "_42353_",
    "_42354_",
    "_42355_",
    "_42356_",
    "_42357_",
    "_42358_",
    "_42361_",
    "_42362_",
    "_42363_",
    "_42364_",
    "_42365_",
    "_42366_",
    "_42367_",
    "_42368_",
    "_42369_",
    "_42370_",
    "_42371_",
    "_42372_",
    "_42373_",
    "_42374_",
    "_42375_",
    "_42376_",
    "_42377_",
    "_42378_",
    "_42379_",
    "_42380_",
    "_42381_",
    "_42382_",
    "_42383_",
    "_42384_",
    "_42385_",
    "_42386_",
    "_42387_",
    "_42388_",
    "_42389_",
    "_42390_",
    "_42391_",
    "_42392_",
    "_42393_",
    "_42394_",
    "_42395_",
    "_42396_",
    "_42397_",
    "_42398_",
    "_42399_",
    "_42400_",
    "_42401_",
    "_42402_",
    "_42403_",
    "_42404_",
    "_42405_",
    "_42406_",
    "_42407_",
    "_42408_",
    "_42409_",
    "_42410_",
    "_42411_",
    "_42412_",
    "_42413_",
    "_42414_",
    "_42415_",
    "_42416_",
    "_42418_",
    "_42419_",
    "_42420_",
    "_42421_",
    "_42422_",
    "_42423_",
    "_42424_",
    "_42425_",
    "_42426_",
    "_42427_",
    "_42428_",
    "_42430_",
    "_42431_",
    "_42432_",
    "_42434_",
    "_42435_",
    "_47760_",
    "_47761_",
    "_47762_",
    "rebuffer1300",
    "rebuffer1536",
    "remap2866",
    "remap2867",
    "remap2868",
    "remap2869",
    "u_regs.control_fixed_pass_a$_SDFFE_PP0P_",
]
