# ------------------------------------------------------------------------------
# Makefile  Build targets of the row-swap engine
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := place

FLOW_HOME    ?= /opt/orfs/flow
# Placement, the tree and routing repeat exactly only at one thread count,
# so it is pinned; a run at another count is a different run.
NUM_CORES    ?= 8
BUILD        ?= build/flow
CONFIG       ?= flow/config.mk

# ORFS runs from its own folder, so it gets absolute paths
ORFS_WORK     = $(CURDIR)/$(BUILD)
ORFS_RESULTS  = $(BUILD)/results/asap7/sparrow_rrs/base
ORFS_LOGS     = $(BUILD)/logs/asap7/sparrow_rrs/base
STAMPS        = $(BUILD)/stamps

DONT_USE     := $(shell sed -n 's/^export SPARROW_DONT_USE *= *//p' $(CONFIG))

# The flow's steps are listed as separate targets that must run in order,
# so its make runs serially even under make -j.
ORFS          = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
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
CTS_INPUTS      = $(STAMPS)/place flow/clock_tree.mk flow/tcl/cts_pre.tcl flow/tcl/clock_trunk.tcl \
                  flow/tcl/post_cts.tcl
GRT_INPUTS      = $(STAMPS)/cts flow/tcl/grt_pre.tcl
ROUTE_INPUTS    = $(STAMPS)/grt
ROUTE_FIX_FILES = flow/tcl/route_fix.tcl scripts/route_fix/patch_touches.py
ECO_INPUTS      = $(STAMPS)/route flow/tcl/eco.tcl flow/tcl/eco_rcx.tcl flow/tcl/eco_route.tcl flow/tcl/eco_again.tcl \
                  flow/tcl/grt_pre.tcl $(ROUTE_FIX_FILES) $(FLOW_SDC_FILES)
FINAL_INPUTS    = $(STAMPS)/eco flow/tcl/final_pre.tcl

# Settings from the command line that change a result
STAGE_SETTINGS  = RTL=$(RTL) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)

# The detailed router's last pass (its -droute_end_iter): N runs passes 0
# to N. At this size a pass takes 30 to 70 minutes on 8 threads with up to
# 38 GB of memory, so a run that must end within a working day names an
# early last pass (ROUTE_END_ITER=2), and the violations left go to the
# sign-off drc report. Only the route stage hashes the number.
ROUTE_END_ITER ?= 64
route_SETTINGS  = ROUTE_END_ITER=$(ROUTE_END_ITER)

# Post-route repair on extracted wires (ECO=0 skips it): slack margins in ps,
# and the last pass of the router, which routes the repaired nets
# The setup margin covers the change that routing the repaired nets makes:
# on run r11 a margin of 10 ps gave -10.66 ps after the first round's route
# and -2.30 ps after the second's.
ECO                ?= 1
ECO_SETUP_MARGIN   ?= 20
ECO_HOLD_MARGIN    ?= 5
ECO_ROUTE_END_ITER ?= 64
# Nets within this percentage of a slew or load limit on their extracted
# wires get a buffer beside their driver (flow/tcl/eco.tcl)
ECO_ELECTRICAL_MARGIN ?= 10
ECO_ELECTRICAL_BUFFER ?= BUFx4_ASAP7_75t_L
# Rounds of repair and routing; each round after the first repairs the
# design as the round before routed it (flow/tcl/eco_again.tcl), and only
# if it misses setup, hold, slew or load
ECO_ROUNDS         ?= 3
eco_SETTINGS        = ECO=$(ECO) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
                      ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) \
                      ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) \
                      ECO_ELECTRICAL_BUFFER=$(ECO_ELECTRICAL_BUFFER) ECO_ROUNDS=$(ECO_ROUNDS)

# $(call stage,NAME,INPUTS,RESULT,COMMAND)
# COMMAND may be a list of commands joined by &&, whose failures the shell's
# -e does not catch but the last one's: the stage stops on any of them and
# writes no stamp, so that no later stage reads a result that a failed
# command left behind (make stage-test).
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { cat $(2); echo '$(strip $(STAGE_SETTINGS) $($(1)_SETTINGS))'; } | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    { $(4); } || { echo "$(1): failed, no stamp written"; exit 1; }; \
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

