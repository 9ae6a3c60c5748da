# ----------------------------------------------------------------------------
# scan.mk  Scan views, cell map checks and memory fault runs
# ----------------------------------------------------------------------------
BUILD   ?= build
PYTHON3 ?= python3

# ============================================================================
# Scan views
# ============================================================================
# The chains as traced from both netlists, the STIL file, its flush pattern
# as cycles for the shift bench, and the slice's chains as DEF. The netlists
# are read as they stand and are no prerequisites, so that no layout stage
# is started from here.
TOP_LAYOUT ?= $(BUILD)/mcr_top
SCAN_DIR   ?= $(TOP_LAYOUT)/scan
SCAN_TOP   ?= $(GATESIM_TOP)
SCAN_SLICE ?= $(GATESIM_SLICE)
SCAN_MAP   ?= $(SCAN_DIR)/cells.tsv

.PHONY: scan-views scan-def-check scan-place scan-place-run scan-place-swapped mbist-fault mbist-reset-gates

scan-views:
	$(PYTHON3) scripts/scan_map.py $(SCAN_TOP) $(SCAN_SLICE) $(SCAN_DIR)
	$(PYTHON3) scripts/scan_stil.py $(SCAN_DIR)/chains.json $(SCAN_DIR)/mcr_top.stil
	$(PYTHON3) scripts/stil_vectors.py $(SCAN_DIR)/mcr_top.stil flush $(SCAN_DIR)/flush.vec
	$(PYTHON3) scripts/scan_def.py $(SCAN_DIR)/chains.json $(SCAN_DIR)/mcr_slice_scan.def

# The slice's chains spliced into its final DEF must read into the router's
# database and come back unchanged.
OPENROAD       ?= openroad
SCAN_DEF_SLICE ?= $(BUILD)/mcr_slice/final/mcr_slice.def
SCAN_DEF_LEFS   = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

scan-def-check:
	@test -f $(SCAN_DEF_SLICE) || { echo "scan-def-check: $(SCAN_DEF_SLICE) missing"; exit 1; }
	$(PYTHON3) scripts/scan_def_check.py splice $(SCAN_DEF_SLICE) $(SCAN_DIR)/mcr_slice_scan.def $(SCAN_DIR)/def_check_in.def
	SCAN_DEF_LEFS="$(SCAN_DEF_LEFS)" SCAN_DEF_IN=$(SCAN_DIR)/def_check_in.def SCAN_DEF_OUT=$(SCAN_DIR)/def_check_out.def \
	    $(OPENROAD) -exit -no_splash scripts/scan_def_read.tcl > $(SCAN_DIR)/def_check.log 2>&1 \
	    || { tail -n 5 $(SCAN_DIR)/def_check.log; echo "scan-def-check: FAIL, the DEF did not read"; exit 1; }
	@! grep -E "^(Error|\[ERROR)" $(SCAN_DIR)/def_check.log || { echo "scan-def-check: FAIL on reader errors"; exit 1; }
	$(PYTHON3) scripts/scan_def_check.py compare $(SCAN_DIR)/mcr_slice_scan.def $(SCAN_DIR)/def_check_out.def
	@rm -f $(SCAN_DIR)/def_check_in.def $(SCAN_DIR)/def_check_out.def

# ============================================================================
# Cell map
# ============================================================================
# Single ones forced into sampled flops by the instance names of a map,
# read back at the cycles and polarities that the map gives.
PLACE_NAME   ?= place
PLACE_MAP    ?= $(SCAN_MAP)
PLACE_ROUNDS ?= 12

scan-place: gatesim-inputs scan-views
	@$(MAKE) --no-print-directory scan-place-run

PLACE_RUNS = $(addprefix scan-place-round,$(shell seq 0 $$(( $(PLACE_ROUNDS) - 1 ))))

scan-place-run:
	@mkdir -p $(GATESIM_DIR)/$(PLACE_NAME)
	@$(PYTHON3) scripts/scan_place.py $(PLACE_MAP) $(GATESIM_DIR)/$(PLACE_NAME) $(PLACE_ROUNDS)
	@$(MAKE) --no-print-directory -k $(PLACE_RUNS) || \
	  { echo "$(PLACE_NAME): FAIL in $$(grep -l 'SCAN PLACE FAIL' $(GATESIM_DIR)/$(PLACE_NAME)/round*/run.log | wc -l) of $(PLACE_ROUNDS) rounds"; exit 1; }
	@echo "$(PLACE_NAME): pass in all $(PLACE_ROUNDS) rounds"

