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
STRICT_DIR := $(BUILD)/antenna_strict
FILL_DIR := $(BUILD)/fill_timing
WORST_DIR := $(BUILD)/worst_paths

include tools/tools.mk



.PHONY: handoff ci function synth floorplan place place-checks check-floorplan check-floorplan-bad equivalence early ci-flow clean-flow FORCE
.PHONY: cts global-route route finish final clock-report layout-picture signoff
.PHONY: views update-views views-bad antenna-strict antenna-strict-bad antenna-strict-gds fill-timing fill-timing-bad worst-paths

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
	$(call content-stamp,$(CTS_DB) $(RESULTS_DIR)/4_cts.sdc flow/config.mk flow/fastroute.tcl flow/input_diodes.tcl tools/tools.mk)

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

signoff: final clock-report views
	@status=0; \
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || status=1; \
	if [ -f scripts/checks.mk ]; then $(MAKE) --no-print-directory own-checks || status=1; fi; \
	exit $$status

# HAND-OFF
# The views are made ahead of sign-off, which compares the committed copies in
# views/ with them. The reports are gathered once sign-off has run, and the
# hand-off fails on any that is missing.
HANDOFF_DIR ?= build/handoff
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/extract_corner.tcl flow/load_corner.tcl flow/write_views.tcl flow/mode_sdc.tcl \
	scripts/check_standalone_sdc.py scripts/check_abstract.py tools/tools.mk
MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)

# Sign-off's extraction, run by OpenROAD on a DEF
EXTRACT = $(KIT_ENV) openroad -exit -no_init -no_splash -threads $(THREADS) flow/extract_corner.tcl

views: $(HANDOFF_DIR)/views.done

$(HANDOFF_DIR)/views.done: $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(MODE_SDCS) $(FLOW_SDC) $(VIEW_SCRIPTS)
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(HANDOFF_DIR)/
	for corner in $(VIEW_CORNERS); do \
		EXTRACT_DEF=$(FINAL_DEF) EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef $(EXTRACT) \
			> $(HANDOFF_DIR)/logs/extract_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/extract_$$corner.log; exit 1; }; \
		grep -E '^extracted' $(HANDOFF_DIR)/logs/extract_$$corner.log; \
	done
	$(call run-views,$(HANDOFF_DIR))
	python3 scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN).lef --def $(FINAL_DEF)
	touch $@

handoff: views $(REPORT_DIR)/clock_tree_final.txt $(STRICT_DIR)/verdict.txt
	python3 scripts/handoff_reports.py --signoff $(SIGNOFF_DIR) --gds $(FINAL_GDS) --def $(FINAL_DEF) \
		--clock-report $(REPORT_DIR)/clock_tree_final.txt --antenna-strict $(STRICT_DIR)/verdict.txt \
		--macro-lef $(MACRO_LEFS) --modes "$(VIEW_MODES)" --out $(HANDOFF_DIR)/reports
	ls $(HANDOFF_DIR)

# The committed views, after a new layout
update-views: views
	cp $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) views/

# Both checks of the views must refuse their bad input: the mode SDC as
# written, and an abstract with TopMetal2 in it
views-bad: $(HANDOFF_DIR)/views.done
	! python3 scripts/check_standalone_sdc.py constraints/func.sdc > $(HANDOFF_DIR)/logs/sdc_bad.log
	grep -E '^FAIL' $(HANDOFF_DIR)/logs/sdc_bad.log
	sed -f tests/cases/abstract_bad.sed $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_DIR)/logs/abstract_bad.lef
	! python3 scripts/check_abstract.py $(HANDOFF_DIR)/logs/abstract_bad.lef --def $(FINAL_DEF) > $(HANDOFF_DIR)/logs/abstract_bad.log
	grep -E '^FAIL' $(HANDOFF_DIR)/logs/abstract_bad.log

# STRICT ANTENNA DECK
# The kit's antenna deck, with a diode counted only from the layer that joins
# it to the gate. A metal ratio up to ANTENNA_ALLOWANCE may stand against the
# rule's 200. The whole block takes about 20 minutes.
ANTENNA_ALLOWANCE ?= 220
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

define run-antenna-strict
	@mkdir -p $(3)
	python3 scripts/antenna_strict_deck.py $(KIT_ANTENNA_DECK) $(3)/strict.drc
	klayout -b -r $(3)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3))/antenna.lyrdb \
		-rd threads=$(THREADS) > $(3)/antenna.log 2>&1 || { tail -20 $(3)/antenna.log; exit 1; }
	python3 scripts/antenna_markers.py $(3)/antenna.lyrdb --allow $(ANTENNA_ALLOWANCE) > $(3)/verdict.new \
		|| { cat $(3)/verdict.new; exit 1; }
	mv $(3)/verdict.new $(3)/verdict.txt
	cat $(3)/verdict.txt
