DESIGN := axt_analyzer
BUILD := build/flow
VARIANT := base

# RTL in the order that design.json lists it
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_SDC := constraints/$(DESIGN).sdc
MODE_SDC_DIR := constraints
MODE_SDCS := $(MODE_SDC_DIR)/func.sdc $(MODE_SDC_DIR)/shift.sdc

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



.PHONY: handoff handoff-base ci function synth floorplan place place-checks check-floorplan check-floorplan-bad equivalence early ci-flow clean-flow FORCE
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
# The four releases are signed off in two waves, each run with its own
# configuration and a share of the cores, since no run reads another's
# results. The project's own checks run on every layout beside them,
# whatever sign-off's verdict, and any one failing fails. Each run's output
# is printed once all have ended. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and R2_SIGNOFF_FLAGS and R3_SIGNOFF_FLAGS give the runs
# of 2.0 and 3.0 flags of their own.
# Memory bounds the waves: three runs hold about 7 GB each, and at five
# jobs their DRC tiles with the strict antenna deck beside them took the
# machine to 47 GB, where the kernel stopped one run (run 13). So 1.0, 1.1
# and 2.0 run first with four jobs each, then 3.0 alone with eight. Run
# nothing else beside them.
SIGNOFF_FLAGS ?=
R2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
R3_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_CORES ?= 8

# The kit's decks in check-kit-drc take most of the time, about 400
# core-minutes a release. They run for all four releases at once, three jobs
# each and at the lowest priority, beside the sign-off runs, which take eight
# threads each, one release after the other. Three sign-off runs side by
# side held about 40 GB, too much to run the decks beside them.
# The other checks of each release and its timing with fill run one after
# the other beside them, so that only one make at a time renews the stamps.
LIGHT_CHECKS = $(filter-out check-kit-drc,$(OWN_CHECKS))
KIT_DRC_SIGNOFF_JOBS ?= 3

signoff: final clock-report views eco-final eco-synth eco-src eco-views r2-final r2-views r3-src r3-synth r3-final r3-views
	@status=0; pids=; \
	for release in $(DESIGN):$(CHECK_DIR) $(DESIGN)_$(ECO):$(ECO_CHECK_DIR) $(DESIGN)_$(R2):$(R2_CHECK_DIR) \
			$(DESIGN)_$(R3):$(R3_CHECK_DIR); do \
		nice -n 19 $(MAKE) --no-print-directory check-kit-drc SIGNOFF_CONFIG=signoff/$${release%%:*}.toml \
			CHECK_DIR=$${release#*:} KIT_DRC_JOBS=$(KIT_DRC_SIGNOFF_JOBS) > build/kit-drc-$${release%%:*}.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	{ checks=0; \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(LIGHT_CHECKS)" || checks=1; \
	  $(MAKE) --no-print-directory own-checks-eco OWN_CHECKS="$(LIGHT_CHECKS)" || checks=1; \
	  $(MAKE) --no-print-directory own-checks-r2 OWN_CHECKS="$(LIGHT_CHECKS)" || checks=1; \
	  $(MAKE) --no-print-directory own-checks-r3 OWN_CHECKS="$(LIGHT_CHECKS)" || checks=1; \
	  $(MAKE) --no-print-directory fill-timing || checks=1; \
	  $(MAKE) --no-print-directory eco-fill-timing || checks=1; \
	  $(MAKE) --no-print-directory r2-fill-timing || checks=1; \
	  $(MAKE) --no-print-directory r3-fill-timing || checks=1; \
	  $(MAKE) --no-print-directory eco-mask-diff || checks=1; \
	  $(MAKE) --no-print-directory eco-proofs || checks=1; \
	  exit $$checks; } > build/own-checks.log 2>&1 & pids="$$pids $$!"; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR).log 2>&1 || status=1; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_DIR).log 2>&1 || status=1; \
	signoff run $(R2_CONFIG) -j $(SIGNOFF_CORES) --out $(R2_SIGNOFF_DIR) $(R2_SIGNOFF_FLAGS) > $(R2_SIGNOFF_DIR).log 2>&1 || status=1; \
	signoff run $(R3_CONFIG) -j $(SIGNOFF_CORES) --out $(R3_SIGNOFF_DIR) $(R3_SIGNOFF_FLAGS) > $(R3_SIGNOFF_DIR).log 2>&1 || status=1; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(SIGNOFF_DIR).log $(ECO_SIGNOFF_DIR).log $(R2_SIGNOFF_DIR).log $(R3_SIGNOFF_DIR).log build/own-checks.log \
		build/kit-drc-*.log; \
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

# $(1) gets the views of the final database $(2), with its DEF $(3), GDS $(4)
# and netlist $(5)
define make-views
	rm -rf $(1)
	@mkdir -p $(1)/logs
	cp $(4) $(1)/$(DESIGN)_final.gds
	cp $(5) $(1)/$(DESIGN)_final.v
	for corner in $(VIEW_CORNERS); do \
		EXTRACT_DEF=$(3) EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(1)/$(DESIGN)_$$corner.spef $(EXTRACT) \
			> $(1)/logs/extract_$$corner.log 2>&1 || { tail -20 $(1)/logs/extract_$$corner.log; exit 1; }; \
		grep -E '^extracted' $(1)/logs/extract_$$corner.log; \
	done
	$(call run-views,$(1),$(2))
	python3 scripts/check_abstract.py $(1)/$(DESIGN).lef --def $(3)
	touch $(1)/views.done
endef

$(HANDOFF_DIR)/views.done: $(FINAL_DB) $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) $(MODE_SDCS) $(FLOW_SDC) $(VIEW_SCRIPTS)
	$(call make-views,$(HANDOFF_DIR),$(FINAL_DB),$(FINAL_DEF),$(FINAL_GDS),$(FINAL_NETLIST))

