# psel_937: the speed grade of psel at 937.5 MHz (make BLOCK=psel_937 ...). It is the changed design
# of eco/control built from its RTL, with its own design JSON, constraints, settings and build folder.
TOP := psel
FROM_RTL := 1
GRADE_PERIOD := 1.0666
SIGNOFF_NAME := psel_937
CONSTRAINTS := constraints/psel_937_func.sdc constraints/psel_937_scan_shift.sdc
# psel's own settings and floorplan, which this block's files source
BLOCK_BASE_FILES := $(wildcard flow/psel/*.tcl)
# Hand-off views, committed in a folder of their own (make views-commit)
HANDOFF_VIEWS_DIR := views/psel_937
