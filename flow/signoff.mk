SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_SLICE := $(SIGNOFF_DIR)/slice
SIGNOFF_TOP := $(SIGNOFF_DIR)/top
CHECKS := $(SIGNOFF_DIR)/checks
CHECK_THREADS := 2
CHECK_TIMEOUT := 3600

# final layout as each level's sign-off run writes it, with its extracted parasitics
SLICE_NETLIST := $(SIGNOFF_SLICE)/layout/final.v
TOP_NETLIST := $(SIGNOFF_TOP)/layout/final.v
SLICE_FINAL_DB := $(SIGNOFF_SLICE)/layout/final.odb
TOP_FINAL_DB := $(SIGNOFF_TOP)/layout/final.odb
SLICE_PARASITICS := $(SIGNOFF_SLICE)/parasitics
TOP_PARASITICS := $(SIGNOFF_TOP)/parasitics
SLICE_SCAN_REPORT := $(SLICE)/scan_chains.txt
TOP_SCAN_REPORT := $(TOP_LEVEL)/scan_chains.txt

# simulation models
CELL_MODELS := $(CHECKS)/models/cells.v
SIM_MODELS := $(CELL_MODELS) tests/unit/slice/fakeram_256x128.v tests/unit/control/fakeram_256x64.v

$(CELL_MODELS): flow/scripts/signoff_cell_models.tcl $(FLOW_SETTINGS)
	LIBS="$(LIB_SS)" MODELS=$@ $(YOSYS) -c flow/scripts/signoff_cell_models.tcl

# timing views
# An ICG's clock arc carries its enables as a condition, and OpenSTA then passes no clock edge
# through a gate whose test enable is held high, which leaves the shift mode's gated registers
# untimed. These copies drop that condition.
CHECK_LIBS := $(CHECKS)/liberty
timing_libs = $(foreach lib,$(LIB_$(1)),$(if $(findstring _SEQ_,$(lib)),$(CHECK_LIBS)/$(notdir $(lib)),$(lib))) $(MACRO_LIBS)

$(CHECK_LIBS)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@

# Each check keeps its log and exit status in $(CHECKS), for the summary.
define run_check
@mkdir -p $(CHECKS)
@rm -f $(CHECKS)/$(1).status
@set -o pipefail; { $(2); } 2>&1 | tee $(CHECKS)/$(1).log; status=$$?; \
    if [ $$status -eq 124 ]; then echo "$(1) FAIL: timed out after $(CHECK_TIMEOUT) s" | tee -a $(CHECKS)/$(1).log; \
    elif [ $$status -ne 0 ]; then echo "$(1) FAIL: exit status $$status" | tee -a $(CHECKS)/$(1).log; fi; \
    echo $$status > $(CHECKS)/$(1).status; exit $$status
endef

# scan shift through every chain
.PHONY: signoff-scan signoff-scan-slice signoff-scan-top
signoff-scan: signoff-scan-slice signoff-scan-top

signoff-scan-slice: $(CELL_MODELS)
	$(call run_check,scan_slice,LEVEL=qee_slice NETLISTS="$(SLICE_NETLIST)" MODELS="$(SIM_MODELS)" \
	    SCAN_REPORTS="$(SLICE_SCAN_REPORT)" WORK=$(CHECKS)/scan_slice SIM_TIMEOUT=$(CHECK_TIMEOUT) \
	    tclsh flow/scripts/signoff_scan.tcl)

signoff-scan-top: $(CELL_MODELS)
	$(call run_check,scan_top,LEVEL=qee_top NETLISTS="$(TOP_NETLIST) $(SLICE_NETLIST)" MODELS="$(SIM_MODELS)" \
	    SCAN_REPORTS="$(TOP_SCAN_REPORT) $(SLICE_SCAN_REPORT)" WORK=$(CHECKS)/scan_top SIM_TIMEOUT=$(CHECK_TIMEOUT) \
	    tclsh flow/scripts/signoff_scan.tcl)

# four-state simulation from reset
.PHONY: signoff-xcheck
signoff-xcheck: $(CELL_MODELS)
	$(call run_check,xcheck,NETLISTS="$(TOP_NETLIST) $(SLICE_NETLIST)" MODELS="$(SIM_MODELS)" \
	    BENCH=tests/signoff/xcheck_tb.v WORK=$(CHECKS)/xcheck SIM_TIMEOUT=$(CHECK_TIMEOUT) \
	    tclsh flow/scripts/signoff_xcheck.tcl)

# flat timing of the engine, one session a mode and corner
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,signoff-flat-$(mode)-$(corner)))
.PHONY: signoff-flat $(FLAT_RUNS)
signoff-flat: $(FLAT_RUNS)

flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

$(FLAT_RUNS): signoff-flat-%: $(call timing_libs,SS) $(call timing_libs,FF)
	$(call run_check,flat_$*,MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	    LIBS="$(call timing_libs,$(call flat_corner,$*))" TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
	    TOP_SPEF=$(TOP_PARASITICS)/$(call flat_corner,$*).spef SLICE_SPEF=$(SLICE_PARASITICS)/$(call flat_corner,$*).spef \
	    SDC=$(TOP_SDC) RESULT=$(CHECKS)/flat_$*.txt \
	    timeout $(CHECK_TIMEOUT) sta -threads $(CHECK_THREADS) -exit flow/scripts/signoff_flat_timing.tcl)

