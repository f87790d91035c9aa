# Hand-off check: the block's committed abstract and timing models at a small integrating level
# (doc/integration.rst, section Hand-off check)

HANDOFF_TOP := psel_handoff
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_TOLERANCE := 25
# A group's miss under a row handoff_GROUP of the pending list is reported as open
HANDOFF_PENDING ?= signoff/pending
# The block's routed database and the parasitics that its views were written from
HANDOFF_BLOCK_DB := $(BUILD)/psel/12_eco/psel.odb
HANDOFF_SPEF_DIR := $(BUILD)/psel/14_views
HANDOFF_VIEWS := views/psel.lef $(foreach corner,SS TT FF,views/psel_$(corner).lib)
HANDOFF_LAYOUT := $(BUILD)/$(HANDOFF_TOP)/11_route/$(HANDOFF_TOP)

# The level's layout, by the flow library with its own settings; the netlist is committed
HANDOFF_MAKE = $(MAKE) --no-print-directory BLOCK=$(HANDOFF_TOP) BUILD=$(BUILD) THREADS=$(THREADS) \
    NETLIST=handoff/$(HANDOFF_TOP).v -o handoff/$(HANDOFF_TOP).v \
    CONSTRAINTS="handoff/$(HANDOFF_TOP).sdc $(HANDOFF_VIEWS)"

.PHONY: handoff-netlist handoff-layout handoff-abstract handoff-timing handoff-check handoff-check-bad \
        handoff-abstract-bad

# The committed netlist must be the one that the abstract gives
handoff-netlist:
	@mkdir -p $(HANDOFF_DIR)
	@python3 handoff/top_netlist.py views/psel.lef -o $(HANDOFF_DIR)/$(HANDOFF_TOP).v
	@cmp -s $(HANDOFF_DIR)/$(HANDOFF_TOP).v handoff/$(HANDOFF_TOP).v \
	    || { echo "handoff-netlist: FAIL handoff/$(HANDOFF_TOP).v differs from the one views/psel.lef gives"; exit 1; }
	@echo "handoff-netlist: PASS"

handoff-layout: handoff-netlist
	@$(HANDOFF_MAKE) route

# Pins, obstructions and supply pins of the abstract, and the level's routes to every pin
$(HANDOFF_DIR)/pin_map.txt: flow/psel/setup.tcl handoff/pin_map.tcl
	@mkdir -p $(@D)
	FLOW_DIR=flow BLOCK_DIR=flow/psel tclsh handoff/pin_map.tcl > $@

handoff-abstract: handoff-layout $(HANDOFF_DIR)/pin_map.txt
	@python3 handoff/check_abstract.py --lef views/psel.lef --pin-map $(HANDOFF_DIR)/pin_map.txt \
	    --def $(HANDOFF_LAYOUT).def --instance u_psel > $(HANDOFF_DIR)/abstract.txt; \
	    status=$$?; cat $(HANDOFF_DIR)/abstract.txt; exit $$status

# An abstract with a ring pin on the wrong layer and M6 open must fail
handoff-abstract-bad: $(HANDOFF_DIR)/pin_map.txt
	@mkdir -p $(HANDOFF_DIR)/bad
	@python3 handoff/bad_views.py lef views/psel.lef $(HANDOFF_DIR)/bad/psel.lef
	@if python3 handoff/check_abstract.py --lef $(HANDOFF_DIR)/bad/psel.lef --pin-map $(HANDOFF_DIR)/pin_map.txt \
	    > $(HANDOFF_DIR)/abstract_bad.txt 2>&1; then echo "handoff-abstract-bad: the check passed a bad abstract"; exit 1; fi
	@grep -q "^FAIL pin ring_in_valid on M5" $(HANDOFF_DIR)/abstract_bad.txt && grep -q "^FAIL M6 is open" $(HANDOFF_DIR)/abstract_bad.txt \
	    || { echo "handoff-abstract-bad: the check failed, but not on the moved pin and the open layer"; cat $(HANDOFF_DIR)/abstract_bad.txt; exit 1; }
	@echo "handoff-abstract-bad: $$(grep -c '^FAIL' $(HANDOFF_DIR)/abstract_bad.txt) problems found, as it must"

