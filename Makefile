SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BLOCK ?= antbird_nvb
DESIGN_JSON ?= design.json
BUILD ?= build/$(BLOCK)
BLOCK_DIR := flow/blocks/$(BLOCK)
SDC ?= flow/constraints/$(BLOCK)_func.sdc
THREADS := 4

LIB := flow/lib

# Every script reads the flow's defaults and then the block's setup file, which overrides
# any default by name.
export FLOW_HOME ?= /opt/orfs/flow
export SETUP := $(LIB)/settings.tcl
export BLOCK_DIR
FLOW_DEFAULTS := $(LIB)/defaults.tcl
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl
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

SDC_FILES := $(sort $(SDC) $(wildcard flow/constraints/$(BLOCK)_*.sdc)) /opt/signoff/sdc.tcl

.PHONY: all tech synth floorplan pdn place cts ci-place ci-function ci-layout check-floorplan check-floorplan-fails ci model picture picture-final clean FORCE
.PHONY: grt route eco metal finish views signoff checks checks-fail layer-rc rc-endpoints rc-decompose violation-map bench-internal handoff
.PHONY: check-rc check-margins check-vt check-clocks check-utilization sim-reset sim-scan
.PHONY: check-views compare-views clock-layers route-reuse clock-trunk-arithmetic
all: place

tech: $(TECH_DIR)/tech.tcl
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
grt: $(BUILD)/6_grt.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco_2.odb
metal: $(BUILD)/8_metal.odb
finish: $(BUILD)/final.odb

# CI: the flow through placement, stopping on an unconstrained endpoint, a constraint that
# matches nothing, a misplaced macro or an unconnected supply, then the floorplan check.
ci-place: $(BUILD)/4_place.odb
	$(MAKE) --no-print-directory check-floorplan

# ci
# The README's test command. The function checks and the early constraint check each get
# their own out folder, since a run empties its folder first.
SIGNOFF_CONFIG := signoff/$(BLOCK).toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_CORES := 8

# The function checks and the flow share no file, so they run side by side.
ci:
	scripts/check_shared_flow.sh $(BLOCK)
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function

ci-layout:
	$(MAKE) --no-print-directory ci-place
	$(MAKE) --no-print-directory check-floorplan-fails
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_1_place_gp.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# pictures under runs/: placement density, and the finished block with its routing and
# with its clock nets alone
picture: $(BUILD)/4_place.odb
	DATABASE=$(BUILD)/4_place.odb PICTURE=runs/layout.png KIND=density QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }

picture-final: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb PICTURE=runs/layout_final.png KIND=layout QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture_final.log 2>&1 || { tail -5 $(LOGS)/picture_final.log; exit 1; }
	DATABASE=$(BUILD)/final.odb PICTURE=runs/clock_tree.png KIND=clock QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) scripts/layout_picture.tcl > $(LOGS)/picture_clock.log 2>&1 || { tail -5 $(LOGS)/picture_clock.log; exit 1; }

# protocol models, outside ci
model:
	$(MAKE) -C model model

# content stamps
# A stamp is rewritten only when the hashes of its inputs change, so a stage reruns on a
# change of content and never on a touched file. Of the flow's defaults and the block's
# setup, read in that order, a stage hashes only the settings of the sections it reads,
# without comments.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); awk -v keep="$(2)" -f $(LIB)/setup_sections.awk $(FLOW_DEFAULTS) $(BLOCK_SETUP) | sha256sum; } > $@.new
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

$(STAMPS)/grt.sha: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$(LIB)/grt.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(LIB)/vt_mix.tcl $(BLOCK_DIR)/clock.tcl $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/5_cts.odb,technology floorplan clock_tree global_route parasitics)

$(STAMPS)/route.sha: $(BUILD)/6_grt.odb FORCE
	$(call stamp,$(LIB)/drt.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/6_grt.odb,technology floorplan detailed_route parasitics)

$(STAMPS)/eco.sha: $(BUILD)/7_route.odb FORCE
	$(call stamp,$(LIB)/eco.tcl $(LIB)/clock_layers.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(LIB)/vt_mix.tcl $(BLOCK_DIR)/eco.tcl $(wildcard $(BLOCK_DIR)/eco_clock.tcl) $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/7_route.odb $(BUILD)/7_route.spef,technology floorplan clock_tree detailed_route eco parasitics)

