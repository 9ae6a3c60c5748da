# ----------------------------------------------------------------------------
# checks.mk  Project checks of the targets outside the sign-off
# ----------------------------------------------------------------------------
BUILD    ?= build
CHECKS   ?= $(BUILD)/checks
THREADS  ?= 4
TCLSH    ?= tclsh
PYTHON3  ?= python3
OPENROAD ?= openroad

# The top's layout folder and sign-off run that the checks judge: release
# 1.0's by default, those of a functional ECO for its own checks
TOP_LAYOUT  ?= $(BUILD)/mcr_top
TOP_SIGNOFF ?= mcr_top

.PHONY: project-checks flat-timing clock-report vt-share top-floorplan ir-budget

project-checks:
	$(MAKE) -k flat-timing clock-report vt-share top-floorplan ir-budget

# run_check name, command: the whole output goes to the check's log and its
# result lines to the screen. A run passes only with a zero exit status, at
# least one PASS line and no FAIL line.
define run_check
	@mkdir -p $(CHECKS)
	@start=$$(date +%s); $(2) > $(CHECKS)/$(1).log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|NOTE)' $(CHECKS)/$(1).log || tail -n 5 $(CHECKS)/$(1).log; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -ne 0 ] || grep -q '^FAIL' $(CHECKS)/$(1).log || ! grep -q '^PASS' $(CHECKS)/$(1).log; then \
	        echo "$(1): failed in $$seconds s, log $(CHECKS)/$(1).log"; exit 1; \
	    fi; \
	    echo "$(1): passed in $$seconds s"
endef

# ============================================================================
# Flat timing and clock arrival
# ============================================================================
# The top's final netlist, or that of its newest routed stage, linked with
# the final slice in all eight places. FLAT_TOP_NETLIST with FLAT_TOP_SPEF,
# FLAT_SLICE_NETLIST and FLAT_SLICE_SPEF replace the inputs.
FLAT_ENV = CHECK_BUILD=$(BUILD) CHECK_TOP=$(TOP_LAYOUT) PNR="$(PNR)" THREADS=$(THREADS)

flat-timing:
	$(call run_check,flat-timing,$(FLAT_ENV) CHECK_OUT=$(CHECKS)/flat $(TCLSH) scripts/flat_checks.tcl timing)

clock-report:
	$(call run_check,clock-report,$(FLAT_ENV) CHECK_OUT=$(CHECKS)/clock $(TCLSH) scripts/flat_checks.tcl clock)

# ============================================================================
# Threshold voltage share
# ============================================================================
VT_SLICE_NETLIST ?= $(BUILD)/mcr_slice/final/mcr_slice.v
VT_TOP_NETLIST   ?= $(TOP_LAYOUT)/final/mcr_top.v

vt-share:
	$(call run_check,vt-share,$(TCLSH) scripts/vt_share.tcl $(VT_SLICE_NETLIST) $(VT_TOP_NETLIST))

# ============================================================================
# Top floorplan
# ============================================================================
# The final layout once there is one, else the placed one
FLOORPLAN_DEF ?= $(firstword $(wildcard $(TOP_LAYOUT)/final/mcr_top.def) $(TOP_LAYOUT)/place/mcr_top.def)
FLOORPLAN_LEF ?= $(BUILD)/mcr_slice/views/mcr_slice.lef

top-floorplan:
	$(call run_check,top-floorplan,FLOORPLAN_DEF=$(FLOORPLAN_DEF) SLICE_LEF=$(FLOORPLAN_LEF) \
	    $(OPENROAD) -exit -no_splash scripts/top_floorplan_check.tcl)

# ============================================================================
# IR budget
# ============================================================================
IR_REPORTS ?= $(BUILD)/signoff/mcr_slice/report.json $(BUILD)/signoff/$(TOP_SIGNOFF)/report.json

ir-budget:
	$(call run_check,ir-budget,$(PYTHON3) scripts/ir_budget.py $(IR_REPORTS))
