FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = axt_analyzer
export DESIGN_NICKNAME = axt_analyzer
export PLATFORM = ihp-sg13g2

# SYNTHESIS
# The netlist comes from our own synthesis step (SYNTH_NETLIST_FILES, set by the Makefile)
export SDC_FILE = $(PROJECT_DIR)/constraints/axt_analyzer.sdc

# MACROS
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# FLOORPLAN
# Core fixed at RTL freeze, 394 rows and 6,206 sites. The outline hook adds
# the ring margin and sets DIE_AREA and CORE_AREA.
export OUTLINE_CORE_WIDTH = 2978.88
export OUTLINE_CORE_HEIGHT = 1489.32
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_taps.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_placed.tcl

# CLOCK TREE
# The kit's cells allow a fanout of 8, clock nets included
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SRAM_CLOCK_LEAD = 1.0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/axt_analyzer.sdc

# REPAIR
# Repair aims 0.2 ns past zero, so that it also sizes the minimum-size gates
# that global route still reads as barely met
export SETUP_SLACK_MARGIN = 0.2
# Routing takes about 0.03 ns from macro-pin hold. A larger margin (0.2 ns)
# added 28,000 um2 of buffers and did not reach the worst port paths, which the
# flow times from another reference register than sign-off.
export HOLD_SLACK_MARGIN = 0.15

# ROUTING
# A diode beside each input port protects its gates from the chip's routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/input_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export DETAILED_ROUTE_END_ITERATION = 40
export OR_SEED = 1
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# FINISHING
# Metal fill is drawn on the GDS, and sign-off measures the static drop
export USE_FILL = 0
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