# The ECO's second round starts from the first round's database and its own extraction.
$(STAMPS)/eco_2.sha: $(BUILD)/8_eco.odb FORCE
	$(call stamp,$(LIB)/eco.tcl $(LIB)/clock_layers.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(LIB)/vt_mix.tcl $(BLOCK_DIR)/eco.tcl $(wildcard $(BLOCK_DIR)/eco_clock.tcl) $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/8_eco.odb $(BUILD)/8_eco.spef,technology floorplan clock_tree detailed_route eco parasitics)

# The metal repair draws again the wires of the nets that the block's setup names, from
# the ECO's second round and its extraction.
$(STAMPS)/metal.sha: $(BUILD)/8_eco_2.odb FORCE
	$(call stamp,$(LIB)/metal_repair.tcl $(LIB)/checks.tcl $(LIB)/timing.tcl $(TECH_DIR)/tech.tcl $(SDC_FILES) $(BUILD)/8_eco_2.odb $(BUILD)/8_eco_2.spef,technology floorplan detailed_route metal_repair parasitics)

# FINISH_INPUT names the routed database to finish, the metal repair's by default.
FINISH_INPUT ?= $(BUILD)/8_metal.odb
$(STAMPS)/finish.sha: $(FINISH_INPUT) FORCE
	$(call stamp,$(LIB)/finish.tcl $(LIB)/stream.py $(LIB)/checks.tcl $(LIB)/timing.tcl $(TECH_DIR)/tech.tcl $(SDC_FILES) $(FINISH_INPUT),technology floorplan finish parasitics)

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

# Global route stops on any overflow, and detailed route on any violation left after its
# passes; each then writes a database named -failed beside its output.
$(BUILD)/6_grt.odb: $(STAMPS)/grt.sha
	$(call openroad_stage,grt.tcl,INPUT=$(BUILD)/5_cts.odb,6_grt)

# The route stage also writes the extracted parasitics that the ECO starts from.
$(BUILD)/7_route.spef: $(BUILD)/7_route.odb
$(BUILD)/7_route.odb: $(STAMPS)/route.sha
	$(call openroad_stage,drt.tcl,INPUT=$(BUILD)/6_grt.odb,7_route)

# The ECO runs twice. The first round's repairs read the route's extraction, and its own
# route moves the arrivals of the clock nets that it changed (eco_08: a leaf 30 ps later
# at FF, hold -7.4 ps); the second round repairs what its extraction still shows.
$(BUILD)/8_eco.spef: $(BUILD)/8_eco.odb
$(BUILD)/8_eco.odb: $(STAMPS)/eco.sha
	$(call openroad_stage,eco.tcl,INPUT=$(BUILD)/7_route.odb SPEF=$(BUILD)/7_route.spef ECO_ROUND=1,8_eco)

$(BUILD)/8_eco_2.odb: $(STAMPS)/eco_2.sha
	$(call openroad_stage,eco.tcl,INPUT=$(BUILD)/8_eco.odb SPEF=$(BUILD)/8_eco.spef ECO_ROUND=2,8_eco_2)

$(BUILD)/8_eco_2.spef: $(BUILD)/8_eco_2.odb
$(BUILD)/8_metal.spef: $(BUILD)/8_metal.odb
$(BUILD)/8_metal.odb: $(STAMPS)/metal.sha
	$(call openroad_stage,metal_repair.tcl,INPUT=$(BUILD)/8_eco_2.odb SPEF=$(BUILD)/8_eco_2.spef,8_metal)

# fill, final database and GDS, and the views that need no corner
VIEWS := $(BUILD)/views
$(BUILD)/final.gds $(BUILD)/final.def: $(BUILD)/final.odb
$(BUILD)/final.odb: $(STAMPS)/finish.sha
	$(call openroad_stage,finish.tcl,INPUT=$(FINISH_INPUT) VIEWS_DIR=$(VIEWS),9_finish)

