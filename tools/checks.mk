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

# The runs that a revision's bench patch adds (REVISION_RUNS), on the revision's RTL. The
# saturation run also takes a monitor inside psel_regs, since the bench finds the counting cycle
# from the race rule alone: exactly one write of the bench's sweep and its writes of 0xFFFE and
# 0xFFFF aimed at that cycle must meet the count, and no other. The bad inputs
# run psel_a1's bench on psel_a0's RTL, where REVISION must read 0x00A0 against 0x00A1 and
# FRAME_ERRORS wrap against saturating, and on a copy in which the write wins the race.
REVISION_BENCH_DIR = $(OUT)/revision_bench
REVISION_BENCH_RTL = $(RTL_FILES)
REVISION_BENCH_RUN = $(SIM_TOOL) sim --top psel_tb --seed 1
RACE_RUN = +test=saturation
RACE_MONITOR = tests/revision/psel_race_monitor.sv
RACE_VALUES = fffe ffff
RACE_COUNT = 3
RACE_BAD_PATCH = tests/revision/write_wins.patch
CASES_BAD_BLOCK = psel_a0
CASES_BAD_DIR = $(OUT)/revision_bench_bad

.PHONY: revision-bench a1-cases-bad saturation-race-bad

revision-bench: $(DESIGN_JSON)
	@test -n "$(REVISION_RUNS)" || { echo "revision-bench: FAIL $(BLOCK) names no revision runs"; exit 1; }
	@rm -rf $(REVISION_BENCH_DIR) && mkdir -p $(REVISION_BENCH_DIR)
	@failed=""; \
	for run in $(REVISION_RUNS); do \
	    name=$${run#+test=}; monitor=; [ "$$run" = "$(RACE_RUN)" ] && monitor=$(RACE_MONITOR); \
	    $(REVISION_BENCH_RUN) $(REVISION_BENCH_RTL) $(MACRO_MODELS) $(KIT_CLOCK_GATE_MODEL) $(DESIGN_PREFIX)tb/psel_tb.sv $$monitor $$run \
	        > $(REVISION_BENCH_DIR)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep -E '^BENCH (PASS|FAIL)' $(REVISION_BENCH_DIR)/$$name.log | tail -1); \
	    missed=; if [ -n "$$monitor" ]; then \
	        seen=$$(sed -n 's/^RACE write of \([0-9a-f]*\) in a counting cycle$$/\1/p' $(REVISION_BENCH_DIR)/$$name.log | tr '\n' ' '); \
	        for value in $(RACE_VALUES); do case " $$seen" in *" $$value "*) ;; *) missed=1;; esac; done; \
	        [ $$(echo $$seen | wc -w) -eq $(RACE_COUNT) ] || missed=1; fi; \
	    if [ $$status -ne 0 ] || [ "$$line" != "BENCH PASS" ]; then \
	        echo "revision-bench: $$run FAIL exit $$status: $${line:-no result line}"; \
	        grep -m3 '^ERROR' $(REVISION_BENCH_DIR)/$$name.log; failed="$$failed $$run"; \
	    elif [ -n "$$missed" ]; then \
	        echo "revision-bench: $$run FAIL the monitor saw writes of $${seen:-none }in a counting cycle, expected $(RACE_COUNT) with $(RACE_VALUES)"; \
	        failed="$$failed $$run"; \
	    else echo "revision-bench: $$run PASS$${monitor:+, $$(grep '^RACE [0-9]' $(REVISION_BENCH_DIR)/$$name.log | sed 's/^RACE //')}"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "revision-bench: FAIL$$failed"; exit 1; fi; \
	echo "revision-bench: PASS $(REVISION_RUNS) on $(BLOCK)"

