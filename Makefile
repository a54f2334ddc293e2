DESIGN := axt_analyzer
BUILD := build/flow

# RTL in the order that design.json lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC := constraints/$(DESIGN).sdc
MODE_SDCS := constraints/func.sdc constraints/shift.sdc

SYNTH_DIR := $(BUILD)/synth
ORFS_DIR := $(BUILD)/orfs
RESULTS_DIR := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/base
LOG_DIR := $(BUILD)/logs
REPORT_DIR := $(BUILD)/reports
STAMP_DIR := $(BUILD)/stamps

SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
FLOORPLAN_DB := $(RESULTS_DIR)/2_floorplan.odb
PLACED_DB := $(RESULTS_DIR)/3_place.odb
PLACED_DEF := $(BUILD)/$(DESIGN)_placed.def
PLACED_NETLIST := $(BUILD)/$(DESIGN)_placed.v
CTS_DB := $(RESULTS_DIR)/4_cts.odb
GRT_DB := $(RESULTS_DIR)/5_1_grt.odb
ROUTED_DB := $(RESULTS_DIR)/5_route.odb
FINAL_DB := $(RESULTS_DIR)/6_final.odb
FINAL_DEF := $(BUILD)/$(DESIGN)_final.def
FINAL_GDS := $(BUILD)/$(DESIGN)_final.gds
FINAL_NETLIST := $(BUILD)/$(DESIGN)_final.v
SIGNOFF_DIR := build/signoff-full

include tools/tools.mk



.PHONY: handoff ci function synth floorplan place place-checks check-floorplan check-floorplan-bad equivalence early ci-flow clean-flow FORCE
.PHONY: cts global-route route finish final clock-report layout-picture signoff

# CONTENT STAMPS
# A stamp is rewritten only when the content of a stage's inputs changes, so
# a stage reruns for an edit and not for a touch.
define content-stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/synth.sum: FORCE
	$(call content-stamp,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl,$(RTL_FILES))

$(STAMP_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content-stamp,$(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk flow/outline.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl flow/supply_taps.tcl flow/core_straps.tcl flow/make_tracks.tcl flow/fastroute.tcl)

$(STAMP_DIR)/place.sum: $(FLOORPLAN_DB) FORCE
	$(call content-stamp,$(FLOORPLAN_DB) $(RESULTS_DIR)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl flow/write_placed.tcl)

$(STAMP_DIR)/cts.sum: $(PLACED_DB) FORCE
	$(call content-stamp,$(PLACED_DB) $(RESULTS_DIR)/3_place.sdc $(FLOW_SDC) flow/config.mk flow/pre_cts.tcl flow/cts_repair.tcl tools/tools.mk)

$(STAMP_DIR)/global-route.sum: $(CTS_DB) FORCE
	$(call content-stamp,$(CTS_DB) $(RESULTS_DIR)/4_cts.sdc flow/config.mk flow/fastroute.tcl tools/tools.mk)

$(STAMP_DIR)/route.sum: $(GRT_DB) FORCE
	$(call content-stamp,$(GRT_DB) $(RESULTS_DIR)/5_1_grt.sdc flow/config.mk flow/decap.tcl)

$(STAMP_DIR)/finish.sum: $(ROUTED_DB) FORCE
	$(call content-stamp,$(ROUTED_DB) $(RESULTS_DIR)/5_route.sdc flow/config.mk)

$(STAMP_DIR)/final.sum: $(FINAL_DB) FORCE
	$(call content-stamp,$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final.v scripts/fill_metal.py)

$(STAMP_DIR)/place-checks.sum: $(PLACED_DB) FORCE
	$(call content-stamp,$(PLACED_DB) $(MODE_SDCS) $(FLOW_SDC) flow/check_place.tcl flow/check_routes.tcl flow/fastroute.tcl)

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	$(run-synthesis)
	python3 scripts/cells_by_unit.py $@ > $(SYNTH_DIR)/cells_by_unit.txt
	cat $(SYNTH_DIR)/cells_by_unit.txt

# FLOORPLAN, PDN AND SCAN FLOPS
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMP_DIR)/floorplan.sum
	$(run-floorplan)

# PLACEMENT
place: $(PLACED_DEF) $(REPORT_DIR)/place-checks.done

$(PLACED_DB): $(STAMP_DIR)/place.sum
	$(run-place)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACED_DB)
	cp $(RESULTS_DIR)/3_place.def $(PLACED_DEF)
	cp $(RESULTS_DIR)/3_place.v $(PLACED_NETLIST)

place-checks: $(REPORT_DIR)/place-checks.done