# SCAN PATTERNS
# Stuck-at patterns for the chains of a final netlist, which the scan
# testbench then applies to that netlist. The run repeats exactly at a given
# thread count.
ATPG_THREADS ?= 8
ATPG_ENGINE := build/atpg/libatpg_engine.so
ATPG_SCRIPTS := $(wildcard scripts/atpg/*.py) scripts/verilog_netlist.py scripts/scan_chains.py
ATPG_LIBERTY = $(CELL_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TEST_DIR := $(HANDOFF_DIR)/test

.PHONY: patterns

$(ATPG_ENGINE): scripts/atpg/engine.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -o $@ $<

# $(1) final netlist, $(2) folder of the patterns and reports, $(3) further
# options of the ATPG
define run-atpg
	@mkdir -p $(2)
	python3 -B scripts/atpg/atpg.py --netlist $(1) --liberty $(ATPG_LIBERTY) --engine $(ATPG_ENGINE) \
		--threads $(ATPG_THREADS) $(3) --out $(2) > $(2)/atpg.log 2>&1 || { tail -20 $(2)/atpg.log; exit 1; }
	grep -E '^(PASS|FAIL) atpg' $(2)/atpg.log
endef

define run-patterns
	$(MAKE) --no-print-directory check-scan-patterns CHECK_NETLIST=$(1) PATTERN_FILE=$(2)/$(DESIGN)_stuck.pat \
		CHECK_DIR=$(2) > $(2)/verdict.txt.log 2>&1 || { cat $(2)/verdict.txt.log; exit 1; }
	cat $(2)/verdict.txt.log
	mv $(2)/verdict.txt.log $(2)/verdict.txt
endef

$(TEST_DIR)/$(DESIGN)_stuck.pat: $(FINAL_NETLIST) $(ATPG_ENGINE) $(ATPG_SCRIPTS)
	$(call run-atpg,$(FINAL_NETLIST),$(TEST_DIR))

$(TEST_DIR)/verdict.txt: $(TEST_DIR)/$(DESIGN)_stuck.pat tb/scan/scan_pattern_tb.sv
	$(call run-patterns,$(FINAL_NETLIST),$(TEST_DIR))

patterns: $(TEST_DIR)/verdict.txt

handoff: handoff-base eco-handoff r2-handoff r3-handoff

handoff-base: views $(REPORT_DIR)/clock_tree_final.txt $(STRICT_DIR)/verdict.txt patterns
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

# $(1) gets the SPEF files of the final DEF $(2) without and with the fill
# of its GDS $(3)
define make-fill-spef
	@mkdir -p $(1)
	python3 scripts/fill_def.py $(3) $(2) $(1)/filled.def --top $(DESIGN) > $(1)/fill_def.log \
		|| { cat $(1)/fill_def.log; exit 1; }
	cat $(1)/fill_def.log
	for corner in $(FILL_CORNERS); do \
		for state in before after; do \
			def=$(2); if [ $$state = after ]; then def=$(1)/filled.def; fi; \
			log=$(1)/extract_$${state}_$$corner.log; \
			EXTRACT_DEF=$$def EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(1)/$${state}_$$corner.spef $(EXTRACT) \
				> $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			grep -E '^extracted' $$log; \
		done; \
	done
	touch $(1)/spef.done
endef

# $(1) holds the SPEF files, $(2) is the final database
define make-fill-table
	$(call run-fill-timing,$(1),$(1)/slack,,$(2))
	python3 scripts/fill_table.py $(1)/slack/*.log --modes "$(VIEW_MODES)" --corners "$(FILL_CORNERS)" --output $(1)/fill_timing.md.new
	mv $(1)/fill_timing.md.new $(1)/fill_timing.md
endef

$(FILL_DIR)/spef.done: $(FINAL_DEF) $(FINAL_GDS) scripts/fill_def.py flow/extract_corner.tcl
	$(call make-fill-spef,$(FILL_DIR),$(FINAL_DEF),$(FINAL_GDS))

$(FILL_DIR)/fill_timing.md: $(FILL_DIR)/spef.done $(FINAL_DB) $(MODE_SDCS) $(FLOW_SDC) flow/corner_slack.tcl \
		flow/load_corner.tcl scripts/fill_table.py tools/tools.mk
	$(call make-fill-table,$(FILL_DIR),$(FINAL_DB))

# The same timing with a core clock of 2 ns must fail
fill-timing-bad: $(FILL_DIR)/spef.done
	rm -rf $(FILL_DIR)/bad
	$(call run-fill-timing,$(FILL_DIR),$(FILL_DIR)/bad,tests/cases/fill_timing_bad.sdc,$(FINAL_DB))
	! python3 scripts/fill_table.py $(FILL_DIR)/bad/*.log --modes "$(VIEW_MODES)" --corners "$(FILL_CORNERS)" \
		--output $(FILL_DIR)/bad/fill_timing.md > $(FILL_DIR)/bad/verdict.log
	cat $(FILL_DIR)/bad/verdict.log
	grep -E '^FAIL fill-timing' $(FILL_DIR)/bad/verdict.log

# WORST PATHS
# For the run record: the worst setup and hold path of each mode at the slow
# and fast corners, from the final database with sign-off's parasitics
worst-paths: $(FINAL_DB) flow/worst_paths.tcl flow/load_corner.tcl scripts/worst_paths.py
	$(call make-worst-paths,$(WORST_DIR),$(FINAL_DB),$(SIGNOFF_DIR))

# $(1) gets the report of the final database $(2), timed with the SPEF files
# of the sign-off run in $(3)
define make-worst-paths
	rm -rf $(1)
	@mkdir -p $(1)
	$(call run-worst-paths,$(1),$(2),$(3))
	python3 scripts/worst_paths.py $(foreach mode,$(VIEW_MODES),$(1)/$(mode)_slow.log $(1)/$(mode)_fast.log) \
		> $(1)/worst_paths.txt || { cat $(1)/worst_paths.txt; exit 1; }
	cat $(1)/worst_paths.txt
endef

# RELEASE 1.1
# A metal-only ECO of the routed 1.0 layout. The RTL, reference model and
# bench changes are patches in eco/, applied to a copy of rtl/ and tb/ under
# build/eco1/src, which the ECO's configuration reads. Sign-off compares the
# ECO layout with the resynthesized patched RTL and with the 1.0 layout.
ECO := eco1
ECO_DIR := build/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN).v
ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(ECO)
ECO_DB := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL_DB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL_DEF := $(ECO_DIR)/$(DESIGN)_final.def
ECO_FINAL_GDS := $(ECO_DIR)/$(DESIGN)_final.gds
ECO_FINAL_NETLIST := $(ECO_DIR)/$(DESIGN)_final.v
ECO_HANDOFF_DIR := build/handoff_$(ECO)
ECO_SIGNOFF_DIR := build/signoff-$(ECO)
ECO_CHECK_DIR := build/checks_$(ECO)
ECO_FILL_DIR := $(ECO_DIR)/fill_timing
ECO_WORST_DIR := $(ECO_DIR)/worst_paths
ECO_PATHS_DIR := $(ECO_DIR)/eco_paths
ECO_STRICT_DIR := $(ECO_DIR)/antenna_strict

.PHONY: eco-src eco-synth eco-layout eco-final eco-views eco-update-views eco-fill-timing eco-worst-paths eco-paths
.PHONY: eco-paths-bad eco-picture eco-mask-diff eco-mask-diff-bad eco-proofs eco-antenna-strict eco-handoff eco-signoff own-checks-eco function-eco

# PATCHED SOURCES
eco-src: $(ECO_SRC)/patched

$(ECO_STAMPS)/src.sum: FORCE
	$(call content-stamp,$(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src.sum
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# RESYNTHESIS
# The netlist of the patched RTL, for sign-off's equivalence check only
eco-synth: $(ECO_SYNTH)

$(ECO_STAMPS)/synth.sum: $(ECO_SRC)/patched FORCE
	$(call content-stamp,$(ECO_RTL) $(FLOW_SDC) tools/synth.tcl,$(ECO_RTL))

$(ECO_SYNTH): SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_SYNTH): RTL_FILES := $(ECO_RTL)
$(ECO_SYNTH): $(ECO_STAMPS)/synth.sum
	$(run-synthesis)

# ECO LAYOUT
# The ECO script works on the routed 1.0 database and writes the variant's
# 6_1_fill.odb. The final report and the GDS merge follow as for 1.0.
eco-layout: $(ECO_FINAL_DB)

$(ECO_STAMPS)/eco.sum: $(FINAL_DB) FORCE
	$(call content-stamp,$(FINAL_DB) $(RESULTS_DIR)/6_final.sdc flow/eco1.tcl flow/fastroute.tcl)

$(ECO_DB): $(ECO_STAMPS)/eco.sum
	$(run-eco)

$(ECO_STAMPS)/finish.sum: $(ECO_DB) FORCE
	$(call content-stamp,$(ECO_DB) $(ECO_RESULTS)/6_1_fill.sdc flow/config.mk)

$(ECO_FINAL_DB): $(ECO_STAMPS)/finish.sum
	$(run-eco-finish)

$(ECO_STAMPS)/final.sum: $(ECO_FINAL_DB) FORCE
	$(call content-stamp,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v scripts/fill_metal.py)

eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST)

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) &: $(ECO_STAMPS)/final.sum
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)
	klayout -b -r scripts/fill_metal.py -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_FINAL_GDS) \
		-rd top=$(DESIGN) > $(ECO_DIR)/logs/fill.log 2>&1 || { tail -20 $(ECO_DIR)/logs/fill.log; exit 1; }
	grep -E '^fill' $(ECO_DIR)/logs/fill.log
	python3 scripts/power_sources.py $(ECO_FINAL_DEF) $(ECO_CONFIG)

$(ECO_DIR)/clock_tree_final.txt: $(ECO_FINAL_DB) flow/clock_report.tcl
	$(call run-clock-report,$(ECO_FINAL_DB),$@)

# ECO VIEWS AND REPORTS
eco-views: $(ECO_HANDOFF_DIR)/views.done

$(ECO_HANDOFF_DIR)/views.done: $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(MODE_SDCS) $(FLOW_SDC) \
		$(VIEW_SCRIPTS)
	$(call make-views,$(ECO_HANDOFF_DIR),$(ECO_FINAL_DB),$(ECO_FINAL_DEF),$(ECO_FINAL_GDS),$(ECO_FINAL_NETLIST))

eco-update-views: eco-views
	@mkdir -p views/$(ECO)
	cp $(ECO_HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF_DIR)/$(DESIGN)_$(corner).lib) views/$(ECO)/

eco-fill-timing: $(ECO_FILL_DIR)/fill_timing.md

$(ECO_FILL_DIR)/spef.done: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) scripts/fill_def.py flow/extract_corner.tcl
	$(call make-fill-spef,$(ECO_FILL_DIR),$(ECO_FINAL_DEF),$(ECO_FINAL_GDS))

$(ECO_FILL_DIR)/fill_timing.md: $(ECO_FILL_DIR)/spef.done $(ECO_FINAL_DB) $(MODE_SDCS) $(FLOW_SDC) flow/corner_slack.tcl \
		flow/load_corner.tcl scripts/fill_table.py tools/tools.mk
	$(call make-fill-table,$(ECO_FILL_DIR),$(ECO_FINAL_DB))

eco-worst-paths: $(ECO_FINAL_DB) flow/worst_paths.tcl flow/load_corner.tcl scripts/worst_paths.py
	$(call make-worst-paths,$(ECO_WORST_DIR),$(ECO_FINAL_DB),$(ECO_SIGNOFF_DIR))

# Setup and hold of every path through a cell that the ECO wired
eco-paths: $(ECO_FINAL_DB) flow/eco_paths.tcl flow/load_corner.tcl scripts/eco_paths.py
	rm -rf $(ECO_PATHS_DIR)
	$(call run-eco-paths,$(ECO_SIGNOFF_DIR),$(ECO_PATHS_DIR),)
	python3 scripts/eco_paths.py $(ECO_PATHS_DIR)/*.log > $(ECO_PATHS_DIR)/eco_paths.txt \
		|| { cat $(ECO_PATHS_DIR)/eco_paths.txt; exit 1; }
	cat $(ECO_PATHS_DIR)/eco_paths.txt

# The same report with a core clock of 2 ns must fail
eco-paths-bad: $(ECO_FINAL_DB)
	rm -rf $(ECO_PATHS_DIR)/bad
	$(call run-eco-paths,$(ECO_SIGNOFF_DIR),$(ECO_PATHS_DIR)/bad,tests/cases/fill_timing_bad.sdc)
	! python3 scripts/eco_paths.py $(ECO_PATHS_DIR)/bad/*.log > $(ECO_PATHS_DIR)/bad/verdict.log
	tail -3 $(ECO_PATHS_DIR)/bad/verdict.log
	grep -E '^FAIL eco-paths' $(ECO_PATHS_DIR)/bad/verdict.log

# The ECO's wires alone, over the cells around the register block
ECO_PICTURE_AREA ?= 2240 640 2600 880

eco-picture: $(ECO_DIR)/eco1.png

$(ECO_DIR)/eco1.png: $(ECO_FINAL_DEF) scripts/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(ECO_FINAL_DEF) IMAGE=$@ PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
		SRAM_MACROS="$(SRAM_MACROS)" ECO_NETS=$(ECO_DIR)/eco_nets.txt AREA="$(ECO_PICTURE_AREA)" \
		openroad -exit -no_splash scripts/eco_picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }

eco-antenna-strict: $(ECO_STRICT_DIR)/verdict.txt

$(ECO_STRICT_DIR)/verdict.txt: $(ECO_FINAL_GDS) scripts/antenna_strict_deck.py scripts/antenna_markers.py
	$(call run-antenna-strict,$(ECO_FINAL_GDS),$(DESIGN),$(ECO_STRICT_DIR))

# SCAN PATTERNS OF 1.1
ECO_TEST_DIR := $(ECO_HANDOFF_DIR)/test

.PHONY: eco-patterns

$(ECO_TEST_DIR)/$(DESIGN)_stuck.pat: $(ECO_FINAL_NETLIST) $(ATPG_ENGINE) $(ATPG_SCRIPTS)
	$(call run-atpg,$(ECO_FINAL_NETLIST),$(ECO_TEST_DIR))

$(ECO_TEST_DIR)/verdict.txt: $(ECO_TEST_DIR)/$(DESIGN)_stuck.pat tb/scan/scan_pattern_tb.sv
	$(call run-patterns,$(ECO_FINAL_NETLIST),$(ECO_TEST_DIR))

eco-patterns: $(ECO_TEST_DIR)/verdict.txt

eco-handoff: eco-views $(ECO_DIR)/clock_tree_final.txt $(ECO_STRICT_DIR)/verdict.txt eco-patterns
	python3 scripts/handoff_reports.py --signoff $(ECO_SIGNOFF_DIR) --gds $(ECO_FINAL_GDS) --def $(ECO_FINAL_DEF) \
		--clock-report $(ECO_DIR)/clock_tree_final.txt --antenna-strict $(ECO_STRICT_DIR)/verdict.txt \
		--macro-lef $(MACRO_LEFS) --modes "$(VIEW_MODES)" --out $(ECO_HANDOFF_DIR)/reports
	ls $(ECO_HANDOFF_DIR)

# MASKS
# The masks that differ between the merged GDS of 1.0 and of 1.1. Only the
# metals and vias that the ECO routes on may change.
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

eco-mask-diff: $(FINAL_GDS) $(ECO_FINAL_GDS) scripts/mask_diff.py
	@$(KLAYOUT_PYTHON) -B scripts/mask_diff.py $(FINAL_GDS) $(ECO_FINAL_GDS) --layers $(KIT_LAYERS) --allow $(ECO_MASKS) \
		> $(ECO_DIR)/mask_diff.txt || { cat $(ECO_DIR)/mask_diff.txt; exit 1; }
	@grep -E 'changed|mask-diff' $(ECO_DIR)/mask_diff.txt

# The 1.0 GDS with a Metal5 box added must fail
eco-mask-diff-bad: $(FINAL_GDS)
	@mkdir -p $(ECO_DIR)/bad
	$(KLAYOUT_PYTHON) -B tests/cases/mask_diff_bad.py $(FINAL_GDS) $(ECO_DIR)/bad/mask_diff_bad.gds $(DESIGN)
	! $(KLAYOUT_PYTHON) -B scripts/mask_diff.py $(FINAL_GDS) $(ECO_DIR)/bad/mask_diff_bad.gds --layers $(KIT_LAYERS) \
		--allow $(ECO_MASKS) > $(ECO_DIR)/bad/mask_diff.txt
	grep -E '^FAIL mask-diff: .*Metal5' $(ECO_DIR)/bad/mask_diff.txt

# FLAG PROOF
# STATUS.rejected equals the OR of "counter is non-zero" over the three
# reject counters at every edge: the patched control_regs' own assertion,
# proved by induction. The configuration's clock gate is held open for the
# proof, since no gated clock reaches the flag or the counters, and the
# configuration then takes any value. The same proof must fail when START no
# longer clears the flag.
ECO_PROOF_DIR := $(ECO_DIR)/proofs

eco-proofs: $(ECO_SRC)/patched tests/proofs/rejected.sby tests/proofs/icg_open_model.sv tests/cases/rejected_no_clear.sed
	rm -rf $(ECO_PROOF_DIR)
	@mkdir -p $(ECO_PROOF_DIR)/src
	cp tests/proofs/rejected.sby tests/proofs/icg_open_model.sv rtl/clock_gate.sv rtl/sync_2ff.sv \
		$(ECO_SRC)/rtl/control_regs.sv $(ECO_PROOF_DIR)/src/
	sed -f tests/cases/rejected_no_clear.sed $(ECO_SRC)/rtl/control_regs.sv > $(ECO_PROOF_DIR)/src/control_regs_no_clear.sv
	! cmp -s $(ECO_SRC)/rtl/control_regs.sv $(ECO_PROOF_DIR)/src/control_regs_no_clear.sv
	(cd $(ECO_PROOF_DIR)/src && sby -f --prefix $(abspath $(ECO_PROOF_DIR))/rejected rejected.sby) > $(ECO_PROOF_DIR)/sby.log 2>&1 || true
	@flag=$$(cut -d' ' -f1 $(ECO_PROOF_DIR)/rejected_flag/status 2>/dev/null); \
	bad=$$(cut -d' ' -f1 $(ECO_PROOF_DIR)/rejected_no_clear/status 2>/dev/null); \
	echo "$${flag:-NONE} rejected:flag"; \
	if grep -q 'failed assertion' $(ECO_PROOF_DIR)/rejected_no_clear/logfile.txt 2>/dev/null; then \
		echo "FAIL rejected:no_clear, as it must: $$(grep -m 1 'failed assertion' $(ECO_PROOF_DIR)/rejected_no_clear/logfile.txt | sed 's/.*summary: *//')"; \
	else echo "rejected:no_clear did not fail on its bad input ($${bad:-no status})"; exit 1; fi; \
	test "$$flag" = PASS

# ECO SIGN-OFF
eco-signoff: final eco-final eco-synth eco-views
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_FLAGS)

