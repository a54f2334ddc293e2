CHECK_DIR := build/checks
BAD_DIR := $(CHECK_DIR)/bad
CHECK_THREADS ?= 4

.PHONY: own-checks own-checks-bad check-scan-shift check-reset-x check-tm2-spacing check-decap check-spares check-outline
.PHONY: check-scan-patterns check-scan-patterns-shift check-scan-patterns-bad check-atpg-coverage check-atpg-coverage-bad
.PHONY: check-scan-shift-bad check-reset-x-bad check-tm2-spacing-bad check-decap-bad check-spares-bad check-outline-bad
.PHONY: check-kit-drc check-kit-drc-bad

# INPUTS
# The final views are those of the sign-off configuration SIGNOFF_CONFIG. Give
# CHECK_DEF and CHECK_NETLIST the placed views to run the checks before
# routing.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
signoff_view = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["files"]["$(1)"])' 2>/dev/null)
CHECK_DEF ?= $(call signoff_view,def)
CHECK_GDS ?= $(call signoff_view,gds)
CHECK_SYNTH ?= $(call signoff_view,synth)
CHECK_NETLIST ?= $(BUILD)/$(DESIGN)_final.v
CHECK_RTL ?= $(RTL_FILES)
SPARE_PREFIX ?= spare_
GDS_TOP ?= $(DESIGN)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# KIT VIEWS
CHECK_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECK_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(CHECK_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
CELL_MODELS = $(CELL_VIEWS)/verilog/sg13g2_udp.v $(CELL_VIEWS)/verilog/sg13g2_stdcell.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(CHECK_MACROS),$(SRAM_VIEWS)/verilog/$(macro).v)

# The testbench prints the verdict. A run that stops early, or fails an
# assertion after a PASS, fails too. Lines that start with two spaces are
# the details of a failure.
define simulation-verdict
	status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) $(1):' $(2)); \
	if [ -z "$$verdict" ]; then \
		echo "FAIL $(1): the simulation gave no verdict (see $(2))"; grep -m 5 -i 'error' $(2); exit 1; \
	fi; \
	grep -E '^  [^ ]' $(2) | head -10; \
	case "$$verdict" in \
		PASS*) if [ $$status -ne 0 ]; then \
			echo "FAIL $(1): $${verdict#PASS $(1): }, but the run ended with errors"; grep -m 4 -A 1 '^ERROR' $(2); exit 1; \
		fi ;; \
	esac; \
	echo "$$verdict"; \
	test $$status -eq 0 && case "$$verdict" in PASS*) true ;; *) false ;; esac
endef

# SCAN SHIFT
# Chain lengths come from a walk over the netlist. The simulation then
# shifts a random pattern through all chains at once with both clocks at the
# shift period.
check-scan-shift:
	@mkdir -p $(CHECK_DIR)/scan
	@python3 -B scripts/scan_chains.py $(CHECK_NETLIST) --spare-prefix $(SPARE_PREFIX) \
		--plusargs $(CHECK_DIR)/scan/lengths.f > $(CHECK_DIR)/scan/chains.txt \
		|| { tail -1 $(CHECK_DIR)/scan/chains.txt; exit 1; }
	@tail -1 $(CHECK_DIR)/scan/chains.txt
	@$(SIMULATE) $(CELL_MODELS) $(CHECK_NETLIST) tb/scan/scan_shift_tb.sv -f $(CHECK_DIR)/scan/lengths.f \
		--top scan_shift_tb --seed 1 > $(CHECK_DIR)/scan/sim.log 2>&1; \
	$(call simulation-verdict,scan-shift,$(CHECK_DIR)/scan/sim.log)

# SCAN PATTERNS
# The pattern file PATTERN_FILE is applied to the netlist in four states,
# with loads, captures and unloads as the file gives them. check-scan-patterns-shift
# proves the testbench on a file of known answers, in which every capture is
# one more shift.
PATTERN_FILE ?= $(CHECK_DIR)/patterns/shift.pat

