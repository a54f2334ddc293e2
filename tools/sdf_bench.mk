# TIMED RUNS
# The functional bench on a release's final netlist with the delays of each
# corner annotated from sign-off's SPEF. The defaults are those of 2.0, and
# r3-sdf-bench sets 3.0's paths.
SDF_RELEASE ?= 2.0
SDF_NETLIST ?= $(R2_FINAL_NETLIST)
SDF_HANDOFF ?= $(R2_HANDOFF_DIR)
SDF_TB ?= $(ECO_SRC)/tb
SDF_DIR ?= $(R2_DIR)/sdf
SDF_RUN_DIR ?= $(SDF_DIR)/runs
SDF_CORNERS ?= slow typ fast
SDF_RUNS ?= $(SDF_RUNS_ALL)
SDF_WINDOWS ?= tb/sdf/windows.csv
SDF_THREADS ?= 1
SDF_SECONDS ?= 3600
SDF_VERDICT ?= tools/sdf_verdict.py
SDF_JOBS ?= 4
SDF_CELL_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SDF_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SDF_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# SDF OF ONE CORNER
$(SDF_DIR)/sdf/axt_analyzer_%.sdf: $(SDF_NETLIST) $(SDF_HANDOFF)/axt_analyzer_%.spef $(SDF_HANDOFF)/func_%.sdc flow/write_sdf.tcl
	@mkdir -p $(@D)
	TIMING_CORNER=$* DESIGN_NAME=axt_analyzer CELL_DIR=$(SDF_CELL_VIEWS) SRAM_DIR=$(SDF_SRAM_VIEWS) \
		SRAM_MACROS="$(SDF_MACROS)" FINAL_NETLIST=$(SDF_NETLIST) \
		TIMING_SPEF=$(SDF_HANDOFF)/axt_analyzer_$*.spef TIMING_SDC=$(SDF_HANDOFF)/func_$*.sdc \
		SDF_FILE=$@.tmp sta -exit -no_init -no_splash -threads 1 flow/write_sdf.tcl > $(@D)/write_$*.log 2>&1
	@grep -q '^Found [0-9]* unannotated drivers' $(@D)/write_$*.log \
		|| { echo "FAIL sdf $*: no annotation report"; exit 1; }
	@! grep -E '^ [^ ]+/[A-Z_]+' $(@D)/write_$*.log | grep -vE '^ spare_[0-9]+_[a-z]+/|/B_DOUT\[[0-9]+\]$$' \
		|| { echo "FAIL sdf $*: nets without parasitics, listed above"; exit 1; }
	@mv $@.tmp $@

# DRIVE TIMES AND RESET WINDOWS
# The windows file holds one row for each release and corner, written from
# the rows that sdf-windows prints. The bench takes one delay range for both
# resets, so it gets the span of the two.
$(SDF_DIR)/windows/%.txt: $(SDF_NETLIST) $(SDF_HANDOFF)/axt_analyzer_%.spef $(SDF_HANDOFF)/func_%.sdc scripts/timed_windows.tcl
	@mkdir -p $(@D)
	RELEASE=$(SDF_RELEASE) TIMING_CORNER=$* DESIGN_NAME=axt_analyzer CELL_DIR=$(SDF_CELL_VIEWS) SRAM_DIR=$(SDF_SRAM_VIEWS) \
		SRAM_MACROS="$(SDF_MACROS)" FINAL_NETLIST=$(SDF_NETLIST) \
		TIMING_SPEF=$(SDF_HANDOFF)/axt_analyzer_$*.spef TIMING_SDC=$(SDF_HANDOFF)/func_$*.sdc \
		sta -exit -no_init -no_splash -threads 1 scripts/timed_windows.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -5 $(@D)/$*.log; exit 1; }
	@grep -q '^row ' $(@D)/$*.log || { echo "FAIL windows $*: no row in $(@D)/$*.log"; exit 1; }
	grep -E '^(row|$*) ' $(@D)/$*.log > $@

sdf_window_row = $(shell awk -F, -v release='$(SDF_RELEASE)' -v corner='$(1)' ' \
	/^\#/ || NF == 0 { next }; \
	$$1 == release && $$2 == corner { \
		if (NF != 8) { print "bad"; exit } \
		for (field = 3; field <= 8; field++) if ($$field !~ /^-?[0-9]+(\.[0-9]+)?$$/) { print "bad"; exit } \
		low = ($$5 < $$7) ? $$5 : $$7; high = ($$6 > $$8) ? $$6 : $$8; \
		printf "+drive_ns=%s +ring_drive_ns=%s +reset_delay_min_ns=%s +reset_delay_max_ns=%s", $$3, $$4, low, high; exit }' \
	$(SDF_WINDOWS))

$(foreach corner,$(SDF_CORNERS),$(eval SDF_TIMING_ARGS_$(corner) := $(call sdf_window_row,$(corner))))

# SIMULATION
# The SRAM models sample at their clock pins under +sram_timed and carry the
# macros' checks, so the SDF annotates them like any cell. The wires onto the
# output ports are annotated too, since the simulator leaves them out by
# default. The slow and typical corners take the late delays and the fast
# corner the early ones. The tb's own files are read from the build, as
# sign-off reads them.
SDF_FILES = $(SDF_TB)/axt_margin_pkg.sv $(SDF_TB)/axt_tb_pkg.sv $(SDF_TB)/models/axt_sram_core.sv \
	$(foreach macro,$(SDF_MACROS),$(SDF_TB)/models/$(macro).sv) \
	$(SDF_CELL_VIEWS)/verilog/sg13g2_udp.v $(SDF_CELL_VIEWS)/verilog/sg13g2_stdcell.v \
	$(SDF_NETLIST) $(SDF_TB)/axt_analyzer_tb.sv tb/sdf/sdf_harness.sv