# clock slew at every pin of the slice's tree, one session a mode and corner, against the
# specification's 60 ps
CLOCK_SLEW_LIMIT := 60
CLOCK_SLEW_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,signoff-clock-slew-$(mode)-$(corner)))
.PHONY: signoff-clock-slew $(CLOCK_SLEW_RUNS)
signoff-clock-slew: $(CLOCK_SLEW_RUNS)

$(CLOCK_SLEW_RUNS): signoff-clock-slew-%: $(call timing_libs,SS) $(call timing_libs,TT) $(call timing_libs,FF)
	$(call run_check,clock_slew_$*,LEVEL=qee_slice MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) \
	    LIBS="$(call timing_libs,$(call flat_corner,$*))" NETLIST=$(SLICE_NETLIST) \
	    SPEF=$(SLICE_PARASITICS)/$(call flat_corner,$*).spef SDC=$(SLICE_SDC) LIMIT_PS=$(CLOCK_SLEW_LIMIT) \
	    RESULT=$(CHECKS)/clock_slew_$*.txt \
	    timeout $(CHECK_TIMEOUT) sta -threads $(CHECK_THREADS) -exit flow/scripts/signoff_clock_slew.tcl)

# targets that the sign-off command does not judge
.PHONY: signoff-targets
signoff-targets: $(call timing_libs,SS)
	$(call run_check,targets,status=0; \
	    LEVEL=qee_slice DB=$(SLICE_FINAL_DB) LIBS="$(call timing_libs,SS)" SPEF=$(SLICE_PARASITICS)/SS.spef \
	        SDC=$(SLICE_SDC) RESULT=$(CHECKS)/targets_slice.txt \
	        timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) flow/scripts/signoff_targets.tcl || status=$$?; \
	    LEVEL=qee_top DB=$(TOP_FINAL_DB) LIBS="$(call timing_libs,SS) $(SLICE_LIB_SS)" SPEF=$(TOP_PARASITICS)/SS.spef \
	        SDC=$(TOP_SDC) RESULT=$(CHECKS)/targets_top.txt \
	        timeout $(CHECK_TIMEOUT) $(OPENROAD) -threads $(CHECK_THREADS) flow/scripts/signoff_targets.tcl || status=$$?; \
	    SLICE_RESULT=$(CHECKS)/targets_slice.txt TOP_RESULT=$(CHECKS)/targets_top.txt SLICE_VIEW=$(SLICE_LIB_SS) \
	        SLICE_REPORT=$(SIGNOFF_SLICE)/report.json TOP_REPORT=$(SIGNOFF_TOP)/report.json \
	        tclsh flow/scripts/signoff_engine.tcl || status=$$?; \
	    exit $$status)

PROJECT_CHECKS := scan_slice scan_top xcheck $(patsubst signoff-flat-%,flat_%,$(FLAT_RUNS)) \
    $(patsubst signoff-clock-slew-%,clock_slew_%,$(CLOCK_SLEW_RUNS)) targets
signoff-scan-slice signoff-scan-top signoff-xcheck $(FLAT_RUNS) $(CLOCK_SLEW_RUNS) signoff-targets: SHELL := /bin/bash

# each check on a bad input
.PHONY: signoff-selftest
signoff-selftest: $(CELL_MODELS) $(call timing_libs,SS)
	CHECKS=$(CHECKS) SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SIM_MODELS="$(SIM_MODELS)" \
	    SLICE_SCAN_REPORT=$(SLICE_SCAN_REPORT) LIBS_SS="$(call timing_libs,SS)" TOP_SPEF=$(TOP_PARASITICS)/SS.spef \
	    SLICE_SPEF=$(SLICE_PARASITICS)/SS.spef TOP_SDC=$(TOP_SDC) TOP_FINAL_DB=$(TOP_FINAL_DB) SLICE_LIB_SS=$(SLICE_LIB_SS) \
	    CHECK_THREADS=$(CHECK_THREADS) bash flow/scripts/signoff_selftest.sh

# summary
.PHONY: signoff-summary
signoff-summary:
	REPORTS="qee_slice $(SIGNOFF_SLICE)/report.json qee_top $(SIGNOFF_TOP)/report.json" \
	    CHECKS_DIR=$(CHECKS) CHECKS="$(PROJECT_CHECKS)" SUMMARY=$(SIGNOFF_DIR)/summary.txt \
	    tclsh flow/scripts/signoff_summary.tcl

# Both levels from a clean checkout to GDS, the sign-off command at each level, and the project's
# own checks. A failed sign-off run still leaves its layout and parasitics for the checks, so
# everything runs and the summary decides.
.PHONY: signoff
signoff:
	$(MAKE) slice-final
	$(MAKE) top-final top-gds top-views SLICE_ABSTRACT_STAGE=final
	rm -f $(SIGNOFF_SLICE)/report.json $(SIGNOFF_TOP)/report.json $(CHECKS)/*.status
	-signoff run signoff/qee_slice.toml --out $(SIGNOFF_SLICE) -j $(THREADS)
	-signoff run signoff/qee_top.toml --out $(SIGNOFF_TOP) -j $(THREADS)
	-$(MAKE) -k signoff-scan signoff-xcheck signoff-flat signoff-clock-slew signoff-targets
	$(MAKE) signoff-summary
