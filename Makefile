# psel implementation flow. Stages are rerun when the content of their inputs changes.

BLOCK ?= psel
KIT ?= asap7
THREADS ?= 4
BUILD ?= build
OPENROAD ?= openroad

OUT := $(BUILD)/$(BLOCK)
# Everything a block builds, records and checks stays in its own folder, so that two blocks can
# build side by side
RECORDS := $(OUT)/records
TECH_DIR := $(OUT)/tech/$(KIT)
STAMPS := $(OUT)/stamps
BLOCK_DIR := flow/$(BLOCK)

# A block may name its design, top module and sources in a make include of its own (flow/BLOCK/block.mk);
# the files of every stage are named for the top module
-include $(BLOCK_DIR)/block.mk
TOP ?= $(BLOCK)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The design: the frozen RTL of the checkout, or with FROZEN unset, that RTL with the change in
# ECO_DIR applied to a copy in the build folder (doc/eco.rst). FROM_RTL=1 builds the changed
# design's layout from its RTL rather than as a functional ECO on the frozen design's layout.
FROZEN ?= 0
FROM_RTL ?= 0
ECO_DIR ?= $(patsubst %/start.txt,%,$(firstword $(wildcard eco/*/start.txt)))
ifeq ($(FROZEN),1)
ECO_DIR :=
endif

ifneq ($(ECO_DIR),)
ECO_NAME := $(notdir $(ECO_DIR))
ECO_COPY := $(OUT)/eco/$(ECO_NAME)
ECO_JSON := $(OUT)/eco/$(ECO_NAME).json
DESIGN_JSON := $(ECO_JSON)
DESIGN_PREFIX := $(ECO_COPY)/
else
DESIGN_JSON := design.json
DESIGN_PREFIX :=
endif

# A speed grade (GRADE_PERIOD, from its block.mk) is the changed design at another clk period, and a
# revision (REVISION_DIR) is the changed design with an RTL patch of its own, applied after the
# change's in a copy of its own. Each has a design JSON written from the changed design's
# (scripts/grade_design.py).
ifneq ($(GRADE_PERIOD)$(REVISION_DIR),)
ifeq ($(ECO_DIR),)
$(error $(BLOCK) is built from the changed design and needs ECO_DIR; FROZEN=1 does not apply)
endif
DESIGN_JSON := $(OUT)/design.json
endif
# A revision may build on earlier ones (REVISION_BASE, in order), whose patches go in first
ifneq ($(REVISION_DIR),)
REVISION_NAME := $(notdir $(REVISION_DIR))
REVISION_COPY := $(OUT)/eco/$(REVISION_NAME)
REVISION_PATCH := $(foreach dir,$(REVISION_BASE) $(REVISION_DIR),$(sort $(wildcard $(dir)/*.patch)))
DESIGN_PREFIX := $(REVISION_COPY)/
endif

# RTL sources and include folders from the design JSON, unless given on the command line
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)

include tools/tools.mk
include tools/checks.mk
include tools/gate_count.mk

CONSTRAINTS ?= $(wildcard constraints/$(BLOCK)_func.sdc constraints/$(BLOCK)_scan_shift.sdc)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl
TECH_FILES := $(TECH_DIR)/tech.tcl $(TECH_DIR)/cells.tcl $(TECH_DIR)/rc.tcl $(TECH_DIR)/margins.tcl
LOAD_FILES := flow/common/load.tcl flow/common/checks.tcl flow/common/save.tcl $(BLOCK_SETUP) $(CONSTRAINTS) $(TECH_FILES) $(BLOCK_BASE_FILES)

.PHONY: all ci tech synth floorplan taps pdn scan spares global-place stitch place ci-flow check-floorplan \
        check-floorplan-bad summary clean-flow cts density groute route eco eco-demo gds FORCE \
        rc-correlation rc-correlation-bad rc-causes rc-probe margin-record margin-record-bad check-final check-final-bad check-final-strip-bad signoff views
.DELETE_ON_ERROR:

all: ci-flow

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; cat $(1) | sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Technology set-up from the installed kit
$(STAMPS)/tech.sum: FORCE
	$(call stamp,flow/common/tech_setup.tcl flow/kits/$(KIT).tcl tools/tools.mk,$(FLOW_HOME) $(TOOL_VERSIONS))

$(TECH_DIR)/tech.tcl: $(STAMPS)/tech.sum
	@mkdir -p $(TECH_DIR)
	KIT=$(KIT) FLOW_DIR=flow TECH_DIR=$(TECH_DIR) $(ROUTER_RUN) flow/common/tech_setup.tcl > $(TECH_DIR)/log.txt 2>&1 \
	    || { tail -20 $(TECH_DIR)/log.txt; exit 1; }

$(filter-out $(TECH_DIR)/tech.tcl,$(TECH_FILES)): $(TECH_DIR)/tech.tcl
tech: $(TECH_DIR)/tech.tcl

# Synthesis
SYNTH_DIR := $(OUT)/1_synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

# A block with tie bits (block(tie_bit_module)) has them linked as tie cells after synthesis, and
# the linked netlist is the synthesized netlist of every later step and of the equivalence check
TIE_BIT_MODULE := $(shell echo 'source $(BLOCK_SETUP); if {[info exists block(tie_bit_module)]} { puts $$block(tie_bit_module) }' | tclsh 2>/dev/null)
TIE_BIT_COUNT ?= 16
TIE_CELLS = $(shell echo 'source $(TECH_DIR)/cells.tcl; source $(BLOCK_SETUP); set flavour $$block(main_flavour); puts "--tie-high [lindex $$tech(tie_high,$$flavour) 0] --tie-low [lindex $$tech(tie_low,$$flavour) 0]"' | tclsh)

$(STAMPS)/synth.sum: $(TECH_FILES) $(DESIGN_JSON) FORCE
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL sources ($(DESIGN_JSON) lists none; give RTL_FILES=...)"; exit 1; }
	$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(BLOCK_SETUP) $(CONSTRAINTS) $(TECH_FILES) $(if $(TIE_BIT_MODULE),scripts/link_tiebits.py),$(RTL_FILES) $(RTL_INCLUDES) $(THREADS) $(TOOL_VERSIONS))

$(NETLIST): $(STAMPS)/synth.sum
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) THREADS=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
	    $(SYNTH_RUN) > $(SYNTH_DIR)/log.txt 2>&1 || { tail -20 $(SYNTH_DIR)/log.txt; exit 1; }
ifneq ($(TIE_BIT_MODULE),)
	mv $@ $(SYNTH_DIR)/$(TOP)_boxes.v
	python3 scripts/link_tiebits.py --module $(TIE_BIT_MODULE) $(TIE_CELLS) --expect $(TIE_BIT_COUNT) \
	    $(SYNTH_DIR)/$(TOP)_boxes.v $@ > $(SYNTH_DIR)/link.txt || { cat $(SYNTH_DIR)/link.txt; rm -f $@; exit 1; }
	for stage in $(SYNTH_DIR)/stages/*.v; do \
	    mv $$stage $$stage.boxes && python3 scripts/link_tiebits.py --stage --module $(TIE_BIT_MODULE) $(TIE_CELLS) --expect $(TIE_BIT_COUNT) \
	        $$stage.boxes $$stage > $$stage.link.txt && rm $$stage.boxes $$stage.link.txt \
	        || { cat $$stage.link.txt; rm -f $@; exit 1; }; \
	done
	@tail -1 $(SYNTH_DIR)/link.txt
endif
	@cat $(SYNTH_DIR)/flavours.txt

synth: $(NETLIST)

# Layout stages: name, folder, script, input database, further inputs
LAYOUT_ENV = FLOW_DIR=flow TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) THREADS=$(THREADS) NETLIST=$(NETLIST) $(if $(ECO_DIR),ECO_DIR=$(ECO_DIR)) \
    $(if $(SPARE_ECO_BASE),SPARE_ECO_PLAN=$(SPARE_ECO_PLAN))

# A block with spare cells (block(spare_share)) gets the spare step between the scan swap and global
# placement. Every later stage checks the spares against the step's record, and the final picture
# picks them out.
SPARES := $(shell echo 'source $(BLOCK_SETUP); if {[info exists block(spare_share)]} { puts 1 }' | tclsh 2>/dev/null)
SPARE_RECORD := $(OUT)/5_spares/spares.tcl
# A block that sets block(spare_leaf) has its spare flops moved to their nearest ungated leaf at the
# clock tree, and its sign-off shows that check failing on a bad input
SPARE_LEAF := $(shell echo 'source $(BLOCK_SETUP); if {[info exists block(spare_leaf)]} { puts $$block(spare_leaf) }' | tclsh 2>/dev/null)
SPARE_CHECKED_STAGES := global-place stitch place cts groute route eco feco

# A stage after the global route names the block's own technology files as the sixth argument.
define layout_stage
$(STAMPS)/$(1).sum: $(4) $(TECH_FILES) $(6) FORCE
	$$(call stamp,$(4) flow/common/$(3).tcl $(LOAD_FILES) $(5) $(6) flow/common/picture.tcl tools/tools.mk,$(THREADS) $(TOOL_VERSIONS))

$(OUT)/$(2)/$(TOP).odb: $(STAMPS)/$(1).sum
	rm -rf $(OUT)/$(2) && mkdir -p $(OUT)/$(2)
	$(LAYOUT_ENV) $(if $(6),TECH_DIR=$(patsubst %/,%,$(dir $(firstword $(6))))) STAGE_DIR=$(OUT)/$(2) $(if $(filter %.odb,$(4)),INPUT_DB=$(4)) \
	    $(if $(and $(SPARES),$(filter $(1),$(SPARE_CHECKED_STAGES)),$(if $(SPARE_ECO_BASE),,1)),SPARE_RECORD=$(SPARE_RECORD)) \
	    $(ROUTER_RUN) flow/common/$(3).tcl > $(OUT)/$(2)/log.txt 2>&1 \
	    || { tail -20 $(OUT)/$(2)/log.txt; rm -f $(OUT)/$(2)/$(TOP).odb; exit 1; }
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) PICTURE_DEF=$(OUT)/$(2)/$(TOP).def \
	    PICTURE=$(OUT)/$(2)/$(TOP).png $(if $(and $(SPARES),$(filter eco,$(1))),PICTURE_HIGHLIGHT='spare_*' $(OPENROAD) -gui -no_splash,$(OPENROAD) -no_splash -exit) \
	    flow/common/picture.tcl > $(OUT)/$(2)/picture.log 2>&1 \
	    || { tail -5 $(OUT)/$(2)/picture.log; rm -f $(OUT)/$(2)/$(TOP).odb; exit 1; }

$(1): $(OUT)/$(2)/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,2_floorplan,floorplan,$(NETLIST),flow/common/ports.tcl flow/common/scan.tcl $(BLOCK_DIR)/floorplan.tcl))
$(eval $(call layout_stage,taps,3_taps,taps,$(OUT)/2_floorplan/$(TOP).odb,))
$(eval $(call layout_stage,pdn,4_pdn,pdn,$(OUT)/3_taps/$(TOP).odb,))
$(eval $(call layout_stage,scan,5_scan,scan_swap,$(OUT)/4_pdn/$(TOP).odb,flow/common/scan.tcl flow/common/ports.tcl))
ifneq ($(SPARES),)
$(eval $(call layout_stage,spares,5_spares,spares,$(OUT)/5_scan/$(TOP).odb,flow/common/scan.tcl flow/common/ports.tcl flow/common/clock_tree.tcl))
$(eval $(call layout_stage,global-place,6_global_place,global_place,$(OUT)/5_spares/$(TOP).odb,))
else
$(eval $(call layout_stage,global-place,6_global_place,global_place,$(OUT)/5_scan/$(TOP).odb,))
endif
$(eval $(call layout_stage,stitch,7_stitch,scan_stitch,$(OUT)/6_global_place/$(TOP).odb,flow/common/scan.tcl flow/common/ports.tcl))
$(eval $(call layout_stage,place,8_place,place,$(OUT)/7_stitch/$(TOP).odb,flow/common/ports.tcl flow/common/scan.tcl flow/common/vt_assign.tcl flow/common/tie_bits.tcl))

PLACED_DEF := $(OUT)/8_place/$(TOP).def

# Clock tree, routing, ECO and GDS
CLOCK_FILES := flow/common/ports.tcl flow/common/scan.tcl flow/common/clock_tree.tcl flow/common/reports.tcl \
    flow/common/propagate.tcl flow/common/port_buffers.tcl flow/common/vt_assign.tcl $(BLOCK_DIR)/clock.tcl
$(eval $(call layout_stage,cts,9_cts,cts,$(OUT)/8_place/$(TOP).odb,$(CLOCK_FILES) flow/common/spare_leaves.tcl))

# Layer C at the block's own routed density: a trial global route of the clock tree's database,
# then the technology set-up again with that density. The global route and every later stage take
# their layer RC and margins from it.
DENSITY_DIR := $(OUT)/9_density
BLOCK_TECH_DIR := $(DENSITY_DIR)/tech
BLOCK_TECH_FILES := $(foreach name,tech cells rc margins,$(BLOCK_TECH_DIR)/$(name).tcl)

$(STAMPS)/density.sum: $(OUT)/9_cts/$(TOP).odb $(TECH_FILES) FORCE
	$(call stamp,$(OUT)/9_cts/$(TOP).odb flow/common/route_density.tcl flow/common/tech_setup.tcl flow/kits/$(KIT).tcl \
	    $(LOAD_FILES) tools/tools.mk,$(THREADS) $(TOOL_VERSIONS))

$(BLOCK_TECH_DIR)/tech.tcl: $(STAMPS)/density.sum
	rm -rf $(DENSITY_DIR) && mkdir -p $(BLOCK_TECH_DIR)
	$(LAYOUT_ENV) STAGE_DIR=$(DENSITY_DIR) INPUT_DB=$(OUT)/9_cts/$(TOP).odb $(ROUTER_RUN) flow/common/route_density.tcl \
	    > $(DENSITY_DIR)/log.txt 2>&1 || { tail -20 $(DENSITY_DIR)/log.txt; exit 1; }
	KIT=$(KIT) FLOW_DIR=flow TECH_DIR=$(BLOCK_TECH_DIR) ROUTE_DENSITY=$(DENSITY_DIR)/density.tcl $(ROUTER_RUN) \
	    flow/common/tech_setup.tcl > $(BLOCK_TECH_DIR)/log.txt 2>&1 || { tail -20 $(BLOCK_TECH_DIR)/log.txt; rm -f $@; exit 1; }
	@grep "^tech: M[0-9]* pitch .* at the block's density" $(BLOCK_TECH_DIR)/log.txt | sed 's/ pitch .* spacing [0-9.]*//'

$(filter-out $(BLOCK_TECH_DIR)/tech.tcl,$(BLOCK_TECH_FILES)): $(BLOCK_TECH_DIR)/tech.tcl
density: $(BLOCK_TECH_DIR)/tech.tcl

$(eval $(call layout_stage,groute,10_groute,groute,$(OUT)/9_cts/$(TOP).odb,$(CLOCK_FILES),$(BLOCK_TECH_FILES)))
$(eval $(call layout_stage,route,11_route,route,$(OUT)/10_groute/$(TOP).odb,$(CLOCK_FILES),$(BLOCK_TECH_FILES)))

# The changed design's sources, copied into the build folder with the change's patches applied: the
# RTL, benches, model and cases, but no file named for the change, which only its own tests read
# from the checkout. A patch that does not apply cleanly stops here.
ECO_SOURCES = design.json $(foreach file,$(sort $(wildcard rtl/*.v tb/*.sv model/*.py)),$(if $(findstring _$(ECO_NAME)_,$(file)),,$(file))) \
    tests/cases/gen_cases.py $(sort $(wildcard tests/cases/*.hex)) tests/model_selftest.py
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))

.PHONY: eco-copy eco-copy-bad start feco final-def final-def-bad
ifneq ($(ECO_DIR),)
$(STAMPS)/eco_copy.sum: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_copy.py,$(ECO_COPY) $(ECO_PATCHES))

$(ECO_JSON): $(STAMPS)/eco_copy.sum
	python3 scripts/eco_copy.py --copy $(ECO_COPY) --design $@ $(addprefix --patch ,$(ECO_PATCHES)) $(ECO_SOURCES) \
	    || { rm -f $@; exit 1; }

eco-copy: $(ECO_JSON)

ifneq ($(REVISION_DIR),)
$(STAMPS)/revision_copy.sum: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(REVISION_PATCH) scripts/eco_copy.py,$(REVISION_COPY) $(ECO_PATCHES) $(REVISION_PATCH))

$(REVISION_COPY).json: $(STAMPS)/revision_copy.sum
	python3 scripts/eco_copy.py --copy $(REVISION_COPY) --design $@ $(addprefix --patch ,$(ECO_PATCHES) $(REVISION_PATCH)) $(ECO_SOURCES) \
	    || { rm -f $@; exit 1; }
endif

# The block's own functional constraints are named in its JSON
GRADE_DESIGN_ARGS = --design $(ECO_JSON) $(if $(GRADE_PERIOD),--period $(GRADE_PERIOD)) --sdc $(firstword $(CONSTRAINTS)) \
    $(if $(REVISION_DIR),--rebase $(ECO_COPY) $(REVISION_COPY) $(addprefix --patch ,$(REVISION_PATCH)) \
    $(addprefix --add-file ,$(REVISION_FILES)) $(addprefix --add-run ,$(REVISION_RUNS)))

ifneq ($(GRADE_PERIOD)$(REVISION_DIR),)
$(DESIGN_JSON): $(ECO_JSON) $(if $(REVISION_DIR),$(REVISION_COPY).json) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py write $(GRADE_DESIGN_ARGS) --out $@ || { rm -f $@; exit 1; }
endif

# The RTL patch with one context line changed, as after an edit of the frozen RTL, must stop the copy
ECO_COPY_BAD := $(OUT)/eco/bad
eco-copy-bad:
	@mkdir -p $(ECO_COPY_BAD)
	@python3 scripts/bad_inputs.py context $(ECO_DIR)/rtl.patch $(ECO_COPY_BAD)/rtl.patch > $(ECO_COPY_BAD)/log.txt
	@cat $(ECO_COPY_BAD)/log.txt
	@if python3 scripts/eco_copy.py --copy $(ECO_COPY_BAD)/copy --design $(ECO_COPY_BAD)/design.json \
	    --patch $(ECO_COPY_BAD)/rtl.patch $(ECO_SOURCES) >> $(ECO_COPY_BAD)/log.txt 2>&1; then \
	    echo "eco-copy-bad: the copy took a patch that does not apply"; exit 1; fi
	@grep -q "^FAIL eco-copy: $(ECO_COPY_BAD)/rtl.patch does not apply cleanly" $(ECO_COPY_BAD)/log.txt \
	    || { echo "eco-copy-bad: the copy failed, but not on the patch"; tail -3 $(ECO_COPY_BAD)/log.txt; exit 1; }
	@echo "eco-copy-bad: $$(grep '^FAIL eco-copy' $(ECO_COPY_BAD)/log.txt), as it must"
endif

# Functional ECO on the frozen design's routed layout. The start is built from this checkout by
# make itself (FROZEN=1, in build/start, at the thread count of its release run) and must have the
# release's DEF; the changed registers' cones of the new netlist are then brought into it.
ECO_MODE := $(if $(filter 1,$(FROM_RTL)),,$(ECO_DIR))

ifneq ($(ECO_MODE),)
ECO_START_FILE := $(ECO_DIR)/start.txt
START_THREADS := $(shell sed -n 's/^threads //p' $(ECO_START_FILE))
START_DEF_SHA := $(shell sed -n 's/^start_def_sha256 //p' $(ECO_START_FILE))
FINAL_DEF_SHA := $(shell sed -n 's/^final_def_sha256 //p' $(ECO_START_FILE))
START_BUILD := $(OUT)/start
START_OUT := $(START_BUILD)/$(BLOCK)
START_DB := $(START_OUT)/12_eco/$(TOP).odb
START_DEF := $(START_OUT)/12_eco/$(TOP).def
ROUTE_TECH_DIR := $(START_OUT)/9_density/tech
ROUTED_DB := $(OUT)/11_feco/$(TOP).odb
STAGES_OUT := $(START_OUT)
SIGNOFF_CONFIG := signoff/$(BLOCK)_eco.toml
# The chains of the ECO's layout are those that the functional ECO traced; a placed stage of the
# same build (CI's) keeps the stitch step's
SCAN_REPORT = $(if $(filter 12_eco,$(CHECK_STAGE)),$(OUT)/11_feco/reports/scan.txt,$(OUT)/7_stitch/reports/scan.txt)
else
ROUTE_TECH_DIR := $(BLOCK_TECH_DIR)
ROUTED_DB := $(OUT)/11_route/$(TOP).odb
STAGES_OUT := $(OUT)
SIGNOFF_CONFIG := signoff/$(or $(SIGNOFF_NAME),$(BLOCK)$(if $(ECO_DIR),_$(ECO_NAME))).toml
endif
# A metal-only revision (SPARE_ECO_BASE, from its block.mk) starts from the base block's final
# routed layout, which make rebuilds in the revision's own build folder and checks against the
# base's release DEF (SPARE_ECO_START)
ifneq ($(SPARE_ECO_BASE),)
START_THREADS := $(shell sed -n 's/^threads //p' $(SPARE_ECO_START))
START_DEF_SHA := $(shell sed -n 's/^start_def_sha256 //p' $(SPARE_ECO_START))
START_BUILD := $(OUT)/start
START_OUT := $(START_BUILD)/$(SPARE_ECO_BASE)
START_DB := $(START_OUT)/12_eco/$(TOP).odb
START_DEF := $(START_OUT)/12_eco/$(TOP).def
ROUTE_TECH_DIR := $(START_OUT)/9_density/tech
STAGES_OUT := $(START_OUT)
# The ECO keeps the base's chains
SCAN_REPORT = $(START_OUT)/7_stitch/reports/scan.txt
endif
ROUTE_TECH_FILES := $(foreach name,tech cells rc margins,$(ROUTE_TECH_DIR)/$(name).tcl)

ifneq ($(ECO_MODE),)
# The frozen design's own make runs every time and redoes only what changed; the DEF is checked
# each time
$(START_DB): FORCE
	@mkdir -p $(START_BUILD)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory eco FROZEN=1 BUILD=$(START_BUILD) THREADS=$(START_THREADS) \
	    > $(START_BUILD)/log.txt 2>&1 || { tail -20 $(START_BUILD)/log.txt; exit 1; }
	@echo "$(START_DEF_SHA)  $(START_DEF)" | sha256sum --check --quiet \
	    || { echo "start: FAIL the frozen design's routed DEF differs from release 1.3's ($(ECO_START_FILE))"; exit 1; }
	@echo "start: the frozen design's routed DEF rebuilt, SHA-256 $(START_DEF_SHA)"

$(ROUTE_TECH_FILES) $(START_DEF): $(START_DB)
start: $(START_DB)

$(eval $(call layout_stage,feco,11_feco,functional_eco,$(START_DB),$(NETLIST) $(CLOCK_FILES) $(BLOCK_DIR)/eco.tcl \
    $(ECO_DIR)/eco.tcl flow/common/eco_procs.tcl flow/common/functional_eco.py,$(ROUTE_TECH_FILES)))
$(STAMPS)/feco.sum: $(NETLIST)

# The region of the new cells, drawn from the stage's DEF
FECO_REGION_PICTURE := $(OUT)/11_feco/region.png
$(FECO_REGION_PICTURE): $(OUT)/11_feco/$(TOP).odb
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) PICTURE_DEF=$(OUT)/11_feco/$(TOP).def \
	    PICTURE_AREA="$$(cat $(OUT)/11_feco/reports/region.txt)" PICTURE_HIGHLIGHT='feco_*' PICTURE=$@ \
	    $(OPENROAD) -gui -no_splash flow/common/picture.tcl > $(OUT)/11_feco/region_picture.log 2>&1 \
	    || { tail -5 $(OUT)/11_feco/region_picture.log; exit 1; }
feco: $(FECO_REGION_PICTURE)

# The final routed DEF against the release's
final-def:
	@echo "$(FINAL_DEF_SHA)  $(FINAL_DEF)" | sha256sum --check --quiet \
	    || { echo "final-def: FAIL $(FINAL_DEF) differs from the release's ($(ECO_START_FILE))"; exit 1; }
	@echo "final-def: PASS $(FINAL_DEF) has the release's SHA-256 $(FINAL_DEF_SHA)"

# The final DEF with one wire moved must fail
final-def-bad:
	@mkdir -p $(RECORDS)
	@python3 scripts/bad_inputs.py wire $(FINAL_DEF) $(RECORDS)/final_def_bad.def > $(RECORDS)/final_def_bad.log
	@if $(MAKE) --no-print-directory final-def FINAL_DEF=$(RECORDS)/final_def_bad.def >> $(RECORDS)/final_def_bad.log 2>&1; then \
	    echo "final-def-bad: the check passed a changed DEF"; exit 1; fi
	@grep -q "^final-def: FAIL $(RECORDS)/final_def_bad.def differs" $(RECORDS)/final_def_bad.log \
	    || { echo "final-def-bad: failed, but not on the checksum"; tail -3 $(RECORDS)/final_def_bad.log; exit 1; }
	@rm -f $(RECORDS)/final_def_bad.def
	@echo "final-def-bad: $$(grep '^final-def: FAIL' $(RECORDS)/final_def_bad.log), as it must"
endif

# ECO and the final layout
ECO_DB := $(OUT)/12_eco/$(TOP).odb
FINAL_DEF := $(OUT)/12_eco/$(TOP).def
ifeq ($(SPARE_ECO_BASE),)
$(eval $(call layout_stage,eco,12_eco,eco,$(ROUTED_DB),$(CLOCK_FILES) $(BLOCK_DIR)/eco.tcl flow/common/eco_procs.tcl,$(ROUTE_TECH_FILES)))
else
# The base's make runs every time and redoes only what changed; the DEF is checked each time
.PHONY: start spare-eco-plan spare-eco-plan-bad
$(START_DB): FORCE
	@mkdir -p $(START_BUILD)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory eco gds BLOCK=$(SPARE_ECO_BASE) BUILD=$(START_BUILD) THREADS=$(START_THREADS) \
	    > $(START_BUILD)/log.txt 2>&1 || { tail -20 $(START_BUILD)/log.txt; exit 1; }
	@echo "$(START_DEF_SHA)  $(START_DEF)" | sha256sum --check --quiet \
	    || { echo "start: FAIL $(SPARE_ECO_BASE)'s routed DEF differs from its release's ($(SPARE_ECO_START))"; exit 1; }
	@echo "start: $(SPARE_ECO_BASE)'s routed DEF rebuilt, SHA-256 $(START_DEF_SHA)"

$(ROUTE_TECH_FILES) $(START_DEF): $(START_DB)
start: $(START_DB)

# The plan: the change's recipe mapped onto the start's free spares (scripts/spare_eco.py)
SPARE_ECO_DIR := $(OUT)/11_plan
SPARE_ECO_PLAN := $(SPARE_ECO_DIR)/plan.tcl
SPARE_ECO_LIBS = $$(echo 'source $(TECH_DIR)/tech.tcl; source $(BLOCK_SETUP); foreach flavour $$block(flavours) { puts [join $$tech(libs,$$flavour,$$block(setup_corner))] }' | tclsh)
SPARE_ECO_NETLIST := $(SPARE_ECO_DIR)/start.v

$(STAMPS)/plan.sum: $(START_DB) FORCE
	$(call stamp,$(START_DEF) $(SPARE_ECO_RECIPE) scripts/spare_eco.py scripts/write_netlist.tcl,)

$(SPARE_ECO_PLAN): $(STAMPS)/plan.sum $(TECH_FILES)
	rm -rf $(SPARE_ECO_DIR) && mkdir -p $(SPARE_ECO_DIR)
	$(CHECK_SETTINGS_ENV) NETLIST_DEF=$(START_DEF) NETLIST_OUT=$(SPARE_ECO_NETLIST) \
	    $(OPENROAD) -no_splash -exit scripts/write_netlist.tcl > $(SPARE_ECO_DIR)/write_netlist.log 2>&1 \
	    || { tail -5 $(SPARE_ECO_DIR)/write_netlist.log; exit 1; }
	python3 scripts/spare_eco.py --netlist $(SPARE_ECO_NETLIST) --def $(START_DEF) --liberty $(SPARE_ECO_LIBS) \
	    --recipe $(SPARE_ECO_RECIPE) --tcl $@.new --report $(SPARE_ECO_DIR)/plan.txt > $(SPARE_ECO_DIR)/log.txt 2>&1 \
	    || { cat $(SPARE_ECO_DIR)/log.txt; exit 1; }
	mv $@.new $@
	@tail -3 $(SPARE_ECO_DIR)/plan.txt
spare-eco-plan: $(SPARE_ECO_PLAN)

# A recipe whose change needs a cell that no cluster holds must be refused
SPARE_ECO_BAD := $(RECORDS)/spare_eco_bad
spare-eco-plan-bad: $(SPARE_ECO_PLAN)
	@mkdir -p $(SPARE_ECO_BAD)
	@sed 's/"function": "NOR4"/"function": "AO333"/' $(SPARE_ECO_RECIPE) > $(SPARE_ECO_BAD)/recipe.py
	@if python3 scripts/spare_eco.py --netlist $(SPARE_ECO_NETLIST) --def $(START_DEF) --liberty $(SPARE_ECO_LIBS) \
	    --recipe $(SPARE_ECO_BAD)/recipe.py --tcl $(SPARE_ECO_BAD)/plan.tcl --report $(SPARE_ECO_BAD)/plan.txt > $(SPARE_ECO_BAD)/log.txt 2>&1; then \
	    echo "spare-eco-plan-bad: the plan took a change that needs a cell which no spare is"; exit 1; fi
	@grep -q "^FAIL spare-eco: gate full needs a AO333, and no free spare has that function: a metal-only change adds no cell$$" $(SPARE_ECO_BAD)/log.txt \
	    || { echo "spare-eco-plan-bad: the plan failed, but not on the missing spare"; tail -3 $(SPARE_ECO_BAD)/log.txt; exit 1; }
	@echo "spare-eco-plan-bad: $$(grep '^FAIL spare-eco' $(SPARE_ECO_BAD)/log.txt), as it must"

$(eval $(call layout_stage,eco,12_eco,spare_eco,$(START_DB),$(SPARE_ECO_PLAN) $(CLOCK_FILES) flow/common/eco_procs.tcl,$(ROUTE_TECH_FILES)))
$(STAMPS)/eco.sum: $(SPARE_ECO_PLAN)

# Setup and hold through every net that the ECO created, at SS and FF in the signing run
ECO_PATHS_DIR := $(RECORDS)/eco_paths
ECO_NET_PATTERN ?= eco_*
.PHONY: eco-paths eco-paths-bad
eco-paths:
	@rm -rf $(ECO_PATHS_DIR) && mkdir -p $(ECO_PATHS_DIR)
	@for corner in SS FF; do \
	    TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) SIGNING_DIR=$(SIGNING) SPARE_ECO_PLAN=$(SPARE_ECO_PLAN) ECO_CORNER=$$corner \
	    ECO_NET_PATTERN='$(ECO_NET_PATTERN)' ECO_OUT=$(ECO_PATHS_DIR)/$$corner.rpt $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/eco_paths.tcl \
	        > $(ECO_PATHS_DIR)/$$corner.log 2>&1 || { tail -3 $(ECO_PATHS_DIR)/$$corner.log; echo "FAIL eco-paths: the session at $$corner stopped"; exit 1; }; \
	done
	@grep -h "^$(firstword $(subst *, ,$(ECO_NET_PATTERN)))" $(ECO_PATHS_DIR)/SS.rpt $(ECO_PATHS_DIR)/FF.rpt | tee $(ECO_PATHS_DIR)/table.txt
	@if grep -q " -[0-9.]* ps " $(ECO_PATHS_DIR)/table.txt; then echo "FAIL eco-paths: a path through the ECO misses"; exit 1; fi

# The GDS layers in which the revision differs from its base, for the mask order; a cell below the
# first metal that differs stops it
GDS_LAYERS_ARGS = --top $(TOP) --layer-properties $(FLOW_HOME)/platforms/$(KIT)/KLayout/$(KIT).lyp
.PHONY: gds-layers gds-layers-bad
gds-layers: $(OUT)/13_gds/$(TOP).gds
	@mkdir -p $(RECORDS)
	@$(PYTHON) scripts/gds_layers.py $(START_OUT)/13_gds/$(TOP).gds $(OUT)/13_gds/$(TOP).gds $(GDS_LAYERS_ARGS) > $(RECORDS)/gds_layers.txt; \
	    status=$$?; grep '^gds-layers\|^FAIL' $(RECORDS)/gds_layers.txt; exit $$status

# The low-power revision's GDS against the base's, whose cells differ, must fail
GDS_LAYERS_BAD_BLOCK = psel_lp
gds-layers-bad:
	@$(MAKE) --no-print-directory BLOCK=$(GDS_LAYERS_BAD_BLOCK) gds > $(RECORDS)/gds_layers_bad_build.log 2>&1 \
	    || { echo "gds-layers-bad: no GDS of $(GDS_LAYERS_BAD_BLOCK)"; tail -3 $(RECORDS)/gds_layers_bad_build.log; exit 1; }
	@if $(PYTHON) scripts/gds_layers.py $(START_OUT)/13_gds/$(TOP).gds $(BUILD)/$(GDS_LAYERS_BAD_BLOCK)/13_gds/$(TOP).gds $(GDS_LAYERS_ARGS) \
	    > $(RECORDS)/gds_layers_bad.txt 2>&1; then echo "gds-layers-bad: $(GDS_LAYERS_BAD_BLOCK)'s GDS passed as metal alone"; exit 1; fi
	@grep -q "^FAIL gds-layers: [0-9]* cell references below the first metal differ" $(RECORDS)/gds_layers_bad.txt \
	    || { echo "gds-layers-bad: failed, but not on the cells"; tail -3 $(RECORDS)/gds_layers_bad.txt; exit 1; }
	@echo "gds-layers-bad: $$(grep '^FAIL' $(RECORDS)/gds_layers_bad.txt), as it must"

# A pattern that names no net of the plan must stop the record
eco-paths-bad:
	@if $(MAKE) --no-print-directory eco-paths ECO_NET_PATTERN='psel_absent_*' ECO_PATHS_DIR=$(ECO_PATHS_DIR)_bad > $(RECORDS)/eco_paths_bad.log 2>&1; then \
	    echo "eco-paths-bad: the record passed with no net to time"; exit 1; fi
	@grep -q "eco-paths: the plan names no net matching psel_absent_\*" $(ECO_PATHS_DIR)_bad/SS.log \
	    || { echo "eco-paths-bad: failed, but not on the missing nets"; tail -3 $(RECORDS)/eco_paths_bad.log; exit 1; }
	@echo "eco-paths-bad: the session stopped on a pattern that names no net of the plan, as it must"
endif

# The ECO step once more on the routed design, with the hold target raised to the 20 ps kept before
# routing, in a scratch copy of the block settings. Its report must list new cells, and its route
# must stay clean.
ECO_DEMO_DIR := $(OUT)/eco_demo
ECO_DEMO_HOLD_MARGIN ?= 20

eco-demo: $(OUT)/11_route/$(TOP).odb $(TECH_FILES) $(BLOCK_TECH_FILES)
	rm -rf $(ECO_DEMO_DIR) && mkdir -p $(ECO_DEMO_DIR)/12_eco
	cp -r $(BLOCK_DIR) $(ECO_DEMO_DIR)/block
	echo 'set block(eco_hold_margin) $(ECO_DEMO_HOLD_MARGIN)' >> $(ECO_DEMO_DIR)/block/eco.tcl
	$(LAYOUT_ENV) TECH_DIR=$(BLOCK_TECH_DIR) BLOCK_DIR=$(ECO_DEMO_DIR)/block STAGE_DIR=$(ECO_DEMO_DIR)/12_eco INPUT_DB=$(OUT)/11_route/$(TOP).odb \
	    $(ROUTER_RUN) flow/common/eco.tcl > $(ECO_DEMO_DIR)/12_eco/log.txt 2>&1 \
	    || { tail -20 $(ECO_DEMO_DIR)/12_eco/log.txt; exit 1; }
	@cat $(ECO_DEMO_DIR)/12_eco/reports/eco.txt
	@grep -q "^cells changed: [1-9]" $(ECO_DEMO_DIR)/12_eco/reports/eco.txt \
	    || { echo "eco-demo: the ECO step changed nothing under a hold target of $(ECO_DEMO_HOLD_MARGIN) ps"; exit 1; }
	@grep -q "^added " $(ECO_DEMO_DIR)/12_eco/reports/eco.txt \
	    || { echo "eco-demo: the report lists no new cell"; exit 1; }
	@grep -q "^router violations 0, antenna violations 0$$" $(ECO_DEMO_DIR)/12_eco/reports/eco.txt \
	    || { echo "eco-demo: the repaired design did not route clean"; exit 1; }
	@echo "eco-demo: repairs listed and routed clean"

# GDS: the final DEF merged with the cells' layouts in KLayout
GDS_DIR := $(OUT)/13_gds
PYTHON ?= $(or $(PYTHON_EXE),python3)

$(STAMPS)/gds.sum: $(ECO_DB) $(TECH_FILES) FORCE
	$(call stamp,$(FINAL_DEF) flow/common/gds.tcl flow/common/gds.py $(BLOCK_SETUP) $(TECH_FILES),)

$(GDS_DIR)/$(TOP).gds: $(STAMPS)/gds.sum
	rm -rf $(GDS_DIR) && mkdir -p $(GDS_DIR)
	FLOW_DIR=flow TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) STAGE_DIR=$(GDS_DIR) ROUTED_DEF=$(FINAL_DEF) PYTHON=$(PYTHON) \
	    tclsh flow/common/gds.tcl > $(GDS_DIR)/log.txt 2>&1 || { tail -20 $(GDS_DIR)/log.txt; rm -f $(GDS_DIR)/$(TOP).gds; exit 1; }
	@tail -1 $(GDS_DIR)/log.txt

gds: $(GDS_DIR)/$(TOP).gds $(if $(ECO_MODE),$(FECO_REGION_PICTURE))

# Hand-off views: abstract, netlist and SDC, the parasitics of each corner and the timing models
# of each mode, each mode and corner in a session of its own so that no view takes another
# corner's delays.
# The functional sessions come first, because the scan shift sessions read their parasitics.
VIEWS_DIR := $(OUT)/14_views
VIEW_CORNERS := SS TT FF
SCAN_VIEW_CORNERS := SS FF
VIEW_SESSIONS := $(addprefix func:,$(VIEW_CORNERS)) $(addprefix scan_shift:,$(SCAN_VIEW_CORNERS))

$(STAMPS)/views.sum: $(ECO_DB) $(TECH_FILES) FORCE
	$(call stamp,$(ECO_DB) flow/common/views.tcl $(BLOCK_SETUP) $(wildcard $(BLOCK_DIR)/power.tcl) $(CONSTRAINTS) $(TECH_FILES) tools/tools.mk,$(VIEW_SESSIONS))

$(VIEWS_DIR)/$(TOP).lef: $(STAMPS)/views.sum
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for session in $(VIEW_SESSIONS); do \
	    mode=$${session%:*}; corner=$${session#*:}; log=$(VIEWS_DIR)/log_$${mode}_$$corner.txt; \
	    FLOW_DIR=flow TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) THREADS=$(THREADS) STAGE_DIR=$(VIEWS_DIR) \
	    INPUT_DB=$(ECO_DB) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(ROUTER_RUN) flow/common/views.tcl \
	    > $$log 2>&1 || { tail -20 $$log; rm -f $@; exit 1; }; \
	done

# A speed grade or a revision hands over its netlist and parasitics too, compressed without a time
# stamp, and with the writer's name and release left out of the parasitics' header
VIEWS_PACKED := $(if $(GRADE_PERIOD)$(REVISION_DIR),$(VIEWS_DIR)/$(TOP).v.gz $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef.gz))

$(VIEWS_DIR)/%.spef.gz: $(VIEWS_DIR)/$(TOP).lef
	sed -e '1,8s/^\*PROGRAM .*/*PROGRAM "flow\/common\/views.tcl"/' -e '1,8s/^\*VERSION .*/*VERSION ""/' $(VIEWS_DIR)/$*.spef | gzip -n -9 > $@

$(VIEWS_DIR)/%.v.gz: $(VIEWS_DIR)/$(TOP).lef
	gzip -n -9 -c $(VIEWS_DIR)/$*.v > $@

views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_PACKED)

# The committed views of a speed grade or a revision (HANDOFF_VIEWS_DIR), copied from the build
.PHONY: views-commit
views-commit: views
	@test -n "$(GRADE_PERIOD)$(REVISION_DIR)" || { echo "views-commit: psel's views are copied by hand; this is for a speed grade or a revision"; exit 1; }
	mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $(VIEWS_DIR)/$(TOP).lef $(foreach session,$(VIEW_SESSIONS),$(VIEWS_DIR)/$(TOP)_$(if $(filter func,$(firstword $(subst :, ,$(session)))),,scan_shift_)$(lastword $(subst :, ,$(session))).lib) \
	    $(VIEWS_PACKED) $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_scan_shift.sdc $(HANDOFF_VIEWS_DIR)/

# The spare checks on the routed database with four spares spoilt must report each of them
SPARES_BAD_DIR := $(OUT)/spares_bad
.PHONY: spares-bad
spares-bad: $(OUT)/11_route/$(TOP).odb
	@test -n "$(SPARES)" || { echo "spares-bad: $(BLOCK) has no spare cells"; exit 1; }
	@rm -rf $(SPARES_BAD_DIR) && mkdir -p $(SPARES_BAD_DIR)
	@if $(LAYOUT_ENV) TECH_DIR=$(BLOCK_TECH_DIR) STAGE_DIR=$(SPARES_BAD_DIR) INPUT_DB=$(OUT)/11_route/$(TOP).odb SPARE_RECORD=$(SPARE_RECORD) \
	    $(ROUTER_RUN) scripts/spares_bad.tcl > $(SPARES_BAD_DIR)/log.txt 2>&1; then \
	    echo "spares-bad: the checks passed four spoilt spares"; exit 1; fi
	@for line in "spare spare_0_inv stands at" "spare spare_1_nand2 is .*, recorded as" "spare spare_2_nor2/[A-Z0-9]* is no longer on spare_net_2_" \
	    "spare spare_3_flop: 1 clock gates between its clock pin and"; do \
	    grep -q "^FLOW CHECK FAILED: $$line" $(SPARES_BAD_DIR)/log.txt || { echo "spares-bad: no failure '$$line'"; tail -5 $(SPARES_BAD_DIR)/log.txt; exit 1; }; \
	done
	@grep "^FLOW CHECK FAILED" $(SPARES_BAD_DIR)/log.txt
	@echo "spares-bad: the four spoilt spares failed the checks, as they must"

# The spare leaf check on the clock tree's database: it must pass with every spare flop on its
# nearest ungated leaf and fail on spare_0_flop alone once that flop hangs on the farthest one
SPARE_LEAVES_BAD_DIR := $(OUT)/spare_leaves_bad
.PHONY: spare-leaves-bad
spare-leaves-bad: $(OUT)/9_cts/$(TOP).odb
	@test -n "$(SPARES)" || { echo "spare-leaves-bad: $(BLOCK) has no spare cells"; exit 1; }
	@rm -rf $(SPARE_LEAVES_BAD_DIR) && mkdir -p $(SPARE_LEAVES_BAD_DIR)
	@if $(LAYOUT_ENV) STAGE_DIR=$(SPARE_LEAVES_BAD_DIR) INPUT_DB=$(OUT)/9_cts/$(TOP).odb SPARE_RECORD=$(SPARE_RECORD) \
	    $(ROUTER_RUN) tests/cases/spare_leaves_bad/spoil.tcl > $(SPARE_LEAVES_BAD_DIR)/log.txt 2>&1; then \
	    echo "spare-leaves-bad: the check passed a spare flop on a far leaf"; exit 1; fi
	@grep -q "^spare-leaves-bad: every spare flop on its nearest ungated leaf passes$$" $(SPARE_LEAVES_BAD_DIR)/log.txt \
	    || { echo "spare-leaves-bad: the check failed before the flop was moved"; tail -5 $(SPARE_LEAVES_BAD_DIR)/log.txt; exit 1; }
	@test "$$(grep -c '^FLOW CHECK FAILED' $(SPARE_LEAVES_BAD_DIR)/log.txt)" = 1 \
	    && grep -q "^FLOW CHECK FAILED: spare spare_0_flop: leaf .* um, nearest ungated leaf of .* um$$" $(SPARE_LEAVES_BAD_DIR)/log.txt \
	    || { echo "spare-leaves-bad: the check did not fail on spare_0_flop alone"; tail -5 $(SPARE_LEAVES_BAD_DIR)/log.txt; exit 1; }
	@grep "^spare-leaves-bad: moved\|^FLOW CHECK FAILED" $(SPARE_LEAVES_BAD_DIR)/log.txt
	@echo "spare-leaves-bad: spare_0_flop on a far leaf failed the check, as it must"

# Floorplan and scan targets on the placed design
CHECK_ENV = TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) FLOW_DIR=flow

check-floorplan: $(OUT)/8_place/$(TOP).odb
	$(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on the placed design when the settings put the ring ports on the wrong edges
check-floorplan-bad: $(OUT)/8_place/$(TOP).odb
	@if $(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(OUT)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -q "^FAIL ring_clk on the west edge, expected east" $(OUT)/check_floorplan_bad.log \
	    || { echo "check-floorplan-bad: the check failed, but not on the ring pins"; tail -5 $(OUT)/check_floorplan_bad.log; exit 1; }
	@echo "check-floorplan-bad: failed on the ring pins, as it must"

# psel_b0's settings with the rows ending at the halos leave only the joint strap moves to clear the
# top straps: the floorplan step must stop, with the channel that falls short and its figure
# (doc/design_review.rst, B1)
FLOORPLAN_MOVES_BAD := $(OUT)/floorplan_moves_bad
.PHONY: floorplan-moves-bad
floorplan-moves-bad: $(NETLIST) $(TECH_FILES)
	@rm -rf $(FLOORPLAN_MOVES_BAD) && mkdir -p $(FLOORPLAN_MOVES_BAD)
	@if $(LAYOUT_ENV) BLOCK_DIR=tests/cases/floorplan_moves_bad STAGE_DIR=$(FLOORPLAN_MOVES_BAD) \
	    $(ROUTER_RUN) flow/common/floorplan.tcl > $(FLOORPLAN_MOVES_BAD)/log.txt 2>&1; then \
	    echo "floorplan-moves-bad: the floorplan step took moves that leave a channel short"; exit 1; fi
	@grep "floorplan: no joint choice of moves holds every channel at its depth; the best leaves the .* channel" \
	    $(FLOORPLAN_MOVES_BAD)/log.txt | sed 's/^.*floorplan: /floorplan-moves-bad: /' | grep . \
	    || { echo "floorplan-moves-bad: the step stopped, but not on a channel's depth"; tail -5 $(FLOORPLAN_MOVES_BAD)/log.txt; exit 1; }
	@echo "floorplan-moves-bad: stopped with the figure, as it must"

# Congestion picture at global route (scripts/congestion_picture.tcl)
.PHONY: congestion-picture
congestion-picture: $(OUT)/10_groute/$(TOP).odb
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) PICTURE_DEF=$(OUT)/10_groute/$(TOP).def \
	    PICTURE=$(OUT)/10_groute/congestion.png $(OPENROAD) -no_splash -exit scripts/congestion_picture.tcl \
	    > $(OUT)/10_groute/congestion.log 2>&1 || { tail -5 $(OUT)/10_groute/congestion.log; exit 1; }
	@grep "^congestion picture:" $(OUT)/10_groute/congestion.log

summary: $(OUT)/8_place/$(TOP).odb
	@cat $(OUT)/8_place/reports/timing.txt $(OUT)/8_place/reports/utilization.txt $(OUT)/8_place/reports/flavours.txt

ci-flow: place summary check-floorplan check-floorplan-bad

# Correlation and margin records, read from the signing run's extraction and slack
SIGNING ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
STAGE_TIMING := --place $(STAGES_OUT)/8_place/reports/timing.txt --cts $(STAGES_OUT)/9_cts/reports/timing.txt \
    --grt $(STAGES_OUT)/10_groute/reports/timing.txt

rc-correlation: $(ROUTE_TECH_FILES)
	python3 scripts/rc_correlation.py --rc $(ROUTE_TECH_DIR)/rc.tcl --def $(FINAL_DEF) --spef $(SIGNING)/parasitics/SS.spef

# Candidate causes of the layer C misses (runs/correlation.rst): the splits with via columns and
# of ground and coupling, the layout extracted again without its supply wiring, and single probes
RC_CAUSES_DIR := $(RECORDS)/rc_causes
# The layer RC of the global route: the block's density where the build has it (flow library 1.2 on)
RC_CAUSES_RC = $(if $(wildcard $(ROUTE_TECH_DIR)/rc.tcl),$(ROUTE_TECH_DIR)/rc.tcl,$(TECH_DIR)/rc.tcl)
rc-causes:
	@mkdir -p $(RC_CAUSES_DIR)
	cd scripts && python3 rc_causes.py --rc $(abspath $(RC_CAUSES_RC)) --def $(abspath $(FINAL_DEF)) \
	    --spef $(abspath $(SIGNING)/parasitics/SS.spef) | tee $(abspath $(RC_CAUSES_DIR))/splits.txt
	@for mode in keep rails none; do \
	    LAYOUT_DB=$(SIGNING)/layout/final.odb MODE=$$mode CUT_RC=$(FLOW_HOME)/platforms/$(KIT)/setRC.tcl RULES=$(FLOW_HOME)/platforms/$(KIT)/rcx_patterns.rules \
	        SPEF=$(RC_CAUSES_DIR)/supply_$$mode.spef $(OPENROAD) -no_splash -no_init -threads 1 -exit \
	        scripts/rc_supply_variants.tcl > $(RC_CAUSES_DIR)/supply_$$mode.log 2>&1 || { tail -5 $(RC_CAUSES_DIR)/supply_$$mode.log; exit 1; }; \
	    echo "supply wiring $$mode:"; \
	    python3 scripts/rc_correlation.py --rc $(RC_CAUSES_RC) --def $(FINAL_DEF) --spef $(RC_CAUSES_DIR)/supply_$$mode.spef \
	        | grep -E '^(M[2-7] |all nets)'; \
	done | tee $(RC_CAUSES_DIR)/supply.txt
	$(MAKE) --no-print-directory rc-probe RC_PROBE_DIR=$(RC_CAUSES_DIR)/probes

# Single probe wires extracted with the kit's rules: what the extraction reads around a wire, and
# how far it reads a crossing wire as cover (the kit's rc_cover settings)
RC_PROBE_DIR ?= $(RECORDS)/rc_probe
rc-probe: $(TECH_DIR)/tech.tcl
	@mkdir -p $(RC_PROBE_DIR)
	python3 scripts/rc_probe.py --tech-lef $$(sed -n 's/^set tech(tech_lef) //p' $(TECH_DIR)/tech.tcl) \
	    --cell-lef $$(sed -n 's/^set tech(cell_lef,RVT) //p' $(TECH_DIR)/tech.tcl) \
	    --macro-lef $(FLOW_HOME)/platforms/$(KIT)/lef/fakeram7_64x256.lef \
	    --rules $(FLOW_HOME)/platforms/$(KIT)/rcx_patterns.rules --out $(RC_PROBE_DIR) | tee $(RC_PROBE_DIR)/probes.txt

# M4 and M6 capacitance raised by a fifth must fail; M4 passes on the good input
rc-correlation-bad:
	@mkdir -p $(RECORDS)
	@if python3 scripts/rc_correlation.py --rc $(ROUTE_TECH_DIR)/rc.tcl --rc tests/cases/rc_bad/rc.tcl --def $(FINAL_DEF) \
	    --spef $(SIGNING)/parasitics/SS.spef > $(RECORDS)/rc_correlation_bad.log 2>&1; then \
	    echo "rc-correlation-bad: the check passed a bad rc file"; exit 1; fi
	@grep -q "^M4 .* FAIL C error" $(RECORDS)/rc_correlation_bad.log \
	    || { echo "rc-correlation-bad: failed, but not on the M4 capacitance"; exit 1; }
	@echo "rc-correlation-bad: failed on the M4 capacitance, as it must"

margin-record:
	python3 scripts/margin_record.py $(SIGNING)/report.json --routed-def $(FINAL_DEF) --margins $(TECH_DIR)/margins.tcl \
	    --grt-margins $(ROUTE_TECH_DIR)/margins.tcl $(STAGE_TIMING)

# A signing run with -0.2 ns of setup and -0.05 ns of hold slack must fail every stage, and hold
# on the library's margin as well as the block's
margin-record-bad:
	@mkdir -p $(RECORDS)
	@if python3 scripts/margin_record.py tests/cases/margin_bad/report.json --margins $(TECH_DIR)/margins.tcl \
	    --grt-margins $(ROUTE_TECH_DIR)/margins.tcl \
	    $(STAGE_TIMING) > $(RECORDS)/margin_record_bad.log 2>&1; then \
	    echo "margin-record-bad: the check passed a bad signing run"; exit 1; fi
	@grep -q "^placement .* FAIL optimistic" $(RECORDS)/margin_record_bad.log \
	    || { echo "margin-record-bad: failed, but not on placement"; exit 1; }
	@grep -q "^global route  hold  library .* FAIL optimistic" $(RECORDS)/margin_record_bad.log \
	    || { echo "margin-record-bad: failed, but not on the library's hold margin"; exit 1; }
	@echo "margin-record-bad: failed on placement and on the library's hold margin, as it must"

# Hold-path trace (runs/margins.rst): the signing run's worst hold endpoints at FF in every mode,
# timed again on the sign-off layout and on the clock tree and global route databases, and split
# by term. The global route session estimates on the routes saved in its database, as the step
# timed them at its end, with the layer RC that the step took; HOLD_TRACE_ROUTES=fresh routes the
# database again first.
.PHONY: hold-trace hold-trace-bad neighbour-census neighbour-census-bad
HOLD_TRACE_DIR := $(RECORDS)/hold_trace
HOLD_TRACE_COUNT ?= 20
HOLD_TRACE_ROUTES ?= saved
# Gated register banks (NAME=PATTERN on the endpoint pins, from the block's block.mk): their
# endpoints are traced too, and must lose no more than the library's global route margin
HOLD_TRACE_BANKS ?=
HOLD_TRACE_MODES := $(shell echo 'source $(BLOCK_SETUP); puts $$block(modes)' | tclsh)
HOLD_TRACE_BLOCK_MARGIN := $(shell echo 'source $(BLOCK_DIR)/clock.tcl; if {[info exists block(hold_margin)]} { puts $$block(hold_margin) }' | tclsh)

hold-trace:
	@test -n "$(HOLD_TRACE_MODES)" || { echo "FAIL hold-trace: $(BLOCK_SETUP) lists no modes"; exit 1; }
	rm -rf $(HOLD_TRACE_DIR) && mkdir -p $(HOLD_TRACE_DIR)
	python3 scripts/hold_trace.py select --signing $(SIGNING) --modes $(HOLD_TRACE_MODES) --count $(HOLD_TRACE_COUNT) \
	    $(addprefix --bank ,$(HOLD_TRACE_BANKS)) --out $(HOLD_TRACE_DIR)/endpoints.tsv
	for mode in $(HOLD_TRACE_MODES); do \
	    TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) SIGNING_DIR=$(SIGNING) TRACE_MODE=$$mode \
	    TRACE_ENDPOINTS=$(HOLD_TRACE_DIR)/endpoints.tsv TRACE_OUT=$(HOLD_TRACE_DIR)/signing_$$mode.rpt \
	        $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/hold_trace_signing.tcl > $(HOLD_TRACE_DIR)/signing_$$mode.log 2>&1 \
	        || { tail -5 $(HOLD_TRACE_DIR)/signing_$$mode.log; echo "FAIL hold-trace: the signing session of $$mode stopped"; exit 1; }; \
	done
	for stage in 9_cts 10_groute; do \
	    tech=$(TECH_DIR); if [ $$stage = 10_groute ] && [ -d $(ROUTE_TECH_DIR) ]; then tech=$(ROUTE_TECH_DIR); fi; \
	    $(LAYOUT_ENV) TECH_DIR=$$tech STAGE_DIR=$(HOLD_TRACE_DIR)/session_$$stage INPUT_DB=$(STAGES_OUT)/$$stage/$(TOP).odb TRACE_STAGE=$$stage \
	    TRACE_ROUTES=$(HOLD_TRACE_ROUTES) TRACE_ENDPOINTS=$(HOLD_TRACE_DIR)/endpoints.tsv TRACE_OUT=$(HOLD_TRACE_DIR)/$$stage.rpt \
	        $(ROUTER_RUN) scripts/hold_trace_stage.tcl > $(HOLD_TRACE_DIR)/$$stage.log 2>&1 \
	        || { tail -5 $(HOLD_TRACE_DIR)/$$stage.log; echo "FAIL hold-trace: the $$stage session stopped"; exit 1; }; \
	done
	@python3 scripts/hold_trace.py tables --signing $(SIGNING) --endpoints $(HOLD_TRACE_DIR)/endpoints.tsv \
	    --folder $(HOLD_TRACE_DIR) --build-out $(STAGES_OUT) --routes $(HOLD_TRACE_ROUTES) --margins $(TECH_DIR)/margins.tcl \
	    $(if $(wildcard $(ROUTE_TECH_DIR)/margins.tcl),--grt-margins $(ROUTE_TECH_DIR)/margins.tcl) \
	    $(if $(HOLD_TRACE_BLOCK_MARGIN),--block-hold-margin $(HOLD_TRACE_BLOCK_MARGIN)) > $(HOLD_TRACE_DIR)/trace.txt; \
	    status=$$?; cat $(HOLD_TRACE_DIR)/trace.txt; exit $$status

# The signing run's table with the slack of its worst hold row mangled must stop the trace
HOLD_TRACE_BAD := $(RECORDS)/hold_trace_bad

hold-trace-bad:
	@rm -rf $(HOLD_TRACE_BAD) && mkdir -p $(HOLD_TRACE_BAD)/timing/func/FF
	@python3 scripts/bad_inputs.py hold $(SIGNING)/timing/func/FF/sta.tsv $(HOLD_TRACE_BAD)/timing/func/FF/sta.tsv \
	    > $(HOLD_TRACE_BAD)/log.txt
	@cat $(HOLD_TRACE_BAD)/log.txt
	@if python3 scripts/hold_trace.py select --signing $(HOLD_TRACE_BAD) --modes func --out $(HOLD_TRACE_BAD)/endpoints.tsv \
	    >> $(HOLD_TRACE_BAD)/log.txt 2>&1; then \
	    echo "hold-trace-bad: the trace read a mangled hold row"; exit 1; fi
	@grep "^FAIL cannot trace: .*sta.tsv:[0-9]*: cannot read the slack in slack" $(HOLD_TRACE_BAD)/log.txt \
	    || { echo "hold-trace-bad: failed, but not on the mangled row"; tail -3 $(HOLD_TRACE_BAD)/log.txt; exit 1; }
	@rm -f $(HOLD_TRACE_BAD)/timing/func/FF/sta.tsv
	@echo "hold-trace-bad: failed on the mangled hold row, as it must"

# The trace's tables again with the library's global-route hold margin at 1 ps must fail on a gated
# bank's endpoint (a block with HOLD_TRACE_BANKS, after make hold-trace)
HOLD_TRACE_BANKS_BAD := $(RECORDS)/hold_trace_banks_bad

.PHONY: hold-trace-banks-bad
hold-trace-banks-bad:
	@test -f $(HOLD_TRACE_DIR)/endpoints.tsv.banks || { echo "hold-trace-banks-bad: no gated bank was traced; make hold-trace first"; exit 1; }
	@rm -rf $(HOLD_TRACE_BANKS_BAD) && mkdir -p $(HOLD_TRACE_BANKS_BAD)
	@echo 'set tech(margin,grt,hold) 1' > $(HOLD_TRACE_BANKS_BAD)/margins.tcl
	@if python3 scripts/hold_trace.py tables --signing $(SIGNING) --endpoints $(HOLD_TRACE_DIR)/endpoints.tsv \
	    --folder $(HOLD_TRACE_DIR) --build-out $(STAGES_OUT) --routes $(HOLD_TRACE_ROUTES) \
	    --grt-margins $(HOLD_TRACE_BANKS_BAD)/margins.tcl > $(HOLD_TRACE_BANKS_BAD)/log.txt 2>&1; then \
	    echo "hold-trace-banks-bad: the trace passed with a margin of 1 ps"; exit 1; fi
	@grep -q "^FAIL gated bank .* more than the library's 1 ps" $(HOLD_TRACE_BANKS_BAD)/log.txt \
	    || { echo "hold-trace-banks-bad: failed, but not on a gated bank"; grep '^FAIL' $(HOLD_TRACE_BANKS_BAD)/log.txt | head -3; exit 1; }
	@echo "hold-trace-banks-bad: $$(grep -m1 '^FAIL gated bank' $(HOLD_TRACE_BANKS_BAD)/log.txt), as it must"

# Neighbour census (runs/correlation.rst): the nearest metal on the same layer beside every signal
# wire of the routed DEF
NEIGHBOUR_CENSUS := $(RECORDS)/neighbour_census.txt
TECH_LEF = $$(sed -n 's/^set tech(tech_lef) //p' $(TECH_DIR)/tech.tcl)

neighbour-census:
	@mkdir -p $(dir $(NEIGHBOUR_CENSUS))
	@python3 scripts/neighbour_census.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) > $(NEIGHBOUR_CENSUS); \
	    status=$$?; cat $(NEIGHBOUR_CENSUS); exit $$status

# A wire of the routed DEF bent off its line must stop the census
NEIGHBOUR_CENSUS_BAD := $(RECORDS)/neighbour_census_bad

neighbour-census-bad:
	@mkdir -p $(dir $(NEIGHBOUR_CENSUS_BAD))
	@python3 scripts/bad_inputs.py wire $(FINAL_DEF) $(NEIGHBOUR_CENSUS_BAD).def > $(NEIGHBOUR_CENSUS_BAD).log
	@cat $(NEIGHBOUR_CENSUS_BAD).log
	@if python3 scripts/neighbour_census.py --def $(NEIGHBOUR_CENSUS_BAD).def --tech-lef $(TECH_LEF) \
	    >> $(NEIGHBOUR_CENSUS_BAD).log 2>&1; then \
	    echo "neighbour-census-bad: the census read a bent wire"; exit 1; fi
	@net=$$(sed -n 's/^bad_inputs: .*: the first wire of \(.*\) on M[0-9] ends .*/\1/p' $(NEIGHBOUR_CENSUS_BAD).log); \
	grep -F "FAIL cannot count: $(NEIGHBOUR_CENSUS_BAD).def: net $$net: diagonal wire" $(NEIGHBOUR_CENSUS_BAD).log \
	    || { echo "neighbour-census-bad: failed, but not on the bent wire"; tail -3 $(NEIGHBOUR_CENSUS_BAD).log; exit 1; }
	@rm -f $(NEIGHBOUR_CENSUS_BAD).def
	@echo "neighbour-census-bad: failed on the bent wire, as it must"

# The density model's layer C with the census's routed neighbours in place of its random tracks
# (runs/correlation.rst, Results of run 11); it reads the census that neighbour-census wrote
RC_CENSUS_MODEL_ARGS = --rules $(FLOW_HOME)/platforms/$(KIT)/rcx_patterns.rules --tech-lef $(TECH_LEF) \
    --density $(STAGES_OUT)/9_density/density.tcl

.PHONY: rc-census-model rc-census-model-bad
rc-census-model:
	python3 scripts/rc_census_model.py $(RC_CENSUS_MODEL_ARGS) --census $(NEIGHBOUR_CENSUS)

# A census without its M3 line must stop it
rc-census-model-bad:
	@grep -v "^M3 " $(NEIGHBOUR_CENSUS) > $(NEIGHBOUR_CENSUS_BAD).census
	@if python3 scripts/rc_census_model.py $(RC_CENSUS_MODEL_ARGS) --census $(NEIGHBOUR_CENSUS_BAD).census \
	    > $(NEIGHBOUR_CENSUS_BAD).census.log 2>&1; then echo "rc-census-model-bad: a census without M3 was read"; exit 1; fi
	@grep "^FAIL cannot compute: .*: no census line for M3" $(NEIGHBOUR_CENSUS_BAD).census.log \
	    || { echo "rc-census-model-bad: failed, but not on the missing layer"; cat $(NEIGHBOUR_CENSUS_BAD).census.log; exit 1; }
	@echo "rc-census-model-bad: failed on the missing M3 line, as it must"

# Global-route estimates against extraction (runs/correlation.rst, sixth attempt): the library's
# layer values and the kit's extraction rules on the global route's database, with the clock
# arrival at every register under each and in the signing run
RC_ESTIMATES_DIR := $(RECORDS)/rc_estimates
RC_ESTIMATES_ARGS = --estimates $(RC_ESTIMATES_DIR) --def $(FINAL_DEF) --spef $(SIGNING)/parasitics/SS.spef \
    --signing-arrivals SS $(RC_ESTIMATES_DIR)/signing_SS.raw --signing-arrivals FF $(RC_ESTIMATES_DIR)/signing_FF.raw \
    --signing-slack $(RC_ESTIMATES_DIR)/signing_SS.slack --signing-slack $(RC_ESTIMATES_DIR)/signing_FF.slack

.PHONY: rc-estimates rc-estimates-bad
rc-estimates: $(ROUTE_TECH_FILES)
	rm -rf $(RC_ESTIMATES_DIR) && mkdir -p $(RC_ESTIMATES_DIR)
	for part in estimates probes; do \
	    $(LAYOUT_ENV) TECH_DIR=$(ROUTE_TECH_DIR) STAGE_DIR=$(RC_ESTIMATES_DIR)/session_$$part INPUT_DB=$(STAGES_OUT)/10_groute/$(TOP).odb \
	    ESTIMATES_PART=$$part ESTIMATES_DIR=$(RC_ESTIMATES_DIR) ESTIMATE_RULES_HOOK=$(ESTIMATE_RULES_HOOK) $(ROUTER_RUN) scripts/rc_estimates.tcl > $(RC_ESTIMATES_DIR)/$$part.log 2>&1 \
	        || { tail -5 $(RC_ESTIMATES_DIR)/$$part.log; echo "FAIL rc-estimates: the $$part session stopped"; exit 1; }; \
	done
	for corner in SS FF; do \
	    TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) SIGNING_DIR=$(SIGNING) ESTIMATES_CORNER=$$corner ESTIMATES_OUT=$(RC_ESTIMATES_DIR)/signing_$$corner \
	        $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/rc_estimates_signing.tcl > $(RC_ESTIMATES_DIR)/signing_$$corner.log 2>&1 \
	        || { tail -5 $(RC_ESTIMATES_DIR)/signing_$$corner.log; echo "FAIL rc-estimates: the signing session at $$corner stopped"; exit 1; }; \
	done
	python3 scripts/rc_estimates.py --rc $(ROUTE_TECH_DIR)/rc.tcl $(RC_ESTIMATES_ARGS) > $(RC_ESTIMATES_DIR)/estimates.txt; \
	    status=$$?; cat $(RC_ESTIMATES_DIR)/estimates.txt; exit $$status

# With M4 and M6 of the layer values raised by a fifth, the split of the library's estimate no
# longer gives back its rc file, which must stop the record
rc-estimates-bad:
	@if python3 scripts/rc_estimates.py --rc $(ROUTE_TECH_DIR)/rc.tcl --rc tests/cases/rc_bad/rc.tcl $(RC_ESTIMATES_ARGS) \
	    > $(RC_ESTIMATES_DIR)/bad.log 2>&1; then echo "rc-estimates-bad: the record passed a bad rc file"; exit 1; fi
	@grep -q "^FAIL M4: the split of the library's estimate" $(RC_ESTIMATES_DIR)/bad.log \
	    || { echo "rc-estimates-bad: failed, but not on M4"; tail -3 $(RC_ESTIMATES_DIR)/bad.log; exit 1; }
	@echo "rc-estimates-bad: failed on the M4 capacitance, as it must"

# Port strip census (doc/design_review.rst, R8 and R9 on the outline of run 09): the cells inside
# the strip of the routed DEF by kind, and whether each belongs to the strip's group or is a tap
STRIP_CENSUS_DEF ?= $(FINAL_DEF)
STRIP_CENSUS ?= $(RECORDS)/strip_census.txt
STRIP_CENSUS_ARGS = --tech-dir $(TECH_DIR) --block-dir $(BLOCK_DIR)

.PHONY: strip-census strip-census-bad
strip-census:
	@mkdir -p $(dir $(STRIP_CENSUS))
	@python3 scripts/strip_census.py --def $(STRIP_CENSUS_DEF) $(STRIP_CENSUS_ARGS) > $(STRIP_CENSUS); \
	    status=$$?; cat $(STRIP_CENSUS); exit $$status

# A gate from outside the strip's group, moved into the strip, must stop the census
STRIP_CENSUS_BAD ?= $(RECORDS)/strip_census_bad

strip-census-bad:
	@mkdir -p $(dir $(STRIP_CENSUS_BAD))
	@python3 scripts/bad_inputs.py intruder $(STRIP_CENSUS_DEF) $(STRIP_CENSUS_BAD).def > $(STRIP_CENSUS_BAD).log
	@cat $(STRIP_CENSUS_BAD).log
	@if python3 scripts/strip_census.py --def $(STRIP_CENSUS_BAD).def $(STRIP_CENSUS_ARGS) >> $(STRIP_CENSUS_BAD).log 2>&1; then \
	    echo "strip-census-bad: the census passed a gate from outside the group"; exit 1; fi
	@gate=$$(sed -n 's/^bad_inputs: .*: moved \(.*\), outside the group .*/\1/p' $(STRIP_CENSUS_BAD).log); \
	grep -F "FAIL $$gate lies in the strip outside the group port_strip" $(STRIP_CENSUS_BAD).log \
	    || { echo "strip-census-bad: failed, but not on the moved gate"; tail -3 $(STRIP_CENSUS_BAD).log; exit 1; }
	@rm -f $(STRIP_CENSUS_BAD).def
	@echo "strip-census-bad: failed on the moved gate, as it must"

# The [frozen] table's except list against the functional ECO's report: exactly the removed cells
# and the new registers. With --write (make frozen-except-write) it is written into the
# configuration.
FROZEN_EXCEPT_ARGS = --report $(OUT)/11_feco/reports/functional_eco.txt --cones $(OUT)/11_feco/cones.tcl \
    --toml $(SIGNOFF_CONFIG)
FROZEN_EXCEPT_BAD := $(RECORDS)/frozen_except_bad

.PHONY: frozen-except frozen-except-bad frozen-except-write
frozen-except:
	@python3 scripts/frozen_except.py $(FROZEN_EXCEPT_ARGS)

frozen-except-write:
	python3 scripts/frozen_except.py $(FROZEN_EXCEPT_ARGS) --write

# A report with one more removed cell, which the list lacks, must fail the check
frozen-except-bad:
	@mkdir -p $(dir $(FROZEN_EXCEPT_BAD))
	@{ cat $(OUT)/11_feco/reports/functional_eco.txt; echo "removed psel_absent_cell BUFx2_ASAP7_75t_R"; } \
	    > $(FROZEN_EXCEPT_BAD).txt
	@if python3 scripts/frozen_except.py --report $(FROZEN_EXCEPT_BAD).txt --cones $(OUT)/11_feco/cones.tcl \
	    --toml $(SIGNOFF_CONFIG) > $(FROZEN_EXCEPT_BAD).log 2>&1; then \
	    echo "frozen-except-bad: the check passed a list without a removed cell"; exit 1; fi
	@grep -q "^FAIL psel_absent_cell is changed by the ECO and not listed under except" $(FROZEN_EXCEPT_BAD).log \
	    || { echo "frozen-except-bad: failed, but not on the missing cell"; cat $(FROZEN_EXCEPT_BAD).log; exit 1; }
	@echo "frozen-except-bad: failed on the missing cell, as it must"

# Nets whose wiring differs from the start, by cause, against the functional ECO's report (the
# sign-off's frozen figure nets_rerouted counts them all)
FECO_NETS_ARGS = $(START_DEF) $(OUT)/11_feco/$(TOP).def $(FINAL_DEF)
FECO_NETS_BAD := $(RECORDS)/feco_nets_bad

.PHONY: feco-nets feco-nets-bad
feco-nets:
	@mkdir -p $(RECORDS)
	@python3 scripts/feco_nets.py $(FECO_NETS_ARGS) $(OUT)/11_feco/reports/functional_eco.txt > $(RECORDS)/feco_nets.txt; \
	    status=$$?; head -14 $(RECORDS)/feco_nets.txt; exit $$status

# A report that lists a rerouted net which no DEF holds must stop the record
feco-nets-bad:
	@mkdir -p $(RECORDS)
	@{ cat $(OUT)/11_feco/reports/functional_eco.txt; echo "rerouted psel_absent_net"; } > $(FECO_NETS_BAD).txt
	@if python3 scripts/feco_nets.py $(FECO_NETS_ARGS) $(FECO_NETS_BAD).txt > $(FECO_NETS_BAD).log 2>&1; then \
	    echo "feco-nets-bad: the record read a net that no layout has"; exit 1; fi
	@grep -q "^FAIL feco-nets: .*psel_absent_net" $(FECO_NETS_BAD).log \
	    || { echo "feco-nets-bad: failed, but not on the absent net"; cat $(FECO_NETS_BAD).log; exit 1; }
	@echo "feco-nets-bad: $$(grep '^FAIL feco-nets' $(FECO_NETS_BAD).log), as it must"

# The functional ECO's new cells against the windows that the sign-off's DRC checked, in the
# signing run and in further draws (DRC_DRAWS: each a run's drc folder)
DRC_DRAWS ?= $(SIGNING)/drc
CELL_LEFS = $$(sed -n 's/^set tech(cell_lef,[A-Z]*) //p' $(TECH_DIR)/tech.tcl | sed 's/^/--lef /')

.PHONY: drc-windows
drc-windows:
	@mkdir -p $(RECORDS)
	@$(PYTHON) scripts/drc_windows.py --report $(OUT)/11_feco/reports/functional_eco.txt --def $(FINAL_DEF) \
	    $(CELL_LEFS) $(addprefix --drc ,$(DRC_DRAWS)) > $(RECORDS)/drc_windows.txt; \
	    status=$$?; tail -3 $(RECORDS)/drc_windows.txt; exit $$status

# A report that names an added cell which the DEF lacks must stop the record
.PHONY: drc-windows-bad
drc-windows-bad:
	@mkdir -p $(RECORDS)
	@{ cat $(OUT)/11_feco/reports/functional_eco.txt; echo "added psel_absent_cell BUFx2_ASAP7_75t_R"; } \
	    > $(RECORDS)/drc_windows_bad.txt
	@if $(PYTHON) scripts/drc_windows.py --report $(RECORDS)/drc_windows_bad.txt --def $(FINAL_DEF) \
	    $(CELL_LEFS) $(addprefix --drc ,$(DRC_DRAWS)) > $(RECORDS)/drc_windows_bad.log 2>&1; then \
	    echo "drc-windows-bad: the record read a cell that the layout lacks"; exit 1; fi
	@grep -q "^FAIL drc-windows: .* 1 added cells not placed, psel_absent_cell first" $(RECORDS)/drc_windows_bad.log \
	    || { echo "drc-windows-bad: failed, but not on the absent cell"; cat $(RECORDS)/drc_windows_bad.log; exit 1; }
	@echo "drc-windows-bad: failed on the absent cell, as it must"

# Outline, signal pins, pin order on each edge and M9 supply straps of the layout against release
# 1.4.1's committed abstract (doc/design_review.rst, G1). A block that sets CHECK_OUTLINE_MAX_WIDTH
# is compared as a narrower tile against its base's abstract instead (psel_b0, doc/design_review.rst, B2).
CHECK_OUTLINE_CANDIDATE ?= $(FINAL_DEF)
CHECK_OUTLINE_REFERENCE ?= views/psel.lef
CHECK_OUTLINE_BAD ?= $(RECORDS)/check_outline_bad
CHECK_OUTLINE_RUN = python3 scripts/check_outline.py --reference $(CHECK_OUTLINE_REFERENCE) \
    $(if $(CHECK_OUTLINE_MAX_WIDTH),--max-width $(CHECK_OUTLINE_MAX_WIDTH))

.PHONY: check-outline check-outline-bad
check-outline:
	@$(CHECK_OUTLINE_RUN) $(CHECK_OUTLINE_CANDIDATE)

# One signal pin (CHECK_OUTLINE_BAD_PORT, or the file's first) moved by 0.48 um along its edge must
# stop the check, on that pin
check-outline-bad:
	@mkdir -p $(dir $(CHECK_OUTLINE_BAD))
	@python3 scripts/bad_inputs.py pin $(if $(CHECK_OUTLINE_BAD_PORT),--port '$(CHECK_OUTLINE_BAD_PORT)') \
	    $(CHECK_OUTLINE_CANDIDATE) $(CHECK_OUTLINE_BAD)$(suffix $(CHECK_OUTLINE_CANDIDATE)) > $(CHECK_OUTLINE_BAD).log
	@cat $(CHECK_OUTLINE_BAD).log
	@if $(CHECK_OUTLINE_RUN) $(CHECK_OUTLINE_BAD)$(suffix $(CHECK_OUTLINE_CANDIDATE)) \
	    >> $(CHECK_OUTLINE_BAD).log 2>&1; then echo "check-outline-bad: the check passed a moved pin"; exit 1; fi
	@pin=$$(sed -n 's/^bad_inputs: .*: moved pin \(.*\) by .*/\1/p' $(CHECK_OUTLINE_BAD).log); \
	grep -F "FAIL check-outline: pin $$pin shape" $(CHECK_OUTLINE_BAD).log \
	    || { echo "check-outline-bad: failed, but not on the moved pin"; tail -3 $(CHECK_OUTLINE_BAD).log; exit 1; }
	@rm -f $(CHECK_OUTLINE_BAD)$(suffix $(CHECK_OUTLINE_CANDIDATE))
	@echo "check-outline-bad: failed on the moved pin, as it must"

# Fast flavour assignment (flow/common/vt_assign.tcl) on the placed design in a scratch folder. A
# raised target must swap cells within the block's share limit, and a limit below the present share
# must stop the step.
VT_ASSIGN_DIR := $(OUT)/vt_assign_demo
VT_ASSIGN_TARGET ?= 250
VT_ASSIGN_INPUTS := $(OUT)/8_place/$(TOP).odb $(LOAD_FILES) flow/common/scan.tcl flow/common/vt_assign.tcl scripts/vt_assign_demo.tcl
VT_ASSIGN_RUN = $(LAYOUT_ENV) INPUT_DB=$(OUT)/8_place/$(TOP).odb TARGET_PS=$(VT_ASSIGN_TARGET) $(ROUTER_RUN) scripts/vt_assign_demo.tcl

.PHONY: vt-assign-demo vt-assign-demo-bad
vt-assign-demo: $(VT_ASSIGN_INPUTS)
	rm -rf $(VT_ASSIGN_DIR) && mkdir -p $(VT_ASSIGN_DIR)
	STAGE_DIR=$(VT_ASSIGN_DIR) $(if $(VT_ASSIGN_SHARE),SHARE_MAX=$(VT_ASSIGN_SHARE)) $(VT_ASSIGN_RUN) > $(VT_ASSIGN_DIR)/log.txt 2>&1 \
	    || { tail -20 $(VT_ASSIGN_DIR)/log.txt; exit 1; }
	@cat $(VT_ASSIGN_DIR)/reports/vt_assign.txt
	@grep -q "^vt_assign: [1-9][0-9]* cells to .*stopped: \(target met\|share limit reached\|no candidate left\)$$" $(VT_ASSIGN_DIR)/reports/vt_assign.txt \
	    || { echo "vt-assign-demo: no cell swapped under a target of $(VT_ASSIGN_TARGET) ps"; exit 1; }
	@echo "vt-assign-demo: $$(cat $(VT_ASSIGN_DIR)/reports/flavours.txt)"

vt-assign-demo-bad: $(VT_ASSIGN_INPUTS)
	rm -rf $(VT_ASSIGN_DIR)_bad && mkdir -p $(VT_ASSIGN_DIR)_bad
	@if STAGE_DIR=$(VT_ASSIGN_DIR)_bad SHARE_MAX=0.001 $(VT_ASSIGN_RUN) > $(VT_ASSIGN_DIR)_bad/log.txt 2>&1; then \
	    echo "vt-assign-demo-bad: the step took a share limit below the present share"; exit 1; fi
	@grep -q "^FLOW CHECK FAILED: .* share .* over the limit of 0.1% before the fast flavour assignment$$" $(VT_ASSIGN_DIR)_bad/log.txt \
	    || { echo "vt-assign-demo-bad: failed, but not on the share"; tail -3 $(VT_ASSIGN_DIR)_bad/log.txt; exit 1; }
	@grep -q "^vt_assign: 0 cells to .*stopped: share limit reached$$" $(VT_ASSIGN_DIR)_bad/reports/vt_assign.txt \
	    || { echo "vt-assign-demo-bad: the step swapped cells past the limit"; exit 1; }
	@echo "vt-assign-demo-bad: $$(grep '^FLOW CHECK FAILED' $(VT_ASSIGN_DIR)_bad/log.txt), as it must"

# Worst setup paths at the setup corner by group (scripts/path_groups.py), at placement, global
# route and the signing run
PATH_GROUPS_DIR := $(RECORDS)/path_groups
PATH_GROUPS_COUNT ?= 100
PATH_GROUPS_STAGES ?= 8_place 10_groute

.PHONY: path-groups path-groups-bad
path-groups:
	@rm -rf $(PATH_GROUPS_DIR) && mkdir -p $(PATH_GROUPS_DIR)
	@for stage in $(PATH_GROUPS_STAGES); do \
	    tech=$(TECH_DIR); if [ $$stage = 10_groute ] && [ -d $(ROUTE_TECH_DIR) ]; then tech=$(ROUTE_TECH_DIR); fi; \
	    $(LAYOUT_ENV) TECH_DIR=$$tech STAGE_DIR=$(PATH_GROUPS_DIR)/session_$$stage INPUT_DB=$(STAGES_OUT)/$$stage/$(TOP).odb \
	    PATHS_SOURCE=stage PATHS_COUNT=$(PATH_GROUPS_COUNT) PATHS_OUT=$(PATH_GROUPS_DIR)/$$stage.rpt \
	        $(ROUTER_RUN) scripts/path_groups.tcl > $(PATH_GROUPS_DIR)/$$stage.log 2>&1 \
	        || { tail -5 $(PATH_GROUPS_DIR)/$$stage.log; echo "FAIL path-groups: the $$stage session stopped"; exit 1; }; \
	done
	@TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) SIGNING_DIR=$(SIGNING) PATHS_SOURCE=signing PATHS_COUNT=$(PATH_GROUPS_COUNT) \
	    PATHS_OUT=$(PATH_GROUPS_DIR)/signing.rpt $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/path_groups.tcl \
	    > $(PATH_GROUPS_DIR)/signing.log 2>&1 \
	    || { tail -5 $(PATH_GROUPS_DIR)/signing.log; echo "FAIL path-groups: the signing session stopped"; exit 1; }
	@status=0; for name in $(PATH_GROUPS_STAGES) signing; do \
	    python3 scripts/path_groups.py $(PATH_GROUPS_DIR)/$$name.rpt > $(PATH_GROUPS_DIR)/$$name.txt || status=1; \
	    cat $(PATH_GROUPS_DIR)/$$name.txt; echo; \
	done; exit $$status

# The placement report with the slack line of its first path removed must stop the grouping
PATH_GROUPS_BAD := $(RECORDS)/path_groups_bad

path-groups-bad:
	@test -f $(PATH_GROUPS_DIR)/8_place.rpt || { echo "path-groups-bad: no placement report, make path-groups first"; exit 1; }
	@rm -rf $(PATH_GROUPS_BAD) && mkdir -p $(PATH_GROUPS_BAD)
	@sed '0,/ slack (\(MET\|VIOLATED\))$$/{//d}' $(PATH_GROUPS_DIR)/8_place.rpt > $(PATH_GROUPS_BAD)/8_place.rpt
	@if python3 scripts/path_groups.py $(PATH_GROUPS_BAD)/8_place.rpt > $(PATH_GROUPS_BAD)/log.txt 2>&1; then \
	    cat $(PATH_GROUPS_BAD)/log.txt; echo "path-groups-bad: the grouping passed a path without slack"; exit 1; fi
	@cat $(PATH_GROUPS_BAD)/log.txt
	@grep -q "^FAIL path-groups: path 1 (.*): the path has no slack line$$" $(PATH_GROUPS_BAD)/log.txt \
	    || { echo "path-groups-bad: failed, but not on the path without slack"; exit 1; }
	@echo "path-groups-bad: failed on the path without slack, as it must"

# Clock arrival at each memory clock pin against its nearest registers in the signing run, at SS
# and FF (doc/design_review.rst, L1)
MEMORY_CLOCKS_DIR := $(RECORDS)/memory_clocks

.PHONY: memory-clocks memory-clocks-bad
memory-clocks:
	@rm -rf $(MEMORY_CLOCKS_DIR) && mkdir -p $(MEMORY_CLOCKS_DIR)
	@for corner in SS FF; do \
	    TECH_DIR=$(TECH_DIR) BLOCK_DIR=$(BLOCK_DIR) SIGNING_DIR=$(SIGNING) ARRIVAL_CORNER=$$corner ARRIVAL_OUT=$(MEMORY_CLOCKS_DIR)/$$corner.txt \
	        $(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/memory_clocks.tcl > $(MEMORY_CLOCKS_DIR)/$$corner.log 2>&1 \
	        || { tail -5 $(MEMORY_CLOCKS_DIR)/$$corner.log; echo "FAIL memory-clocks: the session at $$corner stopped"; exit 1; }; \
	done
	@python3 scripts/memory_clocks.py $(MEMORY_CLOCKS_DIR)/SS.txt $(MEMORY_CLOCKS_DIR)/FF.txt > $(MEMORY_CLOCKS_DIR)/table.txt; \
	    status=$$?; cat $(MEMORY_CLOCKS_DIR)/table.txt; exit $$status

# The FF report with one pin line dropped must fail
memory-clocks-bad:
	@awk '/^PIN / && !done { done = 1; next } { print }' $(MEMORY_CLOCKS_DIR)/FF.txt > $(MEMORY_CLOCKS_DIR)/FF_bad.txt
	@if python3 scripts/memory_clocks.py $(MEMORY_CLOCKS_DIR)/SS.txt $(MEMORY_CLOCKS_DIR)/FF_bad.txt > $(MEMORY_CLOCKS_DIR)/bad.log 2>&1; then \
	    echo "memory-clocks-bad: the record read a report with a pin missing"; exit 1; fi
	@grep -q "^FAIL memory-clocks: .*FF_bad.txt: END counts" $(MEMORY_CLOCKS_DIR)/bad.log \
	    || { echo "memory-clocks-bad: failed, but not on the missing pin"; cat $(MEMORY_CLOCKS_DIR)/bad.log; exit 1; }
	@echo "memory-clocks-bad: $$(cat $(MEMORY_CLOCKS_DIR)/bad.log), as it must"

# Hold buffers of the final layout, what they drive, and the room left below the floorplan check's
# ceiling (doc/design_review.rst, L1)
UTILIZATION_CEILING = $(shell echo 'source $(BLOCK_SETUP); puts [expr {100 * ($$block(utilization) + $$block(utilization_tolerance))}]' | tclsh)
HOLD_BUFFERS_ARGS = --def $(FINAL_DEF) $(CELL_LEFS) --ceiling $(UTILIZATION_CEILING) --report $(SIGNING)/report.json

.PHONY: hold-buffers hold-buffers-bad
hold-buffers:
	@mkdir -p $(RECORDS)
	@python3 scripts/hold_buffers.py $(HOLD_BUFFERS_ARGS) > $(RECORDS)/hold_buffers.txt; status=$$?; cat $(RECORDS)/hold_buffers.txt; exit $$status

# A prefix that names no buffer must fail
hold-buffers-bad:
	@mkdir -p $(RECORDS)
	@if python3 scripts/hold_buffers.py $(HOLD_BUFFERS_ARGS) --prefix psel_absent > $(RECORDS)/hold_buffers_bad.log 2>&1; then \
	    echo "hold-buffers-bad: the record counted buffers of a prefix that names none"; exit 1; fi
	@grep -q "^FAIL hold-buffers: .*no instance named psel_absent" $(RECORDS)/hold_buffers_bad.log \
	    || { echo "hold-buffers-bad: failed, but not on the prefix"; cat $(RECORDS)/hold_buffers_bad.log; exit 1; }
	@echo "hold-buffers-bad: $$(cat $(RECORDS)/hold_buffers_bad.log), as it must"

# Memory clock power predicted from the clock-pulse count of the RTL workload (scripts/power_prediction.py)
POWER_PREDICTION_ARGS = --def $(FINAL_DEF) --lib-dir $$(sed -n 's/^set tech(macro_lib_dir) //p' $(TECH_DIR)/tech.tcl) \
    --period $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)

.PHONY: power-prediction power-prediction-bad
power-prediction: $(GATE_COUNT_DIR)/rtl/counts.tsv
	@python3 scripts/power_prediction.py --counts $(GATE_COUNT_DIR)/rtl/counts.tsv $(POWER_PREDICTION_ARGS) \
	    > $(RECORDS)/power_prediction.txt; status=$$?; cat $(RECORDS)/power_prediction.txt; exit $$status

$(GATE_COUNT_DIR)/rtl/counts.tsv:
	$(MAKE) --no-print-directory gate-count

# Counts without the workload run must fail
power-prediction-bad: $(GATE_COUNT_DIR)/rtl/counts.tsv
	@grep -v "	workload	" $(GATE_COUNT_DIR)/rtl/counts.tsv > $(RECORDS)/power_prediction_bad.tsv
	@if python3 scripts/power_prediction.py --counts $(RECORDS)/power_prediction_bad.tsv $(POWER_PREDICTION_ARGS) \
	    > $(RECORDS)/power_prediction_bad.log 2>&1; then echo "power-prediction-bad: the prediction read counts without the workload"; exit 1; fi
	@grep -q "^FAIL power-prediction: .*no row of the run workload" $(RECORDS)/power_prediction_bad.log \
	    || { echo "power-prediction-bad: failed, but not on the missing run"; cat $(RECORDS)/power_prediction_bad.log; exit 1; }
	@echo "power-prediction-bad: $$(cat $(RECORDS)/power_prediction_bad.log), as it must"

# The power that the timing model at TT carries against the signing run's (a block with power.tcl)
VIEW_POWER_ARGS = --report $(SIGNING)/report.json --period $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

.PHONY: view-power view-power-bad
view-power:
	@python3 scripts/view_power.py --lib $(VIEWS_DIR)/$(TOP)_TT.lib $(VIEW_POWER_ARGS)

# The model with its clock energy doubled must fail
view-power-bad:
	@mkdir -p $(RECORDS)
	@python3 -c 'import re, sys; t = open(sys.argv[1]).read(); m = re.search(r"rise_power \(scalar\) \{ values \(\"([\d.]+)\"\)", t); open(sys.argv[2], "w").write(t[:m.start(1)] + "%.1f" % (2 * float(m.group(1))) + t[m.end(1):])' \
	    $(VIEWS_DIR)/$(TOP)_TT.lib $(RECORDS)/view_power_bad.lib
	@if python3 scripts/view_power.py --lib $(RECORDS)/view_power_bad.lib $(VIEW_POWER_ARGS) > $(RECORDS)/view_power_bad.log 2>&1; then \
	    echo "view-power-bad: the check passed a model with its clock energy doubled"; exit 1; fi
	@grep -q "^view-power: FAIL dynamic" $(RECORDS)/view_power_bad.log \
	    || { echo "view-power-bad: failed, but not on the dynamic power"; cat $(RECORDS)/view_power_bad.log; exit 1; }
	@echo "view-power-bad: $$(grep '^view-power: FAIL' $(RECORDS)/view_power_bad.log), as it must"

# The layout picture of the README, drawn from the final routed DEF by the step that draws every
# stage's picture
.PHONY: picture
picture: $(ECO_DB)
	cp $(OUT)/12_eco/$(TOP).png doc/images/$(BLOCK)_routed.png

# Floorplan targets on the final layout
check-final:
	$(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# The check must fail on the routed design when the settings move the target 1.5 points up
check-final-bad:
	@if $(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SETTINGS=tests/cases/floorplan_final_bad/settings.tcl \
	    $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(OUT)/check_final_bad.log 2>&1; then \
	    echo "check-final-bad: the check passed a routed layout off its target"; exit 1; fi
	@grep -q "^FAIL utilization .* of the routed layout" $(OUT)/check_final_bad.log \
	    || { echo "check-final-bad: the check failed, but not on the routed utilization"; tail -5 $(OUT)/check_final_bad.log; exit 1; }
	@echo "check-final-bad: failed on the routed utilization, as it must"

# The check must fail on the routed design when a port register that its port reaches only through
# a gate and hold buffers is moved 40 rows north, out of the strip
STRIP_BAD := $(OUT)/check_final_strip_bad

check-final-strip-bad:
	@python3 scripts/bad_inputs.py strip $(FINAL_DEF) $(STRIP_BAD).def > $(STRIP_BAD).log
	@cat $(STRIP_BAD).log
	@if $(CHECK_ENV) CHECK_DEF=$(STRIP_BAD).def $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl >> $(STRIP_BAD).log 2>&1; then \
	    echo "check-final-strip-bad: the check passed a port register outside the strip"; exit 1; fi
	@register=$$(sed -n 's/^bad_inputs: .*: moved \(.*\) behind .*/\1/p' $(STRIP_BAD).log); \
	grep "^FAIL port register" $(STRIP_BAD).log | grep -F "FAIL port register $$register lies outside the strip" \
	    || { echo "check-final-strip-bad: the check failed, but not on the moved register"; tail -5 $(STRIP_BAD).log; exit 1; }
	@rm -f $(STRIP_BAD).def
	@echo "check-final-strip-bad: failed on the moved port register, as it must"

# The whole sign-off: the layout to GDS, the sign-off command, then the project's own checks on
# the routed design. Every part runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 10
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS := checks checks-bad check-final check-final-bad check-final-strip-bad rc-correlation rc-correlation-bad margin-record margin-record-bad \
    rc-estimates rc-estimates-bad strip-census strip-census-bad \
    handoff-check handoff-check-bad handoff-abstract-bad \
    $(if $(ECO_MODE),final-def final-def-bad frozen-except frozen-except-bad feco-nets feco-nets-bad drc-windows drc-windows-bad \
    feco-router feco-router-bad) \
    $(if $(GRADE_PERIOD)$(REVISION_DIR),grade-design grade-design-bad check-outline check-outline-bad path-groups path-groups-bad \
    hold-trace hold-trace-bad) $(if $(GRADE_PERIOD),grade-sdc grade-sdc-bad) \
    $(if $(REVISION_DIR),memory-clocks memory-clocks-bad view-power view-power-bad gate-count gate-count-bad gate-count-netlist \
    gate-count-mutants gate-count-mutants-bad lp-resets lp-resets-bad control-sampling power-prediction power-prediction-bad \
    hold-buffers hold-buffers-bad hold-trace-banks-bad gate-count-scan-bad) \
    $(if $(TIE_BIT_MODULE),revision-bench revision-netlist revision-netlist-bad) \
    $(if $(and $(SPARES),$(if $(SPARE_ECO_BASE),,1)),spares-bad) $(if $(SPARE_LEAF),spare-leaves-bad) \
    $(if $(SPARE_ECO_BASE),a1-cases-bad saturation-race-bad spare-eco-plan-bad eco-paths eco-paths-bad gds-layers gds-layers-bad) \
    $(SIGNOFF_BLOCK_SCRIPTS)

# A metal-only revision's layout is its base's, so its own synthesis, the netlist that the
# equivalence checks read, is a prerequisite of its own
signoff: gds views $(if $(SPARE_ECO_BASE),$(NETLIST))
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for target in $(SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$target CHECK_STAGE=12_eco || { status=1; echo "signoff: $$target FAILED"; }; \
	done; \
	exit $$status

# Formal proofs that mutant survivors change no output (eco/control/README.rst, Mutant survivors),
# on the design that make builds. Each proof has PROOF_TIME_LIMIT seconds, and one that is
# undecided fails the target. The bad input is a mutant that changes an output, which must fail
# with a counterexample. PROOFS names a subset (folder names with a slash).
PROOF_RTL = $(DESIGN_PREFIX)rtl
.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs: $(DESIGN_JSON)
	bash tests/proofs/run.sh $(PROOF_RTL) $(OUT)/proofs

mutant-proofs-bad: $(DESIGN_JSON)
	bash tests/proofs/run.sh --bad $(PROOF_RTL) $(OUT)/proofs_bad

# The design JSON of a speed grade or a revision, and a grade's constraints, against their sources
# (scripts/grade_design.py,
# scripts/grade_sdc.py). The SDCs are committed; make grade-sdc-write writes them again.
.PHONY: grade-design grade-design-bad grade-sdc grade-sdc-bad grade-sdc-write
GRADE_BAD := $(RECORDS)/grade_bad

ifneq ($(GRADE_PERIOD)$(REVISION_DIR),)
grade-design: $(DESIGN_JSON)
	@python3 scripts/grade_design.py check $(GRADE_DESIGN_ARGS) --grade $(DESIGN_JSON)

# The JSON with one bench run dropped must fail
grade-design-bad: $(DESIGN_JSON)
	@mkdir -p $(GRADE_BAD)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); r = d["bench"]["plusargs"].pop(); json.dump(d, open(sys.argv[2], "w")); print("grade-design-bad: dropped the bench run", r)' \
	    $(DESIGN_JSON) $(GRADE_BAD)/design.json
	@if python3 scripts/grade_design.py check $(GRADE_DESIGN_ARGS) --grade $(GRADE_BAD)/design.json \
	    > $(GRADE_BAD)/design.log 2>&1; then echo "grade-design-bad: the check passed a JSON with a bench run dropped"; exit 1; fi
	@grep -q "^FAIL grade-design: .*bench.plusargs: [0-9]* entries, expected" $(GRADE_BAD)/design.log \
	    || { echo "grade-design-bad: failed, but not on the bench runs"; cat $(GRADE_BAD)/design.log; exit 1; }
	@echo "grade-design-bad: $$(grep -m1 '^FAIL grade-design' $(GRADE_BAD)/design.log), as it must"
endif

ifneq ($(GRADE_PERIOD),)
GRADE_PS := $(shell python3 -c 'print("%g" % round($(GRADE_PERIOD) * 1000, 4))')
# psel's SDC, the grade's, the clk period of the mode in ps, and the counts of each rule (clock,
# one-period bounds, quarter-period budgets) that psel's SDC must give; the last is the functional
# SDC of the hand-off check's level
GRADE_SDCS := constraints/psel_func.sdc:constraints/$(BLOCK)_func.sdc:$(GRADE_PS):1,3,2 \
    constraints/psel_scan_shift.sdc:constraints/$(BLOCK)_scan_shift.sdc:10000:1,2,2 \
    handoff/psel_handoff.sdc:handoff/$(BLOCK)_handoff.sdc:$(GRADE_PS):1,3,0
define grade_sdc_call
python3 scripts/grade_sdc.py --source $(word 1,$(subst :, ,$(1))) --grade $(BLOCK) \
    --period $(word 3,$(subst :, ,$(1))) --expect $(word 4,$(subst :, ,$(1)))
endef

grade-sdc-write:
	$(foreach entry,$(GRADE_SDCS),$(call grade_sdc_call,$(entry)) --out $(word 2,$(subst :, ,$(entry))) &&) true

grade-sdc:
	@$(foreach entry,$(GRADE_SDCS),$(call grade_sdc_call,$(entry)) --check $(word 2,$(subst :, ,$(entry))) &&) true

# The functional SDC with the clk period edited by hand must fail
grade-sdc-bad:
	@mkdir -p $(GRADE_BAD)
	@sed 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period 1000 /' constraints/$(BLOCK)_func.sdc > $(GRADE_BAD)/func.sdc
	@if $(call grade_sdc_call,$(firstword $(GRADE_SDCS))) --check $(GRADE_BAD)/func.sdc > $(GRADE_BAD)/sdc.log 2>&1; then \
	    echo "grade-sdc-bad: the check passed an SDC edited by hand"; exit 1; fi
	@grep -q "^FAIL grade-sdc: $(GRADE_BAD)/func.sdc differs" $(GRADE_BAD)/sdc.log \
	    || { echo "grade-sdc-bad: failed, but not on the edited SDC"; cat $(GRADE_BAD)/sdc.log; exit 1; }
	@echo "grade-sdc-bad: $$(cat $(GRADE_BAD)/sdc.log), as it must"
endif

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

clean-flow:
	rm -rf $(OUT) $(TECH_DIR)

# Hand-off check of the committed views at a small integrating level
include handoff.mk
