# Clock count at the memory macros' pins (tests/gate_count/README.rst)

GATE_COUNT_DIR = $(RECORDS)/gate_count
GATE_COUNT_SIM = poppy sim --seed 1 --top
GATE_COUNT_NETLIST_SIM = poppy sim -nospecify --seed 1 --top
GATE_COUNT_JOBS ?= 8
GATE_COUNT_NETLIST ?= $(CHECK_NETLIST)
GATE_COUNT_BAD_PATCH = tests/gate_count/delayed_enable.patch
GATE_COUNT_MUTANTS = $(sort $(wildcard tests/mutants/lowpower_*.patch))
GATE_COUNT_SURVIVOR = tests/gate_count/equivalent_mutant.patch
GATE_COUNT_SAMPLING_BENCH = tb/psel_control_sampling_tb.sv
GATE_COUNT_SCAN_BENCH = tests/gate_count/psel_gate_scan_tb.sv
GATE_COUNT_SCAN_BAD_PATCH = tests/gate_count/late_test_enable.patch
GATE_COUNT_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_COUNT_CELL_MODELS = $(wildcard $(GATE_COUNT_STDCELL)/asap7sc7p5t_*_RVT_TT_*.v)
GATE_COUNT_CLOCK_GATE_MODEL = $(GATE_COUNT_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v
GATE_COUNT_MACRO_MODELS = $(wildcard models/*.v)

GATE_COUNT_RUN = python3 tests/gate_count/gate_count.py --design $(DESIGN_JSON) \
    --models "$(GATE_COUNT_MACRO_MODELS)" --clock-gate-model $(GATE_COUNT_CLOCK_GATE_MODEL) \
    --cell-models "$(GATE_COUNT_CELL_MODELS)" --simulator "$(GATE_COUNT_SIM)" \
    --netlist-simulator "$(GATE_COUNT_NETLIST_SIM)" --sampling-bench $(GATE_COUNT_SAMPLING_BENCH) \
    --scan-bench $(GATE_COUNT_SCAN_BENCH) --period 1.25 --jobs $(GATE_COUNT_JOBS)

GATE_COUNT_MUTANT_RUN = python3 tests/gate_count/mutants.py --copy $(DESIGN_PREFIX) --rtl "$(RTL_FILES)"

.PHONY: gate-count gate-count-netlist gate-count-bad gate-count-scan-bad gate-count-mutants gate-count-mutants-bad

gate-count: $(DESIGN_JSON)
	@mkdir -p $(GATE_COUNT_DIR)
	@$(GATE_COUNT_RUN) --rtl "$(RTL_FILES)" --out $(GATE_COUNT_DIR)/rtl > $(GATE_COUNT_DIR)/rtl.log 2>&1; status=$$?; \
	cat $(GATE_COUNT_DIR)/rtl.log; exit $$status

gate-count-netlist: $(DESIGN_JSON)
	@test -n "$(GATE_COUNT_NETLIST)" || { echo "gate-count-netlist: FAIL no netlist (give GATE_COUNT_NETLIST=path)"; exit 1; }
	@test -f "$(GATE_COUNT_NETLIST)" || { echo "gate-count-netlist: FAIL no file $(GATE_COUNT_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_COUNT_DIR)
	@$(GATE_COUNT_RUN) --rtl "$(RTL_FILES)" --netlist $(GATE_COUNT_NETLIST) --out $(GATE_COUNT_DIR)/netlist \
	    --label gate-count-netlist > $(GATE_COUNT_DIR)/netlist.log 2>&1; status=$$?; \
	cat $(GATE_COUNT_DIR)/netlist.log; exit $$status

# One gate's enable registered, so that the access at u_head meets a stopped clock
gate-count-bad: $(DESIGN_JSON)
	@rm -rf $(GATE_COUNT_DIR)/bad && mkdir -p $(GATE_COUNT_DIR)/bad
	@cp -r $(DESIGN_PREFIX)rtl $(GATE_COUNT_DIR)/bad/rtl
	@patch -s -p1 --fuzz=0 -d $(GATE_COUNT_DIR)/bad < $(GATE_COUNT_BAD_PATCH) > $(GATE_COUNT_DIR)/bad/patch.log 2>&1 \
	    || { echo "gate-count-bad: FAIL $(GATE_COUNT_BAD_PATCH) does not apply"; cat $(GATE_COUNT_DIR)/bad/patch.log; exit 1; }
	@if $(GATE_COUNT_RUN) --rtl "$(addprefix $(GATE_COUNT_DIR)/bad/,$(patsubst $(DESIGN_PREFIX)%,%,$(RTL_FILES)))" \
	    --out $(GATE_COUNT_DIR)/bad/runs > $(GATE_COUNT_DIR)/bad.log 2>&1; then \
	    echo "gate-count-bad: the count passed with the enable of u_head a cycle late"; exit 1; fi
	@line=$$(grep -m1 -E '^gate-count:   COUNT pin psel_tb\.dut\.u_head\.u_macro clk .* missed [1-9][0-9]* .* FAIL$$' $(GATE_COUNT_DIR)/bad.log); \
	test -n "$$line" || { echo "gate-count-bad: the count failed, but not on the accesses of u_head"; tail -5 $(GATE_COUNT_DIR)/bad.log; exit 1; }; \
	echo "gate-count-bad: $${line#gate-count:   }, as it must"; grep '^gate-count: FAIL' $(GATE_COUNT_DIR)/bad.log

# The test enable of u_choice's gate a cycle late, so that the first edge of every scan window is missed
gate-count-scan-bad: $(DESIGN_JSON)
	@rm -rf $(GATE_COUNT_DIR)/scan_bad && mkdir -p $(GATE_COUNT_DIR)/scan_bad
	@cp -r $(DESIGN_PREFIX)rtl $(GATE_COUNT_DIR)/scan_bad/rtl
	@patch -s -p1 --fuzz=0 -d $(GATE_COUNT_DIR)/scan_bad < $(GATE_COUNT_SCAN_BAD_PATCH) > $(GATE_COUNT_DIR)/scan_bad/patch.log 2>&1 \
	    || { echo "gate-count-scan-bad: FAIL $(GATE_COUNT_SCAN_BAD_PATCH) does not apply"; cat $(GATE_COUNT_DIR)/scan_bad/patch.log; exit 1; }
	@if $(GATE_COUNT_RUN) --rtl "$(addprefix $(GATE_COUNT_DIR)/scan_bad/,$(patsubst $(DESIGN_PREFIX)%,%,$(RTL_FILES)))" \
	    --out $(GATE_COUNT_DIR)/scan_bad/runs > $(GATE_COUNT_DIR)/scan_bad.log 2>&1; then \
	    echo "gate-count-scan-bad: the count passed with the test enable of u_choice a cycle late"; exit 1; fi
	@line=$$(grep -m1 -E '^gate-count:   scan shift: psel_gate_scan_tb\.dut\.u_choice\.u_macro clk missed [1-9][0-9]* of [0-9]+ shift edges$$' $(GATE_COUNT_DIR)/scan_bad.log); \
	test -n "$$line" || { echo "gate-count-scan-bad: the count failed, but not on the scan shift of u_choice"; tail -5 $(GATE_COUNT_DIR)/scan_bad.log; exit 1; }; \
	grep -q '^gate-count: FAIL 1 of [0-9]* runs: rtl scan$$' $(GATE_COUNT_DIR)/scan_bad.log \
	    || { echo "gate-count-scan-bad: runs other than the scan shift failed as well"; grep '^gate-count: FAIL' $(GATE_COUNT_DIR)/scan_bad.log; exit 1; }; \
	echo "gate-count-scan-bad: $${line#gate-count:   }, as it must"; grep '^gate-count: FAIL' $(GATE_COUNT_DIR)/scan_bad.log

gate-count-mutants: $(DESIGN_JSON)
	@mkdir -p $(GATE_COUNT_DIR)
	@$(GATE_COUNT_MUTANT_RUN) --out $(GATE_COUNT_DIR)/mutants $(GATE_COUNT_MUTANTS) -- $(GATE_COUNT_RUN) > $(GATE_COUNT_DIR)/mutants.log 2>&1; \
	status=$$?; cat $(GATE_COUNT_DIR)/mutants.log; exit $$status

# A comment changed survives every run, so the mutant runner must fail on it
gate-count-mutants-bad: $(DESIGN_JSON)
	@mkdir -p $(GATE_COUNT_DIR)
	@if $(GATE_COUNT_MUTANT_RUN) --out $(GATE_COUNT_DIR)/mutants_bad $(GATE_COUNT_SURVIVOR) \
	    -- $(GATE_COUNT_RUN) > $(GATE_COUNT_DIR)/mutants_bad.log 2>&1; then \
	    echo "gate-count-mutants-bad: the runner passed with a mutant that no run can catch"; exit 1; fi
	@grep -q "^gate-count-mutants: FAIL survivors: equivalent_mutant$$" $(GATE_COUNT_DIR)/mutants_bad.log \
	    || { echo "gate-count-mutants-bad: the runner failed, but not on the survivor"; tail -5 $(GATE_COUNT_DIR)/mutants_bad.log; exit 1; }
	@echo "gate-count-mutants-bad: $$(grep '^gate-count-mutants: FAIL' $(GATE_COUNT_DIR)/mutants_bad.log), as it must"
