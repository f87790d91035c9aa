# psel_a1: the first metal-only revision of psel_a0 (make BLOCK=psel_a1 ...). Its design is psel_a0's
# with the change of eco/a1 (FRAME_ERRORS saturates, REVISION reads 0x00A1), and its layout is
# psel_a0's final routed layout, rebuilt by make and changed by a scripted ECO stage on spare cells.
TOP := psel
FROM_RTL := 1
REVISION_BASE := eco/lowpower eco/a0
REVISION_DIR := eco/a1
REVISION_FILES := rtl/psel_revision.v rtl/psel_tiebit.v
REVISION_RUNS := +test=revision +test=saturation
SIGNOFF_NAME := psel_a1
CONSTRAINTS := constraints/psel_func.sdc constraints/psel_scan_shift.sdc
BLOCK_BASE_FILES := $(wildcard flow/psel/*.tcl flow/psel_lp/*.tcl flow/psel_a0/*.tcl)
HANDOFF_VIEWS_DIR := views/psel_a1
# The layout: psel_a0's final routed layout (SPARE_ECO_BASE), rebuilt and checked against
# SPARE_ECO_START, changed by the recipe's metal-only ECO on its spares
SPARE_ECO_BASE := psel_a0
SPARE_ECO_START := eco/a1/base.txt
SPARE_ECO_RECIPE := eco/a1/spare_eco.py
# Scan inputs of the gated register banks, as psel_a0's
HOLD_TRACE_BANKS := prices=u_cost/length_price*/SI history=u_cost/cost_history*/SI spans=u_search/span*_q*/SI \
    rotates=u_search/rotate*_q*/SI candidate_bytes=u_search/cand*_bytes_q*/SI prefetch=u_trace/choice_buffer*/SI
