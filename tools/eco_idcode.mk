# ----------------------------------------------------------------------------
# eco_idcode.mk  Release 1.1 ECO synthesis and checks
# ----------------------------------------------------------------------------
# Release 1.1 was a functional ECO on release 1.0's routed top. Its rules
# stand here and in flow/mcr_top_idcode.mk, which the Makefile no longer
# includes: they run at commit 8d7b66d, whose RTL is release 1.0's.

# ============================================================================
# Synthesis of the patched copy
# ============================================================================
$(IDCODE_SYNTH)/mcr_top.v: export SYNTH_DESIGN = $(IDCODE_DESIGN)
$(IDCODE_SYNTH)/mcr_top.v: tools/synth.tcl tools/design_files.tcl $(IDCODE_DESIGN) $(IDCODE_COPY)/rtl.sha256 \
        $(wildcard constraints/mcr_top/*)
	$(call synthesize,mcr_top)

.PHONY: synth-eco equiv-eco idcode-versions
synth-eco: $(IDCODE_SYNTH)/mcr_top.v

# ============================================================================
# Equivalence of the ECO
# ============================================================================
# The ECO's routed netlist against the patched RTL, with scan held off as
# for the slice, and the slices compared at their pins
equiv-eco: $(IDCODE_FINAL)/mcr_top.v $(IDCODE_SYNTH)/mcr_top.v
	$(call equiv,mcr_top,$(IDCODE_BUILD)/equiv/eco,$(IDCODE_SYNTH)/reference.v,$(IDCODE_FINAL)/mcr_top.v,$(IDCODE_SYNTH)/stages,scan $(addprefix -lib ,$(file < $(IDCODE_SYNTH)/macro_views.txt)))

# ============================================================================
# Identification code of release 1.1
# ============================================================================
# The bench of release 1.1's patched copy reads IDCODE in the tap_reset run.
# It must pass on the patched RTL with version 2, and fail on release 1.0's
# RTL, which still reads version 1.
IDCODE_TB_DIR ?= $(BENCH_DIR)/idcode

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
