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

# Outline comparison as the narrower tile (doc/design_review.rst, B2): psel_a0's abstract for the
# height, the ring pins and the pin order on each edge, the die at most 215.0 um wide
CHECK_OUTLINE_REFERENCE := views/psel_a0/psel.lef
CHECK_OUTLINE_MAX_WIDTH := 215.0
# B2's bad input moves this east ring pin by one track (0.48 um)
CHECK_OUTLINE_BAD_PORT := ring_out_valid
