# ----------------------------------------------------------------------------
# sim.mk  Testbench and four-state reset simulation rules
# ----------------------------------------------------------------------------
BUILD     ?= build
POPPY     ?= poppy
VERILATOR ?= verilator
PYTHON3   ?= python3

# ============================================================================
# Sources
# ============================================================================
BENCH_DIR    := $(BUILD)/bench
BENCH_DESIGN ?= designs/mcr_top.json
BENCH_RTL    := $(shell $(PYTHON3) -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))' 2>/dev/null)
BENCH_MODELS := $(wildcard sim/*.v sim/*.sv)
BENCH_FILES  := model/mcr_model.sv tb/mcr_tb.sv
BENCH_PERIOD := 1.176
BENCH_TESTS  := workload core_reset tap_reset all_slices cfg_storm edit_rewrite alloc_edge \
                long_packets many_copies hv_reset mbist_traffic cfg_order stats

# Every run goes through both simulators: the sign-off runs the bench in
# Verilator, and the four-state simulator also checks the RTL's assertions.
BENCH_SIMS   ?= poppy verilator

POPPY_BENCH   = $(POPPY) sim --timescale 1ns/1ps $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) --top mcr_tb
VERILATOR_BIN = $(BENCH_DIR)/verilator/obj/mcr_tb

.PHONY: bench bench-one bench-run bench-sources xprop

bench-sources:
	@test -n "$(BENCH_RTL)" || { echo "bench: no RTL list read from $(BENCH_DESIGN)"; exit 1; }
	@for file in $(BENCH_RTL) $(BENCH_FILES); do test -f $$file || { echo "bench: $$file missing"; exit 1; }; done

# ============================================================================
# Verilator build
# ============================================================================
$(VERILATOR_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) | bench-sources
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --timescale 1ns/1ps --top-module mcr_tb --Mdir $(BENCH_DIR)/verilator/obj -o mcr_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/verilator/build.log; exit 1; }

# ============================================================================
# Runs
# ============================================================================
# One run of TEST in BENCH_SIM. It passes when the simulator exits 0, the
# bench's last line is BENCH PASS, and no failure or error line was printed.
bench-run:
	@mkdir -p $(BENCH_DIR)/$(BENCH_SIM)
	@log=$(BENCH_DIR)/$(BENCH_SIM)/$(TEST).log; \
	start=$$(date +%s%N); \
	case "$(BENCH_SIM)" in \
	  poppy)     $(POPPY_BENCH) +test=$(TEST) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 ;; \
	  verilator) $(VERILATOR_BIN) +test=$(TEST) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 ;; \
	  *)         echo "bench: unknown simulator $(BENCH_SIM)" > $$log; false ;; \
	esac; \
	code=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo $$milliseconds > $(BENCH_DIR)/$(BENCH_SIM)/$(TEST).ms; \
	grep -h '^FIGURE' $$log || true; \
	if [ $$code -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	   && ! grep -qE 'BENCH FAIL|ERROR|%Error|Assertion failed' $$log; then \
	  printf '%-10s %-14s pass %6d ms\n' $(BENCH_SIM) $(TEST) $$milliseconds; \
	else \
	  printf '%-10s %-14s FAIL %6d ms, exit %d, see %s\n' $(BENCH_SIM) $(TEST) $$milliseconds $$code $$log; \
	  grep -E 'BENCH FAIL|ERROR|%Error|Assertion failed' $$log | head -n 5; \
	  exit 1; \
	fi

bench-one: bench-sources $(if $(filter verilator,$(BENCH_SIMS)),$(VERILATOR_BIN))
	@test -n "$(TEST)" || { echo "bench-one: give TEST=name"; exit 1; }
	@status=0; \
	for simulator in $(BENCH_SIMS); do \
	  $(MAKE) --no-print-directory -s bench-run BENCH_SIM=$$simulator TEST=$(TEST) || status=1; \
	done; \
	exit $$status

# Every run in every simulator, with the time of each simulator's runs
bench: bench-sources $(if $(filter verilator,$(BENCH_SIMS)),$(VERILATOR_BIN))
	@passed=0; failed=0; \
	for simulator in $(BENCH_SIMS); do \
	  for test in $(BENCH_TESTS); do \
	    if $(MAKE) --no-print-directory -s bench-run BENCH_SIM=$$simulator TEST=$$test; then \
	      passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	  total=0; \
	  for test in $(BENCH_TESTS); do total=$$((total + $$(cat $(BENCH_DIR)/$$simulator/$$test.ms))); done; \
	  printf '%-10s all runs %d ms\n' $$simulator $$total; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ============================================================================
# Four-state reset simulation
# ============================================================================
XPROP_DIR ?= $(BENCH_DIR)/xprop

xprop: bench-sources
	@mkdir -p $(XPROP_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) tests/xprop/mcr_xprop_tb.sv > $(XPROP_DIR)/files.f
	@status=0; \
	for mode in func test_mode; do \
	  log=$(XPROP_DIR)/xprop_$$mode.log; \
	  $(POPPY) sim --timescale 1ns/1ps -f $(XPROP_DIR)/files.f --top mcr_xprop_tb +$$mode > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && tail -n 1 $$log | grep -qx 'XPROP PASS'; then \
	    echo "xprop $$mode: pass"; \
	  else \
	    grep -E 'XPROP|ERROR' $$log | head -n 20; \
	    echo "xprop $$mode: FAIL, exit $$code, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ============================================================================
# Identification code of release 1.1
# ============================================================================
# The bench of release 1.1's patched copy reads IDCODE in the tap_reset run.
# It must pass on the patched RTL with version 2, and fail on release 1.0's
# RTL, which still reads version 1.
IDCODE_TB_DIR ?= $(BENCH_DIR)/idcode

.PHONY: idcode-versions

idcode-versions: eco-copy
	@mkdir -p $(IDCODE_TB_DIR)
	@rtl_new=$$($(PYTHON3) -c 'import json; print(" ".join(json.load(open("$(IDCODE_DESIGN)"))["files"]))'); \
	rtl_old=$$($(PYTHON3) -c 'import json; print(" ".join(json.load(open("designs/mcr_top.json"))["files"]))'); \
	$(POPPY) sim --timescale 1ns/1ps $(BENCH_MODELS) $$rtl_new model/mcr_model.sv $(IDCODE_COPY)/tb/mcr_tb.sv \
	    --top mcr_tb +test=tap_reset > $(IDCODE_TB_DIR)/release_1.1.log 2>&1; new=$$?; \
	$(POPPY) sim --timescale 1ns/1ps $(BENCH_MODELS) $$rtl_old model/mcr_model.sv $(IDCODE_COPY)/tb/mcr_tb.sv \
	    --top mcr_tb +test=tap_reset > $(IDCODE_TB_DIR)/release_1.0.log 2>&1; \
	status=0; \
	if [ $$new -eq 0 ] && tail -n 1 $(IDCODE_TB_DIR)/release_1.1.log | grep -qx 'BENCH PASS' \
	   && grep -qx 'IDCODE 2a3c5001' $(IDCODE_TB_DIR)/release_1.1.log; then \
	  echo "PASS idcode-versions: the patched RTL reads 2a3c5001"; \
	else echo "FAIL idcode-versions: the patched RTL, see $(IDCODE_TB_DIR)/release_1.1.log"; status=1; fi; \
	if grep -q '^BENCH FAIL .*IDCODE read 1a3c5001' $(IDCODE_TB_DIR)/release_1.0.log; then \
	  echo "PASS idcode-versions: release 1.0's RTL fails the check with 1a3c5001"; \
	else echo "FAIL idcode-versions: release 1.0's RTL passed the patched bench, see $(IDCODE_TB_DIR)/release_1.0.log"; status=1; fi; \
	exit $$status