scan-place-round%:
	$(call gatesim_run,$(PLACE_NAME)/round$*,tests/scan/scan_place_tb.sv,SCAN PLACE PASS,\
	    +vectors=$(SCAN_DIR)/flush.vec +places=$(GATESIM_DIR)/$(PLACE_NAME)/places.txt +round=$* \
	    +incdir+$(GATESIM_DIR)/$(PLACE_NAME)/round$*)

# The same run on a copy of the map with the instances of two positions of
# one chain swapped (chain, position, position) must fail on that chain at
# those two cycles alone. The first two rounds sample positions 0 and 1.
SCAN_SWAP   ?= 42 1 600
SWAP_ROUNDS ?= 2
SWAPPED      = $(GATESIM_DIR)/place_swapped

scan-place-swapped: gatesim-inputs scan-views
	@mkdir -p $(SWAPPED)
	@set -- $(SCAN_SWAP); \
	awk -F'\t' -v OFS='\t' -v chain=$$1 -v first=$$2 -v second=$$3 \
	    'NR == FNR { if ($$1 == chain && ($$2 == first || $$2 == second)) name[$$2] = $$8; next } \
	     $$1 == chain && $$2 == first  { $$8 = name[second] } \
	     $$1 == chain && $$2 == second { $$8 = name[first] } { print }' \
	    $(SCAN_MAP) $(SCAN_MAP) > $(SWAPPED)/cells.tsv; \
	changed=$$(diff $(SCAN_MAP) $(SWAPPED)/cells.tsv | grep -c '^>'); \
	test "$$changed" -eq 2 || { echo "scan-place-swapped: $$changed map lines changed, not 2"; exit 1; }
	@if $(MAKE) --no-print-directory scan-place-run PLACE_NAME=place_swapped PLACE_MAP=$(SWAPPED)/cells.tsv \
	    PLACE_ROUNDS=$(SWAP_ROUNDS); then \
	  echo "scan-place-swapped: FAIL, the bench passed a map with two entries swapped"; exit 1; fi
	@set -- $(SCAN_SWAP); \
	cat $(SWAPPED)/round*/run.log > $(SWAPPED)/run.log; \
	seen=0; for cycle in $$2 $$3; do \
	  grep -qE "^SCAN PLACE FAIL round [0-9]+ chain $$1 cycle $$cycle:" $(SWAPPED)/run.log && seen=$$((seen + 1)); done; \
	others=$$(grep "^SCAN PLACE FAIL round" $(SWAPPED)/run.log | grep -vcE " chain $$1[ :]"); \
	if [ "$$seen" -eq 2 ] && [ "$$others" -eq 0 ]; then \
	  echo "scan-place-swapped: pass, the bench failed on chain $$1 at the swapped cycles alone"; \
	else \
	  echo "scan-place-swapped: FAIL, the bench failed elsewhere or not at cycles $$2 and $$3"; exit 1; fi

# ============================================================================
# Memory BIST with a planted fault
# ============================================================================
# One bit of one word of one macro reads stuck. Exactly that macro's pass
# bit must fall: MBIST_FAULT_BIT is its index in the pass vector.
MBIST_FAULT_MACRO ?= u_slice5.u_edit_hi.u_macro
MBIST_FAULT_BIT   ?= 40
MBIST_FAULT_WORD  ?= 77
MBIST_FAULT_DATA  ?= 13
MBIST_FAULT_VALUE ?= 1

mbist-fault: gatesim-inputs
	$(call gatesim_run,mbist_fault,tests/mbist/mbist_gates_tb.sv,MBIST PASS,\
	    +fakeram_stuck=$(MBIST_FAULT_MACRO) +fakeram_stuck_word=$(MBIST_FAULT_WORD) \
	    +fakeram_stuck_bit=$(MBIST_FAULT_DATA) +fakeram_stuck_value=$(MBIST_FAULT_VALUE) \
	    +expect_pass=$$(printf '%014x' $$(( (1 << 56) - 1 - (1 << $(MBIST_FAULT_BIT)) ))))

# The status reads across a core reset of mbist-reset, with its fault, on the
# netlists. The sweeps are coarser than on the RTL to keep the run short.
MBIST_RESET_GATES_SWEEP ?= +select_step=9 +end_step=48 +end_tck_last=1

mbist-reset-gates: gatesim-inputs
	$(call gatesim_run,mbist_reset,tests/mbist/mbist_reset_tb.sv,MBIST PASS,\
	    $(MBIST_RESET_FAULT) $(MBIST_RESET_GATES_SWEEP))
