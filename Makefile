# ==========================================================================
# Makefile  Larkspur-REN implementation flow
# ==========================================================================

DESIGN    := larkspur_ren
THREADS   ?= 4

BUILD     := build/flow
TECH      := $(BUILD)/tech
RESULTS   := $(BUILD)/$(DESIGN)
REPORTS   := $(RESULTS)/reports
LOGS      := $(RESULTS)/logs
STAMPS    := $(RESULTS)/stamps
BLOCK     := flow/$(DESIGN)

YOSYS     ?= yosys
OPENROAD  ?= openroad
TIME      := /usr/bin/time -f "%e s, %M kB peak"

export DESIGN_JSON     := design.json
export BLOCK_DIR       := $(BLOCK)
export TECH_TCL        := $(TECH)/tech.tcl
export FLOW_RESULTS    := $(RESULTS)
export FLOW_THREADS    := $(THREADS)
export SYNTH_NETLIST   := $(RESULTS)/1_synth.v
export SYNTH_REPORTS   := $(REPORTS)
export TMPDIR          := /tmp
export FLOW_HOME       ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ==========================================================================
# Stage inputs
# ==========================================================================

# The files whose content decides each stage, beside the stage before it
TECH_INPUTS         := flow/tech/asap7_setup.tcl
SYNTH_INPUTS        := design.json $(RTL) flow/lib/synth.tcl $(BLOCK)/margins.tcl
PNR_INPUTS          := flow/lib/common.tcl $(BLOCK)/setup.tcl constraints/func.sdc
FLOORPLAN_INPUTS    := $(PNR_INPUTS) flow/lib/floorplan.tcl flow/lib/scan.tcl $(BLOCK)/floorplan.tcl $(BLOCK)/pdn.tcl
GLOBAL_PLACE_INPUTS := $(PNR_INPUTS) flow/lib/global_place.tcl flow/lib/scan.tcl
PLACE_INPUTS        := $(PNR_INPUTS) flow/lib/place.tcl $(BLOCK)/margins.tcl

# ==========================================================================
# Content stamps
# ==========================================================================

# A stamp holds one hash of its stage's inputs, the previous stage's
# output and the thread count. It is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new date.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo "threads $(THREADS)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,tech,$(TECH_INPUTS)))
$(eval $(call stamp,synth,$(SYNTH_INPUTS) $(TECH)/tech.tcl))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS) $(TECH)/tech.tcl $(RESULTS)/1_synth.v))
$(eval $(call stamp,global_place,$(GLOBAL_PLACE_INPUTS) $(TECH)/tech.tcl $(RESULTS)/2_floorplan.odb))
$(eval $(call stamp,place,$(PLACE_INPUTS) $(TECH)/tech.tcl $(RESULTS)/3_1_global_place.odb))

# Run one stage with its log, run time and peak memory
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@$(TIME) -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; }
	@echo "$(1): done in $$(cat $(LOGS)/$(1).time)"
endef

# ==========================================================================
# Stages
# ==========================================================================

$(TECH)/tech.tcl: $(STAMPS)/tech.sha
	$(call run,0_tech,tclsh flow/tech/asap7_setup.tcl $(TECH))

$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha | $(TECH)/tech.tcl
	$(call run,1_synth,$(YOSYS) -c flow/lib/synth.tcl)
	@cp $@ $(RESULTS)/synth.v

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(RESULTS)/1_synth.v
	$(call run,2_floorplan,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/floorplan.tcl)

$(RESULTS)/3_1_global_place.odb: $(STAMPS)/global_place.sha | $(RESULTS)/2_floorplan.odb
	$(call run,3_1_global_place,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/global_place.tcl)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha | $(RESULTS)/3_1_global_place.odb
	$(call run,3_place,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/place.tcl)

# Clock tree, routing and finishing, each after the stage before it
CTS_INPUTS          := $(PNR_INPUTS) flow/lib/cts.tcl flow/lib/report.tcl $(BLOCK)/clock.tcl $(BLOCK)/margins.tcl
ROUTE_INPUTS        := $(PNR_INPUTS) flow/lib/route.tcl flow/lib/report.tcl
FINISH_INPUTS       := $(PNR_INPUTS) flow/lib/finish.tcl flow/lib/report.tcl constraints/shift.sdc

$(eval $(call stamp,cts,$(CTS_INPUTS) $(TECH)/tech.tcl $(RESULTS)/3_place.odb))
$(eval $(call stamp,route,$(ROUTE_INPUTS) $(TECH)/tech.tcl $(RESULTS)/4_cts.odb))
$(eval $(call stamp,finish,$(FINISH_INPUTS) $(TECH)/tech.tcl $(RESULTS)/5_route.odb))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	$(call run,4_cts,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/cts.tcl)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/4_cts.odb
	$(call run,5_route,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/route.tcl)