a1-cases-bad: $(DESIGN_JSON)
	@test "$(BLOCK)" = psel_a1 || { echo "a1-cases-bad: FAIL for BLOCK=psel_a1 only"; exit 1; }
	@mkdir -p $(CASES_BAD_DIR)
	@$(MAKE) --no-print-directory BLOCK=$(CASES_BAD_BLOCK) $(BUILD)/$(CASES_BAD_BLOCK)/design.json > $(CASES_BAD_DIR)/base.log 2>&1 \
	    || { echo "a1-cases-bad: FAIL no design of $(CASES_BAD_BLOCK)"; tail -3 $(CASES_BAD_DIR)/base.log; exit 1; }
	@rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/$(CASES_BAD_BLOCK)/design.json); \
	case "$$rtl" in *$(BUILD)/$(CASES_BAD_BLOCK)/eco/*) ;; *) echo "a1-cases-bad: FAIL $(CASES_BAD_BLOCK)'s RTL is not its copy"; exit 1;; esac; \
	if $(MAKE) --no-print-directory revision-bench REVISION_BENCH_RTL="$$rtl" REVISION_BENCH_DIR=$(CASES_BAD_DIR)/runs \
	    > $(CASES_BAD_DIR)/log.txt 2>&1; then echo "a1-cases-bad: psel_a1's cases passed on $(CASES_BAD_BLOCK)'s RTL"; exit 1; fi
	@for run in $(REVISION_RUNS); do grep -q "^revision-bench: $$run FAIL" $(CASES_BAD_DIR)/log.txt \
	    || { echo "a1-cases-bad: $$run did not fail on $(CASES_BAD_BLOCK)'s RTL"; cat $(CASES_BAD_DIR)/log.txt; exit 1; }; done
	@grep -m1 '^ERROR' $(CASES_BAD_DIR)/runs/revision.log | grep -q ': response 000800a0 to address 08, expected data 00a1 (mask ffff)$$' \
	    || { echo "a1-cases-bad: the revision run failed, but not first on REVISION"; grep -m3 '^ERROR' $(CASES_BAD_DIR)/runs/revision.log; exit 1; }
	@grep -m1 '^ERROR' $(CASES_BAD_DIR)/runs/saturation.log | grep -q ': response 00030000 to address 03, expected data ffff (mask ffff)$$' \
	    && grep -q '^ERROR .*: FRAME_ERRORS 0000 after 0xFFFF written in the counting cycle, expected ffff$$' $(CASES_BAD_DIR)/runs/saturation.log \
	    || { echo "a1-cases-bad: the saturation run failed, but not on the saturation"; grep -m5 '^ERROR' $(CASES_BAD_DIR)/runs/saturation.log; exit 1; }
	@echo "a1-cases-bad: revision failed on $(CASES_BAD_BLOCK)'s RTL with $$(grep -m1 '^ERROR' $(CASES_BAD_DIR)/runs/revision.log | sed 's/^ERROR [0-9.]* ns: //'), as it must"
	@echo "a1-cases-bad: saturation failed on $(CASES_BAD_BLOCK)'s RTL with $$(grep -m1 '^ERROR' $(CASES_BAD_DIR)/runs/saturation.log | sed 's/^ERROR [0-9.]* ns: //') and $$(grep -m1 '^ERROR .*counting cycle' $(CASES_BAD_DIR)/runs/saturation.log | sed 's/^ERROR [0-9.]* ns: //'), as it must"

# A copy of the revision's RTL in which the write wins the race passes the bench, and the monitor
# must see the writes of 0xFFFE and 0xFFFF miss the counting cycle
saturation-race-bad: $(DESIGN_JSON)
	@rm -rf $(CASES_BAD_DIR)/race && mkdir -p $(CASES_BAD_DIR)/race
	@cp -r $(DESIGN_PREFIX)rtl $(CASES_BAD_DIR)/race/rtl
	@patch -s -p1 --fuzz=0 -d $(CASES_BAD_DIR)/race < $(RACE_BAD_PATCH) > $(CASES_BAD_DIR)/race/patch.log 2>&1 \
	    || { echo "saturation-race-bad: FAIL $(RACE_BAD_PATCH) does not apply"; cat $(CASES_BAD_DIR)/race/patch.log; exit 1; }
	@if $(MAKE) --no-print-directory revision-bench REVISION_RUNS=$(RACE_RUN) REVISION_BENCH_DIR=$(CASES_BAD_DIR)/race/runs \
	    REVISION_BENCH_RTL="$(addprefix $(CASES_BAD_DIR)/race/,$(patsubst $(DESIGN_PREFIX)%,%,$(RTL_FILES)))" \
	    > $(CASES_BAD_DIR)/race/log.txt 2>&1; then echo "saturation-race-bad: the run passed with the write winning the race"; exit 1; fi
	@grep -q "^revision-bench: $(RACE_RUN) FAIL the monitor saw writes of [0-9a-f ]*in a counting cycle" $(CASES_BAD_DIR)/race/log.txt \
	    || { echo "saturation-race-bad: the run failed, but not on the counting cycle"; cat $(CASES_BAD_DIR)/race/log.txt; exit 1; }
	@echo "saturation-race-bad: $$(grep '^revision-bench: $(RACE_RUN) FAIL' $(CASES_BAD_DIR)/race/log.txt), as it must"

# psel_b0's REVISION run on psel_a1's RTL, which reads 0x00A1 where the bench expects 0x00B0
B0_REVISION_BAD_BLOCK = psel_a1
B0_REVISION_BAD_RUN = +test=revision
B0_REVISION_BAD_ERROR = response 000800a1 to address 08, expected data 00b0 (mask ffff)
B0_REVISION_BAD_DIR = $(OUT)/revision_bad
B0_REVISION_BAD_LOG = $(B0_REVISION_BAD_DIR)/runs/$(patsubst +test=%,%,$(B0_REVISION_BAD_RUN)).log

.PHONY: b0-revision-bad
b0-revision-bad: $(DESIGN_JSON)
	@test "$(BLOCK)" = psel_b0 || { echo "b0-revision-bad: FAIL for BLOCK=psel_b0 only"; exit 1; }
	@rm -rf $(B0_REVISION_BAD_DIR) && mkdir -p $(B0_REVISION_BAD_DIR)
	@$(MAKE) --no-print-directory BLOCK=$(B0_REVISION_BAD_BLOCK) $(BUILD)/$(B0_REVISION_BAD_BLOCK)/design.json > $(B0_REVISION_BAD_DIR)/base.log 2>&1 \
	    || { echo "b0-revision-bad: FAIL no design of $(B0_REVISION_BAD_BLOCK)"; tail -3 $(B0_REVISION_BAD_DIR)/base.log; exit 1; }
	@rtl=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/$(B0_REVISION_BAD_BLOCK)/design.json); \
	case "$$rtl" in *$(BUILD)/$(B0_REVISION_BAD_BLOCK)/eco/*) ;; *) echo "b0-revision-bad: FAIL $(B0_REVISION_BAD_BLOCK)'s RTL is not its copy"; exit 1;; esac; \
	if $(MAKE) --no-print-directory revision-bench REVISION_RUNS=$(B0_REVISION_BAD_RUN) REVISION_BENCH_RTL="$$rtl" \
	    REVISION_BENCH_DIR=$(B0_REVISION_BAD_DIR)/runs > $(B0_REVISION_BAD_DIR)/log.txt 2>&1; then \
	    echo "b0-revision-bad: the revision run passed on $(B0_REVISION_BAD_BLOCK)'s RTL"; exit 1; fi
	@grep -q "^revision-bench: $(B0_REVISION_BAD_RUN) FAIL exit [0-9]*: BENCH FAIL" $(B0_REVISION_BAD_DIR)/log.txt \
	    || { echo "b0-revision-bad: the revision run did not end in a bench failure"; cat $(B0_REVISION_BAD_DIR)/log.txt; exit 1; }
	@grep -m1 '^ERROR' $(B0_REVISION_BAD_LOG) | grep -qx 'ERROR [0-9.]* ns: $(B0_REVISION_BAD_ERROR)' \
	    || { echo "b0-revision-bad: the revision run failed, but not first on REVISION"; grep -m3 '^ERROR' $(B0_REVISION_BAD_LOG); exit 1; }
	@echo "b0-revision-bad: revision failed on $(B0_REVISION_BAD_BLOCK)'s RTL with $$(grep -m1 '^ERROR' $(B0_REVISION_BAD_LOG) | sed 's/^ERROR [0-9.]* ns: //'), as it must"

# REVISION on a netlist: as it is, it must read the block's METAL_REVISION, and a copy with the
# net of its lowest clear bit (bit 0 on psel_a0, bit 1 on psel_a1) moved from its tie-low to its
# tie-high cell that value with the bit set, which shows that the value is still in the tie cells
# after synthesis and repair. The bad input ties the read logic's input from that bit to 0 in place
# of the tie net, so that the moved copy reads the old value. A block.mk may set both values
# (REVISION_NETLIST_VALUE, REVISION_MOVED_VALUE), so that a wrong METAL_REVISION fails here too.
REVISION_NETLIST_INPUT = $(CHECK_NETLIST)
REVISION_NETLIST_DIR = $(CHECK_DIR)/revision
REVISION_NETLIST_RUN = $(SIM_TOOL) sim -nospecify --top psel_revision_netlist_tb --seed 1
REVISION_NETLIST_BENCH = tests/revision/psel_revision_netlist_tb.sv
REVISION_BIT_INDEX = $(shell python3 -c 'import sys; value = int(sys.argv[1], 16); print(min(bit for bit in range(16) if not value >> bit & 1))' $(REVISION_NETLIST_VALUE) 2>/dev/null)
REVISION_BIT = u_regs/u_revision/bit_$(REVISION_BIT_INDEX)
REVISION_TIE_PINS = --tie-high $(word 3,$(TIE_CELLS)) --tie-low $(word 6,$(TIE_CELLS))
REVISION_NETLIST_VALUE ?= $(shell sed -n "s/.*METAL_REVISION = 16'h\([0-9A-Fa-f]*\);.*/\1/p" $(DESIGN_PREFIX)rtl/psel_regs.v | tr A-F a-f)
REVISION_MOVED_VALUE ?= $(shell printf '%04x' $$((0x$(REVISION_NETLIST_VALUE) | 1 << $(REVISION_BIT_INDEX))))

