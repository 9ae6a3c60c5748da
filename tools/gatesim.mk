# ----------------------------------------------------------------------------
# gatesim.mk  Gate-level scan shift and memory BIST runs
# ----------------------------------------------------------------------------
BUILD   ?= build
POPPY   ?= poppy
PNR     ?= laypnr
PYTHON3 ?= python3

# ============================================================================
# Netlists and models
# ============================================================================
# The top's final netlist by default. Until it lands, GATESIM_STAGE=cts (or
# any saved stage) writes one from that stage's database. No netlist or
# database is a make prerequisite here, so these runs never start a layout
# stage: they take what the build folder holds and fail when it is missing.
# TOP_LAYOUT names the top's layout folder: release 1.0's by default, that
# of a functional ECO for its own checks.
TOP_LAYOUT     ?= $(BUILD)/mcr_top
GATESIM_DIR    ?= $(BUILD)/gatesim
GATESIM_STAGE  ?= final
GATESIM_SLICE  ?= $(BUILD)/mcr_slice/final/mcr_slice.v
STAGE_DB       := $(TOP_LAYOUT)/$(GATESIM_STAGE)/mcr_top.odb
STAGE_NETLIST  := $(GATESIM_DIR)/$(GATESIM_STAGE)/mcr_top.v
ifeq ($(GATESIM_STAGE),final)
GATESIM_TOP    ?= $(TOP_LAYOUT)/final/mcr_top.v
else
GATESIM_TOP    ?= $(STAGE_NETLIST)
endif

CELL_MODEL_DIR   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS      := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
GATESIM_MEMORIES ?= $(wildcard sim/fakeram*.v)
GATESIM_THREADS  ?= 4

# Delays off: the kit's models give every arc zero and no SDF is read, so the
# runs check function alone
GATESIM_RUN = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(GATESIM_THREADS) +incdir+tests/scan

.PHONY: scan-shift mbist-gates gatesim-inputs

gatesim-inputs:
	@command -v $(POPPY) > /dev/null || { echo "gatesim: no simulator $(POPPY)"; exit 1; }
ifneq ($(GATESIM_STAGE),final)
	@test -f $(STAGE_DB) || { echo "gatesim: no database $(STAGE_DB)"; exit 1; }
	@mkdir -p $(dir $(STAGE_NETLIST))
	@STAGE_DB=$(STAGE_DB) STAGE_NETLIST=$(STAGE_NETLIST) \
	    $(PNR) -exit -log $(dir $(STAGE_NETLIST))netlist.log scripts/stage_netlist.tcl > /dev/null \
	    || { tail -n 20 $(dir $(STAGE_NETLIST))netlist.log; exit 1; }
endif
	@for file in $(GATESIM_TOP) $(GATESIM_SLICE) $(CELL_MODELS) $(GATESIM_MEMORIES); do \
	  test -f $$file || { echo "gatesim: $$file missing"; exit 1; }; done
	@test -n "$(GATESIM_MEMORIES)" || { echo "gatesim: no memory models"; exit 1; }
	@echo "gatesim: top $(GATESIM_TOP), slice $(GATESIM_SLICE)"

# run NAME, bench, pass line, plusargs: writes $(GATESIM_DIR)/NAME/run.log and
# passes when the simulator exits 0, the last line is the pass line and no
# failure or error was printed.
define gatesim_run
	@mkdir -p $(GATESIM_DIR)/$(1)
	@$(PYTHON3) scripts/vt_models.py $(GATESIM_DIR)/$(1)/vt_cells.v $(GATESIM_TOP) $(GATESIM_SLICE)
	@printf '%s\n' $(CELL_MODELS) $(GATESIM_DIR)/$(1)/vt_cells.v $(GATESIM_MEMORIES) \
	    $(GATESIM_SLICE) $(GATESIM_TOP) $(2) > $(GATESIM_DIR)/$(1)/files.f
	@log=$(GATESIM_DIR)/$(1)/run.log; start=$$(date +%s); \
	$(GATESIM_RUN) -f $(GATESIM_DIR)/$(1)/files.f --top $(basename $(notdir $(2))) $(4) > $$log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -vE 'warning|^$$' $$log | tail -n 80; \
	if [ $$code -eq 0 ] && grep -v warning $$log | tail -n 1 | grep -qx '$(3)' \
	   && ! grep -v warning $$log | grep -qiE 'FAIL|error'; then \
	  echo "$(1): pass in $$seconds s, see $$log"; \
	else \
	  echo "$(1): FAIL in $$seconds s, exit $$code, see $$log"; exit 1; \
	fi
endef

# ============================================================================
# Scan shift
# ============================================================================
# The STIL flush pattern, as cycles from scan-views, then a shift of every
# chain at once in which the bench learns each length and compares every
# bit. The lengths must match the STIL file and add up to the scan flops of
# the netlists.
SCAN_DIR   ?= $(TOP_LAYOUT)/scan
SCAN_CELLS  = $(GATESIM_DIR)/scan/scan_cells.txt

scan-shift: gatesim-inputs scan-views
	@mkdir -p $(GATESIM_DIR)/scan
	@$(PYTHON3) scripts/scan_cells.py $(GATESIM_TOP) $(GATESIM_SLICE) > $(SCAN_CELLS)
	$(call gatesim_run,scan,tests/scan/scan_shift_tb.sv,SCAN PASS,+vectors=$(SCAN_DIR)/flush.vec \
	    +scan_cells=$$(cat $(SCAN_CELLS)) +flush=$$(( 2 * $$(cat $(SCAN_CELLS)) / 64 + 64 )))

# ============================================================================
# Memory BIST
# ============================================================================
# GATESIM_MBIST_ARGS passes plusargs to the bench, such as +expect_pass=HEX.
GATESIM_MBIST_ARGS ?=

mbist-gates: gatesim-inputs
	$(call gatesim_run,mbist,tests/mbist/mbist_gates_tb.sv,MBIST PASS,$(GATESIM_MBIST_ARGS))
