# Hand-off check: the block's committed abstract and timing models at a small integrating level
# (doc/integration.rst, section Hand-off check)

HANDOFF_TOP := psel_handoff
# psel's views and level, or another block's (HANDOFF_VIEWS_DIR from its block.mk), each level in
# the block's own build folder
HANDOFF_VIEWS_DIR ?= views
HANDOFF_DIR := $(OUT)/handoff
HANDOFF_BUILD := $(OUT)/handoff_level
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCAN_CORNERS := SS FF
HANDOFF_TOLERANCE := 25
# A group's miss under a row handoff_GROUP of the pending list is reported as open, and in the
# scan shift mode under handoff_scan_shift_GROUP
HANDOFF_PENDING ?= signoff/pending
# The block's routed database and the parasitics that its views were written from
HANDOFF_BLOCK_DB := $(OUT)/12_eco/$(TOP).odb
HANDOFF_SPEF_DIR := $(OUT)/14_views
HANDOFF_VIEWS := $(HANDOFF_VIEWS_DIR)/psel.lef $(foreach corner,SS TT FF,$(HANDOFF_VIEWS_DIR)/psel_$(corner).lib)
# The level is laid out with the functional views only, and the scan shift models are timed on
# that layout
HANDOFF_SCAN_VIEWS := $(foreach corner,$(HANDOFF_SCAN_CORNERS),$(HANDOFF_VIEWS_DIR)/psel_scan_shift_$(corner).lib)
HANDOFF_LAYOUT := $(HANDOFF_BUILD)/$(HANDOFF_TOP)/11_route/$(HANDOFF_TOP)
# The level's functional SDC; a speed grade's is written from psel's by scripts/grade_sdc.py
HANDOFF_LEVEL_SDC := handoff/$(if $(GRADE_PERIOD),$(BLOCK)_handoff,$(HANDOFF_TOP)).sdc

# The level's layout, by the flow library with its own settings; the netlist is committed
HANDOFF_MAKE = HANDOFF_VIEWS_DIR=$(HANDOFF_VIEWS_DIR) HANDOFF_LEVEL_SDC=$(HANDOFF_LEVEL_SDC) $(MAKE) --no-print-directory BLOCK=$(HANDOFF_TOP) BUILD=$(HANDOFF_BUILD) THREADS=$(THREADS) \
    NETLIST=handoff/$(HANDOFF_TOP).v -o handoff/$(HANDOFF_TOP).v \
    CONSTRAINTS="$(HANDOFF_LEVEL_SDC) $(HANDOFF_VIEWS)"

.PHONY: handoff-netlist handoff-layout handoff-abstract handoff-timing handoff-check handoff-check-bad \
        handoff-abstract-bad

# The committed netlist must be the one that the abstract gives
handoff-netlist:
	@mkdir -p $(HANDOFF_DIR)
	@python3 handoff/top_netlist.py $(HANDOFF_VIEWS_DIR)/psel.lef -o $(HANDOFF_DIR)/$(HANDOFF_TOP).v
	@cmp -s $(HANDOFF_DIR)/$(HANDOFF_TOP).v handoff/$(HANDOFF_TOP).v \
	    || { echo "handoff-netlist: FAIL handoff/$(HANDOFF_TOP).v differs from the one $(HANDOFF_VIEWS_DIR)/psel.lef gives"; exit 1; }
	@echo "handoff-netlist: PASS"

handoff-layout: handoff-netlist
	@$(HANDOFF_MAKE) route

# Pins, obstructions and supply pins of the abstract, and the level's routes to every pin
$(HANDOFF_DIR)/pin_map.txt: $(BLOCK_SETUP) handoff/pin_map.tcl
	@mkdir -p $(@D)
	FLOW_DIR=flow BLOCK_DIR=$(BLOCK_DIR) tclsh handoff/pin_map.tcl > $@

handoff-abstract: handoff-layout $(HANDOFF_DIR)/pin_map.txt
	@python3 handoff/check_abstract.py --lef $(HANDOFF_VIEWS_DIR)/psel.lef --pin-map $(HANDOFF_DIR)/pin_map.txt \
	    --def $(HANDOFF_LAYOUT).def --instance u_psel > $(HANDOFF_DIR)/abstract.txt; \
	    status=$$?; cat $(HANDOFF_DIR)/abstract.txt; exit $$status