define revision_netlist
	@sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $(1) > $(REVISION_NETLIST_DIR)/$(2).v
	@$(REVISION_NETLIST_RUN) $(REVISION_NETLIST_DIR)/$(2).v $(KIT_CELL_MODELS) $(MACRO_MODELS) $(REVISION_NETLIST_BENCH) \
	    +expect=$(3) +label=$(2) > $(REVISION_NETLIST_DIR)/$(2).log 2>&1; status=$$?; \
	line=$$(grep -E '^REVISION (PASS|FAIL)' $(REVISION_NETLIST_DIR)/$(2).log | tail -1); \
	test -n "$$line" || line="REVISION FAIL $(2): no result line, exit $$status"; \
	if [ "$${line#REVISION PASS}" = "$$line" ]; then echo "revision-netlist: FAIL $${line#REVISION FAIL }"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "revision-netlist: FAIL $(2): exit $$status after $$line"; exit 1; fi; \
	echo "revision-netlist: $${line#REVISION }"
endef

.PHONY: revision-netlist revision-netlist-bad

revision-netlist: $(REVISION_NETLIST_INPUT) $(DESIGN_JSON)
	@test -n "$(REVISION_NETLIST_VALUE)" || { echo "revision-netlist: FAIL no METAL_REVISION in $(DESIGN_PREFIX)rtl/psel_regs.v"; exit 1; }
	@rm -rf $(REVISION_NETLIST_DIR) && mkdir -p $(REVISION_NETLIST_DIR)
	@python3 scripts/move_tiebit.py move --bit $(REVISION_BIT) $(REVISION_TIE_PINS) $(REVISION_NETLIST_INPUT) \
	    $(REVISION_NETLIST_DIR)/moved_source.v > $(REVISION_NETLIST_DIR)/move.log 2>&1 \
	    || { echo "revision-netlist: FAIL no moved copy"; cat $(REVISION_NETLIST_DIR)/move.log; exit 1; }
	@echo "revision-netlist: $(REVISION_NETLIST_INPUT), $$(sed 's/^move-tiebit: //; s/, written to .*//' $(REVISION_NETLIST_DIR)/move.log) in the copy"
	$(call revision_netlist,$(REVISION_NETLIST_INPUT),unmoved,$(REVISION_NETLIST_VALUE))
	$(call revision_netlist,$(REVISION_NETLIST_DIR)/moved_source.v,moved,$(REVISION_MOVED_VALUE))

