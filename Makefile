# ==========================================================================
# Makefile  Larkspur-REN implementation flow
# ==========================================================================

DESIGN    := larkspur_ren
# The thread count of the run in runs/signoff.csv. Placement and routing
# repeat exactly only at a fixed count, so another count gives another block.
THREADS   ?= 14

BUILD     ?= build/flow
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
FLOORPLAN_INPUTS    := $(PNR_INPUTS) flow/lib/floorplan.tcl flow/lib/scan.tcl $(BLOCK)/outline.tcl $(BLOCK)/floorplan.tcl $(BLOCK)/pdn.tcl
GLOBAL_PLACE_INPUTS := $(PNR_INPUTS) flow/lib/global_place.tcl flow/lib/scan.tcl
PLACE_INPUTS        := $(PNR_INPUTS) flow/lib/place.tcl flow/lib/spares.tcl $(BLOCK)/margins.tcl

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
CTS_INPUTS          := $(PNR_INPUTS) flow/lib/cts.tcl flow/lib/report.tcl flow/lib/hold.tcl flow/lib/clock_columns.tcl $(BLOCK)/clock.tcl $(BLOCK)/margins.tcl
GROUTE_INPUTS       := $(PNR_INPUTS) flow/lib/global_route.tcl flow/lib/report.tcl flow/lib/hold.tcl flow/lib/clock_columns.tcl $(BLOCK)/routing.tcl $(BLOCK)/margins.tcl
ROUTE_INPUTS        := $(PNR_INPUTS) flow/lib/route.tcl flow/lib/report.tcl $(BLOCK)/routing.tcl
ECO_INPUTS          := $(PNR_INPUTS) flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/eco_route.sh flow/lib/eco_pass.sh flow/lib/routed.tcl flow/lib/report.tcl flow/lib/hold.tcl $(BLOCK)/routing.tcl $(BLOCK)/margins.tcl
CLEAN_INPUTS        := $(PNR_INPUTS) flow/lib/eco_clean.tcl flow/lib/routed.tcl flow/lib/report.tcl $(BLOCK)/routing.tcl
FINISH_INPUTS       := $(PNR_INPUTS) flow/lib/finish.tcl flow/lib/report.tcl constraints/shift.sdc

$(eval $(call stamp,cts,$(CTS_INPUTS) $(TECH)/tech.tcl $(RESULTS)/3_place.odb))
$(eval $(call stamp,global_route,$(GROUTE_INPUTS) $(TECH)/tech.tcl $(RESULTS)/4_cts.odb))
$(eval $(call stamp,route,$(ROUTE_INPUTS) $(TECH)/tech.tcl $(RESULTS)/5_1_global_route.odb))
$(eval $(call stamp,eco,$(ECO_INPUTS) $(TECH)/tech.tcl $(RESULTS)/5_route.odb $(RESULTS)/5_route.spef))
$(eval $(call stamp,eco_clean,$(CLEAN_INPUTS) $(TECH)/tech.tcl $(RESULTS)/5_eco.odb))
$(eval $(call stamp,finish,$(FINISH_INPUTS) $(TECH)/tech.tcl $(RESULTS)/5_eco_clean.odb))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha | $(RESULTS)/3_place.odb
	$(call run,4_cts,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/cts.tcl)

$(RESULTS)/5_1_global_route.odb: $(STAMPS)/global_route.sha | $(RESULTS)/4_cts.odb
	$(call run,5_1_global_route,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/global_route.tcl)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha | $(RESULTS)/5_1_global_route.odb
	$(call run,5_route,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/route.tcl)

# Repair, then detailed route sessions until the router gets through, and
# a second pass on the ECO-routed block if the first left a miss
$(RESULTS)/5_eco.odb: $(STAMPS)/eco.sha | $(RESULTS)/5_route.odb
	$(call run,5_eco,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/eco.tcl)
	$(call run,5_eco_route,flow/lib/eco_route.sh $(OPENROAD) $(THREADS))
	$(call run,5_eco_pass,flow/lib/eco_pass.sh $(OPENROAD) $(THREADS))

# The nets at any marker that the ECO left are routed again
$(RESULTS)/5_eco_clean.odb: $(STAMPS)/eco_clean.sha | $(RESULTS)/5_eco.odb
	$(call run,5_eco_clean,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/eco_clean.tcl)

