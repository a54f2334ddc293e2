GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
THREADS ?= 8

SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# SYNTHESIS
define run-synthesis
	@mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) \
	PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	DONT_USE_CELLS="$(KIT_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	! grep -E 'SDC-002' $(SYNTH_DIR)/synth.log
endef

# LAYOUT
# The stock flow runs every step on laypnr, from our netlist. Its goals on
# one command line are steps in order, so it never takes the jobs of make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_DIR)) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_DIR)/$(DESIGN).v) $(ORFS_VARIANT)

define run-floorplan
	@mkdir -p $(LOG_DIR)
	$(ORFS) do-yosys do-1_synth do-floorplan > $(LOG_DIR)/floorplan.log 2>&1 || { tail -30 $(LOG_DIR)/floorplan.log; exit 1; }
	grep -E 'FLW-09' $(LOG_DIR)/floorplan.log
endef

define run-place
	@mkdir -p $(LOG_DIR)
	$(ORFS) do-place > $(LOG_DIR)/place.log 2>&1 || { tail -30 $(LOG_DIR)/place.log; exit 1; }
	grep -E 'FLW-0922' $(LOG_DIR)/place.log
endef

# laypnr's repair goes by the worst end and leaves ends within reach open when
# that one cannot close. The flow's constraints hold such an end (test_mode
# into the ring node's resets, with the launch at the mean register arrival),
# so the others are closed as well. Placement is left as CI runs it.
LAYPNR_SETTINGS = PNR_CLOSE_REACHABLE=1