SDF_MTM_slow := max
SDF_MTM_typ := max
SDF_MTM_fast := min

# First stages of the synchronizers, which take the other clock's edges at any
# phase, and the second stages of the reset synchronizers, whose reset is
# released with the first while their data is still 0. Their violations are
# listed but do not fail a run.
SDF_WAIVE := u_core_reset\.(async|sync)_stage1|u_ring_reset\.(async|sync)_stage1|u_(core|ring)_reset\.async_stage2|u_req_sync\.stage1|u_ack_sync\.stage1|u_core_sync\.stage1

# Both resets assert at any phase of their clocks and reach every flop within
# one period of their own clock. Checks in the two periods after a fall are
# counted apart and do not fail a run.
SDF_RESET_WINDOWS := --reset-window rst_n=17390 --reset-window ring_rst_n=100000

# RUNS OF THE BENCH
SDF_ARGS_workload := +test=workload
SDF_ARGS_frames := +test=frames
SDF_ARGS_reject1 := +test=reject +seed=1
SDF_ARGS_reject2 := +test=reject +seed=2
SDF_ARGS_ring := +test=ring
SDF_ARGS_bist := +test=bist
SDF_ARGS_bist_stuck := +test=bist +stuck=acc_im_2 +stuck_flag=6
SDF_ARGS_bist_restart := +test=bist_restart
SDF_ARGS_reset := +test=reset
SDF_ARGS_zero := +test=zero
SDF_ARGS_points_stuck := +test=points +stuck=u_limit_mem +stuck_flag=11
SDF_ARGS_rejected := +test=rejected
SDF_RUNS_ALL := reset ring frames workload reject1 reject2 bist bist_stuck bist_restart zero points_stuck rejected

define sdf-run
$(SDF_RUN_DIR)/$(1)/$(2).log: $(SDF_DIR)/sdf/axt_analyzer_$(1).sdf $(SDF_FILES) $(SDF_WINDOWS)
	@mkdir -p $$(@D)
	@case '$(SDF_TIMING_ARGS_$(1))' in +drive_ns=*) ;; \
		*) echo "FAIL $(1)/$(2): no usable row for $(SDF_RELEASE) $(1) in $(SDF_WINDOWS)" | tee $$(@D)/$(2).verdict; exit 1;; esac
	cd $$(@D) && /usr/bin/time -f '%e s %M KB' -o $(2).time timeout $(SDF_SECONDS) \
		poppy sim --threads $(SDF_THREADS) --build-threads $(SDF_THREADS) --timescale 1ns/1ps \
		--top axt_analyzer_tb --top sdf_harness -initreg random:1 \
		-sdf $(SDF_MTM_$(1)):axt_analyzer_tb.dut=$$(abspath $$<) -sdf_macro none -sdf_port_wires \
		-tchk_report $(2).tchk $$(abspath $(SDF_FILES)) \
		$(SDF_ARGS_$(2)) +period_ns=8.695 +scan_x_waived +sram_timed $(SDF_TIMING_ARGS_$(1)) > $(2).log 2>&1; \
		echo $$$$? > $(2).status
	@python3 -B $(SDF_VERDICT) $$@ --status $$(@D)/$(2).status --sdf $$< --tchk $$(@D)/$(2).tchk \
		--all-nets --waive '$(SDF_WAIVE)' $(SDF_RESET_WINDOWS) --summary $$(@D)/$(2).summary > $$(@D)/$(2).verdict \
		|| true; cat $$(@D)/$(2).verdict
endef

$(foreach corner,$(SDF_CORNERS),$(foreach run,$(SDF_RUNS),$(eval $(call sdf-run,$(corner),$(run)))))

SDF_LOGS := $(foreach corner,$(SDF_CORNERS),$(foreach run,$(SDF_RUNS),$(SDF_RUN_DIR)/$(corner)/$(run).log))

.PHONY: sdf-bench sdf-windows r2-sdf-bench r3-sdf-bench r2-sdf-windows r3-sdf-windows

# A run that fails leaves the others going, and the count says how many failed
r2-sdf-bench: r2-views eco-src
	$(MAKE) --no-print-directory -k -j$(SDF_JOBS) sdf-bench

r3-sdf-bench: r3-views r3-src
	$(MAKE) --no-print-directory -k -j$(SDF_JOBS) sdf-bench SDF_RELEASE=3.0 SDF_NETLIST=$(R3_FINAL_NETLIST) \
		SDF_HANDOFF=$(R3_HANDOFF_DIR) SDF_TB=$(R3_SRC)/tb SDF_DIR=$(R3_DIR)/sdf

sdf-bench: $(SDF_LOGS)
	@passed=$$(cat $(SDF_LOGS:.log=.verdict) | grep -c '^PASS'); \
	failed=$$(( $(words $(SDF_LOGS)) - passed )); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The rows for the windows file, from the final netlist, SPEF and mode SDC
r2-sdf-windows: r2-views
	$(MAKE) --no-print-directory sdf-windows

r3-sdf-windows: r3-views
	$(MAKE) --no-print-directory sdf-windows SDF_RELEASE=3.0 SDF_NETLIST=$(R3_FINAL_NETLIST) \
		SDF_HANDOFF=$(R3_HANDOFF_DIR) SDF_DIR=$(R3_DIR)/sdf

sdf-windows: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/windows/$(corner).txt)
	@cat $^