# An abstract with a ring pin on the wrong layer and M6 open must fail
handoff-abstract-bad: $(HANDOFF_DIR)/pin_map.txt
	@mkdir -p $(HANDOFF_DIR)/bad
	@python3 handoff/bad_views.py lef $(HANDOFF_VIEWS_DIR)/psel.lef $(HANDOFF_DIR)/bad/psel.lef
	@if python3 handoff/check_abstract.py --lef $(HANDOFF_DIR)/bad/psel.lef --pin-map $(HANDOFF_DIR)/pin_map.txt \
	    > $(HANDOFF_DIR)/abstract_bad.txt 2>&1; then echo "handoff-abstract-bad: the check passed a bad abstract"; exit 1; fi
	@grep -q "^FAIL pin ring_in_valid on M5" $(HANDOFF_DIR)/abstract_bad.txt && grep -q "^FAIL M6 is open" $(HANDOFF_DIR)/abstract_bad.txt \
	    || { echo "handoff-abstract-bad: the check failed, but not on the moved pin and the open layer"; cat $(HANDOFF_DIR)/abstract_bad.txt; exit 1; }
	@echo "handoff-abstract-bad: $$(grep -c '^FAIL' $(HANDOFF_DIR)/abstract_bad.txt) problems found, as it must"

# Port timing of the block and of its model at the level, one corner a session: report folder,
# folder of the models, mode. Files of the functional mode carry no mode in their names.
HANDOFF_TIME_ENV = TECH_DIR=$(TECH_DIR)
handoff_corners = $(if $(filter func,$(1)),$(HANDOFF_CORNERS),$(HANDOFF_SCAN_CORNERS))
handoff_infix = $(if $(filter func,$(1)),,$(1)_)
handoff_level_sdc = $(if $(filter func,$(1)),$(HANDOFF_LEVEL_SDC),handoff/$(HANDOFF_TOP)_$(1).sdc)
define handoff_timing
	@mkdir -p $(1)
	@for corner in $(call handoff_corners,$(3)); do \
	    test -f $(HANDOFF_SPEF_DIR)/psel_$$corner.spef || { echo "handoff: no $(HANDOFF_SPEF_DIR)/psel_$$corner.spef (make views)"; exit 1; }; \
	    $(HANDOFF_TIME_ENV) BLOCK_DIR=$(BLOCK_DIR) MODE=$(3) CORNER=$$corner BLOCK_DB=$(HANDOFF_BLOCK_DB) \
	        BLOCK_SPEF=$(HANDOFF_SPEF_DIR)/psel_$$corner.spef REPORT=$(1)/block_$(call handoff_infix,$(3))$$corner.txt \
	        $(ROUTER_RUN) handoff/time_block.tcl > $(1)/block_$(call handoff_infix,$(3))$$corner.log 2>&1 \
	        || { tail -5 $(1)/block_$(call handoff_infix,$(3))$$corner.log; exit 1; }; \
	    $(HANDOFF_TIME_ENV) HANDOFF_VIEWS_DIR=$(HANDOFF_VIEWS_DIR) BLOCK_DIR=flow/$(HANDOFF_TOP) MODE=$(3) CORNER=$$corner \
	        MODEL_LIB=$(2)/psel_$(call handoff_infix,$(3))$$corner.lib LEVEL_SDC=$(call handoff_level_sdc,$(3)) \
	        TOP_DB=$(HANDOFF_LAYOUT).odb REPORT=$(1)/top_$(call handoff_infix,$(3))$$corner.txt \
	        BLOCK_REPORT=$(1)/block_$(call handoff_infix,$(3))$$corner.txt \
	        $(ROUTER_RUN) handoff/time_top.tcl > $(1)/top_$(call handoff_infix,$(3))$$corner.log 2>&1 \
	        || { tail -5 $(1)/top_$(call handoff_infix,$(3))$$corner.log; exit 1; }; \
	done
endef

handoff-timing: handoff-layout
	$(call handoff_timing,$(HANDOFF_DIR),$(HANDOFF_VIEWS_DIR),func)
	$(call handoff_timing,$(HANDOFF_DIR),$(HANDOFF_VIEWS_DIR),scan_shift)

# Comparison of one mode's reports: report folder, mode
handoff_compare = python3 handoff/compare.py --mode $(2) --tolerance $(HANDOFF_TOLERANCE) --pending $(HANDOFF_PENDING) \
    $(foreach corner,$(call handoff_corners,$(2)),--corner $(corner) $(1)/block_$(call handoff_infix,$(2))$(corner).txt \
    $(1)/top_$(call handoff_infix,$(2))$(corner).txt) --out $(1)/compare$(if $(filter func,$(2)),,_$(2)).txt

# Both modes are compared, and the check fails if either fails
handoff-check: handoff-abstract handoff-timing
	@status=0; \
	$(call handoff_compare,$(HANDOFF_DIR),func) || status=1; \
	$(call handoff_compare,$(HANDOFF_DIR),scan_shift) || status=1; \
	exit $$status