# One session writes the database, netlist, DEF and GDS together
$(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.def $(RESULTS)/final.gds &: $(STAMPS)/finish.sha | $(RESULTS)/5_eco_clean.odb
	$(call run,6_finish,$(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/finish.tcl)

# ==========================================================================
# Hand-off views
# ==========================================================================

# The netlist of record is $(DESIGN).v. Sign-off reads final.odb and writes
# its netlist from it without the cells that have no signal pin, which
# gives this file and final.v exactly. $(DESIGN)_physical.v adds the taps,
# fill and decaps, with every cell's supply pins.
VIEWS        := $(RESULTS)/views
VIEWS_INPUTS := $(PNR_INPUTS) flow/lib/views.tcl constraints/shift.sdc
VIEWS_COMMON := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_physical.v \
                $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
VIEWS_CORNER := $(foreach corner,slow typical fast,$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)

$(eval $(call stamp,views,$(VIEWS_INPUTS) $(TECH)/tech.tcl $(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.gds))

# One session a corner. The slow session extracts the SPEF and writes the
# views common to every corner. ASAP7 has one set of extraction rules, so
# the typical and fast sessions copy that SPEF under their own names.
$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.spef $(VIEWS_COMMON) &: $(STAMPS)/views.sha | $(RESULTS)/final.odb
	$(call run,7_views_slow,env VIEW_CORNER=slow $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/views.tcl)

$(VIEWS)/$(DESIGN)_typical.lib $(VIEWS)/$(DESIGN)_typical.spef &: $(VIEWS)/$(DESIGN)_slow.spef
	$(call run,7_views_typical,env VIEW_CORNER=typical VIEW_SPEF=$< $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/views.tcl)

$(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_fast.spef &: $(VIEWS)/$(DESIGN)_slow.spef
	$(call run,7_views_fast,env VIEW_CORNER=fast VIEW_SPEF=$< $(OPENROAD) -exit -no_init -threads $(THREADS) flow/lib/views.tcl)

# Every view read back against the final database
$(REPORTS)/check_views.txt: $(VIEWS_CORNER) $(VIEWS_COMMON) scripts/check_views.tcl
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "check_views: checking $(VIEWS)"
	@rm -f $@
	@env CHECK_DB=$(RESULTS)/final.odb $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_views.tcl \
	    > $(LOGS)/check_views.log 2>&1; \
	    status=$$?; \
	    cat $@ 2> /dev/null || tail -20 $(LOGS)/check_views.log; \
	    exit $$status

.PHONY: views

views: $(VIEWS_CORNER) $(VIEWS_COMMON) $(REPORTS)/check_views.txt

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

.PHONY: cts global-route route eco finish

cts:          $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_global_route.odb
route:        $(RESULTS)/5_route.odb
eco:          $(RESULTS)/5_eco.odb
finish:       $(RESULTS)/final.odb $(RESULTS)/final.v $(RESULTS)/final.def $(RESULTS)/final.gds

# ==========================================================================
# Sign-off and CI
# ==========================================================================

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT    ?= build/signoff

.PHONY: function xcheck early ci eco-pass-test verdict-test

# RTL checks: lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

# Four-state check of the outputs after reset
xcheck:
	scripts/xcheck.sh

# Constraints and taps on the globally placed database
early: $(RESULTS)/3_1_global_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(RESULTS)/3_1_global_place.odb --out $(SIGNOFF_OUT)/early -j $(THREADS)

# The test command of the README; make stops at the first failing step
ci: function xcheck ci-flow early eco-pass-test verdict-test
	@echo "ci: 6 passed, 0 failed"

# Decisions of the ECO stage's second pass, on written inputs
eco-pass-test:
	tests/cases/eco_pass_test.sh

# The summary rule of make signoff, on written summaries
verdict-test:
	tests/cases/verdict_test.sh

# Full sign-off of the final block, then the project's own checks on it.
# Every step runs whatever the one before gave, and make fails unless
# sign-off says SIGNOFF PASS and every own check passes. RECORD=1 writes
# the run's figures to runs/signoff.csv.
FINAL_DB   := $(RESULTS)/final.odb
OWN_CHECKS := scan-shift xcheck check-vt check-utilization check-clock-cells check-rc check-margin

.PHONY: signoff signoff-run

signoff: finish views
	$(MAKE) --no-print-directory signoff-run

signoff-run:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT)/$(DESIGN) -j $(THREADS) $(if $(RECORD),--record) \
	    2>&1 | tee $(SIGNOFF_OUT)/$(DESIGN).txt; \
	    verdict=$$(tail -1 $(SIGNOFF_OUT)/$(DESIGN).txt); \
	    echo "signoff: $$verdict" >> $(SIGNOFF_OUT)/summary.txt
	@for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_DB); then \
	        echo "$$check: PASS" >> $(SIGNOFF_OUT)/summary.txt; \
	    else \
	        echo "$$check: FAIL" >> $(SIGNOFF_OUT)/summary.txt; \
	    fi; \
	done
	@echo; cat $(SIGNOFF_OUT)/summary.txt
	@$(MAKE) --no-print-directory signoff-verdict

# The summary passes only if sign-off's verdict is SIGNOFF PASS and every
# own check says PASS. Sign-off's verdict line goes on after the word PASS
# ("SIGNOFF PASS larkspur_ren: 28 passed; ..."). The rule matched only a
# bare "SIGNOFF PASS" before, so run r34 ended in a failure with every
# line of its summary passing. tests/cases/verdict_test.sh holds the
# rule to passing and failing summaries.
.PHONY: signoff-verdict
signoff-verdict:
	@test -s $(SIGNOFF_OUT)/summary.txt || { echo "signoff-verdict: no summary in $(SIGNOFF_OUT)"; exit 1; }
	@grep -q "^signoff: SIGNOFF PASS " $(SIGNOFF_OUT)/summary.txt || { echo "signoff-verdict: sign-off did not pass"; exit 1; }
	@! grep -v -e "^signoff: SIGNOFF PASS " -e "^[a-z-]*: PASS$$" $(SIGNOFF_OUT)/summary.txt

# ==========================================================================
# Routed checks
# ==========================================================================

# Run with CHECK_DB set to the routed or final database
CTS_DB ?= $(RESULTS)/4_cts.odb

.PHONY: check-rc check-margin correlation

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

# Figures of the integration notes on the finished block, one session a
# corner, into reports/integration_figures_CORNER.txt
.PHONY: integration-figures
integration-figures: $(FINAL_DB) $(VIEWS_CORNER)
	@mkdir -p $(LOGS) $(REPORTS)
	@for corner in slow typical fast; do \
	    echo "integration_figures: $$corner corner of $(FINAL_DB)"; \
	    env CHECK_DB=$(FINAL_DB) FIGURES_CORNER=$$corner \
	        $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/integration_figures.tcl \
	        > $(LOGS)/integration_figures_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/integration_figures_$$corner.log; exit 1; }; \
	done

# Spread of the core_clk tree's levels across its registers, on the
# clock-tree database (placement estimate) and on the finished block at
# each corner (its views' SPEF), into reports/clock_levels_*.txt
.PHONY: clock-levels
clock-levels: $(CTS_DB) $(FINAL_DB) $(VIEWS_CORNER)
	@mkdir -p $(LOGS) $(REPORTS)
	@env CHECK_DB=$(CTS_DB) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_levels.tcl \
	    > $(LOGS)/clock_levels_tree.log 2>&1 || { tail -20 $(LOGS)/clock_levels_tree.log; exit 1; }
	@mv $(REPORTS)/clock_levels_slow.txt $(REPORTS)/clock_levels_tree.txt
	@for corner in slow typical fast; do \
	    env CHECK_DB=$(FINAL_DB) LEVELS_CORNER=$$corner LEVELS_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	        $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/clock_levels.tcl \
	        > $(LOGS)/clock_levels_$$corner.log 2>&1 || { tail -20 $(LOGS)/clock_levels_$$corner.log; exit 1; }; \
	done
	@cat $(REPORTS)/clock_levels_tree.txt $(REPORTS)/clock_levels_slow.txt

# Hold slack at FF of every endpoint after the clock tree, global route,
# route and ECO, and its loss against the hold margins, in
# reports/hold_margins.txt
HOLD_STAGES := clock_tree:4_cts.odb global_route:5_1_global_route.odb route:5_route.odb eco:5_eco.odb
.PHONY: hold-margins
hold-margins:
	@mkdir -p $(LOGS) $(REPORTS)
	@for entry in $(HOLD_STAGES); do \
	    stage=$${entry%%:*}; \
	    database=$(RESULTS)/$${entry#*:}; \
	    spef=; \
	    case $$stage in route|eco) spef=$${database%.odb}.spef;; esac; \
	    env HOLD_STAGE=$$stage HOLD_DB=$$database HOLD_SPEF=$$spef \
	        $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/hold_margins.tcl > $(LOGS)/hold_$$stage.log 2>&1 \
	        || { tail -5 $(LOGS)/hold_$$stage.log; exit 1; }; \
	done
	@env HOLD_COMPARE="$(foreach entry,$(HOLD_STAGES),$(firstword $(subst :, ,$(entry))))" \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/hold_margins.tcl > $(LOGS)/hold_margins.log 2>&1 \
	    || { tail -5 $(LOGS)/hold_margins.log; exit 1; }
	@cat $(REPORTS)/hold_margins.txt

# Reach from each register and clock gate to its nearest spare cluster on
# the placed block, with the ones past the reach of specification section
# 8.5 by module, in reports/spare_reach.txt
.PHONY: spare-reach
spare-reach: $(RESULTS)/3_place.odb
	@mkdir -p $(LOGS) $(REPORTS)
	@env CHECK_DB=$(RESULTS)/3_place.odb $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/spare_reach.tcl \
	    > $(LOGS)/spare_reach.log 2>&1 || { tail -5 $(LOGS)/spare_reach.log; exit 1; }
	@cat $(REPORTS)/spare_reach.txt

# Vertical guide edges of the top clock layer in global-route columns
# whose every track lies under a strap, by net, in reports/strap_guides.txt
.PHONY: strap-guides
strap-guides: $(RESULTS)/5_1_global_route.odb
	@mkdir -p $(LOGS) $(REPORTS)
	@env CHECK_DB=$(RESULTS)/5_1_global_route.odb $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/strap_guides.tcl \
	    > $(LOGS)/strap_guides.log 2>&1 || { tail -5 $(LOGS)/strap_guides.log; exit 1; }
	@cat $(REPORTS)/strap_guides.txt

# One first global route of the clock-tree database with other router
# options or layer resistances, judged on its estimate against the
# clock-tree record that check-margin writes. It repairs nothing and
# writes no database. TRIAL_NAME names the report, and TRIAL_CRITICAL,
# TRIAL_RESISTANCE_AWARE and TRIAL_LAYER_R set what is tried (see the
# script).
TRIAL_NAME ?= trial
.PHONY: global-route-trial
global-route-trial: $(CTS_DB)
	@mkdir -p $(LOGS) $(REPORTS)
	@test -f $(REPORTS)/4_cts_slacks.txt || { echo "global-route-trial: run make check-margin first for the clock-tree record"; exit 1; }
	env TRIAL_DB=$(CTS_DB) TRIAL_RECORD=$(REPORTS)/4_cts_slacks.txt \
	    TRIAL_REPORT=$(REPORTS)/global_route_trial_$(TRIAL_NAME).txt \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/global_route_trial.tcl \
	    > $(LOGS)/global_route_trial_$(TRIAL_NAME).log 2>&1 \
	    || { tail -20 $(LOGS)/global_route_trial_$(TRIAL_NAME).log; exit 1; }
	@cat $(REPORTS)/global_route_trial_$(TRIAL_NAME).txt

# Every endpoint's setup slack at each stage, one session a database, and
# the loss of the 1,000 worst routed endpoints against the clock tree in
# correlation.txt. It reads the databases of the build folder as they
# are, and the routed stages read the SPEF that they wrote.
CORRELATION_STAGES := synthesis:1_synth.v placement:3_place.odb clock_tree:4_cts.odb \
                      global_route:5_1_global_route.odb route:5_route.odb eco:5_eco.odb

correlation:
	@mkdir -p $(LOGS) $(REPORTS)
	@rm -f $(REPORTS)/correlation.txt $(REPORTS)/correlation_*.txt
	@for entry in $(CORRELATION_STAGES); do \
	    stage=$${entry%%:*}; \
	    database=$(RESULTS)/$${entry#*:}; \
	    spef=; \
	    case $$stage in route|eco) spef=$${database%.odb}.spef;; esac; \
	    echo "correlation: recording $$stage from $$database"; \
	    env CORRELATION_STAGE=$$stage CORRELATION_DB=$$database CORRELATION_SPEF=$$spef \
	        $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/correlation.tcl > $(LOGS)/correlation_$$stage.log 2>&1 \
	        || { tail -5 $(LOGS)/correlation_$$stage.log; exit 1; }; \
	done
	@env CORRELATION_COMPARE="$(foreach entry,$(CORRELATION_STAGES),$(firstword $(subst :, ,$(entry))))" \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/correlation.tcl > $(LOGS)/correlation.log 2>&1 \
	    || { tail -5 $(LOGS)/correlation.log; exit 1; }
	@head -32 $(REPORTS)/correlation.txt
