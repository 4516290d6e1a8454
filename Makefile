SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK ?= antbird_nvb
DESIGN_JSON ?= design.json
BUILD ?= build/$(BLOCK)
BLOCK_DIR := flow/blocks/$(BLOCK)
SDC ?= flow/constraints/$(BLOCK)_func.sdc
THREADS := 4

export FLOW_HOME ?= /opt/orfs/flow
export SETUP := $(BLOCK_DIR)/setup.tcl
export BLOCK_DIR
export TECH_DIR := $(BUILD)/tech
export REPORTS_DIR := $(BUILD)/reports
export SDC

json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(call json_list,files))
RTL_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(call json_list,inc))

YOSYS := TMPDIR=/tmp yosys
OPENROAD := openroad -threads $(THREADS) -no_init -exit
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

LIB := flow/lib
SDC_FILES := $(sort $(SDC) $(wildcard flow/constraints/$(BLOCK)_*.sdc)) /opt/signoff/sdc.tcl

.PHONY: all tech synth floorplan pdn place cts ci-place check-floorplan check-floorplan-fails ci model picture clean FORCE
all: place

tech: $(TECH_DIR)/tech.tcl
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb

# CI: the flow through placement, stopping on an unconstrained endpoint, a constraint that
# matches nothing, a misplaced macro or an unconnected supply, then the floorplan check.
ci-place: $(BUILD)/4_place.odb
	$(MAKE) --no-print-directory check-floorplan

# ci
# The README's test command. The function checks and the early constraint check each get
# their own out folder, since a run empties its folder first.
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
CI_CHECKS ?= lock,design,bench,mutants
SIGNOFF_CORES := 8

ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory check-floorplan-fails
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_1_place_gp.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# layout picture of the placed design, committed under runs/
picture: $(BUILD)/4_place.odb
	DATABASE=$(BUILD)/4_place.odb PICTURE=runs/layout.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }

# protocol models, outside ci
model:
	$(MAKE) -C model model

# content stamps
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns on a
# change of content and never on a touched file. Of the block's setup, a stage hashes only
# the settings of the sections it reads, without comments.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); awk -v keep="$(2)" -f $(LIB)/setup_sections.awk $(SETUP) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/tech.sha: FORCE
	$(call stamp,$(LIB)/tech.tcl,technology)

$(STAMPS)/synth.sha: $(TECH_DIR)/tech.tcl FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	$(call stamp,$(LIB)/synth.tcl $(TECH_DIR)/tech.tcl $(RTL_FILES) $(DESIGN_JSON),technology synthesis)

$(STAMPS)/floorplan.sha: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(LIB)/floorplan.tcl $(LIB)/scan.tcl $(BLOCK_DIR)/floorplan.tcl $(TECH_DIR)/tech.tcl $(BUILD)/1_synth.v,technology floorplan scan)

$(STAMPS)/pdn.sha: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(LIB)/pdn.tcl $(TECH_DIR)/tech.tcl $(BUILD)/2_floorplan.odb,technology floorplan power_grid)

$(STAMPS)/place_gp.sha: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$(LIB)/place.tcl $(LIB)/scan.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/3_pdn.odb,technology floorplan scan placement parasitics)

$(STAMPS)/place.sha: $(BUILD)/4_1_place_gp.odb FORCE
	$(call stamp,$(LIB)/place_detail.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(LIB)/vt_mix.tcl $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/4_1_place_gp.odb,technology floorplan placement parasitics)

$(STAMPS)/cts.sha: $(BUILD)/4_place.odb FORCE
	$(call stamp,$(LIB)/cts.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(LIB)/vt_mix.tcl $(BLOCK_DIR)/clock.tcl $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/4_place.odb,technology floorplan clock_tree parasitics)

# stages
# The stage scripts print their own summary lines (stage: ...), which are shown here; the
# whole log stays in the build folder.
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@echo "$(3): $(LIB)/$(1)"
	@$(2) OUTPUT=$@ $(OPENROAD) $(LIB)/$(1) > $(LOGS)/$(3).log 2>&1 || \
	    { grep -E 'ERROR|Error|^[a-z_ ]+: ' $(LOGS)/$(3).log | tail -40; exit 1; }
	@grep -E '^[a-z_ ]+: ' $(LOGS)/$(3).log || true
endef

$(TECH_DIR)/tech.tcl: $(STAMPS)/tech.sha
	@mkdir -p $(LOGS)
	tclsh $(LIB)/tech.tcl $(SETUP) $(TECH_DIR) 2>&1 | tee $(LOGS)/0_tech.log

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" OUTPUT=$@ \
	    $(YOSYS) -c $(LIB)/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(REPORTS_DIR)/synth_units.txt

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call openroad_stage,floorplan.tcl,NETLIST=$(BUILD)/1_synth.v,2_floorplan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call openroad_stage,pdn.tcl,INPUT=$(BUILD)/2_floorplan.odb,3_pdn)

$(BUILD)/4_1_place_gp.odb: $(STAMPS)/place_gp.sha
	$(call openroad_stage,place.tcl,INPUT=$(BUILD)/3_pdn.odb,4_1_place_gp)

$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	$(call openroad_stage,place_detail.tcl,INPUT=$(BUILD)/4_1_place_gp.odb,4_place)

$(BUILD)/5_cts.odb: $(STAMPS)/cts.sha
	$(call openroad_stage,cts.tcl,INPUT=$(BUILD)/4_place.odb,5_cts)

# floorplan and scan targets
CHECK_DB ?= $(BUILD)/4_1_place_gp.odb
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.tcl)

check-floorplan: $(CHECK_DB)
	@mkdir -p $(LOGS)
	DATABASE=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	    { grep -E '^check' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^check' $(LOGS)/check_floorplan.log

# Each bad case must make the check fail, with its own complaint.
check-floorplan-fails: $(CHECK_DB)
	@test -n "$(FLOORPLAN_CASES)" || { echo "no floorplan cases"; exit 1; }
	@for case in $(FLOORPLAN_CASES); do \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    DATABASE=$(CHECK_DB) CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/$$(basename $$case .tcl).log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "$$case: check passed a bad input"; exit 1; fi; \
	    if ! grep -q -- "$$expected" $(LOGS)/$$(basename $$case .tcl).log; then echo "$$case: failed without '$$expected'"; exit 1; fi; \
	    echo "$$case: failed as expected ($$expected)"; \
	done

clean:
	rm -rf $(BUILD)