# The other corners' models go into each bad set unchanged
HANDOFF_GOOD_LIBS = $(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),$(HANDOFF_VIEWS_DIR)/psel_$(corner).lib)

# An SS model with one setup arc taken out must fail, for a data port, for a reset and, in the
# scan shift model, for a scan input
handoff-check-bad: handoff-layout
	@mkdir -p $(HANDOFF_DIR)/bad
	@python3 handoff/bad_views.py lib $(HANDOFF_VIEWS_DIR)/psel_SS.lib $(HANDOFF_DIR)/bad/psel_SS.lib
	@cp $(HANDOFF_GOOD_LIBS) $(HANDOFF_DIR)/bad/
	$(call handoff_timing,$(HANDOFF_DIR)/bad,$(HANDOFF_DIR)/bad,func)
	@if $(call handoff_compare,$(HANDOFF_DIR)/bad,func) \
	    > $(HANDOFF_DIR)/bad/compare.log 2>&1; then echo "handoff-check-bad: the check passed a model without an arc"; exit 1; fi
	@grep -q "^FAIL SS setup page_valid: block" $(HANDOFF_DIR)/bad/compare.txt \
	    || { echo "handoff-check-bad: the check failed, but not on the missing arc"; tail -5 $(HANDOFF_DIR)/bad/compare.txt; exit 1; }
	@echo "handoff-check-bad: $$(grep '^FAIL SS setup page_valid' $(HANDOFF_DIR)/bad/compare.txt), as it must"
	@mkdir -p $(HANDOFF_DIR)/bad_reset
	@python3 -c 'import sys; sys.path.insert(0, "handoff"); from bad_views import drop_arc; \
	    open(sys.argv[2], "w").write(drop_arc(open(sys.argv[1]).read(), "rst_n", "setup_rising"))' \
	    $(HANDOFF_VIEWS_DIR)/psel_SS.lib $(HANDOFF_DIR)/bad_reset/psel_SS.lib
	@cp $(HANDOFF_GOOD_LIBS) $(HANDOFF_DIR)/bad_reset/
	$(call handoff_timing,$(HANDOFF_DIR)/bad_reset,$(HANDOFF_DIR)/bad_reset,func)
	@if $(call handoff_compare,$(HANDOFF_DIR)/bad_reset,func) \
	    > $(HANDOFF_DIR)/bad_reset/compare.log 2>&1; then echo "handoff-check-bad: the check passed a model without a reset arc"; exit 1; fi
	@grep -q "^FAIL SS setup rst_n to clk: bounded at the block only" $(HANDOFF_DIR)/bad_reset/compare.txt \
	    || { echo "handoff-check-bad: the check failed, but not on the missing reset arc"; tail -5 $(HANDOFF_DIR)/bad_reset/compare.txt; exit 1; }
	@echo "handoff-check-bad: $$(grep '^FAIL SS setup rst_n to clk' $(HANDOFF_DIR)/bad_reset/compare.txt), as it must"
	@mkdir -p $(HANDOFF_DIR)/bad_scan
	@python3 -c 'import sys; sys.path.insert(0, "handoff"); from bad_views import drop_arc; \
	    open(sys.argv[2], "w").write(drop_arc(open(sys.argv[1]).read(), "scan_in[0]", "setup_rising"))' \
	    $(HANDOFF_VIEWS_DIR)/psel_scan_shift_SS.lib $(HANDOFF_DIR)/bad_scan/psel_scan_shift_SS.lib
	@cp $(filter-out %_SS.lib,$(HANDOFF_SCAN_VIEWS)) $(HANDOFF_DIR)/bad_scan/
	$(call handoff_timing,$(HANDOFF_DIR)/bad_scan,$(HANDOFF_DIR)/bad_scan,scan_shift)
	@if $(call handoff_compare,$(HANDOFF_DIR)/bad_scan,scan_shift) \
	    > $(HANDOFF_DIR)/bad_scan/compare.log 2>&1; then echo "handoff-check-bad: the check passed a scan model without a scan_in arc"; exit 1; fi
	@grep -q "^FAIL scan_shift SS setup scan_in\[0\]: block" $(HANDOFF_DIR)/bad_scan/compare_scan_shift.txt \
	    || { echo "handoff-check-bad: the check failed, but not on the missing scan_in arc"; tail -5 $(HANDOFF_DIR)/bad_scan/compare_scan_shift.txt; exit 1; }
	@echo "handoff-check-bad: $$(grep '^FAIL scan_shift SS setup scan_in\[0\]' $(HANDOFF_DIR)/bad_scan/compare_scan_shift.txt), as it must"