# Each clock trunk net's routed and guide length by layer, on the finished block by default
CLOCK_LAYERS_DB ?= $(BUILD)/final.odb
clock-layers:
	DATABASE=$(CLOCK_LAYERS_DB) REPORT=$(REPORTS_DIR)/clock_layers.txt $(OPENROAD) scripts/clock_trunk_layers.tcl 2>&1 | grep '^clock trunk layers'

# The clock trunk at SS, computed from the fitted layer values on the routed wires, beside
# the tree stage's placement estimate, the global-route estimate and the extraction.
# TRUNK_RUNS names the run of each of the four, in that order, for the tables.
TRUNK_CTS_DB ?= $(BUILD)/5_cts.odb
TRUNK_GRT_DB ?= $(BUILD)/6_grt.odb
TRUNK_ROUTE_DB ?= $(BUILD)/7_route.odb
TRUNK_SPEF ?= $(BUILD)/7_route.spef
TRUNK_RUNS ?= route cts grt route
clock-trunk-arithmetic:
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@for entry in computed=$(TRUNK_ROUTE_DB) placement=$(TRUNK_CTS_DB) global_route=$(TRUNK_GRT_DB) extraction=$(TRUNK_ROUTE_DB); do \
	    kind=$${entry%%=*}; \
	    DATABASE=$${entry#*=} PARASITICS=$$kind SPEF=$(TRUNK_SPEF) OUTPUT=$(REPORTS_DIR)/trunk_$$kind.txt \
	        $(OPENROAD) scripts/clock_trunk_arithmetic.tcl > $(LOGS)/trunk_$$kind.log 2>&1 || \
	        { grep -E 'Error|ERROR' $(LOGS)/trunk_$$kind.log | tail -5; exit 1; }; \
	done
	python3 scripts/clock_trunk_arithmetic.py $(foreach kind,computed placement global_route extraction,$(REPORTS_DIR)/trunk_$(kind).txt) \
	    "$(TRUNK_RUNS)" $(REPORTS_DIR)/clock_trunk_arithmetic.rst

# Signal nets whose wires differ between the route stage and the finished block, which
# every ECO round routes again in full
ROUTE_REUSE_BEFORE ?= $(BUILD)/7_route.odb
ROUTE_REUSE_AFTER ?= $(BUILD)/final.odb
route-reuse:
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@BEFORE=$(ROUTE_REUSE_BEFORE) AFTER=$(ROUTE_REUSE_AFTER) REPORT=$(REPORTS_DIR)/route_reuse.txt \
	    $(OPENROAD) scripts/route_reuse.tcl > $(LOGS)/route_reuse.log 2>&1; status=$$?; \
	    grep -E '^route reuse|Error' $(LOGS)/route_reuse.log; exit $$status

# hand-off views
# Each corner's early and late timing views are written together, in a session of their own.
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner)_late.lib $(VIEWS)/$(BLOCK)_$(corner)_early.lib) $(VIEWS)/$(BLOCK).gds
views: $(VIEW_FILES)

$(VIEWS)/$(BLOCK)_%_late.lib $(VIEWS)/$(BLOCK)_%_early.lib: $(BUILD)/final.odb $(LIB)/views.tcl
	$(call openroad_stage,views.tcl,INPUT=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) CORNER=$*,10_views_$*)

$(VIEWS)/$(BLOCK).gds: $(BUILD)/final.gds
	cp $< $@

# view read-back
# The abstract, netlist, SPEF, hand-off SDC and the three timing views are read back in
# OpenROAD, and the GDS in KLayout.
check-views:
	@mkdir -p $(LOGS)
	@status=0; \
	VIEWS=$(VIEWS) CORNERS="$(VIEW_CORNERS)" $(OPENROAD) scripts/check_views.tcl > $(LOGS)/check_views.log 2>&1 || status=1; \
	grep -E '^check views|Error' $(LOGS)/check_views.log; \
	VIEWS=$(VIEWS) GDS=$(VIEWS)/$(BLOCK).gds $(PYTHON_EXE) scripts/check_gds.py || status=1; \
	exit $$status