check-scan-patterns:
	@mkdir -p $(CHECK_DIR)/patterns
	@python3 -B scripts/scan_chains.py $(CHECK_NETLIST) --spare-prefix $(SPARE_PREFIX) \
		--plusargs $(CHECK_DIR)/patterns/lengths.f > $(CHECK_DIR)/patterns/chains.txt \
		|| { tail -1 $(CHECK_DIR)/patterns/chains.txt; exit 1; }
	@$(SIMULATE) $(CELL_MODELS) $(CHECK_NETLIST) tb/scan/scan_pattern_tb.sv -f $(CHECK_DIR)/patterns/lengths.f \
		--top scan_pattern_tb --seed 1 +patterns=$(abspath $(PATTERN_FILE)) > $(CHECK_DIR)/patterns/sim.log 2>&1; \
	$(call simulation-verdict,scan-patterns,$(CHECK_DIR)/patterns/sim.log)

check-scan-patterns-shift:
	@mkdir -p $(CHECK_DIR)/patterns
	@python3 -B scripts/scan_chains.py $(CHECK_NETLIST) --spare-prefix $(SPARE_PREFIX) \
		--plusargs $(CHECK_DIR)/patterns/lengths.f > $(CHECK_DIR)/patterns/chains.txt \
		|| { tail -1 $(CHECK_DIR)/patterns/chains.txt; exit 1; }
	python3 -B scripts/shift_patterns.py $(CHECK_DIR)/patterns/lengths.f --output $(CHECK_DIR)/patterns/shift.pat --patterns 24
	@$(MAKE) --no-print-directory check-scan-patterns PATTERN_FILE=$(CHECK_DIR)/patterns/shift.pat

# ATPG COVERAGE
# The conservative classes in ATPG_LOG must add up to the ATPG's fault total,
# and the conservative coverage must reach ATPG_MIN_CONSERVATIVE percent.
ATPG_LOG ?= $(CHECK_DIR)/atpg.log
ATPG_MIN_CONSERVATIVE ?= 0

check-atpg-coverage:
	@python3 -B scripts/atpg/coverage_check.py $(ATPG_LOG) --min-conservative $(ATPG_MIN_CONSERVATIVE)

# RESETS AND UNKNOWNS
RESET_X_SEED ?= 1
RESET_X_ROUNDS ?= 16

check-reset-x:
	@mkdir -p $(CHECK_DIR)/reset_x
	@$(SIMULATE) $(CELL_MODELS) $(CHECK_RTL) tb/reset_x_tb.sv --top reset_x_tb --seed $(RESET_X_SEED) \
		+rounds=$(RESET_X_ROUNDS) > $(CHECK_DIR)/reset_x/sim.log 2>&1; \
	$(call simulation-verdict,reset-x,$(CHECK_DIR)/reset_x/sim.log)

# LAYOUT
check-tm2-spacing:
	@$(KLAYOUT_PYTHON) -B scripts/check_tm2_spacing.py $(CHECK_GDS) --top $(GDS_TOP)

check-decap:
	@python3 -B scripts/check_decap.py $(CHECK_DEF) --lef $(CHECK_LEFS)

check-spares:
	@python3 -B scripts/check_spares.py $(CHECK_DEF) --lef $(CHECK_LEFS) --prefix $(SPARE_PREFIX)

check-outline:
	@python3 -B scripts/check_outline.py $(CHECK_DEF) $(CHECK_SYNTH) --lef $(CHECK_LEFS)

# KIT DECKS WITH THE MACROS
# The kit's main and maximal decks over the whole GDS, in tiles, with the
# SRAM macros' own shapes: sign-off reads the macros as black boxes and, over
# 10,000 cells, leaves the maximal deck out of a release. Each job holds up
# to 2 GB, and a release takes about 400 core-minutes.
KIT_DRC_JOBS ?= 4

check-kit-drc:
	@mkdir -p $(CHECK_DIR)
	@$(KLAYOUT_PYTHON) -B scripts/kit_drc_tiles.py $(CHECK_GDS) --top $(GDS_TOP) --out $(CHECK_DIR)/kit_drc \
		--jobs $(KIT_DRC_JOBS) > $(CHECK_DIR)/kit_drc.log 2>&1; status=$$?; cat $(CHECK_DIR)/kit_drc.log; exit $$status