# Port timing of the block and of its model at the level, one corner a session: report folder,
# folder of the models
HANDOFF_TIME_ENV = TECH_DIR=$(TECH_DIR)
define handoff_timing
	@mkdir -p $(1)
	@for corner in $(HANDOFF_CORNERS); do \
	    test -f $(HANDOFF_SPEF_DIR)/psel_$$corner.spef || { echo "handoff: no $(HANDOFF_SPEF_DIR)/psel_$$corner.spef (make views)"; exit 1; }; \
	    $(HANDOFF_TIME_ENV) BLOCK_DIR=flow/psel CORNER=$$corner BLOCK_DB=$(HANDOFF_BLOCK_DB) \
	        BLOCK_SPEF=$(HANDOFF_SPEF_DIR)/psel_$$corner.spef REPORT=$(1)/block_$$corner.txt \
	        $(ROUTER_RUN) handoff/time_block.tcl > $(1)/block_$$corner.log 2>&1 \
	        || { tail -5 $(1)/block_$$corner.log; exit 1; }; \
	    $(HANDOFF_TIME_ENV) BLOCK_DIR=flow/$(HANDOFF_TOP) CORNER=$$corner MODEL_LIB=$(2)/psel_$$corner.lib \
	        TOP_DB=$(HANDOFF_LAYOUT).odb REPORT=$(1)/top_$$corner.txt BLOCK_REPORT=$(1)/block_$$corner.txt \
	        $(ROUTER_RUN) handoff/time_top.tcl > $(1)/top_$$corner.log 2>&1 \
	        || { tail -5 $(1)/top_$$corner.log; exit 1; }; \
	done
endef

handoff-timing: handoff-layout
	$(call handoff_timing,$(HANDOFF_DIR),views)

HANDOFF_COMPARE = python3 handoff/compare.py --tolerance $(HANDOFF_TOLERANCE) --pending $(HANDOFF_PENDING) \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/block_$(corner).txt $(HANDOFF_DIR)/top_$(corner).txt)

handoff-check: handoff-abstract handoff-timing
	@$(HANDOFF_COMPARE) --out $(HANDOFF_DIR)/compare.txt

# The other corners' models go into each bad set unchanged
HANDOFF_GOOD_LIBS = $(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),views/psel_$(corner).lib)

# An SS model with one setup arc taken out must fail, for a data port and for a reset
handoff-check-bad: handoff-layout
	@mkdir -p $(HANDOFF_DIR)/bad
	@python3 handoff/bad_views.py lib views/psel_SS.lib $(HANDOFF_DIR)/bad/psel_SS.lib
	@cp $(HANDOFF_GOOD_LIBS) $(HANDOFF_DIR)/bad/
	$(call handoff_timing,$(HANDOFF_DIR)/bad,$(HANDOFF_DIR)/bad)
	@if $(HANDOFF_COMPARE:$(HANDOFF_DIR)/%=$(HANDOFF_DIR)/bad/%) --out $(HANDOFF_DIR)/bad/compare.txt \
	    > $(HANDOFF_DIR)/bad/compare.log 2>&1; then echo "handoff-check-bad: the check passed a model without an arc"; exit 1; fi
	@grep -q "^FAIL SS setup page_valid: block" $(HANDOFF_DIR)/bad/compare.txt \
	    || { echo "handoff-check-bad: the check failed, but not on the missing arc"; tail -5 $(HANDOFF_DIR)/bad/compare.txt; exit 1; }
	@echo "handoff-check-bad: $$(grep '^FAIL SS setup page_valid' $(HANDOFF_DIR)/bad/compare.txt), as it must"
	@mkdir -p $(HANDOFF_DIR)/bad_reset
	@python3 -c 'import sys; sys.path.insert(0, "handoff"); from bad_views import drop_arc; \
	    open(sys.argv[2], "w").write(drop_arc(open(sys.argv[1]).read(), "rst_n", "setup_rising"))' \
	    views/psel_SS.lib $(HANDOFF_DIR)/bad_reset/psel_SS.lib
	@cp $(HANDOFF_GOOD_LIBS) $(HANDOFF_DIR)/bad_reset/
	$(call handoff_timing,$(HANDOFF_DIR)/bad_reset,$(HANDOFF_DIR)/bad_reset)
	@if $(HANDOFF_COMPARE:$(HANDOFF_DIR)/%=$(HANDOFF_DIR)/bad_reset/%) --out $(HANDOFF_DIR)/bad_reset/compare.txt \
	    > $(HANDOFF_DIR)/bad_reset/compare.log 2>&1; then echo "handoff-check-bad: the check passed a model without a reset arc"; exit 1; fi
	@grep -q "^FAIL SS setup rst_n to clk: bounded at the block only" $(HANDOFF_DIR)/bad_reset/compare.txt \
	    || { echo "handoff-check-bad: the check failed, but not on the missing reset arc"; tail -5 $(HANDOFF_DIR)/bad_reset/compare.txt; exit 1; }
	@echo "handoff-check-bad: $$(grep '^FAIL SS setup rst_n to clk' $(HANDOFF_DIR)/bad_reset/compare.txt), as it must"