endef

antenna-strict: $(STRICT_DIR)/verdict.txt

$(STRICT_DIR)/verdict.txt: $(FINAL_GDS) scripts/antenna_strict_deck.py scripts/antenna_markers.py
	$(call run-antenna-strict,$(FINAL_GDS),$(DESIGN),$(STRICT_DIR))

# Three inverters with large input plates, one of them with a diode that only
# Metal3 joins: the deck must refuse two of them, four gates in all
antenna-strict-bad:
	@mkdir -p $(STRICT_DIR)/bad
	python3 tests/cases/antenna_strict_bad.py $(STRICT_DIR)/bad/antenna_bad.gds
	! $(MAKE) --no-print-directory antenna-strict-gds STRICT_GDS=$(STRICT_DIR)/bad/antenna_bad.gds \
		STRICT_TOP=antenna_strict_bad STRICT_OUT=$(STRICT_DIR)/bad > $(STRICT_DIR)/bad/make.log 2>&1
	grep -E '^FAIL antenna-strict: 4 gates over' $(STRICT_DIR)/bad/make.log

antenna-strict-gds:
	$(call run-antenna-strict,$(STRICT_GDS),$(STRICT_TOP),$(STRICT_OUT))

# FILL TIMING
# Both modes at the slow and fast corners, extracted without and with the
# metal fill of the merged GDS, which joins a copy of the DEF as one grounded
# net. Any negative slack with fill fails.
FILL_CORNERS := slow fast

fill-timing: $(FILL_DIR)/fill_timing.md

$(FILL_DIR)/spef.done: $(FINAL_DEF) $(FINAL_GDS) scripts/fill_def.py flow/extract_corner.tcl
	@mkdir -p $(FILL_DIR)
	python3 scripts/fill_def.py $(FINAL_GDS) $(FINAL_DEF) $(FILL_DIR)/filled.def --top $(DESIGN) > $(FILL_DIR)/fill_def.log \
		|| { cat $(FILL_DIR)/fill_def.log; exit 1; }
	cat $(FILL_DIR)/fill_def.log
	for corner in $(FILL_CORNERS); do \
		for state in before after; do \
			def=$(FINAL_DEF); if [ $$state = after ]; then def=$(FILL_DIR)/filled.def; fi; \
			log=$(FILL_DIR)/extract_$${state}_$$corner.log; \
			EXTRACT_DEF=$$def EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(FILL_DIR)/$${state}_$$corner.spef $(EXTRACT) \
				> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			grep -E '^extracted' $$log; \
		done; \
	done
	touch $@

$(FILL_DIR)/fill_timing.md: $(FILL_DIR)/spef.done $(FINAL_DB) $(MODE_SDCS) $(FLOW_SDC) flow/corner_slack.tcl \
		flow/load_corner.tcl scripts/fill_table.py tools/tools.mk
	$(call run-fill-timing,$(FILL_DIR),$(FILL_DIR)/slack,)
	python3 scripts/fill_table.py $(FILL_DIR)/slack/*.log --modes "$(VIEW_MODES)" --corners "$(FILL_CORNERS)" --output $@.new
	mv $@.new $@

# The same timing with a core clock of 2 ns must fail
fill-timing-bad: $(FILL_DIR)/spef.done
	rm -rf $(FILL_DIR)/bad
	$(call run-fill-timing,$(FILL_DIR),$(FILL_DIR)/bad,tests/cases/fill_timing_bad.sdc)
	! python3 scripts/fill_table.py $(FILL_DIR)/bad/*.log --modes "$(VIEW_MODES)" --corners "$(FILL_CORNERS)" \
		--output $(FILL_DIR)/bad/fill_timing.md > $(FILL_DIR)/bad/verdict.log
	cat $(FILL_DIR)/bad/verdict.log
	grep -E '^FAIL fill-timing' $(FILL_DIR)/bad/verdict.log

# WORST PATHS
# For the run record: the worst setup and hold path of each mode at the slow
# and fast corners, from the final database with sign-off's parasitics
worst-paths: $(FINAL_DB) flow/worst_paths.tcl flow/load_corner.tcl scripts/worst_paths.py
	rm -rf $(WORST_DIR)
	@mkdir -p $(WORST_DIR)
	$(call run-worst-paths,$(WORST_DIR))
	python3 scripts/worst_paths.py $(foreach mode,$(VIEW_MODES),$(WORST_DIR)/$(mode)_slow.log $(WORST_DIR)/$(mode)_fast.log) \
		> $(WORST_DIR)/worst_paths.txt || { cat $(WORST_DIR)/worst_paths.txt; exit 1; }
	cat $(WORST_DIR)/worst_paths.txt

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