# CLOCK TREE
# CTS_ARGS replaces the flow's own tree options, so the cluster size and the
# buffer distance are repeated. laypnr builds the SRAM pins' negative latency
# as real skew only under -latency_as_skew, and it spends skew on timing
# unless -max_skew bounds it.
CTS_SKEW_LIMIT ?= 0.15
LAYPNR_CTS_ARGS = -sink_clustering_size $(call flow_setting,CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(call flow_setting,CTS_BUF_DISTANCE) \
	-max_skew $(CTS_SKEW_LIMIT) -latency_as_skew

define run-cts
	@mkdir -p $(LOG_DIR)
	$(ORFS) $(LAYPNR_SETTINGS) CTS_ARGS="$(LAYPNR_CTS_ARGS)" do-cts > $(LOG_DIR)/cts.log 2>&1 || { tail -30 $(LOG_DIR)/cts.log; exit 1; }
	grep -E 'FLW-096|CTS-0901|CTS-0928' $(LOG_DIR)/cts.log
endef

# CLOCK TREE OF RELEASE 2.0
# The tree is built by our own script from the placed database, in place of
# the tree builder, then repaired with 2.0's margins and power recovery.
TREE_LEAF_GAP ?= 0

define run-clock-tree
	@mkdir -p $(LOG_DIR)
	TREE_START_DB=$(abspath $(RESULTS_DIR)/3_place.odb) TREE_START_SDC=$(abspath $(RESULTS_DIR)/3_place.sdc) \
	TREE_OUT_DB=$(abspath $(RESULTS_DIR)/4_cts.odb) TREE_OUT_SDC=$(abspath $(RESULTS_DIR)/4_cts.sdc) \
	PRE_CTS_TCL=flow/pre_cts.tcl CONSTRAINTS_SDC=$(FLOW_SDC) SRAM_CLOCK_LEAD=$(call flow_setting,SRAM_CLOCK_LEAD) \
	SETUP_SLACK_MARGIN=$(TREE_SETUP_MARGIN) RECOVER_SETUP_MARGIN=$(TREE_RECOVER_MARGIN) TREE_LEAF_GAP_UM=$(TREE_LEAF_GAP) \
	HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
	DONT_USE_CELLS="$(KIT_DONT_USE)" $(LAYPNR_SETTINGS) $(KIT_ENV) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/r2_clock_tree.tcl > $(LOG_DIR)/clock_tree.log 2>&1 \
		|| { tail -30 $(LOG_DIR)/clock_tree.log; exit 1; }
	grep -E 'FLW-09[68]|FLW-9[89]|RSZ-00[34]|worst slack' $(LOG_DIR)/clock_tree.log | tail -40
endef

# CLOCK TREE REPORT
# One session a corner on the database $(1), with the SPEF of the sign-off
# run in $(3), or with placement estimates where $(3) is empty. $(2) gets the
# logs and the table.
define run-clock-tree-report
	rm -rf $(2)
	@mkdir -p $(2)
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		corner=$${pair%%:*}; \
		TIMING_CORNER=$$corner STAGE_DB=$(abspath $(1)) MODE_SDC_DIR=$(MODE_SDC_DIR) $(if $(3),TIMING_SPEF=$(3)/parasitics/$${pair#*:}.spef) $(KIT_ENV) \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/clock_tree_report.tcl > $(2)/$$corner.log 2>&1 \
			|| { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_tree_report.py $(2)/slow.log $(2)/fast.log --output $(2)/clock_tree.md
endef

# ROUTING
# Global routing stops with an error on overflow. The judge then times the
# result in the sign-off modes and refuses one whose setup or hold misses by
# more than GRT_SLACK_FLOOR, so that no detailed route starts on a layout
# far from closing. The flow's own constraints leave test_mode and scan_en
# free, which sign-off never does, so their slack is only printed.
GRT_SLACK_FLOOR ?= -0.1

define run-global-route
	@mkdir -p $(LOG_DIR)
	$(ORFS) $(LAYPNR_SETTINGS) do-5_1_grt > $(LOG_DIR)/global_route.log 2>&1 || { grep -E 'GRT-0|overflow' $(LOG_DIR)/global_route.log | tail -20; exit 1; }
	$(call run-mode-slack,$(GRT_DB),$(MODE_SDC_DIR),$(LOG_DIR)/global_route_modes.log)
	python3 scripts/judge_global_route.py $(ORFS_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT)/5_1_grt.json \
		$(LOG_DIR)/global_route_modes.log $(GRT_SLACK_FLOOR) "$(GATE_MODES)"
endef

# Each mode is timed in a session of its own, in the log $(3), on the
# database $(1) with the mode constraints of the folder $(2)
GATE_MODES := func shift

define run-mode-slack
	rm -f $(3)
	for mode in $(GATE_MODES); do \
		STAGE_DB=$(abspath $(1)) MODE=$$mode MODE_SDC_DIR=$(2) PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/mode_slack.tcl >> $(3) 2>&1 \
			|| { tail -20 $(3); exit 1; }; \
	done
endef

define run-detailed-route
	@mkdir -p $(LOG_DIR)
	$(ORFS) $(LAYPNR_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(LOG_DIR)/route.log 2>&1 || { tail -30 $(LOG_DIR)/route.log; exit 1; }
	grep -E 'FLW-095|DRT-0199|ANT-|Design area' $(LOG_DIR)/route.log | tail -12
endef

# FINISHING
# The final report writes 6_final.def before extraction, then the flow's
# KLayout step merges the SRAM layouts into 6_final.gds.
define run-finish
	@mkdir -p $(LOG_DIR)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > $(LOG_DIR)/finish.log 2>&1 || { tail -30 $(LOG_DIR)/finish.log; exit 1; }
	$(ORFS) do-gds > $(LOG_DIR)/gds.log 2>&1 || { tail -30 $(LOG_DIR)/gds.log; exit 1; }
endef

# CHECKS OF THE PLACED DESIGN
# The check reads each mode's SDC afresh. A name that matches nothing shows
# only as one of these warnings, so the log is searched for them.
UNMATCHED_SDC := STA-0349|STA-0350|STA-0351|STA-0352|STA-0353|STA-0354|STA-0355|STA-0356|STA-0357|STA-0358|STA-0359|STA-0360|STA-0361|STA-0362|STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0368|STA-047[0-9]

define run-place-checks
	@mkdir -p $(REPORT_DIR)
	MODE=$(1) MODE_SDC_DIR=$(MODE_SDC_DIR) RESULTS_DIR=$(abspath $(RESULTS_DIR)) REPORT_DIR=$(abspath $(REPORT_DIR)) \
	PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/check_place.tcl > $(REPORT_DIR)/check_place_$(1).log 2>&1 \
		|| { tail -30 $(REPORT_DIR)/check_place_$(1).log; exit 1; }
	! grep -E '$(UNMATCHED_SDC)' $(REPORT_DIR)/check_place_$(1).log
	grep -E '^(placed|check)' $(REPORT_DIR)/check_place_$(1).log
endef

flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

define run-route-check
	RESULTS_DIR=$(abspath $(RESULTS_DIR)) REPORT_DIR=$(abspath $(REPORT_DIR)) FASTROUTE_TCL=flow/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/check_routes.tcl > $(REPORT_DIR)/check_routes.log 2>&1 \
		|| { tail -30 $(REPORT_DIR)/check_routes.log; exit 1; }
	grep -E '^check|GRT-9011' $(REPORT_DIR)/check_routes.log
endef

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder,
# so it runs in the real folder with its inputs one level down. The
# reference and a copy of the netlist both lose the scan outputs, and
# scan_en is held at 0 by the job.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck

define run-equivalence
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(DESIGN) --lib $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		$(foreach macro,$(SRAM_MACROS),--lib $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
		--remove-port scan_out --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v \
		$(abspath $(RTL_FILES)) > $(EQCHECK_DIR)/ref.log 2>&1
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(PLACED_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e 's#@KIT_LIB@#$(KIT_DIR)/lib#; s#@SRAM_LIB@#$(SRAM_DIR)/lib#g; s#@THREADS@#$(THREADS)#' \
		tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -h 'Verdict' $(EQCHECK_DIR)/run.log
endef

# TOOLS ON THE MACHINE
# The landing checks stop here when a tool that the project needs is missing.
REQUIRED_TOOLS := signoff $(GATESYN) $(LAYPNR) $(EQCHECK) poppy openroad yosys verilator klayout python3

tools-present:
	@missing=0; for tool in $(REQUIRED_TOOLS); do \
		command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; missing=1; }; \
	done; test $$missing -eq 0

# CLOCK REPORT
define run-clock-report
	STAGE_DB=$(abspath $(1)) PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
	CONSTRAINTS_SDC=$(FLOW_SDC) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/clock_report.tcl > $(2).log 2>&1 \
		|| { tail -20 $(2).log; exit 1; }
	sed -n '/^clock /,$$p' $(2).log | tee $(2)
endef

# SIMULATION FOR THE OWN CHECKS
# Four states, cells without timing, the SRAM models in their functional form
SIMULATE = poppy sim -DFUNCTIONAL -nospecify --threads $(CHECK_THREADS)

# HAND-OFF VIEWS
# Liberty, abstract and supply netlist come from the final database, each
# corner in a session of its own, with the SPEF that OpenROAD extracted at
# that corner. laypnr's own extraction is not used here, since it does not
# match sign-off's. Each mode's SDC is then written out standing alone at
# each corner and read back, and port slack must agree with the mode's own
# SDC. The first line that names laypnr is taken off the views, so that the
# committed copies in views/ name no tool.
KIT_ENV = PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)"

# The timer reads a SPEF of another layout with warnings only (STA-1654 for
# each missing node), so any warning about a SPEF fails the step.
SPEF_WARNING := WARNING STA-[0-9]+\] [^ ]+\.spef

define run-views
	sed '/set_driving_cell/d' $(FLOW_SDC) > $(1)/logs/views.sdc
	for corner in $(VIEW_CORNERS); do \
		TIMING_CORNER=$$corner TIMING_SPEF=$(1)/$(DESIGN)_$$corner.spef FINAL_DB=$(abspath $(2)) \
		VIEW_DIR=$(1) VIEW_SDC=$(1)/logs/views.sdc FILL_CELLS="$(call flow_setting,FILL_CELLS)" $(KIT_ENV) \
		$(LAYPNR) -exit -no_init -threads $(THREADS) flow/write_views.tcl > $(1)/logs/views_$$corner.log 2>&1 \
			|| { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
		! grep -E '$(SPEF_WARNING)' $(1)/logs/views_$$corner.log | head -3 | grep . || exit 1; \
		test -s $(1)/$(DESIGN)_$$corner.lib || { echo "no Liberty at $$corner"; exit 1; }; \
		for mode in $(VIEW_MODES); do \
			log=$(1)/logs/sdc_$${mode}_$$corner; \
			TIMING_CORNER=$$corner TIMING_SPEF=$(1)/$(DESIGN)_$$corner.spef FINAL_DB=$(abspath $(2)) $(KIT_ENV) \
			VIEW_MODE=$$mode MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc VIEW_OUT=$(1)/$${mode}_$$corner.sdc \
			$(LAYPNR) -exit -no_init -threads $(THREADS) flow/mode_sdc.tcl > $$log.log 2>&1 || { tail -20 $$log.log; exit 1; }; \
			! grep -E '$(SPEF_WARNING)' $$log.log | head -3 | grep . || exit 1; \
			TIMING_CORNER=$$corner TIMING_SPEF=$(1)/$(DESIGN)_$$corner.spef FINAL_DB=$(abspath $(2)) $(KIT_ENV) \
			VIEW_MODE=$$mode MODE_SDC=$(1)/$${mode}_$$corner.sdc CHECK_ONLY=1 \
			$(LAYPNR) -exit -no_init -threads $(THREADS) flow/mode_sdc.tcl > $${log}_copy.log 2>&1 || { tail -20 $${log}_copy.log; exit 1; }; \
			! grep -E '$(UNMATCHED_SDC)' $${log}_copy.log || exit 1; \
			python3 scripts/check_standalone_sdc.py $(1)/$${mode}_$$corner.sdc --original $$log.log --copy $${log}_copy.log || exit 1; \
		done; \
	done
	test -s $(1)/$(DESIGN).lef && test -s $(1)/$(DESIGN)_pg.v
	sed -i '1{/generated-by: laypnr/d}' $(1)/$(DESIGN).lef $(1)/$(DESIGN)_*.lib $(1)/$(DESIGN)_final.v
endef

# FILL TIMING
# Worst setup and hold of each mode and corner, before and after fill. $(1)
# holds the SPEF files, $(2) gets the logs, $(3) is an SDC read after each
# mode's own, or nothing, and $(4) is the final database.
define run-fill-timing
	@mkdir -p $(2)
	for corner in $(FILL_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			for state in before after; do \
				log=$(2)/slack_$${mode}_$${corner}_$$state.log; \
				TIMING_CORNER=$$corner TIMING_SPEF=$(1)/$${state}_$$corner.spef FINAL_DB=$(abspath $(4)) $(KIT_ENV) \
				TIMING_MODE=$$mode TIMING_STATE=$$state MODE_SDC="$(MODE_SDC_DIR)/$$mode.sdc $(3)" \
				$(LAYPNR) -exit -no_init -threads $(THREADS) flow/corner_slack.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
				! grep -E '$(SPEF_WARNING)' $$log | head -3 | grep . || exit 1; \
			done; \
		done; \
	done
endef

# WORST PATHS
# The final database $(2) with the SPEF of each corner from the sign-off run
# in $(3)
define run-worst-paths
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		corner=$${pair%%:*}; \
		for mode in $(VIEW_MODES); do \
			log=$(1)/$${mode}_$$corner.log; \
			TIMING_CORNER=$$corner TIMING_SPEF=$(3)/parasitics/$${pair#*:}.spef FINAL_DB=$(abspath $(2)) $(KIT_ENV) \
			TIMING_MODE=$$mode MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc \
			$(LAYPNR) -exit -no_init -threads $(THREADS) flow/worst_paths.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			! grep -E '$(SPEF_WARNING)' $$log | head -3 | grep . || exit 1; \
		done; \
	done
endef

# METAL-ONLY ECO
# The ECO script edits the routed 1.0 database and routes only the nets that
# it touched. The flow's final report and GDS merge then run on the result as
# a variant of their own, from 6_1_fill.odb and its SDC.
ECO_ROUTING_LAYERS ?= Metal2-Metal4

define run-eco
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/logs
	ECO_START_DB=$(abspath $(FINAL_DB)) ECO_SDC=$(abspath $(RESULTS_DIR)/6_final.sdc) ECO_OUT_DB=$(abspath $(ECO_DB)) \
	ECO_NETS=$(abspath $(ECO_DIR))/eco_nets.txt ECO_CELLS=$(abspath $(ECO_DIR))/eco_cells.txt ECO_DRC_REPORT=$(abspath $(ECO_DIR))/logs/eco_drc.rpt \
	ECO_ROUTING_LAYERS=$(ECO_ROUTING_LAYERS) FASTROUTE_TCL=flow/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) $(KIT_ENV) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco1.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/logs/eco.log; exit 1; }
	grep -E 'FLW-09[6-9]|DRT-0199|ANT-' $(ECO_DIR)/logs/eco.log | tail -24
	cp $(RESULTS_DIR)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
endef

define run-eco-finish
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO) do-6_report > $(ECO_DIR)/logs/finish.log 2>&1 \
		|| { tail -30 $(ECO_DIR)/logs/finish.log; exit 1; }
	$(ORFS) FLOW_VARIANT=$(ECO) do-gds > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -30 $(ECO_DIR)/logs/gds.log; exit 1; }
endef

# Every path through a cell that the ECO wired, from the ECO's final database
# with the SPEF of each corner from its sign-off run in $(1). $(2) gets the
# logs, and $(3) is an SDC read after each mode's own, or nothing.
define run-eco-paths
	@mkdir -p $(2)
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		corner=$${pair%%:*}; \
		for mode in $(VIEW_MODES); do \
			log=$(2)/$${mode}_$$corner.log; \
			TIMING_CORNER=$$corner TIMING_SPEF=$(1)/parasitics/$${pair#*:}.spef FINAL_DB=$(abspath $(ECO_FINAL_DB)) $(KIT_ENV) \
			TIMING_MODE=$$mode MODE_SDC="$(MODE_SDC_DIR)/$$mode.sdc $(3)" ECO_CELLS="$$(cat $(ECO_DIR)/eco_cells.txt)" \
			$(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_paths.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			! grep -E '$(SPEF_WARNING)' $$log | head -3 | grep . || exit 1; \
		done; \
	done
endef

# SCAN ENABLE REPORT
# The final database $(2) with the SPEF of each corner from the sign-off run
# in $(3), under 3.0's shift constraints and then the SDC $(4), if any. $(1)
# gets one log for each corner. A missing input, a crash, a time-out and any
# warning about the SPEF or about a constraint that matches nothing each end
# the report with a FAIL line.
SCAN_EN_TIMEOUT ?= 900

define run-scan-en-report
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		corner=$${pair%%:*}; \
		spef=$(3)/parasitics/$${pair#*:}.spef; \
		log=$(1)/scan_en_$$corner.log; \
		for file in $(2) $$spef; do \
			test -s $$file || { echo "FAIL scan-en-report: $$file is missing"; exit 1; }; \
		done; \
		TIMING_CORNER=$$corner TIMING_SPEF=$$spef FINAL_DB=$(abspath $(2)) $(KIT_ENV) \
		MODE_SDC="constraints/r3/shift.sdc $(4)" \
		timeout $(SCAN_EN_TIMEOUT) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/scan_en_report.tcl > $$log 2>&1 \
			|| { status=$$?; tail -20 $$log; echo "FAIL scan-en-report: the timer stopped at $$corner, exit $$status"; exit 1; }; \
		! grep -E '$(SPEF_WARNING)|$(UNMATCHED_SDC)' $$log | head -3 | grep . \
			|| { echo "FAIL scan-en-report: warnings at $$corner in $$log"; exit 1; }; \
	done
endef

# CLOCK ECO
# flow/clock_eco.tcl on the routed database $(1) at the slow corner, with the
# SPEF and the fast clock tree report of $(2). $(3) gets the logs, the list
# of changes and the predicted arrivals, $(4) and $(5) the database and DEF.
define run-clock-eco
	@mkdir -p $(3)/logs
	TIMING_CORNER=slow FINAL_DB=$(abspath $(1)) TIMING_SPEF=$(abspath $(2))/parasitics/slow_1p08V_125C.spef \
	FAST_REPORT_LOG=$(abspath $(2))/clock_tree/fast.log MODE_SDC=$(MODE_SDC_DIR)/func.sdc \
	ECO_OUT_DB=$(abspath $(4)) ECO_OUT_DEF=$(abspath $(5)) ECO_CHANGES=$(abspath $(3))/clock_eco_changes.txt \
	ECO_ARRIVALS=$(abspath $(3))/clock_eco_arrivals.txt ECO_DRC_REPORT=$(abspath $(3))/logs/clock_eco_drc.rpt \
	FASTROUTE_TCL=flow/fastroute.tcl FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) $(KIT_ENV) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/clock_eco.tcl > $(3)/logs/clock_eco.log 2>&1 \
		|| { tail -30 $(3)/logs/clock_eco.log; exit 1; }
	grep -E 'FLW-10(6[2-9]|7[0-2])|DRT-0199|ANT-000' $(3)/logs/clock_eco.log | tail -30
endef

# TAP ECO
# flow/tap_eco.tcl on the routed database $(1). $(2) gets the logs and the
# list of changes, $(3) and $(4) the database and DEF.
define run-tap-eco
	@mkdir -p $(2)/logs
	ECO_START_DB=$(abspath $(1)) ECO_OUT_DB=$(abspath $(3)) ECO_OUT_DEF=$(abspath $(4)) \
	ECO_CHANGES=$(abspath $(2))/tap_eco_changes.txt ECO_DRC_REPORT=$(abspath $(2))/logs/tap_eco_drc.rpt \
	FASTROUTE_TCL=flow/fastroute.tcl \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	$(LAYPNR) -exit -no_init -threads $(THREADS) flow/tap_eco.tcl > $(2)/logs/tap_eco.log 2>&1 \
		|| { tail -30 $(2)/logs/tap_eco.log; exit 1; }
	grep -E 'FLW-108[0-9]|DRT-0199|ANT-000' $(2)/logs/tap_eco.log | tail -16
endef

# Worst setup and hold of each mode at slow and fast on the database $(1)
# with the SPEF files in $(2). $(3) gets one log a mode and corner, each
# line tagged with the state $(4).
define run-tap-eco-timing
	@mkdir -p $(3)
	for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
		corner=$${pair%%:*}; \
		for mode in $(VIEW_MODES); do \
			log=$(3)/slack_$${mode}_$$corner.log; \
			TIMING_CORNER=$$corner TIMING_SPEF=$(abspath $(2))/$${pair#*:}.spef FINAL_DB=$(abspath $(1)) $(KIT_ENV) \
			TIMING_MODE=$$mode TIMING_STATE=$(4) MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc \
			$(LAYPNR) -exit -no_init -threads $(THREADS) flow/corner_slack.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
			! grep -E '$(SPEF_WARNING)' $$log | head -3 | grep . || exit 1; \
		done; \
	done
	grep -h '^slack' $(3)/slack_*.log
endef