$(REPORT_DIR)/place-checks.done: $(STAMP_DIR)/place-checks.sum
	$(call run-place-checks,func)
	$(call run-place-checks,shift)
	$(run-route-check)
	touch $@

# CLOCK TREE
# The clock report gives insertion delay, skew, SRAM lead and port registers
# at both corners, after the tree and again on the final layout.
cts: $(CTS_DB) $(REPORT_DIR)/clock_tree.txt

$(CTS_DB): $(STAMP_DIR)/cts.sum
	$(run-cts)

clock-report: $(REPORT_DIR)/clock_tree.txt $(REPORT_DIR)/clock_tree_final.txt

$(REPORT_DIR)/clock_tree.txt: $(CTS_DB) flow/clock_report.tcl
	@mkdir -p $(REPORT_DIR)
	$(call run-clock-report,$(CTS_DB),$@)

$(REPORT_DIR)/clock_tree_final.txt: $(FINAL_DB) flow/clock_report.tcl
	@mkdir -p $(REPORT_DIR)
	$(call run-clock-report,$(FINAL_DB),$@)

# ROUTING
# Each stage keeps its own database, and reruns only when the content of its
# inputs changes.
global-route: $(GRT_DB)

$(GRT_DB): $(STAMP_DIR)/global-route.sum
	$(run-global-route)

route: $(ROUTED_DB)

$(ROUTED_DB): $(STAMP_DIR)/route.sum
	$(run-detailed-route)

# FINAL VIEWS
# The DEF is written before extraction, and metal fill goes into the GDS
# alone. The supply taps must stay where the sign-off configuration feeds them.
finish: $(FINAL_DB)

$(FINAL_DB): $(STAMP_DIR)/finish.sum
	$(run-finish)

final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) &: $(STAMP_DIR)/final.sum
	cp $(RESULTS_DIR)/6_final.def $(FINAL_DEF)
	cp $(RESULTS_DIR)/6_final.v $(FINAL_NETLIST)
	klayout -b -r scripts/fill_metal.py -rd input=$(RESULTS_DIR)/6_final.gds -rd output=$(FINAL_GDS) \
		-rd top=$(DESIGN) > $(LOG_DIR)/fill.log 2>&1 || { tail -20 $(LOG_DIR)/fill.log; exit 1; }
	grep -E '^fill' $(LOG_DIR)/fill.log
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/$(DESIGN).toml

layout-picture: $(BUILD)/layout.png

$(BUILD)/layout.png: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(FINAL_DEF) IMAGE=$@ PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
		SRAM_MACROS="$(SRAM_MACROS)" openroad -exit -no_splash scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# FULL SIGN-OFF
# One whole run takes most of an hour on this design. The project's own
# checks run after it whatever its verdict, and either one failing fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: final clock-report
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	if [ -f scripts/checks.mk ]; then $(MAKE) --no-print-directory own-checks || status=1; fi; \
	exit $$status

# HAND-OFF
# GDS, abstract, Liberty and SPEF of each corner, netlist and the mode SDCs
HANDOFF_DIR := build/handoff

handoff: final
	rm -rf $(HANDOFF_DIR)
	$(call run-views,$(HANDOFF_DIR))
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF_DIR)/
	cp $(MODE_SDCS) $(FLOW_SDC) $(HANDOFF_DIR)/
	ls $(HANDOFF_DIR)

# FLOORPLAN CHECK
check-floorplan: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) SYNTH_NETLIST=$(SYNTH_NETLIST) openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(REPORT_DIR)/check_floorplan.log 2>&1 || { cat $(REPORT_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(ok|FAIL)' $(REPORT_DIR)/check_floorplan.log

# The check must refuse a placed design with a turned macro and a misplaced pin
check-floorplan-bad: $(PLACED_DEF)
	sed -f tests/cases/check_floorplan_bad.sed $(PLACED_DEF) > $(BUILD)/check_floorplan_bad.def
	! PLACED_DEF=$(BUILD)/check_floorplan_bad.def SYNTH_NETLIST=$(SYNTH_NETLIST) openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(REPORT_DIR)/check_floorplan_bad.log 2>&1
	grep -E '^FAIL' $(REPORT_DIR)/check_floorplan_bad.log

# EQUIVALENCE
equivalence: $(PLACED_NETLIST)
	$(run-equivalence)

# EARLY SIGN-OFF
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/early

ci-flow: synth place check-floorplan check-floorplan-bad equivalence early

# FUNCTION
# Sign-off's lock, design, bench, coverage and mutants checks on the RTL alone
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/function

# LANDING CHECKS
# Every step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := tools-present function ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(BUILD)

FORCE:

# OWN SIGN-OFF SCRIPTS
-include scripts/checks.mk
