# psel_lp: the low-power revision of psel at 800 MHz (make BLOCK=psel_lp ...). It is the changed design
# of eco/control with the clock gates of eco/lowpower, built from its RTL, with its own design JSON,
# settings and build folder, and psel's constraints.
TOP := psel
FROM_RTL := 1
REVISION_DIR := eco/lowpower
SIGNOFF_NAME := psel_lp
CONSTRAINTS := constraints/psel_func.sdc constraints/psel_scan_shift.sdc
# psel's own settings and floorplan, which this block's files source
BLOCK_BASE_FILES := $(wildcard flow/psel/*.tcl)
# Hand-off views, committed in a folder of their own (make views-commit)
HANDOFF_VIEWS_DIR := views/psel_lp
# Scan inputs of the gated register banks, traced by make hold-trace (doc/design_review.rst, L4)
HOLD_TRACE_BANKS := prices=u_cost/length_price*/SI history=u_cost/cost_history*/SI spans=u_search/span*_q*/SI \
    rotates=u_search/rotate*_q*/SI candidate_bytes=u_search/cand*_bytes_q*/SI prefetch=u_trace/choice_buffer*/SI
