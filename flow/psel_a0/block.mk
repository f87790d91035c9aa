# psel_a0: the tape-out base for changes in metal alone (make BLOCK=psel_a0 ...). It is psel_lp's
# design with the REVISION register of eco/a0, built from its RTL with spare cells, its own design
# JSON, settings and build folder, and psel's constraints.
TOP := psel
FROM_RTL := 1
REVISION_BASE := eco/lowpower
REVISION_DIR := eco/a0
REVISION_FILES := rtl/psel_revision.v rtl/psel_tiebit.v
REVISION_RUNS := +test=revision
SIGNOFF_NAME := psel_a0
CONSTRAINTS := constraints/psel_func.sdc constraints/psel_scan_shift.sdc
# psel's and psel_lp's settings, which this block's files source
BLOCK_BASE_FILES := $(wildcard flow/psel/*.tcl flow/psel_lp/*.tcl)
# Hand-off views, committed in a folder of their own (make views-commit)
HANDOFF_VIEWS_DIR := views/psel_a0
# Scan inputs of the gated register banks, as psel_lp's
HOLD_TRACE_BANKS := prices=u_cost/length_price*/SI history=u_cost/cost_history*/SI spans=u_search/span*_q*/SI \
    rotates=u_search/rotate*_q*/SI candidate_bytes=u_search/cand*_bytes_q*/SI prefetch=u_trace/choice_buffer*/SI