own-checks-eco: eco-final eco-src
	$(MAKE) --no-print-directory own-checks SIGNOFF_CONFIG=$(ECO_CONFIG) CHECK_NETLIST=$(ECO_FINAL_NETLIST) \
		CHECK_RTL="$(ECO_RTL)" CHECK_DIR=$(ECO_CHECK_DIR)

function-eco: eco-src
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS_ECO) --out build/function-$(ECO)


# RELEASE 2.0
# The function of 1.1 laid out again from its RTL as the flow variant r2:
# the patched sources, synthesized once for both releases, with the limit
# checker against the east edge and a clock tree of our own from the
# floorplan in place of the tree builder's. The outline, ports and pins are
# those of 1.0.
R2 := r2
R2_DIR := build/$(R2)
R2_STAMPS := $(R2_DIR)/stamps
R2_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R2)
R2_CONFIG := signoff/$(DESIGN)_$(R2).toml
R2_FLOORPLAN_DB := $(R2_RESULTS)/2_floorplan.odb
R2_PLACED_DB := $(R2_RESULTS)/3_place.odb
R2_CTS_DB := $(R2_RESULTS)/4_cts.odb
R2_GRT_DB := $(R2_RESULTS)/5_1_grt.odb
R2_ROUTED_DB := $(R2_RESULTS)/5_route.odb
R2_ROUTED_FINAL_DB := $(R2_RESULTS)/6_final.odb
R2_ECO := r2_clock
R2_ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R2_ECO)
R2_FINAL_DB := $(R2_ECO_RESULTS)/6_final.odb
R2_FINAL_DEF := $(R2_DIR)/$(DESIGN)_final.def
R2_FINAL_GDS := $(R2_DIR)/$(DESIGN)_final.gds
R2_FINAL_NETLIST := $(R2_DIR)/$(DESIGN)_final.v

# Repair after the tree aims this far past zero, and power recovery then
# gives back the sizing of every path that keeps it. Extraction took about
# 0.1 ns from the slack of the tree stage's estimate.
R2_SETUP_MARGIN := 0.6
R2_RECOVER_MARGIN := 0.4

# Every stage of the variant runs the recipes of 1.0 with these settings.
# They are private, so that a stage of 1.0 or of the ECO built on the way
# keeps its own.
$(R2_RESULTS)/%: private ORFS_VARIANT = FLOW_VARIANT=$(R2) PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath flow/r2_east_strip.tcl)
$(R2_RESULTS)/%: private VARIANT = $(R2)
$(R2_RESULTS)/%: private LOG_DIR = $(R2_DIR)/logs
$(R2_RESULTS)/%: private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(R2_RESULTS)/%: private RESULTS_DIR = $(R2_RESULTS)
$(R2_RESULTS)/%: private GRT_DB = $(R2_GRT_DB)
$(R2_RESULTS)/%: private TREE_SETUP_MARGIN = $(R2_SETUP_MARGIN)
$(R2_RESULTS)/%: private TREE_RECOVER_MARGIN = $(R2_RECOVER_MARGIN)

.PHONY: r2-floorplan r2-place r2-cts r2-global-route r2-route r2-finish r2-final

# The flow's runs of one variant must not overlap another's, so under make -j
# the variant starts once 1.0 and the ECO have their final databases
$(R2_STAMPS)/floorplan.sum: $(ECO_SYNTH) FORCE | $(ECO_FINAL_DB)
	$(call content-stamp,$(ECO_SYNTH) $(FLOW_SDC) flow/config.mk flow/outline.tcl flow/floorplan.tcl \
		flow/scan_replace.tcl flow/pdn.tcl flow/supply_taps.tcl flow/core_straps.tcl flow/make_tracks.tcl flow/fastroute.tcl)

r2-floorplan: $(R2_FLOORPLAN_DB)

$(R2_FLOORPLAN_DB): $(R2_STAMPS)/floorplan.sum
	$(run-floorplan)

$(R2_STAMPS)/place.sum: $(R2_FLOORPLAN_DB) FORCE
	$(call content-stamp,$(R2_FLOORPLAN_DB) $(R2_RESULTS)/2_floorplan.sdc flow/config.mk flow/r2_east_strip.tcl flow/scan_stitch.tcl \
		flow/write_placed.tcl)

r2-place: $(R2_PLACED_DB)

$(R2_PLACED_DB): $(R2_STAMPS)/place.sum
	$(run-place)

$(R2_STAMPS)/cts.sum: $(R2_PLACED_DB) FORCE
	$(call content-stamp,$(R2_PLACED_DB) $(R2_RESULTS)/3_place.sdc $(FLOW_SDC) flow/config.mk flow/pre_cts.tcl \
		flow/r2_clock_tree.tcl tools/tools.mk,setup margins $(R2_SETUP_MARGIN) $(R2_RECOVER_MARGIN))

r2-cts: $(R2_CTS_DB)

$(R2_CTS_DB): $(R2_STAMPS)/cts.sum
	$(run-clock-tree)

$(R2_STAMPS)/global-route.sum: $(R2_CTS_DB) FORCE
	$(call content-stamp,$(R2_CTS_DB) $(R2_RESULTS)/4_cts.sdc flow/config.mk flow/fastroute.tcl flow/input_diodes.tcl tools/tools.mk)

r2-global-route: $(R2_GRT_DB)

$(R2_GRT_DB): $(R2_STAMPS)/global-route.sum
	$(run-global-route)

$(R2_STAMPS)/route.sum: $(R2_GRT_DB) FORCE
	$(call content-stamp,$(R2_GRT_DB) $(R2_RESULTS)/5_1_grt.sdc flow/config.mk flow/decap.tcl)

r2-route: $(R2_ROUTED_DB)

$(R2_ROUTED_DB): $(R2_STAMPS)/route.sum
	$(run-detailed-route)

$(R2_STAMPS)/finish.sum: $(R2_ROUTED_DB) FORCE
	$(call content-stamp,$(R2_ROUTED_DB) $(R2_RESULTS)/5_route.sdc flow/config.mk)

r2-finish: $(R2_ROUTED_FINAL_DB)

$(R2_ROUTED_FINAL_DB): $(R2_STAMPS)/finish.sum
	$(run-finish)

# CLOCK ECO OF 2.0
# The tree of the routed layout is tuned on its own extracted parasitics.
# Cells on paths under the setup aim are sized first, then tree buffers are
# sized and early branches get a buffer in front, and only the changed cells
# are legalized and their nets routed again. The second round starts from
# the first one's layout, extracted again, and mends what the first one
# mispredicted, mostly behind its new buffers. The result is finished as the
# flow variant r2_clock, whose final database is 2.0's.
R2_ECO_DIR := $(R2_DIR)/clock_eco
R2_ECO_ROUND1 := $(R2_ECO_DIR)/round1
R2_ECO_ROUND2 := $(R2_ECO_DIR)/round2
R2_ECO_DB := $(R2_ECO_ROUND2)/$(DESIGN)_clock_eco.odb
R2_ECO_SCRIPTS := flow/clock_eco.tcl flow/load_corner.tcl flow/fastroute.tcl flow/extract_corner.tcl \
	flow/clock_tree_report.tcl scripts/clock_tree_report.py flow/config.mk $(MODE_SDCS) $(FLOW_SDC) tools/tools.mk

.PHONY: r2-clock-eco

# $(1) is a DEF, $(2) gets one SPEF for each corner in $(3), named as in a
# sign-off run, so that the clock tree report reads them the same way
CORNER_FILES := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

