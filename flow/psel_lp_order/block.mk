# psel_lp_order: psel_lp with each scan chain ordered by clock gate, a trial of the stitch
# (make BLOCK=psel_lp_order ...). It has no sign-off or views of its own.
include flow/psel_lp/block.mk
SIGNOFF_NAME := psel_lp_order
HANDOFF_VIEWS_DIR := views/psel_lp_order
BLOCK_BASE_FILES := $(wildcard flow/psel/*.tcl flow/psel_lp/*.tcl)