.PHONY: cts grt route eco final gds
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(ORFS_RESULTS)/4_cts.odb,$(ORFS) do-4_1_cts do-4_cts)

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(ORFS_RESULTS)/5_1_grt.odb,$(ORFS) do-5_1_grt)

route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(ORFS_RESULTS)/5_route.odb,$(ORFS) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITER) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The repair runs as the density-fill step's hook and writes 6_1_fill.odb
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(ORFS_RESULTS)/6_1_fill.odb,$(ORFS) $(eco_SETTINGS) \
	    POST_DENSITY_FILL_TCL=$(CURDIR)/flow/tcl/eco.tcl do-6_1_fill \
	    $(if $(filter 0,$(ECO)),,&& $(ORFS) $(eco_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco_route.tcl \
	        RUN_LOG_NAME_STEM=6_1_eco_route \
	    $(foreach round,$(wordlist 2,$(ECO_ROUNDS),1 2 3 4 5 6 7 8 9),\
	        && $(ORFS) $(eco_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco_again.tcl \
	            RUN_LOG_NAME_STEM=6_1_eco$(round) \
	        && $(ORFS) $(eco_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/eco_route.tcl \
	            RUN_LOG_NAME_STEM=6_1_eco_route$(round))))

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(ORFS_RESULTS)/6_final.odb,$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report)

gds: final
	$(call stage,gds,$(STAMPS)/final,$(ORFS_RESULTS)/6_final.gds,$(ORFS) do-gds)


# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The final database and its GDS. The flow's own are brought up to date
# first, and any other, such as the ECO's, is taken as it stands:
# make views FINAL_DB=... FINAL_GDS=...
FINAL_DB      ?= $(ORFS_RESULTS)/6_final.odb
FINAL_GDS     ?= $(ORFS_RESULTS)/6_final.gds
VIEWS_INPUTS   = $(if $(filter $(ORFS_RESULTS)/6_final.odb,$(FINAL_DB)),gds)
VIEWS         ?= build/views
VIEWS_LOG      = $(VIEWS)_log
CORNER_NAMES   = SS TT FF
MODE_NAMES     = func shift mbist

# Extraction rules of each corner. The kit has one rule set, so every
# corner's SPEF holds the same parasitics.
RCX_RULES_SS  ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
RCX_RULES_TT  ?= $(RCX_RULES_SS)
RCX_RULES_FF  ?= $(RCX_RULES_SS)

RCX_RULES      = $(foreach corner,$(CORNER_NAMES),RCX_RULES_$(corner)=$(RCX_RULES_$(corner)))
WRITE_VIEWS    = CHECK_DB=$(FINAL_DB) VIEWS=$(VIEWS) $(RCX_RULES) $(OPENROAD) scripts/write_views.tcl
CHECK_VIEWS    = VIEWS=$(VIEWS) $(OPENROAD) scripts/check_views.tcl

# Each corner in an OpenROAD run of its own, so that no corner's delays mix
# into another's view. The modes read the corners' SPEFs, so they come after.
.PHONY: views check-views check-views-fails
views: $(VIEWS_INPUTS)
	rm -rf $(VIEWS) $(VIEWS_LOG)
	mkdir -p $(VIEWS) $(VIEWS_LOG)
	cp $(FINAL_GDS) $(VIEWS)/sparrow_rrs.gds
	$(WRITE_VIEWS) > $(VIEWS_LOG)/write_physical.log 2>&1 || { tail $(VIEWS_LOG)/write_physical.log; exit 1; }
	for corner in $(CORNER_NAMES); do \
	    CORNER=$$corner $(WRITE_VIEWS) > $(VIEWS_LOG)/write_$$corner.log 2>&1 \
	        || { tail $(VIEWS_LOG)/write_$$corner.log; exit 1; }; \
	done
	for mode in $(MODE_NAMES); do \
	    MODE=$$mode $(WRITE_VIEWS) > $(VIEWS_LOG)/write_$$mode.log 2>&1 \
	        || { tail $(VIEWS_LOG)/write_$$mode.log; exit 1; }; \
	done
	ls -l $(VIEWS)

check-views:
	@mkdir -p $(VIEWS_LOG)
	$(CHECK_VIEWS) 2>&1 | tee $(VIEWS_LOG)/check_views.log

# Each edit breaks one rule in memory, and the check must name it
check-views-fails:
	@mkdir -p $(VIEWS_LOG)
	@expect() { \
	    log=$(VIEWS_LOG)/check_views_$$1.log; \
	    if CHECK_EDIT=tests/cases/views_$$1.tcl $(CHECK_VIEWS) > $$log 2>&1; then \
	        echo "check_views passed views_$$1"; exit 1; \
	    fi; \
	    grep -m1 -E "$$2" $$log || { echo "check_views failed views_$$1, but not on $$2"; exit 1; }; \
	}; \
	expect swap_corners '^FAIL delays and transitions fall from SS to TT to FF'; \
	expect drop_port    '^FAIL TT Liberty lacks 1 ports: phy_wr_data\[7\]'; \
	expect no_clock     '^FAIL FF Liberty marks the clock ports clk, clk_reg as clocks'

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
	for case in ci_unmatched:sch_grant ci_unconstrained:"unconstrained endpoint"; do \
	    name=$${case%%:*}; finding=$${case#*:}; \
	    if CHECK_DB=$(CURDIR)/$(ORFS_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/tests/cases/$$name.sdc \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tcl/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$name \
	        > $(BUILD)/ci_checks_$$name.log 2>&1; then \
	        echo "ci_checks passed $$name"; exit 1; \
	    fi; \
	    if ! grep -m3 "^ci_checks: .*$$finding" $(BUILD)/ci_checks_$$name.log; then \
	        echo "ci_checks failed on $$name, but not on $$finding"; exit 1; \
	    fi; \
	done

ci-flow: synth floorplan gpl ci-checks ci-checks-fail

# ------------------------------------------------------------------------------
# Supply bumps and macro views
# ------------------------------------------------------------------------------

BUMP_SETTINGS = $(foreach key,BUMP_PITCH BUMP_OFFSET BUMP_PAD,\
                $(key)=$(shell sed -n 's/^export $(key) *= *//p' $(CONFIG)))
BUMPS_TOML    = signoff/sparrow_rrs.bumps.toml

# The feed points are committed for sign-off, which compares them with the
# ones built here; make bumps-update writes them again
.PHONY: bumps bumps-update macro-lib
bumps: floorplan
	CHECK_DB=$(ORFS_RESULTS)/2_floorplan.odb BUMPS_OUT=$(BUILD)/bumps.toml $(BUMP_SETTINGS) \
	    $(OPENROAD) scripts/bumps.tcl

bumps-update: floorplan
	CHECK_DB=$(ORFS_RESULTS)/2_floorplan.odb BUMPS_OUT=$(BUMPS_TOML) $(BUMP_SETTINGS) \
	    $(OPENROAD) scripts/bumps.tcl

macro-lib:
	python3 scripts/macro_lib.py build/macro_lib fakeram7_256x256 fakeram_256x64

# ------------------------------------------------------------------------------
# Sign-off and the project's own checks
# ------------------------------------------------------------------------------

CHECK_VT       = $(OPENROAD) scripts/check_vt.tcl
CHECK_BUMPS    = CHECK_DB=$(ORFS_RESULTS)/2_floorplan.odb $(OPENROAD) scripts/check_bumps.tcl

.PHONY: signoff signoff-run own-checks check-vt check-vt-fails check-bumps check-bumps-fails \
        clock-tree clock-tree-fails check-chains check-chains-fails scan-shift scan-shift-fails \
        reset-xsim reset-xsim-fails mbist-netlist mbist-netlist-fails check-views check-views-fails

# The IR ECO and its own sign-off follow the closed design's, whose drop
# maps it reads, whatever that verdict was. The views and the MBIST
# simulation are then built from the ECO's final database. The own checks
# run one at a time beside the first sign-off run, and the hand-off beside
# the second; the sign-off run is named first so that it starts at once.
signoff: gds macro-lib bumps
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-run own-checks-serial || status=1; \
	$(MAKE) --no-print-directory ir-eco || status=1; \
	$(MAKE) --no-print-directory -k -j2 signoff-eco handoff || status=1; \
	$(MAKE) --no-print-directory -k ir-report ir-compare-fails || status=1; \
	exit $$status

# The own checks one at a time, as one job beside the sign-off run
.PHONY: own-checks-serial
own-checks-serial:
	$(MAKE) --no-print-directory -j1 -k own-checks

# Hand-off from the ECO's final database
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory -j1 -k views check-views check-views-fails \
	    mbist-netlist mbist-netlist-fails \
	    FINAL_DB=$(IR_ECO_RESULTS)/6_final.odb FINAL_GDS=$(IR_ECO_RESULTS)/6_final.gds

# --record renews runs/signoff.csv, which is committed with the run
signoff-run: macro-lib
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_ARGS) --out build/signoff/full

own-checks: check-floorplan check-vt check-vt-fails check-bumps check-bumps-fails \
            clock-tree clock-tree-fails check-chains check-chains-fails scan-shift scan-shift-fails \
            reset-xsim reset-xsim-fails

check-vt:
	CHECK_DB=$(FINAL_DB) $(CHECK_VT) 2>&1 | tee $(BUILD)/check_vt.log

# The check must reject a design with every second LVT cell made SLVT
check-vt-fails:
	@if CHECK_DB=$(FINAL_DB) CHECK_EDIT=tests/cases/vt_slvt_swap.tcl \
	    $(CHECK_VT) > $(BUILD)/check_vt_bad.log 2>&1; then \
	    echo "check_vt passed an SLVT share over the limit"; exit 1; \
	fi; \
	grep "^FAIL SLVT" $(BUILD)/check_vt_bad.log

check-bumps:
	BUMPS=$(BUMPS_TOML) $(CHECK_BUMPS) 2>&1 | tee $(BUILD)/check_bumps.log

# The check must reject a point off its strap, one under the wrong net, a
# malformed line and a mesh with a strap missing
check-bumps-fails:
	@if BUMPS=$(BUMPS_TOML) CHECK_GRID_EDIT=tests/cases/bumps_strap_gap.tcl \
	    $(CHECK_BUMPS) > $(BUILD)/check_bumps_strap_gap.log 2>&1; then \
	    echo "check_bumps passed the case bumps_strap_gap"; exit 1; \
	fi; \
	for case in off_strap wrong_net; do \
	    if BUMPS=$(BUMPS_TOML) CHECK_EDIT=tests/cases/bumps_$$case.tcl \
	        $(CHECK_BUMPS) > $(BUILD)/check_bumps_$$case.log 2>&1; then \
	        echo "check_bumps passed the case bumps_$$case"; exit 1; \
	    fi; \
	done; \
	if BUMPS=tests/cases/bumps_unparsed.toml $(CHECK_BUMPS) > $(BUILD)/check_bumps_unparsed.log 2>&1; then \
	    echo "check_bumps passed the case bumps_unparsed"; exit 1; \
	fi; \
	grep "^FAIL VDD point .* is not on an M9 wire" $(BUILD)/check_bumps_off_strap.log; \
	grep "^FAIL VSS point .* is in the pad of the VDD bump" $(BUILD)/check_bumps_wrong_net.log; \
	grep "^FAIL line .* is not parsed" $(BUILD)/check_bumps_unparsed.log; \
	grep "^FAIL M9 VDD straps: .* half the bump pitch" $(BUILD)/check_bumps_strap_gap.log

# Insertion delay and skew at every corner, one OpenROAD run a corner
clock-tree:
	@rm -f $(BUILD)/clock_tree.txt
	@status=0; for corner in $(CORNER_NAMES); do \
	    CHECK_DB=$(FINAL_DB) CORNER=$$corner CHECK_OUT=$(BUILD)/clock_tree.txt \
	        $(OPENROAD) scripts/clock_tree_report.tcl > $(BUILD)/clock_tree_$$corner.log 2>&1 || status=1; \
	    grep "^PASS\|^FAIL" $(BUILD)/clock_tree_$$corner.log; \
	done; exit $$status

# The check must reject the placed design, which has no tree
clock-tree-fails:
	@if CHECK_DB=$(PLACED_DB) CORNER=SS $(OPENROAD) scripts/clock_tree_report.tcl \
	    > $(BUILD)/clock_tree_bad.log 2>&1; then \
	    echo "clock_tree_report passed a design without a clock tree"; exit 1; \
	fi; \
	grep "^FAIL clk at SS" $(BUILD)/clock_tree_bad.log

# Scan chains traced in the database, then shifted through in simulation
CHECK_CHAINS   = $(OPENROAD) scripts/check_chains.tcl

check-chains:
	CHECK_DB=$(FINAL_DB) $(CHECK_CHAINS) 2>&1 | tee $(BUILD)/check_chains.log

# Each edit breaks one rule in memory, and the check must name it
check-chains-fails:
	@expect() { \
	    log=$(BUILD)/check_chains_$$1.log; \
	    if CHECK_DB=$(FINAL_DB) CHECK_EDIT=tests/cases/chains_$$1.tcl $(CHECK_CHAINS) > $$log 2>&1; then \
	        echo "check_chains passed chains_$$1"; exit 1; \
	    fi; \
	    grep -m1 -E "$$2" $$log || { echo "check_chains failed chains_$$1, but not on $$2"; exit 1; }; \
	}; \
	expect cut_link    '^FAIL chain 5: .* reaches no SI pin'; \
	expect swap_clocks '^FAIL chain 16 on clk_reg holds flop .* clocked from .clk.$$'; \
	expect sync_end    "^FAIL chain 0 ends on .*synchronizer's first stage"; \
	expect scan_enable '^FAIL flop .* takes its scan enable from elsewhere than test_se'

scan-shift:
	scripts/scan_shift.sh $(FINAL_DB) 2>&1 | tee $(BUILD)/scan_shift.log

# Each edit cuts one chain in the netlist copy, and only that chain may fail
scan-shift-fails:
	@expect() { \
	    log=$(BUILD)/scan_shift_$$1.log; \
	    if SCAN_EDIT=tests/cases/scan_shift_$$1.tcl SCAN_WORK=build/scan/shift_$$1 \
	        scripts/scan_shift.sh $(FINAL_DB) > $$log 2>&1; then \
	        echo "scan_shift passed scan_shift_$$1"; exit 1; \
	    fi; \
	    grep -E "^FAIL chain +$$2 " $$log || { echo "scan_shift failed scan_shift_$$1, but not on chain $$2"; exit 1; }; \
	    [ "$$(grep -c '^PASS chain' $$log)" -eq 16 ] || { echo "scan_shift_$$1 failed other chains too"; exit 1; }; \
	}; \
	expect open_si 3; \
	expect skip_flop 12

reset-xsim:
	scripts/reset_xsim.sh $(FINAL_DB)

reset-xsim-fails:
	@mkdir -p build/xsim
	@if RESET_XSIM_BUILD=build/xsim/fails scripts/reset_xsim.sh $(FINAL_DB) \
	    tests/cases/reset_x_cmd1_valid.tcl > build/xsim/fails.log 2>&1; then \
	    echo "reset_xsim passed a phy_cmd1_valid flop without reset"; exit 1; \
	fi; \
	if ! grep "^FAIL phy_cmd1_valid" build/xsim/fails.log; then \
	    echo "reset_xsim failed, but not on phy_cmd1_valid"; exit 1; \
	fi

# March C- on the netlist from the register port and from test_mbist, first
# with fault-free macros, then with a stuck-at-0 cell that the reference model
# is also given. Stuck-at-0 fails r1 reads only, whose direction the march
# fixes, so the model can predict the signature.
MBIST_STUCK       ?= 6:0x5a:131:0
MBIST_STUCK_MACRO  = $(firstword $(subst :, ,$(MBIST_STUCK)))

mbist-netlist:
	@mkdir -p $(BUILD)
	scripts/mbist_netlist.sh $(FINAL_DB) 2>&1 | tee $(BUILD)/mbist_netlist.log
	MBIST_STUCK=$(MBIST_STUCK) MBIST_REFERENCE_STUCK=$(MBIST_STUCK) MBIST_WORK=build/mbist/stuck \
	    scripts/mbist_netlist.sh $(FINAL_DB) 2>&1 | tee $(BUILD)/mbist_netlist_stuck.log
	@log=$(BUILD)/mbist_netlist_stuck.log; macro=$(MBIST_STUCK_MACRO); \
	clean=$$(awk -v m=$$macro '$$1 == m { print $$3 }' build/mbist/stuck/reference_clean.log); \
	for source in register pin; do \
	    grep -E "^PASS $$source fail map: MBIST_FAIL 0x0*$$(printf '%x' $$((1 << macro))), " $$log \
	        || { echo "the stuck cell did not set exactly macro $$macro's flag from the $$source start"; exit 1; }; \
	    grep -E "^PASS $$source macro $$macro: fail 1 misr [0-9a-f]{8}," $$log | grep -v "misr $$clean," \
	        || { echo "macro $$macro's signature from the $$source start is not different from $$clean"; exit 1; }; \
	done

# The stuck cell without the reference model's knowledge must fail the check
# on that macro alone
mbist-netlist-fails:
	@mkdir -p $(BUILD)
	@log=$(BUILD)/mbist_netlist_unseen.log; macro=$(MBIST_STUCK_MACRO); \
	if MBIST_STUCK=$(MBIST_STUCK) MBIST_WORK=build/mbist/unseen scripts/mbist_netlist.sh $(FINAL_DB) > $$log 2>&1; then \
	    echo "mbist_netlist passed a stuck cell in macro $$macro"; exit 1; \
	fi; \
	grep -E "^FAIL (register|pin) macro $$macro: fail 1 " $$log; \
	[ "$$(grep -cE "^FAIL (register|pin) macro $$macro: fail 1 " $$log)" -eq 2 ] \
	    || { echo "mbist_netlist did not fail macro $$macro from both sources"; exit 1; }; \
	[ "$$(grep -cE '^FAIL (register|pin) macro ' $$log)" -eq 2 ] \
	    || { echo "mbist_netlist failed other macros too"; exit 1; }; \
	[ "$$(grep -cE '^PASS (register|pin) macro ' $$log)" -eq 24 ] \
	    || { echo "mbist_netlist did not pass the 12 other macros from both sources"; exit 1; }

# ------------------------------------------------------------------------------
# IR ECO
# ------------------------------------------------------------------------------

# The ECO runs on a copy of the closed design's final database, in a flow
# variant of its own, and finds the hot spots in the drop maps of the closed
# design's sign-off run (IR_BEFORE). IR_ECO_DETAILED_ROUTE=0 stops it after
# the incremental global route and the list of cut nets.
IR_ECO_VARIANT         = ir_eco
IR_ECO_RESULTS         = $(BUILD)/results/asap7/sparrow_rrs/$(IR_ECO_VARIANT)
IR_ECO_REPORTS         = $(BUILD)/reports/asap7/sparrow_rrs/$(IR_ECO_VARIANT)
IR_ECO_START          ?= $(FINAL_DB)
IR_ECO_SDC            ?= $(ORFS_RESULTS)/6_final.sdc
IR_BEFORE             ?= build/signoff/full
IR_ECO_DETAILED_ROUTE ?= 1
IR_ECO_ROUTE_END_ITER ?= 64
ir_eco_SETTINGS        = IR_ECO_START=$(IR_ECO_START) IR_BEFORE=$(IR_BEFORE) \
                         IR_ECO_DETAILED_ROUTE=$(IR_ECO_DETAILED_ROUTE) IR_ECO_ROUTE_END_ITER=$(IR_ECO_ROUTE_END_ITER) \
                         $(ir_eco_hold_SETTINGS)
# The moved clock buffers change the clocks' arrival: on run r12 hold at FF
# fell from +5.3 to -9.3 ps on 14 endpoints. A round of the post-route
# repair then repairs hold alone on the extracted wires, if the ECO's
# routed design misses, and names its cells ir_eco_hold_ for the ECO's
# frozen table (flow/tcl/eco.tcl, ECO_REPAIR=hold).
ir_eco_hold_SETTINGS   = ECO=1 ECO_REPAIR=hold ECO_NAME_PREFIX=ir_eco_hold_ \
                         ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
                         ECO_ROUTE_END_ITER=$(IR_ECO_ROUTE_END_ITER) \
                         ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) ECO_ELECTRICAL_BUFFER=$(ECO_ELECTRICAL_BUFFER)
# The closed design's report.json is not an input: it holds the run's dates
# and times, so a repeated sign-off would redo the ECO. Its drop figures go
# to ir_before.toml for the ECO's sign-off, written after the stage.
IR_ECO_INPUTS          = $(IR_ECO_START) eco/ir_eco.tcl eco/ir_eco_settings.tcl eco/ir_before.py $(ROUTE_FIX_FILES) \
                         flow/tcl/eco.tcl flow/tcl/eco_rcx.tcl flow/tcl/eco_route.tcl flow/tcl/eco_again.tcl \
                         $(IR_BEFORE)/ir/VDD.voltage.csv $(IR_BEFORE)/ir/VSS.voltage.csv
ECO_SIGNOFF_CONFIG     = signoff/sparrow_rrs_eco.toml

# A subshell, so that a failed step fails the stage before its stamp is
# written
IR_ECO_RUN = ( mkdir -p $(IR_ECO_RESULTS) && \
    cp $(IR_ECO_START) $(IR_ECO_RESULTS)/6_0_start.odb && \
    cp $(IR_ECO_SDC) $(IR_ECO_RESULTS)/5_route.sdc && \
    cp $(IR_ECO_SDC) $(IR_ECO_RESULTS)/6_1_fill.sdc && \
    IR_ECO_DB=$(CURDIR)/$(IR_ECO_RESULTS)/6_0_start.odb IR_ECO_MAPS=$(CURDIR)/$(IR_BEFORE)/ir \
    IR_ECO_DETAILED_ROUTE=$(IR_ECO_DETAILED_ROUTE) IR_ECO_ROUTE_END_ITER=$(IR_ECO_ROUTE_END_ITER) \
        $(ORFS) FLOW_VARIANT=$(IR_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/ir_eco.tcl \
        RUN_LOG_NAME_STEM=6_0_ir_eco \
    $(if $(filter 0,$(IR_ECO_DETAILED_ROUTE)),,\
        && $(ORFS) FLOW_VARIANT=$(IR_ECO_VARIANT) $(ir_eco_hold_SETTINGS) run \
            RUN_SCRIPT=$(CURDIR)/flow/tcl/eco_again.tcl RUN_LOG_NAME_STEM=6_0_ir_eco_hold \
        && $(ORFS) FLOW_VARIANT=$(IR_ECO_VARIANT) $(ir_eco_hold_SETTINGS) run \
            RUN_SCRIPT=$(CURDIR)/flow/tcl/eco_route.tcl RUN_LOG_NAME_STEM=6_0_ir_eco_hold_route \
        && $(ORFS) FLOW_VARIANT=$(IR_ECO_VARIANT) do-6_final.sdc do-6_report do-gds) )

.PHONY: ir-eco signoff-eco ir-report ir-compare-fails
ir-eco:
	@for file in $(IR_BEFORE)/report.json $(IR_BEFORE)/ir/VDD.voltage.csv $(IR_BEFORE)/ir/VSS.voltage.csv; do \
	    [ -f $$file ] || { echo "ir-eco: $$file is missing; the closed design's sign-off (make signoff-run) writes it"; exit 1; }; \
	done
	$(call stage,ir_eco,$(IR_ECO_INPUTS),$(IR_ECO_RESULTS)/6_final.gds,$(IR_ECO_RUN))
	python3 eco/ir_before.py $(IR_BEFORE)/report.json $(IR_ECO_RESULTS)/ir_before.toml

signoff-eco: ir-eco macro-lib
	signoff run $(ECO_SIGNOFF_CONFIG) -j 6 $(SIGNOFF_ARGS) --out build/signoff/eco

# Before-and-after table and drop maps of both rails with the ECO's windows,
# red at the limit of 2.4% (16.8 mV) at the workload's power
IR_AFTER    ?= build/signoff/eco
IR_AFTER_DB ?= $(IR_ECO_RESULTS)/6_final.odb
ir-report:
	mkdir -p build/ir_report
	for net in VDD VSS; do \
	    volts=$$( [ $$net = VDD ] && echo 0.70 || echo 0 ); \
	    IR_SCALE_MV=16.8 IR_WINDOWS=$(IR_ECO_REPORTS)/ir_eco_windows.rpt openroad -python -exit scripts/ir_png.py $(IR_ECO_START) $(IR_BEFORE)/ir/$$net.voltage.csv $$volts \
	        build/ir_report/ir_before_$$net.png; \
	    IR_SCALE_MV=16.8 IR_WINDOWS=$(IR_ECO_REPORTS)/ir_eco_windows.rpt openroad -python -exit scripts/ir_png.py $(IR_AFTER_DB) $(IR_AFTER)/ir/$$net.voltage.csv $$volts \
	        build/ir_report/ir_after_$$net.png; \
	done
	python3 scripts/ir_compare.py $(IR_BEFORE) $(IR_AFTER) | tee build/ir_report/ir_compare.rst

# The comparison must fail on a run set against itself, which gains nothing
ir-compare-fails:
	@if python3 scripts/ir_compare.py $(IR_BEFORE) $(IR_BEFORE) > build/ir_compare_bad.log 2>&1; then \
	    echo "ir_compare passed a run compared with itself"; exit 1; \
	fi; \
	grep "^FAIL VDD gains 0.000 points" build/ir_compare_bad.log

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

.PHONY: ci ci-signoff ci-early route-fix-test stage-test stage-test-case
ci: ci-signoff ci-flow ci-early route-fix-test stage-test

# A stage whose first command fails must stop and write no stamp, even when
# a later command of its list succeeds
stage-test:
	@rm -rf build/stage_test
	@mkdir -p build/stage_test
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) STAMPS=build/stage_test stage-test-case > build/stage_test/case.log 2>&1; then \
	    echo "stage-test: the stage passed with its first command failed"; exit 1; \
	fi
	@grep -q "^case: failed, no stamp written" build/stage_test/case.log || \
	    { echo "stage-test: the stage failed, but not at its command"; exit 1; }
	@! test -e build/stage_test/case || { echo "stage-test: the failed stage wrote its stamp"; exit 1; }
	@echo "stage-test: passed"

stage-test-case:
	$(call stage,case,Makefile,build/stage_test/result,false && touch build/stage_test/result)

ci-signoff: macro-lib
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

ci-early: gpl
	signoff run $(SIGNOFF_CONFIG) --early $(ORFS_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# The search for router patches on supply shapes must find the run r10
# case, pass a clear net and stop on an unparsed line
PATCH_TOUCHES = python3 scripts/route_fix/patch_touches.py
route-fix-test:
	@mkdir -p $(BUILD)
	@status=0; $(PATCH_TOUCHES) tests/cases/route_fix_nets.def tests/cases/route_fix_boxes.txt \
	    --out $(BUILD)/route_fix_touches.txt || status=$$?; \
	    test $$status -eq 1 || { echo "route_fix: touch not found"; exit 1; }
	@grep -qx 'touch M4 211928 18888 212032 18912' $(BUILD)/route_fix_touches.txt || \
	    { echo "route_fix: wrong net listed"; exit 1; }
	@! grep -q '^clear ' $(BUILD)/route_fix_touches.txt || { echo "route_fix: clear net listed"; exit 1; }
	@status=0; $(PATCH_TOUCHES) tests/cases/route_fix_nets.def tests/cases/route_fix_unparsed.txt \
	    --out $(BUILD)/route_fix_unparsed.txt || status=$$?; \
	    test $$status -eq 2 || { echo "route_fix: unparsed line passed"; exit 1; }
	@echo "route-fix-test: passed"

