# ------------------------------------------------------------------------------
# Makefile  Build targets of the row-swap engine
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4
BUILD        ?= build/flow
CONFIG       ?= flow/config.mk

# ORFS runs from its own folder, so it gets absolute paths
ORFS_WORK     = $(CURDIR)/$(BUILD)
ORFS_RESULTS  = $(BUILD)/results/asap7/sparrow_rrs/base
ORFS_LOGS     = $(BUILD)/logs/asap7/sparrow_rrs/base
STAMPS        = $(BUILD)/stamps

DONT_USE     := $(shell sed -n 's/^export SPARROW_DONT_USE *= *//p' $(CONFIG))

ORFS          = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
                WORK_HOME=$(ORFS_WORK) \
                NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS='$(DONT_USE)' \
                $(if $(RTL),VERILOG_FILES='$(abspath $(RTL))')

OPENROAD      = openroad -no_splash -threads $(NUM_CORES) -exit

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its inputs' content and settings differs
# from its stamp, whatever the files' dates.
RTL_FILES       = $(if $(RTL),$(RTL),$(sort $(wildcard rtl/*.v)))
FLOW_SDC_FILES  = flow/sdc/flow.sdc flow/sdc/clocks.sdc flow/sdc/interfaces.sdc
SYNTH_INPUTS    = $(RTL_FILES) $(FLOW_SDC_FILES) $(CONFIG)
FLOORPLAN_INPUTS = $(STAMPS)/synth flow/tcl/core_size.tcl flow/tcl/scan_replace.tcl \
                  flow/tcl/macro_place.tcl flow/tcl/pdn.tcl
GPL_INPUTS      = $(STAMPS)/floorplan flow/tcl/pins.tcl flow/tcl/scan_stitch.tcl
PLACE_INPUTS    = $(STAMPS)/gpl

# Settings from the command line that change a result
STAGE_SETTINGS  = RTL=$(RTL) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)

# $(call stage,NAME,INPUTS,RESULT,COMMAND)
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); echo '$(STAGE_SETTINGS)'; } | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    $(4); \
	    echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

.PHONY: synth floorplan gpl place
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(ORFS_RESULTS)/1_synth.odb,$(ORFS) clean_synth synth)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(ORFS_RESULTS)/2_floorplan.odb,$(ORFS) do-floorplan)

gpl: floorplan
	$(call stage,gpl,$(GPL_INPUTS),$(ORFS_RESULTS)/3_3_place_gp.odb,$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

place: gpl
	$(call stage,place,$(PLACE_INPUTS),$(ORFS_RESULTS)/3_place.odb,$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

.PHONY: cts route gds signoff
cts route gds signoff:
	@echo "$@: not built yet; the flow ends at detailed placement"
	@exit 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = CHECK_SYNTH_DB=$(ORFS_RESULTS)/1_synth.odb $(OPENROAD) scripts/check_floorplan.tcl
PLACED_DB      ?= $(ORFS_RESULTS)/3_place.odb
CI_MODES        = flow func shift mbist

.PHONY: check-floorplan check-floorplan-fails ci-checks ci-checks-fail ci-flow
check-floorplan: place
	CHECK_DB=$(PLACED_DB) CHECK_SETTINGS=$(CONFIG) $(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/check_floorplan.log

# The check must reject settings whose outline is not 1.2:1
check-floorplan-fails: gpl
	@if CHECK_DB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=tests/cases/check_floorplan_bad_ratio.mk \
	    $(CHECK_FLOORPLAN) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed a 1:1 outline setting"; exit 1; \
	fi; \
	if ! grep "^FAIL setting FLOORPLAN_RATIO" $(BUILD)/check_floorplan_bad.log; then \
	    echo "check_floorplan failed, but not on the outline setting"; exit 1; \
	fi

# Constraints of every mode, macros and grid on the globally placed design,
# then the floorplan check on it
ci-checks: gpl
	for mode in $(CI_MODES); do \
	    CHECK_DB=$(CURDIR)/$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/flow/sdc/$$mode.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode; \
	done
	$(MAKE) --no-print-directory check-floorplan-fails
	CHECK_DB=$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SETTINGS=$(CONFIG) $(CHECK_FLOORPLAN) 2>&1 | tee $(BUILD)/check_floorplan_gpl.log

# The checks must stop on a name that matches nothing and on unconstrained
# endpoints
ci-checks-fail: gpl
	for case in ci_unmatched ci_unconstrained; do \
	    if CHECK_DB=$(CURDIR)/$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/tests/cases/$$case.sdc \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$case; then \
	        echo "ci_checks passed $$case"; exit 1; \
	    fi; \
	done

ci-flow: synth floorplan gpl ci-checks

# ------------------------------------------------------------------------------
# Supply bumps
# ------------------------------------------------------------------------------

.PHONY: bumps
bumps: floorplan
	CHECK_DB=$(ORFS_RESULTS)/2_floorplan.odb BUMPS_OUT=$(BUILD)/bumps.toml \
	    $(OPENROAD) scripts/bumps.tcl

# ------------------------------------------------------------------------------
# Models and simulation
# ------------------------------------------------------------------------------

.PHONY: model
model:
	model/run.sh

# Simulation targets
-include tb/sim.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG = signoff/sparrow_rrs.toml

.PHONY: ci ci-signoff ci-early
ci: ci-signoff ci-flow ci-early

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

ci-early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(ORFS_RESULTS)/3_3_place_gp.odb --out build/signoff/early