# ALL CHECKS
# Every check runs even when an earlier one fails, and the last line counts them.
OWN_CHECKS := check-scan-shift check-reset-x check-tm2-spacing check-decap check-spares check-outline check-kit-drc

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); else failed=$$((failed+1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BAD INPUTS
# Each check must refuse its case from tests/cases, made from the inputs
# above or written from scratch, and say why.
define expect-failure
	@if $(MAKE) --no-print-directory $(1) $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
		cat $(BAD_DIR)/$(1).log; echo "$(1) passed a bad input"; exit 1; \
	fi
	@grep -E '^FAIL' $(BAD_DIR)/$(1).log || { cat $(BAD_DIR)/$(1).log; echo "$(1) failed without a verdict"; exit 1; }
endef

check-scan-shift-bad:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/scan_shift_bad.sed $(CHECK_NETLIST) > $(BAD_DIR)/scan_shift_bad.v
	$(call expect-failure,check-scan-shift,CHECK_NETLIST=$(BAD_DIR)/scan_shift_bad.v CHECK_DIR=$(BAD_DIR))

PATTERNS_BAD_SED ?= tests/cases/scan_patterns_bad.sed

check-scan-patterns-bad:
	@mkdir -p $(BAD_DIR)
	sed -f $(PATTERNS_BAD_SED) $(PATTERN_FILE) > $(BAD_DIR)/scan_patterns_bad.pat
	$(call expect-failure,check-scan-patterns,PATTERN_FILE=$(BAD_DIR)/scan_patterns_bad.pat CHECK_DIR=$(BAD_DIR))

check-atpg-coverage-bad:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/atpg_coverage_bad.sed $(ATPG_LOG) > $(BAD_DIR)/atpg_coverage_bad.log
	! cmp -s $(ATPG_LOG) $(BAD_DIR)/atpg_coverage_bad.log
	$(call expect-failure,check-atpg-coverage,ATPG_LOG=$(BAD_DIR)/atpg_coverage_bad.log)

check-reset-x-bad:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/reset_x_bad.sed rtl/ring_node.sv > $(BAD_DIR)/ring_node.sv
	$(call expect-failure,check-reset-x,CHECK_RTL="$(patsubst rtl/ring_node.sv,$(BAD_DIR)/ring_node.sv,$(CHECK_RTL))" CHECK_DIR=$(BAD_DIR))

check-tm2-spacing-bad:
	@mkdir -p $(BAD_DIR)
	$(KLAYOUT_PYTHON) -B tests/cases/tm2_spacing_bad.py $(BAD_DIR)/tm2_spacing_bad.gds
	$(call expect-failure,check-tm2-spacing,CHECK_GDS=$(BAD_DIR)/tm2_spacing_bad.gds GDS_TOP=tm2_spacing_bad)

# Both decks must find their rule in the case: M2.b (main) and TM2Fil.a (maximal)
check-kit-drc-bad:
	@mkdir -p $(BAD_DIR)
	$(KLAYOUT_PYTHON) -B tests/cases/kit_drc_bad.py $(BAD_DIR)/kit_drc_bad.gds
	$(call expect-failure,check-kit-drc,CHECK_GDS=$(BAD_DIR)/kit_drc_bad.gds GDS_TOP=kit_drc_bad CHECK_DIR=$(BAD_DIR))
	@grep -E '^main +M2\.b ' $(BAD_DIR)/check-kit-drc.log && grep -E '^maximal +TM2Fil\.a ' $(BAD_DIR)/check-kit-drc.log

check-decap-bad:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/decap_bad.sed $(CHECK_DEF) > $(BAD_DIR)/decap_bad.def
	$(call expect-failure,check-decap,CHECK_DEF=$(BAD_DIR)/decap_bad.def)

check-spares-bad:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/spares_bad.sed $(CHECK_DEF) > $(BAD_DIR)/spares_bad.def
	$(call expect-failure,check-spares,CHECK_DEF=$(BAD_DIR)/spares_bad.def)

check-outline-bad:
	@mkdir -p $(BAD_DIR)
	sed -f tests/cases/outline_bad.sed $(CHECK_DEF) > $(BAD_DIR)/outline_bad.def
	$(call expect-failure,check-outline,CHECK_DEF=$(BAD_DIR)/outline_bad.def)

own-checks-bad:
	@refused=0; passed=0; \
	for check in $(OWN_CHECKS); do \
		if $(MAKE) --no-print-directory $$check-bad; then refused=$$((refused+1)); else passed=$$((passed+1)); fi; \
	done; \
	echo "own-checks-bad: $$refused refused their bad input, $$passed did not"; \
	test $$passed -eq 0

# MUTANT PROOFS
# Surviving mutants that no port can show are proved equal to the design at
# its ports. A proof passes only when sby ends it with PASS, so a timeout, an
# undecided induction or an error fails it. The mutants are made afresh from
# rtl/ at every run, and the folder is cleared first so that no status file
# of an earlier run can stand in for a proof that did not start.
PROOF_DIR ?= $(CHECK_DIR)/proofs
PROOF_RTL_DIR ?= rtl
PROOF_TEST_PORT ?= test_mode
PROOF_RTL = $(addprefix $(PROOF_RTL_DIR)/,clock_gate.sv capture_aligner.sv normalizer.sv)
PROOFS := aligner:end_select aligner:last_frame normalizer:stage2_gate
PROOFS_BAD := aligner:config_while_busy normalizer:every_cycle

.PHONY: proofs proofs-bad proof-sources

proof-sources:
	@rm -rf $(PROOF_DIR)
	@mkdir -p $(PROOF_DIR)/src
	@cp $(PROOF_RTL) tests/proofs/*.sv tests/proofs/*.sby $(PROOF_DIR)/src/
	@perl tests/proofs/mutants.pl $(PROOF_RTL_DIR) $(PROOF_DIR)/src > /dev/null
	@sed -i 's/\.test_mode (/.$(PROOF_TEST_PORT) (/' $(PROOF_DIR)/src/aligner_miter.sv $(PROOF_DIR)/src/normalizer_stage2.sv

# Runs the tasks given as JOB:TASK, those of one job side by side, and lists
# each task's status word. The verdict comes from the status files alone.
define run-proofs
	@for job in $$(echo "$(1)" | tr ' ' '\n' | cut -d: -f1 | sort -u); do \
		tasks=$$(echo "$(1)" | tr ' ' '\n' | grep "^$$job:" | cut -d: -f2 | tr '\n' ' '); \
		(cd $(PROOF_DIR)/src && sby -f --prefix $(abspath $(PROOF_DIR))/$$job $$job.sby $$tasks) \
			> $(PROOF_DIR)/$$job.log 2>&1 || true; \
	done
	@for proof in $(1); do \
		dir=$(PROOF_DIR)/$$(echo $$proof | tr ':' '_'); \
		status=$$(cut -d' ' -f1 $$dir/status 2>/dev/null); \
		echo "$${status:-NONE} $$proof"; \
	done > $(PROOF_DIR)/$(2)
	@cat $(PROOF_DIR)/$(2)
endef

proofs: proof-sources
	$(call run-proofs,$(PROOFS),verdicts.txt)
	@! grep -v '^PASS ' $(PROOF_DIR)/verdicts.txt > /dev/null

# Each proof must fail on its bad input with an assertion it could not
# prove, not with an error
proofs-bad: proof-sources
	$(call run-proofs,$(PROOFS_BAD),verdicts_bad.txt)
	@bad=0; \
	for proof in $(PROOFS_BAD); do \
		dir=$(PROOF_DIR)/$$(echo $$proof | tr ':' '_'); \
		status=$$(cut -d' ' -f1 $$dir/status 2>/dev/null); \
		if { [ "$$status" = FAIL ] || [ "$$status" = UNKNOWN ]; } && grep -q 'failed assertion' $$dir/logfile.txt; then \
			echo "FAIL $$proof: $$(grep -m 1 'failed assertion' $$dir/logfile.txt | sed 's/.*summary: *//')"; \
		else \
			echo "$$proof did not fail on its bad input ($${status:-no status})"; bad=1; \
		fi; \
	done; \
	test $$bad -eq 0