# One session writes the database, netlist, DEF and GDS together
$(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.def $(RESULTS)/final.gds &: $(STAMPS)/finish.sha | $(RESULTS)/5_route.odb
	$(call run,6_finish,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/finish.tcl)

# ==========================================================================
# Targets
# ==========================================================================

.DELETE_ON_ERROR:

.PHONY: tech synth floorplan global-place place ci-flow check-flow check-floorplan check-vt check-utilization check-utilization-run check-clock-cells check-clock-cells-run scan-shift clean-flow FORCE

tech:         $(TECH)/tech.tcl
synth:        $(RESULTS)/1_synth.v
floorplan:    $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_1_global_place.odb
place:        $(RESULTS)/3_place.odb

# CI: the flow through global placement, then its constraint, macro,
# supply, floorplan and scan checks on that database
ci-flow: global-place
	$(MAKE) --no-print-directory -k check-flow check-floorplan CHECK_DB=$(RESULTS)/3_1_global_place.odb

# A check prints its report whether it passes or not
CHECK_DB ?= $(RESULTS)/3_place.odb

define check
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): checking $(CHECK_DB)"
	@rm -f $(REPORTS)/$(1).txt
	@env CHECK_DB=$(CHECK_DB) $(OPENROAD) -exit -no_init -threads $(THREADS) $(2) > $(LOGS)/$(1).log 2>&1; \
	    status=$$?; \
	    cat $(REPORTS)/$(1).txt 2> /dev/null || tail -20 $(LOGS)/$(1).log; \
	    exit $$status
endef

check-flow: $(CHECK_DB)
	$(call check,check_flow,flow/lib/check_flow.tcl)

check-floorplan: $(CHECK_DB)
	$(call check,check_floorplan,scripts/check_floorplan.tcl)

check-vt: $(CHECK_DB)
	$(call check,check_vt,scripts/check_vt.tcl)

check-utilization: $(CHECK_DB)
	env FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb $(MAKE) --no-print-directory check-utilization-run

check-utilization-run:
	$(call check,check_utilization,scripts/check_utilization.tcl)

# Clock-network cell rules on a database with its tree, against the placed one
check-clock-cells: $(CHECK_DB)
	env PLACED_DB=$(RESULTS)/3_place.odb $(MAKE) --no-print-directory check-clock-cells-run

check-clock-cells-run:
	$(call check,check_clock_cells,scripts/check_clock_cells.tcl)

# Scan shift simulation through every chain of the placed netlist
scan-shift: $(CHECK_DB)
	scripts/scan_shift.sh $(CHECK_DB) $(RESULTS)/scan_shift

clean-flow:
	rm -rf $(BUILD)

.PHONY: cts route finish

cts:          $(RESULTS)/4_cts.odb
route:        $(RESULTS)/5_route.odb
finish:       $(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.def $(RESULTS)/final.gds

# ==========================================================================
# Sign-off and CI
# ==========================================================================

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    := build/signoff

.PHONY: function xcheck early ci

# RTL checks: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

# Four-state check of the outputs after reset
xcheck:
	scripts/xcheck.sh

# Constraints and taps on the globally placed database
early: $(RESULTS)/3_1_global_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_1_global_place.odb --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The test command of the README; make stops at the first failing step
ci: function xcheck ci-flow early
	@echo "ci: 4 passed, 0 failed"

# ==========================================================================
# Routed checks
# ==========================================================================

# Run with CHECK_DB set to the routed or final database
CTS_DB ?= $(RESULTS)/4_cts.odb

.PHONY: check-rc check-margin

# Wire capacitance by layer against extraction of the routed block
check-rc: $(CHECK_DB)
	$(call check,check_rc,scripts/check_rc.tcl)

# Setup slack lost by routing. Every endpoint's slack after the clock tree
# is recorded first, and the 1,000 worst routed endpoints are held to it.
check-margin: $(CTS_DB) $(CHECK_DB)
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "check_margin: checking $(CHECK_DB) against $(CTS_DB)"
	@rm -f $(REPORTS)/4_cts_slacks.txt $(REPORTS)/check_margin.txt
	@env CHECK_DB=$(CTS_DB) SLACK_RECORD=$(REPORTS)/4_cts_slacks.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_margin.tcl > $(LOGS)/check_margin_cts.log 2>&1 \
	    || { tail -20 $(LOGS)/check_margin_cts.log; exit 1; }
	@env CHECK_DB=$(CHECK_DB) CLOCK_TREE_SLACKS=$(REPORTS)/4_cts_slacks.txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_margin.tcl > $(LOGS)/check_margin.log 2>&1; \
	    status=$$?; \
	    grep -A10 "^check_margin:" $(LOGS)/check_margin.log || tail -20 $(LOGS)/check_margin.log; \
	    exit $$status
