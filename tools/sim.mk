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
BENCH_FILES  := $(shell $(PYTHON3) -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))' 2>/dev/null)
BENCH_PERIOD := 1.176
BENCH_TESTS  := workload core_reset tap_reset all_slices cfg_storm edit_rewrite alloc_edge \
                long_packets many_copies hv_reset mbist_traffic cfg_order stats

# Every run goes through both simulators: the sign-off runs the bench in
# Verilator, and the four-state simulator also checks the RTL's assertions.
BENCH_SIMS   ?= poppy verilator

POPPY_BENCH   = $(POPPY) sim --timescale 1ns/1ps $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) --top mcr_tb
VERILATOR_BIN = $(BENCH_DIR)/verilator/obj/mcr_tb

.PHONY: bench bench-one bench-run bench-sources xprop

bench-sources: $(BENCH_RTL) $(BENCH_FILES)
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
# MBIST status across a core reset
# ============================================================================
# MBIST_STAT reads with a core reset pulled during the read and at the end of
# a test, on one planted memory fault. Any read that shows done must show
# exactly the fault's pass bits. MBIST_RESET_RTL takes another RTL list, such
# as that of an older release.
MBIST_RESET_DIR     ?= $(BENCH_DIR)/mbist_reset
MBIST_RESET_RTL     ?= $(BENCH_RTL)
MBIST_RESET_THREADS ?= 4
MBIST_RESET_MACRO   ?= u_slice3.u_list.u_macro
MBIST_RESET_WORD    ?= 113
MBIST_RESET_DATA    ?= 18
MBIST_RESET_VALUE   ?= 0
MBIST_RESET_BIT     ?= 27
MBIST_RESET_FAULT    = +fakeram_stuck=$(MBIST_RESET_MACRO) +fakeram_stuck_word=$(MBIST_RESET_WORD) \
                       +fakeram_stuck_bit=$(MBIST_RESET_DATA) +fakeram_stuck_value=$(MBIST_RESET_VALUE) \
                       +expect_pass=$$(printf '%014x' $$(( (1 << 56) - 1 - (1 << $(MBIST_RESET_BIT)) )))

.PHONY: mbist-reset

mbist-reset: $(MBIST_RESET_RTL)
	@test -n "$(MBIST_RESET_RTL)" || { echo "mbist-reset: no RTL list read from $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(MBIST_RESET_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(MBIST_RESET_RTL) tests/mbist/mbist_reset_tb.sv > $(MBIST_RESET_DIR)/files.f
	@log=$(MBIST_RESET_DIR)/run.log; start=$$(date +%s); \
	$(POPPY) sim --timescale 1ns/1ps --threads $(MBIST_RESET_THREADS) +incdir+tests/scan \
	    -f $(MBIST_RESET_DIR)/files.f --top mbist_reset_tb $(MBIST_RESET_FAULT) > $$log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(done first read|reset during|reset at the end)' $$log; \
	grep -E 'FAIL|ERROR' $$log | head -n 20; \
	if [ $$code -eq 0 ] && tail -n 1 $$log | grep -qx 'MBIST PASS' && ! grep -qE 'FAIL|ERROR' $$log; then \
	  echo "mbist-reset: pass in $$seconds s, see $$log"; \
	else \
	  echo "mbist-reset: FAIL in $$seconds s, exit $$code, see $$log"; exit 1; \
	fi

# ============================================================================
# Counter select across a core reset
# ============================================================================
# A STAT_SEL of counter A after one of counter B, with a core reset pulled at
# each core clock offset from -12 to 12 around the update, at three tck
# phases. STAT_READ must give A's count from before the reset or 0.
# STAT_RESET_RTL takes another RTL list, such as that of an older patch.
STAT_RESET_DIR     ?= $(BENCH_DIR)/stat_reset
STAT_RESET_RTL     ?= $(BENCH_RTL)
STAT_RESET_THREADS ?= 2

.PHONY: stat-reset

stat-reset: $(STAT_RESET_RTL)
	@test -n "$(STAT_RESET_RTL)" || { echo "stat-reset: no RTL list read from $(BENCH_DESIGN)"; exit 1; }
	@mkdir -p $(STAT_RESET_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(STAT_RESET_RTL) tests/stat/stat_reset_tb.sv > $(STAT_RESET_DIR)/files.f
	@log=$(STAT_RESET_DIR)/run.log; start=$$(date +%s); \
	$(POPPY) sim --timescale 1ns/1ps --threads $(STAT_RESET_THREADS) --build-threads $(STAT_RESET_THREADS) \
	    +incdir+tests/scan -f $(STAT_RESET_DIR)/files.f --top stat_reset_tb > $$log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(sweep|plain reads)' $$log; \
	grep -E 'FAIL|ERROR' $$log | head -n 20; \
	if [ $$code -eq 0 ] && tail -n 1 $$log | grep -qx 'STAT PASS' && ! grep -qE 'FAIL|ERROR' $$log; then \
	  echo "stat-reset: pass in $$seconds s, see $$log"; \
	else \
	  echo "stat-reset: FAIL in $$seconds s, exit $$code, see $$log"; exit 1; \
	fi
