# psel_b0: the second die's base (make BLOCK=psel_b0 ...), psel_a1's function with the saturation in
# the RTL and REVISION 0x00B0 (eco/b0), built from its RTL with spare cells in a 215.0 um tile.
TOP := psel
FROM_RTL := 1
REVISION_BASE := eco/lowpower eco/a0 eco/a1
REVISION_DIR := eco/b0
REVISION_FILES := rtl/psel_revision.v rtl/psel_tiebit.v
REVISION_RUNS := +test=revision +test=saturation
SIGNOFF_NAME := psel_b0
CONSTRAINTS := constraints/psel_func.sdc constraints/psel_scan_shift.sdc
# psel's, psel_lp's and psel_a0's settings, which this block's files source
BLOCK_BASE_FILES := $(wildcard flow/psel/*.tcl flow/psel_lp/*.tcl flow/psel_a0/*.tcl)
# Hand-off views, committed in a folder of their own (make views-commit)
HANDOFF_VIEWS_DIR := views/psel_b0
# Scan inputs of the gated register banks, as psel_a0's
HOLD_TRACE_BANKS := prices=u_cost/length_price*/SI history=u_cost/cost_history*/SI spans=u_search/span*_q*/SI \
    rotates=u_search/rotate*_q*/SI candidate_bytes=u_search/cand*_bytes_q*/SI prefetch=u_trace/choice_buffer*/SI

# Outline comparison as the narrower tile (doc/design_review.rst, B2): psel_a0's abstract for the
# height, the ring pins and the pin order on each edge, the die at most 215.0 um wide
CHECK_OUTLINE_REFERENCE := views/psel_a0/psel.lef
CHECK_OUTLINE_MAX_WIDTH := 215.0
# B2's bad input moves this east ring pin by one track (0.48 um)
CHECK_OUTLINE_BAD_PORT := ring_out_valid

# REVISION on the final netlist (make revision-netlist), against values set here rather than read
# from the RTL: 0x00B0 as built, and 0x00B1 with bit 0 moved to its tie-high cell
REVISION_NETLIST_VALUE := 00b0
REVISION_MOVED_VALUE := 00b1

# The block's own bad inputs in its signing run: the REVISION run on psel_a1's RTL, the race
# monitor's, the floorplan's moves alone (B1) and psel_b0's outline check
SIGNOFF_BLOCK_SCRIPTS := b0-revision-bad saturation-race-bad floorplan-moves-bad