revision-netlist-bad: $(REVISION_NETLIST_INPUT) $(DESIGN_JSON)
	@rm -rf $(REVISION_NETLIST_DIR)_bad && mkdir -p $(REVISION_NETLIST_DIR)_bad
	@python3 scripts/move_tiebit.py constant --bit $(REVISION_BIT) $(REVISION_TIE_PINS) $(REVISION_NETLIST_INPUT) \
	    $(REVISION_NETLIST_DIR)_bad/$(TOP)_constant.v > $(REVISION_NETLIST_DIR)_bad/constant.log 2>&1 \
	    || { echo "revision-netlist-bad: FAIL no bad input"; cat $(REVISION_NETLIST_DIR)_bad/constant.log; exit 1; }
	@if $(MAKE) --no-print-directory revision-netlist REVISION_NETLIST_INPUT=$(REVISION_NETLIST_DIR)_bad/$(TOP)_constant.v \
	    REVISION_NETLIST_DIR=$(REVISION_NETLIST_DIR)_bad/runs > $(REVISION_NETLIST_DIR)_bad/log.txt 2>&1; then \
	    echo "revision-netlist-bad: the check passed with the bit's load tied to 0"; exit 1; fi
	@grep -q "^revision-netlist: PASS unmoved: REVISION read $(REVISION_NETLIST_VALUE)$$" $(REVISION_NETLIST_DIR)_bad/log.txt \
	    && grep -q "^revision-netlist: FAIL moved: REVISION read 0008$(REVISION_NETLIST_VALUE), expected 0008$(REVISION_MOVED_VALUE)$$" \
	        $(REVISION_NETLIST_DIR)_bad/log.txt \
	    || { echo "revision-netlist-bad: the check failed, but not on the moved copy"; cat $(REVISION_NETLIST_DIR)_bad/log.txt; exit 1; }
	@echo "revision-netlist-bad: $$(sed 's/^move-tiebit: //; s/, written to .*//' $(REVISION_NETLIST_DIR)_bad/constant.log), then $$(grep '^revision-netlist: FAIL' $(REVISION_NETLIST_DIR)_bad/log.txt | sed 's/^revision-netlist: //'), as it must"