# Each corner's timing views against the flat netlist with the SPEF, in a session of its
# own. Every corner is compared before the target fails.
STA := sta -threads $(THREADS) -no_init -exit
compare-views:
	@mkdir -p $(LOGS)
	@failed=""; \
	for corner in $(VIEW_CORNERS); do \
	    VIEWS=$(VIEWS) CORNER=$$corner WORK=$(BUILD)/compare_views $(STA) scripts/compare_views.tcl \
	        > $(LOGS)/compare_views_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	    grep -E '^compare views|Error' $(LOGS)/compare_views_$$corner.log; \
	done; \
	test -z "$$failed" || { echo "compare views: failed at$$failed"; exit 1; }

# hand-off folder
# The sign-off run is read from its default out folder and is not rebuilt here, since it
# takes hours; the script fails if the run or any of its reports is missing.
HANDOFF ?= build/handoff
handoff: $(BUILD)/final.odb $(VIEW_FILES)
	rm -rf $(HANDOFF)
	BLOCK=$(BLOCK) scripts/handoff.sh $(BUILD) build/signoff/$(BLOCK) $(HANDOFF)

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

# sign-off
# The whole flow from a clean build folder, the sign-off command, and the project's own
# checks. The sign-off configuration names the files of build/$(BLOCK). Nothing else runs
# beside the sign-off command here, so it takes 12 cores, and it records its figures in
# runs/signoff.csv. Each step's start and end are written to the build folder's
# signoff_times.txt.
SIGNOFF_RUN_CORES := 12
signoff:
	@test "$(BUILD)" = "build/$(BLOCK)" || { echo "signoff: the configuration reads build/$(BLOCK), not $(BUILD)"; exit 1; }
	$(MAKE) --no-print-directory clean
	@mkdir -p $(BUILD)
	@echo "flow start $$(date -u +%FT%TZ)" > $(BUILD)/signoff_times.txt
	$(MAKE) --no-print-directory finish views
	@echo "flow end $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_CORES) --record || status=1; \
	echo "signoff end $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt; \
	$(MAKE) --no-print-directory checks || status=1; \
	echo "checks end $$(date -u +%FT%TZ)" >> $(BUILD)/signoff_times.txt; \
	exit $$status

# project checks
# A check that fails while one of its rows is in signoff/pending is reported as open and
# does not fail the run; any other failure does. Each check names its rows there.
PROJECT_CHECKS := check-rc check-margins check-vt check-clocks check-utilization sim-reset sim-scan bench-internal check-views compare-views
PENDING_ROWS := check-rc=rc_correlation check-margins=stage_margin_place check-margins=stage_margin_cts \
    check-margins=stage_margin_grt check-clocks=clock_arrival sim-scan=scan_shift_sim compare-views=view_timing
checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then continue; fi; \
	    open=""; \
	    for row in $(PENDING_ROWS); do \
	        test "$${row%%=*}" = "$$check" || continue; \
	        if grep -qE "^$${row#*=}\b" signoff/pending 2>/dev/null; then open="$$open $${row#*=}"; fi; \
	    done; \
	    if [ -n "$$open" ]; then echo "$$check: open, listed in signoff/pending as$$open"; \
	    else failed="$$failed $$check"; fi; \
	done; \
	test -z "$$failed" || { echo "checks failed:$$failed"; exit 1; }

check-rc:
	tclsh scripts/check_rc_correlation.tcl $(SETUP) $(REPORTS_DIR)/rc_endpoints.txt

check-margins:
	tclsh scripts/check_margins.tcl $(SETUP) $(REPORTS_DIR)

check-utilization:
	tclsh scripts/check_utilization.tcl $(SETUP) $(REPORTS_DIR)/finish_area.txt

check-vt:
	@mkdir -p $(LOGS)
	DATABASE=$(BUILD)/final.odb REPORT=$(REPORTS_DIR)/check_vt.txt $(OPENROAD) scripts/check_vt.tcl > $(LOGS)/check_vt.log 2>&1 || \
	    { grep -E '^check|Error' $(LOGS)/check_vt.log; exit 1; }
	@grep -E '^check' $(LOGS)/check_vt.log