define extract-corners
	@mkdir -p $(2)
	for pair in $(filter $(addsuffix :%,$(3)),$(CORNER_FILES)); do \
		corner=$${pair%%:*}; \
		EXTRACT_DEF=$(abspath $(1)) EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(abspath $(2))/$${pair#*:}.spef $(EXTRACT) \
			> $(2)/extract_$$corner.log 2>&1 || { tail -20 $(2)/extract_$$corner.log; exit 1; }; \
		grep -E '^extracted' $(2)/extract_$$corner.log; \
	done
endef

# One round on the routed database $(1) with its DEF $(2), in the folder $(3)
define clock-eco-round
	rm -rf $(3)
	@mkdir -p $(3)/start
	$(call extract-corners,$(2),$(3)/start/parasitics,slow fast)
	$(call run-clock-tree-report,$(1),$(3)/start/clock_tree,$(abspath $(3))/start)
	$(call run-clock-eco,$(1),$(3)/start,$(3),$(3)/$(DESIGN)_clock_eco.odb,$(3)/$(DESIGN)_clock_eco.def)
endef

$(R2_ECO_DIR)/round1.sum: $(R2_ROUTED_FINAL_DB) FORCE
	$(call content-stamp,$(R2_ROUTED_FINAL_DB) $(R2_RESULTS)/6_final.def $(R2_ECO_SCRIPTS))

$(R2_ECO_ROUND1)/$(DESIGN)_clock_eco.odb: $(R2_ECO_DIR)/round1.sum
	$(call clock-eco-round,$(R2_ROUTED_FINAL_DB),$(R2_RESULTS)/6_final.def,$(R2_ECO_ROUND1))

$(R2_ECO_DIR)/round2.sum: $(R2_ECO_ROUND1)/$(DESIGN)_clock_eco.odb FORCE
	$(call content-stamp,$(R2_ECO_ROUND1)/$(DESIGN)_clock_eco.odb $(R2_ECO_ROUND1)/$(DESIGN)_clock_eco.def $(R2_ECO_SCRIPTS))

r2-clock-eco: $(R2_ECO_DB)

$(R2_ECO_DB): $(R2_ECO_DIR)/round2.sum
	$(call clock-eco-round,$(R2_ECO_ROUND1)/$(DESIGN)_clock_eco.odb,$(R2_ECO_ROUND1)/$(DESIGN)_clock_eco.def,$(R2_ECO_ROUND2))

$(R2_ECO_DIR)/finish.sum: $(R2_ECO_DB) FORCE
	$(call content-stamp,$(R2_ECO_DB) $(R2_RESULTS)/6_final.sdc flow/config.mk)

$(R2_FINAL_DB): private ECO_RESULTS = $(R2_ECO_RESULTS)
$(R2_FINAL_DB): private ECO = $(R2_ECO)
$(R2_FINAL_DB): private ECO_DIR = $(R2_ECO_DIR)
$(R2_FINAL_DB): private SYNTH_DIR = $(ECO_SYNTH_DIR)
$(R2_FINAL_DB): $(R2_ECO_DIR)/finish.sum
	@mkdir -p $(R2_ECO_RESULTS) $(R2_ECO_DIR)/logs
	cp $(R2_ECO_DB) $(R2_ECO_RESULTS)/6_1_fill.odb
	cp $(R2_RESULTS)/6_final.sdc $(R2_ECO_RESULTS)/6_1_fill.sdc
	$(run-eco-finish)

$(R2_STAMPS)/final.sum: $(R2_FINAL_DB) FORCE
	$(call content-stamp,$(R2_ECO_RESULTS)/6_final.def $(R2_ECO_RESULTS)/6_final.gds $(R2_ECO_RESULTS)/6_final.v scripts/fill_metal.py)

# The TopMetal2 fill of 2.0 stands in a cell of its own, placed once in the
# top cell, so that the chip can drop it in one step
R2_TM2_FILL_CELL := $(DESIGN)_topmetal2_fill

r2-final: $(R2_FINAL_DEF) $(R2_FINAL_GDS) $(R2_FINAL_NETLIST)

$(R2_FINAL_DEF) $(R2_FINAL_GDS) $(R2_FINAL_NETLIST) &: $(R2_STAMPS)/final.sum
	cp $(R2_ECO_RESULTS)/6_final.def $(R2_FINAL_DEF)
	cp $(R2_ECO_RESULTS)/6_final.v $(R2_FINAL_NETLIST)
	klayout -b -r scripts/fill_metal.py -rd input=$(R2_ECO_RESULTS)/6_final.gds -rd output=$(R2_FINAL_GDS) \
		-rd top=$(DESIGN) -rd tm2_cell=$(R2_TM2_FILL_CELL) > $(R2_DIR)/logs/fill.log 2>&1 \
		|| { tail -20 $(R2_DIR)/logs/fill.log; exit 1; }
	grep -E '^fill' $(R2_DIR)/logs/fill.log
	python3 scripts/power_sources.py $(R2_FINAL_DEF) $(R2_CONFIG)

# VIEWS AND REPORTS OF 2.0
R2_HANDOFF_DIR := build/handoff_$(R2)
R2_SIGNOFF_DIR := build/signoff-$(R2)
R2_CHECK_DIR := build/checks_$(R2)

.PHONY: r2-views r2-update-views r2-signoff own-checks-r2

r2-views: $(R2_HANDOFF_DIR)/views.done

$(R2_HANDOFF_DIR)/views.done: $(R2_FINAL_DB) $(R2_FINAL_DEF) $(R2_FINAL_GDS) $(R2_FINAL_NETLIST) $(MODE_SDCS) $(FLOW_SDC) \
		$(VIEW_SCRIPTS)
	$(call make-views,$(R2_HANDOFF_DIR),$(R2_FINAL_DB),$(R2_FINAL_DEF),$(R2_FINAL_GDS),$(R2_FINAL_NETLIST))

r2-update-views: r2-views
	@mkdir -p views/$(R2)
	cp $(R2_HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(R2_HANDOFF_DIR)/$(DESIGN)_$(corner).lib) views/$(R2)/

r2-signoff: final eco-synth eco-src r2-final r2-views
	signoff run $(R2_CONFIG) -j $(SIGNOFF_CORES) --out $(R2_SIGNOFF_DIR) $(SIGNOFF_FLAGS)

own-checks-r2: r2-final eco-src
	$(MAKE) --no-print-directory own-checks SIGNOFF_CONFIG=$(R2_CONFIG) CHECK_NETLIST=$(R2_FINAL_NETLIST) \
		CHECK_RTL="$(ECO_RTL)" CHECK_DIR=$(R2_CHECK_DIR)

# HAND-OFF OF 2.0
R2_STRICT_DIR := $(R2_DIR)/antenna_strict

.PHONY: r2-antenna-strict r2-handoff r2-liberty-compare r2-picture r2-clock-picture

r2-antenna-strict: $(R2_STRICT_DIR)/verdict.txt

$(R2_STRICT_DIR)/verdict.txt: $(R2_FINAL_GDS) scripts/antenna_strict_deck.py scripts/antenna_markers.py
	$(call run-antenna-strict,$(R2_FINAL_GDS),$(DESIGN),$(R2_STRICT_DIR))

$(R2_DIR)/clock_tree_final.txt: $(R2_FINAL_DB) flow/clock_report.tcl
	$(call run-clock-report,$(R2_FINAL_DB),$@)

r2-handoff: r2-views $(R2_DIR)/clock_tree_final.txt $(R2_STRICT_DIR)/verdict.txt r2-patterns
	python3 scripts/handoff_reports.py --signoff $(R2_SIGNOFF_DIR) --gds $(R2_FINAL_GDS) --def $(R2_FINAL_DEF) \
		--clock-report $(R2_DIR)/clock_tree_final.txt --antenna-strict $(R2_STRICT_DIR)/verdict.txt \
		--macro-lef $(MACRO_LEFS) --modes "$(VIEW_MODES)" --out $(R2_HANDOFF_DIR)/reports
	ls $(R2_HANDOFF_DIR)

# SCAN PATTERNS OF 2.0
R2_TEST_DIR := $(R2_HANDOFF_DIR)/test
R2_PATTERNS := $(R2_TEST_DIR)/$(DESIGN)_stuck.pat

.PHONY: r2-patterns r2-patterns-bad

$(R2_PATTERNS): $(R2_FINAL_NETLIST) $(ATPG_ENGINE) $(ATPG_SCRIPTS)
	$(call run-atpg,$(R2_FINAL_NETLIST),$(R2_TEST_DIR))

$(R2_TEST_DIR)/verdict.txt: $(R2_PATTERNS) tb/scan/scan_pattern_tb.sv
	$(call run-patterns,$(R2_FINAL_NETLIST),$(R2_TEST_DIR))

r2-patterns: $(R2_TEST_DIR)/verdict.txt

# The ATPG must refuse a netlist with a cell that the library lacks, and the
# testbench a pattern file with one expected bit flipped
r2-patterns-bad: $(R2_PATTERNS) $(ATPG_ENGINE)
	@mkdir -p $(R2_TEST_DIR)/bad
	sed -f tests/cases/atpg_bad.sed $(R2_FINAL_NETLIST) > $(R2_TEST_DIR)/bad/unknown_cell.v
	@if python3 -B scripts/atpg/atpg.py --netlist $(R2_TEST_DIR)/bad/unknown_cell.v \
		--liberty $(ATPG_LIBERTY) --engine $(ATPG_ENGINE) --threads $(ATPG_THREADS) \
		--out $(R2_TEST_DIR)/bad > $(R2_TEST_DIR)/bad/atpg.log 2>&1; then \
		echo "the ATPG passed a netlist with an unknown cell"; exit 1; fi
	@grep -E '^FAIL atpg' $(R2_TEST_DIR)/bad/atpg.log || { tail $(R2_TEST_DIR)/bad/atpg.log; exit 1; }
	$(MAKE) --no-print-directory check-scan-patterns-bad CHECK_NETLIST=$(R2_FINAL_NETLIST) PATTERN_FILE=$(R2_PATTERNS) \
		BAD_DIR=$(R2_TEST_DIR)/bad

# Every port arc of 2.0's Liberty against 1.1's, corner by corner
r2-liberty-compare: $(R2_HANDOFF_DIR)/views.done
	python3 scripts/compare_liberty.py --old views/$(ECO) --new $(R2_HANDOFF_DIR) --corners "$(VIEW_CORNERS)" \
		--csv $(R2_DIR)/liberty_compare.csv

r2-picture: $(R2_DIR)/layout.png $(R2_DIR)/clock_tree.png

$(R2_DIR)/layout.png: $(R2_FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(R2_FINAL_DEF) IMAGE=$@ PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
		SRAM_MACROS="$(SRAM_MACROS)" openroad -exit -no_splash scripts/layout_picture.tcl > $(R2_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(R2_DIR)/logs/picture.log; exit 1; }

$(R2_DIR)/clock_tree.png: $(R2_FINAL_DEF) scripts/clock_tree_picture.tcl
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(R2_FINAL_DEF) IMAGE=$@ PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
		SRAM_MACROS="$(SRAM_MACROS)" openroad -exit -no_splash scripts/clock_tree_picture.tcl > $(R2_DIR)/logs/clock_picture.log 2>&1 \
		|| { tail -20 $(R2_DIR)/logs/clock_picture.log; exit 1; }

# Timing with the fill of 2.0's merged GDS, as for 1.0
R2_FILL_DIR := $(R2_DIR)/fill_timing

.PHONY: r2-fill-timing

r2-fill-timing: $(R2_FILL_DIR)/fill_timing.md

$(R2_FILL_DIR)/spef.done: $(R2_FINAL_DEF) $(R2_FINAL_GDS) scripts/fill_def.py flow/extract_corner.tcl
	$(call make-fill-spef,$(R2_FILL_DIR),$(R2_FINAL_DEF),$(R2_FINAL_GDS))

$(R2_FILL_DIR)/fill_timing.md: $(R2_FILL_DIR)/spef.done $(R2_FINAL_DB) $(MODE_SDCS) $(FLOW_SDC) flow/corner_slack.tcl \
		flow/load_corner.tcl scripts/fill_table.py tools/tools.mk
	$(call make-fill-table,$(R2_FILL_DIR),$(R2_FINAL_DB))

# CLOCK TREE REPORTS
# Insertion, skew, gated lateness, SRAM lead, tree levels and hold buffers at
# the slow and fast corners: 1.1 and 2.0 on their sign-off runs' SPEF, and
# 2.0's tree stage with placement estimates
.PHONY: clock-tree-report-eco1 r2-clock-tree-report r2-clock-tree-report-cts clock-tree-report-bad

clock-tree-report-eco1: $(ECO_FINAL_DB)
	$(call run-clock-tree-report,$(ECO_FINAL_DB),$(ECO_DIR)/clock_tree,$(ECO_SIGNOFF_DIR))

r2-clock-tree-report: $(R2_FINAL_DB)
	$(call run-clock-tree-report,$(R2_FINAL_DB),$(R2_DIR)/clock_tree,$(R2_SIGNOFF_DIR))

r2-clock-tree-report-cts: $(R2_CTS_DB)
	$(call run-clock-tree-report,$(R2_CTS_DB),$(R2_DIR)/clock_tree_cts,)

# A corner log without its macros section must fail
clock-tree-report-bad:
	@mkdir -p $(R2_DIR)/clock_tree_bad
	sed -f tests/cases/clock_tree_report_bad.sed $(R2_DIR)/clock_tree/slow.log > $(R2_DIR)/clock_tree_bad/slow.log
	! python3 scripts/clock_tree_report.py $(R2_DIR)/clock_tree_bad/slow.log $(R2_DIR)/clock_tree/fast.log \
		--output $(R2_DIR)/clock_tree_bad/clock_tree.md > $(R2_DIR)/clock_tree_bad/verdict.log
	grep -E '^FAIL clock-tree-report' $(R2_DIR)/clock_tree_bad/verdict.log

# POWER BY GROUP
# The workload power of a sign-off run split into clock network, registers,
# combinational logic and macros, from its layout, typical SPEF and activity.
# The total must come within 3% of sign-off's.
.PHONY: power-groups-eco1 r2-power-groups power-groups-bad

power-groups-eco1:
	$(KIT_ENV) python3 -B scripts/power_groups.py --run $(ECO_SIGNOFF_DIR) --out $(ECO_DIR)/power_groups.md

r2-power-groups:
	$(KIT_ENV) python3 -B scripts/power_groups.py --run $(R2_SIGNOFF_DIR) --out $(R2_DIR)/power_groups.md

# A workload log without its FIGURE lines must fail
power-groups-bad:
	@mkdir -p $(R2_DIR)/power_groups_bad
	sed -f tests/cases/power_groups_bad.sed "$(R2_SIGNOFF_DIR)/bench/run.test=workload.log" > $(R2_DIR)/power_groups_bad/workload.log
	! $(KIT_ENV) python3 -B scripts/power_groups.py --run $(R2_SIGNOFF_DIR) --workload-log $(R2_DIR)/power_groups_bad/workload.log \
		--out $(R2_DIR)/power_groups_bad/power_groups.md > $(R2_DIR)/power_groups_bad/verdict.log
	grep -E '^FAIL power-groups' $(R2_DIR)/power_groups_bad/verdict.log

# RELEASE 3.0
# The 1.1 function with test logic at the SRAMs and clock gates, laid out
# with 2.0's flow in 2.0's footprint. Its RTL and bench are 1.1's with the
# patches in r3/, written whole to build/r3/src. Its constraints in
# constraints/r3 time scan_en in shift and bound the resets by half a period.
R3 := r3
R3_DIR := build/$(R3)
R3_SRC := $(R3_DIR)/src
R3_STAMPS := $(R3_DIR)/stamps
R3_PATCHES := $(sort $(wildcard r3/*.patch))
R3_CONFIG := signoff/$(DESIGN)_$(R3).toml
R3_RTL := $(addprefix $(R3_SRC)/,$(RTL_FILES))
R3_SYNTH_DIR := $(R3_DIR)/synth
R3_SYNTH := $(R3_SYNTH_DIR)/$(DESIGN).v
R3_SDC_DIR := constraints/$(R3)
R3_FLOW_SDC := $(R3_SDC_DIR)/$(DESIGN).sdc
R3_MODE_SDCS := $(R3_SDC_DIR)/func.sdc $(R3_SDC_DIR)/shift.sdc
R3_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R3)
R3_FLOORPLAN_DB := $(R3_RESULTS)/2_floorplan.odb
R3_PLACED_DB := $(R3_RESULTS)/3_place.odb
R3_CTS_DB := $(R3_RESULTS)/4_cts.odb
R3_GRT_DB := $(R3_RESULTS)/5_1_grt.odb
R3_ROUTED_DB := $(R3_RESULTS)/5_route.odb
R3_ROUTED_FINAL_DB := $(R3_RESULTS)/6_final.odb
R3_ECO := r3_clock
R3_ECO_RESULTS := $(ORFS_DIR)/results/ihp-sg13g2/$(DESIGN)/$(R3_ECO)
R3_FINAL_DB := $(R3_ECO_RESULTS)/6_final.odb
R3_FINAL_DEF := $(R3_DIR)/$(DESIGN)_final.def
R3_FINAL_GDS := $(R3_DIR)/$(DESIGN)_final.gds
R3_FINAL_NETLIST := $(R3_DIR)/$(DESIGN)_final.v

R3_SETUP_MARGIN := 0.6
R3_RECOVER_MARGIN := 0.4
# Core clock registers more than this many um apart go under separate leaves
R3_LEAF_GAP := 300

.PHONY: r3-src r3-synth r3-floorplan r3-place r3-cts r3-global-route r3-route r3-finish r3-final

# PATCHED SOURCES
r3-src: $(R3_SRC)/patched

$(R3_STAMPS)/src.sum: $(ECO_SRC)/patched FORCE
	$(call content-stamp,$(R3_PATCHES) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tb/*/*.sv)))

$(R3_SRC)/patched: $(R3_STAMPS)/src.sum
	rm -rf $(R3_SRC)
	@mkdir -p $(R3_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R3_SRC)/
	for patch in $(R3_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(R3_SRC) < $$patch || exit 1; done
	touch $@

# SYNTHESIS
r3-synth: $(R3_SYNTH)

$(R3_STAMPS)/synth.sum: $(R3_SRC)/patched FORCE
	$(call content-stamp,$(R3_RTL) $(R3_FLOW_SDC) tools/synth.tcl,$(R3_RTL))

$(R3_SYNTH): SYNTH_DIR := $(R3_SYNTH_DIR)
$(R3_SYNTH): RTL_FILES := $(R3_RTL)
$(R3_SYNTH): FLOW_SDC := $(R3_FLOW_SDC)
$(R3_SYNTH): $(R3_STAMPS)/synth.sum
	$(run-synthesis)
	python3 scripts/cells_by_unit.py $@ > $(R3_SYNTH_DIR)/cells_by_unit.txt

# LAYOUT
# Every stage runs 2.0's recipes with 3.0's netlist and constraints
$(R3_RESULTS)/%: private ORFS_VARIANT = FLOW_VARIANT=$(R3) PRE_GLOBAL_PLACE_SKIP_IO_TCL=$(abspath flow/r2_east_strip.tcl) \
	SDC_FILE=$(abspath $(R3_FLOW_SDC)) CONSTRAINTS_SDC=$(abspath $(R3_FLOW_SDC))
$(R3_RESULTS)/%: private VARIANT = $(R3)
$(R3_RESULTS)/%: private LOG_DIR = $(R3_DIR)/logs
$(R3_RESULTS)/%: private SYNTH_DIR = $(R3_SYNTH_DIR)
$(R3_RESULTS)/%: private RESULTS_DIR = $(R3_RESULTS)
$(R3_RESULTS)/%: private GRT_DB = $(R3_GRT_DB)
$(R3_RESULTS)/%: private FLOW_SDC = $(R3_FLOW_SDC)
$(R3_RESULTS)/%: private MODE_SDC_DIR = $(R3_SDC_DIR)
$(R3_RESULTS)/%: private TREE_SETUP_MARGIN = $(R3_SETUP_MARGIN)
$(R3_RESULTS)/%: private TREE_RECOVER_MARGIN = $(R3_RECOVER_MARGIN)
$(R3_RESULTS)/%: private TREE_LEAF_GAP = $(R3_LEAF_GAP)

# The variant starts once 2.0 has its final database, so that the flow's
# runs never overlap under make -j. The landing checks run one step at a time
# and build 3.0 alone, with R3_AFTER empty.
R3_AFTER ?= $(R2_FINAL_DB)

$(R3_STAMPS)/floorplan.sum: $(R3_SYNTH) FORCE | $(R3_AFTER)
	$(call content-stamp,$(R3_SYNTH) $(R3_FLOW_SDC) flow/config.mk flow/outline.tcl flow/floorplan.tcl \
		flow/scan_replace.tcl flow/pdn.tcl flow/supply_taps.tcl flow/core_straps.tcl flow/make_tracks.tcl flow/fastroute.tcl)

r3-floorplan: $(R3_FLOORPLAN_DB)

$(R3_FLOORPLAN_DB): $(R3_STAMPS)/floorplan.sum
	$(run-floorplan)

$(R3_STAMPS)/place.sum: $(R3_FLOORPLAN_DB) FORCE
	$(call content-stamp,$(R3_FLOORPLAN_DB) $(R3_RESULTS)/2_floorplan.sdc flow/config.mk flow/r2_east_strip.tcl flow/scan_stitch.tcl \
		flow/write_placed.tcl)

r3-place: $(R3_PLACED_DB)

$(R3_PLACED_DB): $(R3_STAMPS)/place.sum
	$(run-place)

$(R3_STAMPS)/cts.sum: $(R3_PLACED_DB) FORCE
	$(call content-stamp,$(R3_PLACED_DB) $(R3_RESULTS)/3_place.sdc $(R3_FLOW_SDC) flow/config.mk flow/pre_cts.tcl \
		flow/r2_clock_tree.tcl tools/tools.mk,setup margins $(R3_SETUP_MARGIN) $(R3_RECOVER_MARGIN) leaf gap $(R3_LEAF_GAP))

r3-cts: $(R3_CTS_DB)

$(R3_CTS_DB): $(R3_STAMPS)/cts.sum
	$(run-clock-tree)

$(R3_STAMPS)/global-route.sum: $(R3_CTS_DB) FORCE
	$(call content-stamp,$(R3_CTS_DB) $(R3_RESULTS)/4_cts.sdc flow/config.mk flow/fastroute.tcl flow/input_diodes.tcl tools/tools.mk)

r3-global-route: $(R3_GRT_DB)

$(R3_GRT_DB): $(R3_STAMPS)/global-route.sum
	$(run-global-route)

$(R3_STAMPS)/route.sum: $(R3_GRT_DB) FORCE
	$(call content-stamp,$(R3_GRT_DB) $(R3_RESULTS)/5_1_grt.sdc flow/config.mk flow/decap.tcl)

r3-route: $(R3_ROUTED_DB)

$(R3_ROUTED_DB): $(R3_STAMPS)/route.sum
	$(run-detailed-route)

$(R3_STAMPS)/finish.sum: $(R3_ROUTED_DB) FORCE
	$(call content-stamp,$(R3_ROUTED_DB) $(R3_RESULTS)/5_route.sdc flow/config.mk)

r3-finish: $(R3_ROUTED_FINAL_DB)

$(R3_ROUTED_FINAL_DB): $(R3_STAMPS)/finish.sum
	$(run-finish)

# CLOCK ECO
# 2.0's clock ECO in its two rounds on 3.0's routed layout, with 3.0's
# constraints, finished as the flow variant r3_clock, whose final database
# is 3.0's.
R3_ECO_DIR := $(R3_DIR)/clock_eco
R3_ECO_ROUND1 := $(R3_ECO_DIR)/round1
R3_ECO_ROUND2 := $(R3_ECO_DIR)/round2
R3_ECO_DB := $(R3_ECO_ROUND2)/$(DESIGN)_clock_eco.odb
R3_ECO_SCRIPTS := flow/clock_eco.tcl flow/load_corner.tcl flow/fastroute.tcl flow/extract_corner.tcl \
	flow/clock_tree_report.tcl scripts/clock_tree_report.py flow/config.mk $(R3_MODE_SDCS) $(R3_FLOW_SDC) tools/tools.mk

.PHONY: r3-clock-eco

$(R3_ECO_DIR)/round1.sum: $(R3_ROUTED_FINAL_DB) FORCE
	$(call content-stamp,$(R3_ROUTED_FINAL_DB) $(R3_RESULTS)/6_final.def $(R3_ECO_SCRIPTS))

$(R3_ECO_ROUND1)/$(DESIGN)_clock_eco.odb: private MODE_SDC_DIR = $(R3_SDC_DIR)
$(R3_ECO_ROUND1)/$(DESIGN)_clock_eco.odb: $(R3_ECO_DIR)/round1.sum
	$(call clock-eco-round,$(R3_ROUTED_FINAL_DB),$(R3_RESULTS)/6_final.def,$(R3_ECO_ROUND1))

$(R3_ECO_DIR)/round2.sum: $(R3_ECO_ROUND1)/$(DESIGN)_clock_eco.odb FORCE
	$(call content-stamp,$(R3_ECO_ROUND1)/$(DESIGN)_clock_eco.odb $(R3_ECO_ROUND1)/$(DESIGN)_clock_eco.def $(R3_ECO_SCRIPTS))

r3-clock-eco: $(R3_ECO_DB)

$(R3_ECO_DB): private MODE_SDC_DIR = $(R3_SDC_DIR)
$(R3_ECO_DB): $(R3_ECO_DIR)/round2.sum
	$(call clock-eco-round,$(R3_ECO_ROUND1)/$(DESIGN)_clock_eco.odb,$(R3_ECO_ROUND1)/$(DESIGN)_clock_eco.def,$(R3_ECO_ROUND2))

# The ECO'd database is finished as the 1.1 ECO is, as a variant of its own
$(R3_ECO_DIR)/finish.sum: $(R3_ECO_DB) FORCE
	$(call content-stamp,$(R3_ECO_DB) $(R3_RESULTS)/6_final.sdc flow/config.mk)

$(R3_FINAL_DB): private ORFS_VARIANT = SDC_FILE=$(abspath $(R3_FLOW_SDC)) CONSTRAINTS_SDC=$(abspath $(R3_FLOW_SDC))
$(R3_FINAL_DB): private ECO_RESULTS = $(R3_ECO_RESULTS)
$(R3_FINAL_DB): private ECO = $(R3_ECO)
$(R3_FINAL_DB): private ECO_DIR = $(R3_ECO_DIR)
$(R3_FINAL_DB): private SYNTH_DIR = $(R3_SYNTH_DIR)
$(R3_FINAL_DB): $(R3_ECO_DIR)/finish.sum
	@mkdir -p $(R3_ECO_RESULTS) $(R3_ECO_DIR)/logs
	cp $(R3_ECO_DB) $(R3_ECO_RESULTS)/6_1_fill.odb
	cp $(R3_RESULTS)/6_final.sdc $(R3_ECO_RESULTS)/6_1_fill.sdc
	$(run-eco-finish)

# TAP ECO TRIAL
# Repair and hold fixing left buffers between the pin flops and the macro
# pins, behind the nets that the tap gates read, so their faults reach the
# macros alone. The stage moves each such tap gate input down its buffer
# chain to the net at a macro pin and routes the changed nets again. It is a
# trial on the clock ECO's database and does not feed the release.
R3_TAP_DIR := $(R3_DIR)/tap_eco
R3_TAP_DB := $(R3_TAP_DIR)/$(DESIGN)_tap_eco.odb
R3_TAP_DEF := $(R3_TAP_DIR)/$(DESIGN)_tap_eco.def
R3_TAP_SCRIPTS := flow/tap_eco.tcl flow/fastroute.tcl flow/config.mk tools/tools.mk
R3_TAP_SETUP_FLOOR := 0.5

.PHONY: r3-tap-eco r3-tap-eco-timing

$(R3_TAP_DIR)/start.sum: $(R3_ECO_DB) FORCE
	$(call content-stamp,$(R3_ECO_DB) $(R3_TAP_SCRIPTS))

r3-tap-eco: $(R3_TAP_DB)

$(R3_TAP_DB) $(R3_TAP_DEF) &: $(R3_TAP_DIR)/start.sum
	$(call run-tap-eco,$(R3_ECO_DB),$(R3_TAP_DIR),$(R3_TAP_DB),$(R3_TAP_DEF))

# TIMING OF THE TAP ECO
# Both layouts extracted as sign-off extracts them, each mode at slow and
# fast. The tap ECO must keep func setup at slow above the floor and every
# hold at zero or better.
r3-tap-eco-timing: $(R3_TAP_DIR)/timing.txt

$(R3_TAP_DIR)/timing.txt: private MODE_SDC_DIR = $(R3_SDC_DIR)
$(R3_TAP_DIR)/timing.txt: $(R3_TAP_DB) $(R3_TAP_DEF) $(R3_MODE_SDCS) flow/corner_slack.tcl flow/load_corner.tcl flow/extract_corner.tcl
	rm -rf $(R3_TAP_DIR)/before $(R3_TAP_DIR)/after
	$(call extract-corners,$(R3_ECO_ROUND2)/$(DESIGN)_clock_eco.def,$(R3_TAP_DIR)/before/parasitics,slow fast)
	$(call extract-corners,$(R3_TAP_DEF),$(R3_TAP_DIR)/after/parasitics,slow fast)
	$(call run-tap-eco-timing,$(R3_ECO_DB),$(R3_TAP_DIR)/before/parasitics,$(R3_TAP_DIR)/before,before)
	$(call run-tap-eco-timing,$(R3_TAP_DB),$(R3_TAP_DIR)/after/parasitics,$(R3_TAP_DIR)/after,after)
	grep -h '^slack' $(R3_TAP_DIR)/before/slack_*.log $(R3_TAP_DIR)/after/slack_*.log > $@.new
	awk '$$5 == "after" && (($$2 == "func" && $$4 == "slow" && $$7 < $(R3_TAP_SETUP_FLOOR)) || $$9 < 0) \
		{ print "FAIL tap eco timing: " $$0; bad = 1 } END { exit bad }' $@.new
	mv $@.new $@

$(R3_STAMPS)/final.sum: $(R3_FINAL_DB) FORCE
	$(call content-stamp,$(R3_ECO_RESULTS)/6_final.def $(R3_ECO_RESULTS)/6_final.gds $(R3_ECO_RESULTS)/6_final.v scripts/fill_metal.py)

R3_TM2_FILL_CELL := $(DESIGN)_topmetal2_fill

r3-final: $(R3_FINAL_DEF) $(R3_FINAL_GDS) $(R3_FINAL_NETLIST)

$(R3_FINAL_DEF) $(R3_FINAL_GDS) $(R3_FINAL_NETLIST) &: $(R3_STAMPS)/final.sum
	cp $(R3_ECO_RESULTS)/6_final.def $(R3_FINAL_DEF)
	cp $(R3_ECO_RESULTS)/6_final.v $(R3_FINAL_NETLIST)
	klayout -b -r scripts/fill_metal.py -rd input=$(R3_ECO_RESULTS)/6_final.gds -rd output=$(R3_FINAL_GDS) \
		-rd top=$(DESIGN) -rd tm2_cell=$(R3_TM2_FILL_CELL) > $(R3_DIR)/logs/fill.log 2>&1 \
		|| { tail -20 $(R3_DIR)/logs/fill.log; exit 1; }
	grep -E '^fill' $(R3_DIR)/logs/fill.log
	python3 scripts/power_sources.py $(R3_FINAL_DEF) $(R3_CONFIG)

# VIEWS, SIGN-OFF AND OWN CHECKS OF 3.0
R3_HANDOFF_DIR := build/handoff_$(R3)
R3_SIGNOFF_DIR := build/signoff-$(R3)
R3_CHECK_DIR := build/checks_$(R3)

.PHONY: r3-views r3-update-views r3-signoff own-checks-r3

r3-views: $(R3_HANDOFF_DIR)/views.done

$(R3_HANDOFF_DIR)/views.done: private FLOW_SDC = $(R3_FLOW_SDC)
$(R3_HANDOFF_DIR)/views.done: private MODE_SDC_DIR = $(R3_SDC_DIR)
$(R3_HANDOFF_DIR)/views.done: $(R3_FINAL_DB) $(R3_FINAL_DEF) $(R3_FINAL_GDS) $(R3_FINAL_NETLIST) $(R3_MODE_SDCS) \
		$(R3_FLOW_SDC) $(VIEW_SCRIPTS)
	$(call make-views,$(R3_HANDOFF_DIR),$(R3_FINAL_DB),$(R3_FINAL_DEF),$(R3_FINAL_GDS),$(R3_FINAL_NETLIST))

r3-update-views: r3-views
	@mkdir -p views/$(R3)
	cp $(R3_HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(R3_HANDOFF_DIR)/$(DESIGN)_$(corner).lib) views/$(R3)/

r3-signoff: final r3-src r3-synth r3-final r3-views
	signoff run $(R3_CONFIG) -j $(SIGNOFF_CORES) --out $(R3_SIGNOFF_DIR) $(SIGNOFF_FLAGS)

own-checks-r3: r3-final r3-src
	$(MAKE) --no-print-directory own-checks SIGNOFF_CONFIG=$(R3_CONFIG) CHECK_NETLIST=$(R3_FINAL_NETLIST) \
		CHECK_RTL="$(R3_RTL)" CHECK_DIR=$(R3_CHECK_DIR)

# HAND-OFF REPORTS OF 3.0
R3_STRICT_DIR := $(R3_DIR)/antenna_strict
R3_FILL_DIR := $(R3_DIR)/fill_timing

.PHONY: r3-antenna-strict r3-liberty-compare r3-picture r3-fill-timing r3-clock-tree-report r3-power-groups

r3-antenna-strict: $(R3_STRICT_DIR)/verdict.txt

$(R3_STRICT_DIR)/verdict.txt: $(R3_FINAL_GDS) scripts/antenna_strict_deck.py scripts/antenna_markers.py
	$(call run-antenna-strict,$(R3_FINAL_GDS),$(DESIGN),$(R3_STRICT_DIR))

$(R3_DIR)/clock_tree_final.txt: private FLOW_SDC = $(R3_FLOW_SDC)
$(R3_DIR)/clock_tree_final.txt: $(R3_FINAL_DB) flow/clock_report.tcl
	$(call run-clock-report,$(R3_FINAL_DB),$@)

# Every port arc of 3.0's Liberty against 2.0's, corner by corner
r3-liberty-compare: $(R3_HANDOFF_DIR)/views.done
	python3 scripts/compare_liberty.py --old views/$(R2) --new $(R3_HANDOFF_DIR) --corners "$(VIEW_CORNERS)" \
		--csv $(R3_DIR)/liberty_compare.csv

r3-picture: $(R3_DIR)/layout.png $(R3_DIR)/clock_tree.png

$(R3_DIR)/layout.png: $(R3_FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(R3_FINAL_DEF) IMAGE=$@ PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
		SRAM_MACROS="$(SRAM_MACROS)" openroad -exit -no_splash scripts/layout_picture.tcl > $(R3_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(R3_DIR)/logs/picture.log; exit 1; }

$(R3_DIR)/clock_tree.png: $(R3_FINAL_DEF) scripts/clock_tree_picture.tcl
	QT_QPA_PLATFORM=offscreen FINAL_DEF=$(R3_FINAL_DEF) IMAGE=$@ PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
		SRAM_MACROS="$(SRAM_MACROS)" openroad -exit -no_splash scripts/clock_tree_picture.tcl > $(R3_DIR)/logs/clock_picture.log 2>&1 \
		|| { tail -20 $(R3_DIR)/logs/clock_picture.log; exit 1; }

r3-fill-timing: $(R3_FILL_DIR)/fill_timing.md

$(R3_FILL_DIR)/spef.done: $(R3_FINAL_DEF) $(R3_FINAL_GDS) scripts/fill_def.py flow/extract_corner.tcl
	$(call make-fill-spef,$(R3_FILL_DIR),$(R3_FINAL_DEF),$(R3_FINAL_GDS))

$(R3_FILL_DIR)/fill_timing.md: private MODE_SDC_DIR = $(R3_SDC_DIR)
$(R3_FILL_DIR)/fill_timing.md: private FLOW_SDC = $(R3_FLOW_SDC)
$(R3_FILL_DIR)/fill_timing.md: $(R3_FILL_DIR)/spef.done $(R3_FINAL_DB) $(R3_MODE_SDCS) $(R3_FLOW_SDC) flow/corner_slack.tcl \
		flow/load_corner.tcl scripts/fill_table.py tools/tools.mk
	$(call make-fill-table,$(R3_FILL_DIR),$(R3_FINAL_DB))

r3-clock-tree-report: private MODE_SDC_DIR = $(R3_SDC_DIR)
r3-clock-tree-report: $(R3_FINAL_DB)
	$(call run-clock-tree-report,$(R3_FINAL_DB),$(R3_DIR)/clock_tree,$(R3_SIGNOFF_DIR))

r3-power-groups:
	$(KIT_ENV) python3 -B scripts/power_groups.py --run $(R3_SIGNOFF_DIR) --out $(R3_DIR)/power_groups.md

# SCAN PATTERNS OF 3.0
# In capture each clock gate of 3.0 follows its functional enable, which the
# ATPG models from the netlist. The conservative coverage goes into the log
# beside the other figures, is checked to add up, and must reach the
# release's target of 98.5%. The patterns of 3.0 also pulse each reset port
# low between a load and an unload.
R3_TEST_DIR := $(R3_HANDOFF_DIR)/test
R3_PATTERNS := $(R3_TEST_DIR)/$(DESIGN)_stuck.pat
R3_ATPG_OPTIONS := --reset-pulse
RESET_PULSE_CASE := tests/cases/reset_pulse.v

.PHONY: r3-patterns r3-patterns-bad

$(R3_PATTERNS): $(R3_FINAL_NETLIST) $(ATPG_ENGINE) $(ATPG_SCRIPTS)
	$(call run-atpg,$(R3_FINAL_NETLIST),$(R3_TEST_DIR),$(R3_ATPG_OPTIONS))
	$(MAKE) --no-print-directory check-atpg-coverage ATPG_LOG=$(R3_TEST_DIR)/atpg.log ATPG_MIN_CONSERVATIVE=98.5

$(R3_TEST_DIR)/verdict.txt: $(R3_PATTERNS) tb/scan/scan_pattern_tb.sv
	$(call run-patterns,$(R3_FINAL_NETLIST),$(R3_TEST_DIR))

r3-patterns: $(R3_TEST_DIR)/verdict.txt

# $(1) netlist, $(2) folder, $(3) expected FAIL line as a regular expression,
# $(4) further options of the ATPG
define expect-atpg-failure
	@mkdir -p $(2)
	@if python3 -B scripts/atpg/atpg.py --netlist $(1) --liberty $(ATPG_LIBERTY) --engine $(ATPG_ENGINE) \
		--threads $(ATPG_THREADS) $(4) --out $(2) > $(2)/atpg.log 2>&1; then \
		echo "the ATPG passed $(1)"; exit 1; fi
	@grep -E '^FAIL atpg: $(3)' $(2)/atpg.log || { tail $(2)/atpg.log; exit 1; }
endef

# The ATPG must refuse a netlist with a cell that the library lacks and one
# whose clock gates are not open in shift. The coverage check must refuse a
# log whose classes do not add up, and the testbench a pattern file with one
# expected bit flipped.
#
# In the known-answer case the stuck-at-1 fault of rst_buf/X, the buffer on
# rst_n, must be detected by a reset pulse and stay in the test-mode class
# without the pulses. The fault check must refuse the test-mode class on the
# run with pulses, and the testbench a pulse whose unload has one bit flipped.
r3-patterns-bad: $(R3_PATTERNS) $(ATPG_ENGINE)
	@mkdir -p $(R3_TEST_DIR)/bad
	sed -f tests/cases/atpg_bad.sed $(R3_FINAL_NETLIST) > $(R3_TEST_DIR)/bad/unknown_cell.v
	$(call expect-atpg-failure,$(R3_TEST_DIR)/bad/unknown_cell.v,$(R3_TEST_DIR)/bad,unknown cell,$(R3_ATPG_OPTIONS))
	sed -f tests/cases/atpg_gate_bad.sed $(R3_FINAL_NETLIST) > $(R3_TEST_DIR)/bad/closed_gates.v
	! cmp -s $(R3_FINAL_NETLIST) $(R3_TEST_DIR)/bad/closed_gates.v
	$(call expect-atpg-failure,$(R3_TEST_DIR)/bad/closed_gates.v,$(R3_TEST_DIR)/bad/gates,clock gate .* does not pass the clock,$(R3_ATPG_OPTIONS))
	$(MAKE) --no-print-directory check-atpg-coverage-bad ATPG_LOG=$(R3_TEST_DIR)/atpg.log BAD_DIR=$(R3_TEST_DIR)/bad
	$(MAKE) --no-print-directory check-scan-patterns-bad CHECK_NETLIST=$(R3_FINAL_NETLIST) PATTERN_FILE=$(R3_PATTERNS) \
		BAD_DIR=$(R3_TEST_DIR)/bad
	$(call run-atpg,$(RESET_PULSE_CASE),$(R3_TEST_DIR)/reset_pulse,$(R3_ATPG_OPTIONS))
	python3 -B scripts/atpg/fault_class_check.py $(R3_TEST_DIR)/reset_pulse --site rst_buf/X --stuck-at 1 \
		--expect reset-pulse
	$(call run-atpg,$(RESET_PULSE_CASE),$(R3_TEST_DIR)/reset_held)
	python3 -B scripts/atpg/fault_class_check.py $(R3_TEST_DIR)/reset_held --site rst_buf/X --stuck-at 1 \
		--expect test-mode
	! python3 -B scripts/atpg/fault_class_check.py $(R3_TEST_DIR)/reset_pulse --site rst_buf/X --stuck-at 1 \
		--expect test-mode > $(R3_TEST_DIR)/bad/fault_class_bad.log
	grep -E '^FAIL' $(R3_TEST_DIR)/bad/fault_class_bad.log
	$(call run-patterns,$(RESET_PULSE_CASE),$(R3_TEST_DIR)/reset_pulse)
	$(MAKE) --no-print-directory check-scan-patterns-bad CHECK_NETLIST=$(RESET_PULSE_CASE) \
		PATTERN_FILE=$(R3_TEST_DIR)/reset_pulse/$(DESIGN)_stuck.pat PATTERNS_BAD_SED=tests/cases/reset_pulse_bad.sed \
		BAD_DIR=$(R3_TEST_DIR)/bad/reset_pulse

# HAND-OFF OF 3.0
.PHONY: r3-handoff

r3-handoff: r3-views $(R3_DIR)/clock_tree_final.txt $(R3_STRICT_DIR)/verdict.txt r3-patterns
	python3 scripts/handoff_reports.py --signoff $(R3_SIGNOFF_DIR) --gds $(R3_FINAL_GDS) --def $(R3_FINAL_DEF) \
		--clock-report $(R3_DIR)/clock_tree_final.txt --antenna-strict $(R3_STRICT_DIR)/verdict.txt \
		--macro-lef $(MACRO_LEFS) --modes "$(VIEW_MODES)" --out $(R3_HANDOFF_DIR)/reports
	ls $(R3_HANDOFF_DIR)

# Sign-off's lock, design and bench checks on 3.0's RTL
.PHONY: function-r3

function-r3: r3-src
	signoff run $(R3_CONFIG) --only $(FUNCTION_CHECKS_ECO) --out build/function-$(R3)

# The proofs of the mutants that the bench cannot kill, on 3.0's RTL
.PHONY: r3-proofs r3-proofs-bad

r3-proofs: r3-src
	$(MAKE) --no-print-directory proofs PROOF_RTL_DIR=$(R3_SRC)/rtl PROOF_TEST_PORT=scan_en PROOF_DIR=$(R3_DIR)/proofs

r3-proofs-bad: r3-src
	$(MAKE) --no-print-directory proofs-bad PROOF_RTL_DIR=$(R3_SRC)/rtl PROOF_TEST_PORT=scan_en PROOF_DIR=$(R3_DIR)/proofs-bad

# END OF A MEASUREMENT ON BAD INPUTS
# Each fault of releases 1.0 to 2.0 at the end of a measurement is put back
# into a copy of 3.0's RTL, and the bench's test of it must fail there. The
# rejected run carries the three tests on the RTL itself.
R3_END_FAULTS := single restart config
R3_END_BAD_DIR := $(R3_DIR)/end_bad

.PHONY: r3-end-tests-bad

r3-end-tests-bad: $(R3_SRC)/patched scripts/bench_variant.py
	rm -rf $(R3_END_BAD_DIR)
	for fault in $(R3_END_FAULTS); do \
		dir=$(abspath $(R3_END_BAD_DIR))/$$fault; \
		mkdir -p $$dir && cp -r $(R3_SRC)/rtl $(R3_SRC)/tb $$dir/ || exit 1; \
		sed -i -f tests/cases/end_$${fault}_fault.sed $$dir/rtl/*.sv; \
		if diff -rq $(R3_SRC)/rtl $$dir/rtl > /dev/null; then echo "end_$$fault: the fault was not put back"; exit 1; fi; \
		python3 scripts/bench_variant.py --design $(R3)/design.json --config $(R3_CONFIG) --source $(R3_SRC) \
			--copy $$dir --name $(DESIGN)_$(R3)_end_$$fault --plusargs +test=end_$$fault || exit 1; \
		if signoff run $$dir/config.toml --only bench --out $$dir/out > $$dir/signoff.log 2>&1; then \
			echo "end_$$fault: the bench passed on the faulty RTL"; exit 1; fi; \
		grep -q "^end_$$fault: FAIL" $$dir/out/bench/run.test=end_$$fault.log \
			|| { echo "end_$$fault: no failure of its test"; tail -5 $$dir/signoff.log; exit 1; }; \
		echo "end_$$fault fails on its fault, as it must: $$(grep -m 1 'ERROR' $$dir/out/bench/run.test=end_$$fault.log)"; \
	done

# GLOBAL ROUTE GATE ON A BAD INPUT
# 3.0's global route timed with its shift constraints changed so that scan_en
# arrives 39.9 ns into the 40 ns cycle, a setup miss in shift at every scan flop
# and clock gate. The gate must refuse it.
R3_GATE_BAD_DIR := $(R3_DIR)/gate_bad

.PHONY: global-route-gate-bad

global-route-gate-bad: $(R3_GRT_DB)
	rm -rf $(R3_GATE_BAD_DIR)
	@mkdir -p $(R3_GATE_BAD_DIR)/sdc
	cp $(R3_SDC_DIR)/func.sdc $(R3_GATE_BAD_DIR)/sdc/func.sdc
	sed -f tests/cases/shift_scan_en_late.sed $(R3_SDC_DIR)/shift.sdc > $(R3_GATE_BAD_DIR)/sdc/shift.sdc
	! cmp -s $(R3_SDC_DIR)/shift.sdc $(R3_GATE_BAD_DIR)/sdc/shift.sdc
	$(call run-mode-slack,$(R3_GRT_DB),$(R3_GATE_BAD_DIR)/sdc,$(R3_GATE_BAD_DIR)/modes.log)
	! python3 scripts/judge_global_route.py $(ORFS_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(R3)/5_1_grt.json \
		$(R3_GATE_BAD_DIR)/modes.log $(GRT_SLACK_FLOOR) "$(GATE_MODES)" > $(R3_GATE_BAD_DIR)/verdict.txt
	cat $(R3_GATE_BAD_DIR)/verdict.txt
	grep -q '^FAIL: shift setup misses' $(R3_GATE_BAD_DIR)/verdict.txt
	! grep -q '^FAIL: func' $(R3_GATE_BAD_DIR)/verdict.txt

# SCAN ENABLE REPORT
# The paths from scan_en of each release under 3.0's shift constraints, with
# sign-off's parasitics at the slow and fast corners. In 1.0 to 2.0 the clock
# gates' SCE is test_mode, so scan_en reaches only the scan flops there, and in
# 3.0 it must reach every gate as well. The targets only read a finished
# layout, so they do not name the database as a prerequisite and never build
# one.
SCAN_EN_INPUTS := flow/scan_en_report.tcl flow/load_corner.tcl scripts/scan_en_report.py constraints/r3/shift.sdc
SCAN_EN_DIR ?= $(BUILD)/scan_en_report
ECO_SCAN_EN_DIR ?= $(ECO_DIR)/scan_en_report
R2_SCAN_EN_DIR ?= $(R2_DIR)/scan_en_report
R3_SCAN_EN_DIR ?= $(R3_DIR)/scan_en_report

.PHONY: scan-en-report eco-scan-en-report r2-scan-en-report r3-scan-en-report scan-en-report-bad

scan-en-report: $(SCAN_EN_INPUTS)
	$(call make-scan-en-report,$(SCAN_EN_DIR),$(FINAL_DB),$(SIGNOFF_DIR),1.0,none)

eco-scan-en-report: $(SCAN_EN_INPUTS)
	$(call make-scan-en-report,$(ECO_SCAN_EN_DIR),$(ECO_FINAL_DB),$(ECO_SIGNOFF_DIR),1.1,none)

r2-scan-en-report: $(SCAN_EN_INPUTS)
	$(call make-scan-en-report,$(R2_SCAN_EN_DIR),$(R2_FINAL_DB),$(R2_SIGNOFF_DIR),2.0,none)

r3-scan-en-report: $(SCAN_EN_INPUTS)
	$(call make-scan-en-report,$(R3_SCAN_EN_DIR),$(R3_FINAL_DB),$(R3_SIGNOFF_DIR),3.0,every)

# $(1) gets the report of the final database $(2), timed with the SPEF files
# of the sign-off run in $(3). $(4) names the release and $(5) says whether
# scan_en reaches every clock gate or none.
define make-scan-en-report
	rm -rf $(1)
	@mkdir -p $(1)
	$(call run-scan-en-report,$(1),$(2),$(3),)
	python3 scripts/scan_en_report.py $(1)/scan_en_slow.log $(1)/scan_en_fast.log --release $(4) --gates $(5) \
		> $(1)/scan_en_report.txt || { cat $(1)/scan_en_report.txt; exit 1; }
	cat $(1)/scan_en_report.txt
endef

# 2.0 with a core clock of 2 ns read after the shift constraints: setup fails
# from scan_en to every core flop, and so must the report.
scan-en-report-bad: $(SCAN_EN_INPUTS) tests/cases/fill_timing_bad.sdc
	rm -rf $(R2_SCAN_EN_DIR)/bad
	@mkdir -p $(R2_SCAN_EN_DIR)/bad
	$(call run-scan-en-report,$(R2_SCAN_EN_DIR)/bad,$(R2_FINAL_DB),$(R2_SIGNOFF_DIR),tests/cases/fill_timing_bad.sdc)
	! python3 scripts/scan_en_report.py $(R2_SCAN_EN_DIR)/bad/scan_en_slow.log $(R2_SCAN_EN_DIR)/bad/scan_en_fast.log \
		--release 2.0 --gates none > $(R2_SCAN_EN_DIR)/bad/verdict.log
	cat $(R2_SCAN_EN_DIR)/bad/verdict.log
	grep -E '^FAIL scan-en-report' $(R2_SCAN_EN_DIR)/bad/verdict.log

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
	grep -E '^FAIL: macros at least 7.56 um apart' $(REPORT_DIR)/check_floorplan_bad.log

# EQUIVALENCE
equivalence: $(PLACED_NETLIST)
	$(run-equivalence)

# EARLY SIGN-OFF
early: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/early

# RELEASE 3.0 THROUGH PLACEMENT
# The flow's checks, the floorplan check, equivalence and early sign-off on
# the release that ships
R3_PLACED_DEF := $(R3_DIR)/$(DESIGN)_placed.def
R3_PLACED_NETLIST := $(R3_DIR)/$(DESIGN)_placed.v
R3_REPORT_DIR := $(R3_DIR)/reports

.PHONY: r3-place-checks r3-check-floorplan r3-check-floorplan-bad r3-equivalence r3-early ci-flow

$(R3_PLACED_DEF) $(R3_PLACED_NETLIST) &: $(R3_PLACED_DB)
	cp $(R3_RESULTS)/3_place.def $(R3_PLACED_DEF)
	cp $(R3_RESULTS)/3_place.v $(R3_PLACED_NETLIST)

$(R3_STAMPS)/place-checks.sum: $(R3_PLACED_DB) FORCE
	$(call content-stamp,$(R3_PLACED_DB) $(R3_MODE_SDCS) $(R3_FLOW_SDC) flow/check_place.tcl flow/check_routes.tcl flow/fastroute.tcl)

r3-place-checks: $(R3_REPORT_DIR)/place-checks.done

$(R3_REPORT_DIR)/place-checks.done: private MODE_SDC_DIR = $(R3_SDC_DIR)
$(R3_REPORT_DIR)/place-checks.done: private RESULTS_DIR = $(R3_RESULTS)
$(R3_REPORT_DIR)/place-checks.done: private REPORT_DIR = $(R3_REPORT_DIR)
$(R3_REPORT_DIR)/place-checks.done: $(R3_STAMPS)/place-checks.sum
	$(call run-place-checks,func)
	$(call run-place-checks,shift)
	$(run-route-check)
	touch $@

r3-check-floorplan: $(R3_PLACED_DEF)
	@mkdir -p $(R3_REPORT_DIR)
	PLACED_DEF=$(R3_PLACED_DEF) SYNTH_NETLIST=$(R3_SYNTH) openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(R3_REPORT_DIR)/check_floorplan.log 2>&1 || { cat $(R3_REPORT_DIR)/check_floorplan.log; exit 1; }
	grep -E '^(ok|FAIL)' $(R3_REPORT_DIR)/check_floorplan.log

r3-check-floorplan-bad: $(R3_PLACED_DEF)
	@mkdir -p $(R3_REPORT_DIR)
	sed -f tests/cases/check_floorplan_bad.sed $(R3_PLACED_DEF) > $(R3_DIR)/check_floorplan_bad.def
	! PLACED_DEF=$(R3_DIR)/check_floorplan_bad.def SYNTH_NETLIST=$(R3_SYNTH) openroad -exit -no_splash scripts/check_floorplan.tcl \
		> $(R3_REPORT_DIR)/check_floorplan_bad.log 2>&1
	grep -E '^FAIL' $(R3_REPORT_DIR)/check_floorplan_bad.log
	grep -E '^FAIL: macros at least 7.56 um apart' $(R3_REPORT_DIR)/check_floorplan_bad.log

r3-equivalence: private RTL_FILES = $(R3_RTL)
r3-equivalence: private PLACED_NETLIST = $(R3_PLACED_NETLIST)
r3-equivalence: private SYNTH_DIR = $(R3_SYNTH_DIR)
r3-equivalence: private EQCHECK_DIR = $(realpath $(R3_DIR))/eqcheck
r3-equivalence: $(R3_PLACED_NETLIST)
	$(run-equivalence)

r3-early: $(R3_PLACED_DEF)
	signoff run $(R3_CONFIG) --early $(R3_PLACED_DEF) --out $(R3_DIR)/early

ci-flow:
	$(MAKE) --no-print-directory R3_AFTER= r3-synth r3-place r3-place-checks r3-check-floorplan r3-check-floorplan-bad \
		r3-equivalence r3-early

# FUNCTION
# Sign-off's lock, design, bench, coverage and mutants checks on the RTL alone
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_CHECKS_ECO ?= lock,design,bench

function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/function

# LANDING CHECKS
# Every step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := tools-present function function-eco function-r3 eco-proofs ci-flow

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
include tools/sdf_bench.mk
