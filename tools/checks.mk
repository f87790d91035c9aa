# Checks beside the flow (see tools/checks.rst). Kept apart from tools.mk, whose content is
# hashed into every stage of the flow.

# Checks beside the flow: tools, equivalence, four-state reset of the RTL and the netlist, scan shift
# and flavour share.
# Each has a -bad target that must see its check fail on a bad input.
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
TOOLS_USED := $(SYNTH_TOOL) $(ROUTER_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) openroad signoff klayout verilator python3 tclsh

# The router's forecast of extraction from the kit's rules, read by rc-estimates
ESTIMATE_RULES_HOOK := tools/estimate_rules.tcl

# The stage whose layout the checks read: the placed one in CI, the routed one at sign-off
CHECK_STAGE ?= 8_place
CHECK_DIR = $(OUT)/checks/$(CHECK_STAGE)
CHECK_NETLIST = $(CHECK_DIR)/$(TOP).v
CHECK_PLACED = $(BUILD)/$(BLOCK)/$(CHECK_STAGE)/$(TOP).odb
CHECK_SETTINGS_ENV = TECH_DIR=$(TECH_DIR) BLOCK_DIR=flow/$(BLOCK)
KIT_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
KIT_CLOCK_GATE_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS = $(wildcard models/*.v)

.PHONY: tools-check tools-check-bad equivalence equivalence-bad xcheck xcheck-bad scan-sim scan-sim-bad \
        scan-sim-cut vt-share vt-share-bad checks checks-bad xcheck-netlist xcheck-netlist-unreset xcheck-netlist-bad \
        xcheck-netlist-scan-ring xcheck-netlist-scan-bad

tools-check:
	@missing=""; for tool in $(TOOLS_USED); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "tools-check: FAIL not on PATH:$$missing"; exit 1; fi; \
	echo "tools-check: PASS $(words $(TOOLS_USED)) of $(words $(TOOLS_USED)) tools on PATH"

tools-check-bad:
	@if $(MAKE) --no-print-directory tools-check TOOLS_USED="$(TOOLS_USED) psel-absent-tool" > $(OUT)/tools_check_bad.log 2>&1; then \
	    echo "tools-check-bad: the check passed with a tool missing"; exit 1; fi
	@grep -q "^tools-check: FAIL not on PATH: psel-absent-tool$$" $(OUT)/tools_check_bad.log \
	    || { echo "tools-check-bad: the check failed, but did not name the missing tool"; cat $(OUT)/tools_check_bad.log; exit 1; }
	@echo "tools-check-bad: $$(grep '^tools-check: FAIL' $(OUT)/tools_check_bad.log), as it must"

# Netlist of the placed DEF, for equivalence and the scan simulation
$(CHECK_NETLIST): $(CHECK_PLACED)
	@mkdir -p $(@D)
	$(CHECK_SETTINGS_ENV) NETLIST_DEF=$(BUILD)/$(BLOCK)/$(CHECK_STAGE)/$(TOP).def NETLIST_OUT=$@ \
	    $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1 \
	    || { tail -5 $(CHECK_DIR)/write_netlist.log; rm -f $@; exit 1; }

# Equivalence of the placed netlist with the RTL, guided by the synthesis stages
EQUIV_RUN = $(CHECK_SETTINGS_ENV) RTL_FILES="$(RTL_FILES)" STAGES=$(BUILD)/$(BLOCK)/1_synth/stages \
    THREADS=$(THREADS) EQUIV_BUDGET_S=600 bash tools/eqcheck.sh

equivalence: $(CHECK_NETLIST) $(DESIGN_JSON)
	@$(EQUIV_RUN) $(CHECK_NETLIST) $(CHECK_DIR)/eqcheck

equivalence-bad: $(CHECK_NETLIST) $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 scripts/bad_inputs.py gate $(CHECK_NETLIST) $(CHECK_DIR)/bad/$(BLOCK)_gate.v
	@if $(EQUIV_RUN) $(CHECK_DIR)/bad/$(BLOCK)_gate.v $(CHECK_DIR)/eqcheck_bad > $(CHECK_DIR)/eqcheck_bad.log 2>&1; then \
	    echo "equivalence-bad: the check passed a netlist with a changed gate"; exit 1; fi
	@grep -q "^eqcheck: FAIL exit 1 " $(CHECK_DIR)/eqcheck_bad.log \
	    || { echo "equivalence-bad: the check failed, but without a difference"; tail -3 $(CHECK_DIR)/eqcheck_bad.log; exit 1; }
	@echo "equivalence-bad: $$(grep '^eqcheck: FAIL' $(CHECK_DIR)/eqcheck_bad.log), as it must"

# Four-state simulation of the RTL from an unknown start
XCHECK_SOURCES = $(RTL_FILES) $(MACRO_MODELS) $(KIT_CLOCK_GATE_MODEL) $(DESIGN_PREFIX)tb/psel_xcheck_tb.sv
XCHECK_RUN = $(SIM_TOOL) sim --top psel_xcheck_tb --seed 1

xcheck: $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)
	@$(XCHECK_RUN) $(XCHECK_SOURCES) > $(CHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	line=$$(grep -E '^XCHECK (PASS|FAIL)' $(CHECK_DIR)/xcheck.log | tail -1); \
	if [ $$status -ne 0 ] || [ "$${line#XCHECK PASS}" = "$$line" ]; then \
	    echo "xcheck: FAIL exit $$status: $${line:-no result line}"; grep '^XCHECK unknown' $(CHECK_DIR)/xcheck.log | head -5; exit 1; fi; \
	echo "xcheck: $${line#XCHECK }"

# The token port's last flag without its reset
xcheck-bad: $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 scripts/bad_inputs.py reset $(DESIGN_PREFIX)rtl/psel_tokout.v $(CHECK_DIR)/bad/psel_tokout.v
	@if $(MAKE) --no-print-directory xcheck CHECK_DIR=$(CHECK_DIR)/bad \
	    RTL_FILES="$(filter-out $(DESIGN_PREFIX)rtl/psel_tokout.v,$(RTL_FILES)) $(CHECK_DIR)/bad/psel_tokout.v" > $(CHECK_DIR)/xcheck_bad.log 2>&1; then \
	    echo "xcheck-bad: the check passed without the reset of tok_last"; exit 1; fi
	@grep -q "^XCHECK unknown tok_last" $(CHECK_DIR)/xcheck_bad.log \
	    || { echo "xcheck-bad: the check failed, but not on tok_last"; tail -3 $(CHECK_DIR)/xcheck_bad.log; exit 1; }
	@echo "xcheck-bad: $$(grep '^xcheck: FAIL' $(CHECK_DIR)/xcheck_bad.log), as it must"

# Four-state reset of the netlist with the kit's cell models, from power-up and after rst_n in
# mid-page. As in the scan simulation, the copy takes RVT names, since the kit models RVT cells alone.
XCHECK_NETLIST_RUN = $(SIM_TOOL) sim -nospecify --top psel_xcheck_netlist_tb --seed 1

define xcheck_netlist
	@mkdir -p $(CHECK_DIR)/xcheck
	@sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(1) > $(CHECK_DIR)/xcheck/$(2).v
	@$(XCHECK_NETLIST_RUN) $(CHECK_DIR)/xcheck/$(2).v $(KIT_CELL_MODELS) $(MACRO_MODELS) $(DESIGN_PREFIX)tb/psel_xcheck_netlist_tb.sv $(3) \
	    > $(CHECK_DIR)/xcheck/$(2).log 2>&1; status=$$?; \
	line=$$(grep -E '^XCHECK (PASS|FAIL)' $(CHECK_DIR)/xcheck/$(2).log | tail -1); \
	if [ $$status -ne 0 ] || [ "$${line#XCHECK PASS}" = "$$line" ]; then \
	    echo "xcheck-netlist: FAIL exit $$status: $${line:-no result line}"; grep -E '^XCHECK (unknown|FAIL)' $(CHECK_DIR)/xcheck/$(2).log | head -5; exit 1; fi; \
	echo "xcheck-netlist: $${line#XCHECK }"
endef

xcheck-netlist: $(CHECK_NETLIST) $(DESIGN_JSON)
	$(call xcheck_netlist,$(CHECK_NETLIST),good)

xcheck-netlist-unreset: $(CHECK_NETLIST) $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 scripts/bad_inputs.py unreset $(CHECK_NETLIST) $(CHECK_DIR)/bad/$(BLOCK)_unreset.v
	$(call xcheck_netlist,$(CHECK_DIR)/bad/$(BLOCK)_unreset.v,unreset)

# The register behind tok_last with its reset gate bypassed
xcheck-netlist-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory xcheck-netlist-unreset > $(CHECK_DIR)/xcheck_netlist_bad.log 2>&1; then \
	    echo "xcheck-netlist-bad: the check passed with the reset of tok_last bypassed"; exit 1; fi
	@grep -q "^XCHECK unknown tok_last" $(CHECK_DIR)/xcheck_netlist_bad.log \
	    || { echo "xcheck-netlist-bad: the check failed, but not on tok_last"; tail -3 $(CHECK_DIR)/xcheck_netlist_bad.log; exit 1; }
	@echo "xcheck-netlist-bad: $$(grep '^xcheck-netlist: FAIL' $(CHECK_DIR)/xcheck_netlist_bad.log), as it must"

# After the scan shift the bench applies ring_rst_n alone, which keeps CONTROL at its shifted 1
xcheck-netlist-scan-ring: $(CHECK_NETLIST) $(DESIGN_JSON)
	$(call xcheck_netlist,$(CHECK_NETLIST),scan_ring,+scan_reset=ring)

xcheck-netlist-scan-bad:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory xcheck-netlist-scan-ring > $(CHECK_DIR)/xcheck_netlist_scan_bad.log 2>&1; then \
	    echo "xcheck-netlist-scan-bad: the check passed with ring_rst_n alone after scan"; exit 1; fi
	@grep -q "^XCHECK FAIL after scan and ring_rst_n alone: ring read of CONTROL answered 00070001" \
	    $(CHECK_DIR)/xcheck/scan_ring.log \
	    || { echo "xcheck-netlist-scan-bad: the check failed, but not on CONTROL"; tail -3 $(CHECK_DIR)/xcheck_netlist_scan_bad.log; exit 1; }
	@echo "xcheck-netlist-scan-bad: $$(grep '^XCHECK FAIL after scan' $(CHECK_DIR)/xcheck/scan_ring.log), as it must"

# Scan shift through every chain of the placed netlist. The kit has models of the RVT cells
# alone, and the flavours differ only in speed, so the simulation copy takes RVT names.
SCAN_REPORT = $(BUILD)/$(BLOCK)/7_stitch/reports/scan.txt
SCAN_RUN = $(SIM_TOOL) sim -nospecify --top psel_scan_tb --seed 1

define scan_sim
	@mkdir -p $(CHECK_DIR)/scan
	@sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(1) > $(CHECK_DIR)/scan/$(2).v
	@lengths=$$(awk '/^chain [0-9]+:/ { sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3 }' $(SCAN_REPORT)); \
	test -n "$$lengths" || { echo "scan-sim: FAIL no chain lengths in $(SCAN_REPORT)"; exit 1; }; \
	flops=$$(grep -cE '^\s*SDF\w+_ASAP7' $(CHECK_DIR)/scan/$(2).v); \
	$(SCAN_RUN) $(CHECK_DIR)/scan/$(2).v $(KIT_CELL_MODELS) $(MACRO_MODELS) $(DESIGN_PREFIX)tb/psel_scan_tb.sv $$lengths +scan_flops=$$flops \
	    > $(CHECK_DIR)/scan/$(2).log 2>&1; status=$$?; \
	line=$$(grep -E '^SCAN (PASS|FAIL)' $(CHECK_DIR)/scan/$(2).log | tail -1); \
	if [ $$status -ne 0 ] || [ "$${line#SCAN PASS}" = "$$line" ]; then \
	    echo "scan-sim: FAIL exit $$status: $${line:-no result line}"; grep '^SCAN FAIL chain' $(CHECK_DIR)/scan/$(2).log; exit 1; fi; \
	echo "scan-sim: $${line#SCAN }"
endef

scan-sim: $(CHECK_NETLIST) $(DESIGN_JSON)
	$(call scan_sim,$(CHECK_NETLIST),good)

scan-sim-cut: $(CHECK_NETLIST) $(DESIGN_JSON)
	@mkdir -p $(CHECK_DIR)/bad
	@python3 scripts/bad_inputs.py chain $(CHECK_NETLIST) $(CHECK_DIR)/bad/$(BLOCK)_chain_cut.v
	$(call scan_sim,$(CHECK_DIR)/bad/$(BLOCK)_chain_cut.v,chain_cut)

scan-sim-bad:
	@if $(MAKE) --no-print-directory scan-sim-cut > $(CHECK_DIR)/scan_sim_bad.log 2>&1; then \
	    echo "scan-sim-bad: the check passed a cut chain"; exit 1; fi
	@grep -q "^SCAN FAIL chain 3 " $(CHECK_DIR)/scan_sim_bad.log \
	    || { echo "scan-sim-bad: the check failed, but not on chain 3"; tail -3 $(CHECK_DIR)/scan_sim_bad.log; exit 1; }
	@echo "scan-sim-bad: $$(grep '^SCAN FAIL chain 3 ' $(CHECK_DIR)/scan_sim_bad.log), as it must"

# Share of the fast flavour on the placed DEF, against the limit of the block settings
VT_LIMIT = $(shell echo 'source flow/$(BLOCK)/setup.tcl; puts $$block(fast_share_max)' | tclsh)

vt-share: $(CHECK_PLACED)
	@python3 scripts/vt_share.py $(BUILD)/$(BLOCK)/$(CHECK_STAGE)/$(TOP).def --limit "$(VT_LIMIT)"

vt-share-bad:
	@if python3 scripts/vt_share.py tests/cases/vt_share_bad/psel_slvt.def --limit "$(VT_LIMIT)" > $(OUT)/vt_share_bad.log 2>&1; then \
	    echo "vt-share-bad: the check passed a design over the limit"; exit 1; fi
	@grep -q "^vt-share: FAIL SL cells 3 of 8 " $(OUT)/vt_share_bad.log \
	    || { echo "vt-share-bad: the check failed for another reason"; cat $(OUT)/vt_share_bad.log; exit 1; }
	@echo "vt-share-bad: $$(cat $(OUT)/vt_share_bad.log), as it must"

checks: tools-check vt-share xcheck xcheck-netlist scan-sim equivalence
checks-bad: tools-check-bad vt-share-bad xcheck-bad xcheck-netlist-bad xcheck-netlist-scan-bad scan-sim-bad equivalence-bad

# Functional ECO by the router's own netlist update (update_netlist, then legalization and routing
# of the flow; update_layout, then detailed_route) on the build's start and new netlist, beside the
# library's stage (tools README, "Functional ECO by the router's own command"). The start, the
# netlist and the library's stage are not built here, so make feco comes first.
FECO_ROUTER_DIR = $(RECORDS)/feco_router
FECO_LIBRARY_REPORT = $(OUT)/11_feco/reports/functional_eco.txt
FECO_ROUTER_RUN = FLOW_DIR=flow TECH_DIR=$(ROUTE_TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) \
    INPUT_DB=$(START_DB) NETLIST_UPDATE_HOOK=tools/netlist_update.tcl $(ROUTER_RUN) scripts/feco_router.tcl

.PHONY: feco-router feco-router-bad

feco-router:
	@test -n "$(ECO_MODE)" || { echo "feco-router: FAIL no start ($(ECO_START_FILE) missing or FROM_RTL=1)"; exit 1; }
	@for file in $(START_DB) $(NETLIST) $(ROUTE_TECH_DIR)/tech.tcl $(FECO_LIBRARY_REPORT); do \
	    test -f $$file || { echo "feco-router: FAIL no $$file (make feco builds it)"; exit 1; }; done
	@for mode in cells layout; do \
	    rm -rf $(FECO_ROUTER_DIR)/$$mode && mkdir -p $(FECO_ROUTER_DIR)/$$mode; \
	    NETLIST_UPDATE=$$mode STAGE_DIR=$(FECO_ROUTER_DIR)/$$mode $(FECO_ROUTER_RUN) > $(FECO_ROUTER_DIR)/$$mode/log.txt 2>&1 \
	        || { echo "feco-router: FAIL the $$mode run stopped, see $(FECO_ROUTER_DIR)/$$mode/log.txt"; \
	             grep -E '^(\[ERROR|Error)' $(FECO_ROUTER_DIR)/$$mode/log.txt | tail -3; exit 1; }; \
	done
	@python3 scripts/feco_compare.py "library stage=$(FECO_LIBRARY_REPORT)" \
	    update_netlist=$(FECO_ROUTER_DIR)/cells/reports/functional_eco.txt \
	    update_layout=$(FECO_ROUTER_DIR)/layout/reports/functional_eco.txt
	@for mode in cells layout; do \
	    line=$$(grep '^router violations' $(FECO_ROUTER_DIR)/$$mode/reports/functional_eco.txt); \
	    case "$$line" in "router violations 0, "*) ;; \
	        *) echo "feco-router: FAIL $$mode run: $${line:-no violation line}"; exit 1;; esac; \
	done
	@echo "feco-router: PASS both runs ended, with no router violations"

# A netlist cut short must stop the run
feco-router-bad:
	@mkdir -p $(FECO_ROUTER_DIR)/bad
	@head -n 2000 $(NETLIST) > $(FECO_ROUTER_DIR)/bad/$(BLOCK)_cut.v
	@if $(MAKE) --no-print-directory feco-router NETLIST=$(abspath $(FECO_ROUTER_DIR)/bad/$(BLOCK)_cut.v) \
	    FECO_ROUTER_DIR=$(FECO_ROUTER_DIR)/bad > $(FECO_ROUTER_DIR)/bad/log.txt 2>&1; then \
	    echo "feco-router-bad: the check passed a netlist cut short"; exit 1; fi
	@grep -q "^feco-router: FAIL the cells run stopped" $(FECO_ROUTER_DIR)/bad/log.txt \
	    || { echo "feco-router-bad: the check failed, but not on the run"; tail -3 $(FECO_ROUTER_DIR)/bad/log.txt; exit 1; }
	@echo "feco-router-bad: $$(grep '^feco-router: FAIL' $(FECO_ROUTER_DIR)/bad/log.txt), as it must"

# CONTROL.FIXED_PASS_A: the sampling bench, which reads internal signals of the RTL, with two bad
# inputs (the expectations of its first two trials swapped, and the next page after segment 7
# expected without the bit), and the hand-made mutants of the new logic and the ring reset
# against the new runs of the bench and the sampling bench
SAMPLING_DIR = $(OUT)/control_sampling
SAMPLING_RTL = $(RTL_FILES)
SAMPLING_ARGS =
SAMPLING_PERIOD = 1.25
SAMPLING_BENCH = tb/psel_control_sampling_tb.sv
SAMPLING_RUN = $(SIM_TOOL) sim --top psel_control_sampling_tb --seed 1
CONTROL_BENCH_RUN = $(SIM_TOOL) sim --top psel_tb --seed 1
CONTROL_RUNS = control control_resets
CONTROL_MUTANTS = $(sort $(wildcard tests/mutants/control_*.patch))
MUTANT_DIR = $(OUT)/control_mutants
BENCH_PERIOD = +period_ns=1.25

.PHONY: control-sampling control-sampling-bad control-mutants control-mutants-bad

control-sampling: $(DESIGN_JSON)
	@mkdir -p $(SAMPLING_DIR)
	@$(SAMPLING_RUN) $(SAMPLING_RTL) $(MACRO_MODELS) $(KIT_CLOCK_GATE_MODEL) $(SAMPLING_BENCH) +period_ns=$(SAMPLING_PERIOD) $(SAMPLING_ARGS) \
	    > $(SAMPLING_DIR)/sampling.log 2>&1; status=$$?; \
	grep '^SAMPLING trial' $(SAMPLING_DIR)/sampling.log; \
	line=$$(grep -E '^SAMPLING (PASS|FAIL)' $(SAMPLING_DIR)/sampling.log | tail -1); \
	if [ $$status -ne 0 ] || [ "$${line#SAMPLING PASS}" = "$$line" ]; then \
	    echo "control-sampling: FAIL exit $$status: $${line:-no result line}"; grep '^SAMPLING ERROR' $(SAMPLING_DIR)/sampling.log | head -5; exit 1; fi; \
	echo "control-sampling: $${line#SAMPLING }"

# Both bad inputs at one clk period: the base grade's 1.25 ns and psel_937's 1.0666 ns
define control_sampling_bad
	@mkdir -p $(SAMPLING_DIR)/bad_$(1)
	@if $(MAKE) --no-print-directory control-sampling SAMPLING_PERIOD=$(1) SAMPLING_DIR=$(SAMPLING_DIR)/bad_$(1)/swap SAMPLING_ARGS=+swap \
	    > $(SAMPLING_DIR)/bad_$(1)/sampling_bad.log 2>&1; then \
	    echo "control-sampling-bad: the check passed at $(1) ns with the expectations of trials -1 and 0 swapped"; exit 1; fi
	@grep -q "^SAMPLING ERROR .*: trial -1 (text_fixed4): " $(SAMPLING_DIR)/bad_$(1)/sampling_bad.log \
	    && grep -q "^SAMPLING ERROR .*: trial 0 (text_fixed3): " $(SAMPLING_DIR)/bad_$(1)/sampling_bad.log \
	    || { echo "control-sampling-bad: the check failed at $(1) ns, but not on the swapped trials"; tail -5 $(SAMPLING_DIR)/bad_$(1)/sampling_bad.log; exit 1; }
	@echo "control-sampling-bad: at $(1) ns $$(grep '^control-sampling: FAIL' $(SAMPLING_DIR)/bad_$(1)/sampling_bad.log), as it must"
	@if $(MAKE) --no-print-directory control-sampling SAMPLING_PERIOD=$(1) SAMPLING_DIR=$(SAMPLING_DIR)/bad_$(1)/next_page SAMPLING_ARGS=+bad_next_page \
	    > $(SAMPLING_DIR)/bad_$(1)/sampling_bad_next_page.log 2>&1; then \
	    echo "control-sampling-bad: the check passed at $(1) ns with the next page after segment 7 expected without the bit"; exit 1; fi
	@grep -q "^SAMPLING ERROR .*: trial 0 at the end of segment 7, next page (text): " $(SAMPLING_DIR)/bad_$(1)/sampling_bad_next_page.log \
	    || { echo "control-sampling-bad: the check failed at $(1) ns, but not on the next page"; tail -5 $(SAMPLING_DIR)/bad_$(1)/sampling_bad_next_page.log; exit 1; }
	@echo "control-sampling-bad: at $(1) ns $$(grep '^control-sampling: FAIL' $(SAMPLING_DIR)/bad_$(1)/sampling_bad_next_page.log), as it must"
endef

control-sampling-bad:
	$(call control_sampling_bad,1.25)
	$(call control_sampling_bad,1.0666)

# Each mutant patches a copy of the changed design's rtl/ and must fail at least one run. The
# unchanged copy must pass every run first.
control-mutants: $(DESIGN_JSON)
	@rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)
	@missed=""; \
	for patch in none $(CONTROL_MUTANTS); do \
	    name=$$(basename $$patch .patch); dir=$(MUTANT_DIR)/$$name; \
	    mkdir -p $$dir && cp -r $(DESIGN_PREFIX)rtl $$dir/rtl; \
	    if [ $$patch != none ] && ! patch -s -p1 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
	        echo "control-mutants: FAIL $$patch does not apply"; cat $$dir/patch.log; exit 1; fi; \
	    sources="$(addprefix $$dir/,$(patsubst $(DESIGN_PREFIX)%,%,$(RTL_FILES))) $(MACRO_MODELS) $(KIT_CLOCK_GATE_MODEL)"; \
	    failing=""; \
	    for run in $(CONTROL_RUNS); do \
	        $(CONTROL_BENCH_RUN) $$sources $(DESIGN_PREFIX)tb/psel_tb.sv +test=$$run $(BENCH_PERIOD) > $$dir/$$run.log 2>&1; status=$$?; \
	        if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$dir/$$run.log || [ "$$(tail -1 $$dir/$$run.log)" != "BENCH PASS" ]; then \
	            failing="$$failing test=$$run"; fi; \
	    done; \
	    $(SAMPLING_RUN) $$sources $(SAMPLING_BENCH) > $$dir/sampling.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || ! grep -q '^SAMPLING PASS' $$dir/sampling.log; then failing="$$failing sampling"; fi; \
	    if [ $$patch = none ]; then \
	        if [ -n "$$failing" ]; then echo "control-mutants: FAIL the unchanged RTL fails$$failing"; exit 1; fi; \
	        echo "control-mutants: unchanged RTL passes $(addprefix test=,$(CONTROL_RUNS)) sampling"; \
	    elif [ -n "$$failing" ]; then echo "control-mutants: $$name caught by$$failing"; \
	    else echo "control-mutants: $$name SURVIVES"; missed="$$missed $$name"; fi; \
	done; \
	if [ -n "$$missed" ]; then echo "control-mutants: FAIL survivors:$$missed"; exit 1; fi; \
	echo "control-mutants: PASS $(words $(CONTROL_MUTANTS)) of $(words $(CONTROL_MUTANTS)) mutants caught"

# An equivalent mutant, a comment changed, survives every run, so the check must fail on it
control-mutants-bad:
	@if $(MAKE) --no-print-directory control-mutants CONTROL_MUTANTS=tests/mutants_bad/control_comment.patch \
	    MUTANT_DIR=$(OUT)/control_mutants_bad > $(OUT)/control_mutants_bad.log 2>&1; then \
	    echo "control-mutants-bad: the check passed with a mutant that no run can catch"; exit 1; fi
	@grep -q "^control-mutants: FAIL survivors: control_comment$$" $(OUT)/control_mutants_bad.log \
	    || { echo "control-mutants-bad: the check failed, but not on the survivor"; tail -5 $(OUT)/control_mutants_bad.log; exit 1; }
	@echo "control-mutants-bad: $$(grep '^control-mutants: FAIL' $(OUT)/control_mutants_bad.log), as it must"

# Resets of a revision beside the released RTL in lock-step (tests/lowpower/run_resets.sh); the bad
# input drops the reset forcing of one gated bank
LP_RESETS_RUN = SIM_RUN="$(SIM_TOOL) sim --top psel_lp_resets_tb --seed 1" bash tests/lowpower/run_resets.sh

.PHONY: lp-resets lp-resets-bad
lp-resets:
	@WORK=$(OUT)/lowpower_resets $(LP_RESETS_RUN)

lp-resets-bad:
	@WORK=$(OUT)/lowpower_resets_bad $(LP_RESETS_RUN) --bad