# Clock arrivals are checked at the slow and the fast corner, and the clock pin slew at the
# typical one, one session each. Every corner runs and reports before a failure at any
# fails the check.
check-clocks:
	@mkdir -p $(LOGS)
	@failed=""; for corner in ss ff tt; do \
	    DATABASE=$(BUILD)/final.odb SPEF=$(VIEWS)/$(BLOCK).spef CORNER=$$corner $(OPENROAD) scripts/check_clocks.tcl \
	        > $(LOGS)/check_clocks_$$corner.log 2>&1; status=$$?; \
	    grep -E '^check|Error' $(LOGS)/check_clocks_$$corner.log; \
	    test $$status -eq 0 || failed="$$failed $$corner"; \
	done; \
	test -z "$$failed" || { echo "check clocks: FAIL at$$failed"; exit 1; }

# gate simulations
# Icarus runs the final netlist on the kit's RVT models, read in place, and the project's
# SRAM models.
SIM_DIR ?= $(BUILD)/sim
SIM_NETLIST ?= $(VIEWS)/$(BLOCK).v
KIT_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_, \
    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v SEQ_RVT_TT_220101.v)
MACRO_MODELS := $(wildcard rtl/models/*.v)

# netlist, bench, run name, plusargs
define gate_sim
	@mkdir -p $(SIM_DIR)
	scripts/sim_netlist.sh $(1) $(SIM_DIR)/$(3).v
	iverilog -g2012 -o $(SIM_DIR)/$(3).vvp -s $(2) scripts/sim_cells.sv scripts/$(2).sv $(SIM_DIR)/$(3).v \
	    $(KIT_MODELS) $(MACRO_MODELS) > $(SIM_DIR)/$(3).compile.log 2>&1 || { grep -v 'sorry: ifnone' $(SIM_DIR)/$(3).compile.log | tail -20; exit 1; }
	timeout 3600 vvp -n $(SIM_DIR)/$(3).vvp $(4) > $(SIM_DIR)/$(3).log 2>&1; \
	    grep -E ' sim: ' $(SIM_DIR)/$(3).log | tail -12; grep -q ' sim: PASS' $(SIM_DIR)/$(3).log
endef

sim-reset:
	$(call gate_sim,$(SIM_NETLIST),reset_sim_tb,reset)

sim-scan:
	$(call gate_sim,$(SIM_NETLIST),scan_sim_tb,scan,+chains=$(REPORTS_DIR)/scan_chains.txt)

# layer rc fit
# Fits the estimates' resistance and capacitance to this block's extraction, from the
# database of the route stage. The result is a report, taken into the flow's defaults or
# the block's setup by hand.
layer-rc:
	@mkdir -p $(LOGS)
	DATABASE=$(BUILD)/7_route.odb SPEF=$(BUILD)/7_route.spef OUTPUT=$(REPORTS_DIR)/layer_rc_nets.csv \
	    $(OPENROAD) scripts/layer_rc_nets.tcl > $(LOGS)/layer_rc.log 2>&1 || { tail -20 $(LOGS)/layer_rc.log; exit 1; }
	python3 scripts/fit_layer_rc.py $(REPORTS_DIR)/layer_rc_nets.csv $(REPORTS_DIR)/layer_rc_fit.txt

# Map of a detailed route's violations against the placed objects, from the route stage's
# report (ROUTE_REPORT names another, such as route_drc.rpt-1.rpt, which the router writes
# after its second pass) and the global-routed database.
PYTHON_EXE ?= python3
ROUTE_REPORT ?= $(REPORTS_DIR)/route_drc.rpt
MAP_NAME ?= route_map
violation-map:
	@mkdir -p $(LOGS)
	DATABASE=$(BUILD)/6_grt.odb CONTEXT=$(REPORTS_DIR)/route_context.txt \
	    $(OPENROAD) scripts/route_context.tcl > $(LOGS)/route_context.log 2>&1 || { tail -20 $(LOGS)/route_context.log; exit 1; }
	$(PYTHON_EXE) scripts/route_violation_map.py $(REPORTS_DIR)/route_context.txt $(ROUTE_REPORT) \
	    $(REPORTS_DIR)/$(MAP_NAME).txt runs/$(MAP_NAME).png
	@cat $(REPORTS_DIR)/$(MAP_NAME).txt

# The worst endpoints' estimate against extraction again, under the present
# layer values, from the route stage's database. RC_DATABASE can name a copy of the global
# route stage's database routed again, whose netlist is the route stage's.
RC_DATABASE ?= $(BUILD)/7_route.odb
rc-endpoints:
	@mkdir -p $(LOGS)
	DATABASE=$(RC_DATABASE) SPEF=$(BUILD)/7_route.spef OUTPUT=$(REPORTS_DIR)/rc_endpoints_refit.txt \
	    $(OPENROAD) scripts/rc_compare.tcl > $(LOGS)/rc_compare.log 2>&1 || { tail -20 $(LOGS)/rc_compare.log; exit 1; }
	tclsh scripts/check_rc_correlation.tcl $(SETUP) $(REPORTS_DIR)/rc_endpoints_refit.txt

# Each worst endpoint's slack difference split into launch clock, capture clock and data,
# then by net, and grouped by kind of net, for the worst endpoints by estimate and by
# extraction.
rc-decompose:
	@mkdir -p $(LOGS)
	DATABASE=$(RC_DATABASE) SPEF=$(BUILD)/7_route.spef OUTPUT=$(REPORTS_DIR)/rc_decompose \
	    $(OPENROAD) scripts/rc_decompose.tcl > $(LOGS)/rc_decompose.log 2>&1 || { tail -20 $(LOGS)/rc_decompose.log; exit 1; }
	python3 scripts/rc_decompose.py $(REPORTS_DIR)/rc_decompose $(REPORTS_DIR)/rc_decompose.txt

# Checks that reach inside the design, outside the sign-off bench, which must not: the order
# of the APB bridge's capture against its synchronizer, and the counters' high words from a
# deposit just below 2^32.
bench-internal:
	THREADS=4 BUILD=$(BUILD)/bench_internal scripts/bench_internal.sh

# bad inputs
# Each check is run once on its bad input from tests/cases and must fail with its own
# complaint.
CASE_DIR := $(BUILD)/cases

# command, expected text, name
define expect_failure
	@mkdir -p $(CASE_DIR)
	@if $(1) > $(CASE_DIR)/$(3).log 2>&1; then echo "$(3): check passed a bad input"; exit 1; fi
	@grep -q -- "$(2)" $(CASE_DIR)/$(3).log || { echo "$(3): failed without '$(2)'"; tail -5 $(CASE_DIR)/$(3).log; exit 1; }
	@echo "$(3): failed as expected ($(2))"
endef

checks-fail:
	$(call expect_failure,env BUILD=$(CASE_DIR)/early_capture scripts/bench_internal.sh rtl/apb_bridge.sv=tests/cases/apb_bridge_early_capture.sv,after the first synchronizer stage could see the request level,apb_bridge_early_capture)
	@mkdir -p $(CASE_DIR)/early_done
	cp rtl/control_registers.sv $(CASE_DIR)/early_done/control_registers.sv
	patch -s $(CASE_DIR)/early_done/control_registers.sv tests/cases/control_registers_early_done.patch
	$(call expect_failure,env THREADS=4 BUILD=$(CASE_DIR)/early_done RUNS=walk_access scripts/bench_internal.sh rtl/control_registers.sv=$(CASE_DIR)/early_done/control_registers.sv,APB read of 0x014: expected,control_registers_early_done)
	$(call expect_failure,scripts/check_shared_flow.sh $(BLOCK) tests/cases/shared_flow_named,timing.tcl:33: fakeram7_64x256,shared_flow_named)
	$(call expect_failure,python3 scripts/fit_layer_rc.py tests/cases/layer_rc_unextracted.csv,no net a positive resistance,layer_rc_unextracted)
	$(call expect_failure,tclsh scripts/check_rc_correlation.tcl $(SETUP) tests/cases/rc_endpoints_drift.txt,extracted 24.8 ps,rc_drift)
	$(call expect_failure,tclsh scripts/check_margins.tcl $(SETUP) tests/cases/margins_missed,cts: worst setup slack,margins_missed)
	$(call expect_failure,tclsh scripts/check_utilization.tcl $(SETUP) tests/cases/finish_area_crowded.txt,limit 65%,utilization_crowded)
	$(call expect_failure,$(MAKE) --no-print-directory route-reuse ROUTE_REUSE_AFTER=$(CASE_DIR)/missing.odb,no database,route_reuse_missing)
	$(call expect_failure,env INPUT=$(BUILD)/8_eco_2.odb SPEF=$(BUILD)/8_eco_2.spef OUTPUT=$(CASE_DIR)/metal_missing.odb \
	    CASE=tests/cases/metal_repair_missing_net.tcl $(OPENROAD) $(LIB)/metal_repair.tcl,metal repair: no net no_such_net,metal_repair_missing_net)
	$(call expect_failure,env INPUT=$(BUILD)/8_eco_2.odb SPEF=$(BUILD)/8_eco_2.spef OUTPUT=$(CASE_DIR)/metal_foreign.odb \
	    CASE=tests/cases/metal_repair_foreign_clock_net.tcl $(OPENROAD) $(LIB)/metal_repair.tcl,is not on the clock path of clock_macro_buffer_1,metal_repair_foreign_clock_net)
	$(call expect_failure,env DATABASE=$(BUILD)/8_eco.odb REPORT=$(CASE_DIR)/vt.txt CASE=tests/cases/vt_slvt_swap.tcl \
	    $(OPENROAD) scripts/check_vt.tcl,above the cap,vt_slvt_swap)
	$(call expect_failure,env DATABASE=$(BUILD)/final.odb SPEF=$(VIEWS)/$(BLOCK).spef CORNER=ss CASE=tests/cases/clocks_late_sram.tcl \
	    REPORTS_DIR=$(CASE_DIR) $(OPENROAD) scripts/check_clocks.tcl,SRAM u_context_store,clocks_late_sram)
	$(call expect_failure,env DATABASE=$(BUILD)/final.odb SPEF=$(VIEWS)/$(BLOCK).spef CORNER=ss CASE=tests/cases/clocks_weak_trunk.tcl \
	    REPORTS_DIR=$(CASE_DIR) $(OPENROAD) scripts/check_clocks.tcl,FAIL trunk sink,clocks_weak_trunk)
	$(call expect_failure,env DATABASE=$(BUILD)/final.odb SPEF=$(VIEWS)/$(BLOCK).spef CORNER=tt CASE=tests/cases/clocks_weak_sram_driver.tcl \
	    REPORTS_DIR=$(CASE_DIR) $(OPENROAD) scripts/check_clocks.tcl,FAIL clock pin u_context_store,clocks_weak_sram_driver)
	$(call expect_failure,env DATABASE=$(BUILD)/final.odb SPEF=$(VIEWS)/$(BLOCK).spef CORNER=ss CASE=tests/cases/clocks_late_hold_gate.tcl \
	    REPORTS_DIR=$(CASE_DIR) $(OPENROAD) scripts/check_clocks.tcl,crossing: ,clocks_late_hold_gate)
	DATABASE=$(BUILD)/final.odb OUTPUT=$(CASE_DIR)/reset_lost.v CASE=tests/cases/reset_lost.tcl \
	    $(OPENROAD) scripts/case_netlist.tcl > $(CASE_DIR)/reset_lost_netlist.log 2>&1
	$(call expect_failure,$(MAKE) --no-print-directory sim-reset SIM_NETLIST=$(CASE_DIR)/reset_lost.v SIM_DIR=$(CASE_DIR)/sim,FAIL fab_rsp_tvalid is x,reset_lost)
	DATABASE=$(BUILD)/final.odb OUTPUT=$(CASE_DIR)/scan_cut.v CASE=tests/cases/scan_cut.tcl \
	    $(OPENROAD) scripts/case_netlist.tcl > $(CASE_DIR)/scan_cut_netlist.log 2>&1
	$(call expect_failure,$(MAKE) --no-print-directory sim-scan SIM_NETLIST=$(CASE_DIR)/scan_cut.v SIM_DIR=$(CASE_DIR)/sim,FAIL chain 3 gave,scan_cut)
	tclsh tests/cases/views_late_output.tcl $(VIEWS)/$(BLOCK)_ss_late.lib $(CASE_DIR)/views_late_output.lib
	$(call expect_failure,env VIEWS=$(VIEWS) CORNER=ss WORK=$(CASE_DIR)/views_late_output LIBERTY=$(CASE_DIR)/views_late_output.lib \
	    $(STA) scripts/compare_views.tcl,drv_sq_data\[0\]: setup slack,views_late_output)

clean:
	rm -rf $(BUILD)
