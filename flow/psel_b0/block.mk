# psel_b0: the second die's base (make BLOCK=psel_b0 ...), psel_a1's function with the saturation in
# the RTL and REVISION 0x00B0 (eco/b0). Only its design and bench runs stand so far: its layout
# settings (the 215.0 um tile) are not written yet, and README.rst lists it as open.
TOP := psel
FROM_RTL := 1
REVISION_BASE := eco/lowpower eco/a0 eco/a1
REVISION_DIR := eco/b0
REVISION_FILES := rtl/psel_revision.v rtl/psel_tiebit.v
REVISION_RUNS := +test=revision +test=saturation
SIGNOFF_NAME := psel_b0
CONSTRAINTS := constraints/psel_func.sdc constraints/psel_scan_shift.sdc

# REVISION on the final netlist (make revision-netlist), against values set here rather than read
# from the RTL: 0x00B0 as built, and 0x00B1 with bit 0 moved to its tie-high cell
REVISION_NETLIST_VALUE := 00b0
REVISION_MOVED_VALUE := 00b1
# Hand-off views, which signoff/psel_b0.toml compares with a fresh build (make views-commit)
HANDOFF_VIEWS_DIR := views/psel_b0
