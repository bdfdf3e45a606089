# ======================================================================
# Makefile   evm_analyzer build, flow and CI targets
# ======================================================================

DESIGN    := evm_analyzer
BUILD     ?= build
OUT       := $(BUILD)/$(DESIGN)
LOGS      := $(OUT)/logs
# The flow's results repeat exactly at a fixed thread count, and differ
# between counts. The runs in runs/ are made at 12, so a clean build at
# the default gives their figures.
THREADS   ?= 12

SHELL        := /bin/bash
.SHELLFLAGS  := -e -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export DESIGN
export OUT
export THREADS

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
export RTL_FILES

FLOW_LIB   := $(filter-out flow/lib/def.tcl flow/lib/views.tcl flow/lib/extract.tcl,$(wildcard flow/lib/*.tcl))
BLOCK      := flow/$(DESIGN)
SETUP      := $(BLOCK)/setup.tcl $(BLOCK)/layer_rc.tcl
SDC_FILES  := $(wildcard constraints/*.sdc)

OPENROAD   := openroad -no_init -threads $(THREADS) -exit
STAGE      := flow/lib/stage.tcl

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not their dates.
# Each stamp is rewritten only when the hash differs.
$(OUT)/inputs/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(OUT)/inputs/synth.sha256:      $(RTL_FILES) $(SETUP) $(BLOCK)/synth.tcl
$(OUT)/inputs/floorplan.sha256:  $(OUT)/synth.v $(SETUP) $(FLOW_LIB) $(BLOCK)/floorplan.tcl
$(OUT)/inputs/scan.sha256:       $(OUT)/floorplan.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/scan.tcl
$(OUT)/inputs/pdn.sha256:        $(OUT)/scan.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/pdn.tcl
$(OUT)/inputs/gplace.sha256:     $(OUT)/pdn.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/gplace.tcl $(BLOCK)/clock.tcl $(SDC_FILES)
$(OUT)/inputs/repair.sha256:     $(OUT)/stitch.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/repair.tcl $(BLOCK)/clock.tcl $(SDC_FILES)
$(OUT)/inputs/dpl.sha256:        $(OUT)/repair.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/dpl.tcl $(SDC_FILES)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

.PHONY: synth floorplan scan pdn gplace repair dpl place image

synth:     $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
scan:      $(OUT)/scan.odb
pdn:       $(OUT)/pdn.odb
gplace:    $(OUT)/gplace.odb
repair:    $(OUT)/repair.odb
dpl:       $(OUT)/placed.odb
place:     dpl
image:     $(OUT)/placed.png

$(OUT)/synth.v: $(OUT)/inputs/synth.sha256
	@mkdir -p $(LOGS) $(OUT)/reports
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	yosys -c $(BLOCK)/synth.tcl -l $(LOGS)/synth.log > /dev/null

$(OUT)/floorplan.odb: $(OUT)/inputs/floorplan.sha256
	@mkdir -p $(LOGS) $(OUT)/reports
	STEP=floorplan IN=$(OUT)/synth.v DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/floorplan.log

$(OUT)/scan.odb: $(OUT)/inputs/scan.sha256
	STEP=scan IN=$(OUT)/floorplan.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/scan.log

$(OUT)/pdn.odb: $(OUT)/inputs/pdn.sha256
	STEP=pdn IN=$(OUT)/scan.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/pdn.log

$(OUT)/gplace.odb: $(OUT)/inputs/gplace.sha256
	STEP=gplace IN=$(OUT)/pdn.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/gplace.log

$(OUT)/repair.odb: $(OUT)/inputs/repair.sha256
	STEP=repair IN=$(OUT)/stitch.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/repair.log

$(OUT)/placed.odb: $(OUT)/inputs/dpl.sha256
	STEP=dpl IN=$(OUT)/repair.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/dpl.log

$(OUT)/placed.png: $(OUT)/placed.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IN=$< PNG=$@ openroad -no_init -threads $(THREADS) -exit flow/lib/image.tcl 2>&1 | tee $(LOGS)/image.log

# ======================================================================
# Clock tree, routing and hand-off views
# ======================================================================

VIEWS        := $(OUT)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift
KLAYOUT      := klayout -b -r flow/lib/stream.py
PLATFORM     := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS        := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

$(OUT)/inputs/cts.sha256:        $(OUT)/placed.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/cts.tcl $(BLOCK)/clock.tcl $(SDC_FILES)
$(OUT)/inputs/cts_shift.sha256:  $(OUT)/cts_func.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/cts_shift.tcl $(SDC_FILES)
$(OUT)/inputs/grt.sha256:        $(OUT)/cts.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/grt.tcl $(BLOCK)/chains.tcl $(SDC_FILES)
$(OUT)/inputs/drt.sha256:        $(OUT)/grt.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/drt.tcl $(SDC_FILES)
$(OUT)/inputs/eco.sha256:        $(OUT)/routed.odb $(SETUP) $(FLOW_LIB) flow/lib/extract.tcl $(BLOCK)/eco.tcl $(BLOCK)/eco_lib.tcl $(SDC_FILES)
$(OUT)/inputs/reroute.sha256:    $(OUT)/eco.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/reroute.tcl $(BLOCK)/drt.tcl $(SDC_FILES)
$(OUT)/inputs/fix.sha256:        $(OUT)/rerouted.odb $(SETUP) $(FLOW_LIB) flow/lib/extract.tcl $(BLOCK)/fix.tcl $(BLOCK)/eco_lib.tcl $(SDC_FILES)
$(OUT)/inputs/trim.sha256:       $(OUT)/fixed.odb $(SETUP) $(FLOW_LIB) flow/lib/extract.tcl $(BLOCK)/trim.tcl $(BLOCK)/eco_lib.tcl $(SDC_FILES)
$(OUT)/inputs/skew.sha256:       $(OUT)/trimmed.odb $(OUT)/reports/trim_violations.rpt $(SETUP) $(FLOW_LIB) flow/lib/extract.tcl $(BLOCK)/skew.tcl $(BLOCK)/eco_lib.tcl $(BLOCK)/eco_route.tcl $(SDC_FILES)
$(OUT)/inputs/limits.sha256:     $(OUT)/skewed.odb $(SETUP) $(FLOW_LIB) flow/lib/extract.tcl $(BLOCK)/limits.tcl $(BLOCK)/eco_lib.tcl $(BLOCK)/eco_route.tcl $(SDC_FILES)
$(OUT)/inputs/faults.sha256:     $(OUT)/limited.odb $(OUT)/reports/limits_violations.rpt $(SETUP) $(FLOW_LIB) $(BLOCK)/faults.tcl $(BLOCK)/eco_route.tcl
$(OUT)/inputs/gds.sha256:        $(OUT)/final.odb flow/lib/stream.py flow/lib/def.tcl
$(OUT)/inputs/views.sha256:      $(OUT)/final.odb $(SETUP) $(FLOW_LIB) flow/lib/views.tcl $(SDC_FILES)

.PHONY: cts grt drt eco reroute fix trim skew limits faults route gds views test-views clock-report test-clock-report route-image layer-rc

cts:         $(OUT)/cts.odb
grt:         $(OUT)/grt.odb
drt:         $(OUT)/routed.odb
eco:         $(OUT)/eco.odb
reroute:     $(OUT)/rerouted.odb
fix:         $(OUT)/fixed.odb
trim:        $(OUT)/trimmed.odb
skew:        $(OUT)/skewed.odb
limits:      $(OUT)/limited.odb
faults:      $(OUT)/final.odb
route:       faults
gds:         $(OUT)/final.gds
views:       $(VIEWS)/$(DESIGN).v

$(OUT)/cts_func.odb: $(OUT)/inputs/cts.sha256
	STEP=cts IN=$(OUT)/placed.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/cts.log

$(OUT)/cts.odb: $(OUT)/inputs/cts_shift.sha256
	STEP=cts_shift IN=$(OUT)/cts_func.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/cts_shift.log

$(OUT)/grt.odb: $(OUT)/inputs/grt.sha256
	STEP=grt IN=$(OUT)/cts.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/grt.log

$(OUT)/routed.odb: $(OUT)/inputs/drt.sha256
	STEP=drt IN=$(OUT)/grt.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/drt.log

# Repair on the extracted routes, then the whole design routed again,
# then a few last repairs with only their own nets routed again, sizing
# and a buffer at each slow driver on the last setup misses, a later
# capture clock on the registers still missing setup, and the nets of
# any route fault left routed again alone. The GDS, views and sign-off
# take the final database.
$(OUT)/eco.odb: $(OUT)/inputs/eco.sha256
	STEP=eco IN=$(OUT)/routed.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/eco.log

$(OUT)/rerouted.odb: $(OUT)/inputs/reroute.sha256
	STEP=reroute IN=$(OUT)/eco.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/reroute.log

$(OUT)/fixed.odb: $(OUT)/inputs/fix.sha256
	STEP=fix IN=$(OUT)/rerouted.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/fix.log

$(OUT)/trimmed.odb: $(OUT)/inputs/trim.sha256
	STEP=trim IN=$(OUT)/fixed.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/trim.log

$(OUT)/reports/trim_violations.rpt: $(OUT)/trimmed.odb

$(OUT)/skewed.odb: $(OUT)/inputs/skew.sha256
	STEP=skew IN=$(OUT)/trimmed.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/skew.log

$(OUT)/reports/skew_violations.rpt: $(OUT)/skewed.odb

$(OUT)/limited.odb: $(OUT)/inputs/limits.sha256
	STEP=limits IN=$(OUT)/skewed.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/limits.log

$(OUT)/reports/limits_violations.rpt: $(OUT)/limited.odb

$(OUT)/final.odb: $(OUT)/inputs/faults.sha256
	STEP=faults IN=$(OUT)/limited.odb DB=$@ $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/faults.log

clock-report: $(OUT)/cts.odb
	scripts/clock_report.sh $< $(OUT)/reports

# The DEF is written beside the GDS. The stream script gives KLayout
# every LEF by absolute path.
$(OUT)/final.gds: $(OUT)/inputs/gds.sha256
	IN=$(OUT)/final.odb DEF=$(OUT)/final.def $(OPENROAD) flow/lib/def.tcl 2>&1 | tee $(LOGS)/def.log
	$(KLAYOUT) -rd input_def=$(OUT)/final.def -rd top=$(DESIGN) -rd out=$@ \
	    -rd tech=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	    -rd lefs="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)" \
	    -rd gds="$(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)" \
	    2>&1 | tee $(LOGS)/gds.log

# Netlist, abstract, SPEF of every corner, then a timing model in one
# session for each corner and mode: with several corners loaded, a fast
# view gets the slow corner's clock-to-output.
$(VIEWS)/$(DESIGN).v: $(OUT)/inputs/views.sha256
	@mkdir -p $(VIEWS)
	VIEW=physical IN=$(OUT)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(LOGS)/views.log
	VIEW=parasitics IN=$(OUT)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(LOGS)/views_parasitics.log
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
	    VIEW=$$corner MODE=$$mode IN=$(OUT)/final.odb VIEWS=$(VIEWS) $(OPENROAD) flow/lib/views.tcl 2>&1 | tee $(LOGS)/views_$${mode}_$$corner.log || exit 1; \
	done; done
	cp constraints/*.sdc $(VIEWS)/
	python3 scripts/check_views.py $(VIEWS)

test-views:
	python3 tests/cases/views/small_views.py $(TESTS)/views_good
	python3 scripts/check_views.py $(TESTS)/views_good
	$(call expect_failure,python3 tests/cases/views/small_views.py $(TESTS)/views_unscaled --unit fast=1 && python3 scripts/check_views.py $(TESTS)/views_unscaled,unscaled_spef,capacitance unit 1 PF)
	$(call expect_failure,python3 tests/cases/views/small_views.py $(TESTS)/views_func_only --drop shift=scan_in && python3 scripts/check_views.py $(TESTS)/views_func_only,no_scan_arcs,no timing arc on scan_in)

test-clock-report: $(OUT)/cts.odb
	$(call expect_failure,IN=$< DB=$(TESTS)/late_sram_clock.odb $(OPENROAD) $(CASES)/late_sram_clock.tcl && scripts/clock_report.sh $(TESTS)/late_sram_clock.odb $(TESTS)/late_sram_clock,late_sram_clock,arrive after their capture registers)
	$(call expect_failure,IN=$< DB=$(TESTS)/late_port_register.odb $(OPENROAD) $(CASES)/late_port_register.tcl && scripts/clock_report.sh $(TESTS)/late_port_register.odb $(TESTS)/late_port_register,late_port_register,port registers over)

# Layer RC of the flow's estimates, fitted to the extraction of a routed
# run's first detailed route (RC_RUN names it in the generated file)
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

layer-rc: $(OUT)/routed.odb scripts/net_rc.tcl scripts/fit_layer_rc.py
	IN=$< SPEF=$(OUT)/reports/routed_nominal.spef RULES=$(RCX_RULES) TECH_LEF=$(TECH_LEF) \
	    $(OPENROAD) flow/lib/extract.tcl 2>&1 | tee $(LOGS)/layer_rc_extract.log
	IN=$< SPEF=$(OUT)/reports/routed_nominal.spef CSV=$(OUT)/reports/net_rc.csv \
	    $(OPENROAD) scripts/net_rc.tcl 2>&1 | tee $(LOGS)/layer_rc_nets.log
	python3 scripts/fit_layer_rc.py $(OUT)/reports/net_rc.csv --run "$(RC_RUN)" --out $(BLOCK)/layer_rc.tcl

route-image: $(OUT)/final.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen IN=$< PNG=$(OUT)/routed.png ROUTED=1 openroad -no_init -threads $(THREADS) -exit flow/lib/image.tcl 2>&1 | tee $(LOGS)/route_image.log

# ----------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------

# Rebuilds from a clean checkout to GDS, then runs sign-off and the
# project's own checks. Every check runs, and the target fails if any
# failed. Each check is a make target, added to SIGNOFF_CHECKS beside
# its own rules (scan flush, four-state run, current density).
SIGNOFF_CHECKS += clock-report floorplan-check

.PHONY: signoff

signoff:
	rm -rf $(OUT) $(SIGNOFF)/full
	$(MAKE) gds views
	status=0; \
	signoff run $(CONFIG) --out $(SIGNOFF)/full || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

CONFIG     := signoff/$(DESIGN).toml
SIGNOFF    := $(BUILD)/signoff
CHECKS     := $(OPENROAD) flow/lib/checks.tcl

# Each sign-off mode as name=file,file from the configuration.
MODES      := $(shell python3 -c 'import tomllib; c = tomllib.load(open("$(CONFIG)", "rb")); print(" ".join(m["name"] + "=" + ",".join(m["sdc"]) for m in c["mode"]))')
comma      := ,
mode_sdc    = $(subst $(comma), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(MODES))))

.PHONY: ci ci-flow ci-bench ci-early floorplan-check

ci: ci-bench ci-flow ci-early floorplan-check power-sources-check test-views test-capacitance-report test-limit-buffer

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF)/bench

ci-flow: $(OUT)/gplace.odb
	IN=$< CHECKS="macros supply" $(CHECKS) 2>&1 | tee $(LOGS)/check_layout.log
	for entry in $(MODES); do \
	    mode=$${entry%%=*}; \
	    MODE=$$mode SDC_FILES="$$(tr , ' ' <<< $${entry#*=})" IN=$< CHECKS=constraints \
	        $(CHECKS) 2>&1 | tee $(LOGS)/check_$$mode.log; \
	done
	SDC_FILES="$(call mode_sdc,func)" IN=$< CHECKS=clock_gates $(CHECKS) 2>&1 | tee $(LOGS)/check_clock_gates.log

ci-early: $(OUT)/gplace.odb
	signoff run $(CONFIG) --early $(OUT)/gplace.odb --out $(SIGNOFF)/early

floorplan-check: $(OUT)/stitch.odb
	IN=$< NETLIST=$(OUT)/synth.v $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(LOGS)/floorplan_check.log

# ----------------------------------------------------------------------
# Tests of the flow's own checks
# ----------------------------------------------------------------------

CASES      := tests/cases/flow
TESTS      := $(BUILD)/tests

.PHONY: test-checks test-flow-checks test-floorplan-check test-capacitance-report test-limit-buffer

test-checks: test-flow-checks test-floorplan-check test-capacitance-report test-limit-buffer

# Each case must make its check fail with its own message.
define expect_failure
	@mkdir -p $(TESTS)
	@if { $(1); } > $(TESTS)/$(2).log 2>&1; then echo "FAIL $(2): the check passed"; exit 1; fi
	@grep -q -- "$(3)" $(TESTS)/$(2).log || { echo "FAIL $(2): no '$(3)' in $(TESTS)/$(2).log"; exit 1; }
	@echo "ok   $(2): $(3)"
endef

test-flow-checks: $(OUT)/gplace.odb
	$(call expect_failure,MODE=func SDC_FILES="$(call mode_sdc,func) $(CASES)/unmatched_name.sdc" IN=$< CHECKS=constraints $(CHECKS),unmatched_name,timer warnings)
	$(call expect_failure,MODE=func SDC_FILES="$(call mode_sdc,func) $(CASES)/dropped_clock.sdc" IN=$< CHECKS=constraints $(CHECKS),dropped_clock,unconstrained endpoints)
	$(call expect_failure,SDC_FILES="$(call mode_sdc,func) $(CASES)/dropped_core_clock.sdc" IN=$< CHECKS=clock_gates $(CHECKS),dropped_core_clock,outside the clock network)
	$(call expect_failure,IN=$< DB=$(TESTS)/overlapping_macros.odb $(OPENROAD) $(CASES)/overlapping_macros.tcl && IN=$(TESTS)/overlapping_macros.odb CHECKS=macros $(CHECKS),overlapping_macros,overlaps)
	$(call expect_failure,IN=$< DB=$(TESTS)/open_supply.odb $(OPENROAD) $(CASES)/open_supply.tcl && IN=$(TESTS)/open_supply.odb CHECKS=supply $(CHECKS),open_supply,has no supply net)

# The limits stage's reader of the timer's capacitance report, on a
# report the timer writes and on two bad ones.
test-capacitance-report: $(OUT)/gplace.odb
	IN=$< WORK=$(TESTS)/capacitance $(OPENROAD) $(CASES)/read_capacitance.tcl 2>&1 | tee $(LOGS)/read_capacitance.log
	$(call expect_failure,IN=$< REPORT=$(CASES)/capacitance_unknown_pin.rpt $(OPENROAD) $(CASES)/read_capacitance.tcl,capacitance_unknown_pin,instance of u_no_such_unit.no_such_flop/Q not found)
	$(call expect_failure,IN=$< REPORT=$(CASES)/capacitance_unparsed.rpt $(OPENROAD) $(CASES)/read_capacitance.tcl,capacitance_unparsed,unparsed line)

# The limits stage's removal of a buffer whose nets a route report names.
test-limit-buffer: $(OUT)/gplace.odb
	IN=$< WORK=$(TESTS)/limit_buffer NET=output $(OPENROAD) $(CASES)/remove_limit_buffer.tcl 2>&1 | tee $(LOGS)/limit_buffer_output.log
	IN=$< WORK=$(TESTS)/limit_buffer NET=input $(OPENROAD) $(CASES)/remove_limit_buffer.tcl 2>&1 | tee $(LOGS)/limit_buffer_input.log
	IN=$< WORK=$(TESTS)/limit_buffer NET=other $(OPENROAD) $(CASES)/remove_limit_buffer.tcl 2>&1 | tee $(LOGS)/limit_buffer_other.log
	$(call expect_failure,IN=$< WORK=$(TESTS)/limit_buffer NET=missing $(OPENROAD) $(CASES)/remove_limit_buffer.tcl,limit_buffer_missing_net,net no_such_net not found)

test-floorplan-check: $(OUT)/stitch.odb
	$(call expect_failure,IN=$< DB=$(TESTS)/rotated_macro.odb $(OPENROAD) tests/cases/floorplan/rotated_macro.tcl && IN=$(TESTS)/rotated_macro.odb NETLIST=$(OUT)/synth.v $(OPENROAD) scripts/floorplan_check.tcl,rotated_macro,orientation R90)
	$(call expect_failure,IN=$< DB=$(TESTS)/broken_chain.odb $(OPENROAD) tests/cases/floorplan/broken_chain.tcl && IN=$(TESTS)/broken_chain.odb NETLIST=$(OUT)/synth.v $(OPENROAD) scripts/floorplan_check.tcl,broken_chain,chain 3 breaks after 1 flops)

# ----------------------------------------------------------------------
# Cell counts per unit
# ----------------------------------------------------------------------

.PHONY: synth-units

synth-units: $(OUT)/synth_units.v $(OUT)/synth.v
	python3 scripts/unit_cells.py $(OUT)/reports/synth_units.json $(OUT)/reports/synth.json $(OUT)/reports/unit_cells.csv
	column -s, -t < $(OUT)/reports/unit_cells.csv

$(OUT)/synth_units.v: $(OUT)/inputs/synth.sha256
	@mkdir -p $(LOGS) $(OUT)/reports
	BY_UNIT=1 yosys -c $(BLOCK)/synth.tcl -l $(LOGS)/synth_units.log > /dev/null

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

CHAINS     := $(OUT)/reports/scan_chains.txt
SCAN_DB    ?= $(OUT)/final.odb
SCAN_NAME   = $(basename $(notdir $(SCAN_DB)))
GATESIM    := $(BUILD)/gatesim
SCAN_CASES := tests/cases/scan

.PHONY: stitch scan-netlist scan-flush four-state test-scan

SIGNOFF_CHECKS += scan-flush four-state

stitch: $(OUT)/stitch.odb

$(OUT)/inputs/stitch.sha256: $(OUT)/gplace.odb $(SETUP) $(FLOW_LIB) $(BLOCK)/stitch.tcl $(RTL_FILES)

# The chain report is written with the database and read by the flush.
$(OUT)/stitch.odb: $(OUT)/inputs/stitch.sha256
	@mkdir -p $(LOGS) $(OUT)/reports
	STEP=stitch IN=$(OUT)/gplace.odb DB=$@ REPORT=$(CHAINS) $(OPENROAD) $(STAGE) 2>&1 | tee $(LOGS)/stitch.log

# Netlist of any stitched database, for the gate-level runs.
$(OUT)/netlist/%.v: $(OUT)/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	IN=$< NETLIST=$@ $(OPENROAD) scripts/write_netlist.tcl 2>&1 | tee $(LOGS)/netlist_$*.log

scan-netlist: $(OUT)/netlist/$(SCAN_NAME).v

scan-flush: $(OUT)/netlist/$(SCAN_NAME).v
	python3 scripts/scan_flush.py --netlist $< --chains $(CHAINS) --work $(GATESIM)/flush_$(SCAN_NAME)

four-state: $(OUT)/netlist/$(SCAN_NAME).v
	python3 scripts/four_state.py --netlist $< --work $(GATESIM)/four_state_$(SCAN_NAME)

# Each bad input must make its run fail with its own message.
test-scan: $(OUT)/netlist/$(SCAN_NAME).v
	$(call expect_failure,python3 $(SCAN_CASES)/dropped_flop.py $(CHAINS) $(TESTS)/dropped_flop.txt && python3 scripts/scan_flush.py --netlist $< --chains $(TESTS)/dropped_flop.txt --work $(TESTS)/dropped_flop,dropped_flop,scan_out\[0\] mismatch)
	$(call expect_failure,python3 scripts/scan_flush.py --netlist $< --chains $(TESTS)/no_such_report.txt --work $(TESTS)/missing_report,missing_report,no chain report)
	$(call expect_failure,head -n 100000 $< > $(TESTS)/truncated.v && python3 scripts/scan_flush.py --netlist $(TESTS)/truncated.v --chains $(CHAINS) --work $(TESTS)/truncated,truncated_netlist,iverilog stopped)
	$(call expect_failure,IN=$(SCAN_DB) DB=$(TESTS)/unreset_valid.odb $(OPENROAD) $(SCAN_CASES)/unreset_valid.tcl && IN=$(TESTS)/unreset_valid.odb NETLIST=$(TESTS)/unreset_valid.v $(OPENROAD) scripts/write_netlist.tcl && python3 scripts/four_state.py --netlist $(TESTS)/unreset_valid.v --work $(TESTS)/unreset_valid,unreset_valid,res_valid is X)

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

TECH_LEF   := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SRAM_LEFS  := $(foreach master,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(master).lef)
DENSITY    := python3 scripts/current_density.py --lef $(TECH_LEF) $(addprefix --lef ,$(SRAM_LEFS))
PEAK       := $(OUT)/peak
GRID       := $(OUT)/grid
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

# A grid analysis gives CURRENTS and GRID_DEF; sign-off's currents can be
# given the same way once its power check runs.
CURRENTS   ?= $(GRID)/VDD.em.csv $(GRID)/VSS.em.csv
GRID_DEF   ?= $(GRID)/grid.def

.PHONY: power-sources power-sources-check power-grid current-density signoff-current-density test-current-density

power-sources: $(OUT)/pdn.odb
	python3 scripts/power_sources.py $(OUT)/reports/taps.csv $(CONFIG)

power-sources-check: $(OUT)/pdn.odb
	python3 scripts/power_sources.py $(OUT)/reports/taps.csv $(CONFIG) --check

$(PEAK)/activity.tsv: $(RTL_FILES) $(BENCH_FILES) scripts/trace_window.cpp scripts/vcd_activity.py scripts/peak_activity.sh
	scripts/peak_activity.sh $(PEAK)

power-grid: $(OUT)/placed.odb $(PEAK)/activity.tsv
	@mkdir -p $(GRID)
	IN=$< ACTIVITY=$(PEAK)/activity.tsv REPORTS=$(GRID) $(OPENROAD) scripts/power_grid.tcl 2>&1 | tee $(LOGS)/power_grid.log

current-density:
	@mkdir -p $(LOGS)
	$(DENSITY) --def $(GRID_DEF) $(CURRENTS) 2>&1 | tee $(LOGS)/current_density.log

# The same check on sign-off's own currents, after the whole run of
# make signoff, with the grid read from the final DEF.
signoff-current-density: $(OUT)/final.gds
	@mkdir -p $(LOGS)
	$(DENSITY) --def $(OUT)/final.def $(SIGNOFF)/full/ir/VDD.current.csv $(SIGNOFF)/full/ir/VSS.current.csv 2>&1 | tee $(LOGS)/signoff_current_density.log

SIGNOFF_CHECKS += signoff-current-density

# One case within the limits must pass, the others must fail.
test-current-density:
	@mkdir -p $(LOGS)
	$(DENSITY) --def tests/cases/power/grid.def tests/cases/power/within.csv
	$(call expect_failure,$(DENSITY) --def tests/cases/power/grid.def tests/cases/power/excess.csv,excess_current,over 56%)
	$(call expect_failure,$(DENSITY) --def tests/cases/power/grid.def tests/cases/power/unparsed.csv,unparsed_current,unparsed line)

# ----------------------------------------------------------------------
# Late carrier turn sweep
# ----------------------------------------------------------------------

.PHONY: turn-sweep

# Not part of CI or sign-off. It builds the testbench from the working
# tree and plays 24 random six-packet sequences with a late carrier turn.
turn-sweep:
	tests/turn_sweep/run.sh $(BUILD)/turn_sweep
